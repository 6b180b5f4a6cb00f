#!/usr/bin/env python3
"""Run the four-state reset simulation of trg and judge its log.

four_state.py --command "SIMULATOR -f FILES" --log LOG [--plusargs "+hold_off=presetn"] [--expect-fail]

The check passes when the simulator exits 0 and the testbench prints FOUR-STATE PASS. With --expect-fail
it passes only when the testbench ran to its verdict and that verdict is FOUR-STATE FAIL, so a crash or a
simulator that never started is never taken for the expected failure.
"""

import argparse
import shlex
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--command", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    command = shlex.split(arguments.command) + shlex.split(arguments.plusargs)
    if not command:
        print("four-state check FAIL: no simulator command (SIM_CMD of the tools' make include is empty)")
        return 1
    log = Path(arguments.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=arguments.timeout)
        output = result.stdout
        code = result.returncode
    except FileNotFoundError as error:
        output = f"{error}\n"
        code = 127
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output += f"\nkilled after {arguments.timeout} s\n"
        code = -1
    seconds = time.monotonic() - start
    log.write_text(" ".join(shlex.quote(word) for word in command) + "\n" + output)

    lines = output.splitlines()
    verdicts = [line.strip() for line in lines if line.startswith("FOUR-STATE ")]
    unknown = [line.strip() for line in lines if line.startswith("unknown control output")]
    verdict = verdicts[-1] if verdicts else ""
    passed = code == 0 and verdict.startswith("FOUR-STATE PASS") and len(verdicts) == 1
    failed = verdict.startswith("FOUR-STATE FAIL") and len(unknown) > 0

    for line in unknown[:5]:
        print(line)
    if arguments.expect_fail:
        if failed:
            print(f"four-state self-test PASS: with {arguments.plusargs} the check fails as it must ({seconds:.0f} s)")
            print(f"  {verdict}")
            return 0
        reason = "the check passed" if passed else f"no verdict from the testbench (exit {code})"
        print(f"four-state self-test FAIL: with {arguments.plusargs} {reason}; log {log}")
        return 1
    if passed:
        print(f"four-state check PASS ({seconds:.0f} s): {verdict[len('FOUR-STATE PASS: '):]}")
        return 0
    reason = verdict if verdict else f"no verdict from the testbench (exit {code})"
    print(f"four-state check FAIL: {reason}; log {log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
