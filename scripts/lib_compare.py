#!/usr/bin/env python3
"""Port figures of two Liberty views of the block: pin capacitance and the first entry of each
timing table (smallest slew and load), with the differences over 0.5 ps and 1%."""

import argparse
import re
import sys


def figures(path):
    text = open(path).read()
    result = {}
    pins = list(re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text))
    if not pins:
        raise SystemExit(f'lib_compare: no pin in {path}')
    for number, match in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        body = text[match.end():end]
        pin = match.group(1)
        capacitance = re.search(r'^\s*capacitance\s*:\s*([-\d.eE]+)', body, re.M)
        if capacitance:
            result[(pin, 'capacitance', '')] = float(capacitance.group(1))
        for timing in re.finditer(r'timing\(\)\s*\{(.*?)\n      \}', body, re.S):
            group = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r'timing_type\s*:\s*(\w+)', group)
            kind = kind.group(1) if kind else 'combinational'
            when = re.search(r'when\s*:\s*"([^"]+)"', group)
            for table in re.finditer(r'(\w+)\((\w+)\)\s*\{\s*(?:index_\d\("[^"]*"\);\s*)*values\("([-\d.eE]+)', group):
                key = (pin, f'{kind} {table.group(1)}', (related.group(1) if related else '') + (f' when {when.group(1)}' if when else ''))
                result[key] = float(table.group(3))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('--ps', type=float, default=0.5)
    parser.add_argument('--percent', type=float, default=1.0)
    args = parser.parse_args()
    old = figures(args.old)
    new = figures(args.new)
    missing = sorted(set(old) ^ set(new))
    differ = []
    for key in sorted(set(old) & set(new)):
        before, after = old[key], new[key]
        change = after - before
        if abs(change) > args.ps and abs(change) > args.percent / 100 * max(abs(before), abs(after)):
            differ.append((key, before, after, change))
    print(f'{args.old} against {args.new}: {len(old)} figures, {len(differ)} differ by over '
          f'{args.ps} ps and {args.percent}%, {len(missing)} in one file only')
    for key in missing:
        print(f'only in {"old" if key in old else "new"}: {key}')
    for (pin, kind, related), before, after, change in differ:
        print(f'{pin:24s} {kind:40s} {related:20s} {before:10.2f} {after:10.2f} {change:+9.2f}')
    return 1 if missing else 0


if __name__ == '__main__':
    sys.exit(main())
