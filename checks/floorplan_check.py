#!/usr/bin/env python3
"""Holds the placed design and the flow's settings to the floorplan and scan targets.

floorplan_check.py --flow build/flow --def build/flow/place.def [--guides G --grt-log L] [--report R]

Exit status 1 on any miss, 2 when an input can't be read: a check that can't run fails.
"""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from fnmatch import fnmatch
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pending

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = ROOT / "flow" / "settings"
NEAR_LIMIT = 0.62
FAR_LIMIT = 0.68
NEAR_DISTANCE = 300.0
START_TOLERANCE = 0.01
CUT_LIMIT = 0.85
PITCH = {"met1": 0.34, "met3": 0.68}
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]


class Fail(Exception):
    pass


def tcl_settings(*files):
    """Variables of the settings files, as Tcl reads them."""
    script = "".join(f"source {{{f}}}\n" for f in files) + (
        "set out {}\n"
        "foreach name [info globals] {\n"
        "  if {[string match tcl* $name] || $name in {env argv argv0 argc auto_path errorCode errorInfo out}} continue\n"
        "  if {[array exists $name]} { foreach {k v} [array get $name] { lappend out $name\\($k\\) $v } } "
        "else { lappend out $name [set $name] }\n"
        "}\n"
        "foreach {k v} $out { puts \"$k\\t[string map {\\n { }} $v]\" }\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    values = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("\t")
        values[key] = value
    return values


def tcl_list(text):
    result = subprocess.run(["tclsh"], input=f"foreach item {{{text}}} {{ puts $item }}\n",
                            capture_output=True, text=True, check=True)
    return result.stdout.splitlines()


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.pins = defaultdict(dict)
        self.kind = {}
        for path in paths:
            macro = None
            pin = None
            for line in open(path):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and macro not in self.kind:
                    self.kind[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE" and macro not in self.size:
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    self.pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.rows = []
        self.die = None
        self.units = 1000
        section = None
        record = ""
        for line in open(path):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(v) for v in re.findall(r"-?\d+", stripped)]
                    self.die = [v / self.units for v in numbers]
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    x, y = int(words[3]), int(words[4])
                    count, step = int(words[7]), int(words[11])
                    self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
                for name in ("COMPONENTS", "PINS", "NETS"):
                    if stripped.startswith(name + " "):
                        section = name
                        record = ""
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            record += " " + stripped
            if not stripped.endswith(";"):
                continue
            self._record(section, record.strip())
            record = ""

    def _record(self, section, text):
        words = text.split()
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            found = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            place = None
            if found:
                place = (int(found.group(2)) / self.units, int(found.group(3)) / self.units, found.group(4))
            self.components[unescape(name)] = (master, place)
        elif section == "PINS":
            name = unescape(words[1])
            layer = re.search(r"\+ LAYER (\S+)", text)
            found = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            net = re.search(r"\+ NET (\S+)", text)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "place": (int(found.group(2)) / self.units, int(found.group(3)) / self.units) if found else None,
                "net": unescape(net.group(1)) if net else None,
            }
        elif section == "NETS":
            name = unescape(words[1])
            head = text.split("+")[0]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.nets[name] = [(unescape(inst), pin) for inst, pin in connections]


def unescape(name):
    return name.replace("\\", "")


class Check:
    def __init__(self):
        self.results = []
        self.notes = {}

    def item(self, name, ok, detail):
        self.results.append((slug(name), ok, detail))

    def note(self, text):
        if self.results:
            self.notes.setdefault(self.results[-1][0], []).append(f"      {text}")


# an item's key in signoff/pending: floorplan_check.NAME
def slug(name):
    return re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")


def rect_overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def oriented_size(size, orient):
    width, height = size
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guides")
    parser.add_argument("--grt-log")
    parser.add_argument("--report")
    args = parser.parse_args()

    check = Check()
    try:
        run(args, check)
    except (OSError, ValueError, KeyError, subprocess.CalledProcessError, Fail) as error:
        print(f"floorplan check could not run: {error}", file=sys.stderr)
        return 2
    code, judged = pending.judge("floorplan_check", check.results)
    lines = []
    for line, (key, _, _) in zip(judged, check.results):
        lines.append(line)
        lines.extend(check.notes.get(key, []))
    lines.extend(judged[len(check.results):])
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return code


