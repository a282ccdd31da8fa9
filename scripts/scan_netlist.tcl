foreach name {SCAN_ODB SCAN_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "SCAN FAIL: $name is not set"
        exit 1
    }
}
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# a test case may edit the database before anything is checked
if {[info exists ::env(SCAN_FIRST_EDIT)] && $::env(SCAN_FIRST_EDIT) ne ""} {
    source $::env(SCAN_FIRST_EDIT)
}

# the loads of a net and of the buffers behind it that are neither scan-data
# pins, buffers nor antenna diodes: a scan input reaches scan-data pins only,
# which scan_en at 0 leaves unselected in func, so that its paths are test paths
proc other_loads {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD" || [string match *__diode_* $master]} {
            continue
        }
        if {$depth > 0 && [regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)} $master]} {
            set output [[$cell findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[other_loads $output [expr {$depth - 1}]]
            }
            continue
        }
        lappend found "[$cell getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [$bterm getName]
        }
    }
    return $found
}
set input_failures 0
for {set index 0} {$index < 8} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "SCAN FAIL: scan_in\[$index\] is missing or unconnected"
        incr input_failures
        continue
    }
    set others [other_loads [$port getNet] 64]
    if {[llength $others]} {
        puts "SCAN FAIL: scan_in\[$index\] reaches [llength $others] pins other than scan data, such as [lrange $others 0 2]"
        incr input_failures
    }
}
if {$input_failures} {
    exit 1
}
puts "scan inputs: each reaches scan-data pins only"

# the loads of a net and of the buffers behind it: scan data pins and ports
proc scan_loads {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set cell [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $cell
        } elseif {$depth > 0 && [regexp {__(buf|clkbuf|dlygate)} [[$cell getMaster] getName]]} {
            set output [[$cell findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_loads $output [expr {$depth - 1}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

# chains from scan_in through SCD pins and buffers to scan_out
# A stitch may pass many buffers: on route 8 the repair after placement put 17
# on the 2 mm from chain 0's last flop to scan_out[0], one more than this walk
# then followed, and the check failed on an intact chain.
set chains {}
set lengths {}
set failures 0
for {set index 0} {$index < 8} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set members {}
    set end ""
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        set net [$port getNet]
        while {[llength $members] < 100000} {
            set found [scan_loads $net 64]
            if {[llength $found] != 1} {
                set end $found
                break
            }
            set next [lindex $found 0]
            if {[string match "scan_out*" $next]} {
                set end $next
                break
            }
            lappend members $next
            set net [[$next findITerm Q] getNet]
        }
    }
    if {$end ne "scan_out\[$index\]"} {
        puts "SCAN FAIL: chain $index ends after [llength $members] flops at {[lrange $end 0 3]}"
        incr failures
    }
    puts [format "chain %d: %d flops" $index [llength $members]]
    lappend chains $members
    lappend lengths [llength $members]
}

# every scan flop on exactly one chain
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set stitched [lsort -unique [concat {*}$chains]]
set total [tcl::mathop::+ {*}$lengths]
if {$scan_flops == 0 || [llength $stitched] != $scan_flops || $total != $scan_flops} {
    puts "SCAN FAIL: $scan_flops scan flops, $total on chains, [llength $stitched] of them distinct"
    incr failures
}
if {$failures} {
    exit 1
}

# a test case may edit the database after the lengths are counted
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
    source $::env(SCAN_EDIT)
}

file mkdir $::env(SCAN_DIR)
write_verilog -remove_cells sky130_fd_sc_hd__tapvpwrvgnd_1 $::env(SCAN_DIR)/netlist.v
set args [open $::env(SCAN_DIR)/chains.args w]
set index 0
foreach length $lengths {
    puts -nonewline $args "+length$index=$length "
    incr index
}
puts $args ""
close $args
