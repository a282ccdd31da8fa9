# The MAP_PEAK change, an ECO on the base's repaired routed database. The
# frozen RTL and scripts are not touched: make writes a patched copy of the
# design from eco/map_peak.patch, synthesizes it for equivalence, maps the
# next-state logic in eco/map_peak/delta.v to cells, and edits a copy of the
# base's 5_4_eco.odb with it (flow/eco_map_peak.tcl) as the flow variant
# map_peak.
MP_FLOW := $(FLOW_WORK)
MP_RESULTS := $(MP_FLOW)/results/sky130hd/cobarin_wrp/map_peak
MP_BASE := $(MP_FLOW)/results/sky130hd/cobarin_wrp/base
MP_STAMPS := $(MP_FLOW)/stamps/map_peak
MP_WORK := $(MP_FLOW)/eco/map_peak
MP_BASE_WORK := $(MP_FLOW)/eco/base
MP_DIR := build/eco/map_peak
MP_SRC := $(MP_DIR)/src
MP_CONFIG := signoff/cobarin_wrp_map_peak.toml
MP_SOURCES := design.json $(RTL) $(wildcard tb/*) doc/spec.rst doc/interface.rst

$(MP_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha1sum $(MP_INPUTS_$*) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

MP_INPUTS_source := eco/map_peak.patch $(MP_SOURCES)
MP_INPUTS_synth := $(SETTINGS)
MP_INPUTS_netlist := eco/map_peak/delta.v scripts/eco_netlist.py
MP_INPUTS_layout := flow/eco_map_peak.tcl flow/padding.tcl flow/eco_extract.tcl constraints/func.sdc
MP_INPUTS_eco_check := flow/eco_check.tcl constraints/func.sdc constraints/shift.sdc

.PHONY: map-peak-source map-peak-synth map-peak-netlist map-peak-layout map-peak-eco-check map-peak-final

# the patched copy, with a design description whose paths lead into it
map-peak-source: $(MP_DIR)/design.json
$(MP_DIR)/design.json: $(MP_STAMPS)/source.sum
	rm -rf $(MP_SRC) $@
	mkdir -p $(MP_SRC)
	cp --parents $(MP_SOURCES) $(MP_SRC)/
	patch -d $(MP_SRC) -p1 --no-backup-if-mismatch < eco/map_peak.patch
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
		d["files"] = [p + f for f in d["files"]]; b = d["bench"]; b["files"] = [p + f for f in b["files"]]; \
		d["spec"] = p + d["spec"]; d["model"] = p + d["model"]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
		$(MP_SRC)/design.json $(MP_SRC) $@

MP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MP_SRC)/design.json"))["files"]))' 2>/dev/null)

# the patched RTL through the flow's synthesis, for equivalence
map-peak-synth: $(MP_RESULTS)/1_2_yosys.v
$(MP_RESULTS)/1_2_yosys.v: $(MP_DIR)/design.json $(MP_STAMPS)/synth.sum $(SRAM_VIEWS)
	$(ORFS) FLOW_VARIANT=map_peak VERILOG_FILES="$(abspath $(addprefix $(MP_SRC)/,$(MP_RTL)))" \
		do-yosys-canonicalize do-yosys

# the netlist patch
MP_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
map-peak-netlist: $(MP_DIR)/netlist.tcl
$(MP_DIR)/netlist.tcl: $(MP_STAMPS)/netlist.sum
	mkdir -p $(@D)
	python3 scripts/eco_netlist.py eco/map_peak/delta.v $(MP_LIBERTY) $@

# the layout: the patch on the base's repaired database, placed, stitched,
# repaired and routed incrementally
map-peak-layout: $(MP_RESULTS)/5_5_eco.odb
$(MP_RESULTS)/5_5_eco.odb: $(MP_BASE)/5_4_eco.odb $(MP_BASE_WORK)/5_4_eco_max.spef $(MP_BASE_WORK)/5_4_eco_min.spef \
		$(MP_DIR)/netlist.tcl $(MP_STAMPS)/layout.sum
	mkdir -p $(@D)
	ln -sf $(abspath $(MP_BASE)/5_4_eco.odb) $(MP_RESULTS)/5_4_base.odb
	cp $(MP_BASE)/5_route.sdc $(MP_RESULTS)/5_route.sdc
	ECO_SLOW_SPEF=$(abspath $(MP_BASE_WORK)/5_4_eco_max.spef) ECO_FAST_SPEF=$(abspath $(MP_BASE_WORK)/5_4_eco_min.spef) \
	ECO_NETLIST=$(abspath $(MP_DIR)/netlist.tcl) ECO_RULES=$(ECO_RULES) \
		$(ORFS) FLOW_VARIANT=map_peak NUM_CORES=$(ECO_THREADS) SKIP_REPORT_METRICS=1 \
		run RUN_SCRIPT=$(CURDIR)/flow/eco_map_peak.tcl RUN_LOG_NAME_STEM=5_5_eco

# extraction and the repair stage's check, as for the base
$(MP_WORK)/5_5_eco_%.spef: $(MP_RESULTS)/5_5_eco.odb $(MP_STAMPS)/layout.sum
	@mkdir -p $(@D)
	EXTRACT_ODB=$< EXTRACT_RULES=$(ECO_RULES).$*.calibre EXTRACT_SPEF=$@ \
		openroad -no_init -no_splash -threads 1 -exit flow/eco_extract.tcl > $(MP_WORK)/5_5_eco_$*.log 2>&1

MP_ECO_MAKE = $(MAKE) --no-print-directory ECO_RESULTS=$(MP_RESULTS) ECO_WORK=$(MP_WORK) ECO_STAMPS=$(MP_STAMPS) \
	ECO_CHECK_STEM=5_5_eco

# the sub-make's own rule for the check (mk/eco.mk) makes it; this rule is
# left out there, where it would call itself
ifneq ($(ECO_CHECK_STEM),5_5_eco)
$(MP_WORK)/5_5_eco_check.txt: $(MP_RESULTS)/5_5_eco.odb $(MP_WORK)/5_5_eco_max.spef $(MP_WORK)/5_5_eco_min.spef \
		$(MP_STAMPS)/eco_check.sum
	$(MP_ECO_MAKE) $@
endif

map-peak-eco-check: $(MP_WORK)/5_5_eco_check.txt
	@cat $<
	@! grep -q ": FAIL, " $<

map-peak-eco-check-case: $(MP_WORK)/5_5_eco_check.txt
	$(MP_ECO_MAKE) eco-check-case

# fill, final and GDS as the base's, once the check has given its verdict
map-peak-final: $(MP_RESULTS)/6_final.gds

$(MP_RESULTS)/6_1_fill.odb: $(MP_RESULTS)/5_5_eco.odb $(MP_WORK)/5_5_eco_check.txt
	cp $(MP_RESULTS)/5_5_eco.odb $@
	cp $(MP_RESULTS)/5_route.sdc $(MP_RESULTS)/6_1_fill.sdc

$(MP_RESULTS)/6_final.odb: $(MP_RESULTS)/6_1_fill.odb
	$(BACK_ORFS) FLOW_VARIANT=map_peak do-6_final.sdc do-6_report

$(MP_RESULTS)/6_final.gds: $(MP_RESULTS)/6_final.odb
	$(BACK_ORFS) FLOW_VARIANT=map_peak do-gds

# hand-off views of the ECO database
MP_HANDOFF := $(MP_DIR)/handoff
MP_VIEWS = HANDOFF=$(MP_HANDOFF) VIEWS_ODB=$(MP_RESULTS)/6_final.odb CHECK_VIEWS_WORK=$(MP_DIR)/views_check
.PHONY: map-peak-handoff map-peak-signoff map-peak-own-checks
# the views themselves are not given as old, so that a changed database
# remakes them (through their database.sum)
map-peak-handoff: $(MP_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $(MP_VIEWS) $(addprefix -o ,$(filter-out $(MP_HANDOFF)/%,$(MP_FIXED))) \
		$(MP_HANDOFF)/PROVENANCE

# The own checks on the ECO database, and on the patched RTL where they read
# RTL. The flow's and the hand-off's files are given to make as old, so that
# a check never remakes a database.
MP_FINAL := $(MP_RESULTS)/6_final.odb
MP_FIXED = $(sort $(SRAM_VIEWS) $(wildcard $(MP_RESULTS)/* $(MP_BASE)/* $(MP_WORK)/* $(MP_BASE_WORK)/* \
	$(MP_HANDOFF)/* $(FLOW_WORK)/stamps/*/*) $(MP_FINAL) $(MP_RESULTS)/6_final.gds)
