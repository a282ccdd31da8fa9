read_db $::env(VIEWS_ODB)

# the kit's via resistances, which the technology LEF leaves out or rounds
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)

# with nothing extracted, as from an unrouted block, write_spef only reports
# and leaves any earlier file in place
file delete $::env(VIEWS_OUT)
write_spef $::env(VIEWS_OUT)
if {![file exists $::env(VIEWS_OUT)]} {
    error "nothing extracted from $::env(VIEWS_ODB)"
}
