// Reset synchronizer giving a synchronous active-high reset.
module rdc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta_n;
  logic sync_n;

  // The raw reset only reaches the first flop, so it is timed as a
  // synchronizer input and never as an asynchronous clear.
  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    sync_n <= meta_n;
  end

  assign rst = ~sync_n;

endmodule
