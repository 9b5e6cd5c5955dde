# LAYOUT
# Each stage is one laypnr session that reads the database of the stage
# before and writes its own, with a DEF beside it for the open tools. A stage
# runs again only when its inputs or settings change (content stamps).
-include $(TECH_DIR)/tech.mk

LAYOUT_DIR := build/layout
LAYOUT_LOGS := $(LAYOUT_DIR)/logs
LAYOUT_THREADS := 8
LAYOUT_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
LAYOUT_SDC := $(BLOCK_SDC)
LAYOUT_SHIFT_SDC := $(BLOCK_SHIFT_SDC)
LAYOUT_TOOL := laypnr
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) -version 2>/dev/null | head -1)
LAYOUT_LEFS = $(TECH_LEF) $(TECH_MACRO_LEF)
PLACED_DEF := $(LAYOUT_DIR)/3_place.def

EXTRACTION_RULES := $(KIT)/rcx_patterns.rules

LAYOUT_ENV = TECH_SETUP=$(TECH_DIR)/tech.tcl BLOCK_SETTINGS=$(BLOCK_SETTINGS) LAYOUT_THREADS=$(LAYOUT_THREADS) \
  RESULTS=$(LAYOUT_DIR) REPORTS=$(LAYOUT_DIR)/reports NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) SHIFT_SDC=$(LAYOUT_SHIFT_SDC) \
  EXTRACTION_RULES=$(EXTRACTION_RULES) VIEWS=$(VIEWS_DIR) LAYOUT_HOOKS=tools/layout_hooks.tcl

# $(call layout_stage,NAME[,CORNERS]) runs flow/NAME.tcl at the corners
# given (SS alone by default) and keeps its log; a failed session shows its
# last lines.
layout_stage = mkdir -p $(LAYOUT_LOGS) $(LAYOUT_DIR)/reports && \
  { $(LAYOUT_ENV) TECH_CORNERS="$(if $(2),$(2),SS)" $(LAYOUT_TOOL) -exit flow/$(1).tcl > $(LAYOUT_LOGS)/$(1).log 2>&1 \
    || { tail -30 $(LAYOUT_LOGS)/$(1).log; echo "$(1): the session failed, see $(LAYOUT_LOGS)/$(1).log" >&2; exit 1; }; }

LAYOUT_COMMON = flow/layout_util.tcl tools/layout.mk tools/layout_hooks.tcl $(TECH_DIR)/tech.tcl $(TECH_DIR)/tech_vars.tcl $(BLOCK_LAYOUT_FILES)
FLOORPLAN_INPUTS = flow/2_floorplan.tcl $(LAYOUT_COMMON) $(LAYOUT_NETLIST)
SCAN_INPUTS = flow/3_scan.tcl flow/scan_util.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_floorplan.odb
PLACE_INPUTS = flow/3_place.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC) $(LAYOUT_DIR)/3_scan.odb
CTS_INPUTS = flow/4_cts.tcl flow/cts_util.tcl flow/scan_util.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC) $(LAYOUT_DIR)/3_place.odb
GROUTE_INPUTS = flow/5_groute.tcl flow/cts_util.tcl flow/scan_util.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC) $(LAYOUT_DIR)/4_cts.odb
ROUTE_INPUTS = flow/5_route.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC) $(EXTRACTION_RULES) $(LAYOUT_DIR)/5_1_groute.odb
ECO_INPUTS = flow/6_eco.tcl flow/6_eco_shift.tcl $(LAYOUT_SHIFT_SDC) flow/cts_util.tcl flow/scan_util.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC) $(EXTRACTION_RULES) $(LAYOUT_DIR)/5_2_route.odb
FINISH_INPUTS = flow/7_finish.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC) $(EXTRACTION_RULES) $(LAYOUT_DIR)/6_eco.odb
VIEWS_INPUTS = flow/7_views.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC) $(LAYOUT_DIR)/6_final.odb

.PHONY: floorplan scan place cts groute route eco finish views gds check-floorplan check-floorplan-test ci-place layout-picture route-picture

