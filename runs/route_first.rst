First routing of the block
==========================

The netlist of 78,356 cells and 24,416 registers went through every stage
to detailed routing. The clock tree stage is the one of the second clock
tree record; its figures on this netlist follow.

Clock tree
----------

::

  CTS 2 buffer stages ahead of the register tree: least macro lead 50.7 ps at FF
  CTS 1 delay buffers ahead of the port branch: port registers 298.8 ps, all registers 306.2 ps at SS
  CTS 0 macro clock pins lead by less than 45.0 ps at FF
  TIMING cts wns 33.4 ps tns 0.0 ps hold 10.0 ps (setup uncertainty includes a 35 ps stage margin)

The register tree alone left the macros 33.6 ps of lead at FF. Two buffer
stages ahead of it brought the least lead to 50.7 ps, and the registers to
306.5 ps at SS. The port registers came out at 299.1 ps at SS. Leads per
macro are 50.9 to 58.3 ps at FF and 92.0 to 98.5 ps at SS, and hold at FF on
the macro inputs has 33.5 to 56.9 ps of slack.

Global route
------------

::

  TIMING groute_before wns -104.3 ps tns -314.8 ps hold -3.1 ps (setup uncertainty includes a 10 ps stage margin)
  TIMING groute wns 88.6 ps tns 0.0 ps hold 8.5 ps (setup uncertainty includes a 10 ps stage margin)
  Total          8995403       1988599           22.11%             0 /  0 /  0

Two endpoints missed on the global routes (``u_banks.spill_buffered``),
and repair closed them. Global routing had no overflow before or after
repair, so detailed routing went ahead.

Detailed route, run a
---------------------

Detailed routing took 40 s and stopped with 331 violations that no
further round reduced::

  [WARNING DRT-9910] 331 violations are left after 5 rounds; this layout does not close.
  Violations left: 173 Metal Spacing on M4, 75 Short on M4, 50 Lef58EolKeepOut on M4, 10 Lef58EolKeepOut on M5, 8 Short on M6, ...
    21 at ( 130.31 109.63 ) - ( 130.56 110.81 ): pins or wires hemmed in by obstructions or supply wires

Sorted by place, 325 of them lie within 0.3 um of the west edge of the
even slot-state array (x = 130.5 um, y = 100 to 150 um), where its pins
are. The placement record had already named the same spot as the most
crowded one (123% at 130, 114 um). The array sits in the middle of the
logic with its 150 signal pins on one edge, and the placer packed cells up
to the 0.54 um halo, so the pin wires had no room to turn onto M5.
Extraction then refused the layout for its 85 shorts (RCX-0577).

Fix: the floorplan puts a placement blockage 3 um deep in front of the pin
edge of the fill buffers and of the tag and slot-state arrays. The bank
pins face their channels and were left as they are.

Detailed route, run b
---------------------

With the placement strip alone, 318 violations were left, at the same
edge::

  Violations left: 177 Metal Spacing on M4, 75 Short on M4, 48 Lef58EolKeepOut on M4, 8 Lef58EolKeepOut on M5, ...
    19 at ( 130.46 108.05 ) - ( 130.56 109.37 ): pins or wires hemmed in by obstructions or supply wires

So the cells were not the cause. A picture of the spot showed the router
entering the pins (0.024 um squares at a pitch of 0.144 um) from M5 stubs
at x = 130.464 and 130.488 um, right at the macro edge. These stubs broke
the end-of-line and spacing rules against each other and against the
macro's own M4 supply bars, which start 0.048 um inside its edge. Of the
violations, 122 name VDD or VSS. The tag arrays have the same pins but far
fewer of them in use, which is why they were clean.

Fix: the floorplan closes M5 over a band from 0.3 um outside to 0.1 um
inside the pin edge of these macros, so every pin is entered along its
own M4 track. In a trial from the same global route this left 10
violations, nine of them between back-to-back macros whose obstructions
stood 0.010 to 0.020 um apart. The floorplan now keeps four sites
(0.216 um) between back-to-back banks, tag arrays and slot-state arrays.

Detailed route, run c
---------------------

One violation was left, an M4 wire against the upper fill buffer at the
seam where the two fill buffers were stacked without a gap::

  violation type: Metal Spacing
    srcs: net:_025697_ inst:u_failover.g_buffer\[1\].u_buffer.u_ram
    bbox = (35.3740, 151.9200) - (35.4100, 151.9680) on Layer M4

The ECO round repaired hold at FF (-14.2 to +2.8 ps with extraction) and
routed 23 nets again. The finished layout read +131.0 ps of setup and
+4.8 ps of hold over both corners, without a stage margin. The fill
buffers now keep the same gap as the other macros (run d).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run a
     - Run b
     - Run c
   * - Placement blockage at pin edges
     - no
     - 3 um
     - 3 um
   * - M5 band at pin edges, macro gaps
     - no
     - no
     - yes
   * - Router violations
     - 331
     - 318
     - 1
   * - Setup at route, SS, 5 ps margin
     - not extracted (RCX-0577)
     - +144.8 ps
     - +200.1 ps
   * - Hold at route, FF
     - not extracted
     - -16.2 ps
     - -14.2 ps

Run d: the finished layout
--------------------------

The stage margins were raised in the technology set-up before this run
(placement 140 ps, clock tree 105 ps, global route 20 ps), and the
netlist was synthesized again from the current RTL. Every stage ran
unchanged from its script. Lines from the logs::

  CTS 1 buffer stages ahead of the register tree: least macro lead 50.5 ps at FF
  CTS 1 delay buffers ahead of the port branch: port registers 328.3 ps, all registers 322.4 ps at SS
  TIMING cts wns 16.7 ps tns 0.0 ps hold 10.0 ps (setup uncertainty includes a 105 ps stage margin)
  TIMING groute wns 80.0 ps tns 0.0 ps hold 8.8 ps (setup uncertainty includes a 20 ps stage margin)
  ROUTE 0 violations after detailed routing
  ECO 146 nets routed again
  ECO 0 routing violations
  TIMING final SS setup 48.6 ps hold 28.9 ps
  TIMING final FF setup 309.3 ps hold 1.9 ps

After the tree, at SS with the 105 ps margin, the worst of the 1,087
functional output ports has +153.2 ps (``ack2_ready``). The port
registers sit at 328.4 ps of insertion at SS and 208.4 ps at FF, against
322.5 and 200.3 ps for all registers. The macros lead their input flops
by 50.8 to 59.9 ps at FF and 93.7 to 103.6 ps at SS, and the least hold
slack on a macro input pin at FF is 32.2 ps.

The ECO round found hold at FF short by 8.3 ps after extraction. It added
hold buffers, routed 146 nets again and ended clean. The finish stage read
its own extraction back per corner, and setup at SS there came out 70 ps
below the ECO session's figure (+118.4 ps). The sign-off run below is the
reference.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run c
     - Run d
   * - Router violations after the ECO
     - 1
     - 0
   * - Setup, SS, final
     - +131.0 ps (both corners)
     - +48.6 ps
   * - Hold, FF, final
     - +4.8 ps
     - +1.9 ps
   * - Global route overflow
     - 0
     - 0
   * - SLVT share
     -
     - 4.57%
