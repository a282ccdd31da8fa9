# the whole sign-off: the layout from a clean checkout to GDS, the signoff
# command in both modes at every corner, and the project's own checks on the
# final database, each beside its bad case
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
SLOW_SPEF := build/handoff/cobarin_wrp_ss_100C_1v60.spef
OWN_CHECKS := scan-sim scan-sim-case xcheck xcheck-case clock-report clock-report-case \
	check-floorplan check-floorplan-case check-power-sources check-views check-views-case
OWN_SETTINGS := SCAN_SOURCE=$(FINAL_ODB) CHECK_SOURCE=$(FINAL_ODB) \
	CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(SLOW_SPEF) SCAN_WORK=build/signoff/scan CLOCK_WORK=build/signoff/clock

.PHONY: signoff signoff-record own-checks

# a check that misses is open when signoff/pending lists it under its own name,
# and fails the target otherwise
own-checks: $(FLOW_RESULTS)/6_final.gds handoff
	@mkdir -p build/signoff; status=0; : > build/signoff/own.txt; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $(OWN_SETTINGS) $$check > build/signoff/own_$$check.log 2>&1; then \
			verdict=pass; \
		elif grep -q "^$$check " signoff/pending; then \
			verdict=open; \
		else \
			verdict=FAIL; status=1; \
		fi; \
		printf "%-22s %s\n" $$check $$verdict | tee -a build/signoff/own.txt; \
	done; exit $$status

signoff: $(FLOW_RESULTS)/6_final.gds
	status=0; \
	signoff run $(CONFIG) -j 8 --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# the same, writing the run's figures to runs/signoff.csv
signoff-record: $(FLOW_RESULTS)/6_final.gds
	signoff run $(CONFIG) -j 8 --record --out build/signoff/full
