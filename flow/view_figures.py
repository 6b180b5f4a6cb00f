#!/usr/bin/env python3
"""view_figures.py --views DIR --run LABEL --doc doc/integration.rst

Reads the Liberty views of each corner and writes their clock and port figures into the document, between
the two marker comments of its figures section. Every value is read at a transition of 0.1 ns on the clock
and data pins and at the specification's output load of 10 fF.
"""

import argparse
import re
import sys
from bisect import bisect_right
from pathlib import Path

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
TRANSITION = 0.1
LOAD = 0.010
BEGIN = ".. begin figures of the views"
END = ".. end figures of the views"
# interfaces in the order of the interface specification: name, pattern of the port names
INTERFACES = [
    ("fill link", r"fill_.*"),
    ("pixel stream", r"pix_.*"),
    ("APB", r"apb_.*"),
    ("scan", r"scan_.*"),
    ("resets", r"rst_n|presetn"),
]


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []


def parse(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if position + 1 >= len(tokens):
            raise Unreadable(f"Liberty ends after '{token}'")
        following = tokens[position + 1]
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [value.strip('"') for value in tokens[position + 2:close] if value != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                group = Group(token, arguments[0] if arguments else "")
                stack[-1].children.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(token, arguments)
                position = close + 2 if after == ";" else close + 1
        else:
            raise Unreadable(f"Liberty statement not understood at '{token} {following}'")
    if len(stack) != 1:
        raise Unreadable("Liberty ends inside a group")
    return root


def numbers(values):
    return [[float(item) for item in row.split(",")] for row in values]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


class Library:
    def __init__(self, path):
        root = parse(Path(path).read_text())
        libraries = [group for group in root.children if group.kind == "library"]
        if len(libraries) != 1:
            raise Unreadable(f"{path}: {len(libraries)} libraries")
        library = libraries[0]
        self.templates = {}
        for group in library.children:
            if group.kind == "lu_table_template":
                variables = [group.attributes[f"variable_{n}"] for n in (1, 2) if f"variable_{n}" in group.attributes]
                indexes = [numbers(group.attributes[f"index_{n}"])[0] for n in (1, 2) if f"index_{n}" in group.attributes]
                self.templates[group.name] = (variables, indexes)
        cells = [group for group in library.children if group.kind == "cell"]
        if len(cells) != 1:
            raise Unreadable(f"{path}: {len(cells)} cells")
        self.pins = {}
        for group in cells[0].children:
            members = [group] if group.kind == "pin" else [g for g in group.children if g.kind == "pin"]
            for pin in members:
                self.pins[pin.name] = pin
        if not self.pins:
            raise Unreadable(f"{path}: no pins")

    def value(self, table):
        values = numbers(table.attributes["values"])
        if table.name == "scalar":
            return values[0][0]
        variables, indexes = self.templates[table.name]
        point = [LOAD if variable == "total_output_net_capacitance" else TRANSITION for variable in variables]
        if len(variables) == 1:
            values = [values[0]] if len(values[0]) == len(indexes[0]) else [[row[0] for row in values]]
            low, high, share = interpolate(indexes[0], point[0])
            row = values[0]
            return row[low] + share * (row[high] - row[low])
        low1, high1, share1 = interpolate(indexes[0], point[0])
        low2, high2, share2 = interpolate(indexes[1], point[1])
        top = values[low1][low2] + share2 * (values[low1][high2] - values[low1][low2])
        bottom = values[high1][low2] + share2 * (values[high1][high2] - values[high1][low2])
        return top + share1 * (bottom - top)

    def arcs(self, pin, kinds):
        """(related pin, timing type, early, value) for each table of the pin's arcs of these types."""
        for timing in self.pins[pin].children:
            if timing.kind != "timing" or timing.attributes.get("timing_type") not in kinds:
                continue
            early = "sdf_cond" in timing.attributes
            for table in timing.children:
                if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    yield timing.attributes.get("related_pin", ""), timing.attributes["timing_type"], early, \
                        self.value(table)


def figures(views):
    libraries = {}
    for corner in CORNERS:
        path = Path(views, f"trg_{corner}.lib")
        libraries[corner] = Library(path)
    clocks = []
    ports = []
    for corner, library in libraries.items():
        for clock in ("clk", "pclk"):
            found = {kind: [] for kind in ("min_clock_tree_path", "max_clock_tree_path", "minimum_period")}
            for _, kind, _, value in library.arcs(clock, set(found)):
                found[kind].append(value)
            if not all(found.values()):
                raise Unreadable(f"{corner}: clock {clock} lacks {[k for k, v in found.items() if not v]}")
            clocks.append((clock, corner, min(found["min_clock_tree_path"]), max(found["max_clock_tree_path"]),
                           max(found["minimum_period"])))
        for interface, pattern in INTERFACES:
            rows = {}
            for pin in library.pins:
                if not re.fullmatch(pattern, pin.split("[")[0]):
                    continue
                kinds = {"setup_rising", "hold_rising", "rising_edge"}
                for related, kind, early, value in library.arcs(pin, kinds):
                    row = rows.setdefault(related, {"setup": [], "hold": [], "early": [], "late": []})
                    if kind == "setup_rising":
                        row["setup"].append(value)
                    elif kind == "hold_rising":
                        row["hold"].append(value)
                    else:
                        row["early" if early else "late"].append(value)
            if not rows:
                raise Unreadable(f"{corner}: no timing arcs on the {interface} ports")
            for related, row in sorted(rows.items()):
                ports.append((interface, related, corner,
                              max(row["setup"]) if row["setup"] else None,
                              max(row["hold"]) if row["hold"] else None,
                              min(row["early"]) if row["early"] else None,
                              max(row["late"]) if row["late"] else None))
    return clocks, ports


def table(header, rows):
    cells = [header] + [[("-" if value is None else value) for value in row] for row in rows]
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def render(clocks, ports, run):
    number = lambda value: None if value is None else f"{value:.3f}"
    clock_rows = [[f"``{clock}``", corner, number(low), number(high), number(period)]
                  for clock, corner, low, high, period in clocks]
    port_rows = [[interface, f"``{related}``", corner, number(setup), number(hold), number(early), number(late)]
                 for interface, related, corner, setup, hold, early, late in ports]
    return "\n".join([
        BEGIN,
        "",
        f"Written by ``flow/view_figures.py`` (``make views-doc``) from the Liberty views of {run}.",
        "",
        table(["clock", "corner", "insertion min (ns)", "insertion max (ns)", "minimum period (ns)"], clock_rows),
        "",
        table(["interface", "clock", "corner", "setup (ns)", "hold (ns)", "output min (ns)", "output max (ns)"],
              port_rows),
        "",
        END,
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--doc", required=True)
    arguments = parser.parse_args()
    if not arguments.run.strip():
        print("view figures: name the run that made the views (VIEWS_RUN)")
        return 2
    try:
        clocks, ports = figures(arguments.views)
        document = Path(arguments.doc).read_text()
    except (OSError, KeyError, IndexError, ValueError, Unreadable) as error:
        print(f"view figures could not be read: {error}")
        return 2
    start, stop = document.find(BEGIN), document.find(END)
    if start < 0 or stop < start:
        print(f"view figures: {arguments.doc} has no section between '{BEGIN}' and '{END}'")
        return 2
    document = document[:start] + render(clocks, ports, arguments.run) + document[stop + len(END):]
    Path(arguments.doc).write_text(document)
    print(f"view figures: {len(clocks)} clock rows and {len(ports)} port rows written to {arguments.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
