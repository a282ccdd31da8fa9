# repair of the routed database on extracted parasitics, between route and
# final; the folders are set here as well, since this file is read before
# flow.mk
FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base
ECO_RESULTS := $(FLOW_WORK)/results/sky130hd/cobarin_wrp/$(FLOW_VARIANT)
ECO_STAMPS := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
ECO_WORK := $(FLOW_WORK)/eco/$(FLOW_VARIANT)
ECO_THREADS ?= 12

# parasitics by sign-off's extraction of the routed database, maximum rules
# for the slow corner and minimum for the fast one; either can be given instead
ECO_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
ECO_SLOW_SPEF ?= $(ECO_WORK)/5_route_max.spef
ECO_FAST_SPEF ?= $(ECO_WORK)/5_route_min.spef

STAGE_INPUTS_eco_extract := flow/eco_extract.tcl
STAGE_INPUTS_eco := flow/eco.tcl flow/route.tcl flow/padding.tcl constraints/func.sdc
STAGE_INPUTS_eco_check := flow/eco_check.tcl constraints/func.sdc constraints/shift.sdc

.PHONY: eco eco-check eco-check-case

eco: $(ECO_RESULTS)/5_4_eco.odb

# the routed database before the repair and the repaired one after it
define eco_extract_rule
$(ECO_WORK)/$(1)_%.spef: $(ECO_RESULTS)/$(1).odb $(ECO_STAMPS)/eco_extract.sum
	@mkdir -p $$(@D)
	EXTRACT_ODB=$$< EXTRACT_RULES=$(ECO_RULES).$$*.calibre EXTRACT_SPEF=$$@ \
		openroad -no_init -no_splash -threads 1 -exit flow/eco_extract.tcl > $(ECO_WORK)/$(1)_$$*.log 2>&1
endef
$(foreach stem,5_route 5_4_eco,$(eval $(call eco_extract_rule,$(stem))))

# the stage fails when the router ends with violations
$(ECO_RESULTS)/5_4_eco.odb: $(ECO_RESULTS)/5_route.odb $(ECO_SLOW_SPEF) $(ECO_FAST_SPEF) $(ECO_STAMPS)/eco.sum
	ECO_SLOW_SPEF=$(abspath $(ECO_SLOW_SPEF)) ECO_FAST_SPEF=$(abspath $(ECO_FAST_SPEF)) ECO_RULES=$(ECO_RULES) \
		$(ORFS) NUM_CORES=$(ECO_THREADS) SKIP_REPORT_METRICS=1 run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# Check of the repaired database on its own extraction, at the slow and fast
# corners, with the flow's constraints and with each mode's. Any setup, hold,
# slew or capacitance violation fails it. Fill and final wait for its verdict,
# pass or fail, so that a run whose repair left violations is still finished
# and signed, and its figures read; eco-check, one of the own checks of
# `make signoff`, then fails. A check that ends without a verdict, or whose
# verdict disagrees with its exit code, stops the flow.
# ECO_CHECK_STEM=5_route checks the routed database instead.
ECO_CHECK_STEM ?= 5_4_eco
ECO_CHECK_MODES := flow func shift
ECO_CHECK_SDC_flow = $(ECO_RESULTS)/5_route.sdc
ECO_CHECK_SDC_func = constraints/func.sdc
ECO_CHECK_SDC_shift = constraints/shift.sdc
ECO_CELL_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
ECO_SRAM_LIBERTY = $(foreach macro,$(SRAM_MACROS),$(FLOW_WORK)/views/$(macro)_TT_1p8V_25C.lib)

# $(1) database stem, $(2) mode, $(3) edit of the design in memory
eco_check_run = CHECK_ODB=$(ECO_RESULTS)/$(1).odb CHECK_SDC=$(ECO_CHECK_SDC_$(2)) CHECK_MODE=$(2) \
	CHECK_SLOW_SPEF=$(ECO_WORK)/$(1)_max.spef CHECK_FAST_SPEF=$(ECO_WORK)/$(1)_min.spef \
	CHECK_SLOW_LIBERTY="$(ECO_CELL_LIBERTY)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ECO_SRAM_LIBERTY)" \
	CHECK_FAST_LIBERTY="$(ECO_CELL_LIBERTY)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ECO_SRAM_LIBERTY)" \
	CHECK_EDIT=$(3) openroad -no_init -no_splash -threads $(ECO_THREADS) -exit flow/eco_check.tcl

define eco_check_rule
$(ECO_WORK)/%_check_$(1).txt: $(ECO_RESULTS)/%.odb $(ECO_WORK)/%_max.spef $(ECO_WORK)/%_min.spef \
		$(ECO_STAMPS)/eco_check.sum
	$$(call eco_check_run,$$*,$(1)) > $$@.log 2>&1; status=$$$$?; \
	grep "^eco check" $$@.log > $$@.new; \
	if { [ $$$$status = 0 ] && grep -qx "eco check $(1): PASS" $$@.new; } \
		|| { [ $$$$status = 1 ] && grep -q "^eco check $(1): FAIL, " $$@.new; }; then \
		mv $$@.new $$@; cat $$@; \
	else \
		tail -20 $$@.log; echo "eco check $(1): no verdict, exit code $$$$status"; exit 1; \
	fi
