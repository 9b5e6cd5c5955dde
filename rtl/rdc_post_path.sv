// Post port register and replay queue.
module rdc_post_path
  import rdc_pkg::*;
(
  input  logic          clk,
  input  logic          port_rst,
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
  output logic [127:0]  read_descriptor,
  output logic          read_down,

  // PLANES
  input  logic [3:0]    plane_seen,        // sampled at the same edge as the port register
  input  logic [3:0]    drop
);

  logic [154:0] head_data;
  logic [2:0]   head_entry;
  logic [154:0] read_data;
  logic         port_valid;
  logic [154:0] port_data;

  rdc_port_queue #(.WIDTH(155)) u_queue (
    .clk            (clk),
    .port_rst       (port_rst),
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

  // DOWN PLANE MARKS
  // Each queue entry keeps whether its plane was down at the transfer or has dropped since,
  // so a post owes its job even when the plane rises again before the post is applied.
  logic [2:0] mark_pointer;
  logic [7:0] down;
  logic [1:0] down_plane [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_pointer <= '0;
      down <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (port_valid && mark_pointer == 3'(i)) begin
          down[i] <= ~plane_seen[port_data[153:152]] | drop[port_data[153:152]];
          down_plane[i] <= port_data[153:152];
        end else if (drop[down_plane[i]]) begin
          down[i] <= 1'b1;
        end
      end
      if (port_valid) begin
        mark_pointer <= mark_pointer + 3'd1;
      end
    end
  end

  assign read_down = down[read_entry];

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
