# Triglyph-RDC

Triglyph-RDC is the retransmit descriptor cache of one transport engine of a
multi-plane RDMA NIC. It keeps the newest eight unacknowledged 128-bit
descriptors of up to 256 resident connections in eight SRAM banks, spills
older ones to per-connection rings in host memory over a 256-bit AXI4 master,
advances windows from four acknowledgment ports, and replays a dropped plane's
windows in PSN order on the surviving planes, with up to 16 replay jobs in
flight. It is hardened as one flat block (`rdc_top`) on ASAP7 for 800 MHz,
with 14 SRAM macros, and it is the first block of a flow that later NIC
blocks reuse.

![Placement density of the routed block](runs/layout_density.png)

The picture shows the routed block of run release_1_0 without its wires:
standard-cell density in 4 um bins (blue sparse, red dense), the fourteen
macros as hatched dark blocks (eight banks along the south edge, the two
staging buffers at the north-west, tag and state arrays in the centre), and
the empty keep-out at the south-east corner.
[runs/route_final.png](runs/route_final.png) shows the same block with its
wiring.

## Status

**Not signed off.** One target fails: the failover rate, 1,520 descriptors
per 1,000 cycles against 1,900. In the record run of release 1.0 every other
check of the sign-off command passes on its items; in the release run the
constraint audits also failed, on a time-out.

Release 1.0 is run release_1_0 ([runs/release_1_0.rst](runs/release_1_0.rst)):

- The record: `make signoff SIGNOFF_FLAGS=--record THREADS=6` in a clean
  checkout of commit 8f6ece2. It rebuilt everything from the technology set-up
  through synthesis, layout at eight threads, GDS and the hand-off views, ran
  the whole sign-off command in both modes at SS, TT and FF, and then the own
  checks. Its figures are in runs/signoff.csv.
