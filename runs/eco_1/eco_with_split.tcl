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

# clock leaves
# a leaf whose sinks see more than 0.24 ns at the slow corner (about 150 ps at
# the typical one) is split: its sinks are halved by position and the second
# half gets a clkbuf_16 of its own, fed from the same net
sta::worst_slack_cmd max
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
            set driver $term
        } else {
            lappend loads $term
        }
    }
    if {$driver eq "" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]] || [llength $loads] < 2} continue
    set worst 0.0
    foreach term $loads {
        set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= 0.24} continue
    set items [lmap term $loads {list [[$term getBBox] xCenter] [[$term getBBox] yCenter] $term}]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -real -index [expr {$wide >= $tall ? 0 : 1}] $items]
    set half [lrange $items [expr {[llength $items] / 2}] end]
    set x 0; set y 0
    foreach item $half { incr x [lindex $item 0]; incr y [lindex $item 1] }
    set feeder [[[$driver getInst] findITerm A] getNet]
    set name eco_clk_split_[incr split]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
    [$buffer findITerm A] connect $feeder
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm X] connect $leaf
    foreach item $half {
        set term [lindex $item 2]
        $term disconnect
        $term connect $leaf
    }
    set width [[$buffer getMaster] getWidth]
    $buffer setLocation [expr {$x / [llength $half] - $width / 2}] [expr {$y / [llength $half]}]
    $buffer setPlacementStatus PLACED
    puts [format "eco: %s split, %d of %d sinks to %s, worst slew %.3f ns" [$net getName] [llength $half] [llength $loads] $name $worst]
}
puts "eco: $split clock nets split"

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
