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

The picture shows the routed block of run crossbar_layout without its wires:
standard-cell density in 4 um bins (blue sparse, red dense), the fourteen
macros as hatched dark blocks (eight banks along the south edge, the two
staging buffers at the north-west, tag and state arrays in the centre), and
the empty keep-out at the south-east corner.
[runs/route_final.png](runs/route_final.png) shows the same block with its
wiring.

## Status

**Not signed off.** The RTL is frozen at commit ca6f298, the crossbar
failover design, whose failover figure of 2,386 descriptors per 1,000 cycles
meets the goal of 1,900 in the sign-off bench build. Its first layout, run
crossbar_layout ([runs/crossbar_layout.rst](runs/crossbar_layout.rst)), was
checked by the sign-off command's parasitics, slack and electrical checks
only; the whole sign-off of a clean build of the freeze (`make signoff
SIGNOFF_FLAGS=--record`) and the release run of release 1.1 have not been
made. The last whole run, run record_closure of commit 0895b03 (release 1.0
RTL), gave SIGNOFF FAIL with 26 checks passed and the failover goal failed.
Release by release, what closed and what stays open is in
[doc/release_notes.rst](doc/release_notes.rst), and every open item has a row
in [signoff/pending](signoff/pending).

## Targets and results

Each row names its run: crossbar_layout (the layout of the freeze, commit
545a32e with the ECO margin of 942f795, checked by sign-off's parasitics,
slack and electrical checks), the testbench runs of the freeze at commit
ca6f298 or later testbench commits, or record_closure (the whole run of
commit 0895b03, release 1.0 RTL) where the freeze has not been run yet.
runs/signoff.csv holds the figures recorded by the last whole run.

| Target | Requirement | Result | Run | Met |
|---|---|---|---|---|
| Core clock, setup | 800 MHz at SS, 5% OCV, 35 ps uncertainty | +42.9 ps (func, SS) | crossbar_layout | yes |
| Hold | 8 ps uncertainty, FF, both modes | +11.0 ps (func and shift, FF) | crossbar_layout | yes |
| Slew, capacitance | Liberty's limits (0.32 ns slew) | every item passed, both modes | crossbar_layout | yes |
| Scan shift | 100 MHz, 16 chains within 10% | 16 chains shifted through in simulation of the routed netlist | crossbar_layout | yes |
| Port register insertion | 300 ps at SS (DR10) | 298.0 ps (clock tree stage) | crossbar_layout | yes |
| Macro clock lead | at least 45 ps at FF (DR11) | 52.9 ps least (clock tree stage) | crossbar_layout | yes |
| Outline | die area at most 66,300 um2 | 303.696 x 218.160 um, 66,254 um2 | derived at 54% from the netlist of the freeze | yes |
| Starting utilization | 54% over the core less the keep-out | 53.92% | crossbar_layout | yes |
| SLVT share | at most 35% of instances | 12.89% | crossbar_layout | yes |
| Static IR drop | at most 3% per rail, block share 2% | VDD 1.63%, VSS 1.65% | crossbar_layout | yes |
| Constraint audits | sdc, constrained, exceptions, clocks | every item passed | record_closure (not run on the freeze) | yes |
| Capacitance correlation | 90% of nets over 20 um within 10% | 42.2% placement, 56.7% clock tree, 69.1% global route | crossbar_layout | no |
| Layer median error | at most 5% on every layer and stage | M4 +5.05% at placement; every other layer and stage within 5% | crossbar_layout | no |
| Slack correlation | stage slack at most 25 ps better than sign-off on the 1,000 worst endpoints | -99.5 ps placement, -70.8 ps clock tree | crossbar_layout | yes |
| Throughput | at least 990 operations per 1,000 cycles | 1,000 (test=workload) | testbench of the freeze | yes |
| Failover rate | at least 1,900 descriptors per 1,000 cycles | 2,386 (test=failover, sign-off bench build); 1,968 at the latency bound of 70 cycles | testbench of the freeze | yes |
| Testbench | every run passes on RTL and netlists | 12 of 12 runs on the RTL in both simulators; netlists not yet run | testbench of the freeze | RTL only |
| Coverage | lines and branches at least 90% | passes (3 of 3 items) | testbench of the freeze | yes |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 after busy_post_drop (29 of 30 before it) | testbench of the freeze | yes |
| Equivalence, DRC, LVS | routed netlist equal to the RTL; no marker beyond a stock block's | not run on the freeze; passed in record_closure | record_closure | - |
| Power | for information | 79.8 mW on the workload at 800 MHz (macros by their stated power, an estimate) | record_closure (not run on the freeze) | - |
| Size | about 50,000 placed cells | 147,708 standard cells in the final layout without taps and fill (118,182 synthesized, 30,374 registers) | crossbar_layout | no |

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
