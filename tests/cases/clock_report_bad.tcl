# four delay buffers between clk_core and the cache region's gate
set block [ord::get_db_block]
set gate [$block findInst u_cg_cache.u_gate]
# a dont_touch mark on the cell would forbid the edit
$gate setDoNotTouch 0
set clock_pin [$gate findITerm CLK]
set net [$clock_pin getNet]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
lassign [$gate getLocation] x y
$clock_pin disconnect
for {set index 0} {$index < 4} {incr index} {
    set buffer [odb::dbInst_create $block $master clock_case_delay_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_case_delay_net_$index]
    [$buffer findITerm X] connect $net
}
$clock_pin connect $net
