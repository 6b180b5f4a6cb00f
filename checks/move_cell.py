#!/usr/bin/env python3
"""move_cell.py DEF_IN DEF_OUT PATTERN X: moves the first placed cell whose name matches PATTERN to x = X um."""

import re
import sys


def main():
    source, target, pattern, x = sys.argv[1], sys.argv[2], re.compile(sys.argv[3]), float(sys.argv[4])
    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    place = re.compile(r"(- (\S+) \S+[^;]*?\+ PLACED \( )(-?\d+)( -?\d+ \))")
    for match in place.finditer(text, start, end):
        if pattern.search(match.group(2).replace("\\", "")):
            moved = text[:match.start(3)] + str(round(x * units)) + text[match.end(3):]
            open(target, "w").write(moved)
            print(f"moved {match.group(2)} to x {x} um")
            return 0
    print(f"no placed cell matches {pattern.pattern}", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main())
