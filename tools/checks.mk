# OWN CHECKS
# Targets that the sign-off command does not measure. Each script prints its
# figure as 'FIGURE name value', exits 1 on a miss and 2 when it cannot run.
CHECKS_DIR := build/checks
checks_comma := ,
CHECKS_THREADS := 2
CHECKS_SCRIPTS := scripts/checks
CHECKS_CASES := tests/cases/checks
CHECKS_LAYOUT_TOOL := laypnr
CHECKS_EXTRACT_TOOL := openroad
CHECKS_SIM_TOOL := poppy
CHECKS_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
CHECKS_TECH_VARS := build/tech/tech_vars.tcl
CHECKS_ENV = TECH_VARS=$(CHECKS_TECH_VARS) CHECK_THREADS=$(CHECKS_THREADS) LAYOUT_HOOKS=tools/layout_hooks.tcl \
  BLOCK_SETTINGS=$(BLOCK_SETTINGS)

# The layout folder and its stages, each overridable on the command line.
CHECKS_LAYOUT := build/layout
CHECKS_PLACE ?= $(CHECKS_LAYOUT)/3_place.odb
CHECKS_CTS ?= $(CHECKS_LAYOUT)/4_cts.odb
CHECKS_GROUTE ?= $(CHECKS_LAYOUT)/5_1_groute.odb
CHECKS_ROUTED ?= $(firstword $(wildcard $(addprefix $(CHECKS_LAYOUT)/,6_final.def 6_eco.def 5_2_route.def)) $(CHECKS_LAYOUT)/6_final.def)
CHECKS_SDC ?= $(BLOCK_SDC)
CHECKS_SIGNOFF_TIMING ?= build/signoff/$(SIGNOFF_NAME)/timing/func/SS/sta.tsv

