# sourced after the fill step has copied 5_route.odb: the routed design is
# repaired on its extracted parasitics, routed again where it changed, and
# written over 6_1_fill.odb
source $::env(FLOW_DIR)/padding.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# names
# a net named like an instance breaks the netlist readers, so such nets are renamed
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        puts "eco: net $name renamed ${name}_net"
    }
}

# parasitics
# extracted from the routed database in a session of their own, since
# extraction in this one would drop the router's patches
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
set_propagated_clock [all_clocks]

# snapshot, so that the nets whose pins change or move lose their wires
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set terms_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set terms_before [$net getName] [lsort [lmap term [$net getITerms] {$term getId}]]
}

remove_fillers
source $::env(FLOW_DIR)/route.tcl
global_route -start_incremental

# data nets and timing
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -allow_setup_violations

source $::env(FLOW_DIR)/padding.tcl
detailed_placement
check_placement -verbose

# wires of the nets that changed
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $terms_before $name]
        || [dict get $terms_before $name] ne [lsort [lmap term [$net getITerms] {$term getId}]]}]
    if {!$changed} {
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set key [$inst getName]
            if {![dict exists $before $key]
                || [dict get $before $key] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: wires of $destroyed nets removed"

global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/eco_before_route.odb
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -droute_end_iter 64 -verbose 1
if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -droute_end_iter 64 -verbose 1
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
