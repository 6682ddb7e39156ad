// Block accumulator

module rdoq_accum (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        valid_d5,
  input  logic        zero_step_d5,
  input  logic [1:0]  slot_d5,
  input  logic        zero_d5,
  input  logic [22:0] coded_rate_d5,
  input  logic [11:0] zeroed_rate_d5,
  input  logic [27:0] coded_dist_d5,
  input  logic [27:0] zeroed_dist_d5,
  input  logic [29:0] coded_cost_d5,
  input  logic [29:0] zeroed_cost_d5,
  input  logic        valid_d6,
  input  logic        zero_step_d6,
  input  logic        valid_d7,
  input  logic        job_start_d7,
  input  logic        zero_step_d7,
  input  logic        job_last_d7,
  input  logic [1:0]  slot_d7,
  input  logic [14:0] tag_d7,
  input  logic [7:0]  job_id_d7,
  output logic        res_valid,
  output logic [1:0]  res_slot,
  output logic [14:0] res_tag,
  output logic [7:0]  res_job_id,
  output logic [31:0] res_cost,
  output logic [23:0] res_rate,
  output logic [31:0] res_dist
);

  logic [23:0] block_rate [4];
  logic [31:0] block_dist [4];
  logic [31:0] block_cost [4];

  // D5: read the block sums of the slot and pick the subblock's outcome
  logic sum_clk;
  logic add_clk;
  logic [23:0] block_rate_d6;
  logic [31:0] block_dist_d6;
  logic [31:0] block_cost_d6;
  logic [22:0] sb_rate_d6;
  logic [27:0] sb_dist_d6;
  logic [29:0] sb_cost_d6;

  clock_gate u_sum_gate (
    .clk      (clk),
    .enable   (valid_d5 && zero_step_d5),
    .scan_en  (scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    block_rate_d6 <= block_rate[slot_d5];
    block_dist_d6 <= block_dist[slot_d5];
    block_cost_d6 <= block_cost[slot_d5];
    sb_rate_d6 <= zero_d5 ? {11'b0, zeroed_rate_d5} : coded_rate_d5;
    sb_dist_d6 <= zero_d5 ? zeroed_dist_d5 : coded_dist_d5;
    sb_cost_d6 <= zero_d5 ? zeroed_cost_d5 : coded_cost_d5;
  end

  // D6: add the low halves of the subblock, and the high halves for both carries from the low ones
  logic [12:0] rate_low_d7;
  logic [16:0] dist_low_d7;
  logic [16:0] cost_low_d7;
  logic [12:0] rate_high_d7 [2];
  logic [16:0] dist_high_d7 [2];
  logic [16:0] cost_high_d7 [2];

  clock_gate u_add_gate (
    .clk      (clk),
    .enable   (valid_d6 && zero_step_d6),
    .scan_en  (scan_en),
    .gated_clk(add_clk)
  );

  always_ff @(posedge add_clk) begin
    rate_low_d7 <= {1'b0, block_rate_d6[11:0]} + {1'b0, sb_rate_d6[11:0]};
    dist_low_d7 <= {1'b0, block_dist_d6[15:0]} + {1'b0, sb_dist_d6[15:0]};
    cost_low_d7 <= {1'b0, block_cost_d6[15:0]} + {1'b0, sb_cost_d6[15:0]};
    for (int c = 0; c < 2; c++) begin
      rate_high_d7[c] <= {1'b0, block_rate_d6[23:12]} + {2'b0, sb_rate_d6[22:12]} + 13'(c);
      dist_high_d7[c] <= {1'b0, block_dist_d6[31:16]} + {5'b0, sb_dist_d6[27:16]} + 17'(c);
      cost_high_d7[c] <= {1'b0, block_cost_d6[31:16]} + {3'b0, sb_cost_d6[29:16]} + 17'(c);
    end
  end

  // D7: take the high half of the low carry and saturate
  logic [24:0] rate_sum_d7;
  logic [32:0] dist_sum_d7;
  logic [32:0] cost_sum_d7;

  assign rate_sum_d7 = {rate_high_d7[rate_low_d7[12]], rate_low_d7[11:0]};
  assign dist_sum_d7 = {dist_high_d7[dist_low_d7[16]], dist_low_d7[15:0]};
  assign cost_sum_d7 = {cost_high_d7[cost_low_d7[16]], cost_low_d7[15:0]};

  logic [23:0] next_rate;
  logic [31:0] next_dist;
  logic [31:0] next_cost;

  assign next_rate = rate_sum_d7[24] ? 24'hffffff : rate_sum_d7[23:0];
  assign next_dist = dist_sum_d7[32] ? 32'hffffffff : dist_sum_d7[31:0];
  assign next_cost = cost_sum_d7[32] ? 32'hffffffff : cost_sum_d7[31:0];

  // Clear in the first step of a job, keep the sum in each zeroing step
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic block_clk;
    logic [23:0] rate;
    logic [31:0] distortion;
    logic [31:0] cost;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (valid_d7 && slot_d7 == 2'(s) && (job_start_d7 || zero_step_d7)),
      .scan_en  (scan_en),
      .gated_clk(block_clk)
    );

    always_ff @(posedge block_clk) begin
      if (zero_step_d7) begin
        rate <= next_rate;
        distortion <= next_dist;
        cost <= next_cost;
      end else begin
        rate <= '0;
        distortion <= '0;
        cost <= '0;
      end
    end

    assign block_rate[s] = rate;
    assign block_dist[s] = distortion;
    assign block_cost[s] = cost;
  end

  // Send the result of the last subblock
  logic result_enable;
  logic result_clk;

  assign result_enable = valid_d7 && zero_step_d7 && job_last_d7;

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_enable;
    end
  end

  clock_gate u_result_gate (
    .clk      (clk),
    .enable   (result_enable),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_slot <= slot_d7;
    res_tag <= tag_d7;
    res_job_id <= job_id_d7;
    res_cost <= next_cost;
    res_rate <= next_rate;
    res_dist <= next_dist;
  end

endmodule
