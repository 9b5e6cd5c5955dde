# BLOCK
TOP := rdc_top
BLOCK_DESIGN := design.json
BLOCK_SETTINGS := block/rdc.tcl
BLOCK_LAYOUT_FILES := $(BLOCK_SETTINGS) block/floorplan.tcl block/place.tcl
SIGNOFF_CONFIG := signoff/rdc.toml
SIGNOFF_NAME := rdc

# TECHNOLOGY SET-UP
# The flow's layer RC fit and stage margins were fitted on this block, so it
# gives no rule file of its own.
BLOCK_TECH_RULES :=

# CONSTRAINTS
BLOCK_SDC := constraints/rdc_func.sdc
BLOCK_SHIFT_SDC := constraints/rdc_shift.sdc

# PORTS
BLOCK_CLOCKS := clk ring_clk
BLOCK_SCAN_ENABLE := scan_en
BLOCK_SCAN_IN := scan_in
BLOCK_SCAN_OUT := scan_out
BLOCK_SCAN_CHAINS := 16

# Control outputs, which must be known after reset, and the outputs that
# belong to another clock than the first of the design description.
BLOCK_CONTROL_OUTPUTS := (_valid|_ready|^axi_\w*valid|^axi_\w*ready|^axi_wlast)$$
BLOCK_OUTPUT_DOMAINS := ring_clk=^ring_

# SYNTHESIS
# REISSUE_DEPTH=N overrides the RTL default for a trial. The netlist that
# the flow hands on keeps the default.
REISSUE_DEPTH ?=
SYNTH_PARAMETERS = $(if $(REISSUE_DEPTH),REISSUE_DEPTH=$(REISSUE_DEPTH))

# GDS
# The macros have no layout in the kit and stay black boxes.
BLOCK_BLACK_BOXES := fake(ram|regfile).*

# TESTBENCH
SIM_TOP := rdc_tb
SIM_PERIOD := +period_ns=1.25
SIM_RUNS := workload failover miss_evict failover_evicted failover_acks drop_under_load \
  core_reset ring_reset spill_order backpressure review_cases random
SIM_ARGS_random := +seed=1
SIM_PACKAGE := rtl/rdc_pkg.sv
SIM_BENCH := tb/rdc_ref_model.sv tb/rdc_axi_memory.sv tb/rdc_tb.sv
SIM_INCLUDE := tb
