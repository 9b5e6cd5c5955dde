// Register ring node with the registers, the core's geometry copy and the counters.
module rdc_reg_ring (
  // RING DOMAIN
  input  logic          ring_clk,
  input  logic          ring_rst_n,       // raw input, synchronized here
  input  logic          ring_in_valid,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [31:0]   ring_out_data,

  // CORE DOMAIN
  input  logic          clk,
  input  logic          port_rst,         // core reset of the ports, one edge ahead of rst
  input  logic          rst,              // core reset, already synchronized
  input  logic          scan_en,
  input  logic          core_idle,        // no slot valid and no AXI transfer open
  output logic [63:0]   ring_base,        // core copy of the geometry
  output logic [63:0]   ctx_base,
  output logic [3:0]    ring_log2,
  input  logic [3:0]    plane_up_seen,
  input  logic          failover_active,
  input  logic          table_full,
  input  logic [2:0]    count_add [10]    // per counter, in register order from ACK_OUT_OF_RANGE
);

  localparam logic [31:0] BLOCK_ID = 32'h5244_4301;

  // HANDSHAKES
  logic commit_ack;                       // core side, held until the request falls
  logic commit_result;                    // 1 accepted, 0 refused, stable while commit_ack is high
  logic copy_ack;                         // ring side

  // RING RESET
  logic ring_port_rst;
  logic ring_rst;

  rdc_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .port_rst (ring_port_rst),
    .rst      (ring_rst)
  );

  // CORE RESET SEEN FROM THE RING
  // The synchronizer takes the port reset, which comes straight from a flop,
  // since rst is a gate of two flops.
  logic core_in_reset;

  rdc_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (port_rst),
    .q   (core_in_reset)
  );

  // NODE INPUT STAGE
  // The word before is sampled also in reset, so a payload whose header was
  // dropped is recognised as a payload and dropped too. These flops take the
  // pins straight and must sample every cycle, so they have no clock gate.
  logic        before_valid;
  logic        in_valid;
  logic        in_first;
  logic [31:0] in_data;

  always_ff @(posedge ring_clk) begin
    before_valid <= ring_in_valid;
    in_first <= ~before_valid;
    in_data <= ring_in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_port_rst)
      in_valid <= 1'b0;
    else
      in_valid <= ring_in_valid;
  end

  // HEADER DECODE
  logic [7:0] hop;
  logic       is_write;
  logic       is_response;
  logic [5:0] word_index;
  logic       for_node;
  logic       known;
  logic       writable;
  logic       bad_access;

  assign hop = in_data[31:24];
  assign is_write = in_data[23];
  assign is_response = in_data[22];
  assign word_index = in_data[7:2];
  assign for_node = ~is_response & (hop == 8'd0);
  assign known = word_index <= 6'h11;
  assign writable = (word_index >= 6'h01) & (word_index <= 6'h06);
  assign bad_access = ~known | (is_write & ~writable);

  // FRAME STATE
  logic       frame_clk;
  logic       frame_open;                 // a header was passed and its payload is due
  logic       frame_mine;
  logic       frame_write;
  logic       frame_bad;
  logic [5:0] frame_index;
  logic       header_in;
  logic       payload_in;

  assign header_in = in_valid & in_first;
  assign payload_in = in_valid & ~in_first & frame_open;

  rdc_clock_gate u_frame_gate (
    .clk         (ring_clk),
    .enable      (ring_rst | in_valid | frame_open),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (ring_rst) begin
      frame_open <= 1'b0;
      frame_mine <= 1'b0;
    end
    else begin
      frame_open <= header_in;
      frame_mine <= header_in & for_node;
    end
  end

  always_ff @(posedge frame_clk) begin
    if (header_in) begin
      frame_write <= is_write;
      frame_bad <= bad_access;
      frame_index <= word_index;
    end
  end

  // STAGED GEOMETRY
  logic        access_write;
  logic [19:0] ring_base_low;             // bits 31:12
  logic [31:0] ring_base_high;
  logic [26:0] ctx_base_low;              // bits 31:5
  logic [31:0] ctx_base_high;
  logic [3:0]  ring_size_log2;
  logic [3:0]  clamped_log2;
  logic        staged_clk [5];

  assign access_write = payload_in & frame_mine & frame_write & ~frame_bad;
  assign clamped_log2 = (in_data[3:0] < 4'd4) ? 4'd4 : (in_data[3:0] > 4'd8) ? 4'd8 : in_data[3:0];

  for (genvar i = 0; i < 5; i++) begin : g_staged_gate
    rdc_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (ring_rst | (access_write & (frame_index == 6'(i + 1)))),
      .test_enable (scan_en),
      .gated_clk   (staged_clk[i])
    );
  end

  always_ff @(posedge staged_clk[0]) begin
    if (ring_rst)
      ring_base_low <= 20'd0;
    else
      ring_base_low <= in_data[31:12];
  end

  always_ff @(posedge staged_clk[1]) begin
    if (ring_rst)
      ring_base_high <= 32'd0;
    else
      ring_base_high <= in_data;
  end

  always_ff @(posedge staged_clk[2]) begin
    if (ring_rst)
      ctx_base_low <= 27'd0;
    else
      ctx_base_low <= in_data[31:5];
  end

  always_ff @(posedge staged_clk[3]) begin
    if (ring_rst)
      ctx_base_high <= 32'd0;
    else
      ctx_base_high <= in_data;
  end

  always_ff @(posedge staged_clk[4]) begin
    if (ring_rst)
      ring_size_log2 <= 4'd8;
    else
      ring_size_log2 <= clamped_log2;
  end

  // GEOMETRY COMMIT, RING SIDE
  // The staged values are copied when the commit is written and the copy is
  // not reset, so the core never samples a bus that moves under its request.
  logic         commit_clk;
  logic         snapshot_clk;
  logic         commit_request;
  logic         commit_ack_seen;
  logic         commit_start;
  logic         commit_refused;
  logic         commit_accepted;
  logic [114:0] commit_bus;               // ring base 63:12, record base 63:5, ring size

  assign commit_start = access_write & (frame_index == 6'h06) & in_data[0] & ~commit_request & ~commit_ack_seen;

  rdc_sync u_commit_ack_sync (
    .clk (ring_clk),
    .d   (commit_ack),
    .q   (commit_ack_seen)
  );

  rdc_clock_gate u_snapshot_gate (
    .clk         (ring_clk),
    .enable      (commit_start),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    commit_bus <= {ring_base_high, ring_base_low, ctx_base_high, ctx_base_low, ring_size_log2};
  end

  rdc_clock_gate u_commit_gate (
    .clk         (ring_clk),
    .enable      (ring_rst | commit_start | commit_request),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (ring_rst) begin
      commit_request <= 1'b0;
      commit_refused <= 1'b0;
      commit_accepted <= 1'b0;
    end
    else if (commit_start) begin
      commit_request <= 1'b1;
      commit_refused <= 1'b0;
      commit_accepted <= 1'b0;
    end
    else if (commit_ack_seen) begin
      commit_request <= 1'b0;
      commit_refused <= ~commit_result;
      commit_accepted <= commit_result;
    end
  end

  // GEOMETRY COMMIT, CORE SIDE
  logic         commit_request_seen;
  logic         commit_take;
  logic         core_commit_clk;
  logic         geometry_clk;
  logic [51:0]  core_ring_base;
  logic [58:0]  core_ctx_base;

  rdc_sync u_commit_request_sync (
    .clk (clk),
    .d   (commit_request),
    .q   (commit_request_seen)
  );

  assign commit_take = commit_request_seen & ~commit_ack;

  rdc_clock_gate u_core_commit_gate (
    .clk         (clk),
    .enable      (rst | commit_take | (commit_ack & ~commit_request_seen)),
    .test_enable (scan_en),
    .gated_clk   (core_commit_clk)
  );

  always_ff @(posedge core_commit_clk) begin
    if (rst) begin
      commit_ack <= 1'b0;
      commit_result <= 1'b0;
    end
    else if (commit_take) begin
      commit_ack <= 1'b1;
      commit_result <= core_idle;
    end
    else begin
      commit_ack <= 1'b0;
    end
  end

  rdc_clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (rst | (commit_take & core_idle)),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    if (rst) begin
      core_ring_base <= 52'd0;
      core_ctx_base <= 59'd0;
      ring_log2 <= 4'd8;
    end
    else begin
      core_ring_base <= commit_bus[114:63];
      core_ctx_base <= commit_bus[62:4];
      ring_log2 <= commit_bus[3:0];
    end
  end

  assign ring_base = {core_ring_base, 12'd0};
  assign ctx_base = {core_ctx_base, 5'd0};

  // COUNTERS
  logic [31:0] counter [10];

  for (genvar i = 0; i < 10; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    rdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (count_add[i] != 3'd0)),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst)
        count <= 32'd0;
      else
        count <= count + {29'd0, count_add[i]};
    end

    assign counter[i] = count;
  end

  // COUNTER COPY, CORE SIDE
  // The copy is not reset either. A core reset drops the request, and the
  // ring side clears its copies while it sees the core in reset.
  logic         copy_request;
  logic         copy_ack_seen;
  logic         copy_start;
  logic         copy_clk;
  logic         copy_bus_clk;
  logic [325:0] copy_bus;                 // status bits 6:1, then the counters

  rdc_sync u_copy_ack_sync (
    .clk (clk),
    .d   (copy_ack),
    .q   (copy_ack_seen)
  );

  assign copy_start = ~copy_request & ~copy_ack_seen;

  rdc_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (rst | copy_start | (copy_request & copy_ack_seen)),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (rst)
      copy_request <= 1'b0;
    else
      copy_request <= copy_start;
  end

  rdc_clock_gate u_copy_bus_gate (
    .clk         (clk),
    .enable      (copy_start & ~rst),
    .test_enable (scan_en),
    .gated_clk   (copy_bus_clk)
  );

  always_ff @(posedge copy_bus_clk) begin
    copy_bus <= {table_full, failover_active, plane_up_seen, counter[9], counter[8], counter[7], counter[6], counter[5], counter[4], counter[3], counter[2], counter[1], counter[0]};
  end

  // COUNTER COPY, RING SIDE
  logic         copy_request_seen;
  logic         copy_take;
  logic         ring_copy_clk;
  logic         copy_ack_clk;
  logic [325:0] ring_copy;

  rdc_sync u_copy_request_sync (
    .clk (ring_clk),
    .d   (copy_request),
    .q   (copy_request_seen)
  );

  assign copy_take = copy_request_seen & ~copy_ack;

  rdc_clock_gate u_copy_ack_gate (
    .clk         (ring_clk),
    .enable      (ring_rst | (copy_request_seen ^ copy_ack)),
    .test_enable (scan_en),
    .gated_clk   (copy_ack_clk)
  );

  always_ff @(posedge copy_ack_clk) begin
    if (ring_rst)
      copy_ack <= 1'b0;
    else
      copy_ack <= copy_request_seen;
  end

  rdc_clock_gate u_ring_copy_gate (
    .clk         (ring_clk),
    .enable      (copy_take | core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (ring_copy_clk)
  );

  always_ff @(posedge ring_copy_clk) begin
    if (core_in_reset)
      ring_copy <= 326'd0;
    else
      ring_copy <= copy_bus;
  end

  // READ VALUE
  logic [31:0] read_value;
  logic [31:0] geometry_value;
  logic [31:0] status_value;

  assign geometry_value = {29'd0, commit_accepted, commit_refused, commit_request | commit_ack_seen};
  assign status_value = {25'd0, ring_copy[325:320], core_in_reset};

  always_comb begin
    case (frame_index)
      6'h00: read_value = BLOCK_ID;
      6'h01: read_value = {ring_base_low, 12'd0};
      6'h02: read_value = ring_base_high;
      6'h03: read_value = {ctx_base_low, 5'd0};
      6'h04: read_value = ctx_base_high;
      6'h05: read_value = {28'd0, ring_size_log2};
      6'h06: read_value = geometry_value;
      6'h07: read_value = status_value;
      6'h08: read_value = ring_copy[31:0];
      6'h09: read_value = ring_copy[63:32];
      6'h0a: read_value = ring_copy[95:64];
      6'h0b: read_value = ring_copy[127:96];
      6'h0c: read_value = ring_copy[159:128];
      6'h0d: read_value = ring_copy[191:160];
      6'h0e: read_value = ring_copy[223:192];
      6'h0f: read_value = ring_copy[255:224];
      6'h10: read_value = ring_copy[287:256];
      6'h11: read_value = ring_copy[319:288];
      default: read_value = 32'd0;
    endcase
  end

  // NODE OUTPUT STAGE
  // A write is seen in its own payload, since the staged registers load at
  // the same edge. The value is therefore built from the payload itself.
  logic        out_clk;
  logic [31:0] write_value;
  logic [31:0] payload_value;

  always_comb begin
    case (frame_index)
      6'h01: write_value = {in_data[31:12], 12'd0};
      6'h03: write_value = {in_data[31:5], 5'd0};
      6'h05: write_value = {28'd0, clamped_log2};
      6'h06: write_value = {29'd0, commit_accepted & ~commit_start, commit_refused & ~commit_start, commit_start | commit_request | commit_ack_seen};
      default: write_value = in_data;
    endcase
  end

  assign payload_value = ~frame_mine ? in_data : frame_bad ? 32'd0 : frame_write ? write_value : read_value;

  rdc_clock_gate u_out_gate (
    .clk         (ring_clk),
    .enable      (ring_rst | in_valid | ring_out_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // A header is held back once the port reset is up, because its payload
  // arrives after the input stage has been cleared. A payload whose header has
  // left still follows it, so no frame is cut.
  always_ff @(posedge out_clk) begin
    if (ring_rst)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= (header_in & ~ring_port_rst) | payload_in;
  end

  always_ff @(posedge out_clk) begin
    if (header_in & is_response)
      ring_out_data <= in_data;
    else if (header_in & ~for_node)
      ring_out_data <= {hop - 8'd1, in_data[23:0]};
    else if (header_in)
      ring_out_data <= {in_data[31:23], 1'b1, bad_access, in_data[20:0]};
    else
      ring_out_data <= payload_value;
  end

endmodule
