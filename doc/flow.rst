Implementation flow
===================

The flow takes a block from its RTL to GDS and the hand-off views on ASAP7.
It builds a technology set-up from the installed kit, synthesizes at SS, and
then runs one layout session a stage, from the floorplan through scan
stitching, placement, clock tree, routing and the ECO rounds to the finished
layout. Triglyph-RDC is the first block on it, and the values of the set-up
were fitted on that block.

We keep the flow apart from the block. The block's own files are its design
description, its constraints and the folder ``block/``. The set-up, every
stage, the ECO rounds and the own checks read the block only through the
variables that those files set, and none of them names an instance, net, pin,
port or macro of the block. A later block runs the same scripts by putting
its own files in their place. ``make check-generic``, which CI runs, looks
for the block's top, modules, instances, macros and ports in every script
and make file of the flow and fails on any line that names one. Internal
net names are not looked for, since many of them are common words.

Block files
-----------

.. list-table::
   :header-rows: 1

   * - File
     - Form
     - Contents
   * - ``design.json``
     - the design description (JSON), at the top of the checkout because the
       sign-off configuration names it there
     - top, RTL files in compile order, clocks with their periods, resets with
       their active level (first reset with the first clock), macro names,
       testbench top, files and runs
   * - ``constraints/``
     - one SDC a mode
     - the functional constraints, which synthesis and every stage read, and
       the shift constraints, which the shift ECO round and sign-off read
   * - ``block/NAME.mk``
     - make variables
     - see below
   * - ``block/NAME.tcl``
     - Tcl variables, by stage
     - see below
   * - ``block/floorplan.tcl``
     - Tcl in OpenROAD's commands, sourced by the floorplan stage
     - keep-out, macro placement, taps, pin access, pins, power grid and the
       feed points for the IR-drop run
   * - ``block/place.tcl``
     - Tcl, sourced by the placement stage before global placement
     - blockages that global placement must see (the bank channel mouths)
   * - ``block/check_floorplan.py``
     - Python, run in CI
     - the block's floorplan and scan targets held against the placed DEF
       and against the settings
   * - ``signoff/NAME.toml``
     - sign-off configuration
     - modes, macros, power sources, port budgets in shift mode
   * - optional TOML named by ``BLOCK_TECH_RULES``
     - ``[rc]``, ``[margins]`` and ``[clock_plan]`` tables in the form of the
       set-up's rules
     - the block's own layer RC and estimate fits, stage margins and clock
       plan

The block's protocol models (``block/model.mk``) and its testbench sit
beside these files but are not part of the flow.

The make include sets these variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Use
     - This block
   * - ``TOP``
     - top module
     - ``rdc_top``
   * - ``BLOCK_DESIGN``, ``BLOCK_SETTINGS``, ``BLOCK_LAYOUT_FILES``
     - the description, the Tcl settings, and every block file that a layout
       stage reads (each stage runs again when one changes)
     - ``design.json``, ``block/rdc.tcl``, the three Tcl files
   * - ``BLOCK_SDC``, ``BLOCK_SHIFT_SDC``
     - constraints by mode
     - ``constraints/rdc_func.sdc``, ``constraints/rdc_shift.sdc``
   * - ``BLOCK_CLOCKS``, ``BLOCK_SCAN_ENABLE``, ``BLOCK_SCAN_IN``,
       ``BLOCK_SCAN_OUT``, ``BLOCK_SCAN_CHAINS``
     - clocks and scan ports for the equivalence check and the scan check
     - ``clk ring_clk``, ``scan_en``, ``scan_in``, ``scan_out``, 16
   * - ``BLOCK_CONTROL_OUTPUTS``, ``BLOCK_OUTPUT_DOMAINS``
     - outputs that must be known after reset, and those of a clock other
       than the first
     - valid, ready and AXI handshake outputs, ``ring_clk=^ring_``
   * - ``SYNTH_PARAMETERS``
     - parameters for a synthesis trial
     - ``REISSUE_DEPTH`` when given
   * - ``BLOCK_BLACK_BOXES``
     - macros without layout in the GDS merge
     - the fake SRAMs of the kit
   * - ``SIM_TOP``, ``SIM_RUNS``, ``SIM_BENCH``, ``SIM_PACKAGE``,
       ``SIM_INCLUDE``, ``SIM_PERIOD``, ``SIM_ARGS_run``
     - testbench runs
     - twelve runs of ``rdc_tb``
   * - ``SIGNOFF_CONFIG``, ``SIGNOFF_NAME``
     - sign-off configuration and its level name
     - ``signoff/rdc.toml``, ``rdc``
   * - ``BLOCK_TECH_RULES``
     - the block's own layer RC, estimate fits, margins and clock plan
     - empty

