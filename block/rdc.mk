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

# MUTANT PROOFS
# Survivors of the mutant check, each compared with its unit from a reset
# on. A staging buffer's access enable changes the sequencer's queue data in
# cycles in which no queue writes, so those proofs compare the data only
# where a queue takes it, and queue_taken shows that a queue ignores the data
# of a write it does not take. A wrapper that drives a unit only as its
# surroundings do stands in where a free input could show a mutant that the
# block never shows. A proof named *_differs must find a difference at the
# unit's ports.
MUTANT_RESET := rst
MUTANT_PORT_RESET := rst port_rst         # units whose valid or ready outputs take the port reset
MUTANT_MEMORY_BITS := 16384
MUTANT_AXI_FILES := rtl/rdc_pkg.sv rtl/rdc_clock_gate.sv rtl/rdc_skid_buffer.sv rtl/rdc_axi_engine.sv
MUTANT_SLICE_FILES := rtl/rdc_clock_gate.sv rtl/rdc_skid_buffer.sv
MUTANT_FAILOVER_FILES := rtl/rdc_pkg.sv rtl/rdc_clock_gate.sv macros/fakeram7_64x256.v rtl/rdc_sram_fill.sv rtl/rdc_failover.sv
MUTANT_PROOFS := axi_entered_index_lost axi_ar_ready_reset axi_ar_slice_reset failover_access0 \
  failover_access1 failover_burst_row_reset queue_taken axi_entered_index_held_differs \
  axi_bw_ready_reset_differs skid_ready_reset_differs failover_untaken_differs

MUTANT_RESET_axi_entered_index_lost := $(MUTANT_PORT_RESET)
MUTANT_TOP_axi_entered_index_lost := rdc_axi_engine
MUTANT_FILES_axi_entered_index_lost := $(MUTANT_AXI_FILES)
MUTANT_PATCH_axi_entered_index_lost := tests/cases/mutants/axi_entered_index_lost.patch

MUTANT_RESET_axi_ar_ready_reset := $(MUTANT_PORT_RESET)
MUTANT_TOP_axi_ar_ready_reset := rdc_axi_engine
MUTANT_FILES_axi_ar_ready_reset := $(MUTANT_AXI_FILES)
MUTANT_PATCH_axi_ar_ready_reset := tests/cases/mutants/axi_ar_ready_reset.patch

MUTANT_RESET_axi_ar_slice_reset := $(MUTANT_PORT_RESET)
MUTANT_TOP_axi_ar_slice_reset := rdc_ar_slice_driven
MUTANT_FILES_axi_ar_slice_reset := $(MUTANT_SLICE_FILES) tests/cases/mutants/rdc_ar_slice_driven.sv
MUTANT_PATCH_axi_ar_slice_reset := tests/cases/mutants/skid_ready_reset.patch

MUTANT_RESET_axi_entered_index_held_differs := $(MUTANT_PORT_RESET)
MUTANT_TOP_axi_entered_index_held_differs := rdc_axi_engine
MUTANT_FILES_axi_entered_index_held_differs := $(MUTANT_AXI_FILES)
MUTANT_PATCH_axi_entered_index_held_differs := tests/cases/mutants/axi_entered_index_held.patch

MUTANT_TOP_failover_access0 := rdc_failover_taken
MUTANT_FILES_failover_access0 := $(MUTANT_FAILOVER_FILES) tests/cases/mutants/rdc_failover_taken.sv
MUTANT_PATCH_failover_access0 := tests/cases/mutants/failover_access0.patch

MUTANT_TOP_failover_access1 := rdc_failover_taken
MUTANT_FILES_failover_access1 := $(MUTANT_FAILOVER_FILES) tests/cases/mutants/rdc_failover_taken.sv
MUTANT_PATCH_failover_access1 := tests/cases/mutants/failover_access1.patch

MUTANT_TOP_failover_burst_row_reset := rdc_failover_fed
MUTANT_FILES_failover_burst_row_reset := $(MUTANT_FAILOVER_FILES) tests/cases/mutants/rdc_failover_fed.sv
MUTANT_PATCH_failover_burst_row_reset := tests/cases/mutants/failover_burst_row_reset.patch

MUTANT_RESET_queue_taken := $(MUTANT_PORT_RESET)
MUTANT_TOP_queue_taken := rdc_reissue_queue
MUTANT_CANDIDATE_TOP_queue_taken := rdc_reissue_queue_taken
MUTANT_FILES_queue_taken := rtl/rdc_clock_gate.sv rtl/rdc_reissue_queue.sv
MUTANT_CANDIDATE_FILES_queue_taken := tests/cases/mutants/rdc_reissue_queue_taken.sv

MUTANT_RESET_axi_bw_ready_reset_differs := $(MUTANT_PORT_RESET)
MUTANT_TOP_axi_bw_ready_reset_differs := rdc_axi_engine
MUTANT_FILES_axi_bw_ready_reset_differs := $(MUTANT_AXI_FILES)
MUTANT_PATCH_axi_bw_ready_reset_differs := tests/cases/mutants/axi_bw_ready_reset.patch

MUTANT_RESET_skid_ready_reset_differs := $(MUTANT_PORT_RESET)
MUTANT_TOP_skid_ready_reset_differs := rdc_skid_buffer
MUTANT_FILES_skid_ready_reset_differs := $(MUTANT_SLICE_FILES)
MUTANT_PATCH_skid_ready_reset_differs := tests/cases/mutants/skid_ready_reset.patch

MUTANT_TOP_failover_untaken_differs := rdc_failover
MUTANT_FILES_failover_untaken_differs := $(MUTANT_FAILOVER_FILES)
MUTANT_PATCH_failover_untaken_differs := tests/cases/mutants/failover_access0.patch
