// Decision lane

module rdoq_lane (
  input  logic         clk,
  input  logic [1:0]   left_flags,
  input  logic [1:0]   above_flags,
  input  logic [3:0]   left_order,
  input  logic [3:0]   above_order,
  input  logic         coded_d1,
  input  logic         coded8_d1,
  input  logic         sign_d1,
  input  logic [14:0]  lo_d1,
  input  logic [14:0]  hi_d1,
  input  logic         lo_zero_d1,
  input  logic [3:0]   flags_d1,
  input  logic [71:0]  tail8_d1,
  input  logic [67:0]  tail4_d1,
  input  logic [11:0]  extra_d1,
  input  logic [35:0]  bypass_d1,
  input  logic [35:0]  sig_zero_cost,
  input  logic [155:0] sig_sign_cost,
  input  logic [35:0]  gt1_zero_cost,
  input  logic [77:0]  gt1_par_cost,
  input  logic [11:0]  bypass_cost,
  input  logic [23:0]  dist_zero_d3,
  input  logic [23:0]  dist_lo_d3,
  input  logic [23:0]  dist_hi_d3,
  input  logic         active_d4,
  output logic [14:0]  lo_d3,
  output logic [14:0]  hi_d3,
  output logic         sign_d3,
  output logic         chosen_zero_d4,
  output logic         chosen_zero_d5,
  output logic         chosen_hi_d5,
  output logic [3:0]   bins_d4,
  output logic [15:0]  level_d5,
  output logic [17:0]  rate_d5,
  output logic [24:0]  cost_d5,
  output logic [23:0]  dist_zero_d5,
  output logic         nonzero_d5
);

  // D1: contexts from the neighbor flags (bit 0 nonzero, bit 1 negative)
  logic       left_nonzero;
  logic       above_nonzero;
  logic       left_negative;
  logic       above_negative;
  logic [2:0] level_context;
  logic [2:0] sign_context;

  assign left_nonzero = left_flags[0];
  assign above_nonzero = above_flags[0];
  assign left_negative = left_flags[1];
  assign above_negative = above_flags[1];

  // One-hot count of nonzero neighbors
  assign level_context[0] = !left_nonzero && !above_nonzero;
  assign level_context[1] = left_nonzero != above_nonzero;
  assign level_context[2] = left_nonzero && above_nonzero;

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

  // One-hot neighbor class in the order of the rate table's pair sums
  logic [5:0] neighbor_class;

  assign neighbor_class[0] = level_context[0];
  assign neighbor_class[1] = level_context[1] && sign_context[1];
  assign neighbor_class[2] = level_context[1] && sign_context[2];
  assign neighbor_class[3] = level_context[2] && sign_context[0];
  assign neighbor_class[4] = level_context[2] && sign_context[1];
  assign neighbor_class[5] = level_context[2] && sign_context[2];

  // Select this lane's costs: significance 0, significance 1 plus sign, greater-than-1 0, and
  // greater-than-1 1 plus parity
  logic [11:0] sig_zero;
  logic [12:0] sig_sign;
  logic [11:0] gt1_zero;
  logic [12:0] gt1_par [2];

  always_comb begin
    sig_zero = '0;
    gt1_zero = '0;
    gt1_par[0] = '0;
    gt1_par[1] = '0;
    for (int n = 0; n < 3; n++) begin
      if (level_context[n]) begin
        sig_zero = sig_zero | sig_zero_cost[12 * n +: 12];
        gt1_zero = gt1_zero | gt1_zero_cost[12 * n +: 12];
        gt1_par[0] = gt1_par[0] | gt1_par_cost[26 * n +: 13];
        gt1_par[1] = gt1_par[1] | gt1_par_cost[26 * n + 13 +: 13];
      end
    end
    sig_sign = '0;
    for (int c = 0; c < 6; c++) begin
      if (neighbor_class[c]) begin
        sig_sign = sig_sign | sig_sign_cost[26 * c + 13 * int'(sign_d1) +: 13];
      end
    end
  end

  // Remap case of each candidate from its order against the neighbors; order bits per candidate are
  // {less, equal}, low pair for the floor level
  logic [1:0] positive;
  logic [1:0] raised;
  logic [1:0] above_one;
  logic [1:0] odd;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic equal_left;
      logic less_left;
      logic equal_above;
      logic less_above;
      logic one;

      equal_left = left_order[2 * i];
      less_left = left_order[2 * i + 1];
      equal_above = above_order[2 * i];
      less_above = above_order[2 * i + 1];
      one = (equal_left && !less_above) || (equal_above && !less_left);
      positive[i] = (i == 1) || !lo_zero_d1;
      raised[i] = positive[i] && !one && (less_left || less_above);
      above_one[i] = raised[i] || (positive[i] && !one && flags_d1[2 * i]);
      odd[i] = raised[i] ? !flags_d1[2 * i + 1] : flags_d1[2 * i + 1];
    end
  end

  // Context-coded rate terms of each candidate; the budget class is applied in D2
  logic [12:0] head_term [2];
  logic [12:0] flag_term [2];
  logic [17:0] tail8_term [2];
  logic [16:0] tail4_term [2];
  logic [2:0]  extra_bins [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [1:0] outcome;

      outcome = {1'(i), raised[i]};
      head_term[i] = positive[i] ? sig_sign : {1'b0, sig_zero};
      flag_term[i] = '0;
      tail8_term[i] = '0;
      tail4_term[i] = '0;
      extra_bins[i] = '0;
      if (positive[i]) begin
        flag_term[i] = above_one[i] ? gt1_par[odd[i]] : {1'b0, gt1_zero};
      end
      if (above_one[i]) begin
        tail8_term[i] = tail8_d1[18 * outcome +: 18];
        tail4_term[i] = tail4_d1[17 * outcome +: 17];
        extra_bins[i] = extra_d1[3 * outcome +: 3];
      end
    end
  end

  logic [12:0] head_term_d2 [2];
  logic [12:0] flag_term_d2 [2];
  logic [17:0] tail8_term_d2 [2];
  logic [16:0] tail4_term_d2 [2];
  logic [2:0]  extra_bins_d2 [2];
  logic [1:0]  positive_d2;
  logic [1:0]  above_one_d2;
  logic [35:0] bypass_d2;
  logic [11:0] sig_zero_d2;
  logic [11:0] bypass_cost_d2;
  logic        coded_d2;
  logic        coded8_d2;
  logic        sign_d2;
  logic        lo_zero_d2;
  logic [14:0] lo_d2;
  logic [14:0] hi_d2;

  always_ff @(posedge clk) begin
    head_term_d2 <= head_term;
    flag_term_d2 <= flag_term;
    tail8_term_d2 <= tail8_term;
    tail4_term_d2 <= tail4_term;
    extra_bins_d2 <= extra_bins;
    positive_d2 <= positive;
    above_one_d2 <= above_one;
    bypass_d2 <= bypass_d1;
    sig_zero_d2 <= sig_zero;
    bypass_cost_d2 <= bypass_cost;
    coded_d2 <= coded_d1;
    coded8_d2 <= coded8_d1;
    sign_d2 <= sign_d1;
    lo_zero_d2 <= lo_zero_d1;
    lo_d2 <= lo_d1;
    hi_d2 <= hi_d1;
  end

  // Add three terms as a carry-save pair and a carry-select sum of two halves
  function automatic logic [17:0] add3(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    logic [17:0] sum;
    logic [17:0] carry;
    logic [9:0]  low;
    logic [8:0]  high;
    logic [8:0]  high_carried;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    low = {1'b0, sum[8:0]} + {1'b0, carry[8:0]};
    high = sum[17:9] + carry[17:9];
    high_carried = sum[17:9] + carry[17:9] + 9'd1;
    return {low[9] ? high_carried : high, low[8:0]};
  endfunction

  // Compare as high and low halves
  function automatic logic not_above(input logic [24:0] a, input logic [24:0] b);
    return (a[24:12] < b[24:12]) || (a[24:12] == b[24:12] && a[11:0] <= b[11:0]);
  endfunction

  // D2: rate of each candidate in both coded classes, then the class picks one or the bypass rate
  logic [17:0] rate_d2 [3];
  logic [3:0]  bins_d2 [3];

  always_comb begin
    rate_d2[0] = coded_d2 ? {6'b0, sig_zero_d2} : {6'b0, bypass_cost_d2};
    bins_d2[0] = {3'b0, coded_d2};
    for (int i = 0; i < 2; i++) begin
      logic [17:0] coded8_rate;
      logic [17:0] coded4_rate;

      coded8_rate = add3({5'b0, head_term_d2[i]}, {5'b0, flag_term_d2[i]}, tail8_term_d2[i]);
      coded4_rate = add3({5'b0, head_term_d2[i]}, {5'b0, flag_term_d2[i]}, {1'b0, tail4_term_d2[i]});
      rate_d2[i + 1] = bypass_d2[18 * i +: 18];
      bins_d2[i + 1] = '0;
      if (coded8_d2) begin
        rate_d2[i + 1] = coded8_rate;
        bins_d2[i + 1] = above_one_d2[i] ? 4'd4 + {1'b0, extra_bins_d2[i]} : (positive_d2[i] ? 4'd3 : 4'd1);
      end else if (coded_d2) begin
        rate_d2[i + 1] = coded4_rate;
        bins_d2[i + 1] = above_one_d2[i] ? 4'd4 : (positive_d2[i] ? 4'd3 : 4'd1);
      end
    end
  end

  logic [17:0] rate_d3 [3];
  logic [3:0]  bins_d3 [3];
  logic        lo_zero_d3;

  always_ff @(posedge clk) begin
    rate_d3 <= rate_d2;
    bins_d3 <= bins_d2;
    sign_d3 <= sign_d2;
    lo_zero_d3 <= lo_zero_d2;
    lo_d3 <= lo_d2;
    hi_d3 <= hi_d2;
  end

  // D3: cost of each candidate
  logic [23:0] dist_d3 [3];
  logic [24:0] cost_d3 [3];

  assign dist_d3[0] = dist_zero_d3;
  assign dist_d3[1] = dist_lo_d3;
  assign dist_d3[2] = dist_hi_d3;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      cost_d3[i] = {1'b0, dist_d3[i]} + {7'b0, rate_d3[i]};
    end
  end

  logic [24:0] cost_d4 [3];
  logic [17:0] rate_d4 [3];
  logic [3:0]  candidate_bins_d4 [3];
  logic [23:0] dist_zero_d4;
  logic [14:0] lo_d4;
  logic [14:0] hi_d4;
  logic        sign_d4;
  logic        lo_zero_d4;

  always_ff @(posedge clk) begin
    cost_d4 <= cost_d3;
    rate_d4 <= rate_d3;
    candidate_bins_d4 <= bins_d3;
    dist_zero_d4 <= dist_zero_d3;
    sign_d4 <= sign_d3;
    lo_zero_d4 <= lo_zero_d3;
    lo_d4 <= lo_d3;
    hi_d4 <= hi_d3;
  end

  // D4: keep the cheapest, ties to the smaller magnitude
  logic pick_zero_d4;
  logic pick_lo_d4;

  assign pick_zero_d4 = not_above(cost_d4[0], cost_d4[1]) && not_above(cost_d4[0], cost_d4[2]);
  assign pick_lo_d4 = !pick_zero_d4 && not_above(cost_d4[1], cost_d4[2]);

  assign chosen_zero_d4 = pick_zero_d4 || (pick_lo_d4 && lo_zero_d4);

  always_comb begin
    bins_d4 = candidate_bins_d4[2];
    if (pick_zero_d4) begin
      bins_d4 = candidate_bins_d4[0];
    end else if (pick_lo_d4) begin
      bins_d4 = candidate_bins_d4[1];
    end
  end

  // Form the chosen level and its sums one cycle later, off the loop; an idle lane adds nothing
  logic        active_d5;
  logic        pick_zero_d5;
  logic        pick_lo_d5;
  logic [24:0] cost_d5_all [3];
  logic [17:0] rate_d5_all [3];
  logic [14:0] lo_d5;
  logic [14:0] hi_d5;
  logic        sign_d5;
  logic        lo_zero_d5;

  always_ff @(posedge clk) begin
    active_d5 <= active_d4;
    pick_zero_d5 <= pick_zero_d4;
    pick_lo_d5 <= pick_lo_d4;
    chosen_zero_d5 <= chosen_zero_d4;
    chosen_hi_d5 <= !pick_zero_d4 && !pick_lo_d4;
    for (int i = 0; i < 3; i++) begin
      cost_d5_all[i] <= active_d4 ? cost_d4[i] : '0;
      rate_d5_all[i] <= active_d4 ? rate_d4[i] : '0;
    end
    dist_zero_d5 <= active_d4 ? dist_zero_d4 : '0;
    lo_d5 <= lo_d4;
    hi_d5 <= hi_d4;
    sign_d5 <= sign_d4;
    lo_zero_d5 <= lo_zero_d4;
  end

  logic [14:0] chosen_mag;

  always_comb begin
    chosen_mag = hi_d5;
    rate_d5 = rate_d5_all[2];
    cost_d5 = cost_d5_all[2];
    if (pick_zero_d5) begin
      chosen_mag = '0;
      rate_d5 = rate_d5_all[0];
      cost_d5 = cost_d5_all[0];
    end else if (pick_lo_d5) begin
      chosen_mag = lo_d5;
      rate_d5 = rate_d5_all[1];
      cost_d5 = cost_d5_all[1];
    end
  end

  // The floor level can be zero, the raised one never is
  logic chosen_nonzero;

  assign chosen_nonzero = !pick_zero_d5 && !(pick_lo_d5 && lo_zero_d5);
  assign nonzero_d5 = active_d5 && chosen_nonzero;
  assign level_d5 = {sign_d5 && chosen_nonzero, chosen_mag};

endmodule
