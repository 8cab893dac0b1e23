# Metal-only ECO on the released top
#
# The patch maps the changed logic of the patched synthesis onto the
# released top's spare cells and rewires them, so that no cell is added,
# removed, moved or resized. Only the patch's nets are routed again: every
# other routed net is handed to the router as a special net, and the patch's
# wires are copied back into the released layout. An ECO brings its own
# sign-off configuration, signoff/eot_top_eco.toml, with a [frozen] table and
# its goals. Every stage redoes on a change of its inputs' content.
#
# The ECO's folder is laid out as a top's, with its last stage named
# 11_final, so that the top's own rules for reports, flat timing, GDS, checks
# and hand-off serve it when make is given TOP=$(ECO_LAYOUT) and
# TOP_FINAL_GIVEN=1, which leaves out the top's layout stages.

ECO_LAYOUT := $(ECO)/top
ECO_START := $(BUILD)/$(TOP_DESIGN)/11_final

ifeq ($(TOP_FINAL_GIVEN),)
ECO_LAYOUT_STAMPS := $(ECO_LAYOUT)/stamps
ECO_LAYOUT_LOGS := $(ECO_LAYOUT)/logs
ECO_LAYOUT_REPORTS := $(ECO_LAYOUT)/reports
ECO_PATCH := $(ECO_LAYOUT)/patch.tcl
ECO_NETS := $(ECO_LAYOUT)/patch_nets.txt
ECO_SYNTH := $(ECO)/synth/$(TOP_DESIGN).v
ECO_ENV = $(TOP_ENV) REPORTS_DIR=$(ECO_LAYOUT_REPORTS)

# Registers whose clock leaf the new register takes, and the highest layer
# of the patch's new wires
ECO_BESIDE := u_spine.u_config.control*
ECO_TOP_LAYER := M3

# The patch: spares used, their connections and the pins moved
$(ECO_LAYOUT_STAMPS)/patch.stamp: FORCE eco-synth $(ECO_START).odb
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/eco/spare_map.py flow/eco/patch.py $(ECO_START).v $(ECO_START).def $(ECO_START).spares \
	  $(BUILD)/$(TOP_DESIGN)/reports/scan_chains_final.txt $(ECO_SYNTH) $(SLOW_LIB_FILES) $(TOP_SLICE_LIB) \
	  --text '$(ECO_BESIDE)'

$(ECO_PATCH): $(ECO_LAYOUT_STAMPS)/patch.stamp
	@mkdir -p $(ECO_LAYOUT_LOGS) $(ECO_LAYOUT_REPORTS)
	@echo "eco: spare map"
	@python3 flow/eco/spare_map.py --old $(ECO_START).v --old-def $(ECO_START).def --spares $(ECO_START).spares \
	  --chains $(BUILD)/$(TOP_DESIGN)/reports/scan_chains_final.txt --new $(ECO_SYNTH) --beside '$(ECO_BESIDE)' \
	  --liberty $(SLOW_LIB_FILES) $(TOP_SLICE_LIB) --tcl $@.new --report $(ECO_LAYOUT_REPORTS)/patch.json \
	  > $(ECO_LAYOUT_LOGS)/patch.log 2>&1 || { tail -20 $(ECO_LAYOUT_LOGS)/patch.log; exit 1; }
	@mv $@.new $@
	@grep "endpoints change\|spares,\|chain " $(ECO_LAYOUT_LOGS)/patch.log

# Rewire the spares on the released database
$(ECO_LAYOUT_STAMPS)/1_edit.stamp: $(ECO_PATCH) FORCE
	@$(STAMP) $@ flow/eco/spare_edit.tcl $(TOP_COMMON) $(ECO_PATCH) $(ECO_START).odb --text "$(PNR_VERSION)"

