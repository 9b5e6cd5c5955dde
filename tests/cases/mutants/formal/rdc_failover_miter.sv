// Sequencer against its copy with a staging buffer's access enable held at 1.
module rdc_failover_miter
  import rdc_pkg::*;
#(
  parameter int BUFFER = 0,        // buffer whose access enable the copy holds at 1
  parameter bit BARE = 0           // also compare the sequencer's own queue data outputs
) (
  input  logic          clk,
  input  logic          rst,
  input  logic [3:0]    plane_up,
  input  logic [63:0]   ring_base,
  input  logic [3:0]    ring_log2,
  input  logic [255:0]  summary_valid,
  input  logic [255:0]  summary_open,
  input  logic [255:0]  summary_busy,
  input  logic [511:0]  summary_plane,
  input  logic          victim_pending,
  input  logic [7:0]    victim_pending_slot,
  input  logic          granted,
  input  logic          held,
  input  logic          missed,
  input  logic          s6_valid,
  input  op_t           s6_op,
  input  logic [7:0]    s6_slot,
  input  state_t        s6_state,
  input  logic          s6_write,
  input  logic          s6_post_accept,
  input  logic          s6_post_down,
  input  logic          s6_spill,
  input  logic [7:0]    hazard_slot,
  input  logic          hazard_post,
  input  logic          copy_hold,
  input  logic [7:0]    copy_hold_slot,
  input  logic          fetch_job,
  input  logic [7:0]    fetch_job_slot,
  input  logic          refetch_resolved,
  input  logic          refetch_done,
  input  logic          pick_valid,
  input  logic [5:0]    pick_index,
  input  logic [23:0]   pick_qpn,
  input  logic          window_other_want,
  input  logic          window_handler_want,
  input  logic          window_other_owned,
  input  logic          window_loaded,
  input  logic          bus_valid,
  input  logic [255:0]  bus_data,
  input  logic          rd_ready,
  input  logic          rdata_valid,
  input  logic [255:0]  rdata_data,
  input  logic [3:0]    queue_sent
);

  // RESET
  // The reset is held for the first two cycles and is free after them.
  logic       first = 1'b1;
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always_comb begin
    if (reset_edges != 2'd2) begin
      assume (rst);
    end
    assert (!first || reset_edges == 2'd0);
  end

  // DESIGN AND MUTANT
  `define PORTS \
    .clk, .rst, .scan_en(1'b0), .plane_up, .ring_base, .ring_log2, .summary_valid, .summary_open, \
    .summary_busy, .summary_plane, .victim_pending, .victim_pending_slot, .granted, .held, .missed, \
    .s6_valid, .s6_op, .s6_slot, .s6_state, .s6_write, .s6_post_accept, .s6_post_down, .s6_spill, \
    .hazard_slot, .hazard_post, .copy_hold, .copy_hold_slot, .fetch_job, .fetch_job_slot, \
    .refetch_resolved, .refetch_done, .pick_valid, .pick_index, .pick_qpn, .window_other_want, \
    .window_handler_want, .window_other_owned, .window_loaded, .bus_valid, .bus_data, .rd_ready, \
    .rdata_valid, .rdata_data, .queue_sent

  logic [3:0]   plane_seen      [2];
  logic [3:0]   drop            [2];
  logic [255:0] busy_set        [2];
  logic         busy_clear      [2];
  logic [7:0]   busy_clear_slot [2];
  logic         job_plane_write [2];
  logic [7:0]   job_plane_slot  [2];
  logic [1:0]   job_plane       [2];
  logic         request         [2];
  op_t          request_op      [2];
  logic         hazard          [2];
  logic         refetch_clear   [2];
  logic [5:0]   clear_index     [2];
  logic [23:0]  clear_qpn       [2];
  logic         window_busy     [2];
  logic         window_read     [2];
  logic [7:0]   window_slot     [2];
  logic         beat_valid      [2];
  logic [2:0]   beat_half       [2];
  logic         rd_valid        [2];
  logic [63:0]  rd_addr         [2];
  logic [2:0]   rd_len          [2];
  logic [1:0]   queue_write     [2][4];
  logic [3:0]   queue_source    [2];
  logic [159:0] queue_taken     [2][4][2];
  logic [3:0]   queue_flush     [2];
  logic         active          [2];
  logic         count_job       [2];
  logic [2:0]   count_discarded [2];

  `define OUTPUTS(i) \
    .plane_seen(plane_seen[i]), .drop(drop[i]), .busy_set(busy_set[i]), .busy_clear(busy_clear[i]), \
    .busy_clear_slot(busy_clear_slot[i]), .job_plane_write(job_plane_write[i]), \
    .job_plane_slot(job_plane_slot[i]), .job_plane(job_plane[i]), .request(request[i]), \
    .request_op(request_op[i]), .hazard(hazard[i]), .refetch_clear(refetch_clear[i]), \
    .clear_index(clear_index[i]), .clear_qpn(clear_qpn[i]), .window_busy(window_busy[i]), \
    .window_read(window_read[i]), .window_slot(window_slot[i]), .beat_valid(beat_valid[i]), \
    .beat_half(beat_half[i]), .rd_valid(rd_valid[i]), .rd_addr(rd_addr[i]), .rd_len(rd_len[i]), \
    .queue_write(queue_write[i]), .queue_source(queue_source[i]), .queue_taken(queue_taken[i]), \
    .queue_flush(queue_flush[i]), .active(active[i]), .count_job(count_job[i]), \
    .count_discarded(count_discarded[i])

  rdc_failover_taken        gold   (`PORTS, `OUTPUTS(0));
  rdc_failover_taken_mutant mutant (`PORTS, `OUTPUTS(1));

  // OUTPUTS
  always_comb begin
    begin
      assert (plane_seen[0] == plane_seen[1]);
      assert (drop[0] == drop[1]);
      assert (busy_set[0] == busy_set[1]);
      assert (busy_clear[0] == busy_clear[1]);
      assert (busy_clear_slot[0] == busy_clear_slot[1]);
      assert (job_plane_write[0] == job_plane_write[1]);
      assert (job_plane_slot[0] == job_plane_slot[1]);
      assert (job_plane[0] == job_plane[1]);
      assert (request[0] == request[1]);
      assert (request_op[0] == request_op[1]);
      assert (hazard[0] == hazard[1]);
      assert (refetch_clear[0] == refetch_clear[1]);
      assert (clear_index[0] == clear_index[1]);
      assert (clear_qpn[0] == clear_qpn[1]);
      assert (window_busy[0] == window_busy[1]);
      assert (window_read[0] == window_read[1]);
      assert (window_slot[0] == window_slot[1]);
      assert (beat_valid[0] == beat_valid[1]);
      assert (beat_half[0] == beat_half[1]);
      assert (rd_valid[0] == rd_valid[1]);
      assert (rd_addr[0] == rd_addr[1]);
      assert (rd_len[0] == rd_len[1]);
      assert (queue_write[0] == queue_write[1]);
      assert (queue_source[0] == queue_source[1]);
      assert (queue_taken[0] == queue_taken[1]);
      assert (queue_flush[0] == queue_flush[1]);
      assert (active[0] == active[1]);
      assert (count_job[0] == count_job[1]);
      assert (count_discarded[0] == count_discarded[1]);
      if (BARE) begin
        assert (gold.queue_data_host == mutant.queue_data_host);
        assert (gold.queue_data_chip == mutant.queue_data_chip);
      end
    end
  end

  // RELATION
  // Both copies power up in one state, since the mutant changes logic and no register. From then
  // on every register pair is equal but those of the mutated buffer's port and read path.
  `define GOLD gold.u_failover
  `define MUTANT mutant.u_failover
  `define SAME(name) (`GOLD.name == `MUTANT.name)
  `define HOLDS(condition) if (first) assume (condition); assert (condition);

  localparam int OTHER = 1 - BUFFER;

  logic read_last = 1'b0;          // the mutated buffer read in the cycle before

  always_ff @(posedge clk) begin
    read_last <= `GOLD.g_buffer[BUFFER].fill_ce & ~`GOLD.g_buffer[BUFFER].fill_we;
  end

  always_comb begin
    // plane sampling and refetch
    `HOLDS(`SAME(plane_seen))
    `HOLDS(`SAME(plane_previous))
    `HOLDS(`SAME(primed))
    `HOLDS(`SAME(drop_late))
    `HOLDS(`SAME(refetch_active))
    `HOLDS(`SAME(refetch_issued))
    `HOLDS(`SAME(refetch_retry))
    `HOLDS(`SAME(refetch_index))
    `HOLDS(`SAME(refetch_qpn))
    `HOLDS(`SAME(pending))
    `HOLDS(`SAME(pick_slot))
    `HOLDS(`SAME(pick_slot_valid))
    `HOLDS(`SAME(gap_timer))

    // job entries
    for (int e = 0; e < 16; e++) begin
      `HOLDS(3'(`GOLD.phase[e]) == 3'(`MUTANT.phase[e]))
    end
    `HOLDS(`SAME(job_slot))
    `HOLDS(`SAME(job_qpn))
    `HOLDS(`SAME(job_from))
    `HOLDS(`SAME(job_split))
    `HOLDS(`SAME(job_end))
    `HOLDS(`SAME(job_base))
    `HOLDS(`SAME(job_number))
    `HOLDS(`SAME(old_plane))
    `HOLDS(`SAME(new_plane))
    `HOLDS(`SAME(post_plane))
    `HOLDS(`SAME(job_lane))
    `HOLDS(`SAME(chip_row))
    `HOLDS(`SAME(host_rows))
    `HOLDS(`SAME(chip_rows))
    `HOLDS(`SAME(planed))
    `HOLDS(`SAME(copied))
    `HOLDS(`SAME(taken))
    `HOLDS(`SAME(dead))
    `HOLDS(`SAME(ended))
    `HOLDS(`SAME(follow))
    `HOLDS(`SAME(chained))
    `HOLDS(`SAME(rebased))
    `HOLDS(`SAME(held_copy))
    `HOLDS(`SAME(restart))
    `HOLDS(`SAME(prior))
    `HOLDS(`SAME(posted))
    `HOLDS(`SAME(rows_stale))
    `HOLDS(`SAME(end_count))
    `HOLDS(`SAME(job_counter))
    `HOLDS(`SAME(order_entry))
    `HOLDS(`SAME(order_skip))
    `HOLDS(`SAME(order_write))
    `HOLDS(`SAME(order_result))
    `HOLDS(`SAME(order_place))
    `HOLDS(`SAME(setup_valid))
    `HOLDS(`SAME(setup_entry))

    // lanes, placement and host reads
    `HOLDS(`SAME(lane_job))
    `HOLDS(`SAME(lane_first))
    `HOLDS(`SAME(lane_last))
    `HOLDS(`SAME(host_head))
    `HOLDS(`SAME(host_tail))
    `HOLDS(`SAME(host_count))
    `HOLDS(`SAME(chip_head))
    `HOLDS(`SAME(chip_tail))
    `HOLDS(`SAME(chip_count))
    `HOLDS(`SAME(lane_pos))
    `HOLDS(`SAME(host_ready))
    `HOLDS(`SAME(chip_ready))
    `HOLDS(`SAME(head_job))
    `HOLDS(`SAME(placing))
    `HOLDS(`SAME(place_lane))
    `HOLDS(`SAME(place_left))
    `HOLDS(`SAME(pass_valid))
    `HOLDS(`SAME(pass_slot))
    `HOLDS(`SAME(host_job))
    `HOLDS(`SAME(host_lane))
    `HOLDS(`SAME(host_row))
    `HOLDS(`SAME(host_first))
    `HOLDS(`SAME(host_last_pointer))
    `HOLDS(`SAME(host_active))
    `HOLDS(`SAME(host_entry))
    `HOLDS(`SAME(host_issued))
    `HOLDS(`SAME(host_next_row))
    `HOLDS(`SAME(host_lane_now))
    `HOLDS(`SAME(host_pair))
    `HOLDS(`SAME(host_shift))
    `HOLDS(`SAME(burst_lane))
    `HOLDS(`SAME(burst_row))
    `HOLDS(`SAME(burst_count))
    `HOLDS(`SAME(burst_shift))
    `HOLDS(`SAME(burst_skip))
    `HOLDS(`SAME(burst_first))
    `HOLDS(`SAME(burst_last))
    `HOLDS(`SAME(beat_index))
    `HOLDS(`SAME(held_high))
    `HOLDS(`SAME(read_pointer))
    `HOLDS(`SAME(plane_pointer))
    `HOLDS(`SAME(credit))

    // window copies
    `HOLDS(`SAME(load_active))
    `HOLDS(`SAME(load_entry))
    `HOLDS(`SAME(beats_active))
    `HOLDS(`SAME(beats_entry))
    `HOLDS(`SAME(beats_next))
    `HOLDS(`SAME(beats_total))
    `HOLDS(`SAME(beats_row))
    `HOLDS(`SAME(beats_lane))
    `HOLDS(`SAME(beats_half))
    `HOLDS(`SAME(beats_force))
    `HOLDS(`SAME(direct_select))
    `HOLDS(`SAME(direct_half))
    `HOLDS(`SAME(copy_write))
    `HOLDS(`SAME(copy_write_row))
    `HOLDS(`SAME(copy_write_lane))

    // row pipeline and outputs
    `HOLDS(`SAME(issue_first))
    `HOLDS(`SAME(job_plane_write))
    `HOLDS(`SAME(job_plane_slot))
    `HOLDS(`SAME(job_plane))
    `HOLDS(`SAME(issue_valid))
    `HOLDS(`SAME(row_valid))
    `HOLDS(`SAME(issue_job))
    `HOLDS(`SAME(issue_offset))
    `HOLDS(`SAME(row_flags))
    `HOLDS(`SAME(row_job))
    `HOLDS(`SAME(row_psn))
    `HOLDS(`SAME(issue_direct))
    `HOLDS(`SAME(row_direct))
    `HOLDS(`SAME(count_discarded))
    `HOLDS(`SAME(out_valid))
    `HOLDS(`SAME(out_write))
    `HOLDS(`SAME(out_plane))
    `HOLDS(`SAME(out_job))
    `HOLDS(`SAME(out_data[OTHER]))

    // staging buffers
    // Writes are the same in both, so both arrays hold the same words. The other buffer's port
    // is unchanged.
    `HOLDS(`SAME(g_buffer[0].u_buffer.u_ram.mem))
    `HOLDS(`SAME(g_buffer[1].u_buffer.u_ram.mem))
    `HOLDS(`SAME(g_buffer[0].fill_wdata))
    `HOLDS(`SAME(g_buffer[1].fill_wdata))
    `HOLDS(`SAME(g_buffer[OTHER].fill_ce))
    `HOLDS(`SAME(g_buffer[OTHER].fill_we))
    `HOLDS(`SAME(g_buffer[OTHER].fill_addr))
    `HOLDS(`SAME(g_buffer[OTHER].u_buffer.u_ram.rd_out))

    // mutated buffer at power-up
    if (first) begin
      assume (`SAME(g_buffer[BUFFER].fill_ce));
      assume (`SAME(g_buffer[BUFFER].fill_we));
      assume (`SAME(g_buffer[BUFFER].fill_addr));
      assume (`SAME(g_buffer[BUFFER].u_buffer.u_ram.rd_out));
      assume (`SAME(out_data[BUFFER]));
    end

    // The copy's port loads in every cycle, writes where the design writes and reads where the
    // design reads.
    assert (!`GOLD.g_buffer[BUFFER].fill_ce || `MUTANT.g_buffer[BUFFER].fill_ce);
    assert ((`MUTANT.g_buffer[BUFFER].fill_ce & `MUTANT.g_buffer[BUFFER].fill_we)
            == (`GOLD.g_buffer[BUFFER].fill_ce & `GOLD.g_buffer[BUFFER].fill_we));
    assert (!`GOLD.g_buffer[BUFFER].fill_ce || `SAME(g_buffer[BUFFER].fill_addr));

    // The read output is equal in the cycle after a read, and the output register of the path is
    // equal where it holds a row.
    assert (!read_last || `SAME(g_buffer[BUFFER].u_buffer.u_ram.rd_out));
    assert (!`GOLD.out_valid[BUFFER] || `SAME(out_data[BUFFER]));

    // From the first reset on, a row in the pipeline was read from the buffer, and only an output
    // register that holds a row writes a queue.
    if (!first) begin
      assert (!(`GOLD.issue_valid[BUFFER] && !(BUFFER == 1 && `GOLD.issue_direct))
              || (`GOLD.g_buffer[BUFFER].fill_ce && !`GOLD.g_buffer[BUFFER].fill_we));
      assert (!(`GOLD.row_valid[BUFFER] && !(BUFFER == 1 && `GOLD.row_direct)) || read_last);
      assert (`GOLD.out_write[BUFFER] == 2'b00 || `GOLD.out_valid[BUFFER]);
    end
  end

endmodule
