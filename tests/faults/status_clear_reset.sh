#!/bin/sh
# deliberate test bug: the status clear bits are cleared by the clk_cfg reset again, so that a reset just
# before the core takes a request changes them while the core samples them
set -e
file=${ECO_RTL:-build/eco/map_peak/src/rtl}/wrp_regs.v
perl -0 -i -pe 's/    always \@\(posedge clk_cfg\) begin\n        if \(access && core_access && core_running && stat_idle\)\n            stat_clear <=/    always \@(posedge clk_cfg or negedge cfg_rst_n) begin\n        if (!cfg_rst_n)\n            stat_clear <= 3\x27b000;\n        else if (access && core_access && core_running && stat_idle)\n            stat_clear <=/ or die "no match\n"' "$file"
