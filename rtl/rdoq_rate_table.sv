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
  output logic [4:0]   qshift,
  output logic [11:0]  step,
  output logic [4:0]   dshift,
  input  logic         flag_valid,
  input  logic [1:0]   flag_slot,
  input  logic         sum_valid,
  output logic [69:0]  flag_sum,
  input  logic [1:0]   bypass_slot,
  output logic [11:0]  bypass_zero,
  output logic [11:0]  bypass_sign,
  input  logic         subblock_valid,
  input  logic [1:0]   subblock_slot,
  input  logic [1:0]   coded_count,
  output logic [95:0]  subblock_cost,
  input  logic         load_valid,
  input  logic [3:0]   load_select,
  output logic [299:0] cost0,
  output logic [299:0] cost1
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

  // Bits 39:38 are reserved
  assign parameters = {source[4][125:124], source[3][127:124], source[2][127:124], source[1][127:124],
                       source[0][127:124], source[4][63:60], source[3][63:60], source[2][63:60],
                       source[1][63:60], source[0][63:60]};

  assign inv = parameters[15:0];
  assign qshift = parameters[20:16];
  assign step = parameters[32:21];
  assign dshift = parameters[37:33];

  // Prefix sums of the greater-than flag costs, read one cycle and added the next
  logic        flag_clk;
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

  clock_gate u_sum_gate (
    .clk      (clk),
    .enable   (sum_valid),
    .scan_en  (scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    flag_sum[13:0] <= {2'b0, flag_zero[0]};
    flag_sum[27:14] <= {2'b0, flag_one[0]} + {2'b0, flag_zero[1]};
    flag_sum[41:28] <= {2'b0, flag_one[0]} + {2'b0, flag_one[1]} + {2'b0, flag_zero[2]};
    flag_sum[55:42] <= {2'b0, flag_one[0]} + {2'b0, flag_one[1]} + {2'b0, flag_one[2]} + {2'b0, flag_zero[3]};
    flag_sum[69:56] <= {2'b0, flag_one[0]} + {2'b0, flag_one[1]} + {2'b0, flag_one[2]} + {2'b0, flag_one[3]};
  end

  // Remainder and bypass sign costs for the quantizer
  assign bypass_zero = active[bypass_slot][4][48 +: 12];
  assign bypass_sign = active[bypass_slot][4][112 +: 12];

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

  // Load the step register one cycle ahead of D1, so that the lanes select their contexts' costs in D1
  logic         step_clk;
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

  clock_gate u_step_gate (
    .clk      (clk),
    .enable   (load_valid),
    .scan_en  (scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    for (int c = 0; c < 25; c++) begin
      cost0[12 * c +: 12] <= selected[c / 5][12 * (c % 5) +: 12];
      cost1[12 * c +: 12] <= selected[c / 5][64 + 12 * (c % 5) +: 12];
    end
  end

endmodule
