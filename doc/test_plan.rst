Test plan
=========

The testbench (``rdc_tb``) drives ``rdc_top`` at its ports only. It knows
nothing of the pipeline inside, and judges the block by what the interface note
and the specification fix: the transfers on every port, the bytes that reach
host memory, and the counters read over the register ring. A transaction-level
reference model (``tb/rdc_ref_model.sv``) holds every connection, its window,
the descriptors posted to it, the host memory byte for byte and the counters.
Drivers and monitors call the model on each transfer, and the model reports a
mismatch as an ``ERROR`` line with the cycle, the QPN and the PSN. A run ends
with ``BENCH PASS`` when no error was seen and ``BENCH FAIL`` otherwise.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/rdc_ref_model.sv``
     - package ``rdc_ref_pkg``: connections, host memory, post and
       acknowledgment outcomes, spill and record checks, failover obligations,
       counters, the random generator
   * - ``tb/rdc_axi_memory.sv``
     - AXI4 slave memory with set latency and backpressure, reset with
       ``rst_n``, and the bus rules of the interface note
   * - ``tb/rdc_tb.sv``
     - clocks and resets, the post, plane and acknowledgment drivers, the
       reissue monitors, the register ring master and node check, the reset
       window checks, the watchdog
   * - ``tb/rdc_tb_tests.svh``
     - the twelve runs and the sections that follow a core reset in eleven
       of them

The bench builds in Verilator (``--binary --timing``) and in the four-state
simulator from the same sources, with ``tb`` on the include path and a time
scale of 1ns/1ps. It overrides no parameter, writes no file and uses no DPI.
``make sim`` runs every run in the simulator (see ``tools/``), and the sign-off
command runs them in Verilator.

Two constructs are kept out of the model because Verilator 5.046 gets them
wrong, and both once made the Verilator build stall or misjudge while the
four-state runs passed:

- A push, pop or delete on a queue picked by a variable index inside a class
  method is lost. Each port's operations therefore live in an object of their
  own, reached through a plain handle.
- The output arguments of a function call are written only after the whole
  expression. A call whose outputs are tested is therefore a statement of its
  own.

The random stimulus comes from the bench's own generator, but the processes
that draw from it run in another order in each simulator. One seed therefore
gives a different sequence in Verilator and in the four-state simulator.

``+trace`` prints every post and acknowledgment transfer, every change of
``post_ready`` and ``ackN_ready``, every reissue, every record access and every
AXI handshake. A directed step that stalls prints the model's view of the
connection it waits for.

How outcomes are judged
-----------------------

The order between ports is free, so the bench keeps its stimulus inside the
cases whose outcome the interface note fixes, and accepts every outcome it
allows elsewhere.

- Each connection takes its acknowledgments on one port only, so their order
  is kept.
- An operation is taken as applied once its port was ready again 16 cycles
  after the transfer, 48 more cycles passed and the port is ready in that
  cycle. A port held by a miss keeps ready low until every operation it took
  has been applied, so the settling time never ends while the port is low.
  An operation is also taken as applied 1,000 cycles after the transfer, or
  after the end of the port's last hold longer than 16 cycles, if that is
  later.
  An acknowledgment names only PSNs whose post is known applied, so it never
  races its own post.
- A post whose overflow outcome hangs on an acknowledgment in flight is not
  offered. A post with the start bit is offered only with no acknowledgment of
  its connection in flight.
- Where residency decides between ACK_OUT_OF_RANGE and ACK_UNKNOWN (a set that
  held more than four connections), the model accepts either, and checks their
  sum exactly.
- The job number wraps at 16, so the PSN-order check forgets a job when it
  can no longer send: when its plane drops (the port is flushed), and when a
  start post for its connection is taken and again once that post is applied
  (a start ends the job, possibly without a last descriptor). A job whose
  last descriptor is discarded needs no such rule, because the connection's
  next job starts at or past the new base. A job whose first descriptor
  leaves in the two cycles after its plane's drop, which the interface note
  allows, is closed by that descriptor, since the model has already closed
  the port's jobs at the drop.
- A flushed job's number is barred from its port until the port sends
  another job, because the queue would send a leftover ahead of any later
  job. The bar covers only a descriptor that the flushed job could still have
  sent, with its old plane and a PSN past its last one. A later job may take
  the wrapped number and be the first on the port. A restart names the
  flushed plane as its old plane and starts at the base, so it differs in
  one of the two unless the flushed job kept its connection's plane and
  acknowledgments passed its last PSN, which no section drives.
- A post owes a job when its plane is down at its transfer, whatever the
  plane does before the post is applied. The last post of a connection with no
  failover due also owes one when its plane drops after the transfer and stays
  down until the post is known applied, since the post was then either on that
  plane at the drop or applied while it was down. Where the plane rises again
  before that, the job is allowed but not required.
- A start post ends the connection's job, but what the job had already passed
  on may still leave. Descriptors of the ended window are accepted until 64
  cycles after the start post is known applied, without the head and host-bit
  checks. Such a descriptor does not move the connection to its port, and it
  does not count as a send of the new window, even under a PSN that the new
  window reuses.
- Residency is learned from the bus: a record write marks an eviction, and a
  record read a refetch. The bus shows an eviction late, so a record written
  in between is held only to the window since the last start or fetch, and
  the table bound is checked at quiet points.
- The model keeps two plane masks for each connection. The planes that the
  block's mask must hold are set by an accepted post whose plane is up at
  its transfer, and by a reissue on a port while the connection's window is
  open with nothing in flight. The planes that it may hold are set by every
  post, reissue and fetched record. An acknowledgment that empties the window
  clears the first mask at its transfer, and the second once it is known
  applied with nothing else in flight. A drop clears the dropped plane's bit
  in both, the second only for a quiet connection with no failover due. A
  drop owes every PSN from the base up to the last one that went out on the
  dropped plane, where the first mask holds that plane, and the whole window
  where the dropped plane is the connection's own. It allows a job where
  only the second mask holds the plane. The plane of a post that
  names a down plane goes only into the second mask, since nothing went out
  on that plane.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Area
     - Check
   * - Resets
     - every core ready and valid output (``post_ready``, ``ackN_ready``,
       ``reissueN_valid``, ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``,
       ``axi_bready``, ``axi_rready``) is low from the fourth rising edge after
       ``rst_n`` falls to the third after it rises; ``ring_out_valid`` the
       same for ``ring_rst_n``, except for the payload of a frame whose
       header has left, at the fourth edge; a post and four acknowledgments
       held valid from the release of ``rst_n`` are taken at the fourth
       rising edge; a ring request sampled at the third ``ring_clk`` edge
       after ``ring_rst_n`` rises is answered
   * - Post and acknowledgment
     - each outcome against the model, through the counters at quiet points
   * - Reissue
     - descriptor bytes as posted, QPN, old plane, PSN order within a job,
       nothing after the last bit, at most once per PSN unless a job
       restarted, nothing on a plane that has been down for 32 cycles, the
       host bit set for PSNs more than 8 behind the head, valid and data held
       until ready unless the port's plane dropped since the descriptor was
       shown (the flush); nothing of a job that a drop flushed from a port
       leaves that port more than 32 cycles after the drop, until the port
       has sent a descriptor of another job (the port is a queue, so a
       leftover would leave first); for a connection with no post since the drop, the
       host bit set exactly below the on-chip part (after an eviction since
       the drop, below either the old split or the head, the same one for a
       whole job) and the last bit exactly on the PSN before the head at the
       drop
   * - Discard
     - a descriptor covered by an acknowledgment that met no contention is
       sent only among the first 13 descriptors that its port sends after
       the cycle of the acknowledgment's transfer, or after the last cycle
       its acknowledgment port was low, if later; an acknowledgment that met
       contention is held to the same bound only from the end of a hold of
       more than 16 cycles; nothing is sent whose acknowledgment was known
       applied (as above) 32 cycles before, once the reissue port has been
       ready for 64 cycles
   * - Failover
     - every unacknowledged PSN owed by a drop, a post naming a down plane or a
       fetch of a record whose plane or plane mask names one is reissued; a
       drop owes the window of every connection that sent a descriptor on
       the dropped plane that is not yet acknowledged, also after a move to
       another plane or an eviction
   * - AXI
     - at most 8 beats, no 4 KB crossing, write addresses 16-byte and read
       addresses 32-byte aligned, ``axi_wlast`` on the last beat only, no
       strobe before the start or on part of a descriptor, valid and payload
       held until ready, no read issued while an overlapping earlier write
       lacks its response, every access inside a known ring or record
   * - Host ring
     - each written descriptor is the one posted at that PSN, lands in slot
       ``PSN mod 2^RING_LOG2``, and never overwrites a newer PSN; at quiet
       points the ring holds every PSN of ``[base, head - 8)`` and, for an
       evicted connection, of its whole window
   * - Records
     - written with valid set, bits 255:55 zero, and a base and head between
       the applied and the offered state; at quiet points equal to the
       model's window, with a plane mask in bits 54:51 that holds every plane
       the model knows to be in the block's mask; no record fetch for an
       acknowledgment with neither slot nor table entry
   * - Evicted-window table
     - never more than 64 open windows evicted at a quiet point
   * - Register ring
     - every word leaves exactly two ``ring_clk`` cycles after it arrived, hop
       counts drop by one, responses pass unchanged, a request for the node
       comes back as a response with its header kept; ``ring_out_valid`` is
       high for exactly two cycles at a time, also across a ring reset, so a
       frame leaves whole or not at all
   * - Counters
     - read at quiet points and compared with the model: exactly where the
       model knows the outcome, and as a range for JOBS, DISCARDED and
       TABLE_FULL_WAITS
   * - Watchdog
     - each run has a cycle limit of two to three times its passing length
       (25,000 to 90,000 cycles), and a stalled directed step or quiet point
       fails after 20,000 cycles

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Covers
   * - ``+test=workload``
     - 256 connections, four a set, opened with the start bit and filled to
       ten descriptors; then 20,000 cycles with the post port and all four
       acknowledgment ports valid in every cycle, acknowledgments ten PSNs
       behind the head so that every post spills. Prints
       ``FIGURE ops_per_kcycle``.
     - throughput goal, activity for power
   * - ``+test=failover``
     - 96 connections on plane 1 with windows of 10 and 16, eight on chip;
       plane 1 drops with three up, every reissue ready high, one post a cycle
       to full windows on the other planes from 700 cycles before the drop.
       Prints ``FIGURE posts_per_kcycle_before_drop`` (the last 500 of those
       cycles), ``failover_desc_per_kcycle``, ``failover_posts_per_kcycle``
       and ``failover_post_hold_max`` (the longest post port hold from the
       drop), and fails when the posts figure is below 80% of the rate before
       the drop. Both failover rates count what was taken from the cycle of
       the first reissue to that of the last, and divide by that span.
     - failover goal, DR9
   * - ``+test=miss_evict``
     - eight connections in one set churned so that a long window is evicted
       and refetched into a slot last used by another, then its plane drops;
       five connections in one set under posts and acknowledgments every cycle;
       the evicted-window table filled (16 sets of 8), a start post that must
       wait, an acknowledgment miss that must not, acknowledgments of unknown
       connections
     - DR1, DR2, DR3 (full-table wait), DR7, change 1
   * - ``+test=failover_evicted``
     - 48 connections on plane 1 in 8 sets of 6, each window filled in turn so
       that open windows are evicted; a refetch in flight as plane 1 drops;
       posts naming the down plane to a connection whose job runs; reissue
       port 1 held low for 600 cycles across a drop of plane 0, then twelve
       rounds of three windows of 5 to 8 with port 1 held for 150 cycles;
       in four sets a start post that allocates a way while a resident QPN,
       opened last in its set and with a tag that differs only in bit 0, is
       acknowledged every cycle, with posts to both right behind it
     - DR3, change 2, queue fill from every entry, tag forwarding
   * - ``+test=failover_acks``
     - 32 windows of 16 on plane 2; acknowledgments every cycle during the
       fill; posts naming plane 2 during the jobs; the plane that took the
       first jobs drops; all planes down for 600 cycles; one plane rises.
       Then one window of 201 (193 on the host ring, so that its job fills
       both staging buffers) whose job loses its plane 14 times, 0 to 143
       cycles after the job's first reissue in steps of 11, with an
       acknowledgment after each drop; then every plane drops at once, JOBS must not move and no reissue
       port may be valid while they are down, and one plane rises
     - discards, chained jobs, change 2, change 4
   * - ``+test=drop_under_load``
     - the workload traffic on 64 connections, with plane 1 dropped in mid-run
       and its connections posting on plane 3 after. The first reissue must
       come within 384 cycles of the drop (256 for the walk and the arbiter
       turn, 128 for the fill at a 32-cycle read latency).
     - DR6, DR9
   * - ``+test=core_reset``
     - traffic at the reset geometry with evictions; ``rst_n`` falls inside a
       write burst; STATUS and a counter read during the reset; a start post
       and four acknowledgments offered for the first cycle after; new
       connections and a drop that must not replay the old ones
     - DR5, reset requirement
   * - ``+test=ring_reset``
     - traffic with a committed geometry (ring size 128); ``ring_rst_n``
       pulses, a read of RING_LOG2 offered for the first ring cycle after, and
       spilling and missing posts at once; a ring reset that cuts a GEOMETRY
       commit frame; hop counts and passing responses; frames whose header
       arrives at the first, second or third ring edge after the reset ends,
       or later, each with a payload that reads as a request for the node
     - DR4, reset requirement
   * - ``+test=spill_order``
     - ring size 16 with windows up to 14, so that rings wrap; a set of six
       for eviction spills from odd and even slots; posts past the ring size;
       posts that spill while a job splits the window
     - DR7, change 5, post overflow
   * - ``+test=backpressure``
     - AXI ready at 40%, read and write latency 1 to 40, read data gaps; the
       write channels stopped for 600 cycles so that the spill queue fills;
       reissue ready at 40% and held low on one port for 800 cycles across a
       drop; gaps on the post and acknowledgment ports; then 2,500 cycles with
       write responses 250 to 400 cycles late, so that misses meet the
       record writes of earlier evictions
     - backpressure on every ready and channel, write-buffer and spill-queue
       holds
   * - ``+test=review_cases``
     - register access, errors and clamping; start bit at a wrapping PSN and
       in mid-window; mismatched posts; syndromes; acknowledgments out of
       range; an acknowledgment then a post to a full window 7 cycles apart
       on each port; bus error responses; an acknowledgment of an evicted
       closed window; a refused commit; posts naming a down plane to a
       resident connection, to an evicted one, to an evicted one while the
       jobs of its set cannot send, and to one that a job moved off that
       plane and that was then evicted; STATUS plane bits; the payload of a
       write to a read-only counter at zero; negative acknowledgments with
       each of the seven codes in bits 55:53, with the low syndrome bits clear
       and set, on every port inside windows of 7, then a drop of their plane
       whose replay must start at the base
     - change 2, change 6, 7-cycle bound, AXI_ERRORS, DR4 (refused commit),
       ACK_NAK
   * - ``+test=random +seed=1``
     - random ring size, latencies, readies, gaps, mismatches, syndromes,
       plane drops and rises (the last phase of each half is always a drop),
       ring resets, and one core reset with new connections after it
     - mix of all the above

Further sections
----------------

