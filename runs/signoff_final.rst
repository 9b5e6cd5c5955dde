Sign-off of the final layout
============================

The whole sign-off ran on the layout built from commit 1106b95 (RTL of
cd73951, layout stages of the commit before it) with
``signoff run signoff/rdc.toml -j 8``. Synthesis, floorplan, scan, placement,
clock tree, global and detailed routing, the ECO round and the finish stage
ran unchanged from their scripts in one ``make gds``.

Lines from the log::

  PASS  bench        16 of 16 items passed, 175 s
  PASS  coverage     4 of 4 items passed, 290 s
  PASS  crossings    5 of 5 items passed, 416 s
  PASS  equiv        6 of 6 items passed, 691 s
  PASS  lvs          7 of 7 items passed, 1101 s
  PASS  electrical   13 of 13 items passed, 1985 s
  PASS  slack        36 of 36 items passed, 1994 s
  FAIL  gatesim      22 of 24 items passed, 1999 s
          fail synth/test=backpressure: ... QPN 300a88 PSN da3066 was owed a reissue and never sent
  PASS  rtl          7 of 7 items passed, 2622 s
  FAIL  ir           1 of 2 items passed, 2728 s
          fail drop/VSS: 3.606 % (at most 3), 25.2 mV at u_tags.g_array[1].u_array.u_ram
  PASS  routing      6 of 6 items passed, 3052 s
  PASS  drc          3 of 3 items passed, 3174 s
  PASS  mutants      2 of 2 items passed, 3212 s

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off (runs/signoff_first.rst)
     - Final layout
   * - Setup, func, SS
     - +163.8 ps (third layout, --only slack)
     - +190.1 ps
   * - Hold, func, FF
     - +0.29 ps
     - +6.8 ps
   * - Hold, shift, SS
     - -103.9 ps
     - +26.0 ps
   * - Electrical
     - 120 slew misses, 12 ports unbuffered
     - pass
   * - Static drop VDD / VSS
     - 41.2% / 41.0%
     - 2.72% / 3.61%
   * - LVS, DRC
     - GDS broken, DRC unfinished
     - pass, pass
   * - Testbench, coverage, mutants
     - failing runs
     - 12 of 12, 99.3% lines, 26 of 30 and 19 of 20

Open after this run, each listed in signoff/pending:

- gatesim: backpressure fails on both netlists from every start while the
  RTL passes it. The cause is not found.
- ir: the ground of the second tag array drops 3.61%. Its supply reaches the
  M8 grid through too few M7 straps over the back-to-back pair.
- goals: the failover figure (150 against 1,900) and the block's 2% share of
  IR drop.

This record was written while the constraint audits (sdc, constrained,
exceptions), clocks and goals were still running; their results are in the
next record, not here.
