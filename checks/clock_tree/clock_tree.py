#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import pending

ROOT = Path(__file__).resolve().parent.parent.parent
CELL_LIBRARY = "sky130_fd_sc_hd"
SRAM_MASTERS = (
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
)
SRAM_COUNT = 12
CORNERS = {"ss_100C_1v60": "slow", "tt_025C_1v80": "typical", "ff_n40C_1v95": "fast"}
MODES = {"func": "constraints/func.sdc", "shift": "constraints/shift.sdc"}
CLASSES = ("register", "gate", "sram")

# limits: a macro within 500 ps of its clock's register mean, a register within 3% of the period
SRAM_LIMIT_NS = 0.5
REGISTER_SHARE = 0.03
SELFTEST_DELAY_NS = 2.0

ARRIVAL = re.compile(r"^\((\S+) ([\^v])\) r (---|-?[\d.]+):(---|-?[\d.]+) f (---|-?[\d.]+):(---|-?[\d.]+)$")
CLOCK_ROW = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
ANNOTATION = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$")

TCL = """\
set out [open {sinks} w]
proc emit {{args}} {{ puts $::out [join $args \\t] }}
proc emit_report {{kind command}} {{
  with_output_to_variable text $command
  foreach line [split [string trim $text] \\n] {{ emit $kind [string trim $line] }}
}}

# libraries and layout
foreach lib {{{libs}}} {{ read_liberty $lib }}
foreach lef {{{lefs}}} {{ read_lef $lef }}
read_def {{{layout}}}

# parasitics
proc load_parasitics {{}} {{
{parasitics}
}}
load_parasitics

# mode and corner as sign-off sets them
foreach {{name value}} {{{variables}}} {{
  set ::$name $value
  set ::env($name) $value
}}
set ::clock_tree_built 1
cd {{{root}}}
foreach sdc {{{sdcs}}} {{ read_sdc $sdc }}
cd {{{here}}}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# the SDC timed the design while it ran, so the loads it set reach the nets only when the parasitics are read again
load_parasitics
{selftest}
emit parasitics {parasitics_kind}
emit_report annotation report_parasitic_annotation
# the listing of unannotated drivers goes to the log only, so it is read there
report_parasitic_annotation -report_unannotated
emit_report clock report_clock_properties

# sinks
set sink_pins {{}}
proc sink {{class pin}} {{
  lappend ::sink_pins $pin
  emit sink $class [get_full_name $pin]
  emit_report arrival [list report_arrival -digits 6 $pin]
}}
set sram_masters {{{sram_masters}}}
set gate_cells {{{gate_cells}}}
foreach master $sram_masters {{
  foreach instance [get_cells -quiet -filter "ref_name == $master"] {{
    emit instance sram [get_full_name $instance] $master
  }}
}}
foreach {{cell pin_name}} $gate_cells {{
  foreach instance [get_cells -quiet -filter "ref_name == $cell"] {{
    emit instance gate [get_full_name $instance] $cell
  }}
}}
foreach pin [all_registers -clock_pins] {{
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {{$master in $sram_masters}} continue
  if {{$master in [dict keys $gate_cells]}} continue
  sink register $pin
}}
foreach {{cell pin_name}} $gate_cells {{
  foreach instance [get_cells -quiet -filter "ref_name == $cell"] {{
    sink gate [get_pins -of_objects $instance -filter "lib_pin_name == $pin_name"]
  }}
}}
foreach {{master pin_names}} {{{sram_pins}}} {{
  foreach instance [get_cells -quiet -filter "ref_name == $master"] {{
    foreach pin_name $pin_names {{
      sink sram [get_pins -of_objects $instance -filter "lib_pin_name == $pin_name"]
    }}
  }}
}}

# drivers of every net of the trees, back from the sinks through buffers, inverters and gates
set waiting $sink_pins
set seen [dict create]
while {{[llength $waiting]}} {{
  set pin [lindex $waiting end]
  set waiting [lreplace $waiting end end]
  set net [get_nets -quiet -of_objects $pin]
  if {{$net eq "" || [dict exists $seen [get_full_name $net]]}} continue
  dict set seen [get_full_name $net] 1
  foreach port [get_ports -quiet -of_objects $net] {{
    if {{[get_property $port direction] eq "input"}} {{ emit tree [get_full_name $port] }}
  }}
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {{
    emit tree [get_full_name $driver]
    set instance [get_cells -of_objects $driver]
    set master [get_property $instance ref_name]
    if {{[dict exists $gate_cells $master]}} {{
      lappend waiting [get_pins -of_objects $instance -filter "lib_pin_name == [dict get $gate_cells $master]"]
    }} elseif {{[get_property [get_lib_cells -of_objects $instance] is_buffer]
              || [get_property [get_lib_cells -of_objects $instance] is_inverter]}} {{
      lappend waiting {{*}}[get_pins -of_objects $instance -filter "direction == input"]
    }}
  }}
}}
emit end
close $out
"""


