source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# the platform's list keeps the probe cells out, whose output pins reach met5
# above the routing layers and stop the detailed router in its guide step
set_dont_use $::env(DONT_USE_CELLS)

# extracted parasitics
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
set_propagated_clock [all_clocks]

# Port budgets from this database's mean clock arrival, as the stage's check and
# sign-off compute them. 5_route.sdc fixes each port's budget on the register
# clock pin that was nearest the mean when the flow wrote it; on route 8 that
# pin was 0.133 ns earlier than the routed tree's mean reference on the path
# from scan_in[4], which the stage read at +0.020 ns and its check at -0.113 ns.
# The flow's constraints are read again, with the clocks propagated. Where a
# delay on the old reference pin stays beside the new one, the timer takes the
# later arrival for setup and the earlier for hold, which errs on the safe side.
set ::clock_tree_built 1
set ::test_pins_free 1
source $::env(FUNC_SDC)

proc report_eco {label} {
    puts [format "eco %s: setup %.3f ns (%d endpoints), hold %.3f ns (%d endpoints), slew %d, capacitance %d" \
        $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc placement_key {inst} {
    return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# nets with a pin over the slew or capacitance limit
proc violating_nets {} {
    with_output_to_variable report {
        report_check_types -max_slew -max_capacitance -violators
    }
    set nets [dict create]
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
        if {$net eq ""} {
            puts "eco: no net found for $name"
            continue
        }
        dict set nets [get_full_name $net] $net
    }
    return [dict values $nets]
}

proc term_point {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# a name for added cells and nets, from a net or port name: letters, digits and
# underscores only. A database name keeps the escapes of its hierarchy and
# bus bits (u_map_filter.buffer_data1\[20\]); route 8's repair named a
# repeater's net from it with those backslashes left in, and the SPEF that
# sign-off's extraction wrote of it was refused by the reader (STA-1670)
proc plain_name {name} {
    return [regsub -all {[^A-Za-z0-9_]} $name _]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

report_eco before

remove_fillers

# cells and connections before a repair, which the reroute compares against
proc snapshot {} {
    set block [ord::get_db_block]
    set ::placed [dict create]
    foreach inst [$block getInsts] {
        dict set ::placed [$inst getName] [placement_key $inst]
    }
    set ::connected [dict create]
    foreach net [$block getNets] {
        dict set ::connected [$net getName] [lsort [lmap term [$net getITerms] {$term getId}]]
    }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
snapshot

# Clock balance on the extracted routed database
# The tree stage balances clk_core and clk_vid on placement estimates. Route
# 10's routed tree then read 0.709 ns of clk_core skew on its extraction,
# against 0.309 ns estimated: the pins behind clk_core_trunk_2 came out about
# 0.30 ns later than estimated, and those behind clk_core_trunk_3_1 and
# clk_core_trunk_0_1 about 0.17 ns earlier. Here each clock's register and
# SRAM clock pins are timed on the extracted wires, and the tree is evened out
# in steps, each timed again before the next, until its skew is within the
# window:
# - a delay cell that the tree stage placed above the latest pin is changed to
#   the next faster cell of the ladder below, when no pin under it would then
#   come before the earliest pin of the clock;
# - otherwise, for each pin earlier than the window below the latest, a delay
#   cell goes ahead of the highest tree cell above it, under the trunk's first
#   level, where no pin under that cell would then come after the latest pin.
# Nets whose pins change are estimated from placement, and the stage routes
# them again with the cells that its repairs change.

# delay cells from fast to slow, with their delay at the slow corner in a
# chain, as the tree stage takes them; a delay cell is made faster only down to
# clkbuf_2, since on route 10's extraction clkbuf_4 and clkbuf_8 in its place
# made the pins under it later as often as earlier, by their larger input
set ::rebalance_ladder {
    sky130_fd_sc_hd__clkbuf_2 0.18
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.37
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.55
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.95
}
set ::rebalance_window [expr {[info exists ::env(CLOCK_REBALANCE_WINDOW)] ? $::env(CLOCK_REBALANCE_WINDOW) : 0.45}]
set ::rebalance_steps [expr {[info exists ::env(CLOCK_REBALANCE_STEPS)] ? $::env(CLOCK_REBALANCE_STEPS) : 12}]
# room kept at either end of the spread, for the reroute of changed nets
set ::rebalance_guard 0.04
set ::rebalance_added 0

# latest rising arrival of a clock at a pin, less its rising edge, in ns; with
# both corners loaded the latest is the slow corner's
proc rebalance_arrival {pin_name clock} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "clock balance: no timing pin $pin_name"
    }
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {(\S+) \^ \(clock prop\)} [$path tag] -> source] || $source ne $clock} continue
        if {$latest eq "" || [$path arrival] > $latest} {
            set latest [$path arrival]
        }
    }
    $paths finish
    if {$latest eq ""} {
        error "clock balance: no propagated $clock arrival at $pin_name"
    }
    return [expr {($latest - [[sta::find_clock $clock] time rise]) * 1e9}]
}

