// Retransmit descriptor cache of one transport engine.
module rdc_top #(
  parameter int REISSUE_DEPTH = 5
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

  import rdc_pkg::*;

  // CORE RESET
  logic port_rst;
  logic rst;

  rdc_reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .port_rst(port_rst), .rst(rst));

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // GEOMETRY
  logic [63:0] ring_base;
  logic [63:0] ctx_base;
  logic [3:0]  ring_log2;

  // POST AND ACKNOWLEDGMENT PORTS
  logic        post_head_valid;
  op_t         post_head_op;
  logic [3:0]  ack_head_valid;
  op_t         ack_head_op [4];
  logic [2:0]  descriptor_entry;
  logic [127:0] descriptor;
  logic         descriptor_down;
  logic [3:0]   plane_seen;
  logic [3:0]   drop;
  logic [3:0]   reissue_sent;
  logic [2:0]  nak_count;
  logic [SOURCES-1:0] grant;
  logic        post_rollback;
  logic        post_replay;
  logic [2:0]  post_rollback_entry;
  logic        post_commit;
  logic [3:0]  ack_rollback;
  logic [2:0]  ack_rollback_entry;
  logic [3:0]  ack_commit;
  logic [SOURCES-1:0] hold_set;

  rdc_post_path u_post (
    .clk             (clk),
    .port_rst        (port_rst),
    .rst             (rst),
    .scan_en         (scan_en),
    .post_valid      (post_valid),
    .post_ready      (post_ready),
    .post_data       (post_data),
    .head_valid      (post_head_valid),
    .head_op         (post_head_op),
    .grant           (grant[SRC_POST]),
    .rollback        (post_rollback),
    .rollback_entry  (post_rollback_entry),
    .commit          (post_commit),
    .miss            (hold_set[SRC_POST]),
    .read_entry      (descriptor_entry),
    .read_descriptor (descriptor),
    .read_down       (descriptor_down),
    .plane_seen      (plane_seen),
    .drop            (drop)
  );

  rdc_ack_path u_ack (
    .clk            (clk),
    .port_rst       (port_rst),
    .rst            (rst),
    .scan_en        (scan_en),
    .ack_valid      ({ack3_valid, ack2_valid, ack1_valid, ack0_valid}),
    .ack_ready      ({ack3_ready, ack2_ready, ack1_ready, ack0_ready}),
    .ack_data       ('{ack0_data, ack1_data, ack2_data, ack3_data}),
    .head_valid     (ack_head_valid),
    .head_op        (ack_head_op),
    .grant          (grant[4:1]),
    .rollback       (ack_rollback),
    .rollback_entry (ack_rollback_entry),
    .commit         (ack_commit),
    .miss           (hold_set[4:1]),
    .nak_count      (nak_count)
  );

  // OPERATION ARBITER
  logic               failover_request;
  op_t                failover_op;
  logic               handler_request;
  op_t                handler_op;
  logic [SOURCES-1:0] kill;
  logic [SOURCES-1:0] held;
  logic               wake;
  logic               grant_valid;
  op_t                grant_op;

  rdc_op_arbiter u_arbiter (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .request     ({handler_request, failover_request, ack_head_valid, post_head_valid}),
    .request_op  ('{post_head_op, ack_head_op[0], ack_head_op[1], ack_head_op[2], ack_head_op[3], failover_op, handler_op}),
    .block       (kill),
    .hold_set    (hold_set),
    .wake        (wake),
    .held        (held),
    .grant       (grant),
    .grant_valid (grant_valid),
    .grant_op    (grant_op)
  );

  // SLOT SUMMARY AND EVICTED-WINDOW TABLE
  logic [5:0]   compare_set;
  logic [3:0]   compare_valid;
  logic [3:0]   compare_valid_seen;
  logic [5:0]   victim_set;
  logic [3:0]   victim_valid;
  logic [3:0]   victim_open;
  logic [3:0]   victim_busy;
  logic [15:0]  victim_mask;
  logic [1:0]   victim_pointer;
  logic [255:0] summary_valid;
  logic [255:0] summary_open;
  logic [255:0] summary_busy;
  logic [511:0] summary_plane;
  logic [1023:0] summary_mask;
  logic         clear_valid;
  logic [7:0]   clear_slot;
  logic         victim_pending;
  logic [7:0]   victim_pending_slot;
  logic         pointer_write;
  logic [5:0]   pointer_set;
  logic [1:0]   pointer_value;
  logic         summary_write;
  logic [7:0]   summary_slot;
  logic         summary_open_value;
  logic         summary_set_valid;
  logic         summary_plane_write;
  logic [1:0]   summary_plane_value;
  logic         summary_post;
  logic         summary_start;
  logic         s6_post_down;
  logic [3:0]   fill_mask;
  logic [255:0] busy_set;
  logic         busy_clear;
  logic [7:0]   busy_clear_slot;
  logic         job_plane_write;
  logic [7:0]   job_plane_slot;
  logic [1:0]   job_plane;

  rdc_slot_summary u_summary (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .compare_set       (compare_set),
    .compare_valid     (compare_valid),
    .victim_set        (victim_set),
    .victim_valid      (victim_valid),
    .victim_open       (victim_open),
    .victim_busy       (victim_busy),
    .victim_mask       (victim_mask),
    .victim_pointer    (victim_pointer),
    .valid             (summary_valid),
    .open              (summary_open),
    .busy              (summary_busy),
    .plane             (summary_plane),
    .mask              (summary_mask),
    .clear_valid       (clear_valid),
    .clear_slot        (clear_slot),
    .pointer_write     (pointer_write),
    .pointer_set       (pointer_set),
    .pointer_value     (pointer_value),
    .state_write       (summary_write),
    .state_slot        (summary_slot),
    .state_open        (summary_open_value),
    .state_set_valid   (summary_set_valid),
    .state_plane_write (summary_plane_write),
    .state_plane       (summary_plane_value),
    .state_post        (summary_post),
    .state_start       (summary_start),
    .state_post_owed   (s6_post_down),
    .fill_mask         (fill_mask),
    .drop              (drop),
    .busy_set          (busy_set),
    .busy_clear        (busy_clear),
    .busy_clear_slot   (busy_clear_slot),
    .job_plane_write   (job_plane_write),
    .job_plane_slot    (job_plane_slot),
    .job_plane         (job_plane)
  );

  logic [23:0] lookup_qpn;
  logic        lookup_hit;
  logic        s4_table_hit;
  logic [5:0]  s4_table_index;
  logic        table_query_refetch;
  logic [3:0]  table_query_mask;
  logic [5:0]  lookup_index;
  logic        table_write;
  logic [5:0]  table_write_index;
  logic        table_write_valid;
  logic [23:0] table_write_qpn;
  logic [3:0]  table_write_mask;
  logic        table_write_refetch;
  logic [5:0]  table_free_index;
  logic        table_full;
  logic        pick_valid;
  logic [5:0]  pick_index;
  logic [23:0] pick_qpn;
  logic        refetch_clear;
  logic [5:0]  refetch_clear_index;
  logic [23:0] refetch_clear_qpn;

  rdc_evict_table u_table (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .lookup_qpn    (lookup_qpn),
    .lookup_hit    (lookup_hit),
    .lookup_index  (lookup_index),
    .write         (table_write),
    .write_index   (table_write_index),
    .write_valid   (table_write_valid),
    .write_qpn     (table_write_qpn),
    .write_mask    (table_write_mask),
    .write_refetch (table_write_refetch),
    .free_index    (table_free_index),
    .full          (table_full),
    .drop          (drop),
    .pick_valid    (pick_valid),
    .pick_index    (pick_index),
    .pick_qpn      (pick_qpn),
    .refetch_clear (refetch_clear),
    .clear_index   (refetch_clear_index),
    .clear_qpn     (refetch_clear_qpn),
    .query_index   (s4_table_index),
    .query_refetch (table_query_refetch),
    .query_mask    (table_query_mask)
  );

  // TAG STAGES
  // The valid bit that the miss handler clears in this cycle is already clear at the tag compare,
  // so no operation can hit the victim after the cycle of its choice.
  assign compare_valid_seen = compare_valid & ~((clear_valid && clear_slot[7:2] == compare_set) ? 4'd1 << clear_slot[1:0] : 4'd0);

  logic        empty_hold;
  logic [2:0]  empty_entry;
  logic [1:0]  empty_way;
  logic        fill5_valid;
  logic [23:0] fill5_qpn;
  logic [1:0]  fill5_way;
  logic        fill6_valid;
  logic [23:0] fill6_qpn;
  logic [1:0]  fill6_way;
  logic        s3_valid;
  op_t         s3_op;
  logic        s4_valid;
  op_t         s4_op;
  logic        s4_hit;
  logic [1:0]  s4_way;
  logic [71:0] s4_tags;

  rdc_tag_store u_tags (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .grant_valid    (grant_valid),
    .grant_op       (grant_op),
    .kill           (kill),
    .fill5_valid    (fill5_valid),
    .fill5_qpn      (fill5_qpn),
    .fill5_way      (fill5_way),
    .fill6_valid    (fill6_valid),
    .fill6_qpn      (fill6_qpn),
    .fill6_way      (fill6_way),
    .compare_set    (compare_set),
    .compare_valid  (compare_valid_seen),
    .lookup_qpn     (lookup_qpn),
    .lookup_hit     (lookup_hit),
    .lookup_index   (lookup_index),
    .empty_hold     (empty_hold),
    .empty_entry    (empty_entry),
    .empty_way      (empty_way),
    .s4_valid       (s4_valid),
    .s4_op          (s4_op),
    .s4_hit         (s4_hit),
    .s4_way         (s4_way),
    .s4_tags        (s4_tags),
    .s4_table_hit   (s4_table_hit),
    .s4_table_index (s4_table_index),
    .s3_valid       (s3_valid),
    .s3_op          (s3_op)
  );

  // STATE STAGES
  logic         handler_idle;
  state_t       fill_state;
  logic         refetch_resolved;
  logic         s4_miss_wait;
  logic [1:0]   bank_buffer_used [8];
  logic [4:0]   spill_free;
  logic         bank_write;
  logic [2:0]   bank_write_bank;
  logic [7:0]   bank_write_slot;
  logic [127:0] bank_write_data;
  logic         bank_write_spill;
  logic [63:0]  bank_write_spill_address;
  logic         spill_request;
  logic         s6_valid;
  op_t          s6_op;
  logic [7:0]   s6_slot;
  state_t       s6_state;
  logic         s6_write;
  logic         s6_post_accept;
  logic         s5_valid;
  op_t          s5_op;
  logic [7:0]   s5_slot;
  logic         count_unknown;
  logic         count_mismatch;
  logic         count_overflow;
  logic         count_out_of_range;

  rdc_window_state u_state (
    .clk                      (clk),
    .rst                      (rst),
    .scan_en                  (scan_en),
    .ring_base                (ring_base),
    .ring_log2                (ring_log2),
    .s4_valid                 (s4_valid),
    .s4_op                    (s4_op),
    .s4_hit                   (s4_hit),
    .s4_way                   (s4_way),
    .s4_table_hit             (s4_table_hit),
    .handler_idle             (handler_idle),
    .fill_state               (fill_state),
    .kill                     (kill),
    .post_rollback            (post_rollback),
    .post_replay              (post_replay),
    .post_rollback_entry      (post_rollback_entry),
    .post_commit              (post_commit),
    .ack_rollback             (ack_rollback),
    .ack_rollback_entry       (ack_rollback_entry),
    .ack_commit               (ack_commit),
    .hold_set                 (hold_set),
    .refetch_resolved         (refetch_resolved),
    .s4_miss_wait             (s4_miss_wait),
    .descriptor_entry         (descriptor_entry),
    .descriptor               (descriptor),
    .descriptor_down          (descriptor_down),
    .plane_seen               (plane_seen),
    .drop                     (drop),
    .bank_buffer_used         (bank_buffer_used),
    .spill_free               (spill_free),
    .bank_write               (bank_write),
    .bank_write_bank          (bank_write_bank),
    .bank_write_slot          (bank_write_slot),
    .bank_write_data          (bank_write_data),
    .bank_write_spill         (bank_write_spill),
    .bank_write_spill_address (bank_write_spill_address),
    .summary_write            (summary_write),
    .summary_slot             (summary_slot),
    .summary_open             (summary_open_value),
    .summary_set_valid        (summary_set_valid),
    .summary_plane_write      (summary_plane_write),
    .summary_plane            (summary_plane_value),
    .summary_post             (summary_post),
    .summary_start            (summary_start),
    .fill5_valid              (fill5_valid),
    .fill5_qpn                (fill5_qpn),
    .fill5_way                (fill5_way),
    .fill6_valid              (fill6_valid),
    .fill6_qpn                (fill6_qpn),
    .fill6_way                (fill6_way),
    .s6_valid                 (s6_valid),
    .s6_op                    (s6_op),
    .s6_slot                  (s6_slot),
    .s6_state                 (s6_state),
    .s6_write                 (s6_write),
    .s6_post_accept           (s6_post_accept),
    .s6_post_down             (s6_post_down),
    .s5_valid                 (s5_valid),
    .s5_op                    (s5_op),
    .s5_slot                  (s5_slot),
    .count_unknown            (count_unknown),
    .count_mismatch           (count_mismatch),
    .count_overflow           (count_overflow),
    .count_out_of_range       (count_out_of_range)
  );

  assign spill_request = bank_write & bank_write_spill;

  // MISS HANDLER
  logic         fetch_job;
  logic [7:0]   fetch_job_slot;
  logic         refetch_done;
  logic         handler_wake;
  logic         count_table_wait;
  logic         handler_window_owned;
  logic         handler_window_read;
  logic [7:0]   handler_window_slot;
  logic         handler_beat_valid;
  logic [1:0]   handler_beat_pair;
  logic         window_blocked;
  logic         window_loaded;
  logic [1023:0] window_data;
  logic [255:0] bus_data;
  logic         bw_valid;
  logic         bw_ready;
  logic [63:0]  bw_addr;
  logic [2:0]   bw_len;
  logic         bwd_valid;
  logic         bwd_ready;
  logic [255:0] bwd_data;
  logic [31:0]  bwd_strb;
  logic         bwd_last;
  logic         handler_rd_valid;
  logic [63:0]  handler_rd_addr;
  logic         failover_rd_valid;
  logic [63:0]  failover_rd_addr;
  logic [2:0]   failover_rd_len;
  logic         rd_ready;
  logic         rdata_valid;
  logic [255:0] rdata_data;
  logic [3:0]   rdata_tag;

  // The core never reads the window in a cycle with an overflow spill read of the banks.
  assign window_blocked = spill_request;

  rdc_miss_handler u_handler (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .ring_base           (ring_base),
    .ctx_base            (ctx_base),
    .ring_log2           (ring_log2),
    .plane_up            (plane_seen),
    .drop                (drop),
    .miss                (s4_miss_wait),
    .miss_op             (s4_op),
    .miss_tags           (s4_tags),
    .miss_table_hit      (s4_table_hit),
    .miss_table_index    (s4_table_index),
    .miss_table_refetch  (table_query_refetch),
    .miss_table_mask     (table_query_mask),
    .idle                (handler_idle),
    .s3_valid            (s3_valid),
    .s3_op               (s3_op),
    .s5_valid            (s5_valid),
    .s5_op               (s5_op),
    .s5_slot             (s5_slot),
    .s6_valid            (s6_valid),
    .s6_op               (s6_op),
    .s6_slot             (s6_slot),
    .s6_state            (s6_state),
    .s6_post_accept      (s6_post_accept),
    .s6_post_down        (s6_post_down),
    .post_replay         (post_replay),
    .victim_set          (victim_set),
    .victim_valid        (victim_valid),
    .victim_open         (victim_open),
    .victim_busy         (victim_busy),
    .victim_pointer      (victim_pointer),
    .victim_mask_set     (victim_mask),
    .summary_plane       (summary_plane),
    .clear_valid         (clear_valid),
    .clear_slot          (clear_slot),
    .victim_pending      (victim_pending),
    .victim_pending_slot (victim_pending_slot),
    .pointer_write       (pointer_write),
    .pointer_set         (pointer_set),
    .pointer_value       (pointer_value),
    .table_full          (table_full),
    .table_free_index    (table_free_index),
    .table_write         (table_write),
    .table_write_index   (table_write_index),
    .table_write_valid   (table_write_valid),
    .table_write_qpn     (table_write_qpn),
    .table_write_mask    (table_write_mask),
    .table_write_refetch (table_write_refetch),
    .request             (handler_request),
    .request_op          (handler_op),
    .granted             (grant[SRC_HANDLER]),
    .fill_state          (fill_state),
    .fill_mask           (fill_mask),
    .wake                (handler_wake),
    .refetch_done        (refetch_done),
    .fetch_job           (fetch_job),
    .fetch_job_slot      (fetch_job_slot),
    .count_table_wait    (count_table_wait),
    .source_commit       ({2'b00, ack_commit, post_commit}),
    .empty_hold          (empty_hold),
    .empty_entry         (empty_entry),
    .empty_way           (empty_way),
    .window_other_busy   (window_blocked),
    .window_owned        (handler_window_owned),
    .window_read         (handler_window_read),
    .window_slot         (handler_window_slot),
    .window_loaded       (window_loaded),
    .beat_valid          (handler_beat_valid),
    .beat_pair           (handler_beat_pair),
    .bus_data            (bus_data),
    .bw_valid            (bw_valid),
    .bw_ready            (bw_ready),
    .bw_addr             (bw_addr),
    .bw_len              (bw_len),
    .bwd_valid           (bwd_valid),
    .bwd_ready           (bwd_ready),
    .bwd_data            (bwd_data),
    .bwd_strb            (bwd_strb),
    .bwd_last            (bwd_last),
    .rd_valid            (handler_rd_valid),
    .rd_ready            (rd_ready),
    .rd_addr             (handler_rd_addr),
    .rdata_valid         (rdata_valid),
    .rdata_data          (rdata_data),
    .rdata_mine          (rdata_tag == 4'd1)
  );

  // Waiting misses retry after a fill, a window that closes or a job that ends.
  assign wake = handler_wake | busy_clear | (summary_write & ~summary_open_value & (s6_op.kind == OP_ACK));

  // FAILOVER SEQUENCER
  // A retry of the refetch before can still resolve at stage 4 after its fill, so a resolve
  // counts only for the QPN that the sequencer is refetching now. Otherwise it would clear the
  // refetch bit of the next table entry, whose job would then be lost.
  logic refetch_resolved_own;

  assign refetch_resolved_own = refetch_resolved & (s4_op.qpn == refetch_clear_qpn);

  logic [2:0]   queue_free [4];
  logic [1:0]   queue_write [4];
  logic [3:0]   queue_source;
  logic [159:0] queue_data_host [2];
  logic [31:0]  queue_tag_chip [4];
  logic [3:0]   queue_flush;
  logic [7:0]   bank_taken;
  logic [7:0]   xbar_read;
  logic [7:0]   xbar_slot [8];
  logic [3:0]   select_load;
  logic [2:0]   select_bank [4];
  logic [127:0] select_data [4];
  logic         failover_active;
  logic         count_job;
  logic [2:0]   count_discarded;

  rdc_failover #(.REISSUE_DEPTH(REISSUE_DEPTH)) u_failover (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .plane_up          (plane_up),
    .plane_seen        (plane_seen),
    .drop              (drop),
    .ring_base         (ring_base),
    .ring_log2         (ring_log2),
    .summary_valid     (summary_valid),
    .summary_open      (summary_open),
    .summary_busy      (summary_busy),
    .summary_plane     (summary_plane),
    .summary_mask      (summary_mask),
    .victim_pending    (victim_pending),
    .victim_pending_slot (victim_pending_slot),
    .busy_set          (busy_set),
    .busy_clear        (busy_clear),
    .busy_clear_slot   (busy_clear_slot),
    .job_plane_write   (job_plane_write),
    .job_plane_slot    (job_plane_slot),
    .job_plane         (job_plane),
    .request           (failover_request),
    .request_op        (failover_op),
    .granted           (grant[SRC_FAILOVER]),
    .held              (held[SRC_FAILOVER]),
    .missed            (hold_set[SRC_FAILOVER]),
    .s6_valid          (s6_valid),
    .s6_op             (s6_op),
    .s6_slot           (s6_slot),
    .s6_state          (s6_state),
    .s6_write          (s6_write),
    .s6_post_accept    (s6_post_accept),
    .s6_post_down      (s6_post_down),
    .s6_spill          (spill_request),
    .fetch_job         (fetch_job),
    .fetch_job_slot    (fetch_job_slot),
    .refetch_resolved  (refetch_resolved_own),
    .refetch_done      (refetch_done),
    .pick_valid        (pick_valid),
    .pick_index        (pick_index),
    .pick_qpn          (pick_qpn),
    .refetch_clear     (refetch_clear),
    .clear_index       (refetch_clear_index),
    .clear_qpn         (refetch_clear_qpn),
    .bank_taken        (bank_taken),
    .xbar_read         (xbar_read),
    .xbar_slot         (xbar_slot),
    .select_load       (select_load),
    .select_bank       (select_bank),
    .rd_valid          (failover_rd_valid),
    .rd_ready          (rd_ready & ~handler_rd_valid),
    .rd_addr           (failover_rd_addr),
    .rd_len            (failover_rd_len),
    .rdata_valid       (rdata_valid & (rdata_tag == 4'd0)),
    .rdata_data        (rdata_data),
    .queue_sent        (reissue_sent),
    .queue_write       (queue_write),
    .queue_source      (queue_source),
    .queue_data_host   (queue_data_host),
    .queue_tag_chip    (queue_tag_chip),
    .queue_flush       (queue_flush),
    .active            (failover_active),
    .count_job         (count_job),
    .count_discarded   (count_discarded)
  );

  // DESCRIPTOR BANKS AND CROSSBAR
  logic         spill_valid;
  logic [127:0] spill_data;

  rdc_bank_array u_banks (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .wr_valid      (bank_write),
    .wr_bank       (bank_write_bank),
    .wr_slot       (bank_write_slot),
    .wr_data       (bank_write_data),
    .wr_spill      (bank_write_spill),
    .wbuf_used     (bank_buffer_used),
    .spill_valid   (spill_valid),
    .spill_data    (spill_data),
    .win_valid     (handler_window_read),
    .win_slot      (handler_window_slot),
    .win_owned     (handler_window_owned),
    .win_loaded    (window_loaded),
    .win_data      (window_data),
    .bank_taken    (bank_taken),
    .xbar_read     (xbar_read),
    .xbar_slot     (xbar_slot)
  );

  rdc_read_bus u_read_bus (
    .clk         (clk),
    .scan_en     (scan_en),
    .win_data    (window_data),
    .beat_valid  (handler_beat_valid),
    .beat_pair   (handler_beat_pair),
    .bus_data    (bus_data),
    .select_load (select_load),
    .select_bank (select_bank),
    .select_data (select_data)
  );

  // REISSUE QUEUES
  logic [3:0]   reissue_valid;
  logic [3:0]   reissue_ready;
  logic [159:0] reissue_data [4];

  assign reissue_ready = {reissue3_ready, reissue2_ready, reissue1_ready, reissue0_ready};

  for (genvar q = 0; q < 4; q++) begin : g_reissue
    logic [159:0] queue_data [2];

    assign queue_data[0] = queue_source[q] ? {queue_tag_chip[q], select_data[q]} : queue_data_host[0];
    assign queue_data[1] = queue_data_host[1];

    rdc_reissue_queue #(.DEPTH(REISSUE_DEPTH)) u_queue (
      .clk       (clk),
      .port_rst  (port_rst),
      .rst       (rst),
      .scan_en   (scan_en),
      .flush     (queue_flush[q]),
      .wr_valid  (queue_write[q]),
      .wr_data   (queue_data),
      .free      (queue_free[q]),
      .out_valid (reissue_valid[q]),
      .out_ready (reissue_ready[q]),
      .out_data  (reissue_data[q]),
      .sent      (reissue_sent[q])
    );
  end

  assign reissue0_valid = reissue_valid[0];
  assign reissue1_valid = reissue_valid[1];
  assign reissue2_valid = reissue_valid[2];
  assign reissue3_valid = reissue_valid[3];
  assign reissue0_data = reissue_data[0];
  assign reissue1_data = reissue_data[1];
  assign reissue2_data = reissue_data[2];
  assign reissue3_data = reissue_data[3];

  // SPILL AND FILL ENGINE
  logic       axi_idle;
  logic [1:0] axi_error_count;

  rdc_axi_engine u_axi (
    .clk          (clk),
    .port_rst     (port_rst),
    .rst          (rst),
    .scan_en      (scan_en),
    .spill_request (spill_request),
    .spill_addr   (bank_write_spill_address),
    .spill_valid  (spill_valid),
    .spill_data   (spill_data),
    .spill_free   (spill_free),
    .bw_valid     (bw_valid),
    .bw_ready     (bw_ready),
    .bw_addr      (bw_addr),
    .bw_len       (bw_len),
    .bwd_valid    (bwd_valid),
    .bwd_ready    (bwd_ready),
    .bwd_data     (bwd_data),
    .bwd_strb     (bwd_strb),
    .bwd_last     (bwd_last),
    .rd_valid     (handler_rd_valid | failover_rd_valid),
    .rd_ready     (rd_ready),
    .rd_addr      (handler_rd_valid ? handler_rd_addr : failover_rd_addr),
    .rd_len       (handler_rd_valid ? 3'd0 : failover_rd_len),
    .rd_tag       ({3'd0, handler_rd_valid}),
    .rdata_valid  (rdata_valid),
    .rdata_data   (rdata_data),
    .rdata_tag    (rdata_tag),
    .idle         (axi_idle),
    .error_count  (axi_error_count),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast)
  );

  // REGISTER RING AND COUNTERS
  // Counter increments are registered, because the reissue sends follow the ready inputs.
  logic [2:0] count_add [10];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 10; i++) begin
        count_add[i] <= '0;
      end
    end else begin
      count_add[0] <= 3'(count_out_of_range);
      count_add[1] <= 3'(count_unknown);
      count_add[2] <= nak_count;
      count_add[3] <= 3'(count_overflow);
      count_add[4] <= 3'(count_mismatch);
      count_add[5] <= 3'(count_table_wait);
      count_add[6] <= 3'(axi_error_count);
      count_add[7] <= 3'(count_job);
      count_add[8] <= 3'(reissue_sent[0]) + 3'(reissue_sent[1]) + 3'(reissue_sent[2]) + 3'(reissue_sent[3]);
      count_add[9] <= 3'(count_discarded);
    end
  end

  rdc_reg_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .port_rst        (port_rst),
    .rst             (rst),
    .scan_en         (scan_en),
    .core_idle       (~(|summary_valid) & axi_idle),
    .ring_base       (ring_base),
    .ctx_base        (ctx_base),
    .ring_log2       (ring_log2),
    .plane_up_seen   (plane_seen),
    .failover_active (failover_active),
    .table_full      (table_full),
    .count_add       (count_add)
  );

endmodule
