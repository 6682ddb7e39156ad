// rdoq testbench
`timescale 1ns/1ps

module rdoq_tb;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_RESULTS = 8192;
  localparam int MAX_LEVELS = 65536;

  // Edges after rst_n or reg_rst_n falls before the outputs must have idled, because the resets are
  // synchronized inside and the specification gives no assertion latency.
  localparam longint RESET_SLACK = 3;
  localparam longint STALL_LIMIT = 150000;
  localparam int REG_LIMIT = 3;
  localparam int COMPUTE_LIMIT = 12;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_ERRORS = 8'h11;
  localparam logic [7:0] ADDR_ABORT = 8'h12;
  localparam logic [7:0] ADDR_BAD = 8'h13;
  localparam logic [7:0] ADDR_DROP = 8'h14;
  localparam logic [7:0] ADDR_SEL = 8'h15;
  localparam logic [7:0] ADDR_OVERRUN = 8'h16;
  localparam logic [7:0] ADDR_WAIT = 8'h17;
  localparam logic [7:0] ADDR_JOBS = 8'h18;

  // ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [3:0] inst_id = 4'd0;
  logic job_s_valid = 1'b0;
  logic [23:0] job_s_tag = '0;
  logic [255:0] job_s_data = '0;
  wire job_n_valid;
  wire [23:0] job_n_tag;
  wire [255:0] job_n_data;
  logic lvl_n_valid = 1'b0;
  logic [19:0] lvl_n_tag = '0;
  logic [127:0] lvl_n_data = '0;
  wire lvl_s_valid;
  wire [19:0] lvl_s_tag;
  wire [127:0] lvl_s_data;
  wire md_valid;
  wire md_abort;
  wire [7:0] md_job;
  wire [31:0] md_cost;
  wire [23:0] md_rate;
  wire [31:0] md_dist;
  wire md_credit;
  logic md_emit = 1'b0;
  logic md_drop = 1'b0;
  logic [7:0] md_sel = '0;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire csr_ack;
  wire [31:0] csr_rdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  rdoq dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .inst_id(inst_id),
    .job_s_valid(job_s_valid),
    .job_s_tag(job_s_tag),
    .job_s_data(job_s_data),
    .job_n_valid(job_n_valid),
    .job_n_tag(job_n_tag),
    .job_n_data(job_n_data),
    .lvl_n_valid(lvl_n_valid),
    .lvl_n_tag(lvl_n_tag),
    .lvl_n_data(lvl_n_data),
    .lvl_s_valid(lvl_s_valid),
    .lvl_s_tag(lvl_s_tag),
    .lvl_s_data(lvl_s_data),
    .md_valid(md_valid),
    .md_abort(md_abort),
    .md_job(md_job),
    .md_cost(md_cost),
    .md_rate(md_rate),
    .md_dist(md_dist),
    .md_credit(md_credit),
    .md_emit(md_emit),
    .md_drop(md_drop),
    .md_sel(md_sel),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run selection
  string test_name;
  string case_dir;
  real period_ns = 0.84175;
  bit is_throughput = 0;
  bit foreign_levels = 0;
  bit foreign_jobs = 0;
  bit hold_idle_bits = 0;
  bit verbose = 0;

  // case data
  logic [303:0] beats [MAX_BEATS];
  logic [159:0] results [MAX_RESULTS];
  logic [147:0] levels [MAX_LEVELS];
  logic [31:0] meta [16];
  int beat_count = 0;
  int result_count = 0;
  int level_count = 0;

  // result bookkeeping
  bit res_sent [MAX_RESULTS];
  bit res_received [MAX_RESULTS];
  bit res_cancelled [MAX_RESULTS];
  int res_coefficients [MAX_RESULTS];
  int header_walk = 0;
  int credits = 0;
  int received_total = 0;
  int levels_seen = 0;
  int cancelled_total = 0;
  longint receive_cycle [$];
  int receive_coefficients [$];

  // decision and level queues
  int decision_queue [$];
  longint decision_due [$];
  int level_queue [$];
  bit repeat_pending = 0;
  logic [7:0] repeat_sel = '0;
  bit repeat_emit = 0;

  // expected counter offsets since the last rst_n
  int jobs_since_reset = 0;
  int sel_injected = 0;
  int bad_injected = 0;
  int drop_injected = 0;
  int abort_injected = 0;
  int overrun_injected = 0;

  // clock counter and reset sequencing
  longint cycle = 0;
  longint progress_cycle = 0;
  longint watchdog_limit = 0;
  typedef enum int {RS_HOLD, RS_LOW, RS_POST, RS_NONE} reset_state_t;
  reset_state_t reset_state = RS_HOLD;
  logic rst_level = 1'b0;
  int reset_count = 0;
  int post_edges = 0;
  longint reset_fall_cycle = 0;
  longint reset_rise_cycle = -1;
  bit release_request = 0;
  int release_delay = 0;
  int pulse_request = 0;
  realtime rst_rise_time = 0.0;
  int resets_played = 0;
  int early_beats_played = 0;

  // player
  typedef enum int {PL_OFF, PL_RUN, PL_DONE} player_state_t;
  player_state_t player_state = PL_OFF;
  int beat_index = 0;
  int gap_left = 0;
  bit beat_reset_started = 0;
  int own_beats_sent = 0;
  logic [279:0] directed_beats [$];
  bit checks_armed = 0;

  // error injection of the errors run
  int inject_gap = 0;
  int inject_kind = 0;
  int injected_kinds [4] = '{0, 0, 0, 0};
  logic [7:0] unused_id = '0;
  logic [7:0] spare_id = '0;
  bit flood_selection = 0;
  longint flood_count = 0;

  // dropped-record run
  bit answers_held = 0;
  bit free_release = 0;
  longint free_cycle = -1;
  int free_emits = 0;
  int free_kind = 0;
  logic [7:0] free_job = '0;
  logic [7:0] free_header_job = '0;
  int free_edges = 0;
  bit free_check = 0;
  int free_check_beat = 0;
  bit free_refused = 0;
  int refused_total = 0;
  int levels_at_hold = 0;
  int free_played [3][5] = '{default: '{default: 0}};

  // history of the chain inputs
  logic [280:0] job_in_d1 = '0;
  logic [280:0] job_in_d2 = '0;
  logic [148:0] lvl_in_d1 = '0;
  logic [148:0] lvl_in_d2 = '0;

  // register port state
  bit csr_open = 0;
  bit csr_armed = 0;
  int reg_low_edges = 0;
  realtime csr_ack_time = 0.0;
  int lanes = 0;

  // end a run with a reason
  task automatic fail(input string reason);
    $display("[%0t] %s: cycle %0d, results %0d/%0d, beats %0d/%0d, level beats %0d", $realtime, test_name, cycle,
             received_total, result_count, beat_index, beat_count, levels_seen);
    $display("BENCH FAIL %s: %s", test_name, reason);
    $error("%s", reason);
    $finish;
  endtask

  function automatic logic [255:0] random_bits256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #2.0 reg_clk = ~reg_clk;
  end

  // Drive rst_n on the falling edge so that its rising edges are counted without a race.
  always @(negedge clk) begin
    if (rst_level && !rst_n) rst_rise_time = $realtime;
    rst_n <= rst_level;
  end

  // field access
  function automatic int beat_gap(input int i);
    return int'(beats[i][303:288]);
  endfunction

  function automatic logic [7:0] beat_flags(input int i);
    return beats[i][287:280];
  endfunction

  function automatic logic [7:0] result_id(input int i);
    return results[i][159:152];
  endfunction

  // settled: every sent job has been received, answered and its levels seen
  function automatic bit settled();
    if (decision_queue.size() != 0) return 1'b0;
    if (level_queue.size() != 0) return 1'b0;
    for (int i = 0; i < header_walk; i++) begin
      if (!res_received[i] && !res_cancelled[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit traffic_done();
    if (player_state != PL_DONE) return 1'b0;
    if (directed_beats.size() != 0) return 1'b0;
    if (decision_queue.size() != 0) return 1'b0;
    if (level_queue.size() != 0) return 1'b0;
    if (repeat_pending) return 1'b0;
    for (int i = 0; i < result_count; i++) begin
      if (!res_received[i] && !res_cancelled[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // cancel what the chip would abort at rst_n
  task automatic start_reset(input int low_cycles);
    int dropped;
    dropped = 0;
    for (int i = 0; i < result_count; i++) begin
      if (res_sent[i] && !res_received[i] && !res_cancelled[i]) begin
        res_cancelled[i] = 1'b1;
        dropped++;
      end
    end
    dropped += decision_queue.size();
    cancelled_total += dropped;
    decision_queue.delete();
    decision_due.delete();
    level_queue.delete();
    repeat_pending = 1'b0;
    jobs_since_reset = 0;
    sel_injected = 0;
    bad_injected = 0;
    drop_injected = 0;
    abort_injected = 0;
    overrun_injected = 0;
    rst_level = 1'b0;
    reset_count = (low_cycles < 1) ? 1 : low_cycles;
    reset_state = RS_LOW;
    reset_fall_cycle = cycle;
    reset_rise_cycle = -1;
    resets_played++;
    $display("[%0t] %s: rst_n low for %0d cycles at cycle %0d, %0d open jobs cancelled", $realtime, test_name,
             reset_count, cycle, dropped);
  endtask

  // result matching
  task automatic take_result();
    int found;
    found = -1;
    for (int i = 0; i < result_count; i++) begin
      if (!res_received[i] && !res_cancelled[i] && result_id(i) == md_job) begin
        found = i;
        break;
      end
    end
    if (found < 0) fail($sformatf("unexpected result for job %0d (abort %0d cost %h rate %h dist %h)", md_job, md_abort,
                                  md_cost, md_rate, md_dist));
    if (!res_sent[found]) fail($sformatf("result for job %0d (entry %0d) before its header was sent", md_job, found));
    if (md_abort !== results[found][151])
      fail($sformatf("job %0d (entry %0d) abort: expected %0d, got %0d", md_job, found, results[found][151], md_abort));
    if (md_cost !== results[found][143:112])
      fail($sformatf("job %0d (entry %0d) cost: expected %h, got %h", md_job, found, results[found][143:112], md_cost));
    if (md_rate !== results[found][111:88])
      fail($sformatf("job %0d (entry %0d) rate: expected %h, got %h", md_job, found, results[found][111:88], md_rate));
    if (md_dist !== results[found][87:56])
      fail($sformatf("job %0d (entry %0d) dist: expected %h, got %h", md_job, found, results[found][87:56], md_dist));
    if (verbose)
      $display("[%0t] %s: result job %0d entry %0d abort %0d cost %h at cycle %0d", $realtime, test_name, md_job, found,
               md_abort, md_cost, cycle);
    res_received[found] = 1'b1;
    received_total++;
    jobs_since_reset++;
    receive_cycle.push_back(cycle);
    receive_coefficients.push_back(res_coefficients[found]);
    decision_queue.push_back(found);
    // Answer four cycles late in the errors run, which leaves a waiting result for the injected errors.
    decision_due.push_back(cycle + longint'(results[found][55:40]) + (test_name == "errors" ? 4 : 0));
    progress_cycle = cycle;
    if (received_total % 50 == 0 || received_total == result_count)
      $display("[%0t] %s: %0d results matched, %0d level beats checked, cycle %0d", $realtime, test_name,
               received_total, levels_seen, cycle);
  endtask

  // decisions
  task automatic drive_decisions();
    logic [7:0] sel;
    md_emit <= 1'b0;
    md_drop <= 1'b0;
    md_sel <= hold_idle_bits ? 8'd0 : 8'($urandom);

    if (flood_selection) begin
      md_emit <= 1'b1;
      md_sel <= unused_id;
      flood_count++;
      return;
    end

    if (repeat_pending) begin
      repeat_pending = 1'b0;
      md_emit <= repeat_emit;
      md_drop <= !repeat_emit;
      md_sel <= repeat_sel;
      sel_injected++;
      return;
    end

    // hold answers back, except the oldest ones asked for by a freeing header
    if (answers_held && !free_release) return;
    if (free_release && decision_queue.size() != 0) decision_due[0] = cycle;

    if (decision_queue.size() != 0 && decision_due[0] <= cycle) begin
      int entry;
      entry = decision_queue.pop_front();
      if (free_release) note_free_answer(entry);
      void'(decision_due.pop_front());
      sel = result_id(entry);
      md_sel <= sel;
      if (results[entry][150:149] == 2'd0) begin
        md_emit <= 1'b1;
        for (int i = 0; i < int'(results[entry][23:8]); i++) level_queue.push_back(int'(results[entry][39:24]) + i);
      end else begin
        md_drop <= 1'b1;
      end
      if (verbose)
        $display("[%0t] %s: %s job %0d at cycle %0d", $realtime, test_name,
                 results[entry][150:149] == 2'd0 ? "emit" : "drop", sel, cycle);
      progress_cycle = cycle;
      if (test_name == "errors" && inject_kind == 2) begin
        repeat_pending = 1'b1;
        repeat_sel = sel;
        repeat_emit = (results[entry][150:149] == 2'd0);
        injected_kinds[2]++;
        inject_kind = 3;
        inject_gap = 10;
      end
      return;
    end

    // Inject selection errors only in cycles without a due answer, so the decision order is kept.
    if (test_name == "errors" && reset_state == RS_NONE && sel_injected < 32) begin
      if (inject_gap > 0) begin
        inject_gap--;
      end else if (inject_kind == 3 && decision_queue.size() == 0) begin
        md_drop <= 1'b1;
        md_sel <= unused_id;
        sel_injected++;
        injected_kinds[3]++;
        inject_kind = 0;
        inject_gap = 10;
      end else if (inject_kind == 0 && decision_queue.size() != 0 && decision_due[0] > cycle) begin
        md_emit <= 1'b1;
        md_sel <= unused_id;
        sel_injected++;
        injected_kinds[0]++;
        inject_kind = 1;
      end else if (inject_kind == 1 && decision_queue.size() != 0 && decision_due[0] > cycle) begin
        md_emit <= 1'b1;
        md_drop <= 1'b1;
        md_sel <= result_id(decision_queue[0]);
        sel_injected++;
        injected_kinds[1]++;
        inject_kind = 2;
      end
    end
  endtask

  // job bus idle or foreign beat
  task automatic drive_job_idle();
    logic [3:0] target;
    logic [2:0] kind;
    if (foreign_jobs && $urandom_range(0, 1) == 1) begin
      kind = 3'($urandom_range(0, 7));
      do target = 4'($urandom_range(0, 15)); while (target == inst_id || (target == 4'hF && kind == 3'd2));
      job_s_valid <= 1'b1;
      job_s_tag <= {3'($urandom), 6'($urandom), kind, 8'($urandom), target};
      job_s_data <= random_bits256();
    end else begin
      job_s_valid <= 1'b0;
      if (!hold_idle_bits) begin
        job_s_tag <= 24'($urandom);
        job_s_data <= random_bits256();
      end
    end
  endtask

  // own beat
  task automatic drive_job_beat(input logic [279:0] beat);
    logic [23:0] tag;
    tag = beat[279:256];
    job_s_valid <= 1'b1;
    job_s_tag <= tag;
    job_s_data <= beat[255:0];
    own_beats_sent++;
    progress_cycle = cycle;
    if (tag[3:0] == inst_id && tag[14:12] == 3'd1 && header_walk < result_count && result_id(header_walk) == tag[11:4]) begin
      res_sent[header_walk] = 1'b1;
      res_coefficients[header_walk] = (4 << beat[1:0]) * (4 << beat[3:2]);
      header_walk++;
    end
  endtask

  // player of beats.hex
  task automatic play_beats();
    logic [7:0] flags;
    bit send;
    if (player_state != PL_RUN) begin
      if (directed_beats.size() != 0 && reset_state == RS_NONE) drive_job_beat(directed_beats.pop_front());
      else drive_job_idle();
      return;
    end
    flags = beat_flags(beat_index);
    send = 1'b0;
    if ((free_check || flags[4]) && !free_gate(flags[4])) begin
      drive_job_idle();
      return;
    end
    if (flags[1]) begin
      if (!beat_reset_started && reset_state == RS_NONE) begin
        start_reset(beat_gap(beat_index));
        beat_reset_started = 1'b1;
      end else if (beat_reset_started && reset_state == RS_POST && post_edges == (flags[2] ? 6 : 7)) begin
        send = 1'b1;
        if (flags[2]) early_beats_played++;
        if (flags[0]) credits--;
      end
    end else if (gap_left > 0) begin
      gap_left--;
    end else if (flags[0] && credits == 0) begin
      send = 1'b0;
    end else if (flags[3] && !settled()) begin
      send = 1'b0;
    end else begin
      send = 1'b1;
      if (flags[0]) credits--;
      if (verbose && flags[0]) $display("[%0t] %s: credit spent on beat %0d at cycle %0d", $realtime, test_name, beat_index, cycle);
    end

    if (!send) begin
      drive_job_idle();
      return;
    end
    drive_job_beat(beats[beat_index][279:0]);
    if (flags[7:4] != 4'd0) note_drops_beat(flags);
    beat_index++;
    beat_reset_started = 1'b0;
    if (beat_index == beat_count) begin
      player_state = PL_DONE;
      $display("[%0t] %s: all %0d beats sent at cycle %0d", $realtime, test_name, beat_count, cycle);
    end else begin
      gap_left = beat_gap(beat_index);
    end
  endtask

  // compute clock: sample, check, then drive the next cycle
  always @(posedge clk) begin
    logic [280:0] job_in;
    logic [148:0] lvl_in;
    bit in_slack;
    bit quiet;

    cycle++;
    job_in = {job_s_valid, job_s_tag, job_s_data};
    lvl_in = {lvl_n_valid, lvl_n_tag, lvl_n_data};
    in_slack = (cycle > reset_fall_cycle) && (cycle <= reset_fall_cycle + RESET_SLACK);
    quiet = (cycle > reset_fall_cycle + RESET_SLACK) && (reset_rise_cycle < 0 || cycle <= reset_rise_cycle + 8);
    if (cycle > RESET_SLACK + 1) checks_armed = 1'b1;

    // job relay, every bit, every cycle
    if (cycle > 2 && {job_n_valid, job_n_tag, job_n_data} !== job_in_d2)
      fail($sformatf("job relay: expected valid %b tag %h data %h, got valid %b tag %h data %h", job_in_d2[280],
                     job_in_d2[279:256], job_in_d2[255:0], job_n_valid, job_n_tag, job_n_data));

    // known outputs
    if (checks_armed && $isunknown({job_n_valid, job_n_tag, job_n_data, lvl_s_valid, lvl_s_tag, lvl_s_data, md_valid,
                                    md_abort, md_job, md_cost, md_rate, md_dist, md_credit, scan_out}))
      fail("unknown value on a clk output after reset");

    // level relay and own beats
    if (checks_armed) begin
      if (lvl_in_d2[148]) begin
        if ({lvl_s_valid, lvl_s_tag, lvl_s_data} !== lvl_in_d2)
          fail($sformatf("level relay changed a foreign beat: expected tag %h data %h, got valid %b tag %h data %h",
                         lvl_in_d2[147:128], lvl_in_d2[127:0], lvl_s_valid, lvl_s_tag, lvl_s_data));
      end else if (!lvl_s_valid) begin
        if ({lvl_s_valid, lvl_s_tag, lvl_s_data} !== lvl_in_d2)
          fail($sformatf("level relay changed an idle beat: expected tag %h data %h, got tag %h data %h",
                         lvl_in_d2[147:128], lvl_in_d2[127:0], lvl_s_tag, lvl_s_data));
      end else if (quiet) begin
        fail($sformatf("own level beat (tag %h) during rst_n or before the eighth edge", lvl_s_tag));
      end else if (!in_slack) begin
        int entry;
        if (level_queue.size() == 0)
          fail($sformatf("unexpected own level beat tag %h data %h", lvl_s_tag, lvl_s_data));
        entry = level_queue.pop_front();
        if (lvl_s_tag !== levels[entry][147:128] || lvl_s_data !== levels[entry][127:0])
          fail($sformatf("level beat %0d (job %0d): expected tag %h data %h, got tag %h data %h", entry,
                         levels[entry][139:132], levels[entry][147:128], levels[entry][127:0], lvl_s_tag,
                         lvl_s_data));
        levels_seen++;
        progress_cycle = cycle;
      end
    end

    // mode-decision outputs
    if (checks_armed && !in_slack) begin
      if (!md_valid && {md_abort, md_job, md_cost, md_rate, md_dist} != '0)
        fail($sformatf("md outputs not 0 while md_valid is 0: abort %b job %h cost %h rate %h dist %h", md_abort, md_job,
                       md_cost, md_rate, md_dist));
      if (quiet && (md_valid || md_credit))
        fail($sformatf("md_valid %b md_credit %b during rst_n or before the eighth edge", md_valid, md_credit));
      if (md_valid) take_result();
      if (md_credit) begin
        if (verbose) $display("[%0t] %s: credit at cycle %0d, %0d held before", $realtime, test_name, cycle, credits);
        credits++;
        if (credits > 6) fail("more than six credits returned");
      end
    end

    // reset sequencing
    case (reset_state)
      RS_HOLD: begin
        if (release_delay > 0) begin
          release_delay--;
          if (release_delay == 0) release_request = 1'b1;
        end
        if (release_request) begin
          release_request = 1'b0;
          rst_level = 1'b1;
          reset_rise_cycle = cycle;
          post_edges = 0;
          credits = 6;
          reset_state = RS_POST;
        end
      end
      RS_LOW: begin
        reset_count--;
        if (reset_count <= 0) begin
          rst_level = 1'b1;
          reset_rise_cycle = cycle;
          post_edges = 0;
          credits = 6;
          reset_state = RS_POST;
        end
      end
      RS_POST: begin
        post_edges++;
        if (post_edges >= 8) reset_state = RS_NONE;
      end
      default: begin
        if (pulse_request > 0 && player_state != PL_RUN) begin
          start_reset(pulse_request);
          pulse_request = 0;
        end
      end
    endcase

    // next cycle's inputs
    drive_decisions();
    if (reset_state == RS_LOW || reset_state == RS_HOLD) begin
      drive_job_idle();
    end else begin
      play_beats();
    end
    if (foreign_levels && $urandom_range(0, 1) == 1) begin
      lvl_n_valid <= 1'b1;
      lvl_n_tag <= 20'($urandom);
      lvl_n_data <= {$urandom, $urandom, $urandom, $urandom};
    end else begin
      lvl_n_valid <= 1'b0;
      if (!hold_idle_bits) begin
        lvl_n_tag <= 20'($urandom);
        lvl_n_data <= {$urandom, $urandom, $urandom, $urandom};
      end
    end

    job_in_d2 = job_in_d1;
    job_in_d1 = job_in;
    lvl_in_d2 = lvl_in_d1;
    lvl_in_d1 = lvl_in;

    // watchdog
    if (decision_queue.size() != 0 && decision_due[0] > cycle) progress_cycle = cycle;
    if (player_state != PL_OFF && cycle - progress_cycle > STALL_LIMIT)
      fail($sformatf("no progress for %0d cycles (credits %0d, decisions waiting %0d, level beats waiting %0d)",
                     STALL_LIMIT, credits, decision_queue.size(), level_queue.size()));
    if (cycle > watchdog_limit) fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_limit));
  end

  // register clock: handshake rules and known outputs
  always @(posedge reg_clk) begin
    if (verbose) $display("[%0t] reg_clk: req %b write %b addr %h ack %b rdata %h rst %b", $realtime, csr_req, csr_write,
                          csr_addr, csr_ack, csr_rdata, reg_rst_n);
    if (!reg_rst_n) reg_low_edges++;
    else reg_low_edges = 0;
    if (reg_rst_n) csr_armed = 1'b1;
    if (csr_armed) begin
      if ($isunknown({csr_ack, csr_rdata})) fail("unknown value on csr_ack or csr_rdata after reset");
      if (csr_ack && !csr_open && reg_low_edges == 0) fail("csr_ack high without a request");
      if (csr_ack && reg_low_edges > RESET_SLACK) fail("csr_ack high during reg_rst_n");
    end
  end

  // one four-phase access
  // Register-port inputs change and outputs are sampled on the falling edge of reg_clk, clear of the edge at which
  // the port registers sample, because a task resumed at that edge may run before or after the design's registers.
  // With now set, the request is raised in the current half cycle.
  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int limit, input bit now = 1'b0);
    int edges;
    if (!now) @(negedge reg_clk);
    if (csr_ack !== 1'b0) fail($sformatf("csr_ack high before a request to 0x%02h", address));
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = wdata;
    csr_open = 1'b1;
    edges = 0;
    forever begin
      @(negedge reg_clk);
      edges++;
      if (csr_ack === 1'b1) break;
      if (edges >= limit)
        fail($sformatf("register %0s of 0x%02h: no csr_ack within %0d reg_clk cycles", write ? "write" : "read",
                       address, limit));
    end
    csr_ack_time = $realtime;
    rdata = csr_rdata;
    progress_cycle = cycle;

    // Change the fields as soon as the request falls, to show that they are not sampled again.
    csr_req = 1'b0;
    csr_write = 1'($urandom);
    csr_addr = 8'($urandom);
    csr_wdata = $urandom;
    edges = 0;
    forever begin
      @(negedge reg_clk);
      edges++;
      if (csr_ack === 1'b0) break;
      if (edges >= limit) fail($sformatf("csr_ack of 0x%02h did not fall within %0d reg_clk cycles", address, limit));
    end
    csr_open = 1'b0;
  endtask

  function automatic int limit_of(input logic [7:0] address);
    return (address < 8'h10) ? REG_LIMIT : COMPUTE_LIMIT;
  endfunction

  task automatic csr_read(input logic [7:0] address, output logic [31:0] value);
    csr_access(1'b0, address, $urandom, value, limit_of(address));
  endtask

  task automatic csr_write_reg(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    csr_access(1'b1, address, value, ignored, limit_of(address));
  endtask

  task automatic csr_expect(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    csr_read(address, value);
    if (value !== expected)
      fail($sformatf("register %s (0x%02h): expected %h, got %h", name, address, expected, value));
  endtask

  // STATUS fields
  function automatic string status_text(input logic [31:0] value);
    return $sformatf("empty %b running %b busy %b held %0d", value[5:0], value[11:6], value[15:12], value[22:16]);
  endfunction

  task automatic expect_idle_status(input string when);
    logic [31:0] value;
    csr_read(ADDR_STATUS, value);
    if (value[5:0] !== 6'h3F || value[11:6] !== 6'h00 || value[15:12] !== 4'h0 || value[22:16] !== 7'd0)
      fail($sformatf("STATUS %s: expected all six stores empty and nothing held, got %s", when, status_text(value)));
    $display("[%0t] %s: STATUS %s: %s", $realtime, test_name, when, status_text(value));
  endtask

  // wait for the compute domain
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_reset_done();
    while (reset_state != RS_NONE || pulse_request != 0) @(posedge clk);
  endtask

  task automatic pulse_rst_n(input int low_cycles);
    pulse_request = low_cycles;
    @(posedge clk);
    wait_reset_done();
  endtask

  task automatic wait_traffic_done();
    while (!traffic_done()) @(posedge clk);
    wait_cycles(200);
  endtask

  // final counters against meta.hex
  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] expected [5];
    logic [4:0] error_bits;
    logic [7:0] addresses [5];
    string names [5];
    int extra [5];
    bit known;

    addresses = '{ADDR_ABORT, ADDR_BAD, ADDR_DROP, ADDR_SEL, ADDR_OVERRUN};
    names = '{"ABORT_COUNT", "BAD_COUNT", "DROP_COUNT", "SEL_COUNT", "OVERRUN_COUNT"};
    extra = '{abort_injected, bad_injected, drop_injected, sel_injected, overrun_injected};
    error_bits = '0;
    known = 1'b1;
    for (int i = 0; i < 5; i++) begin
      csr_read(addresses[i], value);
      $display("[%0t] %s: %s = %0d", $realtime, test_name, names[i], value);
      if (meta[4 + i] == 32'hFFFFFFFF) begin
        known = 1'b0;
        continue;
      end
      expected[i] = meta[4 + i] + 32'(extra[i]);
      if (expected[i] > 32'hFFFF) expected[i] = 32'hFFFF;
      if (value !== expected[i]) fail($sformatf("%s: expected %0d, got %0d", names[i], expected[i], value));
      error_bits[i] = (expected[i] != 0);
    end
    csr_expect(ADDR_JOBS, 32'(jobs_since_reset), "JOB_COUNT");
    csr_read(ADDR_WAIT, value);
    $display("[%0t] %s: JOB_COUNT = %0d, WAIT_COUNT = %0d", $realtime, test_name, jobs_since_reset, value);
    if (known) csr_expect(ADDR_ERRORS, {27'd0, error_bits}, "ERRORS");
  endtask

  // load one case
  task automatic load_case();
    for (int i = 0; i < 16; i++) meta[i] = 32'hDEADBEEF;
    $readmemh({case_dir, "/meta.hex"}, meta);
    if (meta[0] == 32'hDEADBEEF || meta[15] == 32'hDEADBEEF) fail({"cannot read ", case_dir, "/meta.hex"});
    beat_count = int'(meta[0]);
    result_count = int'(meta[1]);
    level_count = int'(meta[2]);
    if (beat_count < 1 || beat_count > MAX_BEATS) fail($sformatf("beat count %0d out of range", beat_count));
    if (result_count > MAX_RESULTS - 16) fail($sformatf("result count %0d out of range", result_count));
    if (level_count > MAX_LEVELS) fail($sformatf("level count %0d out of range", level_count));
    beats[beat_count - 1] = '1;
    $readmemh({case_dir, "/beats.hex"}, beats, 0, beat_count - 1);
    if (beats[beat_count - 1] == '1) fail("beats.hex is shorter than meta.hex says");
    if (result_count > 0) begin
      results[result_count - 1] = '1;
      $readmemh({case_dir, "/results.hex"}, results, 0, result_count - 1);
      if (results[result_count - 1] == '1) fail("results.hex is shorter than meta.hex says");
    end
    if (level_count > 0) begin
      levels[level_count - 1] = '1;
      $readmemh({case_dir, "/levels.hex"}, levels, 0, level_count - 1);
      if (levels[level_count - 1] == '1) fail("levels.hex is shorter than meta.hex says");
    end
    // emitted results must cover levels.hex exactly, in order
    begin
      int next_level;
      next_level = 0;
      for (int i = 0; i < result_count; i++) begin
        if (results[i][150:149] != 2'd0 || results[i][23:8] == 16'd0) continue;
        if (int'(results[i][39:24]) != next_level)
          fail($sformatf("results.hex entry %0d starts at level beat %0d, expected %0d", i, results[i][39:24], next_level));
        next_level += int'(results[i][23:8]);
      end
      if (next_level != level_count)
        fail($sformatf("emitted results cover %0d level beats, levels.hex has %0d", next_level, level_count));
    end
    inst_id = meta[3][3:0];
    is_throughput = meta[9][0];
    foreign_levels = meta[9][1];
    foreign_jobs = meta[9][2];
    hold_idle_bits = is_throughput;

    // pick two job ids that the case never uses
    unused_id = 8'h00;
    spare_id = 8'h00;
    for (int id = 255; id >= 0; id--) begin
      bit used;
      used = 1'b0;
      for (int i = 0; i < result_count; i++) if (result_id(i) == 8'(id)) used = 1'b1;
      for (int i = 0; i < beat_count; i++) if (beats[i][267:260] == 8'(id)) used = 1'b1;
      if (used) continue;
      if (unused_id == 8'h00) begin
        unused_id = 8'(id);
      end else begin
        spare_id = 8'(id);
        break;
      end
    end
    if ((unused_id == 8'h00 || spare_id == 8'h00) && (test_name == "errors" || test_name == "regs" || test_name == "reset"))
      fail("the case uses every job id");
    $display("[%0t] %s: %0d beats, %0d results, %0d level beats, inst_id %0d, flags %b", $realtime, test_name,
             beat_count, result_count, level_count, inst_id, meta[9][3:0]);
  endtask

  // decision steps of one subblock: each anti-diagonal in parts of LANES, then the zeroing step
  function automatic int subblock_steps(input int lane_count);
    int lengths [7];
    int steps;
    lengths = '{1, 2, 3, 4, 3, 2, 1};
    steps = 1;
    foreach (lengths[d]) steps += (lengths[d] + lane_count - 1) / lane_count;
    return steps;
  endfunction

  // steady-state figures
  // A slot owns the cycles t mod 4 and sends its result at a fixed point of its last step, so the results are
  // grouped by cycle mod 4. Between two results of one slot lie whole jobs only, which keeps partial jobs at the
  // window ends out of the rate.
  task automatic report_throughput();
    longint first [4];
    longint last [4];
    longint coefficients [4];
    int count [4];
    real results_per_cycle;
    real coefficients_per_cycle;
    int block_cycles;
    int rate_milli;

    foreach (count[phase]) begin
      count[phase] = 0;
      coefficients[phase] = 0;
    end
    foreach (receive_cycle[i]) begin
      int phase;
      phase = int'(receive_cycle[i] % 4);
      if (count[phase] == 0) begin
        first[phase] = receive_cycle[i];
      end else begin
        coefficients[phase] += receive_coefficients[i];
      end
      last[phase] = receive_cycle[i];
      count[phase]++;
    end
    results_per_cycle = 0.0;
    coefficients_per_cycle = 0.0;
    foreach (count[phase]) begin
      $display("[%0t] %s: cycle phase %0d: %0d results from cycle %0d to %0d, %0d coefficients after the first",
               $realtime, test_name, phase, count[phase], first[phase], last[phase], coefficients[phase]);
      if (count[phase] < 2) continue;
      results_per_cycle += real'(count[phase] - 1) / real'(last[phase] - first[phase]);
      coefficients_per_cycle += real'(coefficients[phase]) / real'(last[phase] - first[phase]);
    end
    if (results_per_cycle == 0.0) fail("too few results for a steady-state figure");
    if (test_name == "small") begin
      rate_milli = int'(1000.0 * coefficients_per_cycle / real'(lanes));
      $display("FIGURE small_coeff_rate_milli %0d", rate_milli);
      if (rate_milli < 500) fail($sformatf("small-block rate %0d/1000 coefficients a lane a cycle, below 500", rate_milli));
    end else begin
      block_cycles = int'(1.0 / results_per_cycle);
      $display("FIGURE block_cycles %0d", block_cycles);
      if (block_cycles * lanes > 2048)
        fail($sformatf("block_cycles %0d x lanes %0d = %0d, above 2048", block_cycles, lanes, block_cycles * lanes));
    end

    // Each store of the workload is loaded long before a slot needs it, so no slot may lose a step.
    if (test_name == "workload") begin
      foreach (count[phase]) begin
        longint ideal;
        if (count[phase] < 2) fail($sformatf("cycle phase %0d has %0d results, too few to time", phase, count[phase]));
        ideal = coefficients[phase] / 16 * longint'(subblock_steps(lanes)) * 4;
        if (last[phase] - first[phase] != ideal)
          fail($sformatf("cycle phase %0d took %0d cycles for %0d subblocks, %0d without a lost step", phase,
                         last[phase] - first[phase], coefficients[phase] / 16, ideal));
      end
      $display("[%0t] %s: every slot took %0d cycles a subblock, none lost a step", $realtime, test_name,
               4 * subblock_steps(lanes));
    end
  endtask

  // job-to-job timing within a store
  int job_store [MAX_RESULTS];
  int job_position [MAX_RESULTS];
  int job_previous [MAX_RESULTS];
  int job_subblocks [MAX_RESULTS];
  bit job_timed [MAX_RESULTS];
  longint job_result_cycle [MAX_RESULTS];
  int mapped_count = 0;
  int store_count = 0;
  int store_pairs = 0;
  longint store_clock = 0;

  // Map each job of the case to its store and its place in it. A header opens a store when none is loading,
  // and a close beat or a reset ends it. A refused header has no result and leaves the store as it was.
  task automatic map_stores();
    int previous;
    int position;
    bit loading;
    previous = -1;
    position = 0;
    loading = 1'b0;
    mapped_count = 0;
    store_count = 0;
    for (int i = 0; i < beat_count; i++) begin
      logic [23:0] tag;
      tag = beats[i][279:256];
      if (beats[i][281]) loading = 1'b0;
      if (tag[3:0] != inst_id) continue;
      if (tag[14:12] == 3'd4) loading = 1'b0;
      if (tag[14:12] != 3'd1 || mapped_count >= result_count || result_id(mapped_count) != tag[11:4]) continue;
      if (!loading) begin
        store_count++;
        previous = -1;
        position = 0;
        loading = 1'b1;
      end
      position++;
      job_store[mapped_count] = store_count;
      job_position[mapped_count] = position;
      job_previous[mapped_count] = previous;
      job_subblocks[mapped_count] = (1 << beats[i][1:0]) * (1 << beats[i][3:2]);
      job_timed[mapped_count] = 1'b0;
      previous = mapped_count;
      mapped_count++;
    end
  endtask

  // A slot fetches the first word and the table of the next job of its store while the current job runs, so
  // each result must follow the previous result of its store by exactly four cycles a step. Aborted jobs take
  // no steps and are not timed. The clock is counted here, not read from the main block, to avoid a race.
  always @(posedge clk) begin
    store_clock++;
    if (md_valid && player_state != PL_OFF && reset_state == RS_NONE) begin
      int found;
      found = -1;
      for (int i = 0; i < mapped_count; i++) begin
        if (!job_timed[i] && !res_cancelled[i] && result_id(i) == md_job) begin
          found = i;
          break;
        end
      end
      if (found >= 0) begin
        int previous;
        job_timed[found] = 1'b1;
        job_result_cycle[found] = store_clock;
        previous = job_previous[found];
        if (previous >= 0 && job_timed[previous] && !md_abort && !results[previous][151]) begin
          longint seen;
          longint expected;
          seen = store_clock - job_result_cycle[previous];
          expected = 4 * longint'(subblock_steps(lanes)) * job_subblocks[found];
          if (seen != expected)
            fail($sformatf("store %0d, job %0d of the store (id %0d, entry %0d): %0d cycles after job %0d, expected %0d",
                           job_store[found], job_position[found], md_job, found, seen, result_id(previous), expected));
          store_pairs++;
        end
      end
    end
  end

  task automatic report_store_timing();
    $display("[%0t] %s: %0d jobs in %0d stores came %0d cycles a subblock after the previous job of their store",
             $realtime, test_name, store_pairs, store_count, 4 * subblock_steps(lanes));
  endtask

  // run steps
  task automatic start_player();
    beat_index = 0;
    gap_left = beat_gap(0);
    beat_reset_started = 1'b0;
    progress_cycle = cycle;
    player_state = PL_RUN;
    $display("[%0t] %s: traffic starts at cycle %0d", $realtime, test_name, cycle);
  endtask

  task automatic release_compute_reset();
    release_request = 1'b1;
    @(posedge clk);
    wait_reset_done();
  endtask

  task automatic release_register_reset();
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic read_id();
    logic [31:0] value;
    csr_read(ADDR_ID, value);
    lanes = int'(value[15:8]);
    if (value[31:16] !== 16'h5244 || value[7:0] !== 8'h01 || lanes < 2 || lanes > 4)
      fail($sformatf("ID: expected 0x5244LL01 with LANES 2 to 4, got %h", value));
    $display("FIGURE lanes %0d", lanes);

    // check the cases were made for this LANES
    if (meta[11] != 32'(lanes))
      fail($sformatf("cases were made for LANES %0d, the design has %0d", meta[11], lanes));
  endtask

  // own beats for directed steps
  function automatic logic [279:0] own_beat(input logic [2:0] kind, input logic [7:0] id, input logic [5:0] index,
                                            input logic [255:0] data);
    return {3'd0, index, kind, id, inst_id, data};
  endfunction

  task automatic send_directed(input logic [279:0] beat);
    directed_beats.push_back(beat);
    while (directed_beats.size() != 0) @(posedge clk);
  endtask

  // append an expected result of a directed job
  task automatic expect_directed_abort(input logic [7:0] id);
    results[result_count] = {id, 1'b1, 2'd1, 5'd0, 32'd0, 24'd0, 32'd0, 16'd0, 16'd0, 16'd0, 8'd0};
    result_count++;
  endtask

  // rst_n alone with foreign traffic on both buses
  task automatic chain_reset_step();
    foreign_jobs = 1'b1;
    foreign_levels = 1'b1;
    hold_idle_bits = 1'b0;
    wait_cycles(50);
    $display("[%0t] %s: rst_n pulse with foreign traffic on both buses", $realtime, test_name);
    pulse_rst_n(120);
    wait_cycles(100);
    expect_idle_status("after rst_n");
    csr_expect(ADDR_JOBS, 32'd0, "JOB_COUNT after rst_n");
    csr_expect(ADDR_ERRORS, 32'd0, "ERRORS after rst_n");
    $display("[%0t] %s: relays ran through rst_n, compute registers cleared", $realtime, test_name);
  endtask

  // rst_n with an open job and a pending register request
  task automatic reset_step();
    logic [31:0] value;
    realtime release_time;
    credits--;
    send_directed(own_beat(3'd1, unused_id, 6'd0, 256'h0));
    wait_cycles(20);
    csr_read(ADDR_STATUS, value);
    $display("[%0t] %s: STATUS with one header loaded: %s", $realtime, test_name, status_text(value));
    if ($countones(value[5:0]) != 5 || value[22:16] !== 7'd1)
      fail($sformatf("STATUS after one header: expected five empty stores and one job held, got %s", status_text(value)));

    // Hold rst_n low long enough that a STATUS read must wait for the release.
    pulse_request = 400;
    @(posedge clk);
    while (reset_state != RS_LOW) @(posedge clk);
    wait_cycles(20);
    csr_read_waiting(ADDR_STATUS, value);
    if (value[5:0] !== 6'h3F || value[11:6] !== 6'h00 || value[15:12] !== 4'h0 || value[22:16] !== 7'd0)
      fail($sformatf("STATUS after rst_n: expected all six stores empty and nothing held, got %s", status_text(value)));
    wait_reset_done();
    $display("[%0t] %s: rst_n emptied the stores: %s", $realtime, test_name, status_text(value));
    csr_expect(ADDR_JOBS, 32'd0, "JOB_COUNT after rst_n");
  endtask

  // a compute read issued during rst_n, answered only after it ends
  task automatic csr_read_waiting(input logic [7:0] address, output logic [31:0] value);
    realtime issued;
    issued = $realtime;
    csr_access(1'b0, address, 32'd0, value, 400);
    if (rst_rise_time < issued || csr_ack_time < rst_rise_time)
      fail($sformatf("read of 0x%02h during rst_n acknowledged at %0.1f ns, before rst_n rose", address, csr_ack_time));
    if (csr_ack_time - rst_rise_time > (COMPUTE_LIMIT + 3) * 4.0)
      fail($sformatf("read of 0x%02h answered %0.1f ns after rst_n rose", address, csr_ack_time - rst_rise_time));
    $display("[%0t] %s: read of 0x%02h during rst_n answered %0.1f ns after the release", $realtime, test_name, address,
             csr_ack_time - rst_rise_time);
  endtask

  // one compute read with rst_n falling while it is in flight
  // Raise the request at a falling reg_clk edge and hand the pulse to the sequencer at a falling clk edge, so that
  // rst_n falls offset + 2 falling clk edges after the request, from just before the reg_clk edge that takes it.
  task automatic read_across_reset(input logic [7:0] address, input int offset, input int low_cycles,
                                   output int outcome);
    logic [31:0] held;
    logic [31:0] value;
    realtime request_time;
    realtime fall_time;
    realtime ack_time;
    real fall_cycles;
    int count;
    string allowed;
    string when;

    // load BAD_COUNT with a value that the reset clears
    held = 32'h0000003F;
    if (address == ADDR_BAD) begin
      count = 1 + offset % 3;
      repeat (count) begin
        send_directed(own_beat(3'd0, unused_id, 6'd0, random_bits256()));
        bad_injected++;
      end
      wait_cycles(20);
      held = 32'(count);
      csr_expect(ADDR_BAD, held, "BAD_COUNT before rst_n");
    end

    fork
      csr_access(1'b0, address, 32'd0, value, COMPUTE_LIMIT + 12);
      begin
        @(negedge reg_clk);
        @(posedge reg_clk);
        request_time = $realtime;
      end
      begin
        @(negedge reg_clk);
        repeat (offset + 1) @(negedge clk);
        pulse_request = low_cycles;
        @(negedge rst_n);
        fall_time = $realtime;
      end
      begin
        @(posedge csr_ack);
        ack_time = $realtime;
      end
    join
    wait_reset_done();
    fall_cycles = (fall_time - request_time) / period_ns;

    // classify the answer against the reset
    if (ack_time < fall_time) begin
      outcome = 0;
      when = "before rst_n fell";
    end else if (ack_time < rst_rise_time) begin
      outcome = 1;
      when = "while rst_n was low";
    end else begin
      outcome = 2;
      when = $sformatf("%0.1f ns after rst_n rose", ack_time - rst_rise_time);
      if (ack_time - rst_rise_time > (COMPUTE_LIMIT + 3) * 4.0)
        fail($sformatf("read of 0x%02h answered %0.1f ns after rst_n rose", address, ack_time - rst_rise_time));
    end

    // The compute domain answers no request in reset and leaves it only after rst_n rises, so a read answered
    // earlier carries the value from before the reset. A later one may carry either value.
    allowed = $sformatf("%h", held);
    if (outcome == 2 && address == ADDR_BAD) allowed = {allowed, " or 00000000"};
    if (value !== held && !(outcome == 2 && address == ADDR_BAD && value === 32'd0))
      fail($sformatf("read of 0x%02h with rst_n falling %0.1f clk cycles after the request edge, low %0d cycles, answered %s: expected %s, got %h",
                     address, fall_cycles, low_cycles, when, allowed, value));
    $display("[%0t] %s: read of 0x%02h, rst_n falling %0.1f clk cycles after the request edge, low %0d cycles: %h, answered %s",
             $realtime, test_name, address, fall_cycles, low_cycles, value, when);
  endtask

  // compute reads in flight when rst_n falls
  task automatic reset_read_step();
    logic [7:0] addresses [2];
    int answered [3];
    int outcome;
    int iteration;

    addresses = '{ADDR_STATUS, ADDR_BAD};
    answered = '{0, 0, 0};
    iteration = 0;

    // Sweep the fall over 28 clk cycles from the request edge, well past the answer (about 15 cycles) and the end
    // of the handshake (about 24).
    // Step the low time through 4 to 40 cycles, 13 apart modulo 37, so every length is played.
    for (int offset = 0; offset < 28; offset++) begin
      foreach (addresses[i]) begin
        read_across_reset(addresses[i], offset, 4 + (iteration * 13) % 37, outcome);
        answered[outcome]++;
        iteration++;
      end
    end
    $display("[%0t] %s: %0d reads across rst_n: %0d answered before it fell, %0d while it was low, %0d after it rose",
             $realtime, test_name, iteration, answered[0], answered[1], answered[2]);
    if (answered[1] == 0 || answered[2] == 0)
      fail($sformatf("%0d reads answered while rst_n was low and %0d after it rose; both must be present", answered[1],
                     answered[2]));

    // check the reset cleared the counters
    expect_idle_status("after the reads across rst_n");
    csr_expect(ADDR_BAD, 32'd0, "BAD_COUNT after rst_n");
    csr_expect(ADDR_ERRORS, 32'd0, "ERRORS after rst_n");
    csr_expect(ADDR_JOBS, 32'd0, "JOB_COUNT after rst_n");
  endtask

  // reg_rst_n alone in mid-traffic
  task automatic regreset_step();
    logic [31:0] value;
    while (received_total < result_count / 3) @(posedge clk);
    csr_write_reg(ADDR_SCRATCH, 32'hC0DE_1234);
    csr_expect(ADDR_SCRATCH, 32'hC0DE_1234, "SCRATCH");

    // reset during an outstanding compute request
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = ADDR_STATUS;
    csr_open = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    $display("[%0t] %s: reg_rst_n low during a STATUS read (csr_ack %b), results %0d", $realtime, test_name, csr_ack,
             received_total);
    @(negedge reg_clk);
    csr_req = 1'b0;
    repeat (RESET_SLACK) @(negedge reg_clk);
    csr_open = 1'b0;

    // a request during the reset is ignored
    csr_req = 1'b1;
    csr_addr = ADDR_ID;
    repeat (4) @(negedge reg_clk);
    csr_req = 1'b0;
    repeat (3) @(negedge reg_clk);

    // request present from the first edge after the reset
    reg_rst_n = 1'b1;
    csr_access(1'b0, ADDR_ID, 32'd0, value, REG_LIMIT + 2, 1'b1);
    if (value !== 32'h52440001 + 32'(256 * lanes)) fail($sformatf("ID after reg_rst_n: got %h", value));
    $display("[%0t] %s: request in the first cycle after reg_rst_n answered", $realtime, test_name);
    csr_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after reg_rst_n");
    repeat (30) @(negedge reg_clk);
    csr_expect(ADDR_ID, 32'h52440001 + 32'(256 * lanes), "ID");

    // reset while csr_ack is high
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = ADDR_JOBS;
    csr_open = 1'b1;
    do @(negedge reg_clk); while (!csr_ack);
    reg_rst_n = 1'b0;
    $display("[%0t] %s: reg_rst_n low while csr_ack is high", $realtime, test_name);
    repeat (RESET_SLACK) @(negedge reg_clk);
    csr_req = 1'b0;
    csr_open = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    csr_access(1'b0, ADDR_STATUS, 32'd0, value, COMPUTE_LIMIT + 2, 1'b1);
    if ((value[5:0] & value[11:6]) != 0) fail($sformatf("STATUS after reg_rst_n: %s", status_text(value)));
    $display("[%0t] %s: compute request in the first cycle after reg_rst_n answered: %s", $realtime, test_name,
             status_text(value));
  endtask

  // register map checks before traffic
  task automatic regs_first_step();
    logic [31:0] value;
    logic [31:0] patterns [4];

    // compute request while rst_n is still low
    release_delay = 140;
    csr_read_waiting(ADDR_STATUS, value);
    wait_reset_done();
    if (value[5:0] !== 6'h3F || value[11:6] !== 6'h00 || value[15:12] !== 4'h0 || value[22:16] !== 7'd0)
      fail($sformatf("STATUS after the first rst_n: %s", status_text(value)));

    // scratch
    patterns = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A};
    for (int i = 0; i < 4; i++) begin
      csr_write_reg(ADDR_SCRATCH, patterns[i]);
      csr_expect(ADDR_SCRATCH, patterns[i], "SCRATCH");
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      csr_write_reg(ADDR_SCRATCH, 32'd1 << bit_index);
      csr_expect(ADDR_SCRATCH, 32'd1 << bit_index, "SCRATCH");
    end

    // read-only registers ignore writes
    csr_write_reg(ADDR_ID, 32'h0);
    csr_expect(ADDR_ID, 32'h52440001 + 32'(256 * lanes), "ID after a write");
    csr_write_reg(ADDR_STATUS, 32'hFFFFFFFF);
    expect_idle_status("after a write");

    // counters after reset
    for (logic [7:0] address = ADDR_ERRORS; address <= ADDR_JOBS; address++)
      csr_expect(address, 32'd0, $sformatf("0x%02h after rst_n", address));

    // Raise each compute read in the half cycle in which csr_ack falls, while the compute side may still hold
    // the last acknowledge. A port that forwarded it at once would return the previous read's data.
    csr_read(ADDR_STATUS, value);
    for (int i = 0; i < 4; i++) begin
      logic [31:0] errors_value;
      csr_access(1'b0, ADDR_ERRORS, 32'd0, errors_value, COMPUTE_LIMIT, 1'b1);
      if (errors_value !== 32'd0)
        fail($sformatf("ERRORS read right after a STATUS read: expected 0, got %h", errors_value));
      csr_access(1'b0, ADDR_STATUS, 32'd0, value, COMPUTE_LIMIT, 1'b1);
      if (value[5:0] !== 6'h3F || value[22:6] !== 17'd0)
        fail($sformatf("STATUS read right after an ERRORS read: %s", status_text(value)));
    end
    $display("[%0t] %s: back-to-back compute reads return their own registers", $realtime, test_name);

    // unused addresses
    for (int address = 0; address < 256; address++) begin
      if (address <= 8'h01 || (address >= 8'h10 && address <= 8'h18)) continue;
      csr_write_reg(8'(address), $urandom | 32'h1);
      csr_expect(8'(address), 32'd0, $sformatf("unused 0x%02h", address));
    end
    csr_expect(ADDR_SCRATCH, 32'h80000000, "SCRATCH after writes elsewhere");
    $display("[%0t] %s: ID, SCRATCH, read-only and unused addresses checked", $realtime, test_name);
  endtask

  task automatic regs_status_watch();
    logic [31:0] value;
    int samples;
    samples = 0;
    while (player_state == PL_RUN) begin
      csr_read(ADDR_STATUS, value);
      if ((value[5:0] & value[11:6]) != 0 || $countones(value[11:6]) > 4 || value[22:16] > 7'd64)
        fail($sformatf("STATUS during traffic is inconsistent: %s", status_text(value)));
      samples++;
    end
    $display("[%0t] %s: %0d STATUS reads during traffic consistent", $realtime, test_name, samples);
  endtask

  // errors write-1-to-clear, counter clears and saturation after traffic
  task automatic regs_last_step();
    logic [31:0] value;
    logic [31:0] errors;
    logic [7:0] id_a;
    logic [7:0] id_b;
    logic [7:0] counter_addresses [7];

    // one error of each kind from the bench
    id_a = unused_id;
    id_b = spare_id;
    send_directed(own_beat(3'd0, id_b, 6'd0, random_bits256()));
    bad_injected++;
    send_directed(own_beat(3'd3, id_b, 6'd0, random_bits256()));
    drop_injected++;
    credits--;
    expect_directed_abort(id_a);
    send_directed(own_beat(3'd1, id_a, 6'd0, 256'h0000_000F));
    wait_cycles(20);
    csr_read(ADDR_STATUS, value);
    if ($countones(value[5:0]) != 5 || value[22:16] !== 7'd1)
      fail($sformatf("STATUS with one 32x32 header loaded: %s", status_text(value)));
    $display("[%0t] %s: STATUS with one header loaded: %s", $realtime, test_name, status_text(value));
    send_directed(own_beat(3'd1, id_b, 6'd0, 256'h0000_0000));
    overrun_injected++;
    send_directed(own_beat(3'd4, 8'd0, 6'd0, random_bits256()));
    abort_injected++;
    wait_traffic_done();

    // selection errors up to saturation
    flood_count = 0;
    flood_selection = 1'b1;
    wait_cycles(65540);
    flood_selection = 1'b0;
    sel_injected += int'(flood_count);
    wait_cycles(10);
    check_counters();
    csr_expect(ADDR_SEL, 32'h0000FFFF, "SEL_COUNT saturated");

    // write-1-to-clear, one bit at a time
    errors = 32'h1F;
    csr_write_reg(ADDR_ERRORS, 32'h0);
    csr_expect(ADDR_ERRORS, 32'h1F, "ERRORS after a write of 0");
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      errors[bit_index] = 1'b0;
      csr_write_reg(ADDR_ERRORS, 32'd1 << bit_index);
      csr_expect(ADDR_ERRORS, errors, $sformatf("ERRORS after clearing bit %0d", bit_index));
    end

    // counter clears
    counter_addresses = '{ADDR_ABORT, ADDR_BAD, ADDR_DROP, ADDR_SEL, ADDR_OVERRUN, ADDR_WAIT, ADDR_JOBS};
    foreach (counter_addresses[i]) begin
      csr_read(counter_addresses[i], value);
      if (value == 0) fail($sformatf("counter 0x%02h is 0 before its clear, so the clear is not shown", counter_addresses[i]));
      csr_write_reg(counter_addresses[i], $urandom);
      csr_expect(counter_addresses[i], 32'd0, $sformatf("counter 0x%02h after a write", counter_addresses[i]));
    end
    expect_idle_status("at the end");
    $display("[%0t] %s: ERRORS clears, counter clears and SEL_COUNT saturation checked", $realtime, test_name);
  endtask

  // dropped-record run
  // A beat flagged 32 holds every answer back until a beat flagged 64. A header flagged 16 first has the oldest
  // answers given, up to one that frees a record (a drop, or any answer to an aborted job), and is then driven
  // as many cycles after that decision as its gap says, so the two are captured that many edges apart. Flag
  // 128 marks a header that the model refuses. The beats after the header's residual wait for its check.
  function automatic bit free_gate(input bit is_free);
    if (free_check && beat_index > free_check_beat) return 1'b0;
    if (!is_free) return 1'b1;
    if (free_cycle < 0) begin
      free_release = 1'b1;
      return 1'b0;
    end
    if (cycle < free_cycle + longint'(beat_gap(beat_index))) return 1'b0;
    gap_left = 0;
    return 1'b1;
  endfunction

  function automatic string free_text();
    string text;
    string unit;
    if (free_edges == 1) unit = "edge";
    else unit = "edges";
    case (free_kind)
      0: text = $sformatf("drop of job %0d", free_job);
      1: text = $sformatf("emit of aborted job %0d", free_job);
      default: text = $sformatf("drop of job %0d (older emitted jobs still held: %0d)", free_job, free_emits);
    endcase
    return $sformatf("header of job %0d captured %0d %s after the %s", free_header_job, free_edges, unit, text);
  endfunction

  // classify an answer given for a freeing header
  task automatic note_free_answer(input int entry);
    bit emit;
    emit = (results[entry][150:149] == 2'd0);
    if (emit && !results[entry][151]) begin
      free_emits++;
      return;
    end
    free_release = 1'b0;
    free_cycle = cycle;
    free_job = result_id(entry);
    if (emit) free_kind = 1;
    else free_kind = (free_emits != 0) ? 2 : 0;
  endtask

  task automatic note_drops_beat(input logic [7:0] flags);
    if (flags[5]) begin
      answers_held = 1'b1;
      free_emits = 0;
      levels_at_hold = levels_seen;
      $display("[%0t] %s: answers held from cycle %0d", $realtime, test_name, cycle);
    end
    if (flags[6]) begin
      answers_held = 1'b0;
      $display("[%0t] %s: answers released at cycle %0d", $realtime, test_name, cycle);
    end
    if (!flags[4]) return;

    free_edges = beat_gap(beat_index);
    free_header_job = beats[beat_index][267:260];
    if (cycle != free_cycle + longint'(free_edges))
      fail($sformatf("%s: driven at cycle %0d, decision at cycle %0d", free_text(), cycle, free_cycle));
    // An emitted job is held only until its last level beat, so none may leave while the count is checked.
    if (levels_seen != levels_at_hold)
      fail($sformatf("%s: %0d level beats left while answers were held", free_text(), levels_seen - levels_at_hold));
    free_refused = flags[7];
    if (free_refused) refused_total++;
    if (free_edges < 5) free_played[free_kind][free_edges]++;
    free_check = 1'b1;
    free_check_beat = beat_index + 1;
    free_cycle = -1;
    $display("[%0t] %s: %s at cycle %0d", $realtime, test_name, free_text(), cycle);
  endtask

  // check each freeing header with its residual beat
  task automatic drops_watch();
    logic [31:0] value;
    string outcome;
    while (player_state == PL_RUN || free_check) begin
      @(posedge clk);
      if (!free_check || beat_index <= free_check_beat) continue;
      wait_cycles(8);
      outcome = free_refused ? "refused" : "taken";
      csr_read(ADDR_OVERRUN, value);
      if (value !== 32'(refused_total))
        fail($sformatf("%s, to be %s: OVERRUN_COUNT expected %0d, got %0d", free_text(), outcome, refused_total, value));
      csr_read(ADDR_ERRORS, value);
      if (value[4] !== (refused_total != 0))
        fail($sformatf("%s, to be %s: ERRORS bit 4 expected %0d, got %0d", free_text(), outcome, refused_total != 0,
                       value[4]));
      csr_read(ADDR_DROP, value);
      if (value !== 32'(refused_total))
        fail($sformatf("%s, to be %s: DROP_COUNT expected %0d, got %0d", free_text(), outcome, refused_total, value));
      csr_read(ADDR_STATUS, value);
      if (value[22:16] !== (free_refused ? 7'd63 : 7'd64))
        fail($sformatf("%s, to be %s: STATUS expected %0d jobs held, got %s", free_text(), outcome,
                       free_refused ? 63 : 64, status_text(value)));
      $display("[%0t] %s: %s: %s, %s", $realtime, test_name, free_text(), outcome, status_text(value));
      free_check = 1'b0;
    end
  endtask

  // every kind of freeing decision at 0 to 4 edges
  task automatic drops_played();
    string kinds [3];
    kinds = '{"drop", "emit of an aborted job", "drop behind a held emit"};
    foreach (kinds[kind]) begin
      $display("[%0t] %s: %s at 0 to 4 edges: %0d %0d %0d %0d %0d", $realtime, test_name, kinds[kind],
               free_played[kind][0], free_played[kind][1], free_played[kind][2], free_played[kind][3],
               free_played[kind][4]);
      for (int edges = 0; edges < 5; edges++)
        if (free_played[kind][edges] == 0) fail($sformatf("no %s was played at %0d edges", kinds[kind], edges));
    end
  endtask

  // main sequence
  initial begin
    longint start_cycle;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    verbose = $test$plusargs("verbose");
    case (test_name)
      "sizes", "corners", "chain", "decide", "errors", "reset", "regreset", "regs", "workload", "small", "zeroing",
      "drops": ;
      default: begin
        $display("BENCH FAIL unknown or missing +test=%s", test_name);
        $error("unknown test");
        $finish;
      end
    endcase
    case_dir = {"tests/cases/", test_name};
    $display("[%0t] %s: clk period %0.5f ns, reg_clk period 4.0 ns", $realtime, test_name, period_ns);
    cycle = 0;
    reset_fall_cycle = 0;
    reset_rise_cycle = -1;
    watchdog_limit = 64'd400000;
    load_case();
    map_stores();
    for (int i = 0; i < MAX_RESULTS; i++) begin
      res_sent[i] = 1'b0;
      res_received[i] = 1'b0;
      res_cancelled[i] = 1'b0;
      res_coefficients[i] = 0;
    end
    watchdog_limit = 64'd300000 + 64'd2500 * result_count + 64'd20 * beat_count;
    if (test_name == "regs") watchdog_limit += 64'd200000;
    void'($value$plusargs("max_cycles=%d", watchdog_limit));
    inject_gap = 20;
    inject_kind = 3;

    // both resets low, then reg_rst_n released first
    repeat (4) @(negedge reg_clk);
    release_register_reset();
    read_id();

    if (test_name == "regs") begin
      regs_first_step();
    end else begin
      release_compute_reset();
    end
    wait_cycles(8);

    start_cycle = cycle;
    start_player();
    if (test_name == "regreset") regreset_step();
    if (test_name == "regs") regs_status_watch();
    if (test_name == "drops") drops_watch();
    wait_traffic_done();
    $display("[%0t] %s: traffic done at cycle %0d: %0d results, %0d cancelled by rst_n, %0d level beats", $realtime,
             test_name, cycle, received_total, cancelled_total, levels_seen);

    // run-specific closing steps
    if (test_name == "errors") begin
      foreach (injected_kinds[i])
        if (injected_kinds[i] == 0) fail($sformatf("selection error of kind %0d was never injected", i));
    end
    if (test_name == "reset") begin
      if (resets_played == 0 || early_beats_played == 0)
        fail($sformatf("reset run played %0d resets and %0d seventh-edge beats; both must be present", resets_played,
                       early_beats_played));
    end
    if (test_name == "workload") csr_expect(ADDR_DROP, 32'd0, "DROP_COUNT of the workload");
    if (test_name == "drops") drops_played();
    if (test_name == "regs") begin
      regs_last_step();
    end else begin
      check_counters();
      expect_idle_status("at the end");
    end
    if (test_name == "workload") $display("FIGURE cycles %0d", cycle - start_cycle);
    if (is_throughput || test_name == "workload" || test_name == "small") report_throughput();
    report_store_timing();
    if (test_name == "chain") chain_reset_step();
    if (test_name == "reset") reset_step();
    if (test_name == "reset") reset_read_step();
    $display("[%0t] %s: %0d cycles, %0d own beats, %0d results, %0d level beats, %0d selection errors injected", $realtime,
             test_name, cycle - start_cycle, own_beats_sent, received_total, levels_seen, sel_injected);
    $display("BENCH PASS");
    $finish;
  end

endmodule
