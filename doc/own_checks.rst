Checks beyond sign-off
======================

The sign-off command judges timing, layout, DRC, LVS, power, IR drop,
coverage and mutants. Five targets of the specification fall outside it, and
a structural scan rule besides, and we hold the design to them with short scripts of our own in
``scripts/checks/``. Each one prints its result as a line ``FIGURE name
value``, exits with 1 when the figure misses its bar and with 2 when it cannot
run. A missing input or tool, a report without the section it needs, a line
it cannot read, a failed session or a simulation that does not finish all end
in exit 2 and a line starting with ``CANNOT``, never in a pass or a zero.

Every check has a make target. ``make checks`` runs all six, and ``make
checks-selftest`` runs each one on a bad input that it must fail.

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Bar
     - Reads
   * - ``check-slvt``
     - ``slvt_pct``
     - at most 35
     - the newest stage DEF in ``build/layout``
   * - ``check-cap``
     - ``cap_within10_pct_STAGE``, ``cap_median_err_pct_LAYER_STAGE``
     - at least 90, and within 5 either way
     - the placed, clock tree and global route databases, and the routed DEF
   * - ``check-slack``
     - ``slack_optimism_ps_place``, ``slack_optimism_ps_cts``
     - at most 25
     - sign-off's timing table at SS, and the placed and clock tree databases
   * - ``check-scan``
     - ``scan_chains_passed``
     - 16
     - the newest stage netlist and the chain lines of the scan stage log
   * - ``check-scan-gates``
     - ``scan_gates_traced``
     - every clock gate
     - the final netlist (else the newest stage netlist) and the Liberty
       views at TT
   * - ``check-resetx``
     - ``reset_x_outputs``
     - 0
     - the RTL that ``design.json`` lists (``check-resetx-netlist`` takes the
       newest stage netlist instead)

The figures go to ``build/checks/``, with the simulation logs and the
capacitance tables beside them.

SLVT share
----------

We count the standard-cell instances of a DEF or flat netlist by the threshold
tag at the end of the cell name (``_R``, ``_L``, ``_SL``). Macros and tap, fill
and decap cells are left out. A kit cell whose name ends in no known tag stops
the count. ``flow/tech/vt_mix.py`` of the technology set-up counts the same
share after each repair step. This check is the one that prints the figure and
reads the newest layout.

Capacitance correlation
-----------------------

We compare the wire capacitance that each stage estimates before routing with
OpenRCX extraction of the routed layout:

- each estimate is the one that its stage times with, in a layout session
  that calls the same hook as the stages: the router's forecast from the
  set-up's copy of the extraction rules (``build/tech/estimate.rules``, and
  ``build/tech/estimate_place.rules`` for the placement database), from
  the placement for the placement and clock tree databases, and from the
  global routes for the global route database, where each net is also
  scaled by the routed occupancy along its guides (``estimate_with_occupancy``);
- extraction uses the kit's ``rcx_patterns.rules`` on the routed DEF and
  writes SPEF with coupling, whose net totals count coupling to ground;
- only nets with more than 20 um of routed length take part, and a net
  belongs to the layer that carries most of its routed length;
- the figure per stage is the share of those nets within 10% of extraction,
  and per layer the median of the signed error (estimate less extraction, over
  extraction).

Pin capacitance is the same on both sides and is left out, so the figure is
the error of the wire estimate itself. Nets that a later stage creates (clock
tree and repair buffers) are counted as absent at the stage before. If fewer
than half of the long routed nets exist at a stage, the check cannot run.
``build/checks/cap/cap_correlation.csv`` holds the figures per stage and
layer, and ``cap_correlation_nets.csv`` each net.

Slack correlation
-----------------

