// Job and level relays

module rdoq_chain (
  input  logic         clk,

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

  output logic         tap_valid,
  output logic [23:0]  tap_tag,
  output logic [255:0] tap_data,

  input  logic         insert_valid,
  input  logic [19:0]  insert_tag,
  input  logic [127:0] insert_data,
  output logic         insert_taken
);

  logic         job_in_valid;
  logic [23:0]  job_in_tag;
  logic [255:0] job_in_data;
  logic         level_in_valid;
  logic [19:0]  level_in_tag;
  logic [127:0] level_in_data;

  // The relay registers have no reset, so an instance in reset still passes
  // its column's traffic.

  // job bus, south to north
  always_ff @(posedge clk) begin
    job_in_valid <= job_s_valid;
    job_in_tag   <= job_s_tag;
    job_in_data  <= job_s_data;
    job_n_valid  <= job_in_valid;
    job_n_tag    <= job_in_tag;
    job_n_data   <= job_in_data;
  end

  assign tap_valid = job_in_valid;
  assign tap_tag   = job_in_tag;
  assign tap_data  = job_in_data;

  // level bus, north to south
  always_ff @(posedge clk) begin
    level_in_valid <= lvl_n_valid;
    level_in_tag   <= lvl_n_tag;
    level_in_data  <= lvl_n_data;
  end

  // insert into idle beats only
  assign insert_taken = insert_valid & ~level_in_valid;

  always_ff @(posedge clk) begin
    if (insert_taken) begin
      lvl_s_valid <= 1'b1;
      lvl_s_tag   <= insert_tag;
      lvl_s_data  <= insert_data;
    end else begin
      lvl_s_valid <= level_in_valid;
      lvl_s_tag   <= level_in_tag;
      lvl_s_data  <= level_in_data;
    end
  end

endmodule
