# Cells that an ECO database holds and its base does not, by master, and base
# cells whose master or place changed. Fill, tap and decap cells are left out
# of the added cells, since fill is placed anew. Read-out for the release
# record: ECO_BASE_ODB the base, ECO_ODB the ECO's database, and ECO_NAMES,
# if set, a file for the added cells' names.
foreach var {ECO_BASE_ODB ECO_ODB} {
    if {![info exists ::env($var)] || ![file exists $::env($var)]} {
        puts "eco cells: $var names no database"
        exit 1
    }
}
proc physical {master} {
    return [regexp {__(fill|decap|tapvpwrvgnd|fakediode)_} $master]
}
read_db $::env(ECO_BASE_ODB)
set base [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[physical $master]} continue
    dict set base [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
}
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(ECO_ODB)
set added [dict create]
set names {}
set total 0
set changed 0
set kept 0
foreach inst [[[$eco_db getChip] getBlock] getInsts] {
    set master [[$inst getMaster] getName]
    if {[physical $master]} continue
    set name [$inst getName]
    if {[dict exists $base $name]} {
        incr kept
        if {[dict get $base $name] ne [list $master {*}[$inst getLocation] [$inst getOrient]]} {
            incr changed
            puts "eco cells: changed $name"
        }
        dict unset base $name
        continue
    }
    dict incr added [regsub {^sky130_fd_sc_hd__} $master {}]
    lappend names $name
    incr total
}
foreach master [lsort [dict keys $added]] {
    puts [format "eco cells: %-16s %4d" $master [dict get $added $master]]
}
puts "eco cells: added $total, base cells kept $kept, changed $changed, removed [dict size $base]"
if {[info exists ::env(ECO_NAMES)] && $::env(ECO_NAMES) ne ""} {
    set out [open $::env(ECO_NAMES) w]
    puts $out [join $names \n]
    close $out
}
