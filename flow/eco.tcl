source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# the platform's list keeps the probe cells out, whose output pins reach met5
# above the routing layers and stop the detailed router in its guide step
set_dont_use $::env(DONT_USE_CELLS)

# extracted parasitics
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
set_propagated_clock [all_clocks]

proc report_eco {label} {
    puts [format "eco %s: setup %.3f ns (%d endpoints), hold %.3f ns (%d endpoints), slew %d, capacitance %d" \
        $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_eco before

remove_fillers

# cells and connections before the repair
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set connected [dict create]
foreach net [$block getNets] {
    dict set connected [$net getName] [lsort [lmap term [$net getITerms] {$term getId}]]
}

source $::env(FLOW_DIR)/route.tcl
global_route -start_incremental

# timing first, on the extracted parasitics alone: resizing and pin swaps keep
# each net's extracted wire, and a net that gains a hold buffer has no wire
# left, which reads hold pessimistically
repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap" -repair_tns 100
repair_timing -hold -hold_margin 0.06 -repair_tns 100

# slew and capacitance last, since placement estimates of the nets that this
# changes read about a third less wire than extraction and would mislead the
# timing repair (the global-routing source needs routes to every pin, which
# guides read back from the database do not give)
est::set_parasitics_src placement
repair_design -slew_margin 20 -cap_margin 20
report_eco repaired

# legalize only new and resized cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
        && [dict get $placed $name] eq [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# wires of the nets whose pins changed or moved
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set changed [expr {![dict exists $connected $name]
        || [dict get $connected $name] ne [lsort [lmap term [$net getITerms] {$term getId}]]}]
    foreach term [$net getITerms] {
        if {$changed} break
        set inst [$term getInst]
        set key [$inst getName]
        set changed [expr {![dict exists $placed $key]
            || [dict get $placed $key] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]}]
    }
    if {$changed} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "eco: wires of $cleared nets removed"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1

# rerouted long nets can break the antenna rule again
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
    incr rounds
}

if {[detailed_route_num_drvs] > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
    error "eco: the router ended with [detailed_route_num_drvs] violations"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
