read_db $::env(VIEWS_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)

# with nothing extracted, as from an unrouted block, write_spef only reports
# and leaves any earlier file in place
file delete $::env(VIEWS_OUT)
write_spef $::env(VIEWS_OUT)
if {![file exists $::env(VIEWS_OUT)]} {
    error "nothing extracted from $::env(VIEWS_ODB)"
}
