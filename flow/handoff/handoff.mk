# Hand-off views of both levels
# Read after flow/top/top.mk, whose folders and reports these rules use.

# The views are taken from the final databases as they stand. No rule here
# names a layout stage or report as a prerequisite, so the hand-off never
# rebuilds a level: make top-final top-flat build what it reads. A content
# stamp of those inputs stands in for their dates, and fails on a missing one.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_TOP := $(HANDOFF)/$(TOP_DESIGN)
HANDOFF_SLICE := $(HANDOFF)/$(SLICE_DESIGN)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_THREADS := $(TOP_THREADS)

# Runs that made the final databases, named in the manifest
HANDOFF_TOP_RUN ?= unnamed
HANDOFF_SLICE_RUN ?= unnamed

HANDOFF_TOP_INPUTS := $(TOP)/11_final.odb $(TOP)/11_final.v $(TOP)/11_final.spef $(TOP)/$(TOP_DESIGN).gds \
  $(TOP_SLICE_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(TOP_SLICE_VIEWS)/$(SLICE_DESIGN)_$(corner).lib) \
  $(TOP_REPORTS)/11_final_func.rpt $(TOP_REPORTS)/11_final_shift.rpt $(TOP_REPORTS)/flat_timing.rst $(TOP_FLAT_CSV)
HANDOFF_SLICE_INPUTS := $(SLICE)/11_final.odb $(SLICE)/11_final.v $(SLICE)/11_final.spef $(SLICE)/$(SLICE_DESIGN).gds \
  $(SLICE_VIEWS)/$(SLICE_DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_VIEWS)/$(SLICE_DESIGN)_$(corner).lib) \
  $(SLICE_REPORTS)/11_final_timing.rpt

# Content stamps of the final databases and reports
$(HANDOFF_WORK)/top_inputs.stamp: FORCE
	@$(STAMP) $@ $(HANDOFF_TOP_INPUTS) --text "$(PNR_VERSION)"

$(HANDOFF_WORK)/slice_inputs.stamp: FORCE
	@$(STAMP) $@ $(HANDOFF_SLICE_INPUTS) --text "$(PNR_VERSION)"

# Layouts, netlists, parasitics and the slice's own views, as built
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $(3) $$@
endef

HANDOFF_TOP_STAMP := $(HANDOFF_WORK)/top_inputs.stamp
HANDOFF_SLICE_STAMP := $(HANDOFF_WORK)/slice_inputs.stamp
$(eval $(call handoff_copy,$(HANDOFF_TOP)/$(TOP_DESIGN).gds,$(HANDOFF_TOP_STAMP),$(TOP)/$(TOP_DESIGN).gds))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/$(TOP_DESIGN).v,$(HANDOFF_TOP_STAMP),$(TOP)/11_final.v))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/$(TOP_DESIGN).spef,$(HANDOFF_TOP_STAMP),$(TOP)/11_final.spef))
$(eval $(call handoff_copy,$(HANDOFF_SLICE)/$(SLICE_DESIGN).gds,$(HANDOFF_SLICE_STAMP),$(SLICE)/$(SLICE_DESIGN).gds))
$(eval $(call handoff_copy,$(HANDOFF_SLICE)/$(SLICE_DESIGN).v,$(HANDOFF_SLICE_STAMP),$(SLICE)/11_final.v))
$(eval $(call handoff_copy,$(HANDOFF_SLICE)/$(SLICE_DESIGN).spef,$(HANDOFF_SLICE_STAMP),$(SLICE)/11_final.spef))
$(eval $(call handoff_copy,$(HANDOFF_SLICE)/$(SLICE_DESIGN).lef,$(HANDOFF_SLICE_STAMP),$(SLICE_VIEWS)/$(SLICE_DESIGN).lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_SLICE)/$(SLICE_DESIGN)_$(corner).lib,\
  $(HANDOFF_SLICE_STAMP),$(SLICE_VIEWS)/$(SLICE_DESIGN)_$(corner).lib)))

