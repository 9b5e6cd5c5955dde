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

The picture is the routed block of run signoff_record. The keep-out is the
empty square at the south-east corner, the eight banks run along the south
edge and the two staging buffers sit at the north-west.

## Status

**Not signed off.** The RTL is frozen at commit 9091f04 with the testbench of
a8e7b87; later RTL changes need a reason from a report, a review or a failing
test, named in their commit.

The figures below come from run signoff_record: `make signoff
SIGNOFF_FLAGS=--record THREADS=8` in a clean checkout of commit 4a45d5b, which
rebuilt everything from the technology set-up to GDS and the hand-off views
and then ran the whole sign-off in both modes at SS, TT and FF
(runs/signoff_record.rst, figures in runs/signoff.csv). Its verdict:

    SIGNOFF FAIL rdc (not signed off): 25 passed; failed: slack, electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

It passes bench, coverage, mutants, gatesim (both netlists, four start
states), size, design, structure, crossings, equiv, rtl, placement, macros,
grid, routing, power, ir, parasitics, corners, clocks, sdc, constrained,
exceptions, LVS and DRC. It fails:

- electrical: twelve pins over the 0.32 ns slew limit at SS (worst 0.358 ns),
- slack: hold in shift mode at FF, 24 endpoints on the clk to ring_clk
  crossings (worst -2.8 ps),
- goals: the failover replay reaches 150 descriptors per 1,000 cycles against
  1,900.

The own checks ran after it on the same layout: SLVT share 5.43%, all 16
chains shifted through in simulation, no control output unknown after reset
and slack correlation within its bar, all met; capacitance correlation
missed. `make signoff` therefore exits with an error.

The first two come from the flow, which had timed its route and ECO stages
on global-route estimates and never read the shift constraints. The flow of
commit 2b217aa fixes both, and a sign-off run of parasitics, slack and
electrical on a layout of that flow passes them (setup +184.4 ps, hold
+8.6 ps, shift hold at FF +8.6 ps, runs/eco_extraction.rst). No whole
run of that flow has been made yet, so both stay in signoff/pending.

The failover goal needs a sequencer with many jobs in flight. A trial one
reached 1,940 with every run passing, for 28,400 more cells, and is not in the
frozen RTL (runs/failover_trial.rst).

Closed since the first pass: the static drop (3.61% to 1.57%, runs/ir_grid.rst),
the netlist-only backpressure failure (a signed way index,
runs/gatesim_backpressure.rst), the constraint audits, which now finish, and
coverage in CI. Design faults found and fixed on the way: a read that could
leave ahead of an overlapping spill, a race between a victim choice and a
post to a down plane, a job that could start on a down plane, and two cases
of posts that were never replayed. Each has a section of the testbench or an
assertion in the RTL.

Also open, each in signoff/pending or the documents:

- Pre-route capacitance correlation: 32 to 57% of nets within 10% against
  90%, and layer medians beyond 5% at placement and after the clock tree.
  The slack correlation is met.
- Size: 97,340 placed standard cells against about 50,000 planned
  (79,277 synthesized, 24,236 registers).
- A mutant of the sequencer's refetch phase that survived an earlier draw
  is reached by no run (doc/test_plan.rst). The draw of this run left no
  survivor.
- The race between a victim choice and a post to a down plane is checked by
  assertions in every run, but no directed run reaches it with the four-way
  victim order.
- The RTL judges a post's plane only when the post is applied, while the
  interface note also asks for a job when the plane was down at the transfer.
- Three rules of the protocol models differ from the Failover section of the
  specification: a chained job starts from the base, a job that takes a plane
  other than that of a post accepted since its state read is chained, and the
  walk marks a slot held only by ended jobs (doc/protocol_models.rst).

No locked limit was found to misstate the requirements.

## Targets and results

Figures from run signoff_record (commit 4a45d5b) unless the row says
otherwise.

