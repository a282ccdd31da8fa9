FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/sky130hd/cobarin_wrp/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_VARIANT=$(FLOW_VARIANT)

SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS := $(foreach macro,$(SRAM_MACROS),$(FLOW_WORK)/views/$(macro).lef $(FLOW_WORK)/views/$(macro)_TT_1p8V_25C.lib)
RTL := $(wildcard rtl/*.v)
SETTINGS := flow/config.mk

.PHONY: views synth floorplan place early check-floorplan check-floorplan-case

views: $(SRAM_VIEWS)

$(SRAM_VIEWS) &: flow/sram_views.tcl
	tclsh flow/sram_views.tcl $(FLOW_WORK)/views $(SRAM_MACROS)

# synthesis; a change of constraints alone only rereads them
synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.v: $(RTL) $(SRAM_VIEWS) $(SETTINGS)
	$(ORFS) do-yosys-canonicalize do-yosys

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v constraints/func.sdc flow/flow.sdc
	cp flow/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# floorplan, one database a step
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb flow/floorplan.tcl flow/pins.tcl $(SETTINGS)
	$(ORFS) do-2_1_floorplan

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb flow/macros.tcl
	$(ORFS) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb flow/tapcell.tcl
	$(ORFS) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# global placement
place: $(FLOW_RESULTS)/3_3_place_gp.odb

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(wildcard flow/scan_chains.tcl)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

early: $(FLOW_RESULTS)/3_3_place_gp.odb
	signoff run $(CONFIG) --early $<

check-floorplan: $(FLOW_RESULTS)/3_3_place_gp.odb
	CHECK_ODB=$< CHECK_CONFIG=$(SETTINGS) openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl

# the check must fail on a floorplan that breaks the plan
check-floorplan-case: $(FLOW_RESULTS)/3_3_place_gp.odb
	! CHECK_ODB=$< CHECK_CONFIG=tests/cases/floorplan_bad_config.mk CHECK_EDIT=tests/cases/floorplan_bad.tcl \
		openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl

# layout picture of the placed design
doc/figures/placed.png: $(FLOW_RESULTS)/3_3_place_gp.odb flow/picture.tcl flow/picture.py
	mkdir -p $(dir $@) $(FLOW_WORK)/picture
	PICTURE_ODB=$< PICTURE_SHAPES=$(FLOW_WORK)/picture/shapes.txt \
		openroad -no_init -no_splash -exit flow/picture.tcl
	klayout -zz -r flow/picture.py -rd shapes=$(FLOW_WORK)/picture/shapes.txt -rd png=$@
