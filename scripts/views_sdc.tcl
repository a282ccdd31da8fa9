read_db $::env(VIEWS_ODB)

# the ports are timed against the mean clock arrival, which needs both
# sign-off corners and their parasitics before the constraints are read
define_corners slow fast
foreach liberty $::env(VIEWS_SLOW_LIBERTY) {
    read_liberty -corner slow $liberty
}
foreach liberty $::env(VIEWS_FAST_LIBERTY) {
    read_liberty -corner fast $liberty
}

# parasitics
switch $::env(VIEWS_PARASITICS) {
    extracted {
        read_spef -corner slow $::env(VIEWS_SLOW_SPEF)
        read_spef -corner fast $::env(VIEWS_FAST_SPEF)
    }
    placement {
        source $::env(VIEWS_LAYER_RC)
        estimate_parasitics -placement
    }
    default {
        error "VIEWS_PARASITICS is extracted or placement, not $::env(VIEWS_PARASITICS)"
    }
}

set ::clock_tree_built $::env(VIEWS_CLOCK_TREE)
source $::env(VIEWS_SDC)

write_sdc -no_timestamp $::env(VIEWS_OUT).tmp

# provenance
set channel [open $::env(VIEWS_OUT).tmp]
set text [read $channel]
close $channel
set channel [open $::env(VIEWS_OUT).tmp w]
puts $channel "# cobarin_wrp constraints from $::env(VIEWS_SDC) on $::env(VIEWS_ODB)"
puts $channel "# commit $::env(VIEWS_COMMIT)"
puts -nonewline $channel $text
close $channel
file rename -force $::env(VIEWS_OUT).tmp $::env(VIEWS_OUT)
