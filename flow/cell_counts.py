#!/usr/bin/env python3
"""cell_counts.py NETLIST LIBERTY...: standard cells and their area by top-level unit, and inside the largest."""

import re
import sys
from collections import defaultdict


def cell_areas(paths):
    areas = {}
    for path in paths:
        name = None
        for line in open(path):
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and name and name not in areas:
                areas[name] = float(found.group(1))
    return areas


def main():
    netlist, *libraries = sys.argv[1:]
    areas = cell_areas(libraries)
    count = defaultdict(int)
    area = defaultdict(float)
    macros = defaultdict(int)
    inner = defaultdict(lambda: defaultdict(int))
    for line in open(netlist):
        found = re.match(r"\s*(sky130_\w+)\s+(\\\S+|[\w$]+)\s*\(", line)
        if not found:
            continue
        cell, instance = found.groups()
        instance = instance.lstrip("\\")
        unit = re.split(r"[./\[]", instance)[0] if re.search(r"[./]", instance) else "trg"
        if cell.startswith("sky130_sram"):
            macros[unit] += 1
            continue
        count[unit] += 1
        area[unit] += areas.get(cell, 0.0)
        parts = instance.split(".")
        inner[unit][re.sub(r"\[.*", "", parts[1]) if len(parts) > 2 else "(own)"] += 1
    total = sum(count.values())
    print(f"{'unit':32s} {'cells':>8s} {'area um2':>12s}")
    for unit in sorted(count, key=lambda name: -count[name]):
        print(f"{unit:32s} {count[unit]:8d} {area[unit]:12.0f}")
        if count[unit] > total / 4:
            for name, cells in sorted(inner[unit].items(), key=lambda item: -item[1]):
                print(f"  {name:30s} {cells:8d}")
    print(f"{'total':32s} {total:8d} {sum(area.values()):12.0f}")
    print(f"macros: {sum(macros.values())}")


if __name__ == "__main__":
    main()
