// Reissue queue of one plane, two writes and one read a cycle, with its port register.
module rdc_reissue_queue #(
  parameter int DEPTH = 4
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          flush,            // drops every entry and the port register
  input  logic [1:0]    wr_valid,         // wr_valid[0] is the older of the two
  input  logic [159:0]  wr_data [2],
  output logic [2:0]    free,             // registered free entries, port register excluded
  output logic          out_valid,        // the port, from flops
  input  logic          out_ready,
  output logic [159:0]  out_data,
  output logic          sent              // a transfer on the port this cycle
);
endmodule