# Constraints of each mode as the final timing reads them, written out alone
# Both sign-off corners are loaded, as in the final reports, so that the
# port delays count from the same reference register.
HANDOFF_TOP_SDC_ENV = $(TOP_ENV) $(TOP_VIEW_ENV) SPEF=$(TOP)/11_final.spef INPUT=$(TOP)/11_final.odb
HANDOFF_SLICE_SDC_ENV = $(SLICE_ENV) CORNERS="$(SLICE_CORNERS)" SPEF=$(SLICE)/11_final.spef INPUT=$(SLICE)/11_final.odb

define handoff_sdc
$(4)/$(1)_$(2).sdc: THREADS := $(HANDOFF_THREADS)
$(4)/$(1)_$(2).sdc: $(5) flow/handoff/constraints.tcl flow/reference.tcl $(3)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "hand-off: $(1) $(2) constraints"
	@$$($(6)) SDC_FILE=$(3) MODE=$(2) OUTPUT=$$@ \
	  $$(PNR) flow/handoff/constraints.tcl > $(HANDOFF_LOGS)/constraints_$(1)_$(2).log 2>&1 \
	  || { tail -30 $(HANDOFF_LOGS)/constraints_$(1)_$(2).log; exit 1; }
	@grep "^constraints:" $(HANDOFF_LOGS)/constraints_$(1)_$(2).log
endef

$(eval $(call handoff_sdc,$(TOP_DESIGN),func,$(TOP_SDC),$(HANDOFF_TOP),$(HANDOFF_TOP_STAMP),HANDOFF_TOP_SDC_ENV))
$(eval $(call handoff_sdc,$(TOP_DESIGN),shift,$(TOP_SHIFT_SDC),$(HANDOFF_TOP),$(HANDOFF_TOP_STAMP),HANDOFF_TOP_SDC_ENV))
$(eval $(call handoff_sdc,$(SLICE_DESIGN),func,$(SLICE_SDC),$(HANDOFF_SLICE),$(HANDOFF_SLICE_STAMP),HANDOFF_SLICE_SDC_ENV))
$(eval $(call handoff_sdc,$(SLICE_DESIGN),shift,$(SLICE_SHIFT_SDC),$(HANDOFF_SLICE),$(HANDOFF_SLICE_STAMP),HANDOFF_SLICE_SDC_ENV))

# Timing models and abstract of the top, one corner a session
# Each session reads the slices' view of its corner, the top's parasitics and
# the hand-off's functional constraints, so that the port delays count from
# the final timing's reference register. The model is written without the
# port drivers. The full top's port slacks, with the drivers put back, are
# what the read-back holds the model to.
define handoff_top_view
$(HANDOFF_TOP)/$(TOP_DESIGN)_$(1).lib: THREADS := $(HANDOFF_THREADS)
$(HANDOFF_TOP)/$(TOP_DESIGN)_$(1).lib: $(HANDOFF_TOP_STAMP) flow/handoff/top_views.tcl flow/reference.tcl \
  $(HANDOFF_TOP)/$(TOP_DESIGN)_func.sdc
	@mkdir -p $$(@D) $(HANDOFF)/timing $(HANDOFF_WORK) $(HANDOFF_LOGS)
	@echo "hand-off: $(TOP_DESIGN) $(1) model"
	@$$(TOP_ENV) LIB_FILES="$$($(2)) $(TOP_SLICE_VIEWS)/$(SLICE_DESIGN)_$(1).lib" MACRO_LIB_FILES= \
	  CORNER=$(1) SDC_FILE=$(HANDOFF_TOP)/$(TOP_DESIGN)_func.sdc SPEF=$(TOP)/11_final.spef \
	  INPUT=$(TOP)/11_final.odb OUTPUT=$$@ WORK=$(HANDOFF_WORK) \
	  PORTS_OUTPUT=$(HANDOFF)/timing/$(TOP_DESIGN)_port_slack_$(1).csv $(3) \
	  $$(PNR) flow/handoff/top_views.tcl > $(HANDOFF_LOGS)/top_views_$(1).log 2>&1 \
	  || { tail -30 $(HANDOFF_LOGS)/top_views_$(1).log; exit 1; }
	@grep "^top views:" $(HANDOFF_LOGS)/top_views_$(1).log

