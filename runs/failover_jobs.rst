Failover sequencer with sixteen jobs in flight
==============================================

The sequencer of the freeze ran one job at a time and replayed 150
descriptors per 1,000 cycles against the goal of 1,900. It was replaced by the
sequencer of the specification's failover section: 16 job entries, three lanes
with a host-row queue in staging buffer 0 and an on-chip-row queue in buffer 1
each, two read paths, packed rows and window copies at the lane heads, with no
row queues in flops.

Results
-------

The RTL is that of commit 7c5e728. The twelve runs of the testbench pass in
both simulators, and the sign-off command's bench check passes with the
figures below. The Verilator build
uses the sign-off bench options (``--x-initial unique``, random register
reset) and the four-state simulator the options of the project's simulation
include.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - This RTL
   * - ``failover_desc_per_kcycle``, Verilator
     - 150
     - 1,463
   * - ``failover_desc_per_kcycle``, four-state simulator
     - 149
     - 1,463
   * - ``failover_posts_per_kcycle``, Verilator
     - 695
     - 881
   * - ``failover_posts_per_kcycle``, four-state simulator
     - -
     - 851
   * - Twelve runs, both simulators
     - pass
     - pass
   * - Synthesized cells, registers
     - 78,180, 24,223
     - 96,418, 28,448
   * - Cell area with macros
     - 27,725 um2
     - 30,560 um2
   * - Synthesis estimate at 800 MHz
     - met by 20 ps
     - missed by 136 ps in the slot-state loop

Both synthesis runs used the flow's script with one thread (the frozen RTL
gave 79,291 cells and met the clock by 23 ps in the same way; the figures of
its own record are in the table). The worst path of this RTL is the ripple
adder of the slot-state loop in the window state unit, whose logic this change
does not touch; the failover paths are not among the worst. Synthesis puts
the miss at 136 ps by its estimate of the layout, after an earlier form of the
sequencer had missed by 234 ps on its own read-decision paths.

In the failover run (four-state simulator, depth 4) 1,248 descriptors leave
in 624 rows over 853 cycles, the first 61 cycles after the drop. Per lane
cycle, the lanes sent a row in 624 of 2,727, waited for a window copy in 588,
and had a row ready that a buffer write, the other lane of the same path or
the credits held back in 1,121.

Depth sweep
-----------

``test=failover`` alone in the four-state simulator, with the default of
``REISSUE_DEPTH`` changed in a copy of the RTL:

.. list-table::
   :header-rows: 1

   * - ``REISSUE_DEPTH``
     - ``failover_desc_per_kcycle``
     - ``failover_posts_per_kcycle``
   * - 2
     - 995
     - 836
   * - 4
     - 1,463
     - 851
   * - 6
     - 1,618
     - 874

Cause of the miss
-----------------

A plane keeps ``REISSUE_DEPTH + 1`` credits for 5 to 6 cycles each, so one
plane carries at most 0.9 descriptors a cycle at depth 4. Each job's on-chip
rows pass the one window register, which was busy in 882 of 909 cycles of the
run. The single-port buffers lose the cycles of their writes: 240 of read data
in buffer 0 and 259 of copy rows in buffer 1. Two changes were tried and taken
out again: more frequent window-read gaps (1,525, but a model check of the
testbench then failed in spill_order) and window reads that share the banks
with the overflow spills (1,480, with fewer posts).

Not checked
-----------

No layout, equivalence check, reset-X check or scan check was run on this RTL.
The protocol models cover the earlier form of the sequencer.
