Record run of release 1.1
=========================

Run record_1_1 is the whole sign-off of commit fae4a2c, with the RTL frozen at
commit f189157: ``make signoff SIGNOFF_FLAGS=--record THREADS=14`` in a clean
clone with an empty build folder on ``/var/cache``. The layout ran at its
fixed eight threads and the sign-off command at fourteen. After run
record_repairs the commit adds the ECO stage's functional setup round after
the shift hold round (05619ef), the testbench's ring frame rule from the first
ring reset (cb6b87e) and a power grid built clear of the keep-out (fae4a2c).
The run took 4 h 1 min, 3 h 38 min of it in the sign-off command, whose
constraint audits start after the timing checks and take about two hours.

Layout
------

.. code-block:: text

   TIMING place wns -206.1 ps without the stage margin
   CTS 1 buffer stages ahead of the register tree: least macro lead 48.4 ps at FF
   CTS port registers SS insertion mean 364.1 ps, all registers 362.9 ps
   TIMING cts wns -41.2 ps without the stage margin
   [INFO GRT-9038] Overflow: 11 tracks on 11 gcell edges, 11 edges short of tracks.
   TIMING groute wns -16.0 ps without the stage margin
   ROUTE 0 violations after detailed routing
   TIMING route wns -35.1 ps without the stage margin
   ECO skew step 1: 8 buffers ahead of clock gate pins
   ECO skew step 2: 5 buffers ahead of clock gate pins
   ECO skew step 3: 1 buffers ahead of clock gate pins
   ECO round1 5550 nets routed again
   ECO 0 routing violations
   TIMING eco wns 3.7 ps without the stage margin
   ECO shift 8099 nets routed again
   ECO func setup after the shift round 3.6 ps
   ECO func_setup 196 nets routed again
   ECO func setup after its round 10.3 ps
   ECO shift 0 routing violations
   TIMING final SS setup 10.3 ps hold 29.7 ps
   TIMING final FF setup 318.1 ps hold 11.3 ps

The floorplan now builds the M6 and M7 straps against a box 0.5 um larger
than the keep-out on its west and north sides. Placement and everything after
it therefore differ from run record_repairs. The setup misses after routing
are again the crossbar choice into the bank data clock gates. The ECO stage
put one to three buffers ahead of seven of the eight bank data gates and one
ahead of the summary's busy gate. The shift hold round took functional setup
from +3.7 to +3.6 ps, and the functional setup round that follows it brought
the stage to +10.3 ps on 196 nets.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  structure    7 of 7 items passed, 132 s
   PASS  placement    4 of 4 items passed, 462 s
   PASS  crossings    5 of 5 items passed, 494 s
   PASS  equiv        6 of 6 items passed, 1239 s
   PASS  coverage     3 of 3 items passed, 1431 s
   PASS  lvs          7 of 7 items passed, 1544 s
   PASS  bench        16 of 16 items passed, 2165 s
   PASS  gatesim      24 of 24 items passed, 3632 s
   PASS  drc          3 of 3 items passed, 3737 s
   PASS  mutants      2 of 2 items passed, 3859 s
   PASS  rtl          7 of 7 items passed, 3985 s
   PASS  power        4 of 4 items passed, 4192 s
   PASS  grid         7 of 7 items passed, 4337 s
   PASS  ir           2 of 2 items passed, 4787 s
   PASS  macros       19 of 19 items passed, 4797 s
   PASS  electrical   13 of 13 items passed, 5142 s
   PASS  parasitics   3 of 3 items passed, 5146 s
   PASS  slack        36 of 36 items passed, 5159 s
   PASS  corners      11 of 11 items passed, 5161 s
   PASS  exceptions   3 of 3 items passed, 12045 s
   PASS  clocks       16 of 16 items passed, 12047 s
   PASS  constrained  19 of 19 items passed, 12048 s
   PASS  sdc          23 of 23 items passed, 12051 s
   PASS  routing      6 of 6 items passed, 13091 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack of the sign-off timing
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +18.1 ps
     - +29.0 ps
   * - func, TT
     - +261.8 ps
     - +17.1 ps
   * - func, FF
     - +325.1 ps
     - +8.7 ps
   * - shift, SS
     - +1,178.6 ps
     - +29.0 ps
   * - shift, FF
     - +1,215.3 ps
     - +8.7 ps

Hold at FF is worst between two reissue queue entries
(``g_reissue[1]`` to ``g_reissue[3]``, +8.7 ps). Other figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run record_1_1
     - Run record_repairs
   * - Static IR drop
     - 1.65% VDD, 1.40% VSS
     - 1.65% VDD, 1.56% VSS
   * - Power on the workload at 800 MHz
     - 79.7 mW
     - 79.8 mW
   * - Standard cells in the final layout, without taps and fill
     - 156,566
     - 157,279
   * - Wire length
     - 1,583,853 um
     - 1,595,922 um
   * - Mean clock arrival at SS, ``clk``
     - 334.0 ps
     - 326.6 ps
   * - Port register skew against that mean
     - 18.6 ps
     - 41.4 ps
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - DRC markers in rules that stock blocks break
     - 98,124
     - 99,991

The two mutant survivors are those of run record_repairs (the reset of the
AXI read address slice's input ready and of the sequencer's burst row). The
bench runs took 56 s together on the loaded machine, over the 40 s that keeps
the gate-level and mutant checks short.

Own checks
----------

``make signoff`` ran ``make checks`` and ``make check-abstract`` on the
final database after the sign-off command. The make run exits 2, because the
capacitance check misses:

.. code-block:: text

   FIGURE slvt_pct 11.71
   MISS cap_within10_pct_place 41.2 under 90
   MISS cap_within10_pct_cts 56.1 under 90
   MISS cap_within10_pct_groute 68.7 under 90
   sign-off: 64204 setup endpoints, the 1000 worst from 18.1 to 71.2 ps
   FIGURE slack_optimism_ps_place -248.57
   FIGURE slack_optimism_ps_cts -64.03
   slack_compare: met
   FIGURE scan_chains_passed 16
   FIGURE scan_gates_traced 369
   FIGURE reset_x_outputs 0
   check_abstract: the abstract leaves every keep-out open and covers the block

Every layer median of the capacitance estimate lies within 5% at every stage,
the worst being M4 at +4.67% at placement and M6 at -4.38% after the clock
tree. The abstract check, which missed on four grid shapes in run
record_repairs, passes.

Not run
-------

The release run (``signoff run signoff/rdc.toml --release`` on this build
with these figures committed) has not been made. At the length of this run it
needs about four hours of its own.
