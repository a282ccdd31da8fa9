read_db $::env(VIEWS_ODB)

# one corner only: with several loaded, the timer takes the slowest delays at
# every corner and the fast view would hide hold misses
foreach liberty $::env(VIEWS_LIBERTY) {
    read_liberty $liberty
}

# parasitics
switch $::env(VIEWS_PARASITICS) {
    extracted {
        read_spef $::env(VIEWS_SPEF)
    }
    placement {
        source $::env(VIEWS_LAYER_RC)
        estimate_parasitics -placement
    }
    default {
        error "VIEWS_PARASITICS is extracted or placement, not $::env(VIEWS_PARASITICS)"
    }
}

# the mode's own constraints, drivers, loads and derates included
set ::clock_tree_built $::env(VIEWS_CLOCK_TREE)
source $::env(VIEWS_SDC)
sta::worst_slack_cmd max

# The model is measured here rather than by write_timing_model, which sets the
# derates aside (its setup and hold lost the 5% and 10% of sign-off) and, with
# the port drivers left out, gave the clock trees a sharp edge at their pins.
# The drivers are replaced by the slews they give at the pins, so that every
# figure counts from the block's pins, with sign-off's slews but without the
# drivers' delays, which belong to the parent.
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

proc ns {seconds} {
    format %.5f [expr {$seconds * 1e9}]
}

# {rf clock} -> arrival at a pin on one side, in seconds
proc arrivals {pin side} {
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
                set time [$path arrival]
                set key [list $rf $clock]
                if {[dict exists $found $key]} {
                    set time [expr {$side eq "max" ? max($time, [dict get $found $key]) : min($time, [dict get $found $key])}]
                }
                dict set found $key $time
            }
            $paths finish
        }
    }
    return $found
}

proc port_pin {port} {
    sta::get_port_pin_error pin $port
}

# clock pins
set clock_names {}
set clock_pins {}
foreach clock [all_clocks] {
    set name [get_property $clock name]
    lappend clock_names $name
    foreach source [get_property $clock sources] {
        dict set clock_pins [get_full_name $source] $name
    }
}

proc clock_arrival {clock side} {
    set port [dict keys [dict filter $::clock_pins value $clock]]
    dict get [arrivals [port_pin [get_ports $port]] $side] [list rise $clock]
}

foreach clock $clock_names {
    set early($clock) [clock_arrival $clock min]
    set late($clock) [clock_arrival $clock max]
    set mean($clock) [expr {[mean_clock_arrival $clock] * 1e-9 - ($early($clock) + $late($clock)) / 2}]
}

# setup and hold of every input, the worst endpoint for each clock
set checks {}
foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
    if {[dict exists $clock_pins $port]} {
        continue
    }
    foreach side {max min} {
        set at_pin [arrivals [port_pin [get_ports $port]] $side]
        foreach rf {rise fall} {
            set ends [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side \
                -group_path_count 1 -endpoint_path_count 1]
            foreach end $ends {
                # bounds by set_max_delay (resets, crossings) have no place in a model
                if {![$end is_check] || [$end is_path_delay]} {
                    continue
                }
                set clock [sta::get_name [$end target_clk]]
                set launch [lindex [[$end path] tag] 3]
                if {![dict exists $at_pin [list $rf $launch]]} {
                    continue
                }
                if {![regexp {setup|hold|recovery|removal} [$end check_role] role]} {
                    continue
                }
                set data [expr {[$end data_arrival_time] - [dict get $at_pin [list $rf $launch]]}]
                set capture [expr {[[$end target_clk_path] arrival] - ($side eq "max" ? $early($clock) : $late($clock))}]
                set margin [expr {$side eq "max" ? $data - $capture + [$end margin] : $capture - $data + [$end margin]}]
                set key [list $port $clock $role $rf]
                if {![dict exists $checks $key] || $margin > [dict get $checks $key]} {
                    dict set checks $key $margin
                }
            }
        }
    }
}

# clock to output, without derates: the parent's own OCV derates the arcs
# like any cell's, as sign-off derated the paths behind them
unset_timing_derate
sta::worst_slack_cmd max
foreach clock $clock_names {
    set nominal($clock) [clock_arrival $clock max]
}

