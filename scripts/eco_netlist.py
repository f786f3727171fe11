#!/usr/bin/env python3
"""Writes a synthesized patch netlist as Tcl lists for the change stage (flow/change/apply.tcl)."""

import argparse
import json
import re
import sys


def bits(declaration):
    """Port or wire names of one declaration line, bus bits expanded."""
    match = re.match(r'\s*(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.+);', declaration)
    if not match:
        return None, []
    kind, _, high, low, names = match.groups()
    result = []
    for name in names.split(','):
        name = name.strip()
        if high is None:
            result.append(name)
        else:
            step = -1 if int(high) >= int(low) else 1
            for index in range(int(high), int(low) + step, step):
                result.append(f'{name}[{index}]')
    return kind, result


def parse(text):
    body = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule', text, re.S)
    if not body:
        raise SystemExit('eco_netlist: no module in the patch netlist')
    top, _, rest = body.groups()
    ports = []
    cells = []
    for statement in rest.split(';'):
        statement = ' '.join(statement.split())
        if not statement:
            continue
        kind, names = bits(statement + ';')
        if kind in ('input', 'output'):
            ports.extend((name, 'in' if kind == 'input' else 'out') for name in names)
            continue
        if kind == 'wire':
            continue
        if statement.startswith('assign'):
            raise SystemExit(f'eco_netlist: assignment in the patch netlist: {statement}')
        cell = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement)
        if not cell:
            raise SystemExit(f'eco_netlist: unparsed statement: {statement}')
        master, name, pins = cell.groups()
        name = name[1:] if name.startswith('\\') else name
        connections = []
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)', pins):
            net = net.strip()
            net = net[1:] if net.startswith('\\') else net
            connections.append((pin, net))
        if not connections:
            raise SystemExit(f'eco_netlist: cell {name} has no connections')
        cells.append((name, master, connections))
    return top, ports, cells


def braced(word):
    if re.search(r'[{}\\]', word):
        raise SystemExit(f'eco_netlist: name {word} cannot be braced')
    return '{' + word + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--chains', help='scan chains of the base layout (JSON)')
    args = parser.parse_args()
    with open(args.netlist) as stream:
        top, ports, cells = parse(stream.read())
    if not cells:
        raise SystemExit('eco_netlist: the patch netlist has no cells')
    lines = [f'# written by scripts/eco_netlist.py from {args.netlist}', f'set patch_top {top}', 'set patch_ports {']
    lines += [f'  {braced(name)} {direction}' for name, direction in ports]
    lines += ['}', 'set patch_cells {']
    for name, master, connections in cells:
        pins = ' '.join(f'{pin} {braced(net)}' for pin, net in connections)
        lines.append(f'  {braced(name)} {master} {{{pins}}}')
    lines.append('}')
    if args.chains:
        with open(args.chains) as stream:
            chains = json.load(stream)['chains']
        lines.append('set base_chains {')
        for chain in chains:
            if chain['length'] != len(chain['flops']):
                raise SystemExit(f'eco_netlist: chain {chain["index"]} length does not match its flops')
            lines.append(f'  {chain["index"]} {{' + ' '.join(braced(name) for name in chain['flops']) + '}')
        lines.append('}')
    with open(args.output, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    print(f'eco_netlist: {len(cells)} cells, {len(ports)} port bits')


if __name__ == '__main__':
    sys.exit(main())
