set shift_period 50.0

# clocks
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_vid -period $shift_period [get_ports clk_vid]
create_clock -name clk_cfg -period $shift_period [get_ports clk_cfg]
set_clock_uncertainty -setup 0.4 [get_clocks {clk_core clk_vid}]
set_clock_uncertainty -setup 1.2 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan shift with every clock gate open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports {scan_en test_mode}]

# drivers and loads
set clock_ports [get_ports {clk_core clk_vid clk_cfg}]
set data_inputs [get_ports {fm_* map_* cfg_* rst_* scan_* test_mode}]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]
set_max_transition 0.75 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

source /opt/signoff/sdc.tcl

# scan chains by clock: six on clk_core, one on clk_vid, one on clk_cfg
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_vid clk_cfg}
for {set chain 0} {$chain < 8} {incr chain} {
    set outside [at_mean_arrival [lindex $chain_clocks $chain]]
    set_input_delay {*}$outside -max 10.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 10.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# functional ports, held or toggled by the tester at the shift rate
set outside [at_mean_arrival clk_core]
set fm_inputs [get_ports {fm_req_ready fm_rsp_valid fm_rsp_data[*]}]
set fm_outputs [get_ports {fm_req_valid fm_req_addr[*]}]
set_input_delay {*}$outside -max 10.0 $fm_inputs
set_input_delay {*}$outside -min 0.0 $fm_inputs
set_output_delay {*}$outside -max 10.0 $fm_outputs
set_output_delay {*}$outside -min 0.0 $fm_outputs

set outside [at_mean_arrival clk_vid]
set map_inputs [get_ports {map_data[*] map_valid map_line_start map_field_start}]
set out_outputs [get_ports {out_data[*] out_valid out_line_start out_field_start}]
set_input_delay {*}$outside -max 10.0 $map_inputs
set_input_delay {*}$outside -min 0.0 $map_inputs
set_output_delay {*}$outside -max 10.0 $out_outputs
set_output_delay {*}$outside -min 0.0 $out_outputs

set outside [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max 10.0 $cfg_inputs
set_input_delay {*}$outside -min 0.0 $cfg_inputs
set_output_delay {*}$outside -max 10.0 $cfg_outputs
set_output_delay {*}$outside -min 0.0 $cfg_outputs

# resets
# in shift the reset pins reach the flops directly and are held inactive by the
# tester; they stay asynchronous, so only their delay is bounded, at one period
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_core_n rst_vid_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_vid_n rst_cfg_n}]

# clock-domain crossings
# chains never mix clocks, and the functional crossings that stay active in shift
# are Gray pointers, synchronized levels or buses that they qualify; the delay is
# bounded at one period
foreach {launch capture} {clk_vid clk_core clk_core clk_vid clk_cfg clk_core clk_core clk_cfg} {
    set_max_delay $shift_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
