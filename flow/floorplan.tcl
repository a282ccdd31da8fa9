# scan flops replace plain flops before placement, so that placement and the
# clock tree see the final cells
set_dft_config -clock_mixing no_mix
scan_replace

source $::env(FLOW_DIR)/pins.tcl
