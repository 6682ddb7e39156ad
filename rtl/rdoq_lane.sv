// Decision lane

module rdoq_lane (
  input  logic         clk,
  input  logic [15:0]  left_level,
  input  logic [15:0]  above_level,
  input  logic         first_d1,
  input  logic         coded_d1,
  input  logic         coded8_d1,
  input  logic         sign_d1,
  input  logic [14:0]  lo_d1,
  input  logic [14:0]  hi_d1,
  input  logic [299:0] cost0,
  input  logic [299:0] cost1,
  input  logic [3:0]   flags_d2,
  input  logic [71:0]  tail8_d2,
  input  logic [67:0]  tail4_d2,
  input  logic [11:0]  extra_d2,
  input  logic [35:0]  bypass_d2,
  input  logic [23:0]  dist_zero_d3,
  input  logic [23:0]  dist_lo_d3,
  input  logic [23:0]  dist_hi_d3,
  output logic [15:0]  level_d4,
  output logic [3:0]   bins_d4,
  output logic [17:0]  rate_d5,
  output logic [24:0]  cost_d5,
  output logic [23:0]  dist_zero_d5,
  output logic [3:0]   bins_d5,
  output logic         nonzero_d5
);

  localparam logic [1:0] CODE_ZERO = 2'd0;
  localparam logic [1:0] CODE_ONE = 2'd1;
  localparam logic [1:0] CODE_SAME = 2'd2;
  localparam logic [1:0] CODE_NEXT = 2'd3;

  function automatic logic [1:0] remap_code(input logic [14:0] level, input logic [14:0] left_mag,
                                            input logic [14:0] above_mag);
    logic [1:0] code;
    code = CODE_SAME;
    if (level == '0) begin
      code = CODE_ZERO;
    end else if ((level == left_mag && level >= above_mag) || (level == above_mag && level >= left_mag)) begin
      code = CODE_ONE;
    end else if (level < left_mag || level < above_mag) begin
      code = CODE_NEXT;
    end
    return code;
  endfunction

  // D1: neighbor contexts and remap codes
  logic [14:0] left_mag;
  logic [14:0] above_mag;
  logic        left_nonzero;
  logic        above_nonzero;
  logic        left_negative;
  logic        above_negative;
  logic [2:0]  level_context;
  logic [2:0]  sign_context;

  assign left_mag = left_level[14:0];
  assign above_mag = above_level[14:0];
  assign left_nonzero = |left_mag;
  assign above_nonzero = |above_mag;
  assign left_negative = left_level[15] & left_nonzero;
  assign above_negative = above_level[15] & above_nonzero;
  assign level_context = {1'b0, 1'b0, left_nonzero} + {1'b0, 1'b0, above_nonzero} + (first_d1 ? 3'd3 : 3'd0);

  // One-hot sign context: 6, 7 or 8
  always_comb begin
    sign_context = 3'b001;
    if (!left_nonzero && !above_nonzero) begin
      sign_context = 3'b001;
    end else if (!left_negative && !above_negative) begin
      sign_context = 3'b010;
    end else if ((left_negative || !left_nonzero) && (above_negative || !above_nonzero)) begin
      sign_context = 3'b100;
    end
  end

  // Pick this lane's context costs from the step register
  logic [11:0] sig_pick [2];
  logic [11:0] gt1_pick [2];
  logic [11:0] par_pick [2];
  logic [11:0] sign_pick;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      sig_pick[v] = '0;
      gt1_pick[v] = '0;
    end
    for (int c = 0; c < 6; c++) begin
      if (level_context == 3'(c)) begin
        sig_pick[0] = sig_pick[0] | cost0[12 * c +: 12];
        sig_pick[1] = sig_pick[1] | cost1[12 * c +: 12];
        gt1_pick[0] = gt1_pick[0] | cost0[12 * (9 + c) +: 12];
        gt1_pick[1] = gt1_pick[1] | cost1[12 * (9 + c) +: 12];
      end
    end
    sign_pick = '0;
    for (int c = 0; c < 3; c++) begin
      if (sign_context[c]) begin
        sign_pick = sign_pick | (sign_d1 ? cost1[12 * (6 + c) +: 12] : cost0[12 * (6 + c) +: 12]);
      end
    end
    par_pick[0] = (left_nonzero || above_nonzero) ? cost0[12 * 16 +: 12] : cost0[12 * 15 +: 12];
    par_pick[1] = (left_nonzero || above_nonzero) ? cost1[12 * 16 +: 12] : cost1[12 * 15 +: 12];
  end

  logic [1:0]  code_d2 [1:2];
  logic [11:0] sig_cost [2];
  logic [11:0] gt1_cost [2];
  logic [11:0] par_cost [2];
  logic [11:0] sign_cost;
  logic [11:0] bypass_zero_cost;
  logic        coded_d2;
  logic        coded8_d2;
  logic        sign_d2;
  logic [14:0] lo_d2;
  logic [14:0] hi_d2;

  always_ff @(posedge clk) begin
    code_d2[1] <= remap_code(lo_d1, left_mag, above_mag);
    code_d2[2] <= remap_code(hi_d1, left_mag, above_mag);
    sig_cost <= sig_pick;
    gt1_cost <= gt1_pick;
    par_cost <= par_pick;
    sign_cost <= sign_pick;
    bypass_zero_cost <= cost0[12 * 24 +: 12];
    coded_d2 <= coded_d1;
    coded8_d2 <= coded8_d1;
    sign_d2 <= sign_d1;
    lo_d2 <= lo_d1;
    hi_d2 <= hi_d1;
  end

  // D2: context part and tail part of each candidate's rate
  logic [13:0] context_term [3];
  logic [18:0] tail_term [3];
  logic [3:0]  bin_count [3];

  always_comb begin
    // Zero candidate
    if (coded_d2) begin
      context_term[0] = {2'b0, sig_cost[0]};
      tail_term[0] = '0;
      bin_count[0] = 4'd1;
    end else begin
      context_term[0] = '0;
      tail_term[0] = {7'b0, bypass_zero_cost};
      bin_count[0] = 4'd0;
    end

    // Floor and raised candidates
    for (int i = 1; i < 3; i++) begin
      logic       positive;
      logic       above_one;
      logic       odd;
      logic       raised;
      logic [1:0] outcome;

      positive = code_d2[i] != CODE_ZERO;
      raised = code_d2[i] == CODE_NEXT;
      above_one = raised || (code_d2[i] == CODE_SAME && flags_d2[2 * (i - 1)]);
      odd = raised ? !flags_d2[2 * (i - 1) + 1] : flags_d2[2 * (i - 1) + 1];
      outcome = {1'(i - 1), raised};

      if (!coded_d2) begin
        context_term[i] = '0;
        tail_term[i] = {1'b0, bypass_d2[18 * (i - 1) +: 18]};
        bin_count[i] = 4'd0;
      end else begin
        context_term[i] = {2'b0, positive ? sig_cost[1] : sig_cost[0]};
        if (positive) begin
          context_term[i] = {2'b0, sig_cost[1]} + {2'b0, sign_cost} + {2'b0, above_one ? gt1_cost[1] : gt1_cost[0]};
        end
        tail_term[i] = '0;
        if (above_one) begin
          tail_term[i] = {7'b0, odd ? par_cost[1] : par_cost[0]}
                       + (coded8_d2 ? {1'b0, tail8_d2[18 * outcome +: 18]} : {2'b0, tail4_d2[17 * outcome +: 17]});
        end
        bin_count[i] = 4'd1;
        if (above_one) begin
          bin_count[i] = coded8_d2 ? 4'd4 + {1'b0, extra_d2[3 * outcome +: 3]} : 4'd4;
        end else if (positive) begin
          bin_count[i] = 4'd3;
        end
      end
    end
  end

  logic [13:0] context_term_d3 [3];
  logic [18:0] tail_term_d3 [3];
  logic [3:0]  bins_d3 [3];
  logic [14:0] lo_d3;
  logic [14:0] hi_d3;
  logic        sign_d3;

  always_ff @(posedge clk) begin
    context_term_d3 <= context_term;
    tail_term_d3 <= tail_term;
    bins_d3 <= bin_count;
    lo_d3 <= lo_d2;
    hi_d3 <= hi_d2;
    sign_d3 <= sign_d2;
  end

  // D3: rate and cost of each candidate
  logic [23:0] dist_d3 [3];
  logic [17:0] rate [3];
  logic [24:0] cost [3];

  assign dist_d3[0] = dist_zero_d3;
  assign dist_d3[1] = dist_lo_d3;
  assign dist_d3[2] = dist_hi_d3;

  // Add the rate into the low 19 bits of the distortion and select its upper bits by the carry
  logic [19:0] cost_low [3];
  logic [5:0]  dist_high [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      rate[i] = 18'({5'b0, context_term_d3[i]} + tail_term_d3[i]);
      cost_low[i] = {1'b0, dist_d3[i][18:0]} + {6'b0, context_term_d3[i]} + {1'b0, tail_term_d3[i]};
      dist_high[i] = {1'b0, dist_d3[i][23:19]} + 6'd1;
      cost[i] = {cost_low[i][19] ? dist_high[i] : {1'b0, dist_d3[i][23:19]}, cost_low[i][18:0]};
    end
  end

  logic [24:0] cost_d4 [3];
  logic [17:0] rate_d4 [3];
  logic [23:0] dist_zero_d4;
  logic [3:0]  candidate_bins_d4 [3];
  logic [14:0] lo_d4;
  logic [14:0] hi_d4;
  logic        sign_d4;

  always_ff @(posedge clk) begin
    cost_d4 <= cost;
    rate_d4 <= rate;
    dist_zero_d4 <= dist_zero_d3;
    candidate_bins_d4 <= bins_d3;
    lo_d4 <= lo_d3;
    hi_d4 <= hi_d3;
    sign_d4 <= sign_d3;
  end

  // D4: keep the cheapest, ties to the smaller magnitude
  logic        pick_zero;
  logic        pick_lo;
  logic [14:0] chosen_mag;
  logic [17:0] chosen_rate;
  logic [24:0] chosen_cost;

  assign pick_zero = (cost_d4[0] <= cost_d4[1]) && (cost_d4[0] <= cost_d4[2]);
  assign pick_lo = !pick_zero && (cost_d4[1] <= cost_d4[2]);

  always_comb begin
    chosen_mag = hi_d4;
    chosen_rate = rate_d4[2];
    chosen_cost = cost_d4[2];
    bins_d4 = candidate_bins_d4[2];
    if (pick_zero) begin
      chosen_mag = '0;
      chosen_rate = rate_d4[0];
      chosen_cost = cost_d4[0];
      bins_d4 = candidate_bins_d4[0];
    end else if (pick_lo) begin
      chosen_mag = lo_d4;
      chosen_rate = rate_d4[1];
      chosen_cost = cost_d4[1];
      bins_d4 = candidate_bins_d4[1];
    end
  end

  assign level_d4 = {sign_d4 & (chosen_mag != '0), chosen_mag};

  always_ff @(posedge clk) begin
    rate_d5 <= chosen_rate;
    cost_d5 <= chosen_cost;
    dist_zero_d5 <= dist_zero_d4;
    bins_d5 <= bins_d4;
    nonzero_d5 <= chosen_mag != '0;
  end

endmodule