- The release run: `signoff run signoff/rdc.toml -j 6 --release` on the same
  build, at commit 29416a9, which adds the record's figures and removes the
  pending rows that the record run passed. Its verdict:

      SIGNOFF FAIL rdc (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

  Besides the failover goal, the audit session of the constraints reached
  the doubled time-out of 120 minutes about a minute before its end (it had
  taken 118 minutes in the record run), so sdc, constrained, exceptions and
  clocks failed, and the record check missed the four figures that the audit
  gives. The configuration now triples the time-outs; no run has been made
  with it.

The record run's verdict was

    SIGNOFF FAIL rdc (not signed off): 22 passed; failed: clocks, electrical, sdc, constrained, exceptions, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every failure but the failover goal was a pending row under which nothing
failed any more (slew, the four constraint audits, the IR-drop share). With
those rows removed, only the failover goal is open. It passes lock, size,
design, structure, placement, crossings, grid, coverage, bench, equiv, LVS,
rtl, parasitics, slack (setup +33.3 ps at SS, hold +8.4 ps functional and
+2.2 ps in shift mode at FF), electrical (worst slew 0.283 ns at SS), corners,
gatesim, power, macros, ir (1.81% on VDD, 1.75% on VSS), DRC, mutants,
routing and the constraint audits (sdc, constrained, exceptions, clocks).

The own checks ran after it on the same build: SLVT share 7.99%, all 16
chains shifted through, and no control output unknown after reset, all met.
The capacitance correlation (share within 10%, and the M6 median at
placement) and the slack correlation missed.

The RTL is frozen at commit 45a5005 (the failover sequencer with 16 jobs in
flight and the bounded post hold) with the testbench of the same commit. The
outline of record is 294.192 x 211.680 um, derived at 54% from the netlist of
record. Later RTL changes need a reason from a report, a review or a failing
test.

### Closed

- Slew: the ECO stage repeats its round on the routed wires while slew or
  hold misses stand. The second round of run release_1_0 found two pins over
  90% of the limit and mended them; sign-off's worst slew is 0.283 ns against
  0.32 ns (runs/release_1_0.rst).
- Constraint audits: every item passed in the record run, with the
  command's time-outs doubled (`patience = 2`). The functional session at SS
  takes about two hours, most of it tracing each of the 1,885 ports by itself,
  and in the release run it reached the doubled limit just before its end
  (see Status); the time-outs are now tripled.
- IR drop: the block's 2% share holds on both rails (1.81% VDD, 1.75% VSS).
  The outline of record gains a VDD strap along the east edge.
- Starting utilization: 53.99% on the outline of record, which the floorplan
  check in CI holds to 54 +- 1%.
- Failover sequencer at the fill bus rate: sixteen job entries, three lanes,
  rows packed per part, every row through the staging buffers or straight
  from the window register, no row queues in flops. The failover figure rose
  from 150 to 1,520 descriptors per 1,000 cycles (goal open, below). Its
  specification was reviewed before the RTL was integrated, and the twelve
  findings are answered in doc/design_review.rst with their tests.
- A post held for a job's window copy no longer waits for the job to be
  placed: it spills, and the job reads that descriptor from the ring. The
  longest post-port hold fell from 103 to 7 cycles with the lanes full
  (`post_hold` section).
- A post whose plane is down at its transfer but up at its application now
  gets its replay (`plane_rise` section). The victim/post race is reached by a
  directed run with the four-way victim order (`victim_race`), and the
  refetch-phase mutant by `refetch_burst`, which fails on it.
- Protocol models with several jobs in flight: six new counterexamples, each
  a rule and a testbench section (doc/protocol_models.rst). The sections of
  the three that had none, `post_before_plane`, `start_during_job` and
  `ack_at_setup` in `failover_acks`, pass in `make sim` and in the sign-off
  command's bench check, and each fails in both simulators on a scratch copy
  of the RTL without its rule (doc/test_plan.rst). Rules 7, 10 and 18 agree
  in model, interface note, reference model and RTL.
- Shift-mode hold at FF: +2.2 ps in run release_1_0.
- Floorplan at the larger size: taps no longer fall under the macro pin
  strips (runs/floorplan_taps.rst); the outline of record is fixed as numbers
  and the floorplan check reports the starting utilization against it.
- Scan chains: clock gates that synthesis had inferred stopped the chains
  during shift. The scan stage opens every clock gate's test enable to
  `scan_en`, and synthesis now infers no gates (runs/scan_gates.rst).
- The flow is split into generic stages and the block's own files, with a
  CI check that no flow script names the block (doc/flow.rst,
  runs/flow_split.rst).
- Pre-route estimates: the router's forecast from a fitted copy of the
  extraction rules and an occupancy scaling at global route, used by the
  stages themselves (runs/estimate_forecast.rst,
  runs/estimate_occupancy.rst); the clock tree uses the set-up's clock wire
  value. The clock plan gives each gated register its own insertion and each
  clock gate one by its register count, and the stage margins are 285 and
  175 ps, derived from the parts of the placement and clock-tree excess
  (runs/stage_margins_e.rst). A layout with them met the slack correlation
  (-39.8 and -8.1 ps) and sign-off's setup, hold and slew; release 1.0 was
  built with the former margins of 190 and 105 ps.

### Open

Each open item has a row in [signoff/pending](signoff/pending) or is listed
here with its reason. While any row stands, the block is not signed off.

- Failover rate: 1,520 descriptors per 1,000 cycles against 1,900, the best
  of three designs (one job at a time, 150; sixteen jobs with on-chip rows in
  flop queues, 1,940 for 28,400 more cells, which the specification rules
  out; sixteen jobs through the staging buffers, 1,520). The single-port
  staging buffers limit it: every on-chip row passes buffer 1 twice
  (runs/failover_jobs.rst).
- Capacitance correlation: 43.2% placement, 54.2% clock tree, 67.2% global
  route of nets within 10% against 90%, after three attempts at the estimate
  (layer fit, forecast from fitted rules, global-route occupancy); the
  coupling to each net's own neighbours is not visible before routing. The M6
  median at placement is -6.90% against 5%.
- Slack correlation on release 1.0: 155.8 ps at placement and 91.4 ps after
  the clock tree against 25 ps (2 of the 1,000 worst endpoints each, the
  enables of two reissue-queue clock gates), with the stage margins of 190 and
  105 ps. The margins of a later commit close it on a layout of their own
  (above); no whole run of record is built with them yet.
- Port register insertion 334.4 ps against the 300 ps of DR10: the clock tree
  stage delays the port branch to the mean insertion of all registers.
- Size: 130,058 standard cells placed (104,966 synthesized, 28,506 registers)
  against about 50,000 planned.
- Protocol rules 12 and 16: the RTL chains a job from the end PSN of the job
  before (not model-checked) and starts no job when a post names another
  plane on an open window with no job, so a window split over two planes that
  way is missed by the walk of the old plane (FR2, doc/protocol_models.rst).
- A post held for a placed job that waits for a plane still waits until a
  plane rises (FR5). Jobs of windows with spilled descriptors take longer
  since a post before placement moves the job's split (72 to 143 cycles for a
  window of 40 with full lanes); the failover figure does not show it.
