// Retransmit descriptor cache of one transport engine.
module rdc_top #(
  parameter int REISSUE_DEPTH = 4
) (
  // CLOCKS AND RESETS
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  // POST AND PLANE STATUS, NORTH
  input  logic          post_valid,
  output logic          post_ready,
  input  logic [159:0]  post_data,
  input  logic [3:0]    plane_up,

  // ACKNOWLEDGMENT, EAST
  input  logic          ack0_valid,
  output logic          ack0_ready,
  input  logic [63:0]   ack0_data,
  input  logic          ack1_valid,
  output logic          ack1_ready,
  input  logic [63:0]   ack1_data,
  input  logic          ack2_valid,
  output logic          ack2_ready,
  input  logic [63:0]   ack2_data,
  input  logic          ack3_valid,
  output logic          ack3_ready,
  input  logic [63:0]   ack3_data,

  // REISSUE, EAST
  output logic          reissue0_valid,
  input  logic          reissue0_ready,
  output logic [159:0]  reissue0_data,
  output logic          reissue1_valid,
  input  logic          reissue1_ready,
  output logic [159:0]  reissue1_data,
  output logic          reissue2_valid,
  input  logic          reissue2_ready,
  output logic [159:0]  reissue2_data,
  output logic          reissue3_valid,
  input  logic          reissue3_ready,
  output logic [159:0]  reissue3_data,

  // AXI4 MASTER, WEST
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [63:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [255:0]  axi_wdata,
  output logic [31:0]   axi_wstrb,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [1:0]    axi_bresp,
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [63:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [255:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,

  // REGISTER RING, WEST
  input  logic          ring_in_valid,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [31:0]   ring_out_data,

  // TEST, NORTH
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);
endmodule
