# Top level flow

include flow/top/config.mk

TOP := $(BUILD)/$(TOP_DESIGN)
TOP_STAMPS := $(TOP)/stamps
TOP_LOGS := $(TOP)/logs
TOP_REPORTS := $(TOP)/reports
TOP_VIEWS := $(TOP)/views
TOP_SLICE_BUDGET_LIB := $(TOP_VIEWS)/eot_slice_slow_budget.lib
TOP_SLICE_FAST_BUDGET_LIB := $(TOP_VIEWS)/eot_slice_fast_budget.lib

# Settings that the top's stages read, given on each command line because the
# slice's are exported to every recipe
TOP_ENV = DESIGN=$(TOP_DESIGN) THREADS=$(TOP_THREADS) SDC_FILE=$(TOP_SDC) FLOW_HOOKS=$(PNR_HOOKS) \
  LIB_FILES="$(SLOW_LIB_FILES)" MACRO_LIB_FILES="$(TOP_SLICE_BUDGET_LIB)" \
  MACRO_LEF_FILES="$(TOP_SLICE_LEF)" MACROS=eot_slice REPORTS_DIR=$(TOP_REPORTS) \
  END_MARGIN=$(TOP_END_MARGIN) EDGE_MARGIN=$(TOP_EDGE_MARGIN) CORE_INSET=$(TOP_CORE_INSET) \
  CHANNEL_WIDTH=$(TOP_CHANNEL_WIDTH) SPINE_WIDTH=$(TOP_SPINE_WIDTH) \
  SLICE_HALO=$(TOP_SLICE_HALO) SLICE_GRID="$(TOP_SLICE_GRID)" PIN_FILE=$(TOP_PIN_FILE) \
  M5_PITCH=$(TOP_M5_PITCH) M5_WIDTH=$(TOP_M5_WIDTH) M8_PITCH=$(TOP_M8_PITCH) \
  M8_WIDTH=$(TOP_M8_WIDTH) M9_PITCH=$(TOP_M9_PITCH) M9_WIDTH=$(TOP_M9_WIDTH) \
  PLACE_DENSITY=$(TOP_PLACE_DENSITY) SCAN_CHAINS=$(TOP_SCAN_CHAINS) REPEATER=$(TOP_REPEATER) \
  SCAN_ENABLE_DRIVER=$(TOP_SCAN_ENABLE_DRIVER) RESET_DRIVER=$(TOP_RESET_DRIVER) \
  CROSSTALK_REPAIR=$(TOP_CROSSTALK_REPAIR) \
  MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER)

TOP_PLATFORM := $(SLOW_LIB_FILES) $(TECH_LEF) $(CELL_LEF_FILES) $(RC_FILE) $(TRACKS_FILE)
TOP_COMMON := flow/common.tcl $(PNR_HOOKS) flow/top/config.mk flow/asap7.mk $(TOP_SDC_FILES)

# Budget views of the slice
# The top is built against the slice's port budgets rather than its actual
# delays, so that it never takes more of a cycle than the budgets leave it.
# Each corner's view keeps the slice's own clock pin, loads and slopes.
TOP_BUDGET_VIEW = python3 flow/top/budget_view.py --sdc sdc/eot_slice_func.sdc

$(TOP_VIEWS)/eot_slice_slow_budget.lib: $(TOP_SLICE_LIB) flow/top/budget_view.py sdc/eot_slice_func.sdc
	@$(TOP_BUDGET_VIEW) --view $< --clock $(basename $<)_clock.txt --out $@

$(TOP_VIEWS)/eot_slice_fast_budget.lib: $(TOP_SLICE_FAST_LIB) flow/top/budget_view.py sdc/eot_slice_func.sdc
	@$(TOP_BUDGET_VIEW) --view $< --clock $(basename $<)_clock.txt --out $@

# Clock tree, repair and routing, at the slow and fast corners
# Each corner reads the slice's budget view of that corner, so the slices'
# Liberty goes with the cells' of its corner and not with the other macros.
TOP_CORNER_ENV = CORNERS="$(TOP_CORNERS)" MACRO_LIB_FILES= \
  SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(TOP_SLICE_BUDGET_LIB)" \
  FAST_LIB_FILES="$(FAST_LIB_FILES) $(TOP_SLICE_FAST_BUDGET_LIB)" \
  SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN)
