// Rate table wrapper

module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic        write_enable_q;
  logic [6:0]  write_address_q;
  logic [63:0] write_data_q;
  logic        read_enable_q;
  logic [6:0]  read_address_q;
  logic        read_done;
  logic [63:0] macro_read;
  logic        data_clk;
  logic        capture_clk;

  // register the macro inputs
  always_ff @(posedge clk) begin
    write_enable_q  <= write_enable;
    write_address_q <= write_address;
    read_enable_q   <= read_enable;
    read_address_q  <= read_address;
    read_done       <= read_enable_q;
  end

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data_q <= write_data;
  end

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .waddr_in  (write_address_q),
    .raddr_in  (read_address_q),
    .wen_in    (write_enable_q),
    .ren_in    (read_enable_q),
    .wdata_in  (write_data_q),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_read)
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
