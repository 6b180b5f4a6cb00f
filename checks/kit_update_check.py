#!/usr/bin/env python3
"""Compare the kit update's copy with the installed kit, field by field.

The factors and patterns are typed here from the update itself, not taken
from the script that writes the copy.
"""

import argparse
import fnmatch
import re
import shutil
import subprocess
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

FACTORS = {"li1": 1.12, "met1": 1.12, "met2": 1.12, "met3": 1.12, "met4": 1.08, "met5": 1.08}
WIRE_LOAD_FACTOR = 1.12
BANNED = [
    "sky130_fd_sc_hd__dlygate4sd*",
    "sky130_fd_sc_hd__dlymetal6s*",
    "sky130_fd_sc_hd__a2111*",
    "sky130_fd_sc_hd__o2111*",
]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
RULES = ["max", "nom", "min"]
SHOWN = 8


class Unparsed(Exception):
    pass


class File:
    def __init__(self, name):
        self.name = name
        self.faults = []
        self.counts = {}

    def fault(self, text):
        self.faults.append(text)

    def count(self, what, number=1):
        self.counts[what] = self.counts.get(what, 0) + number


def number(token):
    try:
        value = Decimal(token)
    except InvalidOperation:
        raise Unparsed(f"'{token}' is not a number")
    if not value.is_finite():
        raise Unparsed(f"'{token}' is not a number")
    return value


def scaled_right(kit_token, copy_token, factor):
    # within half a unit in the copy's last written digit, and never looser than six significant digits
    kit = number(kit_token)
    copy = number(copy_token)
    expected = kit * Decimal(str(factor))
    if expected == 0:
        return copy == 0
    half_digit = Decimal(5).scaleb(copy.as_tuple().exponent - 1)
    return abs(copy - expected) <= min(half_digit, abs(expected) * Decimal("5e-6"))


def ratio(kit_token, copy_token):
    kit = float(number(kit_token))
    return float(number(copy_token)) / kit if kit else float("nan")


def read_pair(kit_path, copy_path, result):
    for path in (kit_path, copy_path):
        if not path.is_file():
            result.fault(f"{path} is missing")
            return None
    kit = kit_path.read_text().splitlines()
    copy = copy_path.read_text().splitlines()
    if len(kit) != len(copy):
        result.fault(f"{len(copy)} lines against the kit's {len(kit)}")
        return None
    return kit, copy


def routing_layers(tlef_path):
    layers = []
    name = None
    for line in tlef_path.read_text().splitlines():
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
    if [name for name, width in layers] != list(FACTORS):
        raise Unparsed(f"routing layers of {tlef_path} are {layers}, not {list(FACTORS)}")
    return layers


# extraction rules

RULES_HEADERS = [
    r"Extraction Rules for OpenRCX",
    r"DIAGMODEL (ON|OFF)",
    r"LayerCount 6",
    r"DensityRate \d+ +\d+",
    r"DensityModel \d+",
    r"END DensityModel \d+",
]