- Two mutants of the failover unit, the staging buffers' access enables,
  survive the command's draw, and their proofs (`make mutant-proofs`, and the k-induction proofs of
  `make mutant-formal`) give no answer (doc/test_plan.rst, Mutants). The third survivor of release 1.0, the
  AXI engine's held burst index, is caught since by the `record_wait` section.
- The interface note does not say whether a start post that names another
  plane than the running job's owes the new window a job. The design replays
  the window, and `start_during_job` checks only its descriptors there.
- Hand-off views of release 1.0 were written before the views stage cut the
  keep-out out of the abstract and wrote shift-mode timing views; `make views`
  of a later commit writes both on the same database. The three SPEF corners
  are one extraction (the kit has one set of rules), and every arc of the
  Liberty views through a macro rests on the macros' typical-only views.
- The scan check does not see a clock gate whose enable stays unknown, and no
  structural test traces every gate's test enable to `scan_en`.

No locked limit was found to misstate the requirements.

## Targets and results

Figures from run release_1_0 (build of commit 8f6ece2) unless the row says
otherwise; runs/signoff.csv holds the recorded figures and
[runs/release_1_0.rst](runs/release_1_0.rst) the report lines.

| Target | Requirement | Result | Met |
|---|---|---|---|
| Core clock, setup | 800 MHz at SS, 5% OCV, 35 ps uncertainty | +33.3 ps (func, SS); +234.4 ps at TT | yes |
| Hold | 8 ps uncertainty, SS and FF, both modes | +8.4 ps (func, FF); +2.2 ps (shift, FF) | yes |
| Slew, capacitance | Liberty's limits (0.32 ns slew) | worst slew 0.283 ns at SS; capacitance met | yes |
| Scan shift | 100 MHz, 16 chains within 10% | 16 chains of 1,781 or 1,782 flops; each shifted through in simulation of the routed netlist; shift setup +1,184.3 ps | yes |
| Port budgets | post 450, acknowledgment 625, AXI 680, reissue 560 ps, ring 4 ns | in the slack check, all met | yes |
| Port register insertion | 300 ps at SS (DR10) | 334.4 ps (clock tree stage) | no |
| Macro clock lead | at least 45 ps at FF (DR11) | 54.1 ps least (clock tree stage) | yes |
| Outline | die area at most 66,300 um2 | 294.192 x 211.680 um, 62,274.6 um2 | yes |
| Starting utilization | 54% over the core less the keep-out | 53.99% on the outline of record | yes |
| SLVT share | at most 35% of instances | 7.99% | yes |
| Static IR drop | at most 3% per rail, block share 2% | VDD 1.81%, VSS 1.75% | yes |
| Constraint audits | sdc, constrained, exceptions, clocks | every item passed in the record run; stopped at the 120-minute time-out in the release run | record yes, release no |
| Capacitance correlation | 90% of nets over 20 um within 10% | 43.2% placement, 54.2% clock tree, 67.2% global route | no |
| Layer median error | at most 5% on every layer and stage | -6.90% on M6 at placement; every other layer and stage within 5% | no |
| Slack correlation | stage slack at most 25 ps better than sign-off on the 1,000 worst endpoints | 155.8 ps placement, 91.4 ps clock tree; -39.8 and -8.1 ps with the margins of a later commit (run stage_margins_e, not a whole run) | no |
| Throughput | at least 990 operations per 1,000 cycles | 1,000 (test=workload) | yes |
| Failover rate | at least 1,900 descriptors per 1,000 cycles | 1,520 (test=failover); 1,505 at a read latency of 64 cycles | no |
| Testbench | every run passes on RTL and netlists | 12 runs on the RTL, and on both netlists from four start states (gatesim 24 of 24) | yes |
| Coverage | lines and branches at least 90% | 99.54% lines, 98.70% branches | yes |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 18 of 20 in control (90%); 30 of 30 with the `record_wait` section, in a run of design, bench, coverage and mutants at commit ef129d8 | yes |
| Equivalence | routed netlist equal to the RTL | equal (6 of 6 items) | yes |
| DRC, LVS | no marker beyond a stock block's, every pin on its net | DRC 3 of 3, LVS 7 of 7 | yes |
| Power | for information | 79.6 mW on the workload at 800 MHz (macros by their stated power, an estimate); about 637 mW for eight instances | - |
| Size | about 50,000 placed cells | 130,058 standard cells placed (104,966 synthesized, 28,506 registers) | no |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the check that no flow script names the block, the flow through
global placement with its checks (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies, the floorplan and scan
rules), equivalence of the placed netlist with the RTL, the SLVT count, the
early sign-off run on the placed layout, the reset X simulation and the own
checks' self-tests.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | the twelve testbench runs in the four-state simulator |
| `make synth`, `make equiv` | synthesis at SS and its equivalence with the RTL |
| `make floorplan place cts groute route eco finish gds` | the layout stages, each redone only when its inputs' content or its settings (the thread count among them) change |
| `make views` | hand-off views: GDS, LEF abstract with the keep-out open below M8, Liberty of both modes at SS, TT and FF, netlist, SPEF per corner, SDC per mode |
| `make check-abstract` | holds the abstract to the keep-out and to the shapes of the final DEF |
| `make checks` | the own checks of targets that the sign-off command does not measure |
| `make signoff` | every stage from a clean checkout to GDS and views, then the sign-off command, the own checks and the abstract check; `SIGNOFF_FLAGS=--record` records the figures, and a release run (`signoff run signoff/rdc.toml --release`) needs a run of its own after it, on the same build |
| `make density-picture` | the placement density picture above |
| `make model` | the two protocol models (outside CI, about 17 minutes on three threads) |

