// Decision datapath

module rdoq_decision #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [1:0]   phase,
  input  logic         step_valid,
  input  logic [1:0]   step_slot,
  input  logic         step_zero,
  input  logic [2:0]   step_diag,
  input  logic         step_part,
  input  logic         step_job_start,
  input  logic         step_sb_first,
  input  logic         step_sb_scan0,
  input  logic         step_job_last,
  input  logic [2:0]   step_sx,
  input  logic [2:0]   step_sy,
  input  logic [1:0]   step_log2w,
  input  logic [1:0]   step_log2h,
  input  logic [14:0]  step_tag,
  input  logic [7:0]   step_job_id,
  input  logic [255:0] step_residual,
  input  logic         pf_valid,
  input  logic [1:0]   pf_slot,
  input  logic [2:0]   pf_word,
  input  logic [63:0]  pf_rt0,
  input  logic [63:0]  pf_rt1,
  output logic         wb_valid,
  output logic [1:0]   wb_slot,
  output logic [14:0]  wb_tag,
  output logic [255:0] wb_levels,
  output logic         res_valid,
  output logic [1:0]   res_slot,
  output logic [14:0]  res_tag,
  output logic [7:0]   res_job_id,
  output logic [31:0]  res_cost,
  output logic [23:0]  res_rate,
  output logic [31:0]  res_dist
);

  // Issue to write-back and issue to result, in cycles
  localparam int WRITE_BACK_LATENCY = 15;
  localparam int RESULT_LATENCY = 16;

  // Stages counted from the issue cycle
  localparam int D4 = WRITE_BACK_LATENCY - 3;
  localparam int D7 = RESULT_LATENCY - 1;
  localparam int D6 = D4 + 2;
  localparam int D5 = D4 + 1;
  localparam int D3 = D4 - 1;
  localparam int D1 = D4 - 3;

  function automatic int diag_length(input int d);
    return (d <= 3) ? d + 1 : 7 - d;
  endfunction

  typedef struct packed {
    logic             zero;
    logic [1:0]       slot;
    logic [2:0]       diag;
    logic             part;
    logic             job_start;
    logic             sb_first;
    logic             scan0;
    logic             job_last;
    logic [2:0]       sx;
    logic [2:0]       sy;
    logic [1:0]       log2w;
    logic [1:0]       log2h;
    logic [14:0]      tag;
    logic [7:0]       job_id;
    logic [LANES-1:0] lanes;
  } step_t;

  // Step record of each stage
  step_t      stage [D7 + 1];
  logic [D7:0] valid;

  always_comb begin
    stage[0].zero = step_zero;
    stage[0].slot = step_slot;
    stage[0].diag = step_diag;
    stage[0].part = step_part;
    stage[0].job_start = step_job_start;
    stage[0].sb_first = step_sb_first | step_job_start;
    stage[0].scan0 = step_sb_scan0;
    stage[0].job_last = step_job_last;
    stage[0].sx = step_sx;
    stage[0].sy = step_sy;
    stage[0].log2w = step_log2w;
    stage[0].log2h = step_log2h;
    stage[0].tag = step_tag;
    stage[0].job_id = step_job_id;
    for (int k = 0; k < LANES; k++) begin
      stage[0].lanes[k] = 1'b0;
      for (int d = 0; d < 7; d++) begin
        for (int p = 0; p < 2; p++) begin
          if (p * LANES + k < diag_length(d) && int'(step_diag) == d && int'(step_part) == p) begin
            stage[0].lanes[k] = !step_zero;
          end
        end
      end
    end
  end

  assign valid[0] = step_valid;

  for (genvar j = 1; j <= D7; j++) begin : g_stage
    always_ff @(posedge clk) begin
      stage[j] <= stage[j - 1];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[j] <= 1'b0;
      end else begin
        valid[j] <= valid[j - 1];
      end
    end
  end

  // Steps of a slot come only in its own cycles
  assert property (@(posedge clk) reset || !step_valid || step_slot == phase);

  // One-hot slot of the step entering D0, the cycle ahead of D1
  logic [3:0] slot_select_d0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      slot_select_d0[i] <= stage[D1 - 2].slot == 2'(i);
    end
  end

  // One-hot slot of the step entering D5
  logic [3:0] slot_select_d5;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      slot_select_d5[i] <= stage[D4].slot == 2'(i);
    end
  end

  // Subblock outcome
  logic        zero_d5;
  logic        zero_d6;

  always_ff @(posedge clk) begin
    zero_d6 <= zero_d5;
  end

  logic [22:0] coded_rate_d5;
  logic [11:0] zeroed_rate_d5;
  logic [27:0] coded_dist_d5;
  logic [27:0] zeroed_dist_d5;
  logic [29:0] coded_cost_d5;
  logic [29:0] zeroed_cost_d5;

  // Rate tables
  logic [15:0]  inv_s0;
  logic [4:0]   qshift_s0;
  logic [11:0]  step_s0;
  logic [4:0]   dshift_s0;
  logic [69:0]  flag_sum_s6;
  logic [11:0]  bypass_zero_s6;
  logic [11:0]  bypass_sign_s6;
  logic [1:0]   coded_count_s5;
  logic [95:0]  flag_cost;
  logic [299:0] cost0;
  logic [299:0] cost1;

  rdoq_rate_table u_rate_table (
    .clk               (clk),
    .scan_en           (scan_en),
    .pf_valid          (pf_valid),
    .pf_slot           (pf_slot),
    .pf_word           (pf_word),
    .pf_rt0            (pf_rt0),
    .pf_rt1            (pf_rt1),
    .copy_valid        (valid[1] && stage[1].job_start),
    .copy_slot         (stage[1].slot),
    .param_slot        (step_slot),
    .param_prefetch    (step_job_start),
    .inv               (inv_s0),
    .qshift            (qshift_s0),
    .step              (step_s0),
    .dshift            (dshift_s0),
    .flag_valid        (valid[4] && !stage[4].zero),
    .flag_slot         (stage[4].slot),
    .sum_valid         (valid[5] && !stage[5].zero),
    .flag_sum          (flag_sum_s6),
    .bypass_slot       (stage[6].slot),
    .bypass_zero       (bypass_zero_s6),
    .bypass_sign       (bypass_sign_s6),
    .subblock_valid    (valid[5] && stage[5].zero),
    .subblock_slot     (stage[5].slot),
    .coded_count       (coded_count_s5),
    .subblock_cost     (flag_cost),
    .load_valid        (valid[D1 - 1]),
    .load_select       (slot_select_d0),
    .cost0             (cost0),
    .cost1             (cost1)
  );

  // Quantizer parameters travel with the step
  logic [4:0]  qshift_q [1:3];
  logic [11:0] step_q [1:4];
  logic [4:0]  dshift_q [1:9];

  always_ff @(posedge clk) begin
    qshift_q[1] <= qshift_s0;
    step_q[1] <= step_s0;
    dshift_q[1] <= dshift_s0;
    for (int j = 2; j <= 3; j++) begin
      qshift_q[j] <= qshift_q[j - 1];
    end
    for (int j = 2; j <= 4; j++) begin
      step_q[j] <= step_q[j - 1];
    end
    for (int j = 2; j <= 9; j++) begin
      dshift_q[j] <= dshift_q[j - 1];
    end
  end

  // Neighbor state
  logic [16*LANES-1:0] left_level_d1;
  logic [16*LANES-1:0] above_level_d1;
  logic [16*LANES-1:0] level_d4;
  logic                zero_d4;
  logic [255:0]        block_levels_d6;

  rdoq_nbr #(
    .LANES(LANES)
  ) u_nbr (
    .clk              (clk),
    .scan_en          (scan_en),
    .slot_early       (stage[5].slot),
    .sx_early         (stage[5].sx),
    .sy_early         (stage[5].sy),
    .coded_count_early(coded_count_s5),
    .slot_r6          (stage[D1 - 3].slot),
    .sx_r6            (stage[D1 - 3].sx),
    .sy_r6            (stage[D1 - 3].sy),
    .diag_r7          (stage[D1 - 2].diag),
    .part_r7          (stage[D1 - 2].part),
    .sx_r7            (stage[D1 - 2].sx),
    .sy_r7            (stage[D1 - 2].sy),
    .valid_d3         (valid[D3]),
    .zero_step_d3     (stage[D3].zero),
    .diag_d3          (stage[D3].diag),
    .part_d3          (stage[D3].part),
    .sx_d3            (stage[D3].sx),
    .sy_d3            (stage[D3].sy),
    .left_level_d1    (left_level_d1),
    .above_level_d1   (above_level_d1),
    .valid_d4         (valid[D4]),
    .zero_step_d4     (stage[D4].zero),
    .slot_d4          (stage[D4].slot),
    .diag_d4          (stage[D4].diag),
    .part_d4          (stage[D4].part),
    .sx_d4            (stage[D4].sx),
    .sy_d4            (stage[D4].sy),
    .level_d4         (level_d4),
    .zero_d4          (zero_d4),
    .valid_d5         (valid[D5] && stage[D5].zero),
    .slot_select_d5   (slot_select_d5),
    .zero_d6          (zero_d6),
    .block_levels_d6  (block_levels_d6)
  );

  // Quantizers and lanes
  logic [LANES-1:0]    coded_d1;
  logic [LANES-1:0]    coded8_d1;
  logic [4*LANES-1:0]  bins_d4;
  logic [18*LANES-1:0] rate_d5;
  logic [25*LANES-1:0] cost_d5;
  logic [24*LANES-1:0] dist_zero_d5;
  logic [4*LANES-1:0]  bins_d5;
  logic [LANES-1:0]    nonzero_d5;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [9:0]  active;
    logic        sign_s9;
    logic [14:0] lo_s9;
    logic [14:0] hi_s9;
    logic [3:0]  flags_s10;
    logic [71:0] tail8_s10;
    logic [67:0] tail4_s10;
    logic [11:0] extra_s10;
    logic [35:0] bypass_s10;
    logic [23:0] dist_zero_s11;
    logic [23:0] dist_lo_s11;
    logic [23:0] dist_hi_s11;

    for (genvar j = 0; j < 10; j++) begin : g_active
      assign active[j] = valid[j] && stage[j].lanes[k];
    end

    rdoq_quant #(
      .LANES(LANES),
      .LANE (k)
    ) u_quant (
      .clk           (clk),
      .scan_en       (scan_en),
      .active        (active),
      .step_diag     (step_diag),
      .step_part     (step_part),
      .step_residual (step_residual),
      .inv_s0        (inv_s0),
      .qshift_s3     (qshift_q[3]),
      .step_s4       (step_q[4]),
      .flag_sum_s6   (flag_sum_s6),
      .bypass_zero_s6(bypass_zero_s6),
      .bypass_sign_s6(bypass_sign_s6),
      .dshift_s9     (dshift_q[9]),
      .sign_s9       (sign_s9),
      .lo_s9         (lo_s9),
      .hi_s9         (hi_s9),
      .flags_s10     (flags_s10),
      .tail8_s10     (tail8_s10),
      .tail4_s10     (tail4_s10),
      .extra_s10     (extra_s10),
      .bypass_s10    (bypass_s10),
      .dist_zero_s11 (dist_zero_s11),
      .dist_lo_s11   (dist_lo_s11),
      .dist_hi_s11   (dist_hi_s11)
    );

    rdoq_lane u_lane (
      .clk         (clk),
      .left_level  (left_level_d1[16 * k +: 16]),
      .above_level (above_level_d1[16 * k +: 16]),
      .first_d1    (stage[D1].scan0),
      .coded_d1    (coded_d1[k]),
      .coded8_d1   (coded8_d1[k]),
      .sign_d1     (sign_s9),
      .lo_d1       (lo_s9),
      .hi_d1       (hi_s9),
      .cost0       (cost0),
      .cost1       (cost1),
      .flags_d2    (flags_s10),
      .tail8_d2    (tail8_s10),
      .tail4_d2    (tail4_s10),
      .extra_d2    (extra_s10),
      .bypass_d2   (bypass_s10),
      .dist_zero_d3(dist_zero_s11),
      .dist_lo_d3  (dist_lo_s11),
      .dist_hi_d3  (dist_hi_s11),
      .level_d4    (level_d4[16 * k +: 16]),
      .bins_d4     (bins_d4[4 * k +: 4]),
      .rate_d5     (rate_d5[18 * k +: 18]),
      .cost_d5     (cost_d5[25 * k +: 25]),
      .dist_zero_d5(dist_zero_d5[24 * k +: 24]),
      .bins_d5     (bins_d5[4 * k +: 4]),
      .nonzero_d5  (nonzero_d5[k])
    );
  end

  // Budget, subblock sums and zeroing

  rdoq_subblock #(
    .LANES(LANES)
  ) u_subblock (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .valid_d1     (valid[D1]),
    .job_start_d1 (stage[D1].job_start),
    .log2w_d1     (stage[D1].log2w),
    .log2h_d1     (stage[D1].log2h),
    .coded_d1     (coded_d1),
    .coded8_d1    (coded8_d1),
    .flag_cost    (flag_cost),
    .fold_d5      (valid[D1] && stage[D1].zero),
    .fold_slot_d5 (stage[D1].slot),
    .slot_d3      (stage[D3].slot),
    .valid_d4     (valid[D4]),
    .zero_step_d4 (stage[D4].zero),
    .lanes_d4     (stage[D4].lanes),
    .bins_d4      (bins_d4),
    .zero_d4      (zero_d4),
    .valid_d5     (valid[D5]),
    .lanes_d5     (stage[D5].lanes),
    .rate_d5      (rate_d5),
    .cost_d5      (cost_d5),
    .dist_zero_d5 (dist_zero_d5),
    .bins_d5      (bins_d5),
    .nonzero_d5   (nonzero_d5),
    .valid_d6     (valid[D6]),
    .zero_step_d6 (stage[D6].zero),
    .sb_first_d6  (stage[D6].sb_first),
    .slot_d6      (stage[D6].slot),
    .zero_d5       (zero_d5),
    .coded_rate_d5 (coded_rate_d5),
    .zeroed_rate_d5(zeroed_rate_d5),
    .coded_dist_d5 (coded_dist_d5),
    .zeroed_dist_d5(zeroed_dist_d5),
    .coded_cost_d5 (coded_cost_d5),
    .zeroed_cost_d5(zeroed_cost_d5)
  );

  // Level write-back two cycles after the zeroing decision
  logic wb_enable;
  logic wb_clk;

  assign wb_enable = valid[D6] && stage[D6].zero;

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= wb_enable;
    end
  end

  clock_gate u_wb_gate (
    .clk      (clk),
    .enable   (wb_enable),
    .scan_en  (scan_en),
    .gated_clk(wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_slot <= stage[D6].slot;
    wb_tag <= stage[D6].tag;
    wb_levels <= block_levels_d6;
  end

  // Block results
  rdoq_accum u_accum (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .valid_d5    (valid[D5]),
    .zero_step_d5(stage[D5].zero),
    .slot_d5     (stage[D5].slot),
    .zero_d5       (zero_d5),
    .coded_rate_d5 (coded_rate_d5),
    .zeroed_rate_d5(zeroed_rate_d5),
    .coded_dist_d5 (coded_dist_d5),
    .zeroed_dist_d5(zeroed_dist_d5),
    .coded_cost_d5 (coded_cost_d5),
    .zeroed_cost_d5(zeroed_cost_d5),
    .valid_d6    (valid[D6]),
    .zero_step_d6(stage[D6].zero),
    .valid_d7    (valid[D7]),
    .job_start_d7(stage[D7].job_start),
    .zero_step_d7(stage[D7].zero),
    .job_last_d7 (stage[D7].job_last),
    .slot_d7     (stage[D7].slot),
    .tag_d7      (stage[D7].tag),
    .job_id_d7   (stage[D7].job_id),
    .res_valid   (res_valid),
    .res_slot    (res_slot),
    .res_tag     (res_tag),
    .res_job_id  (res_job_id),
    .res_cost    (res_cost),
    .res_rate    (res_rate),
    .res_dist    (res_dist)
  );

endmodule
