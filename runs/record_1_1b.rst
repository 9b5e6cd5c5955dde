Record run of release 1.1 at the second freeze
==============================================

Run record_1_1b is the whole sign-off of the RTL frozen at commit 267b250,
whose one change after f189157 repairs the victim choice behind a miss of
another port. The layout was built in a clean clone of commit 7df3bdd with an
empty build folder on ``/var/cache`` (``make gds views THREADS=14``); the
clone was then brought to commit be90cf8, which adds the testbench section
``closed_victim_ack`` and documents only, and ``make signoff
SIGNOFF_FLAGS=--record THREADS=14`` found synthesis and every layout stage
with its inputs unchanged and ran the GDS, the views, the sign-off command,
the own checks and the abstract check. The layout ran at its fixed eight
threads and the sign-off command at fourteen. The layout took about 15
minutes and the sign-off command 3 h 3 min (10,996 s); its constraint audits
start after the timing checks.

Layout
------

.. code-block:: text

   TIMING place wns -125.5 ps without the stage margin
   CTS 0 buffer stages ahead of the register tree: least macro lead 52.7 ps at FF
   CTS port branch root on clknet_1_1_0_clk (69.8 ps at SS): port registers 298.6 ps, all registers 327.0 ps
   CTS 1 delay buffers ahead of the port branch: port registers 323.0 ps, all registers 326.8 ps at SS
   CTS port registers SS insertion mean 322.8 ps, all registers 326.7 ps
   TIMING cts wns 29.6 ps without the stage margin
   [INFO GRT-9038] Overflow: 5 tracks on 5 gcell edges, 5 edges short of tracks.
   TIMING groute wns 33.3 ps without the stage margin
   ROUTE 0 violations after detailed routing
   TIMING route wns -1.0 ps without the stage margin
   ECO skew step 1: 0 buffers ahead of clock gate pins
   ECO round1 3288 nets routed again
   ECO 0 routing violations
   TIMING eco wns 6.4 ps without the stage margin
   ECO shift 8107 nets routed again
   ECO func setup after the shift round 6.3 ps
   ECO func_setup 13 nets routed again
   ECO func setup after its round 10.8 ps
   ECO shift 0 routing violations
   TIMING final SS setup 10.8 ps hold 29.2 ps
   TIMING final FF setup 316.5 ps hold 11.6 ps

Synthesis gave 118,002 cells (118,079 at f189157). Placement, the clock tree
and everything after them differ from run record_1_1. The register tree came
out shallower (mean insertion 326.7 ps at SS after the clock tree, against
362.9), and with it the port branch (322.8 ps). Setup after routing missed by
1.0 ps on one endpoint, and the ECO stage's clock gate skew step put no
buffer ahead of any gate; its setup and slew rounds brought the stage to
+6.4 ps and the functional setup round after the shift hold round to
+10.8 ps.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 95 s
   PASS  design       14 of 14 items passed, 146 s
   PASS  structure    7 of 7 items passed, 172 s
   PASS  placement    4 of 4 items passed, 354 s
   PASS  equiv        6 of 6 items passed, 1207 s
   PASS  bench        16 of 16 items passed, 1585 s
   PASS  coverage     3 of 3 items passed, 1703 s
   PASS  crossings    5 of 5 items passed, 2740 s
   PASS  lvs          7 of 7 items passed, 2931 s
   PASS  drc          3 of 3 items passed, 3580 s
   PASS  gatesim      24 of 24 items passed, 3585 s
   PASS  mutants      2 of 2 items passed, 3782 s
   PASS  grid         7 of 7 items passed, 4257 s
   PASS  electrical   13 of 13 items passed, 4294 s
   PASS  parasitics   3 of 3 items passed, 4298 s
   PASS  slack        36 of 36 items passed, 4311 s
   PASS  corners      11 of 11 items passed, 4317 s
   PASS  rtl          7 of 7 items passed, 4596 s
   PASS  power        4 of 4 items passed, 5135 s
   PASS  exceptions   3 of 3 items passed, 9571 s
   PASS  constrained  19 of 19 items passed, 9572 s
   PASS  clocks       16 of 16 items passed, 9572 s
   PASS  sdc          23 of 23 items passed, 9575 s
   PASS  macros       19 of 19 items passed, 9588 s
   PASS  ir           2 of 2 items passed, 10137 s
   PASS  routing      6 of 6 items passed, 10996 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack of the sign-off timing
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +18.5 ps
     - +28.5 ps
   * - func, TT
     - +262.4 ps
     - +17.2 ps
   * - func, FF
     - +322.1 ps
     - +11.3 ps
   * - shift, SS
     - +1,156.3 ps
     - +28.5 ps
   * - shift, FF
     - +1,204.7 ps
     - +11.3 ps

Setup at SS is worst from the sequencer's job head register into the clock
gate of bank 0's data (+18.5 ps); hold at FF is worst on a scan path between
two sequencer job slot registers (+11.3 ps). Other figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run record_1_1b
     - Run record_1_1
   * - Static IR drop
     - 1.65% VDD, 1.36% VSS
     - 1.65% VDD, 1.40% VSS
   * - Power on the workload at 800 MHz
     - 79.5 mW
     - 79.7 mW
   * - Standard cells in the final layout, without taps and fill
     - 155,566
     - 156,566
   * - Wire length
     - 1,588,946 um
     - 1,583,853 um
   * - Mean clock arrival at SS, ``clk``
     - 302.0 ps
     - 334.0 ps
   * - Port register skew against that mean
     - 12.8 ps
     - 18.6 ps
   * - Coverage, lines and branches
     - 99.65%, 98.68%
     - 99.65%, 98.68%
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - DRC markers in rules that stock blocks break
     - 97,469
     - 98,124

The bench figures equal those of run record_1_1: 2,386 descriptors per 1,000
cycles in the failover run and 1,968 at the latency bound of 70 cycles, with
650 and 659 posts per 1,000 cycles during the failover. The two mutant
survivors are those of run record_1_1 (the reset of the AXI read address
slice's input ready and of the sequencer's burst row). The bench runs took
71 s together on the loaded machine, over the 40 s that keeps the gate-level
and mutant checks short.

Own checks
----------

``make signoff`` ran ``make checks`` and ``make check-abstract`` on the
final database after the sign-off command. The make run exits 2, because the
capacitance check misses:

.. code-block:: text

   FIGURE slvt_pct 12.37
   MISS cap_within10_pct_place 39.8 under 90
   MISS cap_within10_pct_cts 54.2 under 90
   MISS cap_within10_pct_groute 68.5 under 90
   FIGURE slack_optimism_ps_place -124.71
   FIGURE slack_optimism_ps_cts -5.19
   slack_compare: met
   FIGURE scan_chains_passed 16
   FIGURE scan_gates_traced 369
   FIGURE reset_x_outputs 0
   check_abstract: the abstract leaves every keep-out open and covers the block

Every layer median of the capacitance estimate lies within 5% at every stage,
the worst being M4 at +4.97% at placement and M6 at -4.65% after the clock
tree. The 16 scan chains of 1,899 flops each shift through in simulation of
the final netlist.

Not run
-------

The release run (``signoff run signoff/rdc.toml --release`` on this build
with these figures committed) has not been made. It needs about three to
four hours of its own.
