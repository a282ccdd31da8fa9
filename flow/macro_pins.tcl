# SRAM signal pins
# every input pin is driven from beside it, and every output pin drives one
# short net: a lone register load is moved to the pin where the pin lies
# within the clk_core reach, and any other far load gets a buffer at the pin;
# the router's wires to the macros otherwise run to distant drivers, which
# gave the slowest edges and the only capacitance misses
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_reach [expr {[info exists ::env(MACRO_PIN_REACH)] ? $::env(MACRO_PIN_REACH) : 50.0}]
set clock_reach [expr {[info exists ::env(CLOCK_CORE_REACH)] ? $::env(CLOCK_CORE_REACH) : 1450.0}]
set clock_box [[$block findBTerm clk_core] getBBox]
set clock_point [list [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}] \
    [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0 / $dbu}]]

# a point just outside the macro edge nearest the pin
proc outside_point {inst term} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$term getAvgXY] found x y
    set box [$inst getBBox]
    set gaps [list \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - 6 * $dbu}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + 6 * $dbu}] $y] \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - 6 * $dbu}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + 6 * $dbu}]]]
    set best ""
    foreach {gap point} $gaps {
        if {$best eq "" || $gap < $best} {
            set best $gap
            set nearest $point
        }
    }
    return [lmap value $nearest {expr {$value / double($dbu)}}]
}

proc term_distance {term point} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    return [expr {abs($x / double($dbu) - [lindex $point 0]) + abs($y / double($dbu) - [lindex $point 1])}]
}

# the placement repair runs this too, ahead of its repair_design, with its own
# prefix for the cells that it adds; the tree stage runs it again after
# placement has moved cells, with the default
if {![info exists macro_pin_prefix]} {
    set macro_pin_prefix macro
}
set buffered 0
set moved 0
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$term getMTerm] getName] in {clk0 clk1}} {
            continue
        }
        set point [outside_point $inst $term]
        set name "[$inst getName]/[[$term getMTerm] getName]"

        if {[$term isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [term_distance $driver $point] > $pin_reach} {
                insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [$net getName]] \
                    -load_pins [get_pins $name] -location $point \
                    -buffer_name ${macro_pin_prefix}_in_[incr index] -net_name ${macro_pin_prefix}_in_net_$index
                incr buffered
            }
            continue
        }

        set far {}
        set loads {}
        foreach load [$net getITerms] {
            if {$load eq $term || ![$load isInputSignal]} {
                continue
            }
            lappend loads $load
            if {[term_distance $load $point] > $pin_reach} {
                lappend far $load
            }
        }
        if {![llength $far]} {
            continue
        }
        set cell [[lindex $loads 0] getInst]
        set within [expr {abs([lindex $point 0] - [lindex $clock_point 0])
            + abs([lindex $point 1] - [lindex $clock_point 1]) <= $clock_reach}]
        if {$within && [llength $loads] == 1 && [[$cell getMaster] isSequential]} {
            $cell setLocation [expr {int([lindex $point 0] * $dbu)}] [expr {int([lindex $point 1] * $dbu)}]
            $cell setPlacementStatus PLACED
            incr moved
        } else {
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [$net getName]] -location $point \
                -buffer_name ${macro_pin_prefix}_out_[incr index] -net_name ${macro_pin_prefix}_out_net_$index
            incr buffered
        }
    }
}
puts "SRAM pins ($macro_pin_prefix): $buffered buffers placed at pins, $moved registers moved to pins"