# deliberate skew: 2 ns more on the wire into the clock pin of the first SRAM by name.
# a latency set on a pin of a propagated clock is not timed, so the wire delay is set instead
SELFTEST_TCL = """
set skewed [lindex [lsort [lmap instance [get_cells -filter "ref_name == {master}"] {{ get_full_name $instance }}]] 0]
foreach instance [get_cells -filter "ref_name == {master}"] {{
  if {{[get_full_name $instance] ne $skewed}} continue
  set pin [get_pins -of_objects $instance -filter "lib_pin_name == {pin}"]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set_assigned_delay -net -from $driver -to $pin {delay}
  emit skewed [get_full_name $pin]
}}
"""


def tcl_list(words):
    return " ".join("{" + str(word) + "}" for word in words)


# clock gates and their clock pins, from the cell Liberty
def gate_cells(liberty):
    found = {}
    cell = None
    pin = None
    gating = False
    for line in Path(liberty).read_text().splitlines():
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
        if match:
            cell = match.group(1)
            gating = False
            continue
        match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', text)
        if match:
            pin = match.group(1)
            continue
        if text.startswith("clock_gating_integrated_cell"):
            gating = True
        if text.replace(" ", "").startswith('clock_gate_clock_pin:"true"') and gating and cell and pin:
            found[cell] = pin
    return found


# clock pins of a macro, from its Liberty
def clock_pins(liberty):
    pins = []
    pin = None
    for line in Path(liberty).read_text().splitlines():
        text = line.strip()
        match = re.match(r"pin\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", text)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"clock\s*:\s*true\s*;", text) and pin:
            pins.append(pin)
    return pins


def parasitics_tcl(spef, set_rc):
    if spef:
        return f"  read_spef {{{spef}}}"
    return f"  source {{{set_rc}}}\n  estimate_parasitics -placement"


def write_script(job, setup):
    mode, corner = job["mode"], job["corner"]
    here = job["dir"]
    here.mkdir(parents=True, exist_ok=True)
    selftest = ""
    if setup["selftest"]:
        master = SRAM_MASTERS[0]
        selftest = SELFTEST_TCL.format(master=master, pin=setup["sram_pins"][master][0], delay=SELFTEST_DELAY_NS)
    variables = ["SIGNOFF_MODE", mode, "SIGNOFF_CORNER", corner, "SIGNOFF_ROLE", CORNERS[corner]]
    text = TCL.format(
        sinks=here / "sinks.txt",
        libs=tcl_list([setup["cell_libs"][corner]] + setup["sram_libs"]),
        lefs=tcl_list(setup["lefs"]),
        layout=setup["layout"],
        parasitics=parasitics_tcl(job["spef"], setup["set_rc"]),
        parasitics_kind="spef" if job["spef"] else "estimated",
        variables=tcl_list(variables),
        root=setup["root"],
        sdcs=tcl_list([MODES[mode]]),
        here=here,
        selftest=selftest,
        sram_masters=tcl_list(SRAM_MASTERS),
        gate_cells=tcl_list(word for cell, pin in sorted(setup["gates"].items()) for word in (cell, pin)),
        sram_pins=" ".join(f"{{{master}}} {{{tcl_list(pins)}}}" for master, pins in setup["sram_pins"].items()),
    )
    script = here / "clock_tree.tcl"
    script.write_text(text)
    return script


