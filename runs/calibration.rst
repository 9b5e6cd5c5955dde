Calibration of the layer RC and the stage margins
=================================================

We compared the wire estimates and the stage slack of the layout flow with
OpenRCX extraction of routed layouts, using the project's own capacitance and
slack checks. Five routed layouts were read:

.. list-table::
   :header-rows: 1

   * - Name
     - Layout
     - Set-up
     - Route
   * - trial
     - trial route of the checks, from an earlier placement, plain global and
       detailed routing, no repair after the clock tree
     - former
     - 327 violations, WNS -74.5 ps
   * - first route
     - the flow's ``5_2_route.def``, before the ECO stage existed
     - former
     - the route stage's extraction stopped on 85 shorts (RCX-0577), WNS
       117.0 ps
   * - finished
     - the flow's first ``6_final.def``
     - former
     - 1 violation, WNS 132.5 ps
   * - calibrated
     - the flow's ``6_final.def`` built with the new layer values and
       margins of 140, 105, 20 and 5 ps
     - new layer values
     - 0 violations, WNS 66.3 ps
   * - new set-up
     - placement to detailed route with the flow's stage scripts, from the
       flow's scan database, in ``build/calib/flow`` (no ECO or finishing)
     - new layer values and margins
     - 0 violations, WNS 187.5 ps

The fit used the trial and the first route. The other three layouts served
as checks. Each layout was extracted once with the kit's
``rcx_patterns.rules``. The stage estimates and timing ran on the placed,
clock tree and global route databases of the same run, with two threads.
WNS and route slack are our own timing of that extraction at SS with the
functional constraints. Sign-off's table became available only for the
calibrated layout, at the end. All runs are in ``build/calib``.

Capacitance
-----------

Cause
~~~~~

The per-layer values were the kit's ``setRC.tcl``, which is fitted to other
designs. At global route they overstated M2 to M4 by 12 to 22% at the
median. Global routing also puts length on other layers than the router
does. On the first route the global route length per routed length was:

.. list-table::
   :header-rows: 1

   * - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - 1.59
     - 1.25
     - 1.09
     - 0.73
     - 1.15
     - 1.56

At placement the signal value (0.173 fF/um) was 8% low, because global
route length is 1.16 times the Steiner length at the median. Long nets,
which go up to M6 and M7, were 15% under, while nets on M3 were right.

Most of the remaining error is per net, with no cause that an estimate can
see. The capacitance per um of routed nets spreads from 0.12 to 0.24 fF/um
(5th to 95th percentile) with the coupling to neighbours. Even with each
net's routed length on each layer known exactly, the best value per layer
puts only 41% of the nets within 10%.

Fix
~~~

The set-up now derives every layer value from the kit's extraction rules.
Resistance is the rules' minimum-width value. Capacitance blends the rules'
lone wire and crowded wire by an occupancy per layer. To fit it, we
estimated each global route database once per layer with unit capacitance on
that layer alone, which gives each net's global route length per layer, and
iterated until the median error on every layer of the trial and the first
route together was zero. The placement value is the layer mix by global
route length times 1.16. Clock wires got an occupancy of their own (0.48),
since the routed clock tree nets extract 25% under the M5 signal value.
``flow/tech/README.rst`` gives the values.

Results
~~~~~~~

Each cell gives the share of nets over 20 um within 10%, the overall median
error and the layer with the largest median error.

