#!/usr/bin/env python3
"""unit_map.py DEF UNITS_ASSIGN PNG: placed cells coloured by placement unit, added cells grey, macros outlined."""

import re
import sys

import numpy

sys.path.insert(0, __import__("os").path.dirname(__file__))
from congestion import write_png

COLOURS = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48), (145, 30, 180),
           (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128), (220, 190, 255),
           (170, 110, 40), (128, 0, 0), (170, 255, 195), (128, 128, 0), (255, 215, 180), (0, 0, 128)]
SCALE = 2.0


def main():
    def_path, assign_path, png = sys.argv[1:4]
    unit_of = {}
    for line in open(assign_path):
        unit, name = line.split()
        unit_of[name] = unit
    units = sorted(set(unit_of.values()))
    colour = {u: COLOURS[i % len(COLOURS)] for i, u in enumerate(units)}
    text = open(def_path).read()
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width, height = int(die[2] / dbu / SCALE) + 1, int(die[3] / dbu / SCALE) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        name = name.replace("\\", "")
        if master.startswith("sky130_sram") or "tapvpwrvgnd" in master or "__fill" in master or "__decap" in master:
            continue
        col = int(int(x) / dbu / SCALE)
        row = height - 1 - int(int(y) / dbu / SCALE)
        image[row, col] = colour.get(unit_of.get(name), (150, 150, 150))
    write_png(png, image)
    for unit in units:
        print(f"{unit:14s} rgb{colour[unit]}")


if __name__ == "__main__":
    main()
