CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_MODELS := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(wildcard tb/sky130_sram_*.v)

# the kit's flop models switch one unit after their clock, and its buffers and
# clock gates switch at once, so the clock reaches every flop before any scan
# data moves
ICARUS := iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1

SCAN_WORK := build/scan
SCAN_SOURCE ?= $(FLOW_RESULTS)/3_4_place_resized.odb
SCAN_NETLIST = SCAN_ODB=$< SCAN_DIR=$(1) SCAN_EDIT=$(2) openroad -no_init -no_splash -threads 4 -exit scripts/scan_netlist.tcl
SCAN_COMPILE = $(ICARUS) -s scan_tb -o $(1)/scan_tb.vvp tests/scan_tb.sv $(1)/netlist.v $(SIM_MODELS)
SCAN_RUN = timeout 1200 vvp -n $(1)/scan_tb.vvp $$(cat $(1)/chains.args) | tee $(1)/shift.log

.PHONY: scan-sim scan-sim-case scan-input-case xcheck xcheck-case

# shift through every chain of the placed netlist, or of SCAN_SOURCE
scan-sim: $(SCAN_SOURCE)
	$(call SCAN_NETLIST,$(SCAN_WORK),)
	$(call SCAN_COMPILE,$(SCAN_WORK))
	set -o pipefail; $(call SCAN_RUN,$(SCAN_WORK)) && grep -q "^SCAN SHIFT PASS" $(SCAN_WORK)/shift.log

# the shift must fail on a chain that is one flop short
scan-sim-case: $(SCAN_SOURCE)
	$(call SCAN_NETLIST,$(SCAN_WORK)/case,tests/cases/scan_break.tcl)
	$(call SCAN_COMPILE,$(SCAN_WORK)/case)
	set -o pipefail; ! $(call SCAN_RUN,$(SCAN_WORK)/case)
	grep -q "^SCAN SHIFT FAIL" $(SCAN_WORK)/case/shift.log

# the scan check must fail on a scan input that also drives a functional pin
scan-input-case: $(SCAN_SOURCE)
	mkdir -p $(SCAN_WORK)/input_case
	! SCAN_ODB=$< SCAN_DIR=$(SCAN_WORK)/input_case SCAN_FIRST_EDIT=tests/cases/scan_input_functional.tcl \
		openroad -no_init -no_splash -threads 4 -exit scripts/scan_netlist.tcl > $(SCAN_WORK)/input_case/check.log 2>&1
	grep "^SCAN FAIL: scan_in\[2\] reaches 1 pins other than scan data" $(SCAN_WORK)/input_case/check.log

XCHECK_WORK := build/xcheck
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CLOCK_PERIODS = $(shell python3 -c 'import json; print(" ".join("+%s_period=%s" % (c["port"][4:], c["period_ns"]) for c in json.load(open("design.json"))["clocks"]))')
XCHECK_COMPILE = $(ICARUS) -s xcheck_tb -o $(1)/xcheck_tb.vvp tests/xcheck_tb.v $(2) $(SIM_MODELS)
XCHECK_RUN = timeout 600 vvp -n $(1)/xcheck_tb.vvp $(CLOCK_PERIODS) | tee $(1)/xcheck.log

# four-state reset simulation of the RTL
xcheck:
	mkdir -p $(XCHECK_WORK)
	$(call XCHECK_COMPILE,$(XCHECK_WORK),$(DESIGN_FILES))
	set -o pipefail; $(call XCHECK_RUN,$(XCHECK_WORK)) && grep -q "^XCHECK PASS" $(XCHECK_WORK)/xcheck.log

# it must fail when fm_req_valid loses its reset, in a patched copy of the RTL
xcheck-case:
	rm -rf $(XCHECK_WORK)/case
	mkdir -p $(XCHECK_WORK)/case
	cp --parents $(DESIGN_FILES) $(XCHECK_WORK)/case/
	patch -d $(XCHECK_WORK)/case -p1 < tests/cases/xcheck_no_reset.patch
	$(call XCHECK_COMPILE,$(XCHECK_WORK)/case,$(addprefix $(XCHECK_WORK)/case/,$(DESIGN_FILES)))
	set -o pipefail; ! $(call XCHECK_RUN,$(XCHECK_WORK)/case)
	grep -q "^XCHECK FAIL" $(XCHECK_WORK)/case/xcheck.log
