source $::env(FLOW_DIR)/padding.tcl

# sram clock pins off the clock
# the tree builder would drive the SRAMs from macro trees of their own, padded
# with delay buffers to the registers' latency, so their clock pins are taken off
# here and joined to the leaves of their region's tree after it is built
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "sram clock pins taken off: [llength $::sram_clock_pins]"