The sign-off command takes at most twelve runs, so eleven runs go on after
their own test with one to five more sections. Before each, the bench clears its
stimulus, holds the core in reset for eight cycles, resets the model's core
state and restores the port and memory settings of a fresh run, so the section
commits its own geometry with no slot valid. Each section can also be run
alone as ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Section
     - Drives
     - Covers
   * - ``write_order``, in ``spill_order``
     - four rounds of four connections on plane 1 with windows of 12 to 15,
       fed with posts that spill every time while the write address and data
       channels are ready in 12% of cycles; plane 1 drops with only plane 3
       up, then planes 0 and 3 swap ten times, 30 to 126 cycles apart, so
       that running jobs stop and restart while their host reads wait behind
       the spills of their own connection; posts keep naming plane 1, which
       stays down. Then six connections in one set evicted under the same
       slow writes, a miss of an evicted one right behind its own record
       write, and a drop of their plane. Fails if no read met an unanswered
       write to its own 4 KB page, since the case was then not reached.
     - read after an earlier overlapping write (bus rules of the interface
       note), restart of a running job (change 4), change 5
   * - ``refetch_timing``, in ``failover_evicted``
     - 96 connections on plane 1 in 16 sets of 6, so that 32 open windows
       are evicted, and 32 connections on the other planes and two crowded
       sets of 7 on plane 2 under posts and acknowledgments every cycle,
       with a memory that answers in 4 to 8 cycles; plane 1 drops, and 36
       cycles later every other evicted connection is acknowledged, so that
       its own miss fetches it while the sequencer refetches the table. The
       evicted connections that see no operation must still be replayed
       whole. Two rounds.
     - DR3, a refetch that finds its connection fetched by the
       connection's own operation
   * - ``busy_move``, in ``failover_acks``
     - two connections on plane 0, one with a window of 6 on chip and one with
       a window of 201 evicted to the host ring by open windows in its set;
       plane 0 drops, the reissue ports are stalled once the job shows its
       first descriptor, and a post naming another plane that is up moves the
       connection while the job runs; once the post is applied that plane
       drops, the ports are released, and every PSN up to the moved post must
       be reissued
     - change 2, a connection moved during its job and then dropped (the
       busy slot is skipped by the walk, so its job must chain)
   * - ``ready_low``, in ``failover`` after the first drop
     - 192 windows of 10 and 16 on plane 1; plane 1 drops and the reissue
       ready of plane 3 is held low for 1,000 cycles from the drop. Prints
       ``FIGURE ready_low_planeN_desc_per_kcycle`` for planes 0, 2 and 3 over
       the cycles from the first reissue to the release, and fails unless
       planes 0 and 2 each carry at least 90% of a third of the run's
       ``failover_desc_per_kcycle`` (alone, a third of the goal of 1,900)
     - FX4, a job that takes its plane late so that a stalled plane holds
       one lane at most
   * - ``failover_latency``, in ``failover`` after ``ready_low``
     - the drop of ``failover`` with the memory model's read latency set to
       70 cycles, the latency up to which the goal is to hold (SX9).
       Prints
       ``FIGURE posts_per_kcycle_before_drop_latency``,
       ``failover_desc_per_kcycle_latency``,
       ``failover_posts_per_kcycle_latency`` and
       ``failover_post_hold_max_latency``.
     - the read latency up to which the failover rate is to hold (FX3)
   * - ``victim_race``, in ``miss_evict``
     - one set of five on plane 1 with windows of 40, A resident and closed,
       one of the others evicted; plane 2 is down. Twelve steps take a post
       to A naming plane 2 and an acknowledgment that misses for the evicted
       one at offsets of -3 to 8 cycles. Each step reports whether A's record
       was written with the post in it (the post completed on the victim),
       without it, or not at all (A busy with its job), and A's window must
       be replayed in every step. Fails unless a step that found the post in
       A's record is followed by one that found A busy.
     - a slot chosen as a victim in the cycle in which a post naming a down
       plane completes on it (four-way victim order)
   * - ``record_wait``, in ``miss_evict`` after ``victim_race``
     - six connections of one set on plane 0, each closed right after its
       start post, so that every victim writes its record and nothing else.
       X is evicted, fetched back by a post and closed, then evicted again
       with write responses 400 cycles late, and posted to 12 cycles after
       that start post. X's record read must leave within 1,000 cycles of the
       response to its second record write. Fails as not reached unless
       another victim's record was written while the read waited, with four
       record writes and no ring write in the section.
     - a record fetch that waits for a rewrite of its own record while the
       victim's record write enters the engine, with the first write of the
       record answered in the burst table's entry 0
   * - ``refetch_burst``, in ``drop_under_load``
     - 64 windows of plane 1 evicted in 32 sets of 6 whose resident
       connections are on plane 0, 48 windows of one descriptor on plane 1
       resident in 16 sets, and 32 connections on planes 0 and 3 under posts
       and acknowledgments every cycle, with a read latency of 30 to 60
       cycles; plane 1 drops, 36 to 40 cycles later the evicted connections
       of all sets but one are acknowledged, so that their own misses fetch
       them while the sequencer's refetches wait, and plane 1 rises 300 cycles
       after the drop, before most refetches are done. Every window of the
       table must still be replayed. Five rounds, the acknowledgments one
       cycle later in each.
     - refetches granted during a job's state read and set-up that find their
       connection resident while another refetch waits; a table entry that
       keeps its job after its plane rose
   * - ``failover_reset``, in ``core_reset``
     - 38 windows of 16 on plane 1, six of them in one set so that some are
       evicted; plane 1 drops with a read latency of 64 cycles, and the core
       is reset 40 cycles after the first reissue; a start post and four
       acknowledgments held from the release; new connections on planes 0
       and 3, then a drop of plane 0
     - core reset in mid-failover, nothing of the old jobs after it
   * - ``post_hold``, in ``ring_reset``
     - three windows of 40 (eight on chip) on plane 1, alone and then with
       36 windows of 16 that fill the lanes; plane 1 drops and posts naming
       plane 0 go to the three busy windows every cycle, so that each spills
       a descriptor of the job's window. Then the same posts name plane 1,
       which is down, so that each chains a job behind one that read its
       state at count 8; and the plane of the first job to send drops while
       posts go to it. In all four steps the longest post port hold must stay
       within 16 cycles, and every replay is checked.
     - the post-overflow hold during a job (FX1)
   * - ``post_overwrite``, in ``ring_reset`` after ``post_hold``
     - a window of PSNs 1000 to 1015 on plane 1, 1008 to 1015 on chip, at a
       read latency of 200 cycles; plane 1 drops, and once the job's host
       read is on the bus 16 posts naming plane 0 go to the connection, the
       first eight spilling on-chip descriptors that the job has not sent.
       The longest post port hold must stay within 16 cycles, and 1000 to
       1015 must be sent once each and in PSN order. In a second step every
       plane drops after the host read, nothing may be sent while they are
       down, and plane 2 rises 300 cycles later. Prints
       ``FIGURE post_hold_max``, the longer hold of the two steps. Fails as
       not reached where the job sends its first descriptor before the last
       of the 16 posts is taken. Then a sweep of 19 steps on fresh windows of
       1000 to 1015 with the read latency at 32: the post of 1016, which
       spills x = 1008 and writes x's bank address, moves one cycle a step
       from 22 to 4 cycles before the reissue of x in a step without the
       post. In every step x must be sent once with its own descriptor and
       x's ring slot must hold it. Fails as not reached unless a step in
       which x came from the bank (host bit clear) follows one in which it
       came from the ring.
     - FX1, a post that overwrites an unsent on-chip descriptor; no plane up
       (FR5); SX1 and SX7, the write-buffer bypass judged at the grant and
       the spill in the cycle of the placement count
   * - ``plane_move``, in ``core_reset`` after ``failover_reset``
     - a connection posts PSNs 500 to 511 on plane 1 and 512 and 513 on
       plane 2; plane 1 drops, and every one of 500 to 511 must be sent
       again on a plane that is up. In a second step open windows of plane 0
       in its set evict the connection between the move and the drop, and
       its record must hold the plane mask 0110 in bits 54:51. In a third the
       connection's own job sends its window on plane P after a drop of
       plane 1, two posts move it to another plane, and P drops: every PSN of
       the window must be sent again.
     - FR2 second case (FX2): the plane mask in the slot summary, the
       evicted-window table and the context record, set by posts and by a
       job's first row
   * - ``jobs_in_flight``, in ``backpressure``
     - 48 windows of 10 and 16 on plane 1, acknowledged on every port during
       the fill; plane 1 drops, and once three ports have sent descriptors of
       three connections within four cycles the busiest other plane drops;
       then every plane drops for 400 cycles (JOBS must not move, no reissue
       port valid) and plane 2 rises. Then, with every reissue port stalled,
       plane 1 drops again and the plane that shows the first descriptor drops
       and rises 40 cycles later while the ports stay stalled for 300 cycles
     - several jobs in flight at a drop, a second drop, no plane up,
       acknowledgments during the fill
   * - ``plane_rise``, in ``review_cases``
     - a record fetch of 400 cycles holds the post port; a post naming plane
       2, which is down, is taken behind the miss (or misses itself) and plane
       2 rises 100 cycles later, before the post is applied; then a post naming
       plane 3, which is up, is taken behind a miss and plane 3 drops before
       it is applied. Then plane 2 is low for one sample at a post's transfer,
       or one or two cycles after it, with no miss. Then, in eight steps, two
       posts naming plane 3 wait behind a miss while plane 3 drops and rises
       again, three posts a step, so that the waiting posts pass through
       every entry of the post queue. Fails unless each record read returned
       after the plane changed.
     - the rule that a post whose plane is down at its transfer or at its
       application owes a job
   * - ``victim_drop``, in ``review_cases`` after ``plane_rise``
     - nine steps, each in a fresh set of five opened on plane 2: C, three
       made busy by a drop of plane 3 with every reissue port stalled, one
       evicted; an acknowledgment that misses for the evicted one can only
       take C as its victim. C posts on plane 0 three cycles before it and
       on plane 2 a cycle later, and plane 0 drops 0 to 8 cycles after it.
       Every PSN of C up to the post on plane 0 must be sent again. Fails as
       not reached unless in some step C's record, holding that post, is
       written after the drop.
     - SX2, a drop of a plane in a victim's mask between its choice and its
       record write
   * - ``start_then_drop``, in ``review_cases`` after ``victim_drop``
     - a window of 24 on plane 1; plane 1 drops with every reissue port
       stalled, and once the job shows a descriptor on plane P a start post
       naming P and five posts on P follow. Once they are applied P drops
       and the ports are released: the six PSNs of the new window must be
       sent again. Then the window is closed, the three other ways of its
       set are made busy (windows on plane 2, which drops with the ports
       stalled), and a start post to a new connection of the set must evict
       the closed connection within 3,000 cycles.
     - SX3, an ended job whose plane drops must free its slot and leave its
       follow job
   * - ``rest_start``, in ``review_cases`` after ``start_then_drop``
     - a window of 1000 to 1015 on plane 1 at a read latency of 200 cycles;
       plane 1 drops, and once the job's host read is on the bus three posts
       naming plane 0 spill 1008 to 1010, which cuts the job. A start post
       at PSN 5000 and three posts follow. No PSN of the old window may be
       sent more than 32 cycles after the start post or after a PSN of the
       new window, at most three ring beats of the connection may be read
       after the start post, and the slot must then be free, as in
       ``start_then_drop``.
     - SX4, a start post clears the rest flag
   * - ``chain_behind_base``, in ``review_cases`` after ``rest_start``
     - a window of 1000 to 1015 on plane 1; plane 1 drops with every reissue
       port stalled, and the port of the plane that the job takes stays
       stalled while the others are released. 40 posts naming plane 1, still
       down, owe a further job (the first also spills 1008 and may cut the
       held job), and an acknowledgment of 1039 moves the base past the job's
       end. Once the port is released, the first ring read of the connection,
       by the chained or rest job that follows, must be the beat of the base
       (1040).
     - SX6, a chained job whose start lies behind the base
   * - ``victim_vs_job``, in ``failover_evicted`` after ``refetch_timing``
     - nine steps, each in a fresh set of five: A on plane 1, three on plane 3
       made busy by a drop of plane 3 with every reissue port stalled, one
       evicted on plane 0; an acknowledgment that misses for the evicted one
       and the drop of plane 1 come at offsets of -4 to 4 cycles, so that the
       walk marks A busy around the cycle in which the miss must choose A,
       the only way not busy. Prints whether A was evicted; every window must
       be replayed with its own descriptors.
     - a slot that a job takes in the cycle of a victim choice
   * - ``start_during_job_drop``, in ``failover_acks`` after ``busy_move``
     - eight rounds: a post to A on plane 1 is taken while plane 1 is up and
       plane 1 drops before it is applied; once A's job sends, a start post
       naming plane 1 ends the job and opens a new window of three, in the
       even rounds 4 to 10 PSNs past the old base, so that it reuses PSNs that
       the ended job sends with their old descriptors; once that window has
       been sent on another plane and its posts have settled, that plane
       drops, with 6 to 48 windows of plane 1 keeping the lanes busy. The new
       window must be replayed again.
     - the first counterexample of the protocol models with several jobs in
       flight (a walk that skips a slot held only by an ended job)
   * - ``start_during_job``, in ``failover_acks`` after
       ``start_during_job_drop``
     - two steps: a window of 24 on plane 1 (16 on the host ring) with every
       reissue port stalled; plane 1 drops, and 200 cycles after the job has
       shown its first descriptor a start post reopens the connection 14 PSNs
       past the old base, with five posts after it, so that the new window
       reuses PSNs of both parts of the old one. The ports are released once
       the posts are applied. After the release the ended job may send only
       what its stalled queue held: PSNs below the new window, at most seven
       (a queue of at most 6 and the port register). The start names the
       job's plane in the first step, so nothing of the new window may be
       sent, and another plane that is up in the second, where the new window
       may be sent, with its own descriptors only.
     - an ended job that keeps sending (rule 9 of the protocol models)
   * - ``post_before_plane``, in ``failover_acks`` after ``start_during_job``
     - three rounds: a window of 24 on plane 1 (16 on the host ring) and a
       read latency of 200 cycles; plane 1 drops, and 30 cycles later a post
       naming an up plane P is taken (in each round the plane the job before
       took). Where the first job sends part of the window but not the
       post's PSN, so the post came after its state read, and the job takes
       another plane than P, no job may send the post's PSN while P stays
       up, since a post that names another plane than the job's owes no job
       by itself. The first job ends on the PSN before the post, or on
       ``x - 1`` when the post's spill of ``x`` cuts it, and either end
       counts. P then drops, and the window must be sent again, since P is
       in the connection's mask and the post is not acknowledged. Fails as
       not reached unless one round has the post after the state read,
       applied at least 32 cycles before the first host row could return,
       and a job plane other than P.
     - a job that takes its plane after a post on another plane (rule 19,
       which the plane mask replaced)
   * - ``ack_at_setup``, in ``failover_acks`` after ``post_before_plane``
     - nine steps: a window of 24 on plane 1 (16 on the host ring); plane 1
       drops and an acknowledgment of the window's first ten PSNs is taken 2
       to 10 cycles after the drop, one cycle later in each step. No covered
       PSN may be sent, and DISCARDED must move by exactly 0 (acknowledgment
       before the job's state read) or 10 (after it). Fails as not reached
       unless a step that gave 10 follows one that gave 0.
     - a job entry that takes the state write of its set-up cycle (rule 21)
   * - ``second_drop``, in ``core_reset`` after ``plane_move``
     - a window of 700 to 709 on plane 1; plane 1 drops and the job sends the
       window on plane P; every plane rises, nothing is posted, and P drops.
       Every PSN of the window must be sent again.
     - a job's plane in the mask without a post on it (``FIX_MASK_JOB`` of
       the crossbar model)
   * - ``reset_edge``, in ``core_reset`` after ``second_drop``
     - four core resets, each with the port inputs held valid through it:
       a post and four acknowledgments offered together to idle ports; jobs
       after a drop of plane 1, then of plane 0, with every reissue port
       stalled and a record fetch held on the stalled read address channel;
       the write address and data channels stalled under spilling posts.
       At the fourth rising edge of ``clk`` after ``rst_n`` falls, where the
       core's logic takes its reset, no port may transfer and every core
       valid and ready output must be low. Fails as not reached unless each
       of these outputs was high at the third edge, the last at which a
       transfer may complete, in some reset. The port edges are those of the
       RTL before the repair of the reset edges, which moved the logic's
       reset one edge later and left the ports as they were, so this section
       passes on that RTL too and no port-level test tells the two apart.
     - no transfer at the edge at which the core takes its reset
   * - ``closed_victim``, in ``miss_evict`` after ``record_wait``
     - four sets, each of four connections opened on planes 0 to 3 with
       windows of three, one way closed by an acknowledgment of its last PSN
       (way 0 to 3, one a set); a start post of a fifth connection of the set
       and the post of its next PSN on the next cycle. The closed way must be
       the victim and nothing may spill. Then the same in one set with the
       evicted-window table full (16 sets of 8 opened), where both posts
       must be applied within 3,000 cycles and TABLE_FULL_WAITS must not
       move.
     - the victim order, with the miss's own next post at the tag compare
   * - ``closed_victim_ack``, in ``miss_evict`` after ``closed_victim``
     - twelve steps, each in a fresh set whose acknowledgments arrive on
       ``ack1``. Five connections are opened with a start post and two
       posts each, on planes 0, 1, 2, 3 and 0, and the fifth start evicts
       one of them (E) with its window open. Another resident connection C
       is closed by an acknowledgment of its last PSN. An acknowledgment of
       E's base is then taken 0, 1 or 2 cycles before a post to A, the
       resident connection opened next after C, at A's next PSN on its
       plane. At each spacing C is each of the four resident connections in
       turn. E must be fetched back with C as the victim, with one record
       write and no spill, and no open window may leave the set. Fails as
       not reached unless E's window was open after the fifth start and the
       post followed the acknowledgment by the step's spacing.
     - the victim order behind a miss of another port, with a post to an
       open way at the tag compare
   * - ``empty_record``, in ``miss_evict`` after ``closed_victim_ack``
     - a post without the start bit to a connection whose record reads zero,
       then its acknowledgment, which must count in ACK_UNKNOWN; a GEOMETRY
       commit, which must read 0x4 (accepted); four start posts that fill the
       set, with no record write for the first connection.
     - a post with an empty record leaves the slot invalid
   * - ``ring_cut``, in ``ring_reset`` after ``post_overwrite``
     - a read of this node and a write that passes on, each with
       ``ring_rst_n`` falling half a ring cycle before its header reaches the
       ring input, or one to three cycles later, so that the reset lands
       before, between and after the header and the payload. Every output
       word is held to the frame rule (see Checks in every run), and ID is
       read after each reset.
     - no cut frame at a ring reset
   * - ``busy_two_planes``, in ``drop_under_load`` after ``refetch_burst``
     - six windows of 16 on plane 3 and A's window of four on plane 3, A in
       the last set; plane 3 drops with every reissue port stalled, so that
       the filler jobs hold the lane heads and A's job waits behind them
       without a plane. A's window is acknowledged whole, A posts on plane 0
       and then on plane 1, and plane 0 drops before the ports are released.
       The post on plane 0 must be sent again. Fails as not reached where a
       descriptor of A was shown on a port before that drop.
     - a busy slot whose job has no plane, posted on two planes
       (``FIX_MASK_BUSY``)
   * - ``busy_post_drop``, in ``drop_under_load`` after ``busy_two_planes``
     - two rounds, each after a core reset: sixteen windows of seven on plane
       3, one connection a set; plane 3 drops with every reissue port
       stalled, so that all sixteen jobs hold their entries, three at the
       lane heads and the rest waiting without a plane. In round r the eight
       connections whose index has bit 1 equal to r post once on a plane P
       that no posted lane head took, the other eight not, and P drops before
       the ports are released. Every post must be sent again and nothing else
       owed may be missed. Fails as not reached where fewer than seven
       connections were posted, or where a descriptor left a port before the
       drop.
     - each entry's mask copy takes the posts of its own slot only (SX5,
       rule 27 of the protocol models)
   * - ``rest_chain``, in ``spill_order`` after ``write_order``
     - a window of 1000 to 1015 on plane 1 (1008 to 1015 on chip), a read
       latency of 200 cycles and write responses 300 cycles late; plane 1
       drops, and after each host read of the connection three posts naming
       plane 0 spill the next three on-chip PSNs, so that the job is cut at
       1008 and its rest jobs at 1011 and 1014. Each rest job's host read
       waits for the spills of its own PSNs. 1000 to 1015 must be sent once
       each and in PSN order, and no PSN past 1015. Fails as not reached
       with fewer than four host reads of the connection after the drop.
     - a rest job cut again, its end and its read behind the spill
       (``FIX_REST_END``, ``FIX_READ_ORDER`` of the crossbar model)
   * - ``rest_post_drop``, in ``spill_order`` after ``rest_chain``
     - a window of 1000 to 1015 on plane 1 at a read latency of 200 cycles;
       plane 1 drops with every reissue port stalled, and once the job shows
       a descriptor on plane Q three posts naming another plane B spill 1008
       to 1010 and cut the job. The ports are released, and 60 cycles after
       the job has sent 1007 plane B drops, while the rest job waits for its
       host read. 1016 to 1018 went out on B and must be sent again. Fails as
       not reached unless 1007 was sent and 1008 not at the drop.
     - posts past a rest job's end on a plane that drops
       (``fault_rest_posts``)
   * - ``rest_follow``, in ``spill_order`` after ``rest_post_drop``
     - two steps: a window of 1000 to 1012 on plane 0 (1005 to 1012 on
       chip); plane 0 drops with every reissue port stalled, and once the
       job shows on its port three posts naming another plane B that is up
       spill 1005 to 1007 on consecutive cycles. The stalled port holds
       ``REISSUE_DEPTH`` + 1 of the job's descriptors, so the job is cut at
       1006 at depth 5 and at 1005, before anything was sent, at depth 2.
       The ports are released so that the job's first transfer comes 5
       cycles after the last post, and the cut job ends with its last
       descriptor. While the rest job waits for its state read, B drops as
       that descriptor leaves the port in the first step, and a post of
       1016 naming plane 0, still down, is taken 3 cycles after the job's
       first transfer in the second. 1013 to the head must be sent
       again. Fails as not reached unless every PSN from 1005 up to the
       cut came from the banks and the cut PSN from the ring, and also
       when the rest job's host read came before the drop or the post.
     - a rest job in phase read or wait takes the follow bit of a drop of a
       plane in its mask and of a post that owes a job, at depths 2 and 5
   * - ``start_at_drop``, in ``backpressure`` after ``jobs_in_flight``
     - three steps: a window of 20 on plane 0; plane 0 drops with every
       reissue port stalled, and once the job shows a descriptor on plane P
       a start post naming P opens a new window at PSN 3000. P is first
       sampled low 4, 5 or 6 cycles after the post's transfer, so that in
       one step the drop takes effect in the cycle in which the post is
       applied. PSN 3000 must be sent, by one job only.
     - a start post and the drop of its job's plane in one cycle, at most
       one entry of a slot that is neither dead nor free
   * - ``long_windows``, in ``random`` after the random test, with the
       run's seed
     - twenty connections, one a set, filled to windows of 140 at a ring
       size of 256; posts at 0.4 a cycle on planes that are up, and an
       acknowledgment of base + 39 whenever a window reaches 160, keep the
       windows between 120 and 200. The planes change 40 times, 0 to 400
       cycles apart, to a random set with at least one plane up. Once a
       port shows a descriptor with the last bit, the change comes 3 to 12
       cycles later and takes that port's plane down, so that a job chained
       behind the one that ended dies during its state read. Every plane
       then rises and the traffic stops. 2,000 cycles without a reissue or
       an AXI read, with a plane up, fail when STATUS bit 5 is set, and bit
       5 must clear once the replay has run out. Every replay is checked by
       the model.
     - the grant-order, lane and host-read lists of the sequencer under
       jobs whose host parts take several pieces, with entries that die
       before their state read returns

