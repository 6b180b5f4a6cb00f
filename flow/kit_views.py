#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the flow.

The Liberty copy holds the address and mask pins to 0.75 ns in place of the
view's 0.04 ns, which no cell meets and which stops repair at the slow corner.
The other inputs keep the view's default of 0.5 ns.

The LEF copy gives each input pin an ANTENNAGATEAREA, which the kit's LEF
lacks, so that antenna checks and repair see the gates behind the pins.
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


def main():
    kit, out_dir, *masters = sys.argv[1:]
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    for master in masters:
        lib = Path(kit, "lib", f"{master}_TT_1p8V_25C.lib").read_text()
        lef = Path(kit, "lef", f"{master}.lef").read_text()
        (out / f"{master}_TT_1p8V_25C.lib").write_text(liberty_copy(lib))
        (out / f"{master}.lef").write_text(lef_copy(lef))


if __name__ == "__main__":
    main()
