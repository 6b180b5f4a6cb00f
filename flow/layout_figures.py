#!/usr/bin/env python3
"""Writes the pin, feed point and IR-drop figures of one run into the integration notes."""

import argparse
import json
import re
import sys
import textwrap
import tomllib
from collections import defaultdict
from decimal import Decimal
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from lef_pins import Lef, Unreadable  # noqa: E402

# the specification's static IR-drop limit on each rail, shared by the block and the chip grid
DROP_LIMIT = Decimal("3")
# power_sources.py sets each feed point 1 um inside the die
FEED_INSET = Decimal("1")
FEED_LAYERS = {"north": "met4", "south": "met4", "west": "met5", "east": "met5"}
EDGES = ["north", "south", "west", "east"]
PORTS_WIDTH = 50

# pin groups in the order of the table: edge, port names and bit range, and what the row adds
GROUPS = [
    ("north", [("fill_*", None)], ""),
    ("south", [("pix_tdata", (0, 31))], "under FIFO macro 0"),
    ("south", [("pix_tvalid", None), ("pix_tready", None), ("pix_tlast", None), ("pix_tuser", None),
               ("pix_tdest", None)], ""),
    ("south", [("pix_tdata", (32, 63))], "under FIFO macro 1"),
    ("west", [("apb_*", None), ("scan_*", None), ("clk", None), ("pclk", None), ("rst_n", None),
              ("presetn", None)], ""),
]

MARKERS = {
    "pins": (".. begin pins of the layout", ".. end pins of the layout"),
    "feeds": (".. begin feed points of the layout", ".. end feed points of the layout"),
    "drop": (".. begin IR drop of the layout", ".. end IR drop of the layout"),
}


# the hand-off LEF as the pin check reads it, in exact decimals
def read_lef(path):
    lef = Lef(path)
    size = tuple(Decimal(str(value)) for value in lef.size)
    pins = {}
    for name, pin in lef.pins.items():
        shapes = [(layer, tuple(Decimal(str(value)) for value in rect)) for layer, rect in pin["shapes"]]
        pins[name] = {"use": pin["use"], "shapes": shapes}
    return size, pins


def touched_edges(rect, size):
    x1, y1, x2, y2 = rect
    width, height = size
    found = []
    if y2 == height:
        found.append("north")
    if y1 == 0:
        found.append("south")
    if x1 == 0:
        found.append("west")
    if x2 == width:
        found.append("east")
    return found


# (group, port) of each entry of the pin table that takes the pin
def entries_of(pin):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin)
    if not match:
        raise Unreadable(f"pin name {pin} not understood")
    base, index = match.group(1), match.group(2)
    found = []
    for number, (_, ports, _) in enumerate(GROUPS):
        for port, (pattern, bits) in enumerate(ports):
            if not re.fullmatch(pattern.replace("*", r"\w+"), base):
                continue
            if bits is None or index is not None and bits[0] <= int(index) <= bits[1]:
                found.append((number, port))
    return found


