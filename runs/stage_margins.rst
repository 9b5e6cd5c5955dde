Stage margins from a clock plan, and the clock wire value
=========================================================

The stage margins were 230 ps at placement and 170 ps after the clock tree,
18% and 14% of the 1,250 ps period, while sign-off of the record run kept
+197 ps of setup slack at SS. The slack correlation was met with them, so
the block was optimized far harder than the bound needs. The clock tree
stage and the capacitance check also estimated clock nets with the M5
signal value, which the set-up notes as about 25% over the routed clock
nets.

Clock wire value
----------------

The clock tree stage and the checks no longer call ``set_wire_rc -clock
-layer M5``, so the set-up's clock value (0.148 fF/um, M5 at the clock
occupancy) stands. The estimates did not change with it: the router prices
clock nets of an estimate by the layers that they will take and says so in
its log (tools/layout_hooks.tcl notes it), and the check gave 32.1% within
10% after the clock tree with either value on layout fix2. The clock nets
of that stage were 27.4% over extraction with both. The forecast of
runs/estimate_forecast.rst brought them to +14.7%.

The tree builder does take the value. With it, the clock tree stage of
layout A built a register insertion of 334.6 ps at SS where fix2 had
313.7 ps, and the port registers came to 341.6 ps, after one delay buffer,
against 299.5 ps (from the stage logs)::

   CTS port branch root on clknet_1_1_0_clk (98.7 ps at SS): port registers 317.5 ps, all registers 333.8 ps
   CTS 1 delay buffers ahead of the port branch: port registers 341.4 ps, all registers 334.4 ps at SS

Cause of the large margins
--------------------------

We timed the 1,000 worst routed endpoints of layouts fix2 and A four ways:
routed with propagated clocks (the reference), routed with ideal clocks, routed
with ideal clocks and the placement estimate, and the placed database with
ideal clocks. The differences give the parts of the placement excess
(ps, the router's timing of the flow's own extraction):

.. list-table::
   :header-rows: 1

   * - Part
     - fix2 median
     - fix2 worst
     - A median
     - A worst
   * - ideal clocks against the tree
     - 34.4
     - 101.4
     - 31.4
     - 130.0
   * - wire RC on the routed cells
     - -3.1
     - 131.8
     - 0.4
     - 151.5
   * - later cells and sizes
     - 18.5
     - 187.3
     - 58.1
     - 222.6
   * - total
     - 50.1
     - 215.6
     - 97.2
     - 251.0

The clock part is mostly OCV on the tree: the late launch and early capture
of a 300 ps insertion differ by about 30 ps, which ideal clocks never show.
The clock gates and the macro branch come early and add up to 100 ps at a
gate enable. The worst endpoints of fix2 were the 100 AXI read data
registers, whose input paths got four delay cells for hold at FF (235 ps of
setup at SS on layout A)::

   v axi_rdata[105] (in)
   v hold14952/Y (HB3xp67_ASAP7_75t_R)      80.1
   v hold14953/Y (HB3xp67_ASAP7_75t_R)      81.2
   v hold20780/Y (HB1xp67_ASAP7_75t_R)      37.9
   v hold21345/Y (HB1xp67_ASAP7_75t_R)      35.6

Fix
---

- Placement times its ideal clocks with the set-up's clock plan
  (``[clock_plan]``, ``plan_clock_latency`` in flow/cts_util.tcl): each kind
  of sink gets the insertion that the tree gives it, late for launch and
  0.905 of it early, and a 30 ps clock slew.
- Inputs whose hold falls short under the plan get five times the shortfall
  at SS added to their setup input delay (``plan_input_hold``). On layout B
  642 inputs got up to 266.6 ps.
- The slack check times the placed database in the same way.
- The margins are the worst excess that the model leaves on layouts fix2,
  A, B, C and D, less 25 ps, rounded up to 5 ps: 190 ps at placement and
  105 ps after the clock tree (the specification, Stage margins).

The plan values were first read off fix2, then again off layout A, whose
tree was built with the set-up's clock value. A first input model added a
fixed 160 ps to every core input and made the median endpoint 140 ps
pessimistic on the register slice and reissue outputs, whose input paths
need no hold delay. It was replaced by the shortfall model.

Results
-------

Layout B was built with the changes of commit dd1997c on the flow before
the split of the stages, margins of 200 and 90 ps, from the synthesized netlist (``make finish LAYOUT_DIR=build/layout-b
LAYOUT_THREADS=3``, 13 minutes). Worst optimism from ``make check-slack`` on
the 1,000 worst routed endpoints (own timing of the check's extraction,
since no sign-off table of the layout was at hand when the check ran). The
rows with other margins take the same stage slack less those margins.
Layout C was built with the flow of commit 81d6100, after the split of the
stages, with margins of 190 and 85 ps (12.5 minutes).

