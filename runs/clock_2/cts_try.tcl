source runs/clock_1/measure.tcl
set r $::env(TRY_RESULTS)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob build/flow/views/*.lib] { read_liberty $lib }
read_db $r/3_place.odb
set ::env(FLOW_DIR) flow
set ::env(FUNC_SDC) constraints/func.sdc
read_sdc $r/3_place.sdc
source flow/rc.tcl
set_dont_use [get_lib_cells {*lpflow* *probe*}]
if {[info exists ::env(TRY_KEEP_SRAM)]} { source flow/padding.tcl } else { source flow/clock.tcl }
if {[info exists ::env(TRY_PRE)]} { source $::env(TRY_PRE) }
set start [clock seconds]
eval clock_tree_synthesis $::env(TRY_CTS)
puts "CTS took [expr {[clock seconds]-$start}] s"
if {[info exists ::env(TRY_POST)]} { source $::env(TRY_POST) }
set_propagated_clock [all_clocks]
estimate_parasitics -placement
m_report
report_clock_min_period
if {[info exists ::env(TRY_OUT)]} { write_db $::env(TRY_OUT) }
if {[info exists ::env(TRY_REPORT)]} { source $::env(TRY_REPORT) }
