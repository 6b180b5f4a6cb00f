#!/usr/bin/env python3
"""Writes small DEF layouts for the ECO check's self-test: a frozen one, a sound ECO of it, an ECO that
breaks every item, and a DEF cut off before its pins."""

import sys
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
FLOPS = 60


def layout(die_width=600000, row_shift=0, macro_orient="N", pin_a=("met2", 300000, 499600),
           cells=(), with_pins=True):
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN trg ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {die_width} 500000 ) ;",
        "ROW ROW_0 unithd 5520 10880 N DO 1000 BY 1 STEP 460 0 ;",
        f"ROW ROW_1 unithd {5520 + row_shift} 13600 FS DO 1000 BY 1 STEP 460 0 ;",
    ]
    components = [("u_bank", "sky130_sram_1kbyte_1rw1r_32x256_8", "FIXED", 60000, 60000, macro_orient),
                  ("TAP_0", PREFIX + "tapvpwrvgnd_1", "FIXED", 5520, 10880, "N"),
                  ("FILLER_0", PREFIX + "fill_1", "PLACED", 5980, 10880, "N")]
    for index in range(FLOPS):
        components.append((f"flop_{index}", PREFIX + "dfxtp_1", "PLACED", 10000 + 9000 * index, 10880, "N"))
    components.extend(cells)
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, status, x, y, orient in components:
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")
    if not with_pins:
        return "\n".join(lines) + "\n"
    pins = [("clk", "met3", 400, 100000), ("a", *pin_a), ("y", "met2", 300000, 400)]
    lines.append(f"PINS {len(pins)} ;")
    for name, layer, x, y in pins:
        lines.extend([
            f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL",
            "      + PORT",
            f"        + LAYER {layer} ( -150 -400 ) ( 150 400 )",
            f"        + PLACED ( {x} {y} ) N ;",
        ])
    lines.extend(["END PINS", "NETS 0 ;", "END NETS", "END DESIGN"])
    return "\n".join(lines) + "\n"


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    frozen_cells = [("gate_0", PREFIX + "a2111o_1", "PLACED", 20000, 13600, "FS"),
                    ("hold1", PREFIX + "dlygate4sd3_1", "PLACED", 30000, 13600, "FS")]
    sound_cells = [("eco_split_0_first", PREFIX + "a211o_1", "PLACED", 20000, 13600, "FS"),
                   ("eco_split_0_second", PREFIX + "or2_1", "PLACED", 23220, 13600, "FS"),
                   ("hold1", PREFIX + "clkdlybuf4s50_1", "PLACED", 30000, 13600, "FS"),
                   ("eco_delay_0", PREFIX + "clkdlybuf4s15_1", "PLACED", 33680, 13600, "FS")]
    broken_cells = sound_cells + [frozen_cells[0]]
    broken_cells += [(f"hold{index}", PREFIX + "clkdlybuf4s50_1", "PLACED", 40000 + 4000 * index, 13600, "FS")
                     for index in range(2, 5)]
    broken_cells += [(f"extra_{index}", PREFIX + "dfxtp_1", "PLACED", 60000 + 9000 * index, 13600, "FS")
                     for index in range(10)]

    (out / "frozen.def").write_text(layout(cells=frozen_cells))
    (out / "sound.def").write_text(layout(cells=sound_cells))
    (out / "broken.def").write_text(layout(die_width=600460, row_shift=460, macro_orient="FN",
                                           pin_a=("met3", 599600, 250000), cells=broken_cells))
    (out / "cut.def").write_text(layout(cells=sound_cells, with_pins=False))


if __name__ == "__main__":
    main()
