// Sequencer given the read data of its own accepted reads only.
module rdc_failover_fed
  import rdc_pkg::*;
#(
  parameter int REISSUE_DEPTH = 5
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // PLANES AND GEOMETRY
  input  logic [3:0]    plane_up,          // port
  output logic [3:0]    plane_seen,
  output logic [3:0]    drop,
  input  logic [63:0]   ring_base,
  input  logic [3:0]    ring_log2,

  // SLOT SUMMARY
  input  logic [255:0]  summary_valid,
  input  logic [255:0]  summary_open,
  input  logic [255:0]  summary_busy,
  input  logic [511:0]  summary_plane,
  input  logic [1023:0] summary_mask,      // planes with unacknowledged descriptors, bit 4*slot + plane
  input  logic          victim_pending,
  input  logic [7:0]    victim_pending_slot,
  output logic [255:0]  busy_set,
  output logic          busy_clear,
  output logic [7:0]    busy_clear_slot,
  output logic          job_plane_write,
  output logic [7:0]    job_plane_slot,
  output logic [1:0]    job_plane,

  // PIPELINE
  output logic          request,
  output op_t           request_op,
  input  logic          granted,
  input  logic          held,
  input  logic          missed,            // the sequencer's refetch missed at the tag compare
  input  logic          s6_valid,
  input  op_t           s6_op,
  input  logic [7:0]    s6_slot,
  input  state_t        s6_state,
  input  logic          s6_write,
  input  logic          s6_post_accept,
  input  logic          s6_post_down,      // the post at stage 6 owes a job
  input  logic          s6_spill,          // the post at stage 6 spills PSN psn - 8

  // MISS HANDLER AND TABLE
  input  logic          fetch_job,
  input  logic [7:0]    fetch_job_slot,
  input  logic          refetch_resolved,
  input  logic          refetch_done,
  input  logic          pick_valid,
  input  logic [5:0]    pick_index,
  input  logic [23:0]   pick_qpn,
  output logic          refetch_clear,
  output logic [5:0]    clear_index,
  output logic [23:0]   clear_qpn,

  // BANK CROSSBAR
  input  logic [7:0]    bank_taken,        // a window read, spill read or full write buffer has the bank
  output logic [7:0]    xbar_read,
  output logic [7:0]    xbar_slot [8],
  output logic [3:0]    select_load,       // the plane select register takes a channel register
  output logic [2:0]    select_bank [4],

  // HOST READS
  output logic          rd_valid,
  input  logic          rd_ready,
  output logic [63:0]   rd_addr,
  output logic [2:0]    rd_len,
  input  logic          rdata_valid,
  input  logic [255:0]  rdata_data,

  // REISSUE QUEUES
  input  logic [3:0]    queue_sent,
  output logic [1:0]    queue_write [4],
  output logic [3:0]    queue_source,      // the queue takes the crossbar descriptor
  output logic [159:0]  queue_data_host [2],
  output logic [31:0]   queue_tag_chip [4], // bits 159:128 of each plane's crossbar descriptor
  output logic [3:0]    queue_flush,

  output logic          active,
  output logic          count_job,
  output logic [2:0]    count_discarded
);

  logic [7:0] beats_owed;
  logic       beat_taken;

  // BUS RULE
  // A beat reaches the sequencer only while its accepted reads still owe
  // beats. The fabric takes its reset with the core, so no beat of a read
  // accepted before a core reset returns after it.
  assign beat_taken = rdata_valid & (beats_owed != 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_owed <= '0;
    end else begin
      beats_owed <= beats_owed + ((rd_valid & rd_ready) ? {5'd0, rd_len} + 8'd1 : 8'd0) - {7'd0, beat_taken};
    end
  end

  rdc_failover #(.REISSUE_DEPTH(REISSUE_DEPTH)) u_failover (
    .rdata_valid (beat_taken),
    .*
  );

endmodule