def run_job(job, setup, timeout):
    script = write_script(job, setup)
    log = job["dir"] / "clock_tree.log"
    sinks = job["dir"] / "sinks.txt"
    if sinks.exists():
        sinks.unlink()
    command = [setup["openroad"], "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)]
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=job["dir"])
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    except OSError as error:
        code = str(error)
    job["seconds"] = time.monotonic() - start
    job["code"] = code
    return job


def parse_sinks(path):
    if not path.exists():
        raise ValueError(f"{path} was not written")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} ends before its last sink")
    data = {"parasitics": None, "annotation": {}, "clocks": {}, "instances": {"sram": [], "gate": []}, "sinks": [],
            "skewed": [], "tree": set()}
    current = None
    for number, line in enumerate(lines[:-1], 1):
        kind, _, rest = line.partition("\t")
        fields = rest.split("\t")
        if kind == "parasitics":
            data["parasitics"] = rest
        elif kind == "annotation":
            match = ANNOTATION.match(rest)
            if match:
                data["annotation"][match.group(2)] = int(match.group(1))
            elif rest:
                raise ValueError(f"{path}:{number}: unparsed annotation line {rest!r}")
        elif kind == "clock":
            if rest.startswith("Clock") or set(rest) <= {"-"}:
                continue
            match = CLOCK_ROW.match(rest)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed clock line {rest!r}")
            data["clocks"][match.group(1)] = (float(match.group(2)), float(match.group(3)))
        elif kind == "tree":
            data["tree"].add(rest)
        elif kind == "skewed":
            data["skewed"].append(rest)
        elif kind == "instance" and len(fields) == 3:
            data["instances"][fields[0]].append(fields[1])
        elif kind == "sink" and len(fields) == 2 and fields[0] in CLASSES:
            current = {"class": fields[0], "pin": fields[1], "late": {}}
            data["sinks"].append(current)
        elif kind == "arrival" and current is not None:
            if not rest:
                continue
            match = ARRIVAL.match(rest)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed arrival line {rest!r}")
            clock, edge, _, late_rise = match.group(1), match.group(2), match.group(3), match.group(4)
            if edge == "^" and late_rise != "---":
                current["late"][clock] = float(late_rise)
        else:
            raise ValueError(f"{path}:{number}: unparsed line {line!r}")
    if data["parasitics"] not in ("spef", "estimated"):
        raise ValueError(f"{path}: no parasitics line")
    if not data["clocks"]:
        raise ValueError(f"{path}: no clocks")
    return data


# the drivers that the timer's listing names as having no parasitics
def unannotated(log):
    lines = Path(log).read_text().splitlines()
    starts = [number for number, line in enumerate(lines) if re.match(r"^Found \d+ unannotated drivers\.$", line)]
    if not starts:
        raise ValueError(f"no listing of unannotated drivers in {log}")
    start = starts[-1]
    count = int(lines[start].split()[1])
    names = lines[start + 1:start + 1 + count]
    if len(names) != count or any(not name.startswith(" ") or not name.strip() for name in names):
        raise ValueError(f"unparsed listing of unannotated drivers in {log}")
    return [name.strip().replace("\\", "") for name in names]


def spread(values):
    return min(values), statistics.fmean(values), max(values)


