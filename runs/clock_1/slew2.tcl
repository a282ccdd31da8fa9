source runs/clock_1/slew.tcl
set rows {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk0] [get_pins -hierarchical */clk1] [get_pins -hierarchical */GATE_N] [get_pins -hierarchical */CLK_N]] {
  set s [get_property $pin slew_max]
  if {$s > 0.150} { lappend rows [list $s [get_full_name $pin]] }
}
foreach r [lrange [lsort -real -decreasing -index 0 $rows] 0 40] { puts "SLOW $r" }
puts "total over: [llength $rows]"
