Record run of the repaired crossbar RTL
=======================================

Run record_repairs is the whole sign-off of the RTL frozen at commit f189157
(the crossbar failover design with the seven port-level repairs) at commit
3527ffe: ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone
with an empty build folder on ``/var/cache``. The clone was made at commit
f189157 and built through routing there; it was then brought to commit
3527ffe, whose changes after f189157 are the ECO stage's clock gate delay, the
testbench's reset edge and documents, so that synthesis, floorplan, placement,
clock tree and routing reported their inputs unchanged and the ECO stage and
everything after it ran again. Layout and sign-off ran at eight threads, on a
machine that also ran the trial layouts and checks below.

Layout
------

.. code-block:: text

   TIMING place wns -281.9 ps without the stage margin
   CTS 1 buffer stages ahead of the register tree: least macro lead 51.1 ps at FF
   CTS port registers SS insertion mean 341.1 ps, all registers 350.2 ps
   TIMING cts wns -42.5 ps without the stage margin
   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 1 edges short of tracks.
   TIMING groute wns -17.8 ps without the stage margin
   ROUTE 0 violations after detailed routing
   TIMING route wns -63.9 ps without the stage margin
   ECO skew step 1: 10 buffers ahead of clock gate pins
   ECO skew step 2: 7 buffers ahead of clock gate pins
   ECO skew step 3: 0 buffers ahead of clock gate pins
   ECO round1 2208 nets routed again
   ECO 0 routing violations
   TIMING eco wns -24.8 ps without the stage margin
   ECO shift 8115 nets routed again
   TIMING final SS setup -12.9 ps hold 24.8 ps
   TIMING final FF setup 299.1 ps hold 11.3 ps

The setup misses after routing are the crossbar choice into the bank data
clock gates (``u_failover.host_head`` and ``head_job`` to
``u_banks.g_bank[*].u_data_gate``, 36 to 47 cells, with the gate's clock 117
to 146 ps ahead of the launching register) and two long wires of the
sequencer to the AXI read slice and to the tag stage. The ECO stage's clock
gate delay put one or two buffers ahead of each bank data gate and one each
ahead of the banks' control gate and the summary's busy gate; the gated
registers' launch paths had 298 to 741 ps to spare, the busy gate's 51 ps.
The ECO rounds then ended at -24.8 ps (the repair reached the 5 ps stage
margin on no path), and the shift hold round took an input path from
``reissue1_ready`` to a counter to -12.9 ps.

The port register insertion is 341.1 ps at SS against the 300 ps of DR10
(298.0 ps in run crossbar_layout); every macro leads its input flops by at
least 51.1 ps at FF.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 113 s
   PASS  design       14 of 14 items passed, 159 s
   PASS  structure    7 of 7 items passed, 197 s
   PASS  crossings    5 of 5 items passed, 711 s
   PASS  equiv        6 of 6 items passed, 1218 s
   PASS  bench        16 of 16 items passed, 2783 s
   PASS  lvs          7 of 7 items passed, 3149 s
   PASS  coverage     3 of 3 items passed, 3260 s
   PASS  rtl          7 of 7 items passed, 4284 s
   PASS  grid         7 of 7 items passed, 4525 s
   PASS  placement    4 of 4 items passed, 4560 s
   PASS  electrical   13 of 13 items passed, 5146 s
   PASS  parasitics   3 of 3 items passed, 5155 s
   FAIL  slack        35 of 36 items passed, 5173 s
           fail setup/func/SS: -0.005622 ns (at least 0), reissue1_ready to count_add[8][0]$_DFF_P_/D; 1 of 63068 endpoints miss, by 0.005622 ns in all
   PASS  corners      11 of 11 items passed, 5174 s
   PASS  drc          3 of 3 items passed, 5299 s
   FAIL  gatesim      0 of 24 items passed, 5547 s
           fail synth/test=workload: fails from seed2: BENCH FAIL, after: ERROR cycle 14: cut frame: word 570ca241 left the node and ring_out_valid fell in the next cycle
   PASS  power        4 of 4 items passed, 5790 s
   PASS  mutants      2 of 2 items passed, 5815 s
   PASS  macros       19 of 19 items passed, 10797 s
   PASS  ir           2 of 2 items passed, 11059 s
   PASS  exceptions   3 of 3 items passed, 11495 s
   PASS  clocks       16 of 16 items passed, 11497 s
   PASS  constrained  19 of 19 items passed, 11498 s
   PASS  sdc          23 of 23 items passed, 11502 s
   PASS  routing      6 of 6 items passed, 12593 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rdc (not signed off): 26 passed; failed: gatesim, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 3 h 30 min from the start of the sign-off command (12,593 s),
the constraint audits most of it. The power check gives 79.8 mW on the
workload at 800 MHz.

The static IR drop is 1.65% on VDD and 1.56% on VSS.

Slack at the corners of the sign-off timing (worst endpoint of each):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - -5.6 ps (``reissue1_ready`` to ``count_add[8][0]``; next +9.6 ps)
     - +24.7 ps
   * - func, FF
     - +303.0 ps
     - +10.6 ps
   * - shift, SS
     - +1,179.7 ps
     - +24.7 ps
   * - shift, FF
     - +1,215.8 ps
     - +10.6 ps

