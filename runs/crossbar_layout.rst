Layout of the crossbar RTL
==========================

Run crossbar_layout is the first layout of the RTL frozen at commit ca6f298
(crossbar failover path, plane mask, ``REISSUE_DEPTH`` 5) on its outline of
record, 303.696 x 218.160 um. It ran ``make finish THREADS=4`` in a clean clone
of commit 545a32e with an empty build folder, at the layout stages' eight
threads, and then the sign-off command's parasitics, slack and electrical
checks on the final layout (``signoff run signoff/rdc.toml --only
parasitics,slack,electrical -D layout=...``) and the own checks. It is a trial
of the freeze, not a run of record: the whole sign-off command has not run on
it.

Layout
------

.. code-block:: text

   SIZE starting utilization 53.92% over 62793.6 um2 (record outline), target 54%
   TIMING place wns -48.4 ps without the stage margin
   CTS 1 buffer stages ahead of the register tree: least macro lead 52.9 ps at FF
   CTS port registers SS insertion mean 298.0 ps, all registers 308.8 ps
   TIMING cts wns 48.3 ps without the stage margin
   TIMING groute wns 15.2 ps tns 0.0 ps hold 1.5 ps (setup uncertainty includes a 25 ps stage margin)
   [INFO GRT-9038] Overflow: 6 tracks on 6 gcell edges, 6 edges short of tracks.
   [INFO GRT-9011] Tightest area (156.2, 119.7) (158.5, 122.0) um: 122% of what detailed routing can fill
   ECO round1 1839 nets routed again
   ECO round2 before: 2 slew violations at 288 ps, hold miss 0
   ECO round3 before: 0 slew violations at 288 ps, hold miss 0
   ECO 0 routing violations
   TIMING final SS setup 25.1 ps hold 27.3 ps
   TIMING final FF setup 327.1 ps hold 7.7 ps

The global route ended with 6 tracks of overflow on 6 gcell edges near the
slot-state arrays, not at the bank channels, and the detailed route cleared
them (0 violations after the sixth iteration). The port register insertion
is 298.0 ps at SS, within the 300 ps of DR10 for the first time, and every
macro leads its flops by at least 52.9 ps at FF.

Sign-off checks and the shift-mode hold
---------------------------------------

The first sign-off pass on this layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1802 s
   PASS  parasitics   3 of 3 items passed, 1812 s
   FAIL  slack        35 of 36 items passed, 1815 s
           fail hold/shift/FF: -0.002613 ns (at least 0), u_ring.commit_bus[53]$_DFF_P_/QN to u_ring.core_ctx_base[49]$_SDFF_PP0_/D; 17 of 63046 endpoints miss, by 0.01489 ns in all
   figures: period_ns=1.25 setup_slack_ns=0.043117 hold_slack_ns=-0.002613

Setup at SS is +43.1 ps, on the crossbar grant (``u_failover.head_job`` to
the write-data clock gate of bank 6), the path that synthesis and the trial
layout had named. Shift-mode hold at FF missed by 2.6 ps on 17 endpoints, all
ring-to-core register paths, which are timed only in shift mode. The ECO
stage's shift round had seen them at +1.4 ps on its own extraction and
repaired nothing. Sign-off's extraction reads those short paths about 4 ps
shorter, so the shift round now repairs to a 10 ps margin (commit 942f795,
``flow/6_eco_shift.tcl``). The ECO and finish stages were run again
on the same routed database:

.. code-block:: text

   ECO shift hold miss 1
   ECO shift 8018 nets routed again
   ECO shift 0 routing violations
   TIMING eco_shift wns 1132.3 ps tns 0.0 ps hold 11.1 ps
   TIMING final SS setup 24.9 ps hold 27.3 ps
   TIMING final FF setup 327.1 ps hold 11.1 ps

The second sign-off pass on the repaired layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1660 s
   PASS  parasitics   3 of 3 items passed, 1669 s
   PASS  slack        36 of 36 items passed, 1671 s
   figures: period_ns=1.25 setup_slack_ns=0.042905 hold_slack_ns=0.010967

Setup is +42.9 ps at SS and hold +11.0 ps at FF in both modes.

Own checks
----------

On the first pass of the final layout (before the shift margin), with the
layout's stage databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - capacitance within 10% (nets over 20 um)
     - 42.2% placement, 56.7% clock tree, 69.1% global route, against 90%
       (miss, as before)
   * - layer medians
     - every layer within 5% at every stage except M4 at placement, +5.05%
       over 5,162 nets (miss); M2 at placement is -0.91%
   * - slack correlation (1,000 worst endpoints)
     - -99.5 ps at placement, -70.8 ps after the clock tree (met)
   * - SLVT share
     - 12.89% of instances (met)
   * - scan chains
     - 16 chains shifted through in simulation (met)
   * - clock gate test enables
     - 369 gates traced to ``scan_en`` (met)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run record_closure (release 1.0 RTL)
     - Run crossbar_layout
   * - Die
     - 294.192 x 211.680 um, 62,275 um2
     - 303.696 x 218.160 um, 66,254 um2
   * - Setup, func at SS (sign-off)
     - +23.8 ps
     - +42.9 ps
   * - Hold at FF, both modes (sign-off)
     - +8.6 ps
     - +11.0 ps (shift -2.6 ps before the margin)
   * - Port register insertion at SS
     - 320.4 ps
     - 298.0 ps
   * - Standard cells in the final DEF, without taps and fill
     - not counted this way
     - 147,708 (8,928 taps)
   * - Failover figure (sign-off bench build)
     - 1,520
     - 2,386

The grid and IR checks of the sign-off command then ran on the same layout
(``--only grid,ir``): grid 7 of 7 items and IR 2 of 2 passed, with a static
drop of 1.63% on VDD and 1.65% on VSS at the 140 feed points of each rail,
within the block's 2% share.

A weakness found in the final DEF and not fixed: the address flops at the
macro inputs are not beside their macros. Bank 0's ``mem_addr`` flops sit at
about (169, 138) um, over 100 um north-east of the bank at x = 98.9 um along the
south edge, and the staging buffers' ``fill_addr`` flops at about x = 133 um,
130 um east of the buffers at the west edge. The placer pulled them toward
the crossbar grant and host path decisions that drive them. Setup and hold
pass at sign-off, but the plan puts every macro input flop beside its macro
(in the bank channels), so the floorplan needs a placement rule for them.

Not run on this layout: the sign-off command's bench on netlists (gatesim),
equivalence, power, DRC, LVS, the constraint audits and the hand-off views. They belong to the whole run of record of the freeze, which has not
been made.
