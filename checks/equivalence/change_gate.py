#!/usr/bin/env python3
# writes a copy of a netlist in which one NAND2 that feeds a flip-flop's D pin is a NOR2
import re
import sys

CELL = re.compile(r"(sky130_fd_sc_hd__(\w+?)_(\d+))\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)


def main():
    if len(sys.argv) != 3:
        print("usage: change_gate.py NETLIST OUT", file=sys.stderr)
        return 2
    text = open(sys.argv[1]).read()

    data_nets = set()
    for match in CELL.finditer(text):
        if re.match(r"s?df", match.group(2)):
            pins = dict(PIN.findall(match.group(5)))
            if "D" in pins:
                data_nets.add(pins["D"])

    for match in CELL.finditer(text):
        if match.group(2) != "nand2":
            continue
        pins = dict(PIN.findall(match.group(5)))
        if pins.get("Y") not in data_nets:
            continue
        changed = f"sky130_fd_sc_hd__nor2_{match.group(3)}"
        text = text[:match.start(1)] + changed + text[match.end(1):]
        open(sys.argv[2], "w").write(text)
        print(f"{match.group(4)}: {match.group(1)} -> {changed}, driving {pins['Y']}")
        return 0

    print("no NAND2 drives a D pin", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
