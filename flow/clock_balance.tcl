# leaf balancing by measured latency
# the trunk ends at the gate copies and leaf buffers; each of them is measured
# by the mean slow-corner arrival of its registers, and the early ones get
# delay buffers ahead of their input until they lie within a window below the
# latest leaf of their clock
set balance_window [expr {[info exists ::env(CLOCK_BALANCE_WINDOW)] ? $::env(CLOCK_BALANCE_WINDOW) : 0.25}]
# delay cells with their delay at the slow corner in a chain, taken on the
# high side so that a round falls short rather than overshoots
set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.95
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.55
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.37
    sky130_fd_sc_hd__clkbuf_2 0.18
}

proc slow_arrival {pin_name} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set paths [$vertex path_iterator rise max]
    set latest ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ slow } [$path tag]] || ![regexp { fast } [$path tag]]} {
            if {$latest eq "" || [$path arrival] > $latest} {
                set latest [$path arrival]
            }
        }
    }
    $paths finish
    return [expr {$latest eq "" ? 0.0 : $latest * 1e9}]
}

# the registers and SRAM clock pins below a leaf, through its buffers
proc leaf_sinks {inst} {
    set out [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
    set nets [list [[$inst findITerm $out] getNet]]
    set pins {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set load [$term getInst]
            if {[string match *clkbuf* [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm X] getNet]
            } else {
                lappend pins "[$load getName]/[[$term getMTerm] getName]"
            }
        }
    }
    return $pins
}

# leaves of each clock: the loads of the trunk's last level
proc trunk_leaves {prefix} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${prefix}_* [$inst getName]]} {
            continue
        }
        foreach term [[[$inst findITerm X] getNet] getITerms] {
            set load [$term getInst]
            if {![$term isOutputSignal] && ![string match ${prefix}_* [$load getName]]} {
                lappend leaves $load
            }
        }
    }
    return $leaves
}

# delay cells ahead of a pin, chosen to add up to at most the given delay
proc pad_pin {inst input delay location} {
    set chain {}
    foreach {cell step} $::delay_cells {
        while {$delay >= $step - 0.05} {
            lappend chain $cell
            set delay [expr {$delay - $step}]
        }
    }
    foreach cell $chain {
        set net [[$inst findITerm $input] getNet]
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
            -load_pins [get_pins [$inst getName]/$input] -location $location \
            -buffer_name clkdelay_[incr ::padded] -net_name clkdelay_net_$::padded
        [[$inst findITerm $input] getNet] setSigType CLOCK
    }
    set added 0.0
    foreach cell $chain {
        set added [expr {$added + [dict get $::delay_cells $cell]}]
    }
    return [list [llength $chain] $added]
}

proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# the leaves below each trunk buffer
proc trunk_below {prefix leaves} {
    set below [dict create]
    foreach leaf $leaves {
        set input [expr {[string match *sdlclkp* [[$leaf getMaster] getName]] ? "CLK" : "A"}]
        set net [[$leaf findITerm $input] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {[string match ${prefix}_* [$inst getName]]} {
                dict lappend below [$inst getName] [$leaf getName]
            }
            set net [[$inst findITerm A] getNet]
        }
    }
    return $below
}

# a subtree whose leaves are all early is padded once at its top, and what is
# left is padded at the leaves; the target stays the latest leaf of the first
# round, and later rounds correct the delay cells' estimates
set ::delay_cells $delay_cells
set ::padded 0
foreach prefix {clk_core_trunk clk_vid_trunk} {
    set leaves [trunk_leaves $prefix]
    set sinks [dict create]
    foreach leaf $leaves {
        dict set sinks [$leaf getName] [leaf_sinks $leaf]
    }
    for {set round 1} {$round <= 4} {incr round} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set latency [dict create]
        foreach leaf $leaves {
            set pins [dict get $sinks [$leaf getName]]
            set total 0.0
            foreach pin $pins {
                set total [expr {$total + [slow_arrival $pin]}]
            }
            dict set latency [$leaf getName] [expr {[llength $pins] ? $total / [llength $pins] : 0.0}]
        }
        set values [dict values $latency]
        if {$round == 1} {
            set latest [tcl::mathfunc::max {*}$values]
            dict for {name value} $latency {
                if {$value == $latest} {
                    puts [format "%s latest leaf %s at %.3f ns" $prefix $name $value]
                }
            }
        }
        puts [format "%s round %d: leaves %d, mean latency %.3f to %.3f ns" $prefix $round [llength $leaves] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        set deficit [dict create]
        dict for {name value} $latency {
            dict set deficit $name [expr {$latest - $balance_window / 2.0 - $value}]
        }

        set inserted 0
        set below [trunk_below $prefix $leaves]
        foreach node [lsort -command {apply {{a b} {expr {[llength [split $a _]] - [llength [split $b _]]}}}} [dict keys $below]] {
            set names [dict get $below $node]
            set least [tcl::mathfunc::min {*}[lmap name $names {dict get $deficit $name}]]
            if {$least < $balance_window / 2.0} {
                continue
            }
            set inst [[ord::get_db_block] findInst $node]
            lassign [pad_pin $inst A [expr {$least - 0.1}] [inst_point $inst]] count added
            incr inserted $count
            foreach name $names {
                dict set deficit $name [expr {[dict get $deficit $name] - $added}]
            }
        }
        foreach leaf $leaves {
            set remaining [dict get $deficit [$leaf getName]]
            if {$remaining < $balance_window / 2.0} {
                continue
            }
            set input [expr {[string match *sdlclkp* [[$leaf getMaster] getName]] ? "CLK" : "A"}]
            lassign [pad_pin $leaf $input $remaining [inst_point $leaf]] count added
            incr inserted $count
        }
        puts "$prefix round $round: $inserted delay buffers"
        if {!$inserted} {
            break
        }
    }
}
