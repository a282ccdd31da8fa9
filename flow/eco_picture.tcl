# openroad -exit flow/eco_picture.tcl, in two sessions:
# - with PICTURE_NAMES alone, on PICTURE_ODB: writes the names of its cells;
# - with PICTURE_NAMES (the base's list), PICTURE_SHAPES and PICTURE_WINDOW
#   (x1 y1 x2 y2 in um), on the ECO's PICTURE_ODB: writes the boxes of the
#   cells inside the window, each as base, new, tie or register (the new
#   ones being those absent from the list), and the macros and pins there
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
if {![info exists ::env(PICTURE_SHAPES)]} {
    set out [open $::env(PICTURE_NAMES) w]
    foreach inst [$block getInsts] {
        puts $out [$inst getName]
    }
    close $out
    return
}
set base [dict create]
set names [open $::env(PICTURE_NAMES)]
while {[gets $names name] >= 0} {
    dict set base $name 1
}
close $names
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(PICTURE_WINDOW) {expr {round($value * $dbu)}}] wx1 wy1 wx2 wy2
set out [open $::env(PICTURE_SHAPES) w]
puts $out "window $wx1 $wy1 $wx2 $wy2"
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    if {[$box xMax] < $wx1 || [$box xMin] > $wx2 || [$box yMax] < $wy1 || [$box yMin] > $wy2} continue
    if {[$master isBlock]} {
        set kind macro
    } elseif {[dict exists $base [$inst getName]]} {
        set kind base
    } elseif {[$master getName] eq "sky130_fd_sc_hd__conb_1"} {
        set kind tie
    } elseif {[regexp {^sky130_fd_sc_hd__s?e?df} [$master getName]]} {
        set kind register
    } else {
        set kind new
    }
    dict incr counts $kind
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
puts "eco picture: [dict get $counts base] base cells, [dict get $counts new] new cells, [dict get $counts register]\
    new registers and [dict get $counts tie] tie cells in the window"
