# Chamonix-EOT implementation flow

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_SDC_DIR ?= /opt/signoff

include tools/tools.mk
include flow/asap7.mk
include flow/slice/config.mk

BUILD := build

# A stage reruns only when the content of its inputs changes, never on dates
# alone. Its stamp holds a hash of its scripts, settings and the stamp of the
# stage before it, and is rewritten only when that hash differs, so a fresh
# checkout beside an old build folder redoes nothing.
STAMP := python3 flow/stamp.py

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Slice partition

SLICE := $(BUILD)/$(SLICE_DESIGN)
SLICE_STAMPS := $(SLICE)/stamps
SLICE_LOGS := $(SLICE)/logs
SLICE_REPORTS := $(SLICE)/reports

SLICE_MACRO_LIB_FILES := $(foreach macro,$(SLICE_MACROS),$(LIB_DIR)/$(macro).lib)
SLICE_MACRO_LEF_FILES := $(foreach macro,$(SLICE_MACROS),$(LEF_DIR)/$(macro).lef)

# Platform settings of every level
export TECH_LEF CELL_LEF_FILES RC_FILE TRACKS_FILE DONT_USE_CELLS
export PLACE_SITE TAP_CELL SIGNOFF_SDC_DIR THREADS
export LIB_FILES := $(SLOW_LIB_FILES)
export SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES

