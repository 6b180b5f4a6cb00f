#!/usr/bin/env python3
# a failed own check passes the gate only while signoff/pending lists its key
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pending


def main():
    if len(sys.argv) != 3:
        print("usage: open_item.py KEY DETAIL", file=sys.stderr)
        return 2
    key, detail = sys.argv[1], sys.argv[2]
    listed = pending.own_items()
    if key in listed:
        print(f"OPEN  {key}: {detail} (listed: {listed[key]})")
        return 0
    print(f"FAIL  {key}: {detail}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