The Tcl settings, which every stage sources first:

.. list-table::
   :header-rows: 1

   * - Variable
     - Stage
     - Meaning
     - This block
   * - ``block_top``, ``block_clock``, ``block_clocks``, ``block_resets``
     - all
     - top, the clock that port budgets count from, every clock port, the
       reset ports
     - ``rdc_top``, ``clk``, ``clk ring_clk``, ``rst_n ring_rst_n``
   * - ``utilization``, ``aspect``, ``core_margin``
     - floorplan
     - cells, taps and macros over the core less the keep-out, width over
       height, core to die edge in um
     - 0.54, 1.4, 2.16
   * - ``keepout``
     - floorplan
     - side of the square corner keep-out in um, taken off the core area
       (0 for none)
     - 35.0
   * - ``chain_count``, ``scan_order``
     - scan
     - chains, and each clock with its serpentine bands in chain order
     - 16, ``ring_clk 8 clk 32``
   * - ``scan_enable``, ``scan_in``, ``scan_out``
     - scan, global route
     - scan ports (``scan_in[0]`` and so on)
     - ``scan_en``, ``scan_in``, ``scan_out``
   * - ``cts_port_exclude``
     - clock tree
     - port patterns whose registers are not port registers
     - clocks, resets, scan and ring ports
   * - ``cts_macro_lead``
     - clock tree
     - least lead of a macro clock over its input flops at FF, ps
     - 45.0
   * - ``cts_aligned_clocks``
     - clock tree
     - clocks whose trees are brought to the core insertion for shift mode
     - ``ring_clk``
   * - ``signal_layers``, ``clock_layers``
     - floorplan to ECO
     - routing layers
     - M2-M7, M4-M7

The block's floorplan script runs after the generic stage has sized the
core, made the rows and laid the kit's tracks. It finds its objects by query
and must leave every macro placed and fixed, every row piece tapped, every
pin placed and the power grid built. It may use the stage's variables
(``block``, ``dbu``, ``core_x0`` to ``core_y1``, ``die_width``,
``die_height``, ``site_width``, ``tap_master``, ``results``) and the
procedures of ``flow/layout_util.tcl``.

Stages
------