$(ECO_LAYOUT)/1_edit.odb: THREADS := $(TOP_THREADS)
$(ECO_LAYOUT)/1_edit.odb: $(ECO_LAYOUT_STAMPS)/1_edit.stamp $(ECO_PATCH)
	@echo "eco layout: 1_edit"
	@$(ECO_ENV) INPUT=$(ECO_START).odb OUTPUT=$@ PATCH=$(ECO_PATCH) NETS=$(ECO_NETS) $(PNR) flow/eco/spare_edit.tcl \
	  > $(ECO_LAYOUT_LOGS)/1_edit.log 2>&1 || { tail -30 $(ECO_LAYOUT_LOGS)/1_edit.log; exit 1; }
	@grep "^eco: " $(ECO_LAYOUT_LOGS)/1_edit.log

# Route the patch's nets with every other net held
$(ECO_LAYOUT)/2_held.def: $(ECO_LAYOUT)/1_edit.odb flow/eco/hold_nets.py
	@python3 flow/eco/hold_nets.py hold --def $(ECO_LAYOUT)/1_edit.def --nets $(ECO_NETS) --tech-lef $(TECH_LEF) \
	  --output $@.new > $(ECO_LAYOUT_LOGS)/2_held.log 2>&1 || { tail -5 $(ECO_LAYOUT_LOGS)/2_held.log; exit 1; }
	@mv $@.new $@
	@cat $(ECO_LAYOUT_LOGS)/2_held.log

$(ECO_LAYOUT_STAMPS)/2_route.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/eco/spare_route.tcl $(TOP_COMMON) --text "$(PNR_VERSION)" --text '$(ECO_TOP_LAYER)'

$(ECO_LAYOUT)/2_route.def: THREADS := $(TOP_THREADS)
$(ECO_LAYOUT)/2_route.def: $(ECO_LAYOUT_STAMPS)/2_route.stamp $(ECO_LAYOUT)/2_held.def
	@echo "eco layout: 2_route"
	@$(ECO_ENV) ECO_TOP_LAYER=$(ECO_TOP_LAYER) INPUT=$(ECO_LAYOUT)/2_held.def OUTPUT=$@ $(PNR) flow/eco/spare_route.tcl \
	  > $(ECO_LAYOUT_LOGS)/2_route.log 2>&1 || { tail -30 $(ECO_LAYOUT_LOGS)/2_route.log; exit 1; }
	@grep "^eco route: " $(ECO_LAYOUT_LOGS)/2_route.log

# Copy the patch's wires into the released layout, and read it back
$(ECO_LAYOUT)/3_splice.def: $(ECO_LAYOUT)/2_route.def flow/eco/hold_nets.py
	@python3 flow/eco/hold_nets.py splice --def $(ECO_LAYOUT)/1_edit.def --routed $(ECO_LAYOUT)/2_route.def \
	  --nets $(ECO_NETS) --drc $(ECO_LAYOUT_REPORTS)/eco_route_drc.rpt --output $@.new \
	  > $(ECO_LAYOUT_LOGS)/3_splice.log 2>&1 || { cat $(ECO_LAYOUT_LOGS)/3_splice.log; exit 1; }
	@mv $@.new $@
	@cat $(ECO_LAYOUT_LOGS)/3_splice.log

# The patched synthesis with its new register under the spare's name, which
# the sign-off's equivalence pairs with the spare flop
$(ECO_LAYOUT)/synth_named.v: $(ECO_PATCH) $(ECO_SYNTH) flow/eco/name_registers.py
	@python3 flow/eco/name_registers.py --netlist $(ECO_SYNTH) --patch $(ECO_LAYOUT_REPORTS)/patch.json --output $@

# The routed netlist after the ECO proved equal to the patched synthesis,
# endpoint by endpoint with the scan enable held low, its new register under
# the spare's name: register inputs, clock gate enables, macro pins, ports and
# each scan flop's scan enable, by grouped proofs; any endpoint that differs,
# is undecided or is missing fails it
$(ECO_LAYOUT_STAMPS)/netlist_check.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/eco/patch.py $(ECO_LAYOUT)/11_final.v $(ECO_LAYOUT)/synth_named.v $(SLOW_LIB_FILES) $(TOP_SLICE_LIB) \
	  --text '$(TOP_THREADS)'

