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

The picture shows the routed block of run signoff_release without its
wires: standard-cell density in 4 um bins (blue sparse, red dense), the
fourteen macros as hatched dark blocks (eight banks along the south edge, the
two staging buffers at the north-west, tag and state arrays in the centre),
and the empty keep-out at the south-east corner.
[runs/route_final.png](runs/route_final.png) shows the same block with its
wiring.

## Status

**Not signed off.** The sign-off command does not pass, and rows stand in
signoff/pending.

The figures come from run signoff_release: `make signoff
SIGNOFF_FLAGS=--record THREADS=6` from a clean checkout, at commit da69ab2,
which rebuilt everything from the technology set-up through synthesis,
layout, GDS and the hand-off views, ran the whole sign-off in both modes at
SS, TT and FF, and then ran the project's own checks
([runs/signoff_release.rst](runs/signoff_release.rst) says how the checkout
reached that commit). Its verdict:

    SIGNOFF FAIL rdc (not signed off): 22 passed; failed: clocks, electrical, sdc, constrained, exceptions, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

It passes lock, size, design, structure, placement, crossings, grid,
coverage, bench, equiv, LVS, rtl, parasitics, slack (setup +27.3 ps at SS,
hold +8.5 ps functional and +1.5 ps in shift mode at FF), corners, gatesim,
power, macros, ir, DRC, mutants and routing. It fails:

- electrical: four pins over the 0.32 ns slew limit at SS (worst 0.426 ns),
- sdc, constrained, exceptions, clocks: their audit session had not finished
  after the command's 60 minutes on 132,301 cells (48 minutes on 97,340 in
  the run before),
- goals: failover 1,520 against 1,900 (open), and the block's 2% IR-drop
  share, 2.20% on VDD.

The own checks ran after it on the same build: SLVT share 7.33%, all 16
chains shifted through, no control output unknown after reset, and every
layer median of the capacitance estimate within 5%, all met; the share of
nets within 10% and the slack correlation missed. `signoff run --release`
has not been run: a release run will not write the record, and a second
whole run after this one did not fit in the time.

The RTL is frozen at commit 45a5005 (the failover sequencer with 16 jobs in
flight and the bounded post hold) with the testbench of the same commit; the
flow changed after it (scan order, clock gates, route floor, stream
register). The outline of record is 291.600 x 209.520 um. Later RTL changes need a reason
from a report, a review or a failing test.

### Closed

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
  a rule and a test (doc/protocol_models.rst). Rules 7, 10 and 18 agree in
  model, interface note, reference model and RTL.
- Shift-mode hold at FF: closed in a whole run of the fixed flow
  (runs/signoff_flowfix.rst) and again in run signoff_release (+1.5 ps).
  Slew at SS closed in signoff_flowfix too, but fails again on the larger
  layout (open, below).
- Floorplan at the larger size: taps no longer fall under the macro pin
  strips (runs/floorplan_taps.rst); the outline of record is fixed as numbers
  and the placement check reports the starting utilization against it; the
  failover stream's row register is held midway (runs/failover_stream.rst).
- Scan chains: synthesis now infers clock gates, whose test enables the scan
  stage opens to `scan_en` (runs/scan_gates.rst).
- The flow is split into generic stages and the block's own files, with a
  CI check that no flow script names the block (doc/flow.rst,
  runs/flow_split.rst).
- Pre-route estimates: the router's forecast from a fitted copy of the
  extraction rules and an occupancy scaling at global route, used by the
  stages themselves (runs/estimate_forecast.rst,
  runs/estimate_occupancy.rst); the clock tree uses the set-up's clock wire
  value; the stage margins are derived from a clock plan (285 and 175 ps,
  record *Stage margins on the sixteen-job layout*).
- Hand-off views include the constraints of both modes.

### Open

Each open item has a row in [signoff/pending](signoff/pending) or is listed
here with its reason. While any row stands, the block is not signed off.

- Failover rate: 1,520 descriptors per 1,000 cycles against 1,900, the best
  of three designs (one job at a time, 150; sixteen jobs with on-chip rows in
  flop queues, 1,940 for 28,400 more cells, which the specification rules
  out; sixteen jobs through the staging buffers, 1,520). The single-port
  staging buffers limit it: every on-chip row passes buffer 1 twice
  (runs/failover_jobs.rst).
- Capacitance correlation: 50.5% placement, 54.8% clock tree, 68.5% global route of nets within 10% against 90%, after
  three attempts at the estimate (layer fit, forecast from fitted rules,
  global-route occupancy); the coupling to each net's own neighbours is not
  visible before routing. Layer medians beyond 5%: none.
- Slack correlation: 137.4 ps at placement and 167.1 ps after the clock tree against 25 ps (17 and 24 of the 1,000 worst endpoints). The stage margins of 190 and 105 ps were derived on the layouts of the first freeze; refitted on this run they would be 305 and 250 ps (doc/own_checks.rst). The margins are now 285 and 175 ps, from the parts of the excess after a fix of the clock plan, and a trial layout at 4 threads met the bound with them (-39.8 and -8.1 ps); no run of record has been built with them.
- Slew: four pins over 0.32 ns at SS (worst 0.426 ns) and one at TT, on
  buffers that the ECO round's slew repair put on the long nets of the bank
  pair capture registers; the one repair round left them (runs/signoff_release.rst).
- Static IR drop 2.20% on VDD against the block's 2% share (the 3% limit is
  met; VSS 1.71%): the grid was not re-dimensioned for the larger outline.