# Settings of the slice's stages
SLICE_ENV = DESIGN=$(SLICE_DESIGN) \
  MACRO_LIB_FILES="$(SLICE_MACRO_LIB_FILES)" \
  MACRO_LEF_FILES="$(SLICE_MACRO_LEF_FILES)" \
  SDC_FILE=$(SLICE_SDC) \
  FLOW_HOOKS=$(PNR_HOOKS) \
  REPORTS_DIR=$(SLICE_REPORTS) \
  CORE_UTILIZATION=$(SLICE_CORE_UTILIZATION) \
  CORE_HEIGHT=$(SLICE_CORE_HEIGHT) \
  CORE_MARGIN=$(SLICE_CORE_MARGIN) \
  MACRO_HALO=$(SLICE_MACRO_HALO) \
  DATA_CHANNEL=$(SLICE_DATA_CHANNEL) \
  SIZING=$(SLICE_SIZING) \
  ARRANGEMENT=$(SLICE_ARRANGEMENT) \
  PORT_STRIP=$(SLICE_PORT_STRIP) \
  PASSAGE_DENSITY=$(SLICE_PASSAGE_DENSITY) \
  PLACE_ROUTABILITY=$(SLICE_PLACE_ROUTABILITY) \
  STACK_GAP=$(SLICE_STACK_GAP) \
  PIN_LAYER=$(SLICE_PIN_LAYER) \
  STRAP_PITCH=$(SLICE_STRAP_PITCH) \
  STRAP_WIDTH=$(SLICE_STRAP_WIDTH) \
  PLACE_DENSITY=$(SLICE_PLACE_DENSITY) \
  SCAN_CHAINS=$(SLICE_SCAN_CHAINS) \
  MIN_ROUTING_LAYER=$(SLICE_MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(SLICE_MAX_ROUTING_LAYER)

SLICE_PLATFORM := $(SLOW_LIB_FILES) $(SLICE_MACRO_LIB_FILES) $(TECH_LEF) \
  $(CELL_LEF_FILES) $(SLICE_MACRO_LEF_FILES) $(RC_FILE) $(TRACKS_FILE)
SLICE_COMMON := flow/common.tcl $(PNR_HOOKS)
SLICE_COMMON_SETTINGS := $(DONT_USE_CELLS) $(PLACE_SITE) $(TAP_CELL) $(SLICE_MIN_ROUTING_LAYER) $(SLICE_MAX_ROUTING_LAYER)

# Synthesis
$(SLICE_STAMPS)/synth.stamp: FORCE
	@$(STAMP) $@ $(SLICE_RTL_FILES) $(SLICE_SDC) $(SYNTH_SCRIPT) $(SLICE_MACRO_LIB_FILES) $(SLOW_LIB_FILES) \
	  $(TECH_LEF) $(CELL_LEF_FILES) --text "$(SYNTH_VERSION)" --text "$(DONT_USE_CELLS)"

$(SLICE)/synth/$(SLICE_DESIGN).v: $(SLICE_STAMPS)/synth.stamp
	@mkdir -p $(@D) $(SLICE_LOGS)
	@echo "synthesis: $(SLICE_DESIGN)"
	$(SLICE_ENV) RESULTS_DIR=$(@D) RTL_FILES="$(SLICE_RTL_FILES)" $(SYNTH) > $(SLICE_LOGS)/1_synth.log 2>&1 \
	  || { tail -20 $(SLICE_LOGS)/1_synth.log; exit 1; }
	@grep -h "cells\|area\|slack" $(@D)/synth_results.txt | head -8

# Layout stages: name, script, input netlist or database, further scripts,
# stage before, settings, settings given to the stage alone
define slice_stage
$(SLICE_STAMPS)/$(1).stamp: FORCE $(SLICE_STAMPS)/$(5).stamp
	@$(STAMP) $$@ $(2) $(SLICE_COMMON) $(4) $(SLICE_SDC) $(SLICE_PLATFORM) $(SLICE_STAMPS)/$(5).stamp \
	  --text "$(PNR_VERSION)" --text "$(SLICE_COMMON_SETTINGS)" --text "$(6)" --text '$(7)'

$(SLICE)/$(1).odb: $(SLICE_STAMPS)/$(1).stamp $(3)
	@mkdir -p $(SLICE_LOGS) $(SLICE_REPORTS)
	@echo "layout: $(1)"
	$(SLICE_ENV) $(7) INPUT=$(3) OUTPUT=$$@ $(PNR) $(2) > $(SLICE_LOGS)/$(1).log 2>&1 \
	  || { tail -30 $(SLICE_LOGS)/$(1).log; exit 1; }
endef

$(eval $(call slice_stage,2_floorplan,flow/slice/floorplan.tcl,$(SLICE)/synth/$(SLICE_DESIGN).v,flow/slice/pdn.tcl,synth,\
  $(SLICE_CORE_UTILIZATION) $(SLICE_CORE_HEIGHT) $(SLICE_CORE_MARGIN) $(SLICE_MACRO_HALO) $(SLICE_SIZING) $(SLICE_ARRANGEMENT) $(SLICE_PORT_STRIP) $(SLICE_PASSAGE_DENSITY) $(SLICE_DATA_CHANNEL) $(SLICE_STACK_GAP) \
  $(SLICE_PIN_LAYER) $(SLICE_STRAP_PITCH) $(SLICE_STRAP_WIDTH)))
$(eval $(call slice_stage,3_scan_swap,flow/scan/swap.tcl,$(SLICE)/2_floorplan.odb,,2_floorplan,))
$(eval $(call slice_stage,4_global_place,flow/slice/global_place.tcl,$(SLICE)/3_scan_swap.odb,,3_scan_swap,$(SLICE_PLACE_DENSITY) $(SLICE_PLACE_ROUTABILITY)))
$(eval $(call slice_stage,5_scan_stitch,flow/scan/stitch.tcl,$(SLICE)/4_global_place.odb,,4_global_place,$(SLICE_SCAN_CHAINS)))
SLICE_SPARE_ENV := SPARE_SHARE=$(SLICE_SPARE_SHARE) SPARE_SPACING=$(SLICE_SPARE_SPACING) \
  SPARE_MIX="$(SLICE_SPARE_MIX)" SPARE_TIE=$(SLICE_SPARE_TIE)
$(eval $(call slice_stage,6_place,flow/slice/detail_place.tcl,$(SLICE)/5_scan_stitch.odb,flow/spare/insert.tcl,5_scan_stitch,,\
  $(SLICE_SPARE_ENV)))

# Clock tree, repair and routing, timed at the slow and fast corners
SLICE_CORNER_LIBS := $(FAST_LIB_FILES) $(TYPICAL_LIB_FILES)
SLICE_REPAIR_ENV := CORNERS="$(SLICE_CORNERS)" SETUP_MARGIN=$(SLICE_SETUP_MARGIN) HOLD_MARGIN=$(SLICE_HOLD_MARGIN)
SLICE_CTS_ENV := $(SLICE_REPAIR_ENV) CTS_MAX_SKEW=$(SLICE_CTS_MAX_SKEW) CTS_MAX_SLEW=$(SLICE_CTS_MAX_SLEW) \
  SRAM_CLOCK_BUFFER=$(SLICE_SRAM_CLOCK_BUFFER) SRAM_CLOCK_GATE=$(SLICE_SRAM_CLOCK_GATE)
SLICE_SHIFT_SDC := sdc/eot_slice_shift.sdc

$(eval $(call slice_stage,7_cts,flow/slice/cts.tcl,$(SLICE)/6_place.odb,flow/scan/reorder.tcl $(SLICE_CORNER_LIBS),6_place,,$(SLICE_CTS_ENV)))
$(eval $(call slice_stage,8_scan_hold,flow/slice/scan_hold.tcl,$(SLICE)/7_cts.odb,$(SLICE_SHIFT_SDC),7_cts,,\
  $(SLICE_REPAIR_ENV) SDC_FILE=$(SLICE_SHIFT_SDC)))
$(eval $(call slice_stage,9_global_route,flow/slice/global_route.tcl,$(SLICE)/8_scan_hold.odb,,8_scan_hold,,$(SLICE_REPAIR_ENV)))
$(eval $(call slice_stage,10_route,flow/slice/detail_route.tcl,$(SLICE)/9_global_route.odb,,9_global_route,,$(SLICE_REPAIR_ENV)))
$(eval $(call slice_stage,11_final,flow/slice/final.tcl,$(SLICE)/10_route.odb,,10_route,,FILL_CELLS="$(FILL_CELLS)"))

# Timing after placement
$(SLICE_STAMPS)/6_report.stamp: FORCE $(SLICE_STAMPS)/6_place.stamp
	@$(STAMP) $@ flow/slice/report.tcl $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_STAMPS)/6_place.stamp --text "$(PNR_VERSION)"

