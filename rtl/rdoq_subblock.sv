// Bin budget and subblock zeroing

module rdoq_subblock #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                valid_d1,
  input  logic                job_start_d1,
  input  logic [1:0]          log2w_d1,
  input  logic [1:0]          log2h_d1,
  output logic [LANES-1:0]    coded_d1,
  output logic [LANES-1:0]    coded8_d1,
  input  logic [95:0]         flag_cost,
  input  logic                fold_d5,
  input  logic [1:0]          fold_slot_d5,
  input  logic [1:0]          slot_d3,
  input  logic                valid_d4,
  input  logic                zero_step_d4,
  input  logic [LANES-1:0]    lanes_d4,
  input  logic [4*LANES-1:0]  bins_d4,
  output logic                zero_d4,
  input  logic [LANES-1:0]    lanes_d5,
  input  logic [18*LANES-1:0] rate_d5,
  input  logic [25*LANES-1:0] cost_d5,
  input  logic [24*LANES-1:0] dist_zero_d5,
  input  logic [4*LANES-1:0]  bins_d5,
  input  logic [LANES-1:0]    nonzero_d5,
  input  logic                valid_d5,
  input  logic                valid_d6,
  input  logic                zero_step_d6,
  input  logic                sb_first_d6,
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

  // Carry-save sum of five words: carry word in the upper half
  function automatic logic [59:0] compress(input logic [29:0] values [5]);
    logic [29:0] first_sum;
    logic [29:0] first_carry;
    logic [29:0] second_sum;
    logic [29:0] second_carry;
    logic [29:0] third_sum;
    logic [29:0] third_carry;
    first_sum = values[0] ^ values[1] ^ values[2];
    first_carry = ((values[0] & values[1]) | (values[0] & values[2]) | (values[1] & values[2])) << 1;
    second_sum = first_sum ^ first_carry ^ values[3];
    second_carry = ((first_sum & first_carry) | (first_sum & values[3]) | (first_carry & values[3])) << 1;
    third_sum = second_sum ^ second_carry ^ values[4];
    third_carry = ((second_sum & second_carry) | (second_sum & values[4]) | (second_carry & values[4])) << 1;
    return {third_carry, third_sum};
  endfunction

  // Per-slot subblock sums
  logic [22:0] sum_rate [4];
  logic [29:0] sum_cost [4];
  logic [29:0] sum_dist_zero [4];
  logic [7:0]  sum_bins [4];
  logic        sum_nonzero [4];

  // The budget rides a ring through D1 to D4 and back, so a slot finds its own budget in its next D1
  // without a slot multiplexer. The ring holds the last step's lane spends and the thresholds that the
  // budget before them implies, so D1 only adds the spends and compares.
  logic [10:0]        ring_base;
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

  logic [10:0] budget_d2;
  logic [10:0] budget_d3;

  always_ff @(posedge clk) begin
    budget_d2 <= budget_d1;
    budget_d3 <= budget_d2;
  end

  // D3: coded and zeroed subblock costs and the next thresholds
  logic [10:0] budget_return;
  logic [10:0] budget_d4;
  logic [10:0] budget_return_d4;
  logic [6:0]  limit_d4 [LANES];
  logic [6:0]  limit8_d4 [LANES];
  logic [6:0]  limit_return_d4 [LANES];
  logic [6:0]  limit8_return_d4 [LANES];
  logic [29:0] coded_cost_d4;
  logic [29:0] zeroed_cost_d4;
  logic [22:0] coded_rate_d4;
  logic [27:0] coded_dist_d4;
  logic [27:0] zeroed_dist_d4;
  logic [11:0] zeroed_flag_d4;
  logic        nonzero_d4;

  logic [11:0] zeroed_flag_d3;

  assign zeroed_flag_d3 = flag_cost[24 * slot_d3 +: 12];
  assign budget_return = budget_d3 + {3'b0, sum_bins[slot_d3]};

  always_ff @(posedge clk) begin
    budget_d4 <= budget_d3;
    budget_return_d4 <= budget_return;
    for (int k = 0; k < LANES; k++) begin
      limit_d4[k] <= limit(budget_d3, 6'(8 * k + 4));
      limit8_d4[k] <= limit(budget_d3, 6'(8 * k + 8));
      limit_return_d4[k] <= limit(budget_return, 6'(8 * k + 4));
      limit8_return_d4[k] <= limit(budget_return, 6'(8 * k + 8));
    end
    coded_cost_d4 <= sum_cost[slot_d3];
    zeroed_cost_d4 <= sum_dist_zero[slot_d3];
    coded_rate_d4 <= sum_rate[slot_d3];
    coded_dist_d4 <= 28'(sum_cost[slot_d3] - {7'b0, sum_rate[slot_d3]});
    zeroed_dist_d4 <= 28'(sum_dist_zero[slot_d3] - {18'b0, zeroed_flag_d3});
    zeroed_flag_d4 <= zeroed_flag_d3;
    nonzero_d4 <= sum_nonzero[slot_d3];
  end

  // D4: zeroing decision and the ring update
  logic zero_kept;

  assign zero_d4 = !nonzero_d4 || (zeroed_cost_d4 <= coded_cost_d4);
  assign zero_kept = valid_d4 && zero_step_d4 && zero_d4;

  always_ff @(posedge clk) begin
    ring_base <= zero_kept ? budget_return_d4 : budget_d4;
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
    coded_dist_d5 <= coded_dist_d4;
    zeroed_dist_d5 <= zeroed_dist_d4;
    coded_cost_d5 <= coded_cost_d4;
    zeroed_cost_d5 <= zeroed_cost_d4;
  end

  // D5: reduce the lanes' chosen candidates to a sum word and a carry word
  // The coded subblock flag costs are folded into the sums with the subblock's last step, so the zeroing
  // step finds Jc and Jz ready in D3. The fold is its own update when a gap separates the two steps.
  logic [29:0] lane_cost [5];
  logic [29:0] lane_rate [5];
  logic [29:0] lane_dist_zero [5];
  logic [23:0] fold_cost;
  logic [7:0]  step_bins;
  logic        step_nonzero;

  assign fold_cost = flag_cost[24 * fold_slot_d5 +: 24];

  always_comb begin
    step_bins = '0;
    step_nonzero = 1'b0;
    lane_cost[4] = fold_d5 ? {18'b0, fold_cost[23:12]} : '0;
    lane_rate[4] = fold_d5 ? {18'b0, fold_cost[23:12]} : '0;
    lane_dist_zero[4] = fold_d5 ? {18'b0, fold_cost[11:0]} : '0;
    for (int k = 0; k < 4; k++) begin
      lane_cost[k] = '0;
      lane_rate[k] = '0;
      lane_dist_zero[k] = '0;
      if (k < LANES && valid_d5 && lanes_d5[k % LANES]) begin
        lane_cost[k] = {5'b0, cost_d5[25 * (k % LANES) +: 25]};
        lane_rate[k] = {12'b0, rate_d5[18 * (k % LANES) +: 18]};
        lane_dist_zero[k] = {6'b0, dist_zero_d5[24 * (k % LANES) +: 24]};
        step_bins = step_bins + {4'b0, bins_d5[4 * (k % LANES) +: 4]};
        step_nonzero = step_nonzero | nonzero_d5[k % LANES];
      end
    end
  end

  logic [59:0] step_cost_d6;
  logic [59:0] step_rate_d6;
  logic [59:0] step_dist_zero_d6;
  logic [7:0]  step_bins_d6;
  logic        step_nonzero_d6;
  logic        fold_d6;
  logic [1:0]  fold_slot_d6;

  always_ff @(posedge clk) begin
    fold_d6 <= fold_d5;
    fold_slot_d6 <= fold_slot_d5;
    step_cost_d6 <= compress(lane_cost);
    step_rate_d6 <= compress(lane_rate);
    step_dist_zero_d6 <= compress(lane_dist_zero);
    step_bins_d6 <= step_bins;
    step_nonzero_d6 <= step_nonzero;
  end

  // D6: add the step into the subblock sums
  for (genvar s = 0; s < 4; s++) begin : g_sums
    logic sum_clk;
    logic [22:0] rate;
    logic [29:0] cost;
    logic [29:0] dist_zero;
    logic [7:0] bin_total;
    logic nonzero;

    clock_gate u_gate (
      .clk      (clk),
      .enable   ((valid_d6 && !zero_step_d6 && slot_d6 == 2'(s)) || (fold_d6 && fold_slot_d6 == 2'(s))),
      .scan_en  (scan_en),
      .gated_clk(sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      if (sb_first_d6 && valid_d6 && !zero_step_d6) begin
        rate <= 23'(step_rate_d6[29:0] + step_rate_d6[59:30]);
        cost <= step_cost_d6[29:0] + step_cost_d6[59:30];
        dist_zero <= step_dist_zero_d6[29:0] + step_dist_zero_d6[59:30];
        bin_total <= step_bins_d6;
        nonzero <= step_nonzero_d6;
      end else begin
        rate <= 23'({7'b0, rate} + step_rate_d6[29:0] + step_rate_d6[59:30]);
        cost <= cost + step_cost_d6[29:0] + step_cost_d6[59:30];
        dist_zero <= dist_zero + step_dist_zero_d6[29:0] + step_dist_zero_d6[59:30];
        bin_total <= bin_total + step_bins_d6;
        nonzero <= nonzero | step_nonzero_d6;
      end
    end

    assign sum_rate[s] = rate;
    assign sum_cost[s] = cost;
    assign sum_dist_zero[s] = dist_zero;
    assign sum_bins[s] = bin_total;
    assign sum_nonzero[s] = nonzero;
  end

  // The lanes never spend more than the budget
  assert property (@(posedge clk) reset || !valid_d1 || job_start_d1 || {5'b0, spent} <= ring_base);

endmodule
