#!/usr/bin/env python3
"""Nets between placement units of a flat netlist, and the wires that an assignment of units to
regions sends across each lane-zone boundary."""
import argparse
import collections
import re
import sys

CELL = re.compile(r'^\s*(sky130_\w+)\s+(\S+)\s*\(')
PIN = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'HI', 'LO'}
# a net of more cells than this gives no votes to the glue cells on it, unless a glue cell drives it
WIDE_NET = 24


def read_netlist(path, outputs=None):
    cells = []
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r'^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.S | re.M):
        master, name, body = match.groups()
        name = name.lstrip('\\')
        nets = []
        for pin, net in PIN.findall(body):
            net = net.strip()
            if net and not net.startswith("1'b") and not net.startswith("{"):
                nets.append(net.lstrip('\\').strip())
                if outputs is not None and pin in OUTPUT_PINS:
                    outputs.setdefault(name, []).append(nets[-1])
        cells.append((master, name, nets))
    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output)\s+(\[[^\]]+\])?\s*([^;]+);', text, re.M):
        for port in names.split(','):
            port = port.strip()
            if width:
                high, low = (int(v) for v in width.strip('[]').split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{port}[{bit}]'] = port
            else:
                ports[port] = port
    return cells, ports


def load_units(path):
    units = []
    with open(path) as handle:
        for line in handle:
            line = line.split('#')[0].strip()
            if line:
                unit, region, pattern = line.split(None, 2)
                units.append((unit, region, re.compile(pattern)))
    return units


def classify(name, units):
    for unit, region, pattern in units:
        if pattern.match(name):
            return unit, region
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('units', help='lines of: unit region regex-on-instance-name (first match wins)')
    parser.add_argument('--pairs', type=int, default=40)
    parser.add_argument('--assign', help='write the unit of every cell to this file')
    args = parser.parse_args()
    outputs = {}
    cells, ports = read_netlist(args.netlist, outputs)
    units = load_units(args.units)
    region_of = {unit: region for unit, region, _ in units}
    net_units = collections.defaultdict(set)
    unmatched = collections.Counter()
    cell_unit = {}
    for master, name, nets in cells:
        unit, region = classify(name, units)
        if unit is None:
            unmatched[name.rsplit('.', 1)[0]] += 1
            continue
        cell_unit[name] = unit
    # glue cells that synthesis left in a common parent join the unit that most of their nets reach; a
    # glue cell that drives a wide net, such as a regional reset stage's scan bypass, joins the unit of
    # most of that net's cells, since its inputs alone sent the east stage's bypass to the west region
    net_cells = collections.defaultdict(list)
    for master, name, nets in cells:
        for net in nets:
            net_cells[net].append(name)
    glue = [(name, nets) for master, name, nets in cells if region_of.get(cell_unit.get(name)) == 'auto']
    for _ in range(4):
        for name, nets in glue:
            votes = collections.Counter()
            for net in outputs.get(name, []):
                if len(net_cells[net]) > WIDE_NET:
                    for other in net_cells[net]:
                        unit = cell_unit.get(other)
                        if other != name and unit and region_of[unit] != 'auto':
                            votes[unit] += 1
            for net in nets:
                if len(net_cells[net]) > WIDE_NET:
                    continue
                for other in net_cells[net]:
                    unit = cell_unit.get(other)
                    if other != name and unit and region_of[unit] != 'auto':
                        votes[unit] += 1
            if votes:
                cell_unit[name] = votes.most_common(1)[0][0]
    left = sum(1 for name, _ in glue if region_of[cell_unit[name]] == 'auto')
    print(f'glue cells {len(glue)}, left unplaced {left}')
    if args.assign:
        with open(args.assign, 'w') as handle:
            for master, name, nets in cells:
                if name in cell_unit and not master.startswith('sky130_sram'):
                    handle.write(f'{cell_unit[name]} {name}\n')
    for master, name, nets in cells:
        if name in cell_unit:
            for net in nets:
                net_units[net].add(cell_unit[name])
    for net, units_on_net in net_units.items():
        if net in ports:
            port = ports[net]
            unit, region = classify('port:' + port, units)
            if unit:
                units_on_net.add(unit)
    if unmatched:
        print('unmatched cells by parent:', file=sys.stderr)
        for parent, count in unmatched.most_common(20):
            print(f'  {count:6d} {parent}', file=sys.stderr)
        sys.exit(1)
    order = ['west', 'lane', 'east']
    pairs = collections.Counter()
    crossings = collections.Counter()
    crossing_pairs = {('west', 'lane'): collections.Counter(), ('lane', 'east'): collections.Counter()}
    for net, units_on_net in net_units.items():
        if len(units_on_net) < 2:
            continue
        for a in units_on_net:
            for b in units_on_net:
                if a < b:
                    pairs[(a, b)] += 1
        regions = {region_of[u] for u in units_on_net} & set(order)
        if not regions:
            continue
        sides = [order.index(r) for r in regions]
        if min(sides) == 0 and max(sides) >= 1:
            crossings['west'] += 1
            key = tuple(sorted(u for u in units_on_net))
            crossing_pairs[('west', 'lane')][key] += 1
        if min(sides) <= 1 and max(sides) == 2:
            crossings['east'] += 1
            key = tuple(sorted(u for u in units_on_net))
            crossing_pairs[('lane', 'east')][key] += 1
    print(f'cells {len(cells)}, nets between units {sum(1 for u in net_units.values() if len(u) > 1)}')
    for boundary, counter in crossing_pairs.items():
        print(f'\n{boundary[0]}/{boundary[1]} boundary: {sum(counter.values())} nets')
        for key, count in counter.most_common(args.pairs):
            print(f'  {count:5d}  ' + ' '.join(f'{u}({region_of[u]})' for u in key))


if __name__ == '__main__':
    main()
