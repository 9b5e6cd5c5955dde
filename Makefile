SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth

THREADS := 4

# BLOCK FILES
# block/ holds what belongs to this block: its make variables, layout
# settings, floorplan and placement scripts and its own targets. Everything
# else is the flow, which reads the block through these variables.
include block/*.mk

# DESIGN FILES
# The design description names the RTL and the macros.
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BLOCK_DESIGN)"))["files"]))')
ifeq ($(strip $(DESIGN_FILES)),)
$(error $(BLOCK_DESIGN) lists no RTL files)
endif
DESIGN_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BLOCK_DESIGN)"))["macros"]))')

# CONTENT STAMPS
# A stage runs again only when the content of its inputs, or its settings,
# differ from the md5 kept beside its outputs. Dates are not looked at.
# $(call stamped,STAMP,INPUTS,SETTINGS,COMMAND)
define stamped
@sums=$$(md5sum $(2)) || { echo "$(1): an input is missing" >&2; exit 1; }; \
sum=$$(printf '%s\n%s\n' "$$sums" '$(3)' | md5sum | cut -c1-32); \
if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ]; then \
  echo "$(notdir $(patsubst %/,%,$(dir $(1)))): inputs unchanged"; \
else \
  rm -f $(1) && { $(4); } && echo "$$sum" > $(1); \
fi
endef

# TECHNOLOGY SET-UP
KIT := $(FLOW_HOME)/platforms/asap7
TECH_DIR := build/tech
TECH_INPUTS := flow/tech/setup.py flow/tech/asap7.toml flow/tech/load.tcl $(BLOCK_TECH_RULES) \
  $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(wildcard $(KIT)/lib/NLDM/*.lib*) $(wildcard $(KIT)/lef/*.lef)
TECH_OUTPUTS = $(TECH_DIR)/tech_vars.tcl $(TECH_DIR)/tech.tcl $(TECH_DIR)/load.tcl $(TECH_DIR)/tech.mk $(TECH_DIR)/layer_rc.tcl \
  $(wildcard $(TECH_DIR)/cells/*.txt) $(wildcard $(TECH_DIR)/lib/*.lib)

.PHONY: tech
tech:
	@test -d "$(KIT)" || { echo "tech: kit not found at '$(KIT)' (FLOW_HOME)" >&2; exit 1; }
	$(call stamped,$(TECH_DIR)/.inputs.md5,$(TECH_INPUTS),macros $(DESIGN_MACROS),python3 flow/tech/setup.py --rules flow/tech/asap7.toml --design $(BLOCK_DESIGN) $(if $(BLOCK_TECH_RULES),--block-rules $(BLOCK_TECH_RULES)) --out $(TECH_DIR))

# The set-up's variables are read by the stages below, so make builds the
# set-up first and then reads its variables afresh.
ifndef TECH_BUILDING
$(TECH_DIR)/tech.mk:
	$(MAKE) --no-print-directory TECH_BUILDING=1 tech
endif
-include $(TECH_DIR)/tech.mk

# TOOL STAGES
# tools/*.mk give synth and equiv, the layout stages from floorplan on
# (floorplan, place and what follows), sim, and their commands.
include tools/*.mk

# SIGN-OFF
# The early run takes the placed DEF once the layout has one (PLACED_DEF,
# from tools/layout.mk), else the synthesized netlist.
EARLY_INPUT = $(if $(wildcard $(PLACED_DEF)),$(PLACED_DEF),$(SYNTH_DIR)/$(TOP).v)

# SHARED FLOW
# No file of the flow may name the block's top, modules, instances, macros or
# ports. The check must fail on a stage that names them.
FLOW_FILES := Makefile $(wildcard flow/*.tcl flow/*.py flow/tech/*.py flow/tech/*.tcl flow/tech/*.toml tools/*.mk tools/*.tcl \
  scripts/*.py scripts/layout_picture scripts/checks/*.py scripts/checks/*.tcl)

.PHONY: check-generic check-generic-test
check-generic:
	python3 -B scripts/check_generic.py --design $(BLOCK_DESIGN) $(FLOW_FILES)

check-generic-test:
	@if python3 -B scripts/check_generic.py --design $(BLOCK_DESIGN) tests/cases/generic/bad_stage.tcl; then \
	  echo "check-generic-test: the bad case passed" >&2; exit 1; fi; \
	echo "check-generic-test: the bad case failed as it must"

.PHONY: signoff-early signoff-read ci-bench ci-flow ci signoff
signoff-early: synth
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(EARLY_INPUT) --out build/signoff-early

signoff-read:
	signoff validate $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG) --only lock,design --out build/signoff-lock

ci-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-ci

# The SLVT count reads the placed layout, so it follows the placement even
# when make runs the CI targets side by side.
ci-flow:
	$(MAKE) --no-print-directory ci-place
	$(MAKE) --no-print-directory equiv-place check-slvt

# The bench checks, the flow through placement and the reset X and self-test
# checks share only the technology set-up, so they run side by side after it.
# The early sign-off reads the placed layout and comes last.
CI_THREADS := 6
ci: check-generic check-generic-test check-abstract-test tech
	$(MAKE) --no-print-directory -j 4 --output-sync=target THREADS=$(CI_THREADS) ci-bench ci-flow check-resetx checks-selftest
	$(MAKE) --no-print-directory THREADS=$(CI_THREADS) signoff-early

# The project's own checks read the sign-off run's timing, so they follow
# it, and both run whatever the other gives.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: gds views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory check-abstract || status=1; \
	exit $$status

# SHIFT-MODE VIEWS
# The views stage writes the shift-mode timing views too, one session a
# corner, so that a chip can time the scan chains between instances. They
# run ahead of the functional sessions of the stage.
.PHONY: views-shift
views: views-shift
views-shift: finish
	mkdir -p $(VIEWS_DIR)
	export VIEWS_MODE=shift && $(foreach corner,$(VIEW_CORNERS),$(call layout_stage,7_views,$(corner)) && \
	  mv $(LAYOUT_LOGS)/7_views.log $(LAYOUT_LOGS)/7_views_shift_$(corner).log &&) true

# ABSTRACT AND KEEP-OUT
# The abstract of the views folder is held to the final DEF beside it. It
# reads the whole DEF, about a minute, so CI runs only the cases, which
# need no layout: the good one must pass, and each bad one must miss on its
# own rule (an abstract closed over the keep-out, a wire in the keep-out, an
# opening that uncovers a cell and wires of the block).
.PHONY: check-abstract check-abstract-test
check-abstract:
	python3 -B scripts/check_abstract.py $(addprefix --lef ,$(LAYOUT_LEFS)) --abstract $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/6_final.def

ABSTRACT_CASES := tests/cases/abstract
ABSTRACT_BAD := closed.lef:block.def:abstract open.lef:block_wire.def:layout wide.lef:block.def:cover
check-abstract-test:
	python3 -B scripts/check_abstract.py --lef $(ABSTRACT_CASES)/tech.lef --abstract $(ABSTRACT_CASES)/open.lef $(ABSTRACT_CASES)/block.def
	@mkdir -p build; for case in $(ABSTRACT_BAD); do \
	  IFS=: read abstract layout rule <<< "$$case"; \
	  python3 -B scripts/check_abstract.py --lef $(ABSTRACT_CASES)/tech.lef --abstract $(ABSTRACT_CASES)/$$abstract \
	    $(ABSTRACT_CASES)/$$layout > build/check_abstract_bad.log; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "^$$rule *MISS" build/check_abstract_bad.log; then \
	    cat build/check_abstract_bad.log; echo "check-abstract-test: $$abstract on $$layout did not miss on $$rule" >&2; exit 1; fi; \
	  grep -m1 "MISS" build/check_abstract_bad.log; \
	done; echo "check-abstract-test: every bad case failed as it must"

# PICTURES
# The density picture shows the macros, the keep-out and where the standard
# cells sit, with no wires over them.
.PHONY: density-picture
density-picture:
	LAYOUT_PICTURE_VIEW=density LAYOUT_PICTURE_WIDTH=640 scripts/layout_picture $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final_density.png $(LAYOUT_LEFS)
