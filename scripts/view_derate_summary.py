#!/usr/bin/env python3
# ============================================================================
# view_derate_summary.py
# Compares a partition timing view with scripts/view_derate_gap.tcl's table
# ============================================================================
"""Reads the setup_rising and hold_rising constraints of each input pin of a
partition Liberty view (the largest value of each arc) and the table that
scripts/view_derate_gap.tcl wrote at the same corner. Prints how far the
view lies from the table's timing without derates (its largest difference
over all ports), and the range of the gap between the derated and the
derate-free requirement for setup and for hold, each with its port.

    view_derate_summary.py pol_part_slow.lib gap_slow.txt

A port that the table marks "na" (no timed path) is counted and left out. A
line that cannot be read, a port that the view does not have, or no port
left at all is an error.
"""
import re
import sys


def view_checks(path):
    text = open(path).read()
    checks = {}
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        for arc in re.finditer(r'timing\(\)\s*\{(.*?)\n      \}', pin.group(2), re.S):
            kind = re.search(r'timing_type : (\w+);', arc.group(1))
            if not kind or kind.group(1) not in ('setup_rising', 'hold_rising'):
                continue
            values = [float(v) for v in re.findall(r'values\("([-0-9.eE+]+)"\)', arc.group(1))]
            if not values:
                sys.exit(f'{path}: {pin.group(1)} has a {kind.group(1)} arc without values')
            checks.setdefault(pin.group(1), {})[kind.group(1)] = max(values)
    return checks


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    checks = view_checks(sys.argv[1])
    rows, skipped, off = [], 0, 0.0
    for number, line in enumerate(open(sys.argv[2]), 1):
        if line.startswith('#') or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f'{sys.argv[2]}:{number}: unread line: {line.rstrip()}')
        port, values = fields[0], fields[1:]
        if 'na' in values:
            skipped += 1
            continue
        try:
            setup_d, hold_d, setup_p, hold_p = (float(v) for v in values)
        except ValueError:
            sys.exit(f'{sys.argv[2]}:{number}: unread line: {line.rstrip()}')
        if port not in checks:
            sys.exit(f'{sys.argv[1]}: no setup or hold arc at {port}')
        view = checks[port]
        for kind, plain in (('setup_rising', setup_p), ('hold_rising', hold_p)):
            if kind in view:
                off = max(off, abs(view[kind] - plain))
        rows.append((port, setup_d - setup_p, hold_d - hold_p))
    if not rows:
        sys.exit(f'{sys.argv[2]}: no port with timed paths')
    print(f'{len(rows)} ports timed, {skipped} without a timed path')
    print(f'view against the derate-free timing: largest difference {off:.4f} ns')
    for label, index in (('setup', 1), ('hold', 2)):
        low = min(rows, key=lambda r: r[index])
        high = max(rows, key=lambda r: r[index])
        print(f'{label} gap (derated less derate-free): {low[index]:.3f} ns ({low[0]}) '
              f'to {high[index]:.3f} ns ({high[0]})')


if __name__ == '__main__':
    main()
