Stage margins on the sixteen-job layout
=======================================

The own slack correlation check missed on the layouts of the sixteen-job
failover sequencer. The stage margins of 190 ps at placement and 105 ps
after the clock tree, and the clock plan that placement times its ideal
clocks with, had been read off the layouts of the first freeze (record
*Stage margins from a clock plan, and the clock wire value*). On the
release run the worst optimism was 137.4 ps at placement and 167.1 ps after
the clock tree, against 25 ps.

The "before" layout of this record is a routed layout of commit 8f6ece2
with those margins, built at 8 threads. Sign-off timing of it ran with
``signoff run signoff/rdc.toml -j 2 --only parasitics,slack --out
build/signoff-before -D layout=DIR``, which takes an absolute path for the
layout folder. The own check on it, with sign-off's table, misses as the
release run did, on other endpoints and by other amounts, since the release
run was built at commit da69ab2::

   place: margin 190 ps, optimism median -117.4 ps, 99th percentile -44.9 ps, worst 155.8 ps at g_reissue[0].u_queue.g_entry[2].u_gate.u_icg/ENA (466.2 ps at the stage, 120.4 ps at sign-off)
   cts: margin 105 ps, optimism median -53.0 ps, 99th percentile -4.0 ps, worst 91.4 ps at g_reissue[1].u_queue.g_entry[2].u_gate.u_icg/ENA (255.4 ps at the stage, 59.0 ps at sign-off)
   MISS slack_optimism_ps_place 155.8 over 25 (2 of 1000 endpoints)
   MISS slack_optimism_ps_cts 91.4 over 25 (2 of 1000 endpoints)

Parts of the excess
-------------------

We timed the 1,000 worst sign-off endpoints of the "before" layout at SS in
a chain of sessions of the layout tool, each differing from the next in one
thing, and took each part as the difference of two neighbours
(``scripts/slack_parts``). The routed sessions read
sign-off's own SPEF, and the propagated one met sign-off's table to
0.8 ps at the median (worst 21.5 ps on one endpoint). The ideal sessions
set a latency on every clock sink: the plan as placement applies it, the
plan with its own value on each register, the mean insertion of each kind
of sink in the routed tree, or each sink's own early and late arrival.

Excess of placement slack over sign-off slack (ps):

.. list-table::
   :header-rows: 1

   * - Part
     - Median
     - 99th percentile
     - Worst
     - Modelled now
   * - registers behind a clock gate planned at the gate's insertion
     - 4.9
     - 52.0
     - 52.0
     - yes
   * - plan against the tree, mean of each kind of sink
     - 17.1
     - 22.2
     - 22.2
     - yes
   * - plan against the tree, spread within a kind
     - 0.9
     - 7.2
     - 51.8
     - in part, gates by their register count
   * - ideal against propagated clocks at the same insertion
     - -11.5
     - -6.0
     - -3.5
     - yes, in the early ratio
   * - wire RC, placement estimate against extraction on the routed cells
     - 7.4
     - 45.5
     - 110.7
     - no
   * - later cells and sizes
     - 38.6
     - 147.7
     - 212.6
     - hold delay on inputs only
   * - total
     - 72.6
     - 145.1
     - 345.8
     -

The input hold padding changed no slack among these endpoints, since no
padded input path is among them.

- An ideal latency on a clock gate's pin holds for every register behind
  the gate, so placement launched and captured every gated register at the
  gate's 281 ps instead of the register's 333 ps: 52 ps optimistic on a
  path launched there, 47 ps pessimistic on one captured there.
- Early and late insertion of a register differ by 48.7 ps in the routed
  tree (0.853 of the late arrival), against 31.6 ps in the plan. The common
  path credit gives 11.5 ps back at the median, which ideal clocks never
  see. The plan now takes both in one early ratio, 0.888.
- Clock gates arrive between 183 and 318 ps. A gate that clocks up to 32
  registers drives one leaf cluster and arrives at 300 ps on the mean. Each
  doubling of its registers beyond that puts it 26 ps earlier, which leaves
  a spread of 17.8 ps (standard deviation) against 31.2 ps around one
  value. The two worst endpoints are enables of reissue queue entry gates
  of 160 registers, whose clock comes at about 220 ps.
- Clock slew at the register sinks is 29.4 ps on the mean (plan 30 ps). A
  change of 10 ps in it moves the median slack by 2.2 ps, so this part is
  under 1 ps. The ring clock registers see 15 ps, now in the plan.
