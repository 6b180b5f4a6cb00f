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
    "walk_pipeline": "stuck",
}

TIME_LIMIT = 300

# seeded faults: each must make its model fail, or the checks that should catch it are blind
SEEDED = [
    ("cache_messages", "eviction ignores held",
     "VALID & !entry[pick].held", "VALID"),
    ("cache_messages", "release on the first pass",
     "if r.pass + 1 = workload[r.group].passes then", "if r.pass = 0 then"),
    ("cache_messages", "no frame gate",
     "  & (frame_of(walk_cursor) < 2 | released[frame_of(walk_cursor) - 2])\n", ""),
    ("cache_pipeline", "stages 1 to 4 ignore the stall",
     "  advance := !stall_before;", "  advance := true;"),
    ("cache_pipeline", "grant on a filling slot",
     "slot_state[stage5.way] != SLOT_FILLING & !port_taken", "!port_taken"),
    ("cache_pipeline", "allocation leaves the slot state as it was",
     "        slot_state[w] := SLOT_FILLING;\n", ""),
    ("cache_pipeline", "release on the first pass",
     "stage5_done & stage5.pass + 1 = workload[stage5.group].passes;", "stage5_done & stage5.pass = 0;"),
    ("cache_pipeline", "a lane lookup presented before its credit",
     "advance & stage1_group != credit_lane;", "advance;"),
    ("cache_pipeline", "a kept lane miss reused",
     "reuse := kept_valid & kept_tile = t & kept_index = i & (!need | kept_need);",
     "reuse := kept_valid & kept_tile = t & kept_index = i;"),
    ("cache_pipeline", "a kept lane result reused across a set index change",
     "reuse := kept_valid & kept_tile = t & kept_index = i & (!need | kept_need);",
     "reuse := kept_valid & kept_tile = t & (!need | kept_need);"),
    ("cache_pipeline", "a lane lookup that waits for its credit by comparing each cycle",
     "  port_busy := input.full;",
     "  port_busy := input.full | (stage1_full & !rebase_before & stage1_group = credit_lane);"),
    ("cache_pipeline", "a kept walk result reused across a set index change",
     "walk_kept_valid & walk_kept_tile = t & walk_kept_index = i & (!need | walk_kept_need)",
     "walk_kept_valid & walk_kept_tile = t & (!need | walk_kept_need)"),
    ("cache_pipeline", "stage 4 takes the bus result while older results wait",
     "    if stage4.port then\n      if waiting > 0 then", "    if stage4.port then\n      if false then"),
    ("cache_pipeline", "walk misses the second pass of a wide group",
     "    if walk_pass + 1 < workload[g].passes then\n      walk_pass := walk_pass + 1;",
     "    if false then\n      walk_pass := walk_pass + 1;"),
    ("walk_pipeline", "the write register's allocation is not folded",
     "  if p.full & !p.reuse then\n    if pass_tile(p) = t", "  if false then\n    if pass_tile(p) = t"),
    ("walk_pipeline", "a hit on an entry taken over stays a hit",
     "    elsif p.hit & p.way = way then", "    elsif false then"),
    ("walk_pipeline", "spare choice ignores the write register's allocation",
     "free_way[v] := before[v].state = FREE & !(allocating & allocate_way = v);",
     "free_way[v] := before[v].state = FREE;"),
    ("walk_pipeline", "spare choice ignores the write register's touch",
     "      & !(allocating & allocate_way = v) & !(touching & touch_way = v);",
     "      & !(allocating & allocate_way = v);"),
    ("walk_pipeline", "queue room ignores the write register's allocation",
     "queued + (allocating | other_allocating ? 1 : 0) < QUEUE", "queued < QUEUE"),
    ("walk_pipeline", "take ignores the limit of passes in flight",
     "(flight_before != IN_FLIGHT | done_before) & ", ""),
    ("walk_pipeline", "credit group moved on by every walk pass of a unit",
     "    if write_pass + 1 = workload[write_unit].passes then\n      credit_group := write_group + 1;",
     "    credit_group := write_group + 1;\n    if write_pass + 1 = workload[write_unit].passes then"),
    ("walk_pipeline", "release wins over a touch in the same cycle",
     "      directory[v].held := true;\n      directory[v].last := write_group;\n    elsif release",
     "      directory[v].held := !(release & before[v].held & before[v].last = release_group);\n"
     "      directory[v].last := write_group;\n    elsif release"),
    ("walk_pipeline", "no frame gate on the row descriptors",
     "\n                     & (frame_of_unit(rows_taken) < 2 | released[frame_of_unit(rows_taken) - 2])", ""),
    ("walk_pipeline", "walk compares while a lane key is in the directory's input register",
     " & !(!present.reuse & lane_at_port)", ""),
    ("walk_pipeline", "stage 4 takes the bus result while older results wait",
     "    if lane4.port then\n      if waiting > 0 then", "    if lane4.port then\n      if false then"),
    ("walk_pipeline", "a result queue of two",
     "  RESULTS: 3;", "  RESULTS: 2;", "result queue overflow"),
    ("walk_pipeline", "the walk's kept result leaves out the slot it allocated",
     "    kept_hit := true;\n    if allocate_now", "    kept_hit := !allocate_now;\n    if allocate_now"),
    ("walk_pipeline", "a kept walk result reused across a set index change",
     "\n      & walk_kept_index = index_of_unit(split.unit);", ";"),
    ("walk_pipeline", "a kept lane result reused across a set index change",
     "lane_reuse := lane_kept_valid & lane_kept_tile = t & lane_kept_index = i;",
     "lane_reuse := lane_kept_valid & lane_kept_tile = t;"),
    ("walk_pipeline", "a lane lookup presented before its credit",
     "if lookup.full & lane_advance & lookup.group != credit_lane then", "if lookup.full & lane_advance then"),
    ("walk_pipeline", "a lane lookup that waits for its credit by comparing each cycle",
     "  lane_at_port := lane_input.full;",
     "  lane_at_port := lane_input.full | (lookup.full & lookup.group = credit_lane);"),
    ("walk_pipeline", "allocation leaves the slot state as it was",
     "  if allocating then\n    slot_state[allocate_way] := SLOT_FILLING;\n  end;\n", ""),
    ("config_transfer", "presetn of three clk edges",
     "PRESET_CLK_EDGES: 4;", "PRESET_CLK_EDGES: 3;"),
    ("config_transfer", "rst_n of one pclk edge",
     "  RESET_PCLK_EDGES: 2;", "  RESET_PCLK_EDGES: 1;"),
    ("config_transfer", "no resend after a core reset",
     "    if !seen_core_alive & has_set[q] then", "    if false then"),
    ("config_transfer", "release ends without the acknowledge falling",
     "  case RELEASE:\n    if !seen_ack then", "  case RELEASE:\n    if true then"),
    ("config_transfer", "resend from the staged file",
     "  return committed[h][w];", "  return staged[h][w];", "not one commit, whole"),
    ("config_transfer", "copy before a complete sequence",
     "BUFFERED: 1;", "BUFFERED: 0;", "frame sequencer loaded a mixture of two sets"),
    ("config_transfer", "held data switched under a request",
     "SHARED_PORT: 0;", "SHARED_PORT: 1;", "core took a word from another address"),
    ("config_transfer", "copy starts while the frame sequencer loads the head",
     "      if !busy then\n        copying := true;", "      if true then\n        copying := true;"),
    ("config_transfer", "frame sequencer loads a copy being written",
     "    return sequence_head != h;", "    return true;"),
    ("config_transfer", "take while the receive buffer is full",
     "& !ack & !was_full then", "& !ack then", "receive buffer written while it is copied"),
]


