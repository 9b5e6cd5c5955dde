Integration of Triglyph-RDC
===========================

The NIC carries eight instances of ``rdc_top``, one beside each transport
engine. Each is a hard macro of 250 x 178 um with its ports on three edges and a
35 x 35 um keep-out at its south-east corner for the chip's process monitor.
Ports, registers and host memory layout are given in *Interface of the
retransmit descriptor cache*. These notes cover what the chip must provide.

Placement
---------

- An instance may be mirrored about either axis. It must not be turned by 90
  degrees, because its power straps and pin layers would then run the wrong
  way.
- In its unmirrored orientation an instance has its north edge toward its
  transport engine, its east edge toward the planes' acknowledgment and
  reissue logic, and its west edge toward the PCIe fabric and the ring.
- The block uses M1 to M7 for signals and M8 and M9 for power over its whole
  area, so no chip wire crosses it. Channels between instances carry the chip's
  routing.
- The abstract leaves M1 to M7 free over the keep-out, which opens on the south
  and east edges. The process monitor is placed there and its wires enter from
  outside the block. The block's M8 and M9 straps pass over it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
   * - ``clk``
     - the NIC core clock, 800 MHz, shared with the transport engines
   * - ``ring_clk``
     - the register ring clock, 100 MHz, from any source, timed as
       asynchronous to ``clk``
   * - ``rst_n``
     - core reset, active low, asynchronous
   * - ``ring_rst_n``
     - ring reset, active low, asynchronous

Each reset must stay low for at least four cycles of its clock with the clock
running. Either reset may be applied alone. AXI has no abort, so the fabric
port of each instance must be reset together with its ``rst_n``. In shift mode
the tester drives ``clk`` and ``ring_clk`` from one source at 100 MHz.

Register ring
-------------

The eight instances and the ring master form one ring, ``ring_out`` of one
instance feeding ``ring_in`` of the next. Frames are addressed by hop count, so
no instance needs an identity strap. A request sent with hop count ``n`` is
taken by the instance ``n + 1`` places after the master. Every instance delays
each word by two ``ring_clk`` cycles, so a frame returns to the master 16
cycles after it left, plus the chip's wire delay.

After each core reset the core's geometry is back at its reset values, so
software programs each instance in this order:

#. Read ID at the instance's hop count and check 0x52444301.
#. Write RING_BASE_LO, RING_BASE_HI, CTX_BASE_LO, CTX_BASE_HI and RING_LOG2.
   These are staged in the ring domain.
#. While the instance is idle (no connection posted since the core reset, and
   no AXI transfer open), write 1 to GEOMETRY.
#. Read GEOMETRY until bit 0 (pending) is clear. Bit 2 means the commit was
   taken. Bit 1 means it was refused because the instance was not idle, and
   the core keeps its old geometry.
#. Only then start posting.

A ring reset alone returns the staged registers to their defaults but leaves
the core's geometry in use, so traffic continues.

Host memory
-----------

Each instance needs a ring area and a record area in host memory.

.. list-table::
   :header-rows: 1

   * - Area
     - Alignment
     - Size
   * - rings, ``16 * 2^RING_LOG2`` bytes per QPN
     - 4 KB
     - ``2^24 * 16 * 2^RING_LOG2`` bytes (4 GB at ``RING_LOG2`` = 4, 64 GB at 8)
   * - context records, 32 bytes per QPN
     - 32 bytes
     - ``2^24 * 32`` bytes (512 MB)

Both areas are indexed by the full 24-bit QPN. Only the rings and records of
QPNs in use are touched, so only those pages need backing. Every record that can
be fetched must read zero before the instance first uses it, since a record
with its valid bit clear is taken as empty. Two instances may share the areas
only if they never serve the same QPN.

Plane status
------------

``plane_up[3:0]`` is an input on ``clk`` with a 450 ps input delay, so it must
come from flops on the NIC core clock. An asynchronous source needs a
synchronizer outside the block. A bit that is seen high and then low is taken
as a plane drop. A glitch low is therefore a drop and starts a failover. All
eight instances are normally given the same status.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``scan_en``
     - 1 in shift mode, 0 in functional mode
   * - ``scan_in[15:0]``
     - chain inputs
   * - ``scan_out[15:0]``
     - chain outputs

The 16 chains are within 10% of each other in length, about 1,100 flops each
(estimate until the first synthesis). Shift runs at 100 MHz with a 2.5 ns input
and output budget at the pins. The chip may join the chains of the eight
instances in series or in parallel.

Power
-----

The block's power pins are its VDD and VSS straps on M9, 2.0 um wide, in
pairs whose centres are 3.2 um apart, at a 21.6 um pitch. The chip must feed
every strap at points at most 21.6 um apart.

The static drop on each rail may be 3% in all, from the chip's supply to any
cell. The block keeps its own drop, from its M9 straps, within 2.0%. The chip's
grid must therefore hold its drop, from the supply to the block's M9 straps,
within 1.0%. The block draws about 48 mW at 800 MHz (estimate, 23.2 mW of it in
the macros).

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block, cells and macros merged
   * - LEF
     - outline, pins, M1 to M7 obstruction outside the keep-out, M8 and M9
       power straps
   * - Liberty
     - the block's timing at the SS and FF corners of sign-off
   * - netlist
     - the routed Verilog netlist
   * - SPEF
     - parasitics of the routed block at each extraction corner
   * - SDC
     - the block's constraints in ``func`` and ``shift`` modes

The Makefile builds them under ``build/`` from a clean checkout.

Reusing the flow
----------------

A later NIC block runs the same flow by supplying its own block files: its
RTL and design description, its constraints by mode, a make include and
layout settings, its floorplan script (keep-out, macro and pin placement,
grid) and its sign-off configuration with the specification's limits. The
technology set-up is shared and is not edited for a block:

- set-up scripts that take RVT, LVT and SLVT at SS, TT and FF from the installed
  kit at build time
- the production cell list, which leaves out fractional-drive cells and allows
  delay cells in hold repair alone
- the per-layer RC
- the fixed setup margin of each stage

The set-up only removes cells and tightens limits, so the kit's decks still
apply. The layer RC and the margins were fitted on this block, and a later
block refits them from its own first routed layout in a rule file of its
own. *Implementation flow* gives the files, their form and the refit.