- Later cells and sizes are the largest part. The repair after the tree
  resized 37,866 cells of 130,000, most of them on paths that met and for
  area (28,212 threshold swaps), removed 3,250 buffers and added 2,197, and
  hold repair added 6,141 delay cells. Global route resized 4,871 more and
  added 3,695 delay cells. Paths that placement saw with 300 ps to spare
  come out near the global route margin. The two worst endpoints add the
  tree's own move of their gate: it moved 32 um towards its registers and
  grew from ICGx1 to ICGx5, so the enable net went from 0.4 fF to 8.7 fF.

The routed insertion of each kind of sink at SS, late arrival (ps):

.. list-table::
   :header-rows: 1

   * - Sink
     - Former plan
     - Clock tree stage
     - Routed
     - Plan now
   * - register
     - 333
     - 333.6
     - 331.1
     - 331
   * - port register
     - 340
     - 334.1
     - 329.4
     - 329
   * - macro clock pin
     - 211
     - 218.7
     - 217.6
     - 218
   * - clock gate
     - 281
     - 279.6 (184 to 321)
     - 276.9 (183 to 318)
     - 300, less 26 for each doubling over 32 registers
   * - ring clock register
     - 328
     - 324.4
     - 326.6
     - 327
   * - early over late
     - 0.905
     - 0.853
     - 0.853
     - 0.888

The port branch and the macro branch came out where the tree stage puts
them: the port registers within 2 ps of the mean register, and the macros
about 113 ps ahead of it. The former plan had the port registers 7 ps after
the mean and the macros 7 ps too early.

With the new plan on the routed layout and sign-off's SPEF, the ideal
clocks time the 1,000 endpoints within 0.3 ps of sign-off at the median,
11.2 ps at the 99th percentile and 15.9 ps at the worst, where the former
plan values, already set on each register, gave 5.9, 16.7 and 54.9 ps. The placement excess on the "before"
layout drops to 46.6 ps at the median and 306.3 ps at the worst.

Excess of clock tree slack over sign-off slack (ps):

.. list-table::
   :header-rows: 1

   * - Part
     - Median
     - 99th percentile
     - Worst
   * - later cells and sizes (global route and ECO repair)
     - 46.0
     - 92.6
     - 126.2
   * - wire RC on data nets
     - 7.0
     - 45.5
     - 110.7
   * - wire RC on clock nets
     - -1.4
     - 8.2
     - 17.6
   * - own timing against sign-off
     - -0.8
     - 0.1
     - 0.1
   * - total
     - 52.0
     - 101.0
     - 196.4

Fix
---

- ``plan_clock_latency`` gives every register of the core clock its own
  planned insertion, and each clock gate one from its register count
  (commit bbbbdc5). The plan values come from the routed tree of the
  "before" layout, as in the table above.
- The margins are what the model leaves on the "before" layout, by the
  rule of the specification (worst excess less 25 ps, rounded up to 5 ps):
  306.3 ps gives 285 ps at placement, and 196.4 ps gives 175 ps after the
  clock tree. Both are set by the two reissue gate enables. Without them
  the worst excess is 156.4 ps at placement and 112.6 ps after the clock
  tree.

Layout with the new settings
----------------------------

Run stage_margins_e: commit bbbbdc5 with margins of 285 and 175 ps, built
in a trial folder from the same synthesized netlist (identical md5) with
``make finish LAYOUT_THREADS=4`` (17 minutes) and ``make gds``. Sign-off
ran with ``signoff run signoff/rdc.toml -j 2 --only
parasitics,slack,electrical --out build/signoff-after``. From the stage
logs::

   CLOCK PLAN 26142 registers at 331 ps, 1718 port registers at 329 ps, 18 macro pins at 218 ps, 326 gates from 196.0 to 300 ps
   TIMING place wns 55.9 ps without the stage margin
   CTS 1 delay buffers ahead of the port branch: port registers 312.3 ps, all registers 304.3 ps at SS
   TIMING cts wns 120.4 ps without the stage margin
   TIMING groute wns 4.3 ps tns 0.0 ps hold 7.6 ps (setup uncertainty includes a 25 ps stage margin)
   ROUTE 0 violations after detailed routing
   TIMING final SS setup 14.7 ps hold 24.2 ps
   TIMING final FF setup 269.6 ps hold 9.0 ps

