Outline of the crossbar RTL
===========================

The crossbar failover path and the plane mask grew the netlist, and the die
derived at 54% starting utilization went over the locked outline goal of
66,300 um2. These runs decided the area work and the outline of record of the
crossbar RTL.

Trial layout of the first netlist
---------------------------------

The first integrated netlist (crossbar path and plane mask, before any area
work) was laid out through global route at eight threads in a trial folder,
with ``outline_die`` left empty so that the floorplan derived the die:

.. code-block:: text

   SIZE cells 18644.5 um2, macros 15378.0 um2, taps about 266.0 um2
   SIZE derived core 301.104 x 216.000 um, die 305.424 x 220.320 um
   SIZE starting utilization 53.73% over 63813.5 um2 (derived outline), target 54%
   TIMING place wns -174.5 ps without the stage margin
   CTS 0 buffer stages ahead of the register tree: least macro lead 85.8 ps at FF
   CTS registers mean insertion 398.6 ps at SS, port registers 286.1 ps
   TIMING cts wns 28.3 ps without the stage margin
   TIMING groute wns -20.9 ps tns -20.9 ps hold 0.6 ps (setup uncertainty includes a 25 ps stage margin)
   [INFO GRT-9011] Tightest area (144.8, 130.0) (147.1, 132.2) um: 124% of what detailed routing can fill

Global route ended without overflow. One endpoint failed at global route: the
enable of bank 0's write-data clock gate, from a job's split PSN through 28
gates of the crossbar grant and the drain decision (-20.9 ps with the 25 ps
stage margin, +4.1 ps without). The crossbar's plane selects therefore close
at global route, and the grant is the path to watch. No detailed route was
run on this netlist, because its die of 67,291 um2 was over the goal.

Area steps
----------

Each step was measured by synthesis (the area of cells and macros) and the
die by the floorplan's derivation at 54%:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Area um2
     - Die at 54%
   * - first integrated netlist
     - 121,218
     - 33,695.8
     - 305.424 x 220.320 um, 67,291 um2
   * - review answers, victim mask from the set read, entry reads at the
       queue write, shared spill compare and write data register, 4-bit rest
       end
     - 117,459
     - 33,369.1
     - 304.128 x 218.160 um, 66,349 um2
   * - the same at ``REISSUE_DEPTH`` 4 (not taken)
     - 116,633
     - 33,024.2
     - 302.400 x 218.160 um, 65,972 um2
   * - host row written into its queue from the row register, one subtraction
       for both halves of a host row
     - 118,182
     - 33,271.5
     - 303.696 x 218.160 um, 66,254 um2

Depth 4 would have met the goal with more room, but the specification derives
depth 5 from the crossbar's 6-cycle credit loop, and at depth 4 the failover
figure at a read latency of 70 cycles fell to 1,824 in the four-state
simulator (1,890 on the RTL of the last step, still below 1,900). We kept depth 5 and took the area from the host path instead. Its
output register was the only register stage that no timing needed once the
queue write came from the row register, and removing it also shortened a host
row's credit loop by a cycle.

The last netlist starts at 53.92% on its derived die, which is now fixed as
numbers in ``block/rdc.tcl`` (303.696 x 218.160 um). The synthesis estimate
still names the crossbar grant as the latest path (head job to the bank
control gate, 146 ps short by the estimate before layout).

Not checked here: the trial layout ran on the first netlist only, and no
layout of the area steps was made before the outline was fixed.
