// Rate tables and step register

module rdoq_rate_table (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         pf_valid,
  input  logic [1:0]   pf_slot,
  input  logic [2:0]   pf_word,
  input  logic [63:0]  pf_rt0,
  input  logic [63:0]  pf_rt1,
  input  logic         copy_valid,
  input  logic [1:0]   copy_slot,
  input  logic [1:0]   param_slot,
  input  logic         param_prefetch,
  output logic [15:0]  inv,
  output logic [17:0]  inv_triple,
  output logic [4:0]   qshift,
  output logic [11:0]  step,
  output logic [4:0]   dshift,
  input  logic         flag_valid,
  input  logic [1:0]   flag_slot,
  input  logic         pair_valid,
  input  logic         sum_valid,
  output logic [69:0]  flag_sum,
  input  logic         remainder_valid,
  input  logic [1:0]   remainder_slot,
  input  logic         multiple_valid,
  input  logic         bypass_valid,
  input  logic [1:0]   bypass_slot,
  output logic [11:0]  bypass_sign,
  input  logic         golomb_valid,
  output logic [271:0] golomb_cost,
  input  logic         subblock_valid,
  input  logic [1:0]   subblock_slot,
  input  logic [1:0]   coded_count,
  output logic [95:0]  subblock_cost,
  input  logic         load_valid,
  input  logic [3:0]   load_select,
  input  logic         load_first,
  input  logic         hold_valid,
  output logic [35:0]  sig_zero_cost,
  output logic [155:0] sig_sign_cost,
  output logic [35:0]  gt1_zero_cost,
  output logic [77:0]  gt1_par_cost,
  output logic [11:0]  bypass_cost
);

  // A word holds the RT1 word above the RT0 word
  logic [127:0] prefetch [4][5];
  logic [127:0] active [4][5];

  // Write the prefetch tables
  for (genvar s = 0; s < 4; s++) begin : g_prefetch_slot
    for (genvar w = 0; w < 5; w++) begin : g_word
      logic word_clk;
      logic [127:0] value;

      clock_gate u_gate (
        .clk      (clk),
        .enable   (pf_valid && pf_slot == 2'(s) && pf_word == 3'(w)),
        .scan_en  (scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        value <= {pf_rt1, pf_rt0};
      end

      assign prefetch[s][w] = value;
    end
  end

  // Copy the prefetch table into the active table in the cycle after a job's first step is issued. Steps
  // read the active table only from two to nine cycles after their issue, and a job's last diagonal
  // step is issued at least eight cycles before the next job's first, so no step sees another job's table.
  for (genvar s = 0; s < 4; s++) begin : g_active_slot
    logic table_clk;
    logic [127:0] value [5];

    clock_gate u_gate (
      .clk      (clk),
      .enable   (copy_valid && copy_slot == 2'(s)),
      .scan_en  (scan_en),
      .gated_clk(table_clk)
    );

    always_ff @(posedge table_clk) begin
      value <= prefetch[s];
    end

    for (genvar w = 0; w < 5; w++) begin : g_word
      assign active[s][w] = value[w];
    end
  end

  // Quantizer parameters of an issued step
  logic [127:0] source [5];
  logic [37:0]  parameters;

  always_comb begin
    for (int w = 0; w < 5; w++) begin
      source[w] = param_prefetch ? prefetch[param_slot][w] : active[param_slot][w];
    end
  end

  // Triple the reciprocal of every table ahead of the select, which sits on the issue-cycle path
  function automatic logic [17:0] triple(input logic [127:0] table_words [5]);
    logic [15:0] reciprocal;
    reciprocal = {table_words[3][63:60], table_words[2][63:60], table_words[1][63:60], table_words[0][63:60]};
    return {2'b0, reciprocal} + {1'b0, reciprocal, 1'b0};
  endfunction

  logic [17:0] prefetch_triple [4];
  logic [17:0] active_triple [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      prefetch_triple[s] = triple(prefetch[s]);
      active_triple[s] = triple(active[s]);
    end
  end

  assign inv_triple = param_prefetch ? prefetch_triple[param_slot] : active_triple[param_slot];

  // Bits 39:38 are reserved
  assign parameters = {source[4][125:124], source[3][127:124], source[2][127:124], source[1][127:124],
                       source[0][127:124], source[4][63:60], source[3][63:60], source[2][63:60],
                       source[1][63:60], source[0][63:60]};

  assign inv = parameters[15:0];
  assign qshift = parameters[20:16];
  assign step = parameters[32:21];
  assign dshift = parameters[37:33];

  // Prefix sums of the greater-than flag costs: read, add pairs, add the rest
  logic        flag_clk;
  logic        pair_clk;
  logic        sum_clk;
  logic [11:0] flag_zero [4];
  logic [11:0] flag_one [4];

  clock_gate u_flag_gate (
    .clk      (clk),
    .enable   (flag_valid),
    .scan_en  (scan_en),
    .gated_clk(flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    for (int j = 0; j < 4; j++) begin
      flag_zero[j] <= active[flag_slot][(17 + j) / 5][12 * ((17 + j) % 5) +: 12];
      flag_one[j] <= active[flag_slot][(17 + j) / 5][64 + 12 * ((17 + j) % 5) +: 12];
    end
  end

  clock_gate u_pair_gate (
    .clk      (clk),
    .enable   (pair_valid),
    .scan_en  (scan_en),
    .gated_clk(pair_clk)
  );

  logic [11:0] first_zero;
  logic [12:0] second_sum;
  logic [11:0] third_zero;
  logic [12:0] first_pair;
  logic [12:0] last_zero_pair;
  logic [12:0] last_one_pair;

  always_ff @(posedge pair_clk) begin
    first_zero <= flag_zero[0];
    second_sum <= {1'b0, flag_one[0]} + {1'b0, flag_zero[1]};
    third_zero <= flag_zero[2];
    first_pair <= {1'b0, flag_one[0]} + {1'b0, flag_one[1]};
    last_zero_pair <= {1'b0, flag_one[2]} + {1'b0, flag_zero[3]};
    last_one_pair <= {1'b0, flag_one[2]} + {1'b0, flag_one[3]};
  end

  clock_gate u_sum_gate (
    .clk      (clk),
    .enable   (sum_valid),
    .scan_en  (scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    flag_sum[13:0] <= {2'b0, first_zero};
    flag_sum[27:14] <= {1'b0, second_sum};
    flag_sum[41:28] <= {1'b0, first_pair} + {2'b0, third_zero};
    flag_sum[55:42] <= {1'b0, first_pair} + {1'b0, last_zero_pair};
    flag_sum[69:56] <= {1'b0, first_pair} + {1'b0, last_one_pair};
  end

  // Remainder and bypass sign costs for the quantizer
  logic bypass_clk;

  clock_gate u_bypass_gate (
    .clk      (clk),
    .enable   (bypass_valid),
    .scan_en  (scan_en),
    .gated_clk(bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_sign <= active[bypass_slot][4][112 +: 12];
  end

  // Read the remainder bin cost, then take its odd multiples 1, 3, 5 and 7
  logic        remainder_clk;
  logic        multiple_clk;
  logic [11:0] remainder;
  logic [14:0] odd_multiple [4];

  clock_gate u_remainder_gate (
    .clk      (clk),
    .enable   (remainder_valid),
    .scan_en  (scan_en),
    .gated_clk(remainder_clk)
  );

  always_ff @(posedge remainder_clk) begin
    remainder <= active[remainder_slot][4][48 +: 12];
  end

  clock_gate u_multiple_gate (
    .clk      (clk),
    .enable   (multiple_valid),
    .scan_en  (scan_en),
    .gated_clk(multiple_clk)
  );

  always_ff @(posedge multiple_clk) begin
    for (int m = 0; m < 4; m++) begin
      odd_multiple[m] <= 15'(remainder * (2 * m + 1));
    end
  end

  // Remainder costs of every Exp-Golomb length, (2 * count + 1) times the remainder bin cost, as
  // (8 * (count / 4) + 2 * (count % 4) + 1) times the cost
  logic golomb_clk;

  clock_gate u_golomb_gate (
    .clk      (clk),
    .enable   (golomb_valid),
    .scan_en  (scan_en),
    .gated_clk(golomb_clk)
  );

  logic [16:0] eight_multiple [4];

  assign eight_multiple[0] = '0;
  assign eight_multiple[1] = {odd_multiple[0][13:0], 3'b0};
  assign eight_multiple[2] = {odd_multiple[0][12:0], 4'b0};
  assign eight_multiple[3] = {odd_multiple[1][13:0], 3'b0};

  always_ff @(posedge golomb_clk) begin
    for (int c = 0; c < 16; c++) begin
      golomb_cost[17 * c +: 17] <= eight_multiple[c / 4] + {2'b0, odd_multiple[c % 4]};
    end
  end

  // The zeroing step takes its coded subblock flag costs in its sixth cycle and keeps them by slot,
  // because the next job's table can replace the active table right after that.
  for (genvar s = 0; s < 4; s++) begin : g_subblock_slot
    logic flag_cost_clk;
    logic [23:0] value;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (subblock_valid && subblock_slot == 2'(s)),
      .scan_en  (scan_en),
      .gated_clk(flag_cost_clk)
    );

    always_ff @(posedge flag_cost_clk) begin
      value[11:0] <= active[s][4][12 * (1 + int'(coded_count)) +: 12];
      value[23:12] <= active[s][4][64 + 12 * (1 + int'(coded_count)) +: 12];
    end

    assign subblock_cost[24 * s +: 24] = value;
  end

  // Load the step register two cycles ahead of D1 and add the cost pairs that a nonzero candidate takes
  // in the next cycle, so that the lanes only select sums in D1. The load keeps only the contexts that
  // the first-subblock bit selects: three significance, three sign, three greater-than-1 and two parity
  // contexts.
  function automatic int loaded_context(input int index, input bit first);
    int number;
    if (index < 3) begin
      number = index + (first ? 3 : 0);
    end else if (index < 6) begin
      number = 6 + index - 3;
    end else if (index < 9) begin
      number = 9 + index - 6 + (first ? 3 : 0);
    end else begin
      number = 15 + index - 9;
    end
    return number;
  endfunction

  logic         load_clk;
  logic         hold_clk;
  logic [127:0] selected [5];

  always_comb begin
    for (int w = 0; w < 5; w++) begin
      selected[w] = '0;
      for (int t = 0; t < 4; t++) begin
        if (load_select[t]) begin
          selected[w] = selected[w] | active[t][w];
        end
      end
    end
  end

  clock_gate u_load_gate (
    .clk      (clk),
    .enable   (load_valid),
    .scan_en  (scan_en),
    .gated_clk(load_clk)
  );

  logic [131:0] step0;
  logic [131:0] step1;
  logic [11:0]  step_bypass;

  always_ff @(posedge load_clk) begin
    for (int c = 0; c < 11; c++) begin
      step0[12 * c +: 12] <= load_first ? selected[loaded_context(c, 1) / 5][12 * (loaded_context(c, 1) % 5) +: 12]
                                        : selected[loaded_context(c, 0) / 5][12 * (loaded_context(c, 0) % 5) +: 12];
      step1[12 * c +: 12] <= load_first
                             ? selected[loaded_context(c, 1) / 5][64 + 12 * (loaded_context(c, 1) % 5) +: 12]
                             : selected[loaded_context(c, 0) / 5][64 + 12 * (loaded_context(c, 0) % 5) +: 12];
    end
    step_bypass <= selected[4][48 +: 12];
  end

  // Pair the significance and sign costs of the six neighbor classes (nonzero count, sign context):
  // (0, 6), (1, 7), (1, 8), (2, 6), (2, 7), (2, 8), each for both coefficient signs
  localparam int CLASS_COUNT [6] = '{0, 1, 1, 2, 2, 2};
  localparam int CLASS_SIGN [6] = '{0, 1, 2, 0, 1, 2};

  logic [12:0] sig_sign [6][2];
  logic [12:0] gt1_par [3][2];

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      sig_sign[c][0] = {1'b0, step1[12 * CLASS_COUNT[c] +: 12]} + {1'b0, step0[12 * (3 + CLASS_SIGN[c]) +: 12]};
      sig_sign[c][1] = {1'b0, step1[12 * CLASS_COUNT[c] +: 12]} + {1'b0, step1[12 * (3 + CLASS_SIGN[c]) +: 12]};
    end
    for (int n = 0; n < 3; n++) begin
      gt1_par[n][0] = {1'b0, step1[12 * (6 + n) +: 12]} + {1'b0, step0[12 * ((n > 0) ? 10 : 9) +: 12]};
      gt1_par[n][1] = {1'b0, step1[12 * (6 + n) +: 12]} + {1'b0, step1[12 * ((n > 0) ? 10 : 9) +: 12]};
    end
  end

  clock_gate u_hold_gate (
    .clk      (clk),
    .enable   (hold_valid),
    .scan_en  (scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    sig_zero_cost <= step0[0 +: 36];
    gt1_zero_cost <= step0[72 +: 36];
    for (int c = 0; c < 6; c++) begin
      sig_sign_cost[26 * c +: 13] <= sig_sign[c][0];
      sig_sign_cost[26 * c + 13 +: 13] <= sig_sign[c][1];
    end
    for (int n = 0; n < 3; n++) begin
      gt1_par_cost[26 * n +: 13] <= gt1_par[n][0];
      gt1_par_cost[26 * n + 13 +: 13] <= gt1_par[n][1];
    end
    bypass_cost <= step_bypass;
  end

endmodule
