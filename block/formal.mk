# FORMAL MUTANT PROOFS
# The staging buffer survivors need a relation that pairs no registers: a
# buffer's read output is equal only in the cycle after a read. Each proof
# builds a miter of the sequencer as rdc_failover_taken shows it against a
# copy with the mutant's patch, and proves the outputs equal by k-induction,
# with the relation stated as helper assertions in the miter. A proof whose
# name ends in _differs also compares the sequencer's own queue data and
# must find a difference. The RTL's own simulation checks are left out
# (SYNTHESIS).
FORMAL_DIR := build/mutant_formal
FORMAL_CASES := tests/cases/mutants/formal
FORMAL_FILES := rtl/rdc_pkg.sv $(FORMAL_CASES)/clock_gate_cell.sv rtl/rdc_clock_gate.sv \
  $(FORMAL_CASES)/fakeram7_64x256_columns.sv rtl/rdc_sram_fill.sv rtl/rdc_failover.sv \
  tests/cases/mutants/rdc_failover_taken.sv
FORMAL_MITER := $(FORMAL_CASES)/rdc_failover_miter.sv
FORMAL_PROOFS := failover_access0 failover_access1 failover_untaken_differs
FORMAL_TIMEOUT_S := 3600

FORMAL_BUFFER_failover_access0 := 0
FORMAL_PATCH_failover_access0 := tests/cases/mutants/failover_access0.patch
FORMAL_MODE_failover_access0 := prove
FORMAL_DEPTH_failover_access0 := 2
FORMAL_ENGINE_failover_access0 := yices

FORMAL_BUFFER_failover_access1 := 1
FORMAL_PATCH_failover_access1 := tests/cases/mutants/failover_access1.patch
FORMAL_MODE_failover_access1 := prove
FORMAL_DEPTH_failover_access1 := 2
FORMAL_ENGINE_failover_access1 := yices

# The first read of an idle cycle changes the read output two cycles after
# the reset, and the sequencer's queue data one cycle later. Only the last
# cycle is checked, since proving the cycles before it equal takes far longer
# than finding the difference.
FORMAL_BUFFER_failover_untaken_differs := 0
FORMAL_PATCH_failover_untaken_differs := tests/cases/mutants/failover_access0.patch
FORMAL_MODE_failover_untaken_differs := bmc
FORMAL_DEPTH_failover_untaken_differs := 6
FORMAL_ENGINE_failover_untaken_differs := z3
FORMAL_SKIP_failover_untaken_differs := 5
FORMAL_BARE_failover_untaken_differs := 1

# $(call formal_proof,NAME)
define formal_proof
rm -rf $(FORMAL_DIR)/$(1) && mkdir -p $(FORMAL_DIR)/$(1)/patched/rtl $(FORMAL_DIR)/$(1)/mutant && \
cp rtl/rdc_failover.sv $(FORMAL_DIR)/$(1)/patched/rtl/ && \
patch -s -p1 -d $(FORMAL_DIR)/$(1)/patched < $(FORMAL_PATCH_$(1)) && \
sed -e 's/\brdc_failover\b/rdc_failover_mutant/g' $(FORMAL_DIR)/$(1)/patched/rtl/rdc_failover.sv \
  > $(FORMAL_DIR)/$(1)/mutant/rdc_failover_mutant.sv && \
sed -e 's/\brdc_failover_taken\b/rdc_failover_taken_mutant/g; s/\brdc_failover\b/rdc_failover_mutant/g' \
  tests/cases/mutants/rdc_failover_taken.sv > $(FORMAL_DIR)/$(1)/mutant/rdc_failover_taken_mutant.sv && \
{ echo "[options]"; \
  echo "mode $(FORMAL_MODE_$(1))"; \
  echo "depth $(FORMAL_DEPTH_$(1))"; \
  $(if $(FORMAL_SKIP_$(1)),echo "skip $(FORMAL_SKIP_$(1))";) \
  echo; \
  echo "[engines]"; \
  echo "smtbmc $(FORMAL_ENGINE_$(1))"; \
  echo; \
  echo "[script]"; \
  echo "read_slang -DSYNTHESIS $(notdir $(FORMAL_FILES)) rdc_failover_mutant.sv rdc_failover_taken_mutant.sv \
$(notdir $(FORMAL_MITER)) --top rdc_failover_miter -G BUFFER=$(FORMAL_BUFFER_$(1)) -G BARE=$(or $(FORMAL_BARE_$(1)),0)"; \
  echo "hierarchy -top rdc_failover_miter"; \
  echo "proc"; \
  echo "opt_clean"; \
  echo "formalff -declockgate"; \
  echo "memory -nordff"; \
  echo "setundef -zero"; \
  echo "opt_clean"; \
  echo; \
  echo "[files]"; \
  printf '%s\n' $(abspath $(FORMAL_FILES) $(FORMAL_MITER)) mutant/rdc_failover_mutant.sv mutant/rdc_failover_taken_mutant.sv; \
} > $(FORMAL_DIR)/$(1)/$(1).sby && \
( cd $(FORMAL_DIR)/$(1) && { timeout $(FORMAL_TIMEOUT_S) sby -f $(1).sby > sby.log 2>&1; status=$$?; \
  grep -a "summary: \|DONE" sby.log | sed 's/^SBY [0-9:]* //' | grep -v "Elapsed process"; \
  expected=$(if $(filter %_differs,$(1)),2,0); \
  echo "formal proof $(1): exit $$status, expected $$expected"; \
  test $$status -eq $$expected; } )
endef

.PHONY: mutant-formal $(addprefix mutant-formal-,$(FORMAL_PROOFS))
$(addprefix mutant-formal-,$(FORMAL_PROOFS)): mutant-formal-%:
	@$(call formal_proof,$*)

mutant-formal:
	@passed=0; failed=0; \
	for proof in $(FORMAL_PROOFS); do \
	  if $(MAKE) --no-print-directory mutant-formal-$$proof; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	yosys -V; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
