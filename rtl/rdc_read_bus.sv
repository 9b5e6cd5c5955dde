// Row select from the window register onto the 256-bit read bus west.
module rdc_read_bus (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [1023:0] win_data,
  input  logic          beat_valid,
  input  logic [2:0]    beat_half,        // bank of bits 127:0; bits 255:128 come from the next bank
  output logic          bus_valid,        // one cycle after beat_valid
  output logic [255:0]  bus_data
);

  logic valid_clk;
  logic data_clk;

  // CLOCK GATES
  rdc_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (rst | beat_valid | bus_valid),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  rdc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // ROW SELECT
  // An even half is one aligned bank pair. An odd half joins two pairs, which packs a failover row
  // of two consecutive PSNs whatever the parity of its first one.
  logic [2:0] next_half;

  assign next_half = beat_half + 3'd1;

  always_ff @(posedge valid_clk) begin
    if (rst)
      bus_valid <= 1'b0;
    else
      bus_valid <= beat_valid;
  end

  always_ff @(posedge data_clk) begin
    bus_data <= {win_data[128*next_half +: 128], win_data[128*beat_half +: 128]};
  end

endmodule
