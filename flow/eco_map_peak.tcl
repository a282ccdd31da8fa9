source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_base.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set ::test_pins_free 1
source $::env(FUNC_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix eco_map_peak

proc report_eco {label} {
    puts [format "eco %s: setup %.3f ns (%d endpoints), hold %.3f ns (%d endpoints), slew %d, capacitance %d" \
        $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_eco base

proc placement_key {inst} {
    return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# cells and connections of the base, which the reroute compares against
proc snapshot {} {
    set ::placed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::placed [$inst getName] [placement_key $inst]
    }
    set ::connected [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set ::connected [$net getName] [lsort [lmap term [$net getITerms] {$term getId}]]
    }
}
snapshot
set base_placed $::placed
set base_cells [dict keys $::placed]
remove_fillers
global_route -start_incremental

# registers of the base by their RTL name, without the mapper's suffix
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> register]} {
        dict set registers [string map {\\ {}} $register] $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name in the base"
    }
    return [dict get $::registers $name]
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

# An input port's net, taken behind the port's buffer chain where its
# driver lies nearest a point. The cfg ports are far from the register
# side, and a tap at the port's own buffer made a new net of about 2 mm
# for each bit, which repair_design then split with 60 buffers.
proc port_net {name point} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![string match *buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "eco: port $name does not drive one buffer"
    }
    set best [pin_net [[lindex $loads 0] getInst] X]
    set best_distance [point_distance [[[lindex $loads 0] getInst] getLocation] $point]
    set queue [list $best]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal] || ![regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} continue
            set onward [pin_net $inst X]
            set distance [point_distance [$inst getLocation] $point]
            if {$distance < $best_distance} {
                set best $onward
                set best_distance $distance
            }
            lappend queue $onward
        }
    }
    return $best
}
proc point_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# new registers, each beside the base register whose clock, reset and scan
# enable it shares; one without a reset is a plain scan flop, given the
# mapper's suffix that synthesis of the patched RTL gives it
proc new_register {name neighbour {suffix ""}} {
    set block [ord::get_db_block]
    set escaped [string map {[ \\[ ] \\]} $name]
    if {$suffix eq ""} {
        set suffix [regsub {^.*(\$_[A-Z0-9_]+_)$} [$neighbour getName] {\1}]
        set inst [odb::dbInst_create $block [$neighbour getMaster] $escaped$suffix]
        set pins {CLK RESET_B SCE}
    } else {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_1] $escaped$suffix]
        set pins {CLK SCE}
    }
    foreach pin $pins {
        [$inst findITerm $pin] connect [pin_net $neighbour $pin]
    }
    $inst setLocation {*}[$neighbour getLocation]
    $inst setPlacementStatus PLACED
    dict set ::registers $name $inst
    return $inst
}
proc new_output {inst net_name} {
    set net [odb::dbNet_create [ord::get_db_block] [string map {[ \\[ ] \\]} $net_name]]
    [$inst findITerm Q] connect $net
    return $net
}

