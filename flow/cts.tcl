# sram clock pins onto the nearest leaf of their region's tree
if {[info exists ::sram_clock_pins]} {
    set block [ord::get_db_block]
    foreach entry $::sram_clock_pins {
        lassign $entry inst_name pin_name root_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set pin_box [$iterm getBBox]

        # leaf nets are those of the tree that reach a register; the tree
        # builder's dummy loads are no registers
        set leaves {}
        set nets [list [$block findNet $root_name]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            set driver ""
            set reaches_register 0
            foreach term [$net getITerms] {
                if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
                    set driver $term
                    continue
                }
                set load [$term getInst]
                if {[string match clkload* [$load getName]]} {
                    continue
                }
                if {[string match *clkbuf* [[$load getMaster] getName]]} {
                    set next [[$load findITerm X] getNet]
                    if {$next ne "NULL"} {
                        lappend nets $next
                    }
                } else {
                    set reaches_register 1
                }
            }
            if {$reaches_register && $driver ne ""} {
                lappend leaves [list $net [$driver getBBox]]
            }
        }

        set best ""
        foreach leaf $leaves {
            lassign $leaf net driver_box
            set distance [expr {abs([$driver_box xCenter] - [$pin_box xCenter])
                + abs([$driver_box yCenter] - [$pin_box yCenter])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        $iterm connect $best
        puts [format "%s/%s on %s, %.1f um from its driver" $inst_name $pin_name [$best getName] \
            [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
}

# port budgets count from the built tree, so the constraints are read again
# before timing repair
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# branch balance
# the tree builder pads the branches of clk_core coarsely, with chains of delay
# buffers; each branch's mean register latency is measured at the slow corner,
# and the delay buffers ahead of a single gate, or of the ungated registers
# alone, are taken out until no branch ends later than the latest branch would
# without its padding
set ::branch_sinks [dict create]
set ::branch_padding [dict create]
proc walk_clock {net branch} {
    set reached {}
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match clkload* [$inst getName]]} {
            continue
        }
        if {[string match *sdlclkp* $master]} {
            set below [walk_clock [[$inst findITerm GCLK] getNet] [regsub {\.u_gate$} [$inst getName] {}]]
        } elseif {[string match *clkbuf* $master]} {
            set out [[$inst findITerm X] getNet]
            if {$out eq "NULL"} {
                continue
            }
            set below [walk_clock $out $branch]
            if {$branch eq "ungated" && [string match delaybuf* [$inst getName]] && [llength $below] == 1} {
                dict lappend ::branch_padding [lindex $below 0] [$inst getName]
            }
        } else {
            dict lappend ::branch_sinks $branch "[$inst getName]/[[$term getMTerm] getName]"
            set below [list $branch]
        }
        set reached [lsort -unique [concat $reached $below]]
    }
    return $reached
}

proc slow_arrival {pin_name} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set paths [$vertex path_iterator rise max]
    set latest ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ slow } [$path tag]] && ($latest eq "" || [$path arrival] > $latest)} {
            set latest [$path arrival]
        }
    }
    $paths finish
    return [expr {$latest * 1e9}]
}

proc branch_means {} {
    sta::worst_slack_cmd max
    set means {}
    dict for {branch sinks} $::branch_sinks {
        set total 0.0
        foreach sink $sinks {
            set total [expr {$total + [slow_arrival $sink]}]
        }
        dict set means $branch [expr {$total / [llength $sinks]}]
    }
    return $means
}

walk_clock [[[ord::get_db_block] findBTerm clk_core] getNet] ungated
set means [branch_means]
set target 0.0
dict for {branch mean} $means {
    set padding 0.0
    if {[dict exists $::branch_padding $branch]} {
        foreach buffer [dict get $::branch_padding $branch] {
            set padding [expr {$padding + [slow_arrival $buffer/X] - [slow_arrival $buffer/A]}]
        }
    }
    dict set delays $branch $padding
    set target [expr {max($target, $mean - $padding)}]
}

set removed {}
dict for {branch mean} $means {
    if {![dict exists $::branch_padding $branch]} {
        continue
    }
    set buffers [dict get $::branch_padding $branch]
    set step [expr {[dict get $delays $branch] / [llength $buffers]}]
    set count [expr {min([llength $buffers], int(($mean - $target) / $step + 0.5))}]
    puts [format "branch %-12s mean %.3f ns, %d delay buffers, %d taken out" $branch $mean [llength $buffers] $count]
    lappend removed {*}[lrange $buffers 0 [expr {$count - 1}]]
}
if {[llength $removed]} {
    remove_buffers {*}$removed
}
dict for {branch mean} [branch_means] {
    puts [format "branch %-12s mean %.3f ns at the slow corner" $branch $mean]
}

# the tree builder moves each clock gate towards its sinks, which leaves the
# gate's enable net long and unbuffered
repair_design_helper
repair_timing_helper
source $::env(FLOW_DIR)/padding.tcl
detailed_placement
check_placement -verbose