def run(args, check):
    flow = Path(args.flow)
    settings = tcl_settings(SETTINGS / "kit.tcl", SETTINGS / "floorplan.tcl", SETTINGS / "place.tcl",
                            SETTINGS / "grt.tcl")
    kit = Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref"
    masters = tcl_list(settings["sram_masters"])
    lef = Lef([settings["cell_lef"]] + [str(flow / "kit" / f"{m}.lef") for m in masters])
    design = Def(args.def_path)
    start = Def(flow / "floorplan.def")

    def is_macro(master):
        return master in masters

    def is_filler(master):
        return re.search(r"__(fill|decap)_", master) is not None

    # outline and core
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    core = (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[1] for r in design.rows) + 2.72)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = float(settings["aspect_ratio"])
    check.item("outline", abs(die_width / die_height - aspect) < 0.05 and die_width * die_height <= 7e6,
               f"die {die_width:.2f} x {die_height:.2f} um ({die_width / die_height:.2f} to 1, "
               f"{die_width * die_height / 1e6:.3f} mm2, limit 7), core {core_width:.2f} x {core_height:.2f} um")

    # macros and their keep-outs
    halo = float(settings["halo"])
    macros = {}
    for name, (master, place) in design.components.items():
        if is_macro(master):
            if place is None:
                raise Fail(f"macro {name} is not placed")
            width, height = oriented_size(lef.size[master], place[2])
            macros[name] = (master, place[0], place[1], place[0] + width, place[1] + height, place[2])
    if len(macros) != 12:
        check.item("macros", False, f"{len(macros)} SRAM macros placed, 12 expected")

    slot_instance = dict(zip(*[iter(tcl_list(settings["slot_instance"]))] * 2))

    def slot_macro(slot):
        found = [n for n in macros if re.search(slot_instance[slot], n)]
        if len(found) != 1:
            raise Fail(f"{slot} matches {len(found)} macros")
        return found[0]

    rows = {}
    for side in ("north", "south"):
        rows[side] = tcl_list(settings[f"{side}_row"])
        orient = dict(zip(*[iter(tcl_list(settings[f"{side}_orient"]))] * 2))
        previous_x = -1.0
        wrong = []
        for slot in rows[side]:
            if slot == "lane_zone":
                continue
            name = slot_macro(slot)
            master, x1, y1, x2, y2, placed = macros[name]
            want = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}[orient[slot.split()[0]]]
            middle = (y1 + y2) / 2
            in_row = middle > core[1] + core_height / 2 if side == "north" else middle < core[1] + core_height / 2
            if placed != want or not in_row or x1 < previous_x:
                wrong.append(f"{slot} ({name}) {placed} at {x1:.2f} {y1:.2f}")
            previous_x = x1
        check.item(f"macro row {side}", not wrong,
                   "; ".join(wrong) if wrong else f"{' | '.join(rows[side])}, orientations {dict(orient)}")

    flush_west = min(m[1] for m in macros.values())
    flush_east = max(m[3] for m in macros.values())
    check.item("macros on the core edge", abs(flush_west - core[0]) < 0.01 and abs(flush_east - core[2]) < 0.01,
               f"west {flush_west:.2f} against {core[0]:.2f}, east {flush_east:.2f} against {core[2]:.2f}")
    grid, offset = float(settings["sram_grid"]), float(settings["sram_grid_offset"])
    off_grid = [n for n, m in macros.items() if abs(((m[4] - offset) / grid) - round((m[4] - offset) / grid)) > 1e-3]
    check.item("SRAM top edges", not off_grid,
               f"{len(macros) - len(off_grid)} of {len(macros)} at {offset} um over a multiple of {grid} um")

    keepouts = [(m[1] - halo, m[2] - halo, m[3] + halo, m[4] + halo) for m in macros.values()]
    intruders = []
    cells = []
    for name, (master, place) in design.components.items():
        if is_macro(master) or place is None:
            continue
        width, height = oriented_size(lef.size[master], place[2])
        box = (place[0], place[1], place[0] + width, place[1] + height)
        cells.append((name, master, box))
        if any(rect_overlap(box, k) > 1e-6 for k in keepouts):
            intruders.append(name)
    check.item("keep-outs", not intruders,
               f"{len(intruders)} cells inside a {halo} um macro keep-out" + (f", such as {intruders[0]}" if intruders else ""))

    # macro stack and zones
    def beside(row, step):
        return slot_macro(rows[row][rows[row].index("lane_zone") + step])

    lane_west = max(macros[beside("north", -1)][3], macros[beside("south", -1)][3])
    lane_east = min(macros[beside("north", 1)][1], macros[beside("south", 1)][1])
    north = [macros[slot_macro(s)] for s in rows["north"] if s != "lane_zone"]
    south = [macros[slot_macro(s)] for s in rows["south"] if s != "lane_zone"]
    stack = max((n[4] - n[2]) + (s[4] - s[2]) for n in north for s in south if min(n[3], s[3]) > max(n[1], s[1]))
    spine_low = max(s[4] for s in south)
    spine_high = min(n[2] for n in north)
    band = min(float(v) for v in tcl_list(settings["band"])[1::2])
    check.item("macro stack", stack + 2 * band < core_height and spine_high - spine_low > 150,
               f"{stack:.2f} um of macros against a core of {core_height:.2f} um; spine {spine_high - spine_low:.2f} um "
               f"at its narrowest, bands {min(s[2] for s in south) - core[1]:.2f} and {core[3] - max(n[4] for n in north):.2f} um")

    def utilization(design_cells, region):
        area = sum(rect_overlap(box, region) for name, master, box in design_cells if not is_filler(master))
        blocked = sum(rect_overlap(k, region) for k in keepouts)
        return area / (max(0.0, (region[2] - region[0]) * (region[3] - region[1])) - blocked)

    # at the start most cells are not placed yet, so their area counts against the whole core
    start_area = sum(lef.size[master][0] * lef.size[master][1] for master, place in start.components.values()
                     if not is_macro(master) and not is_filler(master))
    free = (core[2] - core[0]) * (core[3] - core[1]) - sum(rect_overlap(k, core) for k in keepouts)
    target = float(settings["utilization"])
    start_utilization = start_area / free
    check.item("utilization at the start", abs(start_utilization - target) <= START_TOLERANCE,
               f"{100 * start_utilization:.1f}% of the core less macros and keep-outs, target {100 * target:.0f}%")
    check.note(f"placed: {100 * utilization(cells, core):.1f}% by the same definition")

    # region table: the lane zone and the spine within 300 um of its boundaries carry the through traffic
    spine_west_x = max(m[3] for m in macros.values() if m[3] <= lane_west + 1 and m[1] < lane_west)
    zones = {
        "lane zone": ([(lane_west, core[1], lane_east, core[3])], NEAR_LIMIT),
        "spine west near": ([(lane_west - NEAR_DISTANCE, spine_low, lane_west, spine_high)], NEAR_LIMIT),
        "spine east near": ([(lane_east, spine_low, lane_east + NEAR_DISTANCE, spine_high)], NEAR_LIMIT),
        "west rest": ([(core[0], core[1], lane_west, spine_low), (core[0], spine_high, lane_west, core[3]),
                       (core[0], spine_low, lane_west - NEAR_DISTANCE, spine_high)], FAR_LIMIT),
        "east rest": ([(lane_east, core[1], core[2], spine_low), (lane_east, spine_high, core[2], core[3]),
                       (lane_east + NEAR_DISTANCE, spine_low, core[2], spine_high)], FAR_LIMIT),
    }
    for zone, (boxes, limit) in zones.items():
        area = sum(rect_overlap(box, region) for region in boxes for name, master, box in cells if not is_filler(master))
        room = sum((r[2] - r[0]) * (r[3] - r[1]) - sum(rect_overlap(k, r) for k in keepouts) for r in boxes)
        value = area / room
        check.item(f"zone {zone}", value <= limit,
                   f"{100 * value:.1f}% (limit {100 * limit:.0f}%), {area / 1e6:.3f} mm2 of cells in {room / 1e6:.3f} mm2 "
                   f"free of macros and keep-outs")

    # every unit on its side of each boundary
    assign = flow / "synth" / "units.assign"
    unit_of = {}
    for line in open(assign):
        unit, name = line.split()
        unit_of[name] = unit
    region_of = {}
    for line in open(SETTINGS / "units.txt"):
        words = line.split("#")[0].split()
        if words:
            region_of[words[0]] = words[1]
    side_limits = {"west": (core[0], lane_west), "lane": (lane_west, lane_east), "east": (lane_east, core[2])}
    astray = defaultdict(int)
    placed_units = defaultdict(float)
    for name, master, box in cells:
        unit = unit_of.get(name)
        if unit is None:
            continue
        placed_units[unit] += (box[2] - box[0]) * (box[3] - box[1])
        region = region_of.get(unit)
        if region in side_limits:
            low, high = side_limits[region]
            middle = (box[0] + box[2]) / 2
            if not low - 1 <= middle <= high + 1:
                astray[unit] += 1
    check.item("units on their side", not astray,
               "every cell of a fenced unit lies in its region" if not astray else
               "cells outside their unit's region: " + ", ".join(f"{u} {n}" for u, n in sorted(astray.items())))
    for unit, area in sorted(placed_units.items(), key=lambda item: -item[1]):
        check.note(f"{unit:14s} {region_of.get(unit, '?'):5s} {area / 1e3:8.1f} k um2")
    added = sum((box[2] - box[0]) * (box[3] - box[1]) for name, master, box in cells
                if name not in unit_of and not is_filler(master) and "tapvpwrvgnd" not in master)
    check.note(f"{'added cells':14s} {'':5s} {added / 1e3:8.1f} k um2 (repair, ties, the tree)")

    # pins
    spine_west_low = macros[slot_macro(rows["south"][0])][4]
    spine_west_high = macros[slot_macro(rows["north"][0])][2]
    fifo_spec = tcl_list(settings["fifo_pins"])
    fifo_ranges = {}
    for slot, bits in zip(fifo_spec[0::2], fifo_spec[1::2]):
        first, last = tcl_list(bits)
        bus, low = re.match(r"(.*)\[(\d+)\]$", first).groups()
        high = re.search(r"\[(\d+)\]$", last).group(1)
        macro = macros[slot_macro(slot)]
        for bit in range(int(low), int(high) + 1):
            fifo_ranges[f"{bus}[{bit}]"] = (macro[1], macro[3])
    sides = [("north", tcl_list(settings["north_pins"])), ("south", tcl_list(settings["south_pins"])),
             ("west", tcl_list(settings["west_pins"]))]
    misplaced = []
    counted = defaultdict(int)
    for pin, info in design.pins.items():
        if pin in (settings["power_net"], settings["ground_net"]):
            continue
        base = pin.split("[")[0]
        if pin in fifo_ranges:
            x, y = info["place"] if info["place"] else (None, None)
            low, high = fifo_ranges[pin]
            counted["south"] += 1
            if x is None or abs(y - design.die[1]) >= 1 or not low <= x <= high:
                misplaced.append(f"{pin} not under its FIFO macro")
            continue
        side = next((s for s, patterns in sides if any(fnmatch(base, p) or fnmatch(pin, p) for p in patterns)), None)
        if side is None or info["place"] is None:
            misplaced.append(f"{pin} has no side")
            continue
        x, y = info["place"]
        ok = {
            "north": abs(y - design.die[3]) < 1 and lane_west <= x <= lane_east,
            "south": abs(y - design.die[1]) < 1 and lane_west <= x <= lane_east,
            "west": abs(x - design.die[0]) < 1 and spine_west_low <= y <= spine_west_high,
        }[side]
        counted[side] += 1
        if not ok:
            misplaced.append(f"{pin} at {x:.2f} {y:.2f}")
    check.item("pin sides", not misplaced,
               ", ".join(f"{n} {s}" for s, n in counted.items()) + (f"; off side: {misplaced[:3]}" if misplaced else ""))

    # routing layers
    layers = tcl_list(settings["layer_adjustment"])[0::2]
    pin_layers = {info["layer"] for pin, info in design.pins.items()
                  if info["layer"] and info["net"] not in (settings["power_net"], settings["ground_net"])}
    check.item("routing layers", set(layers) <= set(SIGNAL_LAYERS) and pin_layers <= set(SIGNAL_LAYERS),
               f"global routing on {', '.join(layers)}, pins on {', '.join(sorted(pin_layers))}")

    scan(design, lef, settings, check)

    if args.guides:
        # the cuts at the lane zone's boundaries pass through the macros of both rows beside it, so that
        # only the spine and the bands carry wires across them
        west_cut = min(macros[beside("north", -1)][3], macros[beside("south", -1)][3]) - 1.0
        east_cut = max(macros[beside("north", 1)][1], macros[beside("south", 1)][1]) + 1.0
        cut_paths(args.guides, west_cut, east_cut, core, macros.values(), settings, check)
        trace_crossings(design, unit_of, region_of, west_cut, east_cut, check)
    if args.grt_log:
        overflow(args.grt_log, check)


