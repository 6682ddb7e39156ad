// Results, decisions and level beats

module rdoq_emit (
  input  logic         clk,
  input  logic         reset,
  input  logic         accept,
  input  logic [3:0]   instance_number,

  // slot results and aborts
  input  logic         res_valid,
  input  logic [5:0]   res_record,
  input  logic [7:0]   res_job_id,
  input  logic [31:0]  res_cost,
  input  logic [23:0]  res_rate,
  input  logic [31:0]  res_dist,
  input  logic         abort_valid,
  input  logic [5:0]   abort_record,

  // job records and stores
  input  logic [7:0]   record_id    [64],
  input  logic [1:0]   record_log2w [64],
  input  logic [1:0]   record_log2h [64],
  input  logic [5:0]   record_base  [64],
  input  logic [2:0]   record_store [64],
  input  logic [5:0]   store_finished,
  input  logic         store_freed,
  input  logic [255:0] store_read_data [6],
  output logic         read_valid,
  output logic [2:0]   read_store,
  output logic [5:0]   read_word,
  output logic         free_valid,
  output logic [5:0]   free_record,
  output logic         retire_a_valid,
  output logic [2:0]   retire_a_store,
  output logic         retire_b_valid,
  output logic [5:0]   retire_b_record,
  output logic [2:0]   retire_b_store,

  // level insertion
  output logic         insert_valid,
  output logic [19:0]  insert_tag,
  output logic [127:0] insert_data,
  input  logic         insert_taken,

  // mode decision
  output logic         md_valid,
  output logic         md_abort,
  output logic [7:0]   md_job,
  output logic [31:0]  md_cost,
  output logic [23:0]  md_rate,
  output logic [31:0]  md_dist,
  output logic         md_credit,
  input  logic         md_emit,
  input  logic         md_drop,
  input  logic [7:0]   md_sel,
  output logic         event_sel
);

  // pending aborts
  logic [63:0] abort_mask;
  logic        abort_pick_valid;
  logic [5:0]  abort_pick;
  logic [5:0]  abort_first;
  logic        abort_send;
  logic [5:0]  md_record;

  // decision order
  logic [14:0] decision_fifo [64];
  logic [6:0]  decision_read;
  logic [6:0]  decision_write;
  logic        decision_emit_q;
  logic        decision_drop_q;
  logic [7:0]  decision_sel_q;
  logic        head_valid;
  logic        head_abort;
  logic [5:0]  head_record;
  logic [7:0]  head_id;
  logic        decision_ok;
  logic        outcome_valid;
  logic        outcome_free;
  logic [5:0]  outcome_record;

  // emission
  logic [5:0]  emission_fifo [64];
  logic [6:0]  emission_read;
  logic [6:0]  emission_write;
  logic        emission_any;
  logic [5:0]  emission_head;
  logic        job_valid;
  logic [5:0]  job_record;
  logic [2:0]  job_store;
  logic [5:0]  job_base;
  logic        emission_push;
  logic        pending;
  logic [5:0]  pending_record;
  logic        pending_take;
  logic        pending_open;
  logic [5:0]  job_word_last;
  logic [7:0]  job_id;
  logic [5:0]  word_index;
  logic [1:0]  read_shift;
  logic        captured;
  logic        half;
  logic        insert_load;
  logic        insert_last;
  logic [5:0]  insert_record;
  logic [2:0]  insert_store;
  logic [255:0] captured_word;

  // pick the lowest pending abort
  assign abort_first = lowest_set(abort_mask);

  // A slot result takes the port first, so an abort waits for a free cycle.
  assign abort_send = abort_pick_valid & ~res_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      abort_mask       <= 64'd0;
      abort_pick_valid <= 1'b0;
      abort_pick       <= 6'd0;
    end else begin
      if (abort_valid) begin
        abort_mask[abort_record] <= 1'b1;
      end
      if (abort_send) begin
        abort_mask[abort_pick] <= 1'b0;
        abort_pick_valid       <= 1'b0;
      end else if (!abort_pick_valid) begin
        abort_pick_valid <= |abort_mask;
        abort_pick       <= abort_first;
      end
    end
  end

  // drive the mode-decision outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      md_valid  <= 1'b0;
      md_abort  <= 1'b0;
      md_job    <= 8'd0;
      md_cost   <= 32'd0;
      md_rate   <= 24'd0;
      md_dist   <= 32'd0;
      md_credit <= 1'b0;
      md_record <= 6'd0;
    end else begin
      md_valid  <= res_valid | abort_send;
      md_abort  <= abort_send;
      md_credit <= store_freed;
      if (res_valid) begin
        md_job    <= res_job_id;
        md_cost   <= res_cost;
        md_rate   <= res_rate;
        md_dist   <= res_dist;
        md_record <= res_record;
      end else if (abort_send) begin
        md_job    <= record_id[abort_pick];
        md_cost   <= 32'd0;
        md_rate   <= 24'd0;
        md_dist   <= 32'd0;
        md_record <= abort_pick;
      end else begin
        md_job  <= 8'd0;
        md_cost <= 32'd0;
        md_rate <= 24'd0;
        md_dist <= 32'd0;
      end
    end
  end

  // register the decision at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      decision_emit_q <= 1'b0;
      decision_drop_q <= 1'b0;
    end else begin
      decision_emit_q <= md_emit;
      decision_drop_q <= md_drop;
    end
    decision_sel_q <= md_sel;
  end

  // check the decision against the oldest result
  assign head_valid  = decision_read != decision_write;
  assign head_id     = decision_fifo[decision_read[5:0]][14:7];
  assign head_abort  = decision_fifo[decision_read[5:0]][6];
  assign head_record = decision_fifo[decision_read[5:0]][5:0];
  assign decision_ok = accept & (decision_emit_q ^ decision_drop_q) & head_valid & (decision_sel_q == head_id);

  // Push a result at the edge that ends its md_valid cycle, the edge that
  // also captures a decision given in that cycle, so the two meet at the head.
  always_ff @(posedge clk) begin
    if (reset) begin
      decision_read  <= 7'd0;
      decision_write <= 7'd0;
      outcome_valid  <= 1'b0;
      event_sel      <= 1'b0;
    end else begin
      if (md_valid) begin
        decision_write <= decision_write + 7'd1;
      end
      if (decision_ok) begin
        decision_read <= decision_read + 7'd1;
      end
      outcome_valid <= decision_ok;
      event_sel     <= accept & (decision_emit_q | decision_drop_q) & ~decision_ok;
    end
    if (md_valid) begin
      decision_fifo[decision_write[5:0]] <= {md_job, md_abort, md_record};
    end
    outcome_free   <= decision_drop_q | head_abort;
    outcome_record <= head_record;
  end

  // Free the record of a dropped job, or of an aborted job answered with
  // md_emit, in the cycle after the decision, so that a header captured at
  // the next edge can take it.
  assign free_valid  = outcome_valid & outcome_free;
  assign free_record = outcome_record;

  // retire dropped and aborted jobs from their store
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_a_valid <= 1'b0;
    end else begin
      retire_a_valid <= outcome_valid & outcome_free;
    end
    retire_a_store  <= record_store[outcome_record];
  end

  // queue emitted jobs
  assign emission_push = outcome_valid & ~outcome_free;
  assign emission_any  = emission_read != emission_write;
  assign emission_head = emission_fifo[emission_read[5:0]];

  // A push into an empty queue goes straight to the pending register, so the
  // extra stage adds no cycle to the first emission.
  assign pending_take = pending & ~job_valid;
  assign pending_open = ~pending | pending_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      emission_write <= 7'd0;
    end else if (emission_push && !(pending_open && !emission_any)) begin
      emission_write <= emission_write + 7'd1;
    end
    if (emission_push) begin
      emission_fifo[emission_write[5:0]] <= outcome_record;
    end
  end

  // read the words of the oldest emitted job
  assign captured_word = store_read_data[job_store];
  assign insert_load   = captured & (~insert_valid | insert_taken);
  assign insert_last   = half & (word_index == job_word_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      emission_read <= 7'd0;
      pending       <= 1'b0;
      job_valid     <= 1'b0;
      read_valid    <= 1'b0;
      read_shift    <= 2'd0;
      captured      <= 1'b0;
      half          <= 1'b0;
    end else begin
      if (pending_take) begin
        pending   <= 1'b0;
        job_valid <= 1'b1;
      end
      if (pending_open && (emission_any || emission_push)) begin
        pending <= 1'b1;
      end
      if (pending_open && emission_any) begin
        emission_read <= emission_read + 7'd1;
      end

      read_valid <= job_valid & store_finished[job_store] & ~captured & (read_shift == 2'd0) & ~read_valid;
      read_shift <= {read_shift[0], read_valid};
      if (read_shift[1]) begin
        captured <= 1'b1;
      end

      if (insert_load) begin
        half <= ~half;
        if (half) begin
          captured <= 1'b0;
          if (insert_last) begin
            job_valid <= 1'b0;
          end
        end
      end
    end
  end

  // take the head record, then its fields a cycle later
  always_ff @(posedge clk) begin
    if (pending_open && emission_any) begin
      pending_record <= emission_head;
    end else if (pending_open && emission_push) begin
      pending_record <= outcome_record;
    end
    if (pending_take) begin
      job_record    <= pending_record;
      job_store     <= record_store[pending_record];
      job_base      <= record_base[pending_record];
      job_word_last <= 6'((7'd1 << ({1'b0, record_log2w[pending_record]} + {1'b0, record_log2h[pending_record]})) - 7'd1);
      job_id        <= record_id[pending_record];
      word_index    <= 6'd0;
    end else if (insert_load && half) begin
      word_index <= word_index + 6'd1;
    end
    read_store <= job_store;
    read_word  <= job_base + word_index;
  end

  // insert level beats into idle bus slots
  always_ff @(posedge clk) begin
    if (reset) begin
      insert_valid <= 1'b0;
    end else if (insert_load) begin
      insert_valid <= 1'b1;
    end else if (insert_taken) begin
      insert_valid <= 1'b0;
    end
    if (insert_load) begin
      insert_tag    <= {insert_last, half, word_index, job_id, instance_number};
      insert_data   <= half ? captured_word[255:128] : captured_word[127:0];
      insert_record <= job_record;
      insert_store  <= job_store;
    end
  end

  // free a job after its last beat
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_b_valid <= 1'b0;
    end else begin
      retire_b_valid <= insert_taken & insert_tag[19];
    end
    retire_b_record <= insert_record;
    retire_b_store  <= insert_store;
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