floorplan: synth
	$(call stamped,$(LAYOUT_DIR)/.floorplan.md5,$(FLOORPLAN_INPUTS),$(LAYOUT_VERSION) $(LAYOUT_THREADS),$(call layout_stage,2_floorplan))

scan: floorplan
	$(call stamped,$(LAYOUT_DIR)/.scan.md5,$(SCAN_INPUTS),$(LAYOUT_VERSION) $(LAYOUT_THREADS),$(call layout_stage,3_scan))

place: scan
	$(call stamped,$(LAYOUT_DIR)/.place.md5,$(PLACE_INPUTS),$(LAYOUT_VERSION) $(LAYOUT_THREADS),$(call layout_stage,3_place))
	@grep -h "^TIMING\|GRT-9011\|^Total " $(LAYOUT_LOGS)/3_place.log

# The clock tree is judged at both corners: the macro lead at FF, port
# register insertion at SS.
cts: place
	$(call stamped,$(LAYOUT_DIR)/.cts.md5,$(CTS_INPUTS),$(LAYOUT_VERSION) $(LAYOUT_THREADS),$(call layout_stage,4_cts,SS FF))
	@grep -h "^TIMING\|^CTS" $(LAYOUT_LOGS)/4_cts.log

# ROUTING
# Detailed routing starts only from a global route without overflow and
# with setup within GROUTE_WNS_FLOOR ps of met at SS, stage margin
# included. The floor is the margin that the ECO round has been seen to win
# back: 79 ps on a layout of the sixteen-job sequencer (-79.4 ps after
# routing, -0.7 ps after the ECO, stage margin included), with 20 ps more
# allowed for what routing loses against global route.
GROUTE_WNS_FLOOR ?= -100
groute: cts
	$(call stamped,$(LAYOUT_DIR)/.groute.md5,$(GROUTE_INPUTS),$(LAYOUT_VERSION) $(LAYOUT_THREADS),$(call layout_stage,5_groute,SS FF))
	@grep -h "^TIMING" $(LAYOUT_LOGS)/5_groute.log

route: groute
	@overflow=$$(awk '/^Total /{value=$$NF} END{print value}' $(LAYOUT_LOGS)/5_groute.log); \
	wns=$$(awk '/^TIMING groute wns .* includes /{value=$$4} END{print value}' $(LAYOUT_LOGS)/5_groute.log); \
	if [ -z "$$overflow" ] || [ -z "$$wns" ]; then echo "route: no overflow or slack line in the global route log" >&2; exit 1; fi; \
	if [ "$$overflow" != "0" ]; then echo "route: global route overflow $$overflow, not routing" >&2; exit 1; fi; \
	if awk -v wns=$$wns -v floor=$(GROUTE_WNS_FLOOR) 'BEGIN{exit !(wns < floor)}'; then \
	  echo "route: setup $$wns ps at global route is below $(GROUTE_WNS_FLOOR) ps, not routing" >&2; exit 1; fi
	$(call stamped,$(LAYOUT_DIR)/.route.md5,$(ROUTE_INPUTS),$(LAYOUT_VERSION) $(LAYOUT_THREADS),$(call layout_stage,5_route,SS FF))
	@grep -h "^TIMING\|^ROUTE" $(LAYOUT_LOGS)/5_route.log

eco: route
	$(call stamped,$(LAYOUT_DIR)/.eco.md5,$(ECO_INPUTS),$(LAYOUT_VERSION) $(LAYOUT_THREADS),$(call layout_stage,6_eco,SS FF) && $(call layout_stage,6_eco_shift,SS FF))
	@grep -h "^TIMING\|^ECO" $(LAYOUT_LOGS)/6_eco.log $(LAYOUT_LOGS)/6_eco_shift.log

finish: eco
	$(call stamped,$(LAYOUT_DIR)/.finish.md5,$(FINISH_INPUTS),$(LAYOUT_VERSION) $(LAYOUT_THREADS),$(call layout_stage,7_finish,SS FF))
	@grep -h "^TIMING" $(LAYOUT_LOGS)/7_finish.log

