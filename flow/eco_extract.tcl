read_db $::env(EXTRACT_ODB)

# cut resistances of the kit's nominal technology LEF, as sign-off extracts;
# the platform's LEF gives lower ones for via3 and via4
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