def scan(design, lef, settings, check):
    flops = {name for name, (master, place) in design.components.items() if re.search(r"__s(e)?df", master)}
    plain = [name for name, (master, place) in design.components.items()
             if re.search(r"__(e)?df[a-z]+_\d", master)]
    check.item("scan flops", not plain and flops,
               f"{len(flops)} scan flops, {len(plain)} flops without scan" + (f", such as {plain[0]}" if plain else ""))

    pins_of = defaultdict(dict)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pins_of[inst][pin] = net
    loads = defaultdict(list)
    drivers = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            master = design.components.get(inst, (None,))[0]
            direction = lef.pins.get(master, {}).get(pin) if master else None
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            elif direction == "INPUT":
                loads[net].append((inst, pin))

    def clock_port(inst):
        net = pins_of[inst].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            ports = [p for p, info in design.pins.items() if info["net"] == net]
            if ports:
                return ports[0]
            if net not in drivers:
                return None
            driver, _ = drivers[net]
            master = design.components[driver][0]
            pin = "CLK" if re.search(r"__s?dl?clkp", master) else "A"
            net = pins_of[driver].get(pin)
        return None

    chain_spec = tcl_list(settings["scan_chains"])
    expected = []
    for port, count in zip(chain_spec[0::2], chain_spec[1::2]):
        expected += [port] * int(count)
    first_stage = settings["sync_first_stage"]
    on_chain = set()
    problems = []
    lengths = []
    buffer = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d")
    inverter = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d")

    def behind_repeaters(net):
        # the nets that a net reaches with its own polarity through buffers, inverter pairs and delay cells
        reached = [(net, False)]
        for current, inverted in reached:
            for inst, pin in loads.get(current, []):
                master = design.components[inst][0]
                if pin == "A" and buffer.search(master) and pins_of[inst].get("X"):
                    reached.append((pins_of[inst]["X"], inverted))
                elif pin == "A" and inverter.search(master) and pins_of[inst].get("Y"):
                    reached.append((pins_of[inst]["Y"], not inverted))
        return [current for current, inverted in reached if not inverted]

    for index, port in enumerate(expected):
        net = design.pins.get(f"scan_in[{index}]", {}).get("net")
        chain = []
        while net is not None:
            nexts = [inst for reached in behind_repeaters(net) for inst, pin in loads.get(reached, []) if pin == "SCD"]
            if len(nexts) != 1:
                if len(nexts) > 1:
                    problems.append(f"chain {index} forks after {chain[-1] if chain else 'its port'}")
                break
            inst = nexts[0]
            if inst in on_chain or inst in chain:
                problems.append(f"chain {index} loops at {inst}")
                break
            chain.append(inst)
            net = pins_of[inst].get("Q")
        out_net = design.pins.get(f"scan_out[{index}]", {}).get("net")
        reaches = net is not None and out_net in behind_repeaters(net)
        if not chain or not reaches:
            problems.append(f"chain {index} does not run from scan_in to scan_out, it stops after {chain[-1] if chain else 'its port'}")
        domains = {clock_port(inst) for inst in chain}
        if domains != {port}:
            problems.append(f"chain {index} is clocked by {sorted(d or 'nothing' for d in domains)}, not {port}")
        if chain and fnmatch(chain[-1], first_stage):
            problems.append(f"chain {index} ends on a synchronizer's first stage {chain[-1]}")
        on_chain.update(chain)
        lengths.append(len(chain))
    missing = flops - on_chain
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    check.item("scan chains", not problems,
               f"{len(expected)} chains of {', '.join(map(str, lengths))} flops" + (f"; {'; '.join(problems[:4])}" if problems else ""))


