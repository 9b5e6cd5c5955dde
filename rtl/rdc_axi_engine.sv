// AXI4 master for spills, record writes, fills and record fetches, with the outstanding-write table.
module rdc_axi_engine (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // OVERFLOW SPILLS, 16 B each, no backpressure
  input  logic          spill_valid,
  input  logic [63:0]   spill_addr,       // 16-byte aligned
  input  logic [127:0]  spill_data,
  output logic [4:0]    spill_free,       // registered free entries of the 16-entry spill queue

  // BURST WRITES (window spills and record writes)
  input  logic          bw_valid,
  output logic          bw_ready,
  input  logic [63:0]   bw_addr,          // 32-byte aligned
  input  logic [2:0]    bw_len,           // beats minus one
  input  logic          bwd_valid,
  output logic          bwd_ready,
  input  logic [255:0]  bwd_data,
  input  logic [31:0]   bwd_strb,
  input  logic          bwd_last,

  // READS (fills and record fetches)
  input  logic          rd_valid,
  output logic          rd_ready,
  input  logic [63:0]   rd_addr,          // 32-byte aligned
  input  logic [2:0]    rd_len,           // beats minus one
  input  logic [3:0]    rd_tag,
  output logic          rdata_valid,      // no backpressure: a requester issues only reads it can take
  output logic [255:0]  rdata_data,
  output logic [3:0]    rdata_tag,
  output logic          rdata_last,

  output logic          idle,             // no queued or open transfer
  output logic [1:0]    error_count,      // error responses taken this cycle

  // AXI4 MASTER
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
  input  logic          axi_rlast
);
endmodule
