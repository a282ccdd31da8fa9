# openroad -exit scripts/check_floorplan.tcl, with CHECK_ODB (the placed database),
# CHECK_CONFIG (flow/config.mk) and optionally CHECK_EDIT (a script run on the
# database before the checks) in the environment

set failures 0

proc verdict {passed item detail} {
    global failures
    if {$passed} {
        puts [format "PASS  %-20s %s" $item $detail]
    } else {
        puts [format "FAIL  %-20s %s" $item $detail]
        incr failures
    }
}

foreach name {CHECK_ODB CHECK_CONFIG} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL  setup                $name is not set or not readable"
        exit 1
    }
}
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
    return [expr {$value / $::dbu}]
}

# utilization and outline
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {[$master isFiller]} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
verdict [expr {abs($utilization - 45.0) <= 3.0}] utilization \
    [format "%.1f%% of the core (target 45%%, within 3 points)" $utilization]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - 1.4) <= 0.02}] aspect \
    [format "core %.1f x %.1f um, %.3f:1 (target 1.4:1)" $core_width $core_height $aspect]
# the die is the outline that chip integration places: 1.400:1 within the
# rounding of its margins to whole sites (0.46 um) and rows (2.72 um),
# which moves the ratio by less than 0.001
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set outline [expr {$die_width / $die_height}]
verdict [expr {abs($outline - 1.4) <= 0.001}] outline \
    [format "die %.2f x %.2f um, %.4f:1 (target 1.400:1 within 0.001)" $die_width $die_height $outline]
verdict [expr {$die_width * $die_height <= 7690000.0}] die_area \
    [format "die %.0f um2 (goal at most 7,690,000 um2)" [expr {$die_width * $die_height}]]

# macros: count, orientation, grid
set masters {sky130_sram_2kbyte_1rw1r_32x512_8 8 sky130_sram_1kbyte_1rw1r_32x256_8 2}
foreach {master count} $masters {
    set found [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] $master]]
    verdict [expr {$found == $count}] macro_count "$found of $master (plan $count)"
}
foreach inst $macros {
    set orient [$inst getOrient]
    verdict [expr {$orient in {R0 MX MY R180}}] macro_orient "[$inst getName] $orient"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro_fixed \
        "[$inst getName] [$inst getPlacementStatus]"
    set top [um [[$inst getBBox] yMax]]
    set offset [expr {fmod($top - 2.0, 6.9)}]
    verdict [expr {$offset < 0.005 || $offset > 6.895}] macro_grid \
        [format "%s top edge %.3f um, %.3f above 6.9k + 2.0" [$inst getName] $top $offset]
}

# planned arrangement: cache banks a 2x2 group under the logic block, pixel
# FIFO south of it, line buffers in columns at the west and east core edges,
# each macro MX west of the clk_core pin and R180 east of it
proc find_macro {name} {
    foreach inst $::macros {
        if {[regexp "(^|\[./\])${name}\[./\]u_macro\$" [$inst getName]]} {
            return $inst
        }
    }
    return ""
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
foreach inst $macros {
    set box [$inst getBBox]
    set wanted [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "MX" : "R180"}]
    verdict [expr {[$inst getOrient] eq $wanted}] macro_orient_side "[$inst getName] [$inst getOrient] (plan $wanted)"
}

# far clock pins against their budget, Manhattan from the clk_core pin
set clock_budget {u_cache_bank 2.05 u_pixel_fifo 2.30 u_line_buf 2.20}
foreach inst $macros {
    foreach {prefix budget} $clock_budget {
        if {![string match *$prefix* [$inst getName]]} {
            continue
        }
        set far 0.0
        foreach pin {clk0 clk1} {
            set box [[$inst findITerm $pin] getBBox]
            set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $clock_x) + abs($clock_y - ([$box yMin] + [$box yMax]) / 2)}]]
            set far [expr {max($far, $distance / 1000.0)}]
        }
        verdict [expr {$far <= $budget}] macro_clock_pin [format "%s far clock pin %.2f mm (budget %.2f)" [$inst getName] $far $budget]
    }
}

