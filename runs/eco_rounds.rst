ECO slew rounds
===============

Run record_margins failed sign-off's slew check on two pins, the scan
enables of two read-bus capture registers on one net (``net1540``, an INVx2
driving 13 scan-enable pins over 114 um)::

   fail slew/func/SS: 2 pins over; worst u_read_bus.bus_data[245]$_DFF_P_/SE 0.3233 ns (at most 0.32), u_read_bus.bus_data[151]$_DFF_P_/SE 0.3233 ns (at most 0.32)
   fail slew/shift/SS: 2 pins over; worst u_read_bus.bus_data[245]$_DFF_P_/SE 0.3233 ns (at most 0.32), u_read_bus.bus_data[151]$_DFF_P_/SE 0.3233 ns (at most 0.32)

The ECO stage of that run had found four pins over 90% of the limit in its
second round and two in its third, and stopped after the third. Each trial
below rebuilt the ECO and finish stages on a copy of that run's build from
its routed database (every earlier stage reported its inputs unchanged, at
eight threads) and ran ``signoff run signoff/rdc.toml -j 4 --only
parasitics,slack,electrical`` on the result.

First attempt: fewer hold buffers
---------------------------------

Every round also called the hold repair, which pads endpoints that meet hold
narrowly even when nothing misses (918, 199 and 33 buffers in the three
rounds), and legalizing them moved nets that no later round timed. Commit
889e7c1 repairs hold in the slew rounds only where hold misses, allows four
slew rounds and reports what is left. The rounds then converged (the second
rerouted 6 nets and the third found nothing), but sign-off read the same two
pins at 0.3233 and 0.3232 ns. The cause was elsewhere.

Cause
-----

The ECO stage times each mode under its case analysis, in which the scan
enable is constant (0 in the functional mode, 1 in shift mode). The timer
then counts no slew on the scan-enable tree and the design repair passes it
by, while sign-off judges slew at those pins in both modes. The global
route stage already lifted the case for its own design repair, the ECO
stage did not.

Fix
---

The ECO stage lifts the scan enable's case analysis for its slew count and
for the design repair of each round, and reads the constraints again after
them (flow/6_eco.tcl, SCAN ENABLE SLEW).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - record_margins
     - Fewer hold buffers (889e7c1)
     - Case lifted
   * - ECO rounds (nets rerouted)
     - 2128, 395, 68
     - 2128, 6, none
     - 2095, 9, none
   * - Sign-off slew at SS, both modes
     - 2 pins over, 0.3233 ns
     - 2 pins over, 0.3233 ns
     - none over, worst 0.2815 ns
   * - Sign-off setup at SS, hold at FF
     - +23.0 ps, +8.7 ps
     - +23.0 ps, +8.7 ps
     - +23.0 ps, +8.7 ps

With the case lifted, the first round rebuilt the scan-enable net of the two
pins along with the rest, and sign-off read::

   PASS  electrical   13 of 13 items passed, 1604 s
   PASS  parasitics   3 of 3 items passed, 1614 s
   PASS  slack        36 of 36 items passed, 1621 s
   figures: period_ns=1.25 setup_slack_ns=0.023014 hold_slack_ns=0.008677

Not run
-------

The other checks of sign-off were not run on the trial layout, and no run of
record is built with the fix. The shift-mode ECO that follows the slew rounds
repairs hold only and rerouted 996 nets here; nothing times slew after it
but sign-off.
