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
``make sim`` runs every run in the simulator (see ``tools/``).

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
       ``rst_n`` falls to the second after it rises; ``ring_out_valid`` the
       same for ``ring_rst_n``; an input offered for the third rising edge
       after the reset rises is taken there
   * - Post and acknowledgment
     - each outcome against the model, through the counters at quiet points
   * - Reissue
     - descriptor bytes as posted, QPN, old plane, PSN order within a job,
       nothing after the last bit, at most once per PSN unless a job
       restarted, nothing on a plane that has been down for 32 cycles, nothing
       acknowledged more than 32 cycles before it left with the port ready,
       the host bit set for PSNs more than 8 behind the head, valid and data
       held until ready while the plane is up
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
     - each run has a cycle limit, and a stalled directed step or quiet point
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
     - 48 connections on plane 1 in 8 sets of 6, so that open windows are
       evicted; a refetch in flight as plane 1 drops; posts naming the down
       plane to a connection whose job runs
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
- The 7-cycle bound is visible only as an acknowledgment and a post seven
  cycles apart. A shorter gap is free in the interface note.
- Scan shift and the four-state check of control outputs after reset are
  scripts of their own.

Results
-------

The runs below were made with ``make sim`` on the RTL as it stood while it was
still being written, with one stand-in that is not part of the project: a
clock gate cell model, since none was yet in ``macros/``. They show where the
bench and the design stand, and are to be repeated on the finished RTL. Seven
runs passed and five failed.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figure or first failing check
   * - ``workload``
     - pass
     - ``FIGURE ops_per_kcycle 1000``
   * - ``failover``
     - pass, goal missed
     - ``FIGURE failover_desc_per_kcycle 157`` against 1,900;
       ``failover_posts_per_kcycle 697``
   * - ``miss_evict``
     - fail
     - a start post into a set of open windows with the table full is not
       held: ``post_ready`` is high 300 cycles later, although
       TABLE_FULL_WAITS reads 1
   * - ``failover_evicted``
     - fail
     - the evicted open window of QPN 300a80 on the dropped plane is never
       reissued (PSN e679c0 onwards)
   * - ``failover_acks``
     - fail
     - reissue port 2 sends QPN 300a86 PSN aedde2 at cycle 2811 while plane 2
       has been down since the drop
   * - ``drop_under_load``
     - fail
     - ACK_UNKNOWN reads 1 with every connection resident (expected 0); the
       first reissue came 70 cycles after the drop
   * - ``core_reset``
     - fail
     - ``post_ready`` and every ``ackN_ready`` are low at the third rising
       edge after ``rst_n`` rises, so the post offered there is not taken
   * - ``ring_reset``
     - pass
     -
   * - ``spill_order``
     - pass
     -
   * - ``backpressure``
     - pass
     -
   * - ``review_cases``
     - pass
     -
   * - ``random +seed=1``
     - pass
     -

In Verilator at full size the bench builds in about two minutes, and the twelve
runs took 41 seconds together on an earlier state of the RTL, most of it in two
runs that stalled until their watchdog. The 40-second budget is to be measured
again on the finished RTL.
