#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
SYMMETRIC = ["B1", "C1", "D1"]
# reference point of the delay comparison: input slew and load
SLEW_NS = 0.05
LOAD_PF = 0.005


class Unparsed(Exception):
    pass


def tcl_table(text, name):
    match = re.search(r"^set " + name + r" \{\n(.*?)^\}", text, re.M | re.S)
    if not match:
        raise Unparsed(f"no table {name} in the settings")
    table = {}
    for line in match.group(1).splitlines():
        words = re.match(r"\s*(\w+)\s+\{([^}]*)\}\s*$", line)
        if not words:
            raise Unparsed(f"unparsed line in {name}: {line!r}")
        table[words.group(1)] = words.group(2).split()
    return table


def read_cells(path):
    text = Path(path).read_text()
    cells = {}
    for block in re.split(r'\n\s*cell \("', text)[1:]:
        name = block.split('"', 1)[0]
        pins = {}
        for pin, body in re.findall(r'\n\s*pin \("(\w+)"\) \{(.*?)\n\s{8}\}', block, re.S):
            function = re.search(r'function : "([^"]+)"', body)
            direction = re.search(r"direction : \"?(\w+)", body)
            pins[pin] = {"function": function.group(1) if function else None,
                         "direction": direction.group(1) if direction else None, "body": body}
        cells[name] = pins
    if not cells:
        raise Unparsed(f"no cells in {path}")
    return cells


def output_of(cells, name):
    if PREFIX + name not in cells:
        raise Unparsed(f"no cell {name} in the Liberty file")
    outputs = [(pin, data) for pin, data in cells[PREFIX + name].items() if data["function"]]
    if len(outputs) != 1:
        raise Unparsed(f"{name} has {len(outputs)} outputs with a function")
    return outputs[0]


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("&", " and ").replace("|", " or ").replace("+", " or ")
    expression = expression.replace("*", " and ")
    expression = re.sub(r"\b([A-Z]\w*)\b", lambda match: str(values[match.group(1)]), expression)
    return bool(eval(expression, {"__builtins__": {}}))


def check_split(cells, banned, first, second):
    """Every drive of the banned function against the pair, with each symmetric input on the short path."""
    drives = [name[len(PREFIX):] for name in cells if re.fullmatch(PREFIX + banned + r"_\d+", name)]
    if not drives:
        raise Unparsed(f"no drive of {banned} in the Liberty file")
    _, original = output_of(cells, drives[0])
    _, first_out = output_of(cells, first + "_1")
    _, second_out = output_of(cells, second + "_1")
    # the first gate's output enters the second's inverted input where it has one
    joined = "A_N" if "A_N" in cells[PREFIX + second + "_1"] else "A"
    wrong = 0
    for direct in SYMMETRIC:
        others = [pin for pin in SYMMETRIC if pin != direct]
        for bits in itertools.product((0, 1), repeat=5):
            values = dict(zip(["A1", "A2", "B1", "C1", "D1"], bits))
            middle = evaluate(first_out["function"], {"A1": values["A1"], "A2": values["A2"],
                                                      "B1": values[others[0]], "C1": values[others[1]]})
            result = evaluate(second_out["function"], {joined: int(middle), "B": values[direct]})
            wrong += result != evaluate(original["function"], values)
    return wrong, len(drives)


def delay_table(pin_body, kind):
    match = re.search(kind + r'\s*\("?\w+"?\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);'
                      r'\s*values\s*\(([^;]+)\);', pin_body)
    if not match:
        raise Unparsed(f"no {kind} table")
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
    row = min(range(len(slews)), key=lambda index: abs(slews[index] - SLEW_NS))
    column = min(range(len(loads)), key=lambda index: abs(loads[index] - LOAD_PF))
    return rows[row][column]


def chain_delay(cells, names):
    rise = fall = 0.0
    for name in names:
        pin, data = output_of(cells, name)
        if any(evaluate(data["function"], {"A": value}) != bool(value) for value in (0, 1)):
            raise Unparsed(f"{name} is not a buffer ({data['function']})")
        rise += delay_table(data["body"], "cell_rise")
        fall += delay_table(data["body"], "cell_fall")
    return rise, fall


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lib", required=True, help="Liberty of the hold corner")
    args = parser.parse_args()
    results = []
    try:
        text = Path(args.settings).read_text()
        splits = tcl_table(text, "decomposition")
        delays = tcl_table(text, "delay_replacement")
        cells = read_cells(args.lib)
        for banned in ("a2111o", "a2111oi", "o2111a", "o2111ai"):
            if banned not in splits:
                results.append((False, f"{banned}: no decomposition"))
                continue
            first, second = splits[banned]
            wrong, drives = check_split(cells, banned, first, second)
            results.append((wrong == 0, f"{banned} ({drives} drives) as {first} then {second}: "
                                        f"{wrong} of 96 input patterns differ"))
        banned_delays = sorted(name[len(PREFIX):] for name in cells
                               if re.fullmatch(PREFIX + r"(dlygate4sd\d|dlymetal6s\ds)_\d+", name))
        for name in banned_delays:
            if name not in delays:
                results.append((False, f"{name}: no replacement"))
                continue
            rise, fall = chain_delay(cells, [name])
            new_rise, new_fall = chain_delay(cells, delays[name])
            results.append((new_rise >= rise and new_fall >= fall,
                            f"{name} as {' then '.join(delays[name])}: rise {rise:.3f} to {new_rise:.3f} ns, "
                            f"fall {fall:.3f} to {new_fall:.3f} ns"))
    except (OSError, KeyError, SyntaxError, Unparsed) as error:
        print(f"FAIL  mapping check could not run: {error}")
        return 1
    for ok, detail in results:
        print(f"{'pass' if ok else 'FAIL'}  {detail}")
    return 0 if all(ok for ok, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
