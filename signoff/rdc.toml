include = "signoff/rdc.limits.toml"
design = "design.json"
# The block has 130,000 placed cells against about 50,000 planned. The
# audit session of the functional constraints at SS traces each of its 1,885
# ports by itself and took 118 minutes in one run and over 120 in another on
# the same build, so every time-out of the command is tripled.
patience = 3

[vars]
layout = "build/layout"

[files]
synth = "build/synth/rdc_top.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rdc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdc_shift.sdc"]

# SHIFT BUDGETS
# The specification sets no budget for the functional ports in shift mode.
# The tester holds them there, and they take the scan ports' 2.5 ns so that
# every port register stays constrained.
[[timing.port]]
name = "post_*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
modes = ["shift"]

[[timing.port]]
name = "plane_*"
input_ns = [0.0, 2.5]
modes = ["shift"]

[[timing.port]]
name = "ack*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
modes = ["shift"]

[[timing.port]]
name = "reissue*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
modes = ["shift"]

[[timing.port]]
name = "axi_*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
modes = ["shift"]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 2.5]
modes = ["shift"]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 2.5]
modes = ["shift"]

# MACROS
# The kit gives typical views only. The register files and the fill buffer
# ship no usable model, so every macro takes the project's own.
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["macros/fakeram7_64x256.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset enters a two-flop synchronizer in its own domain and acts synchronously after it"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_ring.commit_request*", "u_ring.commit_ack*",
  "u_ring.copy_request*", "u_ring.copy_ack*",
  "u_core_reset.sync_n*",
]
reason = "request and acknowledge levels of the geometry and counter handshakes, and the core reset as the ring domain sees it"

[[crossing]]
scheme = "qualified"
from = ["u_ring.commit_bus*", "u_ring.commit_result*", "u_ring.copy_bus*"]
reason = "held stable while their request or acknowledge is up, and bounded by set_max_delay of one core period"

# ALLOWED STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the ring_clk domain to the clk domain; open while ring_clk is low, transparent in shift only"

[[allow]]
what = "unread_input"
names = ["post_data[155]", "post_data[156]", "post_data[157]", "post_data[158]", "post_data[159]"]
reason = "reserved post bits, ignored by the interface"

[[allow]]
what = "unread_input"
names = [
  "ack0_data[56]", "ack0_data[57]", "ack0_data[58]", "ack0_data[59]", "ack0_data[60]", "ack0_data[61]", "ack0_data[62]", "ack0_data[63]",
  "ack1_data[56]", "ack1_data[57]", "ack1_data[58]", "ack1_data[59]", "ack1_data[60]", "ack1_data[61]", "ack1_data[62]", "ack1_data[63]",
  "ack2_data[56]", "ack2_data[57]", "ack2_data[58]", "ack2_data[59]", "ack2_data[60]", "ack2_data[61]", "ack2_data[62]", "ack2_data[63]",
  "ack3_data[56]", "ack3_data[57]", "ack3_data[58]", "ack3_data[59]", "ack3_data[60]", "ack3_data[61]", "ack3_data[62]", "ack3_data[63]",
]
reason = "reserved acknowledgment bits, ignored by the interface"

[[allow]]
what = "unread_input"
names = [
  "ack0_data[48]", "ack0_data[49]", "ack0_data[50]", "ack0_data[51]", "ack0_data[52]",
  "ack1_data[48]", "ack1_data[49]", "ack1_data[50]", "ack1_data[51]", "ack1_data[52]",
  "ack2_data[48]", "ack2_data[49]", "ack2_data[50]", "ack2_data[51]", "ack2_data[52]",
  "ack3_data[48]", "ack3_data[49]", "ack3_data[50]", "ack3_data[51]", "ack3_data[52]",
]
reason = "only syndrome bits 55:53 decide, so the low syndrome bits are not used"