Protocol model counterexamples
------------------------------

The protocol models with several jobs in flight gave six counterexamples.
Each is answered by a section. The crossbar model's counterexamples are
answered under `Crossbar model counterexamples`_.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Section
     - Note
   * - walk skips a slot held only by an ended job
     - ``start_during_job_drop``
     - reaching the ended job in its lane is not seen at the ports
   * - post whose plane drops and rises between transfer and application
     - ``plane_rise``
     - also with one low sample and no miss
   * - job that takes its plane after a post on another plane
     - ``post_before_plane``
     - no second job while the post's plane stays up, a replay from the base
       when it drops; the plane choice is not seen, so the post is placed
       before it by the host read's latency
   * - ended job that keeps sending
     - ``start_during_job``, ``start_during_job_drop``
     - both reuse PSNs of the ended window; the old-plane mismatches of a
       first form were a fault of the bench (see Results)
   * - job entry that misses the state write of its set-up cycle
     - ``ack_at_setup``
     - no covered PSN may be sent, which one stale descriptor would change,
       and DISCARDED must move by exactly 0 or 10; the set-up cycle is found
       as the step at which that count first gives 10
   * - slot with a job chosen as a victim
     - ``victim_vs_job``
     - the sweep passes from eviction of A to a miss that waits between two
       offsets; the cycle of the walk itself is not seen at the ports

Memory timing
-------------

Unless a run sets it otherwise, the memory model takes every address and data
beat at once, returns read data 32 cycles after the read address at one beat a
cycle, and answers a write 8 cycles after its last beat. These are the
conditions of both throughput figures.

Review cases
------------

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Notes
   * - DR1
     - ``miss_evict``
     - refetched window spilling from a reused slot, then its plane drops;
       ring and reissue bytes against the model
   * - DR2
     - ``miss_evict``
     - one set of five under posts and acknowledgments every cycle
   * - DR3
     - ``failover_evicted``, ``miss_evict``
     - evicted open windows on the dropped plane, a drop during a refetch,
       the full-table wait
   * - DR4
     - ``ring_reset``, ``review_cases``
     - AXI addresses checked against the committed geometry after each ring
       reset; a refused commit
   * - DR5
     - ``core_reset``
     - reset inside a write burst, a miss in the first cycle after
   * - DR6
     - ``drop_under_load``
     - first reissue bound, every window reissued
   * - DR7
     - ``spill_order``, ``miss_evict``
     - overflow and eviction spills with the ring compared byte for byte
   * - DR8
     - ``failover``
     - at the RTL default depth only (see below)
   * - DR9
     - ``failover``, ``drop_under_load``
     - both rates printed

Not covered
-----------

- DR8 asks for the failover figure at ``REISSUE_DEPTH`` 2, 4 and 6. The bench
  may not override parameters, so it measures the default depth only. The
  sweep is a script outside the bench.
- DR10 and DR11 are timing cases with no function to simulate.
- Whether a post after a job's end is held back from the replay is not
  checked, since the job's end is not seen at the ports. The model accepts
  either, and requires only the PSNs owed before.
- The plane that a job takes is checked only to be up, not to follow the
  round-robin order.
- The host and last bits are checked exactly only for connections with no
  post since the drop, since a post between the drop and the job's state read
  moves the job's end and its split, and that read is not seen at the ports.
  Elsewhere the host bit is checked only where it must be set, and the last
  bit only to end its job.
- STATUS bit 5 and the job number sequence are not checked.
- The interface note bounds the covered descriptors only for an
  acknowledgment without contention, and for one behind a port held by a
  miss. Under contention it gives no bound, so those acknowledgments are
  held only to the rule on applied acknowledgments below. The bench sees
  contention only at the ports: an acknowledgment met none when it was the
  only transfer of its cycle, every port was ready, and every earlier
  operation not yet known applied met none either. A turn that the
  sequencer or the miss handler takes is not seen and is assumed to fall
  inside the 7 cycles. The bench also cannot tell a hold by a miss from a
  full port queue. It restarts the count of a bounded acknowledgment after
  every low cycle of its port, and takes only a hold of more than 16 cycles
  as a miss for an acknowledgment that met contention, since a full queue
  gives its port a turn in every round of the arbiter.
- The rule that nothing is sent whose acknowledgment was known applied rests
  on the model's settling time, which the interface note does not give. The
  model assumes that a port's queue drains within 48 cycles of the port being
  ready, and within 1,000 cycles of the transfer or of the end of the port's
  last hold of more than 16 cycles, whatever the port shows. The first
  assumption does not hold for posts while the spill queue throttles them:
  in ``write_order`` a post taken at cycle 1874 reached its bank write at
  about cycle 1990, while the post port was ready again at 1901, 1917 and
  1955 and took six more posts. No check failed on it, since the
  acknowledgments that rest on it are ten PSNs behind the head in that run.
- ``victim_race`` shows the victim race at the ports: the step in which A's
  record last holds the post before a step that leaves A resident. That the
  choice and the completion fall in one cycle there rests on each step moving
  the acknowledgment by one cycle, and on the specification's rule that a
  victim never gets its busy bit. It was confirmed once in a scratch copy of
  the RTL that prints the victim choice: at offset 2 the victim was chosen in
  the cycle in which stage 6 completed the post on it.
- The model moves a connection to the plane of every reissue it sees, so a
  post that moves a busy connection is judged only where no reissue of that
  connection comes between the post and the drop. ``busy_move`` stalls the
  reissue ports for that reason. With the plane mask, a drop of the job's
  plane replays the window as well.
- ``plane_rise`` fails on an RTL that judges the plane of a post only when the
  post is applied: the posts whose plane rose before they were applied get no
  job (``QPN 300a8d PSN 036bc2 was owed a reissue and never sent``). It passes
  on a sequencer that keeps a down bit with each post from its transfer.
- ``start_during_job_drop`` drives the sequence of the models' counterexample,
  but whether the ended job still waits in its lane at the second drop is not
  seen at the ports, so it is not shown that the case was reached.
- In ``jobs_in_flight`` the jobs in flight are seen only as three ports sending
  descriptors of three connections within four cycles. The number of jobs
  whose state reads or host reads are under way is not seen.
- ``post_before_plane`` does not see the job take its plane. A job takes it
  when its first row is about to be read, and no host row can be read before
  its read data returns (the read latency after the host read that the bus
  shows). The section therefore counts a round only where the post was taken
  more than 32 cycles before that, which covers the 6 stages and a post
  hold of at most 16 cycles. A round in which the job takes the post's own
  plane owes no second job either, and whether one follows is not checked.
  Nor is the state read seen. A first job that sends part of the window without the
  post's PSN stands for it, since a post applied before the state read lies
  inside the job's range and no later post of the section can cut it.
- In ``start_during_job`` the interface note does not say whether a start
  post naming another plane than the running job's, which is up, owes the
  new window a job. The design replays it there (the post sets the follow
  bit), and the second step checks only that the new window is sent with its
  own descriptors. The bound of seven descriptors from the ended job rests on
  a reissue queue of at most 6 entries.
- ``ack_at_setup`` does not see the state read. The step in which the
  acknowledgment writes the state in the cycle of the job's set-up is taken
  to be the first one that discards 10 after a step that discarded none,
  which holds because each step moves the acknowledgment by one cycle and no
  other requester is busy. The models' counterexample also has a post of A
  in the cycle before the state read. The section leaves it out, since a post
  moves only the head, and every PSN of the job lies below the head in any
  case. The rule that no covered PSN is sent is applied only where the
  acknowledgment was taken more than 12 cycles (its 7, and 5 behind the
  other requesters of the arbiter) before the first host row could return,
  which every step meets.
- ``failover_latency`` prints its figure and checks every replay, but holds
  the figure to no bound, since the sign-off goal is the figure at 32 cycles.
  Its latency of 70 cycles is the one up to which the goal is to hold (SX9),
  a margin below the 74 cycles at which the cycle model falls under 1,900.
- In traffic that is not directed, a post whose plane drops after its
  transfer and rises again before the post is known applied is allowed a job
  but not required to get one, since the model does not see when the post is
  applied. ``plane_rise`` requires it where the post is known to wait behind
  a miss, or where the drop comes one or two cycles after the transfer.
- The bound of 16 cycles on the post port hold is the bench's own. The
  specification derives the hold from write-buffer room, spill-queue room
  and misses but gives no figure yet, and the sections take the
  specification's figure once it does. The hold is counted from the first
  cycle with ``post_valid`` high and ``post_ready`` low to the next cycle with
  ``post_ready`` high.
- ``post_overwrite`` does not see the cut of a job and its rest job. It
  checks their outcome: no hold, and every PSN of the old window sent once
  and in PSN order. Whether the spilled descriptor went into the job's host
  part or a rest job is not seen.
- ``ready_low`` holds the ready of plane 3 low. Which lane's head job takes
  plane 3 is not seen, and the share of a third of the first drop's rate
  allows for the jobs that wait behind it in its lane.
- The model does not see the block's plane mask. It requires a replay only
  where a post or a job's descriptor certainly went out on the dropped plane
  and no acknowledgment in flight can have emptied the window, and allows one
  wherever the mask may hold the plane.
- Reissues on a plane that has been down for up to 32 cycles are accepted, since
  the interface note fixes no time for the flush of a dropped plane's port.
- The 7-cycle bound is visible only as an acknowledgment and a post seven
  cycles apart. A shorter gap is free in the interface note.
- Scan shift and the four-state check of control outputs after reset are
  scripts of their own.
- The interface note gives no outcome for a frame cut short (valid falling
  after the header), so no run sends one.
- The interface note gives the register's value after the access as the
  payload of every response. For a write to a read-only register the design
  returns zero, which agrees with the note only where the register reads
  zero, so the bench checks that payload only on a counter at zero. The
  disagreement on other read-only registers (ID, STATUS) is open against the
  interface note.

Results
-------

The bench of this round was run on three RTL states: ``rtl/`` as frozen
(commit 577a7ee), and two states of the rewritten failover sequencer with
sixteen jobs in flight (commits 365ca54 and 9cd2595), whose specification
gives the rules that the new sections check. The four-state results come from
``make sim``, the Verilator ones from ``signoff run signoff/rdc.toml --only
design,bench -j 3``. The frozen RTL and 9cd2595 ran the bench of commit
d949a5b, which differs from the final one (b70b436) only in two INFO lines.
365ca54 ran the final bench in the four-state simulator, and in Verilator
inside the coverage and mutant checks, which give no figure unless every run
passes; its plain bench check ran the bench of commit 207dbf4. Each cell gives
the four-state verdict first.

.. list-table::
   :header-rows: 1

   * - Run
     - Frozen RTL
     - Sequencer 365ca54
     - Sequencer 9cd2595
   * - ``workload``
     - pass, pass
     - pass, pass
     - pass, pass
   * - ``failover``
     - fail, fail
     - pass, pass
     - pass, pass
   * - ``miss_evict``
     - pass, pass
     - pass, pass
     - pass, pass
   * - ``failover_evicted``
     - pass, pass
     - pass, pass
     - pass, pass
   * - ``failover_acks``
     - pass, pass
     - pass, pass
     - pass, pass
   * - ``drop_under_load``
     - fail, fail
     - pass, pass
     - pass, pass
   * - ``core_reset``
     - pass, pass
     - pass, pass
     - pass, pass
   * - ``ring_reset``
     - fail, fail
     - pass, pass
     - fail, fail
   * - ``spill_order``
     - pass, pass
     - pass, pass
     - pass, pass
   * - ``backpressure``
     - fail, fail
     - pass, pass
     - pass, pass
   * - ``review_cases``
     - fail, fail
     - pass, pass
     - pass, pass
   * - ``random +seed=1``
     - pass, pass
     - pass, pass
     - pass, pass

The failures, with the first message of each:

.. list-table::
   :header-rows: 1

   * - RTL and run
     - Message
     - Cause
   * - frozen, ``failover``
     - ``failover: 695 posts accepted per 1000 cycles, expected 830 within
       10%``
     - one job at a time
   * - frozen, ``drop_under_load``
     - ``refetch burst, round 2: QPN 301acb PSN 28250a was owed a reissue and
       never sent`` (four-state; round 0 in Verilator)
     - fault of the frozen sequencer, see below
   * - frozen, ``ring_reset``
     - ``post_hold: post hold, free lanes, the post port was held for 84
       cycles, bound 18``
     - the post waits for the copy after the host part
   * - frozen, ``backpressure``
     - ``jobs_in_flight: at most 1 jobs were seen sending at once, three lanes
       were not reached``
     - one job at a time
   * - frozen, ``review_cases``
     - ``held behind a miss, plane rises: QPN 300a8d PSN 471585 was owed a
       reissue and never sent``
     - the plane of a post is judged only when it is applied
   * - 9cd2595, ``ring_reset``
     - ``post_hold: post hold, free lanes, the post port was held for 19
       cycles, bound 18`` (four-state); ``post_hold: post hold, full lanes,
       the post port was held for 81 cycles, as long as a job (72 cycles)``
       (Verilator)
     - the post hold grew between 365ca54 (11 and 17 cycles) and 9cd2595

