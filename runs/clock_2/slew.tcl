read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib [glob build/flow/views/*.lib] { read_liberty $lib }
read_db $::env(TRY_DB)
read_sdc $::env(TRY_SDC)
source flow/rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set over 0; set worst 0; set n 0; set wp ""
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match *u_gate* [get_full_name $pin]]} continue
  set s [get_property $pin slew_max]
  incr n
  if {$s > 0.150} { incr over }
  if {$s > $worst} { set worst $s; set wp [get_full_name $pin] }
}
puts "CLK pins $n, over 150 ps: $over, worst $worst at $wp"
set hist [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set s [get_property $pin slew_max]
  dict incr hist [expr {int($s*20)*50}]
}
puts [lsort -integer -stride 2 $hist]
