#!/usr/bin/env python3
"""Reference model of the TRG pixel stream.

It computes a frame from one head's register set and the terrain in
tests/cases/, pixel for pixel as the interface document's section "Pixel
function" defines it, and packs it into beats in the order of its section
"Pixel stream".

  trg_model.py frame --regs W0 .. W11 [--alert-version V] [--head H] --out FILE
      writes the frame's beats, one a line: data (16 hex digits), tlast, tuser, tdest
  trg_model.py check LOG [--perturb]
      recomputes every "FRAME" line that the testbench printed and compares CRCs
"""

import argparse
import os
import sys
import zlib

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
TABLE = 256

CODE_BLACK = 0x00
CODE_GREEN = 0x01
CODE_YELLOW = 0x02
CODE_RED = 0x03
CODE_CAUTION = 0x04
CODE_WARNING = 0x05
CODE_NO_DATA = 0x0F

DITHER = np.array([[0, 8, 2, 10], [12, 4, 14, 6], [3, 11, 1, 9], [15, 7, 13, 5]])

REGISTERS = ["pos_x", "pos_y", "trig", "scale", "altitude", "origin", "size",
             "band_a", "band_b", "band_c", "density", "density_b"]


def read_table(name):
    values = []
    with open(os.path.join(CASES, name)) as stream:
        for line in stream:
            line = line.strip()
            if line and not line.startswith("//"):
                values.append(int(line, 16))
    return np.array(values, dtype=np.int64).reshape(TABLE, TABLE)


class Terrain:
    """The 256 x 256 post table that repeats over the grid, shifted by map level."""

    def __init__(self):
        elevation = read_table("terrain_elevation.hex")
        self.elevation = np.where(elevation >= 0x8000, elevation - 0x10000, elevation)
        self.alerts = [read_table("terrain_alert_a.hex") & 3, read_table("terrain_alert_b.hex") & 3]

    @staticmethod
    def index(level, x, y):
        return (y + 101 * level) % TABLE, (x + 37 * level) % TABLE

    def post(self, level, x, y):
        row, column = self.index(level, x, y)
        return self.elevation[row, column]

    def alert(self, version, level, x, y):
        row, column = self.index(level, x, y)
        return self.alerts[version][row, column]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode(words):
    regs = dict(zip(REGISTERS, words))
    return {
        "pos_x": regs["pos_x"],
        "pos_y": regs["pos_y"],
        "sine": signed(regs["trig"], 16),
        "cosine": signed(regs["trig"] >> 16, 16),
        "scale": regs["scale"] & 0xFFFF,
        "level": (regs["scale"] >> 16) & 7,
        "altitude": signed(regs["altitude"], 16),
        "origin_column": regs["origin"] & 0x7FF,
        "origin_row": (regs["origin"] >> 16) & 0x7FF,
        "width": regs["size"] & 0x7FF,
        "height": (regs["size"] >> 16) & 0x7FF,
        "floors": [signed(regs["band_a"], 16), signed(regs["band_a"] >> 16, 16),
                   signed(regs["band_b"], 16), signed(regs["band_b"] >> 16, 16),
                   signed(regs["band_c"], 16)],
        "densities": [regs["density"] & 0x1F, (regs["density"] >> 8) & 0x1F,
                      (regs["density"] >> 16) & 0x1F, (regs["density"] >> 24) & 0x1F,
                      regs["density_b"] & 0x1F],
    }