- Port register insertion 328.9 ps against the 300 ps of DR10, since the
  clock tree stage uses the set-up's clock wire value.
- Starting utilization 55.07% on the outline of record, which was fixed from
  the netlist with inferred clock gates before synthesis stopped inferring
  them.
- Size: 132,301 standard cells placed (104,980 synthesized, 28,506 registers) against about 50,000 planned.
- Constraint audits (sdc, constrained, exceptions, clocks): timed out after
  60 minutes in the sign-off command on this layout; cause not looked into.
- Release 1.0: `signoff run --release` has not been run on this record (a
  release run will not write the record, and a second whole run did not fit
  in the time). No release is tagged.
- Protocol rules 12 and 16: the RTL chains a job from the end PSN of the job
  before (not model-checked) and starts no job when a post names another
  plane on an open window with no job, so a window split over two planes that
  way is missed by the walk of the old plane (FR2, doc/protocol_models.rst).
- A post held for a placed job that waits for a plane still waits until a
  plane rises (FR5). Jobs of windows with spilled descriptors take longer
  since a post before placement moves the job's split (72 to 143 cycles for a
  window of 40 with full lanes); the failover figure does not show it.
- Three protocol-model counterexamples have no test of their own
  (doc/test_plan.rst), and three mutants of the failover and AXI units
  survived a draw on an earlier RTL.
- Hand-off views: the abstract LEF covers the keep-out on every layer, no
  timing view is written for shift mode, and the three SPEF corners are one
  extraction (the kit has one set of rules).
- The scan check does not see a clock gate whose enable stays unknown, and no
  structural test traces every gate's test enable to `scan_en`.

No locked limit was found to misstate the requirements.

## Targets and results

Figures from run signoff_release (commit da69ab2) unless the row says
otherwise; runs/signoff.csv holds the recorded figures and
[runs/signoff_release.rst](runs/signoff_release.rst) the report lines.

| Target | Requirement | Result | Met |
|---|---|---|---|
| Core clock, setup | 800 MHz at SS, 5% OCV, 35 ps uncertainty | +27.3 ps (func, SS); +247.5 ps at TT | yes |
| Hold | 8 ps uncertainty, SS and FF, both modes | +8.5 ps (func, FF); +1.5 ps (shift, FF) | yes |
| Slew, capacitance | Liberty's limits (0.32 ns slew) | 4 pins over the slew limit at SS, worst 0.426 ns, on buffers of the ECO's slew repair; capacitance met | no |
| Scan shift | 100 MHz, 16 chains within 10% | 16 chains of 1,781 or 1,782 flops; each shifted through in simulation of the routed netlist; shift setup +1,184.9 ps | yes |
| Port budgets | post 450, acknowledgment 625, AXI 680, reissue 560 ps, ring 4 ns | in the slack check, all met | yes |
| Port register insertion | 300 ps at SS (DR10) | 328.9 ps (clock tree stage) | no |
| Macro clock lead | at least 45 ps at FF (DR11) | 49.4 ps least | yes |
| Outline | die area at most 66,300 um2 | 291.600 x 209.520 um, 61,096.6 um2 | yes |
| Starting utilization | 54% over the core less the keep-out | 55.07% on the outline of record (fixed from the netlist with inferred clock gates, 54% then) | no |
| SLVT share | at most 35% of instances | 7.33% | yes |
| Static IR drop | at most 3% per rail, block share 2% | VDD 2.20%, VSS 1.71% | 3% yes; 2% share missed on VDD |
| Capacitance correlation | 90% of nets over 20 um within 10% | 50.5% placement, 54.8% clock tree, 68.5% global route | no |
| Layer median error | at most 5% on every layer and stage | within 5% on every layer and stage (largest -4.80%, M6 at placement) | yes |
| Slack correlation | stage slack at most 25 ps better than sign-off on the 1,000 worst endpoints | 137.4 ps placement, 167.1 ps clock tree | no |
| Throughput | at least 990 operations per 1,000 cycles | 1,000 (test=workload) | yes |
| Failover rate | at least 1,900 descriptors per 1,000 cycles | 1,520 (test=failover); 1,505 at a read latency of 64 cycles | no |
| Testbench | every run passes on RTL and netlists | 12 runs (21 sections) on the RTL, and on both netlists from four start states (gatesim 24 of 24) | yes |
| Coverage | lines and branches at least 90% | passes (3 of 3 items; 10 points left uncovered, listed by the run) | yes |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 18 of 20 in control (90%) | yes |
| Equivalence | routed netlist equal to the RTL | equal (6 of 6 items) | yes |
| DRC, LVS | no marker beyond a stock block's, every pin on its net | DRC 3 of 3, LVS 7 of 7 | yes |
| Power | for information | 79.7 mW on the workload at 800 MHz (macros by their stated power, an estimate); about 638 mW for eight instances | - |
| Size | about 50,000 placed cells | 132,301 standard cells placed (104,980 synthesized, 28,506 registers) | no |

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
| `make floorplan place cts groute route eco finish gds` | the layout stages, each redone only when its inputs' content changes |
| `make views` | hand-off views: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode |
| `make checks` | the own checks of targets that the sign-off command does not measure |
| `make signoff` | every stage from a clean checkout to GDS and views, then the sign-off command and the own checks; `SIGNOFF_FLAGS=--record` records the figures, and a release run (`--release`) needs a run of its own after it |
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
rumur (for `make model`) and Python 3. Synthesis, place and route, simulation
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
