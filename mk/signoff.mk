# the whole sign-off: the layout from a clean checkout to GDS and the hand-off
# views, the signoff command in both modes at every corner, and the project's
# own checks on the final database, each beside its bad case; then the same
# for the MAP_PEAK ECO (mk/map_peak.mk)
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
SLOW_SPEF := build/handoff/cobarin_wrp_ss_100C_1v60.spef
OWN_WORK := build/signoff/own
OWN_PROVENANCE ?= $(HANDOFF)/PROVENANCE
OWN_CHECKS := scan-sim scan-sim-case scan-input-case xcheck xcheck-case clock-report clock-report-case \
	check-floorplan check-floorplan-case check-floorplan-outline-case check-power-sources check-views check-views-case \
	eco-check eco-check-case
OWN_SETTINGS := SCAN_SOURCE=$(FINAL_ODB) CHECK_SOURCE=$(FINAL_ODB) \
	CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(SLOW_SPEF) SCAN_WORK=build/signoff/scan CLOCK_WORK=build/signoff/clock

# The own checks read a finished database and never remake one. Every flow
# result, stamp and hand-off view is given to make as old (-o), so that
# neither it nor anything behind it is remade, and each check is first run
# dry to show that nothing under the flow or hand-off folders would be.
OWN_FIXED = $(sort $(SRAM_VIEWS) $(foreach stage,$(VIEWS_STAGES),$(STAMPS)/$(stage).sum) \
	$(wildcard $(FLOW_RESULTS)/* $(FLOW_WORK)/views/* $(ECO_WORK)/* $(HANDOFF)/*) \
	$(FINAL_ODB) $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_4_place_resized.odb)
OWN_MAKE = $(MAKE) --no-print-directory $(OWN_SETTINGS) $(addprefix -o ,$(OWN_FIXED))

# the targets under the flow and hand-off folders, or the folders in $(3),
# that a run of $(2) would remake, with $(1) as make
own_rebuilds = $(1) -n --debug=b $(2) 2>/dev/null | sed -n "s/^ *Must remake target '\(.*\)'\.$$/\1/p" \
	| grep -E '^(\./)?($(or $(3),$(FLOW_WORK)|$(HANDOFF)))/' | sort -u

# the checkout's stage inputs, written as the hand-off records them
own_inputs = set -o pipefail; { $(foreach stage,$(VIEWS_STAGES),$(if $(STAGE_INPUTS_$(stage)),\
	sha1sum $(STAGE_INPUTS_$(stage)) | sed 's|^|$(stage) |' &&)) true; } > $(1)

.PHONY: signoff signoff-record own-checks own-checks-case

# The database must be the one handed off, from the checkout's stage inputs.
# A check that misses is open when signoff/pending lists it under its own
# name, and fails the target otherwise.
own-checks:
	@mkdir -p $(OWN_WORK); : > build/signoff/own.txt
	@$(call own_inputs,$(OWN_WORK)/inputs.txt)
	@tclsh scripts/check_views_provenance.tcl $(OWN_PROVENANCE) $(FINAL_ODB) $(OWN_WORK)/inputs.txt \
		> $(OWN_WORK)/provenance.txt 2>&1 \
		|| { grep -v "^PASS" $(OWN_WORK)/provenance.txt; echo "provenance             FAIL" | tee -a build/signoff/own.txt; exit 1; }
	@echo "provenance             pass" | tee -a build/signoff/own.txt
	@status=0; for check in $(OWN_CHECKS); do \
		rebuilds=$$($(call own_rebuilds,$(OWN_MAKE),$$check)); \
		if [ -n "$$rebuilds" ]; then \
			verdict="FAIL, would remake $$(echo $$rebuilds | cut -c1-200)"; status=1; \
		elif $(OWN_MAKE) $$check > build/signoff/own_$$check.log 2>&1; then \
			verdict=pass; \
		elif grep -q "^$$check " signoff/pending; then \
			verdict=open; \
		else \
			verdict=FAIL; status=1; \
		fi; \
		printf "%-22s %s\n" $$check "$$verdict" | tee -a build/signoff/own.txt; \
	done; exit $$status

# The comparison must fail on a record with one checksum altered, and pass on
# the same record unaltered, made from the checkout; a check run without the
# old files must be seen to remake flow results. Nothing is built or written
# under the flow or hand-off folders.
own-checks-case:
	@mkdir -p $(OWN_WORK)/case
	@$(call own_inputs,$(OWN_WORK)/case/inputs.txt)
	@{ echo "database $(abspath $(FINAL_ODB)) sha1 $$(sha1sum < $(FINAL_ODB) | cut -c1-40)"; \
	  echo; echo "stage inputs"; cat $(OWN_WORK)/case/inputs.txt; echo; } > $(OWN_WORK)/case/PROVENANCE.checkout
	@tclsh scripts/check_views_provenance.tcl $(OWN_WORK)/case/PROVENANCE.checkout $(FINAL_ODB) \
		$(OWN_WORK)/case/inputs.txt > $(OWN_WORK)/case/checkout.txt \
		|| { echo "provenance: the comparison failed a record of the checkout"; cat $(OWN_WORK)/case/checkout.txt; exit 1; }
	@tclsh tests/cases/provenance_altered.tcl $(OWN_WORK)/case/PROVENANCE.checkout $(OWN_WORK)/case/PROVENANCE.altered
	@if tclsh scripts/check_views_provenance.tcl $(OWN_WORK)/case/PROVENANCE.altered $(FINAL_ODB) \
		$(OWN_WORK)/case/inputs.txt > $(OWN_WORK)/case/altered.txt; then \
		echo "provenance: the comparison passed an altered record"; exit 1; fi
	@grep -q -f tests/cases/provenance_altered.expect $(OWN_WORK)/case/altered.txt \
		|| { echo "provenance: the comparison failed, but not on the altered file"; exit 1; }
	@echo "provenance: the comparison fails as it should"; grep "^FAIL" $(OWN_WORK)/case/altered.txt
	@rebuilds=$$($(call own_rebuilds,$(MAKE) --no-print-directory $(OWN_SETTINGS),check-floorplan)); \
	if [ -z "$$rebuilds" ]; then echo "rebuilds: a run without the old files was not seen to remake anything"; exit 1; fi; \
	echo "rebuilds: without the old files check-floorplan would remake $$(echo "$$rebuilds" | wc -l) targets, such as"; \
	echo "$$rebuilds" | head -3

signoff: $(FLOW_RESULTS)/6_final.gds handoff
	status=0; \
	signoff run $(CONFIG) -j 8 --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory map-peak-signoff || status=1; \
	exit $$status

# the same, writing the run's figures to runs/signoff.csv
signoff-record: $(FLOW_RESULTS)/6_final.gds
	signoff run $(CONFIG) -j 8 --record --out build/signoff/full
