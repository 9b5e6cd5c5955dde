Integration of Triglyph-RDC
===========================

The NIC carries eight instances of ``rdc_top``, one beside each transport
engine. Each is a hard block with its ports on three edges and a 35 x 35 um
keep-out at its south-east corner for the chip's process monitor. It runs on
the NIC core clock at 800 MHz and has a register ring of its own at 100 MHz.
Ports, registers and host memory layout are given in *Interface of the
retransmit descriptor cache*, and the budgets behind the figures below are
derived in *Triglyph-RDC specification*. These notes cover what the chip must
provide and what it can count on.

Outline and placement
---------------------

The outline of record is fixed in ``block/rdc.tcl`` (``outline_die``).
Coordinates below are in the block's own frame, unmirrored, with the origin
at its south-west corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - outline
     - 303.696 x 218.160 um, 66,254 um2
   * - eight instances
     - 530,034 um2, without channels
   * - core
     - 299.376 x 213.840 um, 2.160 um inside the outline on every side
   * - keep-out
     - x 266.536 to 301.536 um, y 2.160 to 37.160 um (35 x 35 um at the
       south-east corner of the core)

The keep-out holds no cells of the block and no block wire on M1 to M7. The
core margin of 2.160 um between it and the outline holds no cells and no pins.
The process monitor is placed in the keep-out, and its wires enter from outside
the block across the south and east edges. The block's M8 and M9 power straps
cross the keep-out at the pitches given under power, so the monitor and its
wires must stay below M8.

The abstract shows the keep-out as a notch in the obstructions of M1 to M7.
The notch runs from the keep-out across the core margin to the south and east
edges of the outline (x 266.536 to 303.696 um, y 0 to 37.160 um), so that the
monitor's wires can enter from outside the block. M1 to M7 are each covered by
two rectangles, and M8, M9 and the implant layers by one over the whole
outline:

.. list-table::
   :header-rows: 1

   * - Layers
     - Obstructions (x0 y0 x1 y1, um)
   * - M1 to M7
     - 0 37.160 303.696 218.160 and 0 0 266.536 37.160
   * - M8, M9, the threshold implants
     - 0 0 303.696 218.160

No pin and no shape of the block lies in the notch. ``make check-abstract``
holds the abstract to the routed DEF (see hand-off views).

Orientation rules:

- An instance may be mirrored about either axis, or both (R0, MX, MY and
  R180).
- It must never be turned by 90 degrees. Its power straps and pin layers
  would then run the wrong way, since the east and west pins are on M4
  (horizontal) and the north pins on M5 (vertical).
- Mirroring about the x axis moves the keep-out to the north-east corner and
  the north pins to the south edge. Mirroring about the y axis moves the
  keep-out and the acknowledgment and reissue pins to the west.
- In R0 an instance has its north edge toward its transport engine, its east
  edge toward the planes' acknowledgment and reissue logic, and its west edge
  toward the PCIe fabric and the ring.

The block uses M1 to M7 for signals and M8 and M9 for power over its whole
area, so no chip wire crosses it. Channels between instances carry the chip's
routing.

Pins
----

Pin sides and layers are set in ``block/floorplan.tcl``. The pin placer puts
each group anywhere inside its span, at least two routing tracks apart
(0.096 um on M4 and M5, whose pitch is 0.048 um). The spans are those of the
outline of record of the crossbar RTL. The exact positions will be those of
the abstract of its run of record, which has not been made, so no abstract of
this outline has been handed over yet.

.. list-table::
   :header-rows: 1

   * - Port group
     - Edge
     - Span along the edge (um)
     - Layer
     - Pins
     - Mean pitch (um)
   * - ``post_*``, ``plane_up``, ``scan_*``, ``clk``, ``rst_n``
     - north
     - x 91.848 to 211.848, 60 um each side of the core centre
     - M5
     - 201
     - 0.60
   * - ``ack*``, ``reissue*``
     - east
     - y 40.160 to 215.160, from 3 um above the keep-out to 3 um below the
       north corner
     - M4
     - 912
     - 0.19
   * - ``axi_*``, ``ring_*`` (with ``ring_clk`` and ``ring_rst_n``)
     - west
     - y 3.000 to 121.400, below the fill staging buffers
     - M4
     - 772
     - 0.15
   * - ``VDD``, ``VSS``
     - over the core
     - M9 straps, see power
     - M9
     -
     -

