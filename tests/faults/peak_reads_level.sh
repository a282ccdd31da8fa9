#!/bin/sh
# deliberate test bug: a MAP_PEAK read captures the level of the capture cycle instead of the peak
set -e
file=${ECO_RTL:-build/eco/map_peak/src/rtl}/wrp_gate_ctrl.v
grep -q 'stat_data <= {map_peak, field_active,' "$file"
sed -i 's/stat_data <= {map_peak, field_active,/stat_data <= {map_level, field_active,/' "$file"
