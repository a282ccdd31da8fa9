# repair of the routed database on extracted parasitics, between route and
# final; the folders are set here as well, since this file is read before
# flow.mk
FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base
ECO_RESULTS := $(FLOW_WORK)/results/sky130hd/cobarin_wrp/$(FLOW_VARIANT)
ECO_STAMPS := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
ECO_WORK := $(FLOW_WORK)/eco/$(FLOW_VARIANT)
ECO_THREADS ?= 8

# parasitics by sign-off's extraction of the routed database, maximum rules
# for the slow corner and minimum for the fast one; either can be given instead
ECO_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
ECO_SLOW_SPEF ?= $(ECO_WORK)/5_route_max.spef
ECO_FAST_SPEF ?= $(ECO_WORK)/5_route_min.spef

STAGE_INPUTS_eco_extract := flow/eco_extract.tcl
STAGE_INPUTS_eco := flow/eco.tcl flow/route.tcl flow/padding.tcl

.PHONY: eco

eco: $(ECO_RESULTS)/5_4_eco.odb

$(ECO_WORK)/5_route_%.spef: $(ECO_RESULTS)/5_route.odb $(ECO_STAMPS)/eco_extract.sum
	@mkdir -p $(@D)
	EXTRACT_ODB=$< EXTRACT_RULES=$(ECO_RULES).$*.calibre EXTRACT_SPEF=$@ \
		openroad -no_init -no_splash -threads 1 -exit flow/eco_extract.tcl > $(ECO_WORK)/5_route_$*.log 2>&1

# the stage fails when the router ends with violations
$(ECO_RESULTS)/5_4_eco.odb: $(ECO_RESULTS)/5_route.odb $(ECO_SLOW_SPEF) $(ECO_FAST_SPEF) $(ECO_STAMPS)/eco.sum
	ECO_SLOW_SPEF=$(abspath $(ECO_SLOW_SPEF)) ECO_FAST_SPEF=$(abspath $(ECO_FAST_SPEF)) \
		$(ORFS) NUM_CORES=$(ECO_THREADS) SKIP_REPORT_METRICS=1 run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
