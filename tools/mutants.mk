# MUTANT PROOFS
# A survivor of the mutant check that no input can show at the ports is
# proved equal here. Each proof compares a unit as written with a copy that
# carries the mutant's patch, or with another top of the same ports, from a
# reset on and with registers free. The copy is synthesized first, since the
# checker takes a netlist as its candidate. A proof whose name ends in
# _differs must find a difference, which shows that the comparison sees a
# change at the ports. The block's make include lists the proofs.
MUTANT_DIR := build/mutants
MUTANT_WALL_S := 3600
MUTANT_THREADS := 3
MUTANT_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)

# $(call mutant_expect,NAME) gives the exit status that the proof must end with.
mutant_expect = $(if $(filter %_differs,$(1)),1,0)

# $(call mutant_resets,NAME) gives the job's reset map: the proof's own list
# of reset inputs, else the block's, each held at 1.
mutant_resets = {$(subst =,: ,$(subst $(space),$(comma)$(space),$(addsuffix =1,$(or $(MUTANT_RESET_$(1)),$(MUTANT_RESET)))))}

# $(call mutant_proof,NAME)
define mutant_proof
rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1)/in $(MUTANT_DIR)/$(1)/candidate && \
cp --parents $(MUTANT_FILES_$(1)) $(MUTANT_CANDIDATE_FILES_$(1)) $(MUTANT_DIR)/$(1)/candidate/ && \
$(if $(MUTANT_PATCH_$(1)),patch -s -p1 -d $(MUTANT_DIR)/$(1)/candidate < $(MUTANT_PATCH_$(1)) &&) \
gatesyn ref --top $(MUTANT_TOP_$(1)) $(foreach lib,$(TECH_SYNTHESIS_LIBERTY_SS),--lib $(lib)) --threads $(MUTANT_THREADS) \
  --findings $(MUTANT_DIR)/$(1)/in/ref.found -o $(MUTANT_DIR)/$(1)/in/ref.v $(MUTANT_FILES_$(1)) \
  > $(MUTANT_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(MUTANT_DIR)/$(1)/ref.log; exit 2; } ; \
gatesyn tools/unit_synth.tcl $(or $(MUTANT_CANDIDATE_TOP_$(1)),$(MUTANT_TOP_$(1))) $(MUTANT_DIR)/$(1)/synth $(MUTANT_MEMORY_BITS) \
  $(addprefix $(MUTANT_DIR)/$(1)/candidate/,$(MUTANT_FILES_$(1)) $(MUTANT_CANDIDATE_FILES_$(1))) \
  > $(MUTANT_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(MUTANT_DIR)/$(1)/synth.log; exit 2; } ; \
cp $(MUTANT_DIR)/$(1)/synth/$(or $(MUTANT_CANDIDATE_TOP_$(1)),$(MUTANT_TOP_$(1))).v $(MUTANT_DIR)/$(1)/in/net.v && \
cp -r $(MUTANT_DIR)/$(1)/synth/hints $(MUTANT_DIR)/$(1)/in/hints && \
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(MUTANT_TOP_$(1))'"; \
  echo "verilog_design2_top: '$(or $(MUTANT_CANDIDATE_TOP_$(1)),$(MUTANT_TOP_$(1)))'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(realpath $(TECH_SYNTHESIS_LIBERTY_SS)),'$(lib)'))]"; \
  echo "mode: reset"; \
  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(MUTANT_DIR)/$(1)/in/ref.found; then \
    echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
  echo "coarse_cells: true"; \
  echo "clock: ['$(firstword $(BLOCK_CLOCKS))']"; \
  echo "reset: $(call mutant_resets,$(1))"; \
  echo "reset_cycles: 2"; \
  echo "constants: {$(BLOCK_SCAN_ENABLE): 0}"; \
  echo "hints: ['in/hints']"; \
  echo "budget_wall_s: $(MUTANT_WALL_S)"; \
  echo "threads: $(MUTANT_THREADS)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $(MUTANT_DIR)/$(1)/job.yaml && \
( cd "$$(realpath $(MUTANT_DIR)/$(1))" && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
  grep -m 1 "Verdict" run.log | sed 's/.*Verdict: //' | cut -c1-160; \
  grep -m 1 "Found difference for" run.log | sed 's/.*Found/found/'; \
  echo "mutant proof $(1): eqcheck exit $$status, expected $(call mutant_expect,$(1))"; \
  test $$status -eq $(call mutant_expect,$(1)); } )
endef

.PHONY: mutant-proofs $(addprefix mutant-proof-,$(MUTANT_PROOFS))
$(addprefix mutant-proof-,$(MUTANT_PROOFS)): mutant-proof-%: tech
	@$(call mutant_proof,$*)

mutant-proofs: tech
	@passed=0; failed=0; \
	for proof in $(MUTANT_PROOFS); do \
	  if $(MAKE) --no-print-directory mutant-proof-$$proof; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$(MUTANT_VERSION)"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
