read_db $::env(VIEWS_ODB)

# every layer that holds a shape is blocked over the whole outline, which keeps
# the chip router out of met1 to met4 and off the met5 straps
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)
