#!/bin/sh
# deliberate test bug: a MAP_PEAK read never restarts the peak, so it only rises until a clk_core reset
set -e
file=${ECO_RTL:-build/eco/map_peak/src/rtl}/wrp_gate_ctrl.v
grep -q 'peak_restart = stat_take && stat_clear\[2\];' "$file"
sed -i "s/peak_restart = stat_take && stat_clear\[2\];/peak_restart = 1'b0;/" "$file"
