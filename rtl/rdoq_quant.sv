// Coefficient quantizer

module rdoq_quant #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [9:0]   active,
  input  logic [2:0]   step_diag,
  input  logic         step_part,
  input  logic [255:0] step_residual,
  input  logic [15:0]  inv_s0,
  input  logic [4:0]   qshift_s3,
  input  logic [11:0]  step_s4,
  input  logic [69:0]  flag_sum_s6,
  input  logic [11:0]  bypass_zero_s6,
  input  logic [11:0]  bypass_sign_s6,
  input  logic [4:0]   dshift_s9,
  output logic         sign_s9,
  output logic [14:0]  lo_s9,
  output logic [14:0]  hi_s9,
  output logic [3:0]   flags_s10,
  output logic [71:0]  tail8_s10,
  output logic [67:0]  tail4_s10,
  output logic [11:0]  extra_s10,
  output logic [35:0]  bypass_s10,
  output logic [23:0]  dist_zero_s11,
  output logic [23:0]  dist_lo_s11,
  output logic [23:0]  dist_hi_s11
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

  function automatic logic [16:0] golomb_cost(input logic [3:0] count, input logic [11:0] bin_cost);
    return {12'b0, count, 1'b1} * {5'b0, bin_cost};
  endfunction

  // Gate each stage on a busy lane
  logic [9:0] stage_clk;

  for (genvar k = 0; k < 10; k++) begin : g_gate
    clock_gate u_gate (
      .clk      (clk),
      .enable   (active[k]),
      .scan_en  (scan_en),
      .gated_clk(stage_clk[k])
    );
  end

  // Keep a copy of the parameters in each lane to avoid wide fanout
  logic [15:0] inv_s1;
  logic [4:0]  qshift_s4;
  logic [11:0] step_s5;
  logic [11:0] step_s6;
  logic [11:0] bypass_zero_s7;
  logic [11:0] bypass_sign_s7;
  logic [11:0] bypass_sign_s8;
  logic [4:0]  dshift_s10;

  always_ff @(posedge stage_clk[0]) begin
    inv_s1 <= inv_s0;
  end

  always_ff @(posedge stage_clk[3]) begin
    qshift_s4 <= qshift_s3;
  end

  always_ff @(posedge stage_clk[4]) begin
    step_s5 <= step_s4;
  end

  always_ff @(posedge stage_clk[5]) begin
    step_s6 <= step_s5;
  end

  always_ff @(posedge stage_clk[6]) begin
    bypass_zero_s7 <= bypass_zero_s6;
    bypass_sign_s7 <= bypass_sign_s6;
  end

  always_ff @(posedge stage_clk[7]) begin
    bypass_sign_s8 <= bypass_sign_s7;
  end

  always_ff @(posedge stage_clk[9]) begin
    dshift_s10 <= dshift_s9;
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
  logic [14:0] ax [0:7];
  logic        sign [0:9];

  assign ax[0] = magnitude[15] ? 15'h7fff : magnitude[14:0];
  assign sign[0] = residual[15];

  for (genvar k = 0; k < 9; k++) begin : g_carry_sign
    logic value;

    always_ff @(posedge stage_clk[k]) begin
      value <= sign[k];
    end

    assign sign[k + 1] = value;
  end

  for (genvar k = 0; k < 7; k++) begin : g_carry_ax
    logic [14:0] value;

    always_ff @(posedge stage_clk[k]) begin
      value <= ax[k];
    end

    assign ax[k + 1] = value;
  end

  assign sign_s9 = sign[9];

  // Multiply by the reciprocal a nibble at a time
  logic [18:0] nibble_product_s2 [4];

  always_ff @(posedge stage_clk[1]) begin
    for (int j = 0; j < 4; j++) begin
      nibble_product_s2[j] <= {4'b0, ax[1]} * {15'b0, inv_s1[4 * j +: 4]};
    end
  end

  logic [22:0] byte_product_s3 [2];

  always_ff @(posedge stage_clk[2]) begin
    byte_product_s3[0] <= {4'b0, nibble_product_s2[0]} + {nibble_product_s2[1], 4'b0};
    byte_product_s3[1] <= {4'b0, nibble_product_s2[2]} + {nibble_product_s2[3], 4'b0};
  end

  logic [30:0] product_s4;

  always_ff @(posedge stage_clk[3]) begin
    product_s4 <= {8'b0, byte_product_s3[0]} + {byte_product_s3[1], 8'b0};
  end

  // Shift and clip the floor level
  logic [30:0] quotient;

  assign quotient = product_s4 >> qshift_s4;

  logic [14:0] lo [4:9];
  logic [14:0] hi [5:9];

  assign lo[4] = (|quotient[30:15]) ? 15'h7fff : quotient[14:0];
  assign hi[5] = (&lo[5]) ? lo[5] : lo[5] + 15'd1;

  for (genvar k = 4; k < 9; k++) begin : g_carry_lo
    logic [14:0] value;

    always_ff @(posedge stage_clk[k]) begin
      value <= lo[k];
    end

    assign lo[k + 1] = value;
  end

  for (genvar k = 5; k < 9; k++) begin : g_carry_hi
    logic [14:0] value;

    always_ff @(posedge stage_clk[k]) begin
      value <= hi[k];
    end

    assign hi[k + 1] = value;
  end

  assign lo_s9 = lo[9];
  assign hi_s9 = hi[9];

  // Reconstruct the floor level a nibble at a time
  logic [18:0] recon_s6 [3];

  always_ff @(posedge stage_clk[5]) begin
    for (int j = 0; j < 3; j++) begin
      recon_s6[j] <= {4'b0, lo[5]} * {15'b0, step_s5[4 * j +: 4]};
    end
  end

  // Sum the reconstructions of both levels
  logic [26:0] recon_lo_s7;
  logic [26:0] recon_hi_s7;
  logic [26:0] step_extra;

  assign step_extra = (hi[6] != lo[6]) ? {15'b0, step_s6} : '0;

  always_ff @(posedge stage_clk[6]) begin
    recon_lo_s7 <= {8'b0, recon_s6[0]} + {4'b0, recon_s6[1], 4'b0} + {recon_s6[2], 8'b0};
    recon_hi_s7 <= {8'b0, recon_s6[0]} + {4'b0, recon_s6[1], 4'b0} + {recon_s6[2], 8'b0} + step_extra;
  end

  // Form the three errors
  logic [27:0] scaled_input;
  logic [27:0] forward_lo;
  logic [27:0] backward_lo;
  logic [27:0] forward_hi;
  logic [27:0] backward_hi;

  assign scaled_input = {9'b0, ax[7], 4'b0};
  assign forward_lo = scaled_input - {1'b0, recon_lo_s7};
  assign backward_lo = {1'b0, recon_lo_s7} - scaled_input;
  assign forward_hi = scaled_input - {1'b0, recon_hi_s7};
  assign backward_hi = {1'b0, recon_hi_s7} - scaled_input;

  logic [15:0] error_s8 [3];

  always_ff @(posedge stage_clk[7]) begin
    error_s8[0] <= clip_error(scaled_input);
    error_s8[1] <= forward_lo[27] ? clip_error(backward_lo) : clip_error(forward_lo);
    error_s8[2] <= forward_hi[27] ? clip_error(backward_hi) : clip_error(forward_hi);
  end

  // Square the errors in byte halves
  logic [15:0] high_square_s9 [3];
  logic [15:0] low_square_s9 [3];
  logic [15:0] middle_s9 [3];

  always_ff @(posedge stage_clk[8]) begin
    for (int i = 0; i < 3; i++) begin
      high_square_s9[i] <= {8'b0, error_s8[i][15:8]} * {8'b0, error_s8[i][15:8]};
      low_square_s9[i] <= {8'b0, error_s8[i][7:0]} * {8'b0, error_s8[i][7:0]};
      middle_s9[i] <= {8'b0, error_s8[i][15:8]} * {8'b0, error_s8[i][7:0]};
    end
  end

  logic [31:0] square_s10 [3];

  always_ff @(posedge stage_clk[9]) begin
    for (int i = 0; i < 3; i++) begin
      square_s10[i] <= {high_square_s9[i], low_square_s9[i]} + {7'b0, middle_s9[i], 9'b0};
    end
  end

  // Scale and clip the distortions
  logic [31:0] scaled [3];
  logic [23:0] distortion [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      scaled[i] = square_s10[i] >> dshift_s10;
      distortion[i] = (|scaled[i][31:24]) ? 24'hffffff : scaled[i][23:0];
    end
  end

  always_ff @(posedge clk) begin
    dist_zero_s11 <= distortion[0];
    dist_lo_s11 <= distortion[1];
    dist_hi_s11 <= distortion[2];
  end

  // Exp-Golomb counts of both remap values and of the bypass levels
  logic [14:0] unary [2];
  logic [14:0] excess [2];
  logic [3:0]  count4_s7 [2];
  logic [3:0]  count8_s7 [2];
  logic        above4_s7 [2];
  logic [2:0]  flag_bins_s7 [2];
  logic [13:0] flag_sum_s7 [2];
  logic [3:0]  bypass_count_s7 [2];

  assign unary[0] = {1'b0, lo[6][14:1]};
  assign unary[1] = unary[0] + 15'd1;
  assign excess[0] = unary[0] - 15'd4;
  assign excess[1] = unary[1] - 15'd4;

  always_ff @(posedge stage_clk[6]) begin
    for (int i = 0; i < 2; i++) begin
      count4_s7[i] <= top_bit({1'b0, unary[i]});
      count8_s7[i] <= top_bit({1'b0, excess[i]});
      above4_s7[i] <= unary[i] >= 15'd5;
      flag_bins_s7[i] <= (unary[i] >= 15'd4) ? 3'd4 : unary[i][2:0];
      flag_sum_s7[i] <= flag_cost(unary[i], flag_sum_s6);
    end
    bypass_count_s7[0] <= top_bit({1'b0, lo[6]} + 16'd1);
    bypass_count_s7[1] <= top_bit({1'b0, hi[6]} + 16'd1);
  end

  // Multiply the counts by the remainder bin cost
  logic [16:0] golomb4_s8 [2];
  logic [16:0] golomb8_s8 [2];
  logic [16:0] golomb_bypass_s8 [2];
  logic        above4_s8 [2];
  logic [2:0]  flag_bins_s8 [2];
  logic [13:0] flag_sum_s8 [2];

  always_ff @(posedge stage_clk[7]) begin
    for (int i = 0; i < 2; i++) begin
      golomb4_s8[i] <= golomb_cost(count4_s7[i], bypass_zero_s7);
      golomb8_s8[i] <= golomb_cost(count8_s7[i], bypass_zero_s7);
      golomb_bypass_s8[i] <= golomb_cost(bypass_count_s7[i], bypass_zero_s7);
      above4_s8[i] <= above4_s7[i];
      flag_bins_s8[i] <= flag_bins_s7[i];
      flag_sum_s8[i] <= flag_sum_s7[i];
    end
  end

  // Add the flag and sign costs
  logic [17:0] tail8_s9 [2];
  logic [16:0] tail4_s9 [2];
  logic [2:0]  flag_bins_s9 [2];
  logic [17:0] bypass_s9 [2];

  always_ff @(posedge stage_clk[8]) begin
    for (int i = 0; i < 2; i++) begin
      tail8_s9[i] <= {4'b0, flag_sum_s8[i]} + (above4_s8[i] ? {1'b0, golomb8_s8[i]} : 18'd0);
      tail4_s9[i] <= golomb4_s8[i];
      flag_bins_s9[i] <= flag_bins_s8[i];
    end
    bypass_s9[0] <= {1'b0, golomb_bypass_s8[0]} + ((lo[8] != '0) ? {6'b0, bypass_sign_s8} : 18'd0);
    bypass_s9[1] <= {1'b0, golomb_bypass_s8[1]} + {6'b0, bypass_sign_s8};
  end

  // Spread the two remap values over both candidates and both remap outcomes
  logic [1:0] source;

  // Outcome order: lo kept, lo raised, hi kept, hi raised
  assign source[0] = lo[9][0];
  assign source[1] = (hi[9] != lo[9]) & lo[9][0];

  always_ff @(posedge stage_clk[9]) begin
    flags_s10[0] <= lo[9] > 15'd1;
    flags_s10[1] <= lo[9][0];
    flags_s10[2] <= hi[9] > 15'd1;
    flags_s10[3] <= hi[9][0];
    tail8_s10[0 +: 18] <= tail8_s9[0];
    tail8_s10[18 +: 18] <= tail8_s9[source[0]];
    tail8_s10[36 +: 18] <= tail8_s9[source[1]];
    tail8_s10[54 +: 18] <= tail8_s9[1];
    tail4_s10[0 +: 17] <= tail4_s9[0];
    tail4_s10[17 +: 17] <= tail4_s9[source[0]];
    tail4_s10[34 +: 17] <= tail4_s9[source[1]];
    tail4_s10[51 +: 17] <= tail4_s9[1];
    extra_s10[0 +: 3] <= flag_bins_s9[0];
    extra_s10[3 +: 3] <= flag_bins_s9[source[0]];
    extra_s10[6 +: 3] <= flag_bins_s9[source[1]];
    extra_s10[9 +: 3] <= flag_bins_s9[1];
    bypass_s10[0 +: 18] <= bypass_s9[0];
    bypass_s10[18 +: 18] <= bypass_s9[1];
  end

endmodule
