# the buffer that drives the longest buffered net (by the half perimeter of its
# pins' shapes, not of its cells, since a macro's size is no wire) becomes the
# smallest buffer
set longest ""
set longest_span 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        }
        lassign [$term getAvgXY] found x y
        if {!$found} {
            error "eco check case: no pin shape for [[$term getInst] getName]/[[$term getMTerm] getName]"
        }
        lappend xs $x
        lappend ys $y
    }
    if {$driver eq "" || ![string match sky130_fd_sc_hd__buf_* [[[$driver getInst] getMaster] getName]]} continue
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $longest_span} {
        set longest_span $span
        set longest [$driver getInst]
    }
}
# a dont_touch mark on the cell would forbid the swap
$longest setDoNotTouch 0
replace_cell [$longest getName] sky130_fd_sc_hd__buf_1
puts "eco check case: [$longest getName] is now sky130_fd_sc_hd__buf_1, driving [format %.0f [expr {$longest_span / 1000.0}]] um"
