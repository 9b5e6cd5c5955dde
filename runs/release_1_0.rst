Release 1.0 record run
======================

Run release_1_0 is ``make signoff SIGNOFF_FLAGS=--record THREADS=6`` in a
clean clone of commit 8f6ece2, with ``build/`` an empty folder. It rebuilt
the technology set-up, synthesis, every layout stage at eight threads, the GDS
and the hand-off views, ran the whole sign-off command in both modes at SS, TT
and FF (3 h 16 min), and then the own checks. A copy of the same build then
took the release run (below).

Three changes since run signoff_release decided it:

- The outline of record was derived again at 54% from the netlist of the
  freeze (294.192 x 211.680 um). The old outline had been fixed before
  synthesis stopped inferring clock gates, so the netlist started at 55.07%
  on it and the floorplan check in CI failed.
- The ECO stage repeats its round on routed wires while slew or hold misses
  stand, up to three rounds in all. Run signoff_release had four slew pins
  over the limit, on nets into buffers that the one round had added and timed
  on estimated wires.
- The sign-off configuration sets ``patience = 2``, which doubles the
  command's time-outs. The audit session of the functional constraints at SS
  had not finished in 60 minutes on 132,301 cells.

Layout
------

.. code-block:: text

   SIZE core 289.872 x 207.360 um, die 294.192 x 211.680 um (record outline)
   SIZE starting utilization 53.99% over 58882.9 um2 (record outline), target 54%
   TIMING place wns -31.5 ps without the stage margin
   CTS 0 macro clock pins lead by less than 45.0 ps at FF
   CTS port registers SS insertion mean 334.4 ps, all registers 333.9 ps
   TIMING cts wns 109.9 ps without the stage margin
   TIMING groute wns 15.0 ps tns 0.0 ps hold 2.9 ps (setup uncertainty includes a 25 ps stage margin)
   ROUTE 0 violations after detailed routing
   ECO round1 1918 nets routed again
   ECO round2 before: 2 slew violations at 288 ps, hold miss 0
   ECO round2 203 nets routed again
   ECO round3 before: 0 slew violations at 288 ps, hold miss 0
   ECO 0 routing violations
   TIMING final SS setup 14.9 ps hold 30.7 ps
   TIMING final FF setup 309.0 ps hold 9.5 ps

The second ECO round found two pins over 288 ps, 90% of the limit, on the
routed wires and rerouted 203 nets. The third round found none and routed
nothing.

Sign-off
--------

