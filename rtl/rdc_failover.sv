// Failover sequencer: plane-drop walk, refetch of evicted windows, and PSN-order replay through the staging buffers.
module rdc_failover
  import rdc_pkg::*;
(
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
  output logic          copy_pending,
  output logic [7:0]    copy_slot,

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
  input  logic          window_other_owned,
  output logic          window_busy,
  output logic          window_read,
  output logic [7:0]    window_slot,
  input  logic          window_loaded,
  output logic          beat_valid,
  output logic [1:0]    beat_pair,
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
  input  logic [2:0]    queue_free [4],
  output logic [1:0]    queue_write [4],
  output logic [159:0]  queue_data [2],
  output logic [3:0]    queue_flush,

  output logic          active,
  output logic          count_job,
  output logic [1:0]    count_discarded
);

  // PLANE SAMPLING
  // The pin flops take plane_up with no logic in front. The first sample after
  // reset only sets the previous value, so the drop compare waits two cycles.
  logic [3:0] plane_previous;
  logic [1:0] primed;

  logic plane_clk;
  rdc_clock_gate u_plane_gate (.clk(clk), .enable(rst | ~primed[1] | (|plane_seen) | (|plane_previous)), .test_enable(scan_en), .gated_clk(plane_clk));

  always_ff @(posedge clk) begin
    plane_seen <= plane_up;
  end

  always_ff @(posedge plane_clk) begin
    if (rst) begin
      primed <= 2'b00;
    end else begin
      primed <= {primed[0], 1'b1};
    end
    plane_previous <= plane_seen;
  end

  assign drop = {4{primed[1]}} & plane_previous & ~plane_seen;

  // JOB STATE
  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_READ,
    JOB_WAIT,
    JOB_SETUP,
    JOB_LENGTH,
    JOB_LAYOUT,
    JOB_RUN,
    JOB_ABORT
  } job_phase_t;

  job_phase_t  job_phase;
  logic [7:0]  job_slot;
  logic [23:0] job_qpn;
  logic [1:0]  job_from_plane;
  logic [1:0]  job_to_plane;
  logic [23:0] job_from;
  logic [23:0] job_end;
  logic [23:0] job_base;
  logic [23:0] job_host_length;
  logic [23:0] job_total;
  logic [3:0]  job_number;
  logic        job_chain;
  logic        job_chained;
  logic        job_rebased;     // a start post reset the window since the job's state read
  logic        writer_done;
  logic        reader_done;
  logic        job_finish;
  logic [255:0] pending;
  logic [7:0]  pick_slot;
  logic        pick_slot_valid;
  logic [1:0]  plane_pointer;
  logic        plane_found;
  logic [1:0]  plane_choice;
  logic        job_dropped;

  // PLANE CHOICE
  logic [3:0] plane_rotated;

  assign plane_rotated = 4'({plane_seen, plane_seen} >> plane_pointer);
  assign plane_found = |plane_seen;

  always_comb begin
    plane_choice = plane_pointer;
    for (int step = 3; step >= 0; step--) begin
      if (plane_rotated[step]) begin
        plane_choice = plane_pointer + 2'(step);
      end
    end
  end

  // WALK AND JOB REQUESTS
  // The walk marks every open window on a dropped plane in one cycle, from the summary flops.
  logic [255:0] walk;
  logic         post_down;
  logic         post_on_job;
  logic         post_chain;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      walk[i] = summary_valid[i] & summary_open[i] & ~summary_busy[i] & drop[summary_plane[2*i +: 2]]
              & ~(victim_pending & (victim_pending_slot == 8'(i)));
    end
  end

  assign post_down = s6_valid & s6_post_accept & ~plane_seen[s6_op.plane];
  assign post_on_job = (job_phase != JOB_IDLE) & (s6_slot == job_slot);
  assign post_chain = post_down & post_on_job;

  // A slot that the miss handler holds as a victim never gets its busy bit. The handler passes the
  // replay that a post to a down plane owes such a slot to the victim's table entry instead.
  always_comb begin
    busy_set = walk;
    if (post_down && !summary_busy[s6_slot] && !(victim_pending && victim_pending_slot == s6_slot)) begin
      busy_set[s6_slot] = 1'b1;
    end
    if (fetch_job && !(victim_pending && victim_pending_slot == fetch_job_slot)) begin
      busy_set[fetch_job_slot] = 1'b1;
    end
  end

  logic pending_clk;
  rdc_clock_gate u_pending_gate (.clk(clk), .enable(rst | (|busy_set) | (job_phase == JOB_IDLE)), .test_enable(scan_en), .gated_clk(pending_clk));

  always_ff @(posedge pending_clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= busy_set | (pending & ~((job_phase == JOB_IDLE && pick_slot_valid && plane_found) ? (256'd1 << pick_slot) : 256'd0));
    end
  end

  // PENDING PICK
  logic [7:0] pick_next;
  logic       pick_next_valid;

  always_comb begin
    pick_next = '0;
    pick_next_valid = 1'b0;
    for (int i = 255; i >= 0; i--) begin
      if (pending[i]) begin
        pick_next = 8'(i);
        pick_next_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_slot_valid <= 1'b0;
      pick_slot <= '0;
    end else begin
      pick_slot_valid <= pick_next_valid & ~(job_phase == JOB_IDLE && pick_slot_valid && plane_found);
      pick_slot <= pick_next;
    end
  end

  // REFETCH OF EVICTED WINDOWS
  logic        refetch_active;
  logic        refetch_issued;
  logic [5:0]  refetch_index;
  logic [23:0] refetch_qpn;

  // A refetch into a set whose ways are all held by a job waits for the job to end.
  // A job that ends while the refetch is still on its way to the tag compare
  // would be missed by the arbiter's wait, so the sequencer keeps its own note.
  logic refetch_retry;

  logic refetch_clk;
  rdc_clock_gate u_refetch_gate (.clk(clk), .enable(rst | pick_valid | refetch_active), .test_enable(scan_en), .gated_clk(refetch_clk));

  always_ff @(posedge refetch_clk) begin
    if (rst) begin
      refetch_active <= 1'b0;
      refetch_issued <= 1'b0;
      refetch_retry <= 1'b0;
    end else if (!refetch_active) begin
      if (pick_valid) begin
        refetch_active <= 1'b1;
        refetch_issued <= 1'b0;
        refetch_retry <= 1'b0;
        refetch_index <= pick_index;
        refetch_qpn <= pick_qpn;
      end
    end else begin
      if (refetch_resolved || refetch_done) begin
        refetch_active <= 1'b0;
      end else if (granted && job_phase != JOB_READ) begin
        refetch_issued <= 1'b1;
      end else if (missed) begin
        refetch_issued <= 1'b0;
      end
      if (granted && job_phase != JOB_READ) begin
        refetch_retry <= 1'b0;
      end else if (busy_clear) begin
        refetch_retry <= 1'b1;
      end
    end
  end

  assign refetch_clear = refetch_active & (refetch_resolved | refetch_done);
  assign clear_index = refetch_index;
  assign clear_qpn = refetch_qpn;

  // OPERATION REQUEST
  always_comb begin
    request_op = '0;
    request_op.source = SRC_FAILOVER;
    if (job_phase == JOB_READ) begin
      request = 1'b1;
      request_op.kind = OP_JOB;
      request_op.qpn = {18'd0, job_slot[7:2]};
      request_op.way = job_slot[1:0];
    end else begin
      request = refetch_active & ~refetch_issued & (~held | refetch_retry);
      request_op.kind = OP_REFETCH;
      request_op.qpn = refetch_qpn;
    end
  end

  // JOB SEQUENCE
  logic [23:0] host_pairs_next;
  logic [23:0] chip_pairs_next;
  logic [23:0] chip_start;
  logic [23:0] host_pairs;
  logic [22:0] chip_first_pair;
  logic [23:0] chip_pairs;
  logic job_result;
  logic job_start;
  logic job_ranged;           // the job has read its state and holds its range
  logic [23:0] host_length_next;
  logic [23:0] chip_low;      // head - count at the state read
  logic [3:0]  job_count;
  logic [23:0] from_next;

  assign job_result = (job_phase == JOB_WAIT) & s6_valid & (s6_op.kind == OP_JOB);
  assign job_start = job_result & plane_found;
  // A chained job goes on from the end of the job before only while that PSN is not past the head.
  // This keeps the on-chip part within the count, so the writer always reaches its last chunk.
  assign from_next = (job_chained && !job_rebased && (s6_state.head - job_end) < 24'h800000) ? job_end : s6_state.base;
  assign host_length_next = ((chip_low - job_from) < 24'h800000) ? chip_low - job_from : 24'd0;
  assign job_dropped = ((job_phase == JOB_RUN) | (job_phase == JOB_SETUP) | (job_phase == JOB_LENGTH) | (job_phase == JOB_LAYOUT)) & drop[job_to_plane];
  assign job_finish = (job_phase == JOB_RUN) & writer_done & reader_done & ~(|drop);
  assign job_ranged = (job_phase == JOB_SETUP) | (job_phase == JOB_LENGTH) | (job_phase == JOB_LAYOUT) | (job_phase == JOB_RUN);

  logic job_clk;
  rdc_clock_gate u_job_gate (.clk(clk), .enable(rst | (job_phase != JOB_IDLE) | pick_slot_valid), .test_enable(scan_en), .gated_clk(job_clk));

  // CONNECTION MOVED DURING A JOB
  // The walk skips busy slots, so a drop of the plane that a post moved the connection to chains a further job.
  // The compare runs a cycle late from flops, and a job does not finish in a drop cycle, so that the compare still finds it.
  logic [3:0] drop_late;
  logic [1:0] slot_plane_late;
  logic       job_ranged_late;
  logic       move_chain;

  always_ff @(posedge job_clk) begin
    if (rst) begin
      drop_late <= '0;
      job_ranged_late <= 1'b0;
    end else begin
      drop_late <= drop;
      job_ranged_late <= job_ranged;
    end
    slot_plane_late <= summary_plane[2*job_slot +: 2];
  end

  assign move_chain = job_ranged & job_ranged_late & drop_late[slot_plane_late] & (slot_plane_late != job_to_plane);

  always_ff @(posedge job_clk) begin
    if (rst) begin
      job_phase <= JOB_IDLE;
      job_number <= 4'hf;
      plane_pointer <= '0;
      job_chain <= 1'b0;
      job_chained <= 1'b0;
    end else begin
      if (post_chain || move_chain) begin
        job_chain <= 1'b1;
      end
      if (s6_valid && s6_write && s6_slot == job_slot) begin
        job_base <= s6_state.base;
      end
      case (job_phase)
        JOB_IDLE: begin
          if (pick_slot_valid && plane_found) begin
            job_phase <= JOB_READ;
            job_slot <= pick_slot;
            job_chain <= 1'b0;
            job_chained <= 1'b0;
          end
        end
        JOB_READ: begin
          if (granted) begin
            job_phase <= JOB_WAIT;
          end
        end
        JOB_WAIT: begin
          // Planes can all drop between the grant and the result. The job then
          // stays pending with its slot busy and reads its state again once a plane is up.
          if (job_result && !plane_found) begin
            job_phase <= JOB_ABORT;
          end else if (job_start) begin
            job_phase <= JOB_SETUP;
            job_qpn <= s6_op.qpn;
            job_from_plane <= summary_plane[2*job_slot +: 2];
            job_to_plane <= plane_choice;
            plane_pointer <= plane_choice + 2'd1;
            job_from <= from_next;
            job_end <= s6_state.head;
            job_base <= s6_state.base;
            job_count <= s6_state.count;
            job_number <= job_number + 4'd1;
          end
        end
        JOB_SETUP: begin
          job_phase <= job_dropped ? JOB_ABORT : JOB_LENGTH;
          chip_low <= job_end - {20'd0, job_count};
        end
        JOB_LENGTH: begin
          job_phase <= job_dropped ? JOB_ABORT : JOB_LAYOUT;
          job_host_length <= host_length_next;
          job_total <= job_end - job_from;
        end
        JOB_LAYOUT: begin
          job_phase <= job_dropped ? JOB_ABORT : JOB_RUN;
          host_pairs <= host_pairs_next;
          chip_pairs <= chip_pairs_next;
          chip_first_pair <= chip_start[23:1];
        end
        JOB_RUN: begin
          if (job_dropped) begin
            job_phase <= JOB_ABORT;
          end else if (job_finish) begin
            // A post in the last cycle of the job still chains, since the busy bit is not yet clear.
            if (job_chain || post_chain || move_chain) begin
              job_phase <= JOB_READ;
              job_chain <= 1'b0;
              job_chained <= 1'b1;
            end else begin
              job_phase <= JOB_IDLE;
            end
          end
        end
        JOB_ABORT: begin
          // Restart from the current base once the bus and buffers are quiet and a plane is up.
          if (writer_done && reader_done && plane_found) begin
            job_phase <= JOB_READ;
            job_chained <= 1'b0;
          end
        end
        default: begin
          job_phase <= JOB_IDLE;
        end
      endcase
    end
  end

  // WINDOW RESTART DURING A JOB
  // A post with the start bit moves base and head of the job's connection, so a chained job
  // after it starts from the new base and not from the end of the job before.
  always_ff @(posedge job_clk) begin
    if (rst) begin
      job_rebased <= 1'b0;
    end else if (job_result) begin
      job_rebased <= 1'b0;
    end else if (s6_valid && s6_post_accept && s6_op.start && post_on_job) begin
      job_rebased <= 1'b1;
    end
  end

  assign count_job = job_start;
  assign busy_clear = job_finish & ~job_chain & ~post_chain & ~move_chain & ~job_dropped;
  assign busy_clear_slot = job_slot;
  assign job_plane_write = job_start;
  assign job_plane_slot = job_slot;
  assign job_plane = plane_choice;
  assign active = (|pending) | (job_phase != JOB_IDLE) | refetch_active | pick_valid;

  // ROW LAYOUT OF THE JOB
  logic [22:0] host_first_pair;
  logic [23:0] host_last;
  logic [23:0] chip_last;

  assign host_first_pair = job_from[23:1];
  assign host_last = job_from + job_host_length - 24'd1;
  assign chip_last = job_end - 24'd1;
  assign host_pairs_next = (job_host_length == 24'd0) ? 24'd0 : {1'b0, host_last[23:1] - host_first_pair + 23'd1};
  assign chip_start = job_from + job_host_length;
  assign chip_pairs_next = (job_total == job_host_length) ? 24'd0 : {1'b0, chip_last[23:1] - chip_start[23:1] + 23'd1};

  // STAGING BUFFERS
  logic [1:0]   buffer_full;
  logic [1:0]   buffer_final;
  logic [6:0]   buffer_host_rows [2];
  logic [6:0]   buffer_rows [2];
  logic [22:0]  buffer_host_pair [2];
  logic         write_buffer;
  logic         read_buffer;
  logic         sram_write [2];
  logic [5:0]   sram_write_address;
  logic [255:0] sram_write_data;
  logic         sram_read [2];
  logic [5:0]   sram_read_address;
  logic [255:0] sram_read_data [2];

  // Every macro input leaves a flop placed beside the buffers. The write data
  // flops are shared, because only one buffer is written in a cycle and the two
  // macros are stacked with their pins on one side.
  logic [255:0] fill_wdata;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic       fill_ce;
    logic       fill_we;
    logic [5:0] fill_addr;

    logic port_clk;
    rdc_clock_gate u_port_gate (.clk(clk), .enable(rst | sram_write[b] | sram_read[b] | fill_ce), .test_enable(scan_en), .gated_clk(port_clk));

    always_ff @(posedge port_clk) begin
      if (rst) begin
        fill_ce <= 1'b0;
        fill_we <= 1'b0;
      end else begin
        fill_ce <= sram_write[b] | sram_read[b];
        fill_we <= sram_write[b];
      end
      fill_addr <= sram_write[b] ? sram_write_address : sram_read_address;
    end

    rdc_sram_fill u_buffer (
      .clk   (clk),
      .ce    (fill_ce),
      .we    (fill_we),
      .addr  (fill_addr),
      .wdata (fill_wdata),
      .rdata (sram_read_data[b])
    );
  end

  logic fill_data_clk;
  rdc_clock_gate u_fill_data_gate (.clk(clk), .enable(sram_write[0] | sram_write[1]), .test_enable(scan_en), .gated_clk(fill_data_clk));

  always_ff @(posedge fill_data_clk) begin
    fill_wdata <= sram_write_data;
  end

  // READER STATE
  logic [6:0]  read_row;
  logic        reading;
  logic        row_issued;      // the read is in the macro input flops
  logic        row_valid;       // SRAM output is a row of this job
  logic        row_buffer;
  logic        reader_release;
  logic [2:0]  queue_room;
  logic        read_issue;
  logic [1:0]  rows_in_flight;

  // WRITER
  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_HOST,
    WRITE_HOST_WAIT,
    WRITE_WINDOW,
    WRITE_WINDOW_LOAD,
    WRITE_CHIP,
    WRITE_CHIP_DRAIN
  } write_phase_t;

  write_phase_t write_phase;
  logic [23:0]  host_issued;      // host pairs issued to the bus for the job
  logic [6:0]   chunk_issued;     // host pairs issued for this buffer
  logic [6:0]   chunk_host_rows;
  logic [6:0]   write_row;        // host rows received for this buffer
  logic [22:0]  chunk_host_pair;
  logic [2:0]   chip_index;
  logic         chunk_final;
  logic         chunk_last;       // the chunk in the buffer being written ends the job
  logic [23:0]  host_left;
  logic [6:0]   chunk_target;
  logic [2:0]   burst_beats;
  logic [6:0]   ring_pairs_mask;
  logic [22:0]  read_pair;
  logic         writer_start;
  logic         aborting;

  assign aborting = (job_phase == JOB_ABORT) | job_dropped;
  assign host_left = host_pairs - host_issued;
  assign ring_pairs_mask = ~(7'h7f << (ring_log2 - 4'd1));
  assign read_pair = host_first_pair + host_issued[22:0];

  // A buffer takes up to 64 rows, and the on-chip rows go with the last host rows when they fit.
  always_comb begin
    logic [23:0] with_chip;
    with_chip = host_left + chip_pairs;
    chunk_final = with_chip <= 24'd64;
    chunk_target = (host_left > 24'd64) ? 7'd64 : 7'(host_left);
  end

  always_comb begin
    logic [7:0] to_end;
    logic [6:0] left;
    to_end = {1'b0, ring_pairs_mask} + 8'd1 - {1'b0, read_pair[6:0] & ring_pairs_mask};
    left = chunk_host_rows - chunk_issued;
    burst_beats = 3'd7;
    if ({1'b0, left} < 8'd8) begin
      burst_beats = 3'(left - 7'd1);
    end
    if (to_end < 8'd8 && to_end < {1'b0, left}) begin
      burst_beats = 3'(to_end - 8'd1);
    end
  end

  assign writer_start = (write_phase == WRITE_IDLE) & (job_phase == JOB_RUN) & ~writer_done & ~aborting & ~buffer_full[write_buffer];
  assign rd_valid = (write_phase == WRITE_HOST) & (chunk_issued != chunk_host_rows) & ~aborting;
  assign rd_addr = ring_address(ring_base, ring_log2, job_qpn, {read_pair, 1'b0});
  assign rd_len = burst_beats;
  assign window_busy = (write_phase == WRITE_WINDOW_LOAD) | (write_phase == WRITE_CHIP) | (write_phase == WRITE_CHIP_DRAIN);
  assign window_read = (write_phase == WRITE_WINDOW) & ~window_other_want & ~window_other_owned;
  assign window_slot = job_slot;
  assign beat_valid = (write_phase == WRITE_CHIP) & ~aborting;
  assign beat_pair = chip_first_pair[1:0] + chip_index[1:0] + job_slot[3:2] + job_slot[1:0];
  // From the job's state read until its window copy is loaded, posts that would spill from the slot wait.
  assign copy_pending = ((job_phase == JOB_RUN) & ~writer_done & (write_phase != WRITE_CHIP) & (write_phase != WRITE_CHIP_DRAIN)) | (job_phase == JOB_WAIT) | (job_phase == JOB_READ) | (job_phase == JOB_SETUP) | (job_phase == JOB_LENGTH) | (job_phase == JOB_LAYOUT);
  assign copy_slot = job_slot;

  logic [2:0] chip_written;

  always_comb begin
    sram_write_address = write_row[5:0];
    sram_write_data = rdata_data;
    if (write_phase == WRITE_CHIP || write_phase == WRITE_CHIP_DRAIN) begin
      sram_write_address = 6'(chunk_host_rows + {4'd0, chip_written});
      sram_write_data = bus_data;
    end
    sram_write[0] = 1'b0;
    sram_write[1] = 1'b0;
    sram_write[write_buffer] = rdata_valid | (bus_valid & window_busy);
  end

  logic write_clk;
  rdc_clock_gate u_write_gate (.clk(clk), .enable(rst | (write_phase != WRITE_IDLE) | writer_start | (job_phase != JOB_RUN) | rdata_valid | bus_valid | reader_release | job_result), .test_enable(scan_en), .gated_clk(write_clk));

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_phase <= WRITE_IDLE;
      write_buffer <= 1'b0;
      writer_done <= 1'b1;
      host_issued <= '0;
      buffer_full <= '0;
    end else begin
      if (job_start) begin
        writer_done <= 1'b0;
        host_issued <= '0;
      end
      if (rdata_valid) begin
        write_row <= write_row + 7'd1;
      end
      if (bus_valid && window_busy) begin
        chip_written <= chip_written + 3'd1;
      end
      case (write_phase)
        WRITE_IDLE: begin
          if (writer_start) begin
            write_phase <= WRITE_HOST;
            chunk_host_rows <= chunk_final ? 7'(host_left) : chunk_target;
            chunk_last <= chunk_final;
            chunk_host_pair <= read_pair;
            chunk_issued <= '0;
            write_row <= '0;
            chip_written <= '0;
            chip_index <= '0;
          end
          if (aborting) begin
            writer_done <= 1'b1;
          end
        end
        WRITE_HOST: begin
          if (aborting) begin
            write_phase <= WRITE_HOST_WAIT;
          end else if (rd_valid && rd_ready) begin
            chunk_issued <= chunk_issued + 7'(burst_beats) + 7'd1;
            host_issued <= host_issued + 24'(burst_beats) + 24'd1;
          end else if (chunk_issued == chunk_host_rows) begin
            write_phase <= WRITE_HOST_WAIT;
          end
        end
        WRITE_HOST_WAIT: begin
          if (write_row == chunk_issued) begin
            if (aborting) begin
              write_phase <= WRITE_IDLE;
              writer_done <= 1'b1;
            end else if (chunk_last && chip_pairs != 24'd0) begin
              write_phase <= WRITE_WINDOW;
            end else begin
              write_phase <= WRITE_IDLE;
              buffer_full[write_buffer] <= 1'b1;
              buffer_final[write_buffer] <= chunk_last;
              buffer_host_rows[write_buffer] <= chunk_host_rows;
              buffer_rows[write_buffer] <= chunk_host_rows;
              buffer_host_pair[write_buffer] <= chunk_host_pair;
              write_buffer <= ~write_buffer;
              writer_done <= chunk_last;
            end
          end
        end
        WRITE_WINDOW: begin
          if (aborting) begin
            write_phase <= WRITE_IDLE;
            writer_done <= 1'b1;
          end else if (window_read) begin
            write_phase <= WRITE_WINDOW_LOAD;
          end
        end
        WRITE_WINDOW_LOAD: begin
          if (window_loaded) begin
            write_phase <= WRITE_CHIP;
          end
        end
        WRITE_CHIP: begin
          chip_index <= chip_index + 3'd1;
          if (aborting || 24'(chip_index) + 24'd1 == chip_pairs) begin
            write_phase <= WRITE_CHIP_DRAIN;
          end
        end
        WRITE_CHIP_DRAIN: begin
          if (aborting) begin
            write_phase <= WRITE_IDLE;
            writer_done <= 1'b1;
          end else if (24'(chip_written) == chip_pairs) begin
            write_phase <= WRITE_IDLE;
            buffer_full[write_buffer] <= 1'b1;
            buffer_final[write_buffer] <= 1'b1;
            buffer_host_rows[write_buffer] <= chunk_host_rows;
            buffer_rows[write_buffer] <= chunk_host_rows + 7'(chip_pairs);
            buffer_host_pair[write_buffer] <= chunk_host_pair;
            write_buffer <= ~write_buffer;
            writer_done <= 1'b1;
          end
        end
        default: begin
          write_phase <= WRITE_IDLE;
        end
      endcase
      if (reader_release) begin
        buffer_full[read_buffer] <= 1'b0;
      end
      if (aborting) begin
        buffer_full <= '0;
      end
    end
  end

  // READER

  assign reading = buffer_full[read_buffer] & (job_phase == JOB_RUN) & ~aborting;
  assign queue_room = queue_free[job_to_plane];
  assign read_issue = reading & (read_row != buffer_rows[read_buffer]) & ({1'b0, queue_room} >= 4'd2 + {rows_in_flight, 1'b0});
  assign reader_release = reading & (read_row == buffer_rows[read_buffer]) & (rows_in_flight == 2'd0);
  assign reader_done = ~buffer_full[0] & ~buffer_full[1] & (rows_in_flight == 2'd0);

  always_comb begin
    sram_read[0] = 1'b0;
    sram_read[1] = 1'b0;
    sram_read[read_buffer] = read_issue;
    sram_read_address = read_row[5:0];
  end

  logic         out_valid;
  logic [1:0]   out_write;
  logic [159:0] out_data [2];
  logic [1:0]   out_plane;

  logic read_clk;
  rdc_clock_gate u_read_gate (.clk(clk), .enable(rst | reading | row_issued | row_valid | out_valid | reader_release | aborting), .test_enable(scan_en), .gated_clk(read_clk));

  logic issued_buffer;

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_buffer <= 1'b0;
      read_row <= '0;
      row_issued <= 1'b0;
      row_valid <= 1'b0;
      rows_in_flight <= '0;
    end else begin
      row_issued <= read_issue;
      row_valid <= row_issued;
      issued_buffer <= read_buffer;
      row_buffer <= issued_buffer;
      rows_in_flight <= rows_in_flight + {1'b0, read_issue} - {1'b0, out_valid};
      if (read_issue) begin
        read_row <= read_row + 7'd1;
      end
      if (reader_release) begin
        read_buffer <= ~read_buffer;
        read_row <= '0;
      end
      if (aborting) begin
        read_buffer <= write_buffer;
        read_row <= '0;
      end
    end
  end

  // ROW TO DESCRIPTORS
  // The PSNs of a row and their place in the job are found when the row is read, the base compare a cycle later.
  logic        issue_host;
  logic [22:0] issue_pair;
  logic [1:0]  issue_in_job;
  logic        row_host;
  logic [22:0] row_pair;
  logic [1:0]  in_job;
  logic [1:0]  send;
  logic [1:0]  acknowledged;
  logic [23:0] half_psn [2];

  // The row's pair follows a register, and only the first row of a buffer starts from the buffer's fields.
  logic        next_host;
  logic [22:0] next_pair;
  logic        following_host;
  logic [22:0] following_pair;

  always_comb begin
    if (read_row == 7'd0) begin
      issue_host = buffer_host_rows[read_buffer] != 7'd0;
      issue_pair = issue_host ? buffer_host_pair[read_buffer] : chip_first_pair;
    end else begin
      issue_host = next_host;
      issue_pair = next_pair;
    end
    following_host = issue_host & (read_row + 7'd1 != buffer_host_rows[read_buffer]);
    following_pair = (issue_host & ~following_host) ? chip_first_pair : issue_pair + 23'd1;
    for (int h = 0; h < 2; h++) begin
      logic [23:0] offset;
      offset = {issue_pair, 1'(h)} - job_from;
      issue_in_job[h] = issue_host ? (offset < job_host_length) : (offset >= job_host_length) & (offset < job_total);
    end
  end

  logic        issued_host;
  logic [22:0] issued_pair;
  logic [1:0]  issued_in_job;

  always_ff @(posedge read_clk) begin
    issued_host <= issue_host;
    issued_pair <= issue_pair;
    issued_in_job <= issue_in_job;
    row_host <= issued_host;
    row_pair <= issued_pair;
    in_job <= issued_in_job;
    if (read_issue) begin
      next_host <= following_host;
      next_pair <= following_pair;
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_psn[h] = {row_pair, 1'(h)};
      acknowledged[h] = (half_psn[h] - job_base) >= 24'h800000;
      send[h] = row_valid & in_job[h] & ~acknowledged[h];
    end
  end

  always_ff @(posedge read_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_write <= '0;
      count_discarded <= '0;
    end else begin
      out_valid <= row_valid;
      out_write <= (send == 2'b10) ? 2'b01 : send;
      out_plane <= job_to_plane;
      count_discarded <= {1'b0, row_valid & in_job[0] & acknowledged[0]} + {1'b0, row_valid & in_job[1] & acknowledged[1]};
      for (int h = 0; h < 2; h++) begin
        logic        use_high;
        logic [23:0] psn;
        use_high = (h == 0) ? (send == 2'b10) : 1'b1;
        psn = half_psn[use_high ? 1 : 0];
        out_data[h] <= {job_number, row_host, psn == job_end - 24'd1, job_from_plane, job_qpn,
                        use_high ? sram_read_data[row_buffer][255:128] : sram_read_data[row_buffer][127:0]};
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      queue_write[q] = (out_valid && out_plane == 2'(q) && !aborting) ? out_write : 2'b00;
      queue_flush[q] = job_dropped & (job_to_plane == 2'(q));
    end
    queue_data = out_data;
  end

`ifndef SYNTHESIS
  // SLOT AND JOB CHECKS
  // Flops start at random values in simulation, so the checks wait for the first reset.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(victim_pending && busy_set[victim_pending_slot]))
        else $error("slot %0d gets its busy bit while the miss handler holds it as a victim", victim_pending_slot);
      assert ((busy_set & ~summary_valid) == '0)
        else $error("busy bit set on a slot that is not valid");
      assert (!(job_result && !summary_valid[job_slot]))
        else $error("job on slot %0d read its state while the slot is not valid", job_slot);
      assert (!(job_phase == JOB_LAYOUT && chip_pairs_next > 24'd5))
        else $error("job on slot %0d has %0d on-chip rows", job_slot, chip_pairs_next);
    end
  end
`endif

endmodule