MP_OWN_SETTINGS = SCAN_SOURCE=$(MP_FINAL) CHECK_SOURCE=$(MP_FINAL) SCAN_WORK=$(MP_DIR)/scan \
	CLOCK_ODB=$(MP_FINAL) CLOCK_SPEF=$(MP_HANDOFF)/cobarin_wrp_ss_100C_1v60.spef CLOCK_WORK=$(MP_DIR)/clock \
	$(MP_VIEWS)
MP_OWN_CHECKS := scan-sim scan-sim-case scan-input-case map-peak-xcheck map-peak-xcheck-case clock-report clock-report-case \
	check-floorplan check-floorplan-case check-floorplan-outline-case check-views check-views-case \
	map-peak-eco-check map-peak-eco-check-case
map-peak-own-checks:
	@mkdir -p $(MP_DIR); : > $(MP_DIR)/own.txt
	@status=0; for check in $(MP_OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $(MP_OWN_SETTINGS) $(addprefix -o ,$(MP_FIXED)) $$check \
				> $(MP_DIR)/own_$$check.log 2>&1; then \
			verdict=pass; \
		elif grep -q "^map_peak:$$check " signoff/pending; then \
			verdict=open; \
		else \
			verdict=FAIL; status=1; \
		fi; \
		printf "%-30s %s\n" $$check "$$verdict" | tee -a $(MP_DIR)/own.txt; \
	done; exit $$status

# four-state reset simulation of the patched RTL, and its bad case: the
# frozen flow's xcheck targets read the RTL of the checkout
.PHONY: map-peak-xcheck map-peak-xcheck-case
MP_XCHECK := $(MP_DIR)/xcheck
map-peak-xcheck: $(MP_DIR)/design.json
	mkdir -p $(MP_XCHECK)
	$(call XCHECK_COMPILE,$(MP_XCHECK),$(addprefix $(MP_SRC)/,$(MP_RTL)))
	set -o pipefail; $(call XCHECK_RUN,$(MP_XCHECK)) && grep -q "^XCHECK PASS" $(MP_XCHECK)/xcheck.log

map-peak-xcheck-case: $(MP_DIR)/design.json
	rm -rf $(MP_XCHECK)/case
	mkdir -p $(MP_XCHECK)/case
	cd $(MP_SRC) && cp --parents $(MP_RTL) $(CURDIR)/$(MP_XCHECK)/case/
	patch -d $(MP_XCHECK)/case -p1 < tests/cases/xcheck_no_reset.patch
	$(call XCHECK_COMPILE,$(MP_XCHECK)/case,$(addprefix $(MP_XCHECK)/case/,$(MP_RTL)))
	set -o pipefail; ! $(call XCHECK_RUN,$(MP_XCHECK)/case)
	grep -q "^XCHECK FAIL" $(MP_XCHECK)/case/xcheck.log

# the ECO's sign-off, after the base's in make signoff
map-peak-signoff: $(MP_RESULTS)/6_final.gds $(MP_RESULTS)/1_2_yosys.v map-peak-handoff
	status=0; \
	signoff run $(MP_CONFIG) -j 8 --out build/signoff/map_peak || status=1; \
	$(MAKE) --no-print-directory map-peak-own-checks || status=1; \
	exit $$status

# the patched copy's bench and coverage, in CI
.PHONY: map-peak-function map-peak-netlist-case
map-peak-function: $(MP_DIR)/design.json
	signoff run $(MP_CONFIG) --only design,bench,coverage -j 6 --out build/signoff/map_peak_function

# the netlist patch must fail on logic that maps to a constant
map-peak-netlist-case:
	mkdir -p $(MP_DIR)/case
	! python3 scripts/eco_netlist.py tests/cases/eco_delta_constant.v $(MP_LIBERTY) $(MP_DIR)/case/netlist.tcl \
		> $(MP_DIR)/case/netlist.log 2>&1
	grep "^eco_netlist: constant" $(MP_DIR)/case/netlist.log
	test ! -e $(MP_DIR)/case/netlist.tcl

# the picture of the ECO's cells among the base's, around the status registers
MP_PICTURE := $(MP_DIR)/picture
MP_PICTURE_WINDOW := 850 1900 1450 2306
doc/figures/eco_map_peak.png: $(MP_RESULTS)/6_final.odb $(MP_BASE)/5_4_eco.odb flow/eco_picture.tcl flow/eco_picture.py
	mkdir -p $(MP_PICTURE)
	PICTURE_ODB=$(MP_BASE)/5_4_eco.odb PICTURE_NAMES=$(MP_PICTURE)/base_names.txt \
		openroad -no_init -no_splash -exit flow/eco_picture.tcl > $(MP_PICTURE)/names.log 2>&1
	PICTURE_ODB=$(MP_RESULTS)/6_final.odb PICTURE_NAMES=$(MP_PICTURE)/base_names.txt \
		PICTURE_SHAPES=$(MP_PICTURE)/shapes.txt PICTURE_WINDOW="$(MP_PICTURE_WINDOW)" \
		openroad -no_init -no_splash -exit flow/eco_picture.tcl
	klayout -zz -r flow/eco_picture.py -rd shapes=$(MP_PICTURE)/shapes.txt -rd png=$@

# read-out of the cells that the change adds, by master, and of base cells
# whose master or place changed, for the release record; and the worst paths
# through the added cells on the layout stage's extraction
.PHONY: map-peak-cells map-peak-worst-paths
map-peak-cells: $(MP_RESULTS)/6_final.odb $(MP_BASE)/5_4_eco.odb
	@mkdir -p $(MP_DIR)
	set -o pipefail; ECO_BASE_ODB=$(MP_BASE)/5_4_eco.odb ECO_ODB=$(MP_RESULTS)/6_final.odb ECO_NAMES=$(MP_DIR)/cells_added.txt \
		openroad -no_init -no_splash -exit scripts/eco_cells.tcl 2>&1 | tee $(MP_DIR)/cells.txt | grep "^eco cells"

map-peak-worst-paths: map-peak-cells
	$(MP_ECO_MAKE) worst-paths WORST_THROUGH=$(abspath $(MP_DIR)/cells_added.txt)
