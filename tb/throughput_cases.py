#!/usr/bin/env python3
"""Judge the throughput runs of each case against the bar of 0.6 pixels per cycle per lane."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BAR = 0.6
SUMMARY_LINE = re.compile(r"^(PASS|FAIL)\s+([0-9.]+) s\s+(\S+)\s*(.*)$")


def read_runs(summary):
    runs = []
    for line in Path(summary).read_text().splitlines():
        match = SUMMARY_LINE.match(line)
        if not match:
            continue
        status, seconds, name, rest = match.groups()
        options = dict(word.split("=", 1) for word in name.split(",") if "=" in word)
        figures = {key: float(value) for key, value in re.findall(r"FIGURE (\S+) ([0-9.eE+-]+)", rest)}
        runs.append({"status": status, "seconds": float(seconds), "name": name, "options": options,
                     "figures": figures})
    return runs


# the log name follows tb/run_bench.py
def log_text(log_dir, name):
    path = Path(log_dir) / (re.sub(r"[^A-Za-z0-9_.=,+-]", "_", name) + ".log")
    return path.read_text() if path.exists() else ""


def rate_miss_only(run, log_dir):
    rate = run["figures"].get("least_rate_32_rows")
    text = log_text(log_dir, run["name"])
    closing = [line.strip() for line in text.splitlines() if line.startswith("BENCH")]
    return (rate is not None and rate < BAR and closing[-1:] == ["BENCH FAIL (1 errors)"]
            and "below 0.6" in text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, help="output of tb/run_bench.py")
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("cases", nargs="+", help="KEY=WIDTHxHEIGHT; a case whose runs fail only on the bar is left to "
                        "checks/open_item.py under bench_throughput.KEY")
    arguments = parser.parse_args()

    runs = read_runs(arguments.summary)
    print(f"{'case':12} {'size':8} {'seeds':>5}  {'least over 32 rows, by seed':32} {'frame':>6} {'mean':>6} {'wall s':>8}")
    verdicts = []
    for case in arguments.cases:
        key, _, size = case.partition("=")
        width, _, height = size.partition("x")
        chosen = sorted((run for run in runs if run["options"].get("width") == width
                         and run["options"].get("height") == height),
                        key=lambda run: int(run["options"].get("seed", "0")))
        if not chosen:
            verdicts.append((key, "fail", "no run of this size"))
            print(f"{key:12} {size:8} {0:5}")
            continue
        rates = [run["figures"].get("least_rate_32_rows") for run in chosen]
        frames = [run["figures"].get("frame_rate") for run in chosen]
        means = [run["figures"].get("mean_frame_rate") for run in chosen]
        shown = " ".join("-" if rate is None else f"{rate:.3f}" for rate in rates)
        frame = min((value for value in frames if value is not None), default=None)
        known = [value for value in means if value is not None]
        mean = sum(known) / len(known) if known else None
        wall = max(run["seconds"] for run in chosen)
        print(f"{key:12} {size:8} {len(chosen):5}  {shown:32} {frame if frame is None else f'{frame:.3f}':>6} "
              f"{mean if mean is None else f'{mean:.3f}':>6} {wall:8.1f}")
        seeds = ",".join(run["options"].get("seed", "?") for run in chosen)
        detail = f"{size}, least rate over 32 rows {shown} against {BAR} (seeds {seeds})"
        failed = [run for run in chosen if run["status"] != "PASS"]
        if not failed:
            verdicts.append((key, "pass", detail))
        elif all(rate_miss_only(run, arguments.log_dir) for run in failed):
            verdicts.append((key, "miss", detail))
        else:
            others = [run["name"] for run in failed if not rate_miss_only(run, arguments.log_dir)]
            verdicts.append((key, "fail", f"{detail}; failed on more than the rate: {' '.join(others)}"))

    status = 0
    for key, verdict, detail in verdicts:
        if verdict == "pass":
            print(f"pass  bench_throughput.{key}: {detail}")
        elif verdict == "miss":
            sys.stdout.flush()
            result = subprocess.run([sys.executable, str(ROOT / "checks" / "open_item.py"), f"bench_throughput.{key}",
                                     detail])
            status |= 1 if result.returncode else 0
        else:
            print(f"FAIL  bench_throughput.{key}: {detail}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
