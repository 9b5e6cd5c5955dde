// Reissue queue fed only with the data of the writes it takes.
module rdc_reissue_queue_taken #(
  parameter int DEPTH = 4
) (
  input  logic          clk,
  input  logic          port_rst,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          flush,
  input  logic [1:0]    wr_valid,
  input  logic [159:0]  wr_data [2],
  output logic [2:0]    free,
  output logic          out_valid,
  input  logic          out_ready,
  output logic [159:0]  out_data,
  output logic          sent
);

  logic [159:0] taken_data [2];

  assign taken_data[0] = wr_valid[0] ? wr_data[0] : 160'd0;
  assign taken_data[1] = wr_valid[1] ? wr_data[1] : 160'd0;

  rdc_reissue_queue #(.DEPTH(DEPTH)) u_queue (
    .clk       (clk),
    .port_rst  (port_rst),
    .rst       (rst),
    .scan_en   (scan_en),
    .flush     (flush),
    .wr_valid  (wr_valid),
    .wr_data   (taken_data),
    .free      (free),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .sent      (sent)
  );

endmodule
