#!/usr/bin/env python3
"""Cells added, removed, resized and moved between a start and a final DEF, by purpose."""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)(.*?)(?:\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?\s*;?\s*$')


def components(path):
    cells = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if not inside or not line.lstrip().startswith('-'):
                continue
            match = COMPONENT.match(line)
            if not match:
                raise SystemExit(f'eco_cells: unparsed component line in {path}: {line.strip()}')
            name, master, _, status, x, y, orient = match.groups()
            cells[name] = (master, status, x, y, orient)
    if not cells:
        raise SystemExit(f'eco_cells: no components in {path}')
    return cells


def purpose(name, master):
    """What a cell is for, by the names that the flow's steps give their cells."""
    if master.startswith(('FILLER', 'DECAP', 'TAPCELL')):
        return 'fill'
    if name.endswith('_scan'):
        return 'scan'
    if name.startswith('hold'):
        return 'hold'
    if name.startswith(('clkbuf', 'clkload', 'clk_')) or master.startswith('ICG'):
        return 'clock'
    if name.startswith(('load_slew', 'rebuffer', 'split', 'wire', 'max_cap', 'input', 'output')):
        return 'buffer'
    return 'logic'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start')
    parser.add_argument('final')
    parser.add_argument('--list', action='store_true', help='name every cell added or removed')
    args = parser.parse_args()
    start = components(args.start)
    final = components(args.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    kept = set(start) & set(final)
    resized = sorted(name for name in kept if start[name][0] != final[name][0])
    moved = sorted(name for name in kept if start[name][2:] != final[name][2:])
    by_purpose = collections.Counter(purpose(name, final[name][0]) for name in added)
    removed_by_purpose = collections.Counter(purpose(name, start[name][0]) for name in removed)
    print(f'start {args.start}: {len(start)} cells; final {args.final}: {len(final)} cells')
    for kind in ('logic', 'scan', 'clock', 'hold', 'buffer', 'fill'):
        print(f'{kind:8s} added {by_purpose[kind]:6d}  removed {removed_by_purpose[kind]:6d}')
    print(f'resized {len(resized)}, moved {len(moved)}')
    for name in moved:
        print(f'moved {name} {start[name][0]} {start[name][2:]} -> {final[name][2:]}')
    for name in resized:
        print(f'resized {name} {start[name][0]} -> {final[name][0]}')
    if args.list:
        for name in added:
            print(f'added {purpose(name, final[name][0])} {name} {final[name][0]}')
        for name in removed:
            if purpose(name, start[name][0]) != 'fill':
                print(f'removed {purpose(name, start[name][0])} {name} {start[name][0]}')


if __name__ == '__main__':
    sys.exit(main())
