First placement of the synthesized netlist
==========================================

The first synthesized netlist (57,696 cells, 16,169 registers, 8,861 um2 of
cells) was taken through the floorplan, scan and placement stages. The core
came out at 255.312 x 181.440 um (1.407 to 1), and utilization at the
floorplan was 54.19% over the core less the keep-out.

Run a: placement stopped in legalization
----------------------------------------

The placement stage ended at ``check_placement``::

  [WARNING DPL-9532] 130 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_0_9_Right_3463.
  [ERROR DPL-0033] detailed placement checks failed during check placement.

The rows beside the keep-out are cut back to its west edge, and the site
count was rounded to the nearest site. With this core width the keep-out edge
falls 8 nm short of a site boundary, so the last site and its end cap reached
into the keep-out's hard blockage. The site count is now rounded down, and
the floorplan check counts rows that cross the keep-out.

Run b: placed
-------------

Timing is at SS with ideal clocks, scan flops, clock gates, 5% derates, the
35 ps setup uncertainty and the 60 ps placement margin::

  TIMING place wns 63.7 ps tns 0.0 ps hold -6.0 ps (setup uncertainty includes a 60 ps stage margin)
  TIMING place wns 123.7 ps without the stage margin
  Total          7496410       1198671           15.99%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (122.0, 120.8) (124.3, 123.1) um: 121% of what detailed routing can fill; 2.5% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run a
     - Run b
   * - Stage reached
     - scan
     - place
   * - Utilization, floorplan
     - 54.19%
     - 54.19%
   * - Utilization, placed
     -
     - 57.74%
   * - WNS at SS with margin
     -
     - +63.7 ps
   * - Global route overflow
     -
     - 0

The worst paths are RTL depth, not placement: the 26-stage adder and compare
chain from ``u_failover.buffer_host_rows`` to ``u_failover.out_data`` (+63.7 ps),
``u_tags.s4_op`` to ``u_handler.victim_plane_taken`` (+92.9 ps) and
``u_failover.host_issued`` to ``u_failover.chunk_host_pair`` (+96.2 ps). Their
wire share is small. The crowded area at (122, 121) um lies between the tag
and slot-state arrays. Global routing ends with no overflow.

Run c: the same placement with both corners loaded
--------------------------------------------------

The stages ran again with the fast corner loaded beside the slow one. The
placement differs a little, and the hold figure is now the fast corner's::

  TIMING place wns 91.9 ps tns 0.0 ps hold -7.9 ps (setup uncertainty includes a 60 ps stage margin)
  [INFO GRT-9011] Tightest area (123.1, 110.6) (125.4, 112.9) um: 125% of what detailed routing can fill; 2.5% of the die is above 100%.

Both runs are within the goal of -62 ps, so no placement change followed.
Runs b and c differ by 28 ps on the same netlist and floorplan, which is the
spread to expect between placements.

What failed or was not checked
------------------------------

- The placement check of the flow stops on 105 unconstrained endpoints and
  51 unclocked registers (``u_state.u_s5_gate`` among them). The scan outputs
  have no output delay in the functional constraints, and registers behind a
  gate whose enable is constant under case analysis are not clocked by the
  timer. Both are open with the constraints and the RTL.
- The netlist had no register on ``ring_clk`` yet (the register ring was a
  stub), so no chain crossed clock domains and no lockup latch was placed.
- Hold at SS with ideal clocks is shown for completeness only. Clock tree,
  routing and sign-off were not run on this placement.
