# port buffers beside their pins
# global placement pulls each port buffer towards its logic and leaves the
# port's own net up to 1.4 mm long; an input's wire then has no driver diffusion
# under the antenna rules and took up to 29 diodes, and an output's wire is
# driven through its whole length by one cell, which the repair cannot split,
# so each buffer goes back beside its pin and the repair below buffers the
# wire behind it
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set terms [$net getITerms]
    if {[llength $terms] != 1} {
        continue
    }
    set inst [[lindex $terms 0] getInst]
    set master [$inst getMaster]
    if {![string match sky130_fd_sc_hd__buf_* [$master getName]] || [$inst isFixed]} {
        continue
    }
    set pin [$port getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    incr moved
}
puts "port buffers moved to their pins: $moved"

# SRAM pins before the repair
# The repair buffers a net by its driver's limits over its whole length, and an
# SRAM output may drive only 27.6 fF, so each long read-data net got a buffer
# every 50 to 80 um: 18 on the 1.4 mm from a cache bank to its pixel register,
# which cost about 4.2 ns on a half-cycle path (route 7's placement). A buffer
# beside each such pin, and beside each SRAM input whose driver is far, leaves
# the macro one short net, and the repair then buffers the long one by the
# library cell's limits. flow/macro_pins.tcl is the tree stage's own step,
# which runs again there.
set macro_pin_prefix sram
source $::env(FLOW_DIR)/macro_pins.tcl
