// Transaction-level reference model of the retransmit descriptor cache.
package rdc_ref_pkg;

  // FIELDS AND CONSTANTS
  typedef bit [23:0]  psn_t;
  typedef bit [23:0]  qpn_t;
  typedef bit [127:0] desc_t;
  typedef bit [63:0]  addr_t;

  localparam int PORTS = 5;                  // post port, then acknowledgment ports 0 to 3
  localparam int COUNTERS = 10;
  localparam int TABLE_ENTRIES = 64;
  localparam int HALF_RANGE = 1 << 23;
  localparam int SETTLE_CYCLES = 48;         // after the port was seen ready again
  localparam int LEAVE_CYCLES = 16;          // before a ready port counts as moved on
  localparam int SETTLE_LIMIT = 1000;        // taken as applied in any case, counted from the last long hold
  localparam int HOLD_CYCLES = 16;           // a port low for longer may be held by a miss
  localparam int ACK_EFFECT_CYCLES = 7;      // an acknowledgment without contention, from its port register
  localparam int REISSUE_DEPTH = 5;          // the default of the design
  localparam int DISCARD_SLACK = ACK_EFFECT_CYCLES + REISSUE_DEPTH + 1;  // covered reissues on a port after an acknowledgment
  localparam int ACK_MARKS = 256;            // acknowledgments kept per connection for that check

  typedef enum int {
    ACK_OUT_OF_RANGE, ACK_UNKNOWN, ACK_NAK, POST_OVERFLOW, POST_MISMATCH,
    TABLE_FULL_WAITS, AXI_ERRORS, JOBS, REISSUED, DISCARDED
  } counter_e;

  typedef enum int {NEVER, RESIDENT, EVICTED} residency_e;
  typedef enum int {REGION_NONE, REGION_RING, REGION_RECORD} region_e;

  localparam string COUNTER_NAME [COUNTERS] = '{
    "ACK_OUT_OF_RANGE", "ACK_UNKNOWN", "ACK_NAK", "POST_OVERFLOW", "POST_MISMATCH",
    "TABLE_FULL_WAITS", "AXI_ERRORS", "JOBS", "REISSUED", "DISCARDED"
  };

  // BENCH STATE
  longint cycle = 0;
  bit     trace = 0;                         // +trace prints every reissue and record access
  int     errors = 0;
  int     error_prints = 0;

  function automatic void fail(string text);
    errors++;
    if (error_prints < 80)
      $display("ERROR cycle %0d: %s", cycle, text);
    else if (error_prints == 80)
      $display("ERROR cycle %0d: further errors are counted but not printed", cycle);
    error_prints++;
  endfunction

  // RANDOM NUMBERS
  // A private generator keeps every simulator on the same stimulus for one seed.
  bit [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic void seed_random(int unsigned seed);
    random_state = {32'h9E3779B9, seed} ^ 64'hD1B54A32D192ED03;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned urand();
    bit [63:0] product;
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    product = random_state * 64'h2545F4914F6CDD1D;
    return product[63:32];
  endfunction

  function automatic int unsigned urange(int unsigned low, int unsigned high);
    if (high <= low)
      return low;
    return low + urand() % (high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return (urand() % 100) < percent;
  endfunction

  // PSN ARITHMETIC
  function automatic int unsigned psn_diff(psn_t later, psn_t earlier);
    psn_t difference;
    difference = later - earlier;
    return difference;
  endfunction

  function automatic bit psn_below(psn_t a, psn_t b);
    int unsigned difference;
    difference = psn_diff(b, a);
    return difference != 0 && difference < HALF_RANGE;
  endfunction

  function automatic desc_t make_descriptor(qpn_t qpn, psn_t psn, int unsigned serial);
    desc_t d;
    d[63:0]    = {8'hB5, qpn, serial};
    d[95:64]   = urange(1, 4096) | (urand() & 32'h00ff_0000);
    d[119:96]  = psn;
    d[127:120] = urand();
    return d;
  endfunction

  // HOST MEMORY
  class rdc_host_memory;
    bit [255:0] line [addr_t];               // 32-byte lines by byte address
    bit [7:0]   fill_record;                 // value of bytes never written in the record region

    function bit [255:0] unwritten(addr_t line_address, bit is_record);
      bit [255:0] value;
      if (is_record)
        return '0;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = 32'hDEAD0000 ^ line_address[31:0] ^ i;
      return value;
    endfunction

    function bit [255:0] read_line(addr_t line_address, bit is_record);
      line_address[4:0] = 0;
      if (line.exists(line_address))
        return line[line_address];
      return unwritten(line_address, is_record);
    endfunction

    function void write_line(addr_t line_address, bit [255:0] data, bit [31:0] strobe, bit is_record);
      bit [255:0] value;
      line_address[4:0] = 0;
      value = read_line(line_address, is_record);
      for (int i = 0; i < 32; i++)
        if (strobe[i])
          value[8*i +: 8] = data[8*i +: 8];
      line[line_address] = value;
    endfunction

    function desc_t read_descriptor(addr_t address);
      bit [255:0] value;
      value = read_line(address, 0);
      return address[4] ? value[255:128] : value[127:0];
    endfunction
  endclass

  // An acknowledgment taken at its port, with the number of descriptors each
  // reissue port had sent by the end of that cycle or of the last cycle its
  // port was low. The discard bound holds only where bounded is set.
  typedef struct {
    psn_t   psn;
    longint taken;
    longint sent_before [4];
    bit     bounded;
  } ack_mark_t;

  // A reissue as its port showed it, kept for the directed sections.
  typedef struct {
    longint taken;
    int     port;
    psn_t   psn;
    int     job;
    bit     last;
    bit     host;
    bit     fresh;                             // the descriptor last posted under its PSN
  } send_t;

  // CONNECTION
  class rdc_connection;
    qpn_t       qpn;
    int         ack_port;
    bit         started;
    bit         opened;                      // its start post is known applied
    psn_t       base;                        // after every transferred operation
    psn_t       head;
    psn_t       base_def;                    // after the operations known to be applied
    psn_t       head_def;
    psn_t       base_floor;                  // as of the last start or record fetch
    psn_t       head_floor;
    bit [1:0]   plane;
    bit [1:0]   plane_def;
    bit         plane_known;
    bit [3:0]   mask_must;                   // planes that the block's plane mask must hold
    bit [3:0]   mask_may;                    // planes that it may hold
    psn_t       plane_end [4];               // one past the last PSN that went out on each plane of mask_must
    desc_t      descriptor [psn_t];
    int         posted [desc_t];             // window number of each posted descriptor
    int         window_number;               // start posts taken so far
    int         posts_in_flight;
    int         acks_in_flight;
    int         starts_in_flight;
    int         acks_queued;
    bit         freeze_acks;
    residency_e residency;
    bit         in_table;
    psn_t       host_end;                    // [base, host_end) is on the host ring
    bit         host_all;                    // the whole window is on the host ring
    psn_t       ring_psn [int];
    int         ring_window [int];
    longint     base_history_cycle [$];
    psn_t       base_history_value [$];
    psn_t       base_history_floor;          // base before the oldest entry kept
    ack_mark_t  ack_marks [$];               // applied acknowledgments, oldest first
    longint     record_cycle;                // last record write seen on the bus
    psn_t       record_head;
    longint     fetch_cycle;                 // last record read data seen on the bus
    psn_t       ended_base;                  // window that a start post ended
    desc_t      ended_descriptor [psn_t];
    psn_t       ended_head;
    longint     ended_until;                 // its descriptors may still leave until then, -1 while the start is in flight
    longint     first_sent_cycle;            // reissues since the last failover_clear
    longint     last_sent_cycle;
    send_t      sends [$];                   // reissues since the last failover_clear
    longint     ring_read_cycle;             // last read of its host ring issued on the bus
    addr_t      ring_read_address [$];       // every read of its host ring, with its beats and cycle
    int         ring_read_beats [$];
    longint     ring_read_taken [$];

    // failover
    bit         obligation;
    psn_t       obligation_end;
    bit [3:0]   from_planes;
    bit         allow_repeat;
    int         sent [psn_t];
    psn_t       job_last [int];
    bit         job_closed [int];
    int         job_port [int];
    int         job_flushed_port [int];      // jobs whose port was flushed by a plane drop
    longint     job_flushed_epoch [int];
    int         job_old_plane [int];         // old plane field of the job's descriptors
    int         job_flushed_old [int];       // a flushed job's old plane and last PSN
    psn_t       job_flushed_last [int];
    psn_t       host_bound;                  // PSNs below it must come from the host ring
    bit         split_known;                 // no post since the obligation, so the job's range is known
    psn_t       split_host_end;              // [base, split_host_end) comes from the host ring
    psn_t       split_evicted_end;           // the same after an eviction seen since the obligation
    bit         split_evicted;
    int         split_choice;                // 0 open, 1 read before that eviction, 2 after it
    int         split_job;                   // the job that made the choice
    psn_t       split_end;                   // the job's end PSN

    function new(qpn_t q);
      qpn = q;
      ack_port = q % 4;
      residency = NEVER;
      ended_until = 0;
    endfunction

    function bit window_open();
      return base != head;
    endfunction

    function bit quiet();
      return posts_in_flight == 0 && acks_in_flight == 0 && starts_in_flight == 0;
    endfunction

    // base known applied by the given cycle
    function psn_t base_at(longint when);
      psn_t value;
      value = base_history_floor;
      for (int i = 0; i < base_history_cycle.size(); i++)
        if (base_history_cycle[i] <= when)
          value = base_history_value[i];
      return value;
    endfunction
  endclass

  // OPERATION WAITING TO BE KNOWN APPLIED
  typedef struct {
    qpn_t     qpn;
    longint   taken;
    longint   seen_ready;
    longint   restart;                       // the take, or the last cycle of a long hold since
    bit       is_post;
    bit       start;
    bit       applied;
    bit       tracked;
    bit       calm;                          // a post taken with no failover due for its connection
    psn_t     value;
    bit [1:0] plane;
    bit       clear;                         // met no contention at the ports
  } operation_t;

  // Each port keeps its operations in an object of its own, reached through
  // a plain handle. In a Verilator build (5.046), a push, pop or delete on a
  // queue picked by a variable index inside a class method is lost.
  class rdc_operation_queue;
    operation_t item [$];
  endclass

  // MODEL
  class rdc_ref_model;
    rdc_host_memory memory;
    rdc_connection  connection [qpn_t];
    addr_t          ring_base;
    addr_t          ctx_base;
    int             ring_log2;
    longint         count_low [COUNTERS];
    longint         count_high [COUNTERS];
    longint         ack_either;              // out-of-range or unknown, by residency
    int             set_users [int];
    bit             set_user_seen [qpn_t];
    bit [3:0]       plane_up;
    bit             plane_sampled;
    longint         plane_last_up [4];
    rdc_operation_queue pending [PORTS];
    int             low_run [PORTS];         // cycles each port has had ready low without a break
    longint         reissued;
    longint         reissue_port_count [4];
    qpn_t           fresh_acks [$];          // connections acknowledged in this cycle
    longint         port_drop_cycle [4];
    longint         port_flush_epoch [4];       // plane drops of each port
    longint         port_clear_epoch [4];       // the last drop after which the port sent another job
    longint         required_total;
    int             job_keys_seen [int];
    longint         post_accepted;
    longint         ack_applied;
    longint         ring_writes;
    longint         record_writes;
    longint         record_reads;
    longint         ring_reads;
    longint         table_peak;
    bit             failover_seen;
    int             table_waits_min;

    function new();
      memory = new();
      foreach (pending[i])
        pending[i] = new();
      core_reset();
    endfunction

    // RESET AND GEOMETRY
    function void core_reset();
      connection.delete();
      set_users.delete();
      set_user_seen.delete();
      for (int i = 0; i < COUNTERS; i++) begin
        count_low[i] = 0;
        count_high[i] = 0;
      end
      ack_either = 0;
      for (int i = 0; i < PORTS; i++) begin
        queue_clear(i);
        low_run[i] = 0;
      end
      fresh_acks.delete();
      ring_base = 0;
      ctx_base = 0;
      ring_log2 = 8;
      plane_sampled = 0;
      reissued = 0;
      required_total = 0;
      failover_seen = 0;
      table_waits_min = 0;
      table_peak = 0;
      job_keys_seen.delete();
    endfunction

    function void set_geometry(addr_t ring, addr_t ctx, int log2);
      ring_base = ring;
      ctx_base = ctx;
      ring_log2 = log2;
    endfunction

    function int ring_size();
      return 1 << ring_log2;
    endfunction

    function addr_t ring_address(qpn_t q, psn_t p);
      return ring_base + addr_t'(q) * (16 << ring_log2) + 16 * (p & (ring_size() - 1));
    endfunction

    function addr_t record_address(qpn_t q);
      return ctx_base + addr_t'(q) * 32;
    endfunction

    function rdc_connection get(qpn_t q);
      if (!connection.exists(q))
        connection[q] = new(q);
      return connection[q];
    endfunction

    function bit known(qpn_t q);
      return connection.exists(q);
    endfunction

    // Rings and records overlap at the reset geometry, so an address is
    // taken as the region whose connection the model knows.
    function region_e decode(addr_t a, output qpn_t q, output int index);
      addr_t ring_span;
      addr_t offset;
      bit    record_hit;
      bit    ring_hit;
      qpn_t  record_qpn;
      qpn_t  ring_qpn;
      ring_span = addr_t'(1) << (24 + 4 + ring_log2);
      record_hit = a >= ctx_base && a - ctx_base < (addr_t'(1) << 29);
      ring_hit = a >= ring_base && a - ring_base < ring_span;
      offset = a - ctx_base;
      record_qpn = offset[28:5];
      offset = a - ring_base;
      ring_qpn = offset >> (4 + ring_log2);
      index = 0;
      q = 0;
      if (record_hit && known(record_qpn) && !(ring_hit && known(ring_qpn))) begin
        q = record_qpn;
        return REGION_RECORD;
      end
      if (ring_hit && known(ring_qpn)) begin
        q = ring_qpn;
        index = (offset >> 4) & (ring_size() - 1);
        return REGION_RING;
      end
      if (record_hit) begin
        q = record_qpn;
        return REGION_RECORD;
      end
      if (ring_hit) begin
        q = ring_qpn;
        index = (offset >> 4) & (ring_size() - 1);
        return REGION_RING;
      end
      return REGION_NONE;
    endfunction

    function bit is_record_address(addr_t a);
      qpn_t q;
      int   index;
      return decode(a, q, index) == REGION_RECORD;
    endfunction

    function void note_set_user(qpn_t q);
      if (!set_user_seen.exists(q)) begin
        set_user_seen[q] = 1;
        if (set_users.exists(int'(q[5:0])))
          set_users[q[5:0]]++;
        else
          set_users[q[5:0]] = 1;
      end
    endfunction

    // No eviction can touch a set that never held more than four connections.
    function bit set_can_evict(qpn_t q);
      return set_users.exists(int'(q[5:0])) && set_users[q[5:0]] > 4;
    endfunction

    // COUNTERS
    function void count(counter_e which, int amount = 1);
      count_low[which] += amount;
      count_high[which] += amount;
    endfunction

    function void count_range(counter_e which, int low, int high);
      count_low[which] += low;
      count_high[which] += high;
    endfunction

    // Compares the counters read over the ring at a quiet point.
    function void check_counters(bit [31:0] value [COUNTERS], string where);
      longint out_of_range;
      longint unknown;
      count_low[REISSUED] = reissued;
      count_high[REISSUED] = reissued;
      count_low[JOBS] = job_keys_seen.num() > 0 ? 1 : 0;
      count_high[JOBS] = failover_seen ? -1 : 0;
      count_low[DISCARDED] = 0;
      count_high[DISCARDED] = failover_seen ? -1 : 0;
      if (reissued + value[DISCARDED] < required_total)
        fail($sformatf("%s: REISSUED %0d and DISCARDED %0d cover fewer than the %0d PSNs owed", where,
                       value[REISSUED], value[DISCARDED], required_total));
      count_low[TABLE_FULL_WAITS] = table_waits_min;
      count_high[TABLE_FULL_WAITS] = table_peak >= TABLE_ENTRIES - 4 ? -1 : 0;
      out_of_range = value[ACK_OUT_OF_RANGE];
      unknown = value[ACK_UNKNOWN];
      for (int i = 0; i < COUNTERS; i++) begin
        if (i == ACK_OUT_OF_RANGE || i == ACK_UNKNOWN)
          continue;
        if (value[i] < count_low[i] || (count_high[i] >= 0 && value[i] > count_high[i]))
          fail($sformatf("%s: counter %s reads %0d, expected %0d to %0d", where, COUNTER_NAME[i],
                         value[i], count_low[i], count_high[i]));
      end
      if (out_of_range + unknown != count_low[ACK_OUT_OF_RANGE] + count_low[ACK_UNKNOWN] + ack_either
          || out_of_range < count_low[ACK_OUT_OF_RANGE] || unknown < count_low[ACK_UNKNOWN])
        fail($sformatf("%s: ACK_OUT_OF_RANGE %0d and ACK_UNKNOWN %0d, expected %0d and %0d with %0d either way",
                       where, out_of_range, unknown, count_low[ACK_OUT_OF_RANGE], count_low[ACK_UNKNOWN],
                       ack_either));
    endfunction

    // POST PORT
    // True when the outcome of a post to q does not hang on acknowledgments in flight.
    function bit post_certain(qpn_t q);
      rdc_connection c;
      if (!known(q))
        return 1;
      c = connection[q];
      if (!c.started)
        return 1;
      return (psn_diff(c.head, c.base_def) >= ring_size()) == (psn_diff(c.head, c.base) >= ring_size());
    endfunction

    // The specification bounds the acknowledgment's update, so a directed
    // test may take every acknowledgment of q as applied.
    function void assume_applied(qpn_t q);
      rdc_connection c;
      c = get(q);
      c.base_def = c.base;
      note_base(c);
    endfunction

    function bit post_overflows(qpn_t q);
      rdc_connection c;
      if (!known(q))
        return 0;
      c = connection[q];
      return c.started && psn_diff(c.head, c.base) >= ring_size();
    endfunction

    function void post(bit [159:0] data);
      qpn_t       q;
      psn_t       p;
      bit [1:0]   plane;
      bit         start;
      desc_t      d;
      operation_t op;
      rdc_connection c;
      d = data[127:0];
      p = data[119:96];
      q = data[151:128];
      plane = data[153:152];
      start = data[154];
      c = get(q);
      note_set_user(q);
      op = '{qpn: q, taken: cycle, seen_ready: 0, restart: cycle, is_post: 1, start: start, applied: 0, tracked: 1, clear: 0,
            calm: !c.obligation && !c.allow_repeat, value: p, plane: plane};
      if (!post_certain(q))
        fail($sformatf("bench: post to QPN %06h PSN %06h taken while its overflow outcome was open", q, p));
      if (start) begin
        if (c.acks_in_flight != 0)
          fail($sformatf("bench: start post to QPN %06h taken with acknowledgments in flight", q));
        if (c.started && (c.obligation || c.allow_repeat)) begin
          c.ended_base = c.base;
          c.ended_head = c.head;
          c.ended_until = -1;
          c.ended_descriptor.delete();
          for (psn_t e = c.base; psn_below(e, c.head); e++)
            if (c.descriptor.exists(e))
              c.ended_descriptor[e] = c.descriptor[e];
          c.sent.delete();
        end
        c.started = 1;
        c.window_number++;
        c.mask_must = 0;
        c.base = p;
        c.head = p;
        c.base_floor = p;
        c.head_floor = p;
        c.starts_in_flight++;
        c.in_table = 0;
        c.ack_marks.delete();
        forget_jobs(c);
        if (c.obligation) begin
          c.obligation = 0;
          c.allow_repeat = 1;
        end
        c.split_known = 0;
        c.host_end = p;
        c.host_all = 0;
      end
      if (!c.started || p != c.head) begin
        count(POST_MISMATCH);
      end else if (psn_diff(c.head, c.base) >= ring_size()) begin
        count(POST_OVERFLOW);
      end else begin
        op.applied = 1;
        c.split_known = 0;
        c.head = p + 1;
        c.plane = plane;
        c.plane_known = 1;
        c.mask_may[plane] = 1;
        if (plane_up[plane]) begin
          c.mask_must[plane] = 1;
          c.plane_end[plane] = p + 1;
        end
        if (c.obligation || c.allow_repeat)
          c.from_planes[plane] = 1;
        c.descriptor[p] = d;
        c.posted[d] = c.window_number;
        post_accepted++;
        // A post whose plane is down at its transfer is owed a job, even
        // when the plane rises before the post is applied. A job after the
        // last one ended starts from the base and may send its PSNs again.
        if (!plane_up[plane]) begin
          add_obligation(c, p + 1, plane);
          c.allow_repeat = 1;
          c.plane_known = 0;
          c.split_known = 0;
        end
      end
      c.posts_in_flight++;
      queue_operation(0, op);
    endfunction

    // ACKNOWLEDGMENT PORTS
    function void ack(int port, bit [63:0] data);
      qpn_t       q;
      psn_t       a;
      operation_t op;
      rdc_connection c;
      q = data[23:0];
      a = data[47:24];
      op = '{qpn: q, taken: cycle, seen_ready: 0, restart: cycle, is_post: 0, start: 0, applied: 0, tracked: 0, calm: 0, clear: 0,
            value: 0, plane: 0};
      if (data[55:53] != 0) begin
        count(ACK_NAK);
        queue_operation(port + 1, op);
        return;
      end
      if (!known(q) || !connection[q].started) begin
        count(ACK_UNKNOWN);
        queue_operation(port + 1, op);
        return;
      end
      c = connection[q];
      if (c.starts_in_flight != 0)
        fail($sformatf("bench: acknowledgment of QPN %06h taken while its start post is in flight", q));
      op.tracked = 1;
      c.acks_in_flight++;
      if (c.acks_queued > 0)
        c.acks_queued--;
      if (psn_diff(a, c.base) < psn_diff(c.head_def, c.base)) begin
        c.base = a + 1;
        op.applied = 1;
        op.value = a + 1;
        ack_applied++;
        note_ack(c, a);
        // An acknowledgment that empties the window clears the plane mask,
        // unless a later post is applied first.
        if (c.base == c.head)
          c.mask_must = 0;
      end else if (psn_diff(a, c.base) < psn_diff(c.head, c.base)) begin
        fail($sformatf("bench: acknowledgment of QPN %06h PSN %06h taken before its post was known applied", q, a));
      end else if (set_can_evict(q) || c.residency == EVICTED) begin
        ack_either++;
      end else begin
        count(ACK_OUT_OF_RANGE);
      end
      queue_operation(port + 1, op);
    endfunction

    function void queue_operation(int port, operation_t op);
      rdc_operation_queue line;
      line = pending[port];
      line.item.push_back(op);
    endfunction

    function void queue_clear(int port);
      rdc_operation_queue line;
      line = pending[port];
      line.item.delete();
    endfunction

    // Ages the operations of each port. An operation counts as applied once
    // its port was ready again some cycles after it, a settling time passed
    // and the port is ready. A port held by a miss keeps ready low until
    // every operation it took has been applied, so an operation is never
    // settled while its port is low, and the long limit counts from the end
    // of the last long hold.
    function void sample_ports(bit [PORTS-1:0] ready);
      start_marks(ready);
      for (int port = 0; port < PORTS; port++) begin
        rdc_operation_queue line;
        operation_t done;
        line = pending[port];
        low_run[port] = ready[port] ? 0 : low_run[port] + 1;
        if (!ready[port] && port != 0)
          for (int i = 0; i < line.item.size(); i++)
            hold_mark(line.item[i], low_run[port] > HOLD_CYCLES);
        if (low_run[port] > HOLD_CYCLES)
          for (int i = 0; i < line.item.size(); i++)
            line.item[i].restart = cycle;
        if (ready[port])
          for (int i = 0; i < line.item.size(); i++) begin
            if (line.item[i].taken + LEAVE_CYCLES > cycle)
              break;
            if (line.item[i].seen_ready == 0)
              line.item[i].seen_ready = cycle;
          end
        while (line.item.size() != 0
               && ((ready[port] && line.item[0].seen_ready != 0 && line.item[0].seen_ready + SETTLE_CYCLES <= cycle)
                   || line.item[0].restart + SETTLE_LIMIT <= cycle)) begin
          done = line.item.pop_front();
          settle(done);
        end
      end
    endfunction

    // The interface note bounds the covered reissues only for an
    // acknowledgment without contention. An operation met none at the ports
    // when it was the only one taken in its cycle, every port was ready and
    // every earlier operation still in flight met none either, since each of
    // those then had its turn in the cycle after its own transfer. The
    // sequencer and the miss handler are not seen.
    function void start_marks(bit [PORTS-1:0] ready);
      int  taken_now;
      bit  earlier_clear;
      taken_now = 0;
      earlier_clear = &ready;
      for (int port = 0; port < PORTS; port++)
        for (int i = 0; i < pending[port].item.size(); i++)
          if (pending[port].item[i].taken == cycle)
            taken_now++;
          else if (!pending[port].item[i].clear)
            earlier_clear = 0;
      if (taken_now == 1 && earlier_clear)
        for (int port = 0; port < PORTS; port++) begin
          rdc_operation_queue line;
          operation_t         op;
          line = pending[port];
          if (line.item.size() != 0 && line.item[line.item.size() - 1].taken == cycle) begin
            op = line.item[line.item.size() - 1];
            op.clear = 1;
            line.item[line.item.size() - 1] = op;
          end
        end
      foreach (fresh_acks[n])
        if (known(fresh_acks[n])) begin
          rdc_connection c;
          ack_mark_t     mark;
          int            last;
          c = connection[fresh_acks[n]];
          last = c.ack_marks.size() - 1;
          if (last < 0 || c.ack_marks[last].taken != cycle)
            continue;
          mark = c.ack_marks[last];
          for (int k = 0; k < 4; k++)
            mark.sent_before[k] = reissue_port_count[k];
          mark.bounded = taken_now == 1 && earlier_clear;
          c.ack_marks[last] = mark;
        end
      fresh_acks.delete();
    endfunction

    // An acknowledgment behind a port held by a miss takes effect before the
    // port is ready again, so its bound counts from the last cycle the port
    // was low. A full queue also takes ready low, but for fewer than
    // HOLD_CYCLES, since every port gets a turn in each round of the arbiter.
    // Only a longer hold therefore bounds an acknowledgment that met
    // contention.
    function void hold_mark(operation_t op, bit long_hold);
      rdc_connection c;
      ack_mark_t     mark;
      if (op.is_post || !op.applied || !known(op.qpn))
        return;
      c = connection[op.qpn];
      for (int i = 0; i < c.ack_marks.size(); i++)
        if (c.ack_marks[i].taken == op.taken && c.ack_marks[i].psn == op.value - 1
            && (c.ack_marks[i].bounded || long_hold)) begin
          mark = c.ack_marks[i];
          for (int k = 0; k < 4; k++)
            mark.sent_before[k] = reissue_port_count[k];
          mark.bounded = 1;
          c.ack_marks[i] = mark;
        end
    endfunction

    function void settle(operation_t op);
      rdc_connection c;
      if (!known(op.qpn))
        return;
      c = connection[op.qpn];
      if (op.is_post) begin
        c.posts_in_flight--;
        if (op.start) begin
          c.starts_in_flight--;
          c.opened = 1;
          if (c.ended_until < 0)
            c.ended_until = cycle + 64;
          c.base_def = op.value;
          c.head_def = op.value;
          c.base_history_cycle.delete();
          c.base_history_value.delete();
          c.base_history_floor = op.value;
          forget_jobs(c);
        end
        if (op.applied) begin
          c.head_def = op.value + 1;
          c.plane_def = op.plane;

          // A post that settles while a start is in flight was applied
          // before it, and its spill belongs to the window that the start
          // gave up, so it leaves the new window's host end alone.
          if (c.starts_in_flight == 0 && psn_below(c.host_end, c.head_def - 8))
            c.host_end = c.head_def - 8;

          // The last post of a connection with no failover due, whose plane
          // dropped after its transfer and stayed down, was either on that
          // plane at the drop or applied while it was down. A job is owed
          // either way.
          if (op.calm && c.posts_in_flight == 0 && !plane_up[op.plane] && port_drop_cycle[op.plane] >= op.taken
              && plane_last_up[op.plane] < port_drop_cycle[op.plane] && c.started && c.starts_in_flight == 0) begin
            add_obligation(c, op.value + 1, op.plane);
            c.split_known = 0;
            c.allow_repeat = 1;
          end
        end
      end else if (op.tracked) begin
        c.acks_in_flight--;
        if (op.applied) begin
          c.base_def = op.value;
          note_base(c);
          if (c.quiet() && c.base == c.head && c.base_def == c.head_def && !c.obligation && !c.allow_repeat)
            c.mask_may = 0;
        end
      end
    endfunction

    // A start post ends the connection's job, and the 4-bit job number will
    // come back, so the job's entries are dropped at the take and again once
    // the start is applied, after the job's last descriptors have left.
    function void forget_jobs(rdc_connection c);
      c.job_last.delete();
      c.job_closed.delete();
      c.job_port.delete();
      c.job_flushed_port.delete();
      c.job_flushed_epoch.delete();
      c.job_old_plane.delete();
      c.job_flushed_old.delete();
      c.job_flushed_last.delete();
    endfunction

    // A mark that saw no reissue since it was taken says no more than the
    // newer one, so it is replaced. The oldest marks go past ACK_MARKS.
    function void note_ack(rdc_connection c, psn_t a);
      ack_mark_t mark;
      bit        same;
      mark.psn = a;
      mark.taken = cycle;
      mark.bounded = 0;
      for (int i = 0; i < 4; i++)
        mark.sent_before[i] = reissue_port_count[i];
      fresh_acks.push_back(c.qpn);
      if (c.ack_marks.size() != 0) begin
        ack_mark_t last;
        last = c.ack_marks[c.ack_marks.size() - 1];
        same = 1;
        for (int i = 0; i < 4; i++)
          if (last.sent_before[i] != reissue_port_count[i])
            same = 0;
        if (same)
          void'(c.ack_marks.pop_back());
      end
      c.ack_marks.push_back(mark);
      while (c.ack_marks.size() > ACK_MARKS)
        void'(c.ack_marks.pop_front());
    endfunction

    function void note_base(rdc_connection c);
      c.base_history_cycle.push_back(cycle);
      c.base_history_value.push_back(c.base_def);
      while (c.base_history_cycle.size() > 64) begin
        void'(c.base_history_cycle.pop_front());
        c.base_history_floor = c.base_history_value.pop_front();
      end
    endfunction

    function bit settled();
      for (int port = 0; port < PORTS; port++)
        if (pending[port].item.size() != 0)
          return 0;
      return 1;
    endfunction

    // PLANES AND FAILOVER
    function void add_obligation(rdc_connection c, psn_t end_psn, bit [1:0] from_plane);
      if (!c.obligation || psn_below(c.obligation_end, end_psn))
        c.obligation_end = end_psn;
      if (!c.obligation) begin
        c.host_bound = c.starts_in_flight != 0 ? c.head : c.head_def;
        c.split_known = c.posts_in_flight == 0 && c.starts_in_flight == 0;
        c.split_host_end = c.host_all ? c.head_def : c.host_end;
        c.split_evicted = 0;
        c.split_choice = 0;
        c.split_end = c.head_def;
      end
      c.obligation = 1;
      failover_seen = 1;
      c.from_planes[from_plane] = 1;
    endfunction

    function void sample_planes(bit [3:0] up);
      for (int i = 0; i < 4; i++)
        if (up[i])
          plane_last_up[i] = cycle;
      if (plane_sampled)
        for (int i = 0; i < 4; i++)
          if (plane_up[i] && !up[i])
            plane_drop(i);
      plane_up = up;
      plane_sampled = 1;
    endfunction

    function void plane_drop(int lost);
      if (trace)
        $display("TRACE cycle %0d: plane %0d drops", cycle, lost);
      port_flush_epoch[lost]++;
      port_drop_cycle[lost] = cycle;
      foreach (connection[q]) begin
        rdc_connection c;
        bit mask_hit;
        bit mask_may;
        c = connection[q];

        // A job on the lost plane is flushed and never goes on, so its
        // number may come back later for a new job.
        foreach (c.job_port[j])
          if (c.job_port[j] == lost) begin
            if (!c.job_closed[j]) begin
              c.job_flushed_port[j] = lost;
              c.job_flushed_epoch[j] = port_flush_epoch[lost];
              c.job_flushed_old[j] = c.job_old_plane[j];
              c.job_flushed_last[j] = c.job_last[j];
            end
            c.job_closed[j] = 1;
          end
        if (!c.started)
          continue;

        // Every descriptor that went out on the lost plane and is not yet
        // acknowledged is owed, also after the connection moved to another
        // plane. The drop then clears the plane's bit in the mask. A post or
        // job in flight may still set it after the walk.
        mask_hit = c.mask_must[lost] && c.opened && c.starts_in_flight == 0;
        mask_may = c.mask_may[lost];
        c.mask_must[lost] = 0;
        if (c.quiet() && !c.obligation && !c.allow_repeat)
          c.mask_may[lost] = 0;
        // What went out on the lost plane is owed. A connection whose
        // current plane is the lost one owes its whole window, as before.
        if (mask_hit) begin
          psn_t owed_end;
          owed_end = c.plane_end[lost];
          if (c.plane_known && c.plane == c.plane_def && c.plane == lost)
            owed_end = c.head_def;
          if (!c.plane_known || c.plane != c.plane_def || c.obligation || c.posts_in_flight != 0)
            c.allow_repeat = 1;
          add_obligation(c, owed_end, lost);
          c.from_planes[c.plane] = 1;
          c.from_planes[c.plane_def] = 1;
          c.plane_known = 0;
          continue;
        end
        if (!c.opened || c.starts_in_flight != 0 || !c.plane_known || c.plane != c.plane_def) begin
          if (!c.plane_known || c.plane == lost || c.plane_def == lost || mask_may) begin
            c.allow_repeat = 1;
            failover_seen = 1;
            c.from_planes[lost] = 1;
            c.from_planes[c.plane] = 1;
          end
          continue;
        end
        if (c.plane != lost) begin
          if (mask_may) begin
            c.allow_repeat = 1;
            failover_seen = 1;
            c.from_planes[lost] = 1;
            c.from_planes[c.plane] = 1;
          end
          continue;
        end

        // A post in flight that names the lost plane may start a job of its
        // own once the block sees the drop, so repeats are allowed.
        if (c.obligation || c.posts_in_flight != 0)
          c.allow_repeat = 1;
        add_obligation(c, c.head_def, lost);
        c.plane_known = 0;
      end
    endfunction

    // REISSUE PORTS
    // ready_run is the number of cycles the port has been ready without a break.
    function void reissue(int port, bit [159:0] data, int ready_run);
      qpn_t  q;
      psn_t  p;
      desc_t d;
      int    job;
      bit    flushed;
      bit    ended;
      rdc_connection c;
      d = data[127:0];
      p = d[119:96];
      q = data[151:128];
      job = data[159:156];
      reissued++;
      if (trace)
        $display("TRACE cycle %0d: reissue port %0d QPN %06h PSN %06h job %0d old plane %0d last %0d host %0d", cycle,
                 port, q, p, job, data[153:152], data[154], data[155]);
      reissue_port_count[port]++;
      if (cycle - plane_last_up[port] > 32)
        fail($sformatf("reissue port %0d sends QPN %06h PSN %06h while plane %0d is down", port, q, p, port));
      if (!known(q) || !connection[q].started) begin
        fail($sformatf("reissue port %0d sends QPN %06h PSN %06h of no known connection", port, q, p));
        return;
      end
      c = connection[q];
      if (!c.descriptor.exists(p)) begin
        fail($sformatf("reissue port %0d sends QPN %06h PSN %06h, never posted to it (the descriptor was posted to QPN %06h)",
                       port, q, p, d[55:32]));
        return;
      end
      // A descriptor of the ended window under a PSN that the new window
      // reuses may leave only until the start post is applied.
      if (c.descriptor[p] != d && !(c.ended_until < 0 && c.ended_descriptor.exists(p) && c.ended_descriptor[p] == d))
        fail($sformatf("reissue port %0d QPN %06h PSN %06h: descriptor %032h (posted to QPN %06h), expected %032h",
                       port, q, p, d, d[55:32], c.descriptor[p]));
      if (!c.obligation && !c.allow_repeat)
        fail($sformatf("reissue port %0d sends QPN %06h PSN %06h with no failover due for it", port, q, p));
      if (!c.from_planes[data[153:152]])
        fail($sformatf("reissue port %0d QPN %06h PSN %06h names plane %0d as its old plane", port, q, p,
                       data[153:152]));
      // A job that a start post ended may still send what already left its
      // staging, for a while after the start is applied.
      ended = (c.ended_until < 0 || cycle <= c.ended_until) && psn_below(p, c.ended_head)
              && !psn_below(p, c.ended_base);
      if (!psn_below(p, c.head) && !ended)
        fail($sformatf("reissue port %0d QPN %06h PSN %06h is at or past the head %06h", port, q, p, c.head));
      if (ready_run >= 64 && c.opened && c.starts_in_flight == 0 && psn_below(p, c.base_at(cycle - 32)))
        fail($sformatf("reissue port %0d QPN %06h PSN %06h sent after its acknowledgment was applied", port, q, p));

      // Only the first DISCARD_SLACK descriptors that a port sends after a
      // bounded acknowledgment was taken, or after its port was last low,
      // may be covered by it. Every bounded mark that covers the PSN holds.
      foreach (c.ack_marks[i])
        if (c.ack_marks[i].bounded && !psn_below(c.ack_marks[i].psn, p)) begin
          longint after;
          after = reissue_port_count[port] - c.ack_marks[i].sent_before[port];
          if (after > DISCARD_SLACK) begin
            fail($sformatf("reissue port %0d QPN %06h PSN %06h is descriptor %0d sent on the port after the acknowledgment of PSN %06h taken at cycle %0d",
                           port, q, p, after, c.ack_marks[i].psn, c.ack_marks[i].taken));
            break;
          end
        end
      if (!data[155] && c.obligation && c.opened && !ended && psn_diff(c.host_bound, p) > 8 && psn_below(p, c.host_bound))
        fail($sformatf("reissue port %0d QPN %06h PSN %06h marked on-chip, more than 8 behind head %06h",
                       port, q, p, c.host_bound));

      // With no post since the drop, the job's range and its split between
      // the host ring and the chip are fixed by the window at the drop.
      if (c.split_known && c.obligation && c.opened && !ended) begin
        bit host_expected;
        host_expected = psn_below(p, c.split_host_end);

        // The job's state read is not seen at the ports, so after an
        // eviction it may have read either split. The first descriptor that
        // tells them apart fixes the choice for the rest of its job.
        if (c.split_evicted && psn_below(p, c.split_evicted_end) && !host_expected) begin
          if (c.split_job != job)
            c.split_choice = 0;
          c.split_job = job;
          if (c.split_choice == 0)
            c.split_choice = data[155] ? 2 : 1;
          host_expected = c.split_choice == 2;
        end
        if (data[155] != host_expected)
          fail($sformatf("reissue port %0d QPN %06h PSN %06h has host bit %0d, the host part ends before PSN %06h",
                         port, q, p, data[155], c.split_host_end));
        if (data[154] != (p == c.split_end - 1))
          fail($sformatf("reissue port %0d QPN %06h PSN %06h has last bit %0d, the job ends before PSN %06h",
                         port, q, p, data[154], c.split_end));
      end

      // The port is a queue, so what a flush left behind would leave ahead of
      // any later job. A flushed job's number is therefore barred from its
      // port until the port has sent a descriptor of another job. The number
      // wraps at 16, so a later job may take it and be the first on the port.
      // Only a descriptor that the flushed job could still have sent is
      // barred: its old plane, and a PSN past the job's last one.
      flushed = 0;
      if (c.job_flushed_port.exists(job) && c.job_flushed_port[job] == port
          && port_clear_epoch[port] < c.job_flushed_epoch[job]) begin
        if (data[153:152] == c.job_flushed_old[job] && psn_below(c.job_flushed_last[job], p)) begin
          flushed = 1;
          if (cycle - port_drop_cycle[port] > 32)
            fail($sformatf("reissue port %0d sends QPN %06h PSN %06h of job %0d, which the drop of plane %0d at cycle %0d flushed",
                           port, q, p, job, port, port_drop_cycle[port]));
        end else begin
          c.job_flushed_port.delete(job);
        end
      end
      if (!flushed && plane_up[port])
        port_clear_epoch[port] = port_flush_epoch[port];

      // A job may send its first descriptors in the two cycles after its
      // plane's drop, after the model closed the port's jobs. The drop
      // flushes that job too, so it is closed here.
      if (!flushed && !plane_up[port]) begin
        flushed = 1;
        c.job_flushed_port[job] = port;
        c.job_flushed_epoch[job] = port_flush_epoch[port];
        c.job_flushed_old[job] = data[153:152];
        c.job_flushed_last[job] = p;
      end
      if (c.job_last.exists(job) && !c.job_closed[job] && !psn_below(c.job_last[job], p))
        fail($sformatf("reissue port %0d QPN %06h job %0d: PSN %06h follows PSN %06h", port, q, job, p,
                       c.job_last[job]));

      // A send that the flush let through still ends its job, whose number
      // will come back for a later job of the connection.
      c.job_last[job] = p;
      c.job_closed[job] = data[154] || flushed;
      c.job_port[job] = port;
      c.job_old_plane[job] = data[153:152];
      job_keys_seen[job] = 1;
      if (c.sent.num() == 0)
        c.first_sent_cycle = cycle;
      c.last_sent_cycle = cycle;
      c.sends.push_back('{taken: cycle, port: port, psn: p, job: job, last: data[154], host: data[155],
                          fresh: c.descriptor[p] == d});

      // What an ended job still sends after the start post comes from rows
      // placed before it. It neither moves the connection nor sends a PSN
      // of the new window, even where the new window reuses the PSN.
      c.mask_may[port] = 1;
      if (ended && c.ended_descriptor.exists(p) && c.ended_descriptor[p] == d)
        return;

      // A job's first row puts its plane into the mask. Once the
      // acknowledgments have settled on an open window, no clear can follow.
      if (c.quiet() && c.base != c.head) begin
        if (!c.mask_must[port] || psn_below(c.plane_end[port], p + 1))
          c.plane_end[port] = p + 1;
        c.mask_must[port] = 1;
      end
      if (c.sent.exists(p)) begin
        c.sent[p]++;
        if (!c.allow_repeat)
          fail($sformatf("reissue port %0d sends QPN %06h PSN %06h a second time", port, q, p));
      end else begin
        c.sent[p] = 1;
      end
      c.plane = port;
      c.plane_def = port;
      c.plane_known = c.quiet();
    endfunction

    // AXI WRITES
    function void axi_write_beat(addr_t beat_address, bit [255:0] data, bit [31:0] strobe);
      for (int half = 0; half < 2; half++) begin
        bit [15:0] lane;
        addr_t     a;
        lane = strobe[16*half +: 16];
        a = beat_address + 16 * half;
        if (lane == 0)
          continue;
        if (is_record_address(a)) begin
          if (half == 0 && strobe != 32'hFFFF_FFFF)
            fail($sformatf("record write at %016h has strobes %08h", beat_address, strobe));
          if (half == 0)
            record_write(a, data);
          continue;
        end
        if (lane != 16'hFFFF)
          fail($sformatf("write at %016h covers part of a descriptor (strobes %04h)", a, lane));
        ring_write(a, data[128*half +: 128]);
      end
    endfunction

    function void ring_write(addr_t a, desc_t d);
      qpn_t    q;
      int      index;
      region_e region;
      psn_t    p;
      rdc_connection c;
      ring_writes++;
      region = decode(a, q, index);
      if (region != REGION_RING) begin
        fail($sformatf("descriptor write at %016h outside every ring and record", a));
        return;
      end
      p = d[119:96];
      if (!known(q) || !connection[q].started) begin
        fail($sformatf("descriptor write at %016h to the ring of QPN %06h, no known connection", a, q));
        return;
      end
      c = connection[q];
      if ((p & (ring_size() - 1)) != index)
        fail($sformatf("QPN %06h PSN %06h written to ring slot %0d", q, p, index));
      if (!c.posted.exists(d))
        fail($sformatf("QPN %06h ring slot %0d written with %032h, never posted to it", q, index, d));
      // Spills of one ring slot leave in the order produced. PSNs compare
      // only within one window, since a start post may open the next one
      // at any PSN.
      if (c.posted.exists(d) && c.ring_psn.exists(index)) begin
        if (c.posted[d] < c.ring_window[index])
          fail($sformatf("QPN %06h ring slot %0d: PSN %06h of an earlier window written over PSN %06h", q, index, p,
                         c.ring_psn[index]));
        else if (c.posted[d] == c.ring_window[index] && psn_below(p, c.ring_psn[index]))
          fail($sformatf("QPN %06h ring slot %0d: PSN %06h written over newer PSN %06h", q, index, p,
                         c.ring_psn[index]));
      end
      c.ring_psn[index] = p;
      c.ring_window[index] = c.posted.exists(d) ? c.posted[d] : 0;
    endfunction

    function void record_write(addr_t a, bit [255:0] record);
      qpn_t q;
      int   index;
      psn_t rb;
      psn_t rh;
      rdc_connection c;
      record_writes++;
      void'(decode(a, q, index));
      rb = record[23:0];
      rh = record[47:24];
      if (trace)
        $display("TRACE cycle %0d: record write QPN %06h base %06h head %06h plane %0d mask %b", cycle, q, rb, rh,
                 record[49:48], record[54:51]);
      if (!known(q) || !connection[q].started) begin
        fail($sformatf("record write for QPN %06h, no known connection", q));
        return;
      end
      c = connection[q];
      if (!record[50] || record[255:55] != 0)
        fail($sformatf("record of QPN %06h has valid %0d and upper bits %h", q, record[50], record[255:55]));
      // A record may be written before later operations on the connection,
      // which then refetch it, so it is held only to the state since the
      // last start or fetch. Quiet points compare the final record exactly.
      if (c.starts_in_flight == 0) begin
        if (psn_diff(rb, c.base_floor) > psn_diff(c.base, c.base_floor))
          fail($sformatf("record of QPN %06h has base %06h, expected %06h to %06h", q, rb, c.base_floor, c.base));
        if (psn_diff(rh, c.head_floor) > psn_diff(c.head, c.head_floor))
          fail($sformatf("record of QPN %06h has head %06h, expected %06h to %06h", q, rh, c.head_floor, c.head));
      end
      if (c.plane_known && c.quiet() && record[49:48] != c.plane)
        fail($sformatf("record of QPN %06h names plane %0d, expected %0d", q, record[49:48], c.plane));
      c.residency = EVICTED;
      c.in_table = rb != rh;
      c.record_cycle = cycle;
      c.record_head = rh;
      c.host_end = rh;
      // An eviction after the drop moves the whole window to the host ring.
      // A job that read the state before it still sends its on-chip part as such.
      if (c.obligation) begin
        c.split_evicted_end = rh;
        c.split_evicted = 1;
      end
      c.host_all = 1;
    endfunction

    function int table_size();
      int n;
      n = 0;
      foreach (connection[q])
        if (connection[q].in_table)
          n++;
      if (n > table_peak)
        table_peak = n;
      return n;
    endfunction

    // AXI READS
    function void axi_read_issue(addr_t a, int beats);
      qpn_t q;
      int   index;
      region_e region;
      region = decode(a, q, index);
      if (region == REGION_NONE) begin
        fail($sformatf("read at %016h outside every ring and record", a));
        return;
      end
      if (region == REGION_RING) begin
        ring_reads++;
        if (!known(q)) begin
          fail($sformatf("ring read at %016h for QPN %06h, no known connection", a, q));
        end else begin
          rdc_connection c;
          c = connection[q];
          c.ring_read_cycle = cycle;
          c.ring_read_address.push_back(a);
          c.ring_read_beats.push_back(beats);
          c.ring_read_taken.push_back(cycle);
        end
        return;
      end
      record_reads++;
      if (beats != 1)
        fail($sformatf("record read at %016h of %0d beats", a, beats));
      if (!known(q) || (connection[q].posts_in_flight == 0 && !connection[q].in_table))
        fail($sformatf("record fetch of QPN %06h with no post in flight and no evicted window", q));
    endfunction

    function void axi_read_data(addr_t a, bit [255:0] data);
      qpn_t    q;
      int      index;
      region_e region;
      rdc_connection c;
      // A Verilator build writes the outputs of a call only after the whole
      // expression, so the region is taken apart from the test of q.
      region = decode(a, q, index);
      if (region != REGION_RECORD || !known(q))
        return;
      if (trace)
        $display("TRACE cycle %0d: record read QPN %06h base %06h head %06h plane %0d mask %b valid %0d", cycle, q,
                 data[23:0], data[47:24], data[49:48], data[54:51], data[50]);
      c = connection[q];
      c.residency = RESIDENT;
      c.in_table = 0;
      c.host_all = 0;
      c.fetch_cycle = cycle;
      if (data[50] && c.started && c.starts_in_flight == 0) begin
        c.base_floor = data[23:0];
        c.head_floor = data[47:24];
      end
      // A record whose plane or plane mask names a down plane starts a job.
      if (data[50] && c.started)
        c.mask_may |= data[54:51];
      if (data[50] && data[23:0] != data[47:24] && c.started
          && (!plane_up[data[49:48]] || (data[54:51] & ~plane_up) != 0)) begin
        add_obligation(c, data[47:24], data[49:48]);
        c.from_planes |= data[54:51];
      end
    endfunction

    // QUIET POINT
    // Checks the host ring and records once every operation has settled and
    // the bus has been idle.
    function void quiet_check(string where);

      // The bus shows evictions late, so the table bound is held at rest only.
      if (table_size() > TABLE_ENTRIES)
        fail($sformatf("%s: %0d open windows evicted at once, over the table's %0d", where, table_size(),
                       TABLE_ENTRIES));
      foreach (connection[q]) begin
        rdc_connection c;
        psn_t ring_end;
        c = connection[q];
        if (!c.started || !c.quiet())
          continue;
        if (c.base != c.base_def || c.head != c.head_def)
          fail($sformatf("%s: QPN %06h has not settled", where, q));
        ring_end = c.host_end;
        if (c.host_all)
          ring_end = c.head;
        else if (psn_below(ring_end, c.head - 8))
          ring_end = c.head - 8;
        for (psn_t p = c.base; psn_below(p, ring_end); p++) begin
          desc_t stored;
          stored = memory.read_descriptor(ring_address(q, p));
          if (!c.descriptor.exists(p))
            fail($sformatf("%s: QPN %06h PSN %06h inside its window was never posted", where, q, p));
          else if (stored != c.descriptor[p])
            fail($sformatf("%s: host ring of QPN %06h at PSN %06h holds %032h, expected %032h", where, q, p,
                           stored, c.descriptor[p]));
        end
        if (c.residency == EVICTED) begin
          bit [255:0] record;
          record = memory.read_line(record_address(q), 1);
          if (record[23:0] != c.base || record[47:24] != c.head || !record[50])
            fail($sformatf("%s: record of evicted QPN %06h holds base %06h head %06h valid %0d, expected %06h %06h",
                           where, q, record[23:0], record[47:24], record[50], c.base, c.head));
          if ((record[54:51] & c.mask_must) != c.mask_must)
            fail($sformatf("%s: record of evicted QPN %06h holds plane mask %b, which lacks planes %b", where, q,
                           record[54:51], c.mask_must & ~record[54:51]));
        end
      end
    endfunction

    // Every unacknowledged PSN that a failover owed must have been sent.
    function longint owed_check(rdc_connection c, string where);
      longint owed;
      owed = 0;
      if (!c.obligation)
        return 0;
      for (psn_t p = c.base; psn_below(p, c.obligation_end); p++) begin
        owed++;
        if (!c.sent.exists(p))
          fail($sformatf("%s: QPN %06h PSN %06h was owed a reissue and never sent", where, c.qpn, p));
      end
      return owed;
    endfunction

    function void failover_check(string where);
      longint owed;
      owed = 0;
      foreach (connection[q])
        owed += owed_check(connection[q], where);
      required_total = owed;
    endfunction

    // Starts a new failover epoch once a check has passed, so later drops
    // are judged on their own.
    function void failover_clear_one(rdc_connection c);
      c.obligation = 0;
      c.allow_repeat = 0;
      c.from_planes = 0;
      c.sent.delete();
      c.sends.delete();
      c.job_last.delete();
      c.job_closed.delete();
      c.job_port.delete();
      c.job_old_plane.delete();
    endfunction

    function void failover_clear();
      foreach (connection[q])
        failover_clear_one(connection[q]);
    endfunction
  endclass

  rdc_ref_model model;

endpackage
