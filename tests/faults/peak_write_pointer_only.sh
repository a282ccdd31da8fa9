#!/bin/sh
# deliberate test bug: the level is the synchronized write pointer alone, without the read pointer
set -e
file=${ECO_RTL:-build/eco/map_peak/src/rtl}/wrp_gate_ctrl.v
grep -q 'map_level_raw = gray_to_binary(map_wr_gray_sync) - gray_to_binary(map_rd_gray);' "$file"
sed -i 's/map_level_raw = gray_to_binary(map_wr_gray_sync) - gray_to_binary(map_rd_gray);/map_level_raw = gray_to_binary(map_wr_gray_sync);/' "$file"
