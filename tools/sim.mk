# SIMULATION
# Every run of the testbench in poppy, four-state. A run passes when its last
# line is BENCH PASS and it printed no BENCH FAIL, error or failed assertion.
# The block's make include gives the bench top, its files, the runs and
# their arguments, and the package that the RTL imports.
SIM_DIR := build/tb
SIM_THREADS := 2

# The package goes first, since the RTL imports it.
SIM_RTL = $(filter $(SIM_PACKAGE),$(DESIGN_FILES)) $(filter-out $(SIM_PACKAGE),$(DESIGN_FILES))
SIM_MODELS = $(sort $(wildcard macros/*.v))

# The clock gate cell's model is read from the installed kit at run time.
FLOW_HOME ?= /opt/orfs/flow
SIM_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_VERSION := $(shell poppy verilate --version 2>/dev/null | head -1)

# The bench entry of design.json lists the models and the bench. Both lists
# are written on every call, since they follow the folders and not dates.
$(SIM_DIR)/files.txt: FORCE
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_MODELS) $(SIM_BENCH) > $@

$(SIM_DIR)/sim.f: $(SIM_DIR)/files.txt
	@grep -lq "module ICGx1_ASAP7_75t_R" $(SIM_CELL_MODELS) || \
	  { echo "sim: no model of the clock gate cell ICGx1_ASAP7_75t_R in $(SIM_CELL_MODELS)" >&2; exit 1; }
	@{ echo "+incdir+$(SIM_INCLUDE)"; echo "--timescale 1ns/1ps"; \
	  printf '%s\n' $(SIM_CELL_MODELS) $(SIM_RTL); cat $(SIM_DIR)/files.txt; } > $@

.PHONY: sim sim-files $(addprefix sim-,$(SIM_RUNS)) FORCE
FORCE:
sim-files: $(SIM_DIR)/files.txt
	@cat $<

# One run: $(call sim_run,NAME)
define sim_run
mkdir -p $(SIM_DIR)/runs && \
timeout 1200 poppy sim -f $(SIM_DIR)/sim.f --top $(SIM_TOP) --threads 1 --build-threads $(SIM_THREADS) \
  --cache $(SIM_DIR)/cache +test=$(1) $(SIM_ARGS_$(1)) $(SIM_PERIOD) > $(SIM_DIR)/runs/$(1).log 2>&1; \
status=$$?; \
last=$$(grep -v '^\s*$$' $(SIM_DIR)/runs/$(1).log | tail -1); \
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
   ! grep -q "BENCH FAIL\|^ERROR\|error:\|Assertion\|assertion failed" $(SIM_DIR)/runs/$(1).log; then \
  echo "PASS $(1)"; \
else \
  echo "FAIL $(1) (exit $$status, last line: $$last)"; \
  grep -m 5 "^ERROR\|error:\|BENCH FAIL" $(SIM_DIR)/runs/$(1).log; \
  false; \
fi
endef

$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_DIR)/sim.f
	@$(call sim_run,$*)

sim: $(SIM_DIR)/sim.f
	@passed=0; failed=0; \
	for run in $(SIM_RUNS); do \
	  if $(MAKE) --no-print-directory sim-$$run; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	grep -h "^FIGURE" $(SIM_DIR)/runs/*.log 2>/dev/null; \
	echo "$(SIM_VERSION)"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
