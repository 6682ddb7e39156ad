// Coefficient quantizer

module rdoq_quant #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [11:0]  active,
  input  logic [2:0]   step_diag,
  input  logic         step_part,
  input  logic [255:0] step_residual,
  input  logic [15:0]  inv_s0,
  input  logic [17:0]  inv_triple_s0,
  input  logic [4:0]   qshift_s3,
  input  logic [11:0]  step_s4,
  input  logic [69:0]  flag_sum_s8,
  input  logic [11:0]  bypass_sign_s8,
  input  logic [271:0] golomb_cost_s9,
  input  logic [4:0]   dshift_s10,
  output logic [14:0]  lo_s10,
  output logic [14:0]  hi_s10,
  output logic         sign_s11,
  output logic [14:0]  lo_s11,
  output logic [14:0]  hi_s11,
  output logic         lo_zero_s11,
  output logic [3:0]   flags_s11,
  output logic [71:0]  tail8_s11,
  output logic [67:0]  tail4_s11,
  output logic [11:0]  extra_s11,
  output logic [35:0]  bypass_s11,
  output logic [23:0]  dist_zero_s13,
  output logic [23:0]  dist_lo_s13,
  output logic [23:0]  dist_hi_s13
);

  function automatic int diag_length(input int d);
    return (d <= 3) ? d + 1 : 7 - d;
  endfunction

  function automatic int raster(input int d, input int place);
    int y;
    y = ((d < 3) ? d : 3) - place;
    return 4 * y + d - y;
  endfunction

  function automatic logic [3:0] top_bit(input logic [15:0] value);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      if (value[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [13:0] flag_cost(input logic [14:0] unary_value, input logic [69:0] sums);
    logic [13:0] cost;
    cost = sums[56 +: 14];
    if (unary_value <= 15'd1) begin
      cost = sums[0 +: 14];
    end else if (unary_value == 15'd2) begin
      cost = sums[14 +: 14];
    end else if (unary_value == 15'd3) begin
      cost = sums[28 +: 14];
    end else if (unary_value == 15'd4) begin
      cost = sums[42 +: 14];
    end
    return cost;
  endfunction

  function automatic logic [15:0] clip_error(input logic [27:0] value);
    return (|value[27:16]) ? 16'hffff : value[15:0];
  endfunction

  // Gate each stage on a busy lane
  logic [11:0] stage_clk;

  for (genvar k = 0; k < 12; k++) begin : g_gate
    clock_gate u_gate (
      .clk      (clk),
      .enable   (active[k]),
      .scan_en  (scan_en),
      .gated_clk(stage_clk[k])
    );
  end

  // Keep a copy of the parameters in each lane to avoid wide fanout
  logic [15:0] inv_s1;
  logic [17:0] inv_triple_s1;
  logic [4:0]  qshift_s4;
  logic [11:0] step_s5;
  logic [13:0] step3_s5;
  logic [11:0] bypass_sign_s9;
  logic [11:0] bypass_sign_s10;
  logic [4:0]  dshift_s11;
  logic [2:0]  dshift_s12;

  always_ff @(posedge stage_clk[0]) begin
    inv_s1 <= inv_s0;
    inv_triple_s1 <= inv_triple_s0;
  end

  always_ff @(posedge stage_clk[3]) begin
    qshift_s4 <= qshift_s3;
  end

  always_ff @(posedge stage_clk[4]) begin
    step_s5 <= step_s4;
    step3_s5 <= {2'b0, step_s4} + {1'b0, step_s4, 1'b0};
  end

  always_ff @(posedge stage_clk[8]) begin
    bypass_sign_s9 <= bypass_sign_s8;
  end

  always_ff @(posedge stage_clk[9]) begin
    bypass_sign_s10 <= bypass_sign_s9;
  end

  always_ff @(posedge stage_clk[10]) begin
    dshift_s11 <= dshift_s10;
  end

  always_ff @(posedge stage_clk[11]) begin
    dshift_s12 <= dshift_s11[2:0];
  end

  // Pick the residual of this lane
  logic [15:0] residual;
  logic [15:0] magnitude;

  always_comb begin
    residual = '0;
    for (int d = 0; d < 7; d++) begin
      for (int p = 0; p < 2; p++) begin
        if (p * LANES + LANE < diag_length(d) && int'(step_diag) == d && int'(step_part) == p) begin
          residual = step_residual[16 * raster(d, p * LANES + LANE) +: 16];
        end
      end
    end
  end

  assign magnitude = residual[15] ? 16'(-residual) : residual;

  // Carry the magnitude and sign to the error stage
  logic [14:0] ax [0:5];
  logic        sign [0:11];

  assign ax[0] = magnitude[15] ? 15'h7fff : magnitude[14:0];
  assign sign[0] = residual[15];

  for (genvar k = 0; k < 11; k++) begin : g_carry_sign
    logic value;

    always_ff @(posedge stage_clk[k]) begin
      value <= sign[k];
    end

    assign sign[k + 1] = value;
  end

  for (genvar k = 0; k < 5; k++) begin : g_carry_ax
    logic [14:0] value;

    always_ff @(posedge stage_clk[k]) begin
      value <= ax[k];
    end

    assign ax[k + 1] = value;
  end

  assign sign_s11 = sign[11];

  // Multiply from multiples of the reciprocal, two bits of the magnitude at a time
  logic [15:0] magnitude_digits;
  logic [17:0] inv_multiple [4];
  logic [17:0] digit_product [8];
  logic [19:0] nibble_product_s2 [4];

  assign magnitude_digits = {1'b0, ax[1]};
  assign inv_multiple[0] = '0;
  assign inv_multiple[1] = {2'b0, inv_s1};
  assign inv_multiple[2] = {1'b0, inv_s1, 1'b0};
  assign inv_multiple[3] = inv_triple_s1;

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      digit_product[d] = inv_multiple[magnitude_digits[2 * d +: 2]];
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    for (int j = 0; j < 4; j++) begin
      nibble_product_s2[j] <= {2'b0, digit_product[2 * j]} + {digit_product[2 * j + 1], 2'b0};
    end
  end

  logic [23:0] byte_product_s3 [2];

  always_ff @(posedge stage_clk[2]) begin
    byte_product_s3[0] <= {4'b0, nibble_product_s2[0]} + {nibble_product_s2[1], 4'b0};
    byte_product_s3[1] <= {4'b0, nibble_product_s2[2]} + {nibble_product_s2[3], 4'b0};
  end

  logic [30:0] product_s4;

  always_ff @(posedge stage_clk[3]) begin
    product_s4 <= 31'({8'b0, byte_product_s3[0]} + {byte_product_s3[1], 8'b0});
  end

  // Shift and clip the floor level
  logic [30:0] quotient;

  assign quotient = product_s4 >> qshift_s4;

  logic [14:0] lo [4:11];
  logic [14:0] hi [5:11];

  assign lo[4] = (|quotient[30:15]) ? 15'h7fff : quotient[14:0];
  assign hi[5] = (&lo[5]) ? lo[5] : lo[5] + 15'd1;

  for (genvar k = 4; k < 11; k++) begin : g_carry_lo
    logic [14:0] value;

    always_ff @(posedge stage_clk[k]) begin
      value <= lo[k];
    end

    assign lo[k + 1] = value;
  end

  for (genvar k = 5; k < 11; k++) begin : g_carry_hi
    logic [14:0] value;

    always_ff @(posedge stage_clk[k]) begin
      value <= hi[k];
    end

    assign hi[k + 1] = value;
  end

  assign lo_s10 = lo[10];
  assign hi_s10 = hi[10];
  assign lo_s11 = lo[11];
  assign hi_s11 = hi[11];

  // Reconstruct the floor level from multiples of the step, two bits of the level at a time
  logic [13:0] step_multiple [4];
  logic [15:0] level;
  logic [16:0] recon_pair_s6 [4];
  logic [27:0] scaled_input_s6;
  logic [27:0] scaled_raised_s6;
  logic [27:0] stepped_input_s5;

  // Take one step off the scaled input ahead of the raised level's error
  always_ff @(posedge stage_clk[4]) begin
    stepped_input_s5 <= {9'b0, ax[4], 4'b0} - {16'b0, step_s4};
  end

  assign level = {1'b0, lo[5]};

  assign step_multiple[0] = '0;
  assign step_multiple[1] = {2'b0, step_s5};
  assign step_multiple[2] = {1'b0, step_s5, 1'b0};
  assign step_multiple[3] = step3_s5;

  always_ff @(posedge stage_clk[5]) begin
    for (int j = 0; j < 4; j++) begin
      recon_pair_s6[j] <= {3'b0, step_multiple[level[4 * j +: 2]]} + {1'b0, step_multiple[level[4 * j + 2 +: 2]], 2'b0};
    end
    scaled_input_s6 <= {9'b0, ax[5], 4'b0};
    scaled_raised_s6 <= (&lo[5]) ? {9'b0, ax[5], 4'b0} : stepped_input_s5;
  end

  // Sum the pairs and take the raised level's step off the input instead of adding it to its reconstruction
  logic [20:0] recon_quad_s7 [2];
  logic [27:0] scaled_input_s7;
  logic [27:0] scaled_raised_s7;

  always_ff @(posedge stage_clk[6]) begin
    recon_quad_s7[0] <= {4'b0, recon_pair_s6[0]} + {recon_pair_s6[1], 4'b0};
    recon_quad_s7[1] <= {4'b0, recon_pair_s6[2]} + {recon_pair_s6[3], 4'b0};
    scaled_input_s7 <= scaled_input_s6;
    scaled_raised_s7 <= scaled_raised_s6;
  end

  // Form both signs of the two differences, then keep the positive one and clip it
  logic [27:0] recon_low;
  logic [27:0] recon_high;
  logic [15:0] error_zero_s8;
  logic [27:0] forward_lo_s8;
  logic [27:0] backward_lo_s8;
  logic [27:0] forward_hi_s8;
  logic [27:0] backward_hi_s8;

  assign recon_low = {7'b0, recon_quad_s7[0]};
  assign recon_high = {recon_quad_s7[1][19:0], 8'b0};

  always_ff @(posedge stage_clk[7]) begin
    error_zero_s8 <= clip_error(scaled_input_s7);
    forward_lo_s8 <= scaled_input_s7 - recon_low - recon_high;
    backward_lo_s8 <= recon_low + recon_high - scaled_input_s7;
    forward_hi_s8 <= scaled_raised_s7 - recon_low - recon_high;
    backward_hi_s8 <= recon_low + recon_high - scaled_raised_s7;
  end

  logic [15:0] error_s9 [3];

  always_ff @(posedge stage_clk[8]) begin
    error_s9[0] <= error_zero_s8;
    error_s9[1] <= forward_lo_s8[27] ? clip_error(backward_lo_s8) : clip_error(forward_lo_s8);
    error_s9[2] <= forward_hi_s8[27] ? clip_error(backward_hi_s8) : clip_error(forward_hi_s8);
  end

  // Square the errors in byte halves
  logic [15:0] high_square_s10 [3];
  logic [15:0] low_square_s10 [3];
  logic [15:0] middle_s10 [3];

  always_ff @(posedge stage_clk[9]) begin
    for (int i = 0; i < 3; i++) begin
      high_square_s10[i] <= {8'b0, error_s9[i][15:8]} * {8'b0, error_s9[i][15:8]};
      low_square_s10[i] <= {8'b0, error_s9[i][7:0]} * {8'b0, error_s9[i][7:0]};
      middle_s10[i] <= {8'b0, error_s9[i][15:8]} * {8'b0, error_s9[i][7:0]};
    end
  end

  logic [31:0] square_s11 [3];

  always_ff @(posedge stage_clk[10]) begin
    for (int i = 0; i < 3; i++) begin
      square_s11[i] <= {high_square_s10[i], low_square_s10[i]} + {7'b0, middle_s10[i], 9'b0};
    end
  end

  // Scale by whole bytes, then by the remaining bits, and clip the distortions
  logic [31:0] coarse_s12 [3];

  always_ff @(posedge stage_clk[11]) begin
    for (int i = 0; i < 3; i++) begin
      coarse_s12[i] <= square_s11[i] >> {dshift_s11[4:3], 3'b0};
    end
  end

  logic [31:0] scaled [3];
  logic [23:0] distortion [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      scaled[i] = coarse_s12[i] >> dshift_s12;
      distortion[i] = (|scaled[i][31:24]) ? 24'hffffff : scaled[i][23:0];
    end
  end

  always_ff @(posedge clk) begin
    dist_zero_s13 <= distortion[0];
    dist_lo_s13 <= distortion[1];
    dist_hi_s13 <= distortion[2];
  end

  // Exp-Golomb counts of both remap values and of the bypass levels
  logic [14:0] unary [2];
  logic [14:0] excess [2];
  logic [3:0]  count4_s9 [2];
  logic [3:0]  count8_s9 [2];
  logic        above4_s9 [2];
  logic [2:0]  flag_bins_s9 [2];
  logic [13:0] flag_sum_s9 [2];
  logic [3:0]  bypass_count_s9 [2];

  assign unary[0] = {1'b0, lo[8][14:1]};
  assign unary[1] = unary[0] + 15'd1;
  assign excess[0] = unary[0] - 15'd4;
  assign excess[1] = unary[1] - 15'd4;

  always_ff @(posedge stage_clk[8]) begin
    for (int i = 0; i < 2; i++) begin
      count4_s9[i] <= top_bit({1'b0, unary[i]});
      count8_s9[i] <= top_bit({1'b0, excess[i]});
      above4_s9[i] <= unary[i] >= 15'd5;
      flag_bins_s9[i] <= (unary[i] >= 15'd4) ? 3'd4 : unary[i][2:0];
      flag_sum_s9[i] <= flag_cost(unary[i], flag_sum_s8);
    end
    bypass_count_s9[0] <= top_bit({1'b0, lo[8]} + 16'd1);
    bypass_count_s9[1] <= top_bit({1'b0, hi[8]} + 16'd1);
  end

  // Look up the remainder costs of the counts
  logic [16:0] golomb4_s10 [2];
  logic [16:0] golomb8_s10 [2];
  logic [16:0] golomb_bypass_s10 [2];
  logic        above4_s10 [2];
  logic [2:0]  flag_bins_s10 [2];
  logic [13:0] flag_sum_s10 [2];
  logic        lo_nonzero_s10;

  always_ff @(posedge stage_clk[9]) begin
    for (int i = 0; i < 2; i++) begin
      golomb4_s10[i] <= golomb_cost_s9[17 * count4_s9[i] +: 17];
      golomb8_s10[i] <= golomb_cost_s9[17 * count8_s9[i] +: 17];
      golomb_bypass_s10[i] <= golomb_cost_s9[17 * bypass_count_s9[i] +: 17];
      above4_s10[i] <= above4_s9[i];
      flag_bins_s10[i] <= flag_bins_s9[i];
      flag_sum_s10[i] <= flag_sum_s9[i];
    end
    lo_nonzero_s10 <= lo[9] != '0;
  end

  // Add the flag and sign costs
  logic [17:0] tail8 [2];
  logic [16:0] tail4 [2];
  logic [17:0] bypass [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      tail8[i] = {4'b0, flag_sum_s10[i]};
      if (above4_s10[i]) begin
        tail8[i] = {4'b0, flag_sum_s10[i]} + {1'b0, golomb8_s10[i]};
      end
      tail4[i] = golomb4_s10[i];
    end
    bypass[0] = {1'b0, golomb_bypass_s10[0]} + (lo_nonzero_s10 ? {6'b0, bypass_sign_s10} : 18'd0);
    bypass[1] = {1'b0, golomb_bypass_s10[1]} + {6'b0, bypass_sign_s10};
  end

  // Spread the two remap values over both candidates and both remap outcomes
  logic [1:0] source;

  // Outcome order: lo kept, lo raised, hi kept, hi raised
  assign source[0] = lo[10][0];
  assign source[1] = (hi[10] != lo[10]) & lo[10][0];

  always_ff @(posedge stage_clk[10]) begin
    lo_zero_s11 <= lo[10] == '0;
    flags_s11[0] <= lo[10] > 15'd1;
    flags_s11[1] <= lo[10][0];
    flags_s11[2] <= hi[10] > 15'd1;
    flags_s11[3] <= hi[10][0];
    tail8_s11[0 +: 18] <= tail8[0];
    tail8_s11[18 +: 18] <= tail8[source[0]];
    tail8_s11[36 +: 18] <= tail8[source[1]];
    tail8_s11[54 +: 18] <= tail8[1];
    tail4_s11[0 +: 17] <= tail4[0];
    tail4_s11[17 +: 17] <= tail4[source[0]];
    tail4_s11[34 +: 17] <= tail4[source[1]];
    tail4_s11[51 +: 17] <= tail4[1];
    extra_s11[0 +: 3] <= flag_bins_s10[0];
    extra_s11[3 +: 3] <= flag_bins_s10[source[0]];
    extra_s11[6 +: 3] <= flag_bins_s10[source[1]];
    extra_s11[9 +: 3] <= flag_bins_s10[1];
    bypass_s11[0 +: 18] <= bypass[0];
    bypass_s11[18 +: 18] <= bypass[1];
  end

endmodule
