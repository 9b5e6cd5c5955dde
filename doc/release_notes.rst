Release notes
=============

Each release of the block is one commit and one build of it that went
through the whole sign-off command. The runs named here have their records in
``runs/``.

After release 1.1
-----------------

- The testbench's ``rest_follow`` section takes its timing from the ports
  (commit 466e9cb). It reaches a rest job waiting for its state read at
  ``REISSUE_DEPTH`` 2 as well as 5, where it had ended as not reached at
  depth 2, and both its steps fail on the sequencer of ca6f298 at both
  depths. All twelve runs pass at depth 2 in both simulators. The sign-off
  command's bench, coverage, mutant and gate-level checks passed again on
  the build of release 1.1 with equal figures (run bench_rest_follow).
- The step that takes the owed post at depth 2 applies it one cycle after
  the sequencer's entry returns to its state-read phase, and the drop has
  two or three cycles in hand. The ports do not show the entry's phase, so
  a change of the sequencer's timing could move a step onto the usual
  follow path; the step's checks of the cut and of the rest job's host read
  guard against that only in part. A run at another depth must set the
  model's ``REISSUE_DEPTH`` as well as the design's parameter.

Release 1.1
-----------

Release 1.1 brings the fourth failover design, which sends the on-chip part of
every replayed window straight from the descriptor banks over the read
crossbar, and keeps only host rows in the two staging buffers, used
alternately. The RTL freeze of release 1.0 was lifted for it, because the
failover goal (``bench_failover_desc_per_kcycle``) failed in every run of that
release.

The crossbar design, frozen at commit f189157:

- On-chip descriptors leave from the banks over a crossbar channel per plane,
  one a plane a cycle, after the job's host rows. Each bank has its own read
  address, and window reads, overflow spill reads and full write buffers go
  ahead of crossbar reads. The window register's slices are the channel
  registers.
- Host rows alone use the staging buffers, each lane's 42 rows alternating
  between the two, so read data writes one buffer while the host path reads
  the other.
- No post waits for a job. A post that spills an unsent on-chip descriptor
  moves the job's split before its rows are counted and cuts the job after
  that, and a rest job reads the spilled part back from the ring.
- A 4-bit plane mask in the slot summary, the evicted-window table and the
  context record names the planes with unacknowledged descriptors, so a drop
  replays a connection that moved to another plane (FR2, second case).
- ``REISSUE_DEPTH`` is 5, from the crossbar's 6-cycle credit loop.
- Seven faults found by tests at the ports of the first crossbar RTL are
  repaired, each with a testbench section that fails without its repair:
  a rest job now takes follow bits while it waits for its state read
  (``rest_follow``); state reads wait while the sequencer's grant list holds
  sixteen positions (``long_windows``); a start post applied in the cycle of
  its job's plane drop ends the job without a restart (``start_at_drop``); a
  post cancelled behind a miss no longer counts as opening a way in the
  victim choice (``closed_victim``); a post whose record is empty leaves its
  slot invalid (``empty_record``); a ring reset passes a frame whole or drops
  it whole (``ring_cut``); and the core's valid and ready flops take their
  reset one edge ahead of the logic (``reset_edge``).
- The RTL is frozen again at commit 267b250, whose one change repairs the
  victim choice behind a miss of another port: a post at the tag compare in
  the victim's set counts as possibly opening only the way whose tag it
  matches, so a closed way stays a candidate (``closed_victim_ack``).
- The failover figure is 2,386 descriptors per 1,000 cycles in the sign-off
  bench build (goal 1,900), and 1,968 at the latency bound of 70 cycles. The
  longest post hold in the failover run is 8 cycles (7 in the four-state
  simulator).
- The specification was reviewed twice before the RTL (FX1 to FX4 and SX1 to
  SX14 in the design review), a cycle model estimated the rate first
  (``make failover-estimate``), and a third protocol model checks the crossbar
  read, the cut and rest jobs and the plane mask.