def check_rules(kit_path, copy_path, layers, result):
    pair = read_pair(kit_path, copy_path, result)
    if pair is None:
        return
    layer = None
    kind = None
    rows_left = None
    for index, (kit, copy) in enumerate(zip(*pair), 1):
        words = kit.split()
        where = f"line {index}"
        if not (rows_left and len(words) == 4) and words != copy.split():
            result.fault(f"{where}: '{copy}' where the kit has '{kit}'")
        if not words:
            continue
        if any(re.fullmatch(header, kit.strip()) for header in RULES_HEADERS):
            continue
        header = re.fullmatch(r"Metal (\d) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)( \d)?( UNDER \d)?", kit.strip())
        if header:
            layer, width = layers[int(header[1]) - 1]
            kind = header[2]
            continue
        table = re.fullmatch(r"WIDTH Table (\d+) entries:((?: +[0-9.]+)*)", kit.strip())
        if table and layer:
            widths = [float(width_text) for width_text in table[2].split()]
            if len(widths) != int(table[1]):
                raise Unparsed(f"{where}: '{kit}'")
            if widths and widths != [width]:
                result.fault(f"{where}: width {widths} is not {layer}'s {width} in the technology LEF")
            continue
        dist = re.fullmatch(r"DIST count (\d+) width ([0-9.]+)", kit.strip())
        if dist and layer:
            rows_left = int(dist[1])
            continue
        if kit.strip() == "END DIST" and rows_left == 0:
            rows_left = None
            continue
        if rows_left and len(words) == 4:
            rows_left -= 1
            copy_words = copy.split()
            if len(copy_words) != 4:
                result.fault(f"{where}: '{copy}' is not a row of four figures")
                continue
            for word in words + copy_words:
                number(word)
            if kind == "RESOVER":
                if copy_words != words:
                    result.fault(f"{where}: {layer} resistance row '{copy}' where the kit has '{kit}'")
                result.count("resistance rows")
                continue
            if copy_words[0] != words[0]:
                result.fault(f"{where}: {layer} spacing {copy_words[0]} where the kit has {words[0]}")
            if copy_words[3] != words[3]:
                result.fault(f"{where}: {layer} resistance {copy_words[3]} where the kit has {words[3]}")
            result.count("resistances")
            for column, field in ((1, "coupling"), (2, "fringe")):
                if not scaled_right(words[column], copy_words[column], FACTORS[layer]):
                    result.fault(f"{where}: {layer} {kind} {field} {copy_words[column]} is "
                                 f"{ratio(words[column], copy_words[column]):.4f} of the kit's {words[column]}, "
                                 f"not {FACTORS[layer]}")
                result.count(f"{layer} capacitances")
            continue
        raise Unparsed(f"{where}: '{kit}'")
    if rows_left is not None:
        raise Unparsed(f"a table has no END DIST")


# layer RC of the flow's estimates

def check_layer_rc(kit_path, copy_path, result):
    pair = read_pair(kit_path, copy_path, result)
    if pair is None:
        return
    seen = set()
    for index, (kit, copy) in enumerate(zip(*pair), 1):
        where = f"line {index}"
        words = kit.split()
        layer_rc = re.fullmatch(r"set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)", kit.strip())
        if layer_rc:
            copy_rc = re.fullmatch(r"set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)", copy.strip())
            if not copy_rc or copy_rc[1] != layer_rc[1]:
                result.fault(f"{where}: '{copy}' where the kit has '{kit}'")
                continue
            layer = layer_rc[1]
            if layer not in FACTORS:
                raise Unparsed(f"{where}: layer {layer}")
            seen.add(layer)
            if copy_rc[3] != layer_rc[3]:
                result.fault(f"{where}: {layer} resistance {copy_rc[3]} where the kit has {layer_rc[3]}")
            result.count("resistances")
            if not scaled_right(layer_rc[2], copy_rc[2], FACTORS[layer]):
                result.fault(f"{where}: {layer} capacitance {copy_rc[2]} is {ratio(layer_rc[2], copy_rc[2]):.4f} "
                             f"of the kit's {layer_rc[2]}, not {FACTORS[layer]}")
            result.count("capacitances")
            continue
        if not (not words or words[0].startswith("#")
                or re.fullmatch(r"set_layer_rc -via \S+ -resistance \S+", kit.strip())
                or re.fullmatch(r"set_wire_rc -(signal|clock) -layer \S+", kit.strip())):
            raise Unparsed(f"{where}: '{kit}'")
        if copy != kit:
            result.fault(f"{where}: '{copy}' where the kit has '{kit}'")
        if words[:2] == ["set_layer_rc", "-via"]:
            result.count("resistances")
    if seen != set(FACTORS):
        result.fault(f"layers {sorted(set(FACTORS) - seen)} have no set_layer_rc")


# technology LEF

