# Scan shift simulation of the final netlists

SCAN_SHIFT := tools/run_scan_shift.sh
SCAN_OUT ?= $(BUILD)/scan
SCAN_THREADS ?= 3
SCAN_SLICE_NETLIST ?= $(SLICE)/11_final.v
SCAN_SLICE_REPORT ?= $(SLICE_REPORTS)/scan_chains_final.txt
SCAN_TOP_NETLIST ?= $(TOP)/11_final.v
SCAN_TOP_REPORT ?= $(TOP_REPORTS)/scan_chains_final.txt
SCAN_ENV = SIM="$(SIM)" SIM_THREADS=$(SCAN_THREADS)

.PHONY: slice-scan top-scan scan-faults

# Trace the chains of each final database, since the scan chains are
# reordered once the clock tree is built
$(SLICE_REPORTS)/scan_chains_final.txt: $(SLICE)/11_final.odb flow/scan/chains.tcl flow/scan/reorder.tcl
	INPUT=$(SLICE)/11_final.odb OUTPUT=$@ $(PNR) flow/scan/chains.tcl > $(SLICE_LOGS)/chains.log 2>&1 \
	  || { tail -20 $(SLICE_LOGS)/chains.log; exit 1; }
	@grep "^scan chains:" $(SLICE_LOGS)/chains.log

$(TOP_REPORTS)/scan_chains_final.txt: $(TOP)/11_final.odb flow/scan/chains.tcl flow/scan/reorder.tcl $(TOP_USED_SPARES)
	INPUT=$(TOP)/11_final.odb USED_SPARES=$(TOP_USED_SPARES) OUTPUT=$@ $(PNR) flow/scan/chains.tcl > $(TOP_LOGS)/chains.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/chains.log; exit 1; }
	@grep "^scan chains:" $(TOP_LOGS)/chains.log

# Copies of a top database with a used spare flop on and off a chain, for
# the fault test of the checks that count used spares
# The test gives the cells' names in the environment (USED_SPARE_*), since
# they hold characters that make and the shell would expand.
.PHONY: used-spare-case
used-spare-case:
	@$(PNR) tests/flow/used_spare_case.tcl

# Shift every chain of the slice
slice-scan: $(SLICE)/11_final.odb $(SCAN_SLICE_REPORT)
	$(SCAN_ENV) $(SCAN_SHIFT) slice --netlist $(SCAN_SLICE_NETLIST) --chains $(SCAN_SLICE_REPORT) \
	  --out $(SCAN_OUT)/slice

# Shift every chain of the top, with the slice's netlist in all four instances
top-scan: $(TOP)/11_final.odb $(SLICE)/11_final.odb $(SCAN_TOP_REPORT) $(SCAN_SLICE_REPORT)
	$(SCAN_ENV) $(SCAN_SHIFT) top --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_REPORT) \
	  --slice-netlist $(SCAN_SLICE_NETLIST) --slice-chains $(SCAN_SLICE_REPORT) --out $(SCAN_OUT)/top

# Show the shift failing on broken copies of both netlists
scan-faults: $(TOP)/11_final.odb $(SLICE)/11_final.odb $(SCAN_TOP_REPORT) $(SCAN_SLICE_REPORT)
	$(SCAN_ENV) python3 tests/flow/test_scan_shift.py \
	  --slice-netlist $(SCAN_SLICE_NETLIST) --slice-chains $(SCAN_SLICE_REPORT) \
	  --top-netlist $(SCAN_TOP_NETLIST) --top-chains $(SCAN_TOP_REPORT) --out $(SCAN_OUT)/faults
