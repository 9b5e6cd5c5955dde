Release 1.1 release run
=======================

Run release_1_1 is ``signoff run signoff/rdc.toml -j 14 --release`` at
commit f7f213e, in a clone whose ``build/`` is the build of run record_1_1b
(layout from a clean clone of commit 7df3bdd, whose design and layout inputs
are unchanged at f7f213e). Commit f7f213e adds the figures that record_1_1b
wrote to runs/signoff.csv and documents only, so no stage of the build was
redone. The command took 3 h 25 min (12,292 s). From its second hour,
simulator runs of four threads shared the machine with it. The release run reads the same build as the
record run, so it repeats the record's judgement with the release bars and
compares every measured figure with the recorded one.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 102 s
   PASS  design       14 of 14 items passed, 144 s
   PASS  structure    7 of 7 items passed, 193 s
   PASS  crossings    5 of 5 items passed, 722 s
   PASS  equiv        6 of 6 items passed, 1308 s
   PASS  bench        16 of 16 items passed, 1541 s
           note: the runs took 61 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 1844 s
   PASS  lvs          7 of 7 items passed, 2246 s
   PASS  rtl          7 of 7 items passed, 3338 s
   PASS  drc          3 of 3 items passed, 3498 s
           note: the deck ran on 137 of the die's 682 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 3784 s
   PASS  mutants      2 of 2 items passed, 3832 s
   PASS  power        4 of 4 items passed, 4399 s
   PASS  electrical   13 of 13 items passed, 4461 s
   PASS  parasitics   3 of 3 items passed, 4471 s
   PASS  slack        36 of 36 items passed, 4482 s
   PASS  corners      11 of 11 items passed, 4484 s
   PASS  grid         7 of 7 items passed, 4640 s
   PASS  placement    4 of 4 items passed, 4655 s
   PASS  ir           2 of 2 items passed, 11078 s
   PASS  macros       19 of 19 items passed, 11085 s
   PASS  exceptions   3 of 3 items passed, 11277 s
   PASS  clocks       16 of 16 items passed, 11279 s
   PASS  constrained  19 of 19 items passed, 11279 s
   PASS  sdc          23 of 23 items passed, 11282 s
   PASS  routing      6 of 6 items passed, 12292 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS rdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared all 26 recorded figures, and each equals the
figure of record_1_1b: setup +18.5 ps at SS, hold +11.3 ps at FF, 79.5 mW,
2,386 and 1,968 descriptors per 1,000 cycles in the failover runs, and 650
and 659 posts per 1,000 cycles during them. The goals check passed the
failover goal (at least 1,900) and the three others.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run record_1_1b (be90cf8)
     - Run release_1_1 (f7f213e)
   * - Setup, func at SS
     - +18.5 ps
     - +18.5 ps
   * - Hold, FF, both modes
     - +11.3 ps
     - +11.3 ps
   * - Static drop VDD / VSS
     - 1.65% / 1.36%
     - 1.65% / 1.36%
   * - Gate-level runs
     - 24 of 24
     - 24 of 24
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - Coverage, lines / branches
     - 99.65% / 98.68%
     - 99.65% / 98.68%
   * - Bench runs, total time
     - 71 s
     - 61 s
   * - Checks passed
     - 28 (record had nothing to judge)
     - 29

The two mutant survivors are those of the record run: the reset of the AXI
read address slice's input ready and the reset of the sequencer's burst row.
The constraint audits ran from 78 to 188 minutes into the run, and the
routing check came last.

Not run
-------

- The own checks and the abstract check were not run again: they read the
  same final database, and their results are those of record_1_1b. The
  capacitance share misses there (39.8%, 54.2% and 68.5% within 10%), so the
  block stays not signed off although the command passes.
- The DRC deck ran on 137 of the die's 682 windows, as the command draws
  them. The macros are typical-only views with stated power, so timing on
  their paths, power and drop are estimates.
