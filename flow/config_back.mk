# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/clock.tcl
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 100
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antenna.tcl

