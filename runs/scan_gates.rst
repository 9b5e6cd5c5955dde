Scan chains behind the clock gates that synthesis infers
========================================================

The own scan check failed on the first layout of the frozen RTL (commit
519bc6a): one chain of 16 shifted through, one came out 21 shifts late and
scrambled, and 14 gave an unknown output at every shift. The same held for the
placed, clock-tree and final netlists.

.. code-block:: text

   CHAIN 1 length 1781 first_output_after 0 shifts matched 0 inverted 0 of 64
   CHAIN 5 length 1782 first_output_after 1782 shifts matched 64 inverted 0 of 64
   FIGURE scan_chains_passed 1

Cause
-----

The chains were complete. Walking each one from its output back to its input
in the placed netlist found only scan flops, buffers, inverters and the one
lockup latch, every scan enable on ``scan_en`` and every clock on ``clk`` or
``ring_clk``. What changed is synthesis: with the sixteen-job sequencer it
inferred 934 clock gates of its own (for 5,042 register bits), where it had
inferred none for the earlier RTL. Their test enables were tied low. During
shift the pattern loads the registers that drive the gates' enables, so a gate
could close and stop the clock of the flops behind it. Those flops kept their
unknown power-up value, and every later flop of the chain with it. In chain 1
the first stuck flop sat at position 1,366, behind an inferred gate under the
RTL's own gate of the AXI write slice, and 62 flops of that chain had a
stopped clock at the end of the run. Chain 5 passed only because none of its
gates closed.

Fix
---

The scan stage now connects the test enable of every clock gate whose test
enable is tied low to ``scan_en`` before it builds the enable buffer tree, and
removes the tie cells (commit 15aa7dd). A gate whose test enable comes from
anything else stops the stage.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains shifted through
   * - placed netlist of 519bc6a
     - 1 of 16
   * - the same with the 934 test enables moved to ``scan_en`` by a script
     - 16 of 16
   * - scan stage of 15aa7dd on the floorplan of 519bc6a
     - 16 of 16 (``SCAN 934 clock gates opened by scan_en``)

Not checked
-----------

- The check's simulation clocks a flop on an unknown clock edge, which is how
  chain 5 passed. No structural test yet checks that every clock gate's test
  enable traces to ``scan_en``.
- The gates' new enable paths in shift mode are timed by sign-off's shift mode
  only in the run of record.
