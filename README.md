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

The picture shows the routed block of run record_closure without its wires:
standard-cell density in 4 um bins (blue sparse, red dense), the fourteen
macros as hatched dark blocks (eight banks along the south edge, the two
staging buffers at the north-west, tag and state arrays in the centre), and
the empty keep-out at the south-east corner.
[runs/route_final.png](runs/route_final.png) shows the same block with its
wiring.

## Status

**Not signed off.** The run of record is run record_closure
([runs/record_closure.rst](runs/record_closure.rst)):
`make signoff SIGNOFF_FLAGS=--record THREADS=6` in a clean checkout of
commit 0895b03. It rebuilt everything from the technology set-up through
synthesis, layout at eight threads, GDS and the hand-off views, ran the whole
sign-off command in both modes at SS, TT and FF (2 h 34 min), and then the
own checks. Its figures are in runs/signoff.csv. Its verdict:

    SIGNOFF FAIL rdc (not signed off): 26 passed; failed: electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

- electrical: every slew and capacitance item passed in both modes at every
  corner (worst slew 0.2787 ns at SS). The check failed only because the
  pending row of the slew miss of run record_margins still stood, and the
  command asks for such a row to be removed. With the row removed, its
  electrical and parasitics checks on the same layout pass (13 of 13 and 3
  of 3 items).
- goals (open, a pending row): the failover rate, 1,520 descriptors per 1,000
  cycles against 1,900.

Every other check passes: lock, size, structure, design, crossings, bench,
placement, coverage, equiv, LVS, grid, RTL, gatesim, parasitics, slack
(setup +23.8 ps at SS, hold +8.6 ps at FF in both modes), corners, power,
IR (1.65% VDD, 1.57% VSS), macros, DRC, mutants, routing and the four
constraint audits. Of the own checks, the SLVT share (6.81%), the slack
correlation at both stages (-75.6 and -8.6 ps), the 16 scan chains and the
reset X check are met. The capacitance share within 10% misses, and so does
the M2 layer median at placement (+5.45%).

Release 1.0 is run release_1_0 ([runs/release_1_0.rst](runs/release_1_0.rst)),
the record of commit 8f6ece2 with a release run at commit 29416a9, which
failed on the failover goal and on the constraint audits' time-out. No
release run has been made of run record_closure.

After commit 0895b03 came the formal proofs of the two surviving staging
buffer mutants (`make mutant-formal`, kept outside CI, which aims at 20
minutes), the scan gate check (`make check-scan-gates`, run on the final
netlist of run record_closure) and the removal of the stale slew row. None of
them changes the RTL or the layout.

The RTL is frozen at commit 45a5005 (the failover sequencer with 16 jobs in
flight and the bounded post hold). The outline of record is 294.192 x
211.680 um, derived at 54% from the netlist of record. Later RTL changes
need a reason from a report, a review or a failing test.

### Closed

- Constraint audits: every item passed in runs release_1_0, record_margins
  and record_closure. The functional session at SS takes about two hours, most of
  it tracing each of the 1,885 ports by itself; the time-outs are tripled
  (`patience = 3`), after the release run of release 1.0 lost the audit to
  the doubled limit.
- IR drop: the block's 2% share holds on both rails (1.65% VDD, 1.57% VSS in
  run record_closure). The outline of record gains a VDD strap along the east
  edge.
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
- Shift-mode hold at FF: +8.6 ps in run record_closure.
- Slew: every pin within 0.32 ns in both modes at every corner in run
  record_closure (worst 0.2787 ns at SS). The ECO stage lifts the modes' case
  analysis for its slew count and design repair, so that it sees the
  scan-enable tree, which run record_margins missed on two pins
  (runs/eco_rounds.rst).
- Slack correlation: -75.6 ps at placement and -8.6 ps after the clock tree
  on the 1,000 worst endpoints in run record_closure, against 25 ps.
  Placement moves each clock gate to the centre of its registers, which the
  clock tree stage did before (runs/clock_gate_place.rst).
- Floorplan at the larger size: taps no longer fall under the macro pin
  strips (runs/floorplan_taps.rst); the outline of record is fixed as numbers
  and the floorplan check reports the starting utilization against it.
- Scan chains: clock gates that synthesis had inferred stopped the chains
  during shift. The scan stage opens every clock gate's test enable to
  `scan_en`, and synthesis now infers no gates (runs/scan_gates.rst). A
  structural check (`make check-scan-gates`, among `make checks`) traces
  each clock gate's test enable to `scan_en` through buffers; on the final
  netlist of run record_closure all 337 gates pass (run after that run).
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
  (runs/stage_margins_e.rst). Runs record_margins and record_closure are
  built with them.
