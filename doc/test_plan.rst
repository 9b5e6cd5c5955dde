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
     - the twelve runs and the three sections that follow a core reset in
       three of them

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
  next job starts at or past the new base.
- Residency is learned from the bus: a record write marks an eviction, and a
  record read a refetch. The bus shows an eviction late, so a record written
  in between is held only to the window since the last start or fetch, and
  the table bound is checked at quiet points.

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
       same for ``ring_rst_n``; a post and four acknowledgments held valid
       from the release of ``rst_n`` are taken at the fourth rising edge; a
       ring request sampled at the third ``ring_clk`` edge after
       ``ring_rst_n`` rises is answered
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
     - a descriptor covered by an acknowledgment is sent only among the first
       16 descriptors that its port sends after the acknowledgment was taken,
       or after the first cycle its acknowledgment port is ready again after
       a hold, if later; nothing is sent whose acknowledgment was known
       applied (as above) 32 cycles before, once the reissue port has been
       ready for 64 cycles
   * - Failover
     - every unacknowledged PSN owed by a drop, a post naming a down plane or a
       fetch of a record naming one is reissued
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
     - written with valid set, zero upper bits, and a base and head between
       the applied and the offered state; at quiet points equal to the
       model's window; no record fetch for an acknowledgment with neither slot
       nor table entry
   * - Evicted-window table
     - never more than 64 open windows evicted at a quiet point
   * - Register ring
     - every word leaves exactly two ``ring_clk`` cycles after it arrived, hop
       counts drop by one, responses pass unchanged, a request for the node
       comes back as a response with its header kept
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
       to full windows on the other planes. Prints
       ``FIGURE failover_desc_per_kcycle`` and ``failover_posts_per_kcycle``.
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

Second sections
---------------

The sign-off command takes at most twelve runs, so ten runs go on after
their own test with a second section. Between the two, the bench clears its
stimulus, holds the core in reset for eight cycles, resets the model's core
state and restores the port and memory settings of a fresh run, so the second
section commits its own geometry with no slot valid. Each section can also be
run alone as ``+test=NAME``.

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
   * - ``failover_latency``, in ``failover``
     - the drop of ``failover`` with the memory model's read latency set to
       64 cycles by the test. Prints ``FIGURE failover_desc_per_kcycle_lat64``
       and ``failover_posts_per_kcycle_lat64``.
     - the read latency up to which the specification holds the failover
       rate (about 65 cycles)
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
   * - ``refetch_burst``, in ``drop_under_load``
     - 32 windows of plane 1 evicted in 16 sets of 6, 96 short windows of
       plane 1 resident in 32 sets, and 32 connections on planes 0 and 3
       under posts and acknowledgments every cycle, with a memory that
       answers in 4 to 8 cycles; plane 1 drops, and 36 to 41 cycles later
       every evicted connection is acknowledged, so that its own miss fetches
       it while the short jobs start and the sequencer refetches the table.
       Six rounds, one cycle later each.
     - refetches granted during a job's state read and set-up that find their
       connection resident while another refetch waits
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
       plane 0 go to the three busy windows every cycle, so that they are
       held for the window copy. Measures the longest post port hold, which
       must stay within 23 cycles with free lanes (the bound of the
       specification, 17 cycles, and 6 for the way between the port register
       and stage 5), and below the length of the job in both steps.
     - the post-overflow hold during a job
   * - ``jobs_in_flight``, in ``backpressure``
     - 48 windows of 10 and 16 on plane 1, acknowledged on every port during
       the fill; plane 1 drops, and once three ports have sent descriptors of
       three connections within four cycles the busiest other plane drops;
       then every plane drops for 400 cycles (JOBS must not move, no reissue
       port valid) and plane 2 rises
     - several jobs in flight at a drop, a second drop, no plane up,
       acknowledgments during the fill
   * - ``plane_rise``, in ``review_cases``
     - a record fetch of 400 cycles holds the post port; a post naming plane
       2, which is down, is taken behind the miss (or misses itself) and plane
       2 rises 100 cycles later, before the post is applied; then a post naming
       plane 3, which is up, is taken behind a miss and plane 3 drops before
       it is applied. Fails unless the record read returned after the plane
       changed.
     - the rule that a post whose plane is down at its transfer or at its
       application owes a job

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
- The interface note counts the bound of 16 covered descriptors from the
  first cycle at which the acknowledgment's port is ready again, when a miss
  held that port. The bench cannot tell a hold by a miss from a full port
  queue, so it restarts the count after every cycle in which the port was low
  while the acknowledgment was in flight. An acknowledgment behind a full
  queue therefore gets a little more room than the note gives it.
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
- A slot chosen as a victim in the cycle in which a post naming a down plane
  completes on it is reached by no directed run with the four-way victim
  order. Assertions in the RTL check in every run that no victim or invalid
  slot is busy and that no job reads an invalid slot, and an RTL copy with a
  two-way victim order reached the case in ``backpressure``.
