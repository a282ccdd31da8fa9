# clk_core and clk_vid trees, built by script ahead of the tree builder
# each regional gate is split into copies that share its clock, enable and test
# inputs, one for every cluster of its registers and one beside every SRAM clock
# pin, and each copy drives a leaf buffer for every small cluster below it;
# ungated registers get a buffer in place of the gate, and a trunk of equal
# depth runs from the pin to the copies and those buffers
set block [ord::get_db_block]
set db [ord::get_db]
set leaf_sinks [expr {[info exists ::env(CLOCK_LEAF_SINKS)] ? $::env(CLOCK_LEAF_SINKS) : 40}]
set core_fanouts [expr {[info exists ::env(CLOCK_CORE_FANOUTS)] ? $::env(CLOCK_CORE_FANOUTS) : {4 4 3}}]
set vid_fanouts [expr {[info exists ::env(CLOCK_VID_FANOUTS)] ? $::env(CLOCK_VID_FANOUTS) : {sides 3}}]
# clk_cfg: one branch from a buffer at the pin, then two; with two branches
# from the pin, each first buffer stood halfway to the register file, and the
# pin's net held 0.250 pF (route 8), which the hand-off models lump at the pin
set cfg_fanouts [expr {[info exists ::env(CLOCK_CFG_FANOUTS)] ? $::env(CLOCK_CFG_FANOUTS) : {1 2}}]
set ::trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set ::leaf_master [$db findMaster [expr {[info exists ::env(CLOCK_LEAF_BUFFER)] ? $::env(CLOCK_LEAF_BUFFER) : "sky130_fd_sc_hd__clkbuf_16"}]]
set ::leaf_flops [expr {[info exists ::env(CLOCK_LEAF_FLOPS)] ? $::env(CLOCK_LEAF_FLOPS) : 16}]
set ::repeat_length [expr {[info exists ::env(CLOCK_REPEAT_LENGTH)] ? $::env(CLOCK_REPEAT_LENGTH) : 1500.0}]
set ::copy_span [expr {[info exists ::env(CLOCK_COPY_SPAN)] ? $::env(CLOCK_COPY_SPAN) : 400.0}]
set ::leaf_span [expr {[info exists ::env(CLOCK_LEAF_SPAN)] ? $::env(CLOCK_LEAF_SPAN) : 200.0}]

proc term_point {term} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc place_at {inst point} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    lassign $point x y
    $inst setLocation [expr {int($x * $dbu) - [$master getWidth] / 2}] [expr {int($y * $dbu) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# k-means on manhattan distance, centres at the members' medians
proc clusters {points count} {
    set ordered [lsort -real -index 0 $points]
    set step [expr {double([llength $points]) / $count}]
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
        lappend centres [lindex $ordered [expr {int(($i + 0.5) * $step)}]]
    }
    for {set round 0} {$round < 30} {incr round} {
        set members [lrepeat $count {}]
        set index 0
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance ""
            set centre_index 0
            foreach centre $centres {
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $centre_index
                    set best_distance $distance
                }
                incr centre_index
            }
            lset members $best [concat [lindex $members $best] $index]
            incr index
        }
        set next {}
        for {set i 0} {$i < $count} {incr i} {
            set group [lindex $members $i]
            if {![llength $group]} {
                lappend next [lindex $centres $i]
                continue
            }
            set xs [lsort -real [lmap member $group {lindex $points $member 0}]]
            set ys [lsort -real [lmap member $group {lindex $points $member 1}]]
            set middle [expr {[llength $group] / 2}]
            lappend next [list [lindex $xs $middle] [lindex $ys $middle]]
        }
        if {$next eq $centres} {
            break
        }
        set centres $next
    }
    set result {}
    for {set i 0} {$i < $count} {incr i} {
        if {[llength [lindex $members $i]]} {
            lappend result [list [lindex $centres $i] [lindex $members $i]]
        }
    }
    return $result
}

