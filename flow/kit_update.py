#!/usr/bin/env python3
"""The kit update applied to a copy of the installed kit, as doc/kit_update.rst describes."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

FACTORS = {"li1": 1.12, "met1": 1.12, "met2": 1.12, "met3": 1.12, "met4": 1.08, "met5": 1.08}

# wire-load models hold one figure for every layer, so they take the lower layers' factor
WIRE_LOAD_FACTOR = 1.12

BANNED = [
    "sky130_fd_sc_hd__dlygate4sd*",
    "sky130_fd_sc_hd__dlymetal6s*",
    "sky130_fd_sc_hd__a2111*",
    "sky130_fd_sc_hd__o2111*",
]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
RULES = ["max", "nom", "min"]
TECH_LEF = "sky130_fd_sc_hd__nom.tlef"


def scaled(text, factor):
    return f"{float(text) * factor:.9g}"


def routing_layers(tlef):
    layers = []
    name = None
    for line in tlef.splitlines():
        words = line.split("#")[0].split()
        if len(words) == 2 and words[0] == "LAYER":
            name = words[1]
            layer_type = None
        elif name and words[:1] == ["TYPE"]:
            layer_type = words[1]
        elif name and len(words) == 3 and words[0] == "WIDTH" and words[2] == ";" and layer_type == "ROUTING":
            layers.append((name, float(words[1])))
            layer_type = None
        elif name and words == ["END", name]:
            name = None
    return layers


def rules_copy(text, layers, factors):
    out = []
    factor = None
    resistance_only = False
    in_table = False
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["Metal"]:
            name, width = layers[int(words[1]) - 1]
            factor = factors[name]
            resistance_only = words[2] == "RESOVER"
        elif words[:2] == ["WIDTH", "Table"] and len(words) > 4:
            if abs(float(words[4]) - width) > 1e-9:
                sys.exit(f"rules width {words[4]} does not match {name} width {width} of the technology LEF")
        elif words[:2] == ["DIST", "count"]:
            in_table = True
        elif words == ["END", "DIST"]:
            in_table = False
        elif in_table and not resistance_only:
            distance, coupling, fringe, resistance = words
            line = f"{distance} {scaled(coupling, factor)} {scaled(fringe, factor)} {resistance}\n"
        out.append(line)
    return "".join(out)


def layer_rc_copy(text):
    def replace(match):
        return f"{match[1]}{scaled(match[3], FACTORS[match[2]])}"

    pattern = r"^(\s*set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+)(\S+)"
    return re.sub(pattern, replace, text, flags=re.M)


def tech_lef_copy(text):
    out = []
    name = None
    for line in text.splitlines(keepends=True):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            name = words[1]
        elif name and words == ["END", name]:
            name = None
        elif name in FACTORS and words[:1] == ["EDGECAPACITANCE"]:
            line = line.replace(words[1], scaled(words[1], FACTORS[name]), 1)
        elif name in FACTORS and words[:2] == ["CAPACITANCE", "CPERSQDIST"]:
            line = line.replace(words[2], scaled(words[2], FACTORS[name]), 1)
        out.append(line)
    return "".join(out)


def banned(cell):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in BANNED)


def liberty_copy(text):
    out = []
    marked = []
    in_wire_load = False
    for line in text.splitlines(keepends=True):
        out.append(line)
        cell = re.match(r'(\s*)cell\s*\(\s*"([^"]+)"\s*\)\s*\{', line)
        if cell and banned(cell[2]):
            out.append(f"{cell[1]}    dont_use : true ;\n")
            marked.append(cell[2])
        elif re.match(r"\s*wire_load\s*\(", line):
            in_wire_load = True
        elif in_wire_load and line.strip() == "}":
            in_wire_load = False
        elif in_wire_load:
            value = re.match(r"(\s*capacitance\s*:\s*)([^;\s]+)(.*)", line, flags=re.S)
            if value:
                out[-1] = f"{value[1]}{scaled(value[2], WIRE_LOAD_FACTOR)}{value[3]}"
    return "".join(out), marked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", required=True)
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--unscaled", metavar="RULES:LAYER",
                        help="leave one layer of one set of rules at the kit's capacitance, for the check's self-test")
    args = parser.parse_args()
    unscaled = tuple(args.unscaled.split(":")) if args.unscaled else None
    if unscaled and (len(unscaled) != 2 or unscaled[0] not in RULES or unscaled[1] not in FACTORS):
        sys.exit(f"--unscaled {args.unscaled} names no rules and layer")
    kit = Path(args.pdk_root, "sky130A")
    cell_dir = kit / "libs.ref" / "sky130_fd_sc_hd"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # technology LEF
    tlef = (cell_dir / "techlef" / TECH_LEF).read_text()
    layers = routing_layers(tlef)
    if [name for name, width in layers] != list(FACTORS):
        sys.exit(f"routing layers {layers} are not {list(FACTORS)}")
    (out / TECH_LEF).write_text(tech_lef_copy(tlef))

    # extraction rules
    for rules in RULES:
        factors = dict(FACTORS)
        if unscaled and unscaled[0] == rules:
            factors[unscaled[1]] = 1.0
        name = f"rules.openrcx.sky130A.{rules}.calibre"
        text = (kit / "libs.tech" / "openlane" / name).read_text()
        (out / name).write_text(rules_copy(text, layers, factors))

    # layer RC of the flow's estimates
    layer_rc = Path(args.flow_home, "platforms", "sky130hd", "setRC.tcl").read_text()
    (out / "setRC.tcl").write_text(layer_rc_copy(layer_rc))

    # banned cells
    cells = {}
    for corner in CORNERS:
        name = f"sky130_fd_sc_hd__{corner}.lib"
        text, marked = liberty_copy((cell_dir / "lib" / name).read_text())
        (out / name).write_text(text)
        cells[corner] = marked
    for pattern in BANNED:
        if not any(fnmatch.fnmatchcase(cell, pattern) for cell in cells[CORNERS[0]]):
            sys.exit(f"{pattern} matches no cell of the kit")
    if any(cells[corner] != cells[CORNERS[0]] for corner in CORNERS):
        sys.exit("the corners' Liberty files hold different banned cells")
    (out / "banned_cells.txt").write_text("".join(f"{cell}\n" for cell in cells[CORNERS[0]]))
    patterns = "".join(f"  {pattern}\n" for pattern in BANNED)
    (out / "dont_use.tcl").write_text(f"# written by flow/kit_update.py\nset banned_cells {{\n{patterns}}}\n")


if __name__ == "__main__":
    main()
