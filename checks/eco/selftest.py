#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ITEMS = ["banned_cells", "area_growth", "hold_buffers", "die", "core", "rows", "macros", "pins"]


def run_check(frozen, eco, lefs, empty):
    command = [sys.executable, str(HERE / "eco_check.py"), "--frozen", str(frozen), "--eco", str(eco),
               "--pending", str(empty), "--lef", *lefs]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    subprocess.run([sys.executable, str(HERE.parent.parent / "tests" / "cases" / "eco" / "make_cases.py"), str(out)],
                   check=True)
    empty = out / "no_pending"
    empty.write_text("")

    verdicts = []
    code, text = run_check(out / "frozen.def", out / "sound.def", args.lef, empty)
    print(text, end="")
    verdicts.append(("sound ECO passes every item", code == 0 and text.count("pass  ") == len(ITEMS)))

    code, text = run_check(out / "frozen.def", out / "broken.def", args.lef, empty)
    print(text, end="")
    missed = [item for item in ITEMS if f"FAIL  {item}:" not in text]
    verdicts.append((f"broken ECO fails every item{', not ' + ', '.join(missed) if missed else ''}",
                     code == 1 and not missed))

    code, text = run_check(out / "frozen.def", out / "cut.def", args.lef, empty)
    print(text, end="")
    verdicts.append(("DEF without pins cannot be read and fails", code == 1 and "could not run" in text))

    for name, ok in verdicts:
        print(f"{'PASS' if ok else 'FAIL'}  eco_check self-test: {name}")
    return 0 if all(ok for _, ok in verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
