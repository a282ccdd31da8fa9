# openroad -exit flow/picture.tcl with PICTURE_ODB and PICTURE_SHAPES set
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_SHAPES) w]

proc box {out kind rect} {
    puts $out "$kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}

box $out die [$block getDieArea]
box $out core [$block getCoreArea]
foreach blockage [$block getBlockages] {
    box $out blockage [$blockage getBBox]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        box $out macro [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                box $out macro_pin [$iterm getBBox]
            }
        }
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        continue
    } elseif {[$inst isPlaced]} {
        box $out cell [$inst getBBox]
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set kind [expr {[[$bterm getNet] getSigType] eq "SIGNAL" ? "pin" : "supply_pin"}]
        foreach shape [$bpin getBoxes] {
            box $out $kind $shape
        }
    }
}
close $out