def cut_paths(guides, lane_west, lane_east, core, macros, settings, check):
    """Global-route wires across each lane-zone boundary, by path, on the east-west layers."""
    boxes = defaultdict(list)
    layer_names = set()
    with open(guides) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5:
                layer_names.add(words[4])
                if words[4] in PITCH:
                    boxes[words[4]].append(tuple(int(v) / 1000 for v in words[:4]))
    if not boxes["met3"]:
        raise Fail(f"no met3 guides in {guides}")
    # li1 boxes are the cells' own pins
    extra = layer_names - set(SIGNAL_LAYERS) - {"li1"}
    check.item("guide layers", not extra, f"global routes on {', '.join(sorted(layer_names))}")
    adjustment = dict(zip(*[iter(tcl_list(settings["layer_adjustment"]))] * 2))
    for name, x in (("west", lane_west), ("east", lane_east)):
        blocked = sorted((m[2], m[4]) for m in macros if m[1] < x + 1 and m[3] > x - 1)
        if len(blocked) != 2:
            raise Fail(f"the {name} cut at x {x:.0f} passes {len(blocked)} macros, not one of each row")
        (south_bottom, south_top), (north_bottom, north_top) = blocked
        paths = {"south band": (core[1], south_bottom), "spine": (south_top, north_bottom),
                 "north band": (north_top, core[3])}
        for path, (low, high) in paths.items():
            wires = 0
            tracks = 0.0
            for layer in PITCH:
                # a wire across the cut spans gcells on both sides
                wires += sum(1 for b in boxes[layer] if b[0] < x < b[2] and low <= (b[1] + b[3]) / 2 < high)
                tracks += (high - low) / PITCH[layer] * (1 - float(adjustment.get(layer, 0)))
            share = wires / tracks
            check.item(f"cut {name} {path}", share < CUT_LIMIT,
                       f"{wires} wires on {tracks:.0f} met1 and met3 tracks after adjustment, y {low:.0f} to {high:.0f} "
                       f"at x {x:.0f} um, {100 * share:.1f}% (limit {100 * CUT_LIMIT:.0f}%)")


