Clock gates placed at their registers
=====================================

The run of record of commit 71a131e (run record_margins) missed the own slack
correlation at placement on two endpoints, both enables of reissue-queue
entry gates::

   place: margin 285 ps, optimism median -209.3 ps, 99th percentile -126.9 ps, worst 63.0 ps at g_reissue[0].u_queue.g_entry[3].u_gate.u_icg/ENA (398.4 ps at the stage, 50.4 ps at sign-off)
   MISS slack_optimism_ps_place 63.0 over 25 (2 of 1000 endpoints)

Cause
-----

The path into that enable is the same logic at both stages, but after the
clock tree its last gate drives 16.3 fF where it drove 0.4 fF at placement,
which adds 56 ps and a slew of 132 ps at the gate. The enable pin itself has
0.43 fF in every size of the kit's clock gate, so the load is wire: the clock
tree stage had moved the gate 63 um away from the enable logic. The tree
builder puts every clock gate at the centre of its registers, and global
placement had left each gate beside its enable logic, since clock nets pull
little in placement. On the layout of run record_margins:

.. list-table::
   :header-rows: 1

   * - Distance over the 337 clock gates (um)
     - Median
     - 90th percentile
     - Worst
   * - enable driver to gate, placement
     - 1.0
     - 5.7
     - 76.6
   * - enable driver to gate, after the tree
     - 17.9
     - 47.9
     - 136.7
   * - gate at placement to its place after the tree
     - 14.6
     - 46.3
     - 113.3
   * - centre of its registers at placement to its place after the tree
     - 2.6
     - 15.8
     - 91.3

Fix
---

After global placement the placement stage moves every clock gate to the
centre of its registers, before repair and legalization, so that the
enable wire that the tree will leave is timed and repaired from placement
on (flow/3_place.tcl, CLOCK GATES).

Trial
-----

The layout was built again from the scan database of run record_margins at
four threads (``make finish LAYOUT_THREADS=4`` in a trial folder with the
stages up to scan copied), then ``make check-cap`` and ``make check-slack``.
The slack check first timed the routed DEF itself, with the extraction of
``check-cap``, and then took the table of ``signoff run signoff/rdc.toml -j 2
--only parasitics,slack,electrical --out build/signoff-gates -D
layout=DIR`` on the same layout, which gave the same figures::

   PASS  electrical   13 of 13 items passed, 2827 s
   PASS  parasitics   3 of 3 items passed, 2839 s
   PASS  slack        36 of 36 items passed, 2844 s
   place: margin 285 ps, optimism median -186.3 ps, 99th percentile -103.4 ps, worst -75.6 ps at g_reissue[3].u_queue.g_entry[0].u_gate.u_icg/ENA (315.1 ps at the stage, 105.7 ps at sign-off)
   cts: margin 175 ps, optimism median -65.7 ps, 99th percentile -13.4 ps, worst -8.5 ps at u_failover.out_data[1][0][104]$_DFF_P_/D (216.5 ps at the stage, 50.0 ps at sign-off)
   slack_compare: met

.. list-table::
   :header-rows: 1

   * - Figure
     - record_margins
     - Gates moved
   * - Placement stage, worst setup without margin
     - -2.2 ps
     - -7.3 ps
   * - Clock tree stage, worst setup with 175 ps margin
     - -60.8 ps
     - -75.0 ps
   * - Layout's final setup and hold at SS and FF
     - +8.3 ps, +9.2 ps
     - +5.9 ps, +8.9 ps
   * - Sign-off setup at SS, hold at FF (both modes)
     - see run record_margins
     - +23.8 ps, +8.6 ps
   * - Slack optimism at placement, worst
     - 63.0 ps (2 endpoints)
     - -75.6 ps
   * - Slack optimism after the clock tree, worst
     - -15.2 ps
     - -8.5 ps
   * - Capacitance within 10%, placement, tree, global route
     - 41.1%, 54.0%, 67.1%
     - 40.3%, 53.9%, 66.9%
   * - Layer medians beyond 5%
     - none
     - M2 +5.50% at placement, M6 -5.06% after the tree

The worst placement endpoint is now another reissue-queue gate enable, at
315.1 ps at the stage and 105.7 ps at sign-off. No whole sign-off run and no
run of record is built with this change yet. The layer medians
moved by up to 1.4 points with the new placement, which is the spread of the
placement fit between layouts (runs/estimate_forecast.rst, section Stage
factor at placement), and two of them fall just outside 5%.
