// TRAFFIC SETTINGS
task automatic traffic(int lag, bit always_valid, int limit, int post_gap = 0, int ack_gap = 0);
  ack_lag = lag;
  ack_always = always_valid;
  window_limit = limit;
  post_gap_percent = post_gap;
  ack_gap_percent = ack_gap;
  post_pool_on = 1;
  ack_pool_on = 1;
endtask

function automatic void pool_clear();
  pool.delete();
  pool_plane.delete();
  for (int i = 0; i < 4; i++)
    pool_port[i].delete();
endfunction

function automatic void pool_from(qpn_t list [$], bit [1:0] planes [$]);
  pool_clear();
  foreach (list[i])
    add_pool(list[i], planes[i]);
endfunction

function automatic qpn_t evicted_one(qpn_t list [$], bit open_window);
  foreach (list[i])
    if (model.known(list[i]) && model.connection[list[i]].residency == EVICTED
        && model.connection[list[i]].in_table == open_window)
      return list[i];
  return list[0];
endfunction

task automatic wait_first_reissue(longint since, int limit, output longint delay);
  while (!(first_reissue_cycle >= since) && cycle - since < limit)
    @(posedge clk);
  delay = first_reissue_cycle >= since ? first_reissue_cycle - since : -1;
endtask

// WORKLOAD
task automatic test_workload();
  qpn_t     list [$];
  bit [1:0] planes [$];
  longint   start;
  longint   ops;
  longint   span;
  cycle_limit = 60000;
  setup(8);
  connection_list(0, 64, 4, 4, list, planes);
  open_connections(list, planes);
  fill_windows(list, planes, 9);
  pool_from(list, planes);
  traffic(10, 1, 64);
  wait_cycles(200);
  start = cycle;
  ops = post_taken + ack_taken[0] + ack_taken[1] + ack_taken[2] + ack_taken[3];
  wait_cycles(20000);
  span = cycle - start;
  ops = post_taken + ack_taken[0] + ack_taken[1] + ack_taken[2] + ack_taken[3] - ops;
  $display("FIGURE ops_per_kcycle %0d", ops * 1000 / span);
  quiet("workload");
endtask

// FAILOVER THROUGHPUT
// The figure of the goal is taken at the memory model's read latency of 32
// cycles. The same drop at a longer latency gives a figure of its own.
task automatic failover_rate(int latency, string suffix, output longint desc_rate, output longint post_rate,
                              output longint before_rate);
  qpn_t     moved [$];
  bit [1:0] moved_plane [$];
  qpn_t     others [$];
  bit [1:0] other_plane [$];
  qpn_t     short_list [$];
  qpn_t     long_list [$];
  bit [1:0] short_plane [$];
  bit [1:0] long_plane [$];
  longint   span;
  longint   delay;
  longint   reissued_start;
  longint   posts_start;
  setup(8);
  connection_list(0, 48, 2, 1, moved, moved_plane);
  connection_list(48, 16, 3, 4, others, other_plane);
  foreach (others[i])
    if (other_plane[i] == 1)
      other_plane[i] = 3;
  open_connections(moved, moved_plane);
  open_connections(others, other_plane);
  foreach (moved[i])
    if (i % 2 == 0) begin
      short_list.push_back(moved[i]);
      short_plane.push_back(1);
    end else begin
      long_list.push_back(moved[i]);
      long_plane.push_back(1);
    end
  fill_windows(short_list, short_plane, 9);
  fill_windows(long_list, long_plane, 15);
  fill_windows(others, other_plane, 9);
  quiet({"failover set-up", suffix});

  // one post a cycle to full windows on the planes that stay up
  axi_settings(100, latency, latency);
  pool_from(others, other_plane);
  traffic(0, 0, 200);
  ack_pool_on = 0;

  // post rate before the drop
  // The stream is steady within its first 50 cycles. Its rate is held by the
  // spill queue, not by the arbiter, since every post to a full window spills.
  wait_cycles(200);
  posts_start = post_taken;
  wait_cycles(500);
  before_rate = (post_taken - posts_start) * 1000 / 500;
  $display("FIGURE posts_per_kcycle_before_drop%s %0d", suffix, before_rate);

  reissued_start = reissue_taken;
  first_reissue_cycle = -1;
  @(negedge clk);
  plane_up = 4'b1101;
  post_hold_longest = 0;
  wait_first_reissue(cycle, 4000, delay);
  while (reissue_valid != 0 || cycle - last_reissue_cycle < 200)
    @(posedge clk);
  post_pool_on = 0;
  failover_done({"failover", suffix});
  span = last_reissue_cycle - first_reissue_cycle + 1;
  desc_rate = 0;
  post_rate = 0;
  if (first_reissue_cycle < 0 || reissue_taken == reissued_start) begin
    fail({"failover", suffix, ": no descriptor was reissued"});
  end else begin
    desc_rate = (reissue_taken - reissued_start) * 1000 / span;
    // Posts count from the cycle of the first reissue to that of the last,
    // the span that both figures divide by.
    post_rate = (posts_at_last_reissue - posts_before_first_reissue) * 1000 / span;
    $display("FIGURE failover_desc_per_kcycle%s %0d", suffix, desc_rate);
    $display("FIGURE failover_posts_per_kcycle%s %0d", suffix, post_rate);
    $display("FIGURE failover_post_hold_max%s %0d", suffix, post_hold_longest);
  end
  $display("INFO failover%s: %0d descriptors in %0d cycles, first %0d cycles after the drop, read latency %0d",
           suffix, reissue_taken - reissued_start, span, delay, latency);
  axi_settings();
  quiet({"failover end", suffix});
endtask

// A drop must not halve the posts. The sequencer takes about one arbiter turn
// in six, so the posts inside the reissue span must keep at least 80% of the
// rate before the drop, which leaves room for those turns and for the ramp.
task automatic test_failover(output longint desc_rate);
  longint post_rate;
  longint before_rate;
  cycle_limit = 40000;
  failover_rate(32, "", desc_rate, post_rate, before_rate);
  if (before_rate == 0)
    fail("failover: no post was accepted before the drop, so the posts figure has nothing to compare with");
  else if (post_rate * 5 < before_rate * 4)
    fail($sformatf("failover: %0d posts accepted per 1000 cycles during the reissue, below 80%% of the %0d before the drop",
                   post_rate, before_rate));
endtask

// The specification holds the goal up to a read latency of 70 cycles.
localparam int LATENCY_BOUND = 70;

task automatic test_failover_latency();
  longint desc_rate;
  longint post_rate;
  longint before_rate;
  cycle_limit = cycle + 40000;
  failover_rate(LATENCY_BOUND, "_latency", desc_rate, post_rate, before_rate);
endtask

// ONE SURVIVING PLANE STALLED
// Plane 1 drops with 192 windows of 10 and 16 on it, and the reissue ready of
// plane 3 is held low for 1,000 cycles from the drop. A job takes its plane
// at its lane head and never a plane that another lane's head job holds, so
// the stall holds one lane at most, and the two other lanes have the fill bus
// to themselves. Each of planes 0 and 2 must therefore carry at least its
// share of the three-plane rate of the first drop, less 10% for the ramp
// after the first reissue. The load lasts past the stall at two descriptors
// a cycle, so the rate is not diluted by idle cycles.
task automatic test_ready_low(longint three_plane_rate);
  qpn_t     moved [$];
  bit [1:0] moved_plane [$];
  qpn_t     short_list [$];
  qpn_t     long_list [$];
  bit [1:0] short_plane [$];
  bit [1:0] long_plane [$];
  longint   sent_before [4];
  longint   sent_low [4];
  longint   drop_cycle;
  longint   delay;
  longint   span;
  longint   share;
  int       slow;
  cycle_limit = cycle + 40000;
  setup(8);
  connection_list(0, 48, 4, 1, moved, moved_plane);
  open_connections(moved, moved_plane);
  foreach (moved[i])
    if (i % 2 == 0) begin
      short_list.push_back(moved[i]);
      short_plane.push_back(1);
    end else begin
      long_list.push_back(moved[i]);
      long_plane.push_back(1);
    end
  fill_windows(short_list, short_plane, 9);
  fill_windows(long_list, long_plane, 15);
  quiet("ready low set-up");

  slow = 3;
  for (int i = 0; i < 4; i++)
    sent_before[i] = model.reissue_port_count[i];
  first_reissue_cycle = -1;
  @(negedge clk);
  plane_up = 4'b1101;
  reissue_ready_percent[slow] = 0;
  drop_cycle = cycle;
  wait_first_reissue(cycle, 4000, delay);
  while (cycle - drop_cycle < 1000)
    @(posedge clk);
  for (int i = 0; i < 4; i++)
    sent_low[i] = model.reissue_port_count[i] - sent_before[i];
  @(negedge clk);
  reissue_ready_percent[slow] = 100;
  span = cycle - first_reissue_cycle;
  share = three_plane_rate * 9 / 30;
  if (first_reissue_cycle < 0 || span <= 0) begin
    fail("ready low: no descriptor was reissued");
  end else begin
    for (int i = 0; i < 4; i++) begin
      if (i == 1)
        continue;
      $display("FIGURE ready_low_plane%0d_desc_per_kcycle %0d", i, sent_low[i] * 1000 / span);
      if (i != slow && sent_low[i] * 1000 / span < share)
        fail($sformatf("ready low: plane %0d carried %0d descriptors per 1000 cycles while plane %0d was stalled, its share is %0d",
                       i, sent_low[i] * 1000 / span, slow, share));
    end
  end
  $display("INFO ready_low: plane %0d stalled for 1000 cycles from the drop, first reissue %0d cycles after it, planes 0 and 2 sent %0d and %0d in %0d cycles, share %0d per 1000 cycles",
           slow, delay, sent_low[0], sent_low[2], span, share);
  failover_done("ready low");
  @(negedge clk);
  plane_up = 4'b1111;
  quiet("ready low");
  model.failover_clear();
endtask