.. code-block:: text

   PASS  design       14 of 14 items passed, 114 s
   PASS  bench        16 of 16 items passed, 1022 s
   PASS  equiv        6 of 6 items passed, 1544 s
   PASS  coverage     3 of 3 items passed, 2077 s
   PASS  lvs          7 of 7 items passed, 2870 s
   FAIL  electrical   13 of 14 items passed, 3710 s
           fail pending/slew/*: nothing fails under the pending row rdc:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed, 3723 s
   PASS  power        4 of 4 items passed, 3984 s
   PASS  ir           2 of 2 items passed, 4837 s
   PASS  drc          3 of 3 items passed, 5980 s
   PASS  mutants      2 of 2 items passed, 6269 s
   FAIL  exceptions   3 of 4 items passed, 10689 s
   FAIL  clocks       16 of 17 items passed, 10694 s
   FAIL  constrained  19 of 20 items passed, 10694 s
   FAIL  sdc          23 of 24 items passed, 10699 s
           fail pending/*: nothing fails under the pending row rdc:sdc:*: remove the row
   PASS  routing      6 of 6 items passed, 11770 s
   FAIL  goals        3 of 5 items passed, 0 s
           fail pending/ir_drop_pct: nothing fails under the pending row rdc:goals:ir_drop_pct: remove the row
           fail bench_failover_desc_per_kcycle: 1520 (at least 1900) [open: ...]
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rdc (not signed off): 22 passed; failed: clocks, electrical, sdc, constrained, exceptions, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but the failover goal passed on its own items. The other six
failures are pending rows under which nothing failed any more: slew, the four
constraint audits and the IR-drop share. Those rows were removed before the
release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run signoff_release (da69ab2)
     - Run release_1_0 (8f6ece2)
   * - Setup, func at SS
     - +27.3 ps
     - +33.3 ps
   * - Hold, func at FF
     - +8.5 ps
     - +8.4 ps
   * - Hold, shift at FF
     - +1.5 ps
     - +2.2 ps
   * - Worst slew at SS
     - 0.426 ns (4 pins over 0.32 ns)
     - 0.283 ns
   * - Static drop VDD / VSS
     - 2.20% / 1.71%
     - 1.81% / 1.75%
   * - Constraint audits
     - not finished in 60 min
     - finished, every item passed
   * - Die
     - 61,097 um2 at 55.07%
     - 62,275 um2 at 53.99%
   * - Placed standard cells
     - 132,301
     - 130,058
   * - Power on the workload
     - 79.7 mW
     - 79.6 mW

The VDD drop fell because the wider die gains a VDD strap on M9 at x 290.96
um along the east edge, next to the port registers of the acknowledgment and
reissue interfaces. The worst node of both rails now lies at the clock root
buffer of the macro branch beside the second state array (160.4, 131.0 um).

The audit sessions took their time on the per-port census, which traces every
one of the 1,885 ports by itself, before and after the exceptions: about 4 s
a port on the acknowledgment and AXI read data ports, under 1 s on the rest.
The functional session at SS ran from 61 to 178 minutes into the run.

The three mutant survivors are the same as in run signoff_release: the reset
of the AXI engine's burst index and two staging-buffer access enables of the
sequencer.

Own checks
----------

.. code-block:: text

   FIGURE slvt_pct 7.99
   MISS cap_within10_pct_place 43.2 under 90
   MISS cap_median_err_pct_M6_place -6.90 beyond 5 (4203 nets)
   MISS cap_within10_pct_cts 54.2 under 90
   MISS cap_within10_pct_groute 67.2 under 90
   MISS slack_optimism_ps_place 155.8 over 25 (2 of 1000 endpoints)
   MISS slack_optimism_ps_cts 91.4 over 25 (2 of 1000 endpoints)
   FIGURE scan_chains_passed 16
   FIGURE reset_x_outputs 0

The per-layer correlation tables are in *Checks beyond sign-off*. The M6
median at placement is beyond 5% again (-6.90%), where run signoff_release had
-4.80%.

Release run
-----------

The release run is ``signoff run signoff/rdc.toml -j 6 --release`` at commit
29416a9, in a clean clone whose ``build/`` holds a copy of the record run's
build (every layout stage reported its inputs unchanged). That commit adds the
record's figures in runs/signoff.csv and removes the pending rows that the
record run passed. It took 3 h 19 min:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 11542 s
           error run: openroad had not finished after 120 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 11542 s
   ERROR clocks       0 of 1 items passed, 11542 s
   ERROR constrained  0 of 1 items passed, 11542 s
   PASS  routing      6 of 6 items passed, 11935 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail bench_failover_desc_per_kcycle: 1520 (at least 1900) [open: ...]
   FAIL  record       15 of 16 items passed, 0 s
           fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL rdc (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed again, electrical included, and the 15 figures that
were measured lie within 2% of the record. The audit session of the
functional constraints at SS, which had finished after 118 minutes in the
record run, was stopped at the doubled limit of 120 minutes with 1,785 of the
1,885 ports of its second census traced, so the four constraint checks failed
and the four figures that the audit gives were not measured. The session ran
with the machine otherwise idle for most of its time. The configuration now
triples the time-outs (``patience = 3``, commit 1b5d078); no run has been made
with it.

Not run
-------

- The gate-level power and IR drop with real SRAM views: the macros are
  typical-only views with stated power, so power and drop are estimates.
- A DRC of the whole die: the deck ran on 132 of 660 windows, as the command
  draws them.
