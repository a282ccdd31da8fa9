# clock insertion and skew by region, from CLOCK_ODB and optionally CLOCK_SPEF
if {![info exists ::env(CLOCK_REPORT)]} {
    puts "CLOCK REPORT FAIL: no CLOCK_REPORT given"
    exit 1
}
set report_lines {}
proc say {line} {
    lappend ::report_lines $line
    puts $line
}

proc finish {passed} {
    say [expr {$passed ? "CLOCK REPORT PASS" : "CLOCK REPORT FAIL"}]
    file mkdir [file dirname $::env(CLOCK_REPORT)]
    set channel [open $::env(CLOCK_REPORT) w]
    puts $channel [join $::report_lines \n]
    close $channel
    exit [expr {$passed ? 0 : 1}]
}

# a report that can't measure fails every target
proc stop_on_problems {} {
    if {![llength $::problems]} {
        return
    }
    foreach problem [lrange $::problems 0 19] {
        say "error: $problem"
    }
    if {[llength $::problems] > 20} {
        say "error: [expr {[llength $::problems] - 20}] more"
    }
    foreach target {"clk_core insertion" "clk_core skew" "clk_vid insertion" "clk_vid skew" "gated share"} {
        say "FAIL $target: not measured"
    }
    finish 0
}

set problems {}
if {![info exists ::env(CLOCK_ODB)] || ![file exists $::env(CLOCK_ODB)]} {
    lappend problems "no database in CLOCK_ODB"
}
set project [file normalize [file dirname [info script]]/..]
set views [expr {[info exists ::env(CLOCK_VIEWS)] ? $::env(CLOCK_VIEWS) : "$project/build/flow/views"}]
set sram_libs [glob -nocomplain $views/*_TT_1p8V_25C.lib]
if {![llength $sram_libs]} {
    lappend problems "no SRAM views in $views"
}
say "clock report of [expr {[info exists ::env(CLOCK_ODB)] ? [file tail $::env(CLOCK_ODB)] : {no database}}]"
stop_on_problems

# slow corner views
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
    source $::env(CLOCK_EDIT)
    say "edited by [file tail $::env(CLOCK_EDIT)]"
}

# clock networks
# each clock is followed from its port through buffers, inverters and the
# regional gates; every pin on the way must be one of these or a register's
# clock pin, and anything else stops the report
set gate_regions {
    u_cg_map.u_gate map
    u_cg_lookup.u_gate lookup
    u_cg_cache.u_gate cache
    u_cg_out.u_gate out
}
set repeater {^sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|inv|clkinv|clkinvlp)_\d+$}
set sinks {}
set gates {}
set repeaters {}
set visited {}

proc walk {net clock region} {
    if {[dict exists $::visited [$net getName]]} {
        lappend ::problems "net [$net getName] reached twice"
        return
    }
    dict set ::visited [$net getName] 1
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            lappend ::problems "port [$bterm getName] on clock net [$net getName]"
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set cell [$master getName]
        set pin [[$iterm getMTerm] getName]
        set name [$inst getName]
        if {[string match *diode* $cell]} {
            continue
        }
        if {[$master isBlock]} {
            if {[string match sky130_sram_* $cell] && [string match *u_macro $name] && $pin in {clk0 clk1}} {
                lappend ::sinks [list $name/$pin $clock $region sram $iterm $name]
            } else {
                lappend ::problems "$name/$pin ($cell) on clock net [$net getName]"
            }
        } elseif {[string match *dlclkp* $cell]} {
            # a regional gate is built as copies named after it with a number
            set original [regsub {_\d+$} $name {}]
            if {$clock eq "clk_core" && $region eq "ungated" && $pin eq "CLK" && [dict exists $::gate_regions $original]} {
                set gated [dict get $::gate_regions $original]
                dict lappend ::gates $gated $name/$pin
                if {![dict exists $::repeaters "$clock $gated"]} {
                    dict set ::repeaters "$clock $gated" 0
                }
                set out [[$inst findITerm GCLK] getNet]
                if {$out eq "NULL"} {
                    lappend ::problems "$name/GCLK drives nothing"
                } else {
                    walk $out $clock $gated
                }
            } else {
                lappend ::problems "clock gate $name/$pin on [$net getName], not a regional gate of clk_core"
            }
        } elseif {[regexp $::repeater $cell] && [$iterm isInputSignal]} {
            dict incr ::repeaters "$clock $region"
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    walk [$term getNet] $clock $region
                }
            }
        } elseif {[$master isSequential] && $pin in {CLK CLK_N GATE GATE_N}} {
            lappend ::sinks [list $name/$pin $clock $region flop $iterm $name]
        } else {
            lappend ::problems "$name/$pin ($cell) on clock net [$net getName]"
        }
    }
}

foreach clock {clk_core clk_vid clk_cfg} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend problems "no clock port $clock"
        continue
    }
    set region [expr {$clock eq "clk_core" ? "ungated" : "all"}]
    dict set repeaters "$clock $region" 0
    walk [$port getNet] $clock $region
}

# every register and SRAM clock pin must have been reached
set reached {}
foreach sink $sinks {
    dict set reached [lindex $sink 0] 1
}
set unreached {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pins {clk0 clk1}
    } elseif {[$master isSequential] && ![string match *dlclkp* [$master getName]]} {
        set pins {CLK CLK_N GATE GATE_N}
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in $pins && ![dict exists $reached [$inst getName]/$pin]} {
            lappend unreached [$inst getName]/$pin
        }
    }
}
if {[llength $unreached]} {
    lappend problems "[llength $unreached] clock pins not reached from a clock port: [lrange $unreached 0 4]"
}

# regions and trees
foreach gate [dict keys $gate_regions] {
    if {![dict exists $gates [dict get $gate_regions $gate]]} {
        lappend problems "regional gate $gate not found on clk_core"
    }
}
dict for {root count} $repeaters {
    set members [lsearch -all -inline -exact -index 2 $sinks [lindex $root 1]]
    set members [lsearch -all -inline -exact -index 1 $members [lindex $root 0]]
    if {![llength $members]} {
        lappend problems "[lindex $root 0] ([lindex $root 1]) has no sinks"
    }
    if {$count == 0} {
        lappend problems "no clock tree on [lindex $root 0] ([lindex $root 1]): [llength $members] sinks on its root net"
    }
}

stop_on_problems

# parasitics
source $project/flow/rc.tcl
# without a SPEF the wires are estimated from placement, which also holds for
# the cells that an edit adds to a routed database
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "read from [file tail $::env(CLOCK_SPEF)]"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# constraints with the built tree
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# latest rising arrival at a pin, less the time of the clock edge that
# launched it
proc insertion {pin_name clock} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        lappend ::problems "no timing pin $pin_name"
        return 0.0
    }
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> source edge mode]} {
            continue
        }
        if {$source ne $clock || $mode ne "prop"} {
            continue
        }
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]}]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    if {$latest eq ""} {
        lappend ::problems "no propagated $clock arrival at $pin_name"
        return 0.0
    }
    return [expr {$latest * 1e9}]
}

proc spread {values} {
    if {![llength $values]} {
        return {0 - - -}
    }
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] $minimum $mean $maximum]
}

proc figure {value} {
    if {$value eq "-"} {
        return -
    }
    return [format %.3f $value]
}

set arrival {}
foreach sink $sinks {
    lassign $sink name clock
    dict set arrival $name [insertion $name $clock]
}
foreach gate [concat {*}[dict values $gates]] {
    dict set arrival $gate [insertion $gate clk_core]
}
stop_on_problems

say "parasitics $parasitics"
say "corner ss_100C_1v60 standard cells, SRAM views 1p8V 25C only, so SRAM figures are estimates"
say "insertion is the latest rising arrival at the clock pin in ns, propagated, with the constraints' late derate"
say "gate is the latest arrival at the clock pin of any copy of the regional gate"
say ""

# clk_core by region
set row "%-9s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s"
say [format "%-17s %-32s %s" "" " flops" " SRAM clock pins"]
say [format $row clk_core gate count min mean max count min mean max skew]
foreach region {map lookup cache out ungated all} {
    set flops {}
    set srams {}
    foreach sink $sinks {
        lassign $sink name clock place kind
        if {$clock ne "clk_core" || ($place ne $region && $region ne "all")} {
            continue
        }
        if {$kind eq "flop"} {
            lappend flops [dict get $arrival $name]
        } else {
            lappend srams [dict get $arrival $name]
        }
    }
    lassign [spread $flops] flop_count flop_min flop_mean flop_max
    lassign [spread $srams] sram_count sram_min sram_mean sram_max
    lassign [spread [concat $flops $srams]] count minimum mean maximum
    set gate_arrival "-"
    if {$region ni {ungated all}} {
        set gate_arrival [tcl::mathfunc::max {*}[lmap gate [dict get $gates $region] {dict get $arrival $gate}]]
    }
    say [format $row $region [figure $gate_arrival] \
        $flop_count [figure $flop_min] [figure $flop_mean] [figure $flop_max] \
        $sram_count [figure $sram_min] [figure $sram_mean] [figure $sram_max] [figure [expr {$maximum - $minimum}]]]
    dict set core_flops $region $flop_count
}
set core_mean $mean
set core_max $maximum
set core_skew [expr {$maximum - $minimum}]
say ""

# frame-memory port registers
# the cones of the port are cut at the registers, and only the clk_core sinks
# among their cells are kept
set sink_pins {}
foreach sink $sinks {
    lassign $sink name clock place kind iterm inst_name
    if {$clock eq "clk_core"} {
        dict lappend sink_pins $inst_name $name
    }
}
set port_groups [dict create \
    launch [get_fanin -to [get_ports {fm_req_valid fm_req_addr[*]}] -flat -only_cells -startpoints_only] \
    capture [get_fanout -from [get_ports {fm_req_ready fm_rsp_valid fm_rsp_data[*]}] -flat -only_cells -endpoints_only]]
say [format "%-14s %9s %7s %7s %7s %9s %9s" "fm port" registers min mean max "min-mean" "max-mean"]
dict for {group cells} $port_groups {
    set values {}
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && [dict exists $sink_pins [$inst getName]]} {
            foreach pin [dict get $sink_pins [$inst getName]] {
                lappend values [dict get $arrival $pin]
            }
        }
    }
    if {![llength $values]} {
        lappend problems "no clk_core registers found at the fm port ($group)"
        continue
    }
    lassign [spread $values] count minimum mean maximum
    say [format "%-14s %9d %7.3f %7.3f %7.3f %+9.3f %+9.3f" $group $count $minimum $mean $maximum \
        [expr {$minimum - $core_mean}] [expr {$maximum - $core_mean}]]
}
say [format "mean of all clk_core sinks %.3f" $core_mean]
say ""

# clk_vid by side of the die
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set sides {west {} east {} whole {}}
foreach sink $sinks {
    lassign $sink name clock place kind iterm
    if {$clock ne "clk_vid"} {
        continue
    }
    set side [expr {[[$iterm getBBox] xCenter] < $middle ? "west" : "east"}]
    dict lappend sides $side [dict get $arrival $name]
    dict lappend sides whole [dict get $arrival $name]
}
say [format "%-9s %6s %7s %7s %7s %7s" clk_vid sinks min mean max skew]
set vid_max 0.0
set vid_skew 0.0
set vid_skews {}
dict for {side values} $sides {
    if {![llength $values]} {
        lappend problems "no clk_vid sinks on the $side side"
        continue
    }
    lassign [spread $values] count minimum mean maximum
    say [format "%-9s %6d %7.3f %7.3f %7.3f %7.3f" $side $count $minimum $mean $maximum [expr {$maximum - $minimum}]]
    set vid_max [expr {max($vid_max, $maximum)}]
    set vid_skew [expr {max($vid_skew, $maximum - $minimum)}]
    lappend vid_skews [format "%s %.3f" $side [expr {$maximum - $minimum}]]
}
say [format "die centre at x %.1f um" [expr {$middle / double([$block getDbUnitsPerMicron])}]]
say ""

# clk_cfg
set values {}
foreach sink $sinks {
    lassign $sink name clock
    if {$clock eq "clk_cfg"} {
        lappend values [dict get $arrival $name]
    }
}
lassign [spread $values] count minimum mean maximum
say [format "clk_cfg %d sinks, insertion %s to %s" $count [figure $minimum] [figure $maximum]]
if {!$count} {
    lappend problems "clk_cfg has no sinks"
}

# gated share
set total [dict get $core_flops all]
set gated [expr {$total - [dict get $core_flops ungated]}]
set share [expr {$total ? 100.0 * $gated / $total : 0.0}]
say [format "clk_core flops %d, behind a regional gate %d, share %.1f%%" $total $gated $share]
say ""

# verdicts
set passed [expr {![llength $problems]}]
foreach problem $problems {
    say "error: $problem"
}
proc verdict {met text} {
    say "[expr {$met ? "PASS" : "FAIL"}] $text"
    set ::passed [expr {$::passed && $met}]
}

verdict [expr {$core_max <= 3.5}] [format "clk_core insertion: latest %.3f ns, limit 3.5 ns" $core_max]
verdict [expr {$core_skew <= 0.6}] [format "clk_core skew: %.3f ns over all regions and port registers, limit 0.6 ns" $core_skew]
verdict [expr {$vid_max <= 3.0}] [format "clk_vid insertion: latest %.3f ns, limit 3.0 ns" $vid_max]
verdict [expr {$vid_skew <= 0.5}] "clk_vid skew: [join $vid_skews {, }] ns, limit 0.5 ns"
verdict [expr {$share >= 85.0}] [format "gated share: %.1f%%, limit 85%%" $share]
finish $passed