- The outline of record is 303.696 x 218.160 um (66,254 um2), derived at 54%
  from the netlist of the first crossbar RTL.
- The routed ECO stage delays the clock of a clock gate whose enable misses
  setup, a buffer at a time, while the gated registers' launch paths keep
  20 ps. The bank data gates, whose enables come from the crossbar choice,
  take one or two buffers each.

Changes after release 1.0 that are already in whole runs (record_margins at
commit 71a131e and record_closure at commit 0895b03) and stay closed:

- Constraint audits. Every item passed in runs release_1_0, record_margins and
  record_closure. The functional session at SS takes about two hours, most of
  it tracing each of the 1,885 ports by itself, so the configuration triples
  the command's time-outs (``patience = 3``) after the release run of release
  1.0 lost the audits to the doubled limit.
- Slew. Every pin is within 0.32 ns in both modes at every corner in run
  record_closure (worst 0.2787 ns at SS). The ECO stage lifts the modes' case
  analysis for its slew count and design repair, so that it sees the
  scan-enable tree, which run record_margins missed on two pins.
- Slack correlation. The stage slack on the 1,000 worst endpoints is -75.6 ps
  at placement and -8.6 ps after the clock tree in run record_closure, against
  25 ps. Placement moves each clock gate to the centre of its registers, which
  the clock tree stage did before, and the stage margins (285 and 175 ps) are
  derived from the parts of the excess.
- Shift-mode hold at FF is +8.6 ps in run record_closure.
- Scan. The scan stage opens the test enable of every clock gate to
  ``scan_en``, and synthesis infers no gates. ``make check-scan-gates`` traces
  each clock gate's test enable to ``scan_en`` through buffers. All 337 gates
  of the final netlist of run record_closure pass.
- The two mutants of the failover unit that survive the command's draw are
  proved equal at the sequencer's queue ports by ``make mutant-formal``.
- Tests for the three protocol-model counterexamples that had none
  (``post_before_plane``, ``start_during_job`` and ``ack_at_setup`` in
  ``failover_acks``), each seen to fail on a scratch copy of the RTL without
  its rule.

The run of record of release 1.1 is run record_1_1 (commit fae4a2c,
runs/record_1_1.rst): SIGNOFF PASS, with 28 checks passed and six with nothing
to judge. Setup is +18.1 ps at SS, hold +8.7 ps at FF in both modes, the
static IR drop 1.65% on VDD and 1.40% on VSS, and the gate-level check passes
24 of 24. Three changes came in after the freeze for it:

- The ECO stage repairs functional setup once more after its shift hold
  round (commit 05619ef). Run record_repairs, without it, missed setup at SS
  on one endpoint by 5.6 ps.
- The testbench holds the ring frame rule from the ring domain's first reset
  (commit cb6b87e). From a random power-up state the rule had tripped before
  that reset in the gate-level runs of record_repairs.
- The power grid's M6 and M7 straps are built against a box 0.5 um larger
  than the keep-out on its west and north sides (commit fae4a2c). In
  record_repairs one M7 strap and five M6 via shapes reached 0.07 to 0.28 um
  into the keep-out, and the abstract check missed. It passes in record_1_1.

A local ``.ci/run`` with an empty HOME at commit fae4a2c ended with exit 0 in
50 minutes, beside the sign-off run.

The RTL was frozen again at commit 267b250 for the victim choice repair, and
the run of record of that freeze is run record_1_1b (commit be90cf8,
runs/record_1_1b.rst): SIGNOFF PASS, with 28 checks passed and six with
nothing to judge. Setup is +18.5 ps at SS, hold +11.3 ps at FF in both
modes, the static IR drop 1.65% on VDD and 1.36% on VSS, and the gate-level
check passes 24 of 24. The bench figures are those of record_1_1. Its
recorded figures are in runs/signoff.csv, and the README's targets come
from it.