Two checks fail:

- Slack: one endpoint of 63,068 misses setup at SS by 5.6 ps, the input path
  from ``reissue1_ready`` to a transfer counter that the shift hold round
  lengthened. The flow's stage read it at -12.9 ps.
- Gate-level simulation: every run fails from the second start state (a
  random power-up state) at cycle 14, on the ring node's frame rule, which
  the testbench of 3527ffe held from power-up on, before the ring domain's
  first reset had taken hold. The flops of the node then hold their power-up
  state, and no frame rule applies to them. The runs from the first start
  state were not reached, since the check stops at a run's first failing
  start.

The mutant check passed with 29 of 30 caught in the whole draw and 19 of 20
in the control draw. The survivors are ``rtl/rdc_skid_buffer.sv:43`` (the
reset branch of the AXI read address slice's input ready) and
``rtl/rdc_failover.sv:1159`` (the reset of the burst row register); neither
has a test yet. The bench runs took 50 s together, over the 40 s that keeps
the gate-level and mutant checks short.

Repairs after the run
---------------------

- Flow (commit 05619ef): the shift stage of the ECO repairs functional setup
  once more after its hold round, without taking buffers out, to a 10 ps
  margin. On the same routed database the round took 81 nets and brought the
  stage to +9.5 ps at SS, with shift hold at +9.9 ps and functional hold at
  +9.9 ps at FF (layout eco_func_setup below).
- Testbench (commit cb6b87e): the frame rule at the ring node's output holds
  from the ring domain's first reset on.

Layout eco_func_setup is the routed database of this run with the ECO stage
of commit 05619ef, in a second clone at eight threads; its sign-off
parasitics, slack and electrical checks and the gate-level simulation of
commit cb6b87e ran with ``--only``:

.. code-block:: text

   ECO func setup after the shift round -11.5 ps
   ECO func_setup 81 nets routed again
   ECO func setup after its round 9.5 ps
   ECO shift hold after the rounds 9.9 ps
   TIMING final SS setup 9.5 ps hold 24.8 ps
   TIMING final FF setup 309.0 ps hold 9.9 ps

   PASS  electrical   13 of 13 items passed, 2974 s
   PASS  parasitics   3 of 3 items passed, 2986 s
   PASS  slack        36 of 36 items passed, 2989 s
   figures: period_ns=1.25 setup_slack_ns=0.012897 hold_slack_ns=0.009837
   PASS  gatesim      24 of 24 items passed, 3308 s     (testbench of cb6b87e)

Setup is +12.9 ps at SS (``host_head`` to a bank hit stage) and hold +9.8 ps
at FF in both modes. The other checks of the whole run have not run on this
layout.

Own checks
----------

``make signoff`` ran ``make checks`` and ``make check-abstract`` on the
final database of the run after the sign-off command. The same checks had run
before on an identical rebuild in a second clone, with the same figures:

.. code-block:: text

   FIGURE slvt_pct 12.45
   FIGURE scan_gates_traced 369
   scan_shift: build/layout/6_final.v, 30384 scan flops in 16 chains of 1899 to 1899, 265 cell models
   FIGURE scan_chains_passed 16
   FIGURE reset_x_outputs 0
   MISS cap_within10_pct_place 40.8 under 90
   MISS cap_within10_pct_cts 56.0 under 90
   MISS cap_within10_pct_groute 69.0 under 90
   FIGURE slack_optimism_ps_place -193.02
   FIGURE slack_optimism_ps_cts -35.14
   slack_compare: met
   layout    MISS M6: 5 block shapes in the keep-out ['VDD 265.912 36.992 266.608 37.280', ...]
   layout    MISS M7: 1 block shapes in the keep-out ['VDD 266.272 36.957 266.816 216.632']
   check_abstract: 4 misses

The abstract check misses because the grid's M7 strap nearest the keep-out
and five M6 via shapes under it reach 0.07 to 0.28 um past the keep-out's
west edge (x = 266.536 um), on the layers that the abstract leaves open
there. Why the floorplan's straps reach past that edge has not been looked
into, and it is not repaired yet.

Every layer median lies within 5% at every stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - All
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - placement
     - +0.88%
     - -0.22%
     - +1.57%
     - +4.57%
     - +0.98%
     - -3.40%
     - -2.14%
   * - clock tree
     - +0.23%
     - -0.02%
     - +0.67%
     - +2.56%
     - +0.49%
     - -4.05%
     - +1.90%
   * - global route
     - -1.17%
     - -0.08%
     - +1.62%
     - -0.31%
     - -2.20%
     - -3.42%
     - -1.62%

On layout eco_func_setup the same own checks ran on its final database, with
the slack check reading that layout's sign-off timing at func SS: SLVT
12.45%, 369 clock gates traced, 16 chains of 1,899 shifted through, reset X
met, capacitance within 10% 40.7%, 56.0% and 69.0% (miss), every layer
median within 5% (worst M4 +4.57% at placement, M6 -4.05% after the clock
tree), slack correlation -244.8 ps at placement and -86.9 ps after the clock
tree (met).