- The two mutants of the failover unit that survive the command's draw, the
  staging buffers' access enables (18 of 20 control mutants caught in run
  record_closure), are proved equal at the sequencer's queue ports by `make
  mutant-formal`. It joins the two copies outside the mutated enable's cone,
  proves every joined pair, and proves the rest by k-induction, in about five
  minutes a mutant. Its bounded check on the bare sequencer finds the
  idle-cycle read that it must (Test plan, Staging buffer proofs).

### Open

Each open item has a row in [signoff/pending](signoff/pending) or is listed
here with its reason. While any row stands, the block is not signed off.

- Failover rate: 1,520 descriptors per 1,000 cycles against 1,900, the best
  of three designs (one job at a time, 150; sixteen jobs with on-chip rows in
  flop queues, 1,940 for 28,400 more cells, which the specification rules
  out; sixteen jobs through the staging buffers, 1,520). The single-port
  staging buffers limit it: every on-chip row passes buffer 1 twice
  (runs/failover_jobs.rst).
- Capacitance correlation: 40.3% placement, 53.9% clock tree, 67.0% global
  route of nets within 10% against 90% (run record_closure; 41.1, 54.0 and
  67.1% in run record_margins), after three attempts at the estimate (layer
  fit, forecast from fitted rules, global-route occupancy); the coupling to
  each net's own neighbours is not visible before routing.
- Capacitance layer median of M2 at placement: +5.45% over 292 nets in run
  record_closure, with M6 at -4.75%; every other layer and stage is within
  5%, and in run record_margins every one was (row cap_median_err_pct). The
  placement estimate knows no net's layer and takes one factor for all, and
  the M2 and M6 medians lie 10.2 points apart there, so no factor brings both
  within 5% (runs/estimate_forecast.rst, section Stage factor at placement).
- Port register insertion 320.4 ps against the 300 ps of DR10 (run
  record_closure): the clock tree stage delays the port branch to the mean
  insertion of all registers.
- Size: 132,313 standard cells placed (104,966 synthesized, 28,506 registers)
  against about 50,000 planned.
- Protocol rules 12 and 16: the RTL chains a job from the end PSN of the job
  before (not model-checked) and starts no job when a post names another
  plane on an open window with no job, so a window split over two planes that
  way is missed by the walk of the old plane (FR2, doc/protocol_models.rst).
- A post held for a placed job that waits for a plane still waits until a
  plane rises (FR5). Jobs of windows with spilled descriptors take longer
  since a post before placement moves the job's split (72 to 143 cycles for a
  window of 40 with full lanes); the failover figure does not show it.
- The interface note does not say whether a start post that names another
  plane than the running job's owes the new window a job. The design replays
  the window, and `start_during_job` checks only its descriptors there. The
  three new sections infer the order of post and plane choice and the set-up
  cycle from timing at the ports; they ran with the coverage and mutant
  checks in run record_closure.
- Hand-off views of release 1.0 were written before the views stage cut the
  keep-out out of the abstract and wrote shift-mode timing views; those of runs
  record_margins and record_closure have both. The three SPEF corners
  are one extraction (the kit has one set of rules), and every arc of the
  Liberty views through a macro rests on the macros' typical-only views.

No locked limit was found to misstate the requirements.

## Targets and results

Figures from run record_closure (build of commit 0895b03) unless the row
says otherwise; runs/signoff.csv holds the recorded figures and
[runs/record_closure.rst](runs/record_closure.rst) the report lines.

| Target | Requirement | Result | Met |
|---|---|---|---|
| Core clock, setup | 800 MHz at SS, 5% OCV, 35 ps uncertainty | +23.8 ps (func, SS); +206.3 ps at TT | yes |
| Hold | 8 ps uncertainty, SS and FF, both modes | +8.6 ps (func and shift, FF) | yes |
| Slew, capacitance | Liberty's limits (0.32 ns slew) | 0.2787 ns worst at SS, both modes; capacitance met (2 pins at 0.3233 ns in run record_margins) | yes |
| Scan shift | 100 MHz, 16 chains within 10% | 16 chains of 1,781 or 1,782 flops; each shifted through in simulation of the routed netlist; shift setup +1,183.9 ps | yes |
| Port budgets | post 450, acknowledgment 625, AXI 680, reissue 560 ps, ring 4 ns | in the slack check, all met | yes |
| Port register insertion | 300 ps at SS (DR10) | 320.4 ps (clock tree stage) | no |
| Macro clock lead | at least 45 ps at FF (DR11) | 51.6 ps least (clock tree stage) | yes |
| Outline | die area at most 66,300 um2 | 294.192 x 211.680 um, 62,274.6 um2 | yes |
| Starting utilization | 54% over the core less the keep-out | 53.99% on the outline of record | yes |
| SLVT share | at most 35% of instances | 6.81% | yes |
| Static IR drop | at most 3% per rail, block share 2% | VDD 1.65%, VSS 1.57% | yes |
| Constraint audits | sdc, constrained, exceptions, clocks | every item passed | yes |
| Capacitance correlation | 90% of nets over 20 um within 10% | 40.3% placement, 53.9% clock tree, 67.0% global route | no |
| Layer median error | at most 5% on every layer and stage | M2 +5.45% at placement (292 nets); every other layer and stage within 5% (M6 -4.75% at placement, -4.98% after the clock tree); every one within 5% in run record_margins | no |
| Slack correlation | stage slack at most 25 ps better than sign-off on the 1,000 worst endpoints | -75.6 ps placement, -8.6 ps clock tree (63.0 ps at placement in run record_margins) | yes |
| Throughput | at least 990 operations per 1,000 cycles | 1,000 (test=workload) | yes |
| Failover rate | at least 1,900 descriptors per 1,000 cycles | 1,520 (test=failover); 1,505 at a read latency of 64 cycles | no |
| Testbench | every run passes on RTL and netlists | 12 runs on the RTL, and on both netlists from four start states (gatesim 24 of 24) | yes |
| Coverage | lines and branches at least 90% | 99.54% lines, 98.70% branches | yes |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 (100%), 18 of 20 in control (90%) | yes |
| Equivalence | routed netlist equal to the RTL | equal (6 of 6 items) | yes |
| DRC, LVS | no marker beyond a stock block's, every pin on its net | DRC 3 of 3, LVS 7 of 7 | yes |
| Power | for information | 79.8 mW on the workload at 800 MHz (macros by their stated power, an estimate); about 640 mW for eight instances | - |
| Size | about 50,000 placed cells | 132,313 standard cells placed (104,966 synthesized, 28,506 registers) | no |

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
| `make mutant-formal` | the formal proofs of the staging buffer mutants and the bounded check that must find a difference (outside CI, about 16 minutes) |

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
rumur (for `make model`), SymbiYosys with Yices (for `make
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