# The timer keeps the parasitics it reduced for the first load until they are
# read again, so the output nets' own parasitics are read after every load.
set output_nets [lmap port [all_outputs] {get_full_name $port}]
if {$::env(VIEWS_PARASITICS) eq "extracted"} {
    set program {
        BEGIN { count = split(names, list, " "); for (i = 1; i <= count; i++) wanted[list[i]] = 1 }
        /^\*NAME_MAP/ { section = "map"; next }
        /^\*PORTS/ { section = "ports" }
        /^\*D_NET/ { section = "net"; keep = ($2 in wanted) || (($2 in mapped) && (mapped[$2] in wanted)) }
        section == "map" { if (NF == 2) mapped[$1] = $2; next }
        section == "net" {
            if (keep) {
                body[++lines] = $0
                for (i = 1; i <= NF; i++) if (match($i, /^\*[0-9]+/)) used[substr($i, RSTART, RLENGTH)] = 1
            }
            next
        }
        { head[++heads] = $0 }
        END {
            for (i = 1; i <= heads; i++) {
                if (head[i] ~ /^\*PORTS/ && !written) { print "*NAME_MAP"; for (key in used) print key, mapped[key]; print ""; written = 1 }
                print head[i]
            }
            if (!written) { print "*NAME_MAP"; for (key in used) print key, mapped[key]; print "" }
            for (i = 1; i <= lines; i++) print body[i]
        }
    }
    set output_spef $::env(VIEWS_OUT).outputs.spef
    exec awk -v names=[join $output_nets " "] $program $::env(VIEWS_SPEF) > $output_spef
}
set loads {0.001 0.005 0.01 0.02 0.05 0.1 0.2}
set outputs {}
foreach load $loads {
    set_load $load [all_outputs]
    switch $::env(VIEWS_PARASITICS) {
        extracted {
            read_spef $output_spef
        }
        placement {
            estimate_parasitics -placement
        }
    }
    sta::worst_slack_cmd max
    foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
        set pin [port_pin [get_ports $port]]
        set vertex [lindex [$pin vertices] 0]
        dict for {key time} [arrivals $pin max] {
            lassign $key rf clock
            dict set outputs [list $port $clock] 1
            lappend table($port,$clock,$rf,delay) [expr {$time - $nominal($clock)}]
            lappend table($port,$clock,$rf,slew) [$vertex slew $rf max]
        }
    }
}

# Liberty
set corner $::env(VIEWS_CORNER)
if {![regexp {^[a-z]+_(n?)(\d+)C_(\d)v(\d+)$} $corner -> minus degrees volts centivolts]} {
    error "corner $corner does not read as PROCESS_TEMPERATUREC_VOLTAGE"
}
set temperature [expr {$minus eq "n" ? -$degrees : $degrees}]
set voltage $volts.$centivolts
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

set text {}
lappend text "/* $::env(VIEWS_LIBRARY): cobarin_wrp in mode $::env(VIEWS_MODE) at $corner" \
    "   commit $::env(VIEWS_COMMIT), database $::env(VIEWS_ODB), constraints $::env(VIEWS_SDC) */" \
    "library ($::env(VIEWS_LIBRARY)) {" \
    "  comment : \"mode $::env(VIEWS_MODE), corner $corner, commit $::env(VIEWS_COMMIT)\";" \
    "  delay_model : table_lookup;" \
    "  time_unit : \"1ns\";" \
    "  voltage_unit : \"1V\";" \
    "  current_unit : \"1mA\";" \
    "  pulling_resistance_unit : \"1kohm\";" \
    "  leakage_power_unit : \"1nW\";" \
    "  capacitive_load_unit (1, pf);" \
    "  input_threshold_pct_rise : 50;" \
    "  input_threshold_pct_fall : 50;" \
    "  output_threshold_pct_rise : 50;" \
    "  output_threshold_pct_fall : 50;" \
    "  slew_lower_threshold_pct_rise : 20;" \
    "  slew_lower_threshold_pct_fall : 20;" \
    "  slew_upper_threshold_pct_rise : 80;" \
    "  slew_upper_threshold_pct_fall : 80;" \
    "  slew_derate_from_library : 1.0;" \
    "  nom_process : 1.0;" \
    "  nom_temperature : $temperature;" \
    "  nom_voltage : $voltage;" \
    "  operating_conditions ($corner) {" \
    "    process : 1.0;" \
    "    temperature : $temperature;" \
    "    voltage : $voltage;" \
    "  }" \
    "  default_operating_conditions : $corner;" \
    "  voltage_map (VDD, $voltage);" \
    "  voltage_map (VSS, 0.0);" \
    "  lu_table_template (output_load) {" \
    "    variable_1 : total_output_net_capacitance;" \
    "    index_1 (\"[join $loads {, }]\");" \
    "  }"

# buses
set buses {}
foreach port [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}] {
    if {[regexp {^(.+)\[(\d+)\]$} $port -> bus bit]} {
        dict lappend buses $bus $bit
    }
}
dict for {bus bits} $buses {
    set high [tcl::mathfunc::max {*}$bits]
    set low [tcl::mathfunc::min {*}$bits]
    lappend text "  type ($bus) {" \
        "    base_type : array;" \
        "    data_type : bit;" \
        "    bit_width : [expr {$high - $low + 1}];" \
        "    bit_from : $high;" \
        "    bit_to : $low;" \
        "    downto : true;" \
        "  }"
}

