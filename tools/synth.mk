# SYNTHESIS
# Slow corner, RVT and LVT cells. The block's make include may set
# SYNTH_PARAMETERS for a trial.
SYNTH_DIR := build/synth
SYNTH_SDC := $(BLOCK_SDC)
SYNTH_PARAMETERS ?=
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTH_INPUTS = $(DESIGN_FILES) $(SYNTH_SDC) tools/synth.tcl tools/synth.mk $(TECH_OUTPUTS)

SYNTH_COMMAND = rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) && \
  { gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(TOP) $(SYNTH_DIR) "$(SYNTH_PARAMETERS)" $(SYNTH_SDC) $(DESIGN_FILES) \
      > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }; } && \
  grep -h "FLOW-040\|FLOW-042\|PROOF-001" $(SYNTH_DIR)/synth.log && cat $(SYNTH_DIR)/results.txt && \
  $(call synth_sign_check,$(SYNTH_DIR)/synth.log)

# A size cast that keeps its sign (SV-003) reads differently in synthesis and
# in Verilator, so the netlist and the RTL simulation part. It fails the run.
synth_sign_check = if grep -h "SV-003" $(1); then echo "synth: a size cast keeps its sign, see above" >&2; exit 1; fi

.PHONY: synth
synth: tech
	$(call stamped,$(SYNTH_DIR)/.inputs.md5,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH_PARAMETERS),$(SYNTH_COMMAND))
