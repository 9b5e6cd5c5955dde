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
     - the twelve runs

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
  after the transfer and 48 more cycles passed, or 1,000 cycles after the
  transfer in any case. This rests on the interface rule that a port whose
  operation misses is held with ready low. An acknowledgment names only PSNs
  whose post is known applied, so it never races its own post.
- A post whose overflow outcome hangs on an acknowledgment in flight is not
  offered. A post with the start bit is offered only with no acknowledgment of
  its connection in flight.
- Where residency decides between ACK_OUT_OF_RANGE and ACK_UNKNOWN (a set that
  held more than four connections), the model accepts either, and checks their
  sum exactly.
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
       shown (the flush)
   * - Discard
     - a descriptor covered by an acknowledgment is sent only among the first
       16 descriptors that its port sends after the acknowledgment was taken;
       nothing is sent whose acknowledgment was known applied 32 cycles before,
       once the port has been ready for 64 cycles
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
       (25,000 to 60,000 cycles), and a stalled directed step or quiet point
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
       posts naming the down plane to a connection whose job runs
     - DR3, change 2
   * - ``+test=failover_acks``
     - 32 windows of 16 on plane 2; acknowledgments every cycle during the
       fill; posts naming plane 2 during the jobs; the plane that took the
       first jobs drops; all planes down for 600 cycles; one plane rises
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
       commit frame; hop counts and passing responses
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
       drop; gaps on the post and acknowledgment ports
     - backpressure on every ready and channel, write-buffer and spill-queue
       holds
   * - ``+test=review_cases``
     - register access, errors and clamping; start bit at a wrapping PSN and
       in mid-window; mismatched posts; syndromes; acknowledgments out of
       range; an acknowledgment then a post to a full window 7 cycles apart
       on each port; bus error responses; an acknowledgment of an evicted
       closed window; a refused commit; STATUS plane bits
     - change 6, 7-cycle bound, AXI_ERRORS, DR4 (refused commit)
   * - ``+test=random +seed=1``
     - random ring size, latencies, readies, gaps, mismatches, syndromes,
       plane drops and rises, ring resets, and one core reset with new
       connections after it
     - mix of all the above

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
- The host bit is checked only where it must be set. The last bit is checked
  only to end its job.
- STATUS bit 5 and the job number sequence are not checked.
- The bound of 16 covered descriptors is checked as the interface note words
  it, counted from the cycle the acknowledgment was taken. The note derives it
  from the 7-cycle update, which holds only without contention. When a miss
  ahead of the acknowledgment holds its port, the acknowledgment can wait far
  longer, and a block that keeps every other rule can then send more than 16
  covered descriptors. No run has shown that yet. In ``backpressure`` a
  descriptor was sent 762 cycles after its acknowledgment was taken, as the
  11th on its port, while a miss held that acknowledgment port. Whether the
  acknowledgment had been applied when the descriptor left the staging buffer
  cannot be seen at the ports, so that case is accepted.
- Reissues on a plane that has been down for up to 32 cycles are accepted, since
  the interface note fixes no time for the flush of a dropped plane's port.
- The 7-cycle bound is visible only as an acknowledgment and a post seven
  cycles apart. A shorter gap is free in the interface note.
- Scan shift and the four-state check of control outputs after reset are
  scripts of their own.

Results
-------

The runs below were made on the RTL as it stood after the reset release was
put back on the synchronizer (the working tree of ``rtl/`` with eleven files
changed against its last commit). The four-state figures come from ``make
sim``, the Verilator ones from ``signoff run signoff/rdc.toml --only
design,bench``. Eleven runs pass in both simulators. ``random +seed=1`` passes
in the four-state simulator and fails in Verilator, whose sequence for that
seed differs (see above).

.. list-table::
   :header-rows: 1

   * - Run
     - Four-state
     - Verilator
     - Figure or first failing check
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
     - first reissue 71 cycles after the drop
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
     -
   * - ``review_cases``
     - pass
     - pass
     -
   * - ``random +seed=1``
     - pass
     - fail
     - QPN 300a80: the acknowledgment of PSN b71867 is taken at cycle 3771,
       plane 0 drops at cycle 4069, and job 0 sends PSN b71866 and b71867 on
       reissue port 1 at cycles 4099 and 4100

Two failures stand against the design: the failover rate, and the replay of
acknowledged PSNs in ``random``.

In Verilator the twelve runs take 6.5 seconds together (sum of the run times
that Verilator reports, 0.2 to 1.3 seconds each), against the budget of 40.
The sign-off command builds the bench in about a minute before that. A run
that hangs stops at its cycle limit within about two seconds.

The new discard bound was seen to fail on an earlier state of the RTL in
``backpressure`` (``reissue port 1 QPN 303a48 PSN c70c67 is descriptor 23 sent
on the port after the acknowledgment of PSN c70c67 taken at cycle 7255``), and
in the four-state simulator with the bound lowered to 1. The reset checks
failed on the RTL state whose ready outputs rose one edge early (``core in
reset: post_ready 1 ack_ready 1111`` at cycle 70 of every run). The check of a
reissue descriptor that vanishes with its plane up was not seen to fail in this
round.
