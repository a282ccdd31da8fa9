#!/bin/sh
# deliberate test bug: the captured status data is cleared by the clk_core reset again, so that a reset
# between the capture and the acknowledge changes it while the register side may sample it
set -e
file=${ECO_RTL:-build/eco/map_peak/src/rtl}/wrp_gate_ctrl.v
perl -0 -i -pe 's/    always \@\(posedge clk_core\) begin\n        if \(stat_take\)\n            stat_data <=/    always \@(posedge clk_core or negedge core_rst_n) begin\n        if (!core_rst_n)\n            stat_data <= 73\x27d0;\n        else if (stat_take)\n            stat_data <=/ or die "no match\n"' "$file"
