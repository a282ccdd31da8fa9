source $::env(FLOW_DIR)/padding.tcl

# SRAM pins driven from beside them, ahead of the tree so that moved
# registers are clustered where they stand
source $::env(FLOW_DIR)/macro_pins.tcl

# clk_core and clk_vid get their trunks and leaves by script; the tree
# builder, limited to clk_cfg by CTS_ARGS, leaves them as they are
source $::env(FLOW_DIR)/clock_trunk.tcl