TOP_CTS_ENV = $(TOP_CORNER_ENV) CTS_MAX_SKEW=$(TOP_CTS_MAX_SKEW) CTS_MAX_SLEW=$(TOP_CTS_MAX_SLEW) \
  TRUNK_ROOT=$(TOP_TRUNK_ROOT) TRUNK_SPLIT=$(TOP_TRUNK_SPLIT) TRUNK_DRIVER=$(TOP_TRUNK_DRIVER) CLOCK_PAD=$(TOP_CLOCK_PAD) \
  GATE_CELL=$(TOP_CLOCK_GATE) \
  SLICE_SLOW_VIEW=$(TOP_SLICE_BUDGET_LIB)
TOP_SHIFT_SDC := sdc/eot_top_shift.sdc

# The ECO and the final reports time the slices by their actual views, as
# sign-off does.
TOP_VIEW_ENV = $(TOP_CORNER_ENV) SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(TOP_SLICE_LIB)" \
  FAST_LIB_FILES="$(FAST_LIB_FILES) $(TOP_SLICE_FAST_LIB)"

# The ECO gives its own final database in a folder laid out as a top's, and
# runs the rules below from the final database on (TOP_FINAL_GIVEN=1), with
# no synthesis or layout stage of the top.
ifeq ($(TOP_FINAL_GIVEN),)
# Synthesis, with the slice as a timed black box
# The ECO gives a script of its own, with the inputs that it reads, for the
# top alone.
TOP_SYNTH_SCRIPT ?= $(SYNTH_SCRIPT)
TOP_SYNTH_INPUTS ?=
$(TOP_STAMPS)/synth.stamp: FORCE $(TOP_SLICE_BUDGET_LIB) $(TOP_SLICE_LEF)
	@$(STAMP) $@ $(TOP_RTL_FILES) $(TOP_SDC_FILES) $(TOP_SYNTH_SCRIPT) $(TOP_SYNTH_INPUTS) flow/top/config.mk \
	  $(TOP_SLICE_BUDGET_LIB) $(SLOW_LIB_FILES) --text "$(SYNTH_VERSION)" --text "$(DONT_USE_CELLS)"

$(TOP)/synth/$(TOP_DESIGN).v: THREADS := $(TOP_THREADS)
$(TOP)/synth/$(TOP_DESIGN).v: $(TOP_STAMPS)/synth.stamp
	@mkdir -p $(@D) $(TOP_LOGS)
	@echo "synthesis: $(TOP_DESIGN)"
	@$(TOP_ENV) RESULTS_DIR=$(@D) RTL_FILES="$(TOP_RTL_FILES)" $(SYNTH_TOOL) $(TOP_SYNTH_SCRIPT) > $(TOP_LOGS)/1_synth.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/1_synth.log; exit 1; }
	@grep -h "cells\|area\|slack" $(@D)/synth_results.txt | head -8

# Layout stages: name, script, input netlist or database, extra inputs, stage before,
# settings given to the stage alone
define top_stage
$(TOP_STAMPS)/$(1).stamp: $(TOP_STAMPS)/$(5).stamp $(4) $(TOP_SLICE_BUDGET_LIB) FORCE
	@$(STAMP) $$@ $(2) $(TOP_COMMON) $(4) $(TOP_SLICE_LEF) $(TOP_SLICE_BUDGET_LIB) $(TOP_PLATFORM) \
	  $(TOP_STAMPS)/$(5).stamp --text "$(PNR_VERSION)" --text '$(TOP_ENV)' --text '$(6)'

$(TOP)/$(1).odb: THREADS := $(TOP_THREADS)
$(TOP)/$(1).odb: $(TOP_STAMPS)/$(1).stamp $(3)
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@echo "layout: $(TOP_DESIGN) $(1)"
	@$$(TOP_ENV) $(6) INPUT=$(3) OUTPUT=$$@ $$(PNR) $(2) > $(TOP_LOGS)/$(1).log 2>&1 \
	  || { tail -30 $(TOP_LOGS)/$(1).log; exit 1; }
	@grep -h "^[a-z ]*: " $(TOP_LOGS)/$(1).log | grep -v "^stamp\|^read\|^wrote" | tail -12 || true
endef

