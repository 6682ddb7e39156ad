// Rate-distortion quantizer macro

module rdoq #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic [3:0]   inst_id,

  input  logic         job_s_valid,
  input  logic [23:0]  job_s_tag,
  input  logic [255:0] job_s_data,
  output logic         job_n_valid,
  output logic [23:0]  job_n_tag,
  output logic [255:0] job_n_data,

  input  logic         lvl_n_valid,
  input  logic [19:0]  lvl_n_tag,
  input  logic [127:0] lvl_n_data,
  output logic         lvl_s_valid,
  output logic [19:0]  lvl_s_tag,
  output logic [127:0] lvl_s_data,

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

  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         reset;
  logic         reg_reset;

  // chain
  logic         tap_valid;
  logic [23:0]  tap_tag;
  logic [255:0] tap_data;
  logic         insert_valid;
  logic [19:0]  insert_tag;
  logic [127:0] insert_data;
  logic         insert_taken;

  // intake
  logic         accept;
  logic [3:0]   instance_number;
  logic         empty_available;
  logic [2:0]   empty_store;
  logic         open_valid;
  logic [2:0]   open_store;
  logic         close_valid;
  logic [2:0]   close_store;
  logic         close_linked;
  logic         add_valid;
  logic [2:0]   add_store;
  logic         write_valid;
  logic [2:0]   write_store;
  logic [5:0]   write_word;
  logic         table_write_valid;
  logic [6:0]   table_write_address;
  logic         abort_valid;
  logic [5:0]   abort_record;
  logic         event_bad;
  logic         event_drop;
  logic         event_overrun;
  logic [6:0]   jobs_held;

  // job records
  logic [7:0]   record_id    [64];
  logic [4:0]   record_table [64];
  logic [1:0]   record_log2w [64];
  logic [1:0]   record_log2h [64];
  logic [5:0]   record_base  [64];
  logic [2:0]   record_store [64];
  logic [5:0]   record_next  [64];
  logic [5:0]   store_first  [6];
  logic [5:0]   store_last   [6];

  // emission
  logic         emit_read_valid;
  logic [2:0]   emit_read_store;
  logic [5:0]   emit_read_word;
  logic         free_valid;
  logic [5:0]   free_record;
  logic         retire_a_valid;
  logic [2:0]   retire_a_store;
  logic         retire_b_valid;
  logic [5:0]   retire_b_record;
  logic [2:0]   retire_b_store;
  logic [5:0]   store_finished;
  logic         store_freed;
  logic         event_sel;

  // scheduler
  logic [5:0]   status_empty;
  logic [5:0]   status_running;
  logic [3:0]   status_busy;
  logic         event_wait;
  logic         table_read_enable;
  logic [6:0]   table_read_address;
  logic [63:0]  table_read_data0;
  logic [63:0]  table_read_data1;

  // stores
  logic         store_enable     [6];
  logic         store_write      [6];
  logic [5:0]   store_address    [6];
  logic [255:0] store_write_data [6];
  logic [255:0] store_read_data  [6];

  // decision datapath
  logic [1:0]   phase;
  logic         step_valid;
  logic [1:0]   step_slot;
  logic         step_zero;
  logic [2:0]   step_diag;
  logic         step_part;
  logic         step_job_start;
  logic         step_sb_first;
  logic         step_sb_scan0;
  logic         step_job_last;
  logic [2:0]   step_sx;
  logic [2:0]   step_sy;
  logic [1:0]   step_log2w;
  logic [1:0]   step_log2h;
  logic [14:0]  step_tag;
  logic [7:0]   step_job_id;
  logic [255:0] step_residual;
  logic         pf_valid;
  logic [1:0]   pf_slot;
  logic [2:0]   pf_word;
  logic [63:0]  pf_rt0;
  logic [63:0]  pf_rt1;
  logic         wb_valid;
  logic [1:0]   wb_slot;
  logic [14:0]  wb_tag;
  logic [255:0] wb_levels;
  logic         res_valid;
  logic [1:0]   res_slot;
  logic [14:0]  res_tag;
  logic [7:0]   res_job_id;
  logic [31:0]  res_cost;
  logic [23:0]  res_rate;
  logic [31:0]  res_dist;

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

  // synchronize the resets
  reset_sync u_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset      (reset)
  );

  reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .reset_in_n (reg_rst_n),
    .reset      (reg_reset)
  );

  rdoq_chain u_chain (
    .clk          (clk),
    .job_s_valid  (job_s_valid),
    .job_s_tag    (job_s_tag),
    .job_s_data   (job_s_data),
    .job_n_valid  (job_n_valid),
    .job_n_tag    (job_n_tag),
    .job_n_data   (job_n_data),
    .lvl_n_valid  (lvl_n_valid),
    .lvl_n_tag    (lvl_n_tag),
    .lvl_n_data   (lvl_n_data),
    .lvl_s_valid  (lvl_s_valid),
    .lvl_s_tag    (lvl_s_tag),
    .lvl_s_data   (lvl_s_data),
    .tap_valid    (tap_valid),
    .tap_tag      (tap_tag),
    .tap_data     (tap_data),
    .insert_valid (insert_valid),
    .insert_tag   (insert_tag),
    .insert_data  (insert_data),
    .insert_taken (insert_taken)
  );

  rdoq_intake u_intake (
    .clk                 (clk),
    .reset               (reset),
    .inst_id             (inst_id),
    .tap_valid           (tap_valid),
    .tap_tag             (tap_tag[20:0]),
    .tap_header          (tap_data[8:0]),
    .empty_available     (empty_available),
    .empty_store         (empty_store),
    .open_valid          (open_valid),
    .open_store          (open_store),
    .close_valid         (close_valid),
    .close_store         (close_store),
    .close_linked        (close_linked),
    .add_valid           (add_valid),
    .add_store           (add_store),
    .write_valid         (write_valid),
    .write_store         (write_store),
    .write_word          (write_word),
    .table_write_valid   (table_write_valid),
    .table_write_address (table_write_address),
    .record_id           (record_id),
    .record_table        (record_table),
    .record_log2w        (record_log2w),
    .record_log2h        (record_log2h),
    .record_base         (record_base),
    .record_store        (record_store),
    .record_next         (record_next),
    .store_first         (store_first),
    .store_last          (store_last),
    .free_valid          (free_valid),
    .free_record         (free_record),
    .retire_b_valid      (retire_b_valid),
    .retire_b_record     (retire_b_record),
    .abort_valid         (abort_valid),
    .abort_record        (abort_record),
    .event_bad           (event_bad),
    .event_drop          (event_drop),
    .event_overrun       (event_overrun),
    .jobs_held           (jobs_held),
    .accept              (accept),
    .instance_number     (instance_number)
  );

  rdoq_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .phase              (phase),
    .empty_available    (empty_available),
    .empty_store        (empty_store),
    .open_valid         (open_valid),
    .open_store         (open_store),
    .close_valid        (close_valid),
    .close_store        (close_store),
    .close_linked       (close_linked),
    .add_valid          (add_valid),
    .add_store          (add_store),
    .write_valid        (write_valid),
    .write_store        (write_store),
    .write_word         (write_word),
    .write_data         (tap_data),
    .record_id          (record_id),
    .record_table       (record_table),
    .record_log2w       (record_log2w),
    .record_log2h       (record_log2h),
    .record_base        (record_base),
    .record_next        (record_next),
    .store_first        (store_first),
    .store_last         (store_last),
    .emit_read_valid    (emit_read_valid),
    .emit_read_store    (emit_read_store),
    .emit_read_word     (emit_read_word),
    .retire_a_valid     (retire_a_valid),
    .retire_a_store     (retire_a_store),
    .retire_b_valid     (retire_b_valid),
    .retire_b_store     (retire_b_store),
    .store_finished     (store_finished),
    .store_freed        (store_freed),
    .step_valid         (step_valid),
    .step_slot          (step_slot),
    .step_zero          (step_zero),
    .step_diag          (step_diag),
    .step_part          (step_part),
    .step_job_start     (step_job_start),
    .step_sb_first      (step_sb_first),
    .step_sb_scan0      (step_sb_scan0),
    .step_job_last      (step_job_last),
    .step_sx            (step_sx),
    .step_sy            (step_sy),
    .step_log2w         (step_log2w),
    .step_log2h         (step_log2h),
    .step_tag           (step_tag),
    .step_job_id        (step_job_id),
    .step_residual      (step_residual),
    .pf_valid           (pf_valid),
    .pf_slot            (pf_slot),
    .pf_word            (pf_word),
    .pf_rt0             (pf_rt0),
    .pf_rt1             (pf_rt1),
    .table_read_enable  (table_read_enable),
    .table_read_address (table_read_address),
    .table_read_data0   (table_read_data0),
    .table_read_data1   (table_read_data1),
    .wb_valid           (wb_valid),
    .wb_place           (wb_tag[8:0]),
    .wb_levels          (wb_levels),
    .res_valid          (res_valid),
    .res_place          (res_tag[14:6]),
    .store_enable       (store_enable),
    .store_write        (store_write),
    .store_address      (store_address),
    .store_write_data   (store_write_data),
    .store_read_data    (store_read_data),
    .status_empty       (status_empty),
    .status_running     (status_running),
    .status_busy        (status_busy),
    .event_wait         (event_wait)
  );

  rdoq_decision #(
    .LANES (LANES)
  ) u_decision (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .phase          (phase),
    .step_valid     (step_valid),
    .step_slot      (step_slot),
    .step_zero      (step_zero),
    .step_diag      (step_diag),
    .step_part      (step_part),
    .step_job_start (step_job_start),
    .step_sb_first  (step_sb_first),
    .step_sb_scan0  (step_sb_scan0),
    .step_job_last  (step_job_last),
    .step_sx        (step_sx),
    .step_sy        (step_sy),
    .step_log2w     (step_log2w),
    .step_log2h     (step_log2h),
    .step_tag       (step_tag),
    .step_job_id    (step_job_id),
    .step_residual  (step_residual),
    .pf_valid       (pf_valid),
    .pf_slot        (pf_slot),
    .pf_word        (pf_word),
    .pf_rt0         (pf_rt0),
    .pf_rt1         (pf_rt1),
    .wb_valid       (wb_valid),
    .wb_slot        (wb_slot),
    .wb_tag         (wb_tag),
    .wb_levels      (wb_levels),
    .res_valid      (res_valid),
    .res_slot       (res_slot),
    .res_tag        (res_tag),
    .res_job_id     (res_job_id),
    .res_cost       (res_cost),
    .res_rate       (res_rate),
    .res_dist       (res_dist)
  );

  rdoq_emit u_emit (
    .clk             (clk),
    .reset           (reset),
    .accept          (accept),
    .instance_number (instance_number),
    .res_valid       (res_valid),
    .res_record      (res_tag[14:9]),
    .res_job_id      (res_job_id),
    .res_cost        (res_cost),
    .res_rate        (res_rate),
    .res_dist        (res_dist),
    .abort_valid     (abort_valid),
    .abort_record    (abort_record),
    .record_id       (record_id),
    .record_log2w    (record_log2w),
    .record_log2h    (record_log2h),
    .record_base     (record_base),
    .record_store    (record_store),
    .store_finished  (store_finished),
    .store_freed     (store_freed),
    .store_read_data (store_read_data),
    .read_valid      (emit_read_valid),
    .read_store      (emit_read_store),
    .read_word       (emit_read_word),
    .free_valid      (free_valid),
    .free_record     (free_record),
    .retire_a_valid  (retire_a_valid),
    .retire_a_store  (retire_a_store),
    .retire_b_valid  (retire_b_valid),
    .retire_b_record (retire_b_record),
    .retire_b_store  (retire_b_store),
    .insert_valid    (insert_valid),
    .insert_tag      (insert_tag),
    .insert_data     (insert_data),
    .insert_taken    (insert_taken),
    .md_valid        (md_valid),
    .md_abort        (md_abort),
    .md_job          (md_job),
    .md_cost         (md_cost),
    .md_rate         (md_rate),
    .md_dist         (md_dist),
    .md_credit       (md_credit),
    .md_emit         (md_emit),
    .md_drop         (md_drop),
    .md_sel          (md_sel),
    .event_sel       (event_sel)
  );

  rdoq_csr #(
    .LANES (LANES)
  ) u_csr (
    .reg_clk        (reg_clk),
    .reg_reset      (reg_reset),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .clk            (clk),
    .reset          (reset),
    .status_empty   (status_empty),
    .status_running (status_running),
    .status_busy    (status_busy),
    .status_jobs    (jobs_held),
    .event_abort    (abort_valid),
    .event_bad      (event_bad),
    .event_drop     (event_drop),
    .event_sel      (event_sel),
    .event_overrun  (event_overrun),
    .event_wait     (event_wait),
    .event_job      (md_valid)
  );

  // rate tables
  sram_1r1w_128x64 u_rt0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (table_write_valid),
    .write_address (table_write_address),
    .write_data    (tap_data[63:0]),
    .read_enable   (table_read_enable),
    .read_address  (table_read_address),
    .read_data     (table_read_data0)
  );

  sram_1r1w_128x64 u_rt1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (table_write_valid),
    .write_address (table_write_address),
    .write_data    (tap_data[127:64]),
    .read_enable   (table_read_enable),
    .read_address  (table_read_address),
    .read_data     (table_read_data1)
  );

  // job stores

  sram_sp_64x256 u_store0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (store_enable[0]),
    .write      (store_write[0]),
    .address    (store_address[0]),
    .write_data (store_write_data[0]),
    .read_data  (store_read_data[0])
  );

  sram_sp_64x256 u_store1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (store_enable[1]),
    .write      (store_write[1]),
    .address    (store_address[1]),
    .write_data (store_write_data[1]),
    .read_data  (store_read_data[1])
  );

  sram_sp_64x256 u_store2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (store_enable[2]),
    .write      (store_write[2]),
    .address    (store_address[2]),
    .write_data (store_write_data[2]),
    .read_data  (store_read_data[2])
  );

  sram_sp_64x256 u_store3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (store_enable[3]),
    .write      (store_write[3]),
    .address    (store_address[3]),
    .write_data (store_write_data[3]),
    .read_data  (store_read_data[3])
  );

  sram_sp_64x256 u_store4 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (store_enable[4]),
    .write      (store_write[4]),
    .address    (store_address[4]),
    .write_data (store_write_data[4]),
    .read_data  (store_read_data[4])
  );

  sram_sp_64x256 u_store5 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (store_enable[5]),
    .write      (store_write[5]),
    .address    (store_address[5]),
    .write_data (store_write_data[5]),
    .read_data  (store_read_data[5])
  );

endmodule
