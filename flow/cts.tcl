# port budgets count from the built tree, so the constraints are read again
# before timing repair
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

source $::env(FLOW_DIR)/clock_balance.tcl

# the gate copies spread each enable net over its region
repair_design_helper
repair_timing_helper
source $::env(FLOW_DIR)/padding.tcl
detailed_placement
check_placement -verbose
