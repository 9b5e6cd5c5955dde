// Failover sequencer: plane-drop walk, refetch of evicted windows, and replay of up to sixteen jobs on three lanes.
module rdc_failover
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
  output logic [159:0]  queue_data_host [2],
  output logic [159:0]  queue_data_chip [2],
  output logic [3:0]    queue_flush,

  output logic          active,
  output logic          count_job,
  output logic [2:0]    count_discarded
);

  localparam int JOBS = 16;
  localparam int LISTS = 16;        // grant, lane and host-read lists, indexed by 4-bit pointers
  localparam int LANES = 3;
  localparam int QUEUE_ROWS = 21;
  localparam int PIECE_ROWS = 16;
  localparam int BURSTS = 16;
  localparam logic [2:0] CREDITS = 3'(REISSUE_DEPTH + 1);

  // PLANE SAMPLING
  // The pin flops take plane_up with no logic in front. The first sample after
  // reset only sets the previous value, so the drop compare waits two cycles.
  logic [3:0] plane_previous;
  logic [1:0] primed;
  logic       plane_found;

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
  assign plane_found = |plane_seen;

  logic [3:0] drop_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_late <= '0;
    end else begin
      drop_late <= drop;
    end
  end

  // JOB ENTRIES
  typedef enum logic [2:0] {
    PHASE_FREE,
    PHASE_READ,
    PHASE_WAIT,
    PHASE_SETUP,
    PHASE_PLACE,
    PHASE_RUN,
    PHASE_END
  } phase_t;

  phase_t      phase      [JOBS];
  logic [7:0]  job_slot   [JOBS];
  logic [23:0] job_qpn    [JOBS];
  logic [23:0] job_from   [JOBS];
  logic [23:0] job_split  [JOBS];
  logic [23:0] job_end    [JOBS];
  logic [23:0] job_base   [JOBS];
  logic [3:0]  job_number [JOBS];
  logic [1:0]  old_plane  [JOBS];
  logic [1:0]  new_plane  [JOBS];
  logic [1:0]  post_plane [JOBS];
  logic [1:0]  job_lane   [JOBS];
  logic [4:0]  chip_row   [JOBS];
  logic [7:0]  host_rows  [JOBS];
  logic [2:0]  chip_rows  [JOBS];
  logic [JOBS-1:0] planed;
  logic [JOBS-1:0] copied;
  logic [JOBS-1:0] taken;         // the window read is out
  logic [JOBS-1:0] dead;
  logic [JOBS-1:0] ended;
  logic [JOBS-1:0] follow;
  logic [JOBS-1:0] chained;
  logic [JOBS-1:0] rebased;
  logic [JOBS-1:0] held_copy;
  logic [JOBS-1:0] restart;
  logic [JOBS-1:0] prior;         // a chained job that has no plane yet still answers for the plane of the job before
  logic [JOBS-1:0] posted;        // a post was accepted for the slot since the state read
  logic [JOBS-1:0] rows_stale;    // the split moved after the rows were counted
  logic [1:0]  end_count  [JOBS];

  logic       copy_candidate;      // a job waits for its window copy
  logic       gap_want;            // the sequencer asks for an empty turn
  logic [3:0] copy_choice;

  // Entry classes used by the snoops.
  logic [JOBS-1:0] ranged;        // the job has read its state
  logic [JOBS-1:0] slot_match;    // the entry holds the slot at stage 6
  logic [JOBS-1:0] live;

  always_comb begin
    for (int e = 0; e < JOBS; e++) begin
      ranged[e] = (phase[e] == PHASE_SETUP) | (phase[e] == PHASE_PLACE) | (phase[e] == PHASE_RUN) | (phase[e] == PHASE_END);
      slot_match[e] = (phase[e] != PHASE_FREE) & (job_slot[e] == s6_slot);
      live[e] = ~dead[e] & ~ended[e];
    end
  end

  // PLANE CHOICE
  // Round-robin over the planes that are up, avoiding the planes in the mask while another plane is up.
  logic [1:0] plane_pointer;

  function automatic logic [1:0] choose_plane(input logic [3:0] up, input logic [3:0] avoid, input logic [1:0] pointer);
    logic [3:0] allowed;
    logic [1:0] choice;
    allowed = ((up & ~avoid) != 4'd0) ? (up & ~avoid) : up;
    choice = pointer;
    for (int step = 3; step >= 0; step--) begin
      if (allowed[2'(pointer + 2'(step))]) begin
        choice = 2'(pointer + 2'(step));
      end
    end
    return choice;
  endfunction

  // WALK AND JOB REQUESTS
  // The walk marks every open window with unacknowledged descriptors on a dropped plane in one
  // cycle, from the summary flops. The summary clears the plane's mask bits at the same edge.
  logic [255:0] walk;
  logic         post_down;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      walk[i] = summary_valid[i] & summary_open[i] & ~summary_busy[i] & (|(drop & summary_mask[4*i +: 4]))
              & ~(victim_pending & (victim_pending_slot == 8'(i)));
    end
  end

  assign post_down = s6_valid & s6_post_accept & s6_post_down;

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

  // PENDING SET
  logic [255:0] pending;
  logic [7:0]   pick_slot;
  logic         pick_slot_valid;
  logic [3:0]   free_entry;
  logic         free_found;
  logic         allocate;
  logic         restart_found;
  logic [3:0]   restart_entry;

  always_comb begin
    free_entry = '0;
    free_found = 1'b0;
    restart_entry = '0;
    restart_found = 1'b0;
    for (int e = JOBS - 1; e >= 0; e--) begin
      if (phase[e] == PHASE_FREE && !restart[e]) begin
        free_entry = 4'(e);
        free_found = 1'b1;
      end
      if (restart[e]) begin
        restart_entry = 4'(e);
        restart_found = 1'b1;
      end
    end
  end

  assign allocate = pick_slot_valid & plane_found & free_found;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= busy_set | (pending & ~(allocate ? (256'd1 << pick_slot) : 256'd0))
               | (restart_found ? (256'd1 << job_slot[restart_entry]) : 256'd0);
    end
  end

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
      pick_slot_valid <= pick_next_valid & ~allocate;
      pick_slot <= pick_next;
    end
  end

  // REFETCH OF EVICTED WINDOWS
  logic        refetch_active;
  logic        refetch_issued;
  logic [5:0]  refetch_index;
  logic [23:0] refetch_qpn;
  logic        job_requesting;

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
      end else if (granted && !job_requesting && !gap_want) begin
        refetch_issued <= 1'b1;
      end else if (missed) begin
        refetch_issued <= 1'b0;
      end
      if (granted && !job_requesting && !gap_want) begin
        refetch_retry <= 1'b0;
      end else if (busy_clear) begin
        refetch_retry <= 1'b1;
      end
    end
  end

  assign refetch_clear = refetch_active & (refetch_resolved | refetch_done);
  assign clear_index = refetch_index;
  assign clear_qpn = refetch_qpn;

  // STATE READ REQUEST
  logic [3:0] read_entry;

  always_comb begin
    read_entry = '0;
    job_requesting = 1'b0;
    for (int e = JOBS - 1; e >= 0; e--) begin
      if (phase[e] == PHASE_READ) begin
        read_entry = 4'(e);
        job_requesting = 1'b1;
      end
    end
  end

  // WINDOW READ GAPS
  // A window read needs a cycle without an overflow spill at stage 6. While a copy waits and no
  // turn of the sequencer is on its way down the pipeline, it takes an empty turn (a job operation
  // with the start bit), which reaches stage 6 as such a cycle.
  logic [2:0] gap_timer;

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_timer <= '0;
    end else if (granted) begin
      gap_timer <= 3'd5;
    end else if (gap_timer != 3'd0) begin
      gap_timer <= gap_timer - 3'd1;
    end
  end

  always_comb begin
    request_op = '0;
    request_op.source = SRC_FAILOVER;
    if (job_requesting) begin
      request = 1'b1;
      request_op.kind = OP_JOB;
      request_op.qpn = {18'd0, job_slot[read_entry][7:2]};
      request_op.way = job_slot[read_entry][1:0];
    end else if (gap_want) begin
      request = 1'b1;
      request_op.kind = OP_JOB;
      request_op.start = 1'b1;
      request_op.qpn = {18'd0, job_slot[copy_choice][7:2]};
      request_op.way = job_slot[copy_choice][1:0];
    end else begin
      request = refetch_active & ~refetch_issued & (~held | refetch_retry);
      request_op.kind = OP_REFETCH;
      request_op.qpn = refetch_qpn;
    end
  end

  // GRANT ORDER
  // State reads return at stage 6 in grant order. The same list then gives the placement order.
  logic [3:0] order_entry [LISTS];
  logic [LISTS-1:0] order_skip;     // the entry died before its result and is not placed
  logic [4:0] order_write;
  logic [4:0] order_result;
  logic [4:0] order_place;
  logic       job_result;
  logic [3:0] result_entry;

  assign job_result = s6_valid & (s6_op.kind == OP_JOB) & ~s6_op.start;
  assign result_entry = order_entry[order_result[3:0]];

  // RESULT
  logic [23:0] result_from;
  logic [23:0] result_split;
  logic [3:0]  job_counter;

  always_comb begin
    logic [23:0] chain_start;
    logic [23:0] low;
    chain_start = job_end[result_entry];
    result_from = (chained[result_entry] && !rebased[result_entry] && (s6_state.head - chain_start) < 24'h800000) ? chain_start : s6_state.base;
    low = s6_state.head - {20'd0, s6_state.count};
    result_split = ((low - result_from) < 24'h800000) ? low : result_from;
  end

  // SETUP
  // One entry is in setup at a time, since results arrive at most one a cycle.
  logic       setup_valid;
  logic [3:0] setup_entry;
  logic [7:0] setup_host_rows;
  logic [2:0] setup_chip_rows;
  logic       rows_valid;
  logic [3:0] rows_entry;

  // A job whose split moved counts its rows again in a cycle without a setup.
  always_comb begin
    rows_valid = setup_valid;
    rows_entry = setup_entry;
    for (int e = JOBS - 1; e >= 0; e--) begin
      if (!setup_valid && rows_stale[e]) begin
        rows_valid = 1'b1;
        rows_entry = 4'(e);
      end
    end
  end

  // A part of n descriptors takes (n + 1) / 2 rows of two consecutive PSNs. When n is odd the
  // low half of its first row lies before the part and is not sent.
  always_comb begin
    logic [23:0] host_span;
    logic [23:0] chip_span;
    host_span = job_split[rows_entry] - job_from[rows_entry] + 24'd1;
    chip_span = job_end[rows_entry] - job_split[rows_entry] + 24'd1;
    setup_host_rows = 8'(host_span[23:1]);
    setup_chip_rows = 3'(chip_span[23:1]);
  end

  function automatic logic [23:0] part_start(input logic [23:0] first, input logic [23:0] limit);
    return first - {23'd0, first[0] ^ limit[0]};
  endfunction

  // LANES
  // Each lane keeps a queue of 21 host rows in staging buffer 0 and a queue of 21 on-chip rows in
  // buffer 1, both at addresses 21 l + k. Read data writes only buffer 0 and copies only buffer 1.
  logic [3:0]  lane_job   [LANES][LISTS];
  logic [4:0]  lane_first [LANES];
  logic [4:0]  lane_last  [LANES];
  logic [4:0]  host_head  [LANES];
  logic [4:0]  host_tail  [LANES];
  logic [4:0]  host_count [LANES];
  logic [4:0]  chip_head  [LANES];
  logic [4:0]  chip_tail  [LANES];
  logic [4:0]  chip_count [LANES];
  logic [7:0]  lane_pos   [LANES];     // rows of the head job read or skipped
  logic [QUEUE_ROWS-1:0] host_ready [LANES];
  logic [QUEUE_ROWS-1:0] chip_ready [LANES];

  function automatic logic [4:0] row_step(input logic [4:0] row, input logic [4:0] count);
    logic [5:0] sum;
    sum = {1'b0, row} + {1'b0, count};
    if (sum >= 6'(QUEUE_ROWS)) begin
      sum = sum - 6'(QUEUE_ROWS);
    end
    return 5'(sum);
  endfunction

  function automatic logic [4:0] row_next(input logic [4:0] row);
    return (row == 5'(QUEUE_ROWS - 1)) ? 5'd0 : row + 5'd1;
  endfunction

  function automatic logic [5:0] row_address(input logic [1:0] lane, input logic [4:0] row);
    return 6'(QUEUE_ROWS * lane) + {1'b0, row};
  endfunction

  // PLACEMENT
  // Jobs are placed in grant order. A host part of more than 16 rows is reserved a piece at a time.
  logic       placing;
  logic [1:0] place_lane;
  logic [7:0] place_left;           // host rows still to reserve
  logic [3:0] place_entry;
  logic       place_ready;
  logic [1:0] place_choice;
  logic [4:0] place_piece;
  logic [2:0] place_chip;
  logic       place_last;
  logic       place_fits;
  logic       place_go;
  logic [7:0] place_host_left;
  logic [5:0] lane_load [LANES];

  assign place_entry = order_entry[order_place[3:0]];
  logic place_skip;

  assign place_skip = (order_place != order_result) & order_skip[order_place[3:0]];
  assign place_ready = (order_place != order_result) & ~order_skip[order_place[3:0]] & (phase[place_entry] == PHASE_PLACE);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_load[l] = {1'b0, host_count[l]} + {1'b0, chip_count[l]};
    end
    place_choice = 2'd0;
    if (lane_load[1] < lane_load[place_choice]) begin
      place_choice = 2'd1;
    end
    if (lane_load[2] < lane_load[place_choice]) begin
      place_choice = 2'd2;
    end
    if (placing) begin
      place_choice = place_lane;
    end
    place_host_left = placing ? place_left : host_rows[place_entry];
    place_last = place_host_left <= 8'(PIECE_ROWS);
    place_piece = place_last ? 5'(place_host_left) : 5'(PIECE_ROWS);
    place_chip = place_last ? chip_rows[place_entry] : 3'd0;
    place_fits = ({1'b0, host_count[place_choice]} + {1'b0, place_piece} <= 6'(QUEUE_ROWS))
               & ({1'b0, chip_count[place_choice]} + {3'd0, place_chip} <= 6'(QUEUE_ROWS));
  end

  // SPILLS BEFORE PLACEMENT
  // A post at count 8 to the slot of a job that is not yet placed goes on and spills the job's
  // first on-chip PSN, and the job's split moves past it, so the job reads it from the ring with
  // its host part. The job is not placed while such a post is between stages 5 and 6 or its rows
  // are counted again, and posts are held once the job is next to be placed and fits.
  logic       pass_valid [2];
  logic [7:0] pass_slot  [2];
  logic       place_block;
  logic [23:0] spill_psn;
  logic       move_found;
  logic [3:0] move_entry;
  logic       split_move;
  logic [JOBS-1:0] before_place;  // the job's rows are not yet reserved

  assign place_block = rows_stale[place_entry]
                     | (pass_valid[0] & (pass_slot[0] == job_slot[place_entry]))
                     | (pass_valid[1] & (pass_slot[1] == job_slot[place_entry]));
  assign place_go = place_ready & place_fits & ~place_block;
  assign spill_psn = s6_op.psn - 24'd8;

  always_comb begin
    move_found = 1'b0;
    move_entry = '0;
    for (int e = 0; e < JOBS; e++) begin
      before_place[e] = ((phase[e] == PHASE_SETUP) | (phase[e] == PHASE_PLACE))
                        & ~(placing & (place_entry == 4'(e)))
                        & ~(place_ready & place_fits & (place_entry == 4'(e)));
      if (slot_match[e] && !dead[e] && (phase[e] == PHASE_SETUP || phase[e] == PHASE_PLACE)) begin
        move_found = 1'b1;
        move_entry = 4'(e);
      end
    end
  end

  assign split_move = s6_valid & s6_post_accept & s6_spill & move_found
                    & ((spill_psn - job_split[move_entry]) < (job_end[move_entry] - job_split[move_entry]));

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid[0] <= 1'b0;
      pass_valid[1] <= 1'b0;
    end else begin
      pass_valid[0] <= hazard_post & ~hazard;
      pass_valid[1] <= pass_valid[0];
    end
    pass_slot[0] <= hazard_slot;
    pass_slot[1] <= pass_slot[0];
  end

  // HOST READ ISSUE
  // Bursts go out in placement order. Each returning beat finds its lane and row in the burst queue.
  logic [3:0]  host_job   [LISTS];
  logic [1:0]  host_lane  [LISTS];
  logic [4:0]  host_row   [LISTS];
  logic [4:0]  host_first;
  logic [4:0]  host_last_pointer;
  logic        host_active;
  logic [3:0]  host_entry;
  logic [7:0]  host_issued;
  logic [4:0]  host_next_row;
  logic [1:0]  host_lane_now;
  logic [22:0] host_pair;
  logic [7:0]  host_limit;
  logic [3:0]  burst_beats;
  logic        burst_room;
  logic        host_shift;          // rows join the high half of one beat and the low half of the next
  logic [7:0]  host_beat_limit;
  logic        burst_skip_now;

  logic [1:0]  burst_lane  [BURSTS];
  logic [4:0]  burst_row   [BURSTS];     // row of the first beat that writes
  logic [3:0]  burst_count [BURSTS];
  logic        burst_shift [BURSTS];
  logic        burst_skip  [BURSTS];     // the first beat only gives its high half
  logic [4:0]  burst_first;
  logic [4:0]  burst_last;
  logic [3:0]  beat_index;

  assign burst_room = (burst_last - burst_first) != 5'(BURSTS);
  assign host_limit = (placing && place_entry == host_entry) ? host_rows[host_entry] - place_left : host_rows[host_entry];

  always_comb begin
    logic [6:0] ring_mask;
    logic [7:0] to_end;
    logic [7:0] left;
    ring_mask = ~(7'h7f << (ring_log2 - 4'd1));
    to_end = {1'b0, ring_mask} + 8'd1 - {1'b0, host_pair[6:0] & ring_mask};
    left = host_beat_limit - host_issued;
    burst_beats = 4'd8;
    if (left < 8'd8) begin
      burst_beats = 4'(left);
    end
    if (to_end < 8'(burst_beats)) begin
      burst_beats = 4'(to_end);
    end
  end

  assign host_beat_limit = host_limit + {7'd0, host_shift};
  assign burst_skip_now = host_shift & (host_issued == 8'd0);
  assign rd_valid = host_active & (host_issued != host_beat_limit) & burst_room;
  assign rd_addr = ring_address(ring_base, ring_log2, job_qpn[host_entry], {host_pair, 1'b0});
  assign rd_len = 3'(burst_beats - 4'd1);

  // STAGING BUFFER PORTS
  logic       axi_write;            // a returning beat writes buffer 0
  logic [4:0] axi_row;
  logic [1:0] axi_lane;
  logic       copy_write;           // a copy beat writes buffer 1
  logic [4:0] copy_write_row;
  logic [1:0] copy_write_lane;

  logic [127:0] held_high;
  logic [255:0] axi_row_data;

  assign axi_lane = burst_lane[burst_first[3:0]];
  assign axi_row = row_step(burst_row[burst_first[3:0]], {1'b0, beat_index} - {4'd0, burst_skip[burst_first[3:0]]});
  assign axi_write = rdata_valid & ~(burst_skip[burst_first[3:0]] & (beat_index == 4'd0));
  assign axi_row_data = burst_shift[burst_first[3:0]] ? {rdata_data[127:0], held_high} : rdata_data;

  always_ff @(posedge clk) begin
    if (rdata_valid) begin
      held_high <= rdata_data[255:128];
    end
  end

  // WINDOW COPIES
  // One window is loading while the beats of the one before still leave the register, one a cycle,
  // either straight to the reissue queue of a lane that waits for them or into the job's on-chip rows.
  logic       load_active;
  logic [3:0] load_entry;
  logic       beats_active;
  logic [3:0] beats_entry;
  logic [2:0] beats_next;          // next beat of the window
  logic [2:0] beats_total;
  logic [4:0] beats_row;           // on-chip row of beat 0
  logic [1:0] beats_lane;
  logic [2:0] beats_half;          // bank of the first PSN of beat 0
  logic       beats_force;         // the next window is loading, so no beat waits for a lane
  logic       copy_start;
  logic       held_found;
  logic [3:0] held_entry;
  logic       stage_select;        // a beat goes into its on-chip row
  logic       direct_select;       // registered read decision of a direct row
  logic [2:0] beats_left;
  logic       overlap_ok;

  always_comb begin
    held_found = 1'b0;
    held_entry = '0;
    for (int e = JOBS - 1; e >= 0; e--) begin
      if (held_copy[e] && phase[e] == PHASE_RUN && !taken[e] && live[e]) begin
        held_found = 1'b1;
        held_entry = 4'(e);
      end
    end
  end


  // READER STATE
  logic [3:0]  head_job      [LANES];     // a copy of the lane's first list entry
  logic [LANES-1:0] lane_busy;       // the lane holds a job
  logic [LANES-1:0] lane_at_end;
  logic [LANES-1:0] lane_host;
  logic [LANES-1:0] lane_direct;
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_want;
  logic [LANES-1:0] lane_skip;
  logic [LANES-1:0] lane_plane_want;
  logic [LANES-1:0] lane_copying;    // the head job's window is loading or leaving the register
  logic [2:0]  credit [4];
  logic [1:0]  read_pointer [2];
  logic [1:0]  read_lane [2];      // path 0 reads host rows from buffer 0, path 1 on-chip rows
  logic [1:0]  read_go;
  logic        read_direct;        // path 1 takes its row from the window register
  logic [3:0]  read_job [2];
  logic [3:0]  issue_job [2];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] j;
      logic [7:0] total;
      logic       sendable;
      j = head_job[l];
      total = host_rows[j] + {5'd0, chip_rows[j]};
      lane_busy[l] = lane_first[l] != lane_last[l];
      lane_at_end[l] = lane_busy[l] & (phase[j] == PHASE_RUN) & (lane_pos[l] == total);
      lane_host[l] = lane_pos[l] < host_rows[j];
      lane_copying[l] = (load_active & (load_entry == j)) | (beats_active & (beats_entry == j));
      sendable = live[j] & planed[j] & plane_seen[new_plane[j]] & ~drop[new_plane[j]] & (credit[new_plane[j]] >= 3'd2);
      lane_direct[l] = ~lane_host[l] & beats_active & (beats_entry == j) & ~beats_force & ~copy_start & (beats_next != beats_total)
                     & (lane_pos[l] == host_rows[j] + {5'd0, beats_next});
      if (lane_host[l]) begin
        lane_ready[l] = host_ready[l][host_head[l]] & ~axi_write;
      end else begin
        lane_ready[l] = (chip_ready[l][chip_head[l]] & ~copy_write) | lane_direct[l];
      end
      lane_want[l] = lane_busy[l] & ~lane_at_end[l] & sendable & lane_ready[l];
      if (lane_host[l]) begin
        lane_skip[l] = lane_busy[l] & ~lane_at_end[l] & ~live[j] & host_ready[l][host_head[l]];
      end else begin
        lane_skip[l] = lane_busy[l] & ~lane_at_end[l] & ~live[j] & (chip_ready[l][chip_head[l]] | ~lane_copying[l]);
      end
      lane_plane_want[l] = lane_busy[l] & live[j] & ~planed[j] & plane_found;
    end
  end

  // COPY CHOICE
  // A job with a held post goes first, then the head job of a lane that has reached its on-chip
  // part, then the head job of any lane. Windows are therefore copied at most one job ahead of
  // the reader.
  logic       beats_waiting;       // the window in the register belongs to one of the first two jobs of its lane
  logic [3:0] next_job [LANES];

  always_comb begin
    logic [LANES-1:0] head_wants;
    logic [LANES-1:0] next_wants;
    head_wants = '0;
    next_wants = '0;
    copy_candidate = held_found;
    copy_choice = held_entry;
    for (int l = 0; l < LANES; l++) begin
      next_job[l] = lane_job[l][4'(lane_first[l][3:0] + 4'd1)];
      head_wants[l] = lane_busy[l] & live[head_job[l]] & ~taken[head_job[l]] & (phase[head_job[l]] == PHASE_RUN);
      next_wants[l] = (lane_last[l] - lane_first[l] >= 5'd2) & live[next_job[l]] & ~taken[next_job[l]]
                    & (phase[next_job[l]] == PHASE_RUN);
    end
    if (!held_found) begin
      for (int l = LANES - 1; l >= 0; l--) begin
        if (next_wants[l]) begin
          copy_candidate = 1'b1;
          copy_choice = next_job[l];
        end
      end
      for (int l = LANES - 1; l >= 0; l--) begin
        if (head_wants[l]) begin
          copy_candidate = 1'b1;
          copy_choice = head_job[l];
        end
      end
      for (int l = LANES - 1; l >= 0; l--) begin
        if (head_wants[l] && !lane_host[l]) begin
          copy_choice = head_job[l];
        end
      end
    end
    beats_waiting = live[beats_entry] & lane_busy[beats_lane]
                  & ((head_job[beats_lane] == beats_entry) | ((lane_last[beats_lane] - lane_first[beats_lane] >= 5'd2)
                     & (next_job[beats_lane] == beats_entry)));
  end

  // Two rows a cycle can leave, a host row and an on-chip row of two lanes on different planes.
  // Only one of them may be the first row of its job, since that row writes the slot's plane.
  function automatic logic [1:0] lane_after(input logic [1:0] lane, input logic [1:0] step);
    logic [2:0] sum;
    sum = {1'b0, lane} + {1'b0, step};
    return (sum >= 3'(LANES)) ? 2'(sum - 3'(LANES)) : sum[1:0];
  endfunction

  logic [1:0] host_lane_pick;
  logic       host_pick;

  always_comb begin
    host_lane_pick = read_pointer[0];
    host_pick = 1'b0;
    for (int step = LANES - 1; step >= 0; step--) begin
      logic [1:0] l;
      l = lane_after(read_pointer[0], 2'(step));
      if (lane_want[l] && lane_host[l]) begin
        host_lane_pick = l;
        host_pick = 1'b1;
      end
    end
  end

  always_comb begin
    read_lane[0] = host_lane_pick;
    read_go[0] = host_pick;
    read_job[0] = head_job[host_lane_pick];
    read_lane[1] = read_pointer[1];
    read_go[1] = 1'b0;
    for (int step = LANES - 1; step >= 0; step--) begin
      logic [1:0] l;
      logic       clash;
      l = lane_after(read_pointer[1], 2'(step));
      clash = host_pick & ((l == host_lane_pick) | (new_plane[head_job[l]] == new_plane[head_job[host_lane_pick]])
                           | ((lane_pos[l] == 8'd0) & (lane_pos[host_lane_pick] == 8'd0)));
      if (lane_want[l] && !lane_host[l] && !clash) begin
        read_lane[1] = l;
        read_go[1] = 1'b1;
      end
    end
    read_job[1] = head_job[read_lane[1]];
    read_direct = lane_direct[read_lane[1]];
  end

  // PLANE ASSIGNMENT
  // The job at the head of a lane takes its plane just before its first row, one lane a cycle.
  logic       plane_assign;
  logic [1:0] assign_lane;
  logic [3:0] assign_job;
  logic [3:0] plane_avoid;
  logic [1:0] assign_plane;

  always_comb begin
    plane_assign = 1'b0;
    assign_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_plane_want[l]) begin
        plane_assign = 1'b1;
        assign_lane = 2'(l);
      end
    end
    assign_job = head_job[assign_lane];
    plane_avoid = '0;
    for (int l = 0; l < LANES; l++) begin
      if (2'(l) != assign_lane && lane_busy[l] && planed[head_job[l]] && live[head_job[l]]) begin
        plane_avoid[new_plane[head_job[l]]] = 1'b1;
      end
    end
    // A chained job stays on the plane of the job before while it is up, so the connection keeps
    // one reissue port.
    if (prior[assign_job] && plane_seen[new_plane[assign_job]]) begin
      assign_plane = new_plane[assign_job];
    end else begin
      assign_plane = choose_plane(plane_seen, plane_avoid, plane_pointer);
    end
  end

  // The slot takes the new plane with the job's first row. A job whose plane drops before that
  // leaves the connection on its old plane, which its restart then names.
  // The write to the summary leaves a register two cycles after the read decision.
  logic [1:0] issue_first;         // the row is the first of its job
  logic       first_path;

  assign first_path = ~issue_first[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_first <= '0;
      job_plane_write <= 1'b0;
    end else begin
      issue_first[0] <= read_go[0] & (lane_pos[read_lane[0]] == 8'd0);
      issue_first[1] <= read_go[1] & (lane_pos[read_lane[1]] == 8'd0);
      job_plane_write <= |issue_first;
    end
    job_plane_slot <= job_slot[issue_job[first_path]];
    job_plane <= new_plane[issue_job[first_path]];
  end

  // WINDOW COPY CONTROL
  // The register loads three cycles after the read. A read while beats still leave is allowed when
  // they all leave in the cycles before, which holds for three beats with no direct beat selected in
  // this cycle, or two in any case, since every later beat goes into its row.
  assign beats_left = beats_total - beats_next;
  assign overlap_ok = ~beats_active | (beats_left <= 3'd2) | ((beats_left == 3'd3) & ~direct_select);
  assign copy_start = ~load_active & overlap_ok & copy_candidate & ~window_other_want & ~window_other_owned;
  // The gap is asked for as soon as a window waits, since it reaches stage 6 about five cycles later,
  // when the window before has loaded and is leaving the register.
  assign gap_want = copy_candidate & (gap_timer == 3'd0) & ~window_other_owned;
  assign window_read = copy_start;
  assign window_slot = job_slot[copy_choice];
  assign window_busy = load_active | beats_active;

  // A beat waits in the register for its lane only while no other job waits for a copy and the miss
  // handler does not want the register, since the copies limit the rate.
  assign stage_select = beats_active & (beats_next != beats_total) & ~direct_select & ~(read_go[1] & read_direct)
                      & (beats_force | copy_start | copy_candidate | window_handler_want | ~beats_waiting);
  assign beat_valid = stage_select | direct_select;

  logic [2:0] direct_half;

  assign beat_half = direct_select ? direct_half : beats_half + {beats_next[1:0], 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      load_active <= 1'b0;
      beats_active <= 1'b0;
      direct_select <= 1'b0;
      copy_write <= 1'b0;
    end else begin
      direct_select <= read_go[1] & read_direct;
      direct_half <= beats_half + {beats_next[1:0], 1'b0};
      copy_write <= stage_select;
      copy_write_row <= row_step(beats_row, {2'd0, beats_next});
      copy_write_lane <= beats_lane;

      if (copy_start) begin
        load_active <= 1'b1;
        load_entry <= copy_choice;
      end else if (window_loaded && load_active) begin
        load_active <= 1'b0;
      end

      if (window_loaded && load_active) begin
        logic [23:0] start;
        logic [1:0]  skew;
        start = part_start(job_split[load_entry], job_end[load_entry]);
        skew = job_slot[load_entry][3:2] + job_slot[load_entry][1:0];
        beats_active <= 1'b1;
        beats_entry <= load_entry;
        beats_next <= '0;
        beats_total <= chip_rows[load_entry];
        beats_row <= chip_row[load_entry];
        beats_lane <= job_lane[load_entry];
        beats_half <= start[2:0] + {skew, 1'b0};
        beats_force <= 1'b0;
      end else if (beats_active) begin
        if (stage_select || (read_go[1] && read_direct)) begin
          beats_next <= beats_next + 3'd1;
        end
        if (copy_start) begin
          beats_force <= 1'b1;
        end
        if (beats_next == beats_total) begin
          beats_active <= 1'b0;
        end
      end

    end
  end

  // ROW PIPELINE
  // Read decision, macro input flops or beat select, compare, and the output register, once for
  // each path.
  logic         issue_valid [2];
  logic         issue_direct;
  logic         row_valid [2];
  logic [3:0]   row_job [2];
  logic [23:0]  row_psn [2];
  logic         row_direct;
  logic [7:0]   read_offset [2];   // row of the part
  logic [7:0]   issue_offset [2];
  logic [1:0]   issue_flags [2];   // the row's low half lies before its part, the row is the job's last
  logic [1:0]   row_flags [2];
  logic [23:0]  issue_psn_next [2];

  // The row's first PSN is worked out in the cycle after the read decision, from flops.
  // A part of odd length starts one PSN early, so only its first row has a half outside it, and the
  // job's last PSN is the high half of its last row.
  always_comb begin
    logic [3:0] j0;
    logic [3:0] j1;
    read_offset[0] = lane_pos[read_lane[0]];
    read_offset[1] = lane_pos[read_lane[1]] - host_rows[read_job[1]];
    j0 = issue_job[0];
    j1 = issue_job[1];
    issue_flags[0][0] = (issue_offset[0] == 8'd0) & (job_from[j0][0] ^ job_split[j0][0]);
    issue_flags[0][1] = (issue_offset[0] == host_rows[j0] - 8'd1) & (chip_rows[j0] == 3'd0);
    issue_flags[1][0] = (issue_offset[1] == 8'd0) & (job_split[j1][0] ^ job_end[j1][0]);
    issue_flags[1][1] = (issue_offset[1] == {5'd0, chip_rows[j1]} - 8'd1);
    for (int path = 0; path < 2; path++) begin
      logic [3:0] j;
      j = issue_job[path];
      if (path == 0) begin
        issue_psn_next[path] = part_start(job_from[j], job_split[j]) + {15'd0, issue_offset[path], 1'b0};
      end else begin
        issue_psn_next[path] = part_start(job_split[j], job_end[j]) + {15'd0, issue_offset[path], 1'b0};
      end
    end
  end

  logic         sram_read [2];
  logic [5:0]   sram_read_address [2];
  logic [255:0] sram_read_data [2];

  always_comb begin
    sram_read_address[0] = row_address(read_lane[0], host_head[read_lane[0]]);
    sram_read_address[1] = row_address(read_lane[1], chip_head[read_lane[1]]);
    sram_read[0] = read_go[0];
    sram_read[1] = read_go[1] & ~read_direct;
  end

  // STAGING BUFFERS
  // Every macro input leaves a flop placed beside the buffers.
  logic [1:0]   buffer_write;
  logic [5:0]   write_address [2];
  logic [255:0] write_data [2];

  assign buffer_write = {copy_write, axi_write};
  assign write_address[0] = row_address(axi_lane, axi_row);
  assign write_data[0] = axi_row_data;
  assign write_address[1] = row_address(copy_write_lane, copy_write_row);
  assign write_data[1] = bus_data;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic         fill_ce;
    logic         fill_we;
    logic [5:0]   fill_addr;
    logic [255:0] fill_wdata;
    logic         access;

    assign access = buffer_write[b] | sram_read[b];

    logic port_clk;
    rdc_clock_gate u_port_gate (.clk(clk), .enable(rst | access | fill_ce), .test_enable(scan_en), .gated_clk(port_clk));

    always_ff @(posedge port_clk) begin
      if (rst) begin
        fill_ce <= 1'b0;
        fill_we <= 1'b0;
      end else begin
        fill_ce <= access;
        fill_we <= buffer_write[b];
      end
      fill_addr <= buffer_write[b] ? write_address[b] : sram_read_address[b];
    end

    logic data_clk;
    rdc_clock_gate u_data_gate (.clk(clk), .enable(buffer_write[b]), .test_enable(scan_en), .gated_clk(data_clk));

    always_ff @(posedge data_clk) begin
      fill_wdata <= write_data[b];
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

  always_ff @(posedge clk) begin
    for (int path = 0; path < 2; path++) begin
      if (rst) begin
        issue_valid[path] <= 1'b0;
        row_valid[path] <= 1'b0;
      end else begin
        issue_valid[path] <= read_go[path];
        row_valid[path] <= issue_valid[path];
      end
      issue_job[path] <= read_job[path];
      issue_offset[path] <= read_offset[path];
      row_flags[path] <= issue_flags[path];
      row_job[path] <= issue_job[path];
      row_psn[path] <= issue_psn_next[path];
    end
    issue_direct <= read_direct;
    row_direct <= issue_direct;
  end

  // COMPARE
  logic [1:0]   send [2];
  logic [1:0]   in_part [2];
  logic [1:0]   acknowledged [2];
  logic [255:0] row_data [2];
  logic [23:0]  half_psn [2][2];
  logic         row_live [2];

  assign row_data[0] = sram_read_data[0];
  assign row_data[1] = row_direct ? bus_data : sram_read_data[1];

  always_comb begin
    for (int path = 0; path < 2; path++) begin
      logic [3:0]  j;
      logic [23:0] base;
      j = row_job[path];
      base = job_base[j];
      row_live[path] = live[j] & plane_seen[new_plane[j]];
      for (int h = 0; h < 2; h++) begin
        half_psn[path][h] = row_psn[path] + 24'(h);
        in_part[path][h] = (h == 1) | ~row_flags[path][0];
        acknowledged[path][h] = (half_psn[path][h] - base) >= 24'h800000;
        send[path][h] = row_valid[path] & row_live[path] & in_part[path][h] & ~acknowledged[path][h];
      end
    end
  end

  logic         out_valid [2];
  logic [1:0]   out_write [2];
  logic [159:0] out_data [2][2];
  logic [1:0]   out_plane [2];
  logic [3:0]   out_job [2];
  logic [1:0]   give_back [2];     // credits of descriptors found not to be sent, from the output register
  logic [2:0]   discarded [2];

  always_comb begin
    for (int path = 0; path < 2; path++) begin
      give_back[path] = 2'd2 - ({1'b0, out_write[path][0]} + {1'b0, out_write[path][1]});
      discarded[path] = {2'd0, row_valid[path] & row_live[path] & in_part[path][0] & acknowledged[path][0]}
                      + {2'd0, row_valid[path] & row_live[path] & in_part[path][1] & acknowledged[path][1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_discarded <= '0;
    end else begin
      count_discarded <= discarded[0] + discarded[1];
    end
    for (int path = 0; path < 2; path++) begin
      logic [3:0] j;
      j = row_job[path];
      if (rst) begin
        out_valid[path] <= 1'b0;
        out_write[path] <= '0;
      end else begin
        out_valid[path] <= row_valid[path];
        out_write[path] <= (send[path] == 2'b10) ? 2'b01 : send[path];
      end
      out_plane[path] <= new_plane[j];
      out_job[path] <= j;
      for (int h = 0; h < 2; h++) begin
        logic use_high;
        use_high = (h == 0) ? (send[path] == 2'b10) : 1'b1;
        out_data[path][h] <= {job_number[j], path == 0, use_high & row_flags[path][1], old_plane[j], job_qpn[j],
                              use_high ? row_data[path][255:128] : row_data[path][127:0]};
      end
    end
  end

  // The two paths never write one plane's queue in the same cycle.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic take_second;
      take_second = out_valid[1] && out_plane[1] == 2'(q) && !dead[out_job[1]];
      queue_write[q] = 2'b00;
      queue_source[q] = take_second;
      if (out_valid[0] && out_plane[0] == 2'(q) && !dead[out_job[0]]) begin
        queue_write[q] = out_write[0];
      end
      if (take_second) begin
        queue_write[q] = out_write[1];
      end
      queue_flush[q] = drop[q];
    end
    queue_data_host = out_data[0];
    queue_data_chip = out_data[1];
  end

  // CREDITS
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (rst || drop[q]) begin
        credit[q] <= CREDITS;
      end else begin
        logic [2:0] taken_now;
        logic [2:0] returned;
        taken_now = 3'd0;
        returned = {2'd0, queue_sent[q]};
        for (int path = 0; path < 2; path++) begin
          if (read_go[path] && new_plane[read_job[path]] == 2'(q)) begin
            taken_now = taken_now + 3'd2;
          end
          if (out_valid[path] && !dead[out_job[path]] && out_plane[path] == 2'(q)) begin
            returned = returned + {1'b0, give_back[path]};
          end
        end
        credit[q] <= credit[q] - taken_now + returned;
      end
    end
  end

  // LANE AND HOST STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < LANES; l++) begin
        lane_first[l] <= '0;
        lane_last[l] <= '0;
        host_head[l] <= '0;
        host_tail[l] <= '0;
        host_count[l] <= '0;
        chip_head[l] <= '0;
        chip_tail[l] <= '0;
        chip_count[l] <= '0;
        lane_pos[l] <= '0;
        host_ready[l] <= '0;
        chip_ready[l] <= '0;
      end
      placing <= 1'b0;
      order_place <= '0;
      host_first <= '0;
      host_last_pointer <= '0;
      host_active <= 1'b0;
      burst_first <= '0;
      burst_last <= '0;
      beat_index <= '0;
      read_pointer[0] <= '0;
      read_pointer[1] <= '0;
      plane_pointer <= '0;
    end else begin
      // placement
      if (place_go) begin
        if (!placing) begin
          lane_job[place_choice][lane_last[place_choice][3:0]] <= place_entry;
          lane_last[place_choice] <= lane_last[place_choice] + 5'd1;
          if (host_rows[place_entry] != 8'd0) begin
            host_job[host_last_pointer[3:0]] <= place_entry;
            host_lane[host_last_pointer[3:0]] <= place_choice;
            host_row[host_last_pointer[3:0]] <= host_tail[place_choice];
            host_last_pointer <= host_last_pointer + 5'd1;
          end
        end
        if (place_last) begin
          placing <= 1'b0;
          order_place <= order_place + 5'd1;
        end else begin
          placing <= 1'b1;
          place_lane <= place_choice;
          place_left <= place_host_left - 8'(PIECE_ROWS);
        end
      end else if (place_skip) begin
        order_place <= order_place + 5'd1;
      end

      // host reads
      if (!host_active) begin
        if (host_first != host_last_pointer) begin
          host_active <= 1'b1;
          host_entry <= host_job[host_first[3:0]];
          host_lane_now <= host_lane[host_first[3:0]];
          host_next_row <= host_row[host_first[3:0]];
          host_pair <= part_start(job_from[host_job[host_first[3:0]]], job_split[host_job[host_first[3:0]]])[23:1];
          host_shift <= job_split[host_job[host_first[3:0]]][0];
          host_issued <= '0;
          host_first <= host_first + 5'd1;
        end
      end else if (rd_valid && rd_ready) begin
        burst_lane[burst_last[3:0]] <= host_lane_now;
        burst_row[burst_last[3:0]] <= host_next_row;
        burst_count[burst_last[3:0]] <= burst_beats;
        burst_shift[burst_last[3:0]] <= host_shift;
        burst_skip[burst_last[3:0]] <= burst_skip_now;
        burst_last <= burst_last + 5'd1;
        host_next_row <= row_step(host_next_row, {1'b0, burst_beats} - {4'd0, burst_skip_now});
        host_pair <= host_pair + 23'(burst_beats);
        host_issued <= host_issued + {4'd0, burst_beats};
        if (host_issued + {4'd0, burst_beats} == host_rows[host_entry] + {7'd0, host_shift} && !(placing && place_entry == host_entry)) begin
          host_active <= 1'b0;
        end
      end else if (host_issued == host_rows[host_entry] + {7'd0, host_shift} && !(placing && place_entry == host_entry)) begin
        host_active <= 1'b0;
      end

      // returning beats
      if (rdata_valid) begin
        if (beat_index + 4'd1 == burst_count[burst_first[3:0]]) begin
          beat_index <= '0;
          burst_first <= burst_first + 5'd1;
        end else begin
          beat_index <= beat_index + 4'd1;
        end
      end

      // reader and lanes
      for (int path = 0; path < 2; path++) begin
        if (read_go[path]) begin
          read_pointer[path] <= (read_lane[path] == 2'(LANES - 1)) ? 2'd0 : read_lane[path] + 2'd1;
        end
      end
      if (plane_assign) begin
        plane_pointer <= assign_plane + 2'd1;
      end
      for (int l = 0; l < LANES; l++) begin
        logic                  advance;
        logic [QUEUE_ROWS-1:0] host_set;
        logic [QUEUE_ROWS-1:0] host_clear;
        logic [QUEUE_ROWS-1:0] chip_set;
        logic [QUEUE_ROWS-1:0] chip_clear;
        advance = (read_go[0] && read_lane[0] == 2'(l)) || (read_go[1] && read_lane[1] == 2'(l)) || lane_skip[l];
        host_set = '0;
        host_clear = '0;
        chip_set = '0;
        chip_clear = '0;
        if (axi_write && axi_lane == 2'(l)) begin
          host_set[axi_row] = 1'b1;
        end
        if (copy_write && copy_write_lane == 2'(l)) begin
          chip_set[copy_write_row] = 1'b1;
        end
        if (advance) begin
          lane_pos[l] <= lane_pos[l] + 8'd1;
          if (lane_host[l]) begin
            host_clear[host_head[l]] = 1'b1;
            host_head[l] <= row_next(host_head[l]);
          end else begin
            chip_clear[chip_head[l]] = 1'b1;
            chip_head[l] <= row_next(chip_head[l]);
          end
        end
        host_ready[l] <= (host_ready[l] & ~host_clear) | host_set;
        chip_ready[l] <= (chip_ready[l] & ~chip_clear) | chip_set;
        if (place_go && place_choice == 2'(l)) begin
          host_tail[l] <= row_step(host_tail[l], place_piece);
          chip_tail[l] <= row_step(chip_tail[l], {2'd0, place_chip});
        end
        host_count[l] <= host_count[l] + ((place_go && place_choice == 2'(l)) ? place_piece : 5'd0)
                       - ((advance && lane_host[l]) ? 5'd1 : 5'd0);
        chip_count[l] <= chip_count[l] + ((place_go && place_choice == 2'(l)) ? {2'd0, place_chip} : 5'd0)
                       - ((advance && !lane_host[l]) ? 5'd1 : 5'd0);
        if (lane_at_end[l]) begin
          lane_first[l] <= lane_first[l] + 5'd1;
          lane_pos[l] <= '0;
        end
        begin
          logic [4:0] first_next;
          first_next = lane_first[l] + {4'd0, lane_at_end[l]};
          if (place_go && !placing && place_choice == 2'(l) && lane_last[l] == first_next) begin
            head_job[l] <= place_entry;
          end else begin
            head_job[l] <= lane_job[l][first_next[3:0]];
          end
        end
      end
    end
  end

  // ENTRY UPDATES
  logic [JOBS-1:0] dies;
  logic       end_found;
  logic [3:0] end_entry;
  logic       end_follow;
  logic [JOBS-1:0] post_follow;
  logic [JOBS-1:0] move_follow;

  always_comb begin
    for (int e = 0; e < JOBS; e++) begin
      dies[e] = (phase[e] != PHASE_FREE) & live[e] & drop[new_plane[e]] & ((ranged[e] & planed[e]) | prior[e]);
      post_follow[e] = post_down & slot_match[e] & ranged[e] & ~dead[e];
      // A post since the state read on another plane than the job's leaves descriptors that the
      // job does not cover on that plane, so a chained job moves them to the job's plane.
      move_follow[e] = ranged[e] & ~dead[e] & ((drop_late[post_plane[e]] & ~(planed[e] & post_plane[e] == new_plane[e]))
                                               | (planed[e] & posted[e] & (post_plane[e] != new_plane[e])));
    end
    end_found = 1'b0;
    end_entry = '0;
    for (int e = JOBS - 1; e >= 0; e--) begin
      if (phase[e] == PHASE_END && end_count[e] == 2'd0) begin
        end_found = 1'b1;
        end_entry = 4'(e);
      end
    end
    end_found = end_found & ~(|drop);
    end_follow = follow[end_entry] | post_follow[end_entry] | move_follow[end_entry];
  end

  assign busy_clear = end_found & ~dead[end_entry] & ~end_follow;
  assign busy_clear_slot = job_slot[end_entry];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < JOBS; e++) begin
        phase[e] <= PHASE_FREE;
        restart[e] <= 1'b0;
        rows_stale[e] <= 1'b0;
      end
      order_write <= '0;
      order_result <= '0;
      job_counter <= 4'hf;
      setup_valid <= 1'b0;
    end else begin
      setup_valid <= job_result & ~dead[result_entry];
      setup_entry <= result_entry;

      // allocation
      if (allocate) begin
        phase[free_entry] <= PHASE_READ;
        job_slot[free_entry] <= pick_slot;
        chained[free_entry] <= 1'b0;
        rebased[free_entry] <= 1'b0;
        follow[free_entry] <= 1'b0;
        copied[free_entry] <= 1'b0;
        taken[free_entry] <= 1'b0;
        prior[free_entry] <= 1'b0;
        dead[free_entry] <= 1'b0;
        ended[free_entry] <= 1'b0;
        held_copy[free_entry] <= 1'b0;
        planed[free_entry] <= 1'b0;
      end

      // state read grant
      if (granted && job_requesting) begin
        phase[read_entry] <= PHASE_WAIT;
        order_entry[order_write[3:0]] <= read_entry;
        order_write <= order_write + 5'd1;
      end

      // state read result
      // A chained entry that died while its state read was under way frees itself at the result.
      if (job_result) begin
        order_result <= order_result + 5'd1;
        order_skip[order_result[3:0]] <= dead[result_entry];
      end
      if (job_result && dead[result_entry]) begin
        phase[result_entry] <= PHASE_FREE;
      end else if (job_result) begin
        phase[result_entry] <= PHASE_SETUP;
        job_qpn[result_entry] <= s6_op.qpn;
        job_from[result_entry] <= result_from;
        job_split[result_entry] <= result_split;
        job_end[result_entry] <= s6_state.head;
        job_base[result_entry] <= s6_state.base;
        old_plane[result_entry] <= chained[result_entry] ? post_plane[result_entry] : summary_plane[2*s6_slot +: 2];
        post_plane[result_entry] <= summary_plane[2*s6_slot +: 2];
        planed[result_entry] <= 1'b0;
        copied[result_entry] <= 1'b0;
        taken[result_entry] <= 1'b0;
        dead[result_entry] <= 1'b0;
        ended[result_entry] <= 1'b0;
        held_copy[result_entry] <= 1'b0;
        follow[result_entry] <= 1'b0;
        rebased[result_entry] <= 1'b0;
        posted[result_entry] <= 1'b0;
        rows_stale[result_entry] <= 1'b0;
      end

      // setup
      if (setup_valid) begin
        phase[setup_entry] <= PHASE_PLACE;
      end
      if (rows_valid) begin
        host_rows[rows_entry] <= setup_host_rows;
        chip_rows[rows_entry] <= setup_chip_rows;
        rows_stale[rows_entry] <= 1'b0;
        if (setup_chip_rows == 3'd0) begin
          copied[rows_entry] <= 1'b1;
          taken[rows_entry] <= 1'b1;
        end
      end

      // split move
      if (split_move) begin
        job_split[move_entry] <= spill_psn + 24'd1;
        rows_stale[move_entry] <= 1'b1;
      end

      // placement
      if (place_go) begin
        job_lane[place_entry] <= place_choice;
        if (place_last) begin
          phase[place_entry] <= PHASE_RUN;
          chip_row[place_entry] <= chip_tail[place_choice];
        end
      end

      // plane assignment
      // A job takes its number with its plane, so jobs that die before they send take none.
      if (plane_assign) begin
        planed[assign_job] <= 1'b1;
        prior[assign_job] <= 1'b0;
        new_plane[assign_job] <= assign_plane;
        job_number[assign_job] <= job_counter + 4'd1;
        job_counter <= job_counter + 4'd1;
      end

      // copies
      if (copy_start) begin
        taken[copy_choice] <= 1'b1;
      end
      if (window_loaded && load_active) begin
        copied[load_entry] <= 1'b1;
        held_copy[load_entry] <= 1'b0;
      end

      // lanes leave their jobs
      for (int l = 0; l < LANES; l++) begin
        if (lane_at_end[l]) begin
          phase[head_job[l]] <= PHASE_END;
          end_count[head_job[l]] <= 2'd3;
        end
      end

      for (int e = 0; e < JOBS; e++) begin
        if (phase[e] == PHASE_END && end_count[e] != 2'd0) begin
          end_count[e] <= end_count[e] - 2'd1;
        end

        // snoops of the state write port
        if (ranged[e] && s6_valid && s6_write && job_slot[e] == s6_slot) begin
          job_base[e] <= s6_state.base;
        end
        if (ranged[e] && !dead[e] && s6_valid && s6_post_accept && job_slot[e] == s6_slot) begin
          post_plane[e] <= s6_op.plane;
          posted[e] <= 1'b1;
          if (s6_op.start) begin
            ended[e] <= 1'b1;
            rebased[e] <= 1'b1;
          end
        end
        if ((post_follow[e] || move_follow[e]) && !dies[e]) begin
          follow[e] <= 1'b1;
        end
        if (copy_hold && job_slot[e] == copy_hold_slot && phase[e] != PHASE_FREE && !dead[e]) begin
          held_copy[e] <= 1'b1;
        end

        // a drop of the job's plane
        // A job that a start post ended is not restarted. A chained entry dies with the plane of
        // the job before until it has a plane of its own, and then reads the state again from the base.
        if (dies[e]) begin
          dead[e] <= 1'b1;
          follow[e] <= 1'b0;
          restart[e] <= 1'b1;
          if (phase[e] == PHASE_READ && !(granted && job_requesting && read_entry == 4'(e))) begin
            phase[e] <= PHASE_FREE;
          end
        end
      end

      if (restart_found) begin
        restart[restart_entry] <= 1'b0;
      end

      // end of a job
      if (end_found) begin
        if (dead[end_entry] || !end_follow) begin
          phase[end_entry] <= PHASE_FREE;
        end else begin
          phase[end_entry] <= PHASE_READ;
          chained[end_entry] <= 1'b1;
          prior[end_entry] <= planed[end_entry];
          follow[end_entry] <= 1'b0;
          copied[end_entry] <= 1'b0;
          taken[end_entry] <= 1'b0;
          ended[end_entry] <= 1'b0;
          held_copy[end_entry] <= 1'b0;
          planed[end_entry] <= 1'b0;
        end
      end
    end
  end

  // A restarted slot goes back to the pending set while its dead entry drains, and a dead
  // entry that ends frees its entry without touching the busy bit.

  // COPY HAZARD
  // A job with an empty on-chip part counts as copied from its setup, so spills after a refetch
  // with count 0 go ahead.
  always_comb begin
    hazard = 1'b0;
    for (int e = 0; e < JOBS; e++) begin
      if ((phase[e] == PHASE_RUN || (phase[e] == PHASE_PLACE && !before_place[e])) && !copied[e] && live[e] && job_slot[e] == hazard_slot) begin
        hazard = 1'b1;
      end
    end
  end

  logic any_entry;

  always_comb begin
    any_entry = 1'b0;
    for (int e = 0; e < JOBS; e++) begin
      if (phase[e] != PHASE_FREE) begin
        any_entry = 1'b1;
      end
    end
  end

  assign count_job = plane_assign;
  assign active = (|pending) | any_entry | refetch_active | pick_valid | pick_slot_valid;




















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
      assert (!job_result || (phase[result_entry] == PHASE_WAIT && job_slot[result_entry] == s6_slot))
        else $error("state read of slot %0d returns to no waiting entry", s6_slot);
      assert (!(job_result && !summary_valid[s6_slot]))
        else $error("job on slot %0d read its state while the slot is not valid", s6_slot);
      assert (!(setup_valid && setup_chip_rows > 3'd5))
        else $error("job on slot %0d has %0d on-chip rows", job_slot[setup_entry], setup_chip_rows);
      assert (!(rdata_valid && burst_first == burst_last))
        else $error("read data with no burst in flight");
      assert (!(sram_read[0] && axi_write) && !(sram_read[1] && copy_write))
        else $error("staging read meets a write of its buffer");
      assert (!(window_loaded && load_active && beats_active && beats_next != beats_total))
        else $error("window register reloaded with %0d beats of slot %0d still in it", beats_total - beats_next, job_slot[beats_entry]);
      assert (!(beats_active && direct_select && stage_select))
        else $error("two beats selected in one cycle");
      for (int q = 0; q < 4; q++) begin
        assert (credit[q] <= CREDITS)
          else $error("plane %0d holds %0d credits", q, credit[q]);
      end
      for (int e = 0; e < JOBS; e++) begin
        for (int f = e + 1; f < JOBS; f++) begin
          assert (!(phase[e] != PHASE_FREE && phase[f] != PHASE_FREE && !dead[e] && !dead[f] && job_slot[e] == job_slot[f]))
            else $error("entries %0d and %0d both hold slot %0d", e, f, job_slot[e]);
        end
      end
      for (int l = 0; l < LANES; l++) begin
        assert (host_count[l] <= 5'(QUEUE_ROWS) && chip_count[l] <= 5'(QUEUE_ROWS))
          else $error("lane %0d holds %0d host and %0d on-chip rows", l, host_count[l], chip_count[l]);
        assert (!(axi_write && axi_lane == 2'(l) && host_ready[l][axi_row]))
          else $error("read data overwrites a ready row of lane %0d", l);
        assert (!(copy_write && copy_write_lane == 2'(l) && chip_ready[l][copy_write_row]))
          else $error("copy beat overwrites a ready row of lane %0d", l);
      end
    end
  end
`endif

endmodule
