Power grid above M7
===================

The whole sign-off of the final layout (runs/signoff_final.rst) read 3.61% of
static drop on VSS at the second tag array, against 3%, and 2.72% on VDD.
Both rails also missed the block's 2% share of the drop.

Cause
-----

The voltage map of that run (``ir/VSS.voltage.csv``) put the four worst
nodes on the tag and state arrays in the middle of the north half, with the
standard cells around them at most 11.7 mV. Each tag array is 8.4 um wide and
28 um tall, so one pair of 1.6 um M8 straps at the 21.6 um pitch crosses it,
and its ground current runs along that M8 strap and then along M9 to the
nearest feed point. M8 and M9 are 0.40 ohm a square in the sign-off
extraction, which makes a 1.6 um strap 0.25 ohm a micron.

Fix
---

M8 and M9 carry no signals, so their straps can be as wide as the rule deck
allows (2.0 um, ``M8.W.5``). The M8 pitch is halved to 10.8 um, so every
macro is crossed by at least two M8 pairs and every M7 strap meets twice as
many M8 straps. The M9 pitch stays at 21.6 um and the strap centres stay
where they were, so the feed points of ``[power]`` in the sign-off
configuration still lie on the straps. Spacing is 1.2 um, above the 1.0 um
that the LEF asks for wide M8 and M9.

Run
---

The layout ran from the floorplan to the finish stage in a trial folder
(``make finish LAYOUT_DIR=build/layout-trial LAYOUT_THREADS=4``, 10.4 minutes),
and then ``signoff run signoff/rdc.toml -j 4 -D layout=build/layout-trial
--only power,ir``::

  PASS  power        4 of 4 items passed, 1045 s
  FAIL  ir           2 of 3 items passed, 1661 s
          fail pending/drop/VSS: nothing fails under the pending row rdc:ir:drop/VSS: remove the row
  figures: power_mw=71.965

.. list-table::
   :header-rows: 1

   * - Figure
     - Final layout (1.6 um straps, one pitch)
     - Trial (2.0 um straps, M8 at half pitch)
   * - Static drop VDD
     - 2.72% (19.1 mV)
     - 1.58% (11.1 mV)
   * - Static drop VSS
     - 3.61% (25.2 mV)
     - 1.21% (8.5 mV)
   * - Power
     - 72.2 mW
     - 72.0 mW
   * - Setup at the finish stage, SS (own timing)
     - +175.1 ps (8 threads)
     - +118.4 ps (4 threads)

Both rails are now inside the block's 2% share. The setup figure comes from
the flow's own timing at the finish stage and was taken at another thread
count, so the placement differs as well as the grid. The other sign-off
checks did not run on the trial layout.
