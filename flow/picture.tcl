# openroad -exit flow/picture.tcl with PICTURE_ODB and PICTURE_SHAPES set
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_SHAPES) w]

proc box {out kind rect} {
    puts $out "$kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}

set clock_cells {}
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
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
        continue
    } elseif {[regexp {clkbuf|clkinv|clkdly|sdlclkp} [$master getName]]} {
        lappend clock_cells [$inst getBBox]
    } elseif {[$inst isPlaced]} {
        box $out cell [$inst getBBox]
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set kind [expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? "supply_pin" : "pin"}]
        foreach shape [$bpin getBoxes] {
            box $out $kind $shape
        }
    }
}
foreach rect $clock_cells {
    box $out clock $rect
}
close $out
