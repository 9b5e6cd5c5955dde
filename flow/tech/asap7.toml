# KIT
[kit]
platform = "$FLOW_HOME/platforms/asap7"
liberty_dir = "lib/NLDM"
groups = [
  "asap7sc7p5t_AO_{vt}_{corner}_nldm_211120",
  "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122",
  "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120",
  "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120",
  "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123",
]
corners = ["SS", "TT", "FF"]
tech_lef = "lef/asap7_tech_1x_201209.lef"
cell_lef = "lef/asap7sc7p5t_28_{tag}_1x_220121a.lef"
cell_gds = "gds/asap7sc7p5t_28_{tag}_220121a.gds"
rc_script = "setRC.tcl"
extraction_rules = "rcx_patterns.rules"
macro_lef = "lef/{name}.lef"
macro_liberty = "lib/NLDM/{name}.lib"
site = "asap7sc7p5t"

# THRESHOLD FLAVOURS
# The cell name ends in the tag (NAND2x1_ASAP7_75t_SL is SLVT).
[[vt]]
name = "RVT"
tag = "R"
synthesis = true

[[vt]]
name = "LVT"
tag = "L"
synthesis = true

[[vt]]
name = "SLVT"
tag = "SL"
synthesis = false
max_share_pct = 35

# PRODUCTION CELLS
# Patterns match the cell name without its flavour tag.
[cells]
bar_fractional_drive = true
bar = [
  "DFFASRHQNx1",    # asynchronous set and clear, no scan twin
  "DFFHQx4",        # Q output, no scan twin
  "DFFLQx4",        # Q output, no scan twin
]
hold_only = ["HB*"]
synthesis_bar = [
  "SDF*",           # scan flops come from the swap after the floorplan
  "DHL*",
  "DLL*",           # latches only as scan lockups
]
clock_gate = "ICGx1"
tie_high = ["TIEHIx1", "H"]
tie_low = ["TIELOx1", "L"]
tap = "TAPCELL"
fill = ["FILLER", "FILLERxp5"]
decap = ["DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]

# LAYER RC
# Capacitance per layer blends the extraction rules' lone wire and crowded
# wire (a neighbour on each side at minimum pitch) by the occupancy. For the
# signal layers the occupancy is fitted so that the global route estimate
# meets extraction of routed layouts of this block, so it also carries the
# length that detailed routing moves between layers. M1, M8 and M9 carry no
# estimated signal wire and take the crowded value. Clock wires take the
# clock layer's rows with an occupancy of their own.
[rc]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
clock_layer = "M5"
clock_occupancy = 0.48            # fitted on the routed clock tree nets
signal_detour = 1.16              # global route length over Steiner length, median

[rc.occupancy]
M1 = 1.0
M2 = 0.83
M3 = 0.46
M4 = 0.49
M5 = 0.73
M6 = 0.72
M7 = 0.44
M8 = 1.0
M9 = 1.0

# The layout stages' estimates foretell extraction from a copy of the kit's
# rules with each metal's capacitance scaled by these factors, fitted so that
# the layer medians of the placement, clock tree and global route estimates
# meet extraction of this block's routed layout. Layers not named keep the
# kit's values.
[rc.forecast_scale]
M2 = 0.82
M3 = 0.89
M4 = 0.92
M5 = 0.99
M6 = 1.06
M7 = 1.06

# The placement stage's estimate takes the factors above times this one.
# Every layer factor moves the placement medians of all layers together, and
# nets routed mostly on M6 read about 8.6 points lower there than nets on M4
# (runs/estimate_forecast.rst, section Stage factor at placement), so that
# spread can only be centred. Placement reads 3 to 3.5 points lower than the
# clock tree stage with the same rules, which this factor takes up.
[rc.forecast_stage]
place = 1.03

# The global route stage scales each net's estimate by the occupancy of its
# guides: the sum over layers of the layer's share of the guide times its
# base plus the slope times the routed neighbours per track there. Fitted
# on this block's extraction (flow/occupancy_rc.py fit).
[rc.occupancy_fit]
M2 = 0.9450
M3 = 1.0757
M4 = 1.0363
M5 = 0.9624
M6 = 0.9017
M7 = 0.8840
slope = 0.0333

# Share of global route length per layer, for the placement estimate.
[rc.signal_mix]
M2 = 0.08
M3 = 0.14
M4 = 0.21
M5 = 0.15
M6 = 0.27
M7 = 0.15

# STAGE MARGINS
# Setup margin in ps that each stage adds to its own repair and reports. Each
# is the worst excess of stage slack over routed slack on the 1,000 worst
# routed endpoints of the flow's layouts, less the 25 ps that the
# specification allows, rounded up to 5 ps. Placement measures its excess
# with the clock plan below. The global and detailed route margins are not
# measured yet.
[margins]
place = 285
cts = 175
grt = 25
drt = 5

# CLOCK PLAN
# Insertion at SS in ps that the clock tree stage gives each kind of sink,
# late arrival, read off this block's routed tree. Placement times its ideal
# clocks with these. A clock gate that clocks more than gate_registers
# registers sits higher in the tree, gate_step earlier for each doubling.
# The early side is the late one times early_ratio, which carries the
# spread of the 5% derates less the median common path credit of the
# routed tree. input_hold_ratio is the delay at SS that hold repair puts on
# an input path per ps of its hold shortfall at SS under this plan.
[clock_plan]
register = 331
port_register = 329
macro = 218
gate = 300
gate_registers = 32
gate_step = 26
other_register = 327              # registers of the other clocks
register_transition = 30
other_register_transition = 15
early_ratio = 0.888
input_hold_ratio = 5.0