$(eval $(call top_stage,2_floorplan,flow/top/floorplan.tcl,$(TOP)/synth/$(TOP_DESIGN).v,flow/top/pdn.tcl $(TOP_PIN_FILE),synth))
$(eval $(call top_stage,3_scan_swap,flow/scan/swap.tcl,$(TOP)/2_floorplan.odb,,2_floorplan))
$(eval $(call top_stage,4_global_place,flow/top/global_place.tcl,$(TOP)/3_scan_swap.odb,,3_scan_swap))
$(eval $(call top_stage,5_scan_stitch,flow/top/scan_stitch.tcl,$(TOP)/4_global_place.odb,,4_global_place))
TOP_SPARE_ENV := SPARE_SHARE=$(TOP_SPARE_SHARE) SPARE_SPACING=$(TOP_SPARE_SPACING) \
  SPARE_MIX="$(TOP_SPARE_MIX)" SPARE_TIE=$(TOP_SPARE_TIE)
$(eval $(call top_stage,6_place,flow/top/detail_place.tcl,$(TOP)/5_scan_stitch.odb,flow/spare/insert.tcl,5_scan_stitch,\
  $(TOP_SPARE_ENV)))

$(eval $(call top_stage,7_cts,flow/top/cts.tcl,$(TOP)/6_place.odb,flow/scan/reorder.tcl $(TOP_SLICE_FAST_BUDGET_LIB) $(FAST_LIB_FILES),6_place,$(TOP_CTS_ENV)))
$(eval $(call top_stage,8_scan_hold,flow/top/scan_hold.tcl,$(TOP)/7_cts.odb,$(TOP_SHIFT_SDC),7_cts,\
  $(TOP_CORNER_ENV) SDC_FILE=$(TOP_SHIFT_SDC)))
$(eval $(call top_stage,9_global_route,flow/top/global_route.tcl,$(TOP)/8_scan_hold.odb,,8_scan_hold,$(TOP_CORNER_ENV)))
$(eval $(call top_stage,10_route,flow/top/detail_route.tcl,$(TOP)/9_global_route.odb,,9_global_route,$(TOP_CORNER_ENV)))
$(eval $(call top_stage,10_eco,flow/top/eco.tcl,$(TOP)/10_route.odb,flow/reference.tcl $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB),10_route,$(TOP_VIEW_ENV) SPEF=$(TOP)/10_route.spef))
$(TOP)/10_eco.odb: $(TOP)/10_route.spef
$(eval $(call top_stage,11_final,flow/top/final.tcl,$(TOP)/10_eco.odb,,10_eco,FILL_CELLS="$(FILL_CELLS)"))

endif

# Timing after placement
$(TOP_REPORTS)/6_place_timing.rpt: THREADS := $(TOP_THREADS)
$(TOP_REPORTS)/6_place_timing.rpt: $(TOP)/6_place.odb flow/top/report.tcl
	@echo "timing: placed $(TOP_DESIGN)"
	@$(TOP_ENV) INPUT=$< OUTPUT=$@ $(PNR) flow/top/report.tcl > $(TOP_LOGS)/6_report.log 2>&1 \
	  || { tail -30 $(TOP_LOGS)/6_report.log; exit 1; }
	@grep -h "^wns\|^tns\|^hold" $@

# Extraction of the routed top for the ECO, in a session of its own
$(TOP)/10_route.spef: THREADS := $(TOP_THREADS)
$(TOP)/10_route.spef: $(TOP)/10_route.odb flow/top/extract.tcl
	@echo "extraction: $(TOP_DESIGN) routed"
	@$(TOP_ENV) RCX_RULES=$(RCX_RULES) INPUT=$(TOP)/10_route.odb OUTPUT=$@ $(PNR) flow/top/extract.tcl \
	  > $(TOP_LOGS)/10_extract.log 2>&1 || { tail -30 $(TOP_LOGS)/10_extract.log; exit 1; }

# Extraction of the final top, read at both corners
$(TOP_STAMPS)/11_extract.stamp: $(TOP_STAMPS)/11_final.stamp FORCE
	@$(STAMP) $@ flow/top/extract.tcl $(TOP_COMMON) $(RCX_RULES) $(TOP_STAMPS)/11_final.stamp --text "$(PNR_VERSION)"

