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
  localparam int WRITE_BACK_LATENCY = 17;
  localparam int RESULT_LATENCY = 18;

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

  // One-hot slot of the step that loads the step register, two cycles ahead of D1
  logic [3:0] slot_select_load;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      slot_select_load[i] <= stage[D1 - 3].slot == 2'(i);
    end
  end

  // One-hot slot of the step entering D3
  logic [3:0] slot_select_d3;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      slot_select_d3[i] <= stage[D3 - 1].slot == 2'(i);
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
  logic [17:0]  inv_triple_s0;
  logic [4:0]   qshift_s0;
  logic [11:0]  step_s0;
  logic [4:0]   dshift_s0;
  logic [69:0]  flag_sum_s8;
  logic [11:0]  bypass_sign_s8;
  logic [271:0] golomb_cost_s9;
  logic [1:0]   coded_count_s5;
  logic [95:0]  flag_cost;
  logic [35:0]  sig_zero_cost;
  logic [155:0] sig_sign_cost;
  logic [35:0]  gt1_zero_cost;
  logic [77:0]  gt1_par_cost;
  logic [11:0]  bypass_cost;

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
    .inv_triple        (inv_triple_s0),
    .qshift            (qshift_s0),
    .step              (step_s0),
    .dshift            (dshift_s0),
    .flag_valid        (valid[5] && !stage[5].zero),
    .flag_slot         (stage[5].slot),
    .pair_valid        (valid[6] && !stage[6].zero),
    .sum_valid         (valid[7] && !stage[7].zero),
    .flag_sum          (flag_sum_s8),
    .remainder_valid   (valid[6] && !stage[6].zero),
    .remainder_slot    (stage[6].slot),
    .multiple_valid    (valid[7] && !stage[7].zero),
    .bypass_valid      (valid[7] && !stage[7].zero),
    .bypass_slot       (stage[7].slot),
    .bypass_sign       (bypass_sign_s8),
    .golomb_valid      (valid[8] && !stage[8].zero),
    .golomb_cost       (golomb_cost_s9),
    .subblock_valid    (valid[5] && stage[5].zero),
    .subblock_slot     (stage[5].slot),
    .coded_count       (coded_count_s5),
    .subblock_cost     (flag_cost),
    .load_valid        (valid[D1 - 2]),
    .load_select       (slot_select_load),
    .load_first        (stage[D1 - 2].scan0),
    .hold_valid        (valid[D1 - 1]),
    .sig_zero_cost     (sig_zero_cost),
    .sig_sign_cost     (sig_sign_cost),
    .gt1_zero_cost     (gt1_zero_cost),
    .gt1_par_cost      (gt1_par_cost),
    .bypass_cost       (bypass_cost)
  );

  // Quantizer parameters travel with the step
  logic [4:0]  qshift_q [1:3];
  logic [11:0] step_q [1:4];
  logic [4:0]  dshift_q [1:10];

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
    for (int j = 2; j <= 10; j++) begin
      dshift_q[j] <= dshift_q[j - 1];
    end
  end

  // Neighbor state
  logic [2*LANES-1:0]  left_flags_d1;
  logic [2*LANES-1:0]  above_flags_d1;
  logic [4*LANES-1:0]  left_order_d1;
  logic [4*LANES-1:0]  above_order_d1;
  logic [15*LANES-1:0] lo_s10;
  logic [15*LANES-1:0] hi_s10;
  logic [15*LANES-1:0] lo_d3;
  logic [15*LANES-1:0] hi_d3;
  logic [LANES-1:0]    sign_d3;
  logic [LANES-1:0]    chosen_zero_d4;
  logic [LANES-1:0]    chosen_zero_d5;
  logic [LANES-1:0]    chosen_hi_d5;
  logic [16*LANES-1:0] level_d5;
  logic                zero_d4;
  logic [255:0]        block_levels_d6;

  rdoq_nbr #(
    .LANES(LANES)
  ) u_nbr (
    .clk              (clk),
    .scan_en          (scan_en),
    .slot_s4          (stage[4].slot),
    .sx_s4            (stage[4].sx),
    .sy_s4            (stage[4].sy),
    .coded_count_s5   (coded_count_s5),
    .slot_r5          (stage[D1 - 4].slot),
    .sx_r5            (stage[D1 - 4].sx),
    .sy_r5            (stage[D1 - 4].sy),
    .diag_r6          (stage[D1 - 3].diag),
    .part_r6          (stage[D1 - 3].part),
    .valid_d2         (valid[D3 - 1]),
    .zero_step_d2     (stage[D3 - 1].zero),
    .diag_d2          (stage[D3 - 1].diag),
    .part_d2          (stage[D3 - 1].part),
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
    .lo_d3            (lo_d3),
    .hi_d3            (hi_d3),
    .sign_d3          (sign_d3),
    .lo_ahead         (lo_s10),
    .hi_ahead         (hi_s10),
    .left_flags_d1    (left_flags_d1),
    .above_flags_d1   (above_flags_d1),
    .left_order_d1    (left_order_d1),
    .above_order_d1   (above_order_d1),
    .valid_d4         (valid[D4]),
    .zero_step_d4     (stage[D4].zero),
    .slot_d4          (stage[D4].slot),
    .sx_d4            (stage[D4].sx),
    .sy_d4            (stage[D4].sy),
    .chosen_zero_d4   (chosen_zero_d4),
    .chosen_zero_d5   (chosen_zero_d5),
    .chosen_hi_d5     (chosen_hi_d5),
    .zero_d4          (zero_d4),
    .write_d4         (valid[D4] && !stage[D4].zero),
    .diag_d4          (stage[D4].diag),
    .part_d4          (stage[D4].part),
    .level_d5         (level_d5),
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
  logic [LANES-1:0]    nonzero_d5;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [11:0] active;
    logic        sign_s11;
    logic [14:0] lo_s11;
    logic [14:0] hi_s11;
    logic        lo_zero_s11;
    logic [3:0]  flags_s11;
    logic [71:0] tail8_s11;
    logic [67:0] tail4_s11;
    logic [11:0] extra_s11;
    logic [35:0] bypass_s11;
    logic [23:0] dist_zero_s13;
    logic [23:0] dist_lo_s13;
    logic [23:0] dist_hi_s13;

    for (genvar j = 0; j < 12; j++) begin : g_active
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
      .inv_triple_s0 (inv_triple_s0),
      .qshift_s3     (qshift_q[3]),
      .step_s4       (step_q[4]),
      .flag_sum_s8   (flag_sum_s8),
      .bypass_sign_s8(bypass_sign_s8),
      .golomb_cost_s9(golomb_cost_s9),
      .dshift_s10    (dshift_q[10]),
      .lo_s10        (lo_s10[15 * k +: 15]),
      .hi_s10        (hi_s10[15 * k +: 15]),
      .sign_s11      (sign_s11),
      .lo_s11        (lo_s11),
      .hi_s11        (hi_s11),
      .lo_zero_s11   (lo_zero_s11),
      .flags_s11     (flags_s11),
      .tail8_s11     (tail8_s11),
      .tail4_s11     (tail4_s11),
      .extra_s11     (extra_s11),
      .bypass_s11    (bypass_s11),
      .dist_zero_s13 (dist_zero_s13),
      .dist_lo_s13   (dist_lo_s13),
      .dist_hi_s13   (dist_hi_s13)
    );

    rdoq_lane u_lane (
      .clk         (clk),
      .left_flags  (left_flags_d1[2 * k +: 2]),
      .above_flags (above_flags_d1[2 * k +: 2]),
      .left_order  (left_order_d1[4 * k +: 4]),
      .above_order (above_order_d1[4 * k +: 4]),
      .coded_d1    (coded_d1[k]),
      .coded8_d1   (coded8_d1[k]),
      .sign_d1     (sign_s11),
      .lo_d1       (lo_s11),
      .hi_d1       (hi_s11),
      .lo_zero_d1  (lo_zero_s11),
      .flags_d1    (flags_s11),
      .tail8_d1    (tail8_s11),
      .tail4_d1    (tail4_s11),
      .extra_d1    (extra_s11),
      .bypass_d1   (bypass_s11),
      .sig_zero_cost(sig_zero_cost),
      .sig_sign_cost(sig_sign_cost),
      .gt1_zero_cost(gt1_zero_cost),
      .gt1_par_cost(gt1_par_cost),
      .bypass_cost (bypass_cost),
      .dist_zero_d3(dist_zero_s13),
      .dist_lo_d3  (dist_lo_s13),
      .dist_hi_d3  (dist_hi_s13),
      .active_d4   (valid[D4] && stage[D4].lanes[k]),
      .lo_d3       (lo_d3[15 * k +: 15]),
      .hi_d3       (hi_d3[15 * k +: 15]),
      .sign_d3     (sign_d3[k]),
      .chosen_zero_d4(chosen_zero_d4[k]),
      .chosen_zero_d5(chosen_zero_d5[k]),
      .chosen_hi_d5(chosen_hi_d5[k]),
      .bins_d4     (bins_d4[4 * k +: 4]),
      .level_d5    (level_d5[16 * k +: 16]),
      .rate_d5     (rate_d5[18 * k +: 18]),
      .cost_d5     (cost_d5[25 * k +: 25]),
      .dist_zero_d5(dist_zero_d5[24 * k +: 24]),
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
    .sb_first_d1  (stage[D1].sb_first),
    .log2w_d1     (stage[D1].log2w),
    .log2h_d1     (stage[D1].log2h),
    .coded_d1     (coded_d1),
    .coded8_d1    (coded8_d1),
    .flag_cost    (flag_cost),
    .fold_d4      (valid[D1 - 1] && stage[D1 - 1].zero),
    .fold_slot_d4 (stage[D1 - 1].slot),
    .slot_select_d3(slot_select_d3),
    .valid_d4     (valid[D4]),
    .zero_step_d4 (stage[D4].zero),
    .lanes_d4     (stage[D4].lanes),
    .slot_d4      (stage[D4].slot),
    .sb_first_d4  (stage[D4].sb_first),
    .bins_d4      (bins_d4),
    .zero_d4      (zero_d4),
    .rate_d5      (rate_d5),
    .cost_d5      (cost_d5),
    .dist_zero_d5 (dist_zero_d5),
    .nonzero_d5   (nonzero_d5),
    .valid_d6     (valid[D6]),
    .zero_step_d6 (stage[D6].zero),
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
