// Round-robin arbiter that admits one operation a cycle into the shared pipeline.
module rdc_op_arbiter
  import rdc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [SOURCES-1:0]  request,
  input  op_t                 request_op [SOURCES],
  input  logic [SOURCES-1:0]  block,       // squashed this cycle
  input  logic [SOURCES-1:0]  hold_set,    // the source missed and waits
  input  logic                wake,        // every waiting source may retry
  output logic [SOURCES-1:0]  held,

  output logic [SOURCES-1:0]  grant,
  output logic                grant_valid,
  output op_t                 grant_op
);

  localparam int RING = SOURCES - 1;       // the handler is outside the ring

  logic [SOURCES-1:0] eligible;
  logic [RING-1:0]    ring_request;
  logic [RING-1:0]    ring_grant;
  logic [2:0]         last;
  logic [2:0]         failover_wait;
  logic               failover_due;

  // A held sequencer still issues job reads; it keeps its own waiting refetch back.
  assign eligible = request & ~(held & ~(SOURCES'(1) << SRC_FAILOVER)) & ~block;
  assign ring_request = eligible[RING-1:0];

  // The sequencer takes priority after seven lost cycles, so it gets a turn in every eight.
  assign failover_due = failover_wait == 3'd7;

  // RING SELECT
  always_comb begin
    ring_grant = '0;
    if (failover_due && ring_request[SRC_FAILOVER]) begin
      ring_grant[SRC_FAILOVER] = 1'b1;
    end else begin
      for (int step = RING; step >= 1; step--) begin
        if (ring_request[(int'(last) + step) % RING]) begin
          ring_grant = '0;
          ring_grant[(int'(last) + step) % RING] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    grant = '0;
    if (eligible[SRC_HANDLER]) begin
      grant[SRC_HANDLER] = 1'b1;
    end else begin
      grant[RING-1:0] = ring_grant;
    end
  end

  assign grant_valid = |grant;

  always_comb begin
    grant_op = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (grant[i]) begin
        grant_op = request_op[i];
      end
    end
  end

  // ROUND-ROBIN STATE
  logic state_clk;
  rdc_clock_gate u_state_gate (.clk(clk), .enable(rst | grant_valid | ring_request[SRC_FAILOVER] | (failover_wait != 3'd0)), .test_enable(scan_en), .gated_clk(state_clk));

  always_ff @(posedge state_clk) begin
    if (rst) begin
      last <= 3'd0;
      failover_wait <= 3'd0;
    end else begin
      for (int i = 0; i < RING; i++) begin
        if (ring_grant[i] && !grant[SRC_HANDLER]) begin
          last <= 3'(i);
        end
      end
      if (!ring_request[SRC_FAILOVER] || grant[SRC_FAILOVER]) begin
        failover_wait <= 3'd0;
      end else if (!failover_due) begin
        failover_wait <= failover_wait + 3'd1;
      end
    end
  end

  // WAITING SOURCES
  logic held_clk;
  rdc_clock_gate u_held_gate (.clk(clk), .enable(rst | wake | (|hold_set)), .test_enable(scan_en), .gated_clk(held_clk));

  // A wake in the same cycle as a new miss releases it too, so that no source waits for an event that has passed.
  always_ff @(posedge held_clk) begin
    if (rst || wake) begin
      held <= '0;
    end else begin
      held <= held | hold_set;
    end
  end

endmodule