On the frozen RTL, four of the failures are rules of the rewritten sequencer
and are expected. The fifth is a fault of the frozen sequencer. In
``refetch_burst`` plane 1 rises while refetches of its table entries are
still due. The frozen sequencer then loses the job of an entry whose refetch
was resolved by a refetch operation left over from the entry before, which
clears the entry's refetch bit. The connection's own fetch then finds its
plane up and starts no job. While the plane stays down, as in every earlier
run, that fetch starts the job anyway, which hid the fault.

.. list-table::
   :header-rows: 1

   * - Figure, four-state and Verilator
     - Frozen RTL
     - Sequencer 9cd2595
   * - ``failover_desc_per_kcycle`` (goal 1,900)
     - 148, 150
     - 1,463, 1,463
   * - ``failover_posts_per_kcycle`` (expected about 830)
     - 695, 695
     - 851, 881
   * - ``failover_desc_per_kcycle_lat64``
     - 109, 109
     - 1,459, 1,485
   * - ``failover_posts_per_kcycle_lat64``
     - 692, 688
     - 877, 842
   * - longest post port hold in ``post_hold``, free lanes (bound 18)
     - 84, 84
     - 19, 18
   * - the same, full lanes, against the shortest job of a window of 40
     - 90 against 48, 90 against 48
     - 97 against 102, 81 against 72

On the rewritten sequencer the failover figure stays below its goal at both
latencies, and sequencer 365ca54 gave the same figures. In the four-state
simulator 365ca54 held the post port for 11 cycles with free lanes and 17 with
full lanes. The two steps of ``post_hold`` that check no bound showed long
holds on both states of the sequencer: 342 (365ca54) and 794 and 396 (9cd2595,
four-state and Verilator) cycles with posts that name the down plane, and 589
(365ca54) and 1,668 and 888 (9cd2595) cycles when the plane of a job with held
posts drops before its window copy. The specification bounds the hold only
once the job is placed, so these fail no check, but they are far above the
holds of the frozen RTL in the same steps (66 and 73 cycles).

In Verilator the twelve runs take 27.7 seconds on sequencer 9cd2595 (the
sign-off command's ``rtl_simulation_s``), against the budget of 40.
``failover_evicted`` is now the longest run at about 95,000 cycles.

New checks and where they were seen to fail:

- The replay of posts whose plane rose before they were applied, the posts
  figure, the post hold bound, the three-lane check and the table entry that
  keeps its job after its plane rose, on the frozen RTL (above).
- The post held for the length of a job, on sequencer 9cd2595 (above).
- The victim race detector, in a scratch copy of the bench whose offsets stop
  at 1 (``victim_race: no step found the post completed on the victim next to
  a step that found A busy, so the case was not reached``).
- The plane change check of ``plane_rise``, in a scratch copy of the bench
  with a record fetch of 50 cycles (``plane_rise: held behind a miss, plane
  rises, the fetch ended before the plane changed, so the case was not
  reached``).
- The drop and rise of a post's plane while it waits behind a miss, on a
  scratch copy of sequencer 93a492b whose post queue entry 5 loses its down
  bit at a drop, the survivor of the mutant check below (``plane drops and
  rises behind a miss, step 3: QPN 301acd PSN d61c7e was owed a reissue and
  never sent``).
- The old-window rule after a start post was written for
  ``start_during_job_drop``, whose first form failed on a correct job
  (``reissue port 0 QPN 301ac0 PSN f7bbbc is at or past the head d8d822``).

Coverage
--------

Coverage is measured by ``signoff run signoff/rdc.toml --only coverage`` over
all runs in Verilator. It gives figures only where every run passes, so the
figures of this round come from sequencer 365ca54 with this bench (commit
b70b436), in a scratch copy of the repository, where all twelve runs pass.
The check fails there on its one exclusion, the ``default`` arm of the frozen
staging writer in ``rdc_failover``, which matches nothing in the new sequencer
and has to go with it. Neither the frozen RTL, where five runs fail, nor
sequencer 9cd2595, where ``ring_reset`` fails, was measured.

.. list-table::
   :header-rows: 1

   * - Measure
     - Frozen RTL, bench before this round, eleven runs
     - Sequencer 365ca54, this bench, twelve runs
     - Bar
   * - Lines
     - 99.30 % (1,272 of 1,281)
     - 99.53 % (1,708 of 1,716)
     - 90 %
   * - Branches
     - 97.84 % (543 of 555)
     - 98.54 % (675 of 685)
     - 90 %

Left uncovered in the run of sequencer 365ca54:

- ``rdc_bank_array``, the spill word taken from a write buffer, as before.
- ``rdc_op_arbiter``, the sequencer's turn after lost cycles, as before.
- ``rdc_miss_handler``, a miss waiting for its arbiter grant or for the write
  channel, and a core reset seen while the handler works.
- ``rdc_failover``, the refetch register's idle arm, the end of a host part
  reached while its job is being placed, a state read granted to an entry
  still in phase read, and a core reset seen by an entry. ``failover_reset``
  resets the core in mid-failover, but not in the cycle that this branch
  needs.

Mutants
-------

The mutant check (``signoff run signoff/rdc.toml --only mutants``) needs every
run to pass, so it was run on sequencer 365ca54 in the scratch copy used for
coverage. With the bench of commit 207dbf4 it caught 28 of 30 mutants drawn
over all modules and 18 of 20 in control logic, against bars of 26 and 14,
and set one aside by its own rule. Four survived:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - ``rdc_post_path``, the down bit of post queue entry 5 not set by a
       drop of the post's plane
     - ``plane_rise`` now drops and raises the plane of two posts that wait
       behind a miss, in eight steps that pass the waiting posts through
       every queue entry. Made by hand in a scratch copy of sequencer
       93a492b, the mutant fails the section (see Results), and the unmutated
       copy passes it.
   * - ``rdc_axi_engine``, the reset of the burst table's entered index
       lost
     - not answered in this round. ``core_reset`` and ``failover_reset``
       reset the core inside a write burst and during host reads, and neither
       catches it.
   * - ``rdc_failover``, a staging buffer's access enable stuck at 1 (two
       mutants, control logic)
     - not answered in this round. Whether an access in an idle cycle can
       change an output was not worked out.

With the bench of commit b70b436 the whole check was run again on the same
RTL. It caught 29 of 30 over all modules and 18 of 20 in control logic, and
the queue entry survivor is now caught by ``review_cases``. The other three
survive, and are taken up below.

Survivors on the RTL of record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the check on ``rtl/`` as it stands (commit 8f6ece2) with ``signoff run
signoff/rdc.toml -j 3 --only mutants``. It caught 29 of 30 mutants over all
modules and 18 of 20 in control logic, set aside mutant 19 (a bank's chip
enable stuck at 1) by its own rule, and left the same three survivors. No
section was added for them. For each we worked out whether it can change the
block's ports, and compared what we could with ``make mutant-proofs``. That
target applies a mutant's patch from ``tests/cases/mutants/`` to a copy of its
unit, synthesizes the copy and proves it against the unit as written, from a
reset on (two cycles), with registers free, the scan enable at 0 and the
reset free afterwards, so that a reset in mid-traffic is covered.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Outcome
   * - 10, ``rdc_axi_engine``, ``u_core_reset.sync_n`` stuck at 0 as the
       condition of the reset of ``burst_entered_index``
     - Read as a lost reset, the index keeps its value through a reset. It
       is only used together with ``burst_entered``, which the reset clears
       and which is set only in the cycle after a burst loads the index.
       Read as written, ``sync_n`` at 0 is the asserted reset, so the index
       stays 0 and a burst that enters table entry 1, 2 or 3 while a read
       waits is compared with entry 0 instead.
     - Lost reset: proved equal at the engine's ports
       (``axi_entered_index_lost``). Index held at 0: differs at the
       engine's ports (``axi_entered_index_held_differs``, first on
       ``axi_arvalid``), not caught at the block's ports in this run, and
       caught by ``record_wait`` since (see Held burst index).
   * - 102, ``rdc_failover``, ``g_buffer[1].access`` stuck at 1, and 105,
       ``buffer_write[0]`` stuck at 1 in ``buffer_write[b] | sram_read[b]``,
       which holds ``g_buffer[0].access`` at 1
     - The buffer's chip enable is high in every cycle and its address
       register loads in every cycle. The write enable and the write data
       are unchanged, so there is no extra or stale write, and the array
       holds what the RTL's holds. An idle cycle becomes a read, so the read
       output changes where the RTL holds the last word read.
     - Not caught at the block's ports. Proved equal at the ports of
       ``rdc_failover_taken`` by ``make mutant-formal`` (see Staging buffer
       proofs).

We found two cases in which the held index can reach the block's ports. In
the first, a burst enters while a read that overlaps it waits, and the mutant
lets the read leave before the burst is answered, which the bench's bus
check would fail. No run reaches it. The specification rules it out for the
miss handler, which issues no read that depends on a burst before the
burst's handshake, and the sequencer reads a ring only while the
connection's slot is busy, which keeps it from being a victim. A host read
left over from a job that a start post ended was not looked into. In the
second, entry 0 holds an answered write that
overlaps the waiting read, and the mutant makes the read wait until entry 0
is used and answered again, which delays the read and can stop the miss
handler while it waits for a record. A scratch copy of the RTL that prints
every burst entry seen by a waiting read found 67 over the twelve runs in the
four-state simulator, none overlapping the read, and 4 (all in
``backpressure``) where the read overlapped entry 0. Entry 0 was then still
unanswered and already in the read's mask, so the mutant changes nothing
there: ``backpressure +trace`` prints the same 10,893 lines on the mutant and
on the RTL. The second case needs an eviction whose record write lands in
entry 0 and is answered, then a miss of the same connection whose record
read waits in the engine while a burst of that miss enters.
``record_wait`` now drives it (see Held burst index). No proof at
``rdc_top`` was tried.

The staging buffer mutants change the sequencer's outputs but not the
block's. A buffer read lands in the read output two cycles after the read
decision, and the row is taken in exactly that cycle (``row_valid``), in which
both designs show the same word. A read and a write of one buffer never meet
in a cycle (an assertion of the RTL, which the read decision itself ensures
within the cycle). The
output register of each read path loads in every cycle, valid or not, so the
mutants change ``queue_data_host`` and ``queue_data_chip`` in cycles in which no
queue writes. ``rdc_top`` connects those outputs only to the reissue queues'
``wr_data``, and a queue takes a half only with its ``wr_valid`` bit. Two
proofs follow that argument:

- ``queue_taken`` proves a reissue queue equal to one whose unwritten halves
  are zeroed (``rdc_reissue_queue_taken``).
- ``failover_access0`` and ``failover_access1`` compare the sequencer with its
  staging buffers' model, through ``rdc_failover_taken``, which shows each
  queue's data half only where that queue writes it. The equivalence
  checker proved neither, and ``make mutant-formal`` proves both. In
  scratch runs of the same job for buffer 0, with budgets of 1,200 and 3,000
  seconds, the checker stopped without an answer (exit 2, no relation
  between the registers was found, after 1,119 and 2,332 seconds of search),
  while the same job on the unpatched sequencer passed in about two minutes. The mutants need the
  relation that a read output is equal only in the cycle after a read, which
  is not a pairing of registers, and the checker did not find it.

The RTL, the bench and the sign-off configuration are those of commit
8f6ece2. ``signoff run signoff/rdc.toml -j 3 --only
design,bench,coverage,mutants`` on them gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 824 s
   PASS  coverage     3 of 3 items passed, 824 s
   PASS  mutants      2 of 2 items passed, 1515 s

All twelve runs passed, in 26.4 seconds together (``rtl_simulation_s``).
Lines were covered to 99.54 % and branches to 98.70 %, and the mutant check
caught 29 of 30 (96.7 %) and 18 of 20 in control logic (90 %), with the same
survivors and the same mutant set aside.

The checker found no difference on the bare sequencer either, although the
mutant changes ``queue_data_host`` in idle cycles as described above. On this unit the
search looks for a relation first and ran out of budget before it tried the
short traces. ``make mutant-formal`` shows that difference by a bounded
check (see Staging buffer proofs).

``make mutant-proofs`` also holds proofs that must find a difference, which
were seen to fail as they should:

.. list-table::
   :header-rows: 1

   * - Proof
     - Expected
     - Result
   * - ``axi_entered_index_lost``
     - equal
     - equal, about 2 minutes
   * - ``queue_taken``
     - equal
     - equal, about 10 seconds
   * - ``failover_access0``
     - equal
     - no answer after 1,200 or 3,000 seconds (scratch runs)
   * - ``failover_access1``
     - equal
     - no answer after 90 seconds, a short run that only tried the target
   * - ``axi_entered_index_held_differs``
     - a difference
     - ``axi_arvalid``, about 21 minutes
   * - ``axi_bw_ready_reset_differs``, the reset of ``bw_ready`` lost
     - a difference
     - ``bw_ready``, about 30 seconds
   * - ``failover_untaken_differs``, buffer 0's mutant against the bare
       sequencer
     - a difference
     - no answer after 900 seconds, so the target fails here too

``failover_access0``, ``failover_access1`` and ``failover_untaken_differs``
are decided with another prover below (see Staging buffer proofs).

The refetch survivor of the frozen RTL (``rdc_failover``, the refetch
register's phase test during a job's state read, ``job_phase[2]`` stuck at 0
in ``job_phase != JOB_READ``) is answered by ``refetch_burst``. The mutant was
made by hand in a scratch copy of ``rtl/``, on both uses of that compare, and
run in the four-state simulator. A second scratch copy printed each refetch
granted in the set-up cycle in question: the section grants seven of them,
against two in ``refetch_timing``. The section fails on the mutant in round 4
with a failure that the unmutated RTL does not show::

   ERROR cycle 78719: refetch burst, round 4: QPN 301acf PSN cbd068 was owed a reissue and never sent

The unmutated frozen RTL fails the section too, in an earlier round, because
of the fault described under Results, whose mechanism is the mutant's own: a
refetch operation that resolves the refetch after it. The mutant shows at the
ports only after the plane of the table entries has risen, since while it is
down the connection's own fetch starts the lost job. The section passes on
both states of the rewritten sequencer.

Held burst index
~~~~~~~~~~~~~~~~

``record_wait`` drives the second case of mutant 10. Each connection of its
set is closed right after its start post, so that every victim is a closed
window with nothing on chip, whose eviction writes its record and nothing
else. The section starts after a core reset, so its record writes take the
burst table's entries in order:

.. list-table::
   :header-rows: 1

   * - Step
     - Entry
     - Record written
   * - fifth start post, victim X in way 0
     - 0
     - X, answered 8 cycles later
   * - post to X, victim A in way 1
     - 1
     - A. X's record read finds no live write and leaves at once.
   * - X acknowledged, then a sixth start post with write responses 400
       cycles late, victim X in way 1
     - 2
     - X, answered 400 cycles later
   * - post to X 12 cycles after that start post, victim B in way 2
     - 3
     - B, while X's record read waits for entry 2

On the RTL the read leaves 4 cycles after entry 2 is answered. With the index
held at 0, B's entry is compared as entry 0, which still holds X's first
record, so the read's mask takes the bit of entry 0. Only a response of
entry 0 clears it, and the miss handler writes no burst while it waits for
the record, so the read never leaves and the post port stays held. The first
difference at the ports is ``axi_arvalid`` for X's record, which the RTL
raises after the response and the mutant never does.

X's post is held back by 12 cycles, so that it is taken only after the start
post has chosen X. A first form of the section posted to X in the cycle after
the start post, on RTL that still counted a post at stage 3 as possibly
opening every way of its set, and the start then evicted B by the round-robin
order instead of X. On the present RTL the hold is no longer needed. A post
at stage 3 behind a miss of the post port is cancelled with the miss and
counts as opening no way. Behind a miss of another port, a live post at stage
3 counts only for the way whose tag it matches (see closed victim behind an
acknowledgment miss). With X's post taken two cycles after the start post,
``+test=record_wait`` still passed in the four-state simulator at commits
f189157 and 267b250, with X as the victim.

We made the mutant by hand in a scratch copy of ``rtl/``
(``tests/cases/mutants/axi_entered_index_held.patch``) and ran the section
alone and in its run in the four-state simulator. The sign-off command's
mutant check ran it in Verilator.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Index held at 0
   * - ``+test=record_wait``, four-state
     - pass, 3,379 cycles
     - fail at cycle 3,598
   * - ``+test=miss_evict``, four-state
     - pass, 53,316 cycles
     - fail at cycle 53,535
   * - ``+test=miss_evict``, Verilator
     - pass, 53,518 cycles (bench check)
     - fail at cycle 53,735 (mutant check, mutant 10)

The four-state run of ``miss_evict`` on the mutant ends with::

   ERROR cycle 53535: record_wait: the record of QPN 300abc was not fetched within 1000 cycles of the response to its record write

and the mutant check's Verilator run with the same message at cycle 53735.

All twelve runs pass on the RTL in the four-state simulator (``make sim``).
The section adds about 3,300 cycles to ``miss_evict``, which stays the only
run that changed.