set line_box [lmap index {0 1 2 3} {[find_macro u_line_buf$index] getBBox}]
set cache_box [lmap index {0 1 2 3} {[find_macro u_cache_bank$index] getBBox}]
set fifo_box [lmap index {0 1} {[find_macro u_pixel_fifo$index] getBBox}]
if {[llength $line_box] == 4 && [llength $cache_box] == 4 && [llength $fifo_box] == 2 && "" ni [concat $line_box $cache_box $fifo_box]} {
    set cache_west [tcl::mathfunc::min {*}[lmap box $cache_box {$box xMin}]]
    set cache_east [tcl::mathfunc::max {*}[lmap box $cache_box {$box xMax}]]
    set cache_south [tcl::mathfunc::min {*}[lmap box $cache_box {$box yMin}]]
    set fifo_north [tcl::mathfunc::max {*}[lmap box $fifo_box {$box yMax}]]
    set west_columns [expr {[[lindex $line_box 0] xMax] < $cache_west && [[lindex $line_box 1] xMax] < $cache_west}]
    set east_columns [expr {[[lindex $line_box 2] xMin] > $cache_east && [[lindex $line_box 3] xMin] > $cache_east}]
    verdict [expr {$west_columns && $east_columns}] group_order "line buffers 0 and 1 west, 2 and 3 east of the cache banks"
    verdict [expr {$fifo_north < $cache_south}] group_order "pixel FIFO south of the cache banks"
    set xs [lsort -integer -unique [lmap box $cache_box {$box xMin}]]
    set ys [lsort -integer -unique [lmap box $cache_box {$box yMin}]]
    verdict [expr {[llength $xs] == 2 && [llength $ys] == 2}] group_cache "cache banks in [llength $xs] columns and [llength $ys] rows (plan 2x2)"
} else {
    verdict 0 group_order "not every planned macro is found"
}

# clk_core registers within reach of the pin, with 50 um for legalization
set port [$block findBTerm clk_core]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_top [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
# the registers behind the pin: through the regional gates on a placed
# database, and through the clock tree's buffers, inverters and delay cells
# and the gates' copies on a database with its tree built (route 8's final
# database found none when only the pin's net and the gates' outputs were read)
set clock_nets [list [$port getNet]]
set seen [dict create [[$port getNet] getName] 1]
for {set index 0} {$index < [llength $clock_nets]} {incr index} {
    foreach term [[lindex $clock_nets $index] getITerms] {
        if {[$term getIoType] ne "INPUT"} continue
        set inst [$term getInst]
        set gclk [$inst findITerm GCLK]
        set output ""
        if {$gclk ne "NULL"} {
            set output [$gclk getNet]
        } elseif {[regexp {__((clkbuf|buf|clkinv|inv)_|clkdlybuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
            foreach other [$inst getITerms] {
                if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
                    set output [$other getNet]
                }
            }
        }
        if {$output ne "" && $output ne "NULL" && ![dict exists $seen [$output getName]]} {
            dict set seen [$output getName] 1
            lappend clock_nets $output
        }
    }
}
set registers 0
set outside {}
set furthest 0.0
foreach net $clock_nets {
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term getIoType] ne "INPUT" || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]
                || [$inst findITerm GCLK] ne "NULL"} {
            continue
        }
        incr registers
        set box [$inst getBBox]
        set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_top)}]]
        set furthest [expr {max($furthest, $distance)}]
        if {$distance > 1500.0} {
            lappend outside [$inst getName]
        }
    }
}
verdict [expr {$registers > 0 && ![llength $outside]}] register_reach \
    [format "%d clk_core registers, furthest %.0f um from the pin (plan 1,450 + 50), %d beyond %s" \
        $registers $furthest [llength $outside] [lrange $outside 0 2]]

