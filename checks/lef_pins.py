#!/usr/bin/env python3
"""Holds the LEF abstract's pins to the RTL's ports and to the floorplan's pin sides and layers.

lef_pins.py --lef LEF --rtl rtl/trg.sv --settings flow/settings [--report R]

Exit status 1 on any mismatch, 2 when an input can't be read or holds a line that is not understood.
"""

import argparse
import re
import subprocess
import sys
from collections import defaultdict
from fnmatch import fnmatch
from pathlib import Path

TOP = "trg"
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
# the grid is fed at the strap ends: met4 on the north and south edges, met5 on the west and east edges
SUPPLY_LAYERS = {"north": "met4", "south": "met4", "west": "met5", "east": "met5"}


class Unreadable(Exception):
    pass


def tcl_settings(*files):
    script = "".join(f"source {{{f}}}\n" for f in files) + (
        "foreach name [lsort [info globals]] {\n"
        "  if {[string match tcl* $name] || $name in {env argv argv0 argc auto_path errorCode errorInfo}} continue\n"
        "  if {![array exists $name]} { puts \"$name\\t[string map {\\n { }} [set $name]]\" }\n"
        "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise Unreadable(f"settings: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines())


def tcl_list(text):
    result = subprocess.run(["tclsh"], input=f"foreach item {{{text}}} {{ puts $item }}\n",
                            capture_output=True, text=True)
    if result.returncode:
        raise Unreadable(f"not a Tcl list: {text}")
    return result.stdout.split()


# ports of the top module: name -> (direction, width)
def rtl_ports(path):
    text = Path(path).read_text()
    found = re.search(rf"^module\s+{TOP}\s*\((.*?)^\);", text, re.M | re.S)
    if not found:
        raise Unreadable(f"{path}: no port list of module {TOP}")
    ports = {}
    for number, line in enumerate(found.group(1).splitlines(), 1):
        line = line.split("//")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(input|output)\s+logic\s+(?:\[(\d+):(\d+)\]\s+)?(\w+),?", line)
        if not match:
            raise Unreadable(f"{path}: port line not understood: {line}")
        direction, high, low, name = match.groups()
        width = 1 if high is None else int(high) - int(low) + 1
        if high is not None and int(low) != 0:
            raise Unreadable(f"{path}: {name} does not count from bit 0")
        ports[name] = (direction.upper(), width, high is not None)
    return ports


# LEF statements understood in each block; anything else stops the check
STATEMENTS = {
    "top": {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "MACRO", "END", "#"},
    "UNITS": {"DATABASE", "END"},
    "MACRO": {"FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE", "PIN", "OBS", "END"},
    "PIN": {"DIRECTION", "USE", "SHAPE", "PORT", "END", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
            "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR",
            "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"},
    "PORT": {"LAYER", "RECT", "CLASS", "END"},
    "OBS": {"LAYER", "RECT", "END"},
}


class Lef:
    def __init__(self, path):
        self.size = None
        self.pins = {}
        block = ["top"]
        pin = None
        layer = None
        macros = 0
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            context = block[-1]
            if keyword not in STATEMENTS[context]:
                raise Unreadable(f"{path}:{number}: '{keyword}' not understood in {context}")
            if keyword == "END":
                if context == "top" and words[1:] == ["LIBRARY"]:
                    break
                if context == "top":
                    raise Unreadable(f"{path}:{number}: END outside a block")
                block.pop()
                if context == "PIN":
                    pin = None
                continue
            if context == "top" and keyword == "UNITS":
                block.append("UNITS")
            elif keyword == "MACRO":
                macros += 1
                if words[1] != TOP or macros > 1:
                    raise Unreadable(f"{path}:{number}: macro {words[1]} where only {TOP} is expected")
                block.append("MACRO")
            elif context == "MACRO" and keyword == "SIZE":
                self.size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                if pin in self.pins:
                    raise Unreadable(f"{path}:{number}: pin {pin} given twice")
                self.pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
                block.append("PIN")
            elif keyword == "OBS":
                block.append("OBS")
            elif context == "PIN" and keyword == "DIRECTION":
                self.pins[pin]["direction"] = words[1]
            elif context == "PIN" and keyword == "USE":
                self.pins[pin]["use"] = words[1]
            elif keyword == "PORT":
                block.append("PORT")
            elif keyword == "LAYER":
                layer = words[1]
            elif context == "PORT" and keyword == "RECT":
                numbers = words[1:5] if words[1] != "MASK" else words[3:7]
                try:
                    rect = tuple(float(value) for value in numbers)
                except ValueError:
                    raise Unreadable(f"{path}:{number}: rectangle not understood: {line.strip()}")
                self.pins[pin]["shapes"].append((layer, rect))
        if block != ["top"] or self.size is None:
            raise Unreadable(f"{path}: ends inside {block[-1]} or gives no macro size")
        if not self.pins:
            raise Unreadable(f"{path}: no pins")


