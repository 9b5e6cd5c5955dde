// Slot-state read, compute and write stages with forwarding of the last two updates.
module rdc_window_state
  import rdc_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // GEOMETRY
  input  logic [63:0]   ring_base,
  input  logic [3:0]    ring_log2,

  // STAGE 4 FROM THE TAG STORE
  input  logic          s4_valid,
  input  op_t           s4_op,
  input  logic          s4_hit,
  input  logic [1:0]    s4_way,
  input  logic          s4_table_hit,

  // MISS HANDLER
  input  logic          handler_idle,
  input  state_t        fill_state,

  // SQUASH, COMMIT AND WAIT
  output logic [SOURCES-1:0] kill,
  output logic          post_rollback,
  output logic          post_replay,       // the younger posts are cancelled behind a held post
  output logic [2:0]    post_rollback_entry,
  output logic          post_commit,
  output logic [3:0]    ack_rollback,
  output logic [2:0]    ack_rollback_entry,
  output logic [3:0]    ack_commit,
  output logic [SOURCES-1:0] hold_set,
  output logic          refetch_resolved,
  output logic          s4_miss_wait,      // the miss goes to the handler or waits

  // POST DESCRIPTOR
  output logic [2:0]    descriptor_entry,
  input  logic [127:0]  descriptor,
  input  logic          descriptor_down,   // the post's plane was down at its transfer or dropped since
  input  logic [3:0]    plane_seen,
  input  logic [3:0]    drop,

  // HOLD INPUTS
  input  logic [1:0]    bank_buffer_used [8],
  input  logic [4:0]    spill_free,

  // BANK WRITE
  output logic          bank_write,
  output logic [2:0]    bank_write_bank,
  output logic [7:0]    bank_write_slot,
  output logic [127:0]  bank_write_data,
  output logic          bank_write_spill,
  output logic [63:0]   bank_write_spill_address,

  // SUMMARY UPDATE
  output logic          summary_write,
  output logic [7:0]    summary_slot,
  output logic          summary_open,
  output logic          summary_set_valid,
  output logic          summary_plane_write,
  output logic [1:0]    summary_plane,
  output logic          summary_post,      // an accepted post
  output logic          summary_start,

  // ALLOCATION FORWARD
  output logic          fill5_valid,
  output logic [23:0]   fill5_qpn,
  output logic [1:0]    fill5_way,
  output logic          fill6_valid,
  output logic [23:0]   fill6_qpn,
  output logic [1:0]    fill6_way,

  // STAGE 6 RESULTS
  output logic          s6_valid,
  output op_t           s6_op,
  output logic [7:0]    s6_slot,
  output state_t        s6_state,
  output logic          s6_write,
  output logic          s6_post_accept,
  output logic          s6_post_down,
  output logic          s5_valid,
  output op_t           s5_op,
  output logic [7:0]    s5_slot,

  // COUNTER EVENTS
  output logic          count_unknown,
  output logic          count_mismatch,
  output logic          count_overflow,
  output logic          count_out_of_range
);

  // STAGE 4
  logic [7:0] s4_slot;
  logic       s4_live;
  logic       s4_miss;
  logic       s4_unknown;
  logic       s6_hold;
  logic       post_kill;

  assign s4_slot = {s4_op.qpn[5:0], s4_way};

  // A held post at stage 6 replays every younger post, which includes one at stage 4.
  assign post_kill = s6_valid & s6_hold;
  assign post_replay = post_kill;
  assign s4_live = s4_valid & ~(post_kill & (s4_op.source == SRC_POST));
  assign s4_miss = s4_live & ~s4_hit;
  assign s4_unknown = s4_miss & (s4_op.kind != OP_POST) & ~s4_table_hit & handler_idle;

  // Refetches whose connection is resident or gone end here.
  assign refetch_resolved = s4_live & (s4_op.kind == OP_REFETCH) & (s4_hit | s4_unknown);
  assign count_unknown = s4_unknown & (s4_op.kind == OP_ACK);

  assign s4_miss_wait = s4_miss & ~s4_unknown;

  // Only port operations are replayed, so the sequencer's younger job reads are never killed.
  always_comb begin
    hold_set = '0;
    kill = '0;
    if (s4_miss_wait) begin
      hold_set[s4_op.source] = 1'b1;
      kill[s4_op.source] = s4_op.source != SRC_FAILOVER;
    end
    if (post_kill) begin
      kill[SRC_POST] = 1'b1;
    end
  end

  assign post_rollback = post_kill | (s4_miss & (s4_op.source == SRC_POST));
  assign post_rollback_entry = post_kill ? s6_op.entry : s4_op.entry;
  assign post_commit = s6_valid & (s6_op.kind == OP_POST) & ~s6_hold;

  always_comb begin
    ack_rollback = '0;
    ack_commit = '0;
    for (int i = 0; i < 4; i++) begin
      if (s4_live && s4_op.kind == OP_ACK && s4_op.source == 3'(i + 1)) begin
        ack_rollback[i] = s4_miss & ~s4_unknown;
        ack_commit[i] = s4_hit | s4_unknown;
      end
    end
  end

  assign ack_rollback_entry = s4_op.entry;

  // STATE ARRAYS
  state_t     s7_state;
  logic       s7_valid;
  logic [63:0] array_read [2];
  logic        s4_read;

  assign s4_read = s4_live & s4_hit & (s4_op.kind != OP_REFETCH);

  for (genvar a = 0; a < 2; a++) begin : g_array
    rdc_sram_state u_array (
      .clk          (clk),
      .read_enable  (s4_read & (s4_slot[0] == a)),
      .read_addr    (s4_slot[7:1]),
      .read_data    (array_read[a]),
      .write_enable (s6_valid & s6_write & (s6_slot[0] == a)),
      .write_addr   (s6_slot[7:1]),
      .write_data   ({11'd0, s6_state})
    );
  end

  // STAGE 4 PRECOMPUTE
  logic [2:0]  s4_bank;
  logic [2:0]  s5_bank;
  logic [63:0] s4_ring_offset;
  logic [7:0]  s4_spill_index;

  assign s4_bank = bank_of(s4_op.psn, s4_slot);
  // The spill address is built over two stages: the shifts at stage 4 and the additions at stage 5.
  assign s4_ring_offset = {28'd0, s4_op.qpn, 12'd0} >> (4'd8 - ring_log2);
  assign s4_spill_index = (s4_op.psn[7:0] - 8'd8) & ~(8'hff << ring_log2);

  // STAGE 5 REGISTER
  logic        s5_forward6;
  logic        s5_forward7;
  logic        s5_same_bank;
  logic [63:0] s5_ring_offset;
  logic [7:0]  s5_spill_index;
  logic [23:0] s5_psn_next;
  logic [23:0] s5_ring_mask;

  logic s5_valid_clk;
  rdc_clock_gate u_s5_valid_gate (.clk(clk), .enable(rst | s4_valid | s5_valid), .test_enable(scan_en), .gated_clk(s5_valid_clk));

  always_ff @(posedge s5_valid_clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_read;
    end
  end

  logic s5_clk;
  rdc_clock_gate u_s5_gate (.clk(clk), .enable(s4_read), .test_enable(scan_en), .gated_clk(s5_clk));

  always_ff @(posedge s5_clk) begin
    s5_op <= s4_op;
    s5_slot <= s4_slot;
    s5_forward6 <= s5_valid & (s5_slot == s4_slot);
    s5_forward7 <= s6_valid & (s6_slot == s4_slot);
    s5_bank <= s4_bank;
    s5_same_bank <= s5_valid & (s5_op.kind == OP_POST) & (s5_bank == s4_bank);
    s5_ring_offset <= s4_ring_offset;
    s5_spill_index <= s4_spill_index;
    s5_psn_next <= s4_op.psn + 24'd1;
    s5_ring_mask <= ~(24'hffffff << ring_log2);
  end

  // STATE COMPUTE
  // The state loop: array output or the last two updates, then the serial-number compare and the select.
  state_t      current;
  state_t      array_state;
  state_t      effective;
  state_t      next_state;
  logic [23:0] span;
  logic [23:0] ack_offset;
  logic [23:0] remaining;
  logic        in_range;
  logic        mismatch;
  logic        overflow;
  logic        spill;
  logic        bank_full;
  logic        hold;
  logic        accept;
  logic        write;

  assign array_state = state_t'(array_read[s5_slot[0]][52:0]);

  always_comb begin
    if (s5_forward6 && s6_valid) begin
      current = s6_state;
    end else if (s5_forward7 && s7_valid) begin
      current = s7_state;
    end else begin
      current = array_state;
    end
  end

  always_comb begin
    effective = current;
    if (s5_op.start) begin
      effective.known = 1'b1;
      effective.count = 4'd0;
      effective.head = s5_op.psn;
      effective.base = s5_op.psn;
    end
  end

  // POST
  assign span = effective.head - effective.base;
  assign mismatch = ~effective.known | (s5_op.psn != effective.head);
  assign overflow = (span & ~s5_ring_mask) != 24'd0;
  assign spill = effective.count == 4'd8;
  assign bank_full = (bank_buffer_used[s5_bank] == 2'd2) | ((bank_buffer_used[s5_bank] == 2'd1) & s5_same_bank & s6_post_accept & s6_valid);
  // A spill takes its queue entry at stage 6. Three free entries cover this post, the post at stage 6
  // that the registered count does not show yet, and one spare.
  assign hold = ~mismatch & ~overflow & (bank_full | (spill & (spill_free < 5'd3)));
  assign accept = ~mismatch & ~overflow & ~hold;

  // ACKNOWLEDGMENT
  assign ack_offset = s5_op.psn - current.base;
  assign in_range = ack_offset < (current.head - current.base);
  assign remaining = current.head - s5_psn_next;

  always_comb begin
    next_state = current;
    write = 1'b0;
    case (s5_op.kind)
      OP_POST: begin
        if (accept) begin
          next_state = effective;
          next_state.head = s5_psn_next;
          next_state.count = spill ? 4'd8 : effective.count + 4'd1;
          write = 1'b1;
        end
      end
      OP_ACK: begin
        if (in_range) begin
          next_state.base = s5_psn_next;
          if (remaining < {20'd0, current.count}) begin
            next_state.count = remaining[3:0];
          end
          write = 1'b1;
        end
      end
      OP_FILL: begin
        next_state = fill_state;
        write = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // STAGE 6 REGISTER
  logic        s6_hold_next;
  logic        s6_mismatch;
  logic        s6_overflow;
  logic        s6_out_of_range;
  logic        s6_spill;
  logic [2:0]  s6_bank;
  logic [63:0] s6_spill_address;
  logic [127:0] s6_descriptor;
  logic        s6_down;
  logic        s5_live;

  assign s6_hold_next = (s5_op.kind == OP_POST) & hold;
  assign s5_live = s5_valid & ~(post_kill & (s5_op.source == SRC_POST));
  assign descriptor_entry = s5_op.entry;

  logic s6_valid_clk;
  rdc_clock_gate u_s6_valid_gate (.clk(clk), .enable(rst | s5_valid | s6_valid), .test_enable(scan_en), .gated_clk(s6_valid_clk));

  always_ff @(posedge s6_valid_clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_live;
    end
  end

  logic s6_clk;
  rdc_clock_gate u_s6_gate (.clk(clk), .enable(s5_valid), .test_enable(scan_en), .gated_clk(s6_clk));

  always_ff @(posedge s6_clk) begin
    s6_op <= s5_op;
    s6_slot <= s5_slot;
    s6_state <= next_state;
    s6_write <= write;
    s6_hold <= s6_hold_next;
    s6_post_accept <= (s5_op.kind == OP_POST) & accept;
    s6_mismatch <= (s5_op.kind == OP_POST) & mismatch;
    s6_overflow <= (s5_op.kind == OP_POST) & ~mismatch & overflow;
    s6_out_of_range <= (s5_op.kind == OP_ACK) & ~in_range;
    s6_spill <= spill;
    s6_bank <= s5_bank;
    s6_spill_address <= ring_base + s5_ring_offset + {52'd0, s5_spill_index, 4'd0};
  end

  logic descriptor_clk;
  rdc_clock_gate u_descriptor_gate (.clk(clk), .enable(s5_valid & (s5_op.kind == OP_POST)), .test_enable(scan_en), .gated_clk(descriptor_clk));

  always_ff @(posedge descriptor_clk) begin
    s6_descriptor <= descriptor;
    s6_down <= descriptor_down | drop[s5_op.plane];
  end

  // A post owes a job when its plane was down at its transfer, dropped at any sample since, or is down now.
  assign s6_post_down = s6_down | drop[s6_op.plane] | ~plane_seen[s6_op.plane];

  // STAGE 7 FORWARD COPY
  logic s7_clk;
  rdc_clock_gate u_s7_gate (.clk(clk), .enable(rst | s6_valid | s7_valid), .test_enable(scan_en), .gated_clk(s7_clk));

  always_ff @(posedge s7_clk) begin
    if (rst) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
    s7_state <= s6_state;
  end

  // ACKNOWLEDGMENT LATENCY
  // An acknowledgment granted at cycle 1 is compared at stage 3; once it hits it is never killed, so it
  // reads the state at stage 4 and writes it at stage 6, inside the seven cycles from its port register.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(s4_valid && s4_hit && s4_op.kind == OP_ACK) || s4_read);
      assert (!(s5_valid && s5_op.kind == OP_ACK) || s5_live);
      assert (!(s6_valid && s6_op.kind == OP_ACK && s6_write) || summary_write);
    end
  end

  // STAGE 6 OUTPUTS
  assign bank_write = s6_valid & s6_post_accept;
  assign bank_write_bank = s6_bank;
  assign bank_write_slot = s6_slot;
  assign bank_write_data = s6_descriptor;
  assign bank_write_spill = s6_spill;
  assign bank_write_spill_address = s6_spill_address;

  assign summary_write = s6_valid & s6_write;
  assign summary_slot = s6_slot;
  assign summary_open = s6_state.base != s6_state.head;
  assign summary_set_valid = (s6_op.kind == OP_FILL) & s6_state.known;
  assign summary_plane_write = s6_post_accept | (s6_op.kind == OP_FILL);
  assign summary_plane = s6_op.plane;
  assign summary_post = s6_post_accept;
  assign summary_start = s6_op.start;

  // A fill from an empty record allocates nothing.
  assign fill5_valid = s5_valid & (s5_op.kind == OP_FILL) & fill_state.known;
  assign fill5_qpn = s5_op.qpn;
  assign fill5_way = s5_op.way;
  assign fill6_valid = s6_valid & (s6_op.kind == OP_FILL) & s6_state.known;
  assign fill6_qpn = s6_op.qpn;
  assign fill6_way = s6_op.way;

  assign count_mismatch = s6_valid & s6_mismatch;
  assign count_overflow = s6_valid & s6_overflow;
  assign count_out_of_range = s6_valid & s6_out_of_range;

endmodule
