#!/bin/sh
# deliberate test bug: the level counts while the core sees clk_vid in reset, when the pointers clear apart
set -e
file=${ECO_RTL:-build/eco/map_peak/src/rtl}/wrp_gate_ctrl.v
grep -q "map_level = core_vid_running ? map_level_raw : 6'd0;" "$file"
sed -i "s/map_level = core_vid_running ? map_level_raw : 6'd0;/map_level = map_level_raw;/" "$file"
