Wire estimates from the extraction rules
========================================

The capacitance correlation missed its bar at every stage on the record run
(32.4% of nets over 20 um within 10% at placement, 32.0% after the clock
tree, 57.4% at global route, against 90%), and the layer medians at
placement and after the clock tree reached 16.8%. The first attempt on
record (runs/calibration.rst) fitted the per-layer values of
``set_layer_rc`` to extraction. This is the second attempt.

Cause
-----

A value per layer prices every um of a layer alike, so it cannot follow
what extraction sees per net: vias and pin access, the fringe of short
wires, and the coupling to neighbours. The router can instead foretell
extraction from the extraction rules themselves. We tried this on the
trial layout of the present flow (``layout-fix2``, the flow of commit
2b217aa, routed with no violation), whose placed, clock tree and global
route databases were estimated again in the check's sessions and compared
with the check's OpenRCX extraction of its routed DEF.

The forecast with the kit's rules raised the share within 10% at every
stage, but it read M2 to M4 high: 11.8%, 9.8% and 5.3% at global route.
The router's options for fitted layer values and for lone and crowded
factors changed no figure under the forecast, and the estimate by gcell
centres lost half the share at global route. We therefore gave the
forecast its own copy of the rules, with each metal's capacitance tables
scaled per layer, and fitted the factors in four rounds on the layer
medians of all three stages.

Fix
---

- The set-up writes ``estimate.rules``, a copy of the kit's
  ``rcx_patterns.rules`` with the capacitance of M2 to M7 scaled by
  ``[rc.forecast_scale]`` (0.82, 0.89, 0.92, 0.99, 1.06, 1.06). Sign-off
  and the flow's own extraction keep the kit's rules.
- The placement, clock tree and global route stages call a hook of the
  router after they read the layer RC, and the hook reads that copy for
  every estimate (tools/layout_hooks.tcl). The capacitance check and the
  slack check call the same hook, so they read what the stages timed.

Results
-------

Share of nets over 20 um within 10%, and the median error per layer
(estimate less extraction, over extraction, by the layer that carries most
of a net's routed length), from ``cap_compare``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Estimate
     - Layout
     - Within 10%
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - placement
     - set-up values (before)
     - fix2
     - 32.6%
     - +8.4
     - +5.3
     - +2.2
     - -4.9
     - -9.0
     - -13.2
   * - placement
     - forecast, kit's rules
     - fix2
     - 48.8%
     - +11.0
     - +7.1
     - +6.1
     - +1.2
     - -2.0
     - -2.6
   * - placement
     - forecast, fitted copy
     - fix2
     - 51.1%
     - +3.9
     - -0.9
     - +2.0
     - -1.5
     - -4.9
     - -4.9
   * - placement
     - forecast, fitted copy
     - A
     - 50.1%
     - -0.3
     - -2.3
     - +1.1
     - -2.0
     - -5.3
     - -5.5
   * - placement
     - forecast, fitted copy
     - B
     - 51.3%
     - +3.3
     - -1.1
     - +2.5
     - -2.3
     - -3.3
     - -5.1
   * - placement
     - forecast, fitted copy
     - C
     - 50.9%
     - -0.1
     - -1.3
     - +0.3
     - -0.7
     - -5.3
     - -4.2
   * - clock tree
     - set-up values (before)
     - fix2
     - 32.1%
     - +16.3
     - +10.8
     - +4.7
     - -2.9
     - -7.6
     - -9.6
   * - clock tree
     - forecast, kit's rules
     - fix2
     - 47.5%
     - +13.5
     - +10.9
     - +8.3
     - +3.5
     - -0.3
     - -0.5
   * - clock tree
     - forecast, fitted copy
     - fix2
     - 53.6%
     - +3.5
     - +2.0
     - +4.1
     - +1.1
     - -3.1
     - -1.8
   * - clock tree
     - forecast, fitted copy
     - A
     - 53.5%
     - +0.9
     - +1.5
     - +3.5
     - +0.1
     - -3.3
     - -1.9
   * - clock tree
     - forecast, fitted copy
     - B
     - 52.7%
     - +4.2
     - +2.5
     - +5.0
     - +0.5
     - -1.3
     - -1.5
   * - clock tree
     - forecast, fitted copy
     - C
     - 54.2%
     - +2.6
     - +2.3
     - +2.4
     - -0.1
     - -3.8
     - -2.5
   * - global route
     - set-up values (before)
     - fix2
     - 57.6%
     - +0.6
     - -1.1
     - -0.5
     - -2.6
     - -1.6
     - -1.8
   * - global route
     - forecast, kit's rules
     - fix2
     - 61.6%
     - +11.8
     - +9.8
     - +5.3
     - +2.3
     - +1.2
     - +0.7
   * - global route
     - forecast, fitted copy
     - fix2
     - 63.5%
     - -1.3
     - -0.8
     - +0.3
     - +0.8
     - +0.3
     - +0.5
   * - global route
     - forecast, fitted copy
     - A
     - 63.7%
     - -1.7
     - -0.8
     - +0.1
     - +0.2
     - +0.7
     - +1.2
   * - global route
     - forecast, fitted copy
     - B
     - 63.9%
     - -0.9
     - -0.7
     - +0.1
     - +0.1
     - +1.1
     - +0.4

Layouts A and B were built from the synthesized netlist with the forecast
in every stage (``make finish LAYOUT_DIR=build/layout-a LAYOUT_THREADS=3``,
14 minutes, and the same for B), so their rows are figures of layouts that
the fit had not seen. A had the margins and clock plan of an earlier step of
runs/stage_margins.rst, B those of commit dd1997c. Layout C was built with
the flow of commit 81d6100, after the split of the stages into the flow and
the block's files, and its final margins. The global route rows of
A and B are the forecast alone. With the occupancy term of the third attempt,
which B's global route stage times with, the check reads 68.2% on B
(runs/estimate_occupancy.rst).

From ``make check-cap`` on layout A::

   FIGURE cap_within10_pct_place 50.08
   FIGURE cap_within10_pct_cts 53.55
   MISS cap_median_err_pct_M6_place -5.33 beyond 5 (3164 nets)
   MISS cap_median_err_pct_M7_place -5.52 beyond 5 (944 nets)

The forecast prices the 1,175 clock nets of the clock tree stage better as
well: their median error fell from +27.4% to +14.7% on fix2.

Still missed
------------

- Within 10% for 90% of the nets, at every stage. The forecast gains about
  18 to 20 points at placement and after the clock tree and 6 at global
  route over the layer values of the first attempt.
- At placement M7 stays 5.1 to 5.5% under on layouts A and B, and M6 5.3%
  under on A and C, just beyond the 5% bar. Raising their factors further moves
  the global route medians of the same layers up by about as much, so we
  left them. After the clock tree M4 is at +5.0% on B.
- The fit was made on one layout and checked on three others, all of the
  netlist of the first RTL freeze. The RTL and outline of the second freeze
  have not been laid out with it.

Stage factor at placement
-------------------------

On the layouts of the sixteen-job sequencer the M6 median at placement read
-6.90% in run release_1_0 and -7.24% on the layout with the stage margins of
runs/stage_margins_e.rst (commit 8f6ece2 flow with those margins, built at
eight threads), against 5%. After the clock tree M4 read +4.35% on the same
layout, with the same rules.

We estimated the placement, clock tree and global route databases of that
layout again with copies of ``estimate.rules`` whose factors were changed,
and compared them with the check's extraction of its routed DEF (the
sessions of ``make check-cap``, one copy of the rules per trial):