Release 1.1 is commit f7f213e with the build of record_1_1b. Its release
run, run release_1_1 (``signoff run signoff/rdc.toml -j 14 --release``,
runs/release_1_1.rst), gave SIGNOFF PASS with 29 checks passed, and all 26
recorded figures were measured again and equal those of record_1_1b. The
block is still not signed off, since the capacitance share of the own checks
misses (below).

To rebuild release 1.1, check out commit f7f213e in a clean clone, make
``build/`` an empty folder, and run::

   make signoff THREADS=14
   signoff run signoff/rdc.toml -j 14 --release --out build/signoff-release

The layout stages run at their fixed eight threads, at which the layout
repeats exactly, and the first command's record check compares the rebuilt
figures with those committed in runs/signoff.csv. Both commands together
take about seven hours on this machine.

Open in release 1.1:

- Port register insertion: 322.8 ps at SS after the clock tree against the
  300 ps of DR10 (record_1_1b). The port branch comes out at 298.6 ps and the clock tree
  stage moves it to the register tree's mean, from which the port budgets
  count (specification, Port branch insertion).
- Capacitance correlation: 39.8%, 54.2% and 68.5% within 10% at placement,
  clock tree and global route (record_1_1b). The block is not signed off
  while this target misses.
- Size: 155,566 standard cells in the final layout without taps and fill
  (record_1_1b).
- The address flops at the bank and staging buffer inputs were placed 100 to
  130 um from their macros in run crossbar_layout, against the plan's rule
  that macro input flops sit beside their macros; no placement rule holds
  them there yet.
- A miss into a set whose four ways are held by jobs holds the post port while
  no plane is up (SX8), and evicted windows are refetched one at a time (SX10).
- Two mutants survive the draw: the reset of the AXI read address slice's
  input ready and the reset of the sequencer's burst row register. Neither
  can be seen at the ports. ``make mutant-proofs`` proves the first equal on
  the slice under the engine's drive, which is read from the RTL and not
  proved, and ends undecided on the whole engine and on the burst row
  (doc/test_plan.rst, Reset constants of the frozen RTL).
- The twelve bench runs take 50 to 56 s together in the sign-off's bench
  build, over the 40 s that keeps the gate-level and mutant checks short.
- At ``REISSUE_DEPTH`` 2, run in the four-state simulator on commit 267b250,
  ``rest_follow`` in the ``spill_order`` run ends as not reached (the cut at
  its PSN 1006 does not happen at that depth), so that section tests the
  rest job's follow bit at depth 5 only. The other eleven runs pass at
  depth 2; the sign-off bench check runs at the default depth of 5. The
  testbench after the release closes this (above).
- The testbench's reference model takes a job number that wraps at 16 as
  the same job: with one stress seed of the long window section (not the
  committed one) a new job 13 of a connection on a port that had flushed an
  earlier job 13 was read as a fault. The port reset edge section
  (``reset_edge``) passes on the RTL before the reset repair too, since that
  repair moved only the logic's reset and no port-level test tells the two
  apart.
- ``make mutant-formal`` and the staging buffer proofs of ``make
  mutant-proofs`` carry patches of the release 1.0 sequencer, which apply at
  commit 0895b03 and not to the current RTL.

Open at the start of release 1.1, from run record_closure:

- Failover rate: 1,520 descriptors per 1,000 cycles against 1,900, the best of
  three designs (one job at a time, 150; sixteen jobs with on-chip rows in flop
  queues, 1,940 for 28,400 more cells, which the specification rules out;
  sixteen jobs through the staging buffers, 1,520). Every on-chip row passed
  single-port staging buffer 1 twice. The fourth design answers this.
- Capacitance correlation: 40.3% at placement, 53.9% after the clock tree and
  67.0% at global route of nets within 10%, against 90%, after three attempts
  at the estimate (layer fit, forecast from fitted rules, global-route
  occupancy). The coupling to each net's own neighbours is not visible before
  routing.