# register clusters of about size registers; clusters much larger than that,
# or wider on the die than span (half perimeter), are halved, so that no
# leaf drives a heavy net
proc register_clusters {terms size span} {
    set points [lmap term $terms {term_point $term}]
    set groups [clusters $points [expr {max(1, int(ceil([llength $terms] / double($size))))}]]
    set balanced {}
    while {[llength $groups]} {
        set groups [lassign $groups cluster]
        set group [lindex $cluster 1]
        set xs [lsort -real [lmap member $group {lindex $points $member 0}]]
        set ys [lsort -real [lmap member $group {lindex $points $member 1}]]
        set width [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
        if {[llength $group] == 1 || ([llength $group] <= 1.4 * $size && $width <= $span)} {
            lappend balanced [list [lindex $cluster 0] [lmap member $group {lindex $terms $member}]]
            continue
        }
        foreach half [clusters [lmap member $group {lindex $points $member}] 2] {
            lassign $half centre members
            lappend groups [list $centre [lmap member $members {lindex $group $member}]]
        }
    }
    return $balanced
}

proc move_sinks {terms net} {
    foreach term $terms {
        $term disconnect
        $term connect $net
    }
}

# trunk of equal depth
# a branch buffer stands where its parent's wire ends and drives one wire to
# the middle of its own group, and the last level stands at the middle of the
# leaves that it drives, so that every stage sees a light load; wires longer
# than repeat_length get repeaters, since a clkbuf_16 passes the 0.75 ns slew
# limit at about 2 mm; clk_vid splits first by side of the die
proc trunk {terms fanouts source_net source_point prefix} {
    if {![llength $fanouts]} {
        foreach term $terms {
            $term connect $source_net
        }
        return
    }
    set points [lmap term $terms {term_point $term}]
    if {[lindex $fanouts 0] eq "sides"} {
        set groups [side_groups $points]
    } else {
        set groups [clusters $points [expr {min([lindex $fanouts 0], [llength $terms])}]]
    }
    set last [expr {[llength $fanouts] == 1}]
    set index 0
    foreach cluster $groups {
        lassign $cluster centre group
        set name ${prefix}_$index
        lassign $source_point x0 y0
        lassign $centre x1 y1
        set repeaters [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / $::repeat_length)}]

        # a branch buffer first at the source, the last level's buffer last at its centre
        set net $source_net
        for {set step 0} {$step <= $repeaters} {incr step} {
            if {$last} {
                set cell_name [expr {$step == $repeaters ? $name : "${name}_r[expr {$step + 1}]"}]
                set share [expr {double($step + 1) / ($repeaters + 1)}]
            } else {
                set cell_name [expr {$step == 0 ? $name : "${name}_r$step"}]
                set share [expr {double($step) / ($repeaters + 1)}]
            }
            set cell [odb::dbInst_create [ord::get_db_block] $::trunk_master $cell_name]
            [$cell findITerm A] connect $net
            set net [new_net ${cell_name}_net]
            [$cell findITerm X] connect $net
            place_at $cell [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
        }
        trunk [lmap member $group {lindex $terms $member}] [lrange $fanouts 1 end] $net $centre $name
        incr index
    }
}

# the west and east halves of the die, each with its median point
proc side_groups {points} {
    set die [[ord::get_db_block] getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set sides {}
    foreach side {west east} {
        set members {}
        set index 0
        foreach point $points {
            if {([lindex $point 0] < $middle) == ($side eq "west")} {
                lappend members $index
            }
            incr index
        }
        if {![llength $members]} {
            continue
        }
        set xs [lsort -real [lmap member $members {lindex $points $member 0}]]
        set ys [lsort -real [lmap member $members {lindex $points $member 1}]]
        set median [expr {[llength $members] / 2}]
        lappend sides [list [list [lindex $xs $median] [lindex $ys $median]] $members]
    }
    return $sides
}

# the trunk starts 30 um inside the core from the pin
proc pin_point {port} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {[$box yMin] > [[$block getDieArea] yMax] / 2} {
        set y [expr {[$box yMin] / double($dbu) - 30.0}]
    } else {
        set y [expr {[$box yMax] / double($dbu) + 30.0}]
    }
    return [list $x $y]
}

