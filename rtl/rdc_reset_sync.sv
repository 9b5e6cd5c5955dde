// Reset synchronizer giving a synchronous active-high reset.
module rdc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);
endmodule