We then ran ``signoff run signoff/rdc.toml -j 3 --only
design,bench,coverage,mutants`` on commit ef129d8, whose RTL is that of
commit 8f6ece2 and whose bench adds ``record_wait``. It gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 607 s
   PASS  coverage     3 of 3 items passed, 613 s
   PASS  mutants      2 of 2 items passed, 1673 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 8f6ece2
     - Commit ef129d8
   * - twelve runs in Verilator (``rtl_simulation_s``, budget 40)
     - 26.4 s
     - 30.0 s
   * - lines covered
     - 99.54 %
     - 99.54 %
   * - branches covered
     - 98.70 %
     - 98.70 %
   * - mutants caught, all modules (bar 26 of 30)
     - 29 of 30
     - 30 of 30
   * - mutants caught, control logic (bar 14 of 20)
     - 18 of 20
     - 18 of 20

Mutant 10 is now caught by ``test=miss_evict``, and mutant 19 is set aside
by the check's own rule as before. The two staging buffer mutants (102 and
105) are the only survivors.

Counterexample sections
~~~~~~~~~~~~~~~~~~~~~~~

``post_before_plane``, ``start_during_job`` and ``ack_at_setup`` answer the
last three counterexamples of the protocol models. They run in
``failover_acks`` after ``start_during_job_drop``, whose even rounds now reuse
PSNs of the ended window. The RTL is that of commit 8f6ece2, unchanged.

We ran all twelve runs with ``make sim`` in the four-state simulator, and with
``signoff run signoff/rdc.toml -j 3 --only design,bench --out
build/signoff-cex``, which builds and runs them in Verilator, on commits
a77c97e and a10afc6 (the second changes only the text of an INFO line).
Every run passed in both simulators. Each mutant was applied to a scratch
copy of ``rtl/`` under ``build/`` and its section was run alone, in the
four-state simulator and in a Verilator build of the bench.

.. list-table::
   :header-rows: 1

   * - Section
     - RTL, four-state and Verilator
     - Mutant (``tests/cases/mutants/``)
     - On the mutant, four-state and Verilator
   * - ``post_before_plane``
     - pass, pass; rounds 1 and 2 reached (jobs on planes 2 and 3 after posts
       naming 0 and 2), round 0 took the post's own plane
     - ``failover_plane_move``: no follow bit for a post since the state read
       on another plane than the job's
     - fail in rounds 1 and 2, in both
   * - ``start_during_job``
     - pass, pass; 4 descriptors from the ended job after the release in each
       step, and 6 of the new window in the second
     - ``failover_end_skip``: an ended job reads and sends its rows as a live
       one
     - fail, 42 errors in both
   * - ``ack_at_setup``
     - pass, pass; DISCARDED moved by 0 for acknowledgments 2 to 4 cycles
       after the drop and by 10 from 5 cycles on, so the set-up cycle is the
       step at 5 cycles
     - ``failover_setup_snoop``: a job entry takes no state write in its
       set-up cycle
     - fail at that step only, with 10 covered PSNs sent, in both

The first messages on the mutants in the four-state simulator were::

   ERROR cycle 3216: post before plane, round 1: the job of QPN 301aec took plane 2 after a post naming plane 0, and no second job sent PSN f7bbd5 on plane 2
   ERROR cycle 1958: start during a job, step 0: the ended job sent its old descriptor of PSN f7bbc9 at cycle 1675, which the new window reuses
   ERROR cycle 3189: ack at set-up, offset 4: 10 PSNs covered by the acknowledgment of PSN f7bbe2 taken at cycle 2779 were sent

