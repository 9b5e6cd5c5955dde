// Register ring node with the registers, the core's geometry copy and the counters.
module rdc_reg_ring (
  // RING DOMAIN
  input  logic          ring_clk,
  input  logic          ring_rst_n,       // raw input, synchronized here
  input  logic          ring_in_valid,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [31:0]   ring_out_data,

  // CORE DOMAIN
  input  logic          clk,
  input  logic          rst,              // core reset, already synchronized
  input  logic          scan_en,
  input  logic          core_idle,        // no slot valid and no AXI transfer open
  output logic [63:0]   ring_base,        // core copy of the geometry
  output logic [63:0]   ctx_base,
  output logic [3:0]    ring_log2,
  input  logic [3:0]    plane_up_seen,
  input  logic          failover_active,
  input  logic          table_full,
  input  logic [2:0]    count_add [10]    // per counter, in register order from ACK_OUT_OF_RANGE
);
endmodule
