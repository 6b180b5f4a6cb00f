#!/usr/bin/env python3
"""congestion.py GUIDES DEF PNG: map of global-route use on met2 to met4, by tile, over the macros' outlines.

Met1 is left out, since its guides are mostly pin access, and so are boxes of one gcell, the via
stacks at pins. Each other guide box is one wire over its gcells, so a tile's use is the wire length that the boxes put in
it over the length of all its tracks on that layer. The picture shows the most used layer of each tile:
white unused, yellow half, red full, black over.
"""

import os
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

PITCH = {"met2": 0.46, "met3": 0.68, "met4": 0.92}
HORIZONTAL = {"met1", "met3"}
TILE = 10.0


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    guides, def_path, png = sys.argv[1:]
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    columns = int(die[2] // TILE) + 1
    rows = int(die[3] // TILE) + 1
    length = {layer: numpy.zeros((rows, columns)) for layer in PITCH}

    boxes = []
    for line in open(guides):
        words = line.split()
        if len(words) == 5 and words[4] in PITCH:
            boxes.append((*(int(v) / 1000 for v in words[:4]), words[4]))
    heights = [round(y2 - y1, 2) for x1, y1, x2, y2, layer in boxes if layer in HORIZONTAL]
    gcell = max(set(heights), key=heights.count)

    for x1, y1, x2, y2, layer in boxes:
        horizontal = layer in HORIZONTAL
        across = (y2 - y1) if horizontal else (x2 - x1)
        # boxes of one gcell are the via stacks at pins, not wires
        if max(x2 - x1, y2 - y1) < 1.5 * gcell:
            continue
        for row in range(int(y1 // TILE), min(rows, int(y2 // TILE) + 1)):
            for column in range(int(x1 // TILE), min(columns, int(x2 // TILE) + 1)):
                dx = min(x2, (column + 1) * TILE) - max(x1, column * TILE)
                dy = min(y2, (row + 1) * TILE) - max(y1, row * TILE)
                if dx > 0 and dy > 0:
                    length[layer][row, column] += (dx if horizontal else dy) * (dy if horizontal else dx) / across

    use = numpy.zeros((rows, columns))
    for layer, pitch in PITCH.items():
        use = numpy.maximum(use, length[layer] / (TILE * TILE / pitch))

    rgb = numpy.full((rows, columns, 3), 255, dtype=numpy.uint8)
    half = numpy.clip(use / 0.5, 0, 1)
    full = numpy.clip((use - 0.5) / 0.5, 0, 1)
    rgb[..., 1] = (255 * (1 - full)).astype(numpy.uint8)
    rgb[..., 2] = (255 * (1 - half)).astype(numpy.uint8)
    rgb[use > 1.0] = (0, 0, 0)

    # macro outlines in blue
    for name, x, y, orient in re.findall(r"- (\S+) sky130_sram_\w+ .*?\+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\w+)", text):
        master = re.search(rf"- {re.escape(name)} (\S+)", text).group(1)
        size = master_size(master)
        x0, y0 = int(x) / units, int(y) / units
        c1, c2 = int(x0 // TILE), min(columns - 1, int((x0 + size[0]) // TILE))
        r1, r2 = int(y0 // TILE), min(rows - 1, int((y0 + size[1]) // TILE))
        rgb[r1:r2 + 1, c1] = rgb[r1:r2 + 1, c2] = (0, 0, 255)
        rgb[r1, c1:c2 + 1] = rgb[r2, c1:c2 + 1] = (0, 0, 255)

    scale = 3
    image = numpy.repeat(numpy.repeat(rgb[::-1], scale, axis=0), scale, axis=1)
    write_png(png, image)
    print(f"congestion: {png}, {100 * (use > 1.0).mean():.2f}% of tiles over their tracks, "
          f"most used tile at {100 * use.max():.0f}%")


def master_size(master):
    lef = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_sram_macros/lef" / f"{master}.lef"
    found = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef.read_text())
    return float(found.group(1)), float(found.group(2))


if __name__ == "__main__":
    main()
