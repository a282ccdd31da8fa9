source $::env(FLOW_DIR)/padding.tcl

# routing resources: the lower layers carry the cell pins and the macro channels,
# so they are derated more than the upper ones
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4