On ``failover_setup_snoop`` that message is the run's only error, so the
discard bound of 16 descriptors does not see the ten stale descriptors. On
``failover_end_skip`` the general descriptor check also fails, from cycle 1675
(``reissue port 0 QPN 301aee PSN f7bbc9: descriptor ... expected ...``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the sections
     - With the three sections
   * - ``failover_acks``, cycles (four-state, Verilator)
     - 62,268 (four-state, commit 08cbaa7)
     - 80,459, 80,502
   * - ``failover_acks``, Verilator CPU time
     - not measured
     - 3.5 s, 4.8 s
   * - twelve runs in Verilator (``rtl_simulation_s``, budget 40)
     - 30.0 s (commit ef129d8)
     - 27.9 s, 32.2 s

The two Verilator figures come from the runs on a77c97e and a10afc6 on a
shared machine under load: ``failover_evicted``, which did not change, took
4.6 and 6.2 s of CPU time in them.

A local run of ``make ci`` at commit 9d2c5cb, which holds the three sections,
ran the command's lock, design, bench, coverage and mutant checks on them:
every run passed (23.4 s for the twelve), lines were covered to 99.54% and
branches to 98.70%, and the mutant check caught 30 of 30 mutants and 18 of 20
in control logic, with the same two staging buffer survivors. The whole
sign-off run record_closure, on commit 0895b03 with the same bench, gave the
same coverage and mutant figures (bench 16 of 16 items, gatesim 24 of 24).

The earlier old-plane mismatches with reused PSNs were a fault of the bench.
We reproduced them in a scratch copy of the bench whose
``start_during_job_drop`` opens every new window 4 PSNs past the old base: 18
errors, the first ``ERROR cycle 10199: reissue port 0 QPN 301ac2 PSN d3e64a
names plane 1 as its old plane``. In round 2 of its trace, job 12 of QPN
301ac2 sends d3e646 onward on port 3, and the start post of d3e64a, which
names plane 1 (down), is taken at cycle 10072 with two posts behind it. Job 12
still sends d3e64a to d3e650 in cycles 10073 to 10080 with their old
descriptors. The start reaches stage 6 six cycles after its transfer, and a
row takes at least three cycles from its staging buffer to the port, so these
rows had left before the start was applied. The model counted them as sends of the new window and moved the
connection to plane 3, their port. The section therefore took the new window
as sent and dropped plane 3 at cycle 10139, before the new window's own job
had sent anything. That job, chained behind the ended one, died with plane 3,
and its restart sent the new window on port 0 at cycle 10199 with old plane 1.
Plane 1 is right: it is the plane of the connection's last accepted post, and
the ended job's late rows do not move the connection.

The model now takes no plane and no sent PSN from a descriptor of the ended
window that leaves after the start post, and forgets at the start post the
PSNs sent before it (round 6 of the same run had the ended job send the
reused PSNs just before the start). The same scratch bench then passed with
the new window 4, 10 and 20 PSNs past the old base, and
``start_during_job_drop`` now does so in its even rounds.

Staging buffer proofs
~~~~~~~~~~~~~~~~~~~~~

Since the equivalence checker gave no answer on the two staging buffer
mutants, ``make mutant-formal`` proves them with SymbiYosys, on Yosys with
its SystemVerilog reader and the Yices solver. A mutant differs from the RTL
only in the driver of one buffer's ``access`` net. Every signal outside the
forward cone of that net is computed by the same logic in both copies, so
the copies have to be kept apart only inside that cone. Each proof takes
three steps:

1. Yosys reads ``rdc_failover_taken`` as written and a copy with the
   mutant's patch, whose modules are renamed, and lists the named signals in
   the forward cone of ``g_buffer[b].access`` of the unpatched sequencer.
2. ``equiv_make`` joins the two copies at every named signal outside that
   list. The words of the mutated buffer's array lie in the cone but are
   joined too, since both copies write them alike. ``equiv_simple`` proves
   each joined pair equal in a cycle from all pairs of the cycle before (two
   cycles before for the array words), and ``equiv_status -assert`` stops
   the proof if a pair is left unproved. What remains is one sequencer that
   drives two copies of the cone.
3. A small miter (``tests/cases/mutants/formal/rdc_failover_cone_miter.sv``)
   holds the reset for the first two cycles, leaves every other input free,
   sets the scan enable to 0 and asserts that both copies of ``queue_taken``
   are equal from the second cycle on. It is proved by k-induction of depth 5.

The cone is the same for both buffers apart from the index:

.. list-table::
   :header-rows: 1

   * - Part
     - Signals in the cone
   * - port of buffer b
     - ``access``, the port gate enable, ``fill_ce``, ``fill_we``,
       ``fill_addr``
   * - buffer b
     - its port nets, the read register of the model and ``rd_out``
   * - row path
     - ``sram_read_data``, ``row_data`` and ``out_data``, each for both
       paths, since elaboration makes each of them one wire or register
   * - outputs
     - ``queue_data_host``, ``queue_data_chip``, ``queue_taken``

The steps join up as follows:

- Both copies power up in one state, since the mutant changes logic and no
  register, so every joined pair is equal in the first cycle. The array
  words are also equal in the second cycle, because the port registers that
  write them are equal at power-up. Step 2 then gives every joined pair in
  every later cycle, and the reduced design shows at its outputs what the
  two copies show.
- In step 3 the registers of the cone start free in each copy, which covers
  the equal start and more. The first cycle is not compared, and in it both
  copies show the same outputs because their whole state is equal.
- ``queue_write`` and ``queue_source`` lie outside the cone and are joined,
  so a difference can only show in the data of a half that a queue writes.
  Such a half holds a row taken from the buffer's read output two cycles
  after its read decision, or from the window register.

The RTL asserts that a read of a buffer never meets a write of the same
buffer. The proofs do not rest on that assertion. It holds within one cycle
in any case, since a host lane is ready only when no returning beat writes
buffer 0, and an on-chip lane that does not take its row from the window
register only when no copy beat writes buffer 1.

Three models stand in for what the RTL does not describe:

- The clock gate cell (``clock_gate_cell.sv``) is a latch that is open while
  the clock is low, followed by an AND gate, which is the kit cell's
  function. ``formalff -declockgate`` turns every gated register into a
  register of the core clock with the gate's enable. The latch's value while
  the clock is high is undefined in the model, and once set to 0 it made the
  enable depend on the clock read as data, which the formal model leaves
  free in every cycle. A gated register could then miss a load at random,
  as it could in the earlier full miter. The flow now removes that undefined
  branch on the clock gate cells (``opt_expr -mux_undef``) before the gates
  become enables, and checks that the clock reaches only clock pins.
- We shrank the staging buffer. The model (``fakeram7_64x256_columns.sv``)
  keeps all 64 words and the address, but only bits 0 and 128 of each word,
  one in each half, and reads every other bit as 0. The sequencer never looks
  at the buffers' data: a word read goes only into the data field of its
  path's output register, and every bit column is written, read and
  addressed by the same enables and address. A proof over these two columns
  therefore holds for each of the 256.
- A read outside an array's range, which the RTL leaves unknown, reads as 0
  in both copies. The proof does not show that no such read is reached.

``failover_untaken_differs`` takes the same steps on the bare
``rdc_failover`` with buffer 0's mutant, so the cone ends at
``queue_data_host`` and ``queue_data_chip``, which show every idle-cycle
read. A bounded check of 8 cycles compares both. Every register but the
buffer arrays starts at 0 in both copies, so a trace is a difference of the
design and not one of the free start of step 3. The proof must find one.

We ran ``make mutant-formal`` once, one proof after another, with
SymbiYosys, Yosys 0.69 and Yices (``smtbmc yices``). It took 16 minutes and
gave ``3 passed, 0 failed``:

.. list-table::
   :header-rows: 1

   * - Proof
     - Expected
     - Cone and joined pairs (steps 1 and 2)
     - Result (step 3)
   * - ``failover_access0``
     - equal
     - 23 signals, 9,101 joined bits proved, 274 s
     - proved, base case and induction of depth 5, 16 s
   * - ``failover_access1``
     - equal
     - 23 signals, 9,100 joined bits proved, 293 s
     - proved, base case and induction of depth 5, 17 s
   * - ``failover_untaken_differs``
     - a difference
     - 20 signals, 7,129 joined bits proved, 318 s
     - difference in ``queue_data_host`` at step 5 of 8, 22 s

In the trace of ``failover_untaken_differs`` the reset ends after cycle 1.
The mutant's chip enable is high from cycle 3 while the design's stays low,
its read register takes word 0 of the array in cycle 4 (bit 128 set), and
``queue_data_host`` differs in cycle 5. Run as a proof by k-induction of
depth 8 (``make mutant-formal-failover_untaken_differs
FORMAL_MODE_failover_untaken_differs=prove
FORMAL_DEPTH_failover_untaken_differs=8``), the same job fails its base case
at step 5 in the same way, so the k-induction of the access mutants reports
a difference where one exists. The other two checks of the flow were also
seen to fail on a bad input:

- With the cone list written with its module prefix, the list matched no
  signal. ``equiv_status -assert`` then stopped on the bare sequencer with
  three pairs unproved: buffer 0's ``access``, its port gate enable and its
  ``fill_ce`` register.
- The clock check fails on the preparation without the removal of the
  latch's undefined branch.

Earlier attempts ran on a two-copy miter of the whole sequencer, which
stated the relation between the copies as helper assertions. It had the
clock gate fault described above. None of them decided anything:

.. list-table::
   :header-rows: 1

   * - Proof
     - Engine
     - Result
   * - ``failover_access0``
     - ``smtbmc yices``, k-induction of depth 2
     - base case passed (12.5 minutes), induction step unfinished after
       59.5 minutes
   * - ``failover_access1``
     - ``smtbmc yices``, k-induction of depth 2
     - base case passed (11.1 minutes), induction step unfinished after
       45.8 minutes
   * - ``failover_untaken_differs``
     - ``smtbmc z3``, bounded, 6 cycles, last one checked
     - no trace after 51 minutes
   * - ``failover_access0``
     - ``abc pdr``
     - 15 of 179 assertions proved after 44 minutes, no answer when the
       3,000-second budget ran out
   * - ``failover_access1``
     - ``abc pdr``
     - 16 of 179 assertions proved when the 3,000-second budget ran out
   * - ``failover_untaken_differs``
     - ``abc bmc3``, 6 cycles
     - no trace in cycles 0 to 4 (2,468 s), budget of 3,000 s ran out in
       cycle 5

The three ABC runs went side by side on a loaded machine. The SMT solvers
spent their time on register pairs that are equal by the relation, whose
next values they had to show equal through two copies of the same logic.
Step 2 does that work one pair at a time, on small cones.

Reset constants of the frozen RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's mutant check on the frozen RTL (commit f189157) caught
29 of 30 mutants over all modules and 19 of 20 in control logic, and left two
survivors, each a reset constant inverted:

::

   14,all,survived: rtl/rdc_skid_buffer.sv:43: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_axi.u_ar_slice.in_ready
   94,control,survived: rtl/rdc_failover.sv:1159: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_failover.burst_row

Neither can be seen at the block's ports under the interface note's rules, so
no section was added for them. The RTL is unchanged.

Mutant 14 resets the ready of the AXI engine's read address slice to 1
instead of 0, in that instance only. The slice's ``in_valid`` is the engine's
``read_go``, which is that ready ANDed with ``wait_valid``, ``tag_room`` and
the wait stage's other conditions, and the engine reads the ready nowhere
else. Every edge at which ``rst`` is high clears ``wait_valid`` and
``tag_room``, so ``read_go`` is low in the cycle after it, and that is the
only cycle in which the two readies can differ. At the next edge both take
``~spare_valid_next``, which is 1 because the reset edge also cleared
``spare_valid``. The ready also opens the slice's control clock gate, but
where the mutant's gate stays closed every control register would load the
value that it already holds. The argument does not use ``port_rst``, so it
holds with ``rst`` and ``port_rst`` free of each other, as in the proofs.

Mutant 94 makes every edge in reset write ``host_next_row`` into burst table
entry ``burst_last[3:0]``. The table's row is read only through ``axi_row``,
for a returning beat of the burst at ``burst_first``. After a reset
``burst_first`` and ``burst_last`` are both 0, and an entry enters the range
between them only at a read's address handshake, which writes its row at the
same edge. A beat reaches the sequencer only for a read that it issued,
because the AXI engine passes on what the fabric returns and the fabric takes
its reset with the core (interface note, AXI4 master). Every row that is read
was therefore written after the last reset, and no write of the mutant is
read. The RTL's assertion that no beat arrives while ``burst_first`` equals
``burst_last`` states the same rule. A beat with no read open, which breaks
AXI, would show the mutant.

We added four proofs to ``make mutant-proofs`` and ran each alone with ``make
mutant-proof-NAME`` (three threads, beside a sign-off run on the same machine):

.. list-table::
   :header-rows: 1

   * - Proof
     - Top
     - Expected
     - Result
   * - ``axi_ar_ready_reset``, the mutant on ``u_ar_slice`` alone, through a
       parameter of the patched copy
     - ``rdc_axi_engine``
     - equal
     - no answer (exit 2) after 17 minutes, no relation between the
       registers found
   * - ``axi_ar_slice_reset``
     - ``rdc_ar_slice_driven``
     - equal
     - equal (exit 0), 4 s
   * - ``skid_ready_reset_differs``, the same patch on the bare slice
     - ``rdc_skid_buffer``
     - a difference
     - ``in_ready`` (exit 1), 2 s
   * - ``failover_burst_row_reset``
     - ``rdc_failover_fed``
     - equal
     - no answer (exit 2) after 45 minutes, the search for a relation ran
       out at 2,660 s

``rdc_ar_slice_driven`` (``tests/cases/mutants/``) drives the slice's
``in_valid`` with a free request ANDed with the ready and with the inverse of
a register that holds ``rst`` from the edge before, and shows the ready only
through that transfer. Its rule is the engine's behaviour described above,
which we read from the RTL and which no proof here checks. In a scratch copy
of the wrapper without the rule, in both designs, the checker found a
difference at the transfer output in 2 s. A scratch run of
``axi_ar_ready_reset`` with the clock gates read as enables, at one thread,
also ended without an answer, after 1,625 s.

``rdc_failover_fed`` passes a beat to the sequencer only while the reads
that it issued since the last reset owe beats, counted from ``rd_len`` at
each accepted read. No unit smaller than the sequencer holds the burst table.
No proof shows that a comparison at this top can fail. A scratch run of the
mutant on the bare sequencer, whose beats are free and which must therefore
differ, ended without an answer after 21 minutes (budget 1,500 s), so it was
not added.

Mutant 14 is therefore proved on the slice under the engine's rule and
undecided on the whole engine. Mutant 94 is undecided. Both stay survivors
of the sign-off check, which meets its bars of 26 of 30 and 14 of 20 with
them.

The staging buffer proofs ``failover_access0``, ``failover_access1`` and
``failover_untaken_differs`` no longer run on the frozen RTL: their patches
do not apply to ``rtl/rdc_failover.sv``, and ``rdc_failover_taken`` keeps the
ports of an older sequencer. ``make mutant-proofs`` fails on them.

Plane mask and crossbar sections
--------------------------------

The fourth failover design keeps a plane mask with every connection, sends
on-chip descriptors over the bank crossbar and never holds a post for a job.
The model and the bench follow it:

- The model owes a drop every PSN up to the last one that went out on the
  dropped plane, also after the connection moved to another plane or was
  evicted (see How outcomes are judged), and holds the context record to
  the mask in bits 54:51.
- ``plane_move``, ``post_overwrite`` and ``ready_low`` are new.
  ``failover_latency`` runs at 74 cycles instead of 64 and prints
  ``failover_desc_per_kcycle_latency`` in place of the figure at 64 cycles.
  The failover run prints the longest post port hold.
- Two sections expected what the new rules change. ``post_hold`` bounded the
  hold for a window copy with free lanes only and checked the length of a job
  with full lanes. It now holds all four steps to 16 cycles. The last step of
  each ``post_before_plane`` round required that a drop of the post's plane
  replays nothing, since the job had moved the connection away. The post
  went out on that plane and is not acknowledged, so the window must now be
  sent again.

Present RTL
~~~~~~~~~~~

We ran the bench on ``rtl/`` of commit 3993b3a, which has neither the mask
nor the crossbar, with ``make sim`` and with ``signoff run signoff/rdc.toml
-j 3 --only lock,design,bench --out build/signoff-bench``. Both gave the same
verdicts: ``workload`` and ``failover`` pass, and the ten other runs fail.

.. list-table::
   :header-rows: 1

   * - Run
     - First message (four-state)
     - Cause
   * - ``miss_evict``, ``failover_evicted``, ``drop_under_load``,
       ``ring_reset``, ``spill_order``, ``backpressure``, ``random``
     - ``eviction churn: record of evicted QPN 300a8a holds plane mask 0000,
       which lacks planes 0010`` (the first of ``miss_evict``)
     - the record has no plane mask
   * - ``failover_acks``
     - ``long window set-up: record of evicted QPN 301af3 holds plane mask
       0000, which lacks planes 0001``, then ``post before plane, round 1,
       drop of plane 0: QPN 301aec PSN 0a1812 was owed a reissue and never
       sent``
     - no mask, and the walk finds only the connection's current plane
   * - ``core_reset``
     - the record mask, then ``plane move: QPN 301af4 PSN 0001f4 was owed a
       reissue and never sent`` in all three steps of ``plane_move``
     - as above
   * - ``review_cases``
     - ``bus errors: record of evicted QPN 300a8c holds plane mask 0000,
       which lacks planes 0010``
     - the record has no plane mask

A scratch copy of the bench without the record mask check failed only
``failover_acks`` (``post_before_plane``, rounds 1 and 2) and ``core_reset``
(``plane_move``, all three steps) on the same RTL. ``post_overwrite``,
``ready_low`` and the rewritten ``post_hold`` pass on it, since the present
RTL copies the window before the first of the 16 posts arrives and takes its
planes late.

.. list-table::
   :header-rows: 1

   * - Figure, four-state and Verilator
     - Commit 3993b3a
   * - ``failover_desc_per_kcycle`` (goal 1,900)
     - 1,531, 1,520
   * - ``failover_posts_per_kcycle``
     - 818, 820
   * - ``failover_post_hold_max``
     - 8, 7
   * - ``failover_desc_per_kcycle_latency`` (74 cycles)
     - 1,518, 1,518
   * - ``ready_low_plane0_desc_per_kcycle``, ``plane2`` (share 459, 456)
     - 622 and 608, 622 and 610
   * - ``post_hold_max`` (``post_overwrite``, bound 16)
     - 0, 0
   * - longest hold in the four ``post_hold`` steps (four-state)
     - 13, 7, 13, 12
   * - ``failover`` run, cycles
     - 27,332, 27,486 (16,633 before the new sections)
   * - ``core_reset`` and ``ring_reset``, cycles (four-state)
     - 29,927 and 40,141 (14,594 and 31,364 before)
   * - twelve runs in Verilator (``rtl_simulation_s``, budget 40)
     - 13.9 s

Each new check was seen to fail on a bad input, in the four-state simulator:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - First message
   * - record mask at quiet points
     - the present RTL
     - ``record of evicted QPN 300a8a holds plane mask 0000, which lacks
       planes 0010``
   * - ``plane_move``, all three steps, and the replay owed for a drop of a
       plane in the mask
     - the present RTL
     - ``plane move: QPN 301af4 PSN 0001f4 went out on plane 1 and was not
       sent again when plane 1 dropped``
   * - ``plane_move``, record mask 0110
     - the present RTL
     - ``plane move, evicted: record of QPN 301af5 holds plane mask 0000,
       expected 0110 (planes 1 and 2)``
   * - ``post_before_plane``, replay after a drop of the post's plane
     - the present RTL
     - ``post before plane, round 1: PSN 0a182c, posted on plane 0, was not
       sent again when that plane dropped``
   * - post hold bound, ``post_overwrite`` and all four ``post_hold`` steps
     - a scratch copy of the present RTL whose copy hazard lasts until the
       job ends, not until the window is copied (the hold of the failing
       case of FX1)
     - ``post overwrite: the post port was held for 221 cycles, bound 16``;
       ``post_hold`` held 152, 175, 498 and 283 cycles
   * - ``post_overwrite``, PSN order and once each
     - a scratch copy of the bench that drops the job's plane after its fifth
       descriptor, so that the restart sends the window again
     - ``post overwrite: QPN 301af8 PSN 0003e8 sent at cycle 1704 after PSN
       0003ef``
   * - ``post_overwrite``, not reached
     - a scratch copy of the bench whose posts wait for the job's first
       descriptor
     - ``post overwrite: QPN 301af8 sent its first descriptor at cycle 1463,
       before its last post at 1479, so the case was not reached``
   * - ``ready_low``, share of each other plane
     - a scratch copy of the present RTL whose plane choice ignores the
       planes of the other lanes' head jobs (the failing case of FX4), run
       alone with the share of the goal (570)
     - ``ready low: plane 0 carried 44 descriptors per 1000 cycles while
       plane 3 was stalled, its share is 570``

The no-plane step of ``post_overwrite`` was not seen to fail: on the scratch
RTL whose hazard lasts until the job ends, a job with no plane does not hold
the posts either. It uses the same bound check as the first step.
``failover_latency`` and the hold figures of the failover run are printed and
not held to a bound.

New RTL
~~~~~~~

The RTL of the fourth design has not been merged yet. A scratch merge of it
was run with the bench of the next section.

Crossbar review sections
------------------------

A second review of the crossbar specification worked cases through the cut,
the rest job, the plane mask and the write-buffer bypass. Its faults are
SX1 to SX14, and their fixes go into the specification. Four directed
sections follow
``plane_rise`` in ``review_cases``, and ``post_overwrite`` has a sweep for
the bypass (see Further sections):

.. list-table::
   :header-rows: 1

   * - Case
     - Section
     - What the ports show
   * - SX1, SX7
     - ``post_overwrite``, sweep
     - the host bit of x's reissue moves from set (cut, or split moved) to
       clear (read from the bank) as the post of x + 8 comes later, and x
       keeps its own descriptor at the port and in the ring
   * - SX2
     - ``victim_drop``
     - a replay of what a victim sent on a plane that dropped between the
       choice and the record write, while its plane field names another
       plane
   * - SX3
     - ``start_then_drop``
     - a replay of the new window after a drop of the ended job's plane, and
       a miss that can only complete in the connection's slot
   * - SX4
     - ``rest_start``
     - no old PSN and no ring read after the start post, and the same miss
   * - SX6
     - ``chain_behind_base``
     - the first ring read address of the job that follows a held job

Two changes to the failover run go with them:

- ``failover_latency`` runs at a read latency of 70 cycles, which the fix of
  SX9 gives as the latency up to which the goal holds. The specification's
  figures table still names the 74 cycles at which the cycle model falls
  below 1,900.
- ``failover_posts_per_kcycle`` counted posts up to 200 cycles past the last
  reissue but divided by the span from the first reissue to the last. It now
  counts the posts taken inside that span. On the present RTL the figure
  falls from 818 to 652, and the run now fails the expected 840 within 10%.

The new sections add about 32,000 cycles to ``review_cases`` (74,316 to
106,054, with a watchdog per section) and 11,000 to ``ring_reset`` (40,141
to 51,062). Both stay within the cycle range of the other runs, so the
sections were kept where the specification names them.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new check was seen to fail once, in the four-state simulator. The
scratch copies of the bench differ from the committed one only in the line
named. Where a scratch copy made more than 80 errors, its print limit was
raised to find the message.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - First message
   * - ``victim_drop``, replay of what went out on plane 0
     - the present RTL, which has no plane mask and judges a victim by its
       plane field (offsets 3 to 8)
     - ``victim drop, offset 3: QPN 301ae1 PSN 1c40c1 went out on plane 0
       and was not sent again when plane 0 dropped``
   * - ``victim_drop``, not reached
     - a scratch bench that drops plane 0 80 cycles later, after the record
       write
     - ``victim drop: in no step was C's record, holding the post on plane 0,
       written after the drop, so the case was not reached``
   * - ``start_then_drop``, replay of the new window
     - a scratch bench without the drop of the job's plane
     - ``start then drop: QPN 301ae8 PSN 000bb8 of the new window went out
       on plane 0 and was not sent again when that plane dropped``
   * - the slot must be free (``start_then_drop`` and ``rest_start``)
     - a scratch bench that posts on plane 2 in place of closing the window,
       so that the drop of plane 2 makes the fourth way busy as well
     - ``start then drop: a start post to QPN 305be8, whose set has three
       busy ways, did not evict QPN 301ae8 from the fourth``
   * - ``rest_start``, old PSNs after the start post
     - a scratch bench whose start post is a plain post, so that the job
       runs on
     - ``rest after a start post: QPN 301ae9 PSN 0003e8 of the old window
       sent at cycle 1463, the start post was taken at 1258``
   * - ``rest_start``, ring beats after the start post
     - a scratch bench that counts the beats from the drop, which takes in
       the job's own read of four beats
     - ``rest after a start post: 4 beats of the ring of QPN 301ae9 read
       after the start post, whose window holds 4 descriptors``
   * - ``chain_behind_base``, first read at the base
     - the present RTL, which starts the chained job at the held job's end
     - ``chain behind the base: the job after the held one of QPN 301aea
       read its ring at 0000001301aeaf80, the base 000410 is at
       0000001301aea100``
   * - sweep, x's descriptor at the port and in the ring
     - a scratch bench that inverts bit 0 of every reissue as the model
       sees it, and of every beat written to memory
     - ``post after read, no post: the reissue of QPN 301ac0 PSN 0003f0 at
       cycle 9057 did not carry the descriptor posted under it``;
       ``post after read, 22 cycles ahead: ring slot of QPN 302a01 PSN
       0003f0 holds ...58, expected ...59``
   * - sweep, x sent once
     - a scratch bench that drops the plane of x's reissue for 40 cycles
       right after it, so that the restart sends x again
     - ``post after read, no post: QPN 301ac0 PSN 0003f0 was sent 2 times,
       expected once``
   * - sweep, not reached
     - the present RTL, which copies the window when the job starts, so x
       never has its host bit set
     - ``post after read: no step read x from the bank right after a step
       that read it from the ring, so the case was not reached``

``start_then_drop`` and ``rest_start`` pass on the present RTL, whose start
post ends a job outright and which has no rest job. Their checks were seen
to fail only on the scratch copies above.

Results
~~~~~~~

We ran the twelve runs with ``make sim`` on ``rtl/`` of this branch (the RTL
of commit 3993b3a) and on a scratch merge of it with the crossbar RTL (commit
7f760d4) and the plane mask RTL (commit e23f78e), which merged without a
conflict.

.. list-table::
   :header-rows: 1

   * - Run
     - Present RTL
     - Scratch merge
   * - ``workload``
     - pass
     - pass
   * - ``failover``
     - fail, posts figure 652
     - fail, posts figure 637
   * - ``miss_evict``, ``failover_evicted``, ``drop_under_load``,
       ``spill_order``, ``backpressure``, ``random``
     - fail, record without the plane mask
     - pass
   * - ``core_reset``
     - fail, record mask and ``plane_move``
     - pass
   * - ``ring_reset``
     - fail, record mask and the sweep not reached
     - pass
   * - ``failover_acks``
     - fail, record mask and ``post_before_plane``
     - fail, ``start_during_job``: the ring of the connection holds the
       descriptors of the ended window at PSNs of the new one
       (``host ring of QPN 301ac0 at PSN 28fed3 holds ...3f5, expected
       ...446``)
   * - ``review_cases``
     - fail, record mask, ``victim_drop`` (offsets 3 to 8) and
       ``chain_behind_base``
     - fail, ``chain_behind_base`` alone: the job after the held one read
       from 1008, the cut PSN, with the base at 1040

.. list-table::
   :header-rows: 1

   * - Figure (four-state)
     - Present RTL
     - Scratch merge
   * - ``failover_desc_per_kcycle`` (goal 1,900)
     - 1,531
     - 2,273
   * - ``failover_posts_per_kcycle`` (expected about 840)
     - 652
     - 637
   * - ``failover_desc_per_kcycle_latency`` (70 cycles)
     - 1,531
     - 1,879
   * - ``ready_low_plane0_desc_per_kcycle``, ``plane2``
     - 622, 608
     - 815, 814
   * - ``failover_post_hold_max``, ``post_hold_max``
     - 8, 0
     - 8, 0

``signoff run signoff/rdc.toml -j 3 --only lock,design,bench`` on the present
RTL gave the same verdicts in Verilator, with ``failover_posts_per_kcycle``
at 668 and ``failover_desc_per_kcycle`` at 1,520. The twelve runs took 14.7 s
(``rtl_simulation_s``, budget 40), against 13.9 s before the new sections.

On the scratch merge the sweep reached the case: x came from the ring with
the post 44 to 53 cycles after the drop and from the bank from 54 cycles on,
with x's reissue 65 cycles after the drop, and every step sent x once with
its own descriptor. ``victim_drop`` replayed C in all nine steps, and its
record was written after the drop in steps 2 to 8. The failover figure at 70
cycles lies below the goal, where the specification expects it to hold. Both
posts figures lie below the expected 840 by more than 20%.

What the ports do not show:

- The victim choice of ``victim_drop`` is not seen. A step counts as reached
  where C's record holds the post on plane 0 and is written after the drop,
  which also holds where the post completed before the choice.
- The cut of ``rest_start`` is not seen. On both RTL states the job had sent
  nothing when the start post came, so the section shows only that no rest
  job runs after the start post, not that one was pending.
- The bank grant of the sweep is not seen. The step at which the host bit
  clears is taken as the one whose spill came in the cycle after the grant,
  which rests on one cycle a step and on equal timing in every step.


Posts figure of the failover run
--------------------------------

The failover run held ``failover_posts_per_kcycle`` to 840 within 10%. The
specification derived 840 by assuming that posts lose only the arbiter turns
that the sequencer takes. With no plane down, the post stream of this run is
limited by the spill queue instead:

- every post to a full window spills the oldest descriptor,
- a spill queue entry stays until the write response of its burst,
- a post is held at stage 5 while fewer than three entries are free.

That allows about 0.7 posts a cycle before any plane drops, so 840 cannot be
reached. Counting only posts inside the reissue span, release 1.0 and the
present RTL gave 637 to 668.

The check now compares the run with itself. The post stream starts 700
cycles before the drop, and the posts of the last 500 of those cycles give
``FIGURE posts_per_kcycle_before_drop``. The stream is steady from its first
50 cycles (32 to 38 posts in every 50 cycles over the 700, in a scratch
bench that printed them). The posts accepted per 1,000 cycles inside the
reissue span must be at least 80% of the rate before the drop. DR9 asks that
a drop does not halve the posts, and the sequencer takes about one arbiter
turn in six, so 80% leaves room for those turns and for the ramp after the
first reissue. ``failover_latency`` prints the same two figures without a
check.

The longer post stream changes the state at the drop, so the reissue figures
move a little on the same RTL (``failover_desc_per_kcycle`` from 1,531 to
1,509 in the four-state simulator).

Check seen to fail
~~~~~~~~~~~~~~~~~~

A scratch bench that differs from the committed one only in setting
``post_gap_percent`` to 50 at the drop offers a post in about half of the
cycles during the failover. The run failed with the first message below, and
passed with the committed bench.

.. list-table::
   :header-rows: 1

   * - Bench
     - Before the drop
     - Inside the reissue span
     - Verdict
   * - committed
     - 696
     - 643 (92%)
     - pass
   * - scratch, posts stalled during the failover
     - 696
     - 500 (72%)
     - ``failover: 500 posts accepted per 1000 cycles during the reissue,
       below 80% of the 696 before the drop``

Results
~~~~~~~

We ran the twelve runs with ``make sim`` on ``rtl/`` of this branch (the RTL
of commit e23f78e), and in Verilator with ``signoff run signoff/rdc.toml -j 2
--only lock,design,bench``. Ten pass in both. ``ring_reset`` fails because
the sweep of ``post_overwrite`` is not reached, and ``review_cases`` fails on
``chain_behind_base``. Neither run calls the failover sections, and the bench
before this change gave both the same first message in the four-state
simulator.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four-state
     - Verilator
   * - ``posts_per_kcycle_before_drop``
     - 696
     - 694
   * - ``failover_posts_per_kcycle``
     - 643
     - 653
   * - ``failover_desc_per_kcycle`` (goal 1,900)
     - 1,509
     - 1,518
   * - ``posts_per_kcycle_before_drop_latency``
     - 710
     - 702
   * - ``failover_posts_per_kcycle_latency``
     - 648
     - 637
   * - ``failover_desc_per_kcycle_latency`` (70 cycles)
     - 1,496
     - 1,487

Failover acknowledgments on the crossbar RTL
--------------------------------------------

On the merged crossbar RTL ``failover_acks`` failed with three kinds of
message. All three were faults of the bench against rules of the
specification, and the RTL was not changed.

- Host end after a start post. The model raises a connection's host end to
  ``head - 8`` as each applied post settles. Jobs now send sooner, so
  ``start_during_job_drop`` takes its start post while the post before it has
  not settled in the model, and that settle moved the new window's host end
  to the old window's ``head - 8``. Posts are applied in port order, and a
  start post sets ``base = head = p`` with count 0 (Post), so the earlier
  post's spill belongs to the window that was given up. The model now raises
  the host end only while no start post of the connection is in flight.
- Ring slot order across a start post. The model held every write of a ring
  slot to PSN order. Writes to one address leave in the order in which they
  were produced (Spill and fill engine), which is PSN order only within one
  window, and a start post may open a window at any PSN. In this run the
  set-up of ``start_during_job`` step 1 opened it serially below the window
  of step 0. The model now numbers the windows by their start posts, compares
  PSNs within a window, and fails a write of an earlier window's descriptor
  over a later one's.
- Reach of ``post_before_plane``. A post that spills ``x`` of a job's
  on-chip part is no longer held, and after placement has counted the rows
  it cuts the job at ``x`` (Posts during a job). The first job then ends on
  ``x - 1``, and the interface note leaves the last bit of a cut job free. The
  reach test now takes a first job that sent part of the window but not the
  post's PSN as the sign that the post came after the state read (see Not
  covered). The check of the second job is unchanged.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - host ring, ``start_during_job_drop``
     - ``start during a job, round 0: host ring of QPN 301ac0 at PSN 28fed3
       holds ca28fed3..., expected 9b28fed3...``, and in round 1 ``PSN c3cc40
       inside its window was never posted``
     - pass
   * - ring slot order, ``start_during_job``
     - ``QPN 301aee ring slot 72: PSN cd6548 written over newer PSN 28f448``
     - pass
   * - reach of ``post_before_plane``
     - ``no round took the post after the state read and then another plane,
       so the case was not reached``
     - rounds 1 and 2 reached (first jobs on planes 2 and 0, cut at ``x``,
       after posts naming planes 0 and 2), round 0 took the post's own plane