$(HANDOFF)/timing/$(TOP_DESIGN)_port_slack_$(1).csv: $(HANDOFF_TOP)/$(TOP_DESIGN)_$(1).lib
endef

$(eval $(call handoff_top_view,slow,SLOW_LIB_FILES,LEF_OUTPUT=$(HANDOFF_TOP)/$(TOP_DESIGN).lef))
$(eval $(call handoff_top_view,typical,TYPICAL_LIB_FILES,))
$(eval $(call handoff_top_view,fast,FAST_LIB_FILES,))

$(HANDOFF_TOP)/$(TOP_DESIGN).lef: $(HANDOFF_TOP)/$(TOP_DESIGN)_slow.lib

# Port budgets of the slice in both modes
$(HANDOFF)/budgets/$(SLICE_DESIGN)_budgets.csv: $(HANDOFF_SLICE)/$(SLICE_DESIGN).lef flow/handoff/budgets.py \
  flow/top/budget_view.py $(foreach mode,$(HANDOFF_MODES),sdc/$(SLICE_DESIGN)_$(mode).sdc)
	@mkdir -p $(@D)
	python3 flow/handoff/budgets.py --lef $< --out $@ \
	  $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=sdc/$(SLICE_DESIGN)_$(mode).sdc)

# Pin orders of the top and both neighbours, held to their generator
HANDOFF_PINS := $(foreach name,eot_top link_layer atomic_unit,$(HANDOFF)/pins/$(name).csv)
$(HANDOFF_PINS) &: flow/top/pin_order.py $(TOP_PIN_FILE) flow/top/pins/link_layer.csv flow/top/pins/atomic_unit.csv
	@rm -rf $(HANDOFF_WORK)/pins
	@mkdir -p $(HANDOFF)/pins $(HANDOFF_WORK)
	python3 flow/top/pin_order.py --out $(HANDOFF_WORK)/pins
	diff -r flow/top/pins $(HANDOFF_WORK)/pins
	cp flow/top/pins/eot_top.csv flow/top/pins/link_layer.csv flow/top/pins/atomic_unit.csv $(HANDOFF)/pins/

# Flat timing of the final run and the final reports of both levels
HANDOFF_REPORTS := $(HANDOFF)/timing/flat_timing.rst $(foreach path,$(TOP_FLAT_CSV),$(HANDOFF)/timing/$(notdir $(path))) \
  $(HANDOFF)/timing/$(TOP_DESIGN)_final_func.rpt $(HANDOFF)/timing/$(TOP_DESIGN)_final_shift.rpt \
  $(HANDOFF)/timing/$(SLICE_DESIGN)_final.rpt
$(HANDOFF_REPORTS) &: $(HANDOFF_TOP_STAMP) $(HANDOFF_SLICE_STAMP)
	@mkdir -p $(HANDOFF)/timing
	cp $(TOP_REPORTS)/flat_timing.rst $(TOP_FLAT_CSV) $(HANDOFF)/timing/
	cp $(TOP_REPORTS)/11_final_func.rpt $(HANDOFF)/timing/$(TOP_DESIGN)_final_func.rpt
	cp $(TOP_REPORTS)/11_final_shift.rpt $(HANDOFF)/timing/$(TOP_DESIGN)_final_shift.rpt
	cp $(SLICE_REPORTS)/11_final_timing.rpt $(HANDOFF)/timing/$(SLICE_DESIGN)_final.rpt

# Scan chains of both final databases, in shift order
HANDOFF_CHAINS := $(HANDOFF)/scan/$(TOP_DESIGN)_chains.txt $(HANDOFF)/scan/$(SLICE_DESIGN)_chains.txt
$(HANDOFF)/scan/$(TOP_DESIGN)_chains.txt: $(TOP_REPORTS)/scan_chains_final.txt $(HANDOFF_TOP_STAMP)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/scan/$(SLICE_DESIGN)_chains.txt: $(SLICE_REPORTS)/scan_chains_final.txt $(HANDOFF_SLICE_STAMP)
	@mkdir -p $(@D)
	cp $< $@