.. list-table::
   :header-rows: 1

   * - Layout
     - Stage
     - Former values
     - New values
   * - first route
     - placement
     - 32.9%, -8.3%, M7 -15.2%
     - 35.3%, -2.7%, M7 -10.0%
   * - first route
     - clock tree
     - 34.1%, -5.1%, M6 -13.2%
     - 35.5%, +0.4%, M3 +10.8%
   * - first route
     - global route
     - 50.0%, +7.9%, M2 +21.6%
     - 55.8%, -1.0%, M5 -2.0%
   * - finished
     - placement
     - 32.4%, -6.9%, M7 -14.5%
     - 33.8%, -1.2%, M7 -9.3%
   * - finished
     - clock tree
     - 32.1%, -3.5%, M6 -11.9%
     - 32.8%, +2.0%, M3 +13.0%
   * - finished
     - global route
     - 48.3%, +8.6%, M2 +17.7%
     - 55.0%, -0.3%, M2 -3.0%
   * - calibrated
     - placement
     -
     - 33.8%, +0.4%, M3 +8.2%
   * - calibrated
     - clock tree
     -
     - 33.0%, +3.2%, M3 +13.6%
   * - calibrated
     - global route
     -
     - 57.0%, -0.9%, within 5% on every layer
   * - new set-up
     - placement
     -
     - 28.0%, -3.8%, M6 -14.1%
   * - new set-up
     - clock tree
     -
     - 31.9%, +2.4%, M3 +13.8%
   * - new set-up
     - global route
     -
     - 56.6%, -1.0%, within 5% on every layer
   * - trial
     - placement
     - 27.7%, -7.6%, M7 -17.5%
     - 28.3%, -1.9%, M7 -12.4%
   * - trial
     - clock tree
     - 30.7%, -2.2%, M6 -10.8%
     - 30.7%, +3.3%, M3 +16.2%
   * - trial
     - global route
     - 42.6%, +10.7%, M2 +20.1%
     - 54.1%, +0.9%, M7 +2.3%

From ``make check-cap`` on the first route with the new values::

   FIGURE cap_within10_pct_groute 55.76
   FIGURE cap_median_err_pct_M2_groute 0.01
   FIGURE cap_median_err_pct_M5_groute -1.99
   MISS cap_median_err_pct_M7_place -9.98 beyond 5 (1058 nets)
   MISS cap_median_err_pct_M3_cts 10.80 beyond 5 (2962 nets)

Every layer median at global route is now within 5%, on the three layouts
that the fit did not see as well.

Still missed
~~~~~~~~~~~~

- Within 10% for 90% of the nets is missed at every stage (57.0% at best,
  at global route, and 28 to 35% at placement and after the clock tree). No
  value per layer can reach it, as the bound above shows. The router's own
  forecast from the extraction rules, a command of that tool which a
  set-up in OpenROAD's commands cannot use, reached 47.5%, 47.3% and 62.6%
  on the first route, so it would not meet the bar either.
- At placement M6 and M7 stay 6 to 14% under and M3 6 to 8% over. A
  placement estimate has one value for every net and cannot know that long
  nets go up, so the layer medians span 16 to 20 points there and cannot
  all lie within 5%.
- After the clock tree M2 and M3 are 6 to 16% over. Most of this comes from
  the 1,280 clock tree nets, which the clock tree stage and the check
  estimate with ``set_wire_rc -clock -layer M5``, the M5 signal value. With
  the set-up's clock value the first route would come to 39% within 10%
  after the clock tree, with M3 +6.1%, M6 -9.5% and M7 -10.2%.

Slack
-----

The excess of an endpoint is its stage slack less its route slack, over the
1,000 worst route endpoints. The optimism that the check bounds is the
excess less the stage margin.

- The global route stage repairs hold again on its own wires. In the new
  set-up's run it added 3,557 delay cells after the 4,098 of the clock tree
  stage. On the finished layout such cells took 194 ps from
  the spill data registers of the AXI engine after the clock tree, and
  255 ps from its read data registers after placement.
- At placement the clocks are ideal. The early macro branch costs the tag
  array write masks 136 ps of setup, and the early clock of a gate costs
  its enable up to 345 ps (``u_banks.g_pair[0].u_gate``).
- After the clock tree the worst endpoints are bank window and spill
  registers that route through the bank channels, up to 185 ps.
- The wire values change the stage slack by a few ps only. Resistance from
  the rules is lower than the kit's script, so the clock tree excess on the
  first route went from 118 to 128 ps.

Each margin is now the worst excess on the first route and the finished
layout, less 25 ps, rounded up to 5 ps: 230 ps at placement, 170 ps after
the clock tree and 25 ps at global route. The detailed route margin stays
5 ps and is not measured.