Global route had no overflow, and its setup of +4.3 ps was far above the
floor of -100 ps. The own check with sign-off's table::

   place: margin 285 ps, optimism median -208.8 ps, 99th percentile -77.2 ps, worst -39.8 ps at u_failover.ended[1]$_DFFE_PP_/D (370.4 ps at the stage, 125.2 ps at sign-off)
   cts: margin 175 ps, optimism median -93.0 ps, 99th percentile -18.1 ps, worst -8.1 ps at u_banks.g_bank[2].mem_addr[6]$_DFF_P_/D (250.1 ps at the stage, 83.3 ps at sign-off)
   slack_compare: met

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (8 threads)
     - After (4 threads)
   * - stage margins, placement and clock tree
     - 190 and 105 ps
     - 285 and 175 ps
   * - setup at SS, sign-off
     - +33.3 ps
     - +26.4 ps
   * - hold, sign-off, least of both modes
     - +2.2 ps (shift at FF)
     - +7.4 ps (both modes at FF)
   * - hold at FF in the functional mode, sign-off
     - +8.4 ps
     - +7.4 ps
   * - slew at SS, least slack
     - +37.1 ps (sign-off timing's report)
     - +43.4 ps, 0 pins over (electrical)
   * - standard cells (no fill, tap or decap)
     - 130,058
     - 131,042
   * - their area
     - 20,162.0 um2
     - 20,176.9 um2
   * - delay cells, SLVT cells
     - 10,769, 10,392
     - 10,516, 11,222
   * - global route overflow, setup with its margin
     - 0, +15.0 ps
     - 0, +4.3 ps
   * - slack optimism at placement, worst and median
     - 155.8 and -117.4 ps
     - -39.8 and -208.8 ps
   * - slack optimism after the clock tree, worst and median
     - 91.4 and -53.0 ps
     - -8.1 and -93.0 ps
   * - nets within 10% at placement, clock tree, global route
     - 43.2%, 54.2%, 67.2%
     - 41.4%, 53.6%, 67.5%
   * - layer median at placement, M6
     - -6.90%
     - -7.24%

Sign-off passed every slack item in both modes at SS, TT and FF, and every
slew, capacitance and port buffer item::

   PASS  parasitics   3 of 3 items passed, 2912 s
   PASS  slack        36 of 36 items passed, 2917 s
   FAIL  electrical   13 of 14 items passed, 2902 s
           fail pending/slew/*: nothing fails under the pending row rdc:electrical:slew/*: remove the row
   figures: period_ns=1.25 setup_slack_ns=0.026362 hold_slack_ns=0.007414

The one failed item is the pending row of the release run's slew misses,
under which nothing fails on this layout. The row stays until a run of
record shows the same.

``make check-cap`` missed on both layouts as on the release run, by nets
within 10% at every stage and by the M6 median at placement (-6.90% before,
-7.24% after). The estimates did not change in this work.

The plan held on this layout although its tree came out 27 ps earlier
(registers 306.3 ps, macros 179.4 ps, gates 163 to 302 ps at SS), since
only the offsets between the kinds of sink and the spread matter to the
slack. The ideal clocks timed its 1,000 worst endpoints 5.3 ps pessimistic
at the median and at most 10.6 ps optimistic. The reissue gate enables are no longer
among the worst. The worst excess is now on registers of the failover
sequencer (``u_failover.ended``, ``follow``, ``planed``, ``lane_job``), and
later cells and sizes give 237.1 ps of the 245.2 ps at placement and
155.2 ps of the 166.9 ps after the clock tree. With the higher clock tree
margin the clock tree stage ended with more setup slack, +120.4 ps without
its margin against +109.9 ps before, and global route sized it away again,
to +29.3 ps against +40.0 ps. The median excess after the clock tree rose
from 52.0 to 82.0 ps, so the median endpoint is 93 ps pessimistic after the
tree and 209 ps at placement.

Still open
----------

- The trial ran at 4 threads, and the "before" layout at 8, so the two
  layouts differ by more than the settings. The flow of record at 8
  threads has not been built with them.
- Both margins rest on one layout each way: the parts come from the
  "before" layout, and the check passed on one layout with them. The tree
  insertion moved by 27 ps between the two, and the margins leave 39.8 and
  8.1 ps to spare.
- The largest part, later cells and sizes, is not modelled. Most of it is
  the repair after the tree and at global route, which also sizes down
  paths that met, so slack that placement or the clock tree stage sees is
  given back before routing. Limiting that repair to failing paths would
  shrink the part, and was not tried.
- The tree's moves of large clock gates (32 um for the reissue queue entry
  gates) are not modelled.
- The global route and detailed route margins were not measured.
- The placement stage finds its port registers before its repair, and the
  slack check and the clock tree stage after it (1,718 against 1,543 on
  the trial). With port registers planned 2 ps from the other registers
  this costs little.
- Hold and the FF corner were not compared between the stages and
  sign-off. Electrical was not run on the "before" layout, whose slew
  figure comes from sign-off timing's report. Scan shift, reset, DRC, LVS,
  IR drop and the rest of sign-off were not run on either layout.
