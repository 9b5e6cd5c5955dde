// Acknowledgment port registers and replay queues of the four planes.
module rdc_ack_path
  import rdc_pkg::*;
(
  input  logic          clk,
  input  logic          port_rst,
  input  logic          rst,
  input  logic          scan_en,

  // ACKNOWLEDGMENT PORTS
  input  logic [3:0]    ack_valid,
  output logic [3:0]    ack_ready,
  input  logic [63:0]   ack_data [4],

  // ISSUE
  output logic [3:0]    head_valid,
  output op_t           head_op [4],
  input  logic [3:0]    grant,
  input  logic [3:0]    rollback,
  input  logic [2:0]    rollback_entry,
  input  logic [3:0]    commit,
  input  logic [3:0]    miss,

  output logic [2:0]    nak_count
);

  logic [3:0] nak;

  for (genvar i = 0; i < 4; i++) begin : g_port
    logic [50:0] port_data;
    logic        port_valid;
    logic [50:0] head_data;
    logic [2:0]  head_entry;
    logic [50:0] unused_read;

    rdc_port_queue #(.WIDTH(51)) u_queue (
      .clk            (clk),
      .port_rst       (port_rst),
      .rst            (rst),
      .scan_en        (scan_en),
      .in_valid       (ack_valid[i]),
      .in_ready       (ack_ready[i]),
      .in_data        ({ack_data[i][55:53], ack_data[i][47:0]}),
      .port_valid     (port_valid),
      .port_data      (port_data),
      .port_drop      (nak[i]),
      .head_valid     (head_valid[i]),
      .head_data      (head_data),
      .head_entry     (head_entry),
      .grant          (grant[i]),
      .rollback       (rollback[i]),
      .rollback_entry (rollback_entry),
      .commit         (commit[i]),
      .miss           (miss[i]),
      .read_entry     (3'd0),
      .read_data      (unused_read)
    );

    // Negative acknowledgments leave at the port register and never take a pipeline slot.
    assign nak[i] = port_valid & (port_data[50:48] != 3'd0);

    always_comb begin
      head_op[i] = '0;
      head_op[i].kind = OP_ACK;
      head_op[i].source = 3'(i + 1);
      head_op[i].entry = head_entry;
      head_op[i].qpn = head_data[23:0];
      head_op[i].psn = head_data[47:24];
    end
  end

  assign nak_count = 3'(nak[0]) + 3'(nak[1]) + 3'(nak[2]) + 3'(nak[3]);

endmodule