proc rebalance_input {inst} {
    return [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

# the clock's sink pins, each with its tree cells from the port down
proc rebalance_sinks {clock} {
    set block [ord::get_db_block]
    set sinks {}
    set nets [list [[$block findBTerm $clock] getNet]]
    set chains [dict create [lindex $nets 0] {}]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set chain [dict get $chains $net]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [$inst getMaster]
            set pin [[$term getMTerm] getName]
            if {[string match *diode* [$master getName]]} continue
            if {[$master isBlock]} {
                lappend sinks [list [$inst getName]/$pin $chain]
            } elseif {[$master isSequential] && ![string match *dlclkp* [$master getName]]} {
                lappend sinks [list [$inst getName]/$pin $chain]
            } else {
                set out [expr {[string match *dlclkp* [$master getName]] ? "GCLK" : "X"}]
                set next [[$inst findITerm $out] getNet]
                if {$next ne "NULL"} {
                    dict set chains $next [concat $chain [list $inst]]
                    lappend nets $next
                }
            }
        }
    }
    return $sinks
}

proc rebalance_cell_point {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

proc rebalance_clock {clock} {
    set ladder $::rebalance_ladder
    set cells [dict keys $ladder]
    for {set step 0} {$step <= $::rebalance_steps} {incr step} {
        sta::worst_slack_cmd max
        # arrivals, and the spread under each tree cell
        set low [dict create]
        set high [dict create]
        set earliest ""
        set latest ""
        set sinks_timed {}
        foreach sink [rebalance_sinks $clock] {
            lassign $sink pin chain
            set time [rebalance_arrival $pin $clock]
            lappend sinks_timed [list $time $chain]
            if {$earliest eq "" || $time < [lindex $earliest 0]} {
                set earliest [list $time $chain]
            }
            if {$latest eq "" || $time > [lindex $latest 0]} {
                set latest [list $time $chain]
            }
            foreach inst $chain {
                set name [$inst getName]
                if {![dict exists $low $name] || $time < [dict get $low $name]} {
                    dict set low $name $time
                }
                if {![dict exists $high $name] || $time > [dict get $high $name]} {
                    dict set high $name $time
                }
            }
        }
        set first [lindex $earliest 0]
        set last [lindex $latest 0]
        puts [format "clock balance %s, step %d: %.3f to %.3f ns, skew %.3f ns" $clock $step $first $last [expr {$last - $first}]]
        if {$step == 0} {
            dict set ::rebalance_before $clock [expr {$last - $first}]
        }
        dict set ::rebalance_after $clock [expr {$last - $first}]
        if {$last - $first <= $::rebalance_window || $step == $::rebalance_steps} {
            return
        }

        # a faster delay cell above the latest pin, the highest that has room
        set changes 0
        foreach inst [lindex $latest 1] {
            set master [[$inst getMaster] getName]
            set index [lsearch -exact $cells $master]
            if {![string match clkdelay_* [$inst getName]] || $index <= 0} continue
            set faster [lindex $cells [expr {$index - 1}]]
            set gain [expr {[dict get $ladder $master] - [dict get $ladder $faster]}]
            if {[dict get $low [$inst getName]] - $gain < $first + $::rebalance_guard} continue
            replace_cell [$inst getName] $faster
            puts [format "clock balance %s: %s from %s to %s, about %.2f ns earlier under it" \
                $clock [$inst getName] $master $faster $gain]
            incr changes
            break
        }
        if {$changes} continue

        # pins earlier than the window below the latest: a delay cell ahead of
        # the highest tree cell above each, below the trunk's first level, that
        # has room for one, once for each such cell in a step
        set floor [expr {$last - $::rebalance_window}]
        set padded [dict create]
        foreach sink $sinks_timed {
            lassign $sink time chain
            if {$time >= $floor} continue
            foreach inst $chain {
                set name [$inst getName]
                if {[dict exists $padded $name]} break
                if {[regexp [format {^%s_trunk_\d+$} $clock] $name]} continue
                # the fastest cell that lifts the cell's earliest pin to the
                # window, or else the slowest that fits under the latest pin
                set room [expr {$last - $::rebalance_guard - [dict get $high $name]}]
                set need [expr {$floor - [dict get $low $name]}]
                set pick ""
                foreach {cell delay} $ladder {
                    if {$delay <= $room && ($pick eq "" || [dict get $ladder $pick] < $need)} {
                        set pick $cell
                    }
                }
                if {$pick eq ""} continue
                set input [rebalance_input $inst]
                set net [[$inst findITerm $input] getNet]
                set added clkbalance_[incr ::rebalance_added]
                insert_buffer -buffer_cell $pick -net [get_nets [$net getName]] \
                    -load_pins [get_pins [$inst getName]/$input] -location [rebalance_cell_point $inst] \
                    -buffer_name $added -net_name ${added}_net
                set new_net [[$inst findITerm $input] getNet]
                $new_net setSigType CLOCK
                est::set_parasitics_src placement
                est::estimate_parasitic_net [sta::find_net [$new_net getName]]
                est::estimate_parasitic_net [sta::find_net [$net getName]]
                lappend ::rebalance_nets $new_net $net
                puts [format "clock balance %s: %s (%s) ahead of %s, about %.2f ns later under it (%.3f to %.3f ns)" \
                    $clock $added $pick $name [dict get $ladder $pick] [dict get $low $name] [dict get $high $name]]
                dict set padded $name 1
                incr changes
                break
            }
        }
        if {!$changes} {
            puts "clock balance $clock: no delay cell to change and no room for one"
            return
        }
    }
}

set ::rebalance_nets {}
set ::rebalance_before [dict create]
set ::rebalance_after [dict create]
foreach clock {clk_core clk_vid} {
    rebalance_clock $clock
}
dict for {clock before} $::rebalance_before {
    puts [format "clock balance %s: skew %.3f ns before, %.3f ns after, on extracted wires and placement estimates of changed nets" \
        $clock $before [dict get $::rebalance_after $clock]]
}

# clock nets over the slew limit
# repair_design leaves clock nets alone, so the driver gets a copy beside it,
# on the same input, for the loads nearer the farthest one. The global router
# takes its clock nets when it starts, so the split comes first. Antenna diodes
# are not loads: on route 10 the one load of clk_cfg_trunk_0_net, over the
# limit at the end of 1.1 mm of met1 and met2, stayed where it was, and its
# diode was moved to the copy. A net with one load gets a clkbuf_16 halfway
# along its wire instead, and the diodes stay with the load.
set splits {}
set halved_nets {}
foreach sta_net [violating_nets] {
    set net [sta::sta_to_db_net $sta_net]
    set name [$net getName]
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        } elseif {[$term isInputSignal] && ![string match *diode* [[[$term getInst] getMaster] getName]]} {
            lappend loads $term
        }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    if {[llength $loads] == 1} {
        lassign [term_point $driver] x0 y0
        lassign [term_point [lindex $loads 0]] x1 y1
        set x [expr {($x0 + $x1) / 2.0 / $dbu}]
        set y [expr {($y0 + $y1) / 2.0 / $dbu}]
        set base [plain_name [[$driver getInst] getName]]
        insert_buffer -net $sta_net -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] \
            -buffer_name ${base}_half -net_name ${base}_half_net
        set half [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
        if {[$half getMaster] ne [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] || $half eq [$driver getInst]} {
            error "eco: no buffer found halfway on $name"
        }
        foreach pin {A X} {
            set half_net [[$half findITerm $pin] getNet]
            $half_net setSigType CLOCK
            lappend halved_nets $half_net
        }
        puts "eco: $name has one load, [$half getName] (clkbuf_16) halfway at [format {%.1f %.1f} $x $y]"
        continue
    }
    set source [term_point $driver]
    set far [lindex [lsort -real -decreasing -index 0 [lmap term $loads {list [distance $source [term_point $term]] $term}]] 0 1]
    set other [lindex [lsort -real -decreasing -index 0 [lmap term $loads {list [distance [term_point $far] [term_point $term]] $term}]] 0 1]
    set inst [$driver getInst]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy"]
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            set input [[$term getMTerm] getName]
            [$copy findITerm $input] connect [$term getNet]
        }
    }
    set output [[$driver getMTerm] getName]
    set copy_net [odb::dbNet_create $block "${name}_copy"]
    $copy_net setSigType CLOCK
    [$copy findITerm $output] connect $copy_net
    $copy setLocation {*}[$inst getLocation]
    $copy setOrient [$inst getOrient]
    $copy setPlacementStatus PLACED
    set moved {}
    foreach term $loads {
        set point [term_point $term]
        if {[distance $point [term_point $far]] < [distance $point [term_point $other]]} {
            $term disconnect
            $term connect $copy_net
            lappend moved $term
        }
    }
    lappend splits [list $driver $copy $copy_net $input $output $moved [term_point $far]]
    puts "eco: $name split, [llength $moved] pins moved to [$copy getName]"
}

