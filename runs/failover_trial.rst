Failover sequencer with sixteen jobs in flight (trial)
======================================================

The failover figure of the RTL is 150 descriptors per 1,000 cycles against
the goal of 1,900. A trial copy of the RTL, outside the repository, rewrote
the sequencer to reach the fill bus rate. It is recorded here because it
decides what the next version of the sequencer needs. It is not in the RTL,
and the RTL freeze does not include it.

Trial design
------------

- Up to 16 jobs in flight, each with its own state read, host reads and
  window copy, instead of one job at a time.
- Three lanes, one per surviving plane. Host rows go into a 32-row region of
  the staging buffers per lane, on-chip rows into an 8-row flop queue per
  lane, so window copies never wait for a staging buffer.
- One reader takes one row (two descriptors of one job) a cycle, in turn from
  the lanes, when that plane's reissue queue has room for it.
- While window copies wait, every third arbiter slot is kept free of posts.

Results
-------

Runs of the testbench in both simulators on the trial copy, and a synthesis
of it with the flow's script (run ``synth-fo`` for the last line):

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - Trial
   * - ``failover_desc_per_kcycle``, Verilator
     - 150
     - 1,940
   * - ``failover_desc_per_kcycle``, four-state simulator
     - 149
     - 1,965
   * - ``failover_posts_per_kcycle``, Verilator
     - 695
     - 788
   * - Twelve runs, both simulators
     - pass
     - pass
   * - Synthesized cells, registers
     - 78,180, 24,223
     - 106,626, 36,137
   * - Cell area
     - 27,725 um2
     - 33,455 um2
   * - Synthesis estimate at 800 MHz
     - met by 20 ps
     - met by 4 ps; worst path at ideal clocks -401 ps in the lane counts

The figure depends on ``REISSUE_DEPTH`` in the trial (1,180 at 2, 1,940 at 4,
1,950 at 6), unlike the specification's claim for the one-job sequencer.
Cutting the on-chip row queues to four rows a lane (6,144 flops fewer) gives
1,765.

The trial layout (``make finish`` with the trial RTL, 4 threads) sized the die
to 304 x 218 um for the larger netlist and stopped at placement: eleven tap
cells of the top rows lie under a placement blockage (``DPL-0033``), which the
floorplan script does not yet handle at that die size.

What it leaves open
-------------------

- The trial is an architecture change. It needs its own design review, new
  sections of the specification (failover, throughput, queue depth, memories)
  and updated protocol models before it can replace the sequencer.
- Placement and timing closure at about 130,000 placed cells, and a whole
  sign-off run at that size, are untried. The size check allows 1.5 times the
  planned 100,000 synthesized cells, so the netlist itself would pass it.
- The trial holds a post that would spill until the job's host reads have
  returned, not only until its window copy, to keep a later spill off a
  32-byte beat that a host read still covers. The interface note would need
  that rule.