The second message was first hidden behind the print limit of the first. It
was seen with a scratch bench that carries the host end fix alone, which then
also gave the third.

On the mutant ``failover_plane_move``, applied to a scratch copy of ``rtl/``,
the section ``post_before_plane`` run alone in the four-state simulator fails
in rounds 1 and 2 (``post before plane, round 1: the job of QPN 301aec took
plane 2 after a post naming plane 0, and no second job sent PSN f7bbd5 on
plane 2``). The mutant was not run in Verilator. The new check of a write
from an earlier window was not seen to fail, since no RTL at hand writes
one.

With ``make sim`` eleven runs pass and ``review_cases`` fails on
``chain_behind_base`` alone. ``signoff run signoff/rdc.toml -j 3 --only
lock,design,bench`` gives the same verdicts in Verilator (15 of 16 bench
items).

.. list-table::
   :header-rows: 1

   * - Figure
     - Four-state
     - Verilator
   * - ``failover_desc_per_kcycle`` (goal 1,900)
     - 2,302
     - 2,248
   * - ``failover_desc_per_kcycle_latency`` (70 cycles)
     - 1,896
     - 1,890
   * - ``failover_posts_per_kcycle``
     - 651
     - 654
   * - ``posts_per_kcycle_before_drop``
     - 696
     - 694
   * - ``ready_low_plane0_desc_per_kcycle``
     - 815
     - 814

The figure at a read latency of 70 cycles is just under the 1,900 that the
specification expects up to that latency. ``failover_latency`` prints it
without a check, so no run fails on it.


Crossbar model counterexamples
------------------------------

The crossbar model of the protocol models gave twelve counterexamples, from
``FIX_SPLIT_MOVE`` to ``fault_rest_posts``. We read what each existing
section drives and checks. Eight counterexamples are reached by sections that
were already there, and four sections were added to runs that had room,
which keeps the count at twelve runs.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Run, section
     - How the section reaches it
   * - ``FIX_SPLIT_MOVE``
     - ``ring_reset``, ``post_hold``
     - posts every cycle from the drop to three busy windows at count 8, so
       that some spill a PSN of the job's on-chip part between its state
       read and its placement
   * - ``FIX_CUT``
     - ``ring_reset``, ``post_overwrite``; ``spill_order``, ``rest_chain``
     - the posts spill on-chip PSNs that the placed job has not read
   * - ``FIX_CUT_POINTER``, ``FIX_GRANT_DATA``
     - ``ring_reset``, ``post_overwrite`` (the sweep)
     - the post of 1016 moves across the crossbar read of 1008 one cycle a
       step
   * - ``FIX_REST``
     - ``ring_reset``, ``post_overwrite``
     - 1008 to 1015 must be sent after the cut
   * - ``FIX_REST_END``
     - ``spill_order``, ``rest_chain``
     - two further cuts, nothing past the first end
   * - ``FIX_READ_ORDER``
     - ``spill_order``, ``write_order`` and ``rest_chain``
     - reads of a connection's ring behind its own unanswered spills
   * - ``FIX_MASK``
     - ``core_reset``, ``plane_move`` (first step)
     - posts on plane 1 then plane 2, plane 1 drops
   * - ``FIX_MASK_JOB``
     - ``core_reset``, ``second_drop`` and ``plane_move`` (third step)
     - the job's plane drops
   * - ``FIX_MASK_EVICT``
     - ``core_reset``, ``plane_move`` (second step)
     - the move, then an eviction, then the drop
   * - ``FIX_MASK_BUSY``
     - ``drop_under_load``, ``busy_two_planes``
     - a job without a plane, posts on two planes
   * - ``fault_rest_posts``
     - ``spill_order``, ``rest_post_drop``
     - posts past the rest job's end, then their plane drops

Sections seen to fail
~~~~~~~~~~~~~~~~~~~~~

Each section named above was run alone, in the four-state simulator, on a
scratch copy of the merged RTL (the integration branch with the crossbar
review fixes, below) in which one rule was taken out. Where an assertion of
the RTL fired first, the copy also turned that assertion into a print, so
that the message is the bench's own.

.. list-table::
   :header-rows: 1

   * - Rule taken out
     - Scratch change
     - Section, first message
   * - ``FIX_SPLIT_MOVE``
     - ``split_move`` tied low
     - ``post_hold``: ``post hold, free lanes: QPN 300a82 PSN b92630 was
       owed a reissue and never sent``
   * - ``FIX_CUT``
     - ``cut_now`` tied low
     - ``post_overwrite``: ``QPN 301af8 PSN 0003f0 was owed a reissue and
       never sent``; ``rest_chain``: ``reissue port 0 QPN 301aed job 0: PSN
       0003f3 follows PSN 0003fa``
   * - ``FIX_CUT_POINTER``
     - the cut compares with the split, not with the crossbar pointer (two
       assertions printed)
     - ``post_overwrite``, sweep step 12: ``reissue port 2 QPN 302a0b job 9:
       PSN 0003f1 follows PSN 0003f8``, then ``sends QPN 302a0b PSN 0003f1 a
       second time``
   * - ``FIX_GRANT_DATA``
     - the bank's write-buffer hit judged at the output stage against the
       buffer of that cycle, not at the grant
     - ``post_overwrite``, sweep step 12: ``reissue port 2 QPN 302a0b job 9:
       PSN 0003f1 follows PSN 0003f8``, then ``PSN 0003f0 was sent 0 times,
       expected once``
   * - ``FIX_REST``
     - ``end_rest`` tied low
     - ``post_overwrite``: ``QPN 301af8 PSN 0003f0 was owed a reissue and
       never sent``
   * - ``FIX_REST_END``
     - a rest job ends at the head of its state read
     - ``rest_chain``: ``QPN 301aed PSN 0003f8, past the end of the first
       job, was sent at cycle 2421``
   * - ``FIX_READ_ORDER``
     - spill queue entries never hold a read (the bus order assertion
       printed)
     - ``rest_chain``: ``read at 0000001301aedee0 of 3 beats issued while the
       write at 0000001301aedf00 has no response``; ``write_order`` the same
       for QPN 300a82
   * - ``FIX_MASK``
     - the walk selects on the slot's plane
     - ``plane_move``: ``plane move: QPN 301af4 PSN 0001f4 was owed a
       reissue and never sent``
   * - ``FIX_MASK_JOB``
     - a job's first row sets no mask bit (the empty-mask assertion printed)
     - ``second_drop``: ``QPN 301af7 PSN 0002bc was owed a reissue and never
       sent``; ``plane_move`` the same in its third step
   * - ``FIX_MASK_EVICT``
     - the table entry takes only the victim's plane
     - ``plane_move``: ``plane move, evicted: QPN 301af5 PSN 0001f4 was owed
       a reissue and never sent``
   * - ``FIX_MASK_BUSY``
     - a post sets the entry's mask to its own plane alone
     - ``busy_two_planes``: ``QPN 301aff PSN 0003ec was owed a reissue and
       never sent``
   * - ``fault_rest_posts``
     - a rest job's mask is cleared at its state read
     - ``rest_post_drop``: ``QPN 301aec PSN 0003f8 was owed a reissue and
       never sent``

A first form of ``rest_post_drop`` posted on plane 0 once the job's host read
was on the bus, and it passed on the copy without the rule. The job had taken
plane 0 itself, so the drop killed the rest job, which restarted from the base
and covered the posts. The section now stalls the ports, learns the job's
plane, and posts on another one.

What the ports do not show:

- In ``busy_two_planes`` the job's lane position is not seen. The step counts
  as reached where no descriptor of A was shown before the drop of plane 0, so
  the job had taken no plane.
- In ``rest_post_drop`` the rest job's state read is placed by time, 60
  cycles after 1007 was sent and well inside the 200 cycles of its host read.
- The cuts of ``rest_chain`` are seen only as host reads of 4, 3, 2 and 1
  beats after the drop.

Results
~~~~~~~

We ran the twelve runs in the four-state simulator on ``rtl/`` of this branch
(the RTL of commit 2573c9f) and on a scratch merge of it with the crossbar
review fixes (commit 3bf084e: an ended entry freed on a drop, the rest flag
cleared by a start post, follow on a drop of a plane in the entry's mask,
chain from the base, placement by fewest jobs), which merged without a
conflict. The twelve runs gave the same verdicts on a second scratch merge
with the later tip of those fixes (commit 8c88907), which shares one spill
compare between the split move and the cut. The four new sections pass on all
three. The scratch copies of the table above were made from the first merge.

.. list-table::
   :header-rows: 1

   * - Run
     - Present RTL
     - Scratch merge
   * - ``workload``, ``failover``, ``miss_evict``, ``failover_evicted``,
       ``drop_under_load``, ``core_reset``, ``ring_reset``, ``backpressure``,
       ``random``
     - pass
     - pass
   * - ``spill_order``
     - pass
     - fail in ``write_order``, round 1: ``reissue port 3 sends QPN 300a81
       PSN 2e6590 of job 0, which the drop of plane 3 at cycle 16050
       flushed``
   * - ``failover_acks``
     - pass
     - fail in ``post_before_plane``, round 1: ``the job of QPN 301aec took
       plane 2 after a post naming plane 0, and no second job sent PSN 941aa3
       on plane 2``
   * - ``review_cases``
     - fail in ``chain_behind_base``: the job after the held one read from
       the cut, ``0000001301aeaf00``, with the base at ``0000001301aea100``
     - pass

Both failures of the scratch merge are in sections that this change does
not touch, and ``write_order`` run alone passes on the merge. They remain
listed misses for the review fixes.

``signoff run signoff/rdc.toml -j 3 --only lock,design,bench`` on the present
RTL gave the same verdicts in Verilator (15 of 16 bench items, with
``review_cases`` failing on ``chain_behind_base``), and the four new sections
printed the same reach lines as in the four-state runs. The twelve runs took
21.9 s (``rtl_simulation_s``, budget 40) on a loaded machine, against 14.7 s
recorded before the sections of the crossbar review.


Bench faults on the integrated RTL
----------------------------------

On the integration branch, which holds every RTL change up to the placement
by fewest jobs (commit 802d62f), three messages were left. All three were
faults of the bench, and the RTL was not changed.

- ``post_before_plane`` still required a second job on the first job's plane
  after a post naming another plane. The review of the crossbar
  specification deleted that rule (SX5). The post adds its plane to the mask,
  and only a drop of that plane owes a replay. The section now requires that
  no job sends the post's PSN while the post's plane stays up, and then
  drops that plane and requires the replay, as before.
- ``spill_order`` (four-state) barred job 0 from port 3 after the drop of
  plane 3 at cycle 15676, since the port had sent no other job when job 0
  of QPN 300a81 came back at cycle 16228. Job numbers are taken modulo 16 at
  the plane choice (Plane choice). Between the two sends the ports showed
  numbers 7 to 10, 13 to 15, 0 and 6 to 8, so the number had wrapped twice. The second
  job 0 is a restart from the base (PSN 2e6590, old plane 0), where the
  flushed job had sent up to 2e6592 with old plane 3. The bar now holds only
  a descriptor that the flushed job could still have sent.
- In Verilator, job 10 of QPN 300ab3 sent its first descriptor on port 0 at
  cycle 57496. The model had seen plane 0 drop at 57495 and had closed the
  port's jobs then, so job 10 stayed open. The interface note allows up to
  two descriptors in the two cycles after ``plane_up`` falls (Chained jobs,
  drops and no plane up). After numbers 11 to 15 and 0 to 9 the restart took
  10 again at cycle 57573 and sent ``acc7ca`` once more. ``spill_order``
  showed the same for job 7 of QPN 300a82. A descriptor sent while the
  model holds its plane down now closes its job as flushed.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``post_before_plane``, both simulators
     - ``post before plane, round 1: the job of QPN 301aec took plane 2
       after a post naming plane 0, and no second job sent PSN 941aa3 on
       plane 2``, and the same in round 2
     - pass; rounds 1 and 2 reached (first jobs on planes 2 and 0, cut at
       ``x``), the post's PSN not sent while its plane stayed up and sent
       again after its drop
   * - flushed job's number, ``spill_order`` four-state
     - ``reissue port 3 sends QPN 300a81 PSN 2e6590 of job 0, which the drop
       of plane 3 at cycle 16050 flushed``
     - pass
   * - PSN order, Verilator
     - ``reissue port 3 QPN 300ab3 job 10: PSN acc7ca follows PSN acc7ca``
       (``failover_acks``), ``port 0 QPN 300a82 job 7: PSN 49dc40 follows
       PSN 49dc40`` (``spill_order``)
     - pass

Each changed check was run alone in the four-state simulator on a scratch
copy of ``rtl/`` with one patch of ``tests/cases/mutants/``:

.. list-table::
   :header-rows: 1

   * - Patch
     - Scratch change
     - First message
   * - ``failover_move_follow``
     - a post on another plane than the job's, or before the job has a
       plane, sets the follow bit (the rule that SX5 deleted)
     - ``post before plane, round 1: the job of QPN 301aec took plane 2
       after a post naming plane 0, and job 3 sent PSN f7bbd5 on plane 2
       while plane 0 was up``, and the same in round 2
   * - ``reissue_queue_kept``
     - the reissue queue is not flushed, and holds valid low while its plane
       is down
     - ``spill_order``: ``reissue port 3 sends QPN 300a81 PSN 2e6592 of job
       0, which the drop of plane 3 at cycle 15676 flushed``, ahead of the
       RTL's credit assertion

The patches were not run in Verilator. ``failover_plane_move`` was written
for the RTL before the crossbar review and no longer applies. The closing of
a job by its late first descriptor was not seen to fail, since it only
removes false messages.

