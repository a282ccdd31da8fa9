# feed points for the static drop analysis: the supply pins at the west and
# east edges, which is where the chip grid joins the block, rather than the
# whole length of each met5 strap
read_db $::env(SOURCES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set out [open $::env(SOURCES_TOML).tmp w]
puts $out "# written by scripts/power_sources.tcl from the floorplan; do not edit"
puts $out "\[power.sources\]"
foreach net {VDD VSS} {
    set points {}
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set west [expr {[$box xMin] == [$die xMin]}]
                set east [expr {[$box xMax] == [$die xMax]}]
                if {$layer ne "met5" || $west == $east} {
                    continue
                }
                lappend points [format {["met5", %.3f, %.3f]} \
                    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            }
        }
    }
    if {[llength $points] < 4} {
        error "$net: [llength $points] edge pins found"
    }
    puts $out "$net = \[\n    [join [lsort -dictionary $points] ",\n    "],\n\]"
    puts "$net: [llength $points] feed points"
}
close $out
file rename -force $::env(SOURCES_TOML).tmp $::env(SOURCES_TOML)
