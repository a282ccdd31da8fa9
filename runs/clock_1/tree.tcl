# clk_core: trunk and regional leaf trees built here; the tree builder only
# does clk_vid and clk_cfg
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::leaf_size $::env(TRY_LEAF)
set ::fanout $::env(TRY_FAN)

proc put {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

set ::buffer_count 0
proc new_buffer {name x y in_net} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
    [$inst findITerm A] connect $in_net
    set out [odb::dbNet_create [ord::get_db_block] $name]
    $out setSigType CLOCK
    [$inst findITerm X] connect $out
    put $inst $x $y
    incr ::buffer_count
    return $inst
}
proc out_of {inst} {
    return [[$inst findITerm X] getNet]
}
proc centre_of {iterms} {
    set items [lmap term $iterms {list [[$term getBBox] xCenter] [[$term getBBox] yCenter]}]
    return [list {*}[centre $items] [llength $items]]
}

# items are {x y payload}; split at the median of the wider side until each
# group holds at most size items
proc bisect {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide >= $tall ? 0 : 1}] $items]
    # halves hold whole multiples of size where possible, so that groups fill up
    set groups [expr {int(ceil([llength $items] / double($size)))}]
    set cut [expr {int(ceil($groups / 2.0)) * $size}]
    if {$cut >= [llength $items]} { set cut [expr {[llength $items] / 2}] }
    return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $size] \
        [bisect [lrange $sorted $cut end] $size]]
}

proc centre {items} {
    set x 0.0; set y 0.0
    foreach item $items { set x [expr {$x + [lindex $item 0]}]; set y [expr {$y + [lindex $item 1]}] }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# the branch net keeps its driver; its sinks go to leaf buffers of at most
# leaf_size sinks, and the leaves to fanout buffers, level by level, up to one
# buffer beside the driver
proc build_tree {net prefix} {
    set items {}
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT"} continue
        set box [$term getBBox]
        lappend items [list [$box xCenter] [$box yCenter] $term]
    }
    set count [llength $items]
    set level 0
    set size $::leaf_size
    while {1} {
        set next {}
        set index 0
        foreach group [bisect $items $size] {
            lassign [centre $group] x y
            set buffer [new_buffer ${prefix}_$level.$index $x $y $net]
            set out [out_of $buffer]
            foreach item $group {
                set load [lindex $item 2]
                if {$level > 0} { set load [$load findITerm A] }
                $load disconnect
                $load connect $out
            }
            lappend next [list $x $y $buffer]
            incr index
        }
        set items $next
        incr level
        set size $::fanout
        if {[llength $items] == 1} break
    }
    puts "tree $prefix: $count sinks, $level levels"
}

# trunk
set root [[$block findBTerm clk_core] getNet]
set gates {}
set ungated {}
foreach term [$root getITerms] {
    if {[[$term getMTerm] getIoType] eq "OUTPUT"} continue
    if {[string match *sdlclkp* [[[$term getInst] getMaster] getName]]} {
        lappend gates [$term getInst]
    } else {
        lappend ungated [list [[$term getBBox] xCenter] [[$term getBBox] yCenter] $term]
    }
}

# gates to the centres of their sinks
set gate_items {}
foreach gate $gates {
    set items {}
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT"} continue
        lappend items [list [[$term getBBox] xCenter] [[$term getBBox] yCenter]]
    }
    lassign [centre $items] x y
    put $gate $x $y
    lappend gate_items [list $x $y $gate]
}
lassign [centre $gate_items] hx hy
lassign [centre $ungated] ux uy

set pin [[$block findBTerm clk_core] getBBox]
set trunk [out_of [new_buffer clk_trunk_root [$pin xCenter] [expr {[$pin yMin] - 60 * $dbu}] $root]]
foreach gate $gates { [$gate findITerm CLK] disconnect }
foreach item $ungated { [lindex $item 2] disconnect }
set hub [out_of [new_buffer clk_trunk_hub $hx $hy $trunk]]
foreach gate $gates { [$gate findITerm CLK] connect $hub }
set free [out_of [new_buffer clk_trunk_ungated $ux $uy $hub]]
foreach item $ungated { [lindex $item 2] connect $free }

# leaf trees
foreach gate $gates {
    build_tree [[$gate findITerm GCLK] getNet] clk_[lindex [split [$gate getName] .] 0]
}
build_tree $free clk_ungated
puts "clk_core: $::buffer_count buffers"
set ::tap_nets {}
# clk_vid: root under the south pin, one branch buffer at each side's centre
set vroot [[$block findBTerm clk_vid] getNet]
set die [$block getDieArea]
set middle [$die xCenter]
set west {}; set east {}
foreach term [$vroot getITerms] {
    if {[[$term getMTerm] getIoType] eq "OUTPUT"} continue
    if {[[$term getBBox] xCenter] < $middle} { lappend west $term } else { lappend east $term }
}
set vpin [[$block findBTerm clk_vid] getBBox]
set vtrunk [out_of [new_buffer clk_vid_trunk_root [$vpin xCenter] [expr {[$vpin yMax] + 60 * $dbu}] $vroot]]
foreach side {west east} {
    set terms [set $side]
    lassign [centre_of $terms] sx sy sn
    foreach term $terms { $term disconnect }
    set branch [out_of [new_buffer clk_vid_trunk_$side $sx $sy $vtrunk]]
    foreach term $terms { $term connect $branch }
    lappend ::tap_nets [$branch getName]
    puts [format "clk_vid %s: %d sinks at %.1f %.1f" $side $sn [expr {$sx/1000.0}] [expr {$sy/1000.0}]]
}
lappend ::tap_nets [[[$block findBTerm clk_cfg] getNet] getName]
