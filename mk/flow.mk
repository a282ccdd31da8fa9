FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/sky130hd/cobarin_wrp/$(FLOW_VARIANT)
# the flow's step targets carry no order of their own, so they run one at a time
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_VARIANT=$(FLOW_VARIANT)

SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS := $(foreach macro,$(SRAM_MACROS),$(FLOW_WORK)/views/$(macro).lef $(FLOW_WORK)/views/$(macro)_TT_1p8V_25C.lib)
RTL := $(wildcard rtl/*.v)
SETTINGS := flow/config.mk flow/rc.tcl

# a stage follows the content of its inputs, not their dates: each stamp is
# rewritten only when the checksum of its files changes, so a fresh checkout
# over a kept build folder redoes only the stages whose inputs differ
STAMPS := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
.PHONY: FORCE
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha1sum $(STAGE_INPUTS_$*) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

STAGE_INPUTS_views := flow/sram_views.tcl
STAGE_INPUTS_synth := $(RTL) $(SETTINGS)
STAGE_INPUTS_sdc := constraints/func.sdc flow/flow.sdc
STAGE_INPUTS_floorplan := flow/floorplan.tcl flow/pins.tcl $(SETTINGS)
STAGE_INPUTS_macros := flow/macros.tcl
STAGE_INPUTS_tapcell := flow/tapcell.tcl
STAGE_INPUTS_pdn := flow/pdn.tcl
STAGE_INPUTS_place := flow/reach.tcl flow/place.tcl flow/core_registers.tcl flow/scan_chains.tcl
STAGE_INPUTS_resize := flow/port_buffers.tcl flow/macro_pins.tcl flow/supply.tcl
STAGE_INPUTS_picture := flow/picture.tcl flow/picture.py flow/congestion.tcl flow/congestion.py
STAGE_INPUTS_dplace := flow/padding.tcl
STAGE_INPUTS_cts := flow/clock.tcl flow/macro_pins.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/cts.tcl flow/config_back.mk
STAGE_INPUTS_grt := flow/route.tcl flow/antenna.tcl flow/config_back.mk
STAGE_INPUTS_droute := flow/config_back.mk

.PHONY: views synth floorplan place early check-floorplan check-floorplan-case check-floorplan-outline-case gated-share gated-share-case

views: $(SRAM_VIEWS)

$(SRAM_VIEWS) &: $(STAMPS)/views.sum
	tclsh flow/sram_views.tcl $(FLOW_WORK)/views $(SRAM_MACROS)

# synthesis; a change of constraints alone only rereads them
synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.v: $(STAMPS)/synth.sum $(SRAM_VIEWS)
	$(ORFS) do-yosys-canonicalize do-yosys

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(STAMPS)/sdc.sum
	cp flow/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# floorplan, one database a step
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/floorplan.sum
	$(ORFS) do-2_1_floorplan

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb $(STAMPS)/macros.sum
	$(ORFS) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb $(STAMPS)/tapcell.sum
	$(ORFS) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(STAMPS)/pdn.sum
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# global placement, then repair of slew, capacitance and fanout
place: $(FLOW_RESULTS)/3_4_place_resized.odb

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_4_place_resized.odb: $(FLOW_RESULTS)/3_3_place_gp.odb $(STAMPS)/resize.sum
	$(ORFS) do-3_4_place_resized

early: $(FLOW_RESULTS)/3_4_place_resized.odb
	signoff run $(CONFIG) --early $<

CHECK_SOURCE ?= $(FLOW_RESULTS)/3_4_place_resized.odb
check-floorplan: $(CHECK_SOURCE)
	CHECK_ODB=$< CHECK_CONFIG=flow/config.mk openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl

# the check must fail on a floorplan that breaks the plan
check-floorplan-case: $(CHECK_SOURCE)
	! CHECK_ODB=$< CHECK_CONFIG=tests/cases/floorplan_bad_config.mk CHECK_EDIT=tests/cases/floorplan_bad.tcl \
		openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl

# and on the earlier 1.386:1 die around the same core, on its outline item
check-floorplan-outline-case: $(CHECK_SOURCE)
	@mkdir -p $(FLOW_WORK)/check
	! CHECK_ODB=$< CHECK_CONFIG=flow/config.mk CHECK_EDIT=tests/cases/floorplan_outline_bad.tcl \
		openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl > $(FLOW_WORK)/check/outline_case.log 2>&1
	grep "^FAIL  outline" $(FLOW_WORK)/check/outline_case.log

# layout pictures of the placed and the final design
doc/figures/placed.png: $(FLOW_RESULTS)/3_4_place_resized.odb $(STAMPS)/picture.sum
doc/figures/routed.png: $(FLOW_RESULTS)/6_final.odb $(STAMPS)/picture.sum
doc/figures/placed.png doc/figures/routed.png:
	mkdir -p $(dir $@) $(FLOW_WORK)/picture
	PICTURE_ODB=$< PICTURE_SHAPES=$(FLOW_WORK)/picture/$(basename $(@F)).txt \
		openroad -no_init -no_splash -exit flow/picture.tcl
	klayout -zz -r flow/picture.py -rd shapes=$(FLOW_WORK)/picture/$(basename $(@F)).txt -rd png=$@

# routing demand against capacity per gcell, from the global route and the
# guides written beside it
CONGESTION = klayout -zz -r flow/congestion.py -rd route=flow/route.tcl
doc/figures/congestion.png: $(FLOW_RESULTS)/5_1_grt.odb $(STAMPS)/picture.sum
	mkdir -p $(dir $@) $(FLOW_WORK)/picture
	CONGESTION_ODB=$< CONGESTION_SHAPES=$(FLOW_WORK)/picture/congestion.txt \
		CONGESTION_GUIDES=$(FLOW_WORK)/picture/congestion.guide openroad -no_init -no_splash -exit flow/congestion.tcl
	$(CONGESTION) -rd shapes=$(FLOW_WORK)/picture/congestion.txt -rd guides=$(FLOW_WORK)/picture/congestion.guide -rd png=$@

# the picture must fail, and draw nothing, without guides or with guides on
# no signal layer
CASE_WORK := $(FLOW_WORK)/picture/case
.PHONY: congestion-case
congestion-case: $(FLOW_RESULTS)/5_1_grt.odb
	mkdir -p $(CASE_WORK)
	rm -f $(CASE_WORK)/*
	CONGESTION_ODB=$< CONGESTION_SHAPES=$(CASE_WORK)/congestion.txt \
		openroad -no_init -no_splash -exit flow/congestion.tcl
	! $(CONGESTION) -rd shapes=$(CASE_WORK)/congestion.txt -rd guides=$(CASE_WORK)/route.guide \
		-rd png=$(CASE_WORK)/missing.png > $(CASE_WORK)/missing.log 2>&1
	grep "No such file or directory.*route.guide" $(CASE_WORK)/missing.log
	! $(CONGESTION) -rd shapes=$(CASE_WORK)/congestion.txt -rd guides=tests/cases/congestion_no_signal.guide \
		-rd png=$(CASE_WORK)/no_signal.png > $(CASE_WORK)/no_signal.log 2>&1
	grep "no guides on met1" $(CASE_WORK)/no_signal.log
	test ! -e $(CASE_WORK)/missing.png -a ! -e $(CASE_WORK)/no_signal.png

# share of clk_core flops behind a regional gate (at least 85%)
gated-share: $(FLOW_RESULTS)/3_4_place_resized.odb
	GATED_ODB=$< openroad -no_init -no_splash -exit scripts/gated_share.tcl

# the measurement must fail when a region's flops lose their gate
gated-share-case: $(FLOW_RESULTS)/3_4_place_resized.odb
	! GATED_ODB=$< GATED_EDIT=tests/cases/gated_share_bad.tcl openroad -no_init -no_splash -exit scripts/gated_share.tcl

# back end, at twelve threads: detailed placement, clock tree, global and
# detailed routing, fill and the final database
BACK_ORFS = $(ORFS) NUM_CORES=12 SKIP_REPORT_METRICS=1

.PHONY: dplace cts grt route final gds

dplace: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_4_place_resized.odb $(STAMPS)/dplace.sum
	$(BACK_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/cts.sum $(STAMPS)/sdc.sum
	$(BACK_ORFS) do-4_1_cts do-4_cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMPS)/grt.sum
	$(BACK_ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(STAMPS)/droute.sum
	$(BACK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# fill and final take the post-route repair (mk/eco.mk) once its check has
# passed; metal fill is off in this flow, so fill is a copy
$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/5_4_eco.odb $(ECO_WORK)/5_4_eco_check.txt
	cp $(FLOW_RESULTS)/5_4_eco.odb $@
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_1_fill.odb
	$(BACK_ORFS) do-6_final.sdc do-6_report

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(BACK_ORFS) do-gds

# feed points of the drop analysis, from the floorplan's edge pins; the
# committed copy must match the floorplan
SOURCES := signoff/cobarin_wrp.sources.toml
.PHONY: power-sources check-power-sources
power-sources: $(FLOW_RESULTS)/2_floorplan.odb
	SOURCES_ODB=$< SOURCES_TOML=$(SOURCES) openroad -no_init -no_splash -exit scripts/power_sources.tcl

check-power-sources: $(FLOW_RESULTS)/2_floorplan.odb
	SOURCES_ODB=$< SOURCES_TOML=$(FLOW_WORK)/sources.toml openroad -no_init -no_splash -exit scripts/power_sources.tcl
	cmp $(FLOW_WORK)/sources.toml $(SOURCES)
