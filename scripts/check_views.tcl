set failures 0

proc verdict {passed item detail} {
    global failures
    if {$passed} {
        puts [format "PASS  %-34s %s" $item $detail]
    } else {
        puts [format "FAIL  %-34s %s" $item $detail]
        incr failures
    }
}

proc stop {detail} {
    verdict 0 setup $detail
    exit 1
}

foreach name {CHECK_TECH_LEF CHECK_CELL_LEF CHECK_CELL_LIBERTY CHECK_VIEWS CHECK_MODE CHECK_CORNER CHECK_TOP
              CHECK_FIGURES CHECK_TOLERANCE CHECK_PINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set tolerance $::env(CHECK_TOLERANCE)
set lef $::env(CHECK_VIEWS)/cobarin_wrp.lef
set liberty $::env(CHECK_VIEWS)/cobarin_wrp_${mode}_${corner}.lib
set sdc $::env(CHECK_VIEWS)/cobarin_wrp_${mode}.sdc
foreach file [list $::env(CHECK_TECH_LEF) $::env(CHECK_CELL_LEF) $::env(CHECK_CELL_LIBERTY) $::env(CHECK_TOP) \
                  $::env(CHECK_FIGURES) $lef $liberty $sdc] {
    if {![file readable $file]} {
        stop "$file is missing"
    }
}

# abstract
read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_CELL_LEF)
read_lef $lef
set master [[ord::get_db] findMaster cobarin_wrp]
if {$master eq "NULL"} {
    stop "$lef holds no cobarin_wrp"
}
verdict [expr {[$master getType] eq "BLOCK"}] "lef class" [$master getType]

# pins and obstructions for the comparison with the GDS
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
proc um {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {$value / $::dbu}]}
}
set pins [open $::env(CHECK_PINS) w]
puts $pins [join [list size [format %.3f [expr {[$master getWidth] / $dbu}]] [format %.3f [expr {[$master getHeight] / $dbu}]]] \t]
set lef_pins {}
foreach mterm [$master getMTerms] {
    dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType]]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts $pins [join [list pin [$mterm getName] [$mterm getSigType] [[$box getTechLayer] getName] {*}[um $box]] \t]
        }
    }
}
foreach box [$master getObstructions] {
    puts $pins [join [list obs [[$box getTechLayer] getName] {*}[um $box]] \t]
}
close $pins

# timing model, held to the abstract pin for pin
read_liberty $::env(CHECK_CELL_LIBERTY)
read_liberty $liberty
set cell [sta::find_liberty_cell cobarin_wrp]
if {$cell eq "NULL"} {
    stop "$liberty holds no cobarin_wrp"
}
set liberty_pins {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
        continue
    }
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            set member [$members next]
            dict set liberty_pins [$member name] [sta::liberty_port_direction $member]
        }
        $members finish
    } else {
        dict set liberty_pins [$port name] [sta::liberty_port_direction $port]
    }
}
$ports finish
set unmatched {}
dict for {name types} $lef_pins {
    lassign $types io type
    if {$type in {POWER GROUND}} {
        continue
    }
    if {![dict exists $liberty_pins $name] || [string tolower $io] ne [dict get $liberty_pins $name]} {
        lappend unmatched $name
    }
}
dict for {name direction} $liberty_pins {
    if {![dict exists $lef_pins $name]} {
        lappend unmatched $name
    }
}
verdict [expr {![llength $unmatched]}] "lef and liberty pins" \
    "[dict size $liberty_pins] signal pins[expr {[llength $unmatched] ? ", unmatched: [lrange $unmatched 0 9]" : ""}]"

# the parent
read_verilog $::env(CHECK_TOP)
link_design views_top