.. list-table::
   :header-rows: 1

   * - Layout and margins
     - Placement
     - Clock tree
     - Placement median
     - Routed WNS at SS
   * - fix2, 230 and 170 ps, no plan (before)
     - -3.5
     - -48.7
     - -174.0
     - +187.9
   * - B, 200 and 90 ps with the plan
     - -9.7
     - +11.9
     - -176.0
     - +164.9
   * - B with 190 and 105 ps
     - +0.3
     - -3.0
     - -166.0
     - +164.9
   * - A, placed with a first plan, timed with the final plan, 190 and 105 ps
     - +20.9
     - -24.4
     - -131.0
     - +60.7
   * - C, 190 and 85 ps with the plan
     - -32.9
     - +34.2
     - -158.3
     - +81.2
   * - C with 190 and 105 ps
     - -32.9
     - +14.2
     - -158.3
     - +81.2
   * - D, 190 and 95 ps with the plan
     - -36.0
     - +33.0
     - -175.5
     - +113.1
   * - D with 190 and 105 ps
     - -36.0
     - +23.0
     - -175.5
     - +113.1

From the check on layout C, which missed the bound after the clock tree on
two endpoints::

   place: margin 190 ps, optimism median -158.3 ps, 99th percentile -51.8 ps, worst -32.9 ps at g_reissue[2].u_queue.out_valid$_SDFF_PP0_/D (413.8 ps at the stage, 256.7 ps at sign-off)
   cts: margin 85 ps, optimism median -45.7 ps, 99th percentile 16.4 ps, worst 34.2 ps at u_axi.u_w_slice.out_held[7]$_DFFE_PP_/D (293.7 ps at the stage, 174.5 ps at sign-off)
   MISS slack_optimism_ps_cts 34.2 over 25 (2 of 1000 endpoints)

The clock tree margin was raised to 95 ps after it, and layout D (commit
757226f, 12.5 minutes) was built with 95 ps. It missed again, on other
registers::

   place: margin 190 ps, optimism median -175.5 ps, 99th percentile -69.2 ps, worst -36.0 ps at u_handler.u_spill_gate.u_icg/ENA (409.1 ps at the stage, 255.1 ps at sign-off)
   cts: margin 95 ps, optimism median -90.1 ps, 99th percentile -31.0 ps, worst 33.0 ps at u_banks.g_bank[3].hit_stage1$_DFF_P_/D (355.7 ps at the stage, 227.8 ps at sign-off)
   MISS slack_optimism_ps_cts 33.0 over 25 (2 of 1000 endpoints)

The margin is now 105 ps, from D's excess of 128 ps. From the check on
layout B::

   place: margin 200 ps, optimism median -176.0 ps, 99th percentile -78.5 ps, worst -9.7 ps at u_banks.g_pair[0].u_gate.u_icg/ENA (467.1 ps at the stage, 276.8 ps at sign-off)
   cts: margin 90 ps, optimism median -89.4 ps, 99th percentile -7.0 ps, worst 11.9 ps at u_axi.u_aw_slice.out_held[48]$_DFFE_PP_/D (292.9 ps at the stage, 191.0 ps at sign-off)
   slack_compare: met

The margins come from the largest excess that the plan leaves: 211 ps at
placement on A (u_axi.u_w_slice.out_held) and 128 ps after the clock tree
on D (u_banks.g_bank[3].hit_stage1), with 190 and 102 ps on B, 157 and 119 ps on
C, and 154 and 128 ps on D. Layout B alone would have needed 170 and 80 ps.
No layout has been built with 105 ps after the clock tree yet, and the
clock tree excess moved between 81 and 128 ps from layout to layout, so the
margin may have to rise again.

The median endpoint at placement is now 24 ps optimistic before its margin
on B, where it was 50 ps on fix2 without the plan, so the model reads
the typical path right and the margin is set by a few endpoints.

Layout B's tree came out at 312 ps for the registers, 186 ps for the macros
and 262 ps for the gates at SS, about 20 ps under the plan, which was read
off A. The offsets between the kinds, which set the slack, stayed within
4 ps of the plan, but one bank pair gate came 89 ps before the planned gate
insertion.

Still open
----------

- The bank pair gate enables at placement: the plan gives every gate one
  insertion, and those gates clock 128 registers each from high in the
  tree.
- Both margins are set by hold delay on the AXI register slices, which the
  clock tree stage (A) and the global route stage (C) add when the port
  branch ends after the mean register (A 341.6 ps against 334.6 ps, C
  301.9 ps against 297.8 ps). With the branch a little before the mean, as
  on fix2 and B, these paths needed less hold delay. Layout C carries 8,976
  hold cells against 6,959 on B. The port branch depth is a setting of the
  clock tree stage.
- The register insertion of the tree moved between 298 and 335 ps from
  layout to layout, so the plan's absolute values are good to about 35 ps.
  Only the offsets between the kinds of sink and the OCV spread matter to
  the slack.
- Layout A was placed with a first plan (a fixed 160 ps on every core
  input, fix2's insertions) and margins of 75 and 70 ps, so its figures
  with the final plan re-time a placement that the final flow would not
  make.
- Layouts fix2 and A to D were built from the netlist of the first RTL
  freeze, on the outline before the failover sequencer of sixteen jobs.
  The plan, the fits and the margins have not been measured on the RTL and
  outline of the second freeze, and no stage of the flow as rebased onto
  them has been run with these changes.
- The global route and detailed route margins were not measured again.
- Hold and the FF corner were not compared. Sign-off's own timing table was
  not read for layout B.
