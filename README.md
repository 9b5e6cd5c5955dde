# Triglyph-RDC

Triglyph-RDC is the retransmit descriptor cache of one transport engine of a
multi-plane RDMA NIC. It keeps the newest eight unacknowledged 128-bit
descriptors of up to 256 resident connections in eight SRAM banks, spills
older ones to per-connection rings in host memory over a 256-bit AXI4 master,
advances windows from four acknowledgment ports, and replays a dropped plane's
windows in PSN order on the surviving planes: host parts through two staging
buffers, on-chip parts straight from the banks over a read crossbar, with up
to 16 replay jobs in flight. It is hardened as one flat block (`rdc_top`) on
ASAP7 for 800 MHz, with 14 SRAM macros, and it is the first block of a flow
that later NIC blocks reuse.

![Placement density of the routed block](runs/layout_density.png)

The picture shows the routed block of run record_1_1b without its wires:
standard-cell density in 4 um bins (blue sparse, red dense), the fourteen
macros as hatched dark blocks (eight banks along the south edge, the two
staging buffers at the north-west, tag and state arrays in the centre), and
the empty keep-out at the south-east corner.
[runs/route_final.png](runs/route_final.png) shows the same block with its
wiring.

## Status

**Not signed off.** The capacitance share of the estimate before routing
misses its target: 39.8% of nets over 20 um within 10% at placement, 54.2%
after the clock tree and 68.5% at global route, against 90%, in run
record_1_1b. Three attempts at the estimate missed it; their figures and the
cause (the coupling of each net to its own neighbours, which no estimate
before routing sees) stand in the row cap_within10_pct of
[signoff/pending](signoff/pending) and in
[doc/own_checks.rst](doc/own_checks.rst), "Correlation of the run of
record". The hand-off and the release go on from the best routed database.

The RTL is frozen at commit 267b250: the crossbar failover design, whose
failover figure of 2,386 descriptors per 1,000 cycles meets the goal of
1,900, with eight faults found by tests at its ports repaired, each with a
testbench section. Its whole sign-off run of record, run record_1_1b at
commit be90cf8 ([runs/record_1_1b.rst](runs/record_1_1b.rst)), gave SIGNOFF
PASS from the sign-off command: 28 checks passed, and six had nothing to
judge. The release run of release 1.1, `signoff run signoff/rdc.toml
--release` at commit f7f213e on the same build (run release_1_1,
[runs/release_1_1.rst](runs/release_1_1.rst)), gave SIGNOFF PASS with 29
checks passed and every recorded figure measured again and equal, so release
1.1 is commit f7f213e with that build. After it, commit 466e9cb changes
only the testbench and its test plan, so that `rest_follow` reaches its case at
`REISSUE_DEPTH` 2 as well as 5; its bench, coverage, mutant and gate-level
checks passed again on the same build with equal figures (run
bench_rest_follow, [runs/bench_rest_follow.rst](runs/bench_rest_follow.rst)).
Also open against the project's own targets are the port register
insertion of DR10 and the size against the plan's figure. Release by release, what closed and what stays open is in
[doc/release_notes.rst](doc/release_notes.rst), and the items open against a
limit have rows in [signoff/pending](signoff/pending).

## Targets and results

Each row names its run. record_1_1b is the whole sign-off run of commit
be90cf8 (RTL frozen at 267b250), and runs/signoff.csv holds the figures that
it recorded. Rows marked "own checks" come from `make checks` and `make
check-abstract`, which `make signoff` ran on the final database of that run
after the sign-off command; "bench" rows come from its bench check.
[runs/record_1_1b.rst](runs/record_1_1b.rst) gives the log lines.

