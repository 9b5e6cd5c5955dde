Whole sign-off of the new grid (rehearsal)
==========================================

The whole sign-off ran once on the layout of commit 3ef4a30 (the new M8 and
M9 grid of runs/ir_grid.rst and the spill-table change) with
``signoff run signoff/rdc.toml -j 4``, to see every check on the new grid and
how long a whole run takes before the RTL changes that followed. It took
6,507 s. The constraint audits, which had not finished in the run of
runs/signoff_final.rst, finished after 5,419 s: they time each port on its
own, before and after the exceptions, about 1,900 ports twice.

Lines from the log::

  PASS  bench        16 of 16 items passed, 897 s
  PASS  lvs          7 of 7 items passed, 979 s
  FAIL  electrical   11 of 13 items passed, 2324 s
          fail slew/func/SS: 5 pins over; worst rebuffer8612/A 0.3412 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 2336 s
  PASS  ir           2 of 2 items passed, 3786 s
  FAIL  gatesim      24 of 26 items passed, 4936 s
          fail pending/synth/test=backpressure: nothing fails under the pending row ...: remove the row
  PASS  exceptions   3 of 3 items passed, 5414 s
  PASS  constrained  19 of 19 items passed, 5415 s
  PASS  clocks       16 of 16 items passed, 5415 s
  PASS  sdc          23 of 23 items passed, 5419 s
  PASS  drc          3 of 3 items passed, 6425 s
  PASS  mutants      2 of 2 items passed, 6507 s
  SIGNOFF FAIL rdc (not signed off): 25 passed; failed: gatesim, electrical; open: goals, record

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/signoff_final.rst
     - This run
   * - Setup, func, SS
     - +190.1 ps
     - +187.4 ps
   * - Hold, func, FF / shift, FF
     - +6.8 ps / not read
     - +5.5 ps / +4.2 ps
   * - Static drop
     - 3.61% (VSS)
     - 1.58%
   * - Slew at SS
     - pass
     - 5 pins over 0.32 ns, worst 0.341 ns
   * - Gate-level backpressure
     - fails on both netlists
     - passes on both netlists
   * - Placed cells, utilization
     - 94,338
     - 95,517, 58.5%
   * - Mutants, lines, branches
     - pass
     - 96.7% and 100%, lines 99.3%, branches 97.9%

Gate-level backpressure passed here with the signed victim index still in the
RTL, because the spill-table change moved the timing of that run away from the
two-way victim order's failure. The index was fixed after this run
(runs/gatesim_backpressure.rst). The five slew misses were under the limit in
the flow's own extraction, so the ECO round now holds slew to 90% of the limit
and runs on every layout. DRC and LVS pass on the 2.0 um M8 and M9 straps.
