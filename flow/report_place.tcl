# slack by clock and by unit at ss_100C_1v60, placement parasitics, ideal clocks
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(REPORT_VIEWS)/*.lib] {
    read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source [file dirname [info script]]/rc.tcl
estimate_parasitics -placement

# by clock
foreach side {max min} {
    set worst [dict create]
    set total [dict create]
    set count [dict create]
    foreach path [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1 -slack_max 1e9] {
        set clock [get_property $path endpoint_clock]
        set name [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}]
        set slack [get_property $path slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
        if {$slack < 0} {
            dict incr count $name
            dict set total $name [expr {[dict exists $total $name] ? [dict get $total $name] + $slack : $slack}]
        }
    }
    dict for {name slack} $worst {
        set sum [expr {[dict exists $total $name] ? [dict get $total $name] : 0}]
        set failing [expr {[dict exists $count $name] ? [dict get $count $name] : 0}]
        puts [format "%s %-10s wns %8.3f ns  tns %10.3f ns  failing %d" $side $name $slack $sum $failing]
    }
}

# by unit
set worst [dict create]
set count [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [get_property $path endpoint]]
    set unit [lindex [split $pin .] 0]
    if {![string match u_* $unit]} {
        set unit top
    }
    set slack [get_property $path slack]
    dict incr count $unit
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
    }
}
dict for {unit failing} $count {
    puts [format "unit %-16s %5d failing, worst %7.3f ns" $unit $failing [dict get $worst $unit]]
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout} -digits 3
