// Neighbor level state

module rdoq_nbr #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [1:0]            slot_early,
  input  logic [2:0]            sx_early,
  input  logic [2:0]            sy_early,
  output logic [1:0]            coded_count_early,
  input  logic [1:0]            slot_r6,
  input  logic [2:0]            sx_r6,
  input  logic [2:0]            sy_r6,
  input  logic [2:0]            diag_r7,
  input  logic                  part_r7,
  input  logic [2:0]            sx_r7,
  input  logic [2:0]            sy_r7,
  input  logic                  valid_d3,
  input  logic                  zero_step_d3,
  input  logic [2:0]            diag_d3,
  input  logic                  part_d3,
  input  logic [2:0]            sx_d3,
  input  logic [2:0]            sy_d3,
  output logic [16*LANES-1:0]   left_level_d1,
  output logic [16*LANES-1:0]   above_level_d1,
  input  logic                  valid_d4,
  input  logic                  zero_step_d4,
  input  logic [1:0]            slot_d4,
  input  logic [2:0]            diag_d4,
  input  logic                  part_d4,
  input  logic [2:0]            sx_d4,
  input  logic [2:0]            sy_d4,
  input  logic [16*LANES-1:0]   level_d4,
  input  logic                  zero_d4,
  input  logic                  valid_d5,
  input  logic [3:0]            slot_select_d5,
  input  logic                  zero_d6,
  output logic [255:0]          block_levels_d6
);

  function automatic int diag_length(input int d);
    return (d <= 3) ? d + 1 : 7 - d;
  endfunction

  function automatic int place_row(input int d, input int place);
    return ((d < 3) ? d : 3) - place;
  endfunction

  function automatic int entry_diag(input int entry);
    return entry % 4 + entry / 4;
  endfunction

  function automatic int entry_place(input int entry);
    return ((entry_diag(entry) < 3) ? entry_diag(entry) : 3) - entry / 4;
  endfunction

  // Neighbor n (0 left, 1 above) of a place: inside the subblock, or on its edge
  function automatic bit has_inner(input int d, input int place, input int n);
    int y;
    y = place_row(d, place);
    return (n == 0) ? (d - y > 0) : (y > 0);
  endfunction

  function automatic int inner(input int d, input int place, input int n);
    int y;
    y = place_row(d, place);
    return (n == 0) ? 4 * y + d - y - 1 : 4 * (y - 1) + d - y;
  endfunction

  function automatic int edge_index(input int d, input int place, input int n);
    int y;
    y = place_row(d, place);
    return (n == 0) ? y : d - y;
  endfunction

  // Levels are held as sign and magnitude, with the sign clear on zero
  logic [15:0] current [4][16];
  logic [15:0] left_line [4][8][4];
  logic [15:0] above_line [4][8][4];
  logic        left_coded [4][8];
  logic        above_coded [4][8];

  // Write the chosen levels of a diagonal step
  for (genvar s = 0; s < 4; s++) begin : g_slot
    for (genvar d = 0; d < 7; d++) begin : g_diag
      for (genvar p = 0; p < 2; p++) begin : g_part
        if (p * LANES < diag_length(d)) begin : g_used
          logic group_clk;
          logic group_enable;

          assign group_enable = valid_d4 && !zero_step_d4 && slot_d4 == 2'(s) && diag_d4 == 3'(d)
                                && part_d4 == 1'(p);

          clock_gate u_gate (
            .clk      (clk),
            .enable   (group_enable),
            .scan_en  (scan_en),
            .gated_clk(group_clk)
          );

          for (genvar k = 0; k < LANES; k++) begin : g_lane
            if (p * LANES + k < diag_length(d)) begin : g_entry
              localparam int ROW = place_row(d, p * LANES + k);
              localparam int ENTRY = 4 * ROW + d - ROW;
              logic [15:0] value;

              always_ff @(posedge group_clk) begin
                value <= level_d4[16 * k +: 16];
              end

              assign current[s][ENTRY] = value;
            end
          end
        end
      end
    end
  end

  // Read the lines' sources in the zeroing step
  logic [15:0] finished [16];

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      finished[e] = current[slot_d4][e];
    end
  end

  // Capture the finished subblock one cycle after the zeroing decision and convert it in the next
  logic        capture_clk;
  logic [15:0] captured [16];

  clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (valid_d5),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int e = 0; e < 16; e++) begin
      captured[e] <= '0;
      for (int s = 0; s < 4; s++) begin
        if (slot_select_d5[s]) begin
          captured[e] <= current[s][e];
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      block_levels_d6[16 * e +: 16] = '0;
      if (!zero_d6) begin
        block_levels_d6[16 * e +: 16] = captured[e][15] ? 16'(-{1'b0, captured[e][14:0]}) : captured[e];
      end
    end
  end

  // Update the lines and coded flags in the zeroing step; a line is read as zero unless its flag is coded
  for (genvar s = 0; s < 4; s++) begin : g_line_slot
    for (genvar g = 0; g < 8; g++) begin : g_segment
      logic row_clk;
      logic column_clk;
      logic row_enable;
      logic column_enable;
      logic [15:0] row_value [4];
      logic [15:0] column_value [4];
      logic row_coded;
      logic column_coded;

      assign row_enable = valid_d4 && zero_step_d4 && slot_d4 == 2'(s) && sy_d4 == 3'(g);
      assign column_enable = valid_d4 && zero_step_d4 && slot_d4 == 2'(s) && sx_d4 == 3'(g);

      clock_gate u_row_gate (
        .clk      (clk),
        .enable   (row_enable),
        .scan_en  (scan_en),
        .gated_clk(row_clk)
      );

      clock_gate u_column_gate (
        .clk      (clk),
        .enable   (column_enable),
        .scan_en  (scan_en),
        .gated_clk(column_clk)
      );

      always_ff @(posedge row_clk) begin
        for (int y = 0; y < 4; y++) begin
          row_value[y] <= finished[4 * y + 3];
        end
        row_coded <= !zero_d4;
      end

      always_ff @(posedge column_clk) begin
        for (int x = 0; x < 4; x++) begin
          column_value[x] <= finished[12 + x];
        end
        column_coded <= !zero_d4;
      end

      for (genvar i = 0; i < 4; i++) begin : g_value
        assign left_line[s][g][i] = row_value[i];
        assign above_line[s][g][i] = column_value[i];
      end

      assign left_coded[s][g] = row_coded;
      assign above_coded[s][g] = column_coded;
    end
  end

  // Read the neighbors in three cycles ahead of D1. The slot's own state is read three cycles early,
  // and the levels that the slot's previous step writes in D4 are taken from the lanes in the last cycle,
  // because the loop leaves no time to read them from the state.
  localparam logic [1:0] FROM_STATE = 2'd0;
  localparam logic [1:0] FROM_LANE = 2'd1;
  localparam logic [1:0] FROM_LINE_WRITE = 2'd2;

  // Select the slot and the line segments
  logic [15:0] view [16];
  logic [15:0] left_segment [4];
  logic [15:0] above_segment [4];
  logic        left_present;
  logic        above_present;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      view[e] <= current[slot_r6][e];
    end
    for (int i = 0; i < 4; i++) begin
      left_segment[i] <= left_line[slot_r6][sy_r6][i];
      above_segment[i] <= above_line[slot_r6][sx_r6][i];
    end
    left_present <= sx_r6 != '0 && left_coded[slot_r6][sy_r6];
    above_present <= sy_r6 != '0 && above_coded[slot_r6][sx_r6];
  end

  // Select each lane's positions and where their levels will come from
  logic left_write;
  logic above_write;

  assign left_write = valid_d3 && zero_step_d3 && sy_d3 == sy_r7 && sx_r7 != '0;
  assign above_write = valid_d3 && zero_step_d3 && sx_d3 == sx_r7 && sy_r7 != '0;

  // Count the coded neighbor subblocks for the zeroing step
  assign coded_count_early = {1'b0, sx_early != '0 && left_coded[slot_early][sy_early]}
                           + {1'b0, sy_early != '0 && above_coded[slot_early][sx_early]};

  for (genvar k = 0; k < LANES; k++) begin : g_read
    logic [15:0] stored [2];
    logic [15:0] alternate [2];
    logic [1:0]  source [2];
    logic [1:0]  lane [2];
    logic [15:0] stored_next [2];
    logic [15:0] alternate_next [2];
    logic [1:0]  source_next [2];
    logic [1:0]  lane_next [2];
    logic [15:0] level [2];

    // Index 0 is the left neighbor, index 1 the one above
    always_comb begin
      for (int n = 0; n < 2; n++) begin
        stored_next[n] = '0;
        alternate_next[n] = '0;
        source_next[n] = FROM_STATE;
        lane_next[n] = '0;
      end
      for (int d = 0; d < 7; d++) begin
        for (int p = 0; p < 2; p++) begin
          if (p * LANES + k < diag_length(d) && int'(diag_r7) == d && int'(part_r7) == p) begin
            for (int n = 0; n < 2; n++) begin
              if (has_inner(d, p * LANES + k, n)) begin
                stored_next[n] = view[inner(d, p * LANES + k, n)];
                for (int j = 0; j < LANES; j++) begin
                  if (valid_d3 && !zero_step_d3 && int'(diag_d3) == d - 1
                      && int'(part_d3) * LANES + j == entry_place(inner(d, p * LANES + k, n))) begin
                    source_next[n] = FROM_LANE;
                    lane_next[n] = 2'(j);
                  end
                end
              end else if (n == 0) begin
                stored_next[n] = left_present ? left_segment[edge_index(d, p * LANES + k, n)] : '0;
                alternate_next[n] = view[4 * edge_index(d, p * LANES + k, n) + 3];
                source_next[n] = left_write ? FROM_LINE_WRITE : FROM_STATE;
              end else begin
                stored_next[n] = above_present ? above_segment[edge_index(d, p * LANES + k, n)] : '0;
                alternate_next[n] = view[12 + edge_index(d, p * LANES + k, n)];
                source_next[n] = above_write ? FROM_LINE_WRITE : FROM_STATE;
              end
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      stored <= stored_next;
      alternate <= alternate_next;
      source <= source_next;
      lane <= lane_next;
    end

    // Take the level written in this cycle where there is one
    always_comb begin
      for (int n = 0; n < 2; n++) begin
        level[n] = stored[n];
        if (source[n] == FROM_LANE) begin
          level[n] = level_d4[16 * lane[n] +: 16];
        end else if (source[n] == FROM_LINE_WRITE) begin
          level[n] = zero_d4 ? '0 : alternate[n];
        end
      end
    end

    logic [15:0] left_value;
    logic [15:0] above_value;

    always_ff @(posedge clk) begin
      left_value <= level[0];
      above_value <= level[1];
    end

    assign left_level_d1[16 * k +: 16] = left_value;
    assign above_level_d1[16 * k +: 16] = above_value;
  end

endmodule
