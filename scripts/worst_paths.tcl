# openroad -exit scripts/worst_paths.tcl with WORST_ODB, WORST_SDC, WORST_SPEF,
# WORST_LIBERTY (one corner's files), WORST_LABEL and WORST_COUNT set; one
# corner a session, so that no other corner's delays mix in. With
# WORST_THROUGH, a file of instance names, the paths are only those that
# start at, pass through or end at one of those instances.
foreach name {WORST_ODB WORST_SDC WORST_SPEF WORST_LIBERTY WORST_LABEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "worst paths: $name is not set"
    }
}
set count [expr {[info exists ::env(WORST_COUNT)] ? $::env(WORST_COUNT) : 10}]

foreach liberty $::env(WORST_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(WORST_ODB)

# ports are timed against the mean clock arrival, which needs the parasitics
# and the propagated clocks before the constraints
read_spef $::env(WORST_SPEF)
set ::clock_tree_built 1
source $::env(WORST_SDC)
set_propagated_clock [all_clocks]

# class of a path by its ends
proc end_class {pin} {
    if {[get_property $pin is_port]} {
        return port:[get_full_name $pin]
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    return "[expr {[string match sky130_sram_* $master] ? {sram} : {cell}}]:[get_full_name $pin]:$master"
}
proc path_class {start end} {
    lassign [split [end_class $start] :] start_kind start_name
    lassign [split [end_class $end] :] end_kind end_name end_master
    if {[string match fm_* $start_name] || [string match fm_* $end_name]} {
        return "frame-memory port"
    }
    if {[string match scan_* $start_name] || [regexp {/(SCD|SCE)$} $end_name]} {
        return scan
    }
    if {[string match *dlclkp* $end_master] && [string match */GATE $end_name]} {
        return "gate enable"
    }
    if {$start_kind eq "sram"} {
        return "SRAM read data"
    }
    if {$end_kind eq "sram"} {
        return [expr {[string match u_cache.* $end_name] ? "fill bus" : "SRAM write and address"}]
    }
    return logic
}

set through {}
if {[info exists ::env(WORST_THROUGH)] && $::env(WORST_THROUGH) ne ""} {
    set file [open $::env(WORST_THROUGH)]
    set names [split [string trim [read $file]] \n]
    close $file
    foreach name $names {
        set inst [get_cells -quiet $name]
        if {$inst eq ""} {
            error "worst paths: $name of $::env(WORST_THROUGH) is not in the database"
        }
        lappend through $inst
    }
    if {![llength $through]} {
        error "worst paths: $::env(WORST_THROUGH) names no instance"
    }
    set through_pins [get_pins -of_objects $through -filter "direction == output"]
    set end_pins {}
    foreach inst $through {
        if {[string match sky130_fd_sc_hd__*df* [get_property [get_lib_cells -of_objects $inst] name]]} {
            lappend end_pins {*}[get_pins -quiet -of_objects $inst -filter "direction == input && name != CLK"]
        }
    }
    puts "worst paths: [llength $names] instances, [llength $through_pins] output pins, [llength $end_pins] register inputs"
}
# the worst paths as {slack start end}, read out at once, since a later
# search frees the path objects of an earlier one
proc path_ends {paths} {
    lmap path $paths {
        list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint]
    }
}
proc worst_ends {kind count} {
    global through through_pins end_pins
    if {![llength $through]} {
        return [path_ends [find_timing_paths -path_delay $kind -group_path_count $count \
            -endpoint_path_count 1 -sort_by_slack]]
    }
    # through an output of one of the instances, or ending at one of their
    # registers' inputs
    set ends [path_ends [find_timing_paths -path_delay $kind -through $through_pins -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack]]
    lappend ends {*}[path_ends [find_timing_paths -path_delay $kind -to $end_pins -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack]]
    return $ends
}

foreach {kind label} {max setup min hold} {
    set ends [worst_ends $kind $count]
    if {![llength $ends]} {
        error "worst paths $::env(WORST_LABEL): no $label path found"
    }
    set seen {}
    set listed {}
    foreach item $ends {
        lassign $item slack start end
        set key "[get_full_name $start] [get_full_name $end]"
        if {$key in $seen} continue
        lappend seen $key
        lappend listed $item
    }
    foreach item [lrange [lsort -real -index 0 $listed] 0 [expr {$count - 1}]] {
        lassign $item slack start end
        puts [format "worst %s %-5s %8.3f  %-22s %s -> %s" $::env(WORST_LABEL) $label $slack \
            [path_class $start $end] [get_full_name $start] [get_full_name $end]]
    }
}

# each scan input's own hold slack, which its buffer beside the pin carries
foreach port [get_ports scan_in*] {
    set path [find_timing_paths -from $port -path_delay min]
    if {![llength $path]} {
        error "worst paths $::env(WORST_LABEL): no hold path from [get_full_name $port]"
    }
    puts [format "worst %s scan input hold %8.3f  %s -> %s" $::env(WORST_LABEL) [get_property $path slack] \
        [get_full_name $port] [get_full_name [get_property $path endpoint]]]
}
