#!/bin/sh
# deliberate test bug: the map FIFO peak never loads a level and stays 0
set -e
file=${ECO_RTL:-build/eco/map_peak/src/rtl}/wrp_gate_ctrl.v
grep -q 'map_peak <= map_level;' "$file"
sed -i "s/map_peak <= map_level;/map_peak <= 6'd0;/" "$file"
