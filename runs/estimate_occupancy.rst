Global route estimate scaled by routed occupancy
===============================================

This is the third attempt at the capacitance correlation, after the layer
fit of runs/calibration.rst and the forecast from the rules of
runs/estimate_forecast.rst. Both price a um of wire on one layer alike
wherever it runs. Extraction does not: a wire between busy tracks couples
to its neighbours and a lone one does not, and the routed capacitance per
um spreads from 0.12 to 0.24 fF.

Cause
-----

The global route knows where the wires will be crowded. We counted, for
every gcell and layer, the nets whose guides cross it, and for every net
the share of its guides on each layer and the mean count of neighbours per
track along them. On the trial layout fix2, the ratio of extraction to the
global route estimate rose with that count: by deciles of the count, from
0.94 to 1.10 (set-up values), with a correlation of 0.32 over 15,306 nets.

Fix
---

``flow/occupancy_rc.py`` scales each net of the global route estimate by

    factor = sum over layers of share x (base + slope x neighbours per track)

clipped to 0.7 to 1.4, and writes the SPEF that the session reads back. The
base of each layer and the one slope are fitted by least squares on a
routed layout's extraction (``occupancy_rc.py fit``), here on fix2 over the
forecast of the second attempt. The set-up keeps them under
``[rc.occupancy_fit]``: bases 0.945, 1.076, 1.036, 0.962, 0.902 and 0.884 for
M2 to M7, slope 0.0333.

The global route stage takes this estimate for both of its timing reports
(``estimate_with_occupancy`` in flow/layout_util.tcl), and the capacitance
check reads the same at global route. Repair between the reports runs on the
forecast alone, since the repair re-estimates the nets that it changes. The
placement and clock tree stages have no global route of their own, so they
keep the forecast.

Results
-------

.. list-table::
   :header-rows: 1

   * - Global route estimate
     - Layout
     - Within 10%
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - forecast (before)
     - fix2
     - 63.5%
     - -1.3
     - -0.8
     - +0.3
     - +0.8
     - +0.3
     - +0.5
   * - with occupancy
     - fix2 (fitted on it)
     - 68.6%
     - +1.3
     - +2.7
     - +0.5
     - -1.4
     - -2.4
     - -2.7
   * - forecast (before)
     - A
     - 63.7%
     - -1.7
     - -0.8
     - +0.1
     - +0.2
     - +0.7
     - +1.2
   * - with occupancy
     - A
     - 68.1%
     - +1.3
     - +2.7
     - -0.1
     - -2.1
     - -2.1
     - -2.2
   * - forecast (before)
     - B
     - 63.9%
     - -0.9
     - -0.7
     - +0.1
     - +0.1
     - +1.1
     - +0.4
   * - with occupancy
     - B (built with it)
     - 68.2%
     - +1.4
     - +2.9
     - 0.0
     - -2.4
     - -1.7
     - -2.8
   * - with occupancy
     - C (built with it)
     - 68.3%
     - +0.5
     - +3.3
     - +0.1
     - -2.2
     - -1.7
     - -2.5

On the layouts that the fit did not see, the term gains 4.3 to 4.4 points
and keeps every layer median within 3.3%. From ``make check-cap`` on layout
C, built with the flow of commit 81d6100::

   FIGURE cap_within10_pct_place 50.89
   FIGURE cap_within10_pct_cts 54.19
   FIGURE cap_within10_pct_groute 68.33
   MISS cap_median_err_pct_M6_place -5.32 beyond 5 (3118 nets)

The fit itself printed, over 17,652 nets whose guides are longer than
20 um::

   fit over 17652 nets: within 10% 62.2% before, 66.7% after

Most of that gain comes from the layer bases, which weigh each net by the
share of its guides per layer rather than by the one layer that carries
most of it: with the bases alone the fit reaches 66.1%. The neighbour count
adds 0.6 points. A slope of its own for each layer, fitted freely, reached
66.9% and gave M4 and M6 negative slopes, so we kept one slope.

Still missed
------------

- Within 10% for 90% of the nets. Gcell occupancy is too coarse to tell a
  net's own neighbours: a gcell holds 12 to 16 tracks of a layer, and two
  nets in one gcell can lie next to each other or far apart.
- Placement and clock tree stages gain nothing from this attempt.
