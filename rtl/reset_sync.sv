// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset
);

  // Sample the pin as data because scan flops have no asynchronous reset, so
  // the domain enters and leaves reset two edges after the pin changes.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
  end

  assign reset = ~stage2;

endmodule
