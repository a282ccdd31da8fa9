# The parent takes from the block's constraints the clocks, their
# uncertainty, the derates, the mode's case analysis and the exceptions
# between clocks. Port delays, drivers, loads and other exceptions at ports
# belong to the block's boundary, where the parent's own cells stand instead.
# A false path from input ports is kept, through the instance's pins: the
# model's input checks are timed under it (route 10's functional constraints
# take the scan inputs as false for setup, and the model has no setup arc on
# them), so the flat parent must be too. Outputs are left as they were, since
# the model's output arcs are delays that no exception shapes. The lines that
# fit no group are returned.
proc parent_constraints {sdc {instance u_wrp}} {
    set channel [open $sdc]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set unread {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        regexp {^(\S+)} $line -> command
        switch -- $command {
            create_clock - set_clock_uncertainty - set_propagated_clock - set_case_analysis {
                uplevel #0 $line
            }
            set_timing_derate {
                # the macros' own derates apply only where the macros are
                # instances, in the flat parent
                if {![regexp {get_lib_cells \{([^\}]+)\}} $line -> cells] || [llength [get_lib_cells -quiet $cells]]} {
                    uplevel #0 $line
                }
            }
            set_max_delay - set_false_path {
                if {![regexp {get_ports} $line]} {
                    uplevel #0 $line
                } elseif {[regexp {^set_false_path((?:\s+-(?:setup|hold))?)\s+-from\s+(\[.*\])$} $line -> kind from]
                          && ![regexp -- {\s-(?:to|through|rise_|fall_)} $from]
                          && ![regexp {get_(?:pins|clocks|cells)} $from]} {
                    regsub -all {get_ports \{([^\}]+)\}} $from "get_pins \{$instance/\\1\}" from
                    uplevel #0 [list eval "set_false_path $kind -through $from"]
                }
            }
            current_design - set_input_delay - set_output_delay - set_driving_cell - set_load -
            set_max_transition - set_input_transition {
            }
            default {
                lappend unread $line
            }
        }
    }
    return $unread
}

# {pin clock rf side} -> slack in ns, for every signal pin of the block
# instance: inputs at the parent's driver, keyed by the launching clock, and
# outputs at the parent's register, keyed by the block's clock.
# Each figure is the worst endpoint slack of the timing checks on paths
# through the parent's pin, as report_checks gives it. The required times
# that the timer keeps at the parent's pin are not used: on route 8's flat
# parent they put cfg_addr[11]'s hold 0.303 ns and fm_req_ready's setup
# 0.113 ns above the worst path that report_checks found through the same
# pin. Bounds by set_max_delay are left out, as the model leaves them out.
proc parent_figures {instance} {
    sta::worst_slack_cmd max
    set clock_names [lmap clock [all_clocks] {get_property $clock name}]
    set figures {}
    foreach pin [get_pins $instance/*] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set direction [get_property $pin direction]
        set outside {}
        foreach other [get_pins -quiet -of_objects $net] {
            if {![get_property $other is_hierarchical] && ![string match $instance/* [get_full_name $other]]
                && [get_property $other direction] eq ($direction eq "input" ? "output" : "input")} {
                lappend outside $other
            }
        }
        if {[llength $outside] != 1 || [sta::is_clock [lindex $outside 0]]} {
            continue
        }
        set outside [lindex $outside 0]
        set port [get_property $pin lib_pin_name]
        # the clocks that launch paths through the pin, from its arrivals
        set launches {}
        foreach vertex [$outside vertices] {
            foreach rf {rise fall} {
                foreach side {max min} {
                    set paths [$vertex path_iterator $rf $side]
                    while {[$paths has_next]} {
                        set clock [lindex [[$paths next] tag] 3]
                        if {$clock in $clock_names && $clock ni $launches} {
                            lappend launches $clock
                        }
                    }
                    $paths finish
                }
            }
        }
        # find_timing_paths finds nothing with -from a clock and -through a
        # pin, so the launching clock is read from each path; a pin that
        # more than one clock reaches gets more paths to each endpoint
        set count [expr {[llength $launches] > 1 ? 20 : 1}]
        foreach rf {rise fall} {
            foreach side {max min} {
                set ends [find_timing_paths -${rf}_through $outside -path_delay $side \
                    -group_path_count 5 -endpoint_path_count $count]
                foreach end $ends {
                    set clock [lindex [[$end path] tag] 3]
                    if {$clock ni $launches || ![$end is_check] || [$end is_path_delay]} {
                        continue
                    }
                    set slack [expr {1e9 * [$end slack]}]
                    set key [list $port $clock $rf [expr {$side eq "max" ? "setup" : "hold"}]]
                    if {![dict exists $figures $key] || $slack < [dict get $figures $key]} {
                        dict set figures $key $slack
                    }
                }
            }
        }
    }
    return $figures
}
