include = "signoff/rdc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rdc_top.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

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
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets high during shift, where the synchronizer flops are chain links"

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

# COVERAGE
[[coverage.exclude]]
module = "rdc_failover"
text = ["default: begin"]
reason = "the staging writer's phase register leaves reset at WRITE_IDLE and is only ever loaded with its seven named codes, so the eighth code of its three bits, and the default arm, cannot occur"