$(ECO_LAYOUT_REPORTS)/netlist_check.txt: $(ECO_LAYOUT_STAMPS)/netlist_check.stamp
	@echo "eco: netlist check"
	@python3 flow/eco/patch.py --check $(ECO_LAYOUT)/11_final.v --new $(ECO_LAYOUT)/synth_named.v \
	  --threads $(TOP_THREADS) --liberty $(SLOW_LIB_FILES) $(TOP_SLICE_LIB) \
	  > $(ECO_LAYOUT_LOGS)/netlist_check.log 2>&1 || { tail -20 $(ECO_LAYOUT_LOGS)/netlist_check.log; exit 1; }
	@grep "^PASS " $(ECO_LAYOUT_LOGS)/netlist_check.log > $@
	@cat $@

$(ECO_LAYOUT_STAMPS)/11_final.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/eco/spare_final.tcl $(TOP_COMMON) --text "$(PNR_VERSION)"

$(ECO_LAYOUT)/11_final.odb: THREADS := $(TOP_THREADS)
$(ECO_LAYOUT)/11_final.odb: $(ECO_LAYOUT_STAMPS)/11_final.stamp $(ECO_LAYOUT)/3_splice.def
	@echo "eco layout: 11_final"
	@python3 -c 'import json, sys; print("\n".join(s["spare"] for s in json.load(open(sys.argv[1]))["spares"]))' \
	  $(ECO_LAYOUT_REPORTS)/patch.json > $(ECO_LAYOUT)/used_spares.txt
	@$(ECO_ENV) INPUT=$(ECO_LAYOUT)/3_splice.def OUTPUT=$@ USED_SPARES=$(ECO_LAYOUT)/used_spares.txt \
	  $(PNR) flow/eco/spare_final.tcl > $(ECO_LAYOUT_LOGS)/11_final.log 2>&1 \
	  || { tail -30 $(ECO_LAYOUT_LOGS)/11_final.log; exit 1; }
	@grep "^eco final: " $(ECO_LAYOUT_LOGS)/11_final.log

# The top's rules on the ECO's folder
# The spares that the patch used count as logic in the top's checks, and
# the hand-off's spare list marks them with their functions.
ECO_TOP_MAKE = $(MAKE) --no-print-directory TOP=$(ECO_LAYOUT) TOP_FINAL_GIVEN=1 TOP_VIEWS=$(BUILD)/$(TOP_DESIGN)/views \
  TOP_SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) SCAN_OUT=$(ECO)/scan FLAT_IR_WORK=$(ECO_LAYOUT_REPORTS)/flat_ir \
  TOP_USED_SPARES=$(ECO_LAYOUT)/used_spares.txt TOP_SPARE_FUNCTIONS=$(ECO_LAYOUT_REPORTS)/patch.json

ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP_DESIGN)_eco

.PHONY: eco-patch eco-layout eco-final eco-signoff eco-checks
eco-patch: $(ECO_PATCH)
eco-layout: $(ECO_LAYOUT)/11_final.odb $(ECO_LAYOUT)/synth_named.v

# Reports, flat timing and GDS of the ECO top
eco-final: eco-layout
	@$(ECO_TOP_MAKE) top-final-timing top-gds top-flat $(ECO_LAYOUT_REPORTS)/scan_chains_final.txt
	@$(MAKE) --no-print-directory $(ECO_LAYOUT_REPORTS)/eco_timing.txt