- Capacitance layer median of M2 at placement: +5.45% over 292 nets, with M6
  at -4.75%. The placement estimate knows no net's layer, and the M2 and M6
  medians lie 10.2 points apart there, so no single factor brings both within
  5%.
- Port register insertion: 320.4 ps against the 300 ps of DR10.
- Size: 132,313 standard cells placed (104,966 synthesized, 28,506 registers)
  against about 50,000 planned.
- A connection moved to another plane while descriptors on the old plane were
  unacknowledged was not replayed when the old plane dropped (FR2, second
  case). The fourth design answers this with a plane mask.
- A post held for a placed job that waits for a plane waited until a plane
  rose (FR5). The fourth design holds no post for a job.
- The hand-off views of release 1.0 were written before the views stage cut
  the keep-out out of the abstract and wrote shift-mode timing views. The
  three SPEF corners are one extraction, since the kit has one set of rules,
  and every Liberty arc through a macro rests on the macros' typical-only
  views.

Release 1.0
-----------

Release 1.0 is the build of commit 8f6ece2, recorded as run release_1_0, with
its release run at commit 29416a9. Commit 29416a9 adds only the recorded
figures (``runs/signoff.csv``) and removes the pending rows that the record run
passed, so its RTL, constraints and flow are those of 8f6ece2.

Verdicts:

- Record run (``make signoff SIGNOFF_FLAGS=--record THREADS=6``): every check
  passed on its items except the failover goal. The command also failed the
  stale pending rows of slew, the constraint audits and the IR share.
- Release run (``signoff run signoff/rdc.toml -j 6 --release``): SIGNOFF FAIL,
  23 passed. The failover goal failed, and the constraint audit session
  reached its doubled time-out about a minute before its end, so the four
  constraint checks failed and the record check missed the four audit
  figures.

Closed in release 1.0:

- Failover sequencer at the fill bus rate: sixteen job entries, three lanes,
  rows packed per part, every row through the staging buffers or straight from
  the window register. The failover figure rose from 150 to 1,520 descriptors
  per 1,000 cycles, with the goal still open. Its specification was reviewed
  before the RTL was integrated (FR1 to FR12 in the design review).
- A post held for a job's window copy no longer waited for the job to be
  placed. It spilled, and the job read that descriptor from the ring. The
  longest post-port hold fell from 103 to 7 cycles with the lanes full.
- A post whose plane was down at its transfer but up at its application got
  its replay (``plane_rise``). The victim/post race and the refetch-phase
  mutant got directed runs (``victim_race``, ``refetch_burst``).
- IR drop within the block's 2% share on both rails, with an east VDD strap on
  the outline of record (294.192 x 211.680 um, 53.99% starting utilization).
- Taps no longer fall under the macro pin strips. The flow is split into
  generic stages and the block's own files, with a check that no flow script
  names the block.
- The pre-route estimates use the router's forecast from a fitted copy of the
  extraction rules and an occupancy scaling at global route.

Main figures of the record run: setup +33.3 ps at SS, hold +8.4 ps (func) and
+2.2 ps (shift) at FF, worst slew 0.283 ns, IR drop 1.81% VDD and 1.75% VSS,
130,058 placed cells on 62,275 um2, 79.6 mW, failover 1,520 descriptors per
1,000 cycles.

To rebuild release 1.0, check out commit 29416a9 in a clean clone, make
``build/`` an empty folder, and run::

   make signoff SIGNOFF_FLAGS=--record THREADS=6
   signoff run signoff/rdc.toml -j 6 --release --out build/signoff-release

The first command rebuilds everything from the technology set-up to GDS and
views, then runs the sign-off command and the own checks. The layout stages run
at the fixed thread count of the flow's make include (eight), at which the
layout repeats exactly. The release run of record was
made on a copy of the same build and ran out of time on the audits; with the
sign-off configuration of that commit it will do so again on a machine of the
same speed.