| Target | Requirement | Result | Run | Met |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | record_1_1b | yes |
| Release run | SIGNOFF PASS with `--release` | SIGNOFF PASS, 29 checks passed, 26 recorded figures equal | release_1_1 | yes |
| Core clock, setup | 800 MHz at SS, 5% OCV, 35 ps uncertainty | +18.5 ps (func, SS) | record_1_1b | yes |
| Hold | 8 ps uncertainty, FF, both modes | +11.3 ps (func and shift, FF) | record_1_1b | yes |
| Slew, capacitance | Liberty's limits (0.32 ns slew) | every item passed, both modes | record_1_1b | yes |
| Scan shift | 100 MHz, 16 chains within 10% | 16 chains of 1,899 flops shifted through in simulation of the final netlist; 369 clock gates traced to `scan_en` | record_1_1b (own checks) | yes |
| Port register insertion | 300 ps at SS (DR10) | 322.8 ps at the clock tree stage, held to the register tree's mean since the port budgets count from it (298.6 ps as built); 302.0 ps mean arrival in sign-off, port registers within 12.8 ps | record_1_1b | no |
| Macro clock lead | at least 45 ps at FF (DR11) | 52.7 ps least (clock tree stage) | record_1_1b | yes |
| Outline | die area at most 66,300 um2 | 303.696 x 218.160 um, 66,254 um2 | derived at 54% from the first crossbar netlist | yes |
| Starting utilization | 54% over the core less the keep-out | 53.98% | record_1_1b | yes |
| SLVT share | at most 35% of instances | 12.37% | record_1_1b (own checks) | yes |
| Static IR drop | at most 3% per rail, block share 2% | VDD 1.65%, VSS 1.36% | record_1_1b | yes |
| Constraint audits | sdc, constrained, exceptions, clocks | every item passed | record_1_1b | yes |
| Hand-off abstract | keep-out open below M8, every block shape covered | passes | record_1_1b (`make check-abstract`) | yes |
| Capacitance correlation | 90% of nets over 20 um within 10% | 39.8% placement, 54.2% clock tree, 68.5% global route | record_1_1b (own checks) | no |
| Layer median error | at most 5% on every layer and stage | every layer within 5% at every stage (worst M4 +4.97% at placement) | record_1_1b (own checks) | yes |
| Slack correlation | stage slack at most 25 ps better than sign-off on the 1,000 worst endpoints | -124.7 ps placement, -5.2 ps clock tree | record_1_1b (own checks) | yes |
| Throughput | at least 990 operations per 1,000 cycles | 1,000 (test=workload) | record_1_1b (bench) | yes |
| Failover rate | at least 1,900 descriptors per 1,000 cycles | 2,386 (test=failover, sign-off bench build); 1,968 at the latency bound of 70 cycles | record_1_1b (bench) | yes |
| Testbench | every run passes on RTL and netlists | 12 of 12 runs on the RTL (also in the four-state simulator); 24 of 24 on the synthesized and routed netlists | record_1_1b | yes |
| Coverage | lines and branches at least 90% | 99.65% lines, 98.68% branches | record_1_1b | yes |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20; survivors in the AXI read address slice's reset and the sequencer's burst row reset, neither visible at the ports (doc/test_plan.rst) | record_1_1b | yes |
| Equivalence, DRC, LVS | routed netlist equal to the RTL; no marker beyond a stock block's | every item passed | record_1_1b | yes |
| Power | for information | 79.5 mW on the workload at 800 MHz (macros by their stated power, an estimate) | record_1_1b | - |
| Size | about 50,000 placed cells | 155,566 standard cells in the final layout without taps and fill (118,002 synthesized) | record_1_1b | no |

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
| `make model` | the three protocol models (outside CI) |
| `make failover-estimate` | the cycle model of the failover path, at depths 4 to 6 and up to the latency bound (about 10 seconds) |
| `scripts/depth_sweep` | the failover run of the testbench at each `REISSUE_DEPTH` on a copy of the tree |
| `make mutant-formal` | the formal proofs of two sequencer mutants and the bounded check that must find a difference, written for the release 1.0 sequencer: its patches apply at commit 0895b03 (run record_closure) and not to the RTL of the current freeze (outside CI, about 16 minutes) |
| `make mutant-proofs` | equivalence proofs of mutants that no input at the ports can show, each unit against a patched copy, with cases that must differ (outside CI). On the frozen RTL the read address slice proof and its differing case pass, while the whole AXI engine proof and the burst row proof end undecided, and the staging buffer proofs' patches apply only at commit 0895b03 |

`build/` holds every product and is never committed. It may be a link to a
folder elsewhere.

The flow in `flow/` and `tools/` is shared with later blocks. What belongs to
this block is `design.json`, `constraints/` and `block/` (make variables,
layout settings, floorplan and placement scripts, the floorplan target
check), as [doc/flow.rst](doc/flow.rst) describes.

## Tools

The project needs the installed `signoff` command, which is its sign-off.
The block is signed off when one whole run of `make signoff` gives SIGNOFF
PASS at every level and the project's own checks (`make checks` and `make
check-abstract`, of the targets that the command does not measure) pass. It also needs the ASAP7 kit with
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
