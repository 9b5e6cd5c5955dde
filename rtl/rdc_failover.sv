// Failover sequencer: plane-drop walk, refetch of evicted windows, and replay of up to sixteen jobs on three lanes.
module rdc_failover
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

  localparam int JOBS = 16;
  localparam int LISTS = 16;        // grant, lane and host-read lists, indexed by 4-bit pointers
  localparam int LANES = 3;
  localparam int QUEUE_ROWS = 42;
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
  logic [3:0]  rest_left  [JOBS];     // the rest job's end past the cut, at most 8
  logic [3:0]  job_number [JOBS];
  logic [1:0]  old_plane  [JOBS];
  logic [1:0]  new_plane  [JOBS];
  logic [1:0]  post_plane [JOBS];
  logic [7:0]  host_rows  [JOBS];
  logic [3:0]  chip_read  [JOBS];     // on-chip descriptors read from the banks
  logic [JOBS-1:0] planed;
  logic [JOBS-1:0] dead;
  logic [JOBS-1:0] ended;
  logic [JOBS-1:0] follow;
  logic [JOBS-1:0] chained;
  logic [JOBS-1:0] rebased;
  logic [JOBS-1:0] restart;
  logic [JOBS-1:0] prior;         // a chained job that has no plane yet still answers for the plane of the job before
  logic [JOBS-1:0] rows_stale;    // the split moved after the rows were counted
  logic [JOBS-1:0] cut;           // a spill cut the end back, so a rest job follows
  logic [JOBS-1:0] fixed;         // a rest job: its end is the cut plus rest_left, not the head
  logic [1:0]  end_count  [JOBS];
  logic [3:0]  job_mask   [JOBS];     // slot mask at the state read and the planes of later posts

  // Entry classes used by the snoops.
  logic [JOBS-1:0] ranged;        // the job has read its state
  logic [JOBS-1:0] slot_match;    // the entry holds the slot at stage 6
  logic [JOBS-1:0] live;
  logic [JOBS-1:0] holder;        // the entry answers for its slot's window, a rest job also before its state read

  always_comb begin
    for (int e = 0; e < JOBS; e++) begin
      ranged[e] = (phase[e] == PHASE_SETUP) | (phase[e] == PHASE_PLACE) | (phase[e] == PHASE_RUN) | (phase[e] == PHASE_END);
      slot_match[e] = (phase[e] != PHASE_FREE) & (job_slot[e] == s6_slot);
      live[e] = ~dead[e] & ~ended[e];
      holder[e] = (ranged[e] | (fixed[e] & (phase[e] != PHASE_FREE))) & (~dead[e] | ended[e]);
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
      end else if (granted && !job_requesting) begin
        refetch_issued <= 1'b1;
      end else if (missed) begin
        refetch_issued <= 1'b0;
      end
      if (granted && !job_requesting) begin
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
  // A state read is withheld while the grant list is full. The position of an entry that died
  // before its result stays until placement passes it, while the entry itself is granted again,
  // so sixteen entries can need more than sixteen positions.
  logic [3:0] read_entry;
  logic       order_full;

  always_comb begin
    read_entry = '0;
    job_requesting = 1'b0;
    for (int e = JOBS - 1; e >= 0; e--) begin
      if (phase[e] == PHASE_READ) begin
        read_entry = 4'(e);
        job_requesting = ~order_full;
      end
    end
  end

  // Every grant that is not a state read is the refetch's.
  always_comb begin
    request_op = '0;
    request_op.source = SRC_FAILOVER;
    if (job_requesting) begin
      request = 1'b1;
      request_op.kind = OP_JOB;
      request_op.qpn = {18'd0, job_slot[read_entry][7:2]};
      request_op.way = job_slot[read_entry][1:0];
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
  assign order_full = (order_write[4] != order_place[4]) & (order_write[3:0] == order_place[3:0]);
  assign result_entry = order_entry[order_result[3:0]];

  // RESULT
  // A chained or rest job starts from the end of the job before unless that end lies past the
  // head or behind the base. A rest job keeps the end that its cut left, while that end lies
  // between its start and the head, and runs to the head when it took a follow bit while waiting.
  logic [23:0] result_from;
  logic [23:0] result_split;
  logic [23:0] result_end;
  logic [3:0]  job_counter;

  always_comb begin
    logic [23:0] chain_start;
    logic [23:0] rest_end;
    logic [23:0] low;
    logic        rest_valid;
    chain_start = job_end[result_entry];
    rest_end = chain_start + {20'd0, rest_left[result_entry]};
    result_from = (chained[result_entry] && !rebased[result_entry] && (s6_state.head - chain_start) < 24'h800000
                   && (chain_start - s6_state.base) < 24'h800000) ? chain_start : s6_state.base;
    rest_valid = fixed[result_entry] & ~follow[result_entry] & ((rest_end - result_from) < 24'h800000)
               & ((s6_state.head - rest_end) < 24'h800000);
    result_end = rest_valid ? rest_end : s6_state.head;
    low = s6_state.head - {20'd0, s6_state.count};
    if ((low - result_from) >= 24'h800000) begin
      result_split = result_from;
    end else if ((result_end - low) >= 24'h800000) begin
      result_split = result_end;
    end else begin
      result_split = low;
    end
  end

  // SETUP
  // One entry is in setup at a time, since results arrive at most one a cycle.
  logic       setup_valid;
  logic [3:0] setup_entry;
  logic [7:0] setup_host_rows;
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

  // A host part of n descriptors takes (n + 1) / 2 rows of two consecutive PSNs. When n is odd the
  // low half of its first row lies before the part and is not sent.
  always_comb begin
    logic [23:0] host_span;
    host_span = job_split[rows_entry] - job_from[rows_entry] + 24'd1;
    setup_host_rows = 8'(host_span[23:1]);
  end

  function automatic logic [23:0] part_start(input logic [23:0] first, input logic [23:0] limit);
    return first - {23'd0, first[0] ^ limit[0]};
  endfunction

  // LANES
  // Each lane has one circular queue of 42 host rows. Row k lies in staging buffer k mod 2 at
  // address 21 l + k div 2, so consecutive rows alternate between the two buffers.
  logic [3:0]  lane_job   [LANES][LISTS];
  logic [4:0]  lane_first [LANES];
  logic [4:0]  lane_last  [LANES];
  logic [5:0]  host_head  [LANES];
  logic [5:0]  host_tail  [LANES];
  logic [5:0]  host_count [LANES];
  logic [7:0]  lane_pos   [LANES];     // host rows of the head job read or skipped
  logic [QUEUE_ROWS-1:0] host_ready [LANES];

  function automatic logic [5:0] row_step(input logic [5:0] row, input logic [5:0] count);
    logic [6:0] sum;
    sum = {1'b0, row} + {1'b0, count};
    if (sum >= 7'(QUEUE_ROWS)) begin
      sum = sum - 7'(QUEUE_ROWS);
    end
    return 6'(sum);
  endfunction

  function automatic logic [5:0] row_next(input logic [5:0] row);
    return (row == 6'(QUEUE_ROWS - 1)) ? 6'd0 : row + 6'd1;
  endfunction

  function automatic logic [5:0] row_address(input logic [1:0] lane, input logic [5:0] row);
    return 6'(21 * lane) + {1'b0, row[5:1]};
  endfunction

  // PLACEMENT
  // Jobs are placed in grant order. A host part of more than 16 rows is reserved a piece at a time.
  logic       placing;
  logic [1:0] place_lane;
  logic [7:0] place_left;           // host rows still to reserve
  logic [3:0] place_entry;
  logic       place_ready;
  logic       place_skip;
  logic [1:0] place_choice;
  logic [5:0] place_piece;
  logic       place_last;
  logic       place_fits;
  logic       place_go;
  logic [7:0] place_host_left;
  logic [4:0] lane_jobs [LANES];

  assign place_entry = order_entry[order_place[3:0]];
  assign place_skip = (order_place != order_result) & order_skip[order_place[3:0]];
  assign place_ready = (order_place != order_result) & ~order_skip[order_place[3:0]] & (phase[place_entry] == PHASE_PLACE);

  // A job goes to the lane with the fewest jobs, and on a tie to the one with the fewest host rows
  // reserved. A lane held up by its plane keeps its jobs, so it stops collecting new ones, also
  // jobs without host rows.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_jobs[l] = lane_last[l] - lane_first[l];
    end
    place_choice = 2'd0;
    for (int l = 1; l < LANES; l++) begin
      if ((lane_jobs[l] < lane_jobs[place_choice])
          || ((lane_jobs[l] == lane_jobs[place_choice]) && (host_count[l] < host_count[place_choice]))) begin
        place_choice = 2'(l);
      end
    end
    if (placing) begin
      place_choice = place_lane;
    end
    place_host_left = placing ? place_left : host_rows[place_entry];
    place_last = place_host_left <= 8'(PIECE_ROWS);
    place_piece = place_last ? 6'(place_host_left) : 6'(PIECE_ROWS);
    place_fits = ({1'b0, host_count[place_choice]} + {1'b0, place_piece}) <= 7'(QUEUE_ROWS);
  end

  assign place_go = place_ready & place_fits & ~rows_stale[place_entry];

  // SPILLS INTO A JOB
  // A post at count 8 spills PSN x = psn - 8 and goes on. Until the job has reserved its rows, its
  // split moves past x, so x joins the host part and is read back from the ring behind the spill.
  // Later, when the crossbar has not read x yet, the job's end is cut back to x and a rest job
  // from x to the old end follows. The job at the head of the placement order already counts as
  // reserved, so that its rows never change while it is placed.
  // The spill's bank read takes the bank of x, and the crossbar reads of a job lie within eight
  // PSNs, so a read granted in this cycle is never of x and the cut can compare with the pointer
  // before the grant. Both cases use one compare, because a slot has one entry that is not dead
  // and the pointer is zero until the job is placed.
  logic [23:0] spill_psn;
  logic        spill_post;
  logic        spill_found;
  logic [3:0]  spill_entry;
  logic [23:0] spill_next;
  logic        spill_inside;
  logic        split_move;
  logic        cut_now;
  logic [JOBS-1:0] before_place;   // the job's rows are not yet reserved
  logic [JOBS-1:0] chip_advance;   // the job's crossbar read is granted this cycle
  logic            place_head;     // an entry is at the head of the placement order

  assign spill_psn = s6_op.psn - 24'd8;
  assign spill_post = s6_valid & s6_post_accept & s6_spill;
  assign place_head = order_place != order_result;

  always_comb begin
    spill_found = 1'b0;
    spill_entry = '0;
    for (int e = 0; e < JOBS; e++) begin
      before_place[e] = ((phase[e] == PHASE_SETUP) | (phase[e] == PHASE_PLACE)) & ~(place_head & (place_entry == 4'(e)));
      if (slot_match[e] && !dead[e]) begin
        spill_found = 1'b1;
        spill_entry = 4'(e);
      end
    end
  end

  assign spill_next = job_split[spill_entry] + {20'd0, chip_read[spill_entry]};
  assign spill_inside = spill_post & spill_found & ((spill_psn - spill_next) < (job_end[spill_entry] - spill_next));
  assign split_move = spill_inside & before_place[spill_entry];
  assign cut_now = spill_inside & live[spill_entry] & ranged[spill_entry] & ~before_place[spill_entry];

  // HOST READ ISSUE
  // Bursts go out in placement order. Each returning beat finds its lane and row in the burst queue.
  logic [3:0]  host_job   [LISTS];
  logic [1:0]  host_lane  [LISTS];
  logic [5:0]  host_row   [LISTS];
  logic [4:0]  host_first;
  logic [4:0]  host_last_pointer;
  logic        host_active;
  logic [3:0]  host_entry;
  logic [7:0]  host_issued;
  logic [5:0]  host_next_row;
  logic [1:0]  host_lane_now;
  logic [22:0] host_pair;
  logic [7:0]  host_limit;
  logic [3:0]  burst_beats;
  logic        burst_room;
  logic        host_shift;          // rows join the high half of one beat and the low half of the next
  logic [7:0]  host_beat_limit;
  logic        burst_skip_now;

  logic [1:0]  burst_lane  [BURSTS];
  logic [5:0]  burst_row   [BURSTS];     // row of the first beat that writes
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
  logic       axi_write;            // a returning beat writes the buffer of its row
  logic [5:0] axi_row;
  logic [1:0] axi_lane;

  logic [127:0] held_high;
  logic [255:0] axi_row_data;

  assign axi_lane = burst_lane[burst_first[3:0]];
  assign axi_row = row_step(burst_row[burst_first[3:0]], {2'd0, beat_index} - {5'd0, burst_skip[burst_first[3:0]]});
  assign axi_write = rdata_valid & ~(burst_skip[burst_first[3:0]] & (beat_index == 4'd0));
  assign axi_row_data = burst_shift[burst_first[3:0]] ? {rdata_data[127:0], held_high} : rdata_data;

  always_ff @(posedge clk) begin
    if (rdata_valid) begin
      held_high <= rdata_data[255:128];
    end
  end


  // READER STATE
  // The head job of a lane sends its host rows from the staging buffers and then its on-chip part
  // from the banks, one descriptor a cycle in PSN order.
  logic [3:0]  head_job [LANES];        // a copy of the lane's first list entry
  logic [LANES-1:0] lane_busy;          // the lane holds a job
  logic [LANES-1:0] lane_at_end;
  logic [LANES-1:0] lane_host;          // the head job has host rows left to read or skip
  logic [LANES-1:0] lane_first_read;    // the next read is the first of the job
  logic [LANES-1:0] host_want;          // before the check against this cycle's read data
  logic [LANES-1:0] chip_want;
  logic [LANES-1:0] lane_skip;
  logic [LANES-1:0] lane_plane_want;
  logic [2:0]  lane_bank [LANES];       // bank of the head job's next on-chip PSN
  logic [2:0]  credit [4];
  logic [3:0]  chip_recent;             // a crossbar read of the plane was decided in the cycle before
  logic [3:0]  host_room;               // the plane can take a host row
  logic [1:0]  read_pointer [2];        // host path, crossbar

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      host_room[p] = (credit[p] >= 3'd2) & ~chip_recent[p];
    end
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] j;
      logic [3:0] chip_total;
      logic       sendable;
      j = head_job[l];
      chip_total = job_end[j][3:0] - job_split[j][3:0];
      lane_busy[l] = lane_first[l] != lane_last[l];
      lane_host[l] = lane_pos[l] < host_rows[j];
      lane_at_end[l] = lane_busy[l] & (phase[j] == PHASE_RUN) & ~lane_host[l] & ((chip_read[j] == chip_total) | ~live[j]);
      lane_first_read[l] = (lane_pos[l] == 8'd0) & (chip_read[j] == 4'd0);
      lane_bank[l] = bank_of(job_split[j] + {20'd0, chip_read[j]}, job_slot[j]);
      sendable = live[j] & planed[j] & plane_seen[new_plane[j]] & ~drop[new_plane[j]];
      host_want[l] = lane_busy[l] & lane_host[l] & sendable & host_room[new_plane[j]] & host_ready[l][host_head[l]];
      chip_want[l] = lane_busy[l] & (phase[j] == PHASE_RUN) & ~lane_host[l] & (chip_read[j] != chip_total) & sendable
                   & (credit[new_plane[j]] != 3'd0) & ~bank_taken[lane_bank[l]];
      lane_skip[l] = lane_busy[l] & lane_host[l] & ~live[j] & host_ready[l][host_head[l]];
      lane_plane_want[l] = lane_busy[l] & live[j] & ~planed[j] & plane_found;
    end
  end

  function automatic logic [1:0] lane_after(input logic [1:0] lane, input logic [1:0] step);
    logic [2:0] sum;
    sum = {1'b0, lane} + {1'b0, step};
    return (sum >= 3'(LANES)) ? 2'(sum - 3'(LANES)) : sum[1:0];
  endfunction

  // HOST AND CROSSBAR CHOICE
  // One host row a cycle, round-robin over the lanes whose next row is ready in a buffer that no
  // read data writes in this cycle. Each plane has one crossbar channel and each bank serves one
  // read a cycle. A lane on the plane of this cycle's host row waits, and lanes that meet on one
  // plane or one bank take turns. Only one read a cycle may be the first of its job, since that
  // read writes the slot's plane. The host path is a cycle shorter than the crossbar path, so a
  // host row also waits while its plane has a crossbar read decided in the cycle before.
  // Read data arrives late in the cycle, so both choices are worked out for no beat and for a
  // beat into either buffer, and the beat selects one of them at the end.
  logic [1:0]       read_lane;
  logic             host_go;
  logic [LANES-1:0] chip_go;
  logic             first_go;
  logic [3:0]       first_job;
  logic [1:0]       choice_lane [3];  // no beat, a beat into buffer 0, a beat into buffer 1
  logic [2:0]       choice_host;
  logic [LANES-1:0] choice_chip [3];
  logic [2:0]       choice_first;
  logic [3:0]       choice_job  [3];

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      logic [3:0] plane_used;
      logic [7:0] bank_used;
      choice_lane[s] = read_pointer[0];
      choice_host[s] = 1'b0;
      for (int step = LANES - 1; step >= 0; step--) begin
        logic [1:0] l;
        l = lane_after(read_pointer[0], 2'(step));
        if (host_want[l] && !((s != 0) && (host_head[l][0] == 1'(s - 1)))) begin
          choice_lane[s] = l;
          choice_host[s] = 1'b1;
        end
      end
      choice_chip[s] = '0;
      plane_used = '0;
      bank_used = '0;
      choice_first[s] = choice_host[s] & lane_first_read[choice_lane[s]];
      choice_job[s] = head_job[choice_lane[s]];
      if (choice_host[s]) begin
        plane_used[new_plane[head_job[choice_lane[s]]]] = 1'b1;
      end
      for (int step = 0; step < LANES; step++) begin
        logic [1:0] l;
        logic [1:0] p;
        l = lane_after(read_pointer[1], 2'(step));
        p = new_plane[head_job[l]];
        if (chip_want[l] && !plane_used[p] && !bank_used[lane_bank[l]] && !(choice_first[s] && lane_first_read[l])) begin
          choice_chip[s][l] = 1'b1;
          plane_used[p] = 1'b1;
          bank_used[lane_bank[l]] = 1'b1;
          if (lane_first_read[l]) begin
            choice_first[s] = 1'b1;
            choice_job[s] = head_job[l];
          end
        end
      end
    end
  end

  always_comb begin
    logic [1:0] beat;
    beat = axi_write ? {axi_row[0], ~axi_row[0]} : 2'd0;
    read_lane = choice_lane[beat];
    host_go = choice_host[beat];
    chip_go = choice_chip[beat];
    first_go = choice_first[beat];
    first_job = choice_job[beat];
  end

  // Bank requests and the grant of each plane.
  logic [3:0]  grant_plane;
  logic [3:0]  grant_job  [4];
  logic [3:0]  grant_offset [4];   // on-chip descriptors of the job read before
  logic [2:0]  grant_bank [4];

  always_comb begin
    xbar_read = '0;
    chip_advance = '0;
    for (int k = 0; k < 8; k++) begin
      xbar_slot[k] = '0;
    end
    for (int p = 0; p < 4; p++) begin
      grant_plane[p] = 1'b0;
      grant_job[p] = '0;
      grant_offset[p] = '0;
      grant_bank[p] = '0;
    end
    for (int l = 0; l < LANES; l++) begin
      if (chip_go[l]) begin
        xbar_read[lane_bank[l]] = 1'b1;
        xbar_slot[lane_bank[l]] = job_slot[head_job[l]];
        chip_advance[head_job[l]] = 1'b1;
        grant_plane[new_plane[head_job[l]]] = 1'b1;
        grant_job[new_plane[head_job[l]]] = head_job[l];
        grant_offset[new_plane[head_job[l]]] = chip_read[head_job[l]];
        grant_bank[new_plane[head_job[l]]] = lane_bank[l];
      end
    end
  end

  // PLANE ASSIGNMENT
  // The job at the head of a lane takes its plane just before its first read, one lane a cycle.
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

  // The slot takes the new plane with the job's first read. A job whose plane drops before that
  // leaves the connection on its old plane, which its restart then names.
  // The write to the summary leaves a register two cycles after the read decision.
  logic       first_valid;
  logic [3:0] first_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      job_plane_write <= 1'b0;
    end else begin
      first_valid <= first_go;
      job_plane_write <= first_valid;
    end
    first_entry <= first_job;
    job_plane_slot <= job_slot[first_entry];
    job_plane <= new_plane[first_entry];
  end

  // HOST PATH
  // Decision, buffer input flops, row register, then the compare and the queue write.
  logic         issue_valid;
  logic [3:0]   issue_job;
  logic [7:0]   issue_offset;      // row of the host part
  logic [1:0]   issue_plane;
  logic         issue_buffer;
  logic [1:0]   issue_flags;       // the row's low half lies before its part, the row is the job's last
  logic [23:0]  issue_psn;
  logic         row_valid;
  logic [3:0]   row_job;
  logic [1:0]   row_plane;
  logic         row_buffer;
  logic [1:0]   row_flags;
  logic [23:0]  row_psn;
  logic         check_valid;
  logic [3:0]   check_job;
  logic [1:0]   check_plane;
  logic [1:0]   check_flags;
  logic [23:0]  check_psn;
  logic [255:0] check_data;

  // The row's first PSN is worked out in the cycle after the read decision, from flops.
  // A part of odd length starts one PSN early, so only its first row has a half outside it, and the
  // job's last PSN is the high half of its last row when the on-chip part is empty.
  always_comb begin
    logic [3:0] j;
    j = issue_job;
    issue_flags[0] = (issue_offset == 8'd0) & (job_from[j][0] ^ job_split[j][0]);
    issue_flags[1] = (issue_offset == host_rows[j] - 8'd1) & (job_end[j] == job_split[j]);
    issue_psn = part_start(job_from[j], job_split[j]) + {15'd0, issue_offset, 1'b0};
  end

  logic path_clk;
  rdc_clock_gate u_path_gate (.clk(clk), .enable(rst | host_go | issue_valid | row_valid | check_valid),
                              .test_enable(scan_en), .gated_clk(path_clk));

  // A drop kills the rows of its plane in every stage, so they return no credit and are not written.
  always_ff @(posedge path_clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      row_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      issue_valid <= host_go;
      row_valid <= issue_valid & ~drop[issue_plane];
      check_valid <= row_valid & ~drop[row_plane];
    end
  end

  logic issue_clk;
  rdc_clock_gate u_issue_gate (.clk(clk), .enable(host_go), .test_enable(scan_en), .gated_clk(issue_clk));

  always_ff @(posedge issue_clk) begin
    issue_job <= head_job[read_lane];
    issue_offset <= lane_pos[read_lane];
    issue_plane <= new_plane[head_job[read_lane]];
    issue_buffer <= host_head[read_lane][0];
  end

  logic row_clk;
  rdc_clock_gate u_row_gate (.clk(clk), .enable(issue_valid), .test_enable(scan_en), .gated_clk(row_clk));

  always_ff @(posedge row_clk) begin
    row_job <= issue_job;
    row_plane <= issue_plane;
    row_buffer <= issue_buffer;
    row_flags <= issue_flags;
    row_psn <= issue_psn;
  end

  // STAGING BUFFERS
  // Every macro input leaves a flop placed beside the buffers. A beat writes the buffer of its row
  // and the host path reads only the other one in that cycle. Only one buffer is written in a
  // cycle, so both take their write data from one register.
  logic         buffer_write [2];
  logic         buffer_read  [2];
  logic [5:0]   read_address;
  logic [5:0]   write_address;
  logic [255:0] sram_read_data [2];

  assign read_address = row_address(read_lane, host_head[read_lane]);
  assign write_address = row_address(axi_lane, axi_row);

  logic [255:0] fill_wdata;
  logic         data_clk;
  rdc_clock_gate u_data_gate (.clk(clk), .enable(axi_write), .test_enable(scan_en), .gated_clk(data_clk));

  always_ff @(posedge data_clk) begin
    fill_wdata <= axi_row_data;
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic         fill_ce;
    logic         fill_we;
    logic [5:0]   fill_addr;
    logic         access;

    assign buffer_write[b] = axi_write & (axi_row[0] == 1'(b));
    assign buffer_read[b] = host_go & (host_head[read_lane][0] == 1'(b));
    assign access = buffer_write[b] | buffer_read[b];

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
      fill_addr <= buffer_write[b] ? write_address : read_address;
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

  // The buffer output goes straight into the row register.
  logic check_clk;
  rdc_clock_gate u_check_gate (.clk(clk), .enable(row_valid), .test_enable(scan_en), .gated_clk(check_clk));

  always_ff @(posedge check_clk) begin
    check_job <= row_job;
    check_plane <= row_plane;
    check_flags <= row_flags;
    check_psn <= row_psn;
    check_data <= sram_read_data[row_buffer];
  end

  // HOST ROW COMPARE
  logic [1:0] send;
  logic [1:0] in_part;
  logic [1:0] acknowledged;
  logic       check_live;
  logic [1:0] host_discarded;

  // One distance to the base serves both halves, the high half lying one PSN further.
  always_comb begin
    logic [3:0]  j;
    logic [23:0] distance;
    j = check_job;
    check_live = live[j] & plane_seen[check_plane];
    distance = check_psn - job_base[j];
    acknowledged[0] = distance[23];
    acknowledged[1] = (distance[23] | (distance == 24'h7fffff)) & (distance != 24'hffffff);
    for (int h = 0; h < 2; h++) begin
      in_part[h] = (h == 1) | ~check_flags[0];
      send[h] = check_valid & check_live & in_part[h] & ~acknowledged[h];
    end
    host_discarded = {1'b0, check_valid & check_live & in_part[0] & acknowledged[0]}
                   + {1'b0, check_valid & check_live & in_part[1] & acknowledged[1]};
  end

  // CROSSBAR PATH
  // Decision and bank grant, bank input flops, channel register beside the bank pair, plane select
  // register at the east end of the bank row, then the check and the queue write.
  logic [3:0]  check_chip_valid;
  logic [3:0]  check_chip_job [4];
  logic [23:0] check_chip_psn [4];
  logic [3:0]  chip_send;
  logic [3:0]  chip_back;           // a credit comes back for a descriptor that is not sent
  logic [2:0]  chip_discarded;

  for (genvar p = 0; p < 4; p++) begin : g_channel
    logic [3:0]  valid;             // bank input flops, channel register, select register, check
    logic [3:0]  bank_job;
    logic [3:0]  bank_offset;
    logic [2:0]  bank_index;
    logic [3:0]  channel_job;
    logic [3:0]  channel_offset;
    logic [2:0]  channel_bank;
    logic [3:0]  select_job;
    logic [3:0]  select_offset;
    logic [2:0]  select_index;
    logic [3:0]  job;
    logic [23:0] psn;

    logic valid_clk;
    rdc_clock_gate u_valid_gate (.clk(clk), .enable(rst | grant_plane[p] | (|valid)), .test_enable(scan_en), .gated_clk(valid_clk));

    always_ff @(posedge valid_clk) begin
      if (rst) begin
        valid <= '0;
      end else begin
        valid <= {valid[2:0], grant_plane[p]} & ~{4{drop[p]}};
      end
    end

    logic bank_clk;
    rdc_clock_gate u_bank_gate (.clk(clk), .enable(grant_plane[p]), .test_enable(scan_en), .gated_clk(bank_clk));

    always_ff @(posedge bank_clk) begin
      bank_job <= grant_job[p];
      bank_offset <= grant_offset[p];
      bank_index <= grant_bank[p];
    end

    logic channel_clk;
    rdc_clock_gate u_channel_gate (.clk(clk), .enable(valid[0]), .test_enable(scan_en), .gated_clk(channel_clk));

    always_ff @(posedge channel_clk) begin
      channel_job <= bank_job;
      channel_offset <= bank_offset;
      channel_bank <= bank_index;
    end

    logic select_clk;
    rdc_clock_gate u_select_gate (.clk(clk), .enable(valid[1]), .test_enable(scan_en), .gated_clk(select_clk));

    always_ff @(posedge select_clk) begin
      select_job <= channel_job;
      select_offset <= channel_offset;
      select_index <= channel_bank;
    end

    logic last_clk;
    rdc_clock_gate u_last_gate (.clk(clk), .enable(valid[2]), .test_enable(scan_en), .gated_clk(last_clk));

    always_ff @(posedge last_clk) begin
      job <= select_job;
      psn <= job_split[select_job] + {20'd0, select_offset};
    end

    assign chip_recent[p] = valid[0];
    assign select_load[p] = valid[2];
    assign select_bank[p] = select_index;
    assign check_chip_valid[p] = valid[3];
    assign check_chip_job[p] = job;
    assign check_chip_psn[p] = psn;
  end

  // CROSSBAR CHECK
  // A descriptor is sent when its job is live and its PSN is not below the job's current base.
  // The tag fields are read from the entry here, since the entry keeps its job until its last
  // descriptor has passed this stage.
  always_comb begin
    chip_discarded = '0;
    for (int p = 0; p < 4; p++) begin
      logic [3:0]  j;
      logic [23:0] psn;
      logic        chip_live;
      logic        chip_acknowledged;
      j = check_chip_job[p];
      psn = check_chip_psn[p];
      chip_live = live[j] & plane_seen[p];
      chip_acknowledged = (psn - job_base[j]) >= 24'h800000;
      chip_send[p] = check_chip_valid[p] & chip_live & ~chip_acknowledged;
      chip_back[p] = check_chip_valid[p] & ~chip_send[p];
      chip_discarded = chip_discarded + {2'd0, check_chip_valid[p] & chip_live & chip_acknowledged};
      queue_tag_chip[p] = {job_number[j], 1'b0, psn == job_end[j] - 24'd1, old_plane[j], job_qpn[j]};
    end
  end

  // QUEUE WRITES
  // The host row and the crossbar descriptor of one plane reach its queue in different cycles.
  // A row whose low half is not sent writes its high half alone, which the queue takes as its
  // first write. The tag fields are read from the entry at the queue write.
  logic [1:0] give_back;           // credits of host descriptors found not to be sent

  assign give_back = 2'd2 - ({1'b0, send[0]} + {1'b0, send[1]});

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic host_here;
      host_here = check_valid & (check_plane == 2'(q));
      queue_write[q] = host_here ? send : {1'b0, chip_send[q]};
      queue_source[q] = ~host_here;
      queue_flush[q] = drop[q];
    end
    for (int h = 0; h < 2; h++) begin
      queue_data_host[h] = {job_number[check_job], 1'b1, (h == 1) & check_flags[1], old_plane[check_job], job_qpn[check_job],
                            check_data[128*h +: 128]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_discarded <= '0;
    end else begin
      count_discarded <= {1'b0, host_discarded} + chip_discarded;
    end
  end

  // CREDITS
  // A host row takes two credits and a crossbar read one.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (rst || drop[q]) begin
        credit[q] <= CREDITS;
      end else begin
        logic [2:0] taken_now;
        logic [2:0] returned;
        taken_now = {2'd0, grant_plane[q]};
        if (host_go && new_plane[head_job[read_lane]] == 2'(q)) begin
          taken_now = 3'd2;
        end
        returned = {2'd0, queue_sent[q]} + {2'd0, chip_back[q]};
        if (check_valid && check_plane == 2'(q)) begin
          returned = returned + {1'b0, give_back};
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
        lane_pos[l] <= '0;
        host_ready[l] <= '0;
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
        host_next_row <= row_step(host_next_row, {2'd0, burst_beats} - {5'd0, burst_skip_now});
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
      if (host_go) begin
        read_pointer[0] <= lane_after(read_lane, 2'd1);
      end
      if (|chip_go) begin
        read_pointer[1] <= lane_after(read_pointer[1], 2'd1);
      end
      if (plane_assign) begin
        plane_pointer <= assign_plane + 2'd1;
      end
      for (int l = 0; l < LANES; l++) begin
        logic                  advance;
        logic [QUEUE_ROWS-1:0] host_set;
        logic [QUEUE_ROWS-1:0] host_clear;
        advance = (host_go && read_lane == 2'(l)) || lane_skip[l];
        host_set = '0;
        host_clear = '0;
        if (axi_write && axi_lane == 2'(l)) begin
          host_set[axi_row] = 1'b1;
        end
        if (advance) begin
          lane_pos[l] <= lane_pos[l] + 8'd1;
          host_clear[host_head[l]] = 1'b1;
          host_head[l] <= row_next(host_head[l]);
        end
        host_ready[l] <= (host_ready[l] & ~host_clear) | host_set;
        if (place_go && place_choice == 2'(l)) begin
          host_tail[l] <= row_step(host_tail[l], place_piece);
        end
        host_count[l] <= host_count[l] + ((place_go && place_choice == 2'(l)) ? place_piece : 6'd0)
                       - (advance ? 6'd1 : 6'd0);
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
  logic [JOBS-1:0] plane_lost;     // the job's plane, or the plane of the job before, drops
  logic [JOBS-1:0] dies;
  logic       end_found;
  logic [3:0] end_entry;
  logic       end_follow;
  logic       end_rest;
  logic [JOBS-1:0] post_follow;
  logic [JOBS-1:0] mask_follow;
  logic [JOBS-1:0] start_post;
  logic [JOBS-1:0] ending;         // ended, or ended by the start post of this cycle

  // A drop of a plane in the entry's mask owes a further job, unless the job itself sends on that
  // plane and dies with it. The compare is made a cycle after the drop, when dead is settled.
  // An entry ended by a start post still answers for its slot after its plane dropped, so it
  // keeps taking follow bits until it frees itself. A start post applied in the cycle of the drop
  // ends the job first, because a restart as well would give the slot a second job.
  always_comb begin
    for (int e = 0; e < JOBS; e++) begin
      plane_lost[e] = (phase[e] != PHASE_FREE) & ~dead[e] & drop[new_plane[e]] & ((ranged[e] & planed[e]) | prior[e]);
      start_post[e] = s6_valid & s6_post_accept & s6_op.start & slot_match[e] & ~dead[e];
      ending[e] = ended[e] | (start_post[e] & ranged[e]);
      dies[e] = plane_lost[e] & ~ending[e];
      post_follow[e] = post_down & slot_match[e] & holder[e];
      mask_follow[e] = holder[e] & ((drop_late & job_mask[e]) != 4'd0);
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
    end_follow = follow[end_entry] | post_follow[end_entry] | mask_follow[end_entry];
    // A cut owes the rest of the window unless a start post ended the job.
    end_rest = cut[end_entry] & ~ended[end_entry];
  end

  // A dead entry leaves the busy bit to its restart, except one that a start post ended.
  assign busy_clear = end_found & (~dead[end_entry] | ended[end_entry]) & ~end_follow & ~end_rest;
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
        prior[free_entry] <= 1'b0;
        dead[free_entry] <= 1'b0;
        ended[free_entry] <= 1'b0;
        planed[free_entry] <= 1'b0;
        cut[free_entry] <= 1'b0;
        fixed[free_entry] <= 1'b0;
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
        job_end[result_entry] <= result_end;
        job_base[result_entry] <= s6_state.base;
        old_plane[result_entry] <= chained[result_entry] ? post_plane[result_entry] : summary_plane[2*s6_slot +: 2];
        post_plane[result_entry] <= summary_plane[2*s6_slot +: 2];
        job_mask[result_entry] <= summary_mask[4*s6_slot +: 4];
        chip_read[result_entry] <= '0;
        planed[result_entry] <= 1'b0;
        dead[result_entry] <= 1'b0;
        ended[result_entry] <= 1'b0;
        follow[result_entry] <= 1'b0;
        rebased[result_entry] <= 1'b0;
        rows_stale[result_entry] <= 1'b0;
        cut[result_entry] <= 1'b0;
      end

      // setup
      if (setup_valid) begin
        phase[setup_entry] <= PHASE_PLACE;
      end
      if (rows_valid) begin
        host_rows[rows_entry] <= setup_host_rows;
        rows_stale[rows_entry] <= 1'b0;
      end

      // split move and cut
      if (split_move) begin
        job_split[spill_entry] <= spill_psn + 24'd1;
        rows_stale[spill_entry] <= 1'b1;
      end
      if (cut_now) begin
        job_end[spill_entry] <= spill_psn;
        rest_left[spill_entry] <= 4'(job_end[spill_entry] - spill_psn);
        cut[spill_entry] <= 1'b1;
      end

      // placement
      if (place_go && place_last) begin
        phase[place_entry] <= PHASE_RUN;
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

      // crossbar reads
      for (int e = 0; e < JOBS; e++) begin
        if (chip_advance[e]) begin
          chip_read[e] <= chip_read[e] + 4'd1;
        end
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
          if (s6_op.start) begin
            ended[e] <= 1'b1;
            rebased[e] <= 1'b1;
          end
        end
        if (holder[e] && s6_valid && s6_post_accept && job_slot[e] == s6_slot) begin
          job_mask[e] <= (s6_op.start ? 4'd0 : job_mask[e]) | (4'd1 << s6_op.plane);
        end
        if ((post_follow[e] || mask_follow[e]) && !dies[e]) begin
          follow[e] <= 1'b1;
        end

        // A start post gives up the window, so no rest job follows, also for an entry whose
        // rest job has not read its state yet. The rest end is read only under the fixed flag.
        if (start_post[e]) begin
          cut[e] <= 1'b0;
          fixed[e] <= 1'b0;
        end

        // a drop of the job's plane
        // A chained entry dies with the plane of the job before until it has a plane of its own,
        // and then reads the state again from the base, which also covers the rest of a cut. A
        // job that a start post ended is not restarted. It frees itself at its end, and its slot
        // goes back to the pending set when it owes a further job.
        if (dies[e]) begin
          dead[e] <= 1'b1;
          follow[e] <= 1'b0;
          cut[e] <= 1'b0;
          restart[e] <= 1'b1;
          if (phase[e] == PHASE_READ && !(granted && job_requesting && read_entry == 4'(e))) begin
            phase[e] <= PHASE_FREE;
          end
        end
        if (plane_lost[e] && ending[e]) begin
          dead[e] <= 1'b1;
        end
      end

      if (restart_found) begin
        restart[restart_entry] <= 1'b0;
      end

      // end of a job
      // A rest job starts from the cut and keeps the old end. A further job that a post owes runs
      // to the head and covers the rest too.
      if (end_found) begin
        if (dead[end_entry] || !(end_follow || end_rest)) begin
          phase[end_entry] <= PHASE_FREE;
          if (dead[end_entry] && ended[end_entry] && end_follow) begin
            restart[end_entry] <= 1'b1;
          end
        end else begin
          phase[end_entry] <= PHASE_READ;
          chained[end_entry] <= 1'b1;
          prior[end_entry] <= planed[end_entry];
          follow[end_entry] <= 1'b0;
          ended[end_entry] <= 1'b0;
          planed[end_entry] <= 1'b0;
          cut[end_entry] <= 1'b0;
          fixed[end_entry] <= end_rest & ~end_follow;
        end
      end
    end
  end

  // A restarted slot goes back to the pending set while its dead entry drains, and a dead
  // entry that ends frees its entry without touching the busy bit.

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
      assert (!(spill_found && spill_post && chip_advance[spill_entry] && spill_next == spill_psn))
        else $error("crossbar read of PSN %0h granted in the cycle of its spill", spill_psn);
      assert (!(job_result && !dead[result_entry] && (result_from - s6_state.base) >= 24'h800000))
        else $error("job on slot %0d starts at %0h behind the base %0h", s6_slot, result_from, s6_state.base);
      assert (!(setup_valid && (job_end[setup_entry] - job_from[setup_entry]) >= 24'h800000))
        else $error("job on slot %0d starts at %0h past its end %0h", job_slot[setup_entry], job_from[setup_entry], job_end[setup_entry]);
      assert (!(rows_valid && job_from[rows_entry] == job_end[rows_entry] && setup_host_rows != 8'd0))
        else $error("empty job on slot %0d reserves %0d host rows", job_slot[rows_entry], setup_host_rows);
      assert (!(cut_now && ((job_end[spill_entry] - spill_psn) > 24'd8)))
        else $error("cut of entry %0d leaves %0d descriptors for its rest job", spill_entry, job_end[spill_entry] - spill_psn);
      assert (!(spill_found && before_place[spill_entry] && chip_read[spill_entry] != 4'd0))
        else $error("entry %0d has crossbar reads before its rows are reserved", spill_entry);
      assert (!(rows_valid && (job_end[rows_entry] - job_split[rows_entry]) > 24'd8))
        else $error("job on slot %0d has %0d on-chip descriptors", job_slot[rows_entry], job_end[rows_entry] - job_split[rows_entry]);
      assert (!(rdata_valid && burst_first == burst_last))
        else $error("read data with no burst in flight");
      assert (!(buffer_read[0] && buffer_write[0]) && !(buffer_read[1] && buffer_write[1]))
        else $error("staging read meets a write of its buffer");
      for (int q = 0; q < 4; q++) begin
        assert (credit[q] <= CREDITS)
          else $error("plane %0d holds %0d credits", q, credit[q]);
        assert (!(check_valid && check_plane == 2'(q) && check_chip_valid[q]))
          else $error("host row and crossbar descriptor write the queue of plane %0d in one cycle", q);
        assert (!(check_chip_valid[q] && live[check_chip_job[q]]
                  && (check_chip_psn[q] - job_end[check_chip_job[q]]) < 24'h800000))
          else $error("crossbar descriptor of PSN %0h on plane %0d at or past its job's end %0h",
                      check_chip_psn[q], q, job_end[check_chip_job[q]]);
      end
      for (int e = 0; e < JOBS; e++) begin
        assert (!(ended[e] && (cut[e] || fixed[e]) && phase[e] != PHASE_FREE))
          else $error("entry %0d keeps a rest job after a start post", e);
        assert (!(ranged[e] && planed[e] && ended[e] && !dead[e] && !plane_seen[new_plane[e]] && !drop[new_plane[e]]))
          else $error("ended entry %0d outlives the drop of its plane %0d", e, new_plane[e]);
        for (int f = e + 1; f < JOBS; f++) begin
          assert (!(phase[e] != PHASE_FREE && phase[f] != PHASE_FREE && !dead[e] && !dead[f] && job_slot[e] == job_slot[f]))
            else $error("entries %0d and %0d both hold slot %0d", e, f, job_slot[e]);
        end
      end
      for (int l = 0; l < LANES; l++) begin
        assert (host_count[l] <= 6'(QUEUE_ROWS))
          else $error("lane %0d holds %0d host rows", l, host_count[l]);
        assert (!(axi_write && axi_lane == 2'(l) && host_ready[l][axi_row]))
          else $error("read data overwrites a ready row of lane %0d", l);
      end
    end
  end
`endif

endmodule
