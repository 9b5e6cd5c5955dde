// Sequencer with its queue data shown only where a reissue queue takes it.
module rdc_failover_taken
  import rdc_pkg::*;
#(
  parameter int REISSUE_DEPTH = 4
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
  input  logic [7:0]    hazard_slot,       // slot at stage 4
  input  logic          hazard_post,       // a post leaves stage 4
  output logic          hazard,            // a job of that slot still needs its window copy
  input  logic          copy_hold,         // a post was held at stage 5 for a copy
  input  logic [7:0]    copy_hold_slot,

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

  // WINDOW REGISTER AND READ BUS
  input  logic          window_other_want,
  input  logic          window_handler_want,
  input  logic          window_other_owned,
  output logic          window_busy,
  output logic          window_read,
  output logic [7:0]    window_slot,
  input  logic          window_loaded,
  output logic          beat_valid,
  output logic [2:0]    beat_half,
  input  logic          bus_valid,
  input  logic [255:0]  bus_data,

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
  output logic [3:0]    queue_source,      // the queue takes the on-chip path's row
  output logic [159:0]  queue_taken [4][2],
  output logic [3:0]    queue_flush,

  output logic          active,
  output logic          count_job,
  output logic [2:0]    count_discarded
);

  logic [159:0] queue_data_host [2];
  logic [159:0] queue_data_chip [2];

  rdc_failover #(.REISSUE_DEPTH(REISSUE_DEPTH)) u_failover (.*);

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int h = 0; h < 2; h++) begin
        queue_taken[q][h] = queue_write[q][h] ? (queue_source[q] ? queue_data_chip[h] : queue_data_host[h]) : 160'd0;
      end
    end
  end

endmodule
