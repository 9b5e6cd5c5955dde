First sign-off of the routed block
==================================

The whole sign-off ran once on the layout of run d in the first routing
record (``signoff run signoff/rdc.toml -j 4``), with the files of
``[files]`` pointing at the finished DEF and GDS. It was stopped after
69 minutes, when only the DRC windows and the audits of the constraints
were still running, because the DRC read a broken GDS (below) and the
next layout was ready. So the run has no verdict and no ``report.json``.
The lines below are from its log.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause, owner
   * - placement, grid, macros, routing, parasitics, corners, power, equiv
     - pass
     -
   * - routing
     - pass, 6 of 6
     - the router's checker found no marker, no open and no short
   * - slack
     - fail, hold in shift mode
     - ring to core paths, up to -104 ps at SS, 120 endpoints
   * - electrical
     - fail, slew and port buffers
     - scan enable at the clock gates' test pins, 0.458 ns against
       0.32 ns at SS on 120 pins; 12 ports that meet logic directly
   * - ir
     - fail, 41.2% on VDD and 41.0% on VSS
     - weak supply to the second macro of each back-to-back pair
   * - lvs
     - fail, error
     - the GDS did not hold the database's cells and wires
   * - drc
     - not finished
     - run on the same broken GDS
   * - structure
     - fail
     - the scan lockup latch is not listed under ``[[allow]]``
       (configuration)
   * - crossings
     - fail
     - ``rst_n`` and ``ring_rst_n`` in shift mode match no entry
       (configuration)
   * - bench, coverage, mutants, gatesim, rtl
     - fail or error
     - testbench runs ``backpressure``, ``failover`` and
       ``failover_acks`` fail on the RTL (RTL and testbench)
   * - antenna
     - not applicable
     - the kit has no antenna rules

Lines from the log::

  FAIL  slack        33 of 36 items passed, 1970 s
          fail hold/shift/SS: -0.10385 ns (at least 0), u_ring.commit_bus[24]$_DFF_P_/QN to u_ring.core_ctx_base[20]$_SDFF_PP0_/D; 120 of 51084 endpoints miss, by 11.19 ns in all
  FAIL  electrical   8 of 13 items passed, 1958 s
          fail slew/func/SS: 120 pins over; worst u_banks.u_spill_gate1.u_icg/SE 0.4584 ns (at most 0.32), ...
          fail port_buffers: 12 ports meet logic with no buffer or pad between: axi_arready, axi_awready, reissue0_ready, ...
  FAIL  ir           0 of 2 items passed, 2508 s
          fail drop/VDD: 41.235 % (at most 3), 289 mV at u_tags.g_array[1].u_array.u_ram (143.23, 175.968)
  FAIL  lvs          0 of 3 items passed, 2217 s
          fail gds/wires: 7269194 wires, vias or pins of the database are missing from the GDS: ...
          fail gds/cells: 1548108 cells differ between the GDS and the database: ...

Diagnosis and fixes
-------------------

- Shift mode runs both clocks from one source, and the ring tree
  (about 150 ps at SS) was half as deep as the core tree, so paths from
  ring registers into the core missed hold. The clock tree stage now puts
  buffer stages ahead of the ring tree until its registers are within
  20 ps of the core registers at SS (six stages, 313.2 against 316.2 ps).
  In the functional mode the clocks are asynchronous, so this costs
  nothing there.
- The scan enable is constant under case analysis in the functional
  constraints, so repair never looked at its tree, which the scan stage
  builds before placement. The global route stage now lifts the case for
  its design repair alone.
- Eight input ports (the ready inputs of AXI and reissue and
  ``ring_in_valid``) met gates directly. The placement stage now puts a
  buffer on every port whose loads (input) or driver (output) are neither
  registers, buffers nor inverters. The four further ports that sign-off
  counted were not found by this rule and are to be read again in the next
  run.
- The IR map showed the worst drop at the second macro of every
  back-to-back pair (tag and slot-state arrays 41% and 32%, banks 1, 3 and
  5 about 14%), all macros that no core M7 strap crosses. Their grid
  reached the rest only through straps that the grid generator lengthened.
  The macro grid now has M7 straps of its own at a 5.4 um pitch, joined to
  the M8 straps above.
- The GDS merge read the DEF at its database unit of 0.001 um, then read
  the cell layouts at 0.00025 um into the same layout, which shrank the
  top cell's placements and wires fourfold. The merge now sets the unit of
  the cell layouts before it reads the DEF. A die of 278.2 by 200.8 um then
  came out of the merged file, as in the DEF.