lappend text "  cell (cobarin_wrp) {" \
    "    area : [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]];" \
    "    is_macro_cell : true;" \
    "    dont_touch : true;" \
    "    pg_pin (VDD) {" \
    "      voltage_name : VDD;" \
    "      pg_type : primary_power;" \
    "    }" \
    "    pg_pin (VSS) {" \
    "      voltage_name : VSS;" \
    "      pg_type : primary_ground;" \
    "    }"

proc scalar {kind value} {
    list "    $kind (scalar) {" "      values (\"[ns $value]\");" "    }"
}

proc pin_text {port indent} {
    global checks outputs clock_pins mean table
    set lines {}
    set direction [get_property [get_ports $port] direction]
    lappend lines "pin ($port) {" "  direction : $direction;" \
        "  related_power_pin : VDD;" "  related_ground_pin : VSS;"
    if {$direction eq "input"} {
        set net [get_nets -quiet $port]
        if {$net eq ""} {
            error "no net on input $port"
        }
        lappend lines "  capacitance : [format %.5f [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]];"
    }

    # both tree paths carry the mean insertion from the pin, the arrival
    # that every port budget of the block counts from; a tree builder that
    # balances macro pins by this value aligns the parent's registers to it
    if {[dict exists $clock_pins $port]} {
        set clock [dict get $clock_pins $port]
        lappend lines "  clock : true;"
        foreach type {min_clock_tree_path max_clock_tree_path} {
            lappend lines "  timing () {" "    timing_type : $type;" "    timing_sense : positive_unate;" \
                {*}[scalar cell_rise $mean($clock)] {*}[scalar cell_fall $mean($clock)] \
                "  }"
        }
    } elseif {$direction eq "input"} {
        lappend lines "  max_transition : 0.75;"
    }

    foreach {role type} {setup setup_rising hold hold_rising recovery recovery_rising removal removal_rising} {
        foreach clock $::clock_names {
            set values {}
            foreach rf {rise fall} {
                set key [list $port $clock $role $rf]
                if {[dict exists $checks $key]} {
                    lappend values {*}[scalar ${rf}_constraint [dict get $checks $key]]
                }
            }
            if {[llength $values]} {
                set port_of_clock [dict keys [dict filter $clock_pins value $clock]]
                lappend lines "  timing () {" "    related_pin : \"$port_of_clock\";" "    timing_type : $type;" \
                    {*}$values "  }"
            }
        }
    }

    foreach clock $::clock_names {
        set key [list $port $clock]
        if {![dict exists $outputs $key]} {
            continue
        }
        set port_of_clock [dict keys [dict filter $clock_pins value $clock]]
        lappend lines "  timing () {" "    related_pin : \"$port_of_clock\";" "    timing_type : rising_edge;" \
            "    timing_sense : non_unate;"
        foreach {group field} {cell_rise rise,delay rise_transition rise,slew cell_fall fall,delay fall_transition fall,slew} {
            if {[info exists table($port,$clock,$field)]} {
                set values [lmap value $table($port,$clock,$field) {ns $value}]
                if {[llength $values] != [llength $::loads]} {
                    error "$port: [llength $values] of [llength $::loads] loads timed"
                }
                lappend lines "    $group (output_load) {" "      values (\"[join $values {, }]\");" "    }"
            }
        }
        lappend lines "  }"
    }
    lappend lines "}"
    lmap line $lines {string cat $indent $line}
}

set singles {}
set members {}
foreach port [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}] {
    if {[regexp {^(.+)\[(\d+)\]$} $port -> bus bit]} {
        dict lappend members $bus $port
    } else {
        lappend singles $port
    }
}
foreach port [lsort -dictionary $singles] {
    lappend text {*}[pin_text $port "    "]
}
foreach bus [lsort [dict keys $members]] {
    set direction [get_property [get_ports [lindex [dict get $members $bus] 0]] direction]
    lappend text "    bus ($bus) {" "      bus_type : $bus;" "      direction : $direction;"
    foreach port [lsort -dictionary [dict get $members $bus]] {
        lappend text {*}[pin_text $port "      "]
    }
    lappend text "    }"
}
lappend text "  }" "}"

if {[info exists output_spef]} {
    file delete $output_spef
}
set channel [open $::env(VIEWS_OUT).tmp w]
puts $channel [join $text \n]
close $channel
file rename -force $::env(VIEWS_OUT).tmp $::env(VIEWS_OUT)
puts "[dict size $checks] checks, [dict size $outputs] outputs, mean insertion from the pins:\
    [join [lmap clock $clock_names {string cat $clock " " [ns $mean($clock)]}] {, }] ns"
