Clock tree, second round
========================

The clock tree stage was rebuilt from the plan after the first trial (see
the record of the first clock tree trial). All runs below are on one
placement of the netlist of 75,569 cells and 24,051 registers, at SS and FF
with the 35 ps stage margin. The placement itself missed setup by 192 ps
with its 60 ps margin, on a path from ``reissue0_ready`` through a 32-bit
incrementer into ``u_ring.g_counter[8].count``, so every WNS below is that
path. The trials ran in ``build/layout-trial``.

Register tree depth
-------------------

A plain tree over all registers, macros taken off, was built with five
settings. Latency is the mean at the register clock pins at SS, derates
included:

.. list-table::
   :header-rows: 1

   * - Buffers
     - Cluster size, span, buffer distance
     - Mean latency at SS
     - Spread
   * - LVT, BUFx4 to BUFx12f
     - 20, 30 um, 60 um
     - 365.0 ps
     - 356 to 374 ps
   * - LVT, BUFx4 to BUFx12f
     - 30, 50 um, 100 um
     - 319.7 ps
     - 307 to 329 ps
   * - LVT, BUFx8 to BUFx16f
     - 24, 40 um, 100 um
     - 370.7 ps
     - 358 to 379 ps
   * - SLVT, BUFx4 to BUFx12f
     - 30, 50 um, 100 um
     - 277.5 ps
     - 266 to 288 ps
   * - LVT, BUFx4 to BUFx12f
     - 40, 60 um, 100 um
     - 341.3 ps
     - 330 to 350 ps

We kept the SLVT tree with clusters of 30 over 50 um and a buffer distance
of 100 um. Its 1,550 buffers are about 2% of the instances, well inside the
SLVT share. In the full stage with gated branches the LVT tree came out at
403 ps, so LVT was dropped.

Port branch
-----------

Building the port branch with ``-clk_nets`` and then the register tree with
the same option left every gated net a tree of its own, unbalanced
(CTS-0928: registers 366.7 ps apart). Holding the port branch and building
the register tree plainly made the builder balance the port root buffer as
one sink at full depth, so the port registers came out at 603 ps against a
mean of 490 ps.

The stage now builds the port branch alone from the clock root, with every
other load taken off, so the builder balances it over its own 16 gates.
The branch is then held and taken off the root, the register tree is
built, and the branch goes back on the root. Its registers came out 21 ps
early (270 against 291 ps), and the nearest register tree net within reach
(80 um) overshot, so one delay buffer ahead of the branch takes up the
rest.

Macro branch
------------

Hanging each macro on a register tree net with its own buffer beside the
macro gave leads of 54 to 94 ps at FF but moved every register 39 ps later,
from the long stubs on the trunk nets. With the buffer beside the tap's
driver instead, the stubs went but the leads fell to between -44 and
101 ps. The macros now have a branch of their own from the clock root,
built alone like the port branch (about 170 ps at SS). Against the SLVT
register tree alone this left 36 to 47 ps of lead at FF, so one buffer
stage ahead of the register tree, beside its root, delays every register
but not the macros.

Result
------

Lines from the final trial::

  CTS 1 delay buffers ahead of the port branch: port registers 323.3 ps, all registers 331.0 ps at SS
  CTS 0 macro clock pins lead by less than 45.0 ps at FF
  TIMING cts wns -125.6 ps tns -964.6 ps hold 10.0 ps (setup uncertainty includes a 35 ps stage margin)

.. list-table::
   :header-rows: 1

   * - Figure
     - First trial
     - Final trial
   * - Register latency, SS
     - 122.9 to 1,046.6 ps
     - mean 331.2 ps
   * - Port registers, SS
     - 914.4 ps
     - 323.5 ps
   * - Port registers, FF
     -
     - 206.1 ps (all registers 207.2 ps)
   * - Macro lead, FF
     - 0.0 to 209.7 ps
     - 49.8 to 69.5 ps
   * - Macro lead, SS
     -
     - 83.6 to 118.9 ps
   * - Worst hold at a macro input, FF
     -
     - 44.2 ps
   * - WNS at SS with margin
     - -294.7 ps
     - -125.6 ps
   * - Worst hold, FF
     - -374.5 ps
     - +10.0 ps

The clock network is held while repair runs. Without that the mean
register latency was still 320.7 ps after repair with the stubs, and with
it no repair step moved it. Hold repair added about 4,800 buffers, most of
them on scan inputs, where a chain links neighbouring flops directly.

What was not checked
--------------------

- The remaining setup miss is the RTL path above, which registers no
  input before the incrementer. It is open with the RTL.
- The port registers are found as registers within three cells of a data
  port. Registers deeper behind a port, such as the counter above, stay
  on the register tree.
- Routing and sign-off were not run on these trials.
