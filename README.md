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
([runs/record_closure.rst](runs/record_closure.rst)): `make signoff
SIGNOFF_FLAGS=--record THREADS=6` in a clean checkout of commit 0895b03,
which rebuilt everything to GDS and views and ran the whole sign-off command
in both modes at SS, TT and FF. Its verdict was SIGNOFF FAIL with 26 checks
passed. The failover goal failed at 1,520 descriptors per 1,000 cycles
against 1,900, and the electrical check failed only on a stale pending row
that was then removed. The RTL freeze of release 1.0 is lifted for the
fourth failover design (on-chip descriptors over the bank read crossbar),
which is not yet in a whole run. What closed and what stays open, release by
release, is in [doc/release_notes.rst](doc/release_notes.rst), and every open
item has a row in [signoff/pending](signoff/pending).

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