The south edge has no pins. Within the west span the AXI and ring ports are
not kept apart, so the ring's 68 pins may fall anywhere among the 704 of AXI.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func`` mode
     - ``shift`` mode
   * - ``clk``
     - 1.25 ns (800 MHz), the NIC core clock, shared with the transport
       engines
     - 10 ns (100 MHz), from the tester
   * - ``ring_clk``
     - 10 ns (100 MHz), from any source, asynchronous to ``clk``
     - 10 ns (100 MHz), from the same tester source as ``clk``

Both modes take a setup uncertainty of 35 ps and a hold uncertainty of 8 ps
on both clocks, and 5% OCV on cells and wires. Arcs through the SRAM macros
take 10% each way, since their views are typical only. The constraints are
``constraints/rdc_func.sdc`` and ``constraints/rdc_shift.sdc``.

In ``func`` mode the two clocks are timed as asynchronous. Every crossing goes
through a two-flop synchronizer, and the buses of the handshakes are bounded
to one core period, so the chip may take ``ring_clk`` from any source of
100 MHz or less.

In ``shift`` mode the two clock ports of an instance must be driven from one
point. The clocks are then synchronous, and one scan chain passes from the
ring domain to the core domain. The block brings its ``ring_clk`` tree to the
insertion of the core tree, and it was closed with both edges arriving at the
pins together. Any skew between the two pins of one instance therefore comes
straight off the hold slack of the crossings in shift.

The port registers of ``clk`` sit on a branch of their own at the mean
insertion of the register tree, and the port budgets count from that mean
arrival (*Triglyph-RDC specification*, section *Port branch insertion*). The
Liberty views carry the real insertion of the run of record.

Resets
------

Each reset is active low and asynchronous, and it may be asserted alone. It
passes a two-flop synchronizer in its own domain and then acts as a
synchronous reset. The cycles at which a domain is in reset are given in
*Interface of the retransmit descriptor cache*, section *Clocks and resets*.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum pulse
     - Clears
     - Keeps
   * - ``rst_n``
     - core, ``clk``
     - four ``clk`` cycles with ``clk`` running (5 ns at 800 MHz)
     - slot summary, evicted-window table, port queues, miss handler, spill
       queue and outstanding-write table, bank write buffers (emptied), the
       window register's hold for beats, failover sequencer, reissue queues,
       round-robin pointers, counters, job number, the core's geometry copy
       (to its reset values), the previous ``plane_up`` sample
     - arrays and banks, ring node and registers
   * - ``ring_rst_n``
     - ring node and registers, ``ring_clk``
     - four ``ring_clk`` cycles with ``ring_clk`` running (40 ns at 100 MHz)
     - ring node (words in flight are dropped), staged geometry, GEOMETRY
       status, the ring side of each crossing
     - the core and its geometry copy, the commit register

The table follows *Triglyph-RDC specification*, section *Reset behaviour*.
While the core is in reset every valid and ready output of the core is low,
so no port offers or accepts a transfer. The first transfer on an input port
can happen at the fourth rising edge of ``clk`` after ``rst_n`` rises. The
ring node takes words from the third rising edge of ``ring_clk`` after
``ring_rst_n`` rises.

Rules for the chip:

- AXI has no abort, so the fabric port of each instance must be reset
  together with that instance's ``rst_n``. Read data owed to the instance is
  not awaited after its reset.
- A ring reset alone leaves the core and its geometry in use, so traffic
  continues. The staged registers return to their defaults.
- A core reset alone leaves the ring working. The counters of that instance
  read zero and STATUS bit 0 reads one until the core leaves reset.
- A node in ring reset drops every word that reaches it. While any one
  instance is in ring reset, no frame gets round the ring, whichever instance
  it is for. The ring master must hold its requests until every ring reset
  has ended, or resend those that get no response.

Both reset inputs are bounded to 1.25 ns from the pin to their synchronizer
and have no hold relation to either clock, so the chip may drive them from
any domain.

Register ring
-------------

The eight instances and the ring master form one ring, ``ring_out`` of one
instance feeding ``ring_in`` of the next. Frames are addressed by hop count,
so no instance needs an identity strap. A node takes a request whose hop count
is zero and passes any other with the count lowered by one. Every node delays
every word by exactly two ``ring_clk`` cycles (20 ns), request or response.

With the instances numbered from 0 in ring order after the master:

.. list-table::
   :header-rows: 1

   * - Instance
     - Answers hop count
     - Request header sampled at its ``ring_in``
     - Response header sampled at the master's ``ring_in``
   * - 0
     - 0
     - 0
     - 16
   * - 1
     - 1
     - 2
     - 16
   * - 2
     - 2
     - 4
     - 16
   * - 3
     - 3
     - 6
     - 16
   * - 4
     - 4
     - 8
     - 16
   * - 5
     - 5
     - 10
     - 16
   * - 6
     - 6
     - 12
     - 16
   * - 7
     - 7
     - 14
     - 16

The figures are ``ring_clk`` edges after instance 0 sampled the request
header. Each node registers ``ring_in`` and drives ``ring_out`` from a flop,
and every link must settle within one cycle, so the wires add no cycles. A
response therefore reaches the master 16 cycles (160 ns) after its request
entered instance 0, whichever instance answered, and responses return in the
order of their requests. The payload follows its header one cycle later.
A request sent with a hop count of 8 or more passes every instance and returns
to the master still a request, with its count lowered by eight.

After each core reset the core's geometry is back at its reset values, so
software programs each instance in this order:

#. Read ID at the instance's hop count and check 0x52444301.
#. Write RING_BASE_LO, RING_BASE_HI, CTX_BASE_LO, CTX_BASE_HI and RING_LOG2.
   These are staged in the ring domain.
#. While no slot of the instance is valid and no AXI transfer is open, write
   1 to GEOMETRY. This holds from the core reset until the first post.
#. Read GEOMETRY until bit 0 (pending) is clear. Bit 2 means the commit was
   taken. Bit 1 means it was refused because the instance was not idle, and
   the core keeps its old geometry.
#. Only then start posting.

Port timing
-----------

The block was closed with the budgets below (``constraints/rdc_func.sdc``,
*Triglyph-RDC specification*, section *Timing budgets*). An input delay is
the time that the chip may take before the pin, and an output delay the time
that it may take after the pin. Both count from the mean clock arrival at the
block's registers. Minimum delays are 0, so hold at the block's inputs was
repaired for a path with no delay outside the block. The budgets bound each
side alone. A link between two instances, or between an instance and chip
logic, is timed at the chip with the instances' Liberty views.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Driver assumed
     - Load assumed
   * - ``post_*``
     - ``clk``
     - 450
     - 450
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``plane_up``
     - ``clk``
     - 450
     -
     - ``BUFx2_ASAP7_75t_R``
     -
   * - ``ack*``
     - ``clk``
     - 625
     - 625
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``reissue*``
     - ``clk``
     - 560
     - 560
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``axi_*``
     - ``clk``
     - 680
     - 680
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4,000
     - 4,000
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``scan_in``, ``scan_out`` (``shift`` mode)
     - ``clk``, 10 ns
     - 2,500
     - 2,500
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - every functional port (``shift`` mode)
     - its own clock, 10 ns
     - 2,500
     - 2,500
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     - at most 1,250 to the synchronizer, no hold
     -
     - ``BUFx2_ASAP7_75t_R``
     -
   * - ``scan_in``, ``scan_out`` (``func`` mode)
     - none
     - at most 1,250, no hold
     - at most 1,250, no hold
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``scan_en``
     - held at 0 (``func``) or 1 (``shift``)
     -
     -
     - ``BUFx2_ASAP7_75t_R``
     -

``plane_up`` is sampled on ``clk`` with that input delay, so it must come from
flops on the NIC core clock. An asynchronous source needs a synchronizer
outside the block. A bit that is seen high and then low is taken as a plane
drop, so a glitch low starts a failover. All eight instances are normally
given the same status.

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
QPNs in use are touched, so only those pages need backing. Every record that
can be fetched must read zero before the instance first uses it, since a
record with its valid bit clear is taken as empty. Two instances may share the
areas only if they never serve the same QPN.

Failover rate and read latency
------------------------------

The failover goal is 1,900 descriptors per 1,000 cycles. The block reaches
2,386 in the sign-off bench build at a read latency of 32 cycles, and 1,968 at
70 cycles (*Triglyph-RDC specification*, sections *Status* and *Read
latency*).

The chip's fabric must return read data within 70 ``clk`` cycles of the read
address (87.5 ns at 800 MHz), at one beat a cycle. Up to that bound the goal
holds. Beyond it the 16 job entries run out first, and the rate falls as
``16 x 13 / (L + 35)`` descriptors a cycle or less at a read latency of ``L``
cycles. The testbench checks every replay at read latencies of 32 and 70
cycles; longer latencies slow the replay and were not simulated.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Load
     - Power at 800 MHz on the workload
     - Of it in the macros
   * - one instance
     - 79.6 mW (estimate, run release_1_0)
     - 23.2 mW
   * - eight instances
     - 637 mW (estimate, eight times one instance)
     - 185.6 mW

