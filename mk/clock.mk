CLOCK_ODB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_SPEF ?= $(wildcard $(basename $(CLOCK_ODB)).spef)
CLOCK_WORK := build/clock
CLOCK_RUN = CLOCK_ODB=$(CLOCK_ODB) CLOCK_VIEWS=$(FLOW_WORK)/views \
	openroad -no_init -no_splash -threads 2 -exit scripts/clock_report.tcl

.PHONY: clock-report clock-report-case

# insertion delay and skew by region; the database is not rebuilt here, and
# the report fails when it is missing
clock-report:
	CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_REPORT=$(CLOCK_WORK)/report.txt $(CLOCK_RUN)

# the report must miss its targets with four delay buffers ahead of the cache
# region's gate; the added nets are not in any SPEF, so parasitics are estimated
clock-report-case:
	! CLOCK_SPEF= CLOCK_REPORT=$(CLOCK_WORK)/case/report.txt CLOCK_EDIT=tests/cases/clock_report_bad.tcl $(CLOCK_RUN)
	grep -q "^FAIL clk_core insertion: latest" $(CLOCK_WORK)/case/report.txt
