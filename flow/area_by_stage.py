#!/usr/bin/env python3
"""area_by_stage.py FLOW: standard-cell area after each stage of the flow, macros left out."""

import re
import sys
from pathlib import Path

STAGES = [("synthesis", None), ("scan flops and taps", "floorplan"), ("placement and repair", "place"),
          ("clock tree and hold", "cts"), ("routing repair and hold", "route"),
          ("closing repair on the routed layout", "close"), ("timing ECO on sign-off's extraction", "timing_eco_2")]


def main():
    flow = Path(sys.argv[1])
    outline = (flow / "reports" / "outline.txt").read_text()
    macros = float(re.search(r"^macro area\s+(\d+)", outline, re.M).group(1))
    synthesized = float(re.search(r"^area\s+([\d.]+)", (flow / "synth" / "results.txt").read_text(), re.M).group(1))
    rows = []
    for name, stage in STAGES:
        if stage is None:
            total = synthesized
        else:
            text = (flow / "reports" / f"{stage}.area.txt").read_text()
            found = re.search(r"Design area (\d+) um\^2", text)
            if not found:
                sys.exit(f"area_by_stage: no design area in {stage}.area.txt")
            total = float(found.group(1))
        rows.append((name, total - macros))
    print(f"{'stage':36s} {'cell area mm2':>14s} {'growth':>8s}")
    previous = None
    for name, area in rows:
        growth = "" if previous is None else f"{100 * (area / previous - 1):+.1f}%"
        print(f"{name:36s} {area / 1e6:14.3f} {growth:>8s}")
        previous = area


if __name__ == "__main__":
    main()