The 1,000 worst setup endpoints come from sign-off's table at the slow corner
(``build/signoff/rdc/timing/func/SS/sta.tsv``). Until sign-off has run, we time
the routed DEF ourselves with the extraction of ``check-cap``, the functional
SDC and the SS libraries. Hold, recovery and gating checks are left out. At
placement and after the clock tree, each endpoint is timed again with that
stage's estimate, and placement with the clock plan and input hold delay of
the technology set-up, as the placement stage times it. The optimism of an endpoint is its stage slack, less the
stage margin from the technology set-up, less its sign-off slack. The figure
is the worst optimism over the 1,000 endpoints, since the specification bounds
every one of them. The median and the 99th percentile are printed as well. An
endpoint that is not timed at a stage stops the check.

Scan shift
----------

The netlist is simulated in shift mode with ``scan_en`` at 1 and both clocks
driven at 10 ns from one tester clock. Kit cells get zero-delay models written
from their Liberty functions at build time, in which registers and latches
update with non-blocking assignments, so a clock passing through buffers and
gates cannot race its data. Macros take the models in ``macros/``.

Each chain gets 64 bits of its own phase of a maximal-length sequence. The
scan inputs stay unknown before the first bit, so a chain passes when its
output stays unknown for exactly its length in shifts and then carries the
sequence. The chains run through the inverting outputs of the scan flops, so
an odd-length chain shows the complement, and either sense is accepted. The
lengths come from the ``SCAN chain`` lines of the scan stage log. The check
cannot run when their sum differs from the scan flops of the netlist, since
the two are then from different runs.

The simulator clocks a register on a rising edge from an unknown clock, so a
register behind a clock gate whose enable is unknown still shifts. The check
therefore shows a gate that closes during shift (runs/scan_gates.rst) but not
one whose enable only stays unknown. The scan gate check covers that case.

Scan gates
----------

Each integrated clock gate of the netlist (a cell with the Liberty attribute
``clock_gating_integrated_cell``) has its test pin traced back to its source
through cells whose Liberty function is one input or its complement. The
gate passes when the source is the ``scan_en`` port after an even number of
inversions, so that shift opens it whatever its functional enable holds. A
test pin that is open, tied, driven by other logic or by ``scan_en``
inverted is a miss, and so is a net with more than one driver. A cell that
is in no Liberty view and no macro model stops the check.

On the final netlist of run record_1_1 it gave ``FIGURE scan_gates_traced
369`` and ``scan_gates: met``, every gate through buffers alone.

Reset X
-------

The RTL is simulated in four states with the clocks running (``clk`` at
1.25 ns, ``ring_clk`` at 10 ns, out of phase) and every input at 0. Each reset
is held for exactly four rising edges of its own clock and released on the
next falling edge. From the last cycle of the reset on, every control output
(each ``*_valid`` and ``*_ready`` output, ``axi_wlast`` and
``ring_out_valid``) is sampled on the falling edges of its clock, for 64 core
cycles or 8 ring cycles. The figure counts the outputs that were unknown or
floating in any sample. The same bench runs on a stage netlist with
``make check-resetx-netlist``.

Seen to fail
------------

``make checks-selftest`` passes only when every check fails on its case in
``tests/cases/checks/`` with the line below. The capacitance and slack cases
feed the comparison step directly, because the layout sessions before it only
write its inputs.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Fails with
   * - SLVT share
     - ``slvt_over.def``, 4 SLVT cells of 10
     - ``MISS slvt_pct 40.00 over 35``
   * - SLVT share
     - ``slvt_unknown_tag.v``, a cell with an unknown tag
     - ``CANNOT slvt_share``
   * - capacitance
     - ``cap/``, two M3 nets estimated 22% high
     - ``MISS cap_median_err_pct_M3_place``
   * - slack
     - ``slack/``, one endpoint 60 ps optimistic at placement
     - ``MISS slack_optimism_ps_place``
   * - scan shift
     - ``scan/``, chains 5 and 6 built with 4 and 2 flops where the report
       gives 3 (written by ``make_case.py``)
     - ``MISS chain 5: 3 flops, first output after 4 shifts``
   * - scan gates
     - ``scan_gates/bad.v``, six gates whose test pins take a buffered,
       an inverted, a gated, a tied, a constant and no scan enable
     - ``scan_gates: 5 misses``
   * - reset X
     - ``resetx/``, a valid output from a flop without reset
     - ``MISS reset_x_outputs 1: reissue0_valid``