# figures of one mode and corner: one row a clock, and the judged items
def measure(job, data):
    mode, corner = job["mode"], job["corner"]
    rows = []
    results = []
    problems = []
    offenders = {}
    unclocked = [sink for sink in data["sinks"] if not sink["late"]]
    by_clock = {}
    for sink in data["sinks"]:
        for clock, late in sink["late"].items():
            by_clock.setdefault(clock, []).append((sink["class"], sink["pin"], late))

    counts = {kind: sum(1 for sink in data["sinks"] if sink["class"] == kind) for kind in CLASSES}
    srams = len(data["instances"]["sram"])
    if srams != SRAM_COUNT:
        problems.append(f"{srams} SRAM instances in the layout, {SRAM_COUNT} expected")
    if counts["sram"] != 2 * srams or counts["sram"] == 0:
        problems.append(f"{counts['sram']} SRAM clock pins for {srams} SRAMs")
    if counts["gate"] != len(data["instances"]["gate"]) or counts["gate"] == 0:
        problems.append(f"{counts['gate']} clock gate pins for {len(data['instances']['gate'])} clock gates")
    if counts["register"] == 0:
        problems.append("no register clock pins")
    for sink in unclocked:
        if sink["class"] == "sram":
            problems.append(f"no rising clock edge reaches SRAM clock pin {sink['pin']}")
    for clock in data["clocks"]:
        if not any(kind == "register" for kind, _, _ in by_clock.get(clock, [])):
            problems.append(f"clock {clock} reaches no register")
    for clock in by_clock:
        if clock not in data["clocks"]:
            problems.append(f"arrival from unknown clock {clock}")
    if problems:
        return rows, results, offenders, problems

    results.append((f"unclocked/{mode}/{corner}", not unclocked,
                    f"{len(unclocked)} register or clock gate pins reached by no rising clock edge"
                    + (f", first {unclocked[0]['pin']}" if unclocked else "")))

    for clock in sorted(data["clocks"]):
        period, rise = data["clocks"][clock]
        sinks = [(kind, pin, late - rise) for kind, pin, late in by_clock[clock]]
        least, mean, greatest = spread([late for _, _, late in sinks])
        registers = [(pin, late) for kind, pin, late in sinks if kind == "register"]
        register_mean = statistics.fmean(late for _, late in registers)
        row = {"mode": mode, "corner": corner, "clock": clock, "period": period,
               "counts": {kind: sum(1 for other, _, _ in sinks if other == kind) for kind in CLASSES},
               "least": least, "mean": mean, "greatest": greatest, "skew": greatest - least,
               "register_mean": register_mean}
        for kind in CLASSES:
            values = [late for other, _, late in sinks if other == kind]
            row[kind] = spread(values) if values else None

        limit = REGISTER_SHARE * period
        pin, late = max(registers, key=lambda item: abs(item[1] - register_mean))
        row["register_gap"] = late - register_mean
        over = sum(1 for _, value in registers if abs(value - register_mean) > limit + 1e-9)
        results.append((f"registers/{mode}/{corner}/{clock}", over == 0,
                        f"{over} of {len(registers)} registers more than {limit * 1000:.0f} ps from their mean "
                        f"{register_mean:.3f} ns, farthest {row['register_gap'] * 1000:+.0f} ps at {pin}"))

        memories = [(pin, late) for kind, pin, late in sinks if kind == "sram"]
        row["sram_gap"] = None
        if memories:
            pin, late = max(memories, key=lambda item: abs(item[1] - register_mean))
            row["sram_gap"] = late - register_mean
            low = min(late for _, late in memories) - register_mean
            high = max(late for _, late in memories) - register_mean
            over = [name for name, value in memories if abs(value - register_mean) > SRAM_LIMIT_NS + 1e-9]
            offenders[f"sram/{mode}/{corner}/{clock}"] = over
            results.append((f"sram/{mode}/{corner}/{clock}", not over,
                            f"{len(over)} of {len(memories)} SRAM clock pins more than {SRAM_LIMIT_NS * 1000:.0f} ps "
                            f"from the register mean {register_mean:.3f} ns, spread {low * 1000:+.0f} to "
                            f"{high * 1000:+.0f} ps, farthest at {pin}"))
        rows.append(row)
    return rows, results, offenders, problems


def figure(value):
    return f"{value:7.3f}"