# Simulation inputs: the project's macro models, and Liberty at TT for the
# kit cells, from which each run writes its own zero-delay cell models. The
# technology set-up (make tech) unpacks the Liberty and gives the margins.
CHECKS_MACRO_MODELS = $(addprefix --macro-model ,$(sort $(wildcard macros/*.v)))
CHECKS_LIBERTY = $(addprefix --liberty ,$(sort $(wildcard build/tech/lib/asap7sc7p5t_*_TT_*.lib)))

# The newest stage netlist from the scan stitch on, and the stitch log with
# its chain lengths.
CHECKS_SCAN_NETLIST ?= $(firstword $(shell ls -t $(wildcard $(addprefix $(CHECKS_LAYOUT)/,3_scan.v 3_place.v 4_cts.v 6_final.v)) 2>/dev/null) $(CHECKS_LAYOUT)/3_scan.v)
CHECKS_SCAN_REPORT ?= $(CHECKS_LAYOUT)/logs/3_scan.log

# $(call checks_session,TOOL,SCRIPT,LOG,ENV) runs one layout session and
# shows the end of its log when it fails.
checks_session = mkdir -p $(dir $(3)) && \
  { $(CHECKS_ENV) $(4) $(1) -exit $(CHECKS_SCRIPTS)/$(2) > $(3) 2>&1 \
    || { tail -20 $(3); echo "CANNOT $(2): the session failed, see $(3)"; exit 2; }; }

# $(call checks_sim,FOLDER,TOP) runs the simulator on FOLDER/files.f.
checks_sim = timeout 1800 $(CHECKS_SIM_TOOL) sim -f $(1)/files.f --top $(2) --timescale 1ns/1ps \
  --threads 1 --build-threads $(CHECKS_THREADS) --cache $(1)/cache -nospecify > $(1)/sim.log 2>&1 \
  || { tail -20 $(1)/sim.log; echo "CANNOT $(2): the simulator failed, see $(1)/sim.log"; exit 2; }

.PHONY: checks check-slvt check-cap check-slack check-scan check-scan-gates check-resetx check-resetx-netlist checks-selftest

# SLVT SHARE
# The newest layout, since every repair step may add SLVT cells.
CHECKS_SLVT_INPUT ?= $(firstword $(shell ls -t $(wildcard $(addprefix $(CHECKS_LAYOUT)/,3_place.def 4_cts.def 5_1_groute.def 5_2_route.def 6_eco.def 6_final.def)) 2>/dev/null) $(CHECKS_LAYOUT)/3_place.def)
check-slvt:
	python3 -B $(CHECKS_SCRIPTS)/slvt_share.py $(CHECKS_SLVT_INPUT)

# CAPACITANCE CORRELATION
# The stage estimates run in the layout tool, which reads its own databases.
# Extraction runs in the open tool on the routed DEF.
CHECKS_CAP_DIR := $(CHECKS_DIR)/cap
check-cap: tech
	$(call checks_session,$(CHECKS_EXTRACT_TOOL),cap_extract.tcl,$(CHECKS_CAP_DIR)/extract.log,CHECK_LAYOUT=$(CHECKS_ROUTED) CHECK_RULES=$(CHECKS_RULES) CHECK_SPEF=$(CHECKS_CAP_DIR)/extracted.spef)
	$(call checks_session,$(CHECKS_LAYOUT_TOOL),cap_estimate.tcl,$(CHECKS_CAP_DIR)/place.log,CHECK_STAGE=place CHECK_LAYOUT=$(CHECKS_PLACE) CHECK_SPEF=$(CHECKS_CAP_DIR)/place.spef)
	$(call checks_session,$(CHECKS_LAYOUT_TOOL),cap_estimate.tcl,$(CHECKS_CAP_DIR)/cts.log,CHECK_STAGE=cts CHECK_LAYOUT=$(CHECKS_CTS) CHECK_SPEF=$(CHECKS_CAP_DIR)/cts.spef)
	$(call checks_session,$(CHECKS_LAYOUT_TOOL),cap_estimate.tcl,$(CHECKS_CAP_DIR)/groute.log,CHECK_STAGE=groute CHECK_LAYOUT=$(CHECKS_GROUTE) CHECK_SPEF=$(CHECKS_CAP_DIR)/groute.spef)
	python3 -B $(CHECKS_SCRIPTS)/cap_compare.py --def $(CHECKS_ROUTED) --extracted $(CHECKS_CAP_DIR)/extracted.spef \
	  --stage place=$(CHECKS_CAP_DIR)/place.spef --stage cts=$(CHECKS_CAP_DIR)/cts.spef --stage groute=$(CHECKS_CAP_DIR)/groute.spef \
	  --csv $(CHECKS_CAP_DIR)/cap_correlation.csv

# SLACK CORRELATION
# Sign-off's table at the slow corner when it exists, else an own run on the
# routed DEF with the extraction of check-cap.
CHECKS_SLACK_DIR := $(CHECKS_DIR)/slack
check-slack: tech
	@if [ -f $(CHECKS_SIGNOFF_TIMING) ]; then echo "sign-off endpoints from $(CHECKS_SIGNOFF_TIMING)"; else \
	  echo "note: no sign-off timing yet, timing the routed layout here"; \
	  test -f $(CHECKS_CAP_DIR)/extracted.spef || { echo "CANNOT check-slack: no extraction, run check-cap first"; exit 2; }; \
	  $(call checks_session,$(CHECKS_EXTRACT_TOOL),slack_endpoints.tcl,$(CHECKS_SLACK_DIR)/route.log,CHECK_STAGE=route CHECK_LAYOUT=$(CHECKS_ROUTED) CHECK_SDC=$(CHECKS_SDC) CHECK_SPEF=$(CHECKS_CAP_DIR)/extracted.spef CHECK_OUT=$(CHECKS_SLACK_DIR)/route.tsv); fi
	$(call checks_session,$(CHECKS_LAYOUT_TOOL),slack_endpoints.tcl,$(CHECKS_SLACK_DIR)/place.log,CHECK_STAGE=place CHECK_LAYOUT=$(CHECKS_PLACE) CHECK_SDC=$(CHECKS_SDC) CHECK_OUT=$(CHECKS_SLACK_DIR)/place.tsv)
	$(call checks_session,$(CHECKS_LAYOUT_TOOL),slack_endpoints.tcl,$(CHECKS_SLACK_DIR)/cts.log,CHECK_STAGE=cts CHECK_LAYOUT=$(CHECKS_CTS) CHECK_SDC=$(CHECKS_SDC) CHECK_OUT=$(CHECKS_SLACK_DIR)/cts.tsv)
	python3 -B $(CHECKS_SCRIPTS)/slack_compare.py --tech-vars $(CHECKS_TECH_VARS) \
	  --signoff $(if $(wildcard $(CHECKS_SIGNOFF_TIMING)),$(CHECKS_SIGNOFF_TIMING),$(CHECKS_SLACK_DIR)/route.tsv) \
	  --stage place=$(CHECKS_SLACK_DIR)/place.tsv --stage cts=$(CHECKS_SLACK_DIR)/cts.tsv

# SCAN SHIFT
CHECKS_SCAN_DIR := $(CHECKS_DIR)/scan
CHECKS_SCAN_DESIGN ?= $(BLOCK_DESIGN)
CHECKS_SCAN_PORTS ?= --chains $(BLOCK_SCAN_CHAINS) --scan-enable $(BLOCK_SCAN_ENABLE) --scan-in $(BLOCK_SCAN_IN) \
  --scan-out $(BLOCK_SCAN_OUT)
check-scan: tech
	python3 -B $(CHECKS_SCRIPTS)/scan_shift.py prepare --out $(CHECKS_SCAN_DIR) --netlist $(CHECKS_SCAN_NETLIST) \
	  --report $(CHECKS_SCAN_REPORT) --design $(CHECKS_SCAN_DESIGN) $(CHECKS_SCAN_PORTS) $(CHECKS_MACRO_MODELS) $(CHECKS_LIBERTY)
	$(call checks_sim,$(CHECKS_SCAN_DIR),scan_shift_tb)
	python3 -B $(CHECKS_SCRIPTS)/scan_shift.py judge --out $(CHECKS_SCAN_DIR) --log $(CHECKS_SCAN_DIR)/sim.log

# SCAN GATES
# Every clock gate's test enable must come from the scan enable port through
# buffers alone, so that shift opens it whatever its enable holds.
CHECKS_GATES_NETLIST ?= $(firstword $(wildcard $(CHECKS_LAYOUT)/6_final.v) $(CHECKS_SCAN_NETLIST))
check-scan-gates: tech
	python3 -B $(CHECKS_SCRIPTS)/scan_gates.py --netlist $(CHECKS_GATES_NETLIST) --scan-enable $(BLOCK_SCAN_ENABLE) \
	  $(CHECKS_MACRO_MODELS) $(CHECKS_LIBERTY)

# RESET X
CHECKS_RESETX_DIR := $(CHECKS_DIR)/resetx
CHECKS_RESETX_DESIGN ?= $(BLOCK_DESIGN)
CHECKS_RESETX_PORTS ?= --control '$(BLOCK_CONTROL_OUTPUTS)' $(addprefix --domain ,$(BLOCK_OUTPUT_DOMAINS))
check-resetx: tech
	python3 -B $(CHECKS_SCRIPTS)/reset_x.py prepare --out $(CHECKS_RESETX_DIR) --design $(CHECKS_RESETX_DESIGN) \
	  $(CHECKS_RESETX_PORTS) $(CHECKS_MACRO_MODELS) $(CHECKS_LIBERTY)
	$(call checks_sim,$(CHECKS_RESETX_DIR),reset_x_tb)
	python3 -B $(CHECKS_SCRIPTS)/reset_x.py judge --out $(CHECKS_RESETX_DIR) --log $(CHECKS_RESETX_DIR)/sim.log

# The same on the newest stage netlist, from X with the kit cells' Liberty
# functions and the scan enable at 0.
CHECKS_RESETX_NETLIST_DIR := $(CHECKS_DIR)/resetx_netlist
check-resetx-netlist: tech
	python3 -B $(CHECKS_SCRIPTS)/reset_x.py prepare --out $(CHECKS_RESETX_NETLIST_DIR) --netlist $(CHECKS_SCAN_NETLIST) \
	  --design $(BLOCK_DESIGN) $(CHECKS_RESETX_PORTS) $(CHECKS_MACRO_MODELS) $(CHECKS_LIBERTY)
	$(call checks_sim,$(CHECKS_RESETX_NETLIST_DIR),reset_x_tb)
	python3 -B $(CHECKS_SCRIPTS)/reset_x.py judge --out $(CHECKS_RESETX_NETLIST_DIR) --log $(CHECKS_RESETX_NETLIST_DIR)/sim.log

checks:
	@failed=""; \
	for target in check-slvt check-cap check-slack check-scan check-scan-gates check-resetx; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

# SELF-TEST
# Every check runs on its bad input in tests/cases/checks and must fail there
# with the line given. The capacitance and slack cases feed the comparison
# step alone, since their layout sessions only produce its inputs.
CHECKS_SELFTEST_DIR := $(CHECKS_DIR)/selftest

# $(call checks_expect,NAME,EXPECTED LINE,COMMAND)
define checks_expect
{ $(3); } > $(CHECKS_SELFTEST_DIR)/$(1).log 2>&1; status=$$?; \
if [ $$status -eq 0 ]; then echo "FAIL $(1): a bad input passed"; failed=$$((failed + 1)); \
elif ! grep -q "$(2)" $(CHECKS_SELFTEST_DIR)/$(1).log; then \
  echo "FAIL $(1): exit $$status without '$(2)'"; tail -5 $(CHECKS_SELFTEST_DIR)/$(1).log; failed=$$((failed + 1)); \
else echo "ok   $(1): exit $$status, $$(grep -m1 "$(2)" $(CHECKS_SELFTEST_DIR)/$(1).log)"; passed=$$((passed + 1)); fi
endef

checks-selftest: tech
	@mkdir -p $(CHECKS_SELFTEST_DIR); passed=0; failed=0; \
	$(call checks_expect,slvt,MISS slvt_pct,python3 -B $(CHECKS_SCRIPTS)/slvt_share.py $(CHECKS_CASES)/slvt_over.def); \
	$(call checks_expect,slvt_unknown,CANNOT slvt_share: cell INVx1_ASAP7_75t_X,python3 -B $(CHECKS_SCRIPTS)/slvt_share.py $(CHECKS_CASES)/slvt_unknown_tag.v); \
	$(call checks_expect,cap,MISS cap_median_err_pct_M3_place,python3 -B $(CHECKS_SCRIPTS)/cap_compare.py \
	  --def $(CHECKS_CASES)/cap/routed.def --extracted $(CHECKS_CASES)/cap/extracted.spef \
	  --stage place=$(CHECKS_CASES)/cap/place.spef --csv $(CHECKS_SELFTEST_DIR)/cap/cap_correlation.csv); \
	$(call checks_expect,slack,MISS slack_optimism_ps_place,python3 -B $(CHECKS_SCRIPTS)/slack_compare.py \
	  --signoff $(CHECKS_CASES)/slack/sta.tsv --tech-vars $(CHECKS_CASES)/slack/tech_vars.tcl \
	  --stage place=$(CHECKS_CASES)/slack/place.tsv --stage cts=$(CHECKS_CASES)/slack/cts.tsv); \
	$(call checks_expect,scan,MISS chain 5: 3 flops$(checks_comma) first output after 4 shifts,$(MAKE) --no-print-directory check-scan \
	  CHECKS_SCAN_NETLIST=$(CHECKS_CASES)/scan/case_top.v CHECKS_SCAN_REPORT=$(CHECKS_CASES)/scan/chain_report.txt \
	  CHECKS_SCAN_DESIGN=$(CHECKS_CASES)/scan/design.json CHECKS_SCAN_PORTS=@$(CHECKS_CASES)/scan/arguments.txt \
	  CHECKS_SCAN_DIR=$(CHECKS_SELFTEST_DIR)/scan); \
	$(call checks_expect,scan_gates,scan_gates: 5 misses,$(MAKE) --no-print-directory check-scan-gates \
	  CHECKS_GATES_NETLIST=$(CHECKS_CASES)/scan_gates/bad.v); \
	$(call checks_expect,resetx,MISS reset_x_outputs 1: result_valid,$(MAKE) --no-print-directory check-resetx \
	  CHECKS_RESETX_DESIGN=$(CHECKS_CASES)/resetx/design.json CHECKS_RESETX_PORTS=@$(CHECKS_CASES)/resetx/arguments.txt \
	  CHECKS_RESETX_DIR=$(CHECKS_SELFTEST_DIR)/resetx); \
	echo "checks-selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