def pin_figures(size, pins):
    members = defaultdict(list)
    found_ports = set()
    east_supplies = 0
    for pin, info in sorted(pins.items()):
        if not info["shapes"]:
            raise Unreadable(f"pin {pin} has no shape")
        edges = set()
        for _, rect in info["shapes"]:
            touched = touched_edges(rect, size)
            if len(touched) != 1:
                raise Unreadable(f"pin {pin} has a shape at {' '.join(map(str, rect))} on "
                                 f"{len(touched)} edges of the die")
            edges.add(touched[0])
        if info["use"] in ("POWER", "GROUND"):
            east_supplies += sum(touched_edges(rect, size) == ["east"] for _, rect in info["shapes"])
            continue
        entries = entries_of(pin)
        if len(entries) != 1:
            raise Unreadable(f"pin {pin} falls in {len(entries)} port groups of the pin table")
        number, port = entries[0]
        edge = GROUPS[number][0]
        if edges != {edge}:
            raise Unreadable(f"pin {pin} stands on the {' and '.join(sorted(edges))} edge, "
                             f"but its port group stands on the {edge} edge")
        members[number].append(info["shapes"])
        found_ports.add(entries[0])

    rows = []
    for number, (edge, ports, note) in enumerate(GROUPS):
        names = [f"``{pattern}``" if bits is None else f"``{pattern}[{bits[1]}:{bits[0]}]``"
                 for pattern, bits in ports]
        for port, name in enumerate(names):
            if (number, port) not in found_ports:
                raise Unreadable(f"no pin of {name} in the abstract")
        shapes = [shape for shapes in members[number] for shape in shapes]
        layers = sorted({layer for layer, _ in shapes})
        if len(layers) != 1:
            raise Unreadable(f"the pins of {', '.join(names)} stand on {', '.join(layers)}")
        sizes = sorted({(x2 - x1, y2 - y1) for _, (x1, y1, x2, y2) in shapes})
        if len(sizes) != 1:
            raise Unreadable(f"the pins of {', '.join(names)} have shapes of {len(sizes)} sizes")
        if edge in ("north", "south"):
            axis = "x"
            centers = [(x1 + x2) / 2 for _, (x1, _, x2, _) in shapes]
        else:
            axis = "y"
            centers = [(y1 + y2) / 2 for _, (_, y1, _, y2) in shapes]
        low, high = min(centers), max(centers)
        span = f"{axis} {micrometers(low)}" + ("" if low == high else f" - {micrometers(high)}")
        shape = f"{micrometers(sizes[0][0])} x {micrometers(sizes[0][1])}"
        rows.append([edge, ", ".join(names) + (f", {note}" if note else ""), layers[0], len(members[number]),
                     span, shape])
    if not east_supplies:
        raise Unreadable("no supply strap end on the east edge")
    rows.append(["east", "supply strap ends only", "", "", "", ""])
    return rows


def feed_figures(path, size):
    data = tomllib.loads(Path(path).read_text(), parse_float=Decimal)
    if set(data) != {"power"} or set(data["power"]) != {"sources"} or not data["power"]["sources"]:
        raise Unreadable(f"{path}: one table of power sources expected, found {', '.join(data) or 'nothing'}")
    data = data["power"]
    width, height = size
    rows = []
    for net, points in data["sources"].items():
        count = dict.fromkeys(EDGES, 0)
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str) or not all(isinstance(v, Decimal) for v in point[1:]):
                raise Unreadable(f"{path}: feed point {point} of {net} not understood")
            layer, x, y = point
            distances = {"north": height - y, "south": y, "west": x, "east": width - x}
            near = [edge for edge, distance in distances.items() if 0 <= distance <= FEED_INSET]
            if len(near) != 1 or min(distances.values()) < 0:
                raise Unreadable(f"{path}: feed point of {net} at {x} {y} lies near {len(near)} edges of the die")
            if layer != FEED_LAYERS[near[0]]:
                raise Unreadable(f"{path}: feed point of {net} at {x} {y} on {layer}, where the {near[0]} edge "
                                 f"takes {FEED_LAYERS[near[0]]}")
            count[near[0]] += 1
        rows.append([f"``{net}``"] + [count[edge] for edge in EDGES])
    return rows