$(SLICE_REPORTS)/6_place_timing.rpt: $(SLICE_STAMPS)/6_report.stamp $(SLICE)/6_place.odb
	@echo "timing: placed $(SLICE_DESIGN)"
	$(SLICE_ENV) INPUT=$(SLICE)/6_place.odb OUTPUT=$@ $(PNR) flow/slice/report.tcl > $(SLICE_LOGS)/6_report.log 2>&1 \
	  || { tail -30 $(SLICE_LOGS)/6_report.log; exit 1; }
	@cat $@

# Timing of the final slice with extracted parasitics
$(SLICE_STAMPS)/11_report.stamp: FORCE $(SLICE_STAMPS)/11_final.stamp
	@$(STAMP) $@ flow/slice/final_report.tcl flow/reference.tcl $(SLICE_COMMON) $(SLICE_SDC) $(RCX_RULES) $(SLICE_STAMPS)/11_final.stamp \
	  --text "$(PNR_VERSION)" --text "$(SLICE_CORNERS)"

$(SLICE_REPORTS)/11_final_timing.rpt: $(SLICE_STAMPS)/11_report.stamp $(SLICE)/11_final.odb
	@echo "timing: final $(SLICE_DESIGN)"
	$(SLICE_ENV) CORNERS="$(SLICE_CORNERS) typical" RCX_RULES=$(RCX_RULES) INPUT=$(SLICE)/11_final.odb OUTPUT=$@ \
	  $(PNR) flow/slice/final_report.tcl > $(SLICE_LOGS)/11_report.log 2>&1 \
	  || { tail -30 $(SLICE_LOGS)/11_report.log; exit 1; }
	@cat $@

$(SLICE)/11_final.spef: $(SLICE_REPORTS)/11_final_timing.rpt

# Stream of the final slice, the SRAMs as black boxes
$(SLICE)/$(SLICE_DESIGN).gds: $(SLICE)/11_final.odb flow/scripts/merge_gds.py
	@echo "gds: $(SLICE_DESIGN)"
	DESIGN=$(SLICE_DESIGN) INPUT=$(SLICE)/11_final.def OUTPUT=$@ KLAYOUT_TECH=$(KLAYOUT_TECH) \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEF_FILES) $(SLICE_MACRO_LEF_FILES)" GDS_FILES="$(CELL_GDS_FILES)" \
	  ALLOW_EMPTY="^fakeram_" klayout -zz -r flow/scripts/merge_gds.py > $(SLICE_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(SLICE_LOGS)/gds.log; exit 1; }
	@tail -1 $(SLICE_LOGS)/gds.log

# Views of the final slice for the top, one corner a session
SLICE_VIEWS := $(SLICE)/views

$(SLICE_STAMPS)/views.stamp: FORCE $(SLICE_STAMPS)/11_report.stamp
	@$(STAMP) $@ flow/slice/views.tcl flow/reference.tcl $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_STAMPS)/11_report.stamp \
	  --text "$(PNR_VERSION)" --text "$(SLICE_VIEW_CORNERS)"