.. list-table::
   :header-rows: 1

   * - Layout
     - Stage
     - Former margin: margin, worst, endpoints over 25 ps
     - New margin
   * - first route
     - placement
     - 60 ps, 97.8 ps, 28
     - 230 ps, -69.5 ps, 0
   * - first route
     - clock tree
     - 35 ps, 82.8 ps, 5
     - 170 ps, -41.6 ps, 0
   * - finished
     - placement
     - 60 ps, 195.1 ps, 314
     - 230 ps, 24.7 ps, 0
   * - finished
     - clock tree
     - 35 ps, 145.6 ps, 28
     - 170 ps, 24.1 ps, 0
   * - calibrated
     - placement
     -
     - 230 ps, 114.5 ps, 3
   * - calibrated
     - clock tree
     -
     - 170 ps, 15.1 ps, 0
   * - new set-up
     - placement
     -
     - 230 ps, -18.0 ps, 0
   * - new set-up
     - clock tree
     -
     - 170 ps, -82.1 ps, 0
   * - trial
     - placement
     - 60 ps, 312 ps, 530
     - 230 ps, 154 ps
   * - trial
     - clock tree
     - 35 ps, 212 ps, 29
     - 170 ps, 72 ps

From the check on the calibrated layout::

   place: margin 230 ps, optimism median -186.5 ps, 99th percentile -54.1 ps, worst 114.5 ps at u_banks.g_pair[0].u_gate.u_icg/ENA (508.4 ps at the stage, 163.9 ps at sign-off)
   cts: margin 170 ps, optimism median -177.6 ps, 99th percentile -99.8 ps, worst 15.1 ps at u_banks.spill_buffered[37]$_DFF_P_/D (331.5 ps at the stage, 146.4 ps at sign-off)
   MISS slack_optimism_ps_place 114.5 over 25 (3 of 1000 endpoints)

Sign-off's own table at SS for the calibrated layout gives the same result
to 0.1 ps (1,000 worst endpoints from 66.3 to 266.9 ps, placement 114.5 ps
over, clock tree 15.1 ps), so our own timing of the extraction stands for
sign-off here.

On the new set-up's layout, ``slack_compare`` printed::

   place: margin 230 ps, optimism median -143.5 ps, 99th percentile -33.8 ps, worst -18.0 ps at u_axi.u_ar_slice.u_spare_gate.u_icg/ENA (400.0 ps at the stage, 188.0 ps at sign-off)
   cts: margin 170 ps, optimism median -171.3 ps, 99th percentile -100.8 ps, worst -82.1 ps at u_banks.spill_buffered[6]$_DFF_P_/D (331.9 ps at the stage, 244.0 ps at sign-off)
   slack_compare: met

Placement met the 230 ps margin with 30 ps to spare, at 30,735 um2 against
30,698 um2 with the 140 ps margin, and the clock tree met 170 ps with
10.8 ps to spare. The larger margins cost little area here because the
design had slack at every stage.

We took the margins from the flow's own layouts. The trial has no repair
after the tree, 327 violations and a setup miss, and its extraction lost
the macro clock nets, so its worst endpoints do not stand for the flow.

Open
----

- Placement optimism on the calibrated layout: three enables of the bank
  pair clock gates exceed the bar (114.5, 45.8 and 43.0 ps). The next
  endpoint that is not a gate enable has 210.9 ps of excess, inside the
  margin. The gates lose their setup to the early clock that the tree gives
  them, which placement with ideal clocks cannot see and no repair there
  can change, so a larger margin (320 ps) would pass the check without
  helping them. The placement stage needs a latency for these gates, or the
  gates need a later clock.
- Capacitance within 10% for 90% of the nets, at every stage, and the layer
  medians at placement and after the clock tree, as above.
- The new set-up's layout was routed but not taken through the ECO and
  finishing stages, and its bank pair gates happened to meet the bar. The
  gates' miss on the calibrated layout shows that the margins hold only
  while the gates' early clock stays as small as there.
- The median endpoint is now 140 to 190 ps pessimistic at placement. Hold
  repair against routed wires in the clock tree stage, and a model of the
  macro and gate clock lead at placement, would lower both large margins.
- Except on the calibrated layout, route slack is our own timing, not
  sign-off's table. Hold and the FF corner were not compared.