def check_tech_lef(kit_path, copy_path, result):
    pair = read_pair(kit_path, copy_path, result)
    if pair is None:
        return
    block = None
    layer_type = None
    found = {}
    for index, (kit, copy) in enumerate(zip(*pair), 1):
        where = f"line {index}"
        words = kit.split()
        if words == ["UNITS"]:
            block = "UNITS"
        elif len(words) == 2 and words[0] == "LAYER":
            block = words[1]
            layer_type = None
        elif block and words == ["END", block]:
            block = None
        elif block and words[:1] == ["TYPE"]:
            layer_type = words[1]
        if words[:1] == ["RESISTANCE"] and block != "UNITS":
            result.count("resistances")
        if not any("CAPACITANCE" in word.upper() for word in words):
            if copy != kit:
                result.fault(f"{where}: '{copy}' where the kit has '{kit}'")
            continue
        if block == "UNITS" and words == ["CAPACITANCE", "PICOFARADS", "1", ";"]:
            if copy != kit:
                result.fault(f"{where}: unit '{copy}' where the kit has '{kit}'")
            continue
        if block in FACTORS and layer_type == "ROUTING":
            field = None
            if len(words) == 3 and words[0] == "EDGECAPACITANCE" and words[2] == ";":
                field = 1
            elif len(words) == 4 and words[:2] == ["CAPACITANCE", "CPERSQDIST"] and words[3] == ";":
                field = 2
            if field:
                copy_words = copy.split()
                if len(copy_words) != len(words) or [word for i, word in enumerate(copy_words) if i != field] != \
                        [word for i, word in enumerate(words) if i != field]:
                    result.fault(f"{where}: '{copy}' where the kit has '{kit}'")
                    continue
                if not scaled_right(words[field], copy_words[field], FACTORS[block]):
                    result.fault(f"{where}: {block} {words[0]} {copy_words[field]} is "
                                 f"{ratio(words[field], copy_words[field]):.4f} of the kit's {words[field]}, "
                                 f"not {FACTORS[block]}")
                found[(block, words[0])] = found.get((block, words[0]), 0) + 1
                result.count("capacitances")
                continue
        raise Unparsed(f"{where}: capacitance field '{kit.strip()}' outside a routing layer's known fields")
    for layer in FACTORS:
        for field in ("EDGECAPACITANCE", "CAPACITANCE"):
            if found.get((layer, field)) != 1:
                result.fault(f"{layer} has {found.get((layer, field), 0)} {field} fields, not one")


# Liberty

def banned(cell):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in BANNED)


def check_liberty(kit_path, copy_path, result):
    for path in (kit_path, copy_path):
        if not path.is_file():
            result.fault(f"{path} is missing")
            return None
    kit = kit_path.read_text().splitlines()
    copy = copy_path.read_text().splitlines()
    dont_use = re.compile(r"\s*dont_use\s*:\s*true\s*;\s*")
    cells = []
    marked = []
    in_wire_load = False
    position = 0
    for index, line in enumerate(kit, 1):
        if position >= len(copy):
            result.fault(f"the copy ends at the kit's line {index}")
            return None
        if dont_use.fullmatch(copy[position]) and not dont_use.fullmatch(line):
            result.fault(f"copy line {position + 1}: dont_use outside a banned cell's first line")
            position += 1
        copied = copy[position]
        position += 1
        where = f"kit line {index}"
        wire_load_cap = re.fullmatch(r"(\s*capacitance\s*:\s*)([^;\s]+)(\s*;\s*)", line)
        if in_wire_load and wire_load_cap:
            copy_cap = re.fullmatch(r"(\s*capacitance\s*:\s*)([^;\s]+)(\s*;\s*)", copied)
            if not copy_cap:
                result.fault(f"{where}: '{copied}' where the kit has '{line}'")
                continue
            if not scaled_right(wire_load_cap[2], copy_cap[2], WIRE_LOAD_FACTOR):
                result.fault(f"{where}: wire-load capacitance {copy_cap[2]} is "
                             f"{ratio(wire_load_cap[2], copy_cap[2]):.4f} of the kit's {wire_load_cap[2]}, "
                             f"not {WIRE_LOAD_FACTOR}")
            result.count("wire-load capacitances")
            continue
        if copied != line:
            result.fault(f"{where}: '{copied}' where the kit has '{line}'")
        if re.match(r"\s*wire_load\s*\(", line):
            in_wire_load = True
        elif in_wire_load and line.strip() == "}":
            in_wire_load = False
        elif in_wire_load and not re.fullmatch(r"\s*(resistance|slope)\s*:\s*[^;\s]+\s*;\s*"
                                                r"|\s*fanout_length\s*\(\s*\d+\s*,\s*[^)\s]+\s*\)\s*;\s*", line):
            raise Unparsed(f"{where}: '{line}' in a wire-load model")
        header = re.fullmatch(r'\s*cell\s*\(\s*"([^"]+)"\s*\)\s*\{\s*', line)
        if header is None and re.match(r"\s*cell\s*\(", line):
            raise Unparsed(f"{where}: '{line}'")
        if header:
            cells.append(header[1])
            next_line = copy[position] if position < len(copy) else ""
            if dont_use.fullmatch(next_line):
                marked.append(header[1])
                position += 1
                if not banned(header[1]):
                    result.fault(f"{where}: allowed cell {header[1]} is marked dont_use")
            elif banned(header[1]):
                result.fault(f"{where}: banned cell {header[1]} is not marked dont_use")
    if position != len(copy):
        result.fault(f"the copy has {len(copy) - position} lines after the kit's last")
    result.count("cells", len(cells))
    result.count("cells marked", len(marked))
    for pattern in BANNED:
        if not any(fnmatch.fnmatchcase(cell, pattern) for cell in cells):
            result.fault(f"{pattern} matches no cell")
    return sorted(cell for cell in cells if banned(cell))


