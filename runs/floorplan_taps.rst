Floorplan at the size of the failover sequencer
===============================================

The trial sixteen-job sequencer (runs/failover_trial.rst) stopped at
placement when the floorplan derived a die of 304 x 218 um for it: eleven
tap cells stood under a hard placement blockage, and the placement check
failed. We took the trial RTL as a stand-in for the larger netlist (a copy in
the build folder, synthesized by the flow's own script: 106,626 cells, 36,137
registers) and ran the floorplan again.

Cause
-----

A probe of the floorplan database put all eleven taps in the pin strip west
of the first slot-state array (x 139.7 to 142.7 um, y 115.9 to 149.5 um)::

  blockage 139.722 115.920 142.722 149.520 taps 11 TAP_TAPCELL_ROW_422_1_6326 ...

The strip in front of each macro's pin edge was a hard placement blockage
over whole rows, drawn after the taps. Rows below the fill buffers start at
the west core edge, and their taps stand every 40 um from there (every 20 um
with the neighbouring row). At this core width one of those tap columns
(x = 2.16 + 7 x 20 = 142.16 um) fell inside the strip. Rows above y = 122 um
start east of the fill buffers and missed it, which is why only the lower 20
rows of the array were hit. Whether a column meets a strip depends only on
the die size, so the old floorplan could fail at any size.

Fix
---

- The rows are cut under each pin strip, together with the halo, before the
  taps go in (block/floorplan.tcl, with ``cut_rows`` of
  flow/layout_util.tcl). The end caps then stand at the strip's far side,
  as at a macro edge, and no blockage is needed. The keep-out uses the same
  procedure.
- The floorplan stops with an error when any tap lies under a hard
  placement blockage, two stages before placement would.

The check was run once on the old floorplan script with the check added, and
failed as it must::

  Error: 2_floorplan.tcl, 212 11 taps under a placement blockage: TAP_TAPCELL_ROW_422_1_6326 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Old floorplan
     - Rows cut under the strips
   * - Die
     - 304.128 x 218.160 um
     - 304.128 x 218.160 um
   * - Taps and end caps
     - 3,829 and 4,724
     - 3,730 and 4,724
   * - Taps under a hard blockage
     - 11
     - 0
   * - Utilization at the floorplan (own check)
     - 54.13%
     - 54.13%
   * - Placement
     - stopped in legalization
     - placed, 59.80% with repairs

The floorplan of the stand-in netlist was then run at eight fixed die sizes
from 278.640 x 200.880 um to 320.544 x 228.960 um (the outline of record
setting), with the old pin strips and with the cut rows, the tap check
in both:

.. list-table::
   :header-rows: 1

   * - Die (um)
     - Old floorplan, taps under a blockage
     - Rows cut under the strips
   * - 278.640 x 200.880
     - 0
     - 0
   * - 283.824 x 203.040
     - 0
     - 0
   * - 287.712 x 205.200
     - 0
     - 0
   * - 291.600 x 209.520
     - 112
     - 0
   * - 295.488 x 211.680
     - 110
     - 0
   * - 304.128 x 218.160
     - 11
     - 0
   * - 310.176 x 222.480
     - 0
     - 0
   * - 320.544 x 228.960
     - 0
     - 0

For the outline of record, the floorplan now keeps its starting
utilization in the database, and the placement check prints it with the
outline in force (``CHECK die 304.128 x 218.160 um (derived outline),
starting utilization 54.13%, placed 59.82%``). On a placed database from
before the change, which carries no starting figure, the check failed as it
must. A die set by hand whose core misses the site and row grid stops the
floorplan.

The die of the stand-in, 66,349 um2, is 0.07% over the locked outline goal
of 66,300 um2. The stand-in is larger than the sequencer that will be
frozen, so the goal stands; the outline of record is set from the frozen
netlist (``outline_die`` in the block settings).