source $::env(FLOW_DIR)/route.tcl
global_route -start_incremental

# the copy's wire ends on a second copy beside its loads: a small clock pin
# alone at the end of a long wire breaks the antenna rule, and the repair of
# that reroutes the net on met1. The second copy is made now, so that the
# router routes its short net, and reconnecting the first driver marks its half.
set split_nets {}
foreach split $splits {
    lassign $split driver copy copy_net input output moved point
    set inst [$driver getInst]
    set net [$driver getNet]
    set end [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_end"]
    set end_net [odb::dbNet_create $block "[$net getName]_end"]
    $end_net setSigType CLOCK
    foreach term $moved {
        $term disconnect
        $term connect $end_net
    }
    [$end findITerm $input] connect $copy_net
    [$end findITerm $output] connect $end_net
    lassign $point x y
    $end setLocation [expr {$x - [[$end getMaster] getWidth] / 2}] [expr {$y - [[$end getMaster] getHeight] / 2}]
    $end setPlacementStatus PLACED
    $driver disconnect
    $driver connect $net
    lappend split_nets [[$inst findITerm $input] getNet] $net $copy_net $end_net
    puts "eco: [$copy getName] drives [$end getName]"
}

# nets that the repair makes or changes are estimated from placement, and the
# rest keep their extracted parasitics (the global-routing source needs routes
# to every pin, which guides read back from the database do not give); the
# estimator is set up by one placement estimate of every net, and the files are
# read again over it, after the edits above, which it would not have followed
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
est::set_parasitics_src placement
foreach net [concat $split_nets $halved_nets $::rebalance_nets] {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
}

# unbuffered inputs
# a scan input that had no load when the ports were buffered drives its flop
# straight from the pin, and the hold repair does not buffer a port's net
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [lmap term [$net getITerms] {[[$term getInst] getMaster] getName}]
    if {[llength [lsearch -all -not -regexp $loads {buf|dly|inv|diode}]] == 0} continue
    set box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    set base [plain_name [$port getName]]
    insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 \
        -location [list $x $y] -buffer_name ${base}buffer -net_name ${base}buffered
    puts "eco: [$port getName] buffered"
}

