set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the net behind a port's buffer; a scan input had no load when buffer_ports
# ran, so it gets its buffer here, beside the pin
proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match *buf* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] "[regsub -all {[][]} $name _]buffer"]
    [$buffer findITerm A] connect $net
    set buffered [odb::dbNet_create $block "[regsub -all {[][]} $name _]buffered"]
    [$buffer findITerm X] connect $buffered
    set pin [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffered
}

# the clock port that reaches a pin through buffers, inverters and clock gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# flops by clock, with their successors in shift registers
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
    }
}
set domain [dict create]
set next [dict create]
set previous [dict create]
foreach flop $flops {
    dict set domain $flop [clock_source [$flop findITerm CLK]]
}
foreach flop $flops {
    set loads {}
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [[[$flop findITerm Q] getNet] getBTerms]]} {
        continue
    }
    set load [lindex $loads 0]
    set follower [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $domain $follower]
            && [dict get $domain $follower] eq [dict get $domain $flop]} {
        dict set next $flop $follower
        dict set previous $follower $flop
    }
}

# units: a shift register stays whole, first stage first, so that a synchronizer's
# first stage never feeds anything but its second stage and never ends a chain
set units [dict create]
foreach flop $flops {
    if {[dict exists $previous $flop]} {
        continue
    }
    set unit [list $flop]
    set member $flop
    while {[dict exists $next $member]} {
        set member [dict get $next $member]
        lappend unit $member
    }
    set box [$flop getBBox]
    dict lappend units [dict get $domain $flop] [list [$box xMin] [$box yMin] $unit]
}

# split a domain's units into chains of equal length by x, then order each
# chain up and down in bands of 50 um
proc split_units {units count} {
    set total 0
    foreach unit $units {
        incr total [llength [lindex $unit 2]]
    }
    set remaining [lsort -integer -index 0 $units]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set target [expr {($total * ($chain + 1)) / $count - ($total * $chain) / $count}]
        set taken {}
        set left {}
        foreach unit $remaining {
            set size [llength [lindex $unit 2]]
            if {$size <= $target} {
                lappend taken $unit
                incr target -$size
            } else {
                lappend left $unit
            }
        }
        set remaining $left
        lappend chains $taken
    }
    if {[llength $remaining]} {
        error "scan: [llength $remaining] units left over"
    }
    return $chains
}

proc order_chain {units band} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y members
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
    }
    set flops {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend flops {*}[lindex $item 2]
    }
    return $flops
}

set plan {}
foreach {clock count} {clk_core 6 clk_vid 1 clk_cfg 1} {
    if {![dict exists $units $clock]} {
        error "scan: no scan flops on $clock"
    }
    foreach chain [split_units [dict get $units $clock] $count] {
        lappend plan [list $clock [order_chain $chain [expr {50 * $dbu}]]]
    }
}
set unassigned [lsearch -all -inline -not -regexp [dict keys $units] {^clk_(core|vid|cfg)$}]
if {[llength $unassigned]} {
    error "scan: scan flops on other clocks: $unassigned"
}

# stitching
set enable [port_net scan_en]
foreach flop $flops {
    set pin [$flop findITerm SCE]
    $pin disconnect
    $pin connect $enable
}
set index 0
foreach chain $plan {
    lassign $chain clock members
    set net [port_net "scan_in\[$index\]"]
    foreach flop $members {
        set pin [$flop findITerm SCD]
        $pin disconnect
        $pin connect $net
        set net [[$flop findITerm Q] getNet]
    }

    # the output port or its buffer leaves its tie cell for the last flop
    set port [$block findBTerm "scan_out\[$index\]"]
    set driven [$port getNet]
    set sink ""
    foreach iterm [$driven getITerms] {
        if {[$iterm isOutputSignal] && [string match *buf* [[[$iterm getInst] getMaster] getName]]} {
            set sink [[$iterm getInst] findITerm A]
        }
    }
    if {$sink ne ""} {
        set tie [$sink getNet]
        $sink disconnect
        $sink connect $net
    } else {
        set tie $driven
        $port disconnect
        $port connect $net
    }
    if {$tie ne "NULL" && [llength [$tie getITerms]] + [llength [$tie getBTerms]] <= 1} {
        foreach iterm [$tie getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie
    }
    puts [format "scan chain %d: %s, %d flops" $index $clock [llength $members]]
    incr index
}

# buffers that timing-driven placement added join the supply nets
global_connect
