Extraction handed to the timer, and the shift-mode ECO round
============================================================

The whole sign-off run of commit 4a45d5b (runs/signoff_record.rst) failed
two items that the flow's own stage reports had passed::

  FAIL  electrical   11 of 13 items passed, 1810 s
          fail slew/func/SS: 12 pins over; worst _113201_/B 0.3577 ns (at most 0.32)
  FAIL  slack        35 of 36 items passed, 1821 s
          fail hold/shift/FF: -0.002788 ns (at least 0), u_ring.copy_bus[44]$_DFF_P_/QN
            to u_ring.ring_copy[44]$_SDFF_PP0_/D; 24 of 50740 endpoints miss

Cause
-----

The routed database of that run was loaded in the router with the
sign-off SPEF and with the flow's own extraction, and the slews were
reported against a 280 ps limit. The sign-off SPEF showed the twelve pins
(358 ps on ``_113201_/B``), while the flow's extraction showed no pin over,
and its log said why: the router's extraction feeds the timer only when an option
of the router asks for it (tools/layout_hooks.tcl). The route and ECO stages had therefore timed and
repaired on global-route estimates since the first routed layout. The
finish stage, which reads its SPEF back per corner, was not affected.

The sign-off run also sets the kit's via resistance on the cut layers
before it extracts, which the technology LEF does not give. The flow now does
the same.

The shift-mode hold misses lie on the crossings between ``clk`` and
``ring_clk``, which the functional constraints leave without a hold check.
Only the shift constraints time them, and no stage read those.

Fix
---

- The stage extraction hook hands the extraction to the timer (tools/layout_hooks.tcl).
- ``set_cut_resistance`` (flow/layout_util.tcl) writes the set-up's via
  resistances onto the cut layers before every extraction.
- A second ECO round, flow/6_eco_shift.tcl, reads the shift constraints
  alone and repairs hold with the clock network held.

Run
---

The layout ran from the floorplan to the finish stage in a trial folder
(``make finish LAYOUT_DIR=build/layout-fix2 LAYOUT_THREADS=6``, 7 minutes),
and ``signoff run signoff/rdc.toml -j 4 -D layout=build/layout-fix2 --only
parasitics,slack,electrical`` judged it::

  PASS  electrical   13 of 13 items passed, 1274 s
  PASS  parasitics   3 of 3 items passed, 1285 s
  PASS  slack        36 of 36 items passed, 1290 s
  figures: period_ns=1.25 setup_slack_ns=0.18436 hold_slack_ns=0.008596

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 4a45d5b
     - Trial with the fix
   * - Route stage slack, own timing
     - +240.6 ps setup, -23.5 ps hold (estimates)
     - +179.6 ps setup, +5.1 ps hold (extracted)
   * - Nets routed again by the ECO
     - 744
     - 1,311 (functional) and 1,434 (shift)
   * - Worst slew at SS, sign-off
     - 0.358 ns, 12 pins over 0.32
     - 0.289 ns
   * - Hold, shift, FF, sign-off
     - -2.8 ps
     - +8.6 ps
   * - Setup, func, SS, sign-off
     - see runs/signoff_record.rst
     - +184.4 ps

Only these three checks ran on the trial layout. Its DRC, LVS, IR drop,
gate-level runs and the rest have not been judged, and a whole run of the
current flow is the next step.
