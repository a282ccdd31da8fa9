# Route guides for nets that have none (runs/back_15.rst).
# Run directly with OpenROAD on OpenROAD-flow-scripts' gcd example for
# sky130hd, routed by that flow at 3 threads (its 5_2_route.odb, before fill):
#   GCD_ODB=.../5_2_route.odb ECO_TCL=flow/eco.tcl GUIDES=0|1 openroad -no_splash -exit repro.tcl
# Six two-pin nets get a buf_2 ahead of their load on a new net (every second
# one a clock net) before an incremental global route; after it the new nets'
# guides are removed, which is the state route 12 left five clock-step nets in.
# GUIDES=0 runs the detailed router as it is; GUIDES=1 first calls the repair
# stage's guide_local_nets, taken from ECO_TCL. A second round resizes the
# buffers inside another incremental route and routes again.
set text [read [open $::env(ECO_TCL)]]
set start [string first "proc guide_local_nets" $text]
set body ""
foreach line [split [string range $text $start end] \n] {
    append body $line \n
    if {[info complete $body]} break
}
eval $body
set_thread_count 3
read_db $::env(GCD_ODB)
set block [ord::get_db_block]
set_routing_layers -signal met1-met5 -clock met3-met5
# a buffer beside the load of a two-pin signal net, on a new net, before the incremental route starts
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set made 0
foreach net [$block getNets] {
    if {$made >= 6} break
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} continue
    set sink ""
    foreach term [$net getITerms] { if {[$term getIoType] eq "INPUT"} { set sink $term } }
    if {$sink eq ""} continue
    set inst [$sink getInst]
    lassign [$inst getLocation] x y
    if {$x % 6900 < 1000 || $x % 6900 > 3000 || $y % 6900 < 500 || $y % 6900 > 3500} continue
    set buffer [odb::dbInst_create $block $master repro_buf$made]
    $buffer setLocation [expr {$x - 1840}] $y
    $buffer setPlacementStatus PLACED
    set new [odb::dbNet_create $block repro_net$made]
    if {$made % 2 == 0} { $new setSigType CLOCK }
    $sink disconnect
    $sink connect $new
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new
    global_connect
    puts "made: sink [$inst getName] [$sink getMTerm] at $x $y buffer [$buffer getLocation] net [$net getName] terms [lmap t [$net getITerms] {[$t getInst] getName}]"
    lappend nets $net $new
    incr made
}
global_route -start_incremental
detailed_placement
check_placement
global_route -end_incremental -verbose
foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach net $nets { puts "before: [$net getName] guides [llength [$net getGuides]]" }
# the state route 12 left: the new nets without guides
foreach net $nets { if {[string match repro_net* [$net getName]]} { $net clearGuides } }
if {$::env(GUIDES)} { guide_local_nets }
detailed_route -droute_end_iter 64 -verbose 1
foreach net $nets {
    puts "after: [$net getName] guides [llength [$net getGuides]] wire [expr {[$net getWire] ne "NULL"}]"
}
puts "drvs [detailed_route_num_drvs]"
# a second round: the new buffers resized inside an incremental route
global_route -start_incremental
set big [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
for {set i 0} {$i < $made} {incr i} { [$block findInst repro_buf$i] swapMaster $big }
detailed_placement
global_route -end_incremental -verbose
foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set grid [$block getGCellGrid]
foreach net $nets { puts "round 2 before: [$net getName] guides [llength [$net getGuides]] pins [lmap t [$net getITerms] {lrange [$t getAvgXY] 1 2}]" }
if {$::env(GUIDES)} { guide_local_nets }
detailed_route -droute_end_iter 64 -verbose 1
foreach net $nets {
    puts "round 2 after: [$net getName] guides [llength [$net getGuides]] wire [expr {[$net getWire] ne "NULL"}]"
}
puts "round 2 drvs [detailed_route_num_drvs]"
puts "gcell x [lrange [lsort -integer [$grid getGridX]] 0 3]"
