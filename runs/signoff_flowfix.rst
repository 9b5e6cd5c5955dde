Whole sign-off of the frozen RTL with the extraction and shift-hold fixes
========================================================================

Run signoff_flowfix: ``make signoff SIGNOFF_FLAGS=--record THREADS=6`` in a
clean checkout of commit 577a7ee (the frozen RTL of 9091f04 with the flow of
2b217aa), rebuilt from the technology set-up to GDS and views. It checks the
two items that failed in run signoff_record, slew at SS and hold in shift mode
at FF, which the flow had fixed since.

The sign-off process was stopped by the machine's out-of-memory killer after
5,117 s, when 10 GB of its own and about 20 GB of other layout runs on the
machine were resident. Every check up to IR drop had finished. The constraint
audits (sdc, constrained, exceptions, clocks), DRC, mutants and the record were
not reached, so this run records no verdict and no figures file.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 2976 s
           fail pending/slew/*/SS: nothing fails under the pending row rdc:electrical:slew/*/SS: remove the row
   FAIL  slack        36 of 37 items passed, 2997 s
           fail pending/hold/shift/FF: nothing fails under the pending row rdc:slack:hold/shift/FF: remove the row
   PASS  parasitics   3 of 3 items passed, 2982 s
   PASS  corners      11 of 11 items passed, 2999 s
   PASS  gatesim      24 of 24 items passed, 5077 s
   PASS  ir           2 of 2 items passed, 5117 s

Both failures say only that the pending rows of the two items have nothing
left under them, so the rows are removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_record (4a45d5b)
     - signoff_flowfix (577a7ee)
   * - Worst slew at SS
     - 0.358 ns (12 pins over 0.32)
     - 0.289 ns
   * - Hold, shift mode, FF
     - -2.8 ps
     - +8.6 ps
   * - Hold, functional mode, FF
     - +7.7 ps
     - +8.6 ps
   * - Setup, functional mode, SS
     - +197.1 ps
     - +184.4 ps
   * - Placed standard cells
     - 97,340
     - 98,523

The other checks that finished (lock, size, design, structure, crossings,
bench, placement, grid, equiv, LVS, coverage, power, macros) pass as in
signoff_record.
