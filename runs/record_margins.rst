Run of record with the new stage margins
========================================

Run record_margins is ``make signoff SIGNOFF_FLAGS=--record THREADS=6`` in a
clean clone of commit 71a131e, with ``build/`` an empty folder. It rebuilt
the technology set-up, synthesis, every layout stage at eight threads, the GDS
and the hand-off views, ran the whole sign-off command in both modes at SS, TT
and FF (3 h 9 min of 3 h 32 min in all), and then the own checks. The RTL and
testbench are those of the freeze, as in run release_1_0.

It is the first whole run with three changes made after release 1.0:

- The clock plan gives each gated register its own insertion and each clock
  gate one by its register count, and the stage margins are 285 and 175 ps
  (record *Stage margins on the sixteen-job layout*).
- The placement stage's estimate takes a capacitance factor of its own (1.03
  on the forecast rules, record *Wire estimates from the extraction rules*,
  section Stage factor at placement).
- The configuration triples the command's time-outs (``patience = 3``).

Layout
------

.. code-block:: text

   SIZE core 289.872 x 207.360 um, die 294.192 x 211.680 um (record outline)
   SIZE starting utilization 53.99% over 58882.9 um2 (record outline), target 54%
   TIMING place wns -2.2 ps without the stage margin
   CTS 0 buffer stages ahead of the register tree: least macro lead 64.9 ps at FF
   CTS port registers SS insertion mean 326.8 ps, all registers 321.8 ps
   TIMING cts wns 114.2 ps without the stage margin
   TIMING groute wns 32.7 ps without the stage margin
   ROUTE 0 violations after detailed routing
   ECO round1 2128 nets routed again
   ECO round2 before: 4 slew violations at 288 ps, hold miss 0
   ECO round2 395 nets routed again
   ECO round3 before: 2 slew violations at 288 ps, hold miss 0
   ECO round3 68 nets routed again
   ECO shift 575 nets routed again
   TIMING final SS setup 8.3 ps hold 22.2 ps
   TIMING final FF setup 271.6 ps hold 9.2 ps

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 671 s
   PASS  coverage     3 of 3 items passed, 703 s
   PASS  equiv        6 of 6 items passed, 1498 s
   PASS  gatesim      24 of 24 items passed, 2926 s
   FAIL  electrical   11 of 13 items passed, 3708 s
           fail slew/func/SS: 2 pins over; worst u_read_bus.bus_data[245]$_DFF_P_/SE 0.3233 ns (at most 0.32), u_read_bus.bus_data[151]$_DFF_P_/SE 0.3233 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; worst u_read_bus.bus_data[245]$_DFF_P_/SE 0.3233 ns (at most 0.32), u_read_bus.bus_data[151]$_DFF_P_/SE 0.3233 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 3734 s
   PASS  ir           2 of 2 items passed, 4470 s
   PASS  drc          3 of 3 items passed, 5396 s
   PASS  mutants      2 of 2 items passed, 5564 s
   PASS  exceptions   3 of 3 items passed, 10698 s
   PASS  clocks       16 of 16 items passed, 10700 s
   PASS  constrained  19 of 19 items passed, 10700 s
   PASS  sdc          23 of 23 items passed, 10706 s
   PASS  routing      6 of 6 items passed, 11365 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_failover_desc_per_kcycle: 1520 (at least 1900) [open: ...]
   SIGNOFF FAIL rdc (not signed off): 26 passed; failed: electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, size, structure, design, crossings, placement, LVS, grid, RTL,
parasitics, corners, power and macros passed as well. The failover goal is
the open pending row. The one failure is two scan-enable pins of the read
bus capture registers, 1% over the slew limit, on one net (``net1540``, an
INVx2 driving 13 scan-enable pins over 114 um). The functional constraint
audit at SS took 118 minutes again, within the tripled time-out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run release_1_0 (8f6ece2)
     - Run record_margins (71a131e)
   * - Setup, func at SS
     - +33.3 ps
     - +23.0 ps
   * - Hold, func at FF
     - +8.4 ps
     - +8.7 ps
   * - Hold, shift at FF
     - +2.2 ps
     - +8.7 ps
   * - Worst slew at SS
     - 0.283 ns
     - 0.3233 ns (2 pins over 0.32 ns)
   * - Static drop VDD / VSS
     - 1.81% / 1.75%
     - 1.56% / 1.61%
   * - Port register insertion at SS
     - 334.4 ps
     - 326.8 ps
   * - Placed standard cells
     - 130,058
     - 132,865
   * - Cell area
     - 20,162 um2
     - 20,322 um2
   * - Power on the workload
     - 79.6 mW
     - 80.0 mW
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20

Cause of the slew miss
----------------------

The ECO stage times each mode under its case analysis, in which the scan
enable is constant, so its slew count and its design repair never saw the
scan-enable tree, while sign-off judges slew at those pins in both modes.
The ECO stage now lifts the case for both (commit b3df944). Repairing hold
in the slew rounds only where it misses (commit 889e7c1) made the rounds
converge but did not reach these pins. Record *ECO slew rounds* gives both
trials on this build's routed database; with the case lifted, sign-off's
electrical check passes there (worst slew 0.2815 ns).

Own checks
----------

.. code-block:: text

   FIGURE slvt_pct 8.21
   MISS cap_within10_pct_place 41.1 under 90
   MISS cap_within10_pct_cts 54.0 under 90
   MISS cap_within10_pct_groute 67.1 under 90
   MISS slack_optimism_ps_place 63.0 over 25 (2 of 1000 endpoints)
   FIGURE slack_optimism_ps_cts -15.16
   FIGURE scan_chains_passed 16
   FIGURE reset_x_outputs 0

Every layer median of the capacitance check lies within 5% at every stage,
with M4 at +4.66% and M6 at -3.75% at placement and M6 at -4.36% after the
clock tree. The slack correlation is met after the clock tree and missed at
placement on two enables of reissue-queue entry gates, which the clock tree
stage moves 63 um from their enable logic (record *Clock gates placed at
their registers*).

Not run
-------

- The release run (``--release``) of this build.
- Power and IR drop rest on the macros' typical-only views with stated
  power, so both are estimates.
- The DRC deck ran on the windows that the command draws, not on the whole
  die.
