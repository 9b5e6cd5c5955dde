// Self-checking top-level testbench of the retransmit descriptor cache.
module rdc_tb;

  import rdc_ref_pkg::*;

  // REGISTER MAP
  localparam bit [7:0] REG_ID           = 8'h00;
  localparam bit [7:0] REG_RING_BASE_LO = 8'h04;
  localparam bit [7:0] REG_RING_BASE_HI = 8'h08;
  localparam bit [7:0] REG_CTX_BASE_LO  = 8'h0C;
  localparam bit [7:0] REG_CTX_BASE_HI  = 8'h10;
  localparam bit [7:0] REG_RING_LOG2    = 8'h14;
  localparam bit [7:0] REG_GEOMETRY     = 8'h18;
  localparam bit [7:0] REG_STATUS       = 8'h1C;
  localparam bit [7:0] REG_COUNTERS     = 8'h20;
  localparam bit [31:0] ID_VALUE        = 32'h52444301;
  localparam bit [12:0] RESERVED_MARK   = 13'h0A5A;

  localparam addr_t RING_BASE = 64'h0000_0010_0000_0000;
  localparam addr_t CTX_BASE  = 64'h0000_0008_0000_0000;

  // CLOCKS
  real  period_ns;
  logic clk;
  logic ring_clk;

  initial begin
    string text;
    period_ns = 1.25;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #3.1;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // DESIGN UNDER TEST
  logic          rst_n;
  logic          ring_rst_n;
  logic          post_valid;
  logic          post_ready;
  logic [159:0]  post_data;
  logic [3:0]    plane_up;
  logic [3:0]    ack_valid;
  logic [3:0]    ack_ready;
  logic [63:0]   ack_data [4];
  logic [3:0]    reissue_valid;
  logic [3:0]    reissue_ready;
  logic [159:0]  reissue_data [4];
  logic          axi_awvalid;
  logic          axi_awready;
  logic [63:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [255:0]  axi_wdata;
  logic [31:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [63:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [255:0]  axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rlast;
  logic          ring_in_valid;
  logic [31:0]   ring_in_data;
  logic          ring_out_valid;
  logic [31:0]   ring_out_data;
  logic [15:0]   scan_out;

  rdc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .post_valid     (post_valid),
    .post_ready     (post_ready),
    .post_data      (post_data),
    .plane_up       (plane_up),
    .ack0_valid     (ack_valid[0]),
    .ack0_ready     (ack_ready[0]),
    .ack0_data      (ack_data[0]),
    .ack1_valid     (ack_valid[1]),
    .ack1_ready     (ack_ready[1]),
    .ack1_data      (ack_data[1]),
    .ack2_valid     (ack_valid[2]),
    .ack2_ready     (ack_ready[2]),
    .ack2_data      (ack_data[2]),
    .ack3_valid     (ack_valid[3]),
    .ack3_ready     (ack_ready[3]),
    .ack3_data      (ack_data[3]),
    .reissue0_valid (reissue_valid[0]),
    .reissue0_ready (reissue_ready[0]),
    .reissue0_data  (reissue_data[0]),
    .reissue1_valid (reissue_valid[1]),
    .reissue1_ready (reissue_ready[1]),
    .reissue1_data  (reissue_data[1]),
    .reissue2_valid (reissue_valid[2]),
    .reissue2_ready (reissue_ready[2]),
    .reissue2_data  (reissue_data[2]),
    .reissue3_valid (reissue_valid[3]),
    .reissue3_ready (reissue_ready[3]),
    .reissue3_data  (reissue_data[3]),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // HOST MEMORY
  int  aw_ready_percent;
  int  w_ready_percent;
  int  ar_ready_percent;
  int  read_latency_min;
  int  read_latency_max;
  int  write_latency_min;
  int  write_latency_max;
  int  r_gap_percent;
  int  b_error_limit;
  int  r_error_limit;
  logic memory_idle;
  logic core_active;
  int   reads_near_writes;

  rdc_axi_memory u_memory (
    .clk              (clk),
    .rst_n            (rst_n),
    .check_enable     (core_active),
    .aw_ready_percent (aw_ready_percent),
    .w_ready_percent  (w_ready_percent),
    .ar_ready_percent (ar_ready_percent),
    .read_latency_min (read_latency_min),
    .read_latency_max (read_latency_max),
    .write_latency_min(write_latency_min),
    .write_latency_max(write_latency_max),
    .r_gap_percent    (r_gap_percent),
    .b_error_limit    (b_error_limit),
    .r_error_limit    (r_error_limit),
    .idle             (memory_idle),
    .reads_near_writes(reads_near_writes),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast)
  );

  // STIMULUS STATE
  typedef enum int {POST_NEXT, POST_START, POST_WRONG, POST_RAW, POST_BOUND} post_kind_e;
  typedef enum int {ACK_TO, ACK_RAW} ack_kind_e;

  typedef struct {
    qpn_t       qpn;
    post_kind_e kind;
    psn_t       psn;
    bit [1:0]   plane;
    longint     not_before;
  } post_intent_t;

  typedef struct {
    qpn_t      qpn;
    ack_kind_e kind;
    psn_t      psn;
    bit [7:0]  syndrome;
    longint    not_before;
  } ack_intent_t;

  post_intent_t post_script [$];
  ack_intent_t  ack_script [4][$];
  qpn_t         pool [$];                  // connections of the background traffic
  qpn_t         pool_port [4][$];          // the same, by acknowledgment port
  bit [1:0]     pool_plane [qpn_t];
  bit           post_pool_on;
  bit           ack_pool_on;
  bit           ack_always;                // duplicate acknowledgments when none is due
  int           ack_lag;                   // PSNs left unacknowledged behind the known head
  int           window_limit;
  int           post_gap_percent;
  int           ack_gap_percent;
  int           ack_next [4];
  int           reissue_ready_percent [4];
  int           serial;
  string        test_name;
  longint       cycle_limit;
  bit           expect_ready_after_reset;
  bit           start_offered;             // a start post is on the port
  qpn_t         start_offered_qpn;

  // MEASURES
  longint post_taken;
  longint ack_taken [4];
  longint last_post_cycle;
  longint last_ack_cycle [4];
  longint reissue_taken;
  longint first_reissue_cycle;
  longint last_reissue_cycle;
  longint posts_before_first_reissue;      // posts accepted before the cycle of the first reissue
  longint posts_at_last_reissue;           // posts accepted up to the cycle of the last reissue
  int     last_reissue_port;
  int     reissue_ready_run [4];
  bit [3:0] reissue_last_valid;
  bit [3:0] reissue_last_ready;
  bit [3:0] reissue_flush_allowed;
  logic [159:0] reissue_last_data [4];
  bit [4:0]     ready_last;
  longint       port_send_cycle [4];
  qpn_t         port_send_qpn [4];
  int           post_hold_run;             // cycles post_ready has been low with post_valid high
  int           post_hold_longest;

  // CORE RESET WINDOW
  int  core_fall_edges;
  int  core_rise_edges;

  function automatic bit core_outputs_must_be_low();
    return (!rst_n && core_fall_edges >= 4) || (rst_n && core_rise_edges <= 3);
  endfunction

  // The core's valid and ready outputs as sampled, post_ready in bit 0. An
  // unknown bit reads as high.
  function automatic bit [13:0] core_port_outputs();
    return {axi_rready !== 1'b0, axi_bready !== 1'b0, axi_arvalid !== 1'b0, axi_wvalid !== 1'b0,
            axi_awvalid !== 1'b0, reissue_valid[3] !== 1'b0, reissue_valid[2] !== 1'b0, reissue_valid[1] !== 1'b0,
            reissue_valid[0] !== 1'b0, ack_ready[3] !== 1'b0, ack_ready[2] !== 1'b0, ack_ready[1] !== 1'b0,
            ack_ready[0] !== 1'b0, post_ready !== 1'b0};
  endfunction

  // Held by the reset_edge section: the port inputs keep their valid through
  // a core reset, and the edge at which the core takes the reset is judged.
  bit        reset_hold_valid;
  bit        reset_edge_watch;
  bit [13:0] reset_edge_before;            // outputs at the third rising edge after rst_n fell

  // write addresses taken at one address, for a section that must see none
  addr_t     watched_address;
  int        watched_writes;

  // POST GENERATION
  function automatic bit [159:0] post_word(qpn_t q, psn_t p, bit [1:0] plane, bit start);
    bit [159:0] word;
    serial++;
    word = '0;
    word[127:0] = make_descriptor(q, p, serial);
    word[151:128] = q;
    word[153:152] = plane;
    word[154] = start;
    word[159:155] = urand();
    return word;
  endfunction

  function automatic bit next_post(output bit [159:0] word);
    word = '0;
    if (post_script.size() != 0) begin
      post_intent_t intent;
      rdc_connection c;
      intent = post_script[0];
      if (intent.not_before > cycle)
        return 0;
      c = model.get(intent.qpn);
      case (intent.kind)
        POST_NEXT: begin
          if (!model.post_certain(intent.qpn))
            return 0;
          word = post_word(intent.qpn, c.head, intent.plane, 0);
        end
        POST_START: begin
          if (c.acks_in_flight != 0 || c.acks_queued != 0)
            return 0;
          word = post_word(intent.qpn, intent.psn, intent.plane, 1);
          start_offered = 1;
          start_offered_qpn = intent.qpn;
        end
        POST_BOUND: begin
          model.assume_applied(intent.qpn);
          word = post_word(intent.qpn, c.head, intent.plane, 0);
        end
        POST_WRONG: word = post_word(intent.qpn, c.head + 5, intent.plane, 0);
        default: word = post_word(intent.qpn, intent.psn, intent.plane, 0);
      endcase
      void'(post_script.pop_front());
      return 1;
    end
    if (!post_pool_on || pool.size() == 0 || chance(post_gap_percent))
      return 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      qpn_t q;
      rdc_connection c;
      q = pool[urand() % pool.size()];
      c = model.get(q);
      if (!c.started || c.starts_in_flight != 0 || !model.post_certain(q))
        continue;
      if (psn_diff(c.head, c.base_def) >= window_limit || psn_diff(c.head, c.base_def) + 2 >= model.ring_size())
        continue;
      word = post_word(q, c.head, pool_plane[q], 0);
      return 1;
    end
    return 0;
  endfunction

  // ACKNOWLEDGMENT GENERATION
  function automatic bit [63:0] ack_word(qpn_t q, psn_t a, bit [7:0] syndrome);
    bit [63:0] word;
    word = '0;
    word[23:0] = q;
    word[47:24] = a;
    word[55:48] = syndrome;
    word[63:56] = urand();
    return word;
  endfunction

  function automatic bit next_ack(int port, output bit [63:0] word);
    word = '0;
    if (ack_script[port].size() != 0) begin
      ack_intent_t intent;
      rdc_connection c;
      intent = ack_script[port][0];
      if (intent.not_before > cycle)
        return 0;
      c = model.get(intent.qpn);
      if (intent.kind == ACK_TO) begin
        if (c.starts_in_flight != 0 || (start_offered && start_offered_qpn == intent.qpn)
            || psn_diff(intent.psn, c.base) >= psn_diff(c.head_def, c.base))
          return 0;
      end
      word = ack_word(intent.qpn, intent.psn, intent.syndrome);
      c.acks_queued++;
      void'(ack_script[port].pop_front());
      return 1;
    end
    if (!ack_pool_on || pool_port[port].size() == 0 || chance(ack_gap_percent))
      return 0;
    for (int attempt = 0; attempt < pool_port[port].size(); attempt++) begin
      qpn_t q;
      rdc_connection c;
      int unsigned due;
      ack_next[port] = (ack_next[port] + 1) % pool_port[port].size();
      q = pool_port[port][ack_next[port]];
      c = model.get(q);
      if (!c.started || c.starts_in_flight != 0 || c.freeze_acks || (start_offered && start_offered_qpn == q))
        continue;
      due = psn_diff(c.head_def, c.base);
      if (due > ack_lag && psn_diff(c.head_def, c.base) < HALF_RANGE) begin
        word = ack_word(q, c.base + urange(0, due - ack_lag - 1), 0);
        c.acks_queued++;
        return 1;
      end
      if (ack_always) begin
        word = ack_word(q, c.base - 1, 0);
        c.acks_queued++;
        return 1;
      end
    end
    return 0;
  endfunction

  // CORE CLOCK PROCESS
  always @(posedge clk) begin
    bit [PORTS-1:0] ready_seen;
    bit [159:0] word;
    bit [63:0]  short_word;
    cycle++;

    // reset window
    if (!rst_n) begin
      core_fall_edges++;
      core_rise_edges = 0;
    end else begin
      core_fall_edges = 0;
      core_rise_edges++;
    end
    core_active <= rst_n && core_rise_edges >= 2;
    if (core_outputs_must_be_low()) begin
      if (post_ready !== 1'b0 || ack_ready !== 4'b0 || reissue_valid !== 4'b0 || axi_awvalid !== 1'b0
          || axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0 || axi_bready !== 1'b0 || axi_rready !== 1'b0)
        fail($sformatf("core in reset: post_ready %b ack_ready %b reissue_valid %b awvalid %b wvalid %b arvalid %b bready %b rready %b",
                       post_ready, ack_ready, reissue_valid, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready,
                       axi_rready));
    end
    // The port outputs take their reset value at the third rising edge after
    // rst_n falls, where a transfer may still complete, and the logic takes
    // its reset at the fourth. No port may transfer there.
    if (reset_edge_watch && !rst_n && core_fall_edges == 3)
      reset_edge_before = core_port_outputs();
    if (reset_edge_watch && !rst_n && core_fall_edges == 4) begin
      if (post_valid && post_ready !== 1'b0)
        fail("post transfer at the fourth rising edge after rst_n fell, where the core takes its reset");
      for (int i = 0; i < 4; i++)
        if (ack_valid[i] && ack_ready[i] !== 1'b0)
          fail($sformatf("acknowledgment port %0d transfer at the fourth rising edge after rst_n fell, where the core takes its reset",
                         i));
      if (core_port_outputs() != 0)
        fail($sformatf("core outputs at the fourth rising edge after rst_n fell: post_ready %b ack_ready %b reissue_valid %b awvalid %b wvalid %b arvalid %b bready %b rready %b",
                       post_ready, ack_ready, reissue_valid, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready,
                       axi_rready));
    end

    // A valid held from the release of the reset is taken at the fourth edge.
    if (rst_n && core_rise_edges == 4 && expect_ready_after_reset) begin
      if (post_valid && post_ready !== 1'b1)
        fail("post port not ready at the fourth rising edge after the core reset");
      for (int i = 0; i < 4; i++)
        if (ack_valid[i] && ack_ready[i] !== 1'b1)
          fail($sformatf("acknowledgment port %0d not ready at the fourth rising edge after the core reset", i));
    end

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s ran past %0d cycles", test_name, cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end

    if (rst_n && core_rise_edges >= 3) begin

      // plane status
      model.sample_planes(plane_up);

      // post port
      if (trace && {ack_ready, post_ready} != ready_last)
        $display("TRACE cycle %0d: post_ready %b ack_ready %b", cycle, post_ready, ack_ready);
      ready_last = {ack_ready, post_ready};
      post_hold_run = (post_valid && !post_ready) || (post_hold_run != 0 && !post_ready) ? post_hold_run + 1 : 0;
      if (post_hold_run > post_hold_longest)
        post_hold_longest = post_hold_run;
      if (post_valid && post_ready) begin
        if (trace)
          $display("TRACE cycle %0d: post QPN %06h PSN %06h plane %0d start %0d", cycle, post_data[151:128],
                   post_data[119:96], post_data[153:152], post_data[154]);
        if (post_data[154])
          start_offered = 0;
        model.post(post_data);
        post_taken++;
        last_post_cycle = cycle;
      end

      // acknowledgment ports
      for (int i = 0; i < 4; i++)
        if (ack_valid[i] && ack_ready[i]) begin
          if (trace)
            $display("TRACE cycle %0d: ack port %0d QPN %06h PSN %06h syndrome %02h", cycle, i, ack_data[i][23:0],
                     ack_data[i][47:24], ack_data[i][55:48]);
          model.ack(i, ack_data[i]);
          ack_taken[i]++;
          last_ack_cycle[i] = cycle;
        end

      // reissue ports
      // A drop of plane N may flush port N, so a descriptor shown on it
      // since the drop may vanish without a transfer.
      for (int i = 0; i < 4; i++) begin
        if (!plane_up[i])
          reissue_flush_allowed[i] = 1;
        if (reissue_last_valid[i] && !reissue_last_ready[i] && !reissue_flush_allowed[i]
            && (!reissue_valid[i] || reissue_data[i] != reissue_last_data[i]))
          fail($sformatf("reissue port %0d dropped or changed its descriptor before ready, with plane %0d up since it was shown",
                         i, i));
        if (reissue_valid[i] && reissue_ready[i]) begin
          model.reissue(i, reissue_data[i], reissue_ready_run[i]);
          reissue_taken++;
          if (first_reissue_cycle < 0) begin
            first_reissue_cycle = cycle;
            posts_before_first_reissue = post_taken - (post_valid && post_ready);
          end
          last_reissue_cycle = cycle;
          posts_at_last_reissue = post_taken;
          last_reissue_port = i;
          port_send_cycle[i] = cycle;
          port_send_qpn[i] = reissue_data[i][151:128];
        end
        if (plane_up[i] && (!reissue_valid[i] || reissue_ready[i]))
          reissue_flush_allowed[i] = 0;
        reissue_ready_run[i] = reissue_ready[i] ? reissue_ready_run[i] + 1 : 0;
        reissue_last_valid[i] = reissue_valid[i];
        reissue_last_ready[i] = reissue_ready[i];
        reissue_last_data[i] = reissue_data[i];
      end

      if (axi_awvalid && axi_awready && axi_awaddr == watched_address)
        watched_writes++;

      ready_seen = {ack_ready, post_ready};
      model.sample_ports(ready_seen);
    end else begin
      reissue_last_valid = 0;
    end

    // next inputs
    if (rst_n) begin
      if (!(post_valid && !post_ready)) begin
        if (next_post(word)) begin
          post_valid <= 1;
          post_data <= word;
        end else begin
          post_valid <= 0;
        end
      end
      for (int i = 0; i < 4; i++)
        if (!(ack_valid[i] && !ack_ready[i])) begin
          if (next_ack(i, short_word)) begin
            ack_valid[i] <= 1;
            ack_data[i] <= short_word;
          end else begin
            ack_valid[i] <= 0;
          end
        end
    end else if (!reset_hold_valid) begin
      post_valid <= 0;
      ack_valid <= 0;
    end
    for (int i = 0; i < 4; i++)
      reissue_ready[i] <= chance(reissue_ready_percent[i]);
  end

  // REGISTER RING
  typedef enum int {WORD_CHECK, WORD_DROP, WORD_SKIP} word_rule_e;

  typedef struct {
    bit         valid;
    bit [31:0]  data;
    word_rule_e rule;
    bit         header;
    bit         payload_free;              // payload of a request for this node
  } ring_word_t;

  bit [32:0]   ring_tx [$];
  bit [63:0]   ring_rx [$];
  ring_word_t  ring_history [2];
  int          ring_fall_edges;
  int          ring_rise_edges;
  bit          ring_in_last_valid;
  word_rule_e  ring_in_header_rule;
  bit          ring_in_header_local;
  bit          ring_out_last_valid;
  bit [31:0]   ring_out_header;
  int          ring_out_run;               // cycles in a row with ring_out_valid high
  bit [31:0]   ring_out_first;
  bit          ring_reset_taken;           // the ring domain has taken a reset since power-up
  longint      ring_cycle;

  always @(posedge ring_clk) begin
    ring_word_t now;
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_fall_edges++;
      ring_rise_edges = 0;
      if (ring_fall_edges >= 4)
        ring_reset_taken = 1;
    end else begin
      ring_fall_edges = 0;
      ring_rise_edges++;
    end

    // A frame whose header left the node before the reset may still send its
    // payload at the fourth edge, since the node never cuts a frame.
    if (((!ring_rst_n && ring_fall_edges >= 4) || (ring_rst_n && ring_rise_edges <= 3)) && ring_out_valid !== 1'b0
        && !(!ring_rst_n && ring_fall_edges == 4 && ring_out_run == 1))
      fail("ring_out_valid high while the ring domain is in reset");

    // node output against the word taken two cycles before
    if (ring_history[1].rule == WORD_CHECK) begin
      if (ring_out_valid !== ring_history[1].valid)
        fail($sformatf("ring word %08h valid %0d left the node as valid %b", ring_history[1].data,
                       ring_history[1].valid, ring_out_valid));
      else if (ring_history[1].valid && !ring_history[1].payload_free) begin
        bit [31:0] expected;
        expected = ring_history[1].data;
        if (ring_history[1].header && !expected[22]) begin
          if (expected[31:24] != 0)
            expected[31:24] = expected[31:24] - 1;
          else
            expected[22] = 1;
        end
        if (ring_history[1].header && !ring_history[1].data[22] && ring_history[1].data[31:24] == 0) begin
          if ({ring_out_data[31:22], ring_out_data[20:0]} != {expected[31:22], expected[20:0]})
            fail($sformatf("ring response header %08h for request %08h", ring_out_data, ring_history[1].data));
        end else if (ring_out_data !== expected) begin
          fail($sformatf("ring word %08h left the node as %08h, expected %08h", ring_history[1].data,
                         ring_out_data, expected));
        end
      end
    end else if (ring_history[1].rule == WORD_DROP && ring_out_valid !== 1'b0) begin
      fail("a ring word taken during the ring reset left the node");
    end

    // frame rule at the node's output, also across a ring reset. Before the
    // first reset has taken hold, the node's flops hold their power-up state.
    if (!ring_reset_taken) begin
      ring_out_run = 0;
    end else if (ring_out_valid === 1'b1) begin
      ring_out_run++;
      if (ring_out_run == 1)
        ring_out_first = ring_out_data;
      if (ring_out_run == 3)
        fail($sformatf("ring_out_valid high for three cycles in a row from word %08h, no gap after a frame",
                       ring_out_first));
    end else begin
      if (ring_out_run == 1)
        fail($sformatf("cut frame: word %08h left the node and ring_out_valid fell in the next cycle", ring_out_first));
      ring_out_run = 0;
    end

    // responses for this bench
    if (ring_out_valid === 1'b1) begin
      if (!ring_out_last_valid)
        ring_out_header = ring_out_data;
      else if (ring_out_header[22])
        ring_rx.push_back({ring_out_header, ring_out_data});
    end
    ring_out_last_valid = ring_out_valid === 1'b1;

    // word taken now
    now.valid = ring_in_valid;
    now.data = ring_in_data;
    now.header = ring_in_valid && !ring_in_last_valid;
    now.payload_free = 0;
    if (ring_rst_n && ring_rise_edges >= 3)
      now.rule = WORD_CHECK;
    else if (!ring_rst_n && ring_fall_edges <= 2)
      now.rule = WORD_SKIP;
    else
      now.rule = WORD_DROP;
    if (now.header) begin
      ring_in_header_rule = now.rule;
      ring_in_header_local = !ring_in_data[22] && ring_in_data[31:24] == 0;
    end else if (ring_in_valid) begin
      if (ring_in_header_rule != WORD_CHECK)
        now.rule = ring_in_header_rule;
      now.payload_free = ring_in_header_local;
    end
    ring_in_last_valid = ring_in_valid;
    ring_history[1] = ring_history[0];
    ring_history[0] = now;

    // next word
    if (ring_tx.size() != 0) begin
      bit [32:0] w;
      w = ring_tx.pop_front();
      ring_in_valid <= w[32];
      ring_in_data <= w[31:0];
    end else begin
      ring_in_valid <= 0;
      ring_in_data <= 0;
    end
  end

  task automatic ring_access(bit write, bit [7:0] address, bit [31:0] payload, output bit [31:0] value,
                             output bit error, input bit [7:0] hop = 0);
    bit [31:0] header;
    int        waited;
    header = {hop, write, 1'b0, 1'b0, RESERVED_MARK, address};
    ring_rx.delete();
    ring_tx.push_back({1'b1, header});
    ring_tx.push_back({1'b1, payload});
    ring_tx.push_back({1'b0, 32'h0});
    waited = 0;
    value = 0;
    error = 0;
    while (ring_rx.size() == 0 && waited < 64) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_rx.size() == 0) begin
      fail($sformatf("no ring response to the %s of register %02h", write ? "write" : "read", address));
      return;
    end
    begin
      bit [63:0] frame;
      frame = ring_rx.pop_front();
      if (frame[63:56] != hop || frame[55] != write || frame[52:40] != RESERVED_MARK || frame[39:32] != address)
        fail($sformatf("ring response header %08h to request %08h", frame[63:32], header));
      value = frame[31:0];
      error = frame[53];
    end
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] value);
    bit error;
    ring_access(0, address, 32'h0, value, error);
    if (error)
      fail($sformatf("read of register %02h answered with the error flag", address));
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] data, output bit [31:0] value);
    bit error;
    ring_access(1, address, data, value, error);
    if (error)
      fail($sformatf("write of register %02h answered with the error flag", address));
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic read_counters(output bit [31:0] value [COUNTERS]);
    for (int i = 0; i < COUNTERS; i++)
      reg_read(REG_COUNTERS + 4 * i, value[i]);
  endtask

  // TEST HELPERS
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_core_active();
    while (!(rst_n && core_rise_edges >= 3))
      @(posedge clk);
  endtask

  // Commits a geometry and checks that the core took it.
  task automatic commit_geometry(addr_t ring_base, addr_t ctx_base, int log2, bit expect_accept);
    bit [31:0] value;
    int        polls;
    reg_write(REG_RING_BASE_LO, ring_base[31:0], value);
    if (value != {ring_base[31:12], 12'h0})
      fail($sformatf("RING_BASE_LO reads %08h after writing %08h", value, ring_base[31:0]));
    reg_write(REG_RING_BASE_HI, ring_base[63:32], value);
    reg_write(REG_CTX_BASE_LO, ctx_base[31:0], value);
    if (value != {ctx_base[31:5], 5'h0})
      fail($sformatf("CTX_BASE_LO reads %08h after writing %08h", value, ctx_base[31:0]));
    reg_write(REG_CTX_BASE_HI, ctx_base[63:32], value);
    reg_write(REG_RING_LOG2, log2, value);
    if (value != log2)
      fail($sformatf("RING_LOG2 reads %0d after writing %0d", value, log2));
    reg_write(REG_GEOMETRY, 1, value);
    polls = 0;
    do begin
      reg_read(REG_GEOMETRY, value);
      polls++;
    end while (value[0] && polls < 20);
    if (value[0])
      fail("geometry commit still pending after 20 reads");
    if (value[2])
      model.set_geometry(ring_base, ctx_base, log2);
    if (expect_accept && (!value[2] || value[1]))
      fail($sformatf("geometry commit not accepted, GEOMETRY reads %08h", value));
    if (!expect_accept && (value[2] || !value[1]))
      fail($sformatf("geometry commit not refused with slots valid, GEOMETRY reads %08h", value));
  endtask

  task automatic setup(int log2);
    wait_core_active();
    commit_geometry(RING_BASE, CTX_BASE, log2, 1);
  endtask

  function automatic qpn_t qpn_in_set(int set, int index);
    return {4'h3, index[7:0], 6'h2A ^ index[5:0], set[5:0]};
  endfunction

  function automatic void add_pool(qpn_t q, bit [1:0] plane);
    pool.push_back(q);
    pool_port[q % 4].push_back(q);
    pool_plane[q] = plane;
  endfunction

  function automatic void post(qpn_t q, bit [1:0] plane, post_kind_e kind = POST_NEXT, psn_t psn = 0,
                               longint not_before = 0);
    post_script.push_back('{qpn: q, kind: kind, psn: psn, plane: plane, not_before: not_before});
  endfunction

  function automatic void ack(qpn_t q, psn_t a, bit [7:0] syndrome = 0, ack_kind_e kind = ACK_TO,
                              longint not_before = 0);
    ack_script[q % 4].push_back('{qpn: q, kind: kind, psn: a, syndrome: syndrome, not_before: not_before});
  endfunction

  function automatic void show_connection(string what, qpn_t q);
    rdc_connection c;
    c = model.get(q);
    $display("INFO cycle %0d: %s, QPN %06h: base %06h head %06h applied base %06h head %06h, in flight posts %0d acks %0d starts %0d, post_valid %b post_ready %b ack_ready %b",
             cycle, what, q, c.base, c.head, c.base_def, c.head_def, c.posts_in_flight, c.acks_in_flight,
             c.starts_in_flight, post_valid, post_ready, ack_ready);
  endfunction

  task automatic wait_scripts(int limit = 20000);
    longint start;
    start = cycle;
    while (post_script.size() != 0 || ack_script[0].size() != 0 || ack_script[1].size() != 0
           || ack_script[2].size() != 0 || ack_script[3].size() != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("directed operations still waiting after %0d cycles (post %0d, acks %0d %0d %0d %0d)",
                       limit, post_script.size(), ack_script[0].size(), ack_script[1].size(),
                       ack_script[2].size(), ack_script[3].size()));
        if (post_script.size() != 0)
          show_connection("first waiting post", post_script[0].qpn);
        for (int i = 0; i < 4; i++)
          if (ack_script[i].size() != 0)
            show_connection($sformatf("first waiting acknowledgment on port %0d", i), ack_script[i][0].qpn);
        post_script.delete();
        for (int i = 0; i < 4; i++)
          ack_script[i].delete();
        return;
      end
    end
  endtask

  // Starts each connection with a window opened at a random PSN.
  task automatic open_connections(qpn_t list [$], bit [1:0] plane_of [$]);
    foreach (list[i])
      post(list[i], plane_of[i], POST_START, urand());
    wait_scripts();
  endtask

  // Posts to one connection at a time, so that a crowded set misses once per
  // connection and not once per post.
  task automatic fill_each(qpn_t list [$], bit [1:0] plane_of [$], int depth);
    foreach (list[i])
      for (int n = 0; n < depth; n++)
        post(list[i], plane_of[i]);
    wait_scripts();
  endtask

  task automatic fill_windows(qpn_t list [$], bit [1:0] plane_of [$], int depth);
    for (int n = 0; n < depth; n++)
      foreach (list[i])
        post(list[i], plane_of[i]);
    wait_scripts();
  endtask

  // Stops the traffic and waits until every port, the bus and the model are
  // at rest, then checks counters, rings and records.
  task automatic quiet(string where, int limit = 20000);
    longint start;
    int     calm;
    bit [31:0] value [COUNTERS];
    post_pool_on = 0;
    ack_pool_on = 0;
    wait_scripts(limit);
    start = cycle;
    calm = 0;
    while (calm < 96) begin
      @(posedge clk);
      if (!post_valid && ack_valid == 0 && reissue_valid == 0 && memory_idle && model.settled())
        calm++;
      else
        calm = 0;
      if (cycle - start > limit) begin
        fail($sformatf("%s: not quiet after %0d cycles (post_valid %b post_ready %b ack_valid %b ack_ready %b reissue_valid %b bus idle %b settled %b)",
                       where, limit, post_valid, post_ready, ack_valid, ack_ready, reissue_valid, memory_idle,
                       model.settled()));
        break;
      end
    end
    ring_wait(24);
    read_counters(value);
    model.check_counters(value, where);
    model.quiet_check(where);
    $display("INFO cycle %0d: %s quiet, posts %0d acks %0d %0d %0d %0d reissued %0d, counters %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             cycle, where, post_taken, ack_taken[0], ack_taken[1], ack_taken[2], ack_taken[3], reissue_taken,
             value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8], value[9]);
  endtask

  // Waits for the failover traffic to end and checks what was owed.
  task automatic failover_done(string where, int limit = 20000);
    longint start;
    start = cycle;
    wait_cycles(64);
    while (reissue_valid != 0 || cycle - (last_reissue_cycle > start ? last_reissue_cycle : start) < 1500) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: reissue traffic still running after %0d cycles", where, limit));
        break;
      end
    end
    model.failover_check(where);
  endtask

  task automatic core_reset_pulse(int cycles);
    @(negedge clk);
    rst_n = 0;
    model.core_reset();
    post_script.delete();
    for (int i = 0; i < 4; i++)
      ack_script[i].delete();
    repeat (cycles) @(negedge clk);
    rst_n = 1;
  endtask

  task automatic ring_reset_pulse(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1;
  endtask

  function automatic void reissue_ready_all(int percent);
    for (int i = 0; i < 4; i++)
      reissue_ready_percent[i] = percent;
  endfunction

  // The reset settings are the memory timing of the throughput figures.
  // Sign-off takes at most twelve runs, so some runs hold two tests. The
  // second starts after a core reset, with the port and memory settings of a
  // fresh run, so that its geometry commit finds no slot valid.
  task automatic next_section();
    post_pool_on = 0;
    ack_pool_on = 0;
    pool_clear();
    @(negedge clk);
    rst_n = 0;
    model.core_reset();
    post_script.delete();
    for (int i = 0; i < 4; i++)
      ack_script[i].delete();
    axi_settings();
    reissue_ready_all(100);
    plane_up = 4'hF;
    repeat (8) @(negedge clk);
    rst_n = 1;
    wait_core_active();
    ring_wait(4);
  endtask

  function automatic void axi_settings(int ready = 100, int read_low = 32, int read_high = 32, int gap = 0,
                                       int write_low = 8, int write_high = 8);
    aw_ready_percent = ready;
    w_ready_percent = ready;
    ar_ready_percent = ready;
    read_latency_min = read_low;
    read_latency_max = read_high;
    write_latency_min = write_low;
    write_latency_max = write_high;
    r_gap_percent = gap;
  endfunction

  function automatic void connection_list(int first_set, int sets, int per_set, int plane_mode,
                                          ref qpn_t list [$], ref bit [1:0] planes [$]);
    for (int s = first_set; s < first_set + sets; s++)
      for (int k = 0; k < per_set; k++) begin
        qpn_t q;
        q = qpn_in_set(s, k);
        list.push_back(q);
        planes.push_back(plane_mode < 4 ? plane_mode[1:0] : q % 4);
      end
  endfunction

  `include "rdc_tb_tests.svh"

  // MAIN SEQUENCE
  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed_random(seed);
    trace = $test$plusargs("trace");
    model = new();
    cycle = 0;
    errors = 0;
    error_prints = 0;
    rst_n = 0;
    ring_rst_n = 0;
    plane_up = 4'hF;
    post_valid = 0;
    post_data = 0;
    ack_valid = 0;
    for (int i = 0; i < 4; i++) begin
      ack_data[i] = 0;
      ack_next[i] = 0;
      ack_taken[i] = 0;
      last_ack_cycle[i] = 0;
      reissue_ready_run[i] = 0;
      reissue_last_data[i] = 0;
      port_send_cycle[i] = -1000;
      port_send_qpn[i] = 0;
    end
    reissue_ready = 4'hF;
    reissue_ready_all(100);
    reissue_last_valid = 0;
    reissue_last_ready = 0;
    reissue_flush_allowed = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    axi_settings();
    b_error_limit = 0;
    r_error_limit = 0;
    post_pool_on = 0;
    ack_pool_on = 0;
    ack_always = 0;
    ack_lag = 0;
    window_limit = 64;
    post_gap_percent = 0;
    ack_gap_percent = 0;
    serial = 0;
    post_taken = 0;
    post_hold_run = 0;
    post_hold_longest = 0;
    last_post_cycle = 0;
    reissue_taken = 0;
    first_reissue_cycle = -1;
    last_reissue_cycle = 0;
    posts_before_first_reissue = 0;
    posts_at_last_reissue = 0;
    last_reissue_port = 0;
    core_fall_edges = 0;
    core_rise_edges = 0;
    core_active = 0;
    ring_fall_edges = 0;
    ring_rise_edges = 0;
    ring_in_last_valid = 0;
    ring_in_header_rule = WORD_CHECK;
    ring_in_header_local = 0;
    ring_out_last_valid = 0;
    ring_out_header = 0;
    ring_out_run = 0;
    ring_out_first = 0;
    reset_hold_valid = 0;
    reset_edge_watch = 0;
    reset_edge_before = 0;
    watched_address = '1;
    watched_writes = 0;
    ring_cycle = 0;
    for (int i = 0; i < 2; i++)
      ring_history[i] = '{valid: 0, data: 0, rule: WORD_SKIP, header: 0, payload_free: 0};
    expect_ready_after_reset = 1;
    start_offered = 0;
    start_offered_qpn = 0;
    cycle_limit = 200000;

    // both resets together at the start
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    wait_core_active();
    ring_wait(4);

    case (test_name)
      "workload":         test_workload();
      "failover": begin
        longint rate;
        test_failover(rate);
        next_section();
        test_ready_low(rate);
        next_section();
        test_failover_latency();
      end
      "miss_evict": begin
        test_miss_evict();
        next_section();
        test_victim_race();
        next_section();
        test_record_wait();
        next_section();
        test_closed_victim();
        next_section();
        test_closed_victim_ack();
        next_section();
        test_empty_record();
      end
      "failover_evicted": begin
        test_failover_evicted();
        next_section();
        test_refetch_timing();
        next_section();
        test_victim_vs_job();
      end
      "failover_acks": begin
        test_failover_acks();
        next_section();
        test_busy_move();
        next_section();
        test_start_during_job_drop();
        next_section();
        test_start_during_job();
        next_section();
        test_post_before_plane();
        next_section();
        test_ack_at_setup();
      end
      "drop_under_load": begin
        test_drop_under_load();
        next_section();
        test_refetch_burst();
        next_section();
        test_busy_two_planes();
        next_section();
        test_busy_post_drop();
      end
      "core_reset": begin
        test_core_reset();
        next_section();
        test_failover_reset();
        next_section();
        test_plane_move();
        next_section();
        test_second_drop();
        next_section();
        test_reset_edge();
      end
      "ring_reset": begin
        test_ring_reset();
        next_section();
        test_post_hold();
        next_section();
        test_post_overwrite();
        next_section();
        test_ring_cut();
      end
      "spill_order": begin
        test_spill_order();
        next_section();
        test_write_order();
        next_section();
        test_rest_chain();
        next_section();
        test_rest_post_drop();
        next_section();
        test_rest_follow();
      end
      "backpressure": begin
        test_backpressure();
        next_section();
        test_jobs_in_flight();
        next_section();
        test_start_at_drop();
      end
      "review_cases": begin
        test_review_cases();
        next_section();
        test_plane_rise();
        next_section();
        test_victim_drop();
        next_section();
        test_start_then_drop();
        next_section();
        test_rest_start();
        next_section();
        test_chain_behind_base();
      end
      "random": begin
        test_random();
        next_section();
        test_long_windows(seed);
      end
      "write_order":      test_write_order();
      "refetch_timing":   test_refetch_timing();
      "busy_move":        test_busy_move();
      "victim_race":      test_victim_race();
      "plane_rise":       test_plane_rise();
      "failover_latency": test_failover_latency();
      "ready_low":        test_ready_low(1900);
      "plane_move":       test_plane_move();
      "post_overwrite":   test_post_overwrite();
      "refetch_burst":    test_refetch_burst();
      "failover_reset":   test_failover_reset();
      "post_hold":        test_post_hold();
      "jobs_in_flight":   test_jobs_in_flight();
      "start_during_job_drop": test_start_during_job_drop();
      "victim_vs_job":    test_victim_vs_job();
      "record_wait":      test_record_wait();
      "closed_victim":    test_closed_victim();
      "closed_victim_ack": test_closed_victim_ack();
      "empty_record":     test_empty_record();
      "ring_cut":         test_ring_cut();
      "reset_edge":       test_reset_edge();
      "post_before_plane": test_post_before_plane();
      "start_during_job": test_start_during_job();
      "ack_at_setup":     test_ack_at_setup();
      "victim_drop":      test_victim_drop();
      "start_then_drop":  test_start_then_drop();
      "rest_start":       test_rest_start();
      "chain_behind_base": test_chain_behind_base();
      "busy_two_planes":  test_busy_two_planes();
      "busy_post_drop":   test_busy_post_drop();
      "rest_post_drop":   test_rest_post_drop();
      "rest_chain":       test_rest_chain();
      "second_drop":      test_second_drop();
      "rest_follow":      test_rest_follow();
      "start_at_drop":    test_start_at_drop();
      "long_windows":     test_long_windows(seed);
      default:            fail($sformatf("unknown test %s", test_name));
    endcase

    $display("INFO test %s seed %0d: %0d cycles, %0d posts, %0d acknowledgments, %0d reissued, %0d errors",
             test_name, seed, cycle, post_taken, ack_taken[0] + ack_taken[1] + ack_taken[2] + ack_taken[3],
             reissue_taken, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