def table(layout, rows, jobs):
    head = (f"{'mode':6} {'corner':13} {'clock':5} {'period':>7} {'regs':>6} {'gates':>5} {'srams':>5} "
            f"{'least':>7} {'mean':>7} {'most':>7} {'skew':>7} {'reg mean':>8} {'reg gap':>8} {'sram gap':>8} "
            f"{'sram min':>8} {'sram max':>8} {'gate min':>8} {'gate max':>8}")
    lines = [f"layout {layout}",
             "insertion delay of the rising edge, late, in ns",
             "gaps are the farthest sink's offset from the register mean",
             f"limits: SRAM clock pins {SRAM_LIMIT_NS * 1000:.0f} ps and registers {REGISTER_SHARE:.0%} of the period "
             "from the mean of their clock's registers", "", head]
    for row in rows:
        sram = row["sram"]
        gate = row["gate"]
        lines.append(
            f"{row['mode']:6} {row['corner']:13} {row['clock']:5} {row['period']:7.3f} {row['counts']['register']:6} "
            f"{row['counts']['gate']:5} {row['counts']['sram']:5} {figure(row['least'])} {figure(row['mean'])} "
            f"{figure(row['greatest'])} {figure(row['skew'])} {row['register_mean']:8.3f} {row['register_gap']:+8.3f} "
            + (f"{row['sram_gap']:+8.3f} {sram[0]:8.3f} {sram[2]:8.3f} " if sram else f"{'-':>8} {'-':>8} {'-':>8} ")
            + (f"{gate[0]:8.3f} {gate[2]:8.3f}" if gate else f"{'-':>8} {'-':>8}"))
    lines.append("")
    for job in jobs:
        lines.append(f"{job['mode']}/{job['corner']}: {job['parasitics_note']}, {job['seconds']:.0f} s")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="final DEF of the layout")
    parser.add_argument("--spef-dir", required=True, help="folder of sign-off's CORNER.spef files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--set-rc", default=str(Path(os.environ.get("FLOW_HOME", "/nonexistent"),
                                                     "platforms", "sky130hd", "setRC.tcl")))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--cases", nargs="+", help="MODE/CORNER pairs; every one by default")
    parser.add_argument("--selftest", action="store_true",
                        help="add 2 ns on the wire into one SRAM clock pin and pass only if the check fails there")
    args = parser.parse_args()
    name = "clock tree self-test" if args.selftest else "clock tree"
    start = time.monotonic()

    # inputs
    kit = Path(args.pdk_root, "sky130A", "libs.ref")
    cell_libs = {corner: kit / CELL_LIBRARY / "lib" / f"{CELL_LIBRARY}__{corner}.lib" for corner in CORNERS}
    sram_libs = [kit / "sky130_sram_macros" / "lib" / f"{master}_TT_1p8V_25C.lib" for master in SRAM_MASTERS]
    layout = Path(args.layout).resolve()
    needed = [layout, *map(Path, args.lefs), *cell_libs.values(), *sram_libs, *(ROOT / sdc for sdc in MODES.values())]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        print(f"{name} FAIL: cannot read {', '.join(missing)}")
        return 2

    cases = [(mode, corner) for mode in MODES for corner in CORNERS]
    if args.cases:
        cases = [tuple(case.split("/", 1)) for case in args.cases]
        unknown = [f"{mode}/{corner}" for mode, corner in cases if mode not in MODES or corner not in CORNERS]
        if unknown:
            print(f"{name} FAIL: unknown cases {', '.join(unknown)}")
            return 2

    gates = gate_cells(cell_libs["tt_025C_1v80"])
    sram_pins = {master: clock_pins(lib) for master, lib in zip(SRAM_MASTERS, sram_libs)}
    if not gates or any(len(pins) != 2 for pins in sram_pins.values()):
        print(f"{name} FAIL: clock gates {sorted(gates)} or SRAM clock pins {sram_pins} not found in the Liberty")
        return 2

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    jobs = []
    for mode, corner in cases:
        spef = Path(args.spef_dir).resolve() / f"{corner}.spef"
        job = {"mode": mode, "corner": corner, "dir": out / mode / corner, "spef": None}
        if spef.is_file() and spef.stat().st_mtime >= layout.stat().st_mtime:
            job["spef"] = spef
            job["parasitics_note"] = f"extracted parasitics from {spef}"
        elif spef.is_file():
            job["parasitics_note"] = f"estimated wires (set_wire_rc, placement): {spef} is older than the layout"
        else:
            job["parasitics_note"] = f"estimated wires (set_wire_rc, placement): no {spef}"
        jobs.append(job)
    if any(job["spef"] is None for job in jobs) and not Path(args.set_rc).is_file():
        print(f"{name} FAIL: no SPEF and no wire RC file {args.set_rc}")
        return 2

    setup = {"cell_libs": cell_libs, "sram_libs": sram_libs, "lefs": [Path(lef).resolve() for lef in args.lefs],
             "layout": layout, "set_rc": Path(args.set_rc).resolve(), "root": ROOT, "gates": gates,
             "sram_pins": sram_pins, "openroad": args.openroad, "selftest": args.selftest}

    # one timer session for each mode and corner, two at a time
    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        jobs = list(pool.map(lambda job: run_job(job, setup, args.timeout), jobs))

    rows = []
    results = []
    offenders = {}
    skewed = []
    problems = []
    for job in jobs:
        label = f"{job['mode']}/{job['corner']}"
        if job["code"] != 0:
            problems.append(f"{label}: the timer ended with {job['code']}, see {job['dir'] / 'clock_tree.log'}")
            continue
        try:
            data = parse_sinks(job["dir"] / "sinks.txt")
        except ValueError as error:
            problems.append(f"{label}: {error}")
            continue
        try:
            bare = unannotated(job["dir"] / "clock_tree.log")
        except ValueError as error:
            problems.append(f"{label}: {error}")
            continue
        job["parasitics_note"] += f", {len(bare)} drivers unannotated"
        in_tree = sorted(data["tree"] & set(bare))
        if in_tree:
            problems.append(f"{label}: {len(in_tree)} clock tree nets without parasitics, first {in_tree[0]}")
        job_rows, job_results, job_offenders, job_problems = measure(job, data)
        rows += job_rows
        results += job_results
        offenders.update(job_offenders)
        if args.selftest and len(data["skewed"]) != 1:
            problems.append(f"{label}: the deliberate skew was not applied")
        skewed += [(job, pin) for pin in data["skewed"]]
        problems += [f"{label}: {problem}" for problem in job_problems]

    lines = table(layout, rows, jobs)
    if args.selftest:
        lines += [""] + [f"self-test: {SELFTEST_DELAY_NS} ns wire delay into {pin} in {job['mode']}/{job['corner']}"
                         for job, pin in skewed]
    code, judged = pending.judge("clock_tree", results)
    lines += [""] + judged + [""] + [f"cannot measure {problem}" for problem in problems]
    seconds = time.monotonic() - start
    lines.append(f"run time {seconds:.0f} s")
    report = out / "report.txt"

    if args.selftest:
        failed = {item for item, ok, _ in results if not ok}
        missed = [f"{job['mode']}/{job['corner']}" for job, pin in skewed
                  if not any(item in failed and pin in over for item, over in offenders.items()
                             if item.startswith(f"sram/{job['mode']}/{job['corner']}/"))]
        if problems:
            code, verdict = 2, "FAIL: the check could not measure"
        elif skewed and not missed:
            cases = ", ".join(f"{job['mode']}/{job['corner']}" for job, _ in skewed)
            code, verdict = 0, f"PASS: the check fails on the skewed SRAM clock pin in {cases}"
        else:
            cases = ", ".join(missed) or "every case"
            code, verdict = 1, f"FAIL: the check passed the skewed SRAM clock pin in {cases}"
    elif problems:
        code, verdict = 2, f"FAIL: {len(problems)} faults kept the check from measuring"
    else:
        verdict = f"{'FAIL' if code else 'PASS'}: {len(jobs)} mode and corner cases"
    lines.append(f"{name} {verdict}")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"report {report}")
    return code


if __name__ == "__main__":
    sys.exit(main())
