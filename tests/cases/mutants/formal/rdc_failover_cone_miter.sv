// Sequencer with the mutated staging buffer's cone in two copies, compared at the outputs of that cone.
module rdc_failover_cone_miter #(
  parameter bit BARE = 0           // the cone ends at the sequencer's own queue data outputs
) (
  input logic clk,
  input logic rst
);

  // RESET
  // The reset is held for the first two cycles and is free after them.
  logic       first = 1'b1;
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always_comb begin
    if (reset_edges != 2'd2) begin
      assume (rst);
    end
  end

  // CONE
  // Inputs left open are free in every cycle.
  if (BARE) begin : g_bare
    logic [319:0] host_gold;
    logic [319:0] host_gate;
    logic [319:0] chip_gold;
    logic [319:0] chip_gate;

    rdc_failover_cone u_cone (
      .clk                  (clk),
      .rst                  (rst),
      .scan_en              (1'b0),
      .queue_data_host_gold (host_gold),
      .queue_data_host_gate (host_gate),
      .queue_data_chip_gold (chip_gold),
      .queue_data_chip_gate (chip_gate)
    );

    always_comb begin
      if (!first) begin
        assert (host_gold == host_gate);
        assert (chip_gold == chip_gate);
      end
    end
  end else begin : g_taken
    logic [1279:0] taken_gold;
    logic [1279:0] taken_gate;

    rdc_failover_cone u_cone (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (1'b0),
      .queue_taken_gold (taken_gold),
      .queue_taken_gate (taken_gate)
    );

    always_comb begin
      if (!first) begin
        assert (taken_gold == taken_gate);
      end
    end
  end

endmodule
