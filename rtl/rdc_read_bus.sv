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
endmodule
