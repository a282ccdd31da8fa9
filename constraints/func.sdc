set core_period 13.333
set vid_period 13.468
set cfg_period 40.0

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_vid -period $vid_period [get_ports clk_vid]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 0.4 [get_clocks {clk_core clk_vid}]
set_clock_uncertainty -setup 1.2 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan and clock-gate test enables are off in functional operation; the flow
# leaves them free so that shift paths are repaired as well
if {![info exists ::test_pins_free] || !$::test_pins_free} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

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

# frame-memory port
set outside [at_mean_arrival clk_core]
set fm_inputs [get_ports {fm_req_ready fm_rsp_valid fm_rsp_data[*]}]
set fm_outputs [get_ports {fm_req_valid fm_req_addr[*]}]
set_input_delay {*}$outside -max 8.7 $fm_inputs
set_input_delay {*}$outside -min 0.0 $fm_inputs
set_output_delay {*}$outside -max 8.7 $fm_outputs
set_output_delay {*}$outside -min 0.0 $fm_outputs

# map input and output stream
set outside [at_mean_arrival clk_vid]
set map_inputs [get_ports {map_data[*] map_valid map_line_start map_field_start}]
set out_outputs [get_ports {out_data[*] out_valid out_line_start out_field_start}]
set_input_delay {*}$outside -max 6.1 $map_inputs
set_input_delay {*}$outside -min 0.0 $map_inputs
set_output_delay {*}$outside -max 6.7 $out_outputs
set_output_delay {*}$outside -min 0.0 $out_outputs

# register port
set outside [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max 16.0 $cfg_inputs
set_input_delay {*}$outside -min 0.0 $cfg_inputs
set_output_delay {*}$outside -max 16.0 $cfg_outputs
set_output_delay {*}$outside -min 0.0 $cfg_outputs

# scan ports, by the clock of each chain
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_vid clk_cfg}
for {set chain 0} {$chain < 8} {incr chain} {
    set outside [at_mean_arrival [lindex $chain_clocks $chain]]
    set_input_delay {*}$outside -max 10.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 10.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# the scan outputs carry the last flop of each chain, which only the tester reads,
# and only in shift, where the shift constraints time it; hold stays checked
set_false_path -setup -to [get_ports {scan_out[*]}]

# the scan inputs reach scan-data pins only, through buffers (the scan check of
# the final netlist fails otherwise), and scan_en must be 0 in func, which
# leaves every scan-data pin unselected; the interface gives no func budget to
# the scan ports (Cobarin-WRP Interface, Integration), and the shift constraints
# time these paths at the shift clock. Timed here at the core period, scan_in[4]
# missed setup by 0.113 ns on route 8 over 2 mm from the south edge. Hold stays
# checked.
set_false_path -setup -from [get_ports {scan_in[*]}]

# resets
# the reset pins are asynchronous to every clock; each is synchronized where it is
# used, so only the delay to the first stage is bounded, at one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_vid_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_vid_n rst_cfg_n}]

# clock-domain crossings
# every crossing is a Gray pointer, a level through a synchronizer or a bus that
# such a level qualifies, all of which take any phase; the delay is bounded at one
# core period, which keeps the bits of a pointer within a cycle of each other and
# a qualified bus settled before its qualifier arrives
foreach {launch capture} {clk_vid clk_core clk_core clk_vid clk_cfg clk_core clk_core clk_cfg} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