`build/` holds every product and is never committed. It may be a link to a
folder elsewhere.

The flow in `flow/` and `tools/` is shared with later blocks. What belongs to
this block is `design.json`, `constraints/` and `block/` (make variables,
layout settings, floorplan and placement scripts, the floorplan target
check), as [doc/flow.rst](doc/flow.rst) describes.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS counts as signed off. It also needs the ASAP7 kit with
its flow platform under `$FLOW_HOME`, OpenROAD, Verilator, Yosys, KLayout,
rumur (for `make model`), SymbiYosys with Yices and Z3 (for `make
mutant-formal`) and Python 3. Synthesis, place and route, simulation
and equivalence run on the tools named in [tools/README.rst](tools/README.rst),
which holds everything that names them.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan of the block, with
  floorplan, clocking, budgets, stage margins and derivations
- [doc/interface.rst](doc/interface.rst): ports and registers, and the
  outcome wherever requests meet
- [doc/integration.rst](doc/integration.rst): notes for a chip with eight
  instances, and the hand-off views
- [doc/flow.rst](doc/flow.rst): the flow, the files a block supplies, the
  technology set-up, layer RC and stage margins
- [doc/design_review.rst](doc/design_review.rst): review findings and their
  covering tests
- [doc/test_plan.rst](doc/test_plan.rst), [doc/own_checks.rst](doc/own_checks.rst),
  [doc/protocol_models.rst](doc/protocol_models.rst)
- [runs/](runs/): the run table and a record of each run that decided
  something
- [signoff/pending](signoff/pending): every open item with its figure
