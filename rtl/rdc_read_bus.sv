// Beat select from the window register onto the 256-bit read bus west.
module rdc_read_bus (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [1023:0] win_data,
  input  logic          beat_valid,
  input  logic [1:0]    beat_pair,        // bank pair: banks 2*pair (bits 127:0) and 2*pair+1 (bits 255:128)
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

  // BEAT SELECT
  always_ff @(posedge valid_clk) begin
    if (rst)
      bus_valid <= 1'b0;
    else
      bus_valid <= beat_valid;
  end

  always_ff @(posedge data_clk) begin
    bus_data <= win_data[256*beat_pair +: 256];
  end

endmodule
