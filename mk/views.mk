HANDOFF := build/handoff

# a placed database can stand in for the final one, with estimated parasitics
# and ideal clocks (VIEWS_PARASITICS=placement VIEWS_CLOCK_TREE=0)
VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_ODB:.odb=.gds)
VIEWS_PARASITICS ?= extracted
VIEWS_CLOCK_TREE ?= 1

VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_CELL_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEWS_SRAM_LIBERTY = $(foreach macro,$(SRAM_MACROS),$(FLOW_WORK)/views/$(macro)_TT_1p8V_25C.lib)
VIEWS_LAYER_RC := $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
VIEWS_RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane

VIEWS_OPENROAD = openroad -no_init -no_splash -threads 4 -log $(HANDOFF)/logs/$(@F).log -exit
# a failed session leaves no output that make would take as current
VIEWS_CLEAN = || { rm -f $@; exit 1; }

views_spef_for = $(if $(filter placement,$(VIEWS_PARASITICS)),,$(HANDOFF)/cobarin_wrp_$(1).spef)

.PHONY: handoff handoff-gds handoff-lef handoff-netlist handoff-spef handoff-liberty handoff-sdc handoff-clock

handoff: handoff-gds handoff-lef handoff-netlist handoff-spef handoff-liberty handoff-sdc handoff-clock

handoff-gds: $(HANDOFF)/cobarin_wrp.gds
handoff-lef: $(HANDOFF)/cobarin_wrp.lef
handoff-netlist: $(HANDOFF)/cobarin_wrp.v
handoff-spef: $(foreach corner,$(VIEWS_CORNERS),$(HANDOFF)/cobarin_wrp_$(corner).spef)
handoff-liberty: $(foreach corner,$(VIEWS_CORNERS),$(HANDOFF)/cobarin_wrp_$(corner).lib)
handoff-sdc: $(HANDOFF)/cobarin_wrp_func.sdc $(HANDOFF)/cobarin_wrp_shift.sdc
handoff-clock: $(HANDOFF)/clock_report.txt

$(HANDOFF)/cobarin_wrp.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

# abstract
$(HANDOFF)/cobarin_wrp.lef: $(VIEWS_ODB) scripts/views_lef.tcl
	mkdir -p $(@D)/logs
	VIEWS_ODB=$< VIEWS_OUT=$@ $(VIEWS_OPENROAD) scripts/views_lef.tcl $(VIEWS_CLEAN)

# netlist without physical-only cells
$(HANDOFF)/cobarin_wrp.v: $(VIEWS_ODB) scripts/views_netlist.tcl $(VIEWS_SRAM_LIBERTY)
	mkdir -p $(@D)/logs
	VIEWS_ODB=$< VIEWS_OUT=$@ \
	VIEWS_LIBERTY="$(VIEWS_CELL_LIBERTY)/sky130_fd_sc_hd__tt_025C_1v80.lib $(VIEWS_SRAM_LIBERTY)" \
		$(VIEWS_OPENROAD) scripts/views_netlist.tcl $(VIEWS_CLEAN)

# parasitics, from the kit's OpenRCX rules: maximum RC for the slow corner,
# minimum for the fast one and nominal for typical
$(HANDOFF)/cobarin_wrp_ss_100C_1v60.spef: $(VIEWS_RCX_RULES)/rules.openrcx.sky130A.max.calibre
$(HANDOFF)/cobarin_wrp_tt_025C_1v80.spef: $(VIEWS_RCX_RULES)/rules.openrcx.sky130A.nom.calibre
$(HANDOFF)/cobarin_wrp_ff_n40C_1v95.spef: $(VIEWS_RCX_RULES)/rules.openrcx.sky130A.min.calibre

$(HANDOFF)/cobarin_wrp_%.spef: $(VIEWS_ODB) scripts/views_spef.tcl
	mkdir -p $(@D)/logs
	VIEWS_ODB=$< VIEWS_OUT=$@ VIEWS_RULES=$(filter %.calibre,$^) \
		$(VIEWS_OPENROAD) scripts/views_spef.tcl $(VIEWS_CLEAN)

# timing models, a session for each corner; the SRAM views are typical only,
# so the macros' arcs in the slow and fast models are estimates
$(HANDOFF)/cobarin_wrp_%.lib: $(VIEWS_ODB) scripts/views_timing.tcl constraints/func.sdc \
		$(VIEWS_CELL_LIBERTY)/sky130_fd_sc_hd__%.lib $(VIEWS_SRAM_LIBERTY) $(call views_spef_for,%)
	mkdir -p $(@D)/logs
	VIEWS_ODB=$< VIEWS_OUT=$@ VIEWS_LIBRARY=cobarin_wrp_$* VIEWS_SDC=constraints/func.sdc \
	VIEWS_LIBERTY="$(VIEWS_CELL_LIBERTY)/sky130_fd_sc_hd__$*.lib $(VIEWS_SRAM_LIBERTY)" \
	VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_SPEF=$(call views_spef_for,$*) \
	VIEWS_LAYER_RC=$(VIEWS_LAYER_RC) VIEWS_CLOCK_TREE=$(VIEWS_CLOCK_TREE) \
		$(VIEWS_OPENROAD) scripts/views_timing.tcl $(VIEWS_CLEAN)

# constraints by mode, written out with the port delays' reference pins resolved
$(HANDOFF)/cobarin_wrp_%.sdc: constraints/%.sdc $(VIEWS_ODB) scripts/views_sdc.tcl $(VIEWS_SRAM_LIBERTY) \
		$(call views_spef_for,ss_100C_1v60) $(call views_spef_for,ff_n40C_1v95)
	mkdir -p $(@D)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$@ VIEWS_SDC=$< \
	VIEWS_SLOW_LIBERTY="$(VIEWS_CELL_LIBERTY)/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS_SRAM_LIBERTY)" \
	VIEWS_FAST_LIBERTY="$(VIEWS_CELL_LIBERTY)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(VIEWS_SRAM_LIBERTY)" \
	VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_LAYER_RC=$(VIEWS_LAYER_RC) \
	VIEWS_SLOW_SPEF=$(call views_spef_for,ss_100C_1v60) VIEWS_FAST_SPEF=$(call views_spef_for,ff_n40C_1v95) \
	VIEWS_CLOCK_TREE=$(VIEWS_CLOCK_TREE) \
		$(VIEWS_OPENROAD) scripts/views_sdc.tcl $(VIEWS_CLEAN)

# clock report at the slow corner; a missed target stays in the report, but a
# report that could not measure fails
$(HANDOFF)/clock_report.txt: $(VIEWS_ODB) $(HANDOFF)/cobarin_wrp_ss_100C_1v60.spef scripts/clock_report.tcl
	CLOCK_ODB=$< CLOCK_SPEF=$(HANDOFF)/cobarin_wrp_ss_100C_1v60.spef CLOCK_REPORT=$@ CLOCK_VIEWS=$(FLOW_WORK)/views \
		openroad -no_init -no_splash -threads 4 -exit scripts/clock_report.tcl \
		|| { test -s $@ && ! grep -q "not measured\|^error:" $@; } || { rm -f $@; exit 1; }