# keep-outs: 40 um along every edge, 60 um where pins face, no pin edge on the boundary
proc pin_edges {inst} {
    set box [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set distance [dict create \
            west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
            south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
        if {$nearest ni $edges} {
            lappend edges $nearest
        }
    }
    return $edges
}
foreach inst $macros {
    set box [$inst getBBox]
    set edges [pin_edges $inst]
    set gaps [dict create \
        west [um [expr {[$box xMin] - [$core xMin]}]] east [um [expr {[$core xMax] - [$box xMax]}]] \
        south [um [expr {[$box yMin] - [$core yMin]}]] north [um [expr {[$core yMax] - [$box yMax]}]]]
    dict for {edge gap} $gaps {
        set pinned [expr {$edge in $edges}]
        set passed [expr {$gap >= 40.0 || (!$pinned && $gap == 0.0)}]
        verdict $passed boundary_keepout [format "%s %s edge%s %.1f um from the core edge" \
            [$inst getName] $edge [expr {$pinned ? " (pins)" : ""}] $gap]
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set a [lindex $macros $first]
        set b [lindex $macros $second]
        set boxa [$a getBBox]
        set boxb [$b getBBox]
        set dx [um [expr {max([$boxb xMin] - [$boxa xMax], [$boxa xMin] - [$boxb xMax])}]]
        set dy [um [expr {max([$boxb yMin] - [$boxa yMax], [$boxa yMin] - [$boxb yMax])}]]
        if {$dx > 200.0 || $dy > 200.0} {
            continue
        }
        if {$dx < 0 && $dy < 0} {
            verdict 0 macro_keepout "[$a getName] overlaps [$b getName]"
        } elseif {$dy < 0} {
            set facing [expr {[$boxb xMin] >= [$boxa xMax] ? "east west" : "west east"}]
            set pinned [expr {[lindex $facing 0] in [pin_edges $a] && [lindex $facing 1] in [pin_edges $b]}]
            set need [expr {$pinned ? 60.0 : 40.0}]
            verdict [expr {$dx >= $need}] macro_keepout [format "%s to %s %.1f um across (need %.0f)" \
                [$a getName] [$b getName] $dx $need]
        } elseif {$dx < 0} {
            set facing [expr {[$boxb yMin] >= [$boxa yMax] ? "north south" : "south north"}]
            set pinned [expr {[lindex $facing 0] in [pin_edges $a] && [lindex $facing 1] in [pin_edges $b]}]
            set need [expr {$pinned ? 60.0 : 40.0}]
            verdict [expr {$dy >= $need}] macro_keepout [format "%s to %s %.1f um apart (need %.0f)" \
                [$a getName] [$b getName] $dy $need]
        } else {
            verdict [expr {max($dx, $dy) >= 40.0}] macro_keepout [format "%s to %s %.1f um corner to corner" \
                [$a getName] [$b getName] [expr {max($dx, $dy)}]]
        }
    }
}

# pin sides by interface
proc side {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set distance [dict create \
        west [expr {[$box xMin] - [$::die xMin]}] east [expr {[$::die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$::die yMin]}] north [expr {[$::die yMax] - [$box yMax]}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
}
set sides {
    clk_core north fm_* north map_* west out_* east cfg_* south rst_* south
    clk_vid north clk_cfg south scan_* south test_mode south
}
set misplaced {}
set unplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$bterm getName]
    if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced $name
        continue
    }
    foreach {pattern wanted} $sides {
        if {[string match $pattern $name]} {
            incr counted
            if {[side $bterm] ne $wanted} {
                lappend misplaced "$name on [side $bterm] (plan $wanted)"
            }
            break
        }
    }
}
verdict [expr {![llength $unplaced]}] pins_placed "[llength $unplaced] ports without a pin [lrange $unplaced 0 4]"
verdict [expr {![llength $misplaced]}] pin_sides "$counted ports checked [lrange $misplaced 0 4]"
# clk_core at the middle of the north edge, clk_vid 150 um west of it
foreach {name edge planned} {clk_core north 0.0 clk_vid north -150.0} {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set offset [um [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
    verdict [expr {abs($offset - $planned) <= 50.0}] clock_pin \
        [format "%s %.1f um from the middle of the %s edge (plan %.0f)" $name $offset $edge $planned]
}
set fm_x [lmap bterm [$block getBTerms] {
    if {![string match fm_* [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}]
set third [expr {[$die dx] / 3}]
verdict [expr {[tcl::mathfunc::min {*}$fm_x] >= $third && [tcl::mathfunc::max {*}$fm_x] <= 2 * $third}] fm_pins \
    [format "frame-memory pins from %.0f to %.0f um, middle third of the north edge" \
        [um [tcl::mathfunc::min {*}$fm_x]] [um [tcl::mathfunc::max {*}$fm_x]]]

# routing layers: signals met1 to met4, power met4 and met5 over the met1 rails
set settings [dict create]
# the settings file and those it includes from its own folder
set files [list $::env(CHECK_CONFIG)]
while {[llength $files]} {
    set files [lassign $files file]
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
            dict set settings $key $value
        } elseif {[regexp {^\s*include\s+\$\(FLOW_DIR\)/(\S+)\s*$} $line -> name]} {
            lappend files [file join [file dirname $file] $name]
        }
    }
    close $channel
}
foreach {key wanted} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4} {
    set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]
    verdict [expr {$value eq $wanted}] routing_layers "$key = $value (plan $wanted)"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
                dict lappend pin_layers signal $layer
            } else {
                dict lappend pin_layers supply $layer
                dict lappend supply_sides [side $bterm] 1
            }
        }
    }
}
set signal_layers [lsort -unique [dict get $pin_layers signal]]
verdict [expr {[llength [lsearch -all -inline -not -regexp $signal_layers {^met[1-4]$}]] == 0}] pin_layers \
    "signal pins on $signal_layers"