# The parent takes the hand-off constraints' clocks, derates and mode. Port
# delays, drivers and the block's own exceptions belong inside the block, and
# the parent's registers stand in for them; any other line is not understood.
set channel [open $sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set loads {}
set taken 0
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    regexp {^(\S+)} $line -> command
    switch -- $command {
        create_clock - set_clock_uncertainty - set_propagated_clock - set_case_analysis {
            eval $line
            incr taken
        }
        set_timing_derate {
            if {![regexp {get_lib_cells|get_cells} $line]} {
                eval $line
                incr taken
            }
        }
        set_load {
            if {![regexp {^set_load -pin_load ([-\d.]+) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
                verdict 0 "sdc line" $line
                continue
            }
            dict set loads $port $value
        }
        current_design - set_input_delay - set_output_delay - set_driving_cell - set_max_transition -
        set_max_delay - set_false_path {
        }
        default {
            verdict 0 "sdc line" $line
        }
    }
}
verdict [expr {[llength [all_clocks]] == 3}] "sdc clocks" \
    [join [lmap clock [all_clocks] {string cat [get_property $clock name] " " [get_property $clock period]}] {, }]

# each output of the block sees the load of the constraints
foreach pin [get_pins u_wrp/*] {
    if {[get_property $pin direction] ne "output"} {
        continue
    }
    set port [get_property $pin lib_pin_name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || ![dict exists $loads $port]} {
        continue
    }
    set others 0.0
    foreach load [get_pins -of_objects $net] {
        if {$load ne $pin} {
            set others [expr {$others + [get_property [$load liberty_port] capacitance]}]
        }
    }
    set_load [expr {[dict get $loads $port] - $others}] $net
}
sta::worst_slack_cmd max
sta::find_requireds

# figures of the model at the block's pins, as check_views_block.tcl takes them
# from the netlist
set clock_names {}
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_names [get_property $clock name]
    dict set clock_ports [get_property $clock name] [get_full_name [lindex [get_property $clock sources] 0]]
}
proc times {pin side} {
    set found {}
    foreach vertex [$pin vertices] {
        foreach rf {rise fall} {
            set paths [$vertex path_iterator $rf $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set clock [lindex [$path tag] 3]
                if {$clock ni $::clock_names} {
                    continue
                }
                dict set found [list $rf $clock] [list [$path arrival] [$path required]]
            }
            $paths finish
        }
    }
    return $found
}
foreach clock $clock_names {
    set pin [get_pins u_wrp/[dict get $clock_ports $clock]]
    set early($clock) [lindex [dict get [times $pin min] [list rise $clock]] 0]
    set late($clock) [lindex [dict get [times $pin max] [list rise $clock]] 0]
}
set model {}
set connected {}
foreach pin [get_pins u_wrp/*] {
    set port [get_property $pin lib_pin_name]
    set net [get_nets -quiet -of_objects $pin]
    if {$port in [dict values $clock_ports] || $net in {"" NULL} || [llength [get_pins -of_objects $net]] < 2} {
        continue
    }
    set direction [get_property $pin direction]
    lappend connected $port
    foreach side {max min} {
        dict for {key time} [times $pin $side] {
            lassign $key rf clock
            lassign $time arrival required
            if {$direction eq "input"} {
                if {abs($required) > 1.0} {
                    continue
                }
                set edge [expr {$side eq "max" ? $early($clock) : $late($clock)}]
                set figure [expr {$side eq "max" ? "setup_window" : "hold_window"}]
                dict set model [list $port $clock $rf $figure] [expr {($required - $edge) * 1e9}]
            } else {
                set edge [expr {$side eq "max" ? $late($clock) : $early($clock)}]
                set figure [expr {$side eq "max" ? "late_output" : "early_output"}]
                dict set model [list $port $clock $rf $figure] [expr {($arrival - $edge) * 1e9}]
            }
        }
    }
}

# the block's own timing of the same pins
set block {}
set means {}
set channel [open $::env(CHECK_FIGURES)]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        clock {
            lassign $fields - clock - period mean
            dict set means $clock $mean
        }
        input - output {
            lassign $fields - port clock rf figure value
            if {$port in $connected} {
                dict set block [list $port $clock $rf $figure] $value
            }
        }
        default {
            stop "$::env(CHECK_FIGURES): unread line $line"
        }
    }
}
close $channel
if {![dict size $block]} {
    stop "$::env(CHECK_FIGURES) holds none of the parent's pins"
}

# Setup and hold are windows at the pin, the required time counted from the
# clock edge at the block's clock pin, and outputs the arrival from that edge.
# A model that lost its derates is off by 0.1 to 0.3 ns, a lost clock-pin slew
# by about 0.1 ns and a wrong period by the difference, while the load table's
# interpolation and the parent's extra register loads stay under 5 ps.
set worst 0.0
foreach key [lsort -dictionary [dict keys [dict merge $block $model]]] {
    lassign $key port clock rf figure
    set item "$mode $corner $port $rf"
    if {![dict exists $model $key]} {
        verdict 0 $item "$figure: block [dict get $block $key] ns, model none"
        continue
    }
    if {![dict exists $block $key]} {
        verdict 0 $item "$figure: block none, model [format %.3f [dict get $model $key]] ns"
        continue
    }
    set difference [expr {[dict get $model $key] - [dict get $block $key]}]
    set worst [expr {max($worst, abs($difference))}]
    verdict [expr {abs($difference) <= $tolerance}] $item \
        [format "%-12s block %8.3f  model %8.3f  difference %+.3f ns" $figure [dict get $block $key] [dict get $model $key] $difference]
}

# mean insertion from the clock pins, carried by the tree path arcs
set channel [open $liberty]
set text [read $channel]
close $channel
foreach clock $clock_names {
    if {![regexp "pin \\($clock\\) \{.*?max_clock_tree_path;.*?cell_rise \\(scalar\\) \{\\s*values \\(\"(\[-\\d.\]+)\"\\)" $text -> insertion]} {
        verdict 0 "$mode $corner $clock insertion" "no max_clock_tree_path in $liberty"
        continue
    }
    set difference [expr {$insertion - [dict get $means $clock]}]
    verdict [expr {abs($difference) <= $tolerance}] "$mode $corner $clock insertion" \
        [format "mean from the pin: block %.3f  model %.3f ns" [dict get $means $clock] $insertion]
}

puts [format "%d figures compared, worst difference %.3f ns, tolerance %.3f ns" [dict size $block] $worst $tolerance]
if {$failures} {
    puts "VIEWS TIMING FAIL $mode $corner"
    exit 1
}
puts "VIEWS TIMING PASS $mode $corner"