- The model moves a connection to the plane of every reissue it sees, so a
  post that moves a busy connection is judged only where no reissue of that
  connection comes between the post and the drop. ``busy_move`` stalls the
  reissue ports for that reason.
- A post taken while its plane is down and applied after the plane rose (a
  post held behind a miss) gets no job, since the block judges the plane when
  the post is applied. The interface note does not say which moment counts,
  so the runs keep such posts on planes that stay down.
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

The runs below were made on ``rtl/`` at commit b1184ce with the bench of this
round, and again on the same RTL with the mutant tests (see Mutants), with the
same verdicts. The four-state results come from ``make sim``, the Verilator
ones from ``signoff run signoff/rdc.toml --only design,bench -j 2``. All twelve
runs pass in both simulators. The coverage notes further down come from an
earlier state and were not measured again.

.. list-table::
   :header-rows: 1

   * - Run
     - Four-state
     - Verilator
     - Figure or note
   * - ``workload``
     - pass
     - pass
     - ``FIGURE ops_per_kcycle 1000`` in both
   * - ``failover``
     - pass, goal missed
     - pass, goal missed
     - ``FIGURE failover_desc_per_kcycle`` 149 and 150 against 1,900;
       ``failover_posts_per_kcycle`` 693 and 700
   * - ``miss_evict``
     - pass
     - pass
     -
   * - ``failover_evicted``
     - pass
     - pass
     -
   * - ``failover_acks``
     - pass
     - pass
     -
   * - ``drop_under_load``
     - pass
     - pass
     - first reissue 33 and 32 cycles after the drop
   * - ``core_reset``
     - pass
     - pass
     -
   * - ``ring_reset``
     - pass
     - pass
     -
   * - ``spill_order``
     - pass
     - pass
     -
   * - ``backpressure``
     - pass
     - pass
     - no longer reaches the old-plane fault below
   * - ``review_cases``
     - pass
     - pass
     - four new steps on posts naming a down plane
   * - ``random +seed=1``
     - pass
     - pass
     -

With the bench of the round before, ``backpressure`` and ``random +seed=1``
failed in Verilator. We settled both against the interface note:

- ``random +seed=1`` (``reissue port 2 QPN 301ac8 PSN 2393f9 sent after its
  acknowledgment was applied``) was a bench fault. The acknowledgment was
  taken on port 0 at cycle 4841, the port was ready for single cycles up to
  4859 and then low from 4860 to past 5271, when the descriptor was sent. The
  model had taken the acknowledgment as applied at 4907, during that hold.
  The interface note lets an acknowledgment behind a miss of its port take
  effect only when the port is ready again, so the settling time of an
  operation now never ends while its port is low (see How outcomes are
  judged).
- ``backpressure`` (``reissue port 1 QPN 305bc8 PSN 930261 names plane 3 as
  its old plane``) is a design fault. Planes 1 and 3 were up and the job of
  the first drop had ended, so the only cause that the note gives for the job
  is the post of PSN 93026b naming plane 0, which was down. That post sets
  the connection's plane to 0, so the job moved the connection from plane 0.
  The design gives 3, the plane of the record it had just fetched, and its
  job ends before the post's PSN. The new model draws another sequence in
  this run, which no longer reaches the case. Four directed steps in
  ``review_cases`` (resident, evicted, evicted while the jobs of its set
  cannot send, and moved by a job then evicted) all pass, so the fault also
  needs a condition that they do not build. It stays open against the design.