# dont-use list

def check_dont_use(tcl_path, list_path, banned_cells, result):
    for path in (tcl_path, list_path):
        if not path.is_file():
            result.fault(f"{path} is missing")
            return
    tclsh = shutil.which("tclsh")
    if tclsh is None:
        result.fault("tclsh is not on PATH")
        return
    script = f"source {{{tcl_path.resolve()}}}\nputs [join $banned_cells \\n]\n"
    run = subprocess.run([tclsh], input=script, capture_output=True, text=True, timeout=60)
    if run.returncode != 0:
        result.fault(f"tclsh could not read it: {run.stderr.strip()}")
        return
    patterns = run.stdout.split()
    if sorted(patterns) != sorted(BANNED):
        result.fault(f"banned_cells is {patterns}, not {BANNED}")
    result.count("patterns", len(patterns))
    listed = list_path.read_text().split()
    if sorted(listed) != banned_cells:
        result.fault(f"banned_cells.txt lists {sorted(set(listed) ^ set(banned_cells))} apart from the kit's")
    result.count("cells listed", len(listed))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", required=True)
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--copy", required=True, help="folder of the updated copy")
    args = parser.parse_args()
    kit = Path(args.pdk_root, "sky130A")
    cell_dir = kit / "libs.ref" / "sky130_fd_sc_hd"
    copy = Path(args.copy)
    tlef = cell_dir / "techlef" / "sky130_fd_sc_hd__nom.tlef"
    results = []

    def run(name, check, *paths):
        result = File(name)
        results.append(result)
        try:
            return check(*paths, result)
        except (Unparsed, OSError, UnicodeDecodeError, subprocess.SubprocessError) as error:
            result.fault(f"unparsed: {error}")

    layers = None
    try:
        layers = routing_layers(tlef)
    except (Unparsed, OSError) as error:
        results.append(File(tlef.name))
        results[-1].fault(f"unparsed: {error}")

    run(tlef.name, check_tech_lef, tlef, copy / tlef.name)
    for rules in RULES:
        name = f"rules.openrcx.sky130A.{rules}.calibre"
        if layers:
            run(name, check_rules, kit / "libs.tech" / "openlane" / name, copy / name, layers)
        else:
            results.append(File(name))
            results[-1].fault("not compared, because the technology LEF's routing layers could not be read")
    run("setRC.tcl", check_layer_rc, Path(args.flow_home, "platforms", "sky130hd", "setRC.tcl"), copy / "setRC.tcl")
    banned_by_corner = {}
    for corner in CORNERS:
        name = f"sky130_fd_sc_hd__{corner}.lib"
        banned_by_corner[corner] = run(name, check_liberty, cell_dir / "lib" / name, copy / name)
    first = banned_by_corner[CORNERS[0]]
    if first is None or any(banned_by_corner[corner] != first for corner in CORNERS):
        results.append(File("banned cells"))
        results[-1].fault("the corners' Liberty files could not be read or hold different banned cells")
    else:
        run("dont_use.tcl", check_dont_use, copy / "dont_use.tcl", copy / "banned_cells.txt", first)

    for result in results:
        counts = ", ".join(f"{count} {what}" for what, count in result.counts.items())
        if result.faults:
            for fault in result.faults[:SHOWN]:
                print(f"FAIL  {result.name}  {fault}")
            if len(result.faults) > SHOWN:
                print(f"FAIL  {result.name}  {len(result.faults) - SHOWN} more faults, {len(result.faults)} in all")
        else:
            print(f"PASS  {result.name}  {counts}")
    failed = any(result.faults for result in results)
    print(f"kit update check {'FAIL' if failed else 'PASS'}: {copy}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