Each layout stage is one session of the router that reads the database of
the stage before and writes its own, with a DEF beside it. A stage runs
again only when the content of its inputs or its settings change.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Writes (in ``build/``)
   * - ``tech``
     - ``flow/tech/setup.py``
     - the kit, the set-up's rules, the macro names of the description,
       the block's rules if any
     - ``tech/``: Liberty, cell lists, layer RC, Tcl and make variables
   * - ``synth``
     - the synthesis script in ``tools/``
     - RTL, functional SDC, synthesis cells at SS
     - ``synth/TOP.v``, its SDC and the equivalence hints
   * - ``floorplan``
     - ``flow/2_floorplan.tcl``
     - netlist, ``block/floorplan.tcl``
     - ``layout/2_floorplan.odb``, ``.def``, ``power_sources.toml``
   * - ``scan``
     - ``flow/3_scan.tcl``
     - floorplan database
     - ``3_scan.odb``, ``.def``, ``.v``, the chain lines of its log
   * - ``place``
     - ``flow/3_place.tcl``
     - scan database, functional SDC, ``block/place.tcl``
     - ``3_place.odb``, ``.def``, ``.v``
   * - ``cts``
     - ``flow/4_cts.tcl``
     - placed database, SS and FF
     - ``4_cts.odb``, ``.def``, ``.v``, clock reports
   * - ``groute``
     - ``flow/5_groute.tcl``
     - clock tree database
     - ``5_1_groute.odb``, ``.def``, ``.guide``
   * - ``route``
     - ``flow/5_route.tcl``
     - global route database, extraction rules
     - ``5_2_route.odb``, ``.def``
   * - ``eco``
     - ``flow/6_eco.tcl``, ``flow/6_eco_shift.tcl``
     - routed database, both SDC files
     - ``6_eco.odb``, ``.def``
   * - ``finish``
     - ``flow/7_finish.tcl``
     - ECO database
     - ``6_final.odb``, ``.def``, ``.v``, SPEF per corner, SDC
   * - ``gds``
     - ``scripts/def_to_gds.py``
     - final DEF, kit GDS
     - ``6_final.gds``
   * - ``views``
     - ``flow/7_views.tcl``, once for each corner and mode,
       ``flow/abstract_keepouts.py``
     - final database and SPEF, both SDC files
     - ``views/``: Liberty per corner and mode, LEF, SDC, and copies of the
       GDS, netlist, DEF and SPEF

The route stage starts only from a global route without overflow and with
setup within 100 ps of met at SS, stage margin included, which is about what
the ECO round has been seen to win back. Before its first round, the ECO stage
delays the clock of each clock gate whose enable misses setup by a buffer ahead
of its clock pin, up to three, while the paths that leave the gated registers
keep 20 ps; a gate reaches its clock earlier than the registers by the depth
of its gated branch, which a late enable cannot afford. ``make ci`` runs
the flow through ``place`` with ``flow/check_place.tcl`` (macros fixed and
legal, every supply pin connected, no constraint that names nothing) and
``block/check_floorplan.py``.

Technology set-up
-----------------

``make tech`` reads the installed kit under ``$FLOW_HOME/platforms/asap7``
and writes everything into ``build/tech``. We commit only the rules
(``flow/tech/asap7.toml``) and the scripts. The set-up only removes cells
and tightens values, so the kit's rule decks and extraction rules apply to
every layout built with it. It loads RVT, LVT and SLVT at SS, TT and FF.

The cell list follows these rules:

- A cell whose drive strength is not a whole number (``xp33``, ``xp5``,
  ``x1p5`` and the like) is barred.
- Three flops without a scan twin (``DFFASRHQNx1``, ``DFFHQx4``,
  ``DFFLQx4``) are barred.
- The delay cells ``HB1xp67`` to ``HB4xp67`` are fractional too, but they
  are the cells built for hold repair. They form a list of their own that
  only the hold repair steps free, each for its own run.
- Synthesis uses RVT and LVT alone, and no scan flops or latches, which come
  from the scan stage.
- Every layout step may use SLVT, which is held to 35% of the instances by
  the own checks.

In the set-up of run flow_split the kit's 606 library cells give 390
production cells, 232 synthesis cells, 12 hold-only cells and 204 barred
ones.

Layer RC
--------

Every value comes from the kit's extraction rules, so that an estimate aims
at what extraction will find. Pessimism is added by the stage margins, never
by the wire values.

- Resistance per layer is the rules' value for a minimum-width wire. Vias
  keep the kit's script values, since the rules give none.
- Capacitance per layer blends the rules' lone wire (widest spacing) and
  crowded wire (a neighbour on each side at minimum pitch) by an occupancy
  per layer::

     c = lone + occupancy x (crowded - lone)

- Placement knows no layers. Its signal value is the mix of the layer
  values weighted by the share of global route length on each layer, times
  the median ratio of global route length to Steiner length (the detour).
- Clock wires take the M5 values with an occupancy of their own, since
  clock nets have fewer neighbours.

