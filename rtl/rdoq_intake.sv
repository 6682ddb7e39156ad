// Job beat intake

module rdoq_intake (
  input  logic         clk,
  input  logic         reset,
  input  logic [3:0]   inst_id,

  // job tap
  input  logic         tap_valid,
  input  logic [20:0]  tap_tag,
  input  logic [8:0]   tap_header,

  // store pool
  input  logic         empty_available,
  input  logic [2:0]   empty_store,
  output logic         open_valid,
  output logic [2:0]   open_store,
  output logic         close_valid,
  output logic [2:0]   close_store,
  output logic         close_linked,
  output logic         add_valid,
  output logic [2:0]   add_store,
  output logic         write_valid,
  output logic [2:0]   write_store,
  output logic [5:0]   write_word,
  output logic         table_write_valid,
  output logic [6:0]   table_write_address,

  // job records
  output logic [7:0]   record_id    [64],
  output logic [4:0]   record_table [64],
  output logic [1:0]   record_log2w [64],
  output logic [1:0]   record_log2h [64],
  output logic [5:0]   record_base  [64],
  output logic [2:0]   record_store [64],
  output logic [5:0]   record_next  [64],
  output logic [5:0]   store_first  [6],
  output logic [5:0]   store_last   [6],
  input  logic         free_valid,
  input  logic [5:0]   free_record,
  input  logic         retire_b_valid,
  input  logic [5:0]   retire_b_record,

  // aborts, errors and status
  output logic         abort_valid,
  output logic [5:0]   abort_record,
  output logic         event_bad,
  output logic         event_drop,
  output logic         event_overrun,
  output logic [6:0]   jobs_held,
  output logic         accept,
  output logic [3:0]   instance_number
);

  localparam logic [2:0] KIND_HEADER   = 3'd1;
  localparam logic [2:0] KIND_TABLE    = 3'd2;
  localparam logic [2:0] KIND_RESIDUAL = 3'd3;
  localparam logic [2:0] KIND_CLOSE    = 3'd4;

  // The domain leaves reset at the second edge with rst_n high, so six more
  // edges bring the first accepted capture to the eighth edge.
  localparam logic [2:0] ACCEPT_DELAY  = 3'd5;

  logic [2:0]  accept_count;
  logic        loading_valid;
  logic [2:0]  loading_store;
  logic [6:0]  next_word;
  logic        open_job;
  logic [5:0]  open_record;
  logic [7:0]  open_id;
  logic [5:0]  open_index;
  logic [5:0]  open_last;
  logic [5:0]  open_word;
  logic [5:0]  store_linked;
  logic [63:0] held_mask;
  logic [5:0]  free_pick;
  logic        free_any;
  logic        pick_any;
  logic [5:0]  pick;
  logic [63:0] freed_now;

  logic [3:0]  beat_instance;
  logic [7:0]  beat_job;
  logic [2:0]  beat_kind;
  logic [5:0]  beat_index;
  logic        mine;
  logic        is_header;
  logic        is_table;
  logic        is_residual;
  logic        is_close;
  logic        is_bad_kind;
  logic [2:0]  header_size_log2;
  logic [6:0]  header_words;
  logic [4:0]  header_table;
  logic        header_table_bad;
  logic        header_fits;
  logic        header_ok;
  logic        header_overrun;
  logic [2:0]  header_store;
  logic [5:0]  header_base;
  logic        residual_own;
  logic        residual_ok;
  logic        residual_drop;
  logic        residual_last;
  logic        abort_now;
  logic        table_ok;
  logic        table_bad;
  logic [63:0] held_next;
  logic [63:0] free_candidates;
  logic [63:0] free_others;
  logic        free_found;
  logic [5:0]  free_first;
  logic [7:0]  room;
  logic        link_valid;
  logic [5:0]  link_record;
  logic [5:0]  link_next;
  logic [63:0] record_write;
  logic        record_counted;
  logic [7:0]  record_write_id;
  logic [4:0]  record_write_table;
  logic [1:0]  record_write_log2w;
  logic [1:0]  record_write_log2h;
  logic [5:0]  record_write_base;
  logic [2:0]  record_write_store;

  // register the instance number
  always_ff @(posedge clk) begin
    instance_number <= inst_id;
  end

  // count edges after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      accept_count <= 3'd0;
      accept       <= 1'b0;
    end else if (!accept) begin
      accept_count <= accept_count + 3'd1;
      accept       <= (accept_count == ACCEPT_DELAY);
    end
  end

  // decode the tapped beat
  assign beat_instance = tap_tag[3:0];
  assign beat_job      = tap_tag[11:4];
  assign beat_kind     = tap_tag[14:12];
  assign beat_index    = tap_tag[20:15];

  assign mine        = tap_valid & accept & (beat_instance == instance_number);
  assign is_header   = mine & (beat_kind == KIND_HEADER);
  assign is_residual = mine & (beat_kind == KIND_RESIDUAL);
  assign is_close    = mine & (beat_kind == KIND_CLOSE);
  assign is_bad_kind = mine & ((beat_kind == 3'd0) | (beat_kind > KIND_CLOSE));
  assign is_table    = tap_valid & accept & (beat_kind == KIND_TABLE) & ((beat_instance == instance_number) | (beat_instance == 4'd15));

  // find the header sizes that still fit
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      room[k] = (k < 7) && (({1'b0, next_word} + (8'd1 << k)) <= 8'd64);
    end
  end

  // check a header against the loading store and the records
  assign header_size_log2 = {1'b0, tap_header[1:0]} + {1'b0, tap_header[3:2]};
  assign header_words     = 7'd1 << header_size_log2;
  assign header_table     = tap_header[8:4];
  assign header_table_bad = header_table > 5'd23;
  assign header_fits      = loading_valid ? room[header_size_log2] : empty_available;
  assign header_ok        = is_header & ~header_table_bad & pick_any & header_fits;
  assign header_overrun   = is_header & ~header_table_bad & ~(pick_any & header_fits);
  assign header_store     = loading_valid ? loading_store : empty_store;
  assign header_base      = loading_valid ? next_word[5:0] : 6'd0;

  // check a residual against the open job
  assign residual_own  = open_job & (beat_job == open_id);
  assign residual_ok   = is_residual & residual_own & (beat_index == open_index);
  assign residual_drop = is_residual & ~residual_own;
  assign residual_last = open_index == open_last;

  // end an incomplete job that another beat interrupts
  assign abort_now = open_job & (is_header | is_close | (is_residual & ~residual_ok) | (is_bad_kind & (beat_job == open_id)));

  // check a table beat
  assign table_ok  = is_table & (beat_job <= 8'd23) & (beat_index <= 6'd4);
  assign table_bad = is_table & ~table_ok;

  assign table_write_valid   = table_ok;
  assign table_write_address = beat_job[6:0] * 7'd5 + {1'b0, beat_index};

  // pool requests
  assign open_valid   = header_ok & ~loading_valid;
  assign open_store   = empty_store;
  assign add_valid    = header_ok;
  assign add_store    = header_store;
  assign close_valid  = is_close & loading_valid;
  assign close_store  = loading_store;
  assign close_linked = store_linked[loading_store];
  assign write_valid  = residual_ok;
  assign write_store  = loading_store;
  assign write_word   = open_word;

  // track the loading store and its open job
  always_ff @(posedge clk) begin
    if (reset) begin
      loading_valid <= 1'b0;
      loading_store <= 3'd0;
      next_word     <= 7'd0;
      open_job      <= 1'b0;
      open_record   <= 6'd0;
      open_id       <= 8'd0;
      open_index    <= 6'd0;
      open_last     <= 6'd0;
      open_word     <= 6'd0;
    end else begin
      if (abort_now) begin
        open_job <= 1'b0;
      end

      if (header_ok) begin
        loading_valid <= 1'b1;
        loading_store <= header_store;
        next_word     <= {1'b0, header_base} + header_words;
        open_job      <= 1'b1;
        open_record   <= pick;
        open_id       <= beat_job;
        open_index    <= 6'd0;
        open_last     <= 6'(header_words - 7'd1);
        open_word     <= header_base;
      end

      if (residual_ok) begin
        open_index <= open_index + 6'd1;
        open_word  <= open_word + 6'd1;
        if (residual_last) begin
          open_job <= 1'b0;
        end
      end

      if (close_valid) begin
        loading_valid <= 1'b0;
      end
    end
  end

  // link complete jobs into their store
  always_ff @(posedge clk) begin
    if (reset) begin
      store_linked <= 6'd0;
    end else begin
      if (open_valid) begin
        store_linked[empty_store] <= 1'b0;
      end
      if (residual_ok && residual_last) begin
        store_linked[loading_store] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (residual_ok && residual_last) begin
      store_last[loading_store] <= open_record;
      if (!store_linked[loading_store]) begin
        store_first[loading_store] <= open_record;
      end
    end
  end

  // Write the link a cycle late, because a store is read only after it closes.
  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= residual_ok && residual_last && store_linked[loading_store];
    end
    link_record <= store_last[loading_store];
    link_next   <= open_record;
  end

  always_ff @(posedge clk) begin
    if (link_valid) begin
      record_next[link_record] <= link_next;
    end
  end

  // stage the record write
  always_ff @(posedge clk) begin
    if (reset) begin
      record_write   <= 64'd0;
      record_counted <= 1'b0;
    end else begin
      record_counted <= header_ok;
      for (int i = 0; i < 64; i++) begin
        record_write[i] <= header_ok && (pick == 6'(i));
      end
    end
    record_write_id    <= beat_job;
    record_write_table <= header_table;
    record_write_log2w <= tap_header[1:0];
    record_write_log2h <= tap_header[3:2];
    record_write_base  <= header_base;
    record_write_store <= header_store;
  end

  // Write a new record one cycle after its header, which is early enough
  // because no reader looks at a record before its job's next beat.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (record_write[i]) begin
        record_id[i]    <= record_write_id;
        record_table[i] <= record_write_table;
        record_log2w[i] <= record_write_log2w;
        record_log2h[i] <= record_write_log2h;
        record_base[i]  <= record_write_base;
        record_store[i] <= record_write_store;
      end
    end
  end

  // A header takes the registered pick, or when no other record was free, the
  // record that a drop or an aborted job's emit frees in this cycle.
  assign pick_any = free_any | free_valid;
  assign pick     = free_any ? free_pick : free_record;

  // hold and free records; a record freed in this cycle may be taken at once
  always_comb begin
    freed_now = 64'd0;
    if (free_valid) begin
      freed_now[free_record] = 1'b1;
    end
    if (retire_b_valid) begin
      freed_now[retire_b_record] = 1'b1;
    end
    held_next = held_mask & ~freed_now;
    if (header_ok) begin
      held_next[pick] = 1'b1;
    end
  end

  // Find the next pick among the records free after this cycle: those not
  // held and those freed now, less the one a header takes. Both picks are
  // found before the header is decoded.
  always_comb begin
    free_candidates = ~held_mask | freed_now;
    free_others     = free_candidates;
    free_others[pick] = 1'b0;
    free_first      = header_ok ? lowest_set(free_others) : lowest_set(free_candidates);
    free_found      = header_ok ? |free_others : |free_candidates;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_mask <= 64'd0;
      free_pick <= 6'd0;
      free_any  <= 1'b0;
      jobs_held <= 7'd0;
    end else begin
      held_mask <= held_next;
      free_pick <= free_first;
      free_any  <= free_found;
      jobs_held <= jobs_held + {6'd0, record_counted} - {6'd0, free_valid} - {6'd0, retire_b_valid};
    end
  end

  // report aborts and errors
  always_ff @(posedge clk) begin
    if (reset) begin
      abort_valid   <= 1'b0;
      abort_record  <= 6'd0;
      event_bad     <= 1'b0;
      event_drop    <= 1'b0;
      event_overrun <= 1'b0;
    end else begin
      abort_valid   <= abort_now;
      abort_record  <= open_record;
      event_bad     <= is_bad_kind | table_bad | (is_header & header_table_bad);
      event_drop    <= residual_drop;
      event_overrun <= header_overrun;
    end
  end

  // find the lowest set bit in two levels of eight
  function automatic logic [5:0] lowest_set(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group_low [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_low[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (bits[8*g + i]) begin
          group_low[g] = 3'(i);
        end
      end
    end
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    return {group, group_low[group]};
  endfunction

endmodule