# Each repair below is run on the placement source. A repair can leave the
# source set to global routing: on route 8's database after its first reroute,
# repair_design then built a net's tree from its global route, found a route to
# 1 of its 3 pins and stopped the stage (RSZ-0074, net24744). The same commands
# on that database pass when the source is set again right before
# repair_design, and fail when it is set only before the incremental route.
proc repair_timing_on_placement {} {
    est::set_parasitics_src placement
    repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap" -repair_tns 100
    est::set_parasitics_src placement
    repair_timing -hold -hold_margin 0.06 -repair_tns 100
}

# timing next, while nearly every net has its extracted wire: resizing and pin
# swaps keep a net's wire, and only the nets that gain a hold buffer are
# estimated
repair_timing_on_placement

# slew and capacitance last, since placement estimates of the nets that this
# changes read about a third less wire than extraction and would mislead the
# timing repair
proc repair_slew {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    est::set_parasitics_src placement
    repair_design -slew_margin 20 -cap_margin 20

    # signal nets left over the limit
    # a detoured or long extracted wire reads far more than the length that
    # repair_design judges by, so such a net gets a buffer halfway between its
    # driver and its loads
    foreach sta_net [violating_nets] {
        set net [sta::sta_to_db_net $sta_net]
        set name [$net getName]
        if {[$net getSigType] ne "SIGNAL"} continue
        set points {}
        set source ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set source [term_point $term]
            } else {
                lappend points [term_point $term]
            }
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[$port getIoType] eq "INPUT"} {
                set source $point
            } else {
                lappend points $point
            }
        }
        if {$source eq "" || [llength $points] == 0} continue
        set load_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set load_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        set x [expr {([lindex $source 0] + $load_x) / 2.0 / $dbu}]
        set y [expr {([lindex $source 1] + $load_y) / 2.0 / $dbu}]
        set base eco_[plain_name $name]
        insert_buffer -net $sta_net -buffer_cell sky130_fd_sc_hd__buf_8 -location [list $x $y] \
            -buffer_name ${base}_repeater -net_name ${base}_repeated
        puts "eco: $name buffered at [format {%.1f %.1f} $x $y]"
    }
    est::set_parasitics_src placement
    repair_design -slew_margin 20 -cap_margin 20
}
repair_slew
report_eco repaired