def drop_figures(path):
    report = json.loads(Path(path).read_text())
    for check in ("ir", "power"):
        status = report["checks"].get(check, {}).get("status")
        if check in report["not_run"] or status not in ("pass", "fail", "open"):
            raise Unreadable(f"{path}: the {check} check did not run")
    drops = {}
    for item in report["checks"]["ir"]["items"]:
        if not item["name"].startswith("drop/"):
            continue
        found = re.match(r"([\d.]+) % ", item["text"])
        if not found:
            raise Unreadable(f"{path}: IR drop of {item['name']} not understood: {item['text']}")
        drops[item["name"].split("/", 1)[1]] = Decimal(found.group(1))
    if not drops:
        raise Unreadable(f"{path}: no IR drop of any rail")
    power = report["figures"]["power_mw"]
    if not isinstance(power, (int, float)):
        raise Unreadable(f"{path}: power {power} not understood")
    totals = [item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"]
    corner = re.search(r"corner \w+_(\d+)v(\d+)$", totals[0]) if len(totals) == 1 else None
    if not corner:
        raise Unreadable(f"{path}: the corner of the total power is not given")
    voltage = Decimal(f"{corner.group(1)}.{corner.group(2)}")
    return drops, Decimal(str(power)), voltage


def micrometers(value):
    places = max(2, -value.normalize().as_tuple().exponent)
    return f"{value:,.{places}f}"


def table(header, rows, wrap=None):
    lines_of = lambda row: [textwrap.wrap(str(value), wrap, break_on_hyphens=False) if column == 1 and wrap else [str(value)]
                            for column, value in enumerate(row)]
    cells = [lines_of(header)] + [lines_of(row) for row in rows]
    widths = [max(len(line) for row in cells for line in row[column]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(cells):
        for index in range(max(len(column) for column in row)):
            values = [column[index] if index < len(column) else "" for column in row]
            lines.append(" ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def render_pins(rows, size, run):
    return "\n".join([
        f"Written by ``flow/layout_figures.py`` (``make views-doc``) from the abstract of run {run}, whose die is "
        f"{micrometers(size[0])} by {micrometers(size[1])} um.",
        "",
        table(["edge", "ports", "layer", "pins", "span (um)", "shape (um)"], rows, PORTS_WIDTH),
    ])


def render_feeds(rows, run):
    return "\n".join([
        f"Written by ``flow/layout_figures.py`` (``make views-doc``) from the feed points of run {run}.",
        "",
        table(["net"] + [f"{edge} ({FEED_LAYERS[edge]})" for edge in EDGES], rows),
    ])


def render_drop(drops, power, voltage, run):
    rows = []
    for rail, drop in drops.items():
        shown = round(drop, 2)
        rows.append([f"``{rail}``", f"{shown:.2f}%", f"{DROP_LIMIT - shown:.2f}%", f"{power:.1f} mW", run])
    return "\n".join([
        f"Written by ``flow/layout_figures.py`` (``make views-doc``) from the sign-off report of run {run}.",
        "",
        table(["rail", "block's drop", "left for the chip grid", "power", "run"], rows),
        "",
        f"At {voltage.normalize()} V this power draws about {power / voltage:.0f} mA on each rail.",
    ])


def replace(document, name, text):
    begin, end = MARKERS[name]
    start, stop = document.find(begin + "\n"), document.find(end + "\n")
    if start < 0 or stop < start or document.count(begin + "\n") != 1 or document.count(end + "\n") != 1:
        raise Unreadable(f"no single section between '{begin}' and '{end}'")
    return document[:start] + f"{begin}\n\n{text}\n\n" + document[stop:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--power-sources", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--doc", required=True)
    arguments = parser.parse_args()
    run = re.fullmatch(r"(?:run )?(\d+)", arguments.run.strip())
    if not run:
        print(f"layout figures: name the run that made the layout by its number (VIEWS_RUN), not '{arguments.run}'")
        return 2
    run = run.group(1)
    try:
        size, pins = read_lef(arguments.lef)
        pin_rows = pin_figures(size, pins)
        feed_rows = feed_figures(arguments.power_sources, size)
        drops, power, voltage = drop_figures(arguments.signoff_report)
        if set(drops) != {row[0].strip("`") for row in feed_rows}:
            raise Unreadable(f"the report's rails {', '.join(sorted(drops))} are not the nets of the feed points")
        document = Path(arguments.doc).read_text()
        document = replace(document, "pins", render_pins(pin_rows, size, run))
        document = replace(document, "feeds", render_feeds(feed_rows, run))
        document = replace(document, "drop", render_drop(drops, power, voltage, run))
    except (OSError, KeyError, IndexError, TypeError, ValueError, ArithmeticError, tomllib.TOMLDecodeError,
            Unreadable) as error:
        print(f"layout figures could not be written: {error}")
        return 2
    Path(arguments.doc).write_text(document)
    print(f"layout figures: {len(pin_rows)} pin rows, {len(feed_rows)} feed rows and {len(drops)} rails of run {run} "
          f"written to {arguments.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