def frame_pixels(words, terrain, alert_version=0, bad_tiles=()):
    """Color codes of one frame, rows by columns."""
    head = decode(words)
    rows, columns = np.mgrid[0:head["height"], 0:head["width"]].astype(np.int64)

    # row mapping
    ku = (head["scale"] * head["cosine"]) >> 12
    kv = (head["scale"] * head["sine"]) >> 12
    dc = columns - head["origin_column"]
    dr = head["origin_row"] - rows
    u = (head["pos_x"] + dc * ku + dr * kv) & 0xFFFFFFFF
    v = (head["pos_y"] + dr * ku - dc * kv) & 0xFFFFFFFF
    x = u >> 16
    y = v >> 16
    fx = (u >> 8) & 0xFF
    fy = (v >> 8) & 0xFF
    x1 = (x + 1) & 0xFFFF
    y1 = (y + 1) & 0xFFFF

    # bilinear interpolation
    level = head["level"]
    e00 = terrain.post(level, x, y)
    e10 = terrain.post(level, x1, y)
    e01 = terrain.post(level, x, y1)
    e11 = terrain.post(level, x1, y1)
    top = e00 + (((e10 - e00) * fx) >> 8)
    bottom = e01 + (((e11 - e01) * fx) >> 8)
    height = top + (((bottom - top) * fy) >> 8)
    relative = height - head["altitude"]

    # bands, dither and masks
    codes = np.full(relative.shape, CODE_BLACK, dtype=np.int64)
    decided = np.zeros(relative.shape, dtype=bool)
    threshold = DITHER[rows % 4, columns % 4]
    band_codes = [CODE_RED, CODE_YELLOW, CODE_YELLOW, CODE_GREEN, CODE_GREEN]
    for floor, density, code in zip(head["floors"], head["densities"], band_codes):
        in_band = ~decided & (relative >= floor)
        codes[in_band & (threshold < density)] = code
        decided |= in_band

    near_x = (x + (fx >> 7)) & 0xFFFF
    near_y = (y + (fy >> 7)) & 0xFFFF
    alert = terrain.alert(alert_version, level, near_x, near_y)
    codes[(alert & 1) != 0] = CODE_CAUTION
    codes[(alert & 2) != 0] = CODE_WARNING

    if bad_tiles:
        bad = np.zeros(relative.shape, dtype=bool)
        for tile_x, tile_y in bad_tiles:
            for post_x, post_y in ((x, y), (x1, y), (x, y1), (x1, y1), (near_x, near_y)):
                bad |= ((post_x >> 3) == tile_x) & ((post_y >> 3) == tile_y)
        codes[bad] = CODE_NO_DATA
    return codes.astype(np.uint8)


def frame_beats(pixels, head=0):
    """Beats of a frame: (data, tlast, tuser, tdest), leftmost pixel in bits 7:0."""
    beats = []
    height, width = pixels.shape
    for row in range(height):
        for beat in range(width // 8):
            data = 0
            for lane in range(8):
                data |= int(pixels[row, beat * 8 + lane]) << (8 * lane)
            beats.append((data, int(beat == width // 8 - 1), int(row == 0 and beat == 0), head))
    return beats


def frame_crc(pixels):
    return zlib.crc32(pixels.astype(np.uint8).tobytes()) & 0xFFFFFFFF


def parse_frame_line(line):
    fields = line.split()
    frame = {"number": int(fields[1]), "head": int(fields[3]), "crc": int(fields[5], 16),
             "alert": int(fields[7]), "regs": [int(word, 16) for word in fields[9:21]]}
    if fields[0] != "FRAME" or fields[8] != "regs" or len(frame["regs"]) != 12:
        raise ValueError(f"not a frame line: {line.strip()}")
    return frame


def check(log, perturb):
    terrain = Terrain()
    checked = 0
    failed = 0
    with open(log) as stream:
        for line in stream:
            if not line.startswith("FRAME "):
                continue
            frame = parse_frame_line(line)
            if frame["alert"] < 0:
                continue
            words = list(frame["regs"])
            if perturb:
                words[0] = (words[0] + 0x10000) & 0xFFFFFFFF
            crc = frame_crc(frame_pixels(words, terrain, frame["alert"]))
            checked += 1
            if crc != frame["crc"]:
                failed += 1
                print(f"frame {frame['number']} head {frame['head']}: testbench crc {frame['crc']:08x}, model {crc:08x}")
    print(f"{checked} frames checked, {failed} differ")
    if checked == 0:
        print("no frame to check")
        return 1
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    frame = commands.add_parser("frame")
    frame.add_argument("--regs", nargs=12, required=True, help="the twelve head registers in hex, POS_X first")
    frame.add_argument("--alert-version", type=int, default=0)
    frame.add_argument("--head", type=int, default=0)
    frame.add_argument("--out", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("log")
    checker.add_argument("--perturb", action="store_true", help="move every frame by one post, which must fail")
    arguments = parser.parse_args()

    if arguments.command == "check":
        return check(arguments.log, arguments.perturb)

    pixels = frame_pixels([int(word, 16) for word in arguments.regs], Terrain(), arguments.alert_version)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as stream:
        for data, last, user, dest in frame_beats(pixels, arguments.head):
            stream.write(f"{data:016x} {last} {user} {dest}\n")
    print(f"{len(pixels) * len(pixels[0]) // 8} beats, crc {frame_crc(pixels):08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