Correlation of the run of record
--------------------------------

Both correlation figures of the routed block of run record_1_1 (commit
fae4a2c), per layer and per stage. The estimates are the ones the stages time
with: the forecast from the fitted extraction rules after the clock tree,
that forecast with the placement factor at placement, and the forecast scaled
by global-route occupancy at global route (runs/estimate_forecast.rst,
runs/estimate_occupancy.rst). The reference is the extraction of the routed
block with the kit's rules, on nets over 20 um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets (placement, clock tree, global route)
     - Within 10% (%)
     - Median error (%)
   * - all
     - 19,757, 23,267, 23,412
     - 41.2, 56.1, 68.7
     - +0.83, -0.17, -1.17
   * - M2
     - 490, 727, 728
     - 44.3, 67.0, 72.5
     - -0.87, -0.39, -0.37
   * - M3
     - 2,854, 4,070, 4,088
     - 43.2, 62.6, 76.3
     - +2.04, +0.90, +1.76
   * - M4
     - 5,405, 6,247, 6,281
     - 42.3, 62.0, 70.4
     - +4.67, +2.78, -0.24
   * - M5
     - 5,033, 5,299, 5,341
     - 41.5, 50.7, 64.8
     - +0.64, -1.19, -2.70
   * - M6
     - 4,996, 5,632, 5,675
     - 39.9, 50.6, 64.7
     - -3.73, -4.38, -3.62
   * - M7
     - 979, 1,292, 1,299
     - 32.9, 46.1, 67.7
     - -2.07, -0.47, -1.32

The share within 10% misses the bar of 90% at every stage. Three attempts at
it are on record: the per-layer fit of the set-up's RC to the extraction
rules (runs/calibration.rst), the router's forecast from a fitted copy of the
rules, and the occupancy scaling at global route. What is left is each net's
coupling to its own neighbours, which no estimate before routing sees.

Every layer median lies within 5% at every stage, M4 at placement (+4.67%)
and M6 after the clock tree (-4.38%) nearest the bar. The placement estimate
knows no net's layer, so its capacitance factor acts on every layer alike,
and the spread between layers (8.4 points between M4 and M6 here) moves from
one build to the next. In run record_closure M2 at placement missed at
+5.45%.

The slack correlation of the same run, on the 1,000 worst sign-off endpoints
(18.1 to 71.2 ps), with the stage margins of 285 ps (placement) and 175 ps
(clock tree):

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst optimism (ps)
     - Endpoints over 25 ps
   * - placement
     - -248.6
     - 0
   * - clock tree
     - -64.0
     - 0

Both stages meet the bar of 25 ps. In run record_margins placement missed it
(63.0 ps) at the enables of two reissue-queue entry gates, which the clock
tree stage then moved 63 um to the centre of their registers. Placement now
moves the gates there itself (runs/clock_gate_place.rst). The worst
endpoints in run record_1_1 are a miss handler record address register at
placement and a tag stage register after the clock tree, both pessimistic at
the stage.

Correlation of the crossbar layout
----------------------------------

