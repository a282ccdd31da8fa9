read_db $::env(VIEWS_ODB)

# the Liberty views give the macros' pins as buses
foreach liberty $::env(VIEWS_LIBERTY) {
    read_liberty $liberty
}

# fill, tap and decap cells have supply pins only
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical_cells [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_cells $::env(VIEWS_OUT).tmp

# provenance
set channel [open $::env(VIEWS_OUT).tmp]
set text [read $channel]
close $channel
set channel [open $::env(VIEWS_OUT).tmp w]
puts $channel "// cobarin_wrp netlist from $::env(VIEWS_ODB)"
puts $channel "// commit $::env(VIEWS_COMMIT)"
puts -nonewline $channel $text
close $channel
file rename -force $::env(VIEWS_OUT).tmp $::env(VIEWS_OUT)