set supply_layers [lsort -unique [dict get $pin_layers supply]]
verdict [expr {$supply_layers eq "met5"}] supply_pins "supply pins on $supply_layers"
set power_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL"} {
                lappend power_layers [[$wire getTechLayer] getName]
            }
        }
    }
}
set power_layers [lsort -unique $power_layers]
verdict [expr {$power_layers eq {met1 met4 met5}}] power_layers "supply wires on $power_layers (plan met1 rails, met4 and met5 straps)"
set vias {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                lappend vias [list [$net getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set landed [dict create]
    foreach via $vias {
        lassign $via name x1 y1 x2 y2
        if {$x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax]} {
            dict incr landed $name
        }
    }
    set fewest [expr {[dict size $landed] ? [tcl::mathfunc::min {*}[dict values $landed]] : 0}]
    verdict [expr {[dict size $landed] == 2 && $fewest >= 4}] macro_straps "[$inst getName] met5 straps landed by vias: $landed"
}
foreach inst $macros {
    set reached 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            incr reached
        }
    }
    verdict [expr {$reached == 2}] macro_supply "[$inst getName] $reached of 2 supply pins on a net"
}

# every cell's supply pins on a supply net, every macro inside the core
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict [expr {![llength $floating]}] cell_supply "[llength $floating] supply pins off the grid [lrange $floating 0 2]"
set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    verdict $inside macro_inside "[$inst getName] within the core"
}

# scan: every flop is a scan flop, chains by clock once stitched
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                set driver $load
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set candidate [$cell findITerm $pin]
            if {$candidate ne "NULL"} {
                set input $candidate
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set iterm $input
    }
    return ""
}
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {__(s?)(df|edf)} $master -> scan]} {
        continue
    }
    if {$scan eq ""} {
        lappend plain [$inst getName]
    } else {
        lappend scan_flops $inst
    }
}
verdict [expr {![llength $plain]}] scan_flops "[llength $scan_flops] scan flops, [llength $plain] plain [lrange $plain 0 2]"

proc net_load {net pin} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq $pin && [$iterm isInputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc has_port {net name} {
    return [expr {$name in [lmap bterm [$net getBTerms] {$bterm getName}]}]
}

# follow buffers and delay cells from a net to the first net that reaches an
# SCD pin or scan_out
proc next_link {net out depth} {
    if {$depth == 0} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {buf|dlygate|dlymetal} [[$cell getMaster] getName]]} {
            continue
        }
        set output [[$cell findITerm X] getNet]
        if {$output eq "NULL"} {
            continue
        }
        if {[net_load $output SCD] ne "" || [has_port $output $out]} {
            return $output
        }
        set further [next_link $output $out [expr {$depth - 1}]]
        if {$further ne ""} {
            return $further
        }
    }
    return ""
}

# a chain is traced from scan_in through the SCD pins, and through buffers that
# lead to the next SCD pin or to scan_out
set chains {}
set stitched 0
for {set index 0} {$index < 8} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        continue
    }
    set out "scan_out\[$index\]"
    set net [$port getNet]
    set length 0
    set clocks {}
    set last ""
    for {set step 0} {$step < 100000} {incr step} {
        set flop [net_load $net SCD]
        if {$flop ne ""} {
            incr length
            lappend clocks [clock_source [$flop findITerm CLK]]
            set last $flop
            set net [[$flop findITerm Q] getNet]
            continue
        }
        set onward [next_link $net $out 64]
        if {$onward eq ""} {
            break
        }
        set net $onward
    }
    if {$length} {
        incr stitched
        lappend chains [list $index $length [lsort -unique $clocks] $last [has_port $net $out]]
    }
}
if {!$stitched} {
    puts "NOTE  chains               not stitched yet: scan_in drives no scan flop"
} else {
    set core_lengths {}
    foreach chain $chains {
        lassign $chain index length clocks last ends_out
        verdict [expr {[llength $clocks] == 1}] chain_clock "chain $index: $length flops on $clocks"
        verdict $ends_out chain_end "chain $index ends at scan_out\[$index\]"
        set data [[$last findITerm D] getNet]
        set foreign 0
        foreach iterm [$data getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"} {
                set foreign [expr {[clock_source [[$iterm getInst] findITerm CLK]] ne $clocks}]
            }
        }
        if {[llength [$data getBTerms]]} {
            set foreign 1
        }
        verdict [expr {!$foreign}] chain_last "chain $index ends on [$last getName]"
        if {$clocks eq "clk_core"} {
            lappend core_lengths $length
        }
    }
    set planned [lmap chain $chains {lindex $chain 2}]
    verdict [expr {[llength $chains] == 8 && [llength [lsearch -all $planned clk_core]] == 6 \
        && [llength [lsearch -all $planned clk_vid]] == 1 && [llength [lsearch -all $planned clk_cfg]] == 1}] \
        chain_count "[llength $chains] chains by clock: $planned"
    if {[llength $core_lengths]} {
        verdict [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] \
            chain_balance "clk_core chain lengths $core_lengths"
    }
    set total [llength $scan_flops]
    set chained [tcl::mathop::+ {*}[lmap chain $chains {lindex $chain 1}]]
    verdict [expr {$chained == $total}] chain_cover "$chained of $total scan flops in a chain"
}

if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