$(TOP)/11_final.spef: THREADS := $(TOP_THREADS)
$(TOP)/11_final.spef: $(TOP_STAMPS)/11_extract.stamp $(TOP)/11_final.odb
	@echo "extraction: $(TOP_DESIGN)"
	@$(TOP_ENV) RCX_RULES=$(RCX_RULES) INPUT=$(TOP)/11_final.odb OUTPUT=$@ $(PNR) flow/top/extract.tcl \
	  > $(TOP_LOGS)/11_extract.log 2>&1 || { tail -30 $(TOP_LOGS)/11_extract.log; exit 1; }

# Timing of the final top in each mode, at both corners
# The report reads the slices' actual views, as sign-off does.

define top_final_report
$(TOP_REPORTS)/11_final_$(1).rpt: THREADS := $(TOP_THREADS)
$(TOP_REPORTS)/11_final_$(1).rpt: $(TOP)/11_final.spef flow/top/final_report.tcl flow/reference.tcl $(2) $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB)
	@echo "timing: final $(TOP_DESIGN) $(1)"
	@$$(TOP_ENV) $$(TOP_VIEW_ENV) SDC_FILE=$(2) SPEF=$(TOP)/11_final.spef INPUT=$(TOP)/11_final.odb OUTPUT=$$@ \
	  $$(PNR) flow/top/final_report.tcl > $(TOP_LOGS)/11_report_$(1).log 2>&1 \
	  || { tail -30 $(TOP_LOGS)/11_report_$(1).log; exit 1; }
	@sed 's/^/$(1) /' $$@
endef

$(eval $(call top_final_report,func,$(TOP_SDC)))
$(eval $(call top_final_report,shift,$(TOP_SHIFT_SDC)))

# Stream of the final top with the slices' own layout
# The SRAMs inside the slices stay black boxes.
$(TOP)/$(TOP_DESIGN).gds: $(TOP)/11_final.odb flow/scripts/merge_gds.py flow/top/place_blocks.py $(TOP_SLICE_GDS)
	@echo "gds: $(TOP_DESIGN)"
	@DESIGN=$(TOP_DESIGN) INPUT=$(TOP)/11_final.def OUTPUT=$@ KLAYOUT_TECH=$(KLAYOUT_TECH) \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEF_FILES) $(TOP_SLICE_LEF)" GDS_FILES="$(CELL_GDS_FILES) $(TOP_SLICE_GDS)" \
	  ALLOW_EMPTY="^fakeram_" klayout -zz -r flow/scripts/merge_gds.py > $(TOP_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/gds.log; exit 1; }
	@DESIGN=$(TOP_DESIGN) DEF=$(TOP)/11_final.def BLOCKS=eot_slice INPUT=$@ OUTPUT=$@ \
	  klayout -zz -r flow/top/place_blocks.py >> $(TOP_LOGS)/gds.log 2>&1 || { tail -5 $(TOP_LOGS)/gds.log; exit 1; }
	@tail -1 $(TOP_LOGS)/gds.log

# Flat timing of both levels, one mode and corner a session
# Every slice instance reads the routed slice's netlist and its own copy of
# the slice's parasitics, by instance path.
TOP_FLAT := $(TOP_REPORTS)/flat

define top_flat
$(TOP_FLAT)/flat_$(1)_$(2).csv: THREADS := $(TOP_THREADS)
$(TOP_FLAT)/flat_$(1)_$(2).csv: $(TOP)/11_final.spef $(TOP_SLICE_NETLIST) $(TOP_SLICE_SPEF) flow/top/flat_timing.tcl \
  $(3) sdc/eot_slice_$(1).sdc
	@mkdir -p $$(@D)
	@echo "flat timing: $(1) $(2)"
	@DESIGN=$(TOP_DESIGN) MODE=$(1) CORNER=$(2) LIB_FILES="$$($(4)) $(SLICE_MACRO_LIB_FILES)" SDC_FILE=$(3) \
	  SLICE_SDC=sdc/eot_slice_$(1).sdc TOP_NETLIST=$(TOP)/11_final.v TOP_SPEF=$(TOP)/11_final.spef \
	  SLICE_NETLIST=$(TOP_SLICE_NETLIST) SLICE_SPEF=$(TOP_SLICE_SPEF) INSTANCES="$(TOP_SLICE_INSTANCES)" \
	  OUTPUT=$$@ $$(PNR) flow/top/flat_timing.tcl > $(TOP_LOGS)/flat_$(1)_$(2).log 2>&1 \
	  || { tail -30 $(TOP_LOGS)/flat_$(1)_$(2).log; exit 1; }
	@grep "^flat timing: [a-z]* [a-z]* wns\|budget misses" $(TOP_LOGS)/flat_$(1)_$(2).log
