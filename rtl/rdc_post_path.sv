// Post port register and replay queue.
module rdc_post_path
  import rdc_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // POST PORT
  input  logic          post_valid,
  output logic          post_ready,
  input  logic [159:0]  post_data,

  // ISSUE
  output logic          head_valid,
  output op_t           head_op,
  input  logic          grant,
  input  logic          rollback,
  input  logic [2:0]    rollback_entry,
  input  logic          commit,
  input  logic          miss,

  // DESCRIPTOR READ AT STATE COMPUTE
  input  logic [2:0]    read_entry,
  output logic [127:0]  read_descriptor
);

  logic [154:0] head_data;
  logic [2:0]   head_entry;
  logic [154:0] read_data;
  logic         port_valid;
  logic [154:0] port_data;

  rdc_port_queue #(.WIDTH(155)) u_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (post_valid),
    .in_ready       (post_ready),
    .in_data        (post_data[154:0]),
    .port_valid     (port_valid),
    .port_data      (port_data),
    .port_drop      (1'b0),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_entry     (head_entry),
    .grant          (grant),
    .rollback       (rollback),
    .rollback_entry (rollback_entry),
    .commit         (commit),
    .miss           (miss),
    .read_entry     (read_entry),
    .read_data      (read_data)
  );

  assign read_descriptor = read_data[127:0];

  always_comb begin
    head_op = '0;
    head_op.kind = OP_POST;
    head_op.source = SRC_POST;
    head_op.entry = head_entry;
    head_op.qpn = head_data[151:128];
    head_op.psn = head_data[119:96];
    head_op.start = head_data[154];
    head_op.plane = head_data[153:152];
  end

endmodule
