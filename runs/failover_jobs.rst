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

Copies ahead of the lanes
-------------------------

We counted, per lane and cycle, what held each lane back in the failover run
(four-state simulator, depth 4, counters in a scratch copy of the RTL). At
commit 7c5e728 the lanes waited for a window copy in 588 of 2,727 lane cycles,
and a copy waited for the register in 878 of 909 cycles. A row stayed in the
window register for its lane whenever its job was one of the first two of the
lane and no lane waited at its on-chip part, so the register was often full of
rows that no lane could take yet.

Commit 0a076bd lets a row go into its on-chip row whenever another job waits
for a copy. The copies then keep ahead of the lanes, and no lane waits for a
copy any more. The cost is that nearly every on-chip row passes buffer 1, which
becomes the limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - 7c5e728
     - 0a076bd
   * - ``failover_desc_per_kcycle``, four-state simulator
     - 1,463
     - 1,531
   * - ``failover_desc_per_kcycle``, Verilator (sign-off bench)
     - 1,463
     - 1,520
   * - ``failover_posts_per_kcycle``, four-state simulator
     - 851
     - 818
   * - ``failover_posts_per_kcycle``, Verilator (sign-off bench)
     - 881
     - 820
   * - Span of the 1,248 descriptors (four-state)
     - 853 cycles
     - 815 cycles
   * - Lane cycles waiting for a copy
     - 588
     - 0
   * - Copy writes into buffer 1, direct on-chip rows
     - 259, 125
     - 380, 4
   * - Empty turns for window gaps
     - 95
     - 55
   * - Twelve runs, both simulators
     - pass
     - pass
   * - Synthesis estimate at 800 MHz
     - missed by 136 ps
     - missed by 98 ps

Both synthesis runs used the flow's script with one thread. For 0a076bd it gives
96,068 cells, 28,448 registers and 30,571 um2. Its worst path is the
sequencer's read decision (a lane's head job to the row offset of path 1),
which was at -125.5 ps in the run of 7c5e728 and is at -98.4 ps now, and the
slot-state loop no longer comes first. The copy hazard does not lie on the
slot-state loop: the sequencer compares the stage 4 slot, a register, with its
entries, and the window state unit registers the result into stage 5 before
the hold uses it.

The depth sweep of 0a076bd gives 1,028 at depth 2, 1,531 at 4 and 1,565 at 6
(posts 775, 818, 818), so the credits now cost little.

Tried and not taken
~~~~~~~~~~~~~~~~~~~

- Credits given back when a descriptor enters the port register, with
  ``REISSUE_DEPTH`` credits a plane: the same 1,463 to the cycle, since a plane
  then still has two rows in flight.
- One credit for a row of which only one descriptor belongs to its part:
  1,531 unchanged.
- The host path taking a row straight from the register when it has no host
  row, and rows waiting in the register while their lane reads its on-chip
  part: no gain (1,531) or a loss (1,408 and 1,514), because the copies run
  ahead and the lanes seldom meet their rows in the register.
- Two-port staging buffers, in a scratch model only: 1,974, which puts the
  remaining loss in the buffer ports.
- Rows of each lane spread over both buffers. Host rows alternate between the
  buffers by row, on-chip rows take the same address in both buffers, and a
  copy row writes the buffer that read data leaves free, so a copy never waits
  and either path reads either kind of row. With 16 host rows and 13 on-chip
  rows a lane, this gave 1,648 in the four-state simulator, where all twelve
  runs pass, and 1,625 in the sign-off bench build, where ``spill_order``
  fails: the testbench reports descriptors that a job sent as on-chip rows
  more than 8 PSNs behind the head it recorded when the replay became due
  (QPN 300a8c, PSN 27dc6a and 27dc6b at cycle 24215). A trace of that build
  shows the walk marking the slot at the drop (cycle 24195) and the job's
  state read returning head 27dc72, although the posts of 27dc72 to 27dc74
  had been taken on the post port between cycles 24104 and 24193 and were not
  yet applied. The job therefore sent 27dc6a and 27dc6b as on-chip rows, as
  the specification's host bit rule asks, while the testbench bounds the
  on-chip PSNs by the posts it has sent. The new timing only exposes this
  case, but a failing run keeps the change out of the RTL until the
  testbench's rule is settled. Synthesis of that RTL (one thread, as above)
  also misses the clock by 188 ps on the read decision (a lane's first list
  entry to the row offset of path 1), so its buffer choice would first have
  to leave the read decision.

Not checked
-----------

No layout, equivalence check, reset-X check or scan check was run on this RTL.
The protocol models cover the earlier form of the sequencer.