# Free space for the change
# The status registers lie in the logic block's densest routing, where the
# trials' routes stalled with the new cells among the base cells
# (runs/eco_map_peak_1.rst). The new cells of each domain are gathered
# instead in the emptiest window of 60 um near its status registers, where
# no base pins compete for access, and reach the base through buffers
# beside the base's drivers. Macros, placement blockages and the area
# outside the core count as full.
proc free_point {point} {
    set block [ord::get_db_block]
    set bin [expr {10 * [$block getDbUnitsPerMicron]}]
    set window 6
    set reach 30
    set core [$block getCoreArea]
    set full [expr {$bin * $bin}]
    lassign $point px py
    set ci [expr {$px / $bin}]
    set cj [expr {$py / $bin}]
    set low_i [expr {$ci - $reach - $window}]
    set low_j [expr {$cj - $reach - $window}]
    set high_i [expr {$ci + $reach + $window}]
    set high_j [expr {$cj + $reach + $window}]
    array set area {}
    for {set i $low_i} {$i <= $high_i} {incr i} {
        for {set j $low_j} {$j <= $high_j} {incr j} {
            set inside [expr {$i * $bin >= [$core xMin] && ($i + 1) * $bin <= [$core xMax]
                && $j * $bin >= [$core yMin] && ($j + 1) * $bin <= [$core yMax]}]
            set area($i,$j) [expr {$inside ? 0 : $full}]
        }
    }
    set boxes [lmap blockage [$block getBlockages] {$blockage getBBox}]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend boxes $box
            continue
        }
        set i [expr {([$box xMin] + [$box xMax]) / 2 / $bin}]
        set j [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
        if {[info exists area($i,$j)]} {
            set area($i,$j) [expr {$area($i,$j) + [$box getDX] * [$box getDY]}]
        }
    }
    foreach box $boxes {
        for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
            for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
                if {[info exists area($i,$j)]} {
                    set area($i,$j) $full
                }
            }
        }
    }
    set best ""
    for {set i [expr {$ci - $reach}]} {$i <= $ci + $reach} {incr i} {
        for {set j [expr {$cj - $reach}]} {$j <= $cj + $reach} {incr j} {
            set sum 0
            for {set di 0} {$di < $window} {incr di} {
                for {set dj 0} {$dj < $window} {incr dj} {
                    set sum [expr {$sum + $area([expr {$i + $di}],[expr {$j + $dj}])}]
                }
            }
            set use [expr {double($sum) / ($full * $window * $window)}]
            set x [expr {($i * $bin) + $window * $bin / 2}]
            set y [expr {($j * $bin) + $window * $bin / 2}]
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            # a window under a tenth full counts by distance alone
            set score [expr {max($use, 0.1) * 1e12 + $distance}]
            if {$best eq "" || $score < $best_score} {
                set best [list $x $y]
                set best_score $score
                set best_use $use
            }
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "eco: free window at %.1f %.1f um, %.0f%% used, for the registers at %.1f %.1f um" \
        [expr {[lindex $best 0] / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}] [expr {100 * $best_use}] \
        [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
    return $best
}
proc nearest_register {pattern point} {
    set best ""
    dict for {name inst} $::registers {
        if {![string match $pattern $name]} continue
        set distance [point_distance [$inst getLocation] $point]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}
set anchor [free_point [[register u_gate_ctrl.stat_data\[66\]] getLocation]]
set cfg_anchor [free_point [[register u_regs.stat_clear\[1\]] getLocation]]
# the new registers share the clock, reset and scan enable of the status
# register nearest their window
set core_neighbour [nearest_register {u_gate_ctrl.stat_data\[*\]} $anchor]
set cfg_neighbour [nearest_register {u_regs.stat_clear\[*\]} $cfg_anchor]
set peak_clear [new_register u_regs.stat_clear\[2\] $cfg_neighbour {$_SDFFCE_PP0P_}]
new_output $peak_clear stat_clear\[2\]
for {set bit 0} {$bit < 6} {incr bit} {
    set flop [new_register u_gate_ctrl.map_peak\[$bit\] $core_neighbour]
    new_output $flop u_gate_ctrl.map_peak\[$bit\]
    set flop [new_register u_gate_ctrl.stat_data\[[expr {67 + $bit}]\] $core_neighbour {$_DFFE_PP_}]
    new_output $flop stat_data\[[expr {67 + $bit}]\]
}

# The status handshake's data has no reset in the patched RTL, so that a
# reset never changes it while the other side may sample it: the reset pins
# of the base's stat_data and stat_clear registers are tied high, by one tie
# cell for each group of nearby registers.
set untied {}
foreach name [dict keys $registers] {
    if {[regexp {^(u_gate_ctrl\.stat_data|u_regs\.stat_clear)\[[0-9]+\]$} $name]} {
        set flop [dict get $registers $name]
        if {[$flop findITerm RESET_B] ne "NULL"} {
            lappend untied $flop
        }
    }
}
set ::ties {}
while {[llength $untied]} {
    set first [lindex $untied 0]
    set group {}
    set rest {}
    foreach flop $untied {
        if {[llength $group] < 10 && [point_distance [$flop getLocation] [$first getLocation]] <= 40 * $dbu} {
            lappend group $flop
        } else {
            lappend rest $flop
        }
    }
    set untied $rest
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${prefix}_tie[llength $::ties]]
    set high [odb::dbNet_create $block ${prefix}_high[llength $::ties]]
    [$tie findITerm HI] connect $high
    set xs {}
    set ys {}
    foreach flop $group {
        set term [$flop findITerm RESET_B]
        $term disconnect
        $term connect $high
        lappend xs [lindex [$flop getLocation] 0]
        lappend ys [lindex [$flop getLocation] 1]
    }
    $tie setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $tie setPlacementStatus PLACED
    lappend ::ties $tie
}
puts "eco: [llength $::ties] tie cells hold the resets of the status handshake's data"

# nets of the base and of the new registers that the next-state logic reads,
# and the registers whose inputs it drives
set inputs [dict create \
    cfg_req [port_net cfg_req $cfg_anchor] \
    cfg_we [port_net cfg_we $cfg_anchor] \
    cfg_ack [pin_net [register u_regs.cfg_ack] Q] \
    port_enable [pin_net [register u_regs.port_enable] Q] \
    stat_req [pin_net [register u_regs.stat_req] Q] \
    stat_wait [pin_net [register u_regs.stat_wait] Q] \
    core_running [pin_net [register {u_regs.u_sync_core_running.stage[1]}] Q] \
    stat_ack_sync [pin_net [register {u_regs.u_sync_stat_ack.stage[1]}] Q] \
    peak_clear [pin_net $peak_clear Q] \
    cfg_ack_d [pin_net [register u_regs.cfg_ack] D] \
    stat_req_d [pin_net [register u_regs.stat_req] D] \
    stat_wait_d [pin_net [register u_regs.stat_wait] D] \
    core_vid_running [pin_net [register {u_gate_ctrl.u_sync_vid_running.stage[1]}] Q] \
    stat_req_sync [pin_net [register {u_gate_ctrl.u_sync_stat_req.stage[1]}] Q] \
    stat_ack [pin_net [register u_gate_ctrl.stat_ack] Q] \
    core_cfg_running [pin_net [register {u_gate_ctrl.u_sync_cfg_running.stage[1]}] Q]]
set outputs [dict create \
    cfg_ack_next [register u_regs.cfg_ack] \
    stat_req_next [register u_regs.stat_req] \
    stat_wait_next [register u_regs.stat_wait] \
    peak_clear_next $peak_clear]
for {set bit 0} {$bit < 12} {incr bit} {
    dict set inputs cfg_addr\[$bit\] [port_net cfg_addr\[$bit\] $cfg_anchor]
}
for {set bit 0} {$bit < 2} {incr bit} {
    dict set inputs cfg_wdata\[$bit\] [port_net cfg_wdata\[$bit\] $cfg_anchor]
    dict set inputs stat_clear_d\[$bit\] [pin_net [register u_regs.stat_clear\[$bit\]] D]
    dict set inputs stat_clear\[$bit\] [pin_net [register u_regs.stat_clear\[$bit\]] Q]
    dict set outputs stat_clear_next\[$bit\] [register u_regs.stat_clear\[$bit\]]
}
for {set bit 0} {$bit < 6} {incr bit} {
    set stat_peak [register u_gate_ctrl.stat_data\[[expr {67 + $bit}]\]]
    set map_peak [register u_gate_ctrl.map_peak\[$bit\]]
    dict set inputs stat_peak\[$bit\] [pin_net $stat_peak Q]
    dict set inputs map_peak\[$bit\] [pin_net $map_peak Q]
    dict set inputs cfg_rdata_d\[$bit\] [pin_net [register u_regs.cfg_rdata\[$bit\]] D]
    dict set inputs map_wr_gray_sync\[$bit\] [pin_net [register u_gate_ctrl.map_wr_gray_sync\[$bit\]] Q]
    dict set inputs map_rd_gray\[$bit\] [pin_net [register u_map_read.read_gray\[$bit\]] Q]
    dict set outputs cfg_rdata_next\[$bit\] [register u_regs.cfg_rdata\[$bit\]]
    dict set outputs stat_peak_next\[$bit\] $stat_peak
    dict set outputs map_peak_next\[$bit\] $map_peak
}

# the netlist patch
set ::patch_cells {}
set ::patch_nets [dict create]
proc patch_net {ref} {
    lassign [split $ref :] kind name
    if {$kind eq "in"} {
        if {![dict exists $::inputs $name]} {
            error "eco: the patch reads $name, which is not bound"
        }
        return [dict get $::inputs $name]
    }
    if {![dict exists $::patch_nets $name]} {
        dict set ::patch_nets $name [odb::dbNet_create [ord::get_db_block] ${::prefix}_net$name]
    }
    return [dict get $::patch_nets $name]
}
proc eco_cell {master pins} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell ${::prefix}_cell[llength $::patch_cells]]
    foreach {pin ref} $pins {
        [$inst findITerm $pin] connect [patch_net $ref]
    }
    lappend ::patch_cells $inst
}
set bound {}
proc eco_output {name ref} {
    if {![dict exists $::outputs $name]} {
        error "eco: the patch drives $name, which is not bound"
    }
    set term [[dict get $::outputs $name] findITerm D]
    $term disconnect
    $term connect [patch_net $ref]
    lappend ::bound $name
}
# Each base net that the patch reads reaches it through a buffer of its own
# beside the net's driver, so that the base net gains one short load and the
# repairs below never need to buffer a base net, whose other loads are
# locked (ODB-1211). A buffer beside the load nearest the new cells instead
# put the buffers among the register side's cells, where a trial route
# stalled at 904 violations.
set ::taps {}
proc tap {net fallback} {
    set block [ord::get_db_block]
    set nearest ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set nearest [[$term getInst] getLocation]
        }
    }
    set index [llength $::taps]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] ${::prefix}_tap$index]
    [$tap findITerm A] connect $net
    set tapped [odb::dbNet_create $block ${::prefix}_tapped$index]
    [$tap findITerm X] connect $tapped
    $tap setLocation {*}[expr {$nearest ne "" ? $nearest : $fallback}]
    $tap setPlacementStatus PLACED
    lappend ::taps $tap
    return $tapped
}
dict for {name net} $inputs {
    if {[string match "peak_clear" $name] || [string match "stat_peak*" $name] || [string match "map_peak*" $name]} continue
    dict set inputs $name [tap $net $anchor]
}
source $::env(ECO_NETLIST)
foreach name [dict keys $outputs] {
    if {$name ni $bound} {
        error "eco: the patch leaves $name undriven"
    }
}
puts "eco: [llength $patch_cells] patch cells, [llength $::taps] input buffers, 13 registers,\
    [llength $::ties] tie cells, [llength $bound] register inputs driven"

