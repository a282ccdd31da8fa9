#!/bin/sh
# deliberate test bug: ID gives the revision of release 1.0, 0x01
set -e
file=${ECO_RTL:-build/eco/map_peak/src/rtl}/wrp_regs.v
grep -q "WORD_ID: *read_word = {16'h5752, TAP_COUNT, 8'h02};" "$file"
sed -i "s/\(WORD_ID: *read_word = {16'h5752, TAP_COUNT, \)8'h02};/\18'h01};/" "$file"
