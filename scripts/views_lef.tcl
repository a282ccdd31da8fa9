read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "the die does not start at the origin"
}

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

proc rect {box} {
    return "RECT [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] ;"
}

# antenna areas of the kit's cells, which the flow's merged LEF leaves out
set antenna {}
set channel [open $::env(VIEWS_CELL_LEF)]
while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> cell]} {
        continue
    }
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
        continue
    }
    if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([\d.]+)\s*;} $line -> kind area]} {
        dict set antenna $cell $pin $kind $area
    }
}
close $channel

proc antenna_area {net kind io} {
    set total 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne $io} {
            continue
        }
        set cell [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $::antenna $cell $pin $kind]} {
            set total [expr {$total + [dict get $::antenna $cell $pin $kind]}]
        }
    }
    return $total
}

set text {}
lappend text "# cobarin_wrp abstract from $::env(VIEWS_ODB)" \
    "# commit $::env(VIEWS_COMMIT)" \
    "VERSION 5.8 ;" \
    "BUSBITCHARS \"\[\]\" ;" \
    "DIVIDERCHAR \"/\" ;" \
    "UNITS" \
    "  DATABASE MICRONS $dbu ;" \
    "END UNITS" \
    "" \
    "MACRO cobarin_wrp" \
    "  CLASS BLOCK ;" \
    "  ORIGIN 0 0 ;" \
    "  FOREIGN cobarin_wrp 0 0 ;" \
    "  SIZE [um $width] BY [um $height] ;"

# signal pins as placed, and the supply pins where the met5 straps meet the
# west and east edges; the rest of each strap stays under the obstruction
set cutouts {}
set bterms {}
foreach bterm [$block getBTerms] {
    dict set bterms [$bterm getName] $bterm
}
foreach name [lsort -dictionary [dict keys $bterms]] {
    set bterm [dict get $bterms $name]
    set type [$bterm getSigType]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$type in {POWER GROUND}} {
                if {$layer ne "met5" || ([$box xMin] > 0 && [$box xMax] < $width)} {
                    continue
                }
                if {[$box xMax] - [$box xMin] >= $width / 2} {
                    continue
                }
            }
            dict lappend shapes $layer $corners
        }
    }
    if {![dict size $shapes]} {
        error "pin $name has no shape on the edge"
    }
    lappend text "  PIN $name"
    switch [$bterm getIoType] {
        INPUT {
            lappend text "    DIRECTION INPUT ;"
            set area [antenna_area [$bterm getNet] GATE INPUT]
            if {$area > 0} {
                lappend text "    ANTENNAGATEAREA [format %.4f $area] ;"
            }
        }
        OUTPUT {
            lappend text "    DIRECTION OUTPUT ;"
            set area [antenna_area [$bterm getNet] DIFF OUTPUT]
            if {$area > 0} {
                lappend text "    ANTENNADIFFAREA [format %.4f $area] ;"
            }
        }
        default {
            lappend text "    DIRECTION INOUT ;"
        }
    }
    lappend text "    USE $type ;" "    PORT"
    dict for {layer boxes} $shapes {
        lappend text "      LAYER $layer ;"
        foreach box $boxes {
            lappend text "        [rect $box]"
            dict lappend cutouts $layer $box
        }
    }
    lappend text "    END" "  END $name"
}

# The obstruction covers the whole outline on every routing layer that the
# block uses, met5 included because of the supply straps, so that the parent
# routes over nothing. Each pin keeps a gap of the layer's spacing around it,
# or the obstruction would close it off from outside.
proc clip {box} {
    lassign $box x0 y0 x1 y1
    list [expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, $::width)}] [expr {min($y1, $::height)}]
}

lappend text "  OBS"
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    set space [$layer getSpacing]
    set holes {}
    if {[dict exists $cutouts $name]} {
        foreach box [dict get $cutouts $name] {
            lassign $box x0 y0 x1 y1
            lappend holes [clip [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]]
        }
    }

    # the outline less the holes, in vertical slabs between hole edges
    set xs [list 0 $width]
    foreach hole $holes {
        lappend xs [lindex $hole 0] [lindex $hole 2]
    }
    set xs [lsort -integer -unique $xs]
    set pieces {}
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole x0 y0 x1 y1
            if {$x0 < $right && $x1 > $left} {
                lappend spans [list $y0 $y1]
            }
        }
        set bottom 0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$y0 > $bottom} {
                lappend pieces [list $left $bottom $right $y0]
            }
            set bottom [expr {max($bottom, $y1)}]
        }
        if {$bottom < $height} {
            lappend pieces [list $left $bottom $right $height]
        }
    }

    # slabs with the same vertical extent side by side become one
    set merged {}
    foreach piece [lsort -integer -index 0 [lsort -integer -index 3 [lsort -integer -index 1 $pieces]]] {
        lassign $piece x0 y0 x1 y1
        set key [list $y0 $y1]
        if {[dict exists $merged $key] && [lindex [dict get $merged $key] end 2] == $x0} {
            set runs [dict get $merged $key]
            lset runs end 2 $x1
            dict set merged $key $runs
        } else {
            dict lappend merged $key $piece
        }
    }
    lappend text "    LAYER $name ;"
    dict for {key runs} $merged {
        foreach piece $runs {
            lappend text "      [rect $piece]"
        }
    }
}
lappend text "  END" "END cobarin_wrp" "" "END LIBRARY"

set channel [open $::env(VIEWS_OUT).tmp w]
puts $channel [join $text \n]
close $channel
file rename -force $::env(VIEWS_OUT).tmp $::env(VIEWS_OUT)