The figures come from the workload run's activity on the routed block in the
sign-off run of record. They are estimates, because the macros have no power
model and are counted at their stated power (2.0 mW for each 256x128 and
64x256 macro, 0.8 mW for each other). The eight-instance figure assumes that
every instance runs the workload. The sign-off command's own figure for its
macro group is 63.8 mW in the same run; what it counts beyond the stated power
was not worked out.

The block's power pins are its VDD and VSS straps on M9. Its grid, from
``block/floorplan.tcl``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - VDD to VSS spacing (um)
     - Pitch (um)
     - Extent
   * - M1, M2
     - rails
     - 0.018
     -
     - with the rows
     - rows, cut back at the keep-out
   * - M5
     - vertical
     - 0.12
     - 0.216
     - 10.8
     - core, stops at the keep-out
   * - M6
     - horizontal
     - 0.288
     - 0.288
     - 10.8
     - core, stops at the keep-out
   * - M7
     - vertical
     - 0.544
     - 0.64
     - 21.6
     - core, stops at the keep-out
   * - M8
     - horizontal
     - 2.0
     - 1.2
     - 10.8
     - whole core, over the keep-out too
   * - M9
     - vertical
     - 2.0
     - 1.2
     - 21.6
     - whole core, over the keep-out too

The M6 and M7 straps are built against a box 0.5 um larger than the keep-out
on its west and north sides, because a strap of each lies across one of those
edges and pdngen joined the two by a via in the keep-out's corner.

Over each macro a grid of its own joins the macro's M4 supply bars to M8 with
M5 straps at 2.16 um and M6 and M7 straps at 5.4 um. At the outline of record
the M9 straps are 14 VDD straps with centres at x = 10.160 + 21.6 k um and 14
VSS straps at x = 6.960 + 21.6 k um, the VSS strap of a pair 3.2 um west of
its VDD strap.