# POWER
# Feed points on every M9 strap at the 21.6 um pitch that the chip grid
# guarantees; block/floorplan.tcl writes the same list from the strap
# positions into build/layout/power_sources.toml.
[power]
sources.VDD = [
  ["M9", 290.960, 12.951], ["M9", 290.960, 34.551], ["M9", 290.960, 56.151], ["M9", 290.960, 77.751],
  ["M9", 290.960, 99.351], ["M9", 290.960, 120.951], ["M9", 290.960, 142.551], ["M9", 290.960, 164.151],
  ["M9", 290.960, 185.751], ["M9", 290.960, 207.351], ["M9", 269.360, 12.951], ["M9", 269.360, 34.551],
  ["M9", 269.360, 56.151], ["M9", 269.360, 77.751], ["M9", 269.360, 99.351], ["M9", 269.360, 120.951],
  ["M9", 269.360, 142.551], ["M9", 269.360, 164.151], ["M9", 269.360, 185.751], ["M9", 269.360, 207.351],
  ["M9", 247.760, 12.951], ["M9", 247.760, 34.551], ["M9", 247.760, 56.151], ["M9", 247.760, 77.751],
  ["M9", 247.760, 99.351], ["M9", 247.760, 120.951], ["M9", 247.760, 142.551], ["M9", 247.760, 164.151],
  ["M9", 247.760, 185.751], ["M9", 247.760, 207.351], ["M9", 226.160, 12.951], ["M9", 226.160, 34.551],
  ["M9", 226.160, 56.151], ["M9", 226.160, 77.751], ["M9", 226.160, 99.351], ["M9", 226.160, 120.951],
  ["M9", 226.160, 142.551], ["M9", 226.160, 164.151], ["M9", 226.160, 185.751], ["M9", 226.160, 207.351],
  ["M9", 204.560, 12.951], ["M9", 204.560, 34.551], ["M9", 204.560, 56.151], ["M9", 204.560, 77.751],
  ["M9", 204.560, 99.351], ["M9", 204.560, 120.951], ["M9", 204.560, 142.551], ["M9", 204.560, 164.151],
  ["M9", 204.560, 185.751], ["M9", 204.560, 207.351], ["M9", 182.960, 12.951], ["M9", 182.960, 34.551],
  ["M9", 182.960, 56.151], ["M9", 182.960, 77.751], ["M9", 182.960, 99.351], ["M9", 182.960, 120.951],
  ["M9", 182.960, 142.551], ["M9", 182.960, 164.151], ["M9", 182.960, 185.751], ["M9", 182.960, 207.351],
  ["M9", 161.360, 12.951], ["M9", 161.360, 34.551], ["M9", 161.360, 56.151], ["M9", 161.360, 77.751],
  ["M9", 161.360, 99.351], ["M9", 161.360, 120.951], ["M9", 161.360, 142.551], ["M9", 161.360, 164.151],
  ["M9", 161.360, 185.751], ["M9", 161.360, 207.351], ["M9", 139.760, 12.951], ["M9", 139.760, 34.551],
  ["M9", 139.760, 56.151], ["M9", 139.760, 77.751], ["M9", 139.760, 99.351], ["M9", 139.760, 120.951],
  ["M9", 139.760, 142.551], ["M9", 139.760, 164.151], ["M9", 139.760, 185.751], ["M9", 139.760, 207.351],
  ["M9", 118.160, 12.951], ["M9", 118.160, 34.551], ["M9", 118.160, 56.151], ["M9", 118.160, 77.751],
  ["M9", 118.160, 99.351], ["M9", 118.160, 120.951], ["M9", 118.160, 142.551], ["M9", 118.160, 164.151],
  ["M9", 118.160, 185.751], ["M9", 118.160, 207.351], ["M9", 96.560, 12.951], ["M9", 96.560, 34.551],
  ["M9", 96.560, 56.151], ["M9", 96.560, 77.751], ["M9", 96.560, 99.351], ["M9", 96.560, 120.951],
  ["M9", 96.560, 142.551], ["M9", 96.560, 164.151], ["M9", 96.560, 185.751], ["M9", 96.560, 207.351],
  ["M9", 74.960, 12.951], ["M9", 74.960, 34.551], ["M9", 74.960, 56.151], ["M9", 74.960, 77.751],
  ["M9", 74.960, 99.351], ["M9", 74.960, 120.951], ["M9", 74.960, 142.551], ["M9", 74.960, 164.151],
  ["M9", 74.960, 185.751], ["M9", 74.960, 207.351], ["M9", 53.360, 12.951], ["M9", 53.360, 34.551],
  ["M9", 53.360, 56.151], ["M9", 53.360, 77.751], ["M9", 53.360, 99.351], ["M9", 53.360, 120.951],
  ["M9", 53.360, 142.551], ["M9", 53.360, 164.151], ["M9", 53.360, 185.751], ["M9", 53.360, 207.351],
  ["M9", 31.760, 12.951], ["M9", 31.760, 34.551], ["M9", 31.760, 56.151], ["M9", 31.760, 77.751],
  ["M9", 31.760, 99.351], ["M9", 31.760, 120.951], ["M9", 31.760, 142.551], ["M9", 31.760, 164.151],
  ["M9", 31.760, 185.751], ["M9", 31.760, 207.351], ["M9", 10.160, 12.951], ["M9", 10.160, 34.551],
  ["M9", 10.160, 56.151], ["M9", 10.160, 77.751], ["M9", 10.160, 99.351], ["M9", 10.160, 120.951],
  ["M9", 10.160, 142.551], ["M9", 10.160, 164.151], ["M9", 10.160, 185.751], ["M9", 10.160, 207.351]
]
sources.VSS = [
  ["M9", 287.760, 12.951], ["M9", 287.760, 34.551], ["M9", 287.760, 56.151], ["M9", 287.760, 77.751],
  ["M9", 287.760, 99.351], ["M9", 287.760, 120.951], ["M9", 287.760, 142.551], ["M9", 287.760, 164.151],
  ["M9", 287.760, 185.751], ["M9", 287.760, 207.351], ["M9", 266.160, 12.951], ["M9", 266.160, 34.551],
  ["M9", 266.160, 56.151], ["M9", 266.160, 77.751], ["M9", 266.160, 99.351], ["M9", 266.160, 120.951],
  ["M9", 266.160, 142.551], ["M9", 266.160, 164.151], ["M9", 266.160, 185.751], ["M9", 266.160, 207.351],
  ["M9", 244.560, 12.951], ["M9", 244.560, 34.551], ["M9", 244.560, 56.151], ["M9", 244.560, 77.751],
  ["M9", 244.560, 99.351], ["M9", 244.560, 120.951], ["M9", 244.560, 142.551], ["M9", 244.560, 164.151],
  ["M9", 244.560, 185.751], ["M9", 244.560, 207.351], ["M9", 222.960, 12.951], ["M9", 222.960, 34.551],
  ["M9", 222.960, 56.151], ["M9", 222.960, 77.751], ["M9", 222.960, 99.351], ["M9", 222.960, 120.951],
  ["M9", 222.960, 142.551], ["M9", 222.960, 164.151], ["M9", 222.960, 185.751], ["M9", 222.960, 207.351],
  ["M9", 201.360, 12.951], ["M9", 201.360, 34.551], ["M9", 201.360, 56.151], ["M9", 201.360, 77.751],
  ["M9", 201.360, 99.351], ["M9", 201.360, 120.951], ["M9", 201.360, 142.551], ["M9", 201.360, 164.151],
  ["M9", 201.360, 185.751], ["M9", 201.360, 207.351], ["M9", 179.760, 12.951], ["M9", 179.760, 34.551],
  ["M9", 179.760, 56.151], ["M9", 179.760, 77.751], ["M9", 179.760, 99.351], ["M9", 179.760, 120.951],
  ["M9", 179.760, 142.551], ["M9", 179.760, 164.151], ["M9", 179.760, 185.751], ["M9", 179.760, 207.351],
  ["M9", 158.160, 12.951], ["M9", 158.160, 34.551], ["M9", 158.160, 56.151], ["M9", 158.160, 77.751],
  ["M9", 158.160, 99.351], ["M9", 158.160, 120.951], ["M9", 158.160, 142.551], ["M9", 158.160, 164.151],
  ["M9", 158.160, 185.751], ["M9", 158.160, 207.351], ["M9", 136.560, 12.951], ["M9", 136.560, 34.551],
  ["M9", 136.560, 56.151], ["M9", 136.560, 77.751], ["M9", 136.560, 99.351], ["M9", 136.560, 120.951],
  ["M9", 136.560, 142.551], ["M9", 136.560, 164.151], ["M9", 136.560, 185.751], ["M9", 136.560, 207.351],
  ["M9", 114.960, 12.951], ["M9", 114.960, 34.551], ["M9", 114.960, 56.151], ["M9", 114.960, 77.751],
  ["M9", 114.960, 99.351], ["M9", 114.960, 120.951], ["M9", 114.960, 142.551], ["M9", 114.960, 164.151],
  ["M9", 114.960, 185.751], ["M9", 114.960, 207.351], ["M9", 93.360, 12.951], ["M9", 93.360, 34.551],
  ["M9", 93.360, 56.151], ["M9", 93.360, 77.751], ["M9", 93.360, 99.351], ["M9", 93.360, 120.951],
  ["M9", 93.360, 142.551], ["M9", 93.360, 164.151], ["M9", 93.360, 185.751], ["M9", 93.360, 207.351],
  ["M9", 71.760, 12.951], ["M9", 71.760, 34.551], ["M9", 71.760, 56.151], ["M9", 71.760, 77.751],
  ["M9", 71.760, 99.351], ["M9", 71.760, 120.951], ["M9", 71.760, 142.551], ["M9", 71.760, 164.151],
  ["M9", 71.760, 185.751], ["M9", 71.760, 207.351], ["M9", 50.160, 12.951], ["M9", 50.160, 34.551],
  ["M9", 50.160, 56.151], ["M9", 50.160, 77.751], ["M9", 50.160, 99.351], ["M9", 50.160, 120.951],
  ["M9", 50.160, 142.551], ["M9", 50.160, 164.151], ["M9", 50.160, 185.751], ["M9", 50.160, 207.351],
  ["M9", 28.560, 12.951], ["M9", 28.560, 34.551], ["M9", 28.560, 56.151], ["M9", 28.560, 77.751],
  ["M9", 28.560, 99.351], ["M9", 28.560, 120.951], ["M9", 28.560, 142.551], ["M9", 28.560, 164.151],
  ["M9", 28.560, 185.751], ["M9", 28.560, 207.351], ["M9", 6.960, 12.951], ["M9", 6.960, 34.551],
  ["M9", 6.960, 56.151], ["M9", 6.960, 77.751], ["M9", 6.960, 99.351], ["M9", 6.960, 120.951],
  ["M9", 6.960, 142.551], ["M9", 6.960, 164.151], ["M9", 6.960, 185.751], ["M9", 6.960, 207.351]
]

# The block's share of the 3% static drop; the chip grid takes the other 1%.
[[goal]]
figure = "ir_drop_pct"
max = 2
