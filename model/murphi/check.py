#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent

# the transfer model's clocks are always enabled, so it relies on its liveness property
DEADLOCK = {
    "cache_messages": "stuck",
    "cache_pipeline": "stuck",
    "config_transfer": "off",
}

TIME_LIMIT = 300


def run(name, out, threads):
    source = HERE / f"{name}.m"
    c_file = out / f"{name}.c"
    binary = out / name
    log = out / f"{name}.log"

    subprocess.run(
        ["rumur", "--quiet", "--threads", str(threads),
         "--deadlock-detection", DEADLOCK[name],
         "--output", str(c_file), str(source)],
        check=True)
    subprocess.run(
        ["cc", "-O2", "-mcx16", "-o", str(binary), str(c_file), "-lpthread"],
        check=True)

    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run([str(binary)], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    seconds = time.monotonic() - start

    text = log.read_text(errors="replace")
    states = re.findall(r"(\d+) states, (\d+) rules fired", text)
    if code is None:
        verdict = f"FAIL time-out after {TIME_LIMIT} s"
    elif code == 0 and "No error found." in text:
        verdict = "PASS"
    else:
        reason = re.search(r"error trace for the error:\s*\n\s*(.+)", text)
        verdict = "FAIL " + (reason.group(1).strip() if reason else f"exit code {code}")
    count = states[-1][0] if states else "?"
    return f"{name:16s} {count:>10s} states {seconds:7.1f} s  {verdict}"


def main():
    parser = argparse.ArgumentParser(description="run the protocol models with rumur")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("models", nargs="*", default=sorted(DEADLOCK))
    args = parser.parse_args()

    if shutil.which("rumur") is None:
        sys.exit("rumur not found: install the Debian package rumur")

    args.out.mkdir(parents=True, exist_ok=True)
    lines = [run(name, args.out.resolve(), args.threads) for name in args.models]
    summary = "\n".join(lines) + "\n"
    (args.out / "summary.txt").write_text(summary)
    print(summary, end="")
    failed = sum("PASS" not in line for line in lines)
    print(f"model: {len(lines) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
