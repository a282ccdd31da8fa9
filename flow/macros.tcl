set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# each macro is found by its kit master and by the wrapper instance above it
proc find_macro {master name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        if {[regexp "(^|\[./\])${name}\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $name ($master): [llength $found] instances found"
    }
    return [lindex $found 0]
}

# x on the site grid, so that mirrored pins stay on it too; rounding up keeps
# every channel at least as wide as asked
proc snap_x {x} {
    return [expr {ceil($x / 0.46 - 1e-6) * 0.46}]
}

# the top edge lies 2.0 um above a multiple of the 6.9 um global-routing cell:
# the output pins along it then reach no further than the gcell row of the
# edge, which the router can leave (runs/back_5.rst; 0.8 um overflowed there)
proc snap_top {top} {
    return [expr {floor(($top - 2.0) / 6.9) * 6.9 + 2.0}]
}

proc put_macro {inst x top orient} {
    set height [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set y [expr {$top - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
    puts [format "%-40s %-6s %9.2f %9.2f" [$inst getName] $orient $x $y]
}

# 2x2 groups: read ports face the inner channels (dout1 the horizontal one,
# most of addr1 the vertical one), so the corners are R0, MY, MX and R180
proc put_group {master names left top column_gap row_gap} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sample [find_macro $master [lindex $names 0]]
    set width [expr {[[$sample getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$sample getMaster] getHeight] / double($dbu)}]
    set right [snap_x [expr {$left + $width + $column_gap}]]
    set upper_top [snap_top $top]
    set lower_top [snap_top [expr {$upper_top - $height - $row_gap}]]
    lassign $names lower_left lower_right upper_left upper_right
    put_macro [find_macro $master $lower_left] $left $lower_top R0
    put_macro [find_macro $master $lower_right] $right $lower_top MY
    put_macro [find_macro $master $upper_left] $left $upper_top MX
    put_macro [find_macro $master $upper_right] $right $upper_top R180
    return [list $left [expr {$lower_top - $height}] [expr {$right + $width}] $upper_top]
}

set bank_master sky130_sram_2kbyte_1rw1r_32x512_8
set fifo_master sky130_sram_1kbyte_1rw1r_32x256_8

# line buffers at the north-west, with the map filter in their channels
set line_left [snap_x [expr {$core_lx + 50.0}]]
set line_top [expr {$core_uy - 50.0}]
set line_box [put_group $bank_master {u_line_buf0 u_line_buf1 u_line_buf2 u_line_buf3} \
    $line_left $line_top 70.0 70.0]

# cache banks east of them, below the fill unit and the frame-memory port registers;
# the channel between the groups carries the map filter's output south and the
# line buffers' write ports
set cache_left [snap_x [expr {[lindex $line_box 2] + 100.0}]]
set cache_top [expr {$core_uy - 100.0}]
set cache_box [put_group $bank_master {u_cache_bank0 u_cache_bank1 u_cache_bank2 u_cache_bank3} \
    $cache_left $cache_top 80.0 80.0]

# pixel FIFO under the cache banks, dout1 up towards the read channel, din0 down
# towards the lookup, read addresses facing each other
set fifo0 [find_macro $fifo_master u_pixel_fifo0]
set fifo1 [find_macro $fifo_master u_pixel_fifo1]
set fifo_width [expr {[[$fifo0 getMaster] getWidth] / double($dbu)}]
set fifo_gap 60.0
set cache_middle [expr {([lindex $cache_box 0] + [lindex $cache_box 2]) / 2.0}]
set fifo_left [snap_x [expr {$cache_middle - $fifo_width - $fifo_gap / 2.0}]]
set fifo_right [snap_x [expr {$fifo_left + $fifo_width + $fifo_gap}]]
set fifo_top [snap_top [expr {[lindex $cache_box 1] - 100.0}]]
put_macro $fifo0 $fifo_left $fifo_top R0
put_macro $fifo1 $fifo_right $fifo_top MY

# channels
# the read channels carry the bank address and data registers, and the placer
# would otherwise pack them full and choke the channel mouths for the router
proc channel_blockage {x1 y1 x2 y2} {
    create_blockage -region [list $x1 $y1 $x2 $y2] -max_density 40
}

foreach {group box} [list line $line_box cache $cache_box] {
    lassign $box left bottom right top
    set lower_left [find_macro $bank_master [expr {$group eq "line" ? "u_line_buf0" : "u_cache_bank0"}]]
    set upper_right [find_macro $bank_master [expr {$group eq "line" ? "u_line_buf3" : "u_cache_bank3"}]]
    set inner_left [expr {[[$lower_left getBBox] xMax] / double($dbu)}]
    set inner_bottom [expr {[[$lower_left getBBox] yMax] / double($dbu)}]
    set inner_right [expr {[[$upper_right getBBox] xMin] / double($dbu)}]
    set inner_top [expr {[[$upper_right getBBox] yMin] / double($dbu)}]
    channel_blockage $left $inner_bottom $right $inner_top
    channel_blockage $inner_left $bottom $inner_right $inner_bottom
    channel_blockage $inner_left $inner_top $inner_right $top
}
channel_blockage [expr {$fifo_left + $fifo_width}] [expr {$fifo_top - [[$fifo0 getMaster] getHeight] / double($dbu)}] \
    $fifo_right $fifo_top
