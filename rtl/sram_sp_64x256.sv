// Job store wrapper

module sram_sp_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic         enable_q;
  logic         write_q;
  logic [5:0]   address_q;
  logic [255:0] write_data_q;
  logic [255:0] macro_read;
  logic         read_done;
  logic         data_clk;
  logic         capture_clk;

  // register the macro inputs
  always_ff @(posedge clk) begin
    enable_q  <= enable;
    write_q   <= write;
    address_q <= address;
    read_done <= enable_q & ~write_q;
  end

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (enable & write),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data_q <= write_data;
  end

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_read)
  );

  // capture the word one cycle after the macro read
  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_read;
  end

endmodule
