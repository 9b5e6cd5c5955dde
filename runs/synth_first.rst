First synthesis of the full RTL
===============================

This is the first synthesis with every unit filled in. It sets the
per-plane reissue queue depth, ``REISSUE_DEPTH``, which the requirements
leave open between 2 and 6 after trial synthesis. The RTL was taken as one
snapshot (commit 7e195c4 with the RTL still uncommitted) and synthesized at
REISSUE_DEPTH 2, 4 and 6 with ``make synth REISSUE_DEPTH=N`` settings: SS
corner, RVT and LVT cells from the production list, register names and
polarity kept, and the 242 clock gates of the RTL kept. Synthesis inferred
no further gates, since none paid for itself.

Results
-------

.. list-table::
   :header-rows: 1

   * - REISSUE_DEPTH
     - 2
     - 4
     - 6
   * - Cells
     - 72,540
     - 75,579
     - 78,413
   * - Registers
     - 22,801
     - 24,089
     - 25,377
   * - Area with the 14 macros (um2)
     - 26,795
     - 27,406
     - 28,022
   * - Standard-cell area (um2)
     - 11,417
     - 12,028
     - 12,644
   * - Slack, layout estimate (ps)
     - +1
     - +7
     - +4
   * - WNS, ideal clocks before repair (ps)
     - -389.9
     - -443.8
     - -462.8
   * - TNS, ideal clocks before repair (ps)
     - -31,349
     - -38,910
     - -39,324
   * - Placed cells, estimate
     - 85,200
     - 88,700
     - 92,000

Each step of two entries costs about 1,500 cells and 1,290 registers (four
queues of 160-bit entries). The registers are spread as follows at
REISSUE_DEPTH 2:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
   * - descriptor banks (``u_banks``)
     - 5,215
   * - AXI engine (``u_axi``)
     - 4,818
   * - evicted-window table (``u_table``)
     - 1,830
   * - acknowledgment path (``u_ack``)
     - 1,796
   * - register ring (``u_ring``)
     - 1,414
   * - post path (``u_post``)
     - 1,409
   * - slot summary (``u_summary``)
     - 1,408
   * - failover sequencer (``u_failover``)
     - 1,116
   * - reissue queues (four)
     - 1,952
   * - miss handler, slot state, tags, read bus, arbiter, reset
     - 1,843

A further 13,570 cells are ``INVx1``. Every scannable flop of the kit has
only an inverted output, and registers keep their polarity so that the
equivalence and register checks pair them with the RTL, so about half of the
flops carry an inverter.

Placed-cell estimate
--------------------

Placement adds cells that synthesis leaves to the layout. We estimate them
for REISSUE_DEPTH 2 as follows:

.. list-table::
   :header-rows: 1

   * - Added at layout
     - Cells
     - Basis
   * - port buffers
     - 1,850
     - one per switching port bit, of 1,885
   * - buffer trees on wide nets
     - 2,000
     - 357 nets that synthesis leaves to layout, about six buffers each
   * - setup repair
     - 2,200
     - 3% of the cells
   * - clock tree
     - 900
     - one buffer per 25 sinks
   * - hold repair
     - 5,700
     - one delay cell per four flops, mostly on scan chain links, as
       reported for this kit with scan
   * - total
     - 12,650
     - about 17%

Taps, fillers and decaps are not counted as placed cells.

Choice
------

We choose REISSUE_DEPTH 2, which comes nearest the planned 50,000 placed
cells. No depth reaches the plan: even at 2 the estimate is 85,000 placed
cells, 70% over it, and the queue depth moves it by only 3.5% per step.
Standard cells take 11,400 um2 against the plan's estimate of 8,000 um2.
The size comes from the 22,800 registers and their polarity inverters, not
from the queues. The locked ceiling of 100,000 cells still holds at every
depth.

The testbench was run at REISSUE_DEPTH 2 and 4 on the same snapshot, every
run with seed 1:

.. list-table::
   :header-rows: 1

   * - Run
     - Depth 2
     - Depth 4
   * - workload (``ops_per_kcycle``)
     - pass (1,000)
     - pass (1,000)
   * - failover (``failover_desc_per_kcycle``)
     - pass (137)
     - pass (158)
   * - ring_reset, spill_order, review_cases
     - pass
     - pass
   * - backpressure
     - fail
     - pass
   * - failover_evicted, failover_acks, drop_under_load, miss_evict,
       core_reset, random
     - fail
     - fail

The six runs that fail at both depths fail with the same first error at
both. The backpressure run fails at depth 2 alone::

  ERROR cycle 6312: record of QPN 301ac8 names plane 0, expected 1

So the testbench is not yet unaffected at depth 2. The RTL default stays at
4 until that run passes at 2, and the change of default then goes with it. The
failover figure is far below its goal of 1,900 at both depths, so the queue
depth does not limit it today.

Worst paths at SS
-----------------

The layout estimate meets the 1,250 ps clock with 1 to 7 ps to spare. The
ideal-clock report before repair is much worse, because synthesis leaves
357 wide nets unbuffered for the layout: on the worst path one ``INVx1``
drives 68 pins with 848 ps of slew. The worst groups of endpoints at depth
2, with their slack before repair:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ps)
   * - ``u_handler.way``
     - ``u_handler.burst_address``
     - 56
     - -389.9
   * - ``u_handler.requester``
     - ``u_axi.u_read_slice.out_data``
     - 61
     - -240.8
   * - ``u_handler.requester``
     - ``u_axi.u_read_slice.spare_data``
     - 56
     - -212.0
   * - ``u_state.s6_slot``
     - clock gate enables in ``u_summary`` and ``u_failover``
     - 2
     - -145.9
   * - ``u_handler.way``
     - ``u_handler.record_address``
     - 27
     - -121.6

The ring address of the miss handler (the QPN shifted by the ring size and
added to the base, a 64-bit sum behind a variable shift) is the main risk
after repair. The clock gate enables that
come from the state write stage are the next.

Not checked
-----------

- Hold is not timed by synthesis.
- The macros have typical views only, so every figure through them is an
  estimate.
- The placed-cell figures are estimates until the first placement of this
  netlist.