# Scan
# Each clock's chains must stay within one flop of each other, so every
# clk_core chain takes two of the twelve new clk_core registers and the
# clk_cfg chain takes the new clk_cfg register. A pair goes ahead of the
# chain's flop nearest the gate control's status registers.
proc chain_flops {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set flops {}
    for {set step 0} {$step < 100000} {incr step} {
        set flop [scan_load $net]
        if {$flop ne ""} {
            lappend flops $flop
            set net [pin_net $flop Q]
            continue
        }
        set net [chain_link $net scan_out\[$index\] 64]
        if {$net eq ""} break
    }
    return $flops
}
proc scan_load {net} {
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SCD"} {
            return [$term getInst]
        }
    }
    return ""
}

# the net behind buffers and delay cells that reaches the next SCD pin or
# the chain's scan output
proc chain_link {net out depth} {
    if {$depth == 0} {
        return ""
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || ![regexp {buf|dlygate|dlymetal} [[$inst getMaster] getName]]} continue
        set onward [[$inst findITerm X] getNet]
        if {$onward eq "NULL"} continue
        if {[scan_load $onward] ne "" || $out in [lmap port [$onward getBTerms] {$port getName}]} {
            return $onward
        }
        set further [chain_link $onward $out [expr {$depth - 1}]]
        if {$further ne ""} {
            return $further
        }
    }
    return ""
}
# the clock port that reaches a flop through buffers, inverters and clock gates
proc clock_of {inst} {
    set term [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$term getNet]
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} break
        set term [$driver findITerm CLK]
        if {$term eq "NULL"} {
            set term [$driver findITerm A]
        }
        if {$term eq "NULL"} break
    }
    error "eco: no clock port found for [$inst getName]"
}
proc insert_ahead {flop new_flops} {
    set term [$flop findITerm SCD]
    set net [tap [$term getNet] $::anchor]
    $term disconnect
    foreach new $new_flops {
        [$new findITerm SCD] connect $net
        set net [pin_net $new Q]
    }
    $term connect $net
}
set core_chains {}
for {set index 0} {$index < 8} {incr index} {
    set flops [chain_flops $index]
    set clock [clock_of [lindex $flops end]]
    puts "eco: chain $index, [llength $flops] flops on $clock"
    if {$clock eq "clk_core"} {
        lappend core_chains $index $flops
    } elseif {$clock eq "clk_cfg"} {
        set cfg_chain $index
        set cfg_flops $flops
    }
}
if {[dict size $core_chains] != 6 || ![info exists cfg_chain]} {
    error "eco: expected six clk_core chains and one clk_cfg chain"
}
set bit 0
dict for {index flops} $core_chains {
    set nearest ""
    foreach flop [lrange $flops 1 end] {
        set distance [expr {abs([lindex [$flop getLocation] 0] - [lindex $anchor 0]) + abs([lindex [$flop getLocation] 1] - [lindex $anchor 1])}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $flop
            set best $distance
        }
    }
    set pair [list [register u_gate_ctrl.map_peak\[$bit\]] [register u_gate_ctrl.stat_data\[[expr {67 + $bit}]\]]]
    insert_ahead $nearest $pair
    puts "eco: chain $index, [join [lmap flop $pair {$flop getName}] { and }] ahead of [$nearest getName]"
    incr bit
}
insert_ahead $cfg_neighbour [list $peak_clear]
puts "eco: chain $cfg_chain, [$peak_clear getName] ahead of [$cfg_neighbour getName]"

