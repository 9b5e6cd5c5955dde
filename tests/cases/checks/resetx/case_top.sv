// Reset case whose result valid comes from a flop that no reset reaches.
module case_top (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic post_valid,
  output logic post_ready,
  output logic result_valid,
  input  logic result_ready,
  output logic ring_out_valid
);

  logic core_meta_n;
  logic core_sync_n;
  logic ring_meta_n;
  logic ring_sync_n;
  logic held;

  always_ff @(posedge clk) begin
    core_meta_n <= rst_n;
    core_sync_n <= core_meta_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_meta_n <= ring_rst_n;
    ring_sync_n <= ring_meta_n;
  end

  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      post_ready <= 1'b0;
    end
    else begin
      post_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (post_valid && post_ready) begin
      held <= 1'b1;
    end
    else if (result_ready) begin
      held <= 1'b0;
    end
  end

  assign result_valid = held;

  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_sync_n & 1'b0;
  end

endmodule