The occupancies, the mix and the detour were fitted on two routed layouts of
Triglyph-RDC (the trial and the first route of the calibration run, 14,841
and 16,840 nets over 20 um). The occupancy of each signal layer was iterated
until the median error of the global route estimate against extraction was
zero on that layer. Three later layouts, which the fit did not see, came out
with every layer median at global route within 3.1%. M1, M8 and M9 carry no
estimated signal wire and take the crowded value.

.. list-table::
   :header-rows: 1

   * - Layer
     - Lone (fF/um)
     - Crowded (fF/um)
     - Occupancy
     - Capacitance (fF/um)
     - Resistance (kOhm/um)
   * - M2
     - 0.068
     - 0.158
     - 0.83
     - 0.142
     - 0.0297
   * - M3
     - 0.068
     - 0.202
     - 0.46
     - 0.129
     - 0.0313
   * - M4
     - 0.079
     - 0.224
     - 0.49
     - 0.150
     - 0.0180
   * - M5
     - 0.076
     - 0.227
     - 0.73
     - 0.186
     - 0.0190
   * - M6
     - 0.072
     - 0.217
     - 0.72
     - 0.176
     - 0.0119
   * - M7
     - 0.076
     - 0.238
     - 0.44
     - 0.147
     - 0.0125
   * - signal (mix of M2 to M7, detour 1.16)
     -
     -
     -
     - 0.184
     - 0.0214
   * - clock (M5)
     -
     -
     - 0.48
     - 0.148
     - 0.0190

The set-up writes the same table to ``build/tech/layer_rc.csv``. The tree
builder and the repair steps use these values. The stage estimates instead
foretell extraction from ``build/tech/estimate.rules``, the kit's rules with
each metal's capacitance scaled by ``[rc.forecast_scale]``, through a hook
of the router. The placement stage scales them once more by
``[rc.forecast_stage]`` (1.03, ``build/tech/estimate_place.rules``), since
placement reads 3 to 3.5 points lower than the clock tree stage with the same
rules. The global route stage also scales each net by the routed
occupancy along its guides (``[rc.occupancy_fit]``, ``flow/occupancy_rc.py``).
On this block that puts 51%, 54% and 68% of nets over 20 um within 10% at
placement, clock tree and global route, with every layer median within 5%
but M6 at placement (-5.3%, run stage_margins_c). No stage reaches 90%: the spread of capacitance
per um between nets on one layer (0.12 to 0.24 fF/um, 5th to 95th
percentile) comes from the coupling to each net's own neighbours, which no
estimate before routing sees. The records *Wire estimates from the
extraction rules* and *Global route estimate scaled by routed occupancy* in
``runs/`` give the figures.

Stage margins
-------------

Each layout stage repairs and reports setup against a fixed margin on top of
the 35 ps uncertainty of the constraints. The margin stands for what the
stage cannot see yet and sign-off will. The requirement bounds every one of
the 1,000 worst sign-off endpoints, so a margin is set by the worst one::

   excess = stage slack - sign-off slack        (per endpoint, margin left out)
   margin = worst excess - 25 ps, rounded up to 5 ps

Placement first models its ideal clocks with the clock plan of the set-up
(``[clock_plan]``): the insertion that the tree builds for registers, port
registers, macro clock pins, clock gates by the number of registers they
clock, and the registers of other clocks, late for launch and 0.888 of it
early, a clock slew, and the hold delay that short input paths will get.
After global placement it moves every clock gate to the centre of its
registers, where the tree builder will put it, so that the enable wire is
timed before the tree. The margins are 285 ps at placement, 175 ps after the clock tree, 25 ps at
global route and 5 ps after detailed routing. The specification derives
them (Timing budgets, Stage margins), and the records *Stage margins from a
clock plan, and the clock wire value* and *Stage margins on the sixteen-job
layout* in ``runs/`` give the runs. ``scripts/slack_parts`` splits a
layout's excess into its parts.

A later block
-------------

