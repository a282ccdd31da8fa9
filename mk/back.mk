BACK_VARIANT ?= back
BACK_FROM ?= base
BACK_WORK := $(abspath build/flow)
BACK_SOURCE = $(BACK_WORK)/results/sky130hd/cobarin_wrp/$(BACK_FROM)
BACK_RESULTS = $(BACK_WORK)/results/sky130hd/cobarin_wrp/$(BACK_VARIANT)

# the stock metrics report is left out: the test inputs reach the clock gates
# ahead of the port delays' reference pins, where its report_checks -from can
# fail to end
BACK_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BACK_WORK) FLOW_VARIANT=$(BACK_VARIANT) \
	NUM_CORES=4 SKIP_REPORT_METRICS=1

.PHONY: back-start back-place back-cts back-grt back

# a variant starts from a copy of another, by default the placed base variant
back-start:
	for folder in results logs reports objects; do \
		mkdir -p $(BACK_WORK)/$$folder/sky130hd/cobarin_wrp/$(BACK_VARIANT); \
	done
	cp $(BACK_SOURCE)/*.odb $(BACK_SOURCE)/*.sdc $(BACK_SOURCE)/*.v $(BACK_RESULTS)/
	cp $(BACK_WORK)/objects/sky130hd/cobarin_wrp/$(BACK_FROM)/copyright.txt \
		$(BACK_WORK)/objects/sky130hd/cobarin_wrp/$(BACK_VARIANT)/

# one database a stage: 3_place, 4_cts and 5_1_grt
back-place:
	$(BACK_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

# the SRAM clock pins leave the clock before the tree and join their region's
# leaves after it; larger sink clusters keep the regions' leaf trees shallow
back-cts:
	$(BACK_ORFS) PRE_CTS_TCL=$(CURDIR)/flow/clock.tcl \
		CTS_CLUSTER_SIZE=30 CTS_CLUSTER_DIAMETER=100 do-4_1_cts do-4_cts

# the macros' output pins reach below the gcell row of their edge, which the
# router cannot leave, so congestion is allowed and the overflow is reported
back-grt:
	$(BACK_ORFS) GLOBAL_ROUTE_ARGS="-congestion_iterations 30 -congestion_report_iter_step 5 \
		-verbose -allow_congestion" do-5_1_grt

back: back-place back-cts back-grt
