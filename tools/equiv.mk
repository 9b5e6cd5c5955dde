# EQUIVALENCE
# The reference is the RTL as read for the check. Scan outputs come off both
# sides and the scan enable is held at 0, so the functional mode is compared. The
# checker refuses paths through the build link and inputs in its own
# folder, so each job runs in the real folder with its inputs one below.
EQUIV_DIR := build/equiv
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)
EQUIV_WALL_S := 1800
EQUIV_LIBERTY = $(realpath $(TECH_LIBERTY_SS) $(TECH_MACRO_LIBERTY))
PLACED_NETLIST ?= $(PLACED_DEF:.def=.v)
-include $(TECH_DIR)/tech.mk

# The scan outputs leave the netlist's port list and become wires.
EQUIV_SCAN_RANGE := [$(shell echo $$(($(BLOCK_SCAN_CHAINS) - 1))):0]
EQUIV_STRIP = s{(module\s+$(TOP)\s*\()(.*?)(\);)}{my ($$h, $$p, $$t) = ($$1, $$2, $$3); $$p =~ s/\b$(BLOCK_SCAN_OUT)\b\s*,\s*// or $$p =~ s/,\s*$(BLOCK_SCAN_OUT)\b//; "$$h$$p$$t"}se; s/^(\s*)output(\s*\Q$(EQUIV_SCAN_RANGE)\E\s*)$(BLOCK_SCAN_OUT);/$$1wire$$2$(BLOCK_SCAN_OUT);/m
comma := ,
empty :=
space := $(empty) $(empty)

# $(call equiv_job,NAME,NETLIST,HINTS). The physical cells of the netlist
# (taps, fillers, decaps) have no function and are ignored.
define equiv_job
rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1)/in && \
gatesyn ref --top $(TOP) $(foreach parameter,$(SYNTH_PARAMETERS),-G $(parameter)) \
  $(foreach lib,$(TECH_SYNTHESIS_LIBERTY_SS) $(TECH_MACRO_LIBERTY),--lib $(lib)) \
  --remove-port $(BLOCK_SCAN_OUT) --threads $(THREADS) \
  --findings $(EQUIV_DIR)/$(1)/in/ref.found -o $(EQUIV_DIR)/$(1)/in/ref.v $(DESIGN_FILES) \
  > $(EQUIV_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/$(1)/ref.log; exit 1; } ; \
perl -0pe '$(EQUIV_STRIP)' $(2) > $(EQUIV_DIR)/$(1)/in/net.v && \
grep -qF "wire $(EQUIV_SCAN_RANGE) $(BLOCK_SCAN_OUT);" $(EQUIV_DIR)/$(1)/in/net.v || { echo "equiv $(1): $(BLOCK_SCAN_OUT) not taken off the netlist" >&2; exit 1; } ; \
cp -r $(3) $(EQUIV_DIR)/$(1)/in/hints && \
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBERTY),'$(lib)'))]"; \
  echo "mode: replace"; \
  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/$(1)/in/ref.found; then \
    echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(space),$(comma)$(space),$(foreach clock,$(BLOCK_CLOCKS),'$(clock)'))]"; \
  echo "control_rule: off"; \
  echo "constants: {$(BLOCK_SCAN_ENABLE): 0}"; \
  echo "hints: ['in/hints']"; \
  echo "ignored_cells: [$$(grep -owF -f $(TECH_DIR)/cells/physical.txt $(EQUIV_DIR)/$(1)/in/net.v | sort -u | sed "s/.*/'&'/" | paste -sd, -)]"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  echo "threads: $(THREADS)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/$(1)/job.yaml && \
{ grep -E '^(x|undriven|full_case|parallel_case|z) ' $(EQUIV_DIR)/$(1)/in/ref.found | sed 's/^/equiv $(1): reference finding: /' || true; } && \
( cd "$$(realpath $(EQUIV_DIR)/$(1))" && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
  echo "equiv $(1): eqcheck exit $$status"; test $$status -eq 0; } )
endef

.PHONY: equiv equiv-place
equiv: synth
	$(call stamped,$(EQUIV_DIR)/synth.md5,$(DESIGN_FILES) $(SYNTH_DIR)/$(TOP).v tools/equiv.mk,$(EQUIV_VERSION) $(SYNTH_PARAMETERS),$(call equiv_job,synth,$(SYNTH_DIR)/$(TOP).v,$(SYNTH_DIR)/hints))

equiv-place: place
	$(call stamped,$(EQUIV_DIR)/place.md5,$(DESIGN_FILES) $(PLACED_NETLIST) tools/equiv.mk,$(EQUIV_VERSION) $(SYNTH_PARAMETERS),$(call equiv_job,place,$(PLACED_NETLIST),$(SYNTH_DIR)/hints))
