// Reset synchronizer giving the synchronous active-high resets of the ports and of the logic.
module rdc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic port_rst,                  // valid and ready outputs
  output logic rst                        // everything else
);

  logic meta_n;
  logic sync_n;
  logic delayed_n;

  // The raw reset only reaches the first flop, so it is timed as a
  // synchronizer input and never as an asynchronous clear.
  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    sync_n <= meta_n;
    delayed_n <= sync_n;
  end

  // The logic takes its reset one edge after the ports have fallen quiet, so
  // no transfer completes at an edge at which the logic is reset. Both leave
  // reset together.
  assign port_rst = ~sync_n;
  assign rst = ~sync_n & ~delayed_n;

endmodule