| Target | Requirement | Result | Met |
|---|---|---|---|
| Core clock, setup | 800 MHz at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | +197.1 ps (func, SS) | yes |
| Hold | 8 ps uncertainty, SS and FF | +7.7 ps (func, FF); -2.8 ps (shift, FF); +8.6 ps shift at FF with the flow of 2b217aa (runs/eco_extraction.rst) | no |
| Slew | Liberty's 0.32 ns | 12 pins over at SS; none with the flow of 2b217aa | no |
| Scan shift | 100 MHz, 16 chains within 10% | 16 chains of 1,514 or 1,515 flops, each shifted through in simulation; shift setup +1108.7 ps | yes |
| Port budgets | post 450, acknowledgment 625, AXI 680, reissue 560 ps, ring 4 ns | in the slack check, all met; port skew 18.0 ps | yes |
| Port register insertion | 300 ps at SS (DR10) | 299.5 ps, all registers 313.7 ps (clock tree stage) | yes |
| Macro clock lead | at least 45 ps at FF (DR11) | 52.8 ps least, two buffer stages ahead of the register tree | yes |
| Starting utilization | 54% over the core less the keep-out | 54% by the floorplan script; 58.7% placed with taps and macros | yes |
| SLVT share | at most 35% of instances | 5.43% | yes |
| Static IR drop | at most 3% per rail (block share 2%) | 1.57% worst rail | yes |
| Capacitance correlation | 90% of nets over 20 um within 10% | 32.4% placement, 32.0% clock tree, 57.4% global route | no |
| Layer median error | at most 5% on every layer | within 5% at global route; up to 13.2% at placement, 16.8% after the clock tree | no |
| Slack correlation | stage slack at most 25 ps better than sign-off on the 1,000 worst endpoints | -0.1 ps placement, -46.7 ps clock tree | yes |
| Throughput | at least 990 operations per 1,000 cycles | 1,000 (test=workload) | yes |
| Failover rate | at least 1,900 descriptors per 1,000 cycles | 150 (test=failover); 1,940 in a trial sequencer | no |
| Testbench | every run passes on RTL and netlists | 12 runs (15 sections) on RTL and both netlists | yes |
| Coverage | lines and branches at least 90% | lines 99.0%, branches 97.8% | yes |
| Mutants | 85% of 30, 70% of 20 control | 96.7%, 100.0% | yes |
| DRC, LVS | no marker beyond a stock block's, every pin on its net | pass | yes |
| Power | for information | 71.9 mW on the workload at 800 MHz (macros by their stated power, an estimate) | - |
| Size | about 50,000 placed cells | 97,340 standard cells, 31,441 um2 of cells and macros | no |

REISSUE_DEPTH stays at 4: the first synthesis found no depth near the planned
size (runs/synth_first.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow
through global placement with its checks (unconstrained endpoints, constraints
that match nothing, illegal macros, unconnected supplies, the floorplan and
scan rules), equivalence of the placed netlist with the RTL, the SLVT count,
the early sign-off run on the placed layout, the reset X simulation and the
own checks' self-tests. It took 25 minutes on this machine while another run
shared it, before coverage joined it.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | the twelve testbench runs, three of them with a second section, in the four-state simulator |
| `make synth`, `make equiv` | synthesis at SS and its equivalence with the RTL |
| `make floorplan place cts groute route eco finish gds` | the layout stages, each redone only when its inputs' content changes |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC |
| `make checks` | the own checks of targets that the sign-off command does not measure |
| `make signoff` | every stage from a clean checkout to GDS, then the sign-off command and the own checks; `SIGNOFF_FLAGS=--record` records the figures |
| `make model` | the two protocol models (outside CI, about 17 minutes on three threads) |

`build/` holds every product and is never committed. It may be a link to a
folder elsewhere.

The flow in `flow/` and `tools/` is shared with later blocks. What belongs to
this block is `design.json`, `constraints/` and `block/` (make variables,
layout settings, floorplan and placement scripts, the floorplan target
check), as [doc/flow.rst](doc/flow.rst) describes.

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
- [doc/flow.rst](doc/flow.rst): the flow, the files a block supplies, the
  technology set-up, layer RC and stage margins
- [doc/design_review.rst](doc/design_review.rst): review findings and their
  covering tests
- [doc/test_plan.rst](doc/test_plan.rst), [doc/own_checks.rst](doc/own_checks.rst),
  [doc/protocol_models.rst](doc/protocol_models.rst)
- [runs/](runs/): the run table and a record of each run that decided
  something
- [signoff/pending](signoff/pending): every open item with its figure
