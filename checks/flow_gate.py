#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pending


def router_violations(report):
    text = Path(report).read_text()
    return text.count("violation type:")


def antenna_nets(report):
    text = Path(report).read_text()
    found = re.findall(r"Net:\s*\S+", text)
    if not found and "Net" in text:
        raise ValueError(f"unparsed antenna report {report}")
    return len(found)


def slacks(report):
    text = Path(report).read_text()
    setup = re.search(r"^worst slack max\s+(-?[\d.]+)", text, re.M)
    hold = re.search(r"^worst slack min\s+(-?[\d.]+)", text, re.M)
    if not setup or not hold:
        raise ValueError(f"no worst slack in {report}")
    return float(setup.group(1)), float(hold.group(1))


# a net with two or more connections and no routed wiring
def unrouted_nets(def_path):
    unrouted = []
    in_nets = False
    name = None
    pins = 0
    routed = False
    with open(def_path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                name = text.split()[1]
                pins = text.count("(")
                routed = False
            else:
                pins += text.count("(") if not routed else 0
            if "ROUTED" in text:
                routed = True
            if text.endswith(";") and name is not None:
                if pins >= 2 and not routed:
                    unrouted.append(name)
                name = None
    if not in_nets:
        raise ValueError(f"no NETS section in {def_path}")
    return unrouted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True)
    parser.add_argument("--report")
    parser.add_argument("--stage", default="close", help="the routed stage whose reports and DEF are judged")
    args = parser.parse_args()
    flow = Path(args.flow)

    try:
        stage = args.stage
        violations = router_violations(flow / "reports" / f"{stage}.drc.rpt")
        antennas = antenna_nets(flow / "reports" / f"{stage}.antenna.rpt")
        setup, hold = slacks(flow / "reports" / f"{stage}.timing.txt")
        unrouted = unrouted_nets(flow / f"{stage}.def")
    except (OSError, ValueError) as error:
        print(f"flow gate could not run: {error}", file=sys.stderr)
        return 2

    results = [
        ("router_violations", violations == 0, f"{violations} router violations after detailed routing"),
        ("antenna_nets", antennas == 0, f"{antennas} nets break an antenna rule"),
        ("setup_slack", setup >= 0, f"worst setup slack {setup:.3f} ns (ss, routed, flow's timer)"),
        ("hold_slack", hold >= 0, f"worst hold slack {hold:.3f} ns (ff, routed, flow's timer)"),
        ("unrouted_nets", not unrouted, f"{len(unrouted)} nets with no routed wiring"
         + (f", first {', '.join(unrouted[:3])}" if unrouted else "")),
    ]
    code, lines = pending.judge("flow_gate", results)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    return code


if __name__ == "__main__":
    sys.exit(main())
