#!/usr/bin/env python3
"""overflow.py FLOW [--west X] [--east X] [--worst N]: the global route's overflow by part and by x, and
the units whose nets cross the worst gcells of each part.

Reads FLOW/reports/grt.congestion.rpt, FLOW/place.def and FLOW/synth/units.assign. Each overflowing gcell
edge counts its excess demand at the x of its center, west of the lane zone (under --west), in the lane
zone, or east of it (over --east). The worst edges of a part are the N with the most excess, and each net
through them is named by the units of its cells. Cells that no unit holds (repair buffers, ties, the
tree) and ports are left out where the net has others. A net between added buffers is named by the units
that it reaches through them, and one that reaches more than three units is counted as a tree (reset,
scan enable). Macros and their ties take the unit whose pattern in settings/units.txt matches their name.
"""

import argparse
import re
from collections import Counter, defaultdict
from pathlib import Path

BIN = 250.0


def gcells(report):
    kind = nets = excess = None
    for line in open(report):
        line = line.strip()
        if line.startswith("violation type:"):
            kind = "H" if "Horizontal" in line else "V"
        elif line.startswith("srcs:"):
            nets = [name[4:] for name in line[5:].split()]
        elif line.startswith("comment:"):
            excess = int(re.search(r"congestion:(\d+)", line).group(1))
        elif line.startswith("bbox"):
            x1, y1, x2, y2 = (float(v) for v in re.findall(r"-?\d+\.\d+", line)[:4])
            yield kind, (x1 + x2) / 2, (y1 + y2) / 2, excess, nets


def net_cells(def_path):
    cells = {}
    section = False
    text = ""
    for line in open(def_path):
        stripped = line.strip()
        if stripped.startswith("NETS "):
            section = True
            continue
        if stripped.startswith("END NETS"):
            break
        if not section:
            continue
        text += " " + stripped
        if stripped.endswith(";"):
            found = re.match(r"\s*-\s+(\S+)(.*);", text)
            if found:
                cells[found.group(1)] = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", found.group(2))
            text = ""
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow")
    parser.add_argument("--west", type=float, default=1956.0)
    parser.add_argument("--east", type=float, default=2795.0)
    parser.add_argument("--worst", type=int, default=200)
    args = parser.parse_args()
    flow = Path(args.flow)

    edges = list(gcells(flow / "reports/grt.congestion.rpt"))
    parts = Counter()
    bins = defaultdict(Counter)
    for kind, x, y, excess, nets in edges:
        parts["west" if x < args.west else "east" if x > args.east else "lane zone"] += excess
        bins[int(x // BIN)][kind] += excess
    print(f"overflow {sum(parts.values())}: " + ", ".join(f"{part} {parts[part]}" for part in ("west", "lane zone", "east")))
    print("x (um)        H       V")
    for column in sorted(bins):
        print(f"{column * BIN:6.0f} {bins[column]['H']:8d} {bins[column]['V']:7d}")

    unit = {}
    for line in open(flow / "synth/units.assign"):
        name, _, inst = line.strip().partition(" ")
        unit[inst] = name
    cells = net_cells(flow / "place.def")

    nets_of = defaultdict(list)
    for net, members in cells.items():
        for cell in members:
            nets_of[cell].append(net)

    # macros and the ties beside them are named after their unit, repair buffers are not
    patterns = []
    for line in open(Path(__file__).parent / "settings/units.txt"):
        words = line.split()
        if len(words) == 3 and not line.startswith("#") and words[1] != "auto" and not words[2].startswith("port:"):
            patterns.append((words[0], re.compile(words[2])))

    def unit_of(cell):
        if cell == "PIN":
            return "port"
        name = cell.replace("\\", "")
        if name in unit:
            return unit[name]
        return next((label for label, pattern in patterns if pattern.match(name)), "added")

    # a net between added cells is named by the units that it reaches through them
    def owners(net):
        net = net if net in cells else net.replace("\\", "")
        seen = {net}
        frontier = [net]
        found = set()
        for _ in range(8):
            reached = []
            for current in frontier:
                for cell in cells.get(current, []):
                    name = unit_of(cell)
                    found.add(name)
                    if name == "added" and len(nets_of[cell]) <= 2:
                        reached += [other for other in nets_of[cell] if other not in seen]
            known = found - {"added", "port"}
            if known or not reached:
                break
            seen.update(reached)
            frontier = reached
        known = found - {"added", "port"}
        if len(known) > 3:
            return f"trees over {len(known)} units"
        return "+".join(sorted(known or found)) or "unknown"

    def part_of(x):
        return "west" if x < args.west else "east" if x > args.east else "lane zone"

    for part in ("west", "lane zone", "east"):
        worst = sorted((edge for edge in edges if part_of(edge[1]) == part), key=lambda edge: -edge[3])[:args.worst]
        if not worst:
            continue
        by_unit = Counter()
        for kind, x, y, excess, nets in worst:
            for net in nets:
                by_unit[owners(net)] += 1
        total = sum(by_unit.values())
        xs = [x for _, x, _, _, _ in worst]
        ys = [y for _, _, y, _, _ in worst]
        print(f"{part}: worst {len(worst)} gcell edges, excess {worst[-1][3]} to {worst[0][3]}, "
              f"x {min(xs):.0f} to {max(xs):.0f} um, y {min(ys):.0f} to {max(ys):.0f} um, nets by unit")
        for name, count in by_unit.most_common(8):
            print(f"{count:7d} {100 * count / total:5.1f}%  {name}")

if __name__ == "__main__":
    main()
