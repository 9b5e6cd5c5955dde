# Triglyph-RDC

Triglyph-RDC is the retransmit descriptor cache of one transport engine of a
multi-plane RDMA NIC. It keeps the newest eight unacknowledged 128-bit
descriptors of up to 256 resident connections in eight SRAM banks, spills
older ones to per-connection rings in host memory over a 256-bit AXI4 master,
advances windows from four acknowledgment ports, and replays a dropped plane's
windows in PSN order on the surviving planes. It is hardened as one flat block
(`rdc_top`) on ASAP7 for 800 MHz, with 14 SRAM macros, and it is the first
block of a flow that later NIC blocks reuse.

![Routed layout of the block](runs/route_final.png)

The picture is the routed block of run signoff_final. The keep-out is the
empty square at the south-east corner, the eight banks run along the south
edge and the two staging buffers sit at the north-west.

## Status

**Not signed off.** The figures below come from commit 1106b95 (run
signoff_final in runs/). The whole sign-off run on the routed block passes
bench, coverage, mutants, equivalence, rtl, structure, crossings, placement,
macros, grid, routing, power, parasitics, corners, electrical, slack in both
modes at SS, TT and FF, LVS and DRC. It fails three items, each listed in
signoff/pending with its figure:

- gatesim: the backpressure run fails on both netlists from every start state
  (a descriptor owed a reissue is never sent), while the RTL passes it. The
  cause is not found.
- ir: the ground of the second tag array drops 3.61% against 3%, and both
  rails exceed the block's 2% share (VDD 2.72%).
- goals: the failover replay reaches 150 descriptors per 1,000 cycles against
  1,900, because the sequencer runs one job at a time.

The constraint audits (sdc, constrained, exceptions) and the clocks check of
that run had not finished when these figures were taken; the early run in CI
passes sdc, constrained and exceptions on the placed layout. The figures were
not recorded with `--record`, so the record check is open too.

Also open: pre-route capacitance correlation (30 to 55% of nets within 10%
against 90%), the block's size (94,338 placed cells against about 50,000
planned), one surviving mutant without a test (the sequencer's refetch
phase), and four rules of the protocol models that differ from the interface
note (doc/protocol_models.rst). RTL freeze has not been declared. The layer
RC estimates are fitted to the kit's extraction rules and lie below the kit's
own flow estimates on some layers; the pessimism sits in the stage margins
instead.

## Targets and results

Figures from run signoff_final (commit 1106b95) unless the row says otherwise.

| Target | Requirement | Result | Met |
|---|---|---|---|
| Core clock, setup | 800 MHz at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | +190.1 ps (func, SS) | yes |
| Hold | 8 ps uncertainty, SS and FF | +6.8 ps (func, FF); +26.0 ps (shift, SS) | yes |
| Scan shift | 100 MHz, 16 chains within 10% | 16 chains of 1,525 or 1,526 flops, each shifted through in simulation | yes |
| Port budgets | post 450, acknowledgment 625, AXI 680, reissue 560 ps, ring 4 ns | in the slack check, all met | yes |
| Port register insertion | 300 ps at SS | 310.8 ps, all registers 321.1 ps | near |
| Macro clock lead | at least 45 ps at FF | 50.1 ps least | yes |
| Starting utilization | 54% over the core less the keep-out | 54.19% | yes |
| SLVT share | at most 35% of instances | 4.69% | yes |
| Static IR drop | at most 3% per rail (block share 2%) | VDD 2.72%, VSS 3.61% | no |
| Capacitance correlation | 90% of nets over 20 um within 10% | 30.4% place, 32.8% clock tree, 55.2% global route | no |
| Layer median error | at most 5% on every layer | within 5% at global route; up to 10.3% at placement, 14.0% after the clock tree | no |
| Slack correlation | stage slack at most 25 ps better than sign-off on the 1,000 worst endpoints | -12.4 ps placement, -74.1 ps clock tree | yes |
| Throughput | at least 990 operations per 1,000 cycles | 1,000 (test=workload) | yes |
| Failover rate | at least 1,900 descriptors per 1,000 cycles | 150 (test=failover) | no |
| Testbench | every run passes on RTL and netlists | 12 of 12 on RTL; backpressure fails on both netlists | no |
| Coverage | lines and branches at least 90% | in the coverage check, passed | yes |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | yes |
| DRC, LVS | no marker, every pin on its net | pass | yes |
| Size | about 50,000 placed cells | 94,338 standard cells, 31,530 um2 of cells and macros | no |

REISSUE_DEPTH stays at 4: the first synthesis found no depth near the planned
size (72,540 to 78,413 cells over depths 2 to 6, runs/synth_first.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow
through global placement with its checks (unconstrained endpoints, constraints
that match nothing, illegal macros, unconnected supplies, the floorplan and
scan rules), equivalence of the placed netlist with the RTL, the SLVT count,
the early sign-off run on the placed layout, the reset X simulation and the
own checks' self-tests. It took 25 minutes on this machine while another run
shared it.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | the twelve testbench runs in the four-state simulator |
| `make synth`, `make equiv` | synthesis at SS and its equivalence with the RTL |
| `make floorplan place cts groute route eco finish gds` | the layout stages, each redone only when its inputs' content changes |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC |
| `make checks` | the own checks of targets that the sign-off command does not measure |
| `make signoff` | every stage from a clean checkout to GDS, then the sign-off command and the own checks |
| `make model` | the two protocol models (outside CI, about 14 minutes) |

`build/` holds every product and is never committed. It may be a link to a
folder elsewhere.

## Tools

The project needs the installed `signoff` command, which is its sign-off, the
ASAP7 kit with its flow platform under `$FLOW_HOME`, OpenROAD, Verilator,
Yosys, KLayout, rumur (for `make model`) and Python 3. Synthesis, place and
route, simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), which holds everything that names them.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan of the block, with
  floorplan, clocking, budgets and derivations
- [doc/interface.rst](doc/interface.rst): ports and registers, and the
  outcome wherever requests meet
- [doc/integration.rst](doc/integration.rst): notes for the chip
- [doc/design_review.rst](doc/design_review.rst): review findings and their
  covering tests
- [doc/test_plan.rst](doc/test_plan.rst), [doc/own_checks.rst](doc/own_checks.rst),
  [doc/protocol_models.rst](doc/protocol_models.rst)
- [runs/](runs/): the run table and a record of each run that decided
  something
- [signoff/pending](signoff/pending): every open item with its figure