Second layout
-------------

The flow ran again with the five fixes, except that the port buffers were
still taken out by setup repair. At the finish stage setup was +179.1 ps
at SS and hold +7.6 ps at FF, with no router violation. The sign-off then
ran in two groups beside each other: ``--only slack,electrical,clocks``
and ``--only lvs,drc,ir,power,grid,routing,placement,macros``::

  PASS  lvs          7 of 7 items passed, 521 s
  FAIL  electrical   10 of 13 items passed, 994 s
          fail slew/func/SS: 7 pins over; worst rebuffer11637/A 0.3618 ns (at most 0.32), rebuffer9158/A 0.3544 ns (at most 0.32)
          fail port_buffers: 11 ports meet logic with no buffer or pad between: axi_arready, axi_wready, reissue0_ready, ...
  FAIL  slack        33 of 36 items passed, 998 s
          fail hold/shift/SS: -0.03292 ns (at least 0), scan_in[12] to u_table.refetch[57]$_SDFF_PP0_/SI; 4 of 51084 endpoints miss, by 0.0888 ns in all

.. list-table::
   :header-rows: 1

   * - Item
     - First layout
     - Second layout
   * - Hold, shift mode, SS
     - -103.9 ps, 120 endpoints
     - -32.9 ps, 4 endpoints
   * - Slew over the limit, SS
     - 120 pins
     - 7 pins
   * - Ports that meet logic
     - 12
     - 11
   * - LVS
     - error (GDS)
     - pass

The remaining hold misses are scan inputs straight into the first flop
of a chain, which the functional constraints cut and so no repair sees.
The global route stage now puts a hold delay cell on every scan input.
The port buffers are now held against removal, and the design repair on
the global routes keeps 15% of slew in hand for detailed routing.

Third layout
------------

With these fixes the clock tree stage needed three buffer stages ahead of
the register tree (least macro lead 57.3 ps at FF) and seven ahead of the
ring tree (310.2 against 325.4 ps at SS). The port registers came out at
327.2 ps at SS and 208.8 ps at FF, against 325.8 and 206.4 ps for all
registers. The finish stage read +152.7 ps of setup at SS and +1.6 ps of
hold at FF. The sign-off groups ``slack`` and ``electrical`` ran on it::

  PASS  slack        36 of 36 items passed, 1139 s
  figures: period_ns=1.25 setup_slack_ns=0.1638 hold_slack_ns=0.00029
  FAIL  electrical   10 of 13 items passed, 1134 s
          fail slew/func/SS: 101 pins over; worst u_banks.g_pair[0].u_gate.u_icg/SE 0.4558 ns (at most 0.32), ...
          fail port_buffers: 2 ports meet logic with no buffer or pad between: ring_rst_n, rst_n

The layout groups, run on the second layout, whose grid is the same::

  PASS  routing      6 of 6 items passed, 1742 s
  FAIL  ir           1 of 2 items passed, 1927 s
          fail drop/VSS: 3.6023 % (at most 3), 25.2 mV at u_tags.g_array[1].u_array.u_ram (143.23, 175.968)

Setup and hold now pass in both modes at every corner. The drop fell from
41% to 3.6% with the macro M7 straps, and VDD passes. VSS still misses at
the same tag array.

The scan enable slew came back because the hold cells on the scan inputs
were legalized after the first global route, which turned the estimates
back to placement ones; the design repair then found nothing to mend
(``Nets repaired 0``). The hold cells now go in ahead of the global
route. That layout (run g) was built, with +169.5 ps of setup at SS,
+0.5 ps of hold at FF and no router violation, but no sign-off ran on it.
A check of our own on its final parasitics, with the scan enable case
lifted, found no scan enable pin over the slew limit, but 37 data pins
over 320 ps at SS (worst 454.7 ps at ``rebuffer10078/A``), many of them
on the bank window and capture registers. The ECO stage runs its design repair only when setup or hold
misses, so these were left; that is the next change.

What was not checked
--------------------

- DRC did not finish in the first run. In the layout groups of the second
  layout it was still running when this record was written.
- The audits of the constraints (``sdc``, ``constrained``,
  ``exceptions``) and ``clocks`` did not finish in this run.
- The power sources that the floorplan writes (``power_sources.toml``)
  are not in the configuration, so the drop was read with the supplies fed
  at the 13 M9 pin shapes.