# leaf buffers for the ungated sinks of a clock
# leaf buffers on a net, one for each small cluster of its registers
proc leaf_tree {terms net} {
    set index 0
    foreach cluster [register_clusters $terms $::leaf_flops $::leaf_span] {
        lassign $cluster centre group
        set cell [odb::dbInst_create [ord::get_db_block] $::leaf_master clkbuf_[$net getName]_leaf$index]
        [$cell findITerm A] connect $net
        set leaf_net [new_net [$net getName]_leaf$index]
        [$cell findITerm X] connect $leaf_net
        move_sinks $group $leaf_net
        place_at $cell $centre
        incr index
    }
}

# a buffer in place of a gate for each cluster of ungated registers
proc leaf_buffers {terms size prefix} {
    set inputs {}
    set index 0
    foreach cluster [register_clusters $terms $size $::copy_span] {
        lassign $cluster centre group
        set cell [odb::dbInst_create [ord::get_db_block] $::leaf_master clkbuf_${prefix}_$index]
        set net [new_net clk_${prefix}_$index]
        [$cell findITerm X] connect $net
        move_sinks $group $net
        leaf_tree $group $net
        place_at $cell $centre
        lappend inputs [$cell findITerm A]
        incr index
    }
    puts [format "%-20s %5d sinks, %3d leaf buffers" $prefix [llength $terms] $index]
    return $inputs
}

# clk_core
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set gates {}
set ungated {}
foreach term [$port_net getITerms] {
    if {[string match *sdlclkp* [[[$term getInst] getMaster] getName]]} {
        lappend gates [$term getInst]
    } else {
        lappend ungated $term
    }
}

set leaves {}
foreach gate $gates {
    set clock_net [[$gate findITerm GCLK] getNet]
    set registers {}
    set groups {}
    foreach term [$clock_net getITerms] {
        if {[$term getInst] eq $gate} {
            continue
        }
        if {[[[$term getInst] getMaster] isBlock]} {
            lappend groups [list [term_point $term] [list $term] macro]
        } else {
            lappend registers $term
        }
    }
    set groups [concat [register_clusters $registers $leaf_sinks $::copy_span] $groups]

    # the first group keeps the gate and its net, and every register group
    # gets a leaf buffer after its copy
    set copy 0
    foreach group $groups {
        lassign $group centre terms kind
        if {$copy == 0} {
            set cell $gate
            set net $clock_net
        } else {
            set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$copy"]
            foreach pin {GATE SCE} {
                [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [new_net "[$clock_net getName]_$copy"]
            [$cell findITerm GCLK] connect $net
            move_sinks $terms $net
        }
        if {[[$cell findITerm CLK] getNet] ne "NULL"} {
            [$cell findITerm CLK] disconnect
        }
        place_at $cell $centre
        lappend leaves [$cell findITerm CLK]
        if {$kind ne "macro"} {
            leaf_tree $terms $net
        }
        incr copy
    }
    puts [format "%-20s %5d registers, %2d SRAM clock pins, %3d copies" [$gate getName] [llength $registers] \
        [llength [lsearch -all -glob $groups {* macro}]] $copy]
}
lappend leaves {*}[leaf_buffers $ungated $leaf_sinks core_ungated]
trunk $leaves $core_fanouts $port_net [pin_point $port] clk_core_trunk
puts "clk_core trunk: [llength $leaves] leaves, fanouts $core_fanouts from the pin"

# clk_vid
set port [$block findBTerm clk_vid]
set port_net [$port getNet]
set sinks {}
foreach term [$port_net getITerms] {
    lappend sinks $term
}
set leaves [leaf_buffers $sinks $leaf_sinks vid]
trunk $leaves $vid_fanouts $port_net [pin_point $port] clk_vid_trunk
puts "clk_vid trunk: [llength $leaves] leaves, fanouts $vid_fanouts from the pin"

# clk_cfg
# the register file stands in the logic block beside the settings that it
# feeds, 2 mm from the clk_cfg pin, so its clock gets the same leaves and a
# repeated trunk; the tree builder is left the pin's net alone
set port [$block findBTerm clk_cfg]
set port_net [$port getNet]
set sinks {}
foreach term [$port_net getITerms] {
    lappend sinks $term
}
set leaves [leaf_buffers $sinks $leaf_sinks cfg]
trunk $leaves $cfg_fanouts $port_net [pin_point $port] clk_cfg_trunk
puts "clk_cfg trunk: [llength $leaves] leaves, fanouts $cfg_fanouts from the pin"