# The detailed router can stop on a pin that it finds no access point for
# (DRT-1231), on a net that the repair did not touch: route 10's first repair
# stopped so on u_gate_ctrl.field_count[13]/RESET_B, 20% into its route. The
# nets of each such pin's cell and of the cells beside it (four sites across,
# one row up or down) then lose their wires too, and the route runs again.
# When that removes no wire, or after five attempts, every signal wire is
# removed and the whole design routed again on its guides; a stop after that,
# or any other error, stops the stage.
proc route_detailed {} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set reach_x [expr {4 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
    set whole 0
    for {set attempt 1} {1} {incr attempt} {
        guide_local_nets
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [lmap {- name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {set name}]
        if {![string match *DRT-1231* $message] || ![llength $pins] || $whole} {
            error $message
        }
        set nets [dict create]
        foreach name $pins {
            set slash [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: the router names a pin of no cell: $name"
            }
            set box [$inst getBBox]
            set x_low [expr {[$box xMin] - $reach_x}]
            set x_high [expr {[$box xMax] + $reach_x}]
            set y_low [expr {[$box yMin] - $row_height}]
            set y_high [expr {[$box yMax] + $row_height}]
            foreach other [$block getInsts] {
                set other_box [$other getBBox]
                if {[$other_box xMax] <= $x_low || [$other_box xMin] >= $x_high
                    || [$other_box yMax] <= $y_low || [$other_box yMin] >= $y_high} continue
                foreach term [$other getITerms] {
                    set net [$term getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        dict set nets [$net getName] $net
                    }
                }
            }
        }
        set removed 0
        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr removed
            }
        }
        puts "eco: attempt $attempt, no access point for [join $pins {, }];\
            [dict size $nets] nets at those cells and beside them, $removed wires removed"
        # with nothing left to remove there, or after five attempts, the
        # whole design is routed again
        if {$removed == 0 || $attempt == 5} {
            set removed 0
            foreach net [$block getNets] {
                if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr removed
                }
            }
            puts "eco: all $removed remaining signal wires removed, the whole design routed again"
            set whole 1
        }
    }
}

