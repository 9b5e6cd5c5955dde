Run of record with the slew and clock gate fixes
================================================

Run record_closure is ``make signoff SIGNOFF_FLAGS=--record THREADS=6`` in a
clean clone of commit 0895b03, with ``build/`` an empty folder. It rebuilt
the technology set-up, synthesis, every layout stage at eight threads, the GDS
and the hand-off views, ran the whole sign-off command in both modes at SS, TT
and FF (2 h 34 min of 3 h 15 min in all), and then the own checks. The RTL is
that of the freeze. The layout stages took 22 minutes, since the router and
the synthesis tool took the results of stages whose inputs had not changed
since earlier trial builds from their own caches.

It is the first whole run with the changes made after run record_margins:

- Placement moves every clock gate to the centre of its registers, which the
  clock tree stage did before (commit 96d44fa, record *Clock gates placed at
  their registers*).
- The ECO stage lifts the modes' case analysis for its slew count and design
  repair, so that it sees the scan-enable tree (commit b3df944, record *ECO
  slew rounds*).
- Three testbench sections for the protocol model counterexamples, and the
  reference model fix that came with them.

Layout
------

.. code-block:: text

   SIZE core 289.872 x 207.360 um, die 294.192 x 211.680 um (record outline)
   SIZE starting utilization 53.99% over 58882.9 um2 (record outline), target 54%
   TIMING place wns -7.3 ps without the stage margin
   CTS 0 buffer stages ahead of the register tree: least macro lead 51.6 ps at FF
   CTS port registers SS insertion mean 320.4 ps, all registers 323.8 ps
   TIMING cts wns 100.0 ps without the stage margin
   TIMING groute wns 2.3 ps without the stage margin
   ROUTE 0 violations after detailed routing
   ECO round1 1951 nets routed again
   ECO round2 before: 4 slew violations at 288 ps, hold miss 0
   ECO round2 8 nets routed again
   ECO round3 before: 0 slew violations at 288 ps, hold miss 0
   ECO shift hold miss 1
   ECO shift 724 nets routed again
   TIMING final SS setup 5.8 ps hold 28.0 ps
   TIMING final FF setup 272.4 ps hold 8.9 ps

Global routing ended its extra passes with an overflow of 3 tracks on 3 edges
before the last pass and 0 in its final congestion report.

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1517 s
   PASS  equiv        6 of 6 items passed, 1703 s
   PASS  coverage     3 of 3 items passed, 1802 s
   FAIL  electrical   13 of 14 items passed, 3043 s
           fail pending/slew/*: nothing fails under the pending row rdc:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed, 3058 s
   PASS  gatesim      24 of 24 items passed, 3696 s
   PASS  ir           2 of 2 items passed, 4240 s
   PASS  drc          3 of 3 items passed, 4831 s
   PASS  mutants      2 of 2 items passed, 5091 s
   PASS  exceptions   3 of 3 items passed, 8884 s
   PASS  clocks       16 of 16 items passed, 8886 s
   PASS  constrained  19 of 19 items passed, 8886 s
   PASS  sdc          23 of 23 items passed, 8900 s
   PASS  routing      6 of 6 items passed, 9257 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_failover_desc_per_kcycle: 1520 (at least 1900) [open: ...]
   SIGNOFF FAIL rdc (not signed off): 26 passed; failed: electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, size, structure, design, crossings, placement, LVS, grid, RTL,
parasitics, corners, power and macros passed as well. Every slew and
capacitance item of the electrical check passed in both modes at every
corner (worst slew 0.2787 ns at SS, on ``u_failover.out_data[1][1][43]``),
so the check failed only on the pending row of the old slew miss, which
the command asks to be removed. The row was removed after the run, and
``signoff run signoff/rdc.toml -j 2 --only parasitics,electrical`` on the
same layout then gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2238 s
   PASS  parasitics   3 of 3 items passed, 2248 s

The worst setup path at SS runs from ``u_failover.row_job[1][2]`` through
the discard count adders to ``u_failover.count_discarded[1]``:

.. code-block:: text

   0.3257 ^ u_failover.row_job[1][2]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
   1.4459 v u_failover.count_discarded[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
   1.4697   data required time
   0.0238   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run record_margins (71a131e)
     - Run record_closure (0895b03)
   * - Setup, func at SS
     - +23.0 ps
     - +23.8 ps
   * - Hold, func at FF
     - +8.7 ps
     - +8.6 ps
   * - Hold, shift at FF
     - +8.7 ps
     - +8.6 ps
   * - Worst slew at SS
     - 0.3233 ns (2 pins over 0.32 ns)
     - 0.2787 ns
   * - Static drop VDD / VSS
     - 1.56% / 1.61%
     - 1.65% / 1.57%
   * - Port register insertion at SS
     - 326.8 ps
     - 320.4 ps
   * - Placed standard cells
     - 132,865
     - 132,313
   * - Cell area
     - 20,322 um2
     - 20,296 um2
   * - Power on the workload
     - 80.0 mW
     - 79.8 mW
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - Lines and branches covered
     - 99.54%, 98.70%
     - 99.54%, 98.70%

The two control mutants that survive are the staging buffers' access enables
(``u_failover.g_buffer[1].access`` stuck at 1, and ``buffer_write[0]`` stuck
at 1 in the access term of buffer 0), which ``make mutant-formal`` proves
equal at the sequencer's queue ports (Test plan, Staging buffer proofs).

Own checks
----------

.. code-block:: text

   FIGURE slvt_pct 6.81
   MISS cap_within10_pct_place 40.3 under 90
   MISS cap_median_err_pct_M2_place 5.45 beyond 5 (292 nets)
   MISS cap_within10_pct_cts 53.9 under 90
   MISS cap_within10_pct_groute 67.0 under 90
   FIGURE slack_optimism_ps_place -75.57
   FIGURE slack_optimism_ps_cts -8.60
   FIGURE scan_chains_passed 16
   FIGURE reset_x_outputs 0

The slack correlation is met at both stages, as on the trial layout of the
clock gate move: the worst placement endpoint is now the enable of a
reissue-queue entry gate at -75.6 ps, and the worst after the clock tree a
failover output register at -8.6 ps. Every capacitance layer median is
within 5% but that of M2 at placement, +5.45% over 292 nets, with M6 at
-4.75%. The placement estimate takes one factor for every layer, since a
net's layer is not known there, and the two medians lie 10.2 points apart,
so no factor brings both within 5%. After the clock tree M6 reads -4.98%,
and at global route every layer is within 3.4%.

Not run
-------

- The release run (``--release``) of this build.
- ``make mutant-formal``, which is part of neither ``make signoff`` nor CI.
  It ran on the RTL of the freeze in a local run of ``make ci`` at commit
  d86a845, which held it for a while (3 passed, 0 failed).
- Power and IR drop rest on the macros' typical-only views with stated
  power, so both are estimates.
- The DRC deck ran on the windows that the command draws, not on the whole
  die.
