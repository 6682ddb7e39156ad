// Store pool and block slots

module rdoq_sched #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  output logic [1:0]   phase,

  // intake
  output logic         empty_available,
  output logic [2:0]   empty_store,
  input  logic         open_valid,
  input  logic [2:0]   open_store,
  input  logic         close_valid,
  input  logic [2:0]   close_store,
  input  logic         close_linked,
  input  logic         add_valid,
  input  logic [2:0]   add_store,
  input  logic         write_valid,
  input  logic [2:0]   write_store,
  input  logic [5:0]   write_word,
  input  logic [255:0] write_data,

  // job records
  input  logic [7:0]   record_id    [64],
  input  logic [4:0]   record_table [64],
  input  logic [1:0]   record_log2w [64],
  input  logic [1:0]   record_log2h [64],
  input  logic [5:0]   record_base  [64],
  input  logic [5:0]   record_next  [64],
  input  logic [5:0]   store_first  [6],
  input  logic [5:0]   store_last   [6],

  // emission
  input  logic         emit_read_valid,
  input  logic [2:0]   emit_read_store,
  input  logic [5:0]   emit_read_word,
  input  logic         retire_a_valid,
  input  logic [2:0]   retire_a_store,
  input  logic         retire_b_valid,
  input  logic [2:0]   retire_b_store,
  output logic [5:0]   store_finished,
  output logic         store_freed,

  // decision steps
  output logic         step_valid,
  output logic [1:0]   step_slot,
  output logic         step_zero,
  output logic [2:0]   step_diag,
  output logic         step_part,
  output logic         step_job_start,
  output logic         step_sb_first,
  output logic         step_sb_scan0,
  output logic         step_job_last,
  output logic [2:0]   step_sx,
  output logic [2:0]   step_sy,
  output logic [1:0]   step_log2w,
  output logic [1:0]   step_log2h,
  output logic [14:0]  step_tag,
  output logic [7:0]   step_job_id,
  output logic [255:0] step_residual,

  // table prefetch
  output logic         pf_valid,
  output logic [1:0]   pf_slot,
  output logic [2:0]   pf_word,
  output logic [63:0]  pf_rt0,
  output logic [63:0]  pf_rt1,
  output logic         table_read_enable,
  output logic [6:0]   table_read_address,
  input  logic [63:0]  table_read_data0,
  input  logic [63:0]  table_read_data1,

  // level write-back and results
  input  logic         wb_valid,
  input  logic [8:0]   wb_place,
  input  logic [255:0] wb_levels,
  input  logic         res_valid,
  input  logic [8:0]   res_place,

  // stores
  output logic         store_enable     [6],
  output logic         store_write      [6],
  output logic [5:0]   store_address    [6],
  output logic [255:0] store_write_data [6],
  input  logic [255:0] store_read_data  [6],

  // status
  output logic [5:0]   status_empty,
  output logic [5:0]   status_running,
  output logic [3:0]   status_busy,
  output logic         event_wait
);

  localparam logic [2:0] EMPTY    = 3'd0;
  localparam logic [2:0] LOADING  = 3'd1;
  localparam logic [2:0] LOADED   = 3'd2;
  localparam logic [2:0] RUNNING  = 3'd3;
  localparam logic [2:0] FINISHED = 3'd4;

  // store pool
  logic [2:0]  store_state [6];
  logic [6:0]  store_count [6];
  logic        added_valid;
  logic [2:0]  added_store;
  logic [2:0]  loaded_fifo [8];
  logic [2:0]  loaded_read;
  logic [2:0]  loaded_write;
  logic        loaded_any;
  logic [2:0]  loaded_head;
  logic        any_loading;
  logic [5:0]  free_ready;
  logic [2:0]  free_store;
  logic        claim;
  logic        finish_valid;
  logic [2:0]  finish_store;

  // slot contexts
  logic        busy        [4];
  logic        job_started [4];
  logic [2:0]  job_store   [4];
  logic [5:0]  job_record  [4];
  logic [7:0]  job_id      [4];
  logic [4:0]  job_table   [4];
  logic [1:0]  job_log2w   [4];
  logic [1:0]  job_log2h   [4];
  logic [5:0]  job_base    [4];
  logic        job_last    [4];
  logic [5:0]  job_next    [4];
  logic [5:0]  sb_index    [4];
  logic [2:0]  sb_x        [4];
  logic [2:0]  sb_y        [4];
  logic [2:0]  diag        [4];
  logic        part        [4];
  logic        diags_done  [4];
  logic        next_valid  [4];
  logic [2:0]  next_store  [4];
  logic [5:0]  next_record [4];
  logic [7:0]  next_id     [4];
  logic [4:0]  next_table  [4];
  logic [1:0]  next_log2w  [4];
  logic [1:0]  next_log2h  [4];
  logic [5:0]  next_base   [4];
  logic        next_last   [4];
  logic [5:0]  next_next   [4];
  logic        held        [4];
  logic [1:0]  read_shift  [4];
  logic        request     [4];
  logic [2:0]  request_store [4];
  logic [5:0]  request_word  [4];
  logic        request_grant [4];
  logic        table_ready [4];
  logic        fetching    [4];

  // decision of the slot that issues next cycle
  logic [1:0]  decide;
  logic [1:0]  upcoming;
  logic [1:0]  following;
  logic        select_same;
  logic [5:0]  select_record;
  logic [2:0]  select_store;
  logic [3:0]  decide_hot;
  logic        ahead_want;
  logic        ahead_same;
  logic [5:0]  ahead_record;
  logic [2:0]  ahead_store;
  logic [2:0]  ahead_width_last;
  logic [2:0]  ahead_height_last;
  logic [5:0]  head_record;
  logic [2:0]  head_store;
  logic        head_stable;
  logic        look_same;
  logic        look_head;
  logic [2:0]  look_store;
  logic [5:0]  look_record;
  logic [7:0]  look_id;
  logic [4:0]  look_table;
  logic [1:0]  look_log2w;
  logic [1:0]  look_log2h;
  logic [5:0]  look_base;
  logic        look_last;
  logic [5:0]  look_next;
  logic        look_sb_last;
  logic        look_part_last;
  logic [2:0]  residual_store;
  logic [2:0]  ahead_advance_x;
  logic [2:0]  ahead_advance_y;
  logic [3:0]  ahead_diagonal;
  logic        view_busy;
  logic        view_started;
  logic        view_done;
  logic [2:0]  view_diag;
  logic        view_part;
  logic        view_next_valid;
  logic        view_job_last;
  logic [5:0]  view_word;
  logic [5:0]  view_word_next;
  logic        view_scan0;
  logic [2:0]  view_x;
  logic [2:0]  view_y;
  logic [2:0]  view_advance_x;
  logic [2:0]  view_advance_y;
  logic [1:0]  view_log2w;
  logic [1:0]  view_log2h;
  logic [5:0]  view_record;
  logic [7:0]  view_id;
  logic [2:0]  view_next_store;
  logic [5:0]  view_next_base;
  logic        view_held;
  logic        view_read_idle;
  logic        view_request;
  logic        view_table_ready;
  logic        sb_last;
  logic        part_last;
  logic        issue_diag;
  logic        issue_zero;
  logic        last_diag_issue;
  logic        job_end;
  logic        promote;
  logic        want_next;
  logic        lookup_same;
  logic        lookup_claim;
  logic [5:0]  lookup_record;
  logic [2:0]  lookup_store;
  logic        read_free;
  logic        target_valid;
  logic [2:0]  target_store;
  logic [5:0]  target_word;
  logic        read_set;
  logic [2:0]  advance_x;
  logic [2:0]  advance_y;
  logic        residual_clk;

  // prefetch engine
  logic        engine_busy;
  logic [1:0]  engine_slot;
  logic [2:0]  engine_word;
  logic [6:0]  engine_address;
  logic        fetch_want  [4];
  logic [4:0]  fetch_table [4];
  logic        fetch_start;
  logic [1:0]  fetch_slot;
  logic [2:0]  pf_valid_pipe;
  logic [1:0]  pf_slot_pipe [3];
  logic [2:0]  pf_word_pipe [3];

  // write-back and result fields
  logic [2:0]  wb_store;
  logic [5:0]  wb_word;
  logic [5:0]  res_record;
  logic [2:0]  res_store;

  assign wb_store   = wb_place[8:6];
  assign wb_word    = wb_place[5:0];
  assign res_record = res_place[8:3];
  assign res_store  = res_place[2:0];

  // count phases
  always_ff @(posedge clk) begin
    if (reset) begin
      phase      <= 2'd0;
      decide     <= 2'd1;
      decide_hot <= 4'b0010;
      upcoming   <= 2'd2;
      following  <= 2'd3;
    end else begin
      phase      <= phase + 2'd1;
      decide     <= decide + 2'd1;
      decide_hot <= {decide_hot[2:0], decide_hot[3]};
      upcoming   <= upcoming + 2'd1;
      following  <= following + 2'd1;
    end
  end

  // Choose the next job of a running store two cycles ahead and read the fields
  // of the chosen record one cycle ahead. Only the slot's own turn changes its
  // context. The loaded head is registered once more, so a claim waits until the
  // head has stood still for two cycles.
  always_comb begin
    ahead_want        = !next_valid[following] && (!busy[following] || job_started[following]);
    ahead_same        = ahead_want && busy[following] && !job_last[following];
    ahead_record      = select_same ? select_record : head_record;
    ahead_store       = select_same ? select_store : head_store;
    ahead_width_last  = 3'((4'd1 << job_log2w[upcoming]) - 4'd1);
    ahead_height_last = 3'((4'd1 << job_log2h[upcoming]) - 4'd1);

    // step the subblock scan
    ahead_diagonal = {1'b0, sb_x[upcoming]} + {1'b0, sb_y[upcoming]} + 4'd1;
    if ((sb_y[upcoming] != 3'd0) && (sb_x[upcoming] != ahead_width_last)) begin
      ahead_advance_x = sb_x[upcoming] + 3'd1;
      ahead_advance_y = sb_y[upcoming] - 3'd1;
    end else begin
      ahead_advance_y = (ahead_diagonal > {1'b0, ahead_height_last}) ? ahead_height_last : ahead_diagonal[2:0];
      ahead_advance_x = 3'(ahead_diagonal - {1'b0, ahead_advance_y});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_stable <= 1'b0;
      look_head   <= 1'b0;
    end else begin
      head_stable <= loaded_any && !claim;
      look_head   <= head_stable && !claim;
    end
    head_record    <= store_first[loaded_head];
    head_store     <= loaded_head;
    select_same    <= ahead_same;
    select_store   <= job_store[following];
    select_record  <= job_next[following];
    look_same      <= select_same;
    look_store     <= ahead_store;
    look_record    <= ahead_record;
    look_id        <= record_id[ahead_record];
    look_table     <= record_table[ahead_record];
    look_log2w     <= record_log2w[ahead_record];
    look_log2h     <= record_log2h[ahead_record];
    look_base      <= record_base[ahead_record];
    look_last      <= ahead_record == store_last[ahead_store];
    look_next      <= record_next[ahead_record];
    look_sb_last   <= (sb_x[upcoming] == ahead_width_last) && (sb_y[upcoming] == ahead_height_last);
    look_part_last <= step_part_last(diag[upcoming], part[upcoming]);
    residual_store <= job_store[upcoming];

    // copy the upcoming slot's own context
    view_busy       <= busy[upcoming];
    view_started    <= job_started[upcoming];
    view_done       <= diags_done[upcoming];
    view_diag       <= diag[upcoming];
    view_part       <= part[upcoming];
    view_next_valid <= next_valid[upcoming];
    view_job_last   <= job_last[upcoming];
    view_word       <= job_base[upcoming] + sb_index[upcoming];
    view_word_next  <= job_base[upcoming] + sb_index[upcoming] + 6'd1;
    view_scan0      <= sb_index[upcoming] == 6'd0;
    view_x          <= sb_x[upcoming];
    view_y          <= sb_y[upcoming];
    view_advance_x  <= ahead_advance_x;
    view_advance_y  <= ahead_advance_y;
    view_log2w      <= job_log2w[upcoming];
    view_log2h      <= job_log2h[upcoming];
    view_record     <= job_record[upcoming];
    view_id         <= job_id[upcoming];
    view_next_store <= next_store[upcoming];
    view_next_base  <= next_base[upcoming];

    // follow the read and the table fetch of the upcoming slot
    view_held        <= held[upcoming] || read_shift[upcoming][1];
    view_read_idle   <= !read_shift[upcoming][0] && !request_grant[upcoming];
    view_request     <= request[upcoming] && !request_grant[upcoming];
    view_table_ready <= table_ready[upcoming] || (pf_valid && (pf_slot == upcoming) && (pf_word == 3'd4));
  end

  // summarize the pool
  always_comb begin
    empty_available = 1'b0;
    empty_store     = 3'd0;
    any_loading     = 1'b0;
    free_ready      = 6'd0;
    for (int s = 5; s >= 0; s--) begin
      if (store_state[s] == EMPTY) begin
        empty_available = 1'b1;
        empty_store     = 3'(s);
      end
    end
    for (int s = 0; s < 6; s++) begin
      status_empty[s]   = store_state[s] == EMPTY;
      status_running[s] = store_state[s] == RUNNING;
      store_finished[s] = store_state[s] == FINISHED;
      any_loading       = any_loading | (store_state[s] == LOADING);
      free_ready[s]     = (store_state[s] == FINISHED) && (store_count[s] == 7'd0);
    end
    free_store = 3'd0;
    for (int s = 5; s >= 0; s--) begin
      if (free_ready[s]) begin
        free_store = 3'(s);
      end
    end
    for (int n = 0; n < 4; n++) begin
      status_busy[n] = busy[n];
    end
  end

  assign loaded_any   = loaded_read != loaded_write;
  assign loaded_head  = loaded_fifo[loaded_read];
  assign finish_valid = res_valid && (res_record == store_last[res_store]);
  assign finish_store = res_store;
  assign store_freed  = |free_ready;

  // move stores between states
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < 6; s++) begin
        store_state[s] <= EMPTY;
      end
      loaded_read  <= 3'd0;
      loaded_write <= 3'd0;
    end else begin
      if (open_valid) begin
        store_state[open_store] <= LOADING;
      end
      if (close_valid) begin
        store_state[close_store] <= close_linked ? LOADED : FINISHED;
      end
      if (close_valid && close_linked) begin
        loaded_fifo[loaded_write] <= close_store;
        loaded_write              <= loaded_write + 3'd1;
      end
      if (claim) begin
        store_state[loaded_head] <= RUNNING;
        loaded_read              <= loaded_read + 3'd1;
      end
      if (finish_valid) begin
        store_state[finish_store] <= FINISHED;
      end
      if (|free_ready) begin
        store_state[free_store] <= EMPTY;
      end
    end
  end

  // Count a new job a cycle late, which is early enough because its store
  // cannot finish before the next beat.
  always_ff @(posedge clk) begin
    if (reset) begin
      added_valid <= 1'b0;
    end else begin
      added_valid <= add_valid;
    end
    added_store <= add_store;
  end

  // count held jobs of each store
  always_ff @(posedge clk) begin
    for (int s = 0; s < 6; s++) begin
      if (reset) begin
        store_count[s] <= 7'd0;
      end else begin
        store_count[s] <= store_count[s]
                        + {6'd0, added_valid && (added_store == 3'(s))}
                        - {6'd0, retire_a_valid && (retire_a_store == 3'(s))}
                        - {6'd0, retire_b_valid && (retire_b_store == 3'(s))};
      end
    end
  end

  // decide the next step of one slot
  always_comb begin
    sb_last     = look_sb_last;
    part_last   = look_part_last;

    issue_diag      = view_busy && !view_done && view_held && (view_started || view_table_ready);
    issue_zero      = view_busy && view_done;
    last_diag_issue = issue_diag && (view_diag == 3'd6);
    job_end         = issue_zero && sb_last;
    promote         = view_next_valid && (job_end || !view_busy);

    want_next    = !view_next_valid && (!view_busy || view_started);
    lookup_same  = look_same;

    // Claim the next store only in the last subblock of the last job, because an earlier claim holds a loaded store
    // away from an idle slot for a whole job. One subblock still leaves time for the table prefetch and first read.
    lookup_claim = want_next && (!view_busy || (view_job_last && sb_last)) && look_head;
    claim        = lookup_claim;
    lookup_record = look_record;
    lookup_store  = look_store;

    // read the subblock that starts next
    read_free = !view_held && view_read_idle && !view_request;
    if (!view_done && !last_diag_issue) begin
      target_valid = 1'b1;
      target_store = residual_store;
      target_word  = view_word;
    end else if (!sb_last) begin
      target_valid = 1'b1;
      target_store = residual_store;
      target_word  = view_word_next;
    end else begin
      target_valid = view_next_valid;
      target_store = view_next_store;
      target_word  = view_next_base;
    end
    read_set = view_busy && (last_diag_issue || read_free) && target_valid;

    advance_x = view_advance_x;
    advance_y = view_advance_y;
  end

  // count steps lost by an idle slot
  always_ff @(posedge clk) begin
    if (reset) begin
      event_wait <= 1'b0;
    end else begin
      event_wait <= !view_busy && !view_next_valid && !loaded_any && any_loading;
    end
  end

  // issue the step
  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= issue_diag || issue_zero;
    end
  end

  always_ff @(posedge clk) begin
    step_slot      <= decide;
    step_zero      <= issue_zero;
    step_diag      <= view_diag;
    step_part      <= view_part;
    step_job_start <= issue_diag && !view_started;
    step_sb_first  <= issue_diag && (view_diag == 3'd0) && !view_part;
    step_sb_scan0  <= view_scan0;
    step_job_last  <= job_end;
    step_sx        <= view_x;
    step_sy        <= view_y;
    step_log2w     <= view_log2w;
    step_log2h     <= view_log2h;
    step_tag       <= {view_record, residual_store, view_word};
    step_job_id    <= view_id;
  end

  // load the residual word of a diagonal step
  clock_gate u_residual_gate (
    .clk       (clk),
    .enable    (issue_diag),
    .scan_en   (scan_en),
    .gated_clk (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    step_residual <= store_read_data[residual_store];
  end

  // update the deciding slot
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (reset) begin
        busy[n]        <= 1'b0;
        job_started[n] <= 1'b0;
        next_valid[n]  <= 1'b0;
        diags_done[n]  <= 1'b0;
        diag[n]        <= 3'd0;
        part[n]        <= 1'b0;
      end else if (decide_hot[n]) begin
        if (issue_diag) begin
          job_started[n] <= 1'b1;
          if (!part_last) begin
            part[n] <= 1'b1;
          end else if (diag[n] == 3'd6) begin
            diags_done[n] <= 1'b1;
          end else begin
            diag[n] <= diag[n] + 3'd1;
            part[n] <= 1'b0;
          end
        end

        if (issue_zero) begin
          diags_done[n] <= 1'b0;
          diag[n]       <= 3'd0;
          part[n]       <= 1'b0;
          if (!sb_last) begin
            sb_index[n] <= sb_index[n] + 6'd1;
            sb_x[n]     <= advance_x;
            sb_y[n]     <= advance_y;
          end else if (!next_valid[n]) begin
            busy[n] <= 1'b0;
          end
        end

        if (promote) begin
          busy[n]        <= 1'b1;
          job_started[n] <= 1'b0;
          job_store[n]   <= next_store[n];
          job_record[n]  <= next_record[n];
          job_id[n]      <= next_id[n];
          job_table[n]   <= next_table[n];
          job_log2w[n]   <= next_log2w[n];
          job_log2h[n]   <= next_log2h[n];
          job_base[n]    <= next_base[n];
          job_last[n]    <= next_last[n];
          job_next[n]    <= next_next[n];
          sb_index[n]    <= 6'd0;
          sb_x[n]        <= 3'd0;
          sb_y[n]        <= 3'd0;
          diag[n]        <= 3'd0;
          part[n]        <= 1'b0;
          diags_done[n]  <= 1'b0;
          next_valid[n]  <= 1'b0;
        end

        if (lookup_same || lookup_claim) begin
          next_valid[n]  <= 1'b1;
          next_store[n]  <= lookup_store;
          next_record[n] <= lookup_record;
          next_id[n]     <= look_id;
          next_table[n]  <= look_table;
          next_log2w[n]  <= look_log2w;
          next_log2h[n]  <= look_log2h;
          next_base[n]   <= look_base;
          next_last[n]   <= look_last;
          next_next[n]   <= look_next;
        end
      end
    end
  end

  // request and track subblock reads
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      request_grant[n] = request[n] && !(wb_valid && (wb_store == request_store[n]));
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (reset) begin
        request[n]    <= 1'b0;
        read_shift[n] <= 2'd0;
        held[n]       <= 1'b0;
      end else begin
        read_shift[n] <= {read_shift[n][0], request_grant[n]};
        if (read_shift[n][1]) begin
          held[n] <= 1'b1;
        end
        if (request_grant[n]) begin
          request[n] <= 1'b0;
        end
        if (decide_hot[n]) begin
          if (last_diag_issue) begin
            held[n] <= 1'b0;
          end
          if (read_set) begin
            request[n]       <= 1'b1;
            request_store[n] <= target_store;
            request_word[n]  <= target_word;
          end
        end
      end
    end
  end

  // drive the store ports
  always_comb begin
    for (int s = 0; s < 6; s++) begin
      store_enable[s]     = 1'b0;
      store_write[s]      = 1'b0;
      store_address[s]    = emit_read_word;
      store_write_data[s] = write_data;
      if (emit_read_valid && (emit_read_store == 3'(s))) begin
        store_enable[s] = 1'b1;
      end
      for (int n = 0; n < 4; n++) begin
        if (request_grant[n] && (request_store[n] == 3'(s))) begin
          store_enable[s]  = 1'b1;
          store_address[s] = request_word[n];
        end
      end
      if (write_valid && (write_store == 3'(s))) begin
        store_enable[s]  = 1'b1;
        store_write[s]   = 1'b1;
        store_address[s] = write_word;
      end
      if (wb_valid && (wb_store == 3'(s))) begin
        store_enable[s]     = 1'b1;
        store_write[s]      = 1'b1;
        store_address[s]    = wb_word;
        store_write_data[s] = wb_levels;
      end
    end
  end

  // Choose a slot for the next table fetch in turn, starting from the slot
  // after the one served last.
  always_comb begin
    fetch_start = 1'b0;
    fetch_slot  = 2'd0;
    for (int n = 0; n < 4; n++) begin
      fetch_table[n] = (busy[n] && !job_started[n]) ? job_table[n] : next_table[n];
      fetch_want[n]  = ((busy[n] && !job_started[n]) || next_valid[n]) && !table_ready[n] && !fetching[n];
    end
    for (int k = 3; k >= 0; k--) begin
      if (fetch_want[engine_slot + 2'(k + 1)] && !engine_busy) begin
        fetch_start = 1'b1;
        fetch_slot  = engine_slot + 2'(k + 1);
      end
    end
  end

  // read five table words
  always_ff @(posedge clk) begin
    if (reset) begin
      engine_busy    <= 1'b0;
      engine_slot    <= 2'd0;
      engine_word    <= 3'd0;
      engine_address <= 7'd0;
    end else if (fetch_start) begin
      engine_busy    <= 1'b1;
      engine_slot    <= fetch_slot;
      engine_word    <= 3'd0;
      engine_address <= {fetch_table[fetch_slot], 2'd0} + {2'd0, fetch_table[fetch_slot]};
    end else if (engine_busy) begin
      engine_busy    <= engine_word != 3'd4;
      engine_word    <= engine_word + 3'd1;
      engine_address <= engine_address + 7'd1;
    end
  end

  assign table_read_enable  = engine_busy;
  assign table_read_address = engine_address;

  // align the slot and word with the captured table word
  always_ff @(posedge clk) begin
    if (reset) begin
      pf_valid_pipe <= 3'd0;
    end else begin
      pf_valid_pipe <= {pf_valid_pipe[1:0], engine_busy};
    end
    pf_slot_pipe[0] <= engine_slot;
    pf_slot_pipe[1] <= pf_slot_pipe[0];
    pf_slot_pipe[2] <= pf_slot_pipe[1];
    pf_word_pipe[0] <= engine_word;
    pf_word_pipe[1] <= pf_word_pipe[0];
    pf_word_pipe[2] <= pf_word_pipe[1];
  end

  assign pf_valid = pf_valid_pipe[2];
  assign pf_slot  = pf_slot_pipe[2];
  assign pf_word  = pf_word_pipe[2];
  assign pf_rt0   = table_read_data0;
  assign pf_rt1   = table_read_data1;

  // mark the table of the slot's next job
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (reset) begin
        table_ready[n] <= 1'b0;
        fetching[n]    <= 1'b0;
      end else begin
        if (fetch_start && (fetch_slot == 2'(n))) begin
          fetching[n] <= 1'b1;
        end
        if (pf_valid && (pf_slot == 2'(n)) && (pf_word == 3'd4)) begin
          fetching[n]    <= 1'b0;
          table_ready[n] <= 1'b1;
        end
        if ((decide_hot[n]) && issue_diag && !job_started[n]) begin
          table_ready[n] <= 1'b0;
        end
      end
    end
  end

  // find the last step of a diagonal
  function automatic logic step_part_last(input logic [2:0] diagonal, input logic step_index);
    int length;
    int steps;
    length = (diagonal <= 3'd3) ? int'(diagonal) + 1 : 7 - int'(diagonal);
    steps  = (length + LANES - 1) / LANES;
    return int'(step_index) == steps - 1;
  endfunction

endmodule
