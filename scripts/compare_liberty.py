#!/usr/bin/env python3
"""Compare two timing models of the same block, arc by arc.

    compare_liberty.py OLD.lib NEW.lib [--over NS] [--summary]

Each value table is keyed by its pin, the arc's related pin, timing type and
the table's name (cell_rise, rise_constraint and so on). The largest change of
each table's values is listed when it is over NS (default 0.001 ns); pins or
tables that only one model has are listed too. With --summary, only the
largest rise and fall of each bus, arc type and related pin are listed.
The exit status is 1 when either file holds no table, or a line of a table
cannot be read.
"""
import re
import sys


def tables(path):
    """Every value table of the model: key -> list of floats."""
    result = {}
    pin = None
    related = timing_type = None
    table = None
    depth = 0
    pin_depth = None
    timing_depth = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
            if match:
                pin, pin_depth = match.group(1), depth
            if re.match(r'timing\s*\(\s*\)\s*\{', text):
                related = timing_type = None
                timing_depth = depth
            match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', text)
            if match:
                related = match.group(1)
            match = re.match(r'timing_type\s*:\s*"?([^";]+)"?\s*;', text)
            if match:
                timing_type = match.group(1)
            match = re.match(r'(\w+)\s*\(\s*[\w]*\s*\)\s*\{', text)
            if match and timing_depth is not None and match.group(1) not in ('timing', 'pin'):
                table = match.group(1)
            if text.startswith('values') and table is not None:
                numbers = re.findall(r'[-+]?\d+\.?\d*(?:[eE][-+]?\d+)?', text[len('values'):])
                if not numbers:
                    sys.exit(f'compare_liberty: {path}:{number}: values without numbers')
                key = (pin, related, timing_type, table)
                result.setdefault(key, []).extend(float(n) for n in numbers)
            depth += text.count('{') - text.count('}')
            if timing_depth is not None and depth <= timing_depth:
                timing_depth = None
                table = None
            if pin_depth is not None and depth <= pin_depth:
                pin, pin_depth = None, None
    if not result:
        sys.exit(f'compare_liberty: {path} holds no value table')
    return result


def main():
    args = sys.argv[1:]
    over = 0.001
    summary = '--summary' in args
    if summary:
        args.remove('--summary')
    buses = {}
    if '--over' in args:
        index = args.index('--over')
        over = float(args[index + 1])
        del args[index:index + 2]
    if len(args) != 2:
        sys.exit(__doc__)
    old, new = tables(args[0]), tables(args[1])
    changed = 0
    for key in sorted(set(old) | set(new), key=lambda k: tuple(str(x) for x in k)):
        name = '%s from %s (%s) %s' % key
        if key not in old or key not in new:
            print(f'only in {"new" if key in new else "old"}: {name}')
            changed += 1
            continue
        if len(old[key]) != len(new[key]):
            print(f'table size differs: {name}')
            changed += 1
            continue
        delta = max(abs(a - b) for a, b in zip(old[key], new[key]))
        signed = max((b - a for a, b in zip(old[key], new[key])), key=abs)
        if summary:
            bus = (re.sub(r'\[\d+\]$', '', key[0]), key[1], key[2])
            low, high = buses.get(bus, (0.0, 0.0))
            buses[bus] = (min(low, signed), max(high, signed))
        if delta > over:
            if not summary:
                print(f'{signed:+.4f} ns  {name}')
            changed += 1
    for bus in sorted(buses, key=lambda k: tuple(str(x) for x in k)):
        low, high = buses[bus]
        if max(-low, high) > over:
            print('%+.4f %+.4f ns  %s from %s (%s)' % (low, high, *bus))
    print(f'compare_liberty: {len(old)} tables in the old model, {len(new)} in the new, '
          f'{changed} changed by more than {over} ns')


if __name__ == '__main__':
    main()
