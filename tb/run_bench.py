#!/usr/bin/env python3
"""Run the testbench's runs side by side and report each one's result and time.

The runs are the bench plusargs of design.json. A run passes when it exits 0,
its last BENCH line is BENCH PASS, and it printed no BENCH FAIL or error.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def design():
    with open(os.path.join(ROOT, "design.json")) as stream:
        return json.load(stream)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def closing_line(lines):
    for line in reversed(lines):
        if line.startswith("BENCH"):
            return line.strip()
    return ""


def run_one(command, plusargs, period, log_dir, timeout):
    name = run_name(plusargs)
    arguments = shlex.split(command) + plusargs.split() + [f"+period_ns={period}"]
    log_path = os.path.join(log_dir, re.sub(r"[^A-Za-z0-9_.=,+-]", "_", name) + ".log")
    start = time.monotonic()
    try:
        result = subprocess.run(arguments, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\nkilled after {timeout} s\n"
        code = -1
    seconds = time.monotonic() - start
    with open(log_path, "w") as stream:
        stream.write(" ".join(arguments) + "\n" + output)
    lines = output.splitlines()
    passed = (closing_line(lines) == "BENCH PASS" and "BENCH FAIL" not in output
              and "%Error" not in output and "Error:" not in output and code == 0)
    figures = [line.strip() for line in lines if line.startswith(("FIGURE ", "PORTUSE ", "WALKLEAD "))]
    errors = [line.strip() for line in lines if "rror" in line][:3]
    return name, passed, seconds, figures, errors, log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--command", required=True, help="the simulation command; each run's plusargs follow it")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--period", default=None, help="clk period in ns, design.json's by default")
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--only", default="", help="comma-separated test names")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--runs", nargs="*", help="plusargs of each run instead of design.json's")
    arguments = parser.parse_args()

    settings = design()
    runs = arguments.runs or settings["bench"]["plusargs"]
    if arguments.only:
        wanted = arguments.only.split(",")
        runs = [run for run in runs if any(f"+test={name}" in run.split() for name in wanted)]
    period = arguments.period or settings["clocks"][0]["period_ns"]
    os.makedirs(arguments.log_dir, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_one, arguments.command, run, period, arguments.log_dir, arguments.timeout)
                   for run in runs]
        results = [future.result() for future in futures]

    failed = 0
    total = 0.0
    for name, passed, seconds, figures, errors, log_path in results:
        total += seconds
        print(f"{'PASS' if passed else 'FAIL'}  {seconds:7.2f} s  {name}  {' '.join(figures)}")
        if not passed:
            failed += 1
            for line in errors:
                print(f"        {line}")
            print(f"        log: {os.path.relpath(log_path, ROOT)}")
    print(f"{len(results) - failed} passed, {failed} failed, {total:.1f} s of simulation in all")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