The same figures for run crossbar_layout, the first layout of the crossbar
RTL on its outline of record (runs/crossbar_layout.rst), with the same
estimates and reference. The layer medians moved with the new netlist: M2 at
placement now reads -0.91% and M4 +5.05%, so a different layer misses by a
similar amount, which fits the cause given for the layer median (one factor
at placement for every layer).

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets (placement, clock tree, global route)
     - Within 10% (%)
     - Median error (%)
   * - all
     - 19,870, 23,297, 23,316
     - 42.2, 56.7, 69.1
     - +1.79, +1.01, -0.96
   * - M2
     - 480, 706, 707
     - 43.3, 66.1, 68.7
     - -0.91, -0.53, -1.26
   * - M3
     - 3,189, 4,396, 4,400
     - 43.3, 63.9, 75.1
     - +2.37, +2.49, +2.06
   * - M4
     - 5,162, 5,956, 5,956
     - 42.6, 63.5, 72.0
     - +5.05, +2.97, -0.39
   * - M5
     - 5,123, 5,403, 5,407
     - 44.1, 51.9, 66.8
     - +1.69, +0.54, -2.47
   * - M6
     - 4,930, 5,548, 5,555
     - 40.6, 49.4, 63.2
     - -2.44, -3.63, -3.03
   * - M7
     - 986, 1,288, 1,291
     - 32.9, 46.7, 70.5
     - -0.17, +3.44, -1.18


Results on the design
---------------------

Run record_1_1 (commit fae4a2c), on the final DEF and netlist:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Status
   * - ``slvt_pct``
     - 11.71
     - met
   * - ``scan_chains_passed``
     - 16 (chains of 1,899)
     - met
   * - ``scan_gates_traced``
     - 369
     - met
   * - ``reset_x_outputs``
     - 0
     - met
   * - ``cap_within10_pct_STAGE``
     - 41.2, 56.1, 68.7 (placement, clock tree, global route)
     - missed
   * - ``cap_median_err_pct_LAYER_STAGE``
     - every layer and stage within 5 (M4 at placement +4.67)
     - met
   * - ``slack_optimism_ps_STAGE``
     - -248.6 at placement, -64.0 after the clock tree
     - met
   * - ``check_abstract``
     - every keep-out open, every block shape covered
     - met

Trial on an own route
~~~~~~~~~~~~~~~~~~~~~~

To see the two layout checks work at full size before the routing stages
exist, we ran the clock tree script on the current placement with two threads
and routed the result with plain ``global_route`` and ``detailed_route``
calls, all in ``build/checks/trial``. The router left 327 violations, so the
figures below describe the checks and a first look at the estimates, not the
design's sign-off state.

.. list-table::
   :header-rows: 1

   * - Stage
     - Nets over 20 um
     - Within 10%
     - Median error
     - Layers beyond 5%
   * - placement
     - 12,800 of 14,841
     - 27.7%
     - -7.6%
     - M2, M4, M5, M6 (-15.4%), M7 (-17.5%)
   * - clock tree
     - 14,841
     - 30.7%
     - -2.2%
     - M3 (+9.6%), M6 (-10.8%)
   * - global route
     - 14,841
     - 42.6%
     - +10.7%
     - M2 (+20.1%), M3 (+16.8%), M4 (+14.0%), M6, M7

The global route estimate is high on M2 to M4, where the set-up takes the
correlated script's capacitance. Nets that lie over 90% on one layer extract
at 0.114 fF/um on M2 (12 nets) and 0.135 fF/um on M3 (37 nets), against 0.185
and 0.154 in the set-up.

The extracted SPEF of this trial could not be read back for timing (STA-1670)
because the clock tree step had named the macro clock buffers and their nets
with escaped underscores (``u_banks_g_bank\_0\__u_sram_u_ram_clock``).
Sign-off reads the same form of SPEF, so such names must not reach the routed
layout. For the trial alone we removed the escapes from a copy of the SPEF.
On the 1,000 worst endpoints the placement optimism was 36 ps at the median
and 312 ps at worst (530 endpoints over 25 ps), and the clock tree optimism
was 212 ps at worst (29 endpoints over 25 ps). The worst endpoints at
placement include the enable pins of clock gates, whose early clock the
ideal clocks of placement cannot show.

The routed layout is the first of ``6_final.def``, ``6_eco.def`` and
``5_2_route.def`` that exists, and the global route stage is
``5_1_groute.odb``.