def edges(rect, size):
    x1, y1, x2, y2 = rect
    width, height = size
    touched = []
    if x1 <= 0.0005:
        touched.append("west")
    if x2 >= width - 0.0005:
        touched.append("east")
    if y1 <= 0.0005:
        touched.append("south")
    if y2 >= height - 0.0005:
        touched.append("north")
    return touched


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def item(self, name, good, detail):
        self.lines.append(f"{'PASS' if good else 'FAIL'}  {name}  {detail}")
        self.failed += not good


def check(lef, ports, settings):
    report = Report()
    power, ground = settings["power_net"], settings["ground_net"]
    sides = {side: tcl_list(settings[f"{side}_pins"]) for side in ("north", "south", "west")}
    # each half of a bus under its FIFO macro stands on the south edge
    sides["south"] += sorted({word.split("[")[0].strip("{}") for word in settings.get("fifo_pins", "").split() if "[" in word})
    layers = {"north": settings["pin_layer_vertical"], "south": settings["pin_layer_vertical"],
              "west": settings["pin_layer_horizontal"]}

    # names and bus widths
    buses = defaultdict(list)
    for pin in lef.pins:
        if pin in (power, ground):
            continue
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin)
        if not match:
            report.item(f"pin {pin}", False, "name not understood")
            continue
        buses[match.group(1)].append(None if match.group(2) is None else int(match.group(2)))
    for name in sorted(set(ports) | set(buses)):
        if name not in buses:
            report.item(f"port {name}", False, "in the RTL, not in the LEF")
            continue
        if name not in ports:
            report.item(f"port {name}", False, "in the LEF, not in the RTL")
            continue
        direction, width, vector = ports[name]
        indices = buses[name]
        expected = list(range(width)) if vector else [None]
        good = sorted(indices, key=lambda i: -1 if i is None else i) == expected
        found = f"{len(indices)} LEF pins with indices {sorted(i for i in indices if i is not None)}"
        if vector:
            report.item(f"port {name}", good, f"{width} bits in the RTL" + (", as many LEF pins" if good else f", {found}"))
        else:
            report.item(f"port {name}", good, "scalar in the RTL" + (" and the LEF" if good else f", {found}"))

    # direction, side and layer of every signal pin
    for pin, info in sorted(lef.pins.items()):
        if pin in (power, ground):
            continue
        base = pin.split("[")[0]
        problems = []
        if base in ports and info["direction"] != ports[base][0]:
            problems.append(f"direction {info['direction']}, the RTL says {ports[base][0]}")
        if info["use"] != "SIGNAL":
            problems.append(f"use {info['use']}")
        wanted = [side for side, patterns in sides.items() if any(fnmatch(base, p) for p in patterns)]
        if len(wanted) != 1:
            problems.append(f"{len(wanted)} sides in the floorplan settings")
        if not info["shapes"]:
            problems.append("no shape")
        for layer, rect in info["shapes"]:
            touched = edges(rect, lef.size)
            if wanted and touched != wanted[:1]:
                problems.append(f"shape at {rect} on the {' and '.join(touched) or 'no'} edge, wanted {wanted[0]}")
            if wanted and layer != layers[wanted[0]]:
                problems.append(f"on {layer}, wanted {layers[wanted[0]]}")
            if layer not in SIGNAL_LAYERS:
                problems.append(f"on {layer}, outside the signal layers")
        report.item(f"pin {pin}", not problems,
                    "; ".join(problems) if problems else f"{info['direction'].lower()}, {wanted[0]} edge, "
                    f"{info['shapes'][0][0]}")

    # supplies: strap ends on all four edges
    for net, use in ((power, "POWER"), (ground, "GROUND")):
        info = lef.pins.get(net)
        if info is None:
            report.item(f"supply {net}", False, "no pin")
            continue
        problems = [] if info["use"] == use else [f"use {info['use']}, wanted {use}"]
        count = defaultdict(int)
        for layer, rect in info["shapes"]:
            touched = edges(rect, lef.size)
            if len(touched) != 1:
                problems.append(f"shape at {rect} on {len(touched)} edges")
                continue
            if layer != SUPPLY_LAYERS[touched[0]]:
                problems.append(f"shape at {rect} on {layer}, wanted {SUPPLY_LAYERS[touched[0]]}")
            count[touched[0]] += 1
        missing = [side for side in SUPPLY_LAYERS if not count[side]]
        if missing:
            problems.append(f"no strap end on the {', '.join(missing)} edge")
        report.item(f"supply {net}", not problems, "; ".join(problems[:4]) if problems else
                    ", ".join(f"{count[side]} {side}" for side in SUPPLY_LAYERS) + " strap ends")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()
    try:
        settings = tcl_settings(Path(arguments.settings, "kit.tcl"), Path(arguments.settings, "floorplan.tcl"))
        report = check(Lef(arguments.lef), rtl_ports(arguments.rtl), settings)
    except (OSError, KeyError, IndexError, ValueError, Unreadable) as error:
        print(f"FAIL  LEF pin check could not run: {error}")
        return 2
    passed = sum(line.startswith("PASS") for line in report.lines)
    text = "\n".join(report.lines) + f"\nLEF pins: {passed} passed, {report.failed} failed ({arguments.lef})\n"
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text(text)
    print("".join(line + "\n" for line in report.lines if not line.startswith("PASS")) + text.splitlines()[-1])
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