// MISSES AND EVICTIONS
task automatic test_miss_evict();
  qpn_t     crowd [$];
  bit [1:0] crowd_plane [$];
  qpn_t     victim_set [$];
  bit [1:0] victim_plane [$];
  qpn_t     full [$];
  bit [1:0] full_plane [$];
  qpn_t     a_qpn;
  qpn_t     waiting;
  qpn_t     refetched;
  qpn_t     stranger;
  longint   start;
  cycle_limit = 50000;
  setup(8);

  // one set of eight, churned so that windows move between slots
  connection_list(10, 1, 8, 0, crowd, crowd_plane);
  a_qpn = crowd[0];
  crowd_plane[0] = 1;
  open_connections(crowd, crowd_plane);
  for (int n = 0; n < 20; n++)
    post(a_qpn, 1);
  for (int round = 0; round < 3; round++)
    fill_windows(crowd, crowd_plane, 1);
  for (int n = 0; n < 10; n++)
    post(a_qpn, 1);
  for (int i = 1; i < crowd.size(); i++)
    post(crowd[i], 0);
  wait_scripts();
  quiet("eviction churn");
  plane_up = 4'b1101;
  wait_cycles(50);
  failover_done("refetched window failover");
  plane_up = 4'b1111;
  quiet("refetched window failover");
  model.failover_clear();

  // a victim that keeps receiving posts and acknowledgments
  connection_list(11, 1, 5, 2, victim_set, victim_plane);
  open_connections(victim_set, victim_plane);
  fill_windows(victim_set, victim_plane, 4);
  pool_from(victim_set, victim_plane);
  traffic(2, 1, 24);
  wait_cycles(3000);
  quiet("victim under traffic");

  // close every window so far, so that the table starts empty
  foreach (crowd[i])
    ack(crowd[i], model.connection[crowd[i]].head_def - 1);
  foreach (victim_set[i])
    ack(victim_set[i], model.connection[victim_set[i]].head_def - 1);
  quiet("windows closed");
  if (model.table_size() != 0)
    fail($sformatf("%0d open windows still evicted after every window closed", model.table_size()));

  // fill the evicted-window table, 4 open windows evicted in each of 16 sets
  connection_list(16, 16, 8, 3, full, full_plane);
  open_connections(full, full_plane);
  fill_windows(full, full_plane, 1);
  quiet("table filled");
  $display("INFO table: %0d open windows seen evicted", model.table_size());
  if (model.table_size() < TABLE_ENTRIES)
    fail($sformatf("only %0d open windows were evicted, the table test needs %0d", model.table_size(),
                   TABLE_ENTRIES));
  begin
    bit [31:0] status;
    reg_read(REG_STATUS, status);
    if (!status[6])
      fail($sformatf("STATUS %08h does not flag the full evicted-window table", status));
  end

  // a miss that must wait, and misses that must not wait behind it
  waiting = qpn_in_set(16, 40);
  post(waiting, 3, POST_START, 24'h000100);
  wait_cycles(300);
  if (post_script.size() != 0 || post_ready)
    fail("a start post into a set of open windows with the table full was not held");
  model.table_waits_min = 1;
  refetched = 0;
  foreach (full[i])
    if (full[i][5:0] == 17 && model.connection[full[i]].in_table)
      refetched = full[i];
  if (refetched == 0) begin
    fail("no open window of set 17 was seen evicted, the acknowledgment miss case was not run");
  end else begin
    ack(refetched, model.connection[refetched].base);
    start = cycle;
    while (model.connection[refetched].residency != RESIDENT && cycle - start < 3000)
      @(posedge clk);
    if (model.connection[refetched].residency != RESIDENT)
      fail($sformatf("acknowledgment miss of QPN %06h hung while another miss waited for the table", refetched));
  end
  foreach (full[i])
    if (full[i][5:0] == 16 && model.connection[full[i]].residency != EVICTED)
      ack(full[i], model.connection[full[i]].head_def - 1);
  start = cycle;
  while (!post_ready && cycle - start < 3000)
    @(posedge clk);
  if (!post_ready)
    fail("the waiting start post did not go on after a window of its set closed");

  // acknowledgments of a connection nobody posted to
  stranger = qpn_in_set(40, 99);
  ack(stranger, 24'h000010, 0, ACK_RAW);
  ack(qpn_in_set(41, 98), 24'h000020, 0, ACK_RAW);
  quiet("table wait");
endtask

// FAILOVER OF EVICTED WINDOWS
task automatic test_failover_evicted();
  qpn_t     moved [$];
  bit [1:0] moved_plane [$];
  qpn_t     others [$];
  bit [1:0] other_plane [$];
  qpn_t     fetched;
  qpn_t     busy;
  qpn_t     held [$];
  bit [1:0] held_plane [$];
  int       idle;
  longint   delay;
  cycle_limit = 90000;
  setup(8);
  connection_list(0, 8, 6, 1, moved, moved_plane);
  connection_list(8, 8, 3, 0, others, other_plane);
  open_connections(moved, moved_plane);
  open_connections(others, other_plane);
  fill_each(moved, moved_plane, 9);
  fill_windows(others, other_plane, 3);
  quiet("evicted set-up");
  $display("INFO failover_evicted: %0d open windows evicted before the drop", model.table_size());
  if (model.table_size() == 0)
    fail("no open window was evicted before the drop");

  // a refetch in flight when the plane drops
  fetched = evicted_one(moved, 1);
  post(fetched, 1);
  while (post_script.size() != 0)
    @(posedge clk);
  wait_cycles(3);
  first_reissue_cycle = -1;
  @(negedge clk);
  plane_up = 4'b1101;
  wait_first_reissue(cycle, 4000, delay);

  // a post naming the down plane on a connection whose job runs
  busy = moved[1];
  for (int n = 0; n < 3; n++)
    post(busy, 1);
  wait_scripts();
  failover_done("evicted windows");
  quiet("evicted windows");

  // reissue port 1 held across a drop of plane 0, so that its queue fills
  connection_list(16, 4, 2, 0, held, held_plane);
  open_connections(held, held_plane);
  fill_each(held, held_plane, 12);
  quiet("windows on plane 0");
  reissue_ready_percent[1] = 0;
  @(negedge clk);
  plane_up = 4'b1110;
  wait_cycles(600);
  reissue_ready_percent[1] = 100;
  failover_done("held reissue port");
  @(negedge clk);
  plane_up = 4'b1111;
  quiet("held reissue port");

  // the same with short windows of every length, so that the queue of
  // plane 1 fills from every starting entry
  for (int round = 0; round < 12; round++) begin
    qpn_t     short_list [$];
    bit [1:0] short_plane [$];
    connection_list(20 + round, 1, 3, 0, short_list, short_plane);
    open_connections(short_list, short_plane);
    fill_each(short_list, short_plane, 5 + round % 4);
    quiet($sformatf("short windows, round %0d", round));
    reissue_ready_percent[1] = 0;
    @(negedge clk);
    plane_up = 4'b1110;
    wait_cycles(150);
    reissue_ready_percent[1] = 100;
    idle = 0;
    while (idle < 300) begin
      @(posedge clk);
      idle = reissue_valid == 0 ? idle + 1 : 0;
    end
    model.failover_check($sformatf("short windows, round %0d", round));
    @(negedge clk);
    plane_up = 4'b1111;
  end
  quiet("short windows");

  // a start post that allocates a way, with lookups right behind it for a
  // resident QPN whose tag differs only in its lowest bit. The resident QPN
  // is opened last, so that it takes the highest way of its set.
  for (int set = 40; set < 44; set++) begin
    qpn_t     near;
    qpn_t     fresh;
    qpn_t     closed_ones [$];
    bit [1:0] closed_planes [$];
    near = {18'h3C000, set[5:0]};
    fresh = near | 24'h40;
    closed_ones.delete();
    closed_planes.delete();
    for (int k = 1; k < 4; k++) begin
      closed_ones.push_back({18'h3C000 | 18'(k << 4), set[5:0]});
      closed_planes.push_back(2);
    end
    open_connections(closed_ones, closed_planes);
    post(near, 2, POST_START, urand());
    for (int n = 0; n < 160; n++)
      post(near, 2);
    wait_scripts();
    quiet($sformatf("set %0d before the allocation", set));
    post(fresh, 2, POST_START, urand());
    for (int n = 0; n < 6; n++) begin
      post(near, 2);
      post(fresh, 2);
    end
    for (int n = 0; n < 150; n++)
      ack(near, model.connection[near].base + n);
    wait_scripts();
    quiet($sformatf("set %0d after the allocation", set));
  end
endtask

// ACKNOWLEDGMENTS DURING THE FILL
task automatic test_failover_acks();
  qpn_t     moved [$];
  bit [1:0] moved_plane [$];
  qpn_t     others [$];
  bit [1:0] other_plane [$];
  longint   delay;
  int       second;
  qpn_t     long_qpn;
  bit [31:0] jobs_before;
  bit [31:0] jobs_after;
  cycle_limit = 40000;
  setup(8);
  connection_list(0, 32, 1, 2, moved, moved_plane);
  connection_list(32, 16, 1, 0, others, other_plane);
  open_connections(moved, moved_plane);
  open_connections(others, other_plane);
  fill_windows(moved, moved_plane, 15);
  fill_windows(others, other_plane, 3);
  quiet("acks set-up");

  // acknowledgments race the fill
  pool_from(moved, moved_plane);
  first_reissue_cycle = -1;
  @(negedge clk);
  plane_up = 4'b1011;
  traffic(3, 0, 64);
  post_pool_on = 0;
  wait_first_reissue(cycle, 4000, delay);

  // posts naming the dropped plane chain a job behind the running one
  for (int i = 0; i < 8; i++)
    post(moved[i], 2);
  wait_scripts();

  // the plane that took the first jobs drops while they run
  second = 0;
  for (int i = 0; i < 4; i++)
    if (i != 2 && model.reissue_port_count[i] != 0)
      second = i;
  @(negedge clk);
  plane_up[second] = 0;
  wait_cycles(200);

  // no plane up, then one comes back
  @(negedge clk);
  plane_up = 4'b0000;
  wait_cycles(600);
  @(negedge clk);
  plane_up = 4'b1000;
  wait_cycles(200);
  ack_pool_on = 0;
  failover_done("acks during fill");
  plane_up = 4'b1111;
  quiet("acks during fill");
  model.failover_clear();

  // a long window, mostly on the host ring, so that its job loads both
  // staging buffers; the plane that runs the job drops at a later point of
  // the job in each round, and acknowledgments move the base in between
  long_qpn = qpn_in_set(50, 1);
  post(long_qpn, 0, POST_START, 24'hFFFF40);
  for (int n = 0; n < 200; n++)
    post(long_qpn, 0);
  wait_scripts();
  quiet("long window set-up");
  @(negedge clk);
  plane_up = 4'b1110;
  for (int round = 0; round < 14; round++) begin
    int port;
    first_reissue_cycle = -1;
    wait_first_reissue(cycle, 4000, delay);
    if (delay < 0) begin
      fail($sformatf("long window: no reissue in round %0d", round));
      break;
    end
    port = last_reissue_port;
    wait_cycles(11 * round);
    @(negedge clk);
    plane_up[port] = 0;
    ack(long_qpn, model.connection[long_qpn].base_def + 4);
    wait_cycles(40);
    @(negedge clk);
    plane_up[port] = 1;
  end
  failover_done("long window drops");
  model.failover_clear();

  // every plane drops at once, so the walk finds no plane to move to
  for (int n = 0; n < 6; n++)
    post(long_qpn, model.connection[long_qpn].plane);
  wait_scripts();
  quiet("long window refilled");
  @(negedge clk);
  plane_up = 4'b0000;
  wait_cycles(100);
  ring_wait(24);
  reg_read(REG_COUNTERS + 4 * JOBS, jobs_before);
  wait_cycles(300);
  ring_wait(24);
  reg_read(REG_COUNTERS + 4 * JOBS, jobs_after);
  if (jobs_after != jobs_before)
    fail($sformatf("JOBS went from %0d to %0d with every plane down", jobs_before, jobs_after));
  if (reissue_valid != 0)
    fail($sformatf("reissue valid %b with every plane down for 400 cycles", reissue_valid));
  @(negedge clk);
  plane_up = 4'b0100;
  failover_done("no plane up");
  plane_up = 4'b1111;
  quiet("no plane up");
endtask

// PLANE DROP UNDER FULL TRAFFIC
task automatic test_drop_under_load();
  qpn_t     list [$];
  bit [1:0] planes [$];
  longint   drop_cycle;
  longint   delay;
  longint   ops;
  longint   reissued_before;
  cycle_limit = 25000;
  setup(8);
  connection_list(0, 64, 1, 4, list, planes);
  open_connections(list, planes);
  pool_from(list, planes);
  traffic(10, 1, 64);
  wait_cycles(2000);
  first_reissue_cycle = -1;
  reissued_before = reissue_taken;
  ops = post_taken + ack_taken[0] + ack_taken[1] + ack_taken[2] + ack_taken[3];
  @(negedge clk);
  plane_up = 4'b1101;
  drop_cycle = cycle;
  foreach (list[i])
    if (pool_plane[list[i]] == 1)
      pool_plane[list[i]] = 3;
  wait_first_reissue(drop_cycle, 3000, delay);
  if (delay < 0 || delay > 256 + 128)
    fail($sformatf("first reissue %0d cycles after a drop under full traffic, bound 256 plus 128 for the fill",
                   delay));
  wait_cycles(2000);
  ops = post_taken + ack_taken[0] + ack_taken[1] + ack_taken[2] + ack_taken[3] - ops;
  $display("INFO drop_under_load: first reissue after %0d cycles, %0d operations and %0d reissues per 1000 cycles",
           delay, ops * 1000 / (cycle - drop_cycle), (reissue_taken - reissued_before) * 1000 / (cycle - drop_cycle));
  post_pool_on = 0;
  ack_pool_on = 0;
  failover_done("drop under load");
  quiet("drop under load");
endtask

// CORE RESET ALONE
task automatic test_core_reset();
  qpn_t     list [$];
  bit [1:0] planes [$];
  qpn_t     fresh [$];
  bit [1:0] fresh_planes [$];
  bit [31:0] value;
  longint   start;
  bit       mid_burst;
  cycle_limit = 25000;

  // the reset geometry serves here, since none can be committed after the reset with slots valid
  wait_core_active();
  connection_list(0, 8, 4, 4, list, planes);
  connection_list(8, 1, 6, 4, list, planes);
  open_connections(list, planes);
  pool_from(list, planes);
  traffic(10, 1, 40);
  wait_cycles(1500);

  // reset in the middle of a write burst
  start = cycle;
  mid_burst = 0;
  while (!mid_burst && cycle - start < 4000) begin
    @(posedge clk);
    mid_burst = axi_wvalid && axi_wready && !axi_wlast;
  end
  $display("INFO core_reset: reset %s a write burst at cycle %0d", mid_burst ? "inside" : "outside", cycle);
  post_pool_on = 0;
  ack_pool_on = 0;
  pool_clear();
  @(negedge clk);
  rst_n = 0;
  model.core_reset();
  post_script.delete();
  for (int i = 0; i < 4; i++)
    ack_script[i].delete();
  ring_wait(24);
  reg_read(REG_STATUS, value);
  if (!value[0])
    fail($sformatf("STATUS %08h during a core reset does not flag it", value));
  reg_read(REG_COUNTERS + 4 * ACK_OUT_OF_RANGE, value);
  if (value != 0)
    fail($sformatf("ACK_OUT_OF_RANGE reads %0d during a core reset", value));

  // a miss and four acknowledgments held from the release of the reset
  connection_list(20, 8, 4, 4, fresh, fresh_planes);
  post(fresh[0], fresh_planes[0], POST_START, 24'h00F000);
  for (int i = 0; i < 4; i++)
    ack(qpn_in_set(30 + i, 4 + i), 24'h000005, 0, ACK_RAW);
  @(negedge clk);
  rst_n = 1;
  wait_cycles(4);
  @(negedge clk);
  if (last_post_cycle != cycle)
    fail("the post held valid from the release of the core reset was not taken at the fourth rising edge");
  wait_scripts();
  quiet("after core reset");

  // new connections only, and a drop that must not replay the old ones
  fresh.delete(0);
  fresh_planes.delete(0);
  open_connections(fresh, fresh_planes);
  pool_from(fresh, fresh_planes);
  traffic(10, 1, 40);
  wait_cycles(1500);
  post_pool_on = 0;
  ack_pool_on = 0;
  wait_scripts();
  @(negedge clk);
  plane_up = 4'b1011;
  failover_done("core reset failover");
  quiet("core reset failover");
endtask

// RING RESET ALONE
task automatic test_ring_reset();
  qpn_t     list [$];
  bit [1:0] planes [$];
  qpn_t     crowd [$];
  bit [1:0] crowd_plane [$];
  bit [31:0] value;
  bit        error;
  cycle_limit = 30000;
  setup(7);
  connection_list(0, 16, 4, 4, list, planes);
  connection_list(16, 1, 6, 0, crowd, crowd_plane);
  open_connections(list, planes);
  open_connections(crowd, crowd_plane);
  fill_windows(crowd, crowd_plane, 9);
  pool_from(list, planes);
  traffic(10, 1, 40);
  wait_cycles(1500);

  // reset the ring alone, read in its first cycle after, and spill and miss at once
  @(negedge ring_clk);
  ring_rst_n = 0;
  repeat (6) @(negedge ring_clk);
  ring_rst_n = 1;
  @(posedge ring_clk);
  @(negedge ring_clk);
  post(crowd[0], 0);
  post(crowd[1], 0);
  post(crowd[2], 0);
  ring_access(0, REG_RING_LOG2, 0, value, error);
  if (error || value != 8)
    fail($sformatf("RING_LOG2 reads %0d (error %0d) in the first cycle after a ring reset, reset value 8",
                   value, error));
  reg_read(REG_GEOMETRY, value);
  if (value != 0)
    fail($sformatf("GEOMETRY reads %08h after a ring reset", value));
  reg_read(REG_RING_BASE_HI, value);
  if (value != 0)
    fail($sformatf("RING_BASE_HI reads %08h after a ring reset", value));
  wait_cycles(1000);
  quiet("ring reset");

  // a ring reset that lands inside a geometry commit
  traffic(10, 1, 40);
  ring_tx.push_back({1'b1, {8'h00, 1'b1, 1'b0, 1'b0, RESERVED_MARK, REG_GEOMETRY}});
  ring_tx.push_back({1'b1, 32'h1});
  ring_tx.push_back({1'b0, 32'h0});
  @(posedge ring_clk);
  @(negedge ring_clk);
  ring_rst_n = 0;
  repeat (6) @(negedge ring_clk);
  ring_rst_n = 1;
  ring_wait(4);
  ring_rx.delete();
  reg_read(REG_GEOMETRY, value);
  if (value[2])
    fail($sformatf("GEOMETRY reads %08h, a commit cut by the ring reset was taken", value));
  wait_cycles(1500);

  // hop counts and passing responses
  ring_tx.push_back({1'b1, {8'h03, 1'b0, 1'b0, 1'b0, RESERVED_MARK, REG_ID}});
  ring_tx.push_back({1'b1, 32'h1234_5678});
  ring_tx.push_back({1'b0, 32'h0});
  ring_tx.push_back({1'b1, {8'h00, 1'b0, 1'b1, 1'b0, RESERVED_MARK, REG_STATUS}});
  ring_tx.push_back({1'b1, 32'hCAFE_F00D});
  ring_tx.push_back({1'b0, 32'h0});
  ring_wait(12);
  ring_rx.delete();
  quiet("ring reset in a commit");

  // frames across the end of a ring reset, with a payload that would read as
  // a request for this node if it were taken alone
  for (int lead = -1; lead < 3; lead++) begin
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (6) @(negedge ring_clk);
    if (lead < 0) begin
      ring_tx.push_back({1'b1, {8'h00, 1'b0, 1'b0, 1'b0, RESERVED_MARK, REG_RING_LOG2}});
      ring_tx.push_back({1'b1, {8'h00, 1'b0, 1'b0, 1'b0, RESERVED_MARK, REG_ID}});
      ring_tx.push_back({1'b0, 32'h0});
      @(negedge ring_clk);
      ring_rst_n = 1;
    end else begin
      ring_rst_n = 1;
      repeat (lead) @(negedge ring_clk);
      ring_tx.push_back({1'b1, {8'h00, 1'b0, 1'b0, 1'b0, RESERVED_MARK, REG_RING_LOG2}});
      ring_tx.push_back({1'b1, {8'h00, 1'b0, 1'b0, 1'b0, RESERVED_MARK, REG_ID}});
      ring_tx.push_back({1'b0, 32'h0});
    end
    ring_wait(8);
    ring_rx.delete();
    reg_read(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %08h after a frame across the end of a ring reset", value));
  end
  quiet("frames across a ring reset");
endtask

// SPILL AND FILL ORDER
task automatic test_spill_order();
  qpn_t     list [$];
  bit [1:0] planes [$];
  qpn_t     full [$];
  bit [1:0] full_plane [$];
  qpn_t     target;
  rdc_connection c;
  cycle_limit = 30000;
  setup(4);
  connection_list(0, 4, 4, 4, list, planes);
  connection_list(4, 1, 6, 4, list, planes);
  open_connections(list, planes);
  pool_from(list, planes);
  traffic(6, 1, 14);
  wait_cycles(4000);
  quiet("ring wrap");

  // posts past the ring size are dropped
  target = list[3];
  c = model.connection[target];
  c.freeze_acks = 1;
  for (int n = 0; n < 20; n++)
    post(target, planes[3]);
  wait_scripts();
  c.freeze_acks = 0;
  quiet("overflow drop");

  // posts that spill while a job splits its window
  connection_list(5, 1, 4, 2, full, full_plane);
  open_connections(full, full_plane);
  fill_windows(full, full_plane, 11);
  quiet("spill during job set-up");
  for (int n = 0; n < 3; n++)
    foreach (full[i])
      post(full[i], 3);
  @(negedge clk);
  plane_up = 4'b1011;
  wait_scripts();
  failover_done("spill during job");
  plane_up = 4'b1111;
  quiet("spill during job");
endtask

// BACKPRESSURE
task automatic test_backpressure();
  qpn_t     list [$];
  bit [1:0] planes [$];
  cycle_limit = 35000;
  setup(8);
  axi_settings(40, 1, 40, 30, 1, 40);
  connection_list(0, 8, 4, 4, list, planes);
  connection_list(8, 1, 6, 4, list, planes);
  open_connections(list, planes);
  fill_windows(list, planes, 10);
  pool_from(list, planes);
  reissue_ready_all(40);
  traffic(10, 0, 40, 25, 25);
  wait_cycles(1500);

  // the write channels stall, so spills back up into the post port
  aw_ready_percent = 0;
  w_ready_percent = 0;
  post_gap_percent = 0;
  wait_cycles(600);
  axi_settings(40, 1, 40, 30, 1, 40);
  @(negedge clk);
  plane_up = 4'b1110;
  reissue_ready_percent[3] = 0;
  wait_cycles(800);
  reissue_ready_percent[3] = 50;
  wait_cycles(1000);
  post_pool_on = 0;
  ack_pool_on = 0;
  failover_done("backpressure");
  @(negedge clk);
  plane_up = 4'b1111;
  traffic(10, 0, 40, 25, 25);
  wait_cycles(1000);

  // write responses slower than a miss, so that the spill and record bursts
  // of later misses wait for earlier ones to be answered
  axi_settings(100, 32, 32, 0, 250, 400);
  wait_cycles(2500);
  reissue_ready_all(100);
  quiet("backpressure");
endtask

// REVIEW CASES AND REGISTERS
task automatic test_review_cases();
  qpn_t     list [$];
  bit [1:0] planes [$];
  qpn_t     crowd [$];
  bit [1:0] crowd_plane [$];
  qpn_t     x;
  qpn_t     closed;
  qpn_t     moved [$];
  bit [1:0] moved_plane [$];
  qpn_t     resident;
  qpn_t     held [$];
  bit [1:0] held_plane [$];
  qpn_t     evicted;
  qpn_t     naks [$];
  bit [1:0] nak_planes [$];
  bit [31:0] value;
  bit        error;
  cycle_limit = 70000;

  // registers
  wait_core_active();
  reg_read(REG_ID, value);
  if (value != ID_VALUE)
    fail($sformatf("ID reads %08h", value));
  ring_access(1, REG_ID, 32'h0, value, error);
  if (!error)
    fail("a write to ID was not answered with the error flag");
  ring_access(0, 8'h48, 32'h0, value, error);
  if (!error)
    fail("a read of address 48 was not answered with the error flag");
  ring_access(1, REG_STATUS, 32'h0, value, error);
  if (!error)
    fail("a write to STATUS was not answered with the error flag");
  ring_access(1, REG_COUNTERS + 8, 32'h5A5A_A5A5, value, error);
  if (!error || value != 0)
    fail($sformatf("a write to ACK_NAK at zero was answered with error %0d and payload %08h", error, value));
  reg_write(REG_RING_LOG2, 2, value);
  if (value != 4)
    fail($sformatf("RING_LOG2 holds %0d after a write of 2", value));
  reg_write(REG_RING_LOG2, 12, value);
  if (value != 8)
    fail($sformatf("RING_LOG2 holds %0d after a write of 12", value));
  setup(4);

  // the start bit and PSN mismatches
  x = qpn_in_set(3, 1);
  post(x, 0, POST_START, 24'hFFFFFE);
  for (int n = 0; n < 5; n++)
    post(x, 0);
  post(x, 0, POST_START, 24'h000100);
  post(x, 0);
  post(x, 0, POST_WRONG);
  post(qpn_in_set(4, 9), 0, POST_RAW, 24'h000033);
  post(x, 0);
  wait_scripts();
  quiet("start bit");

  // syndromes and acknowledgments out of range
  ack(x, model.connection[x].head_def - 2, 8'hE0, ACK_RAW);
  ack(x, model.connection[x].head_def - 2, 8'h1F);
  ack(x, model.connection[x].head_def + 3, 0, ACK_RAW);
  ack(x, model.connection[x].base - 1, 8'h00, ACK_RAW);
  ack(qpn_in_set(5, 7), 24'h000010, 0, ACK_RAW);
  quiet("syndromes");

  // acknowledgment then post with a full window, seven cycles apart
  for (int port = 0; port < 4; port++) begin
    qpn_t   y;
    longint taken;
    y = qpn_in_set(8 + port, port);
    post(y, port, POST_START, 24'h000200);
    for (int n = 0; n < 15; n++)
      post(y, port);
    wait_scripts();
    quiet($sformatf("full window, port %0d", port));
    taken = ack_taken[port];
    ack(y, model.connection[y].base);
    while (ack_taken[port] == taken)
      @(posedge clk);
    @(negedge clk);
    taken = post_taken;
    post(y, port, POST_BOUND, 0, last_ack_cycle[port] + 6);
    while (post_taken == taken)
      @(posedge clk);
    if (last_post_cycle != last_ack_cycle[port] + 7)
      $display("INFO port %0d: post taken %0d cycles after the acknowledgment", port,
               last_post_cycle - last_ack_cycle[port]);
    quiet($sformatf("seven-cycle bound, port %0d", port));
  end

  // bus errors on write responses and record reads
  b_error_limit = 2;
  r_error_limit = 1;
  connection_list(12, 1, 6, 1, crowd, crowd_plane);
  open_connections(crowd, crowd_plane);
  fill_windows(crowd, crowd_plane, 10);
  for (int round = 0; round < 2; round++)
    fill_windows(crowd, crowd_plane, 1);
  quiet("bus errors");

  // an acknowledgment of an evicted closed window allocates nothing
  closed = crowd[0];
  ack(closed, model.connection[closed].head_def - 1);
  quiet("close one window");
  for (int round = 0; round < 3; round++)
    for (int i = 1; i < crowd.size(); i++)
      post(crowd[i], 1);
  wait_scripts();
  quiet("evict the closed window");
  if (model.connection[closed].residency == EVICTED) begin
    ack(closed, model.connection[closed].base - 1, 0, ACK_RAW);
    quiet("acknowledgment of an evicted closed window");
  end else begin
    $display("INFO the closed window of QPN %06h stayed resident, its unknown acknowledgment case was not run", closed);
  end

  // a refused commit leaves the core geometry alone
  commit_geometry(64'h0000_0020_0000_0000, 64'h0000_0040_0000_0000, 6, 0);
  for (int round = 0; round < 2; round++)
    fill_windows(crowd, crowd_plane, 1);
  quiet("refused commit");

  // posts naming a down plane, to a resident and to an evicted connection,
  // so that each job names that plane as the one the connection left
  connection_list(20, 1, 6, 2, moved, moved_plane);
  open_connections(moved, moved_plane);
  fill_each(moved, moved_plane, 4);
  quiet("open windows on plane 2");
  resident = moved[moved.size() - 1];
  evicted = evicted_one(moved, 1);
  if (model.connection[evicted].residency != EVICTED)
    $display("INFO no open window of set 20 was evicted, the evicted case was not run");
  @(negedge clk);
  plane_up = 4'b1110;
  wait_cycles(40);
  post(resident, 0);
  if (evicted != resident && model.connection[evicted].residency == EVICTED)
    post(evicted, 0);
  wait_scripts();
  failover_done("posts naming a down plane");
  @(negedge clk);
  plane_up = 4'b1111;
  quiet("posts naming a down plane");

  // the same post to an evicted connection while the jobs of its set cannot
  // send, so that its miss may have to wait for a way
  held.delete();
  held_plane.delete();
  for (int k = 4; k < 6; k++) begin
    held.push_back(qpn_in_set(21, k));
    held_plane.push_back(2);
  end
  for (int k = 0; k < 4; k++) begin
    held.push_back(qpn_in_set(21, k));
    held_plane.push_back(0);
  end
  open_connections(held, held_plane);
  fill_each(held, held_plane, 4);
  quiet("set 21 on planes 0 and 2");
  evicted = evicted_one(held[0:1], 1);
  if (model.connection[evicted].residency != EVICTED)
    $display("INFO no window of set 21 on plane 2 was evicted, the held-set case was not run");
  reissue_ready_all(0);
  @(negedge clk);
  plane_up = 4'b1110;
  wait_cycles(200);
  if (model.connection[evicted].residency == EVICTED)
    post(evicted, 0);
  wait_cycles(400);
  reissue_ready_all(100);
  wait_scripts();
  failover_done("post to a set held by jobs");

  // a connection moved off plane 0 by its job and then evicted posts on
  // plane 0 again, which is still down
  fill_each(held[0:1], held_plane[0:1], 2);
  evicted = evicted_one(held[2:5], 1);
  if (model.connection[evicted].residency == EVICTED) begin
    post(evicted, 0);
    wait_scripts();
    failover_done("moved connection posts on its old plane");
  end else begin
    $display("INFO no moved window of set 21 was evicted, the old-plane case was not run");
  end
  @(negedge clk);
  plane_up = 4'b1111;
  quiet("post to a set held by jobs");

  // plane status as sampled
  @(negedge clk);
  plane_up = 4'b0111;
  wait_cycles(40);
  ring_wait(24);
  reg_read(REG_STATUS, value);
  if (value[4:1] != 4'b0111)
    fail($sformatf("STATUS %08h, plane_up 0111", value));
  failover_done("plane status");
  plane_up = 4'b1111;
  quiet("plane status");

  // negative acknowledgments of every code on every port, inside open windows
  naks.delete();
  nak_planes.delete();
  connection_list(24, 4, 1, 3, naks, nak_planes);
  open_connections(naks, nak_planes);
  fill_each(naks, nak_planes, 6);
  quiet("windows for negative acknowledgments");
  foreach (naks[i])
    for (int code = 1; code < 8; code++) begin
      ack(naks[i], model.connection[naks[i]].base + 2, {code[2:0], 5'h00}, ACK_RAW);
      ack(naks[i], model.connection[naks[i]].base + 3, {code[2:0], 5'h1F}, ACK_RAW);
    end
  quiet("negative acknowledgments");

  // the replay must still hold every descriptor from the base
  @(negedge clk);
  plane_up = 4'b0111;
  failover_done("replay after negative acknowledgments");
  @(negedge clk);
  plane_up = 4'b1111;
  quiet("replay after negative acknowledgments");
endtask

// CLOSED WAY AS THE VICTIM
// A set holds four connections opened on planes 0 to 3, and the window of one
// of them is closed by an acknowledgment of its last PSN. A start post of a
// fifth connection of the set and the post of its next PSN follow on
// consecutive cycles, so that the second post is at the tag compare when the
// first is handled as a miss. The closed way must be the victim, and no open
// window may be spilled.
task automatic closed_victim_step(string name, int set, int closed_way, output bit held);
  qpn_t          ways [$];
  qpn_t          newcomer;
  rdc_connection closed;
  longint        spills_before;
  longint        start;
  held = 0;
  for (int w = 0; w < 4; w++) begin
    ways.push_back(qpn_in_set(set, 200 + w));
    post(ways[w], w, POST_START, 24'h000040 + 24'h10 * w);
    post(ways[w], w);
    post(ways[w], w);
  end
  calm({name, ", set opened"});
  closed = model.get(ways[closed_way]);
  ack(ways[closed_way], closed.head_def - 1);
  calm({name, ", way closed"});

  newcomer = qpn_in_set(set, 204);
  spills_before = model.ring_writes;
  post(newcomer, 0, POST_START, 24'h000020);
  post(newcomer, 0);
  start = cycle;
  wait_scripts(2000);
  while (!model.get(newcomer).quiet() && cycle - start < 3000)
    @(posedge clk);
  if (!model.get(newcomer).quiet()) begin
    fail($sformatf("%s: a start post and a post to QPN %06h not applied after %0d cycles, post_ready %b", name,
                   newcomer, cycle - start, post_ready));
    held = 1;
    return;
  end
  calm({name, ", newcomer placed"});
  if (closed.residency != EVICTED)
    fail($sformatf("%s: the closed window of QPN %06h in way %0d was not the victim", name, ways[closed_way],
                   closed_way));
  foreach (ways[w])
    if (w != closed_way && model.connection[ways[w]].residency == EVICTED)
      fail($sformatf("%s: the open window of QPN %06h in way %0d was evicted while way %0d was closed", name, ways[w],
                     w, closed_way));
  if (model.ring_writes != spills_before)
    fail($sformatf("%s: %0d descriptors spilled, an open window left the set", name,
                   model.ring_writes - spills_before));
endtask

task automatic test_closed_victim();
  qpn_t      full [$];
  bit [1:0]  full_plane [$];
  bit [31:0] waits_before;
  bit [31:0] waits_after;
  bit [31:0] status;
  bit        held;
  cycle_limit = cycle + 40000;
  setup(8);

  // every way in turn is the closed one, so that one step differs from the
  // round-robin way of its set
  for (int w = 0; w < 4; w++) begin
    closed_victim_step($sformatf("closed_victim way %0d", w), 44 + w, w, held);
    if (held)
      return;
  end
  quiet("closed victim");

  // the same with the evicted-window table full: 4 open windows evicted in
  // each of sets 0 to 15
  next_section();
  setup(8);
  for (int s = 0; s < 16; s++)
    for (int k = 0; k < 8; k++) begin
      full.push_back(qpn_in_set(s, 200 + k));
      full_plane.push_back(3);
    end
  open_connections(full, full_plane);
  calm("closed_victim, table filled");
  reg_read(REG_STATUS, status);
  if (model.table_size() < TABLE_ENTRIES || !status[6])
    fail($sformatf("closed_victim: %0d open windows evicted and STATUS %08h, the table is not full", model.table_size(),
                   status));
  reg_read(REG_COUNTERS + 4 * TABLE_FULL_WAITS, waits_before);
  closed_victim_step("closed_victim, table full", 48, 2, held);
  if (held)
    return;
  ring_wait(24);
  reg_read(REG_COUNTERS + 4 * TABLE_FULL_WAITS, waits_after);
  if (waits_after != waits_before)
    fail($sformatf("closed_victim: TABLE_FULL_WAITS moved from %0d to %0d with a closed way in the set", waits_before,
                   waits_after));
  quiet("closed victim, table full");
endtask

// CLOSED VICTIM BEHIND AN ACKNOWLEDGMENT MISS
// A set is filled with five connections opened on planes 0, 1, 2, 3 and 0,
// so that the fifth start post evicts one of them, E, with its window open.
// Another resident connection C is closed by an acknowledgment of its last
// PSN. An acknowledgment of E's base then misses, and a post to a third
// resident connection A, whose window is open, is taken the given number of
// cycles after it. At a spacing of one cycle the post is at the tag compare
// when the victim for E is chosen, and it can open only A's way. C must be
// the victim with a record write and no spill, and every open window must
// stay resident.
task automatic closed_victim_ack_step(string name, int set, int closed_index, int spacing, output bit held);
  qpn_t          crowd [$];
  qpn_t          resident [$];
  qpn_t          evicted;
  qpn_t          c_qpn;
  qpn_t          a_qpn;
  rdc_connection c;
  longint        spills_before;
  longint        records_before;
  longint        start;
  longint        taken;
  int            port;
  held = 0;

  // four connections fill the set, and a fifth start evicts an open window
  for (int k = 0; k < 5; k++) begin
    crowd.push_back(qpn_in_set(set, 220 + k));
    post(crowd[k], k % 4, POST_START, 24'h000100 + 24'h20 * k);
    post(crowd[k], k % 4);
    post(crowd[k], k % 4);
  end
  calm({name, ", set opened"});
  evicted = evicted_one(crowd, 1);
  if (model.connection[evicted].residency != EVICTED || !model.connection[evicted].in_table) begin
    fail($sformatf("%s: no open window of set %0d was evicted by the fifth start post, so the case was not reached",
                   name, set));
    return;
  end
  foreach (crowd[k])
    if (crowd[k] != evicted)
      resident.push_back(crowd[k]);
  c_qpn = resident[closed_index];
  a_qpn = resident[(closed_index + 1) % 4];
  c = model.get(c_qpn);
  ack(c_qpn, c.head_def - 1);
  wait_scripts();
  settle_connection(c);

  // acknowledgment miss at cycle t, post to A at t + spacing
  port = evicted % 4;
  spills_before = model.ring_writes;
  records_before = model.record_writes;
  start = cycle + 4;
  taken = ack_taken[port];
  ack(evicted, model.connection[evicted].base, 0, ACK_TO, start);
  post(a_qpn, model.connection[a_qpn].plane, POST_NEXT, 0, start + spacing);
  wait_scripts(2000);
  while ((!model.get(evicted).quiet() || !model.get(a_qpn).quiet()) && cycle - start < 3000)
    @(posedge clk);
  if (!model.get(evicted).quiet() || !model.get(a_qpn).quiet()) begin
    fail($sformatf("%s: the acknowledgment of QPN %06h and the post to QPN %06h not applied after %0d cycles, post_ready %b ack_ready %b",
                   name, evicted, a_qpn, cycle - start, post_ready, ack_ready));
    held = 1;
    return;
  end
  calm({name, ", E fetched"});
  if (ack_taken[port] != taken + 1 || last_post_cycle - last_ack_cycle[port] != spacing)
    fail($sformatf("%s: post taken %0d cycles after the acknowledgment instead of %0d, so the case was not reached",
                   name, last_post_cycle - last_ack_cycle[port], spacing));

  // C out, every open window in
  if (c.residency != EVICTED)
    fail($sformatf("%s: the closed window of QPN %06h was not the victim for QPN %06h", name, c_qpn, evicted));
  foreach (crowd[k])
    if (crowd[k] != c_qpn && model.connection[crowd[k]].residency == EVICTED)
      fail($sformatf("%s: the open window of QPN %06h was evicted while QPN %06h was closed", name, crowd[k], c_qpn));
  if (model.ring_writes != spills_before)
    fail($sformatf("%s: %0d descriptors spilled, an open window left the set", name,
                   model.ring_writes - spills_before));
  if (model.record_writes != records_before + 1)
    fail($sformatf("%s: %0d record writes for the fetch of QPN %06h, expected the one of QPN %06h", name,
                   model.record_writes - records_before, evicted, c_qpn));
endtask

// Every resident connection in turn is the closed one, so that the
// round-robin way of the set is open in some steps. Acknowledgments of the
// sets used here arrive on port 1.
task automatic test_closed_victim_ack();
  bit held;
  cycle_limit = cycle + 30000;
  setup(8);
  for (int spacing = 0; spacing < 3; spacing++)
    for (int k = 0; k < 4; k++) begin
      closed_victim_ack_step($sformatf("closed_victim_ack spacing %0d, C %0d", spacing, k), 1 + 4 * (4 * spacing + k),
                             k, spacing, held);
      if (held)
        return;
    end
  quiet("closed victim behind an acknowledgment");
endtask

// EMPTY RECORD
// A post without the start bit to a connection whose record reads zero is
// dropped and leaves no slot. Its acknowledgment is then unknown, a commit
// finds no slot valid, and a later eviction in its set writes no record for
// it.
task automatic test_empty_record();
  qpn_t      q;
  qpn_t      others [$];
  bit [1:0]  other_plane [$];
  bit [31:0] value;
  int        polls;
  cycle_limit = cycle + 20000;
  setup(8);
  q = qpn_in_set(50, 210);
  post(q, 1, POST_RAW, 24'h000040);
  quiet("empty record, post");
  ack(q, 24'h000040, 0, ACK_RAW);
  quiet("empty record, acknowledgment");
  reg_read(REG_COUNTERS + 4 * ACK_UNKNOWN, value);
  if (value != 1)
    fail($sformatf("empty_record: ACK_UNKNOWN reads %0d after an acknowledgment of QPN %06h, which has no slot",
                   value, q));

  // the commit needs every slot invalid
  reg_write(REG_GEOMETRY, 1, value);
  polls = 0;
  do begin
    reg_read(REG_GEOMETRY, value);
    polls++;
  end while (value[0] && polls < 20);
  if (value != 32'h4)
    fail($sformatf("empty_record: GEOMETRY reads %08h after a commit with no connection placed, expected 00000004",
                   value));

  // four start posts fill the set, and a slot kept for q would be evicted
  for (int k = 0; k < 4; k++) begin
    others.push_back(qpn_in_set(50, 211 + k));
    other_plane.push_back(1);
  end
  watched_address = model.record_address(q);
  watched_writes = 0;
  open_connections(others, other_plane);
  calm("empty record, set filled");
  if (watched_writes != 0)
    fail($sformatf("empty_record: %0d record writes for QPN %06h, whose fetched record was empty", watched_writes, q));
  quiet("empty record");
endtask

// RING RESET IN A FRAME
// ring_rst_n falls half a ring cycle before the header of a frame reaches the
// ring input, or one to three cycles later, so that its sampled fall lands
// before, between and after the edges that sample the header and the payload.
// This is done for a read of this node and for a write that passes on. The
// frame rule is checked on every output word, so a header that leaves without
// its payload fails, and the node must answer a read after the reset.
task automatic test_ring_cut();
  bit [31:0] value;
  cycle_limit = cycle + 20000;
  for (int lag = 0; lag < 4; lag++)
    for (int kind = 0; kind < 2; kind++) begin
      bit [31:0] header;
      header = kind == 0 ? {8'h00, 1'b0, 1'b0, 1'b0, RESERVED_MARK, REG_ID}
                         : {8'h02, 1'b1, 1'b0, 1'b0, RESERVED_MARK, REG_RING_LOG2};
      @(negedge ring_clk);
      ring_tx.push_back({1'b1, header});
      ring_tx.push_back({1'b1, 32'h0000_0005});
      ring_tx.push_back({1'b0, 32'h0});
      repeat (lag) @(negedge ring_clk);
      ring_rst_n = 0;
      repeat (6) @(negedge ring_clk);
      ring_rst_n = 1;
      ring_wait(8);
      ring_rx.delete();
      reg_read(REG_ID, value);
      if (value != ID_VALUE)
        fail($sformatf("ring_cut: ID reads %08h after a ring reset %0d cycles into a frame", value, lag));
    end
endtask

// CORE RESET AT A TRANSFER
// rst_n falls while the ports are busy, and the port inputs keep their valid
// through the reset. The core's logic takes its reset at the fourth rising
// edge after rst_n falls, where no port may transfer and every valid and
// ready output must be low. Each round busies other outputs, and every output
// must have been high at the third edge, the last at which a transfer may
// complete, in some round.
task automatic reset_edge_round(string name, inout bit [13:0] seen);
  @(negedge clk);
  post_pool_on = 0;
  ack_pool_on = 0;
  pool_clear();
  reset_hold_valid = 1;
  reset_edge_watch = 1;
  rst_n = 0;
  model.core_reset();
  post_script.delete();
  for (int i = 0; i < 4; i++)
    ack_script[i].delete();
  start_offered = 0;
  repeat (6) @(negedge clk);
  $display("INFO %s: outputs high at the third rising edge after rst_n fell %b (rready bready arvalid wvalid awvalid reissue_valid[3:0] ack_ready[3:0] post_ready)",
           name, reset_edge_before);
  seen |= reset_edge_before;
  reset_hold_valid = 0;
  repeat (2) @(negedge clk);
  reset_edge_watch = 0;
  axi_settings();
  reissue_ready_all(100);
  plane_up = 4'hF;
  rst_n = 1;
  wait_core_active();
  ring_wait(4);
endtask

task automatic wait_outputs(string name, bit [13:0] wanted);
  longint start;
  start = cycle;
  @(posedge clk);
  while ((core_port_outputs() & wanted) != wanted || (wanted[0] && !post_valid) || (wanted[4:1] & ~ack_valid) != 0) begin
    if (cycle - start > 4000) begin
      fail($sformatf("%s: outputs %b never showed %b", name, core_port_outputs(), wanted));
      return;
    end
    @(posedge clk);
  end
endtask

task automatic test_reset_edge();
  qpn_t      list [$];
  bit [1:0]  planes [$];
  bit [13:0] seen;
  cycle_limit = cycle + 40000;
  seen = 0;

  // a post and an acknowledgment on every port offered together to idle
  // ports, so that every ready is high
  setup(8);
  connection_list(0, 4, 1, 4, list, planes);
  open_connections(list, planes);
  fill_windows(list, planes, 2);
  calm("reset_edge, idle ports");
  @(negedge clk);
  post(list[0], planes[0]);
  foreach (list[i])
    ack(list[i], model.connection[list[i]].base - 1, 0, ACK_RAW);
  @(posedge clk);
  reset_edge_round("reset_edge ports", seen);

  // reissue ports stalled while jobs send on the three planes that stay up,
  // then a record fetch with the read address channel stalled
  for (int lost = 1; lost >= 0; lost--) begin
    bit [13:0] sending;
    setup(8);
    list.delete();
    planes.delete();
    connection_list(0, 8, 1, lost, list, planes);
    open_connections(list, planes);
    fill_windows(list, planes, 16);
    calm("reset_edge, windows of 16");
    reissue_ready_all(0);
    @(negedge clk);
    plane_up[lost] = 0;
    sending = 14'h01E0 & ~(14'h0020 << lost);
    wait_outputs($sformatf("reset_edge reissue, plane %0d down", lost), sending);
    ar_ready_percent = 0;
    post(qpn_in_set(40, 220), 0, POST_RAW, 24'h000010);
    wait_outputs($sformatf("reset_edge read, plane %0d down", lost), sending | 14'h0800);
    reset_edge_round($sformatf("reset_edge reissue and read, plane %0d down", lost), seen);
  end

  // write address and data channels stalled under spilling posts
  setup(8);
  list.delete();
  planes.delete();
  connection_list(0, 8, 1, 0, list, planes);
  open_connections(list, planes);
  fill_windows(list, planes, 8);
  calm("reset_edge, full windows");
  aw_ready_percent = 0;
  w_ready_percent = 0;
  fill_windows(list, planes, 1);
  wait_outputs("reset_edge write", 14'h0600);
  reset_edge_round("reset_edge write", seen);

  if (seen != 14'h3FFF)
    fail($sformatf("reset_edge: outputs %b were never high at the third rising edge, the case was not reached", ~seen));
  quiet("reset edge");
endtask

// RANDOM MIX
task automatic random_phase(ref qpn_t list [$], ref bit [1:0] planes [$], input bit drop = 0);
  case (drop ? 5 : urand() % 6)
    0: begin
      qpn_t q;
      q = pool[urand() % pool.size()];
      post(q, pool_plane[q], POST_WRONG);
      ack(q, 24'h000000, 8'hA0, ACK_RAW);
    end
    1: reissue_ready_all(urange(20, 100));
    2: axi_settings(urange(30, 100), 1, urange(4, 40), urange(0, 30), 1, urange(4, 40));
    3: begin
      qpn_t q;
      q = pool[urand() % pool.size()];
      ack(q, model.connection[q].base + 24'h400000, 0, ACK_RAW);
    end
    4: begin
      ring_wait(urange(1, 10));
      ring_reset_pulse(urange(4, 8));
    end
    default: begin
      int lost;
      lost = urand() % 4;
      @(negedge clk);
      plane_up[lost] = 0;
      foreach (list[i])
        if (pool_plane[list[i]] == lost)
          pool_plane[list[i]] = lost ^ 2;
      wait_cycles(urange(200, 600));
      @(negedge clk);
      plane_up[lost] = 1;
    end
  endcase
endtask

task automatic test_random();
  qpn_t     list [$];
  bit [1:0] planes [$];
  int       log2;
  cycle_limit = 40000;
  log2 = urange(4, 6);
  setup(log2);
  axi_settings(urange(50, 100), 1, urange(4, 40), urange(0, 20), 1, urange(4, 20));
  connection_list(0, 8, 4, 4, list, planes);
  connection_list(8, 2, 6, 4, list, planes);
  open_connections(list, planes);
  pool_from(list, planes);
  traffic(urange(2, 8), chance(50), model.ring_size() - 2, urange(0, 30), urange(0, 30));
  // every half of the run ends its phases with a plane drop
  for (int phase = 0; phase < 4; phase++) begin
    wait_cycles(urange(600, 1200));
    random_phase(list, planes, phase == 3);
  end

  // a core reset in mid-traffic, then new connections
  wait_cycles(urange(100, 400));
  post_pool_on = 0;
  ack_pool_on = 0;
  pool_clear();
  @(negedge clk);
  rst_n = 0;
  model.core_reset();
  post_script.delete();
  for (int i = 0; i < 4; i++)
    ack_script[i].delete();
  repeat (urange(4, 40)) @(negedge clk);
  rst_n = 1;
  wait_core_active();
  commit_geometry(RING_BASE, CTX_BASE, log2, 1);
  list.delete();
  planes.delete();
  connection_list(16, 8, 4, 4, list, planes);
  connection_list(24, 2, 6, 4, list, planes);
  open_connections(list, planes);
  pool_from(list, planes);
  traffic(urange(2, 8), chance(50), model.ring_size() - 2, urange(0, 30), urange(0, 30));
  for (int phase = 0; phase < 4; phase++) begin
    wait_cycles(urange(600, 1200));
    random_phase(list, planes, phase == 3);
  end
  post_pool_on = 0;
  ack_pool_on = 0;
  reissue_ready_all(100);
  wait_scripts();
  failover_done("random");
  quiet("random");
endtask

// WRITE ORDER AT THE AXI MASTER
function automatic void slow_writes(int percent);
  aw_ready_percent = percent;
  w_ready_percent = percent;
  write_latency_min = 8;
  write_latency_max = 24;
endfunction

// Overflow spills wait behind slow write channels while jobs read the same
// rings. Exactly one of planes 0 and 3 is up after the drop of plane 1, so
// each swap stops the running job while its host read may still wait, posts
// to its connection spill meanwhile, and the restarted job reads the ring
// again. Posts keep naming plane 1, which stays down, so that each of them
// chains a job whatever the state of planes 0 and 3 when it is applied.
task automatic test_write_order();
  qpn_t     crowd [$];
  bit [1:0] crowd_plane [$];
  qpn_t     fetched;
  cycle_limit = cycle + 60000;
  setup(8);
  @(negedge clk);
  plane_up = 4'b1010;

  for (int round = 0; round < 4; round++) begin
    qpn_t     list [$];
    bit [1:0] planes [$];
    connection_list(4 * round, 4, 1, 1, list, planes);
    open_connections(list, planes);
    fill_each(list, planes, 12 + round);
    quiet($sformatf("write order, round %0d set-up", round));

    // every post spills into the slow write channels
    slow_writes(12);
    pool_from(list, planes);
    traffic(10, 0, 18);
    wait_cycles(300);
    @(negedge clk);
    plane_up[1] = 0;

    // the job's plane drops while it waits for its host read
    for (int swap = 0; swap < 10; swap++) begin
      wait_cycles(30 + 9 * swap + 5 * round);
      @(negedge clk);
      plane_up = swap % 2 == 0 ? 4'b0001 : 4'b1000;
    end
    post_pool_on = 0;
    ack_pool_on = 0;
    axi_settings();
    wait_scripts();
    failover_done($sformatf("write order, round %0d", round));
    @(negedge clk);
    plane_up = 4'b1010;
    quiet($sformatf("write order, round %0d", round));
    model.failover_clear();
  end

  // evictions under slow writes, a miss right behind the record write of its
  // own eviction, then a drop so that jobs read the rings just written
  connection_list(40, 1, 6, 1, crowd, crowd_plane);
  open_connections(crowd, crowd_plane);
  slow_writes(8);
  fill_each(crowd, crowd_plane, 12);
  fetched = evicted_one(crowd, 1);
  post(fetched, 1);
  post(crowd[crowd.size() - 1], 1);
  post(fetched, 1);
  wait_scripts();
  @(negedge clk);
  plane_up[1] = 0;
  wait_cycles(300);
  axi_settings();
  failover_done("write order, evicted windows");
  @(negedge clk);
  plane_up = 4'b1111;
  quiet("write order, evicted windows");

  $display("INFO write_order: %0d reads issued while a write to their 4 KB page had no response", reads_near_writes);
  if (reads_near_writes == 0)
    fail("write_order: no read met an unanswered write to its own page, so the case was not reached");
endtask

// REFETCH TIMING
// Evicted windows on a dropped plane are refetched while short jobs start one
// after another and every port and the miss handler are busy. Every other
// evicted connection is acknowledged right after the walk, so its own miss
// fetches it and the sequencer's refetch may find it resident. The others see
// no operation, so only the sequencer can bring them back, and each of their
// PSNs must still be reissued.
task automatic test_refetch_timing();
  qpn_t     moved [$];
  bit [1:0] moved_plane [$];
  qpn_t     others [$];
  bit [1:0] other_plane [$];
  qpn_t     churn [$];
  bit [1:0] churn_plane [$];
  qpn_t     traffic_list [$];
  bit [1:0] traffic_plane [$];
  cycle_limit = cycle + 60000;
  setup(8);
  connection_list(0, 16, 6, 1, moved, moved_plane);
  connection_list(16, 16, 2, 4, others, other_plane);
  connection_list(40, 2, 7, 2, churn, churn_plane);
  foreach (others[i])
    if (other_plane[i] == 1)
      other_plane[i] = 3;
  open_connections(others, other_plane);
  open_connections(churn, churn_plane);
  open_connections(moved, moved_plane);
  fill_windows(others, other_plane, 9);
  traffic_list = {others, churn};
  traffic_plane = {other_plane, churn_plane};

  for (int round = 0; round < 2; round++) begin
    qpn_t evicted [$];
    fill_each(moved, moved_plane, 2);
    quiet($sformatf("refetch timing, round %0d set-up", round));
    foreach (moved[i])
      if (model.connection[moved[i]].in_table)
        evicted.push_back(moved[i]);
    $display("INFO refetch_timing: %0d open windows of plane 1 evicted before drop %0d", evicted.size(), round);

    // a fast memory, so that misses follow each other closely
    axi_settings(100, 4, 8, 0, 1, 4);
    pool_from(traffic_list, traffic_plane);
    traffic(6, 1, 12);
    wait_cycles(200);
    @(negedge clk);
    plane_up[1] = 0;
    wait_cycles(36 + 2 * round);
    foreach (evicted[i])
      if (i % 2 == round % 2)
        ack(evicted[i], model.connection[evicted[i]].base);
    wait_cycles(1500);
    post_pool_on = 0;
    ack_pool_on = 0;
    failover_done($sformatf("refetch timing, round %0d", round));
    @(negedge clk);
    plane_up[1] = 1;
    axi_settings();
    quiet($sformatf("refetch timing, round %0d", round));
    model.failover_clear();
  end
endtask

// POSTS THAT MOVE A BUSY CONNECTION
// The reissue ports are stalled from before the moving post until after the
// drop. The job then cannot end first, and no reissue of the connection comes
// between the post and the drop, since the model takes every reissue as a move
// to the plane of its port. Both windows are below 8 on chip when the post
// comes, so the post spills nothing.
task automatic busy_move_step(string name, qpn_t q, int port);
  rdc_connection c;
  bit [1:0] moved;
  longint   start;
  longint   taken;
  c = model.connection[q];
  moved = (port == 3) ? 2 : 3;
  taken = post_taken;
  post(q, moved);
  start = cycle;
  while ((post_taken == taken || c.posts_in_flight != 0) && cycle - start < 2000)
    @(posedge clk);
  if (post_taken == taken || c.posts_in_flight != 0)
    fail($sformatf("%s: the post moving QPN %06h to plane %0d was not applied within 2000 cycles", name, q, moved));
  if (!reissue_valid[port])
    fail($sformatf("%s: reissue port %0d shows nothing, the job of QPN %06h ended before the drop", name, port, q));
  $display("INFO cycle %0d: %s, job of QPN %06h on plane %0d, a post moved it to plane %0d, which now drops",
           cycle, name, q, port, moved);

  @(negedge clk);
  plane_up[moved] = 0;
  wait_cycles(50);
  reissue_ready_all(100);
  failover_done(name);
  @(negedge clk);
  plane_up = 4'b1111;
  quiet(name);
  model.failover_clear();
  ack(q, c.head_def - 1);
  quiet($sformatf("%s closed", name));
endtask

task automatic test_busy_move();
  qpn_t   short_qpn;
  qpn_t   long_qpn;
  qpn_t   crowd [$];
  longint start;
  longint delay;
  int     port;
  cycle_limit = cycle + 25000;
  setup(8);

  // a window of 6 on chip, with the ports stalled before the drop
  short_qpn = qpn_in_set(50, 1);
  post(short_qpn, 0, POST_START, 24'h100000);
  for (int n = 0; n < 5; n++)
    post(short_qpn, 0);
  wait_scripts();
  quiet("short window set-up");
  reissue_ready_all(0);
  @(negedge clk);
  plane_up = 4'b1110;
  start = cycle;
  while (reissue_valid == 0 && cycle - start < 2000)
    @(posedge clk);
  port = -1;
  for (int i = 0; i < 4; i++)
    if (reissue_valid[i])
      port = i;
  if (port < 0) begin
    fail("short window: no reissue shown within 2000 cycles of the drop");
    return;
  end
  busy_move_step("short window move", short_qpn, port);

  // a window of 201 evicted before the drop, so that its job fetches it back
  // with nothing on chip; the set is crowded with open windows on plane 1
  // until it goes, and those are closed again
  long_qpn = qpn_in_set(51, 1);
  post(long_qpn, 0, POST_START, 24'hFFFF80);
  for (int n = 0; n < 200; n++)
    post(long_qpn, 0);
  wait_scripts();
  for (int k = 2; k < 12 && model.connection[long_qpn].residency != EVICTED; k++) begin
    crowd.push_back(qpn_in_set(51, k));
    post(crowd[crowd.size() - 1], 1, POST_START, urand());
    post(crowd[crowd.size() - 1], 1);
    wait_scripts();
    wait_cycles(300);
  end
  if (model.connection[long_qpn].residency != EVICTED) begin
    fail($sformatf("long window: QPN %06h was not evicted by %0d open windows in its set", long_qpn, crowd.size()));
    return;
  end
  foreach (crowd[i])
    ack(crowd[i], model.connection[crowd[i]].head_def - 1);
  quiet("long window set-up");

  // stalled after the first reissue, while the job still reads the host ring
  first_reissue_cycle = -1;
  @(negedge clk);
  plane_up = 4'b1110;
  wait_first_reissue(cycle, 4000, delay);
  reissue_ready_all(0);
  if (delay < 0) begin
    fail("long window: no reissue within 4000 cycles of the drop");
    return;
  end
  busy_move_step("long window move", long_qpn, last_reissue_port);
endtask

// VICTIM CHOICE AGAINST A POST NAMING A DOWN PLANE
// One set holds five connections. In each step A is resident with a closed
// window, one connection is evicted with an open window on plane 0 or 3, and
// the other three are moved to plane 1 and made busy by a drop of plane 1
// with every reissue port stalled. A is then the only victim candidate. A
// post to A naming plane 2, which stays down, and an acknowledgment that
// misses for the evicted connection are taken at offsets that move by one
// cycle a step. A victim is never made busy, so while the post has not
// completed at the choice, A is evicted and its record holds the post (or
// lacks it, when the choice came before its tag compare). Once the post has
// completed, A is busy, the miss waits for a way, and A stays resident. The
// last step that evicts A with its post before a step that leaves it
// resident is the one in which the victim was chosen in the cycle of the
// post's completion. A's window must be replayed in every step.
typedef enum int {RACE_MISSED, RACE_VICTIM, RACE_BUSY} race_outcome_e;

task automatic test_victim_race();
  qpn_t          crowd [$];
  bit [1:0]      crowd_plane [$];
  qpn_t          a_qpn;
  race_outcome_e outcome [int];
  int            reached;
  cycle_limit = cycle + 90000;
  setup(8);
  connection_list(30, 1, 5, 0, crowd, crowd_plane);
  a_qpn = crowd[0];
  open_connections(crowd, crowd_plane);
  fill_each(crowd, crowd_plane, 30);
  quiet("victim race set-up");
  @(negedge clk);
  plane_up[2] = 0;

  for (int offset = -3; offset <= 8; offset++) begin
    qpn_t   evicted;
    psn_t   posted;
    longint start;
    longint post_cycle;
    longint ack_cycle;
    int     idle;
    rdc_connection a;
    a = model.connection[a_qpn];

    // A resident and closed, one of the others evicted, the rest on plane 1
    if (a.base_def != a.head_def)
      ack(a_qpn, a.head_def - 1);
    quiet($sformatf("victim race, offset %0d, A closed", offset));
    evicted = 0;
    foreach (crowd[i])
      if (i != 0 && model.connection[crowd[i]].residency == EVICTED)
        evicted = crowd[i];
    if (a.residency == EVICTED || evicted == 0 || !model.connection[evicted].in_table) begin
      fail($sformatf("victim race, offset %0d: the set is not in its starting state (A %s, evicted %06h)", offset,
                     a.residency == EVICTED ? "evicted" : "resident", evicted));
      break;
    end
    foreach (crowd[i])
      if (i != 0 && crowd[i] != evicted)
        post(crowd[i], 1);
    quiet($sformatf("victim race, offset %0d set-up", offset));
    model.failover_clear();
    if ($test$plusargs("burst_stall"))
      reissue_ready_all(0);
    @(negedge clk);
    plane_up[1] = 0;
    wait_cycles(60);

    start = cycle + 20;
    posted = a.head;
    post(a_qpn, 2, POST_NEXT, 0, start);
    ack(evicted, model.connection[evicted].base, 0, ACK_TO, start + offset);
    wait_scripts();
    wait_cycles(200);
    post_cycle = last_post_cycle;
    ack_cycle = last_ack_cycle[evicted % 4];

    // judged before the ports are released, since A may be evicted after its job
    if (a.record_cycle < start)
      outcome[offset] = RACE_BUSY;
    else if (a.record_head == posted + 1)
      outcome[offset] = RACE_VICTIM;
    else
      outcome[offset] = RACE_MISSED;
    reissue_ready_all(100);
    idle = 0;
    while (idle < 300) begin
      @(posedge clk);
      idle = reissue_valid == 0 ? idle + 1 : 0;
    end
    model.failover_check($sformatf("victim race, offset %0d", offset));
    case (outcome[offset])
      RACE_BUSY:   $display("INFO victim_race: acknowledgment taken %0d cycles after the post, A stayed resident with its job",
                            ack_cycle - post_cycle);
      RACE_VICTIM: $display("INFO victim_race: acknowledgment taken %0d cycles after the post, A evicted with its post in the record",
                            ack_cycle - post_cycle);
      default:     $display("INFO victim_race: acknowledgment taken %0d cycles after the post, A evicted before its post",
                            ack_cycle - post_cycle);
    endcase
    @(negedge clk);
    plane_up[1] = 1;
  end
  @(negedge clk);
  plane_up[2] = 1;
  quiet("victim race");

  reached = 0;
  foreach (outcome[offset])
    if (outcome[offset] == RACE_VICTIM && outcome.exists(offset + 1) && outcome[offset + 1] == RACE_BUSY) begin
      reached = 1;
      $display("INFO victim_race: reached at offset %0d, the victim was chosen in the cycle in which the post to a down plane completed on it",
               offset);
    end
  if (!reached)
    fail("victim_race: no step found the post completed on the victim next to a step that found A busy, so the case was not reached");
endtask

// POSTS WHOSE PLANE CHANGES BEFORE THEY ARE APPLIED
// A post is held behind a miss of its port, or misses itself, while the
// record fetch takes 400 cycles. A post whose plane is down at its transfer
// is owed a job even when the plane rises before it is applied. A post whose
// plane is up at its transfer and drops before it is applied is owed one too.
task automatic plane_rise_step(string name, qpn_t missing, bit [1:0] missing_plane, qpn_t q, bit [1:0] plane,
                               bit rise);
  longint taken;
  longint change;
  rdc_connection c;
  c = model.connection[q];
  axi_settings(100, 400, 400);
  if (rise) begin
    @(negedge clk);
    plane_up[plane] = 0;
    wait_cycles(40);
  end
  taken = post_taken;
  if (missing != q)
    post(missing, missing_plane);
  post(q, plane);
  while (post_taken < taken + (missing != q ? 2 : 1))
    @(posedge clk);
  taken = cycle;
  wait_cycles(100);
  @(negedge clk);
  plane_up[plane] = rise;
  change = cycle;
  wait_scripts();
  wait_cycles(600);
  $display("INFO plane_rise: %s, post to QPN %06h naming plane %0d taken at cycle %0d with the plane %s, plane %s at %0d, record of QPN %06h fetched at %0d",
           name, q, plane, taken, rise ? "down" : "up", rise ? "up" : "down", change, missing,
           model.connection[missing].fetch_cycle);
  if (!(model.connection[missing].fetch_cycle > change))
    fail($sformatf("plane_rise: %s, the fetch ended before the plane changed, so the case was not reached", name));
  axi_settings();
  failover_done(name);
  @(negedge clk);
  plane_up = 4'b1111;
  quiet(name);
  model.failover_clear();
endtask

task automatic test_plane_rise();
  qpn_t     crowd [$];
  bit [1:0] crowd_plane [$];
  qpn_t     others [$];
  bit [1:0] other_plane [$];
  cycle_limit = cycle + 70000;
  setup(8);
  connection_list(12, 1, 6, 1, crowd, crowd_plane);
  connection_list(13, 1, 3, 1, others, other_plane);
  open_connections(crowd, crowd_plane);
  open_connections(others, other_plane);
  fill_each(crowd, crowd_plane, 4);
  fill_each(others, other_plane, 4);
  quiet("plane rise set-up");
  plane_rise_step("held behind a miss, plane rises", evicted_one(crowd, 1), 1, others[0], 2, 1);
  plane_rise_step("own miss, plane rises", evicted_one(crowd, 1), 1, evicted_one(crowd, 1), 2, 1);
  plane_rise_step("held behind a miss, plane drops", evicted_one(crowd, 1), 1, others[1], 3, 0);

  // the plane is low for one sample at the transfer, or for one sample
  // between the transfer and the application, with no miss
  for (int delay = 0; delay < 3; delay++) begin
    rdc_connection c;
    longint        start;
    c = model.connection[others[2]];
    start = cycle + 10;
    post(others[2], 2, POST_NEXT, 0, start);
    while (cycle < start + delay)
      @(posedge clk);
    @(negedge clk);
    plane_up[2] = 0;
    @(negedge clk);
    plane_up[2] = 1;
    wait_scripts();
    while (c.posts_in_flight != 0)
      @(posedge clk);

    // The model owes a job only for a plane down at the transfer. A drop
    // one or two cycles later comes before the post is applied.
    if (delay > 0) begin
      model.add_obligation(c, c.head_def, 2);
      c.allow_repeat = 1;
      c.split_known = 0;
    end
    $display("INFO plane_rise: post taken at cycle %0d, plane 2 low for the one sample %0d cycles after it",
             last_post_cycle, delay);
    failover_done($sformatf("plane low for one sample, %0d cycles after the transfer", delay));
    quiet($sformatf("plane low for one sample, %0d cycles after the transfer", delay));
    model.failover_clear();
  end

  // the plane drops and rises again while posts wait behind a miss; three
  // posts a step move the queue entry by three, so eight steps put the held
  // posts in every entry
  for (int step = 0; step < 8; step++) begin
    qpn_t   missing;
    longint taken;
    longint rise;
    missing = evicted_one(crowd, 1);
    axi_settings(100, 400, 400);
    taken = post_taken;
    post(missing, 1);
    post(others[0], 3);
    post(others[1], 3);
    while (post_taken < taken + 3)
      @(posedge clk);
    wait_cycles(50);
    @(negedge clk);
    plane_up[3] = 0;
    wait_cycles(50);
    @(negedge clk);
    plane_up[3] = 1;
    rise = cycle;
    wait_scripts();
    while (model.connection[others[0]].posts_in_flight != 0 || model.connection[others[1]].posts_in_flight != 0)
      @(posedge clk);
    if (!(model.connection[missing].fetch_cycle > rise))
      fail($sformatf("plane_rise: step %0d, the fetch ended before plane 3 rose, so the case was not reached", step));

    // The posts were applied after the fetch, and their plane dropped while
    // they waited, so each owes a job.
    for (int k = 0; k < 2; k++) begin
      rdc_connection c;
      c = model.connection[others[k]];
      model.add_obligation(c, c.head_def, 3);
      c.allow_repeat = 1;
      c.split_known = 0;
    end
    axi_settings();
    failover_done($sformatf("plane drops and rises behind a miss, step %0d", step));
    quiet($sformatf("plane drops and rises behind a miss, step %0d", step));
    model.failover_clear();
  end
endtask

// Waits while counting the most reissue ports that sent descriptors of
// different connections within any four cycles.
task automatic watch_lanes(int cycles, inout int most);
  repeat (cycles) begin
    int   ports;
    qpn_t seen [$];
    @(posedge clk);
    ports = 0;
    for (int i = 0; i < 4; i++)
      if (cycle - port_send_cycle[i] < 4) begin
        bit repeated;
        repeated = 0;
        foreach (seen[k])
          if (seen[k] == port_send_qpn[i])
            repeated = 1;
        if (!repeated) begin
          ports++;
          seen.push_back(port_send_qpn[i]);
        end
      end
    if (ports > most)
      most = ports;
  end
endtask

// JOBS IN FLIGHT AT A DROP
// 48 windows of 10 and 16 on plane 1 are acknowledged on every port while
// their jobs run. Once three ports send descriptors of three connections,
// the busiest other plane drops, then every plane, and one plane rises.
task automatic test_jobs_in_flight();
  qpn_t      moved [$];
  bit [1:0]  moved_plane [$];
  qpn_t      short_list [$];
  qpn_t      long_list [$];
  bit [1:0]  short_plane [$];
  bit [1:0]  long_plane [$];
  longint    delay;
  int        second;
  int        most;
  bit [31:0] jobs_before;
  bit [31:0] jobs_after;
  longint    start_wait;
  cycle_limit = cycle + 60000;
  setup(8);
  connection_list(0, 48, 1, 1, moved, moved_plane);
  foreach (moved[i])
    if (i % 2 == 0) begin
      short_list.push_back(moved[i]);
      short_plane.push_back(1);
    end else begin
      long_list.push_back(moved[i]);
      long_plane.push_back(1);
    end
  open_connections(moved, moved_plane);
  fill_windows(short_list, short_plane, 9);
  fill_windows(long_list, long_plane, 15);
  quiet("jobs in flight set-up");

  // acknowledgments on every port during the fill
  pool_from(moved, moved_plane);
  first_reissue_cycle = -1;
  @(negedge clk);
  plane_up = 4'b1101;
  traffic(4, 0, 64);
  post_pool_on = 0;
  wait_first_reissue(cycle, 4000, delay);
  most = 0;
  watch_lanes(60, most);
  $display("INFO jobs_in_flight: first reissue %0d cycles after the drop, up to %0d connections sent on as many ports within four cycles",
           delay, most);
  if (most < 3)
    fail($sformatf("jobs_in_flight: at most %0d jobs were seen sending at once, three lanes were not reached", most));

  // a second drop while the jobs are in flight
  second = last_reissue_port;
  @(negedge clk);
  plane_up[second] = 0;
  watch_lanes(150, most);

  // every plane down while jobs are in flight
  @(negedge clk);
  plane_up = 4'b0000;
  wait_cycles(100);
  ring_wait(24);
  reg_read(REG_COUNTERS + 4 * JOBS, jobs_before);
  wait_cycles(300);
  ring_wait(24);
  reg_read(REG_COUNTERS + 4 * JOBS, jobs_after);
  if (jobs_after != jobs_before)
    fail($sformatf("jobs_in_flight: JOBS went from %0d to %0d with every plane down", jobs_before, jobs_after));
  if (reissue_valid != 0)
    fail($sformatf("jobs_in_flight: reissue valid %b with every plane down for 400 cycles", reissue_valid));

  // one plane rises
  @(negedge clk);
  plane_up = 4'b0100;
  wait_cycles(300);
  ack_pool_on = 0;
  failover_done("jobs in flight");
  @(negedge clk);
  plane_up = 4'b1111;
  quiet("jobs in flight");
  model.failover_clear();

  // with every reissue port stalled, the plane that took jobs drops and rises
  // again, and new jobs take it while rows of the dead ones may still be on
  // their way to its queue
  fill_windows(short_list, short_plane, 6);
  fill_windows(long_list, long_plane, 6);
  quiet("stalled ports set-up");
  reissue_ready_all(0);
  @(negedge clk);
  plane_up = 4'b1101;
  start_wait = cycle;
  while (reissue_valid == 0 && cycle - start_wait < 2000)
    @(posedge clk);
  second = 0;
  for (int i = 0; i < 4; i++)
    if (reissue_valid[i])
      second = i;
  @(negedge clk);
  plane_up[second] = 0;
  wait_cycles(40);
  @(negedge clk);
  plane_up[second] = 1;
  wait_cycles(300);
  reissue_ready_all(100);
  failover_done("stalled ports");
  @(negedge clk);
  plane_up = 4'b1111;
  quiet("stalled ports");
  model.failover_clear();
endtask

// POST HOLD DURING A JOB
// A post to a busy slot at count 8 is never held for the job. What it spills
// is read back from the ring by the job, or by a rest job behind it, so the
// post port is held only for write-buffer and spill-queue room and for
// misses, with free lanes and full ones alike, with posts naming the down
// plane and when the plane of a job drops. The bound stands until the
// specification derives its own figure.
localparam int POST_HOLD_BOUND = 16;

task automatic post_hold_step(string name, qpn_t long_list [$], qpn_t filler [$], bit [1:0] post_plane = 0,
                              bit drop_sender = 0);
  bit [1:0] long_plane [$];
  bit [1:0] up_plane [$];
  bit [1:0] filler_plane [$];
  longint   delay;
  longint   shortest;
  foreach (long_list[i]) begin
    long_plane.push_back(1);
    up_plane.push_back(post_plane);
  end
  foreach (filler[i])
    filler_plane.push_back(1);
  open_connections(long_list, long_plane);
  open_connections(filler, filler_plane);
  fill_each(long_list, long_plane, 39);
  fill_windows(filler, filler_plane, 15);
  quiet({name, " set-up"});

  // posts to the busy windows name plane 0, which stays up
  pool_from(long_list, up_plane);
  first_reissue_cycle = -1;
  @(negedge clk);
  plane_up = 4'b1101;
  traffic(1000, 0, 200);
  ack_pool_on = 0;
  post_hold_longest = 0;
  wait_first_reissue(cycle, 4000, delay);

  // the plane of the first job to send drops while posts to it are held
  if (drop_sender) begin
    @(negedge clk);
    plane_up[last_reissue_port] = 0;
    wait_cycles(100);
    @(negedge clk);
    plane_up = 4'b1101;
  end
  while (reissue_valid != 0 || cycle - last_reissue_cycle < 200)
    @(posedge clk);
  post_pool_on = 0;
  failover_done(name);
  shortest = -1;
  foreach (long_list[i]) begin
    rdc_connection c;
    c = model.connection[long_list[i]];
    if (shortest < 0 || c.last_sent_cycle - c.first_sent_cycle < shortest)
      shortest = c.last_sent_cycle - c.first_sent_cycle;
  end
  $display("INFO post_hold: %s, longest post port hold %0d cycles, shortest job of a window of 40 sent over %0d cycles",
           name, post_hold_longest, shortest);
  if (post_hold_longest > POST_HOLD_BOUND)
    fail($sformatf("post_hold: %s, the post port was held for %0d cycles, bound %0d", name, post_hold_longest,
                   POST_HOLD_BOUND));
  @(negedge clk);
  plane_up = 4'b1111;
  quiet(name);
  model.failover_clear();
endtask

task automatic test_post_hold();
  qpn_t     long_list [$];
  bit [1:0] long_plane [$];
  qpn_t     filler [$];
  bit [1:0] filler_plane [$];
  cycle_limit = cycle + 50000;
  setup(8);
  connection_list(0, 3, 1, 1, long_list, long_plane);
  post_hold_step("post hold, free lanes", long_list, filler);
  long_list.delete();
  long_plane.delete();
  connection_list(4, 3, 1, 1, long_list, long_plane);
  connection_list(8, 36, 1, 1, filler, filler_plane);
  post_hold_step("post hold, full lanes", long_list, filler);

  // the held posts name the down plane, so that each chains a job behind a
  // job that has read its state with count 8
  long_list.delete();
  long_plane.delete();
  filler.delete();
  connection_list(44, 3, 1, 1, long_list, long_plane);
  post_hold_step("post hold, posts naming the down plane", long_list, filler, 1);

  // the plane of a job drops while posts go to it
  long_list.delete();
  long_plane.delete();
  connection_list(48, 3, 1, 1, long_list, long_plane);
  post_hold_step("post hold, job plane drops", long_list, filler, 0, 1);
endtask

// CORE RESET DURING A FAILOVER
// The core is reset while jobs read the host ring at a read latency of 64
// cycles and refetches are under way. Nothing of the old connections may be
// sent after the reset, and a drop after it replays the new ones alone.
task automatic test_failover_reset();
  qpn_t     moved [$];
  bit [1:0] moved_plane [$];
  qpn_t     fresh [$];
  bit [1:0] fresh_planes [$];
  longint   delay;
  cycle_limit = cycle + 40000;
  setup(8);
  connection_list(0, 32, 1, 1, moved, moved_plane);
  connection_list(40, 1, 6, 1, moved, moved_plane);
  open_connections(moved, moved_plane);
  fill_each(moved, moved_plane, 15);
  quiet("reset in failover set-up");

  axi_settings(100, 64, 64);
  first_reissue_cycle = -1;
  @(negedge clk);
  plane_up = 4'b1101;
  wait_first_reissue(cycle, 4000, delay);
  wait_cycles(40);
  $display("INFO failover_reset: core reset %0d cycles after the first reissue, %0d descriptors sent, bus %s", 40,
           reissue_taken, memory_idle ? "idle" : "busy");
  @(negedge clk);
  rst_n = 0;
  model.core_reset();
  post_script.delete();
  for (int i = 0; i < 4; i++)
    ack_script[i].delete();
  axi_settings();

  // a start post and four acknowledgments held from the release
  connection_list(20, 4, 2, 0, fresh, fresh_planes);
  connection_list(24, 4, 2, 3, fresh, fresh_planes);
  post(fresh[0], fresh_planes[0], POST_START, 24'h00A000);
  for (int i = 0; i < 4; i++)
    ack(qpn_in_set(30 + i, 4 + i), 24'h000005, 0, ACK_RAW);
  repeat (8) @(negedge clk);
  rst_n = 1;
  wait_cycles(4);
  @(negedge clk);
  if (last_post_cycle != cycle)
    fail("failover_reset: the post held valid from the release of the core reset was not taken at the fourth rising edge");
  wait_scripts();
  quiet("after a reset in mid-failover");

  // new connections, and a drop that replays them alone
  fresh.delete(0);
  fresh_planes.delete(0);
  open_connections(fresh, fresh_planes);
  fill_each(fresh, fresh_planes, 6);
  quiet("new connections after the reset");
  @(negedge clk);
  plane_up = 4'b1100;
  failover_done("drop after a reset in mid-failover");
  @(negedge clk);
  plane_up = 4'b1111;
  quiet("drop after a reset in mid-failover");
endtask

// REFETCHES DURING JOB STATE READS
// Short jobs of plane 1 start one after another while the 64 windows of
// plane 1 in the table are refetched, at a read latency of 30 cycles. The
// evicted windows sit in sets whose resident connections are on plane 0, so
// no way of theirs is busy. Right after the walk the evicted connections of
// all sets but one are acknowledged, so that their own misses fetch them
// while the sequencer's refetches wait, and many refetches find their
// connections resident with more refetches waiting behind. Plane 1 rises
// 300 cycles after the drop, before most refetches are done. A table entry
// keeps its job when the plane rises, so every owed PSN must still be sent,
// also of the set that sees no operation. The acknowledgments come one cycle
// later in each round.
task automatic test_refetch_burst();
  qpn_t     moved [$];
  bit [1:0] moved_plane [$];
  qpn_t     hosts [$];
  bit [1:0] host_plane [$];
  qpn_t     quick [$];
  bit [1:0] quick_plane [$];
  qpn_t     others [$];
  bit [1:0] other_plane [$];
  cycle_limit = cycle + 120000;
  setup(8);
  for (int set = 0; set < 32; set++)
    for (int k = 0; k < 6; k++)
      if (k < 2) begin
        moved.push_back(qpn_in_set(set, k));
        moved_plane.push_back(1);
      end else begin
        hosts.push_back(qpn_in_set(set, k));
        host_plane.push_back(0);
      end
  connection_list(32, 16, 3, 1, quick, quick_plane);
  connection_list(48, 16, 2, 4, others, other_plane);
  foreach (others[i])
    if (other_plane[i] == 1)
      other_plane[i] = 3;
  open_connections(others, other_plane);
  open_connections(quick, quick_plane);
  open_connections(moved, moved_plane);
  fill_windows(others, other_plane, 9);

  for (int round = 0; round < 5; round++) begin
    qpn_t evicted [$];
    fill_each(moved, moved_plane, 2);
    if (round == 0)
      open_connections(hosts, host_plane);
    fill_each(hosts, host_plane, 1);
    fill_windows(quick, quick_plane, 1);
    quiet($sformatf("refetch burst, round %0d set-up", round));
    foreach (moved[i])
      if (model.connection[moved[i]].in_table)
        evicted.push_back(moved[i]);
    $display("INFO refetch_burst: %0d open windows of plane 1 evicted before drop %0d", evicted.size(), round);

    axi_settings(100, 30, 60, 0, 1, 4);
    pool_from(others, other_plane);
    traffic(6, 1, 12);
    wait_cycles(200);
    @(negedge clk);
    plane_up[1] = 0;
    wait_cycles(36 + round);
    foreach (evicted[i])
      if (evicted[i][5:0] != round)
        ack(evicted[i], model.connection[evicted[i]].base);
    wait_cycles(300);
    @(negedge clk);
    plane_up[1] = 1;
    wait_cycles(3000);
    post_pool_on = 0;
    ack_pool_on = 0;
    failover_done($sformatf("refetch burst, round %0d", round));
    axi_settings();
    foreach (quick[i])
      ack(quick[i], model.connection[quick[i]].head_def - 1);
    quiet($sformatf("refetch burst, round %0d", round));
    model.failover_clear();
  end
endtask

// START POST DURING A JOB, THEN A DROP OF THE NEXT JOB'S PLANE
// A post to A on plane 1 is taken while plane 1 is up, and plane 1 drops
// before it is applied, so A owes a job. Once that job sends, a start post
// naming plane 1 ends it and opens a new window that owes a job of its own.
// That job sends the new window on another plane, which drops as soon as the
// posts have settled, while lanes are still busy with windows of plane 1 and
// the ended job may still wait in its lane. The new window must be replayed
// again. Eight rounds, with more lane traffic in each. In the even rounds the
// new window starts 4 to 10 PSNs past the old base, so that it reuses PSNs
// that the ended job has sent or may still send with their old descriptors.
task automatic test_start_during_job_drop();
  qpn_t     filler [$];
  bit [1:0] filler_plane [$];
  cycle_limit = cycle + 80000;
  setup(8);
  for (int round = 0; round < 8; round++) begin
    qpn_t     a_qpn;
    psn_t     opened;
    longint   start;
    int       port;
    rdc_connection c;
    a_qpn = qpn_in_set(round, 1);
    connection_list(8 + 6 * round, 6, 1, 1, filler, filler_plane);
    post(a_qpn, 1, POST_START, urand());
    for (int n = 0; n < 29; n++)
      post(a_qpn, 1);
    wait_scripts();
    open_connections(filler[filler.size() - 6:filler.size() - 1], filler_plane[filler.size() - 6:filler.size() - 1]);
    fill_windows(filler, filler_plane, 8);
    quiet($sformatf("start during a job, round %0d set-up", round));
    c = model.connection[a_qpn];

    // the post's plane drops between its transfer and its application
    start = post_taken;
    post(a_qpn, 1);
    while (post_taken == start)
      @(posedge clk);
    @(negedge clk);
    plane_up[1] = 0;

    // a start post naming the down plane once A's job sends
    start = cycle;
    while (c.sent.num() == 0 && cycle - start < 4000)
      @(posedge clk);
    if (c.sent.num() == 0) begin
      fail($sformatf("start during a job, round %0d: the job of QPN %06h sent nothing", round, a_qpn));
      break;
    end
    wait_cycles(round);
    opened = round % 2 == 0 ? c.base_def + 4 + round : urand();
    post(a_qpn, 1, POST_START, opened);
    post(a_qpn, 1);
    post(a_qpn, 1);
    wait_scripts();

    // the job of the new window sends it, then its plane drops
    start = cycle;
    while (!(c.sent.exists(opened + 2) && c.quiet()) && cycle - start < 4000)
      @(posedge clk);
    if (!c.sent.exists(opened + 2)) begin
      fail($sformatf("start during a job, round %0d: the new window of QPN %06h was not sent", round, a_qpn));
      break;
    end
    port = c.plane;
    void'(model.owed_check(c, $sformatf("start during a job, round %0d, first jobs", round)));
    model.failover_clear_one(c);
    @(negedge clk);
    plane_up[port] = 0;
    $display("INFO start_during_job_drop: round %0d, QPN %06h sent its new window on plane %0d, which drops at cycle %0d",
             round, a_qpn, port, cycle);
    failover_done($sformatf("start during a job, round %0d", round));
    @(negedge clk);
    plane_up = 4'b1111;
    quiet($sformatf("start during a job, round %0d", round));
    model.failover_clear();
    ack(a_qpn, c.head_def - 1);
    foreach (filler[i])
      ack(filler[i], model.connection[filler[i]].head_def - 1);
    quiet($sformatf("start during a job, round %0d closed", round));
  end
endtask

// VICTIM CHOICE AGAINST THE WALK
// In each step a fresh set holds five connections: A on plane 1, three on
// plane 3 made busy by a drop of plane 3 with every reissue port stalled, and
// one evicted with an open window. An acknowledgment that misses for the
// evicted one and the drop of plane 1 come at offsets that move by one cycle
// a step, so that the walk marks A busy just before, in or just after the
// cycle in which the miss chooses A, the only way not busy, as its victim.
// Either A is evicted and refetched for its job, or the miss waits. Every
// window must be replayed with its own descriptors.
task automatic test_victim_vs_job();
  cycle_limit = cycle + 50000;
  setup(8);
  for (int offset = -4; offset <= 4; offset++) begin
    qpn_t     crowd [$];
    bit [1:0] crowd_plane [$];
    qpn_t     resident [$];
    qpn_t     evicted;
    longint   start;
    int       idle;
    connection_list(20 + offset, 1, 5, 0, crowd, crowd_plane);
    open_connections(crowd, crowd_plane);
    fill_each(crowd, crowd_plane, 3);
    quiet($sformatf("victim against the walk, offset %0d set-up", offset));
    evicted = 0;
    foreach (crowd[i])
      if (model.connection[crowd[i]].residency == EVICTED && model.connection[crowd[i]].in_table)
        evicted = crowd[i];
      else
        resident.push_back(crowd[i]);
    if (evicted == 0 || resident.size() != 4) begin
      fail($sformatf("victim against the walk, offset %0d: %0d connections resident and none evicted", offset,
                     resident.size()));
      break;
    end
    post(resident[0], 1);
    for (int k = 1; k < 4; k++)
      post(resident[k], 3);
    quiet($sformatf("victim against the walk, offset %0d planes", offset));

    reissue_ready_all(0);
    @(negedge clk);
    plane_up[3] = 0;
    wait_cycles(60);
    start = cycle + 20;
    ack(evicted, model.connection[evicted].base, 0, ACK_TO, start + offset);
    while (cycle < start)
      @(posedge clk);
    @(negedge clk);
    plane_up[1] = 0;
    wait_cycles(200);
    if (model.connection[resident[0]].record_cycle > start)
      $display("INFO victim_vs_job: acknowledgment %0d cycles after the drop, A evicted", last_ack_cycle[evicted % 4] - start);
    else
      $display("INFO victim_vs_job: acknowledgment %0d cycles after the drop, A stayed resident",
               last_ack_cycle[evicted % 4] - start);
    reissue_ready_all(100);
    idle = 0;
    while (idle < 300) begin
      @(posedge clk);
      idle = reissue_valid == 0 ? idle + 1 : 0;
    end
    model.failover_check($sformatf("victim against the walk, offset %0d", offset));
    @(negedge clk);
    plane_up = 4'b1111;
    quiet($sformatf("victim against the walk, offset %0d", offset));
    model.failover_clear();
    foreach (crowd[i])
      ack(crowd[i], model.connection[crowd[i]].head_def - 1);
    quiet($sformatf("victim against the walk, offset %0d closed", offset));
  end
endtask

// RECORD FETCH BEHIND A REWRITE OF ITS OWN RECORD
// X's record is written twice. The first write is answered long before X is
// fetched back, and the second is still unanswered when X misses again, so
// that X's record read waits in the engine while the record write of that
// miss's victim enters. A start post leaves one descriptor on chip, so each
// connection is closed before it can be chosen, and the victims are taken in
// way order as the only closed ways of the set. Their record writes are then
// the only bursts, and after the core reset of the section they take the
// engine's four burst entries in order: X's answered first record is in
// entry 0 when the victim's record enters entry 3. The read must leave once
// the second write of X's record has its response.
task automatic test_record_wait();
  qpn_t          crowd [$];
  bit [1:0]      crowd_plane [$];
  qpn_t          x_qpn;
  qpn_t          victim;
  rdc_connection x;
  longint        writes_before;
  longint        rings_before;
  longint        start;
  longint        rewrite;
  psn_t          first [6];
  int            latency;
  cycle_limit = cycle + 12000;
  setup(8);
  connection_list(60, 1, 6, 0, crowd, crowd_plane);
  x_qpn = crowd[0];
  x = model.get(x_qpn);
  writes_before = model.record_writes;
  rings_before = model.ring_writes;
  foreach (first[i])
    first[i] = urand();

  // four closed windows fill the set, and a fifth start evicts X from way 0
  for (int i = 0; i < 4; i++) begin
    post(crowd[i], 0, POST_START, first[i]);
    ack(crowd[i], first[i]);
  end
  quiet("record wait set-up");
  post(crowd[4], 0, POST_START, first[4]);
  wait_scripts();
  wait_cycles(64);

  // X is fetched back into way 1 by a post, then closed
  post(x_qpn, 0);
  ack(x_qpn, first[0] + 1);
  quiet("record wait, X fetched");

  // a sixth start evicts X again under slow write responses, and X misses
  // right behind it. X's post comes only after the start has chosen X, so
  // that X is the victim whatever the post's timing.
  latency = 400;
  axi_settings(100, 32, 32, 0, latency, latency);
  start = cycle;
  post(crowd[5], 0, POST_START, first[5]);
  wait_scripts();
  while (last_post_cycle < start)
    @(posedge clk);
  post(x_qpn, 0, POST_NEXT, 0, last_post_cycle + 12);
  wait_scripts();
  while (x.record_cycle < start && cycle - start < 2000)
    @(posedge clk);
  rewrite = x.record_cycle;
  while (x.fetch_cycle < rewrite && cycle - rewrite < latency + 1000)
    @(posedge clk);
  victim = 0;
  foreach (crowd[i])
    if (crowd[i] != x_qpn && model.connection[crowd[i]].record_cycle > rewrite)
      victim = crowd[i];
  $display("INFO cycle %0d: record_wait, QPN %06h record rewritten at %0d, fetched at %0d, victim %06h record written at %0d, %0d record writes and %0d ring writes in the section",
           cycle, x_qpn, rewrite, x.fetch_cycle, victim, victim != 0 ? model.connection[victim].record_cycle : -1,
           model.record_writes - writes_before, model.ring_writes - rings_before);
  if (rewrite < start) begin
    fail($sformatf("record_wait: the start post did not evict QPN %06h within 2000 cycles", x_qpn));
    return;
  end
  if (x.fetch_cycle < rewrite) begin
    fail($sformatf("record_wait: the record of QPN %06h was not fetched within 1000 cycles of the response to its record write",
                   x_qpn));
    return;
  end
  if (victim == 0 || model.connection[victim].record_cycle > rewrite + latency
      || model.record_writes - writes_before != 4 || model.ring_writes != rings_before)
    fail("record_wait: no victim record was written while the fetch waited for the fourth burst entry, so the case was not reached");
  axi_settings();
  quiet("record wait");
endtask

// POST BETWEEN A JOB'S STATE READ AND ITS PLANE
// A window of 24, 16 of them on the host ring, is on plane 1. Plane 1 drops
// with a read latency of 200 cycles, so that the job waits long for its host
// rows before it takes a plane. A post naming plane P, which is up, is taken
// 30 cycles after the drop and is applied long before the first host row can
// return. A first job that sends part of the window but not the post's PSN
// shows that the post came after the state read, since its range then ends
// at the post, or at x = post - 8 where the post's spill cuts it. Where the
// job then takes another plane than P, the post's PSN went out on P only.
// No job is owed for it while P stays up, so no job may send it. P drops
// after that, and the window must be sent again, since the post's plane is in
// the connection's mask and the post is not acknowledged.
task automatic test_post_before_plane();
  qpn_t          a_qpn;
  rdc_connection a;
  bit [1:0]      moved;
  int            reached;
  int            latency;
  cycle_limit = cycle + 15000;
  setup(8);
  a_qpn = qpn_in_set(44, 1);
  a = model.get(a_qpn);
  post(a_qpn, 1, POST_START, urand());
  for (int n = 0; n < 23; n++)
    post(a_qpn, 1);
  wait_scripts();
  latency = 200;
  moved = 0;
  reached = 0;

  for (int round = 0; round < 3; round++) begin
    psn_t   end_psn;
    longint drop_cycle;
    longint post_cycle;
    longint read_cycle;
    longint taken;
    int     first_port;
    int     first_job;
    int     first_sent;
    bit     first_covers;
    psn_t   first_top;
    int     repeat_port;
    int     repeat_job;
    string  end_text;
    string  repeat_text;

    // A back on plane 1 with its window at rest
    if (round > 0)
      post(a_qpn, 1);
    quiet($sformatf("post before plane, round %0d set-up", round));
    model.failover_clear();
    end_psn = a.head_def;
    axi_settings(100, latency, latency);

    // the drop, then the post while the job waits for its host rows
    a.ring_read_cycle = 0;
    taken = post_taken;
    @(negedge clk);
    plane_up[1] = 0;
    drop_cycle = cycle;
    post(a_qpn, moved, POST_NEXT, 0, drop_cycle + 30);
    post_cycle = -1;
    read_cycle = -1;
    while (!a.sent.exists(end_psn) && !(a.sent.exists(end_psn - 1) && cycle - a.last_sent_cycle > 150)
           && cycle - drop_cycle < 1500) begin
      @(posedge clk);
      if (post_cycle < 0 && post_taken > taken)
        post_cycle = last_post_cycle;
      if (read_cycle < 0 && a.ring_read_cycle > drop_cycle)
        read_cycle = a.ring_read_cycle;
    end
    wait_cycles(200);
    axi_settings();

    // the first job, its plane and where it ended
    first_port = -1;
    first_job = -1;
    first_sent = 0;
    first_covers = 0;
    first_top = 0;
    if (a.sends.size() != 0) begin
      first_port = a.sends[0].port;
      first_job = a.sends[0].job;
    end
    foreach (a.sends[i])
      if (a.sends[i].job == first_job) begin
        first_sent++;
        first_top = a.sends[i].psn;
        if (a.sends[i].psn == end_psn)
          first_covers = 1;
      end
    repeat_port = -1;
    repeat_job = -1;
    foreach (a.sends[i])
      if (a.sends[i].psn == end_psn && a.sends[i].job != first_job && repeat_port < 0) begin
        repeat_port = a.sends[i].port;
        repeat_job = a.sends[i].job;
      end
    end_text = first_covers ? "ran past the post"
               : (first_top == end_psn - 1 ? "ended before the post"
                  : (first_top == end_psn - 9 ? "was cut at x" : $sformatf("stopped at %06h", first_top)));
    repeat_text = repeat_port < 0 ? "not sent"
                  : $sformatf("sent by job %0d on plane %0d", repeat_job, repeat_port);
    $display("INFO post_before_plane: round %0d, drop at cycle %0d, post naming plane %0d taken at %0d, first host read at %0d, first job %0d on plane %0d %s, PSN %06h %s while plane %0d stayed up",
             round, drop_cycle, moved, post_cycle, read_cycle, first_job, first_port, end_text, end_psn, repeat_text,
             moved);
    if (first_port < 0 || post_cycle < 0 || read_cycle < 0) begin
      fail($sformatf("post before plane, round %0d: no job, post or host read of QPN %06h was seen", round, a_qpn));
      break;
    end

    // The post is applied within the post hold bound (16 cycles) and the 6
    // stages, well before the job's first host row returns. A post that
    // names another plane than the job's owes no job by itself, and only a
    // drop of P can owe one.
    if (first_sent != 0 && !first_covers && post_cycle + 32 < read_cycle + latency - 1 && first_port != moved) begin
      reached++;
      if (repeat_port >= 0)
        fail($sformatf("post before plane, round %0d: the job of QPN %06h took plane %0d after a post naming plane %0d, and job %0d sent PSN %06h on plane %0d while plane %0d was up",
                       round, a_qpn, first_port, moved, repeat_job, end_psn, repeat_port, moved));
    end
    model.failover_check($sformatf("post before plane, round %0d", round));
    model.failover_clear();

    // The post went out on its own plane, so a drop of that plane replays
    // the window from the base, although the job has moved the connection
    // away.
    if (first_port != moved) begin
      @(negedge clk);
      plane_up[moved] = 0;
      failover_done($sformatf("post before plane, round %0d, drop of plane %0d", round, moved));
      if (!a.sent.exists(end_psn))
        fail($sformatf("post before plane, round %0d: PSN %06h, posted on plane %0d, was not sent again when that plane dropped",
                       round, end_psn, moved));
      model.failover_clear();
    end
    @(negedge clk);
    plane_up = 4'b1111;
    moved = first_port;
  end
  quiet("post before plane");
  if (reached == 0)
    fail("post before plane: no round took the post after the state read and then another plane, so the case was not reached");
endtask

// START POST WHILE AN ENDED JOB STILL HAS ROWS
// A window of 24, 16 of them on the host ring, is on plane 1, and every
// reissue port is stalled when plane 1 drops. The job takes its plane, reads
// its window and fills its queue, and then a start post reopens
// the connection 14 PSNs past the old base, followed by five posts. The new
// window reuses PSNs of both parts of the old one. Once those posts are
// applied, the ports are released. The ended job may send only what had
// left for its queue before the start, which is what the stalled port
// holds: at most the queue and the port register, all of it below the new
// window. In the first step the start names the job's plane, so no job is
// owed and nothing of the new window may be sent. In the second it names
// another plane that is up, and the new window may be sent again, but only
// with its own descriptors.
task automatic test_start_during_job();
  qpn_t          a_qpn;
  rdc_connection a;
  cycle_limit = cycle + 15000;
  setup(8);
  a_qpn = qpn_in_set(46, 1);
  a = model.get(a_qpn);
  for (int step = 0; step < 2; step++) begin
    psn_t     old_base;
    psn_t     opened;
    longint   start;
    longint   released;
    int       port;
    int       queued;
    bit [1:0] plane;

    post(a_qpn, 1, POST_START, urand());
    for (int n = 0; n < 23; n++)
      post(a_qpn, 1);
    wait_scripts();
    quiet($sformatf("start during a job, step %0d set-up", step));
    model.failover_clear();
    old_base = a.base_def;
    opened = old_base + 14;

    reissue_ready_all(0);
    @(negedge clk);
    plane_up[1] = 0;
    start = cycle;
    while (reissue_valid == 0 && cycle - start < 2000)
      @(posedge clk);
    port = -1;
    for (int i = 0; i < 4; i++)
      if (reissue_valid[i])
        port = i;
    if (port < 0) begin
      fail($sformatf("start during a job, step %0d: no reissue shown within 2000 cycles of the drop", step));
      break;
    end
    wait_cycles(200);

    // the start post, and the new window over the old one's PSNs
    plane = port;
    if (step == 1)
      plane = port == 3 ? 2 : 3;
    post(a_qpn, plane, POST_START, opened);
    for (int n = 0; n < 5; n++)
      post(a_qpn, plane);
    wait_scripts();
    while (!a.quiet())
      @(posedge clk);
    wait_cycles(80);
    if (a.sends.size() != 0)
      fail($sformatf("start during a job, step %0d: QPN %06h sent with every port stalled", step, a_qpn));
    released = cycle;
    reissue_ready_all(100);
    wait_cycles(300);

    queued = 0;
    foreach (a.sends[i]) begin
      bit in_new;
      in_new = psn_diff(a.sends[i].psn, opened) < 6;
      if (!a.sends[i].fresh || !in_new)
        queued++;
      if (!a.sends[i].fresh && in_new)
        fail($sformatf("start during a job, step %0d: the ended job sent its old descriptor of PSN %06h at cycle %0d, which the new window reuses",
                       step, a.sends[i].psn, a.sends[i].taken));
      else if (!in_new && psn_diff(a.sends[i].psn, old_base) >= 14)
        fail($sformatf("start during a job, step %0d: the ended job sent PSN %06h at cycle %0d, which had not left before the start",
                       step, a.sends[i].psn, a.sends[i].taken));
      else if (step == 0 && in_new)
        fail($sformatf("start during a job, step %0d: PSN %06h of the new window was sent, which no job owed", step,
                       a.sends[i].psn));
    end
    // The queue and the port register hold at most REISSUE_DEPTH + 1
    // descriptors, and the depth is at most 6.
    if (queued > 7)
      fail($sformatf("start during a job, step %0d: the ended job sent %0d descriptors after the start", step, queued));
    $display("INFO start_during_job: step %0d, QPN %06h job on plane %0d, start at PSN %06h naming plane %0d, %0d sent after the release at cycle %0d, %0d of them from the ended job",
             step, a_qpn, port, opened, plane, a.sends.size(), released, queued);

    model.failover_check($sformatf("start during a job, step %0d", step));
    @(negedge clk);
    plane_up = 4'b1111;
    quiet($sformatf("start during a job, step %0d", step));
    model.failover_clear();
    ack(a_qpn, a.head_def - 1);
    quiet($sformatf("start during a job, step %0d closed", step));
  end
endtask

// ACKNOWLEDGMENT IN THE CYCLE OF A JOB'S SET-UP
// A window of 24, 16 of them on the host ring, is on plane 1. In each step
// plane 1 drops and an acknowledgment of the window's first ten PSNs is taken
// one cycle later than in the step before. The acknowledgment takes effect
// within 7 cycles of its port register and at most 5 more behind the other
// requesters, long before the first host row returns, so no PSN that it
// covers may be sent. The job starts from the base of its state read, so
// DISCARDED moves by exactly 0 when the acknowledgment came before the read
// and by 10 when it came after. The first step that gives 10 after a step
// that gave 0 is the one whose acknowledgment wrote the state in the cycle
// after the read's result, the cycle in which the job is set up.
task automatic test_ack_at_setup();
  qpn_t          a_qpn;
  rdc_connection a;
  bit [31:0]     discarded;
  bit [31:0]     discarded_before;
  int            outcome [int];
  int            reached;
  cycle_limit = cycle + 15000;
  setup(8);
  a_qpn = qpn_in_set(47, 2);
  a = model.get(a_qpn);
  post(a_qpn, 1, POST_START, urand());
  for (int n = 0; n < 23; n++)
    post(a_qpn, 1);
  wait_scripts();
  quiet("ack at set-up, set-up");
  reg_read(REG_COUNTERS + 4 * DISCARDED, discarded_before);

  for (int offset = 1; offset <= 9; offset++) begin
    psn_t   old_base;
    psn_t   old_head;
    longint drop_cycle;
    longint ack_cycle;
    longint read_cycle;
    int     covered_sent;
    int     idle;

    // the window refilled to 24 on plane 1, every post applied
    if (offset > 1) begin
      for (int n = 0; n < 10; n++)
        post(a_qpn, 1);
      wait_scripts();
    end
    while (!a.quiet())
      @(posedge clk);
    wait_cycles(16);
    model.failover_clear();
    old_base = a.base_def;
    old_head = a.head_def;

    a.ring_read_cycle = 0;
    @(negedge clk);
    plane_up[1] = 0;
    drop_cycle = cycle;
    ack(a_qpn, old_base + 9, 0, ACK_TO, drop_cycle + offset);
    read_cycle = -1;
    idle = 0;
    while (idle < 100 && cycle - drop_cycle < 1500) begin
      @(posedge clk);
      if (read_cycle < 0 && a.ring_read_cycle > drop_cycle)
        read_cycle = a.ring_read_cycle;
      idle = (reissue_valid == 0 && a.sent.exists(old_head - 1)) ? idle + 1 : 0;
    end
    wait_scripts();
    ack_cycle = last_ack_cycle[a_qpn % 4];

    covered_sent = 0;
    foreach (a.sends[i])
      if (psn_diff(a.sends[i].psn, old_base) < 10)
        covered_sent++;
    model.failover_check($sformatf("ack at set-up, offset %0d", offset));
    ring_wait(24);
    reg_read(REG_COUNTERS + 4 * DISCARDED, discarded);
    outcome[offset] = discarded - discarded_before;
    discarded_before = discarded;
    $display("INFO ack_at_setup: offset %0d, acknowledgment taken %0d cycles after the drop, first host read %0d cycles after, %0d covered PSNs sent, DISCARDED moved by %0d",
             offset, ack_cycle - drop_cycle, read_cycle - drop_cycle, covered_sent, outcome[offset]);
    if (read_cycle < 0) begin
      fail($sformatf("ack at set-up, offset %0d: no host read of QPN %06h was seen", offset, a_qpn));
      break;
    end
    if (ack_cycle + 12 < read_cycle + 31 && covered_sent != 0)
      fail($sformatf("ack at set-up, offset %0d: %0d PSNs covered by the acknowledgment of PSN %06h taken at cycle %0d were sent",
                     offset, covered_sent, old_base + 9, ack_cycle));
    if (outcome[offset] != 0 && outcome[offset] != 10)
      fail($sformatf("ack at set-up, offset %0d: DISCARDED moved by %0d, expected 0 or 10", offset, outcome[offset]));
    @(negedge clk);
    plane_up[1] = 1;
    model.failover_clear();
  end
  quiet("ack at set-up");

  reached = 0;
  foreach (outcome[offset])
    if (outcome[offset] == 0 && outcome.exists(offset + 1) && outcome[offset + 1] == 10) begin
      reached = 1;
      $display("INFO ack_at_setup: reached at offset %0d, the acknowledgment wrote the state in the cycle of the job's set-up",
               offset + 1);
    end
  if (!reached)
    fail("ack at set-up: no step discarded the covered PSNs right after a step whose state read saw the acknowledgment, so the case was not reached");
endtask

// PLANE MOVES
// A connection posts PSNs 500 to 511 on plane 1, and 512 and 513 on plane 2.
// Plane 1 then drops with all of them unacknowledged. Every descriptor that
// went out on plane 1 is owed, although the connection is now on plane 2. In
// the second step open windows of plane 0 in its set evict the connection
// between the move and the drop, so that its table entry and its context
// record carry the plane mask. In the third the connection's own job sends
// its window on plane P, a post moves it to another plane, and P drops.
task automatic plane_move_step(string name, qpn_t a_qpn, bit evict);
  rdc_connection a;
  qpn_t          crowd [$];
  bit [255:0]    record;
  a = model.get(a_qpn);
  post(a_qpn, 1, POST_START, 24'd500);
  for (int n = 0; n < 11; n++)
    post(a_qpn, 1);
  post(a_qpn, 2);
  post(a_qpn, 2);
  wait_scripts();
  if (evict) begin
    for (int k = 2; k < 12 && a.residency != EVICTED; k++) begin
      crowd.push_back(qpn_in_set(a_qpn[5:0], k));
      post(crowd[crowd.size() - 1], 0, POST_START, urand());
      post(crowd[crowd.size() - 1], 0);
      wait_scripts();
      wait_cycles(300);
    end
    if (a.residency != EVICTED) begin
      fail($sformatf("%s: QPN %06h was not evicted by %0d open windows in its set", name, a_qpn, crowd.size()));
      return;
    end
  end
  quiet({name, " set-up"});
  if (evict) begin
    record = model.memory.read_line(model.record_address(a_qpn), 1);
    $display("INFO plane_move: %s, record of QPN %06h holds base %06h head %06h plane %0d mask %b", name, a_qpn,
             record[23:0], record[47:24], record[49:48], record[54:51]);
    if (record[54:51] != 4'b0110)
      fail($sformatf("%s: record of QPN %06h holds plane mask %b, expected 0110 (planes 1 and 2)", name, a_qpn,
                     record[54:51]));
  end
  model.failover_clear();

  @(negedge clk);
  plane_up[1] = 0;
  failover_done(name);
  for (psn_t p = 24'd500; p != 24'd512; p++)
    if (!a.sent.exists(p))
      fail($sformatf("%s: QPN %06h PSN %06h went out on plane 1 and was not sent again when plane 1 dropped", name,
                     a_qpn, p));
  $display("INFO plane_move: %s, %0d of QPN %06h sent after the drop of plane 1", name, a.sent.num(), a_qpn);
  @(negedge clk);
  plane_up = 4'b1111;
  quiet(name);
  model.failover_clear();
  foreach (crowd[i])
    ack(crowd[i], model.connection[crowd[i]].head_def - 1);
  ack(a_qpn, a.head_def - 1);
  quiet({name, " closed"});
endtask

task automatic test_plane_move();
  qpn_t          b_qpn;
  rdc_connection b;
  int            job_plane;
  bit [1:0]      moved;
  cycle_limit = cycle + 30000;
  setup(8);
  plane_move_step("plane move", qpn_in_set(52, 1), 0);
  plane_move_step("plane move, evicted", qpn_in_set(53, 1), 1);

  // the job's first row puts its plane into the mask
  b_qpn = qpn_in_set(54, 1);
  b = model.get(b_qpn);
  post(b_qpn, 1, POST_START, 24'd700);
  for (int n = 0; n < 9; n++)
    post(b_qpn, 1);
  wait_scripts();
  quiet("plane move by a job set-up");
  model.failover_clear();
  @(negedge clk);
  plane_up[1] = 0;
  failover_done("plane move by a job, first drop");
  job_plane = b.sends.size() != 0 ? b.sends[0].port : -1;
  @(negedge clk);
  plane_up = 4'b1111;
  quiet("plane move by a job, first drop");
  model.failover_clear();
  if (job_plane < 0) begin
    fail($sformatf("plane move by a job: QPN %06h was not sent after the drop of plane 1", b_qpn));
    return;
  end
  moved = job_plane == 2 ? 3 : 2;
  post(b_qpn, moved);
  post(b_qpn, moved);
  wait_scripts();
  quiet("plane move by a job, moved");
  @(negedge clk);
  plane_up[job_plane] = 0;
  failover_done("plane move by a job, second drop");
  for (psn_t p = 24'd700; p != 24'd710; p++)
    if (!b.sent.exists(p))
      fail($sformatf("plane move by a job: QPN %06h PSN %06h went out on plane %0d and was not sent again when that plane dropped",
                     b_qpn, p, job_plane));
  $display("INFO plane_move: job of QPN %06h on plane %0d, posts moved it to plane %0d, %0d sent after the drop of plane %0d",
           b_qpn, job_plane, moved, b.sent.num(), job_plane);
  @(negedge clk);
  plane_up = 4'b1111;
  quiet("plane move by a job");
  model.failover_clear();
endtask

// POSTS OVER AN UNSENT ON-CHIP DESCRIPTOR
// A window of 1000 to 1015 is on plane 1, 1008 to 1015 on chip. Plane 1
// drops, and once the job's host read is on the bus, 16 posts go to the
// connection. Each spills PSN - 8, and the first eight spill on-chip
// descriptors that the job has not sent. The posts must not wait for the
// job, and 1000 to 1015 must still be sent, each once and in PSN order. The
// read latency of 200 cycles keeps the job's on-chip part unsent while the
// posts come. In the second step every plane is down while the posts come,
// and plane 2 rises 300 cycles later.
task automatic post_overwrite_step(string name, qpn_t a_qpn, bit no_plane, inout int hold_max);
  rdc_connection a;
  longint        drop_cycle;
  longint        read_cycle;
  longint        posted_cycle;
  int            hold;
  int            count;
  psn_t          last;
  a = model.get(a_qpn);
  post(a_qpn, 1, POST_START, 24'd1000);
  for (int n = 0; n < 15; n++)
    post(a_qpn, 1);
  wait_scripts();
  quiet({name, " set-up"});
  model.failover_clear();

  axi_settings(100, 200, 200);
  a.ring_read_cycle = 0;
  @(negedge clk);
  plane_up[1] = 0;
  drop_cycle = cycle;
  while (a.ring_read_cycle <= drop_cycle && cycle - drop_cycle < 2000)
    @(posedge clk);
  read_cycle = a.ring_read_cycle;
  if (read_cycle <= drop_cycle) begin
    fail($sformatf("%s: no host read of QPN %06h within 2000 cycles of the drop", name, a_qpn));
    axi_settings();
    return;
  end
  if (no_plane) begin
    @(negedge clk);
    plane_up = 4'b0000;
  end
  post_hold_longest = 0;
  for (int n = 0; n < 16; n++)
    post(a_qpn, 0);
  wait_scripts();
  posted_cycle = last_post_cycle;
  while (!a.quiet())
    @(posedge clk);
  hold = post_hold_longest;
  if (hold > hold_max)
    hold_max = hold;
  if (no_plane) begin
    wait_cycles(300);
    if (a.sends.size() != 0)
      fail($sformatf("%s: QPN %06h sent with every plane down", name, a_qpn));
    @(negedge clk);
    plane_up = 4'b0100;
  end
  failover_done(name);
  axi_settings();

  // 1000 to 1015 in PSN order, each once
  count = 0;
  last = 0;
  foreach (a.sends[i])
    if (psn_diff(a.sends[i].psn, 24'd1000) < 16) begin
      if (count != 0 && !psn_below(last, a.sends[i].psn))
        fail($sformatf("%s: QPN %06h PSN %06h sent at cycle %0d after PSN %06h", name, a_qpn, a.sends[i].psn,
                       a.sends[i].taken, last));
      last = a.sends[i].psn;
      count++;
    end
  if (count != 16)
    fail($sformatf("%s: %0d descriptors of PSNs 1000 to 1015 of QPN %06h were sent, expected 16", name, count, a_qpn));

  // The posts overwrote unsent descriptors only if the job sent nothing
  // before the last of them.
  if (a.sends.size() != 0 && a.sends[0].taken <= posted_cycle)
    fail($sformatf("%s: QPN %06h sent its first descriptor at cycle %0d, before its last post at %0d, so the case was not reached",
                   name, a_qpn, a.sends[0].taken, posted_cycle));
  $display("INFO post_overwrite: %s, host read %0d cycles after the drop, longest post port hold %0d cycles, %0d of 1000 to 1015 sent, %0d sent in all",
           name, read_cycle - drop_cycle, hold, count, a.sends.size());
  if (hold > POST_HOLD_BOUND)
    fail($sformatf("%s: the post port was held for %0d cycles, bound %0d", name, hold, POST_HOLD_BOUND));
  @(negedge clk);
  plane_up = 4'b1111;
  quiet(name);
  model.failover_clear();
  ack(a_qpn, a.head_def - 1);
  quiet({name, " closed"});
endtask

// A post of x + 8 around the crossbar read of x. The window of 1000 to 1015
// is on plane 1 and plane 1 drops. The post of 1016 spills x = 1008 and
// writes its descriptor at x's bank address. Whether it comes before or
// after the crossbar read of x, the reissue of x must carry x's descriptor
// and x's ring slot must hold it. step gives the post's cycle after the drop,
// or no post where it is negative.
task automatic post_after_read_step(string name, qpn_t a_qpn, longint step, output longint x_sent, output int x_host,
                                    output longint post_cycle);
  rdc_connection a;
  longint        drop_cycle;
  longint        start;
  longint        count;
  int            idle;
  int            copies;
  psn_t          x;
  desc_t         stored;
  a = model.get(a_qpn);
  x = 24'd1008;
  post(a_qpn, 1, POST_START, 24'd1000);
  for (int n = 0; n < 15; n++)
    post(a_qpn, 1);
  wait_scripts();
  settle_connection(a);
  wait_cycles(16);
  model.failover_clear();

  @(negedge clk);
  plane_up[1] = 0;
  drop_cycle = cycle;
  post_cycle = -1;
  if (step >= 0) begin
    count = post_taken;
    post(a_qpn, 0, POST_NEXT, 0, drop_cycle + step);
    while (post_taken == count && cycle - drop_cycle < 3000)
      @(posedge clk);
    post_cycle = last_post_cycle - drop_cycle;
  end
  start = cycle;
  idle = 0;
  while (idle < 100 && cycle - start < 3000) begin
    @(posedge clk);
    idle = reissue_valid == 0 && a.sent.exists(24'd1015) ? idle + 1 : 0;
  end
  model.failover_check(name);

  // x sent once, with its own descriptor
  x_sent = -1;
  x_host = -1;
  copies = 0;
  foreach (a.sends[i])
    if (a.sends[i].psn == x) begin
      copies++;
      x_sent = a.sends[i].taken - drop_cycle;
      x_host = a.sends[i].host;
      if (!a.sends[i].fresh)
        fail($sformatf("%s: the reissue of QPN %06h PSN %06h at cycle %0d did not carry the descriptor posted under it",
                       name, a_qpn, x, a.sends[i].taken));
    end
  if (copies != 1)
    fail($sformatf("%s: QPN %06h PSN %06h was sent %0d times, expected once", name, a_qpn, x, copies));
  @(negedge clk);
  plane_up = 4'b1111;
  calm(name);
  if (step >= 0) begin
    stored = model.memory.read_descriptor(model.ring_address(a_qpn, x));
    if (stored != a.descriptor[x])
      fail($sformatf("%s: ring slot of QPN %06h PSN %06h holds %032h, expected %032h", name, a_qpn, x, stored,
                     a.descriptor[x]));
  end
  $display("INFO post_after_read: %s, post %0d cycles after the drop, PSN %06h sent %0d cycles after it with host bit %0d",
           name, post_cycle, x, x_sent, x_host);
  model.failover_clear();
  ack(a_qpn, a.head_def - 1);
  wait_scripts();
  settle_connection(a);
endtask

task automatic test_post_overwrite();
  int     hold_max;
  longint x_sent;
  longint post_cycle;
  longint reference;
  int     x_host;
  int     host_before;
  int     reached;
  cycle_limit = cycle + 60000;
  setup(8);
  hold_max = 0;
  post_overwrite_step("post overwrite", qpn_in_set(56, 1), 0, hold_max);
  post_overwrite_step("post overwrite, no plane up", qpn_in_set(57, 1), 1, hold_max);
  $display("FIGURE post_hold_max %0d", hold_max);

  // The first step has no post and gives the time of x's reissue. The others
  // move the post one cycle later a step, from 22 to 4 cycles before it. The
  // spill wins x's bank over a crossbar read in the same cycle and cuts the
  // job, so x is read back from the ring (host bit set) while the post is
  // early, and comes from the bank once the post is late. The first step
  // that gives a bank read after one that gave a host read had its spill in
  // the cycle after the crossbar read of x.
  post_after_read_step("post after read, no post", qpn_in_set(0, 1), -1, x_sent, x_host, post_cycle);
  reference = x_sent;
  reached = 0;
  host_before = -1;
  for (int k = 22; k >= 4; k--) begin
    post_after_read_step($sformatf("post after read, %0d cycles ahead", k), qpn_in_set(23 - k, 2), reference - k, x_sent,
                         x_host, post_cycle);
    if (host_before == 1 && x_host == 0)
      reached = 1;
    host_before = x_host;
  end
  if (reference < 0)
    fail("post after read: PSN 1008 was not sent in the step without a post");
  else if (!reached)
    fail("post after read: no step read x from the bank right after a step that read it from the ring, so the case was not reached");
  quiet("post after read");
endtask

// Waits until the post and acknowledgment ports hold nothing and every
// operation of the connection is known applied.
task automatic settle_connection(rdc_connection c);
  while (post_valid || ack_valid != 0)
    @(posedge clk);
  while (!c.quiet())
    @(posedge clk);
endtask

// The quiet point without the counter reads over the ring, which take about
// 700 cycles, for sections of many short steps.
task automatic calm(string where, int limit = 20000);
  longint start;
  int     still;
  wait_scripts(limit);
  start = cycle;
  still = 0;
  while (still < 96) begin
    @(posedge clk);
    if (!post_valid && ack_valid == 0 && reissue_valid == 0 && memory_idle && model.settled())
      still++;
    else
      still = 0;
    if (cycle - start > limit) begin
      fail($sformatf("%s: not quiet after %0d cycles", where, limit));
      break;
    end
  end
  model.quiet_check(where);
endtask

// SLOT FREE AFTER A JOB
// Closes A, makes the three other ways of A's set busy with jobs that cannot
// send, and posts a start to a new connection of the set. Its miss can only
// take A's slot, so it completes only if A's slot is no longer busy.
task automatic miss_needs_slot(string name, qpn_t a_qpn);
  qpn_t          others [$];
  bit [1:0]      other_plane [$];
  qpn_t          y_qpn;
  rdc_connection a;
  longint        start;
  a = model.get(a_qpn);
  if (a.head_def != a.base_def)
    ack(a_qpn, a.head_def - 1);
  quiet({name, ", window closed"});
  for (int k = 2; k < 5; k++) begin
    others.push_back(qpn_in_set(a_qpn[5:0], k));
    other_plane.push_back(2);
  end
  open_connections(others, other_plane);
  fill_each(others, other_plane, 2);
  quiet({name, ", three busy ways set-up"});
  model.failover_clear();

  reissue_ready_all(0);
  @(negedge clk);
  plane_up[2] = 0;
  wait_cycles(60);
  y_qpn = qpn_in_set(a_qpn[5:0], 5);
  start = cycle;
  post(y_qpn, 0, POST_START, urand());
  for (int n = 0; n < 4; n++)
    post(y_qpn, 0);
  wait_scripts(3000);
  if (a.record_cycle <= start)
    fail($sformatf("%s: a start post to QPN %06h, whose set has three busy ways, did not evict QPN %06h from the fourth",
                   name, y_qpn, a_qpn));
  else
    $display("INFO %s: QPN %06h evicted at cycle %0d, %0d cycles after the start post to QPN %06h", name, a_qpn,
             a.record_cycle, a.record_cycle - start, y_qpn);
  reissue_ready_all(100);
  failover_done({name, ", three busy ways"});
  @(negedge clk);
  plane_up = 4'b1111;
  quiet({name, ", slot free"});
  model.failover_clear();
endtask

// A VICTIM'S POST ON A PLANE THAT THEN DROPS
// In each step a fresh set holds five connections opened on plane 2: C, three
// made busy by a drop of plane 3 with every reissue port stalled, and one
// evicted with an open window. An acknowledgment for the evicted one misses
// and can only take C as its victim. C posts on plane 0 three cycles before
// that acknowledgment, so that the post completes on the victim, and on
// plane 2 a cycle later, so that C's plane is 2 again. Plane 0 drops 0 to 8
// cycles after the acknowledgment, one cycle later in each step. What C sent
// on plane 0 must be replayed however the drop falls against the choice and
// the record write.
task automatic test_victim_drop();
  int reached;
  cycle_limit = cycle + 70000;
  setup(8);
  reached = 0;
  for (int offset = 0; offset <= 8; offset++) begin
    qpn_t          crowd [$];
    bit [1:0]      crowd_plane [$];
    qpn_t          resident [$];
    qpn_t          evicted;
    qpn_t          c_qpn;
    rdc_connection c;
    psn_t          posted;
    longint        start;
    longint        drop_cycle;
    int            idle;
    string         name;
    name = $sformatf("victim drop, offset %0d", offset);
    connection_list(30 + offset, 1, 5, 2, crowd, crowd_plane);
    open_connections(crowd, crowd_plane);
    fill_each(crowd, crowd_plane, 3);
    calm({name, " set-up"});
    evicted = 0;
    foreach (crowd[i])
      if (model.connection[crowd[i]].residency == EVICTED && model.connection[crowd[i]].in_table)
        evicted = crowd[i];
      else
        resident.push_back(crowd[i]);
    if (evicted == 0 || resident.size() != 4) begin
      fail($sformatf("%s: %0d connections resident and none evicted", name, resident.size()));
      break;
    end
    c_qpn = resident[0];
    c = model.get(c_qpn);
    for (int k = 1; k < 4; k++)
      post(resident[k], 3);
    calm({name, " planes"});
    model.failover_clear();

    reissue_ready_all(0);
    @(negedge clk);
    plane_up[3] = 0;
    wait_cycles(60);
    start = cycle + 20;
    posted = c.head_def;
    post(c_qpn, 0, POST_NEXT, 0, start - 3);
    post(c_qpn, 2, POST_NEXT, 0, start - 2);
    ack(evicted, model.connection[evicted].base, 0, ACK_TO, start);
    while (cycle < start + offset)
      @(posedge clk);
    @(negedge clk);
    plane_up[0] = 0;
    drop_cycle = cycle;
    wait_cycles(200);
    reissue_ready_all(100);
    idle = 0;
    while (idle < 150) begin
      @(posedge clk);
      idle = reissue_valid == 0 ? idle + 1 : 0;
    end
    wait_scripts();

    // the post on plane 0 and every PSN before it
    for (psn_t p = c.base; p != posted + 1; p++)
      if (!c.sent.exists(p))
        fail($sformatf("%s: QPN %06h PSN %06h went out on plane 0 and was not sent again when plane 0 dropped", name,
                       c_qpn, p));
    if (c.record_cycle > drop_cycle && !psn_below(c.record_head, posted + 1))
      reached++;
    $display("INFO victim_drop: offset %0d, QPN %06h posted PSN %06h on plane 0 and the next on plane 2 at cycle %0d, acknowledgment at %0d, drop at %0d, record written at %0d with head %06h, %0d of its PSNs sent",
             offset, c_qpn, posted, last_post_cycle, last_ack_cycle[evicted % 4],
             drop_cycle, c.record_cycle, c.record_head, c.sent.num());
    model.failover_check(name);
    @(negedge clk);
    plane_up = 4'b1111;
    calm(name);
    model.failover_clear();
    foreach (crowd[i])
      ack(crowd[i], model.connection[crowd[i]].head_def - 1);
  end
  quiet("victim drop");
  if (reached == 0)
    fail("victim drop: in no step was C's record, holding the post on plane 0, written after the drop, so the case was not reached");
endtask

// A START POST, THEN A DROP OF THE ENDED JOB'S PLANE
// C's window of 24 is on plane 1. Plane 1 drops with every reissue port
// stalled, so C's job takes a plane P and waits there. A start post naming P
// ends the job, and five posts on P follow. Once they are applied, P drops.
// The new window went out on P and must be replayed, and C's slot must not
// stay busy.
task automatic test_start_then_drop();
  qpn_t          a_qpn;
  rdc_connection a;
  psn_t          opened;
  longint        start;
  int            port;
  cycle_limit = cycle + 30000;
  setup(8);
  a_qpn = qpn_in_set(40, 1);
  a = model.get(a_qpn);
  post(a_qpn, 1, POST_START, 24'd2000);
  for (int n = 0; n < 23; n++)
    post(a_qpn, 1);
  wait_scripts();
  quiet("start then drop set-up");
  model.failover_clear();

  reissue_ready_all(0);
  @(negedge clk);
  plane_up[1] = 0;
  start = cycle;
  port = -1;
  while (port < 0 && cycle - start < 2000) begin
    @(posedge clk);
    for (int i = 0; i < 4; i++)
      if (reissue_valid[i] && reissue_data[i][151:128] == a_qpn)
        port = i;
  end
  if (port < 0) begin
    fail($sformatf("start then drop: no reissue of QPN %06h shown within 2000 cycles of the drop", a_qpn));
    return;
  end
  wait_cycles(100);

  // the start post ends the job, and posts follow on its plane
  opened = 24'd3000;
  post(a_qpn, port, POST_START, opened);
  for (int n = 0; n < 5; n++)
    post(a_qpn, port);
  wait_scripts();
  settle_connection(a);
  wait_cycles(16);
  @(negedge clk);
  plane_up[port] = 0;
  $display("INFO start_then_drop: job of QPN %06h on plane %0d ended by a start post at PSN %06h, plane %0d drops at cycle %0d",
           a_qpn, port, opened, port, cycle);
  wait_cycles(40);
  reissue_ready_all(100);
  failover_done("start then drop");
  for (psn_t p = opened; p != opened + 6; p++)
    if (!a.sent.exists(p))
      fail($sformatf("start then drop: QPN %06h PSN %06h of the new window went out on plane %0d and was not sent again when that plane dropped",
                     a_qpn, p, port));
  @(negedge clk);
  plane_up = 4'b1111;
  quiet("start then drop");
  model.failover_clear();
  miss_needs_slot("start then drop", a_qpn);
endtask

// A CUT JOB, THEN A START POST
// A window of 1000 to 1015 is on plane 1, 1008 to 1015 on chip, at a read
// latency of 200 cycles. Plane 1 drops, and once the job's host read is on
// the bus three posts naming plane 0 spill 1008 to 1010, which the job has
// not read, so the job is cut at 1008. A start post at PSN 5000 then ends it.
// Nothing of the old window may be sent later than 32 cycles after the start
// post or after a PSN of the new window, at most three beats of the ring may
// be read after the start post, and the job must end.
task automatic test_rest_start();
  qpn_t          a_qpn;
  rdc_connection a;
  psn_t          opened;
  longint        drop_cycle;
  longint        start_cycle;
  longint        new_sent;
  longint        count;
  int            beats;
  cycle_limit = cycle + 30000;
  setup(8);
  a_qpn = qpn_in_set(41, 1);
  a = model.get(a_qpn);
  post(a_qpn, 1, POST_START, 24'd1000);
  for (int n = 0; n < 15; n++)
    post(a_qpn, 1);
  wait_scripts();
  quiet("rest after a start post set-up");
  model.failover_clear();

  axi_settings(100, 200, 200);
  a.ring_read_cycle = 0;
  @(negedge clk);
  plane_up[1] = 0;
  drop_cycle = cycle;
  while (a.ring_read_cycle <= drop_cycle && cycle - drop_cycle < 2000)
    @(posedge clk);
  if (a.ring_read_cycle <= drop_cycle) begin
    fail($sformatf("rest after a start post: no host read of QPN %06h within 2000 cycles of the drop", a_qpn));
    axi_settings();
    return;
  end
  for (int n = 0; n < 3; n++)
    post(a_qpn, 0);
  wait_scripts();

  // the start post
  opened = 24'd5000;
  count = post_taken;
  post(a_qpn, 0, POST_START, opened);
  while (post_taken == count)
    @(posedge clk);
  start_cycle = last_post_cycle;
  for (int n = 0; n < 3; n++)
    post(a_qpn, 0);
  wait_scripts();
  settle_connection(a);
  failover_done("rest after a start post");
  axi_settings();

  // nothing of the old window late or after the new one
  new_sent = -1;
  foreach (a.sends[i]) begin
    bit in_new;
    in_new = psn_diff(a.sends[i].psn, opened) < 4;
    if (in_new && new_sent < 0)
      new_sent = a.sends[i].taken;
    if (!in_new && a.sends[i].taken > start_cycle + 32)
      fail($sformatf("rest after a start post: QPN %06h PSN %06h of the old window sent at cycle %0d, the start post was taken at %0d",
                     a_qpn, a.sends[i].psn, a.sends[i].taken, start_cycle));
    else if (!in_new && new_sent >= 0)
      fail($sformatf("rest after a start post: QPN %06h PSN %06h of the old window sent at cycle %0d after PSN %06h of the new one",
                     a_qpn, a.sends[i].psn, a.sends[i].taken, opened));
  end

  // host reads after the start post
  beats = 0;
  foreach (a.ring_read_taken[i])
    if (a.ring_read_taken[i] > start_cycle) begin
      beats += a.ring_read_beats[i];
      $display("INFO rest_start: ring read of QPN %06h at %016h, %0d beats, cycle %0d", a_qpn, a.ring_read_address[i],
               a.ring_read_beats[i], a.ring_read_taken[i]);
    end
  if (beats > 3)
    fail($sformatf("rest after a start post: %0d beats of the ring of QPN %06h read after the start post, whose window holds 4 descriptors",
                   beats, a_qpn));
  $display("INFO rest_start: host read %0d cycles after the drop, start post at cycle %0d, %0d sent in all, %0d ring beats read after the start post",
           a.ring_read_taken.size() != 0 ? a.ring_read_taken[0] - drop_cycle : -1, start_cycle, a.sends.size(), beats);
  @(negedge clk);
  plane_up = 4'b1111;
  quiet("rest after a start post");
  model.failover_clear();
  miss_needs_slot("rest after a start post", a_qpn);
endtask

// A CHAINED JOB WHOSE START LIES BEHIND THE BASE
// A window of 1000 to 1015 is on plane 1. Plane 1 drops and the port of the
// plane that C's job takes is stalled, so the job cannot end. 40 posts naming
// plane 1, still down, owe a further job, and an acknowledgment of 1039 moves
// the base past the job's end of 1016. The first of those posts also spills
// 1008, which may cut the held job. Once the port is released, the job that
// follows, chained or rest, must start its host read at the base.
task automatic test_chain_behind_base();
  qpn_t          a_qpn;
  rdc_connection a;
  psn_t          base;
  addr_t         expected;
  longint        start;
  longint        release_cycle;
  int            port;
  int            first;
  cycle_limit = cycle + 20000;
  setup(8);
  a_qpn = qpn_in_set(42, 1);
  a = model.get(a_qpn);
  post(a_qpn, 1, POST_START, 24'd1000);
  for (int n = 0; n < 15; n++)
    post(a_qpn, 1);
  wait_scripts();
  quiet("chain behind the base set-up");
  model.failover_clear();

  reissue_ready_all(0);
  @(negedge clk);
  plane_up[1] = 0;
  start = cycle;
  port = -1;
  while (port < 0 && cycle - start < 2000) begin
    @(posedge clk);
    for (int i = 0; i < 4; i++)
      if (reissue_valid[i] && reissue_data[i][151:128] == a_qpn)
        port = i;
  end
  if (port < 0) begin
    fail($sformatf("chain behind the base: no reissue of QPN %06h shown within 2000 cycles of the drop", a_qpn));
    return;
  end
  for (int i = 0; i < 4; i++)
    if (i != port)
      reissue_ready_percent[i] = 100;

  // posts that owe a further job, then the base past the job's end
  for (int n = 0; n < 40; n++)
    post(a_qpn, 1);
  wait_scripts();
  settle_connection(a);
  ack(a_qpn, 24'd1039);
  wait_scripts();
  settle_connection(a);
  base = a.base_def;
  release_cycle = cycle;
  reissue_ready_percent[port] = 100;
  failover_done("chain behind the base");

  expected = model.ring_address(a_qpn, base);
  expected[4:0] = 0;
  first = -1;
  foreach (a.ring_read_taken[i])
    if (first < 0 && a.ring_read_taken[i] > release_cycle)
      first = i;
  if (first < 0)
    fail($sformatf("chain behind the base: no host read of QPN %06h after the port of plane %0d was released", a_qpn,
                   port));
  else if (a.ring_read_address[first] != expected)
    fail($sformatf("chain behind the base: the job after the held one of QPN %06h read its ring at %016h, the base %06h is at %016h",
                   a_qpn, a.ring_read_address[first], base, expected));
  $display("INFO chain_behind_base: job of QPN %06h on plane %0d held until cycle %0d, base %06h, first read after it at %016h",
           a_qpn, port, release_cycle, base, first < 0 ? 64'h0 : a.ring_read_address[first]);
  @(negedge clk);
  plane_up = 4'b1111;
  quiet("chain behind the base");
  model.failover_clear();
endtask

// Waits the given cycles and notes whether a descriptor of the connection was
// shown on any reissue port.
task automatic wait_watching(int cycles, qpn_t q, inout bit shown);
  repeat (cycles) begin
    @(posedge clk);
    for (int i = 0; i < 4; i++)
      if (reissue_valid[i] && reissue_data[i][151:128] == q)
        shown = 1;
  end
endtask

// PSNs 1000 to 1015 of a connection, each sent once and in PSN order
function automatic int window_sent_once(string name, qpn_t q, rdc_connection c);
  int   count;
  psn_t last;
  count = 0;
  last = 0;
  foreach (c.sends[i])
    if (psn_diff(c.sends[i].psn, 24'd1000) < 16) begin
      if (count != 0 && !psn_below(last, c.sends[i].psn))
        fail($sformatf("%s: QPN %06h PSN %06h sent at cycle %0d after PSN %06h", name, q, c.sends[i].psn,
                       c.sends[i].taken, last));
      last = c.sends[i].psn;
      count++;
    end
  if (count != 16)
    fail($sformatf("%s: %0d descriptors of PSNs 1000 to 1015 of QPN %06h were sent, expected 16", name, count, q));
  return count;
endfunction

// A BUSY SLOT POSTED ON TWO PLANES
// Six windows of 16 on plane 3 and A's window of four on plane 3, A in the
// last set, so that the walk gives A's job the last entry. Plane 3 drops with
// every reissue port stalled, the filler jobs take the lane heads, and A's job
// waits behind them without a plane. A's window is then acknowledged whole,
// so the job holds the slot with nothing to send. A posts on plane 0 and then
// on plane 1, and plane 0 drops. The post on plane 0 must be sent again,
// although the last post named plane 1 and the job has no plane.
task automatic test_busy_two_planes();
  qpn_t          filler [$];
  bit [1:0]      filler_plane [$];
  qpn_t          a_qpn;
  rdc_connection a;
  psn_t          moved;
  bit            shown;
  cycle_limit = cycle + 10000;
  setup(8);
  connection_list(20, 6, 1, 3, filler, filler_plane);
  open_connections(filler, filler_plane);
  fill_windows(filler, filler_plane, 15);
  a_qpn = qpn_in_set(63, 1);
  a = model.get(a_qpn);
  post(a_qpn, 3, POST_START, 24'd1000);
  for (int n = 0; n < 3; n++)
    post(a_qpn, 3);
  wait_scripts();
  quiet("busy on two planes set-up");
  model.failover_clear();

  reissue_ready_all(0);
  @(negedge clk);
  plane_up[3] = 0;
  shown = 0;
  wait_watching(200, a_qpn, shown);

  // A's job holds the slot with every PSN acknowledged
  ack(a_qpn, 24'd1003);
  wait_scripts();
  settle_connection(a);
  moved = a.head_def;
  post(a_qpn, 0);
  post(a_qpn, 1);
  wait_scripts();
  settle_connection(a);
  wait_watching(16, a_qpn, shown);
  @(negedge clk);
  plane_up[0] = 0;
  $display("INFO busy_two_planes: QPN %06h posted PSN %06h on plane 0 and the next on plane 1, plane 0 drops at cycle %0d, shown before the drop %0d",
           a_qpn, moved, cycle, shown);
  wait_cycles(40);
  reissue_ready_all(100);
  failover_done("busy on two planes");
  if (!a.sent.exists(moved))
    fail($sformatf("busy on two planes: QPN %06h PSN %06h went out on plane 0 and was not sent again when plane 0 dropped",
                   a_qpn, moved));
  if (shown)
    fail($sformatf("busy on two planes: a descriptor of QPN %06h was shown before the drop of plane 0, so its job had a plane and the case was not reached",
                   a_qpn));
  $display("INFO busy_two_planes: %0d sent after the drops", a.sends.size());
  @(negedge clk);
  plane_up = 4'b1111;
  quiet("busy on two planes");
  model.failover_clear();
endtask

// POSTS TO BUSY CONNECTIONS, THEN THEIR PLANE DROPS
// Sixteen windows of seven on plane 3, one connection a set, so that the walk
// gives connection k entry k. Plane 3 drops with every reissue port stalled,
// and all sixteen jobs hold their entries, three at the lane heads and the
// rest waiting without a plane. In round r the connections whose index has
// bit 1 equal to r take one post on plane P, the others none, and P drops.
// P is a plane whose lane head is not posted, since the drop restarts that
// job from the base. Each entry's mask must take the plane of its own slot's
// post, so every post is sent again. Over the two rounds every entry is
// posted once while the entry two apart is not.
task automatic busy_post_round(int round);
  qpn_t          busy [$];
  bit [1:0]      busy_plane [$];
  int            shown [qpn_t];
  qpn_t          posted [$];
  psn_t          posted_psn [$];
  rdc_connection c;
  longint        taken_before;
  int            conflicts [3];
  int            plane;
  string         name;
  name = $sformatf("busy posts, round %0d", round);
  setup(8);
  connection_list(30, 16, 1, 3, busy, busy_plane);
  open_connections(busy, busy_plane);
  fill_windows(busy, busy_plane, 6);
  quiet({name, " set-up"});
  model.failover_clear();

  // every job holds its entry
  reissue_ready_all(0);
  @(negedge clk);
  plane_up[3] = 0;
  taken_before = reissue_taken;
  foreach (busy[i])
    shown[busy[i]] = -1;
  repeat (200) begin
    @(posedge clk);
    for (int port = 0; port < 4; port++)
      if (reissue_valid[port] && shown.exists(reissue_data[port][151:128]))
        shown[reissue_data[port][151:128]] = port;
  end

  // the post plane, away from the posted lane heads
  conflicts = '{0, 0, 0};
  foreach (busy[i])
    if (i[1] == round[0] && shown[busy[i]] >= 0 && shown[busy[i]] < 3)
      conflicts[shown[busy[i]]]++;
  plane = 0;
  for (int p = 1; p < 3; p++)
    if (conflicts[p] < conflicts[plane])
      plane = p;

  // posts to half of the busy connections
  foreach (busy[i])
    if (i[1] == round[0] && shown[busy[i]] != plane) begin
      posted.push_back(busy[i]);
      post(busy[i], plane[1:0]);
    end
  wait_scripts();
  foreach (posted[i]) begin
    c = model.get(posted[i]);
    settle_connection(c);
    posted_psn.push_back(c.head_def - 1);
  end
  if (posted.size() < 7)
    fail($sformatf("%s: %0d of 8 connections posted on plane %0d, so the case was not reached", name,
                   posted.size(), plane));
  wait_cycles(16);
  @(negedge clk);
  plane_up[plane] = 0;
  if (reissue_taken != taken_before)
    fail($sformatf("%s: %0d descriptors left a stalled port before the drop of plane %0d", name,
                   reissue_taken - taken_before, plane));
  $display("INFO busy_post_drop: round %0d posted %0d busy connections on plane %0d, from QPN %06h PSN %06h, plane %0d drops at cycle %0d",
           round, posted.size(), plane, posted[0], posted_psn[0], plane, cycle);

  wait_cycles(40);
  reissue_ready_all(100);
  failover_done(name);
  foreach (posted[i]) begin
    c = model.get(posted[i]);
    if (!c.sent.exists(posted_psn[i]))
      fail($sformatf("%s: QPN %06h PSN %06h went out on plane %0d while its job ran and was not sent again when plane %0d dropped",
                     name, posted[i], posted_psn[i], plane, plane));
  end
  @(negedge clk);
  plane_up = 4'b1111;
  quiet(name);
  model.failover_clear();
endtask

task automatic test_busy_post_drop();
  cycle_limit = cycle + 16000;
  busy_post_round(0);
  next_section();
  busy_post_round(1);
endtask

// A REST JOB WHOSE POSTS' PLANE DROPS
// A window of 1000 to 1015 on plane 1, 1008 to 1015 on chip, at a read
// latency of 200 cycles. Plane 1 drops with every reissue port stalled, and
// once the job shows its first descriptor on plane Q, three posts naming
// another plane B that is up spill 1008 to 1010 and cut the job at 1008. The
// ports are released. Once the job has sent 1007, its rest job reads its
// state and waits for its own host read, and plane B drops. The posts went
// out on B past the rest job's end, and neither job sends on B, so the posts
// must be sent again by a job that follows the rest job.
task automatic test_rest_post_drop();
  qpn_t          a_qpn;
  rdc_connection a;
  longint        start;
  longint        rest_drop;
  int            port;
  int            resent;
  bit [1:0]      moved;
  cycle_limit = cycle + 10000;
  setup(8);
  a_qpn = qpn_in_set(44, 1);
  a = model.get(a_qpn);
  post(a_qpn, 1, POST_START, 24'd1000);
  for (int n = 0; n < 15; n++)
    post(a_qpn, 1);
  wait_scripts();
  quiet("rest post drop set-up");
  model.failover_clear();

  axi_settings(100, 200, 200);
  reissue_ready_all(0);
  @(negedge clk);
  plane_up[1] = 0;
  start = cycle;
  port = -1;
  while (port < 0 && cycle - start < 2000) begin
    @(posedge clk);
    for (int i = 0; i < 4; i++)
      if (reissue_valid[i] && reissue_data[i][151:128] == a_qpn)
        port = i;
  end
  if (port < 0) begin
    fail($sformatf("rest post drop: no reissue of QPN %06h shown within 2000 cycles of the drop", a_qpn));
    reissue_ready_all(100);
    axi_settings();
    return;
  end

  // posts on another plane cut the held job at 1008
  moved = port == 0 ? 2 : 0;
  for (int n = 0; n < 3; n++)
    post(a_qpn, moved);
  wait_scripts();
  settle_connection(a);
  reissue_ready_all(100);

  // the rest job has read its state and waits for its host read
  start = cycle;
  while (!a.sent.exists(24'd1007) && cycle - start < 3000)
    @(posedge clk);
  wait_cycles(60);
  if (!a.sent.exists(24'd1007) || a.sent.exists(24'd1008))
    fail($sformatf("rest post drop: QPN %06h had %s 1007 and %s 1008 when plane %0d was to drop, so the case was not reached",
                   a_qpn, a.sent.exists(24'd1007) ? "sent" : "not sent", a.sent.exists(24'd1008) ? "sent" : "not sent",
                   moved));
  @(negedge clk);
  plane_up[moved] = 0;
  rest_drop = cycle;
  failover_done("rest post drop");
  axi_settings();

  resent = 0;
  for (psn_t p = 24'd1016; p != 24'd1019; p++)
    if (!a.sent.exists(p))
      fail($sformatf("rest post drop: QPN %06h PSN %06h went out on plane %0d and was not sent again when that plane dropped",
                     a_qpn, p, moved));
  foreach (a.sends[i])
    if (a.sends[i].taken > rest_drop && psn_diff(a.sends[i].psn, 24'd1000) < 16)
      resent++;
  $display("INFO rest_post_drop: job on plane %0d cut by posts on plane %0d, which dropped at cycle %0d, %0d of 1000 to 1015 sent after it, %0d sent in all",
           port, moved, rest_drop, resent, a.sends.size());
  @(negedge clk);
  plane_up = 4'b1111;
  quiet("rest post drop");
  model.failover_clear();
endtask

// A REST JOB CUT AGAIN
// A window of 1000 to 1015 on plane 1, 1008 to 1015 on chip, at a read
// latency of 200 cycles and with write responses 300 cycles late. Plane 1
// drops, and after each host read of the connection three posts naming plane
// 0 spill the next three on-chip descriptors that the job has not read: the
// first job is cut at 1008, its rest job at 1011 and the next at 1014. Every
// rest job's host part was spilled by the posts just before it, so its read
// waits for those writes. 1000 to 1015 must be sent once each and in PSN
// order, and nothing past 1015, since no post was on a plane that dropped.
task automatic test_rest_chain();
  qpn_t          a_qpn;
  rdc_connection a;
  longint        drop_cycle;
  longint        read_cycle;
  int            reads;
  cycle_limit = cycle + 14000;
  setup(8);
  a_qpn = qpn_in_set(45, 1);
  a = model.get(a_qpn);
  post(a_qpn, 1, POST_START, 24'd1000);
  for (int n = 0; n < 15; n++)
    post(a_qpn, 1);
  wait_scripts();
  quiet("rest chain set-up");
  model.failover_clear();

  axi_settings(100, 200, 200, 0, 300, 300);
  a.ring_read_cycle = 0;
  @(negedge clk);
  plane_up[1] = 0;
  drop_cycle = cycle;
  read_cycle = drop_cycle;
  for (int round = 0; round < 3; round++) begin
    while (a.ring_read_cycle <= read_cycle && cycle - read_cycle < 3000)
      @(posedge clk);
    if (a.ring_read_cycle <= read_cycle) begin
      fail($sformatf("rest chain: no host read of QPN %06h within 3000 cycles, round %0d", a_qpn, round));
      break;
    end
    read_cycle = a.ring_read_cycle;
    for (int n = 0; n < 3; n++)
      post(a_qpn, 0);
    wait_scripts();
  end
  failover_done("rest chain");
  axi_settings();

  void'(window_sent_once("rest chain", a_qpn, a));
  foreach (a.sends[i])
    if (psn_diff(a.sends[i].psn, 24'd1016) < 9)
      fail($sformatf("rest chain: QPN %06h PSN %06h, past the end of the first job, was sent at cycle %0d", a_qpn,
                     a.sends[i].psn, a.sends[i].taken));
  reads = 0;
  foreach (a.ring_read_taken[i])
    if (a.ring_read_taken[i] > drop_cycle) begin
      reads++;
      $display("INFO rest_chain: ring read of QPN %06h at %016h, %0d beats, cycle %0d", a_qpn, a.ring_read_address[i],
               a.ring_read_beats[i], a.ring_read_taken[i]);
    end
  if (reads < 4)
    fail($sformatf("rest chain: %0d host reads of QPN %06h after the drop, expected one for the job and one for each of three rest jobs, so the case was not reached",
                   reads, a_qpn));
  $display("INFO rest_chain: %0d host reads after the drop, %0d sent in all", reads, a.sends.size());
  @(negedge clk);
  plane_up = 4'b1111;
  quiet("rest chain");
  model.failover_clear();
  ack(a_qpn, a.head_def - 1);
  quiet("rest chain closed");
endtask

// A SECOND DROP
// A window of 700 to 709 on plane 1. Plane 1 drops and the job sends the
// window on plane P. Plane 1 rises, nothing is posted, and P drops: the
// window went out on P and must be sent again.
task automatic test_second_drop();
  qpn_t          a_qpn;
  rdc_connection a;
  int            job_plane;
  cycle_limit = cycle + 14000;
  setup(8);
  a_qpn = qpn_in_set(55, 1);
  a = model.get(a_qpn);
  post(a_qpn, 1, POST_START, 24'd700);
  for (int n = 0; n < 9; n++)
    post(a_qpn, 1);
  wait_scripts();
  quiet("second drop set-up");
  model.failover_clear();
  @(negedge clk);
  plane_up[1] = 0;
  failover_done("second drop, first");
  job_plane = a.sends.size() != 0 ? a.sends[0].port : -1;
  @(negedge clk);
  plane_up = 4'b1111;
  quiet("second drop, first");
  model.failover_clear();
  if (job_plane < 0) begin
    fail($sformatf("second drop: QPN %06h was not sent after the drop of plane 1", a_qpn));
    return;
  end
  @(negedge clk);
  plane_up[job_plane] = 0;
  failover_done("second drop");
  for (psn_t p = 24'd700; p != 24'd710; p++)
    if (!a.sent.exists(p))
      fail($sformatf("second drop: QPN %06h PSN %06h went out on plane %0d and was not sent again when that plane dropped",
                     a_qpn, p, job_plane));
  $display("INFO second_drop: job of QPN %06h on plane %0d, %0d sent after the drop of plane %0d", a_qpn, job_plane,
           a.sent.num(), job_plane);
  @(negedge clk);
  plane_up = 4'b1111;
  quiet("second drop");
  model.failover_clear();
endtask

// A REST JOB IN ITS STATE READ
// A window of 1000 to 1012 on plane 0, 1005 to 1012 on chip, with every
// reissue port stalled. Plane 0 drops, and once the job shows on its port,
// posts of 1013 to 1015 naming plane B spill 1005 to 1007 on three
// consecutive cycles. The stalled port and its queue hold REISSUE_DEPTH + 1
// of the job's descriptors, so the job is cut at the first of those PSNs
// that the crossbar has not read: 1006 at depth 5, and 1005 at depth 2, where
// the job has sent nothing. The ports go ready as the spills are applied, and
// the cut job ends with its last descriptor. While the rest job waits for its
// state read, B drops as that descriptor leaves the port in the first step,
// and in the second a post of 1016 naming plane 0, still down, is taken 3
// cycles after the job's first transfer. Either owes a job that covers 1013
// to the head.
task automatic rest_follow_step(bit by_post);
  qpn_t          a_qpn;
  rdc_connection a;
  longint        drop_cycle;
  longint        shown;
  longint        posted;
  longint        count;
  longint        first_send;
  longint        owed_cycle;
  longint        read_cycle;
  int            port;
  int            bank_sent;
  int            ring_sent;
  bit [1:0]      moved;
  bit            reached;
  psn_t          cut;
  psn_t          owed_end;
  string         seen;
  string         name;
  string         owed;
  name = by_post ? "rest follow, post on a down plane" : "rest follow, drop";
  owed = by_post ? "1016 taken" : "plane dropped";
  setup(8);
  a_qpn = qpn_in_set(46, 1);
  a = model.get(a_qpn);
  post(a_qpn, 0, POST_START, 24'd1000);
  for (int n = 0; n < 12; n++)
    post(a_qpn, 0);
  wait_scripts();
  calm({name, " set-up"});
  model.failover_clear();

  reissue_ready_all(0);
  @(negedge clk);
  plane_up[0] = 0;
  drop_cycle = cycle;
  port = -1;
  while (port < 0 && cycle < drop_cycle + 62) begin
    @(negedge clk);
    for (int i = 0; i < 4; i++)
      if (reissue_valid[i] && reissue_data[i][151:128] == a_qpn)
        port = i;
  end
  shown = cycle;

  // posts on another plane cut the held job
  cut = 24'd1001 + REISSUE_DEPTH;
  if (cut < 24'd1005)
    cut = 24'd1005;
  moved = port == 2 ? 3 : 2;
  count = post_taken;
  for (int n = 0; n < 3; n++)
    post(a_qpn, moved, POST_NEXT, 0, port < 0 ? drop_cycle + 63 : shown + 1);
  wait_scripts();
  while (post_taken < count + 3)
    @(posedge clk);
  posted = last_post_cycle;

  // ports ready behind the spills
  // The first credit that a transfer returns must not reach a read decision before the spill
  // of the cut PSN is applied, 5 cycles after its post's transfer, or the crossbar reads it.
  while (cycle < posted + 3)
    @(negedge clk);
  reissue_ready_all(100);
  first_send = 0;
  while (port >= 0 && first_send == 0 && cycle < posted + 40) begin
    @(negedge clk);
    if (port_send_cycle[port] > posted)
      first_send = port_send_cycle[port];
  end

  // drop or owed post while the rest job reads its state
  if (by_post) begin
    count = post_taken;
    post(a_qpn, 0, POST_NEXT, 0, first_send + 2);
    while (post_taken == count)
      @(posedge clk);
    owed_cycle = last_post_cycle;
    owed_end = 24'd1017;
  end else begin
    while (!a.sent.exists(cut - 1) && cycle < posted + 60)
      @(negedge clk);
    plane_up[moved] = 0;
    owed_cycle = cycle + 1;
    owed_end = 24'd1016;
  end
  failover_done(name);

  for (psn_t p = 24'd1013; p != owed_end; p++)
    if (!a.sent.exists(p))
      fail($sformatf("%s: QPN %06h PSN %06h, posted after the cut while the rest job read its state, was not sent again",
                     name, a_qpn, p));

  // the cut and the rest job's state read
  reached = port >= 0;
  seen = "";
  for (psn_t p = 24'd1005; p != cut; p++) begin
    bank_sent = 0;
    foreach (a.sends[i])
      if (a.sends[i].psn == p && !a.sends[i].host)
        bank_sent++;
    seen = {seen, $sformatf("%0d from the banks %0d times and ", p, bank_sent)};
    if (bank_sent == 0)
      reached = 0;
  end
  ring_sent = 0;
  foreach (a.sends[i])
    if (a.sends[i].psn == cut && a.sends[i].host)
      ring_sent++;
  if (ring_sent == 0)
    reached = 0;
  if (!reached)
    fail($sformatf("%s: job plane %0d, %s%0d from the ring %0d times, so the cut at %0d was not reached", name, port,
                   seen, cut, ring_sent, cut));
  read_cycle = 0;
  foreach (a.ring_read_taken[i])
    if (read_cycle == 0 && a.ring_read_taken[i] > posted)
      read_cycle = a.ring_read_taken[i];
  if (read_cycle == 0 || read_cycle <= owed_cycle)
    fail($sformatf("%s: the rest job's host read came at cycle %0d and the %s at cycle %0d, so the rest job had not waited for its state read",
                   name, read_cycle, by_post ? "post of 1016" : "drop", owed_cycle));
  $display("INFO rest_follow: %s, job of QPN %06h on plane %0d shown %0d cycles after the drop of plane 0, posts on plane %0d taken up to cycle %0d, cut at %0d, first transfer %0d cycles after the last post, %s at cycle %0d, %0d after the first transfer, rest job's host read at cycle %0d, %0d sent in all",
           name, a_qpn, port, shown - drop_cycle, moved, posted, cut, first_send - posted, owed, owed_cycle,
           owed_cycle - first_send, read_cycle, a.sends.size());
  @(negedge clk);
  plane_up = 4'b1111;
  calm(name);
  model.failover_clear();
endtask

task automatic test_rest_follow();
  cycle_limit = cycle + 12000;
  rest_follow_step(0);
  next_section();
  rest_follow_step(1);
endtask

// A START POST APPLIED AS ITS JOB'S PLANE DROPS
// A window of 20 on plane 0. Plane 0 drops with every reissue port stalled,
// and once the job shows a descriptor on plane P, a start post naming P opens
// a new window at PSN 3000. P is first sampled low 4, 5 or 6 cycles after the
// post's transfer, one step each, so that in one step the drop takes effect
// in the cycle in which the post is applied. The post owes a job, and
// exactly one job may send 3000, on a plane that is up.
task automatic start_at_drop_step(int offset);
  qpn_t          a_qpn;
  rdc_connection a;
  longint        start;
  longint        taken;
  longint        count;
  int            port;
  int            sends;
  int            first_port;
  int            first_job;
  longint        first_cycle;
  psn_t          opened;
  string         name;
  name = $sformatf("start at drop, offset %0d", offset);
  setup(8);
  a_qpn = qpn_in_set(47, 1);
  a = model.get(a_qpn);
  post(a_qpn, 0, POST_START, 24'd1000);
  for (int n = 0; n < 19; n++)
    post(a_qpn, 0);
  wait_scripts();
  calm({name, " set-up"});
  model.failover_clear();

  reissue_ready_all(0);
  @(negedge clk);
  plane_up[0] = 0;
  start = cycle;
  port = -1;
  while (port < 0 && cycle - start < 2000) begin
    @(posedge clk);
    for (int i = 0; i < 4; i++)
      if (reissue_valid[i] && reissue_data[i][151:128] == a_qpn)
        port = i;
  end
  if (port < 0) begin
    fail($sformatf("%s: no reissue of QPN %06h shown within 2000 cycles of the drop", name, a_qpn));
    reissue_ready_all(100);
    plane_up = 4'b1111;
    return;
  end

  // the start post, and the drop of its plane
  opened = 24'd3000;
  count = post_taken;
  post(a_qpn, port, POST_START, opened);
  while (post_taken == count)
    @(posedge clk);
  taken = last_post_cycle;
  while (cycle < taken + offset - 1)
    @(negedge clk);
  plane_up[port] = 0;
  wait_cycles(60);
  reissue_ready_all(100);
  failover_done(name);

  sends = 0;
  first_port = -1;
  first_job = -1;
  foreach (a.sends[i])
    if (a.sends[i].psn == opened) begin
      if (sends == 0) begin
        first_port = a.sends[i].port;
        first_job = a.sends[i].job;
        first_cycle = a.sends[i].taken;
      end
      sends++;
      if (sends > 1)
        fail($sformatf("%s: QPN %06h PSN %06h sent by job %0d on plane %0d at cycle %0d and again by job %0d on plane %0d at cycle %0d",
                       name, a_qpn, opened, first_job, first_port, first_cycle, a.sends[i].job, a.sends[i].port,
                       a.sends[i].taken));
    end
  if (sends == 0)
    fail($sformatf("%s: QPN %06h PSN %06h, posted on plane %0d as it dropped, was never sent", name, a_qpn, opened,
                   port));
  $display("INFO start_at_drop: offset %0d, job plane %0d, start post taken at cycle %0d, PSN %06h sent %0d times",
           offset, port, taken, opened, sends);
  @(negedge clk);
  plane_up = 4'b1111;
  calm(name);
  model.failover_clear();
endtask

task automatic test_start_at_drop();
  cycle_limit = cycle + 12000;
  for (int offset = 4; offset <= 6; offset++) begin
    if (offset != 4)
      next_section();
    start_at_drop_step(offset);
  end
endtask

// LONG WINDOWS UNDER PLANE CHANGES
// Twenty connections, one a set, with windows of 120 to 200 at a ring size of
// 256, so that nearly every job has a host part of 56 to 96 rows and
// reserves it in pieces. Posts at 0.4 a cycle name planes that are up, and
// an acknowledgment of base + 39 follows whenever a window reaches 160. The
// planes change 40 times to a random set with at least one plane up. Each
// change comes 0 to 400 cycles after the one before, and once a port shows
// the last descriptor of a job, 3 to 12 cycles after it with that port's
// plane down, so that a job chained behind it dies during its state read
// while the job at the head of the grant order reserves its pieces. Then
// every plane is up and the traffic stops. At least one plane is always up
// and the reissue ports are always ready, so 2,000 cycles without a reissue
// or an AXI read must find STATUS bit 5 clear.
localparam int LONG_WINDOW_CHANGES = 40;
localparam int LONG_WINDOW_STALL = 2000;

// Reads STATUS once `idle` cycles have passed without a reissue or an AXI
// read, at most every `idle` cycles. Sets busy to STATUS bit 5.
task automatic replay_check(int idle, inout longint active_cycle, inout longint moves, inout longint status_cycle,
                            output bit checked, output bit busy);
  longint    now;
  bit [31:0] status;
  checked = 0;
  busy = 0;
  now = reissue_taken + model.ring_reads + model.record_reads;
  if (now != moves)
    active_cycle = cycle;
  moves = now;
  if (cycle - active_cycle < idle || cycle - status_cycle < idle)
    return;
  reg_read(REG_STATUS, status);
  status_cycle = cycle;
  checked = 1;
  busy = status[5];
endtask

task automatic test_long_windows(int unsigned seed);
  qpn_t          list [$];
  bit [1:0]      planes [$];
  psn_t          asked [qpn_t];
  longint        next_change;
  longint        last_change;
  longint        aim_cycle;
  longint        active_cycle;
  longint        status_cycle;
  longint        moves;
  int            aim_port;
  int            changes;
  int            aimed;
  bit [3:0]      up;
  bit            checked;
  bit            busy;
  cycle_limit = cycle + 60000;
  seed_random(seed);
  setup(8);
  connection_list(0, 20, 1, 4, list, planes);
  open_connections(list, planes);
  fill_windows(list, planes, 140);
  calm("long windows set-up");
  model.failover_clear();

  // posts on up planes and acknowledgments of base + 39
  pool_from(list, planes);
  traffic(0, 0, 200, 60, 100);
  ack_pool_on = 0;
  changes = 0;
  aimed = 0;
  aim_port = -1;
  next_change = cycle + urange(0, 400);
  active_cycle = cycle;
  status_cycle = cycle;
  moves = 0;
  while (changes < LONG_WINDOW_CHANGES) begin
    @(negedge clk);
    foreach (list[i]) begin
      rdc_connection c;
      c = model.get(list[i]);
      if (psn_diff(c.head_def, c.base) >= 160 && (!asked.exists(list[i]) || c.base == asked[list[i]] + 1)) begin
        asked[list[i]] = c.base + 39;
        ack(list[i], c.base + 39);
      end
    end

    // the next change, aimed at the end of a job where one shows in time
    if (cycle >= next_change && aim_port < 0 && cycle < next_change + 300)
      for (int p = 0; p < 4; p++)
        if (aim_port < 0 && plane_up[p] && reissue_valid[p] && reissue_ready[p] && reissue_data[p][154]) begin
          aim_port = p;
          aim_cycle = cycle + urange(3, 12);
        end
    if (aim_port >= 0 ? cycle >= aim_cycle : cycle >= next_change + 300) begin
      do begin
        up = urand();
        if (aim_port >= 0)
          up[aim_port] = 0;
      end while (up == 0);
      plane_up = up;
      foreach (list[i]) begin
        int p;
        do
          p = urand() % 4;
        while (!up[p]);
        pool_plane[list[i]] = p;
      end
      if (aim_port >= 0)
        aimed++;
      aim_port = -1;
      changes++;
      next_change = cycle + urange(0, 400);
    end

    replay_check(LONG_WINDOW_STALL, active_cycle, moves, status_cycle, checked, busy);
    if (busy) begin
      fail($sformatf("long windows: no reissue and no AXI read from cycle %0d to %0d with planes %b up, after %0d plane changes, and STATUS bit 5 set",
                     active_cycle, cycle, plane_up, changes));
      return;
    end
  end

  // every plane up, and the replay must run out
  @(negedge clk);
  plane_up = 4'b1111;
  post_pool_on = 0;
  wait_scripts();
  last_change = cycle;
  status_cycle = cycle;
  checked = 0;
  busy = 0;
  while (!checked || busy) begin
    @(negedge clk);
    replay_check(300, active_cycle, moves, status_cycle, checked, busy);
    if (busy && cycle - active_cycle >= LONG_WINDOW_STALL) begin
      fail($sformatf("long windows: no reissue and no AXI read from cycle %0d to %0d with every plane up, and STATUS bit 5 set",
                     active_cycle, cycle));
      return;
    end
    if (cycle - last_change > 40000) begin
      fail("long windows: STATUS bit 5 still set 40000 cycles after the last plane change");
      return;
    end
  end
  $display("INFO long_windows: %0d plane changes, %0d aimed at the end of a job, STATUS bit 5 clear %0d cycles after the last, %0d reissued",
           changes, aimed, cycle - last_change, reissue_taken);
  failover_done("long windows");
  quiet("long windows");
  model.failover_clear();
endtask
