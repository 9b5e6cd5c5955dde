# FORMAL MUTANT PROOFS
# A staging buffer mutant changes only the access enable of one buffer, so
# only the forward cone of that enable can differ from the RTL. Each proof
# reads the sequencer and its patched copy, lists that cone, and merges every
# other named signal of the two copies. The words of the mutated buffer's
# array lie in the cone but are written alike, so they are merged too. The
# merge holds only if every merged pair is proved equal from the pairs of the
# cycle before (two cycles for the array words). What is left is one sequencer with two copies of the cone,
# whose outputs are compared by k-induction. A proof whose name ends in
# _differs must find a difference. The RTL's own simulation checks are left
# out (SYNTHESIS).
FORMAL_DIR := build/mutant_formal
FORMAL_CASES := tests/cases/mutants/formal
FORMAL_FILES := rtl/rdc_pkg.sv $(FORMAL_CASES)/clock_gate_cell.sv rtl/rdc_clock_gate.sv \
  $(FORMAL_CASES)/fakeram7_64x256_columns.sv rtl/rdc_sram_fill.sv rtl/rdc_failover.sv \
  tests/cases/mutants/rdc_failover_taken.sv
FORMAL_MITER := $(FORMAL_CASES)/rdc_failover_cone_miter.sv
FORMAL_PROOFS := failover_access0 failover_access1 failover_untaken_differs
FORMAL_TIMEOUT_S := 1800

FORMAL_BUFFER_failover_access0 := 0
FORMAL_PATCH_failover_access0 := tests/cases/mutants/failover_access0.patch
FORMAL_MODE_failover_access0 := prove
FORMAL_DEPTH_failover_access0 := 5

FORMAL_BUFFER_failover_access1 := 1
FORMAL_PATCH_failover_access1 := tests/cases/mutants/failover_access1.patch
FORMAL_MODE_failover_access1 := prove
FORMAL_DEPTH_failover_access1 := 5

# The bare sequencer, whose queue data outputs show every idle read. Every
# register but the buffer arrays starts at 0 in both copies, so a difference
# found here is one of the real design and not of a free start of the cone.
FORMAL_BUFFER_failover_untaken_differs := 0
FORMAL_PATCH_failover_untaken_differs := tests/cases/mutants/failover_access0.patch
FORMAL_MODE_failover_untaken_differs := bmc
FORMAL_DEPTH_failover_untaken_differs := 8
FORMAL_BARE_failover_untaken_differs := 1

FORMAL_ENGINE := smtbmc yices

# The latch of the clock gate model has an undefined value while the clock is
# high. Left in, it becomes 0, and the gate's enable then reads the clock as
# data, which the formal model leaves free in every cycle. It is removed
# before the gates become clock enables, and the clock is checked to reach
# only clock pins. Enable flops are unmapped so that their hold path reads
# the merged signal instead of the flop's own copy.
FORMAL_PREPARE = proc; \
  opt_expr -mux_undef a:src=*clock_gate_cell.sv*; \
  opt_clean; \
  formalff -declockgate; \
  memory -nordff; \
  memory_map; \
  setundef -zero; \
  dffunmap; \
  opt_clean; \
  select -assert-none w:clk %co1:-\$$dff[CLK] t:* %i

# $(call formal_top,NAME) and $(call formal_prefix,NAME)
formal_top = $(if $(FORMAL_BARE_$(1)),rdc_failover,rdc_failover_taken)
formal_prefix = $(if $(FORMAL_BARE_$(1)),,u_failover.)

# $(call formal_proof,NAME)
define formal_proof
rm -rf $(FORMAL_DIR)/$(1) && mkdir -p $(FORMAL_DIR)/$(1)/patched/rtl $(FORMAL_DIR)/$(1)/mutant && \
cp rtl/rdc_failover.sv $(FORMAL_DIR)/$(1)/patched/rtl/ && \
patch -s -p1 -d $(FORMAL_DIR)/$(1)/patched < $(FORMAL_PATCH_$(1)) && \
sed -e 's/\brdc_failover\b/rdc_failover_mutant/g' $(FORMAL_DIR)/$(1)/patched/rtl/rdc_failover.sv \
  > $(FORMAL_DIR)/$(1)/mutant/rdc_failover_mutant.sv && \
sed -e 's/\brdc_failover_taken\b/rdc_failover_taken_mutant/g; s/\brdc_failover\b/rdc_failover_mutant/g' \
  tests/cases/mutants/rdc_failover_taken.sv > $(FORMAL_DIR)/$(1)/mutant/rdc_failover_taken_mutant.sv && \
cd $(FORMAL_DIR)/$(1) && \
start=$$(date +%s) && \
yosys -q -l prepare.log -p "read_slang -DSYNTHESIS $(abspath $(FORMAL_FILES)) mutant/rdc_failover_mutant.sv \
mutant/rdc_failover_taken_mutant.sv --top $(call formal_top,$(1)) --top $(call formal_top,$(1))_mutant; \
$(FORMAL_PREPARE); \
cd $(call formal_top,$(1)); \
tee -q -o cone.list select -list w:$(call formal_prefix,$(1))g_buffer[$(FORMAL_BUFFER_$(1))].access %co* w:* %i w:*u_ram.mem* %d w:\$$* %d; \
cd; \
write_rtlil prepared.il" > /dev/null && \
sed -e 's#^[^/]*/##' cone.list > cone.txt && \
yosys -q -l merge.log -p "read_rtlil prepared.il; \
equiv_make -blacklist cone.txt $(call formal_top,$(1)) $(call formal_top,$(1))_mutant rdc_failover_cone; \
hierarchy -top rdc_failover_cone; \
equiv_struct; \
equiv_simple; \
equiv_simple -seq 2; \
tee -o merge_status.txt equiv_status -assert; \
equiv_remove; \
opt_clean; \
write_rtlil cone.il" > /dev/null && \
echo "formal proof $(1): cone of $$(wc -l < cone.txt) signals, $$(sed -n 's/.*Of those cells \([0-9]*\) are proven.*/\1/p' merge_status.txt) merged bits proved equal in $$(($$(date +%s) - start)) s" && \
{ echo "[options]"; \
  echo "mode $(FORMAL_MODE_$(1))"; \
  echo "depth $(FORMAL_DEPTH_$(1))"; \
  echo; \
  echo "[engines]"; \
  echo "$(FORMAL_ENGINE)"; \
  echo; \
  echo "[script]"; \
  echo "read_rtlil cone.il"; \
  $(if $(FORMAL_BARE_$(1)),echo "setundef -zero -init t:\$$dff w:*u_ram.mem* %ci1 %d";) \
  echo "read_slang $(notdir $(FORMAL_MITER)) --top rdc_failover_cone_miter -G BARE=$(or $(FORMAL_BARE_$(1)),0)"; \
  echo "hierarchy -top rdc_failover_cone_miter"; \
  echo; \
  echo "[files]"; \
  echo "cone.il"; \
  echo "$(abspath $(FORMAL_MITER))"; \
} > $(1).sby && \
{ timeout $(FORMAL_TIMEOUT_S) sby -f $(1).sby > sby.log 2>&1; status=$$?; \
  grep -a "summary: \|DONE" sby.log | sed 's/^SBY [0-9:]* //' | grep -v "Elapsed process"; \
  expected=$(if $(filter %_differs,$(1)),2,0); \
  echo "formal proof $(1): exit $$status, expected $$expected"; \
  test $$status -eq $$expected; }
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