Two other suspected bench faults were settled the same way. Descriptors that
an eviction after the drop spilled and the job read back from the host ring
carry the host bit, as the note defines it, and the model has accepted that
since the round before. The PSN-order check keyed by the 4-bit job number now
also forgets a job at a start post.

The failover rate is the one failure that stands against the design in these
runs.

In Verilator the twelve runs take 11.2 seconds together with the mutant tests
(the sign-off command's ``rtl_simulation_s``, 9.1 before them), against the
budget of 40. The sign-off command builds the bench in about two minutes
before that, and its bench check passes (16 of 16 items). The mutant tests
made ``failover_evicted`` the longest directed run, at 43,166 cycles in
Verilator and 42,133 in the four-state simulator, so its cycle limit is now
90,000, and that of ``review_cases`` (34,102 cycles) is 70,000.

Checks changed in this round, and where they were seen to fail:

- The settling rule. The rule that nothing is sent after its acknowledgment
  was known applied failed on a bad input in a scratch copy of the bench that
  replaces one reissued descriptor with one acknowledged 200 cycles before
  (``reissue port 1 QPN 300a85 PSN b7186e sent after its acknowledgment was
  applied`` in ``failover_acks``).
- The exact host bit after an eviction that follows the drop. The job's state
  read is not seen at the ports, so a job may send its own on-chip copy
  (host 0) or read the evicted window back (host 1). The first descriptor
  that tells them apart fixes the choice for the rest of the job. The form of
  the round before failed on a correct job in the four-state run of
  ``review_cases``, where a connection on the dropped plane was evicted after
  its job had copied its window (``reissue port 2 QPN 302a15 PSN e85196 has
  host bit 0, the host part ends before PSN e8519a``), and no record read
  came between the eviction and the reissue. A flipped host bit in the
  scratch copy fails as before.
- A post that names a down plane starts its own obligation, and its PSN is
  part of the job, so the exact host and last bits are no longer applied to
  it. The earlier form failed on a correct job in ``review_cases``
  (``reissue port 3 QPN 300a94 PSN 4504c4 has last bit 0, the job ends
  before PSN 4504c5``).
- The job entries dropped at a start post relax the PSN-order check only for
  a job that the start ended. It was not meant to fail.

Coverage
--------

Coverage is measured by ``signoff run signoff/rdc.toml --only coverage`` over
all runs in Verilator. The check refuses to give figures while a run fails, so
the figures below come from the same command on a scratch copy of the
configuration. The first column is the bench before this round on the RTL
state before it, with ``random +seed=2`` in place of seed 1, which then failed.
The second is this round's bench on the state named above, without
``backpressure``, which fails on the design (see above). The full set of
twelve has not been measured.

.. list-table::
   :header-rows: 1

   * - Measure
     - Bench before this round, twelve runs
     - This round, eleven runs
     - Bar
   * - Lines
     - 98.52 % (1,265 of 1,284)
     - 99.30 % (1,272 of 1,281)
     - 90 %
   * - Branches
     - 96.60 % (539 of 558)
     - 97.84 % (543 of 555)
     - 90 %

The long-window part of ``failover_acks`` reached the aborts of a running job
(its plane dropping in the run, host-wait and chip-drain phases of the staging
writer), the 64-row chunking of a long host part, and the walk finding no plane
up. The plane drop that now ends each half of ``random`` reached a miss
waiting for the window register, a record burst waiting for the write channel
and a held reissue port register. An earlier twelve-run measurement with the
simulator's own tools shows that ``backpressure``, left out here, also reaches
a spill beat waiting for the write data channel.

One exclusion stands in ``signoff/rdc.toml``: the ``default`` arm of the
staging writer's phase register in ``rdc_failover``, whose eighth code is never
loaded. What is left uncovered, and why it stays:

- ``rdc_bank_array``, the spill word taken from a write buffer. It needs the
  write of PSN p - 8 still buffered when PSN p spills, so its bank must be read
  in every one of the cycles between, which only back-to-back window reads
  could do. No run has reached it, and the spill is checked byte for byte
  wherever it happens.
- ``rdc_op_arbiter``, the sequencer's turn after seven lost cycles. The round
  robin over six sources gives it a turn within five, so the count reaches
  seven only if the miss handler takes two of those cycles.
- ``rdc_miss_handler``, a miss waiting for its arbiter grant, or for the write
  channel to take its spill burst. The handler has the arbiter's first
  priority, and slow write responses in ``backpressure`` did not hold the
  burst table at that step.
- ``rdc_failover``, the refetch register's idle arm (its clock gate opens
  outside reset only with a pick or a refetch under way, or with
  ``scan_en``), two aborts between job set-up stages, and aborts while the
  writer issues host reads or waits for the window read. The long-window
  drops are timed from the first reissue and have not landed in those phases.

