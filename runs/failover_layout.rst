Layout of the failover stand-in by class
========================================

The netlist of the sixteen-job trial sequencer (106,626 cells, 36,137
registers) stands in for the RTL that gains a failover sequencer at the
fill bus rate. It is larger than the sequencer that will be frozen. We laid
it out from the floorplan to the finish stage twice, with the floorplan of
runs/floorplan_taps.rst, at 4 threads:

- run a with the placer free and the floorplan fix of commit 18da04d, made
  before the flow was split into generic stages and block files (a split
  that changes no output);
- run b with the stream's row register held midway (runs/failover_stream.rst),
  commit e79c4b9.

Each routed layout was judged by ``signoff run signoff/rdc.toml -j 4 --only
parasitics,slack,electrical,clocks``, and run b's static drop by ``--only
power,ir`` with the feed points of its own, wider die.

Run a, sign-off lines::

  FAIL  electrical   13 of 14 items passed, 3524 s
          fail pending/slew/*/SS: nothing fails under the pending row rdc:electrical:slew/*/SS: remove the row
  PASS  parasitics   3 of 3 items passed, 3546 s
  FAIL  slack        36 of 37 items passed, 3554 s
          fail pending/hold/shift/FF: nothing fails under the pending row rdc:slack:hold/shift/FF: remove the row

Run b, sign-off lines::

  FAIL  electrical   13 of 14 items passed, 3503 s
          fail pending/slew/*/SS: nothing fails under the pending row rdc:electrical:slew/*/SS: remove the row
  PASS  parasitics   3 of 3 items passed, 3522 s
  FAIL  slack        36 of 37 items passed, 3529 s
          fail pending/hold/shift/FF: nothing fails under the pending row rdc:slack:hold/shift/FF: remove the row

In both runs the two failures are rows of signoff/pending that nothing
fails under any more (both rows have been removed since, after a whole
run). Every slew, capacitance, setup and hold item passed.

By class
--------

.. list-table::
   :header-rows: 1

   * - Class
     - Run a
     - Run b
     - Cause and action
   * - Placement
     - placed, 59.80% after repairs
     - placed, 59.82%
     - taps under the pin strips, fixed in the floorplan (runs/floorplan_taps.rst)
   * - Setup, func at SS
     - +179.9 ps (sign-off), +161.3 ps (own)
     - +207.4 ps (sign-off), +188.9 ps (own)
     - met; the worst paths are the slot-state loop and the tag pipeline
   * - Setup, shift at SS
     - +1,177.4 ps (sign-off)
     - +1,182.2 ps (sign-off)
     - met
   * - Hold, func at FF
     - +9.0 ps (sign-off), +9.3 ps (own)
     - +9.4 ps (sign-off), +10.0 ps (own)
     - met
   * - Hold, shift at FF
     - +9.0 ps (sign-off)
     - +4.4 ps (sign-off), +2.3 ps (own)
     - met; the worst path is a ring register crossing (``u_ring.commit_bus``)
   * - Slew at SS
     - 0.272 ns worst against 0.32 ns
     - 0.293 ns, on a scan enable pin
     - met
   * - Capacitance
     - 11.1 fF worst against 23.0 fF
     - 13.4 fF
     - met; no limit on fanout in Liberty or the SDC
   * - Routing
     - 0 violations after routing and both ECO rounds
     - 0 violations
     - met
   * - Antenna
     - not judged
     - not judged
     - the kit has no antenna rules
   * - Static drop, block share 2%
     - not run
     - VDD 1.62% (11.3 mV), VSS 1.34% (9.4 mV), both worst at the first tag array; 76.0 mW on the workload
     - met; feed points of the wider die (below)
   * - Global route overflow
     - 0 (4.7% of the die over 100%)
     - 0 (4.2%)
     - met
   * - Hold cells
     - 12,851
     - 9,290
     - 75% sit on scan inputs (open, below)
   * - Placed standard cells
     - 134,243
     - 131,749
     -

Hold cells
----------

Of run b's 9,290 hold cells, 6,978 sit on the scan inputs of flops and
2,477 on data inputs, mostly behind the AXI, post and acknowledgment ports
(708 on the AXI read data alone), which the specification expects. A chain
link runs from one flop's output straight into the next flop's scan input,
so any clock skew between the two flops' branches larger than the flop's
own delay needs a delay cell. The chains are stitched by location before
the tree exists, and links cross from one gated branch to another. About
half of the cells are put in after the clock tree and half again at global
route, where the estimates of the clock wires change the skew. Stitching
each chain along the branches of the clock gates would remove most of
them. That is a change of the scan stage, and it is not made here.

What was not run or not finished
--------------------------------

- The clocks check of run a was stopped once run b stood in its
  place, after 106 minutes of the run, 47 of them in the constraint audits
  that the clocks check waits for. Run b's clocks check was stopped in the same
  audits after 73 minutes of its run. Neither run has a clocks result.
- The static drop of run b ran with a configuration in the build folder
  that differs from signoff/rdc.toml only in its feed points. Those of
  signoff/rdc.toml belong to the die of record (278.640 x 200.880 um), so
  the run took the floorplan's own list for the wider die
  (``power_sources.toml`` of the layout). The configuration of record needs
  that list once the outline is frozen. The macros' power is the stated
  figure, so power and drop are estimates::

    PASS  power        4 of 4 items passed, 2500 s
    PASS  ir           2 of 2 items passed, 3321 s
    figures: power_mw=76.008
- DRC, LVS, the placement check of the sign-off command and the gate-level
  runs did not run on either layout.