endef

$(eval $(call top_flat,func,slow,$(TOP_SDC),SLOW_LIB_FILES))
$(eval $(call top_flat,func,fast,$(TOP_SDC),FAST_LIB_FILES))
$(eval $(call top_flat,shift,slow,$(TOP_SHIFT_SDC),SLOW_LIB_FILES))
$(eval $(call top_flat,shift,fast,$(TOP_SHIFT_SDC),FAST_LIB_FILES))

TOP_FLAT_CSV := $(foreach mode,func shift,$(foreach corner,slow fast,$(TOP_FLAT)/flat_$(mode)_$(corner).csv))
$(TOP_REPORTS)/flat_timing.rst: $(TOP_FLAT_CSV) flow/top/flat_table.py
	python3 flow/top/flat_table.py --out $@ $(TOP_FLAT_CSV)

# Whole sign-off run of the final top
TOP_SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP_DESIGN)
top-signoff: $(TOP)/11_final.odb $(TOP)/$(TOP_DESIGN).gds top-final-timing
	$(SIGNOFF) run signoff/$(TOP_DESIGN).toml -j $(TOP_THREADS) --record --out $(TOP_SIGNOFF_OUT) -D slice_views=$(TOP_SLICE_VIEWS) \
	  -D slice_report=$(SLICE_SIGNOFF_OUT)/report.json -D top_build=$(TOP)

# Release bars of the top, which admit nothing open
.PHONY: top-release
top-release: $(TOP)/11_final.odb $(TOP)/$(TOP_DESIGN).gds top-final-timing
	$(SIGNOFF) run signoff/$(TOP_DESIGN).toml --release -j $(TOP_THREADS) -D slice_views=$(TOP_SLICE_VIEWS) \
	  -D slice_report=$(SLICE_SIGNOFF_OUT)/report.json -D top_build=$(TOP) --out $(BUILD)/signoff_release/$(TOP_DESIGN)

.PHONY: top-synth top-floorplan top-place top-timing top-check top-final-check top-early top-pins top-image top-bumps
.PHONY: top-cts top-route top-final top-final-timing top-gds top-flat top-signoff
top-synth: $(TOP)/synth/$(TOP_DESIGN).v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/6_place.odb top-timing
top-timing: $(TOP_REPORTS)/6_place_timing.rpt
top-cts: $(TOP)/8_scan_hold.odb
top-route: $(TOP)/10_route.odb
top-final: $(TOP)/11_final.odb top-final-timing top-gds
top-final-timing: $(TOP_REPORTS)/11_final_func.rpt $(TOP_REPORTS)/11_final_shift.rpt
top-gds: $(TOP)/$(TOP_DESIGN).gds
top-flat: $(TOP_REPORTS)/flat_timing.rst

# Pin orders of the top and its neighbours
top-pins:
	python3 flow/top/pin_order.py

# Bump sites, which feed the supply in the drop analysis
top-bumps: $(TOP)/6_place.odb
	python3 flow/top/bumps.py --def $(TOP)/6_place.def --pitch $(TOP_BUMP_PITCH) \
	  --out signoff/$(TOP_DESIGN)_bumps.toml

# The committed bump sites against their generator, on the placed top
.PHONY: top-bumps-check
top-bumps-check: $(TOP)/6_place.odb
	@mkdir -p $(TOP_REPORTS)
	python3 flow/top/bumps.py --def $(TOP)/6_place.def --pitch $(TOP_BUMP_PITCH) --out $(TOP_REPORTS)/bumps.toml
	@diff -q signoff/$(TOP_DESIGN)_bumps.toml $(TOP_REPORTS)/bumps.toml > /dev/null \
	  && echo "PASS bump sites: signoff/$(TOP_DESIGN)_bumps.toml is what flow/top/bumps.py writes" \
	  || { echo "FAIL bump sites: signoff/$(TOP_DESIGN)_bumps.toml differs from what flow/top/bumps.py writes"; exit 1; }

