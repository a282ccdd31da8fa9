#!/bin/sh
# deliberate test bug: the map FIFO peak restarts at every status capture, not only at a MAP_PEAK read
set -e
file=${ECO_RTL:-build/eco/map_peak/src/rtl}/wrp_gate_ctrl.v
grep -q 'peak_restart = stat_take && stat_clear\[2\];' "$file"
sed -i 's/peak_restart = stat_take && stat_clear\[2\];/peak_restart = stat_take;/' "$file"
