#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the flow.

The Liberty copy holds the address and mask pins to 0.75 ns in place of the
view's 0.04 ns, which no cell meets and which stops repair at the slow corner.
The other inputs keep the view's default of 0.5 ns.

The LEF copy gives each input pin an ANTENNAGATEAREA, which the kit's LEF
lacks, so that antenna checks and repair see the gates behind the pins.

With --cells LEF, a copy of the standard cells' LEF is written too, in which
the antenna diode's pin keeps its diffusion area but loses the gate area that
the kit's LEF also gives it. The router's antenna check counted that gate
area under the wire of every net with a diode, and passed nets whose ratio
sign-off reads four times as high (31 nets in run 029's sign-off); sign-off
counts the diode by its diffusion area alone.
"""

import re
import sys
from pathlib import Path

GATE_AREA = 0.06


def liberty_copy(text):
    return re.sub(r"max_transition(\s*):(\s*)0\.04(\s*);", r"max_transition\1:\g<2>0.75\3;", text)


def lef_copy(text):
    out = []
    direction = None
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["PIN"]:
            direction = None
        elif words[:1] == ["DIRECTION"]:
            direction = words[1]
            out.append(line)
            if direction == "INPUT":
                indent = line[: len(line) - len(line.lstrip())]
                out.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            continue
        out.append(line)
    return "".join(out)


DIODE_CELLS = ("sky130_fd_sc_hd__diode_2",)


def cell_lef_copy(text):
    out = []
    macro = None
    dropped = 0
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
            macro = None
        if macro in DIODE_CELLS and words[:1] == ["ANTENNAGATEAREA"]:
            dropped += 1
            continue
        out.append(line)
    if dropped != len(DIODE_CELLS):
        sys.exit(f"kit_views: {dropped} diode gate areas found, {len(DIODE_CELLS)} expected")
    return "".join(out)


def main():
    args = sys.argv[1:]
    cells = None
    if args[:1] == ["--cells"]:
        cells = Path(args[1])
        args = args[2:]
    kit, out_dir, *masters = args
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    if cells is not None:
        (out / cells.name).write_text(cell_lef_copy(cells.read_text()))
    for master in masters:
        lib = Path(kit, "lib", f"{master}_TT_1p8V_25C.lib").read_text()
        lef = Path(kit, "lef", f"{master}.lef").read_text()
        (out / f"{master}_TT_1p8V_25C.lib").write_text(liberty_copy(lib))
        (out / f"{master}.lef").write_text(lef_copy(lef))


if __name__ == "__main__":
    main()
