# sram clock pins onto the nearest leaf of their region's tree
if {[info exists ::sram_clock_pins]} {
    set block [ord::get_db_block]
    foreach entry $::sram_clock_pins {
        lassign $entry inst_name pin_name root_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set pin_box [$iterm getBBox]

        # leaf nets are those of the tree that reach a register; the tree
        # builder's dummy loads are no registers
        set leaves {}
        set nets [list [$block findNet $root_name]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            set driver ""
            set reaches_register 0
            foreach term [$net getITerms] {
                if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
                    set driver $term
                    continue
                }
                set load [$term getInst]
                if {[string match clkload* [$load getName]]} {
                    continue
                }
                if {[string match *clkbuf* [[$load getMaster] getName]]} {
                    set next [[$load findITerm X] getNet]
                    if {$next ne "NULL"} {
                        lappend nets $next
                    }
                } else {
                    set reaches_register 1
                }
            }
            if {$reaches_register && $driver ne ""} {
                lappend leaves [list $net [$driver getBBox]]
            }
        }

        set best ""
        foreach leaf $leaves {
            lassign $leaf net driver_box
            set distance [expr {abs([$driver_box xCenter] - [$pin_box xCenter])
                + abs([$driver_box yCenter] - [$pin_box yCenter])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        $iterm connect $best
        puts [format "%s/%s on %s, %.1f um from its driver" $inst_name $pin_name [$best getName] \
            [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
}