# the patched netlist before placement, for equivalence ahead of the layout
write_db $::env(RESULTS_DIR)/5_5_patched.odb

# Placement
# The input buffers stay beside their drivers. Each other new cell goes to
# the mean of the points that it connects to: the
# driver of a base net that it reads, the register whose input it drives,
# and the other new cells, moved in rounds. It is then legalized into free
# sites with every base cell locked. A base net's other loads are left out,
# since they can lie anywhere on the die.
set new_cells [concat $patch_cells $::taps $::ties [lmap name {u_regs.stat_clear[2]} {register $name}]]
for {set bit 0} {$bit < 6} {incr bit} {
    lappend new_cells [register u_gate_ctrl.map_peak\[$bit\]] [register u_gate_ctrl.stat_data\[[expr {67 + $bit}]\]]
}
set is_new [dict create]
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}
proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach inst $patch_cells {
    $inst setLocation {*}$anchor
}
set movable [lmap inst $new_cells {expr {$inst in $::taps ? [continue] : $inst}}]

# Each new cell is also drawn to its domain's free window, with the weight
# of twenty pins, so that the logic gathers there instead of spreading into
# the logic block's congested routing, where the trials' routes stalled.
set home [dict create]
dict for {name flop} $outputs {
    set point [expr {[string match u_regs.* [$flop getName]] ? $cfg_anchor : $anchor}]
    set queue [list [[$flop findITerm D] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach term [$net getITerms] {
            set cell [$term getInst]
            if {![$term isOutputSignal] || ![dict exists $is_new [$cell getName]] || [dict exists $home [$cell getName]]} continue
            dict set home [$cell getName] $point
            foreach input [$cell getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
    dict set home [$flop getName] $point
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $movable {
        set xs {}
        set ys {}
        if {[dict exists $home [$inst getName]]} {
            lassign [dict get $home [$inst getName]] x y
            lappend xs {*}[lrepeat 20 $x]
            lappend ys {*}[lrepeat 20 $y]
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$term getMTerm] getName] in {CLK RESET_B SCE}} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                if {![dict exists $is_new [$cell getName]] && !([$other isOutputSignal] || [$term isOutputSignal])} continue
                lassign [cell_centre $cell] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $inst setPlacementStatus PLACED
        }
    }
}
global_connect
source $::env(FLOW_DIR)/padding.tcl
# a site clear on either side of each patch cell, for pin access
set_placement_padding -instances [get_cells ${prefix}_*] -left 1 -right 1

# Only the base's cells are locked: the new cells of an earlier round keep
# their padding, which the legalizer does not honour around locked cells.
proc legalize_new {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::base_placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
legalize_new

# Repair
# Only the new cells may be resized, and buffers may be added; every base cell
# keeps its master and place.
# The base registers whose data or scan input the change drives are left
# free too, since a buffer ahead of a locked pin is refused (ODB-1211) and
# stops repair_design.
set driven {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]]} continue
    foreach pin {D SCD} {
        set term [$inst findITerm $pin]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
        foreach other [[$term getNet] getITerms] {
            if {[$other isOutputSignal] && [dict exists $is_new [[$other getInst] getName]]} {
                lappend driven [$inst getName]
            }
        }
    }
}
set ::locked_cells {}
foreach name $base_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && $name ni $driven} {
        lappend ::locked_cells [sta::find_instance $name]
    }
}
set_dont_touch $::locked_cells
puts "eco: [llength [lsort -unique $driven]] base registers driven by new cells left free for repair"
# The base's nets are kept from repair as well, so that the wire-length
# repair below splits only new nets: a long new wire that ends on a small
# gate breaks the side-area antenna rule on met4, and a trial without the
# limit needed 23 diodes on 14 nets against 6 on 6 with wires of at most
# 400 um.
set ::kept_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || ![dict exists $::connected [$net getName]]} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net ne "NULL" && $sta_net ne ""} {
        lappend ::kept_nets $sta_net
    }
}
puts "eco: [llength $::kept_nets] base nets kept from repair"
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
est::set_parasitics_src placement
foreach net [$block getNets] {
    if {![dict exists $::connected [$net getName]] || [dict get $::connected [$net getName]] ne [lsort [lmap term [$net getITerms] {$term getId}]]} {
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net ne "NULL" && $sta_net ne ""} {
            est::estimate_parasitic_net $sta_net
        }
    }
}
report_eco patched
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 2
# a repair that meets a locked base cell stops there, and the check after
# routing shows what is left
proc repair_new {} {
    # the base's nets only while the repairs run, since an antenna repair
    # must still reach them
    set_dont_touch $::kept_nets
    foreach command {
        {repair_design -slew_margin 0 -cap_margin 0 -max_wire_length 400}
        {repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap,buffer" -repair_tns 100}
        {repair_timing -hold -hold_margin 0.0 -repair_tns 100}
    } {
        est::set_parasitics_src placement
        if {[catch $command message]} {
            puts "eco: [lindex $command 0] stopped: $message"
        }
    }
    unset_dont_touch $::kept_nets
}
repair_new
legalize_new
report_eco repaired
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 2

# Routing
# Only the nets whose connections changed are routed again. Rerouting the
# nets of every cell beside a new cell as well, as the repair stage does,
# left the router with 4,309 and then 2,834 violations, mostly between those
# base nets, squeezed among the wires that stay (runs/eco_map_peak_1.rst).
proc guide_local_nets {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set xs [lsort -integer [$grid getGridX]]
    set ys [lsort -integer [$grid getGridY]]
    set die [$block getDieArea]
    lappend xs [$die xMax]
    lappend ys [$die yMax]
    set layers [lmap name {li1 met1 met2} {$tech findLayer $name}]
    set above [lmap name {met1 met2 met2} {$tech findLayer $name}]
    set guided {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
        set terms [concat [$net getITerms] [$net getBTerms]]
        if {[llength $terms] < 2} continue
        set boxes [concat [lmap term [$net getITerms] {[$term getInst] getBBox}] [lmap term [$net getBTerms] {$term getBBox}]]
        set low_x [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
        set low_y [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
        set high_x [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
        set high_y [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
        set gx1 [lindex $xs 0]; set gy1 [lindex $ys 0]
        foreach x $xs { if {$x <= $low_x} { set gx1 $x } }
        foreach y $ys { if {$y <= $low_y} { set gy1 $y } }
        set gx2 [lindex $xs end]; set gy2 [lindex $ys end]
        foreach x [lreverse $xs] { if {$x >= $high_x} { set gx2 $x } }
        foreach y [lreverse $ys] { if {$y >= $high_y} { set gy2 $y } }
        set rect [odb::Rect]
        $rect init $gx1 $gy1 $gx2 $gy2
        foreach layer $layers via $above {
            set guide [odb::dbGuide_create $net $layer $via $rect 0]
            if {[$layer getName] eq "li1"} {
                $guide setIsConnectedToTerm 1
            }
        }
        lappend guided [$net getName]
    }
    puts "eco: [llength $guided] nets without wire or guide given local guides: [join [lrange $guided 0 19] {, }]"
}

# the wires of the nets of the cells with these pins and of their neighbours
proc clear_around {pins} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set reach_x [expr {4 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
    set nets [dict create]
    foreach name $pins {
        set cell [string range $name 0 [expr {[string last / $name] - 1}]]
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
        }
        if {$inst eq "NULL"} {
            error "eco: the router names a pin of no cell: $name"
        }
        set box [$inst getBBox]
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {[$other_box xMax] <= [$box xMin] - $reach_x || [$other_box xMin] >= [$box xMax] + $reach_x
                || [$other_box yMax] <= [$box yMin] - $row_height || [$other_box yMin] >= [$box yMax] + $row_height} continue
            foreach term [$other getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    set removed 0
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    if {$removed == 0} {
        error "eco: no access point for [join $pins {, }], and no wire left to remove there"
    }
    foreach name [dict keys $nets] {
        dict set ::rerouted $name 1
    }
    return $removed
}

# A stop on a pin without an access point (DRT-1231) removes the wires of
# that cell's nets and its neighbours' and routes again, five times at most.
# The design is never routed whole here, since that would not be an ECO.
proc route_detailed {} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set reach_x [expr {4 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
    for {set attempt 1} {1} {incr attempt} {
        guide_local_nets
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [lmap {- name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {set name}]
        if {![string match *DRT-1231* $message] || ![llength $pins] || $attempt == 5} {
            error $message
        }
        set removed [clear_around $pins]
        puts "eco: attempt $attempt, no access point for [join $pins {, }]; $removed wires removed there"
    }
}

# Every route of the change on this database stopped on this pin after its
# first pass (DRT-1231), and after the stop's retry, in the same session, the
# router held hundreds of violations that its later passes left untouched
# (904 and 2,000 on two trials, runs/eco_map_peak_2.rst). With the wires
# around it removed ahead of the first route, two trials routed clean in
# under ten passes, so the first route clears them; the retry stays for any
# other pin.
set ::preclear {u_lookup.allocate_hits[21]$_DFF_PN0_/RESET_B}

set ::rerouted [dict create]
proc reroute_changes {} {
    set block [ord::get_db_block]
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "NONE"} continue
        if {![dict exists $::placed $name] || [dict get $::placed $name] ne [placement_key $inst]} {
            dict set changed $name $inst
        }
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set changed_net [expr {![dict exists $::connected $name]
            || [dict get $::connected $name] ne [lsort [lmap term [$net getITerms] {$term getId}]]}]
        foreach term [$net getITerms] {
            if {$changed_net} break
            set changed_net [dict exists $changed [[$term getInst] getName]]
        }
        if {$changed_net} {
            dict set nets $name $net
        }
    }
    # the incremental route frees the tracks of the nets that it reroutes, so
    # their wires are removed only after it
    global_route -end_incremental -verbose
    set removed 0
    dict for {name net} $nets {
        dict set ::rerouted $name 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    puts "eco: [dict size $changed] cells new or changed, [dict size $nets] nets to route, $removed wires removed"
    if {![info exists ::precleared]} {
        set ::precleared 1
        puts "eco: [clear_around $::preclear] wires removed ahead of the route around [join $::preclear {, }]"
    }
    route_detailed
    set rounds 0
    while {[check_antennas] && $rounds < 5} {
        repair_antennas
        route_detailed
        incr rounds
    }
}
reroute_changes

# Check on extracted wires
# The routed result is extracted as the stage's check extracts it, and one
# more repair and reroute follows if anything fails.
proc extract_routed {label} {
    set stem $::env(OBJECTS_DIR)/5_5_eco_$label
    write_db $stem.odb
    set jobs {}
    foreach corner {max min} {
        lappend jobs "EXTRACT_ODB=$stem.odb EXTRACT_RULES=$::env(ECO_RULES).$corner.calibre\
            EXTRACT_SPEF=${stem}_$corner.spef [info nameofexecutable] -no_init -no_splash -threads 1\
            -exit $::env(FLOW_DIR)/eco_extract.tcl > ${stem}_$corner.log 2>&1 & pids=\"\$pids \$!\""
    }
    exec bash -c "pids=; [join $jobs {; }]; for pid in \$pids; do wait \$pid || exit 1; done" >@ stdout 2>@ stderr
    estimate_parasitics -placement
    read_spef -corner slow ${stem}_max.spef
    read_spef -corner fast ${stem}_min.spef
    est::set_parasitics_src placement
    file delete $stem.odb
}
for {set round 1} {$round <= 3} {incr round} {
    extract_routed round$round
    report_eco "extracted, round $round"
    report_checks -path_delay max -group_path_count 3 -format end
    report_checks -path_delay min -group_path_count 3 -format end
    if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
        && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} break
    if {$round == 3} break
    snapshot
    global_route -start_incremental
    repair_new
    legalize_new
    report_eco "repaired, round $round"
    reroute_changes
}

if {[detailed_route_num_drvs] > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_5_eco-failed.odb
    error "eco: the router ended with [detailed_route_num_drvs] violations"
}

# The new cells' padding served pin access; with the wires in place it is
# cleared, since fill may abut them, and the tie cells keep theirs (npc.2).
orfs_write_db $::env(OBJECTS_DIR)/5_5_routed.odb
set unpadded {}
foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]] && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        lappend unpadded [$inst getName]
    }
}
set_placement_padding -instances [get_cells $unpadded] -left 0 -right 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# figures
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} continue
    if {![dict exists $base_placed $name]} {
        incr added
    } elseif {[lrange [dict get $base_placed $name] 0 2] ne [lrange [placement_key $inst] 0 2]} {
        incr moved
    } elseif {[dict get $base_placed $name] ne [placement_key $inst]} {
        incr resized
    }
}
set removed 0
foreach name [dict keys $base_placed] {
    if {![string match FILLER_* $name] && [$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "eco figures: cells added $added, removed $removed, moved $moved, resized $resized, nets rerouted [dict size $::rerouted]"

# The base cells' dont_touch marks served the repairs only; the database is
# written without them, so that a later edit of it meets no working mark.
unset_dont_touch $::locked_cells

orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
