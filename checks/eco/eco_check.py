#!/usr/bin/env python3
import argparse
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import pending

BANNED = ["sky130_fd_sc_hd__dlygate4sd*", "sky130_fd_sc_hd__dlymetal6s*",
          "sky130_fd_sc_hd__a2111*", "sky130_fd_sc_hd__o2111*"]
DELAY_CELLS = ["sky130_fd_sc_hd__dlygate4sd*", "sky130_fd_sc_hd__dlymetal6s*", "sky130_fd_sc_hd__clkdlybuf4s*"]
# names that the repair gives its hold buffers, and the ECO's second delay cells
HOLD_NAMES = re.compile(r"^(hold\d+|eco_delay_\d+)$")
# site width and height in database units
SITES = {"unithd": (460, 2720)}
AREA_GROWTH_PCT = 3.0
HOLD_AREA_PCT = 2.0


class Unparsed(Exception):
    pass


def read_lefs(paths):
    masters = {}
    name = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": None}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    if not masters:
        raise Unparsed(f"no MACRO in {', '.join(map(str, paths))}")
    return masters


def read_def(path):
    layout = {"die": None, "rows": [], "components": {}, "pins": {}, "units": None}
    section = None
    pin = None
    entry = ""
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    layout["die"] = tuple(int(value) for value in re.findall(r"-?\d+", text))
                elif text.startswith("ROW "):
                    layout["rows"].append(" ".join(text.split()[2:]))
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("PINS "):
                    section = "pins"
                elif text.startswith("NETS ") or text.startswith("SPECIALNETS "):
                    break
                continue
            if text.startswith("END "):
                section = None
                continue
            entry = entry + " " + text if entry else text
            if not entry.endswith(";"):
                continue
            if section == "components":
                match = re.match(r"- (\S+) (\S+)(.*);$", entry)
                if not match:
                    raise Unparsed(f"{path}: component {entry[:80]}")
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
                layout["components"][match.group(1)] = {
                    "master": match.group(2),
                    "place": (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
                }
            else:
                match = re.match(r"- (\S+) ", entry)
                if not match:
                    raise Unparsed(f"{path}: pin {entry[:80]}")
                shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                places = re.findall(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
                if not shapes or not places:
                    raise Unparsed(f"{path}: pin {match.group(1)} without a layer shape or a place")
                layout["pins"][match.group(1)] = {"shapes": shapes, "places": places}
            entry = ""
    if layout["die"] is None or len(layout["die"]) != 4:
        raise Unparsed(f"{path}: no DIEAREA")
    if not layout["rows"]:
        raise Unparsed(f"{path}: no ROW")
    if not layout["components"]:
        raise Unparsed(f"{path}: no COMPONENTS")
    if not layout["pins"]:
        raise Unparsed(f"{path}: no PINS")
    if not layout["units"]:
        raise Unparsed(f"{path}: no UNITS")
    return layout


def core_box(layout):
    boxes = []
    for row in layout["rows"]:
        words = row.split()
        if words[0] not in SITES:
            raise Unparsed(f"row on an unknown site {words[0]}")
        width, height = SITES[words[0]]
        x, y = int(words[1]), int(words[2])
        count = int(words[5])
        step = int(words[9]) if len(words) > 9 else width
        boxes.append((x, y, x + count * step, y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes),
            max(box[3] for box in boxes))


def cell_areas(layout, masters):
    """Standard-cell area without fill, decap and taps, the hold buffers' share, and the banned cells."""
    total = 0.0
    hold = 0.0
    banned = []
    scale = 1.0
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise Unparsed(f"no LEF size for {component['master']} ({name})")
        if any(fnmatch(component["master"], pattern) for pattern in BANNED):
            banned.append(name)
        kind = master["class"] or ""
        if kind.startswith("BLOCK") or "SPACER" in kind or "WELLTAP" in kind:
            continue
        area = master["size"][0] * master["size"][1] * scale
        total += area
        if HOLD_NAMES.match(name) or any(fnmatch(component["master"], pattern) for pattern in DELAY_CELLS):
            hold += area
    return total, hold, banned


def pin_side(place, die):
    _, x, y, _ = place
    x = int(x)
    y = int(y)
    sides = [side for side, hit in (("W", x <= die[0]), ("E", x >= die[2]), ("S", y <= die[1]), ("N", y >= die[3]))
             if hit]
    if not sides:
        distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
        sides = [min(distances, key=distances.get)]
    return "".join(sides)


def compare(start, eco, masters):
    results = []
    units = eco["units"]

    start_area, start_hold, start_banned = cell_areas(start, masters)
    eco_area, eco_hold, eco_banned = cell_areas(eco, masters)
    results.append(("banned_cells", not eco_banned,
                    f"{len(eco_banned)} banned cells in the ECO layout ({len(start_banned)} in the frozen one)"
                    + (f", first {eco_banned[0]}" if eco_banned else "")))

    growth = 100.0 * (eco_area - start_area) / start_area
    results.append(("area_growth", growth <= AREA_GROWTH_PCT,
                    f"standard-cell area {start_area:,.1f} to {eco_area:,.1f} um2, {growth:+.2f}% "
                    f"against {AREA_GROWTH_PCT}%"))

    share = 100.0 * eco_hold / eco_area
    results.append(("hold_buffers", share < HOLD_AREA_PCT,
                    f"hold buffers {eco_hold:,.1f} um2, {share:.2f}% of the cell area against under {HOLD_AREA_PCT}% "
                    f"(frozen {100.0 * start_hold / start_area:.2f}%)"))

    results.append(("die", start["die"] == eco["die"],
                    f"die {tuple(value / units for value in eco['die'])} um, frozen "
                    f"{tuple(value / units for value in start['die'])}"))
    results.append(("core", core_box(start) == core_box(eco),
                    f"core {tuple(value / units for value in core_box(eco))} um, frozen "
                    f"{tuple(value / units for value in core_box(start))}"))
    changed_rows = set(start["rows"]) ^ set(eco["rows"])
    results.append(("rows", not changed_rows and len(start["rows"]) == len(eco["rows"]),
                    f"{len(eco['rows'])} rows, frozen {len(start['rows'])}, {len(changed_rows)} differ"))

    macros = {name: component for name, component in start["components"].items()
              if (masters[component["master"]]["class"] or "").startswith("BLOCK")}
    moved = [name for name, component in macros.items()
             if name not in eco["components"] or eco["components"][name]["place"] != component["place"]
             or eco["components"][name]["master"] != component["master"]]
    added = [name for name, component in eco["components"].items()
             if (masters[component["master"]]["class"] or "").startswith("BLOCK") and name not in macros]
    results.append(("macros", not moved and not added and bool(macros),
                    f"{len(macros)} macros, {len(moved)} moved, turned or removed, {len(added)} added"
                    + (f", first {(moved + added)[0]}" if moved or added else "")))

    changed_pins = [name for name, pin in start["pins"].items()
                    if name not in eco["pins"] or eco["pins"][name] != pin]
    added_pins = sorted(set(eco["pins"]) - set(start["pins"]))
    sides = {}
    for pin in eco["pins"].values():
        side = pin_side(pin["places"][0][:4], eco["die"])
        sides[side] = sides.get(side, 0) + 1
    moved_side = [name for name in start["pins"] if name in eco["pins"]
                  and pin_side(start["pins"][name]["places"][0], start["die"])
                  != pin_side(eco["pins"][name]["places"][0], eco["die"])]
    results.append(("pins", not changed_pins and not added_pins,
                    f"{len(eco['pins'])} pins ({', '.join(f'{side} {count}' for side, count in sorted(sides.items()))}), "
                    f"{len(changed_pins)} changed in layer, shape or place, {len(moved_side)} on another side, "
                    f"{len(added_pins)} added"
                    + (f", first {(changed_pins + added_pins)[0]}" if changed_pins or added_pins else "")))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="DEF of the frozen routed layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pending", default=str(pending.PENDING))
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        start = read_def(args.frozen)
        eco = read_def(args.eco)
        results = compare(start, eco, masters)
    except (OSError, ValueError, KeyError, ZeroDivisionError, Unparsed) as error:
        print(f"FAIL  eco_check could not run: {error}")
        return 1

    code, lines = pending.judge("eco_check", results, Path(args.pending))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    return code


if __name__ == "__main__":
    sys.exit(main())
