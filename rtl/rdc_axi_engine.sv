// AXI4 master for spills, record writes, fills and record fetches, with the outstanding-write table.
module rdc_axi_engine (
  input  logic          clk,
  input  logic          port_rst,         // clears the AXI valids and readies, one edge ahead of rst
  input  logic          rst,
  input  logic          scan_en,

  // OVERFLOW SPILLS, 16 B each, no backpressure
  // A spill is entered with its address in the cycle it is produced, and its
  // data follows exactly 3 cycles later from the banks, in the same order.
  input  logic          spill_request,
  input  logic [63:0]   spill_addr,       // 16-byte aligned
  input  logic          spill_valid,      // data of the oldest spill still without it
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

  localparam int SPILL_DEPTH = 16;
  localparam int BURST_DEPTH = 4;
  localparam int READ_DEPTH = 16;         // read bursts in flight

  logic reads_open;

  // OVERLAP RANGES
  // A write or read range is compared as address bits 31:12 (the 4 KB page,
  // which no burst crosses) and its first and last 32-byte block in that page.
  // Pages that alias above bit 31 can only add waits, never remove one.
  function automatic logic overlaps(
    input logic [19:0] page_a,
    input logic [6:0]  first_a,
    input logic [6:0]  last_a,
    input logic [19:0] page_b,
    input logic [6:0]  first_b,
    input logic [6:0]  last_b
  );
    return (page_a == page_b) & (first_a <= last_b) & (first_b <= last_a);
  endfunction

  // RESPONSE CAPTURE
  // The fabric is never held: every read was sized by its requester and every
  // write response frees a table entry. The response flops take the pins with
  // no logic in front, and a response counts when ready was high at its edge.
  logic         capture_clk;
  logic         response_open;
  logic         b_seen;
  logic         b_taken;
  logic [1:0]   b_status;
  logic         r_seen;
  logic         r_taken;
  logic [1:0]   r_status;
  logic         rdata_last;

  rdc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (port_rst | ~response_open),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (port_rst) begin
      axi_bready <= 1'b0;
      axi_rready <= 1'b0;
    end
    else begin
      axi_bready <= 1'b1;
      axi_rready <= 1'b1;
    end
  end

  always_ff @(posedge capture_clk) begin
    if (rst)
      response_open <= 1'b0;
    else
      response_open <= axi_bready;
  end

  // The pin flops sample every cycle, so they have no gate.
  always_ff @(posedge clk) begin
    b_seen <= axi_bvalid;
    b_status <= axi_bresp;
    r_seen <= axi_rvalid;
  end

  assign b_taken = b_seen & response_open;
  assign r_taken = r_seen & response_open;

  // Read data is captured while any read is open, which covers every beat.
  logic r_data_clk;

  rdc_clock_gate u_r_data_gate (
    .clk         (clk),
    .enable      (reads_open),
    .test_enable (scan_en),
    .gated_clk   (r_data_clk)
  );

  always_ff @(posedge r_data_clk) begin
    rdata_data <= axi_rdata;
    rdata_last <= axi_rlast;
    r_status <= axi_rresp;
  end

  assign rdata_valid = r_taken;
  assign error_count = {b_taken & (b_status != 2'b00) & r_taken & (r_status != 2'b00), (b_taken & (b_status != 2'b00)) ^ (r_taken & (r_status != 2'b00))};

  // WRITE ORDER
  // Write responses come back in issue order, so one bit an issued write
  // tells whether the response retires a spill or a burst. The retire is
  // registered to keep the order lookup out of the table updates.
  logic [31:0] kind_burst;
  logic [4:0]  kind_write;
  logic [4:0]  kind_read;
  logic        aw_push;
  logic        burst_go;
  logic        retire_spill;
  logic        retire_burst;
  logic        kind_clk;

  rdc_clock_gate u_kind_gate (
    .clk         (clk),
    .enable      (rst | aw_push | b_taken | retire_spill | retire_burst),
    .test_enable (scan_en),
    .gated_clk   (kind_clk)
  );

  always_ff @(posedge kind_clk) begin
    if (rst) begin
      kind_write <= 5'd0;
      kind_read <= 5'd0;
      retire_spill <= 1'b0;
      retire_burst <= 1'b0;
    end
    else begin
      retire_spill <= b_taken & ~kind_burst[kind_read];
      retire_burst <= b_taken & kind_burst[kind_read];
      if (aw_push)
        kind_write <= kind_write + 1'b1;
      if (b_taken)
        kind_read <= kind_read + 1'b1;
    end
  end

  always_ff @(posedge kind_clk) begin
    if (aw_push)
      kind_burst[kind_write] <= burst_go;
  end

  // SPILL QUEUE
  // Entries stay allocated until their write response, so they also serve
  // as the outstanding-write table for spills. An entry is allocated when the
  // spill is produced, not when its data arrives, so that a read issued in
  // the meantime already finds it in the table.
  logic [63:0]  spill_entry_addr [SPILL_DEPTH];
  logic [127:0] spill_entry_data [SPILL_DEPTH];
  logic [15:0]  spill_live;
  logic [3:0]   spill_tail;
  logic [3:0]   spill_arrive;
  logic [3:0]   spill_issue;
  logic [3:0]   spill_retire;
  logic [4:0]   spill_held;
  logic [4:0]   spill_waiting;
  logic [4:0]   spill_held_next;
  logic [4:0]   spill_waiting_next;
  logic         spill_go;

  assign spill_held_next = spill_held + {4'd0, spill_request} - {4'd0, retire_spill};
  assign spill_waiting_next = spill_waiting + {4'd0, spill_valid} - {4'd0, spill_go};

  for (genvar i = 0; i < SPILL_DEPTH; i++) begin : g_spill
    logic         address_clk;
    logic         data_clk;
    logic [63:0]  held_addr;
    logic [127:0] held_data;

    rdc_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (spill_request & (spill_tail == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    rdc_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (spill_valid & (spill_arrive == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge address_clk) begin
      held_addr <= spill_addr;
    end

    always_ff @(posedge data_clk) begin
      held_data <= spill_data;
    end

    assign spill_entry_addr[i] = held_addr;
    assign spill_entry_data[i] = held_data;
  end

  logic spill_control_clk;

  rdc_clock_gate u_spill_control_gate (
    .clk         (clk),
    .enable      (rst | spill_request | spill_valid | spill_go | retire_spill | (spill_free != 5'(SPILL_DEPTH) - spill_held)),
    .test_enable (scan_en),
    .gated_clk   (spill_control_clk)
  );

  always_ff @(posedge spill_control_clk) begin
    if (rst) begin
      spill_tail <= 4'd0;
      spill_arrive <= 4'd0;
      spill_issue <= 4'd0;
      spill_retire <= 4'd0;
      spill_held <= 5'd0;
      spill_waiting <= 5'd0;
      spill_live <= 16'd0;
      spill_free <= 5'd0;
    end
    else begin
      if (spill_request)
        spill_tail <= spill_tail + 1'b1;
      if (spill_valid)
        spill_arrive <= spill_arrive + 1'b1;
      if (spill_go)
        spill_issue <= spill_issue + 1'b1;
      if (retire_spill)
        spill_retire <= spill_retire + 1'b1;
      spill_held <= spill_held_next;
      spill_waiting <= spill_waiting_next;
      spill_live <= (spill_live & ~({15'd0, retire_spill} << spill_retire)) | ({15'd0, spill_request} << spill_tail);
      spill_free <= 5'(SPILL_DEPTH) - spill_held_next;
    end
  end

  // BURST TABLE AND PENDING BURST
  logic [19:0] burst_page [BURST_DEPTH];
  logic [6:0]  burst_first [BURST_DEPTH];
  logic [6:0]  burst_last [BURST_DEPTH];
  logic [3:0]  burst_live;
  logic [1:0]  burst_alloc;
  logic [1:0]  burst_retire;
  logic [2:0]  burst_held;
  logic [2:0]  burst_held_next;
  logic        burst_entered;             // a burst entered the table last cycle
  logic [1:0]  burst_entered_index;
  logic        burst_accept;
  logic        pending;
  logic        pending_next;
  logic [63:0] pending_addr;
  logic [2:0]  pending_len;
  logic [4:0]  pending_ahead;             // spills whose data was queued before the burst, not yet issued
  logic        in_burst;
  logic [2:0]  beats_left;
  logic        beat_push;

  assign burst_accept = bw_valid & bw_ready;
  assign burst_held_next = burst_held + {2'd0, burst_accept} - {2'd0, retire_burst};
  assign pending_next = burst_accept | (pending & ~burst_go);

  for (genvar i = 0; i < BURST_DEPTH; i++) begin : g_burst
    logic        entry_clk;
    logic [19:0] held_page;
    logic [6:0]  held_first;
    logic [6:0]  held_last;

    rdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (burst_accept & (burst_alloc == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held_page <= bw_addr[31:12];
      held_first <= bw_addr[11:5];
      held_last <= bw_addr[11:5] + {4'd0, bw_len};
    end

    assign burst_page[i] = held_page;
    assign burst_first[i] = held_first;
    assign burst_last[i] = held_last;
  end

  logic burst_control_clk;

  rdc_clock_gate u_burst_control_gate (
    .clk         (clk),
    .enable      (rst | ~bw_ready | burst_accept | retire_burst | pending | in_burst),
    .test_enable (scan_en),
    .gated_clk   (burst_control_clk)
  );

  always_ff @(posedge burst_control_clk) begin
    if (rst) begin
      burst_alloc <= 2'd0;
      burst_retire <= 2'd0;
      burst_held <= 3'd0;
      burst_entered <= 1'b0;
      burst_entered_index <= 2'd0;
      burst_live <= 4'd0;
      pending <= 1'b0;
      pending_ahead <= 5'd0;
      in_burst <= 1'b0;
      beats_left <= 3'd0;
      bw_ready <= 1'b0;
    end
    else begin
      if (burst_accept)
        burst_alloc <= burst_alloc + 1'b1;
      if (retire_burst)
        burst_retire <= burst_retire + 1'b1;
      burst_held <= burst_held_next;
      burst_entered <= burst_accept;
      if (burst_accept)
        burst_entered_index <= burst_alloc;
      burst_live <= (burst_live & ~({3'd0, retire_burst} << burst_retire)) | ({3'd0, burst_accept} << burst_alloc);
      pending <= pending_next;
      if (burst_accept)
        pending_ahead <= spill_waiting_next;
      else if (spill_go & (pending_ahead != 5'd0))
        pending_ahead <= pending_ahead - 1'b1;
      if (burst_go)
        in_burst <= 1'b1;
      else if (beat_push & (beats_left == 3'd0))
        in_burst <= 1'b0;
      if (burst_go)
        beats_left <= pending_len;
      else if (beat_push)
        beats_left <= beats_left - 1'b1;
      bw_ready <= ~pending_next & (burst_held_next != 3'(BURST_DEPTH));
    end
  end

  logic pending_clk;

  rdc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (burst_accept),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_addr <= bw_addr;
    pending_len <= bw_len;
  end

  // WRITE ISSUE
  // Writes leave in the order they were produced: a burst waits for the
  // spills queued before it, and later spills wait for the burst. No write
  // address is pushed while a read address waits for its handshake, so a
  // write produced after that read can never pass it on the bus.
  logic         aw_ready_in;
  logic         w_ready_in;
  logic         w_push;
  logic         burst_first_turn;
  logic [71:0]  aw_word;
  logic [288:0] w_word;
  logic [63:0]  issue_addr;
  logic [127:0] issue_data;

  assign burst_first_turn = pending & (pending_ahead == 5'd0);
  assign burst_go = burst_first_turn & ~in_burst & aw_ready_in & ~axi_arvalid;
  assign spill_go = ~burst_first_turn & ~in_burst & (spill_waiting != 5'd0) & aw_ready_in & w_ready_in & ~axi_arvalid;
  assign aw_push = burst_go | spill_go;
  assign bwd_ready = in_burst & w_ready_in;
  assign beat_push = bwd_valid & bwd_ready;
  assign w_push = spill_go | beat_push;

  assign issue_addr = spill_entry_addr[spill_issue];
  assign issue_data = spill_entry_data[spill_issue];
  assign aw_word = burst_first_turn ? {pending_addr, 5'd0, pending_len} : {issue_addr, 8'd0};
  assign w_word = in_burst ? {bwd_data, bwd_strb, beats_left == 3'd0} : {issue_data, issue_data, issue_addr[4] ? 32'hffff_0000 : 32'h0000_ffff, 1'b1};

  rdc_skid_buffer #(
    .WIDTH (72)
  ) u_aw_slice (
    .clk       (clk),
    .port_rst  (port_rst),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (aw_push),
    .in_ready  (aw_ready_in),
    .in_data   (aw_word),
    .out_valid (axi_awvalid),
    .out_ready (axi_awready),
    .out_data  ({axi_awaddr, axi_awlen})
  );

  rdc_skid_buffer #(
    .WIDTH     (289),
    .RESET_LOW (1)
  ) u_w_slice (
    .clk       (clk),
    .port_rst  (port_rst),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (w_push),
    .in_ready  (w_ready_in),
    .in_data   (w_word),
    .out_valid (axi_wvalid),
    .out_ready (axi_wready),
    .out_data  ({axi_wdata, axi_wstrb, axi_wlast})
  );

  // READ ADMISSION
  // A read takes a snapshot of the live writes that overlap it when it moves
  // to the wait stage, and every overlapping write that enters the table
  // while it waits is added. Each response clears its bit. A spill enters the
  // table when it is produced and a burst at its request handshake, so both
  // are in the table before their write address can be pushed.
  // A waiting read can be delayed only by a bounded number of later writes,
  // because it covers at most 8 beats and a ring slot is written again only
  // after a full ring turn.
  logic        request_valid;
  logic        request_ready;
  logic [63:0] request_addr;
  logic [2:0]  request_len;
  logic [3:0]  request_tag;
  logic        request_move;
  logic [6:0]  request_last;
  logic [19:0] live_wait;
  logic [19:0] enter_request;
  logic [19:0] enter_wait;
  logic        spill_enter_request;
  logic        spill_enter_wait;
  logic        burst_enter_wait;

  rdc_skid_buffer #(
    .WIDTH (78)
  ) u_read_slice (
    .clk       (clk),
    .port_rst  (rst),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (rd_valid),
    .in_ready  (rd_ready),
    .in_data   ({rd_addr, rd_len, rd_tag, rd_addr[11:5] + {4'd0, rd_len}}),
    .out_valid (request_valid),
    .out_ready (request_ready),
    .out_data  ({request_addr, request_len, request_tag, request_last})
  );

  assign request_move = request_valid & request_ready;

  for (genvar i = 0; i < SPILL_DEPTH; i++) begin : g_spill_wait
    assign live_wait[i] = spill_live[i] & overlaps(spill_entry_addr[i][31:12], spill_entry_addr[i][11:5], spill_entry_addr[i][11:5], request_addr[31:12], request_addr[11:5], request_last);
  end

  for (genvar i = 0; i < BURST_DEPTH; i++) begin : g_burst_wait
    assign live_wait[SPILL_DEPTH+i] = burst_live[i] & overlaps(burst_page[i], burst_first[i], burst_last[i], request_addr[31:12], request_addr[11:5], request_last);
  end

  // READ WAIT STAGE
  logic        wait_valid;
  logic [63:0] wait_addr;
  logic [2:0]  wait_len;
  logic [3:0]  wait_tag;
  logic [6:0]  wait_last;
  logic [19:0] wait_mask;
  logic [19:0] retired;
  logic        ar_ready_in;
  logic        tag_room;
  logic        read_go;

  // Entering writes
  // A spill is compared in the cycle it enters, and one that enters as the
  // read moves is compared with the request stage, since the snapshot misses
  // it. A burst address arrives late in the cycle, so a burst is compared one
  // cycle later from its table entry, and no read leaves in that cycle.
  assign spill_enter_request = overlaps(spill_addr[31:12], spill_addr[11:5], spill_addr[11:5], request_addr[31:12], request_addr[11:5], request_last);
  assign spill_enter_wait = overlaps(spill_addr[31:12], spill_addr[11:5], spill_addr[11:5], wait_addr[31:12], wait_addr[11:5], wait_last);
  assign burst_enter_wait = overlaps(burst_page[burst_entered_index], burst_first[burst_entered_index], burst_last[burst_entered_index], wait_addr[31:12], wait_addr[11:5], wait_last);
  assign enter_request = {4'd0, ({15'd0, spill_request & spill_enter_request} << spill_tail)};
  assign enter_wait = {({3'd0, burst_entered & burst_enter_wait} << burst_entered_index), ({15'd0, spill_request & spill_enter_wait} << spill_tail)};

  assign retired = {({3'd0, retire_burst} << burst_retire), ({15'd0, retire_spill} << spill_retire)};
  assign read_go = wait_valid & (wait_mask == 20'd0) & ~burst_entered & ar_ready_in & tag_room;
  assign request_ready = ~wait_valid | read_go;

  logic wait_control_clk;

  rdc_clock_gate u_wait_control_gate (
    .clk         (clk),
    .enable      (rst | request_move | wait_valid),
    .test_enable (scan_en),
    .gated_clk   (wait_control_clk)
  );

  always_ff @(posedge wait_control_clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
      wait_mask <= 20'd0;
    end
    else begin
      wait_valid <= request_move | (wait_valid & ~read_go);
      if (request_move)
        wait_mask <= (live_wait | enter_request) & ~retired;
      else
        wait_mask <= (wait_mask | enter_wait) & ~retired;
    end
  end

  logic wait_data_clk;

  rdc_clock_gate u_wait_data_gate (
    .clk         (clk),
    .enable      (request_move),
    .test_enable (scan_en),
    .gated_clk   (wait_data_clk)
  );

  always_ff @(posedge wait_data_clk) begin
    wait_addr <= request_addr;
    wait_len <= request_len;
    wait_tag <= request_tag;
    wait_last <= request_last;
  end

  rdc_skid_buffer #(
    .WIDTH (72)
  ) u_ar_slice (
    .clk       (clk),
    .port_rst  (port_rst),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (read_go),
    .in_ready  (ar_ready_in),
    .in_data   ({wait_addr, 5'd0, wait_len}),
    .out_valid (axi_arvalid),
    .out_ready (axi_arready),
    .out_data  ({axi_araddr, axi_arlen})
  );

  // READ TAGS
  logic [3:0] tag_entry [READ_DEPTH];
  logic [3:0] tag_write;
  logic [3:0] tag_read;
  logic [4:0] tag_count;
  logic [4:0] tag_count_next;
  logic       tag_pop;
  logic       tag_clk;

  assign tag_pop = r_taken & rdata_last;
  assign tag_count_next = tag_count + {4'd0, read_go} - {4'd0, tag_pop};
  assign rdata_tag = tag_entry[tag_read];

  rdc_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (rst | read_go | tag_pop | ~tag_room),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (rst) begin
      tag_write <= 4'd0;
      tag_read <= 4'd0;
      tag_count <= 5'd0;
      tag_room <= 1'b0;
    end
    else begin
      if (read_go)
        tag_write <= tag_write + 1'b1;
      if (tag_pop)
        tag_read <= tag_read + 1'b1;
      tag_count <= tag_count_next;
      tag_room <= tag_count_next != 5'(READ_DEPTH);
    end
  end

  assign reads_open = tag_count != 5'd0;

  always_ff @(posedge tag_clk) begin
    if (read_go)
      tag_entry[tag_write] <= wait_tag;
  end

  // IDLE
  assign idle = (spill_held == 5'd0) & (burst_held == 3'd0) & ~pending & ~in_burst & ~request_valid & ~wait_valid & (tag_count == 5'd0) & ~axi_arvalid & ~r_taken & ~b_taken;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(spill_request && spill_held == 5'(SPILL_DEPTH)));
      assert (!(beat_push && bwd_last != (beats_left == 3'd0)));
      assert (!(burst_accept && {1'b0, bw_addr[11:5]} + {5'd0, bw_len} > 8'd127));
      assert (!(rd_valid && rd_ready && {1'b0, rd_addr[11:5]} + {5'd0, rd_len} > 8'd127));
    end
  end

`ifndef SYNTHESIS
  // READ ORDER CHECK
  // Bus order: a read address handshake fails when an overlapping write
  // whose address handshake came earlier, or in the same cycle, has no
  // response yet. Ranges are compared in 32-byte blocks over the whole address.
  typedef struct packed {
    logic [63:0] first;
    logic [63:0] last;
  } block_range_t;

  block_range_t write_open [$];

  always @(posedge clk) begin
    if (rst)
      write_open.delete();
    else begin
      if (axi_bvalid && axi_bready) begin
        assert (write_open.size() != 0)
          else $error("write response with no write open");
        if (write_open.size() != 0)
          void'(write_open.pop_front());
      end
      if (axi_awvalid && axi_awready)
        write_open.push_back('{first: {5'd0, axi_awaddr[63:5]}, last: {5'd0, axi_awaddr[63:5]} + {56'd0, axi_awlen}});
      if (axi_arvalid && axi_arready) begin
        foreach (write_open[i]) begin
          assert (!(write_open[i].first <= {5'd0, axi_araddr[63:5]} + {56'd0, axi_arlen} && {5'd0, axi_araddr[63:5]} <= write_open[i].last))
            else $error("read at %h sent before the response of the earlier write at %h", axi_araddr, {write_open[i].first[58:0], 5'd0});
        end
      end
    end
  end
`endif

endmodule