endef
$(foreach mode,$(ECO_CHECK_MODES),$(eval $(call eco_check_rule,$(mode))))

$(ECO_WORK)/%_check.txt: $(foreach mode,$(ECO_CHECK_MODES),$(ECO_WORK)/%_check_$(mode).txt)
	cat $^ > $@

eco-check: $(ECO_WORK)/$(ECO_CHECK_STEM)_check.txt
	@cat $<
	@! grep -q ": FAIL, " $<

# the check must fail on a driver of a long net swapped for the smallest buffer,
# and on a routed net whose wire is removed
eco-check-case: $(ECO_RESULTS)/$(ECO_CHECK_STEM).odb $(ECO_WORK)/$(ECO_CHECK_STEM)_max.spef \
		$(ECO_WORK)/$(ECO_CHECK_STEM)_min.spef
	! $(call eco_check_run,$(ECO_CHECK_STEM),flow,tests/cases/eco_check_bad.tcl) > $(ECO_WORK)/check_case.log 2>&1
	grep "^eco check" $(ECO_WORK)/check_case.log
	grep -q "^eco check flow: FAIL.* slew [1-9]" $(ECO_WORK)/check_case.log
	! $(call eco_check_run,$(ECO_CHECK_STEM),flow,tests/cases/eco_check_no_wire.tcl) > $(ECO_WORK)/check_case_wire.log 2>&1
	grep "eco check flow: 1 nets without a wire" $(ECO_WORK)/check_case_wire.log

# the mode files are kept, so that make takes a passed check as current
.PRECIOUS: $(foreach mode,$(ECO_CHECK_MODES),$(ECO_WORK)/%_check_$(mode).txt)

# ten worst setup and hold paths of a database by class, in both modes at the
# slow corner (maximum RC) and the fast one (minimum RC), one corner a session
WORST_STEM ?= $(ECO_CHECK_STEM)
WORST_WORK := $(ECO_WORK)/worst
WORST_CORNERS := ss_100C_1v60:max ff_n40C_1v95:min
# a file of instance names: only paths through those instances
WORST_THROUGH ?=
.PHONY: worst-paths
worst-paths: $(ECO_RESULTS)/$(WORST_STEM).odb $(ECO_WORK)/$(WORST_STEM)_max.spef $(ECO_WORK)/$(WORST_STEM)_min.spef
	@mkdir -p $(WORST_WORK)
	set -o pipefail; for mode in func shift; do for pair in $(WORST_CORNERS); do corner=$${pair%%:*}; rc=$${pair##*:}; \
		WORST_ODB=$(ECO_RESULTS)/$(WORST_STEM).odb WORST_SDC=constraints/$$mode.sdc \
		WORST_SPEF=$(ECO_WORK)/$(WORST_STEM)_$$rc.spef WORST_LABEL="$$mode $$corner" WORST_THROUGH=$(WORST_THROUGH) \
		WORST_LIBERTY="$(ECO_CELL_LIBERTY)/sky130_fd_sc_hd__$$corner.lib $(ECO_SRAM_LIBERTY)" \
		openroad -no_init -no_splash -threads 4 -exit scripts/worst_paths.tcl 2>&1 \
		| tee $(WORST_WORK)/$${mode}_$$corner.log | grep "^worst" || exit 1; done; done

# The verdict rule, with a stand-in for the check on empty files: a pass and a
# fail are reports that fill waits for, eco-check passes only the first, and a
# crash or a verdict against the exit code stops the flow
VERDICT_WORK := $(ECO_WORK)/verdict_case
verdict_run = $(MAKE) --no-print-directory $(2) ECO_CHECK_STEM=case ECO_RESULTS=$(VERDICT_WORK) \
	ECO_WORK=$(VERDICT_WORK) ECO_STAMPS=$(VERDICT_WORK) "eco_check_run=tests/cases/eco_check_stand_in.sh $(1) \$$(2)" \
	> $(VERDICT_WORK)/$(1).log 2>&1
.PHONY: eco-check-verdict-case
eco-check-verdict-case:
	@set -e; for behaviour in pass fail crash contradiction; do \
		rm -rf $(VERDICT_WORK); mkdir -p $(VERDICT_WORK) $(VERDICT_WORK).logs; \
		touch $(VERDICT_WORK)/case.odb $(VERDICT_WORK)/case_max.spef $(VERDICT_WORK)/case_min.spef $(VERDICT_WORK)/eco_check.sum; \
		if $(call verdict_run,$$behaviour,$(VERDICT_WORK)/case_check.txt); then report=written; else report=none; fi; \
		if $(call verdict_run,$$behaviour,eco-check); then check=pass; else check=fail; fi; \
		cp $(VERDICT_WORK)/*.log $(VERDICT_WORK).logs/; \
		echo "eco-check verdict case $$behaviour: report $$report, eco-check $$check"; \
		case $$behaviour:$$report:$$check in \
			pass:written:pass|fail:written:fail|crash:none:fail|contradiction:none:fail) ;; \
			*) echo "eco-check verdict case $$behaviour: unexpected"; exit 1 ;; \
		esac; \
	done
