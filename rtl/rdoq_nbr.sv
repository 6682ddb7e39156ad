// Neighbor level state

module rdoq_nbr #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [1:0]            slot_s4,
  input  logic [2:0]            sx_s4,
  input  logic [2:0]            sy_s4,
  output logic [1:0]            coded_count_s5,
  input  logic [1:0]            slot_r5,
  input  logic [2:0]            sx_r5,
  input  logic [2:0]            sy_r5,
  input  logic [2:0]            diag_r6,
  input  logic                  part_r6,
  input  logic                  valid_d2,
  input  logic                  zero_step_d2,
  input  logic [2:0]            diag_d2,
  input  logic                  part_d2,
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
  input  logic [15*LANES-1:0]   lo_d3,
  input  logic [15*LANES-1:0]   hi_d3,
  input  logic [LANES-1:0]      sign_d3,
  input  logic [15*LANES-1:0]   lo_ahead,
  input  logic [15*LANES-1:0]   hi_ahead,
  output logic [2*LANES-1:0]    left_flags_d1,
  output logic [2*LANES-1:0]    above_flags_d1,
  output logic [4*LANES-1:0]    left_order_d1,
  output logic [4*LANES-1:0]    above_order_d1,
  input  logic                  valid_d4,
  input  logic                  zero_step_d4,
  input  logic [1:0]            slot_d4,
  input  logic [2:0]            sx_d4,
  input  logic [2:0]            sy_d4,
  input  logic [LANES-1:0]      chosen_zero_d4,
  input  logic [LANES-1:0]      chosen_zero_d5,
  input  logic [LANES-1:0]      chosen_hi_d5,
  input  logic                  zero_d4,
  input  logic                  write_d4,
  input  logic [2:0]            diag_d4,
  input  logic                  part_d4,
  input  logic [16*LANES-1:0]   level_d5,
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

  // Write the chosen levels of a diagonal step one cycle after the decision. The slot's next step takes
  // them through the bypass below and the step after it reads them from here.
  for (genvar s = 0; s < 4; s++) begin : g_slot
    for (genvar d = 0; d < 7; d++) begin : g_diag
      for (genvar p = 0; p < 2; p++) begin : g_part
        if (p * LANES < diag_length(d)) begin : g_used
          logic group_clk;
          logic group_enable;

          // Decode the write a cycle ahead, so the gate enable comes straight from a register
          always_ff @(posedge clk) begin
            group_enable <= write_d4 && slot_d4 == 2'(s) && diag_d4 == 3'(d) && part_d4 == 1'(p);
          end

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
                value <= level_d5[16 * k +: 16];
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
  // and the levels that the slot's previous step decides in D4 come through a bypass in the last cycle,
  // because the loop leaves no time to read them from the state. The bypass hands D1 only the order of
  // each candidate against each neighbor and the neighbor's nonzero and sign flags.
  localparam logic [1:0] FROM_STATE = 2'd0;
  localparam logic [1:0] FROM_LANE = 2'd1;
  localparam logic [1:0] FROM_LINE_WRITE = 2'd2;

  // Decode the slot and the line segments a cycle ahead of the read
  logic [3:0] slot_hot;
  logic       left_hot [4][8];
  logic       above_hot [4][8];
  logic       left_inside;
  logic       above_inside;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      slot_hot[s] <= slot_r5 == 2'(s);
      for (int g = 0; g < 8; g++) begin
        left_hot[s][g] <= slot_r5 == 2'(s) && sy_r5 == 3'(g);
        above_hot[s][g] <= slot_r5 == 2'(s) && sx_r5 == 3'(g);
      end
    end
    left_inside <= sx_r5 != '0;
    above_inside <= sy_r5 != '0;
  end

  // Select the slot and the line segments
  logic [15:0] view_next [16];
  logic [15:0] left_segment_next [4];
  logic [15:0] above_segment_next [4];
  logic        left_coded_next;
  logic        above_coded_next;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      view_next[e] = '0;
      for (int s = 0; s < 4; s++) begin
        view_next[e] = view_next[e] | (slot_hot[s] ? current[s][e] : 16'b0);
      end
    end
    for (int i = 0; i < 4; i++) begin
      left_segment_next[i] = '0;
      above_segment_next[i] = '0;
    end
    left_coded_next = 1'b0;
    above_coded_next = 1'b0;
    for (int s = 0; s < 4; s++) begin
      for (int g = 0; g < 8; g++) begin
        for (int i = 0; i < 4; i++) begin
          left_segment_next[i] = left_segment_next[i] | (left_hot[s][g] ? left_line[s][g][i] : 16'b0);
          above_segment_next[i] = above_segment_next[i] | (above_hot[s][g] ? above_line[s][g][i] : 16'b0);
        end
        left_coded_next = left_coded_next | (left_hot[s][g] && left_coded[s][g]);
        above_coded_next = above_coded_next | (above_hot[s][g] && above_coded[s][g]);
      end
    end
  end

  logic [15:0] view [16];
  logic [15:0] left_segment [4];
  logic [15:0] above_segment [4];
  logic        left_present;
  logic        above_present;

  always_ff @(posedge clk) begin
    view <= view_next;
    left_segment <= left_segment_next;
    above_segment <= above_segment_next;
    left_present <= left_inside && left_coded_next;
    above_present <= above_inside && above_coded_next;
  end

  // Select each lane's positions and where their levels will come from
  logic left_write;
  logic above_write;

  assign left_write = valid_d3 && zero_step_d3 && sy_d3 == sy_r7 && sx_r7 != '0;
  assign above_write = valid_d3 && zero_step_d3 && sx_d3 == sx_r7 && sy_r7 != '0;

  // Count the coded neighbor subblocks for the zeroing step
  always_ff @(posedge clk) begin
    coded_count_s5 <= {1'b0, sx_s4 != '0 && left_coded[slot_s4][sy_s4]}
                    + {1'b0, sy_s4 != '0 && above_coded[slot_s4][sx_s4]};
  end

  for (genvar k = 0; k < LANES; k++) begin : g_read
    logic [15:0] stored [2];
    logic [15:0] alternate [2];
    logic [1:0]  source [2];
    logic [1:0]  lane [2];
    logic [14:0] lane_lo [2];
    logic [14:0] lane_hi [2];
    logic        lane_sign [2];
    logic [15:0] stored_next [2];
    logic [15:0] alternate_next [2];
    logic [1:0]  source_next [2];
    logic [1:0]  lane_ahead [2];
    logic [1:0]  lane_early [2];

    // Find the bypass lane of each neighbor a cycle early, so that its candidates are picked from a register
    always_comb begin
      for (int n = 0; n < 2; n++) begin
        lane_ahead[n] = '0;
      end
      for (int d = 0; d < 7; d++) begin
        for (int p = 0; p < 2; p++) begin
          if (p * LANES + k < diag_length(d) && int'(diag_r6) == d && int'(part_r6) == p) begin
            for (int n = 0; n < 2; n++) begin
              if (has_inner(d, p * LANES + k, n)) begin
                for (int j = 0; j < LANES; j++) begin
                  if (valid_d2 && !zero_step_d2 && int'(diag_d2) == d - 1
                      && int'(part_d2) * LANES + j == entry_place(inner(d, p * LANES + k, n))) begin
                    lane_ahead[n] = 2'(j);
                  end
                end
              end
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      lane_early <= lane_ahead;
    end

    // Index 0 is the left neighbor, index 1 the one above
    always_comb begin
      for (int n = 0; n < 2; n++) begin
        stored_next[n] = '0;
        alternate_next[n] = '0;
        source_next[n] = FROM_STATE;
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
      lane <= lane_early;
      for (int n = 0; n < 2; n++) begin
        lane_lo[n] <= '0;
        lane_hi[n] <= '0;
        lane_sign[n] <= 1'b0;
        for (int j = 0; j < LANES; j++) begin
          if (lane_early[n] == 2'(j)) begin
            lane_lo[n] <= lo_d3[15 * j +: 15];
            lane_hi[n] <= hi_d3[15 * j +: 15];
            lane_sign[n] <= sign_d3[j];
          end
        end
      end
    end

    // Order each candidate against every value the neighbor can take. A neighbor from the state or a
    // line write is settled here; for one from the previous step, the three outcomes are kept and the
    // lane's registered choice picks one in D1, which keeps this selection out of D4. The neighbor's
    // flags are settled here, because D1 needs them first.
    logic [14:0] candidate [2];
    logic [1:0]  flags_next [2];
    logic [3:0]  settled_order [2];
    logic [3:0]  zero_order [2];
    logic [3:0]  lo_order [2];
    logic [3:0]  hi_order [2];

    assign candidate[0] = lo_ahead[15 * k +: 15];
    assign candidate[1] = hi_ahead[15 * k +: 15];

    always_comb begin
      for (int n = 0; n < 2; n++) begin
        logic chosen_zero;

        chosen_zero = 1'b0;
        for (int j = 0; j < LANES; j++) begin
          if (lane[n] == 2'(j)) begin
            chosen_zero = chosen_zero_d4[j];
          end
        end

        flags_next[n] = {stored[n][15], |stored[n][14:0]};
        if (source[n] == FROM_LANE) begin
          flags_next[n] = chosen_zero ? 2'b00 : {lane_sign[n], 1'b1};
        end else if (source[n] == FROM_LINE_WRITE) begin
          flags_next[n] = zero_d4 ? 2'b00 : {alternate[n][15], |alternate[n][14:0]};
        end

        for (int i = 0; i < 2; i++) begin
          logic [1:0] versus_zero;
          logic [1:0] versus_stored;
          logic [1:0] versus_alternate;

          versus_zero = {1'b0, candidate[i] == '0};
          versus_stored = {candidate[i] < stored[n][14:0], candidate[i] == stored[n][14:0]};
          versus_alternate = {candidate[i] < alternate[n][14:0], candidate[i] == alternate[n][14:0]};

          settled_order[n][2 * i +: 2] = versus_stored;
          if (source[n] == FROM_LINE_WRITE) begin
            settled_order[n][2 * i +: 2] = zero_d4 ? versus_zero : versus_alternate;
          end
          zero_order[n][2 * i +: 2] = versus_zero;
          lo_order[n][2 * i +: 2] = {candidate[i] < lane_lo[n], candidate[i] == lane_lo[n]};
          hi_order[n][2 * i +: 2] = {candidate[i] < lane_hi[n], candidate[i] == lane_hi[n]};
        end
      end
    end

    logic [1:0] flags_d1 [2];
    logic [3:0] settled_order_d1 [2];
    logic [3:0] zero_order_d1 [2];
    logic [3:0] lo_order_d1 [2];
    logic [3:0] hi_order_d1 [2];
    logic       from_lane_d1 [2];
    logic [1:0] lane_d1 [2];

    always_ff @(posedge clk) begin
      flags_d1 <= flags_next;
      settled_order_d1 <= settled_order;
      zero_order_d1 <= zero_order;
      lo_order_d1 <= lo_order;
      hi_order_d1 <= hi_order;
      for (int n = 0; n < 2; n++) begin
        from_lane_d1[n] <= source[n] == FROM_LANE;
      end
      lane_d1 <= lane;
    end

    // D1: take the outcome that the neighbor's lane chose. A chosen floor level of zero orders like
    // the zero candidate, so the lanes report a zero level and a raised level only.
    logic [3:0] order [2];

    always_comb begin
      for (int n = 0; n < 2; n++) begin
        logic chosen_zero;
        logic chosen_hi;

        chosen_zero = 1'b0;
        chosen_hi = 1'b0;
        for (int j = 0; j < LANES; j++) begin
          if (lane_d1[n] == 2'(j)) begin
            chosen_zero = chosen_zero_d5[j];
            chosen_hi = chosen_hi_d5[j];
          end
        end

        order[n] = settled_order_d1[n];
        if (from_lane_d1[n]) begin
          order[n] = chosen_zero ? zero_order_d1[n] : (chosen_hi ? hi_order_d1[n] : lo_order_d1[n]);
        end
      end
    end

    assign left_flags_d1[2 * k +: 2] = flags_d1[0];
    assign above_flags_d1[2 * k +: 2] = flags_d1[1];
    assign left_order_d1[4 * k +: 4] = order[0];
    assign above_order_d1[4 * k +: 4] = order[1];
  end

endmodule