.. list-table::
   :header-rows: 1

   * - Factors changed
     - M6, place
     - M4, place
     - M2, place
     - M4, cts
     - M6, cts
     - M3, groute
   * - none (0.82 to 1.06)
     - -7.24
     - +1.40
     - +0.16
     - +4.35
     - -3.69
     - +2.81
   * - M6 1.12
     - -4.90
     - +3.49
     - +2.41
     - +6.48
     - -1.26
     - +3.10
   * - M6 1.20
     - -2.01
     - +6.28
     - +4.16
     - +9.20
     - +2.00
     - +3.33
   * - M6 1.14, M4 0.86
     - -6.00
     - +2.14
     - +1.00
     - +4.95
     - -2.10
     - +2.01
   * - M6 1.18, M4 0.84
     - -5.19
     - +2.78
     - +1.11
     - +5.71
     - -1.15
     - +1.74
   * - every factor times 1.03
     - -4.46
     - +4.44
     - +3.17
     - +7.48
     - -0.80
     - +5.89

Each factor moves the nets of every layer at placement nearly alike. Raising
M6 by 0.06 moved the M6 nets by 2.3 points and the M4 nets by 2.1, and
lowering M4 by 0.02 moved both by about 0.65. Nets that end up mostly on M6
therefore read 8.6 to 8.9 points lower than nets on M4 whatever the factors
are, so at placement that spread can only be centred. The clock tree stage
reads 3 to 3.5 points higher than placement with the same rules, so a
single set of rules that centres placement puts M4 after the clock tree at
+7.5%.

Fix
---

- ``[rc.forecast_stage]`` gives the placement stage a factor of its own,
  1.03 on top of ``[rc.forecast_scale]``, and the set-up writes
  ``estimate_place.rules`` with it. The placement stage, the capacitance
  check, the slack check and the slack-parts sessions take it at placement.
  The clock tree and global route stages keep ``estimate.rules``.
- On the trial layout the placement medians are then -4.46% (M6) to +4.44%
  (M4), and the clock tree and global route medians are unchanged. The
  margin is about half a point at each end, so a layout whose spread is
  wider than 9 points still misses at placement.

The placement stage times with this estimate, so the layout changes with
it. The run of record after this change gives the figures of a layout built
with it.