# HAND-OFF VIEWS
# Each corner's timing view is written in a session of its own, so that
# no other corner's delays reach it. The final DEF, netlist, SDC and SPEF
# come from the finish stage and are copied beside the views.
VIEWS_DIR := build/views
VIEW_CORNERS := SS TT FF
views: finish gds
	mkdir -p $(VIEWS_DIR)
	$(foreach corner,$(VIEW_CORNERS),$(call layout_stage,7_views,$(corner)) && mv $(LAYOUT_LOGS)/7_views.log $(LAYOUT_LOGS)/7_views_$(corner).log &&) true
	cp $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_final.sdc $(LAYOUT_DIR)/6_final.gds $(VIEWS_DIR)/
	cp $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/6_final_$(corner).spef) $(VIEWS_DIR)/
	cp $(BLOCK_SDC) $(VIEWS_DIR)/$(TOP)_func.sdc
	cp $(BLOCK_SHIFT_SDC) $(VIEWS_DIR)/$(TOP)_shift.sdc
	ls -l $(VIEWS_DIR)

# GDS
GDS_ALLOW_EMPTY := $(BLOCK_BLACK_BOXES)
gds: finish
	python3 scripts/def_to_gds.py --lyt $(KIT)/KLayout/asap7.lyt $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  $(addprefix --gds ,$(TECH_GDS)) --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(TOP) \
	  $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.gds

# The routed picture is drawn narrower than the placed one to stay under
# 300 KB with every wire in it.
route-picture: finish
	LAYOUT_PICTURE_WIDTH=520 scripts/layout_picture $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.png $(LAYOUT_LEFS)

# FLOORPLAN AND SCAN TARGETS
check-floorplan: place
	python3 block/check_floorplan.py --stage floorplan $(addprefix --lef ,$(LAYOUT_LEFS)) $(LAYOUT_DIR)/2_floorplan.def
	python3 block/check_floorplan.py --stage place $(addprefix --lef ,$(LAYOUT_LEFS)) $(PLACED_DEF)

# The checker must pass the good macro case and fail the bad one, which
# differs from it in one bank's orientation.
CHECK_CASES := tests/cases/floorplan_macros_good.def tests/cases/floorplan_macros_bad.def
check-floorplan-test:
	python3 block/check_floorplan.py --only macros $(addprefix --lef ,$(TECH_MACRO_LEF)) tests/cases/floorplan_macros_good.def
	@mkdir -p $(LAYOUT_DIR); if python3 block/check_floorplan.py --only macros $(addprefix --lef ,$(TECH_MACRO_LEF)) \
	    tests/cases/floorplan_macros_bad.def > $(LAYOUT_DIR)/check_floorplan_bad.log 2>&1; then \
	  cat $(LAYOUT_DIR)/check_floorplan_bad.log; echo "check-floorplan-test: the bad case passed" >&2; exit 1; \
	fi; grep MISS $(LAYOUT_DIR)/check_floorplan_bad.log || { cat $(LAYOUT_DIR)/check_floorplan_bad.log; \
	  echo "check-floorplan-test: the bad case failed without a MISS line" >&2; exit 1; }; \
	echo "check-floorplan-test: the bad case failed as it must"

# CI
# The flow through placement fails on an unconstrained endpoint, a constraint
# that names nothing, an illegal macro or an unconnected supply.
SDC_FAULTS := STA-0363|STA-0366|STA-0471|STA-0473|STA-3486|STA-9730|unconstrained endpoints|unclocked|combinational loop
ci-place: place check-floorplan-test check-floorplan
	$(call layout_stage,check_place)
	@if grep -E "$(SDC_FAULTS)" $(LAYOUT_LOGS)/3_place.log $(LAYOUT_LOGS)/check_place.log; then \
	  echo "ci-place: the constraints leave endpoints open or name nothing" >&2; exit 1; fi
	@grep -h "^CHECK" $(LAYOUT_LOGS)/check_place.log

layout-picture: place
	scripts/layout_picture $(PLACED_DEF) $(LAYOUT_DIR)/3_place.png $(LAYOUT_LEFS)