The static drop on each rail may be 3% in all, from the chip's supply to any
cell. The drops of the chip grid and of the block grid add, so the 3% is
shared:

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
     - Share
     - Measured
   * - block
     - its M9 straps
     - any cell or macro pin
     - 2.0%
     - 1.81% on VDD, 1.75% on VSS (run release_1_0, both within the block's 2.0% share)
   * - chip
     - the chip's supply
     - the block's M9 straps
     - 1.0%
     - for the chip to show
   * - total
     -
     -
     - 3%
     -

The chip must feed every M9 strap at points at most 21.6 um apart along it.
The block's drop is measured with feed points on every strap at
y = 12.951 + 21.6 k um (ten a strap, listed in ``signoff/rdc.toml``), and
the drop along a strap between feed points counts in the chip's share. A
mirrored instance has its straps and feed points mirrored with it.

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

The block has 16 chains of 1,781 or 1,782 flops, within 10% of each other in
length. Shift runs at 100 MHz on both clocks from one source, as given under
clocks, with the 2.5 ns budgets of the port timing table. The ring-domain
flops lead the chain order, and the chain that holds them passes to the core
domain once, through a lockup latch inside the block, so ``ring_clk`` must
run during shift.

Only shift is constrained as a mode. ``scan_en`` is held by case analysis in
both modes, so no path from it is timed, and it must change only while both
clocks are stopped.

The chip may join the chains of the eight instances in parallel (128 chains)
or in series, or in any grouping between. A series join from ``scan_out`` of
one instance to ``scan_in`` of the next is timed at the chip in shift mode
with the ``shift`` views (see hand-off views), since the clock trees of two
instances are not balanced to each other. A lockup latch at each join, as the
block uses inside, removes the hold risk.

Hand-off views
--------------

``make views`` builds the views under ``build/views`` from the final database
of the layout, after ``make gds``. Each timing view is written in a session of
its own with one corner and one mode loaded, and the abstract is written once,
in the session of the functional view at SS.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
     - Rests on estimates
   * - GDS
     - ``6_final.gds``
     - the final DEF merged with the cells' layout in KLayout
       (``scripts/def_to_gds.py``)
     - the 14 macros are empty cells, since the kit has no layout for them
   * - LEF
     - ``rdc_top.lef``
     - the router's abstract of the final database, which blocks every layer
       in use over the outline, with the keep-out then cut out of M1 to M7
       (``flow/abstract_keepouts.py``)
     - nothing
   * - Liberty, ``func`` mode
     - ``rdc_top_SS.lib``, ``rdc_top_TT.lib``, ``rdc_top_FF.lib``, libraries
       ``rdc_top_SS``, ``rdc_top_TT`` and ``rdc_top_FF``
     - the router's timing model of the final database, with that corner's
       SPEF and the ``func`` constraints less their driving cell
     - every arc through a macro, and the wire delays (see below)
   * - Liberty, ``shift`` mode
     - ``rdc_top_shift_SS.lib``, ``rdc_top_shift_TT.lib``,
       ``rdc_top_shift_FF.lib``, libraries ``rdc_top_shift_SS``,
       ``rdc_top_shift_TT`` and ``rdc_top_shift_FF``
     - the same, with the ``shift`` constraints less their driving cell
     - the same
   * - netlist
     - ``6_final.v``
     - the finish stage, without power pins, fill and tap cells
     - nothing
   * - SPEF
     - ``6_final_SS.spef``, ``6_final_TT.spef``, ``6_final_FF.spef``
     - extraction in the finish stage with the kit's extraction rules
     - all three hold the same extraction (see below)
   * - SDC
     - ``rdc_top_func.sdc``, ``rdc_top_shift.sdc``
     - copies of ``constraints/rdc_func.sdc`` and
       ``constraints/rdc_shift.sdc``
     - the 10% macro derate

Two estimates run through every timing view:

- The macros have typical views only, so each corner times them with the
  same typical delays, with 10% added or taken off (see clocks). Any figure
  of a view that includes a path through a macro is an estimate.
- The kit has one set of extraction rules, so the SPEF of every corner is the
  same extraction. The views of the three corners differ in their cells only,
  and every wire has the same resistance and capacitance at SS, TT and FF.

The ``func`` views leave out every exception that names its end with ``-to``
(the bounds and hold exceptions of the clock crossings and of ``scan_out``),
so a path that one of them relaxes can read tighter in the view than in the
block's constraints. The ``shift`` constraints have no such exception.

Every view names its cell ``rdc_top``. A chip reads the three views of one
mode for its analysis of that mode, and never the views of both modes in one
analysis. Read together, they are taken for corners of one cell, and the timer
warns of every arc that one mode has and the other lacks. The ``shift`` views
give ``scan_in`` setup and hold checks against ``clk``, which the ``func``
views leave out, so a series join of the chains (see scan) is timed for setup
with ``rdc_top_shift_SS`` and for hold with ``rdc_top_shift_FF``. Chain 0
starts with the ring-domain flops, so its ``scan_in`` is checked against
``ring_clk``. Two instances joined from ``scan_out[0]`` to ``scan_in[0]``,
timed with these views in OpenSTA with ideal clocks at both instances' pins,
read 9,226 ps of setup slack at SS and 446 ps of hold slack at FF. Skew
between the two instances' clock pins comes off the hold slack.

Both SDC files source ``sdc.tcl`` of the sign-off command for the mean clock
arrival, so a tool that reads them needs that file. The views folder also
holds the final DEF, the constraints as the finish stage wrote them
(``6_final.sdc``) and the constraints that each timing view was made from
(``rdc_top_SS.sdc``, ``rdc_top_shift_SS.sdc`` and the others).

``make check-abstract`` holds the abstract of the views folder to the final
DEF beside it. It takes the keep-out from the DEF, as the hard placement
blockage that has routing blockages over the same box, and it fails when:

- an obstruction or pin of the abstract on one of those layers overlaps the
  keep-out,
- a wire, via, pin or cell of the block on one of those layers overlaps it,
- any shape of the block lies outside the obstructions and pins of the
  abstract on its layer, which would show an opening that uncovers the block.

Wires are taken at their width, the wider one where a net has its own rule,
and run on by half the width at each end. Cells count as M1 over their
outline. The check reads the whole DEF, which takes about a minute, so ``make
signoff`` runs it after the views and CI runs only its cases in
``tests/cases/abstract`` (``make check-abstract-test``). On the views of the
final layout of run record_1_1 it passes. On the abstract as the views stage wrote it before the
keep-out was cut out, it misses on all seven layers.

The flow that made them, and how a later block reuses it, is described in
*Implementation flow*.