def run(name, out, threads, source=None, label=None):
    label = label or name
    source = source or HERE / f"{name}.m"
    c_file = out / f"{label}.c"
    binary = out / label
    log = out / f"{label}.log"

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
        liveness = re.search(r'liveness property "([^"]+)" violated', text)
        if reason:
            verdict = "FAIL " + reason.group(1).strip()
        elif liveness:
            verdict = f"FAIL liveness \"{liveness.group(1)}\" violated"
        else:
            verdict = f"FAIL exit code {code}"
    count = states[-1][0] if states else "?"
    return f"{label:16s} {count:>10s} states {seconds:7.1f} s  {verdict}"


def seeded(out, threads, models):
    lines = []
    for number, (name, fault, old, new, *expect) in enumerate(SEEDED):
        if name not in models:
            continue
        text = (HERE / f"{name}.m").read_text()
        if old not in text:
            lines.append(f"seeded {number:2d} {name}: {fault}: FAIL the seeded text is gone")
            continue
        source = out / f"seeded_{number}.m"
        source.write_text(text.replace(old, new))
        line = run(name, out, threads, source, f"seeded_{number}")
        caught = "FAIL" in line and "time-out" not in line and all(text in line for text in expect)
        if caught:
            result = "PASS caught:" + line.split("FAIL", 1)[1]
        elif "FAIL" in line and "time-out" not in line:
            result = "FAIL caught by another check:" + line.split("FAIL", 1)[1]
        else:
            result = "FAIL not caught"
        lines.append(f"seeded {number:2d} {name}: {fault}: {result}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="run the protocol models with rumur")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seeded", action="store_true",
                        help="run the seeded faults instead, each of which must fail")
    parser.add_argument("models", nargs="*", default=sorted(DEADLOCK))
    args = parser.parse_args()

    if shutil.which("rumur") is None:
        sys.exit("rumur not found: install the Debian package rumur")

    args.out.mkdir(parents=True, exist_ok=True)
    if args.seeded:
        lines = seeded(args.out.resolve(), args.threads, args.models)
    else:
        lines = [run(name, args.out.resolve(), args.threads) for name in args.models]
    summary = "\n".join(lines) + "\n"
    (args.out / ("seeded.txt" if args.seeded else "summary.txt")).write_text(summary)
    print(summary, end="")
    failed = sum("PASS" not in line for line in lines)
    print(f"model: {len(lines) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
