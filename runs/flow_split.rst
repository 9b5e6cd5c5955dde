Split of the flow from the block's files
========================================

The stages in ``flow/`` named the block's ports, clocks, macros and settings
in their own text. We moved everything that belongs to the block into
``block/`` and the design description, and turned the names in the stages
into variables of the block's settings (*Implementation flow*, section Block
files). The split must not change the layout.

Comparison
----------

Both flows were built from the same checkout state with
``make place LAYOUT_THREADS=2 THREADS=2`` and synthesis at two threads, the
flow before the split at commit 577a7ee and the split flow at commit
45d0d6d, each in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - Product
     - Before the split
     - Split flow
   * - synthesized netlist (md5)
     - ``80a6aa3d...``
     - ``80a6aa3d...``
   * - ``2_floorplan.def`` (md5)
     - ``c4a15f76...``
     - ``c4a15f76...``
   * - ``3_scan.def`` (md5)
     - ``0c329fb0...``
     - ``0c329fb0...``
   * - ``3_place.def`` (md5)
     - ``82e7ecfe...``
     - ``82e7ecfe...``
   * - ``3_place.v`` (md5)
     - ``dbf9ef78...``
     - ``dbf9ef78...``
   * - ``power_sources.toml`` (md5)
     - ``1b095303...``
     - ``1b095303...``
   * - placed components
     - 96,170 (14 macros, 7,956 taps)
     - 96,170 (14 macros, 7,956 taps)
   * - placement timing at SS
     - WNS 22.4 ps with the 230 ps margin, hold -5.4 ps
     - the same

Both floorplans have the die of 278.640 x 200.880 um and the same 14 macro
lines. From the split flow's logs::

   SIZE core 274.320 x 196.560 um, die 278.640 x 200.880 um
   SCAN 24236 flops: 646 on ring_clk, 23590 on clk
   SCAN 1 lockup latch
   TIMING place wns 22.4 ps tns 0.0 ps hold -5.4 ps (setup uncertainty includes a 230 ps stage margin)

On the split flow's placed layout ``flow/check_place.tcl`` and the floorplan
target check passed, the floorplan check failed its bad case as it must,
the scan shift check passed all 16 chains, and the reset X check found no
unknown control output on the RTL (as it did with the checks before the
split). The own checks' self-tests gave 6 passed, 0 failed. The equivalence
strip of the scan outputs gave the same netlist text for both flows, and
``make equiv-place`` at two threads proved the split flow's placed netlist
equal to the RTL (exit 0, 14 macros compared at their pins).

Full layout
-----------

Later both flows continued from those placements to the finished layout,
GDS and views with ``make finish gds views LAYOUT_THREADS=4 THREADS=4``.
Every stage database came out the same again:

.. list-table::
   :header-rows: 1

   * - Product
     - Before the split
     - Split flow
   * - ``4_cts.def`` (md5)
     - ``1f16ead3e960...``
     - ``1f16ead3e960...``
   * - ``5_1_groute.def`` (md5)
     - ``83fa4dcd22fe...``
     - ``83fa4dcd22fe...``
   * - ``5_2_route.def`` (md5)
     - ``fb9c17fd7c52...``
     - ``fb9c17fd7c52...``
   * - ``6_eco.def`` (md5)
     - ``4aed86bbb41a...``
     - ``4aed86bbb41a...``
   * - ``6_final.def`` (md5)
     - ``97d5d498f58f...``
     - ``97d5d498f58f...``
   * - ``6_final.v`` (md5)
     - ``df25cfa8fab6...``
     - ``df25cfa8fab6...``
   * - ``6_final_SS.spef`` (md5)
     - ``b66fe871c67b...``
     - ``b66fe871c67b...``

From the split flow's logs::

   ROUTE 0 violations after detailed routing
   ECO 0 routing violations
   ECO shift 0 routing violations
   TIMING final SS setup 176.3 ps hold 18.4 ps
   TIMING final FF setup 343.2 ps hold 9.0 ps

The GDS files differ only in the dates of their library and cell records
(all 20,381,049 records equal once those are left out). The LEF, the
Liberty views at SS, TT and FF and the SDC views are the same file for file. Sign-off and the own checks were not run on
this layout, since it is the same as the layout of the flow before the split
(run signoff_flowfix ran sign-off on that flow).
