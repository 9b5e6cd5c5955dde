// Miss and eviction handler: victim choice, window spill, record write and fetch, slot fill.
module rdc_miss_handler
  import rdc_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // GEOMETRY AND PLANES
  input  logic [63:0]   ring_base,
  input  logic [63:0]   ctx_base,
  input  logic [3:0]    ring_log2,
  input  logic [3:0]    plane_up,
  input  logic [3:0]    drop,             // planes that dropped this cycle

  // MISS AT STAGE 4
  input  logic          miss,
  input  op_t           miss_op,
  input  logic [71:0]   miss_tags,
  input  logic          miss_table_hit,
  input  logic [5:0]    miss_table_index,
  input  logic          miss_table_refetch,
  input  logic [3:0]    miss_table_mask,
  output logic          idle,

  // OPERATIONS IN FLIGHT ON THE SET
  input  logic          s3_valid,
  input  op_t           s3_op,
  input  logic          s5_valid,
  input  op_t           s5_op,
  input  logic [7:0]    s5_slot,
  input  logic          s6_valid,
  input  op_t           s6_op,
  input  logic [7:0]    s6_slot,
  input  state_t        s6_state,
  input  logic          s6_post_accept,
  input  logic          s6_post_down,     // the post at stage 6 owes a job
  input  logic          post_replay,      // a held post at stage 6 cancels the younger posts

  // SUMMARY
  output logic [5:0]    victim_set,
  input  logic [3:0]    victim_valid,
  input  logic [3:0]    victim_open,
  input  logic [3:0]    victim_busy,
  input  logic [1:0]    victim_pointer,
  input  logic [15:0]   victim_mask_set,
  input  logic [511:0]  summary_plane,
  output logic          clear_valid,
  output logic [7:0]    clear_slot,
  output logic          victim_pending,   // a chosen victim whose slot is not yet refilled
  output logic [7:0]    victim_pending_slot,
  output logic          pointer_write,
  output logic [5:0]    pointer_set,
  output logic [1:0]    pointer_value,

  // EVICTED-WINDOW TABLE
  input  logic          table_full,
  input  logic [5:0]    table_free_index,
  output logic          table_write,
  output logic [5:0]    table_write_index,
  output logic          table_write_valid,
  output logic [23:0]   table_write_qpn,
  output logic [3:0]    table_write_mask,
  output logic          table_write_refetch,

  // PIPELINE OPERATIONS
  output logic          request,
  output op_t           request_op,
  input  logic          granted,
  output state_t        fill_state,
  output logic [3:0]    fill_mask,
  output logic          wake,
  output logic          refetch_done,
  output logic          fetch_job,        // the fetched window names a down plane
  output logic [7:0]    fetch_job_slot,
  output logic          count_table_wait,
  input  logic [SOURCES-1:0] source_commit,
  output logic          empty_hold,       // the slot waits for the post whose record is empty
  output logic [2:0]    empty_entry,
  output logic [1:0]    empty_way,

  // WINDOW REGISTER AND READ BUS
  input  logic          window_other_busy,
  output logic          window_owned,
  output logic          window_read,
  output logic [7:0]    window_slot,
  input  logic          window_loaded,
  output logic          beat_valid,
  output logic [1:0]    beat_pair,
  input  logic [255:0]  bus_data,

  // AXI BURST WRITES AND RECORD READ
  output logic          bw_valid,
  input  logic          bw_ready,
  output logic [63:0]   bw_addr,
  output logic [2:0]    bw_len,
  output logic          bwd_valid,
  input  logic          bwd_ready,
  output logic [255:0]  bwd_data,
  output logic [31:0]   bwd_strb,
  output logic          bwd_last,
  output logic          rd_valid,
  input  logic          rd_ready,
  output logic [63:0]   rd_addr,
  input  logic          rdata_valid,
  input  logic [255:0]  rdata_data,
  input  logic          rdata_mine
);

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    EVICT_REQUEST,
    EVICT_WAIT,
    WINDOW_WAIT,
    WINDOW_LOAD,
    SPILL_ADDRESS,
    SPILL_BEAT,
    SPILL_BUS,
    SPILL_DATA,
    SPILL_PREPARE,
    RECORD_ADDRESS,
    RECORD_DATA,
    FILL_WAIT_RECORD,
    FILL_REQUEST,
    FILL_WAIT
  } phase_t;

  phase_t phase;

  // VICTIM CHOICE
  logic [3:0] pending_open;
  logic [3:0] possibly_open;
  logic [3:0] closed_candidate;
  logic [3:0] open_candidate;
  logic       table_room;
  logic       victim_found;
  logic [1:0] victim_way;
  logic       victim_needs_entry;
  logic       table_wait;
  logic [3:0] busy_now;
  op_t        requester;

  // The set read serves the victim choice while idle and then the held victim's mask. Its select
  // is a flop of its own that mirrors the phase, so the phase decode stays off the choice path.
  logic set_held;

  assign victim_set = set_held ? requester.qpn[5:0] : miss_op.qpn[5:0];
  assign idle = phase == IDLE;

  // A post that may still open a way of the set counts as open, so an entry is always reserved for it.
  // A post cancelled in this cycle is left out, since it compares its tag again after the valid bit
  // clears. That is the stage 3 post behind a miss of the post port, and every post behind a held one.
  // A live post at stage 3 can open only the way whose tag it matches. Its set is the miss's set, whose
  // tags the miss carries from its own compare one cycle earlier; the handler is idle at the choice, so
  // no fill has changed them since. A post that matches no valid way misses and opens none of them.
  logic s3_post_live;
  logic s5_post_live;
  logic [3:0] s3_post_match;

  assign s3_post_live = s3_valid & (s3_op.kind == OP_POST) & (miss_op.source != SRC_POST) & ~post_replay;
  assign s5_post_live = s5_valid & (s5_op.kind == OP_POST) & ~post_replay;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      s3_post_match[w] = s3_post_live & (s3_op.qpn[5:0] == victim_set) & victim_valid[w]
                       & (s3_op.qpn[23:6] == miss_tags[18 * w +: 18]);
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      pending_open[w] = s3_post_match[w]
                      | (s5_post_live & (s5_slot == {victim_set, 2'(w)}))
                      | (s6_valid & s6_post_accept & (s6_slot == {victim_set, 2'(w)}));
    end
  end

  // The slot of a fetch job gets its busy bit at the end of this cycle, so it is no candidate now.
  assign busy_now = victim_busy | ((fetch_job && fetch_job_slot[7:2] == victim_set) ? 4'd1 << fetch_job_slot[1:0] : 4'd0);
  assign possibly_open = victim_open | pending_open;
  assign closed_candidate = victim_valid & ~busy_now & ~possibly_open;
  assign open_candidate = victim_valid & ~busy_now;
  assign table_room = miss_table_hit | ~table_full;

  // The way index is unsigned. A size cast of a signed int stays signed, so
  // ways 2 and 3 would be negative indices that synthesis never selects.
  always_comb begin
    logic [1:0] candidate_way;
    victim_found = 1'b0;
    victim_way = 2'd0;
    victim_needs_entry = 1'b0;
    for (int step = 3; step >= 0; step--) begin
      candidate_way = victim_pointer + 2'(unsigned'(step));
      if (open_candidate[candidate_way] && table_room) begin
        victim_found = 1'b1;
        victim_way = candidate_way;
        victim_needs_entry = possibly_open[candidate_way];
      end
    end
    for (int w = 3; w >= 0; w--) begin
      if (closed_candidate[w]) begin
        victim_found = 1'b1;
        victim_way = 2'(w);
        victim_needs_entry = 1'b0;
      end
    end
    for (int w = 3; w >= 0; w--) begin
      if (!victim_valid[w]) begin
        victim_found = 1'b1;
        victim_way = 2'(w);
        victim_needs_entry = 1'b0;
      end
    end
  end

  logic take;

  assign take = miss & idle & victim_found;
  assign table_wait = miss & idle & ~victim_found & ~table_room & (|open_candidate);

  // TABLE WAIT COUNT
  logic [SOURCES-1:0] waited;

  logic waited_clk;
  rdc_clock_gate u_waited_gate (.clk(clk), .enable(rst | table_wait | take | (|source_commit)), .test_enable(scan_en), .gated_clk(waited_clk));

  always_ff @(posedge waited_clk) begin
    if (rst) begin
      waited <= '0;
    end else begin
      for (int i = 0; i < SOURCES; i++) begin
        if ((take && miss_op.source == 3'(i)) || source_commit[i]) begin
          waited[i] <= 1'b0;
        end else if (table_wait && miss_op.source == 3'(i)) begin
          waited[i] <= 1'b1;
        end
      end
    end
  end

  assign count_table_wait = table_wait & ~waited[miss_op.source];

  // REQUEST REGISTERS
  logic        requester_in_table;
  logic        requester_refetch;
  logic [3:0]  requester_mask;
  logic [5:0]  requester_index;
  logic        victim_was_valid;
  logic        victim_entry;
  logic [1:0]  way;
  logic [71:0] victim_tags;
  logic [23:0] victim_qpn;
  logic [7:0]  slot;

  assign slot = {requester.qpn[5:0], way};
  assign victim_qpn = {victim_tags[18 * way +: 18], requester.qpn[5:0]};

  logic request_clk;
  rdc_clock_gate u_request_gate (.clk(clk), .enable(take), .test_enable(scan_en), .gated_clk(request_clk));

  always_ff @(posedge request_clk) begin
    requester <= miss_op;
    requester_in_table <= miss_table_hit;
    requester_index <= miss_table_hit ? miss_table_index : table_free_index;
    victim_was_valid <= victim_valid[victim_way];
    victim_entry <= victim_needs_entry;
    way <= victim_way;
    victim_tags <= miss_tags;
  end

  // VICTIM STATE AND RECORD
  state_t      victim_state;
  logic [1:0]  victim_plane;
  logic [3:0]  victim_mask;
  logic [23:0] spill_first;
  logic [23:0] pair_first;
  logic [2:0]  beats;
  logic [2:0]  beat_index;
  logic [2:0]  burst_first_beats;
  logic        second_burst;
  logic [23:0] pair;
  logic [255:0] record;
  logic        record_ready;
  logic        read_issued;
  logic        record_needed;
  logic [255:0] beat_data;
  logic [31:0] beat_strobe;
  logic [6:0]  ring_pairs_mask;

  assign record_needed = ~(requester.kind == OP_POST && requester.start);
  assign spill_first = victim_state.head - {20'd0, victim_state.count};
  assign pair = pair_first + {21'd0, beat_index};
  assign ring_pairs_mask = ~(7'h7f << (ring_log2 - 4'd1));

  // SEQUENCE
  logic evict_done;
  logic fill_done;
  logic fill_empty;
  logic empty_done;

  assign evict_done = s6_valid & (s6_op.kind == OP_EVICT);
  assign fill_done = s6_valid & (s6_op.kind == OP_FILL);

  // A post whose record is empty leaves the slot invalid. The handler keeps the slot until the post
  // has been dropped there. A miss of another post ends the wait, because an older one would
  // otherwise wait for the handler while the handler waits for the post behind it.
  assign fill_empty = (requester.kind == OP_POST) & ~fill_state.known;
  assign empty_done = empty_hold
                    & ((s6_valid & (s6_op.source == SRC_POST) & (s6_op.entry == requester.entry))
                     | (miss & (miss_op.source == SRC_POST)));
  assign empty_entry = requester.entry;
  assign empty_way = way;

  always_comb begin
    request = (phase == EVICT_REQUEST) | (phase == FILL_REQUEST);
    request_op = '0;
    request_op.source = SRC_HANDLER;
    request_op.qpn = requester.qpn;
    request_op.way = way;
    request_op.plane = requester.start ? requester.plane : record[49:48];
    if (phase == EVICT_REQUEST) begin
      request_op.kind = OP_EVICT;
    end else begin
      request_op.kind = OP_FILL;
    end
  end

  always_comb begin
    fill_state = '0;
    if (requester.kind == OP_POST && requester.start) begin
      fill_state.known = 1'b1;
      fill_state.head = requester.psn;
      fill_state.base = requester.psn;
    end else if (record[50]) begin
      fill_state.known = 1'b1;
      fill_state.head = record[47:24];
      fill_state.base = record[23:0];
    end
  end

  // The table entry's mask is newer than the record's, since drops clear it in place.
  // Planes that are down leave the mask, and the fetch job answers for them.
  logic [3:0] fetched_mask;
  logic       fill_open;

  assign fetched_mask = requester_in_table ? requester_mask : record[54:51];
  assign fill_open = fill_state.base != fill_state.head;
  assign fill_mask = fill_open ? (fetched_mask & plane_up) : 4'd0;

  // Strobes mark the descriptors of the victim window, [head - count, head).
  always_comb begin
    logic [23:0] low_offset;
    logic [23:0] high_offset;
    low_offset = {pair[22:0], 1'b0} - spill_first;
    high_offset = {pair[22:0], 1'b1} - spill_first;
    beat_strobe[15:0] = (low_offset < {20'd0, victim_state.count}) ? 16'hffff : 16'h0000;
    beat_strobe[31:16] = (high_offset < {20'd0, victim_state.count}) ? 16'hffff : 16'h0000;
  end

  logic phase_clk;
  rdc_clock_gate u_phase_gate (.clk(clk), .enable(rst | take | ~idle | rdata_valid), .test_enable(scan_en), .gated_clk(phase_clk));

  // REQUESTER MASK
  // The victim takes over the requester's table entry at setup, so drops from the choice until
  // the fill are followed here. A drop that hits the mask owes the connection a job.
  always_ff @(posedge phase_clk) begin
    if (take) begin
      requester_mask <= miss_table_hit ? (miss_table_mask & ~drop) : 4'd0;
      requester_refetch <= miss_table_hit & (miss_table_refetch | (|(drop & miss_table_mask)));
    end else if (!idle) begin
      requester_mask <= requester_mask & ~drop;
      requester_refetch <= requester_refetch | (|(drop & requester_mask));
    end
  end

  always_ff @(posedge phase_clk) begin
    if (rst) begin
      phase <= IDLE;
      set_held <= 1'b0;
      empty_hold <= 1'b0;
      record_ready <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      if (rdata_valid && rdata_mine) begin
        record_ready <= 1'b1;
      end
      if (rd_valid && rd_ready) begin
        read_issued <= 1'b1;
      end
      case (phase)
        IDLE: begin
          if (take) begin
            phase <= SETUP;
            set_held <= 1'b1;
            record_ready <= 1'b0;
            read_issued <= 1'b0;
          end
        end
        SETUP: begin
          phase <= victim_was_valid ? EVICT_REQUEST : FILL_WAIT_RECORD;
        end
        EVICT_REQUEST: begin
          if (granted) begin
            phase <= EVICT_WAIT;
          end
        end
        EVICT_WAIT: begin
          if (evict_done) begin
            phase <= (s6_state.count != 4'd0) ? WINDOW_WAIT : RECORD_ADDRESS;
          end
        end
        WINDOW_WAIT: begin
          if (!window_other_busy) begin
            phase <= WINDOW_LOAD;
          end
        end
        WINDOW_LOAD: begin
          if (window_loaded) begin
            phase <= SPILL_ADDRESS;
          end
        end
        SPILL_ADDRESS: begin
          if (bw_ready) begin
            phase <= SPILL_BEAT;
          end
        end
        SPILL_BEAT: begin
          phase <= SPILL_BUS;
        end
        SPILL_BUS: begin
          phase <= SPILL_DATA;
        end
        SPILL_DATA: begin
          if (bwd_valid && bwd_ready) begin
            if (beat_index + 3'd1 == beats) begin
              phase <= RECORD_ADDRESS;
            end else if (beat_index + 3'd1 == burst_first_beats) begin
              phase <= SPILL_PREPARE;
            end else begin
              phase <= SPILL_BEAT;
            end
          end
        end
        SPILL_PREPARE: begin
          phase <= SPILL_ADDRESS;
        end
        RECORD_ADDRESS: begin
          if (bw_ready) begin
            phase <= RECORD_DATA;
          end
        end
        RECORD_DATA: begin
          if (bwd_ready) begin
            phase <= FILL_WAIT_RECORD;
          end
        end
        FILL_WAIT_RECORD: begin
          if (!record_needed || record_ready) begin
            phase <= FILL_REQUEST;
          end
        end
        FILL_REQUEST: begin
          if (granted) begin
            phase <= FILL_WAIT;
          end
        end
        FILL_WAIT: begin
          if (fill_done && fill_empty) begin
            empty_hold <= 1'b1;
          end
          if ((fill_done && !fill_empty) || empty_done) begin
            phase <= IDLE;
            set_held <= 1'b0;
            empty_hold <= 1'b0;
          end
        end
        default: begin
          phase <= IDLE;
          set_held <= 1'b0;
        end
      endcase
    end
  end

  // VICTIM CAPTURE
  logic victim_clk;
  rdc_clock_gate u_victim_gate (.clk(clk), .enable(evict_done & (phase == EVICT_WAIT)), .test_enable(scan_en), .gated_clk(victim_clk));

  always_ff @(posedge victim_clk) begin
    victim_state <= s6_state;
    victim_plane <= summary_plane[2 * s6_slot +: 2];
    pair_first <= (s6_state.head - {20'd0, s6_state.count}) >> 1;
  end

  // SPILL SEQUENCE
  // A burst that would pass the end of the ring is split in two.
  logic [2:0] pairs_to_ring_end;

  always_comb begin
    logic [6:0] ring_index;
    logic [7:0] to_end;
    ring_index = pair_first[6:0] & ring_pairs_mask;
    to_end = {1'b0, ring_pairs_mask} + 8'd1 - {1'b0, ring_index};
    pairs_to_ring_end = (to_end > 8'd7) ? 3'd7 : to_end[2:0];
    beats = 3'(((victim_state.head - 24'd1) >> 1) - pair_first + 24'd1);
    burst_first_beats = (pairs_to_ring_end < beats) ? pairs_to_ring_end : beats;
  end

  logic spill_clk;
  rdc_clock_gate u_spill_gate (.clk(clk), .enable((phase == WINDOW_LOAD) | (phase == SPILL_DATA) | (phase == SPILL_BUS)), .test_enable(scan_en), .gated_clk(spill_clk));

  always_ff @(posedge spill_clk) begin
    if (phase == WINDOW_LOAD) begin
      beat_index <= 3'd0;
      second_burst <= 1'b0;
    end
    if (phase == SPILL_DATA && bwd_valid && bwd_ready) begin
      beat_index <= beat_index + 3'd1;
      if (beat_index + 3'd1 == burst_first_beats) begin
        second_burst <= 1'b1;
      end
    end
    if (phase == SPILL_BUS) begin
      beat_data <= bus_data;
    end
  end

  // RECORD FETCH
  logic record_clk;
  rdc_clock_gate u_record_gate (.clk(clk), .enable(rdata_valid & rdata_mine), .test_enable(scan_en), .gated_clk(record_clk));

  always_ff @(posedge record_clk) begin
    record <= rdata_data;
  end

  assign rd_valid = (phase != IDLE) & (phase != SETUP) & record_needed & ~read_issued & ~record_ready;
  assign rd_addr = ctx_base + {35'd0, requester.qpn, 5'd0};

  // WINDOW REGISTER
  // The window stays owned between the two bursts of a spill split at the ring end.
  assign window_owned = (phase == WINDOW_LOAD) | (phase == SPILL_ADDRESS) | (phase == SPILL_BEAT) | (phase == SPILL_BUS) | (phase == SPILL_DATA)
                      | (phase == SPILL_PREPARE);
  assign window_read = (phase == WINDOW_WAIT) & ~window_other_busy;
  assign window_slot = slot;
  assign beat_valid = phase == SPILL_BEAT;
  assign beat_pair = pair[1:0] + slot[3:2] + slot[1:0];

  // BURST WRITES
  logic [23:0] burst_pair;
  logic [2:0]  burst_beats;

  assign burst_pair = second_burst ? pair_first + {21'd0, burst_first_beats} : pair_first;
  assign burst_beats = second_burst ? beats - burst_first_beats : burst_first_beats;

  // Bus addresses leave from registers, so a burst address is loaded a cycle before it is used.
  logic [63:0] burst_address;
  logic [63:0] record_address;

  logic address_clk;
  rdc_clock_gate u_address_gate (.clk(clk), .enable(~idle), .test_enable(scan_en), .gated_clk(address_clk));

  always_ff @(posedge address_clk) begin
    burst_address <= ring_address(ring_base, ring_log2, victim_qpn, {burst_pair[22:0], 1'b0});
    record_address <= ctx_base + {35'd0, victim_qpn, 5'd0};
  end

  always_comb begin
    bw_valid = 1'b0;
    bw_addr = '0;
    bw_len = '0;
    bwd_valid = 1'b0;
    bwd_data = beat_data;
    bwd_strb = beat_strobe;
    bwd_last = beat_index + 3'd1 == (second_burst ? beats : burst_first_beats);
    case (phase)
      SPILL_ADDRESS: begin
        bw_valid = 1'b1;
        bw_addr = burst_address;
        bw_len = burst_beats - 3'd1;
      end
      SPILL_DATA: begin
        bwd_valid = 1'b1;
      end
      RECORD_ADDRESS: begin
        bw_valid = 1'b1;
        bw_addr = record_address;
      end
      RECORD_DATA: begin
        bwd_valid = 1'b1;
        bwd_data = {201'd0, victim_mask, victim_state.known, victim_plane, victim_state.head, victim_state.base};
        bwd_strb = 32'hffffffff;
        bwd_last = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // SUMMARY AND TABLE UPDATES
  logic victim_open_now;

  assign victim_open_now = victim_state.base != victim_state.head;
  assign clear_valid = (phase == SETUP) & victim_was_valid;
  assign victim_pending = take | (~idle & victim_was_valid);
  assign victim_pending_slot = take ? {victim_set, victim_way} : slot;
  assign clear_slot = slot;
  assign pointer_write = (phase == SETUP) & victim_was_valid;
  assign pointer_set = requester.qpn[5:0];
  assign pointer_value = way + 2'd1;

  // REPLAY OWED BY THE VICTIM
  // From the choice until the table entry is final, a post that owes a job or a drop of a plane in
  // the victim's mask must not mark the slot busy, because the slot is being refilled. The victim's
  // table entry takes the refetch bit instead, so the connection gets its job when it is fetched back.
  logic       victim_post_down;
  logic [3:0] victim_mask_now;
  logic       victim_replay;

  assign victim_post_down = s6_valid & s6_post_accept & s6_post_down & (s6_slot == victim_pending_slot);
  assign victim_mask_now = victim_mask_set[{(take ? victim_way : way), 2'b00} +: 4];

  always_ff @(posedge phase_clk) begin
    if (rst) begin
      victim_replay <= 1'b0;
    end else if (take) begin
      victim_replay <= victim_post_down | (|(drop & victim_mask_now));
    end else if (!idle) begin
      victim_replay <= victim_replay | victim_post_down | (|(drop & victim_mask_now));
    end
  end

  // VICTIM MASK
  // The summary keeps the victim's mask until the fill, cleared by every drop on the way. Planes
  // that are down at the record write leave the record and the entry, whose refetch bit stands for them.
  logic       record_taken;

  assign record_taken = (phase == RECORD_ADDRESS) & bw_ready;

  logic victim_mask_clk;
  rdc_clock_gate u_victim_mask_gate (.clk(clk), .enable(record_taken), .test_enable(scan_en), .gated_clk(victim_mask_clk));

  always_ff @(posedge victim_mask_clk) begin
    victim_mask <= victim_mask_now & plane_up;
  end

  // The victim takes the requester's entry when it has one, so a full table never stops a refetch.
  // Table writes leave from a register one cycle later, which is safe because misses wait while the handler is busy.
  logic table_write_next;
  logic table_write_valid_next;
  logic table_final;

  assign table_final = record_taken & victim_entry;
  assign table_write_next = ((phase == SETUP) & (requester_in_table | victim_entry)) | table_final;
  assign table_write_valid_next = table_final ? victim_open_now : victim_entry;

  logic table_clk;
  rdc_clock_gate u_table_gate (.clk(clk), .enable(rst | table_write_next | table_write), .test_enable(scan_en), .gated_clk(table_clk));

  always_ff @(posedge table_clk) begin
    if (rst) begin
      table_write <= 1'b0;
    end else begin
      table_write <= table_write_next;
    end
    table_write_valid <= table_write_valid_next;
    table_write_mask <= table_final ? (victim_mask_now & plane_up) : (victim_mask_now & ~drop);
    table_write_refetch <= table_final & ((|(victim_mask_now & ~plane_up)) | victim_replay);
  end

  assign table_write_index = requester_index;
  assign table_write_qpn = victim_qpn;

  // COMPLETION
  logic fill_wake;

  assign fill_wake = (phase == FILL_WAIT) & fill_done;
  assign wake = fill_wake | empty_done;
  assign refetch_done = fill_wake & (requester.source == SRC_FAILOVER);
  // A window that a drop flagged for refetch gets its job even when the plane has risen again meanwhile.
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_job <= 1'b0;
    end else begin
      fetch_job <= fill_wake & fill_open & ((|(fetched_mask & ~plane_up)) | requester_refetch);
    end
    fetch_job_slot <= slot;
  end

`ifndef SYNTHESIS
  // VICTIM CHECKS
  bit reset_seen = 1'b0;

  // Every operation that can still open the victim after its choice was counted in possibly_open,
  // so an open victim always has a table entry to carry its replay.
  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(phase == EVICT_WAIT && evict_done && s6_state.base != s6_state.head && !victim_entry))
        else $error("victim slot %0d evicted with an open window and no table entry", slot);
      assert (!(victim_post_down && (take ? !victim_needs_entry : (!idle && !victim_entry))))
        else $error("post to a down plane on victim slot %0d, which has no table entry", victim_pending_slot);
      assert (set_held == !idle)
        else $error("the victim set select disagrees with the phase");
      assert (!empty_hold || (phase == FILL_WAIT && fill_empty))
        else $error("slot %0d kept for a post outside the wait for its empty record", slot);
      assert (!(take && fetch_job && fetch_job_slot == {victim_set, victim_way}))
        else $error("slot %0d chosen as victim in the cycle its fetch job starts", fetch_job_slot);
    end
  end
`endif

endmodule
