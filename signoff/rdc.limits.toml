# Triglyph-RDC, the specification's limits
kind = "block"
kit = "asap7"
cells = 100000   # ceiling, twice the planned 50,000 placed cells

[timing]
max_delay_ns = 1.25   # crossings and asynchronous inputs, one core period

# CLOCKS
[[timing.clock]]
name = "clk"
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]
modes = ["func"]

[[timing.clock]]
name = "ring_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]
modes = ["func"]

[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]
modes = ["shift"]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = "post_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
modes = ["func"]

[[timing.port]]
name = "plane_*"
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
modes = ["func"]

[[timing.port]]
name = "ack*"
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
modes = ["func"]

[[timing.port]]
name = "reissue*"
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
modes = ["func"]

[[timing.port]]
name = "axi_*"
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
modes = ["func"]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
modes = ["func"]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
modes = ["func"]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
modes = ["shift"]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
modes = ["shift"]

# DRIVE AND LOAD OF EVERY OTHER PORT
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
modes = ["func", "shift"]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram7_64x256 = 2.0
fakeregfile_64x64 = 0.8
fakeregfile_128x64 = 0.8

# THROUGHPUT
[[goal]]
figure = "bench_ops_per_kcycle"
min = 990

[[goal]]
figure = "bench_failover_desc_per_kcycle"
min = 1900

# OUTLINE
# Die at the 54% starting utilization, 1.4 to 1, for the block with a failover
# sequencer at the fill bus rate (304 x 218 um).
[[goal]]
figure = "die_area_um2"
max = 66300