# The new registers' insertion delay against their leaves' released
# registers, and the worst paths through the changed logic
$(ECO_LAYOUT_REPORTS)/eco_timing.txt: THREADS := $(TOP_THREADS)
$(ECO_LAYOUT_REPORTS)/eco_timing.txt: $(ECO_LAYOUT)/11_final.spef flow/eco/report.tcl flow/reference.tcl $(ECO_PATCH)
	@$(ECO_ENV) $(TOP_VIEW_ENV) SPEF=$(ECO_LAYOUT)/11_final.spef INPUT=$(ECO_LAYOUT)/11_final.odb PATCH=$(ECO_PATCH) \
	  BESIDE='$(ECO_BESIDE)' OUTPUT=$@ $(PNR) flow/eco/report.tcl \
	  > $(ECO_LAYOUT_LOGS)/eco_timing.log 2>&1 || { tail -20 $(ECO_LAYOUT_LOGS)/eco_timing.log; exit 1; }
	@cat $@

# Sign-off of the ECO top against its start and goals
eco-signoff: eco-final
	$(SIGNOFF) run signoff/$(TOP_DESIGN)_eco.toml -j $(TOP_THREADS) --record --out $(ECO_SIGNOFF_OUT) \
	  -D slice_views=$(TOP_SLICE_VIEWS) -D slice_report=$(SLICE_SIGNOFF_OUT)/report.json

# Release bars of the ECO top, which admit nothing open
.PHONY: eco-release
eco-release: eco-final
	$(SIGNOFF) run signoff/$(TOP_DESIGN)_eco.toml --release -j $(TOP_THREADS) \
	  -D slice_views=$(TOP_SLICE_VIEWS) -D slice_report=$(SLICE_SIGNOFF_OUT)/report.json \
	  --out $(BUILD)/signoff_release/$(TOP_DESIGN)_eco

# The top's own checks on the ECO top: SLVT share, flat budgets, scan shift,
# flat drop (after eco-signoff, whose power it reads), and the floorplan and
# scan check of the top on the ECO's final layout and traced chains
# Every check runs, and the target fails if any of them failed.
eco-checks: eco-final
	@$(MAKE) --no-print-directory $(ECO_LAYOUT_REPORTS)/netlist_check.txt
	@$(ECO_TOP_MAKE) -k TOP_FLOORPLAN_DEF=$(TOP)/3_scan_swap.def \
	  top-vt top-flat-check top-scan top-flat-ir top-final-check top-final-pin-compare

# The top's floorplan and scan check and the chain trace failing on a copy
# of the ECO top with its spare flop taken off its chain; it reads what
# eco-final made, and fails if that is missing
.PHONY: eco-check-faults
eco-check-faults:
	TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) python3 tests/flow/test_used_spares.py --eco --top $(ECO_LAYOUT) \
	  --floorplan $(TOP)/3_scan_swap.def
endif

# Hand-off of release 1.2.1 from the ECO top, with its read-back and the
# compare of its abstract's outline and pins with release 1.0's pin table
ECO_HANDOFF ?= $(ECO)/handoff
ECO_HANDOFF_RUN ?= unnamed
ECO_HANDOFF_SLICE_RUN ?= unnamed

.PHONY: eco-handoff
eco-handoff: eco-final
	@$(ECO_TOP_MAKE) HANDOFF=$(ECO_HANDOFF) HANDOFF_TOP_RUN=$(ECO_HANDOFF_RUN) \
	  HANDOFF_SLICE_RUN=$(ECO_HANDOFF_SLICE_RUN) handoff handoff-check

# Picture of the ECO: used spares red, the patch's wires yellow
.PHONY: eco-image
eco-image: $(ECO_LAYOUT)/11_final.odb
	START=$(ECO_START).def FINAL=$(ECO_LAYOUT)/11_final.def LEF_FILES="$(CELL_LEF_FILES) $(TOP_SLICE_LEF)" \
	  USED=$(ECO_LAYOUT)/used_spares.txt NETS=$(ECO_LAYOUT)/patch_nets.txt \
	  OUTPUT=doc/images/eot_top_eco_1.2.1.png WIDTH=1200 QT_QPA_PLATFORM=offscreen klayout -zz -r flow/eco/image.py