def trace_crossings(design, unit_of, region_of, lane_west, lane_east, check):
    """Nets of the placed design with pins on both sides of a boundary, by the units that they join."""
    where = {}
    for name, (master, place) in design.components.items():
        if place is not None:
            where[name] = place[0]
    for pin, info in design.pins.items():
        if info["place"] is not None:
            where["PIN:" + pin] = info["place"][0]
    for name, x in (("west", lane_west), ("east", lane_east)):
        pairs = defaultdict(int)
        total = 0
        for net, connections in design.nets.items():
            points = [("PIN:" + pin if inst == "PIN" else inst) for inst, pin in connections]
            xs = [where[p] for p in points if p in where]
            if not xs or min(xs) >= x or max(xs) <= x:
                continue
            total += 1
            units = sorted({unit_of.get(p, "pin" if p.startswith("PIN:") else "added") for p in points})
            pairs[" ".join(units)] += 1
        check.item(f"crossing nets {name}", True, f"{total} nets of the placed design cross x {x:.0f} um")
        for key, count in sorted(pairs.items(), key=lambda item: -item[1])[:12]:
            check.note(f"{count:5d}  {key}")


def overflow(log, check):
    text = Path(log).read_text()
    found = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", text, re.M)
    if not found:
        raise Fail(f"no congestion report in {log}")
    total = int(found[-1][2])
    usage = re.findall(r"^(met\d)\s+(\d+)\s+(\d+)\s+([\d.]+)%", text, re.M)
    check.item("global route overflow", total == 0,
               f"{total} overflowing gcell edges; use by layer " + ", ".join(f"{l} {u}%" for l, r, d, u in usage[-4:]))


if __name__ == "__main__":
    sys.exit(main())