# Chains of the placed top, traced on its database
# Repair at placement may restructure the inverter at a chain's end that the
# stitching report names, so the check reads the chains as the database holds
# them, as the final check does.
$(TOP_REPORTS)/scan_chains_placed.txt: THREADS := $(TOP_THREADS)
$(TOP_REPORTS)/scan_chains_placed.txt: $(TOP)/6_place.odb flow/scan/chains.tcl flow/scan/reorder.tcl
	INPUT=$(TOP)/6_place.odb OUTPUT=$@ $(PNR) flow/scan/chains.tcl > $(TOP_LOGS)/chains_placed.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/chains_placed.log; exit 1; }
	@grep "^scan chains:" $(TOP_LOGS)/chains_placed.log

# Floorplan and scan checks of the placed top
top-check: $(TOP)/6_place.odb $(TOP_REPORTS)/scan_chains_placed.txt
	$(OPENROAD) -python -no_init -exit flow/checks/check_top.py \
	  --config flow/top/config.mk --pins $(TOP_PIN_FILE) \
	  --lef $(TECH_LEF) $(CELL_LEF_FILES) $(TOP_SLICE_LEF) \
	  --floorplan $(TOP)/3_scan_swap.def --placed $(TOP)/6_place.def --chains $(TOP_REPORTS)/scan_chains_placed.txt \
	  --spares $(TOP)/6_place.spares

# The same checks on the final layout, with the chains traced on it; the
# starting utilization is read from the floorplan after the scan swap, which
# an ECO's folder takes from the top it starts from
# An ECO names the spares that it used (TOP_USED_SPARES), which the checks
# then count as logic.
TOP_FLOORPLAN_DEF ?= $(TOP)/3_scan_swap.def
TOP_USED_SPARES ?=
top-final-check: $(TOP)/11_final.odb $(TOP_REPORTS)/scan_chains_final.txt $(TOP_USED_SPARES)
	$(OPENROAD) -python -no_init -exit flow/checks/check_top.py \
	  --config flow/top/config.mk --pins $(TOP_PIN_FILE) \
	  --lef $(TECH_LEF) $(CELL_LEF_FILES) $(TOP_SLICE_LEF) \
	  --floorplan $(TOP_FLOORPLAN_DEF) --placed $(TOP)/11_final.def --chains $(TOP_REPORTS)/scan_chains_final.txt \
	  --spares $(TOP)/11_final.spares $(if $(TOP_USED_SPARES),--used-spares $(TOP_USED_SPARES))

# Outline and pins of the placed and of the final top against release 1.0's
# abstract, which every later release must keep
TOP_RELEASED_PINS := flow/handoff/eot_top_pins_1.0.tsv
PIN_COMPARE := python3 flow/handoff/pin_table.py compare --table $(TOP_RELEASED_PINS)

.PHONY: top-pin-compare top-final-pin-compare
top-pin-compare: $(TOP)/6_place.odb
	$(PIN_COMPARE) --def $(TOP)/6_place.def

top-final-pin-compare: $(TOP)/11_final.odb
	$(PIN_COMPARE) --def $(TOP)/11_final.def

# Early sign-off of the constraints and taps on the placed top
SIGNOFF ?= signoff
top-early: $(TOP)/6_place.odb slice-views
	$(SIGNOFF) run signoff/$(TOP_DESIGN).toml --early $(TOP)/6_place.def -D slice_views=$(TOP_SLICE_VIEWS)

# Picture of the placed top
top-image: $(TOP)/6_place.odb
	LEF_FILES="$(TECH_LEF) $(CELL_LEF_FILES) $(TOP_SLICE_LEF)" INPUT=$(TOP)/6_place.def \
	  OUTPUT=$(TOP_REPORTS)/6_place.png klayout -zz -r flow/top/image.py

# Gate on the placed top: constraints that match nothing, unconstrained
# endpoints, illegal macros and unconnected supplies
.PHONY: top-gate
top-gate: THREADS := $(TOP_THREADS)
top-gate: $(TOP)/6_place.odb
	@$(TOP_ENV) INPUT=$(TOP)/6_place.odb $(PNR) flow/checks/gate.tcl 2>&1 | tee $(TOP_LOGS)/gate.log \
	  | grep "gate\|Error\|ERROR\|Warning"; test $${PIPESTATUS[0]} -eq 0