# Spare cells of both levels, for metal-only changes, with the top's spares
# that an ECO used (TOP_USED_SPARES) marked and their functions given
# (TOP_SPARE_FUNCTIONS, the ECO's patch report)
HANDOFF_SPARES := $(HANDOFF)/spares/eot_spares.csv
TOP_SPARE_FUNCTIONS ?=
$(HANDOFF_SPARES): $(HANDOFF_TOP_STAMP) $(HANDOFF_SLICE_STAMP) flow/handoff/spares.py $(TOP_USED_SPARES) $(TOP_SPARE_FUNCTIONS)
	python3 flow/handoff/spares.py --level slice $(SLICE)/11_final.def --level top $(TOP)/11_final.def \
	  $(if $(TOP_USED_SPARES),--used top $(TOP_USED_SPARES)) \
	  $(if $(TOP_SPARE_FUNCTIONS),--functions top $(TOP_SPARE_FUNCTIONS)) --out $@

HANDOFF_VIEWS := \
  $(foreach design,$(TOP_DESIGN) $(SLICE_DESIGN),$(foreach kind,gds lef v spef,$(HANDOFF)/$(design)/$(design).$(kind)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(design)/$(design)_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(design)/$(design)_$(mode).sdc)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/timing/$(TOP_DESIGN)_port_slack_$(corner).csv) \
  $(HANDOFF)/budgets/$(SLICE_DESIGN)_budgets.csv $(HANDOFF_PINS) $(HANDOFF_REPORTS) $(HANDOFF_CHAINS) $(HANDOFF_SPARES)

# Manifest of every file, the commit and the runs behind them
# It is written on every call, because the state of the checkout is one of
# its inputs.
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS) flow/handoff/manifest.py FORCE
	python3 flow/handoff/manifest.py --handoff $(HANDOFF) --build $(BUILD) \
	  --top-run "$(HANDOFF_TOP_RUN)" --slice-run "$(HANDOFF_SLICE_RUN)" --top-folder $(TOP) \
	  --top-slice-views $(TOP_SLICE_VIEWS) --slice-views $(SLICE_VIEWS) --tool-version "$(PNR_VERSION)" --out $@

# Read-back of the views
# A model cannot carry the full top's clock reconvergence credit, so the
# read-back takes it off the full top's slack first. The tolerance covers the
# model's folding of each port's paths into one table.
HANDOFF_TOLERANCE_PS ?= 15
HANDOFF_READBACK = $(PYTHON_EXE) flow/handoff/readback.py --timer "$(PNR)" --tolerance $(HANDOFF_TOLERANCE_PS) \
  --klayout-tech $(KLAYOUT_TECH) --cells slow="$(SLOW_LIB_FILES)" --cells typical="$(TYPICAL_LIB_FILES)" \
  --cells fast="$(FAST_LIB_FILES)"

.PHONY: handoff handoff-check handoff-pin-compare handoff-faults
handoff: $(HANDOFF)/MANIFEST.txt
	@echo "hand-off: $(HANDOFF)"

handoff-check: THREADS := $(HANDOFF_THREADS)
handoff-check: handoff-pin-compare
	$(HANDOFF_READBACK) --handoff $(HANDOFF) --work $(HANDOFF_WORK)/readback

# Outline and pins of the top's abstract against release 1.0's
handoff-pin-compare:
	$(PIN_COMPARE) --lef $(HANDOFF_TOP)/$(TOP_DESIGN).lef

# The read-back must fail on broken copies of the views
handoff-faults: THREADS := $(HANDOFF_THREADS)
handoff-faults:
	$(PYTHON_EXE) tests/flow/test_handoff.py --handoff $(HANDOFF) --work $(HANDOFF_WORK)/faults -- $(HANDOFF_READBACK)
	python3 tests/flow/test_pin_table.py --abstract $(HANDOFF_TOP)/$(TOP_DESIGN).lef
