#!/usr/bin/env python3
"""stamp.py STAMP INPUT...: rewrite STAMP only when the inputs' contents differ from the last run."""

import hashlib
import sys
from pathlib import Path


def main():
    stamp, *inputs = sys.argv[1:]
    lines = []
    for name in inputs:
        digest = hashlib.sha256()
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {name}\n")
    text = "".join(lines)
    path = Path(stamp)
    if not path.exists() or path.read_text() != text:
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)


if __name__ == "__main__":
    main()
