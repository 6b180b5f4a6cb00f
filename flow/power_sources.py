#!/usr/bin/env python3
"""power_sources.py DEF OUT: the strap ends on the die boundary, as sign-off's [power] sources.

The chip grid feeds the block there: met4 strap ends on the north and south edges, met5 strap ends on the
west and east edges. Each point lies 1 um inside the die, on the strap. Stubs shorter than 30 um, which
stop at a macro's keep-out in the thin bands and join nothing, are left out.
"""

import re
import sys
from pathlib import Path


def main():
    def_path, out = sys.argv[1:]
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x2, y2 = (int(v) for v in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    inset = units
    lines = []
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        points = []
        for layer, ax, ay, bx, by in re.findall(
                r"(met4|met5) \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", block):
            ax, ay = int(ax), int(ay)
            bx = ax if bx == "*" else int(bx)
            by = ay if by == "*" else int(by)
            ends = [(ax, ay), (bx, by)]
            if abs(bx - ax) + abs(by - ay) < 30 * units:
                continue
            if layer == "met5":
                for x, y in ends:
                    if x in (0, x2):
                        points.append((layer, x + inset if x == 0 else x - inset, y))
            else:
                for x, y in ends:
                    if y in (0, y2):
                        points.append((layer, x, y + inset if y == 0 else y - inset))
        if points:
            items = ", ".join(f'["{layer}", {x / units:.3f}, {y / units:.3f}]' for layer, x, y in sorted(set(points)))
            lines.append(f"sources.{net} = [{items}]")
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"power sources: {', '.join(line.split(' = ')[0] for line in lines)} in {out}")


if __name__ == "__main__":
    main()
