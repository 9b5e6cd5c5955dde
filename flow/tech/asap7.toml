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
# Each value is the larger of the kit's correlated script and its extraction
# rules. A layer that the script leaves out or fills with a placeholder
# takes the extraction rules alone.
[rc]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
placeholder_capacitance = 1e-6

# STAGE MARGINS
# Setup margin in ps that each stage adds to its own repair and reports.
[margins]
place = 60
cts = 35
grt = 10
drt = 5
