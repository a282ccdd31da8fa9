# openroad -exit scripts/gated_share.tcl, with GATED_ODB (a placed or routed
# database) and optionally GATED_EDIT (a script run on the database first)
read_db $::env(GATED_ODB)
set block [ord::get_db_block]
if {[info exists ::env(GATED_EDIT)]} {
    source $::env(GATED_EDIT)
}

# follow a clock pin back through buffers to a port or a clock gate
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "port [$bterm getName]"
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "*sdlclkp*" $master] || [string match "*dlclkp*" $master]} {
            return "gate [$inst getName]"
        }
        set input ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
                set input $candidate
            }
        }
        if {$input eq ""} {
            return ""
        }
        set iterm $input
    }
    return ""
}

# flops of clk_core, behind a gate or not
set gated 0
set ungated 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match "*clkp*" [$master getName]]} {
        continue
    }
    set clock_pin ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK CLK_N}} {
            set clock_pin $iterm
        }
    }
    if {$clock_pin eq ""} {
        continue
    }
    set root [clock_root $clock_pin]
    if {$root eq "port clk_core"} {
        incr ungated
    } elseif {[string match "gate *" $root]} {
        incr gated
    } elseif {$root eq ""} {
        lappend unknown [$inst getName]
    }
}

set total [expr {$gated + $ungated}]
if {$total == 0 || [llength $unknown]} {
    puts "GATED SHARE FAIL: $total clk_core flops found, [llength $unknown] clock pins not traced [lrange $unknown 0 2]"
    exit 1
}
set share [expr {100.0 * $gated / $total}]
puts [format "clk_core flops %d, behind a regional gate %d, ungated %d, share %.1f%%" $total $gated $ungated $share]
if {$share < 85.0} {
    puts "GATED SHARE FAIL: below 85%"
    exit 1
}
puts "GATED SHARE PASS"
