#!/usr/bin/env python3
"""The integration notes' model figures of one timing view.

    model_figures.py VIEW.lib

For each group of pins: the largest setup and hold constraint of either edge,
and the longest and shortest clock to output of either edge at 20 fF (the
fourth point of the output load index, which must be 0.02 pF). The exit
status is 1 when a group has no pin or no arc in the view.
"""
import re
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from compare_liberty import tables  # noqa: E402

GROUPS = [
    ('fm_rsp_valid, fm_rsp_data', r'fm_rsp_(valid|data\[\d+\])', 'check'),
    ('fm_req_ready', r'fm_req_ready', 'check'),
    ('fm_req_valid, fm_req_addr', r'fm_req_(valid|addr\[\d+\])', 'output'),
    ('map_*', r'map_\w+(\[\d+\])?', 'check'),
    ('out_*', r'out_\w+(\[\d+\])?', 'output'),
    ('cfg_req, cfg_we, cfg_addr, cfg_wdata', r'cfg_(req|we|addr\[\d+\]|wdata\[\d+\])', 'check'),
    ('cfg_ack, cfg_rdata', r'cfg_(ack|rdata\[\d+\])', 'output'),
    ('scan_in', r'scan_in\[\d+\]', 'check'),
    ('scan_out', r'scan_out\[\d+\]', 'output'),
]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    text = open(path).read()
    index = re.search(r'lu_table_template\s*\(\s*output_load\s*\)\s*\{[^}]*index_1\s*\(\s*"([^"]*)"', text)
    if not index or abs(float(index.group(1).split(',')[3]) - 0.02) > 1e-9:
        sys.exit(f'model_figures: {path}: the fourth output load is not 0.02 pF')
    arcs = tables(path)
    for label, pattern, kind in GROUPS:
        keys = [k for k in arcs if re.fullmatch(pattern, k[0])]
        if kind == 'check':
            setup = [max(arcs[k]) for k in keys if k[2] == 'setup_rising']
            hold = [max(arcs[k]) for k in keys if k[2] == 'hold_rising']
            if not hold:
                sys.exit(f'model_figures: {path}: no hold arc on {label}')
            line = f'hold {max(hold):.3f} ns'
            if setup:
                line = f'setup {max(setup):.3f} ns, ' + line
            print(f'{label}: {line}')
        else:
            delays = [arcs[k][3] for k in keys if k[2] in ('rising_edge', 'falling_edge')
                      and k[3] in ('cell_rise', 'cell_fall')]
            if not delays:
                sys.exit(f'model_figures: {path}: no clock-to-output arc on {label}')
            print(f'{label}: clock to output {max(delays):.3f} / {min(delays):.3f} ns')


main()