# Guides for nets that have none
# On route 12 five of the clock step's new nets, each with both pins inside one
# gcell, came out of the stage with neither wire nor route guide, and the
# detailed router routes only nets that have guides, so the stage's check found
# them open (runs/back_14.rst). Why the incremental global route left them
# without guides is not traced. Every net with two pins or more and neither
# wire nor guide is therefore given guides over the gcells around its pins, on
# li1, met1 and met2, before the detailed router runs. On OpenROAD's small
# example design, six new nets whose guides were removed were left unrouted by
# the router, and routed with no violation with these guides
# (runs/back_15.rst).
proc guide_local_nets {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set xs [lsort -integer [$grid getGridX]]
    set ys [lsort -integer [$grid getGridY]]
    set die [$block getDieArea]
    lappend xs [$die xMax]
    lappend ys [$die yMax]
    set layers [lmap name {li1 met1 met2} {$tech findLayer $name}]
    set above [lmap name {met1 met2 met2} {$tech findLayer $name}]
    set guided {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
        set terms [concat [$net getITerms] [$net getBTerms]]
        if {[llength $terms] < 2} continue
        set x1 {}; set y1 {}; set x2 {}; set y2 {}
        foreach term [$net getITerms] {
            set box [[$term getInst] getBBox]
            lappend x1 [$box xMin]; lappend y1 [$box yMin]
            lappend x2 [$box xMax]; lappend y2 [$box yMax]
        }
        foreach term [$net getBTerms] {
            set box [$term getBBox]
            lappend x1 [$box xMin]; lappend y1 [$box yMin]
            lappend x2 [$box xMax]; lappend y2 [$box yMax]
        }
        set low_x [tcl::mathfunc::min {*}$x1]
        set low_y [tcl::mathfunc::min {*}$y1]
        set high_x [tcl::mathfunc::max {*}$x2]
        set high_y [tcl::mathfunc::max {*}$y2]
        # out to the gcell edges around them
        set gx1 [lindex $xs 0]; set gy1 [lindex $ys 0]
        foreach x $xs { if {$x <= $low_x} { set gx1 $x } }
        foreach y $ys { if {$y <= $low_y} { set gy1 $y } }
        set gx2 [lindex $xs end]; set gy2 [lindex $ys end]
        foreach x [lreverse $xs] { if {$x >= $high_x} { set gx2 $x } }
        foreach y [lreverse $ys] { if {$y >= $high_y} { set gy2 $y } }
        set rect [odb::Rect]
        $rect init $gx1 $gy1 $gx2 $gy2
        foreach layer $layers via $above {
            set guide [odb::dbGuide_create $net $layer $via $rect 0]
            if {[$layer getName] eq "li1"} {
                $guide setIsConnectedToTerm 1
            }
        }
        lappend guided [$net getName]
    }
    puts "eco: [llength $guided] nets with two or more pins and neither wire nor guide given guides\
        over their gcells: [join [lrange $guided 0 19] {, }][expr {[llength $guided] > 20 ? ", ..." : ""}]"
    return $guided
}

# The cells that a repair added or changed are legalized, and their nets and
# their neighbours' nets are routed again, with rounds of antenna repair
proc reroute_changes {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    # legalize only new and resized cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::placed $name]
            && [dict get $::placed $name] eq [placement_key $inst]} {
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

    # cells that are new, moved or resized
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::placed $name] || [dict get $::placed $name] ne [placement_key $inst]} {
            dict set changed $name $inst
        }
    }

    # their neighbours, every standard cell within four sites across or one row up
    # or down: legalization beside such a cell can leave one of its pins with no
    # access point that its old wires still reach, and the router then stops on it
    # (DRT-1231), so all their nets are rerouted as well
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set reach_x [expr {4 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
    set bin [expr {20 * $dbu}]
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        for {set row [expr {[$box yMin] / $row_height}]} {$row * $row_height < [$box yMax]} {incr row} {
            for {set column [expr {[$box xMin] / $bin}]} {$column * $bin < [$box xMax]} {incr column} {
                dict lappend cells "$row $column" $inst
            }
        }
    }
    set neighbours [dict create]
    dict for {name inst} $changed {
        set box [$inst getBBox]
        set x_low [expr {[$box xMin] - $reach_x}]
        set x_high [expr {[$box xMax] + $reach_x}]
        set y_low [expr {[$box yMin] - $row_height}]
        set y_high [expr {[$box yMax] + $row_height}]
        for {set row [expr {$y_low / $row_height}]} {$row * $row_height < $y_high} {incr row} {
            for {set column [expr {$x_low / $bin}]} {$column * $bin < $x_high} {incr column} {
                if {![dict exists $cells "$row $column"]} continue
                foreach other [dict get $cells "$row $column"] {
                    set other_box [$other getBBox]
                    if {![dict exists $changed [$other getName]]
                        && [$other_box xMax] > $x_low && [$other_box xMin] < $x_high
                        && [$other_box yMax] > $y_low && [$other_box yMin] < $y_high} {
                        dict set neighbours [$other getName] $other
                    }
                }
            }
        }
    }

    # nets whose pins changed or moved, and the nets of those neighbours
    set changed_nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set changed_net [expr {![dict exists $::connected $name]
            || [dict get $::connected $name] ne [lsort [lmap term [$net getITerms] {$term getId}]]}]
        foreach term [$net getITerms] {
            if {$changed_net} break
            set key [[$term getInst] getName]
            set changed_net [expr {![dict exists $::placed $key] || [dict get $::placed $key] ne [placement_key [$term getInst]]}]
        }
        if {$changed_net} {
            dict set changed_nets $name $net
        }
    }
    set near_nets [dict create]
    dict for {name inst} $neighbours {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
                dict set near_nets [$net getName] $net
            }
        }
    }

    # the global router removes the wires of the nets that it reroutes and frees
    # their tracks; a wire removed ahead of it would still count as used, and the
    # incremental route would then fail on congestion (GRT-0232)
    global_route -end_incremental -verbose

    set removed 0
    foreach net [concat [dict values $changed_nets] [dict values $near_nets]] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    puts "eco: [dict size $changed] cells new, moved or resized, [dict size $neighbours] cells beside them"
    puts "eco: [expr {[dict size $changed_nets] + [dict size $near_nets]}] nets to reroute,\
        [dict size $changed_nets] changed and [dict size $near_nets] beside, $removed wires removed after the global route"

    route_detailed

    # rerouted long nets can break the antenna rule again
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        repair_antennas
        route_detailed
        incr rounds
    }
}
reroute_changes