A later block copies no flow file. It supplies its own design description,
constraints, ``block/NAME.mk`` and ``block/NAME.tcl``, floorplan and
placement scripts, floorplan target check and sign-off configuration, and
replaces this block's. The first run uses the flow's layer RC and margins,
which were fitted on Triglyph-RDC, so its correlation figures are only a
first estimate. From its first routed layout we refit both:

#. Build through ``finish`` and run sign-off, or let ``make check-slack``
   time the routed DEF itself.
#. Run ``make check-cap``. It writes the median error of each layer at each
   stage to ``build/checks/cap/cap_correlation.csv``.
#. For each signal layer, take the global route median error ``e`` (as a
   fraction, where the file gives percent) and the present capacitance ``c``
   with the lone and crowded values of ``build/tech/layer_rc.csv``, and set::

      occupancy = (c / (1 + e) - lone) / (crowded - lone)

   Put the occupancies into a ``[rc.occupancy]`` table of the block's rules
   file, which replaces the flow's table whole and so lists every layer
   (M1, M8 and M9 at 1.0). Run ``make tech check-cap`` again and repeat
   until every layer median at global route is within 1%. Only the
   estimates are redone, not the layout.
#. Refit the placement mix and detour in the same way, as shares of global
   route length per layer and the median ratio of global route to Steiner
   length. No script in the project measures these yet. The calibration run
   measured the per-layer length by estimating the global route database
   once per layer with unit capacitance on that layer alone.
#. Refit ``[rc.forecast_scale]`` so that the layer medians of all three
   stages in ``cap_correlation.csv`` come near zero, a few per cent per round.
   Then run ``flow/occupancy_rc.py fit`` on the global route stage's
   ``occupancy/estimate_SS.spef``, its guides and the check's
   ``extracted.spef``, and put what it prints into ``[rc.occupancy_fit]``.
#. Read the clock arrival of each kind of sink off the routed layout at SS
   and put it into a ``[clock_plan]`` table.
#. Run ``make check-slack``. It prints the worst optimism of each stage,
   which is the worst excess less the stage's current margin. The new margin
   is that optimism plus the current margin, less 25 ps, rounded up to 5 ps.
   Put it into a ``[margins]`` table.
#. Name the file in ``BLOCK_TECH_RULES``. The set-up then takes the block's
   ``[rc]``, ``[margins]`` and ``[clock_plan]`` values and refuses any other
   table, so the kit, the corners and the cell list stay as the flow has
   them. Every stage runs again, since the set-up's outputs changed.
#. Build a second layout with the new values and record both correlation
   figures per layer and stage.

Known limits
------------

- Synthesis infers no clock gates. With inference on, it put gates behind
  the RTL's own gates, and the clock tree stage's port branch then clocked
  such an inner gate straight from the port clock, past the outer gate, which
  changed the function (equivalence failed on 432 registers). The port
  branch handles one level of gating only.
- The scan stage opens the test enable of every clock gate whose test enable
  is tied low (runs/scan_gates.rst), and stops on one driven from anything
  else than the scan enable.
- The abstract opens only a keep-out that the floorplan marks as a hard
  placement blockage with routing obstructions over the same box. Any other
  area that the block leaves free stays covered on every layer in use.
- Every stage keeps the thread count among its settings, so a layout built at
  one ``LAYOUT_THREADS`` is built again from the floorplan when make is called
  with another. To write the views alone at a lower count from a finished
  layout and its GDS, mark the stages before them as done:
  ``make views LAYOUT_THREADS=2 -o finish -o gds``.

Checking the split
------------------

The flow was split from the block's files by moving code, with the block's
names turned into variables. Run flow_split built synthesis, floorplan, scan
and placement at two threads with the split flow and with the flow before
the split, and then the rest of the layout at four threads. The netlist, the
DEF of every stage, the final netlist and the SPEF came out byte for byte
the same (96,170 placed components with the 14 macros at the same places,
and 176.3 ps of setup slack at SS in the finished layout).
