// Bin budget and subblock zeroing

module rdoq_subblock #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                valid_d1,
  input  logic                job_start_d1,
  input  logic                sb_first_d1,
  input  logic [1:0]          log2w_d1,
  input  logic [1:0]          log2h_d1,
  output logic [LANES-1:0]    coded_d1,
  output logic [LANES-1:0]    coded8_d1,
  input  logic [95:0]         flag_cost,
  input  logic                fold_d4,
  input  logic [1:0]          fold_slot_d4,
  input  logic [3:0]          slot_select_d3,
  input  logic                valid_d4,
  input  logic                zero_step_d4,
  input  logic [LANES-1:0]    lanes_d4,
  input  logic [1:0]          slot_d4,
  input  logic                sb_first_d4,
  input  logic [4*LANES-1:0]  bins_d4,
  output logic                zero_d4,
  input  logic [18*LANES-1:0] rate_d5,
  input  logic [25*LANES-1:0] cost_d5,
  input  logic [24*LANES-1:0] dist_zero_d5,
  input  logic [LANES-1:0]    nonzero_d5,
  input  logic                valid_d6,
  input  logic                zero_step_d6,
  input  logic [1:0]          slot_d6,
  output logic                zero_d5,
  output logic [22:0]         coded_rate_d5,
  output logic [11:0]         zeroed_rate_d5,
  output logic [27:0]         coded_dist_d5,
  output logic [27:0]         zeroed_dist_d5,
  output logic [29:0]         coded_cost_d5,
  output logic [29:0]         zeroed_cost_d5
);

  function automatic logic [6:0] limit(input logic [10:0] budget, input logic [5:0] offset);
    logic [11:0] difference;
    difference = {1'b0, budget} - {6'b0, offset};
    if (difference[11]) begin
      return 7'h7f;
    end
    return (|difference[10:6]) ? 7'h3f : {1'b0, difference[5:0]};
  endfunction

  // Carry-save sum of six words: carry word in the upper half
  function automatic logic [59:0] compress(input logic [29:0] values [6]);
    logic [29:0] sum;
    logic [29:0] carry;
    sum = values[0];
    carry = values[1];
    for (int i = 2; i < 6; i++) begin
      logic [29:0] next_sum;
      logic [29:0] next_carry;
      next_sum = sum ^ carry ^ values[i];
      next_carry = ((sum & carry) | (sum & values[i]) | (carry & values[i])) << 1;
      sum = next_sum;
      carry = next_carry;
    end
    return {carry, sum};
  endfunction

  // Per-slot subblock sums
  logic [22:0] sum_rate [4];
  logic [29:0] sum_cost [4];
  logic [29:0] sum_dist_zero [4];
  logic        sum_nonzero [4];

  // The budget rides a ring through D1 to D4 and back, so a slot finds its own budget in its next D1
  // without a slot multiplexer. The ring holds the last step's lane spends and the thresholds that the
  // budget before them implies, so D1 only adds the spends and compares. It also holds the budget at the
  // start of the subblock, which a zeroed subblock returns to.
  logic [10:0]        ring_base;
  logic [10:0]        ring_start;
  logic [4*LANES-1:0] ring_bins;
  logic [6:0]         ring_limit [LANES];
  logic [6:0]         ring_limit8 [LANES];

  // D1: lane thresholds and the budget of the step
  logic [5:0]  spent;
  logic [10:0] initial_budget;
  logic [10:0] budget_d1;

  always_comb begin
    spent = '0;
    for (int k = 0; k < LANES; k++) begin
      spent = spent + {2'b0, ring_bins[4 * k +: 4]};
    end
  end

  assign initial_budget = 11'd7 << (4'd2 + {2'b0, log2w_d1} + {2'b0, log2h_d1});
  assign budget_d1 = job_start_d1 ? initial_budget : ring_base - {5'b0, spent};

  for (genvar k = 0; k < LANES; k++) begin : g_threshold
    assign coded_d1[k] = job_start_d1 ? initial_budget >= 11'(8 * k + 4)
                                      : !ring_limit[k][6] && spent <= ring_limit[k][5:0];
    assign coded8_d1[k] = job_start_d1 ? initial_budget >= 11'(8 * k + 8)
                                       : !ring_limit8[k][6] && spent <= ring_limit8[k][5:0];
  end

  logic [10:0] start_d1;

  assign start_d1 = sb_first_d1 ? budget_d1 : ring_start;

  logic [10:0] budget_d2;
  logic [10:0] budget_d3;
  logic [10:0] start_d2;
  logic [10:0] start_d3;

  always_ff @(posedge clk) begin
    budget_d2 <= budget_d1;
    budget_d3 <= budget_d2;
    start_d2 <= start_d1;
    start_d3 <= start_d2;
  end

  // D3: zeroing decision, subblock costs and the next thresholds
  logic [10:0] budget_d4;
  logic [10:0] start_d4;
  logic [6:0]  limit_d4 [LANES];
  logic [6:0]  limit8_d4 [LANES];
  logic [6:0]  limit_return_d4 [LANES];
  logic [6:0]  limit8_return_d4 [LANES];
  logic [29:0] coded_cost_d4;
  logic [29:0] zeroed_cost_d4;
  logic [22:0] coded_rate_d4;
  logic [11:0] zeroed_flag_d4;

  logic [11:0] zeroed_flag_d3;
  logic [22:0] coded_rate_d3;
  logic [29:0] coded_cost_d3;
  logic [29:0] zeroed_cost_d3;
  logic        nonzero_d3;

  always_comb begin
    zeroed_flag_d3 = '0;
    coded_rate_d3 = '0;
    coded_cost_d3 = '0;
    zeroed_cost_d3 = '0;
    nonzero_d3 = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (slot_select_d3[s]) begin
        zeroed_flag_d3 = zeroed_flag_d3 | flag_cost[24 * s +: 12];
        coded_rate_d3 = coded_rate_d3 | sum_rate[s];
        coded_cost_d3 = coded_cost_d3 | sum_cost[s];
        zeroed_cost_d3 = zeroed_cost_d3 | sum_dist_zero[s];
        nonzero_d3 = nonzero_d3 | sum_nonzero[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    budget_d4 <= budget_d3;
    start_d4 <= start_d3;
    for (int k = 0; k < LANES; k++) begin
      limit_d4[k] <= limit(budget_d3, 6'(8 * k + 4));
      limit8_d4[k] <= limit(budget_d3, 6'(8 * k + 8));
      limit_return_d4[k] <= limit(start_d3, 6'(8 * k + 4));
      limit8_return_d4[k] <= limit(start_d3, 6'(8 * k + 8));
    end
    coded_cost_d4 <= coded_cost_d3;
    zeroed_cost_d4 <= zeroed_cost_d3;
    coded_rate_d4 <= coded_rate_d3;
    zeroed_flag_d4 <= zeroed_flag_d3;
    zero_d4 <= !nonzero_d3 || (zeroed_cost_d3[29:15] < coded_cost_d3[29:15])
               || (zeroed_cost_d3[29:15] == coded_cost_d3[29:15] && zeroed_cost_d3[14:0] <= coded_cost_d3[14:0]);
  end

  // D4: the ring update
  logic zero_kept;

  assign zero_kept = valid_d4 && zero_step_d4 && zero_d4;

  always_ff @(posedge clk) begin
    ring_base <= zero_kept ? start_d4 : budget_d4;
    ring_start <= start_d4;
    for (int k = 0; k < LANES; k++) begin
      ring_bins[4 * k +: 4] <= (valid_d4 && lanes_d4[k]) ? bins_d4[4 * k +: 4] : 4'd0;
      ring_limit[k] <= zero_kept ? limit_return_d4[k] : limit_d4[k];
      ring_limit8[k] <= zero_kept ? limit8_return_d4[k] : limit8_d4[k];
    end
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk      (clk),
    .enable   (valid_d4 && zero_step_d4),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    zero_d5 <= zero_d4;
    coded_rate_d5 <= coded_rate_d4;
    zeroed_rate_d5 <= zeroed_flag_d4;
    coded_dist_d5 <= 28'(coded_cost_d4 - {7'b0, coded_rate_d4});
    zeroed_dist_d5 <= 28'(zeroed_cost_d4 - {18'b0, zeroed_flag_d4});
    coded_cost_d5 <= coded_cost_d4;
    zeroed_cost_d5 <= zeroed_cost_d4;
  end

  // D5: add the lanes' chosen candidates to the slot's sums as a sum word and a carry word. A slot's sums
  // change at most once in four cycles, so D5 can read them for the update that D6 writes.
  // The coded subblock flag costs are folded into the sums with the subblock's last step, so the zeroing
  // step finds Jc and Jz ready in D3. The fold is its own update when a gap separates the two steps.
  logic        fold_d5;
  logic [1:0]  fold_slot_d5;
  logic [11:0] fold_rate_d5;
  logic [11:0] fold_zero_d5;
  logic [3:0]  update_select_d5;
  logic        restart_d5;

  always_ff @(posedge clk) begin
    fold_d5 <= fold_d4;
    fold_slot_d5 <= fold_slot_d4;
    fold_rate_d5 <= fold_d4 ? flag_cost[24 * fold_slot_d4 + 12 +: 12] : '0;
    fold_zero_d5 <= fold_d4 ? flag_cost[24 * fold_slot_d4 +: 12] : '0;
    for (int s = 0; s < 4; s++) begin
      update_select_d5[s] <= (valid_d4 && !zero_step_d4) ? slot_d4 == 2'(s) : fold_slot_d4 == 2'(s);
    end
    restart_d5 <= valid_d4 && !zero_step_d4 && sb_first_d4;
  end

  logic [29:0] lane_cost [6];
  logic [29:0] lane_rate [6];
  logic [29:0] lane_dist_zero [6];
  logic        step_nonzero;

  always_comb begin
    lane_cost[4] = {18'b0, fold_rate_d5};
    lane_rate[4] = {18'b0, fold_rate_d5};
    lane_dist_zero[4] = {18'b0, fold_zero_d5};
    lane_cost[5] = '0;
    lane_rate[5] = '0;
    lane_dist_zero[5] = '0;
    step_nonzero = 1'b0;
    if (!restart_d5) begin
      for (int s = 0; s < 4; s++) begin
        if (update_select_d5[s]) begin
          lane_cost[5] = lane_cost[5] | sum_cost[s];
          lane_rate[5] = lane_rate[5] | {7'b0, sum_rate[s]};
          lane_dist_zero[5] = lane_dist_zero[5] | sum_dist_zero[s];
          step_nonzero = step_nonzero | sum_nonzero[s];
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      lane_cost[k] = '0;
      lane_rate[k] = '0;
      lane_dist_zero[k] = '0;
      if (k < LANES) begin
        lane_cost[k] = {5'b0, cost_d5[25 * (k % LANES) +: 25]};
        lane_rate[k] = {12'b0, rate_d5[18 * (k % LANES) +: 18]};
        lane_dist_zero[k] = {6'b0, dist_zero_d5[24 * (k % LANES) +: 24]};
        step_nonzero = step_nonzero | nonzero_d5[k % LANES];
      end
    end
  end

  logic [59:0] step_cost_d6;
  logic [59:0] step_rate_d6;
  logic [59:0] step_dist_zero_d6;
  logic        step_nonzero_d6;
  logic        fold_d6;
  logic [1:0]  fold_slot_d6;

  always_ff @(posedge clk) begin
    fold_d6 <= fold_d5;
    fold_slot_d6 <= fold_slot_d5;
    step_cost_d6 <= compress(lane_cost);
    step_rate_d6 <= compress(lane_rate);
    step_dist_zero_d6 <= compress(lane_dist_zero);
    step_nonzero_d6 <= step_nonzero;
  end

  // D6: resolve the new sums and write them to the slot
  logic [22:0] next_rate;
  logic [29:0] next_cost;
  logic [29:0] next_dist_zero;

  assign next_rate = 23'(step_rate_d6[29:0] + step_rate_d6[59:30]);
  assign next_cost = step_cost_d6[29:0] + step_cost_d6[59:30];
  assign next_dist_zero = step_dist_zero_d6[29:0] + step_dist_zero_d6[59:30];

  for (genvar s = 0; s < 4; s++) begin : g_sums
    logic sum_clk;
    logic [22:0] rate;
    logic [29:0] cost;
    logic [29:0] dist_zero;
    logic nonzero;

    clock_gate u_gate (
      .clk      (clk),
      .enable   ((valid_d6 && !zero_step_d6 && slot_d6 == 2'(s)) || (fold_d6 && fold_slot_d6 == 2'(s))),
      .scan_en  (scan_en),
      .gated_clk(sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      rate <= next_rate;
      cost <= next_cost;
      dist_zero <= next_dist_zero;
      nonzero <= step_nonzero_d6;
    end

    assign sum_rate[s] = rate;
    assign sum_cost[s] = cost;
    assign sum_dist_zero[s] = dist_zero;
    assign sum_nonzero[s] = nonzero;
  end

  // The lanes never spend more than the budget
  assert property (@(posedge clk) reset || !valid_d1 || job_start_d1 || {5'b0, spent} <= ring_base);

endmodule
