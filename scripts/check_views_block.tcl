foreach name {CHECK_LEF CHECK_LIBERTY CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_FIGURES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach file [concat $::env(CHECK_LEF) $::env(CHECK_LIBERTY) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
    if {![file readable $file]} {
        error "$file is missing"
    }
}

foreach lef $::env(CHECK_LEF) {
    read_lef $lef
}
foreach liberty $::env(CHECK_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(CHECK_NETLIST)
link_design cobarin_wrp
read_spef $::env(CHECK_SPEF)

set ::clock_tree_built 1
source $::env(CHECK_SDC)
sta::worst_slack_cmd max

# the pins' own timing, as in the model: each driver of the constraints gives
# way to the slew it made at its pin
set slews {}
foreach port [all_inputs] {
    set vertex [lindex [[sta::get_port_pin_error pin $port] vertices] 0]
    dict set slews [get_full_name $port] [list [$vertex slew rise max] [$vertex slew fall max]]
}
foreach port [all_inputs] {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
    lassign [dict get $slews [get_full_name $port]] rise fall
    set_input_transition -rise [expr {$rise * 1e9}] $port
    set_input_transition -fall [expr {$fall * 1e9}] $port
}
sta::worst_slack_cmd max
sta::find_requireds

set clock_names [lmap clock [all_clocks] {get_property $clock name}]
set clock_pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_pins [get_full_name $source] [get_property $clock name]
    }
}

# {rf clock} -> {arrival required} at a pin on one side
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

proc ns {seconds} {
    format %.5f [expr {$seconds * 1e9}]
}

set out [open $::env(CHECK_FIGURES).tmp w]
foreach clock $clock_names {
    set pin [sta::get_port_pin_error pin [get_ports [dict keys [dict filter $clock_pins value $clock]]]]
    set early($clock) [lindex [dict get [times $pin min] [list rise $clock]] 0]
    set late($clock) [lindex [dict get [times $pin max] [list rise $clock]] 0]
    puts $out [join [list clock $clock period [get_property [get_clocks $clock] period] \
        [format %.5f [expr {[mean_clock_arrival $clock] - 1e9 * ($early($clock) + $late($clock)) / 2}]]] \t]
}

# inputs: the required time at the pin from the clock edge at the clock pin,
# latest for setup, earliest for hold; outputs: the arrival from the same edge
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
    if {[dict exists $clock_pins $port]} {
        continue
    }
    set pin [sta::get_port_pin_error pin [get_ports $port]]
    set direction [get_property [get_ports $port] direction]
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
                puts $out [join [list input $port $clock $rf $figure [ns [expr {$required - $edge}]]] \t]
            } else {
                set edge [expr {$side eq "max" ? $late($clock) : $early($clock)}]
                set figure [expr {$side eq "max" ? "late_output" : "early_output"}]
                puts $out [join [list output $port $clock $rf $figure [ns [expr {$arrival - $edge}]]] \t]
            }
        }
    }
}
close $out
file rename -force $::env(CHECK_FIGURES).tmp $::env(CHECK_FIGURES)
