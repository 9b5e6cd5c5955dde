Backpressure run on the netlists
================================

The gate-level check of the whole sign-off (runs/signoff_final.rst) failed
``test=backpressure`` on the synthesized and on the final netlist, from three
random start states and from all ones, while the RTL passed::

  fail synth/test=backpressure: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
    ERROR cycle 9159: backpressure: QPN 300a88 PSN da3066 was owed a reissue and never sent

Diagnosis
---------

The sign-off bench build was repeated on both the RTL and the netlist with a
per-cycle port log bound into ``rdc_top``. Every port transfer matched up to
cycle 1059, where the RTL sent the eviction spill of QPN 302a08 and the
netlist that of QPN 304b88. Inside, at cycle 1042, a miss in set 8 found the
same summary state in both (pointer 2, every way valid and open, none busy),
and the RTL chose way 2 while the netlist chose way 0.

The victim choice indexed its way vectors with ``2'(int'(pointer) + step)``.
A size cast keeps the sign of its operand, so this index is signed, and ways
2 and 3 read as -2 and -1, outside the vector. Synthesis followed the
language and warned on both lines of ``rdc_miss_handler.sv``, once for the
signed cast and once for the index that can leave the vector. Both
equivalence checks followed the language too, which is why they passed.
Verilator read the index as unsigned and rotated over all four
ways. A copy of the RTL with only this index read as the language says
reproduced the netlist run exactly (24 errors, the same port log over 33,246
cycles).

Fix
---

The index is now an unsigned 2-bit variable. Synthesis stops on any later
warning of a size cast that keeps its sign (tools/synth.mk).

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - Netlist of a trial synthesis, 12 runs from 4 start states
     - backpressure fails from every start (24 errors)
     - 48 of 48 pass
   * - Backpressure on the RTL
     - pass, 290 reissued
     - pass, the same port log

The two-way victim order of the netlist also exposed a race that the RTL
still holds: a slot chosen as victim in the cycle in which a post naming a
down plane marks it busy gets a job that reads the evicted window, and a
chained job then runs for ever. No run of the RTL reaches it with the
four-way order.