Mutants
-------

The mutant check (``signoff run signoff/rdc.toml --only mutants``) on the RTL
of commit 7d9bc68 with the later slot summary fix, and the bench before this
round, caught 26 of 30 mutants drawn over all modules and 19 of 20 in control
logic, against bars of 26 and 14. Two more were set aside by the check's own
rule (a RAM's idle pins and a clock gate's test pin). Five survived, and each
got a test at the ports:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test added
     - Result
   * - ``rdc_ack_path``, the NAK code in syndrome bits 55:53 taken as positive
       for some nonzero codes
     - ``review_cases``: every code on every port, then a replay from the base
     - caught
   * - ``rdc_reg_ring``, the error flag of a frame no longer clearing the
       response payload
     - ``review_cases``: the payload of a write to a read-only counter at zero;
       ``ring_reset``: frames across the end of a ring reset
     - caught by the payload check; the frames across the reset alone do
       not catch it
   * - ``rdc_reissue_queue`` of plane 1, the first entry written while the
       queue is full
     - ``failover_evicted``: port 1 held while jobs fill its queue, from every
       starting entry
     - caught (PSN order and a repeated PSN on port 1)
   * - ``rdc_tag_store``, bit 0 of a forwarded tag
     - ``failover_evicted``: lookups right behind an allocation in four sets
     - caught (ACK_OUT_OF_RANGE counted for acknowledgments in range)
   * - ``rdc_failover``, the refetch register's phase test during a job's
       state read
     - ``refetch_timing``: refetches that find their connection fetched by
       its own operation, during job set-ups under full traffic
     - not caught; the mutant differs only when a refetch is granted in
       the one set-up cycle in which the phase code reads as the state read
       with bit 2 cleared (JOB_LAYOUT), which the runs reach in about 1 of
       300 refetch grants, and it shows at the ports only when that refetch
       also finds its connection resident and another refetch is waiting

The mutant verdicts above come from the check's own mutated netlist of that
RTL, built with this bench in Verilator and run with each survivor switched
on in the runs that carry its test. The whole check was not run again.

The new checks were seen to fail on bad inputs:

- The payload of a write to a read-only counter, on the register ring
  survivor (``a write to ACK_NAK at zero was answered with error 1 and
  payload 5a5aa5a5``).
- The NAK count and the replay from the base, on the NAK survivor
  (``counter ACK_NAK reads 43, expected 57 to 57``, then ``QPN 300a99 PSN
  5d6b90 was owed a reissue and never sent`` for each PSN up to the NAK).
- The flush check, in a scratch copy of the bench that relabels one reissued
  descriptor with the number of a job that a drop flushed from its port
  (``reissue port 1 sends QPN 301af2 PSN ffff4f of job 9, which the drop of
  plane 1 at cycle 8217 flushed`` in ``failover_acks``). No survivor breaks
  the flush itself.

The queue and tag tests add stimulus only and are judged by the checks of
every run. The frames across the end of a ring reset are judged by the node
check, which none of the survivors trips, so that step has not been seen to
fail. The refetch survivor in ``rdc_failover`` needs a refetch of an evicted
window to be issued while a job's state is being read. No test for it was
written in this round, so it is left unanswered.