``make sim`` passes all twelve runs, and ``signoff run signoff/rdc.toml -j 4
--only lock,design,bench`` passes 16 of 16 bench items in Verilator
(``rtl_simulation_s`` 22.4, budget 40).

.. list-table::
   :header-rows: 1

   * - Figure
     - Four-state
     - Verilator
   * - ``failover_desc_per_kcycle`` (goal 1,900)
     - 2,281
     - 2,273
   * - ``failover_desc_per_kcycle_latency`` (70 cycles)
     - 1,882
     - 1,914
   * - ``failover_posts_per_kcycle``
     - 656
     - 633
   * - ``posts_per_kcycle_before_drop``
     - 696
     - 694
   * - ``ready_low_plane0_desc_per_kcycle``
     - 804
     - 816

Discard bound under contention
------------------------------

With ``REISSUE_DEPTH`` 5 and the host path without its output register,
``backpressure`` failed in the four-state simulator:

::

   ERROR cycle 16768: reissue port 2 QPN 300a94 PSN 856045 is descriptor 19 sent on the port after the acknowledgment of PSN 856047 taken at cycle 16726

The acknowledgment met contention, and the RTL broke no rule. The run
keeps every acknowledgment port full, so the arbiter served the sequencer
and the four acknowledgment ports in turn, and port 0 had a turn every 5
cycles. Seven earlier acknowledgments of port 0 were still ahead of this
one, since the port queue holds eight operations. A scratch probe showed its
grant about 36 cycles after the transfer and its state write 5 cycles
later. No port was held by a miss, and port 0 was low only for its full
queue, last at cycle 16744. The interface note bounds the covered descriptors only
for an acknowledgment without contention and for one behind a held port
(Failover), so the bench's count from the transfer, restarted after every
low cycle, asked for more than the note gives.

The bound's figure was also checked. The sequencer's credits keep at most
``REISSUE_DEPTH`` + 1 descriptors per plane between the read decision and
the port transfer, and a descriptor is judged at its queue write (c3 for a
host row, c4 for a crossbar descriptor), so the row width changes nothing.
A descriptor judged after the acknowledgment takes effect, 7 cycles after its
port register, is discarded. The port sends one descriptor a cycle, so at
most 7 + 5 + 1 = 13 covered descriptors leave after the cycle of the
transfer. The note's 16 is looser than its own terms, and the bench now
uses 13.

The changes to the check:

- The count starts after the cycle of the transfer, so a descriptor sent in
  that cycle is not counted.
- An acknowledgment is bounded from its transfer only when it met no
  contention at the ports (see Not covered).
- An acknowledgment that met contention is bounded only from the end of a
  hold of more than 16 cycles, which is taken as a miss.
- Every bounded acknowledgment that covers a PSN is checked, not only the
  oldest one.

The check still fails on a bad design. With
``tests/cases/mutants/failover_base_snoop.patch`` applied to a scratch copy
of ``rtl/`` (no job takes an acknowledgment's base, so nothing is discarded),
``drop_under_load`` gives four messages of the bound and no other, the
first being:

::

   ERROR cycle 78780: reissue port 2 QPN 301aff PSN 0003e8 is descriptor 33 sent on the port after the acknowledgment of PSN 0003eb taken at cycle 78557

The same patch does not trip the bound in ``failover_acks``, because its
acknowledgments arrive four a cycle. The old check failed there at cycle
2597 on an acknowledgment that met contention, which the note does not
bound. ``ack_at_setup`` still fails on its own check.

``make sim`` passes all twelve runs, and ``signoff run signoff/rdc.toml -j 2
--only lock,design,bench`` passes 16 of 16 bench items in Verilator.

Mask copy of a busy entry
-------------------------

The mutant check (``signoff run signoff/rdc.toml -j 4 --only
lock,design,bench,coverage,mutants``) passed with one survivor in its draw:

::

   26,all,survived: rtl/rdc_failover.sv:1459: bit 1 of a constant inverted in 'job_slot[e]', in the logic of u_failover.job_mask (Yosys's $memrd_v2, pin ADDR, bit 1 of 4)

Line 1459 adds the plane of an accepted post to the mask copy of the entry
that holds the post's slot. The mutant reads the slot of entry ``e ^ 2``
instead. After unrolling, the read of each entry is its own cell, so the
drawn mutant may change one entry only. ``busy_two_planes`` posts to a
single busy connection, whose job has entry 6, so it catches the change at
entry 6 and at no other.

``busy_post_drop`` keeps all sixteen entries busy. The walk takes slots in
ascending order and gives each the lowest free entry, so connection k of the
section holds entry k. Its two rounds post entries 0, 1, 4, 5 and so on, then
2, 3, 6, 7 and so on, so every entry is posted once while the entry two
apart is not. The checks do not depend on that order, but the coverage of
each entry does, and the ports do not show it. On the RTL, round 0 posted on
plane 2 and round 1 on plane 0, and all 240 PSNs were sent after the drops,
the 16 posts among them.

We made the mutant by hand in a scratch copy of ``rtl/`` outside the
repository (``tests/cases/mutants/failover_mask_slot.patch``, every entry)
and ran the section alone in the four-state simulator. Sixteen further
copies changed one entry each (``job_slot[(e == E) ? (e ^ 2) : e]``).

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=busy_post_drop``, four-state
   * - as written
     - pass, 8,173 cycles, 240 reissued
   * - ``failover_mask_slot.patch``
     - fail, 34 errors, 224 reissued, every post missed
   * - one entry E, for each E from 0 to 15
     - fail, 3 errors each, the post of connection E missed (round 0 for E
       with bit 1 clear, round 1 otherwise)

The first messages on the patch and on entry 13 were::

   ERROR cycle 3419: busy posts, round 0: QPN 300a9e PSN f7bbc2 was owed a reissue and never sent
   ERROR cycle 3426: busy posts, round 0: QPN 300aab PSN 3e2dd5 was owed a reissue and never sent

The mutants were not run in Verilator.

``make sim`` passes all twelve runs, and ``signoff run signoff/rdc.toml -j 2
--only lock,design,bench`` passes 16 of 16 bench items in Verilator
(``rtl_simulation_s`` 27.2, budget 40). The section adds about 8,100 cycles
to ``drop_under_load``, which now ends at cycle 89,102, and Verilator took
the same post planes in both rounds.

On the new bench, ``signoff run signoff/rdc.toml -j 4 --only mutants``
caught all 50 mutants of its draw and set one aside by its own rule. Mutant
26 is now caught by ``test=drop_under_load``. Coverage was not run again.

Sections seen to fail on the frozen sequencer
---------------------------------------------

``rest_follow``, ``start_at_drop`` and ``long_windows`` were written for
three faults of the sequencer at the RTL freeze (commit ca6f298), and fail
on it in both simulators. On the repaired sequencer (commit 000b766, with
this bench) the three runs that hold them pass in both simulators.

.. list-table::
   :header-rows: 1

   * - Section
     - First message at ca6f298
   * - ``rest_follow``
     - ``rest follow, drop: QPN 301aee PSN 0003f5 was owed a reissue and
       never sent`` from the model's failover check, with 3f6 and 3f7, and
       then the step's own ``PSN 0003f5, posted after the cut while the
       rest job read its state, was not sent again`` for the same three.
       The second step (``rest follow, post on a down plane``) gives the
       same messages for 3f5 to 3f8. Both steps fail in this way at
       ``REISSUE_DEPTH`` 2 and 5.
   * - ``start_at_drop``
     - the assertion ``entries 0 and 1 both hold slot 188``, which stops
       the Verilator run. The four-state run goes on to ``start at drop,
       offset 5: QPN 301aef PSN 000bb8 sent by job 1 on plane 2 at cycle
       27145 and again by job 2 on plane 3 at cycle 27145``. The steps at
       4 and 6 cycles pass.
   * - ``long_windows``
     - ``no reissue and no AXI read from cycle 18222 to 20262 with planes
       1001 up, after 6 plane changes, and STATUS bit 5 set`` (Verilator,
       after 7 changes in the four-state run). Alone with seed 1, the
       assertion ``read data overwrites a ready row of lane 0`` fires
       first.

The stall of ``long_windows`` needs an entry that dies before its state
read returns while the grant list is full, and only a chained job still
answers for a plane before its state read. Plane changes at random times,
0 to 800 cycles apart, needed 20 to more than 80 changes, and some seeds
reached none. Aimed at the end of a job, every one of seeds 1 to 16
stalled after 8 to 15 changes in the four-state simulator, so the section
takes 40.

The three sections add 33,600 cycles to the twelve runs, about 5%. In
Verilator the twelve runs took 63.8 s with them (repaired sequencer) and
55.7 s without them (frozen sequencer, under a heavier load). Both are over
the budget of 40 s, against 27.2 s recorded under mask copy of a busy
entry, so the machine was slower, and the budget is not shown with the new
sections.

Closed victim behind an acknowledgment miss
-------------------------------------------

The victim choice counts a way as possibly open while a post in flight may
still open it. For a miss of another port than the post port, a live post at
stage 3 in the victim's set counted for every way of the set up to commit
f189157. A closed way was then no candidate, and the round-robin order took
an open way, whose window was spilled while the closed connection stayed
resident. At commit 267b250 such a post counts only for the way whose tag it
matches. ``closed_victim_ack`` drives this case from the ports, with the miss
made by an acknowledgment of an evicted open window and the post one cycle
behind it.

In every step the fifth start post evicted the first connection opened, so E
is that connection and the four others are resident. Each spacing runs C
through the four resident connections, so the round-robin way of the set is
an open way in three of the four steps, whichever way it is. The steps at
spacings 0 and 2 check the same outcome with the post on either side of the
cycle of the choice.

The bench was run on the RTL of 267b250 and on the same tree with
``rtl/rdc_miss_handler.sv`` taken from f189157. The Verilator runs on f189157
used a build with the sign-off command's options in a scratch folder, with
its largest C++ file compiled at -O0, so their run times are not compared.
The same two runs in the four-state simulator with ``REISSUE_DEPTH``
set to 2 in a scratch copy of ``rtl/`` gave the same verdicts and the same
failing steps.

.. list-table::
   :header-rows: 1

   * - Run
     - f189157
     - 267b250
   * - ``+test=closed_victim_ack``, four-state
     - fail, 9 errors
     - pass, 10,681 cycles
   * - ``+test=miss_evict``, four-state
     - fail, 9 errors, all in this section
     - pass, 75,054 cycles
   * - ``+test=closed_victim_ack``, Verilator
     - fail, 9 errors
     - pass, 10,694 cycles
   * - ``+test=miss_evict``, Verilator
     - fail, 9 errors, all in this section
     - pass, 75,286 cycles (bench check)

The steps that failed on f189157 were the same in both simulators and at
both depths:

.. list-table::
   :header-rows: 1

   * - Spacing
     - C
     - f189157
   * - 0 and 2
     - each of the four
     - pass
   * - 1
     - second connection opened
     - pass
   * - 1
     - third connection opened
     - fail, the second connection evicted and its 3 descriptors spilled
   * - 1
     - fourth connection opened
     - fail, the second connection evicted and its 3 descriptors spilled
   * - 1
     - fifth connection opened
     - fail, the second connection evicted, which was A, so its post
       spilled with its window (4 descriptors)

In every failing step the victim was the second connection opened. That is
the round-robin way once the fifth start has taken the way of the first, and
in the step that closes the second connection the pointer is on C, so that
step passes on f189157 too. The four-state run of ``miss_evict`` on f189157 begins with::

   ERROR cycle 66650: closed_victim_ack spacing 1, C 1: the closed window of QPN 3ded15 was not the victim for QPN 3dcd95
   ERROR cycle 66650: closed_victim_ack spacing 1, C 1: the open window of QPN 3dddd5 was evicted while QPN 3ded15 was closed
   ERROR cycle 66650: closed_victim_ack spacing 1, C 1: 3 descriptors spilled, an open window left the set

``make sim`` passed all twelve runs on 267b250. The sign-off bench check
(``signoff run signoff/rdc.toml -j 4 --only lock,design,bench``) passed 16 of
16 items in Verilator at the default ``REISSUE_DEPTH`` of 5, with every bench
figure equal to the recorded one. The section adds about 10,700 cycles to
``miss_evict`` and took 0.7 s alone in the bench build. The twelve runs took
70 s in all, with a layout running on the same machine, so the budget of 40 s
is still not shown.

The twelve runs were also made in the four-state simulator at depth 2 on
267b250. Eleven passed, and ``spill_order`` failed as not reached in
``rest_follow`` (``job plane 1, 1005 from the banks 0 times and 1006 from the
ring 1 times, so the cut at 1006 was not reached``). With the steps of
``rest_follow`` timed from the ports (commit 86c154e), all twelve runs pass
at depth 2 in the four-state simulator and in a Verilator build with the
sign-off command's options (see `Rest job follow bit at depth 2`_). The
sign-off command's own bench check runs at the default depth only.

Rest job follow bit at depth 2
------------------------------

At depth 5 the stalled port of ``rest_follow`` holds 1000 to 1005, so the
crossbar has read 1005 when the spills arrive. The job is cut at 1006 and
ends 6 cycles later with nothing left to decide, whether its port is ready
or not. At depth 2 the port holds 1000 to 1002 only. The spill of 1005 cuts
the job before its first transfer, and the job cannot send 1003 and 1004
until the port goes ready. The steps kept every port stalled until 20
cycles after the drop or the post, so at depth 2 both met a job that had not
ended and set its follow bit in the usual way, and the check of the cut at
1006 failed as not reached. The case of a cut before the job's first
transfer, with the drop a few cycles after the port goes ready, had no test.

The steps now take their timing from the ports, and one input serves both
depths:

- The posts follow the job's first descriptor on its port.
- The ports are released so that the job's first transfer comes 5 cycles
  after the last post, once the spill that cuts the job at depth 5 has been
  applied.
- In the first step B drops as the cut job's last descriptor (1005 at depth
  5, 1004 at depth 2) leaves the port, 6 and 8 cycles after the first
  transfer.
- In the second step the post of 1016 is taken 3 cycles after the job's
  first transfer.

The cut that the check expects is the first PSN from 1005 on that is not
among the ``REISSUE_DEPTH`` + 1 descriptors held by the stalled port. The
bench takes the depth from its model's ``REISSUE_DEPTH``, so a run at
another depth must set that constant along with the design's parameter. At
depth 5 the check is the one of the earlier steps (1005 from the banks and
1006 from the ring).

The depth-2 runs used a scratch copy of the tree with ``REISSUE_DEPTH`` set
to 2 in ``rdc_top``, ``rdc_failover`` and the model. The frozen sequencer
ran with ``rtl/rdc_failover.sv`` of ca6f298 in place of the present one,
which compiles with the rest of the present RTL. A display of the
sequencer's entries, added to a scratch copy only, showed the drop and the
post of 1016 reaching the entry while it waited for the rest job's state
read, in both steps and at both depths. The tightest is the post at depth
2, which is applied one cycle after the entry returns to phase read.

.. list-table::
   :header-rows: 1

   * - Run
     - Depth
     - ca6f298 sequencer
     - 267b250
   * - ``+test=rest_follow``, four-state
     - 5
     - fail, 14 errors
     - pass, 4,713 cycles
   * - ``+test=rest_follow``, four-state
     - 2
     - fail, 14 errors
     - pass, 4,741 cycles
   * - ``+test=rest_follow``, Verilator
     - 5
     - fail, 14 errors
     - pass, 4,726 cycles
   * - ``+test=rest_follow``, Verilator
     - 2
     - fail, 14 errors
     - pass, 4,755 cycles
   * - ``spill_order``, four-state
     - 5
     - fail, 14 errors, all in this section
     - pass, 44,657 cycles
   * - ``spill_order``, four-state
     - 2
     - fail, 14 errors, all in this section
     - pass, 45,202 cycles
   * - ``spill_order``, Verilator
     - 5
     - fail, 14 errors, all in this section
     - pass, 44,782 cycles (bench check)
   * - ``spill_order``, Verilator
     - 2
     - fail, 14 errors, all in this section
     - pass, 45,507 cycles

``make sim`` passes all twelve runs at depth 5, and the same twelve runs
pass at depth 2 in the four-state simulator and in Verilator. The sign-off
bench check (``signoff run signoff/rdc.toml -j 4 --only lock,design,bench``)
passed 16 of 16 items in Verilator at depth 5, with every bench figure
equal to the recorded one. The twelve runs took 55 s in all, so the budget
of 40 s is still not shown. Alone in the four-state simulator the section
now takes 4,713 cycles against 4,727 before, and ``+test=rest_follow`` took
0.34 s in the bench build. The Verilator runs of the frozen sequencer and at
depth 2 used builds with the sign-off command's options compiled at -O0 in
scratch folders, so their run times are not compared.

CI time
-------

``make ci`` runs the bench checks of the sign-off command (lock, design,
bench, coverage and mutants at six threads), the flow through placement with
its checks and the equivalence of the placed netlist, the reset X check and
the own checks' self-tests side by side after the technology set-up, and the
early sign-off run last. Run one after another they took 42 minutes in a
local ``.ci/run`` at commit 3993b3a on a loaded machine. At commit 7215572, in a
clean clone with an empty home folder, ``.ci/run`` passed in 1,150 s (19 min
10 s). A sign-off check of a layout ran beside it for its first ten minutes,
so the machine was not idle. The mutant check is the longest part (804 s),
and the early sign-off run, which needs the placed layout, adds about six
minutes after it. A run on an idle machine has not been made.
