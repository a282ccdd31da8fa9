read_db $::env(VIEWS_ODB)

# one corner only: with several loaded, the model takes the slowest delays at
# every corner and the fast view would hide hold misses
foreach liberty $::env(VIEWS_LIBERTY) {
    read_liberty $liberty
}

# parasitics
switch $::env(VIEWS_PARASITICS) {
    extracted {
        read_spef $::env(VIEWS_SPEF)
    }
    placement {
        source $::env(VIEWS_LAYER_RC)
        estimate_parasitics -placement
    }
    default {
        error "VIEWS_PARASITICS is extracted or placement, not $::env(VIEWS_PARASITICS)"
    }
}

# functional constraints without input drivers: the model would add the clock
# port's driver to every arc, and the parent has drivers of its own
proc set_driving_cell {args} {}
set ::clock_tree_built $::env(VIEWS_CLOCK_TREE)
source $::env(VIEWS_SDC)

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name cobarin_wrp $::env(VIEWS_OUT)
