Placement of the failover stream
================================

The failover stream carries two descriptors a cycle from the AXI read data
through the staging buffers at the north-west, or from the on-chip row
queues, to the four reissue queues at the east edge above the keep-out. We
laid out the larger netlist of the sixteen-job trial sequencer
(runs/floorplan_taps.rst) twice to global route, once with the placer free
(run a) and once with the stream's row register held midway (run b), and
read the worst paths of each leg of the stream, the picture of the placed
groups and the nets that cross the column of the tag and slot-state arrays.

Run a: the placer left free
---------------------------

The staging buffers' input flops sat at their pin edge and the AXI data
holding flops below them, as planned, and the reissue queues filled the east
edge. The 6,144 flops of the on-chip row queues sat in the north-east
quarter, and the 320 flops of the row register (``u_failover.out_data``)
went with them, beside the reissue queues (centre x = 254 um). The staging
buffers' 512 read data bits therefore crossed 215 um of the die with no
register, over the tag and slot-state arrays, where the crowded places of
the placement stage were. Of the 1,833 nets that cross x = 150 um in the
north half, 503 were those read data bits.

Run b: the row register held midway
-----------------------------------

An inclusive region holds the row register between the buffers' pin edge
and the east edge, just east of the slot-state arrays (block/place.tcl).
Worst slack of each leg at global route, at SS without the stage margin, in
ps:

.. list-table::
   :header-rows: 1

   * - Leg
     - Run a
     - Run b
   * - AXI holding flops to staging buffer inputs
     - 745.4
     - 780.9
   * - Staging buffer input flops to the buffers
     - 720.0
     - 720.1
   * - Staging buffers to the row register
     - 682.6
     - 624.0
   * - On-chip row queues to the row register
     - 601.2
     - 590.1
   * - Row register to the reissue queues
     - 631.6
     - 569.5
   * - Read bus to the on-chip row queues
     - 443.2
     - 454.8
   * - Reissue queues to the ports
     - 389.9
     - 377.2

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Run a
     - Run b
   * - Setup at SS, with the 25 ps stage margin
     - +164.6 ps
     - +180.3 ps
   * - Hold at FF
     - +2.3 ps
     - +5.6 ps
   * - Overflow
     - 0
     - 0
   * - Share of the die over 100% of routing room
     - 4.7%
     - 4.2%
   * - Nets across x = 150 um, north half
     - 1,833
     - 1,639

Every leg of the stream keeps more than 370 ps either way, so the stream
does not limit the clock at this size. The select between the two buffers
and the on-chip rows stays beside the row queues in both runs, so the
buffers' 512 read data bits cross the die in both. Holding the register
midway takes 194 other stream nets off the crossing, and the block's own
figures are no worse (the setup difference lies within what another
placement draw gives). We keep the register midway, as the specification
plans it. The worst paths of the block at both stages are the slot-state
loop and the tag pipeline, not the stream.

Not tried: placing the buffer select at the buffers, which would halve the
bits that cross. It is logic without a register, which a region cannot
hold, and the stand-in RTL is not the RTL that will be frozen.