define slice_view
$(SLICE_VIEWS)/$(SLICE_DESIGN)_$(1).lib: $(SLICE_STAMPS)/views.stamp $(SLICE)/11_final.spef
	@mkdir -p $$(@D) $(SLICE_LOGS)
	@echo "views: $(SLICE_DESIGN) $(1)"
	$(SLICE_ENV) CORNER=$(1) LIB_FILES="$(2)" SPEF=$(SLICE)/11_final.spef $(3) INPUT=$(SLICE)/11_final.odb OUTPUT=$$@ \
	  $(PNR) flow/slice/views.tcl > $(SLICE_LOGS)/views_$(1).log 2>&1 \
	  || { tail -30 $(SLICE_LOGS)/views_$(1).log; exit 1; }
	@grep "^views:" $(SLICE_LOGS)/views_$(1).log
endef

$(eval $(call slice_view,slow,$(SLOW_LIB_FILES),LEF_OUTPUT=$(SLICE_VIEWS)/$(SLICE_DESIGN).lef))
$(eval $(call slice_view,typical,$(TYPICAL_LIB_FILES),))
$(eval $(call slice_view,fast,$(FAST_LIB_FILES),))

$(SLICE_VIEWS)/$(SLICE_DESIGN).lef: $(SLICE_VIEWS)/$(SLICE_DESIGN)_slow.lib

$(SLICE_VIEWS)/$(SLICE_DESIGN).gds: $(SLICE)/$(SLICE_DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

# Supply feed points of the drop analysis, where the top's via stacks land
SLICE_SOURCES := signoff/$(SLICE_DESIGN)_sources.toml
$(SLICE_SOURCES): $(SLICE)/11_final.odb flow/slice/power_sources.py
	python3 flow/slice/power_sources.py --def $(SLICE)/11_final.def --layer $(SLICE_STRAP_LAYER) \
	  --vss-offset $(SLICE_FEED_VSS_OFFSET) --vdd-offset $(SLICE_FEED_VDD_OFFSET) --pitch $(SLICE_FEED_PITCH) --out $@

# Whole sign-off run of the final slice
SLICE_SIGNOFF_OUT ?= $(BUILD)/signoff/$(SLICE_DESIGN)
slice-signoff: $(SLICE)/11_final.odb $(SLICE)/$(SLICE_DESIGN).gds $(SLICE_SOURCES) slice-final-timing
	$(SIGNOFF) run signoff/$(SLICE_DESIGN).toml -j $(THREADS) --record -D slice_build=$(SLICE) --out $(SLICE_SIGNOFF_OUT)

# Release bars of the slice, which admit nothing open
.PHONY: slice-release
slice-release: $(SLICE)/11_final.odb $(SLICE)/$(SLICE_DESIGN).gds $(SLICE_SOURCES) slice-final-timing
	$(SIGNOFF) run signoff/$(SLICE_DESIGN).toml --release -j $(THREADS) -D slice_build=$(SLICE) \
	  --out $(BUILD)/signoff_release/$(SLICE_DESIGN)

.PHONY: slice-gate slice-synth slice-floorplan slice-place slice-timing slice-check slice-final-check slice-equiv
.PHONY: slice-final-check-faults slice-early slice-image
.PHONY: slice-cts slice-route slice-final slice-final-timing slice-gds slice-views slice-sources slice-signoff
slice-synth: $(SLICE)/synth/$(SLICE_DESIGN).v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-place: $(SLICE)/6_place.odb slice-timing
slice-timing: $(SLICE_REPORTS)/6_place_timing.rpt
slice-cts: $(SLICE)/8_scan_hold.odb
slice-route: $(SLICE)/10_route.odb
slice-final: $(SLICE)/11_final.odb slice-final-timing slice-gds
slice-final-timing: $(SLICE_REPORTS)/11_final_timing.rpt
slice-gds: $(SLICE)/$(SLICE_DESIGN).gds
slice-views: $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEWS)/$(SLICE_DESIGN)_$(corner).lib) \
  $(SLICE_VIEWS)/$(SLICE_DESIGN).lef $(SLICE_VIEWS)/$(SLICE_DESIGN).gds
slice-sources: $(SLICE_SOURCES)

# Equivalence of the placed netlist with the RTL
SLICE_EQUIVALENCE := $(shell readlink -f $(BUILD))/$(SLICE_DESIGN)/equivalence
slice-equiv: $(SLICE)/6_place.odb
	$(call check_equivalence,$(SLICE_EQUIVALENCE),$(SLICE_DESIGN),$(addprefix $(CURDIR)/,$(SLICE_RTL_FILES)),$(abspath $(SLICE)/6_place.v),$(abspath $(SLICE)/synth/stages),$(SLOW_LIB_FILES) $(SLICE_MACRO_LIB_FILES))

