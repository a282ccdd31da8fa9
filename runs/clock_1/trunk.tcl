# planned clk_core trunk: root buffer under the pin, hub at the gates' centre,
# gates at their regions' centres, ungated sinks on a branch buffer of their own
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set big [$db findMaster sky130_fd_sc_hd__clkbuf_16]

proc centre_of {iterms} {
    set x 0.0; set y 0.0; set n 0
    foreach term $iterms {
        set box [$term getBBox]
        set x [expr {$x + [$box xCenter]}]; set y [expr {$y + [$box yCenter]}]; incr n
    }
    return [list [expr {int($x / $n)}] [expr {int($y / $n)}] $n]
}
proc put {inst x y} {
    set w [[$inst getMaster] getWidth]
    set h [[$inst getMaster] getHeight]
    $inst setLocation [expr {$x - $w / 2}] [expr {$y - $h / 2}]
    $inst setPlacementStatus PLACED
}
proc new_buffer {name x y in_net} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
    [$inst findITerm A] connect $in_net
    set out [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm X] connect $out
    put $inst $x $y
    return $out
}

set root [[$block findBTerm clk_core] getNet]
set gates {}
set ungated {}
foreach term [$root getITerms] {
    if {[[$term getMTerm] getIoType] eq "OUTPUT"} continue
    if {[string match *sdlclkp* [[[$term getInst] getMaster] getName]]} {
        lappend gates [$term getInst]
    } else {
        lappend ungated $term
    }
}
puts "trunk: [llength $gates] gates, [llength $ungated] ungated sinks"

# gates to the centres of their sinks
set gx 0; set gy 0
set ::tap_nets {}
foreach gate $gates {
    set out [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach term [$out getITerms] {
        if {[[$term getMTerm] getIoType] ne "OUTPUT"} { lappend loads $term }
    }
    lassign [centre_of $loads] x y n
    put $gate $x $y
    puts [format "gate %s to %.1f %.1f (%d sinks)" [$gate getName] [expr {$x/1000.0}] [expr {$y/1000.0}] $n]
    set gx [expr {$gx + $x}]; set gy [expr {$gy + $y}]
    lappend ::tap_nets [$out getName]
}
lassign [centre_of $ungated] ux uy un
set hx [expr {$gx / [llength $gates]}]
set hy [expr {$gy / [llength $gates]}]

set pin_box [[$block findBTerm clk_core] getBBox]
set px [$pin_box xCenter]
set py [expr {[$pin_box yMin] - 60 * $dbu}]

set trunk [new_buffer clk_trunk_root $px $py $root]
foreach gate $gates { [$gate findITerm CLK] disconnect }
foreach term $ungated { $term disconnect }
set hub [new_buffer clk_trunk_hub $hx $hy $trunk]
foreach gate $gates { [$gate findITerm CLK] connect $hub }
set free [new_buffer clk_trunk_ungated $ux $uy $hub]
foreach term $ungated { $term connect $free }
lappend ::tap_nets [$free getName]
puts [format "trunk root %.1f %.1f, hub %.1f %.1f, ungated %.1f %.1f" [expr {$px/1000.0}] [expr {$py/1000.0}] [expr {$hx/1000.0}] [expr {$hy/1000.0}] [expr {$ux/1000.0}] [expr {$uy/1000.0}]]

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
set vtrunk [new_buffer clk_vid_trunk_root [$vpin xCenter] [expr {[$vpin yMax] + 60 * $dbu}] $vroot]
foreach side {west east} {
    set terms [set $side]
    lassign [centre_of $terms] sx sy sn
    foreach term $terms { $term disconnect }
    set branch [new_buffer clk_vid_trunk_$side $sx $sy $vtrunk]
    foreach term $terms { $term connect $branch }
    lappend ::tap_nets [$branch getName]
    puts [format "clk_vid %s: %d sinks at %.1f %.1f" $side $sn [expr {$sx/1000.0}] [expr {$sy/1000.0}]]
}
lappend ::tap_nets [[[$block findBTerm clk_cfg] getNet] getName]