# Slew with the diodes in place
# The antenna rounds give diodes to nets whose slew was repaired without them,
# and on route 2 that left 24 pins over the limit (runs/eco_3.rst). The routed
# database is therefore extracted here as the stage's check extracts it, and a
# net still over the slew or capacitance limit is repaired with its diodes and
# its extracted wire, and routed again, for at most three rounds. Rerouted nets
# also come out longer than their estimates, so setup and hold are repaired in
# the same rounds. Route 10 needed two; the clock step's new and changed clock
# nets are estimated from placement in the first repair, and on route 10's
# routed database with the clock step the first extraction read -0.210 ns of
# setup where that repair's estimate read +0.108 ns (runs/back_14.rst), so a
# third round is allowed. A round is run only while something fails.
proc extract_routed {label} {
    set stem $::env(OBJECTS_DIR)/5_4_eco_$label
    write_db $stem.odb
    set jobs {}
    foreach corner {max min} {
        lappend jobs "EXTRACT_ODB=$stem.odb EXTRACT_RULES=$::env(ECO_RULES).$corner.calibre\
            EXTRACT_SPEF=${stem}_$corner.spef [info nameofexecutable] -no_init -no_splash -threads 1\
            -exit $::env(FLOW_DIR)/eco_extract.tcl > ${stem}_$corner.log 2>&1 & pids=\"\$pids \$!\""
    }
    exec bash -c "pids=; [join $jobs {; }]; for pid in \$pids; do wait \$pid || exit 1; done" >@ stdout 2>@ stderr
    estimate_parasitics -placement
    read_spef -corner slow ${stem}_max.spef
    read_spef -corner fast ${stem}_min.spef
    est::set_parasitics_src placement
    file delete $stem.odb
}
for {set round 1} {$round <= 3} {incr round} {
    extract_routed round$round
    report_eco "extracted, round $round"
    report_checks -path_delay max -group_path_count 3 -format end
    report_checks -path_delay min -group_path_count 3 -format end
    # clock nets are not repaired here, and a violation on one stays for the check
    set signal_nets [lmap net [violating_nets] {
        expr {[[sta::sta_to_db_net $net] getSigType] eq "SIGNAL" ? $net : [continue]}
    }]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts "eco: round $round, [llength $signal_nets] signal nets over the slew or capacitance limit"
    if {![llength $signal_nets] && $setup >= 0 && $hold >= 0} break
    snapshot
    global_route -start_incremental
    repair_timing_on_placement
    repair_slew
    report_eco "repaired, round $round"
    reroute_changes
}
if {$round > 3} {
    extract_routed final
    report_eco "extracted after three rounds"
}

if {[detailed_route_num_drvs] > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
    error "eco: the router ended with [detailed_route_num_drvs] violations"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