# Gate on the placed slice: constraints that match nothing, unconstrained
# endpoints, illegal macros and unconnected supplies
# The fault tests give their own script, database, constraints and log, and
# never the slice's settings, so that they leave the built stages alone.
GATE_SCRIPT ?= flow/checks/gate.tcl
GATE_INPUT ?= $(SLICE)/6_place.odb
GATE_SDC ?= $(SLICE_SDC)
GATE_LOG ?= $(SLICE_LOGS)/gate.log
slice-gate: $(SLICE)/6_place.odb
	$(SLICE_ENV) SDC_FILE=$(GATE_SDC) BROKEN=$(BROKEN) INPUT=$(GATE_INPUT) $(PNR) $(GATE_SCRIPT) 2>&1 | tee $(GATE_LOG) | grep "gate\|Error\|ERROR\|Warning"; \
	  test $${PIPESTATUS[0]} -eq 0

# Floorplan and scan checks of the placed slice
slice-check: $(SLICE)/6_place.odb
	$(OPENROAD) -python -no_init -exit flow/checks/check_slice.py \
	  --config flow/slice/config.mk --lef $(TECH_LEF) $(CELL_LEF_FILES) $(SLICE_MACRO_LEF_FILES) \
	  --floorplan $(SLICE)/2_floorplan.def --placed $(SLICE)/6_place.def --chains $(SLICE_REPORTS)/scan_chains.txt \
	  --spares $(SLICE)/6_place.spares

# The same checks on the final slice: fill counts in no utilization, the
# chains are the ones traced on the final database, since they are reordered
# once the clock tree is built, and every signal wire must lie on M5 or below
slice-final-check: $(SLICE)/11_final.odb $(SLICE_REPORTS)/scan_chains_final.txt
	$(OPENROAD) -python -no_init -exit flow/checks/check_slice.py \
	  --config flow/slice/config.mk --lef $(TECH_LEF) $(CELL_LEF_FILES) $(SLICE_MACRO_LEF_FILES) \
	  --floorplan $(SLICE)/2_floorplan.def --placed $(SLICE)/11_final.def --routed \
	  --chains $(SLICE_REPORTS)/scan_chains_final.txt --spares $(SLICE)/11_final.spares

# The final check failing on faulty copies of the final slice
slice-final-check-faults: $(SLICE)/11_final.odb $(SLICE_REPORTS)/scan_chains_final.txt
	python3 tests/flow/test_check_slice.py --final --build $(BUILD)

# Early sign-off of the constraints and taps on the placed slice
SIGNOFF ?= signoff
slice-early: $(SLICE)/6_place.odb
	$(SIGNOFF) run signoff/$(SLICE_DESIGN).toml --early $(SLICE)/6_place.def

# Picture of the placed slice
slice-image: $(SLICE)/6_place.odb
	LEF_FILES="$(TECH_LEF) $(CELL_LEF_FILES) $(SLICE_MACRO_LEF_FILES)" INPUT=$(SLICE)/6_place.def \
	  OUTPUT=$(SLICE_REPORTS)/6_place.png \
	  klayout -zz -r flow/scripts/image.py

include flow/top/top.mk
include flow/checks/own.mk
include flow/checks/scan.mk
include flow/checks/ir.mk
include model/model.mk
include eco/eco.mk
include flow/eco/layout.mk
include flow/power/power.mk

# Pictures of the final slice and top for the documents, from their GDS
.PHONY: images
images: $(SLICE)/$(SLICE_DESIGN).gds $(BUILD)/eot_top/eot_top.gds
	INPUT=$(SLICE)/$(SLICE_DESIGN).gds OUTPUT=doc/images/eot_slice_final.png WIDTH=700 LAYERS="20 30 40 50" \
	  QT_QPA_PLATFORM=offscreen klayout -zz -r flow/scripts/gds_image.py
	INPUT=$(BUILD)/eot_top/eot_top.gds OUTPUT=doc/images/eot_top_final.png WIDTH=1600 LAYERS="20 30 40 50 60 70" \
	  QT_QPA_PLATFORM=offscreen klayout -zz -r flow/scripts/gds_image.py

# Continuous integration checks
.PHONY: ci
ci:
	bash tests/ci.sh

# Every level from the sources to GDS, its sign-off and the own checks
.PHONY: signoff
signoff:
	bash flow/signoff.sh
include flow/handoff/handoff.mk
