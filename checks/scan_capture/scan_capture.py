#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

CELL_PREFIX = "sky130_fd_sc_hd__"
RESET_PINS = ("RESET_B", "SET_B")
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
MEMORY_OUTPUTS = {"dout0", "dout1"}
MARGIN = 16
REPORT_LIMIT = 40
PHASES = ("first load", "first capture", "first unload", "second capture", "second unload")

TESTBENCH = """`timescale 1ns/1ps
module scan_capture_tb;
  localparam int CHAINS = {chains};
  localparam int LOAD = {load};
  localparam int NETS = {nets};
  localparam int FLOPS = {flops};
  localparam int REPORT_LIMIT = {report_limit};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam int START [CHAINS] = '{{{starts}}};
  localparam int COUNT [CHAINS] = '{{{counts}}};
  localparam logic [CHAINS-1:0] THROUGH = {chains}'b{through};
{streams}
{expects}
{down}

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic fill_req_ready = 1'b0;
  logic fill_rsp_valid = 1'b0;
  logic [63:0] fill_rsp_data = '0;
  logic fill_rsp_last = 1'b0;
  logic pix_tready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [8:0] scan_in = '0;
  wire fill_req_valid;
  wire [12:0] fill_req_tile_x;
  wire [12:0] fill_req_tile_y;
  wire [2:0] fill_req_level;
  wire fill_rsp_ready;
  wire [63:0] pix_tdata;
  wire pix_tvalid;
  wire pix_tlast;
  wire pix_tuser;
  wire [2:0] pix_tdest;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [8:0] scan_out;

  trg dut (.*);

  initial begin
    $sdf_annotate("{sdf}", dut);
  end

  // both clocks in phase at the shift rate, 25 MHz
  always #20 clk = ~clk;
  always #20 pclk = ~pclk;

  // asynchronous reset and set nets of every flop
  wire [NETS-1:0] reset_nets;
{reset_probes}

  // every chain flop, in chain order from scan_in
  wire [FLOPS-1:0] flop_q;
{flop_probes}

  // phases: 0 first load, 1 first capture, 2 first unload and second load, 3 second capture, 4 second unload
  int phase = 0;
  logic watching = 1'b0;
  logic drop_scan_mode = 1'b0;
  logic [NETS-1:0] reported = '0;
  int reports = 0;
  int edge_faults [5] = '{{default: 0}};
  int change_faults [5] = '{{default: 0}};
  int edges = 0;

  task automatic report_nets(input string kind);
    for (int n = 0; n < NETS; n++) begin
      if (reset_nets[n] !== 1'b1 && !reported[n] && reports < REPORT_LIMIT) begin
        reported[n] = 1'b1;
        reports++;
        $display("RESET_NET %0d %s PHASE %0d VALUE %b TIME %0.3f", n, kind, phase, reset_nets[n], $realtime);
      end
    end
  endtask

  // every edge of both clocks once the first load is in
  always @(posedge clk or negedge clk or posedge pclk or negedge pclk) begin
    if (watching) begin
      edges++;
      if (reset_nets !== {{NETS{{1'b1}}}}) begin
        edge_faults[phase]++;
        report_nets("edge");
      end
    end
  end

  // a pulse between edges resets the flops as well
  always @(reset_nets) begin
    if (watching && reset_nets !== {{NETS{{1'b1}}}}) begin
      change_faults[phase]++;
      report_nets("change");
    end
  end

  logic [FLOPS-1:0] captured;
  logic [CHAINS-1:0] sent [LOAD];

  // the edge that shifts in the load's last bit, then one edge with scan_en at 0
  task automatic capture(input int index);
    int wrong;
    int first;
    int sources_wrong;
    @(posedge clk);
    #1;
    if (phase == 0) begin
      watching = 1'b1;
      report_nets("load");
    end
    #4;
    phase++;
    scan_en = 1'b0;
    if (drop_scan_mode) begin
      scan_mode = 1'b0;
    end
    #25;
    for (int c = 0; c < CHAINS; c++) begin
      wrong = 0;
      first = -1;
      sources_wrong = 0;
      for (int p = 0; p < COUNT[c]; p++) begin
        if (MASK[START[c] + p] && flop_q[START[c] + p] !== EXPECT[index][START[c] + p]) begin
          wrong++;
          if (first < 0) begin
            first = p;
          end
          if (SOURCE[START[c] + p]) begin
            sources_wrong++;
          end
        end
      end
      $display("LOAD %0d CHAIN %0d WRONG %0d FIRST %0d SOURCES %0d", index, c, wrong, first, sources_wrong);
    end
  endtask

  // bit t of a chain's unload is its last flop but t; the first is taken before any shift
  task automatic unload(input int index);
    int known [CHAINS];
    int expected [CHAINS];
    int wrong [CHAINS];
    int shifted [CHAINS];
    logic bit_value;
    int flop;
    for (int c = 0; c < CHAINS; c++) begin
      known[c] = 0;
      expected[c] = 0;
      wrong[c] = 0;
      shifted[c] = 0;
    end
    for (int t = 0; t < LOAD; t++) begin
      @(posedge clk);
      #5;
      if (t == 0) begin
        phase++;
        scan_en = 1'b1;
        scan_mode = 1'b1;
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = STREAM[index + 1][c][t];
      end
      sent[t] = scan_in;
      #25;
      if (t == 0) begin
        captured = flop_q;
      end
      #5;
      for (int c = 0; c < CHAINS; c++) begin
        if (t < LENGTH[c]) begin
          flop = START[c] + COUNT[c] - 1 - t;
          bit_value = captured[flop] ^ DOWN[flop];
          if (scan_out[c] === 1'b0 || scan_out[c] === 1'b1) begin
            known[c]++;
          end
          if (bit_value === 1'b0 || bit_value === 1'b1) begin
            expected[c]++;
          end else begin
            $display("UNKNOWN %0d FLOP %0d", index, flop);
          end
          if (scan_out[c] !== bit_value) begin
            wrong[c]++;
          end
        end else begin
          shifted[c]++;
          if (scan_out[c] !== (sent[t - LENGTH[c]][c] ^ THROUGH[c])) begin
            wrong[c]++;
          end
        end
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("UNLOAD %0d CHAIN %0d KNOWN %0d EXPECTED %0d SHIFTED %0d WRONG %0d", index, c, known[c], expected[c],
               shifted[c], wrong[c]);
    end
  endtask

  initial begin
    drop_scan_mode = $test$plusargs("drop_scan_mode");

    // first load, a 0 in every flop
    for (int t = 0; t < LOAD; t++) begin
      @(posedge clk);
      #5;
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = STREAM[0][c][t];
      end
    end

    capture(0);
    unload(0);
    capture(1);
    unload(1);
    for (int p = 0; p < 5; p++) begin
      $display("PHASE %0d EDGE_FAULTS %0d CHANGE_FAULTS %0d", p, edge_faults[p], change_faults[p]);
    end
    $display("EDGES %0d", edges);
    $display("SCAN_CAPTURE_DONE");
    $finish;
  end
endmodule
"""


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields:
            chains.append((int(fields[0]), fields[1], int(fields[2]), int(fields[3])))
    return chains


def net_name(text):
    # an escaped name ends at white space, and a bit select may follow it
    text = text.strip()
    if text.startswith("\\"):
        ident, _, select = text.partition(" ")
        return f"{ident} {select.strip()}"
    return text


def read_netlist(path):
    text = Path(path).read_text()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise ValueError(f"{path} is not a flat netlist of one module")
    body = text[text.index(";") + 1:]
    instance = re.compile(r"\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    alias = re.compile(r"\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*$")
    instances = []
    for statement in body.split(";"):
        if statement.lstrip().startswith("assign"):
            # a net joined to another acts as a buffer
            match = alias.match(statement)
            if not match:
                raise ValueError(f"{path} has an assignment that is not one net to another: {statement.strip()}")
            instances.append((CELL_PREFIX + "assign", "assign", {"A": net_name(match.group(2)),
                                                                 "X": net_name(match.group(1))}))
            continue
        match = instance.match(statement)
        if not match or match.group(1) in ("wire", "input", "output"):
            continue
        cell, name, connections = match.groups()
        pins = {}
        for pin_name, net in pin.findall(connections):
            net = net.strip()
            if net.startswith("{"):
                pins[pin_name] = [net_name(part) for part in net.strip("{}").split(",")]
            elif net:
                pins[pin_name] = net_name(net)
        instances.append((cell, name, pins))
    reset_pins = len(re.findall(r"\.(?:RESET_B|SET_B)\s*\(", body))
    return instances, reset_pins


def find_reset_nets(instances):
    nets = {}
    cells = {}
    for cell, name, pins in instances:
        if not cell.startswith(CELL_PREFIX):
            continue
        for pin_name in RESET_PINS:
            if pin_name in pins:
                nets.setdefault(pins[pin_name], []).append(name)
                kind = re.sub(r"_\d+$", "", cell)
                cells[kind] = cells.get(kind, 0) + 1
    return nets, cells


def trace_chains(instances, chains):
    # walk back from each scan_out through buffers and inverters to scan_in, flop by flop
    by_output = {}
    for number, (cell, name, pins) in enumerate(instances):
        if not cell.startswith(CELL_PREFIX):
            continue
        if "SCD" in pins:
            if "Q" in pins:
                by_output[pins["Q"]] = ("flop", number, 0)
            if "Q_N" in pins:
                by_output[pins["Q_N"]] = ("flop", number, 1)
        elif set(pins) == {"A", "X"}:
            by_output[pins["X"]] = ("buffer", number, 0)
        elif set(pins) == {"A", "Y"}:
            by_output[pins["Y"]] = ("buffer", number, 1)
    traced = []
    for index, port, flops, falling in chains:
        net = f"scan_out[{index}]"
        parity = 0
        order = []
        while net != f"scan_in[{index}]":
            if net not in by_output or len(order) > flops + 1:
                raise ValueError(f"chain {index} stops at net {net.strip()} after {len(order)} flops")
            kind, number, inverting = by_output[net]
            pins = instances[number][2]
            if kind == "flop":
                order.append((number, parity ^ inverting))
                parity ^= inverting
                net = pins["SCD"]
            else:
                parity ^= inverting
                net = pins["A"]
        order.reverse()
        down = [flop_parity for _, flop_parity in order]
        # parity from scan_in to a flop's output is the chain's whole parity less the part after it
        upstream = [parity ^ flop_parity for flop_parity in down]
        falling_edge = ["CLK_N" in instances[number][2] for number, _ in order]
        traced.append({"flops": [number for number, _ in order], "down": down, "up": upstream, "through": parity,
                       "falling": falling_edge})
    return traced


def drivers(instances):
    driver = {}
    memory_nets = set()
    for number, (cell, name, pins) in enumerate(instances):
        if cell.startswith(CELL_PREFIX):
            for pin_name, net in pins.items():
                if pin_name in CELL_OUTPUTS:
                    driver[net] = number
        else:
            for pin_name in MEMORY_OUTPUTS:
                nets = pins.get(pin_name, [])
                memory_nets.update(nets if isinstance(nets, list) else [nets])
    return driver, memory_nets


def cone(instances, driver, memory_nets, nets):
    # the flops and memory outputs that reach the nets through logic alone
    pending = list(nets)
    seen = set(pending)
    flops = set()
    memory = False
    while pending:
        net = pending.pop()
        if net in memory_nets:
            memory = True
            continue
        number = driver.get(net)
        if number is None:
            continue
        if "SCD" in instances[number][2]:
            flops.add(number)
            continue
        for pin_name, source in instances[number][2].items():
            if pin_name not in CELL_OUTPUTS and source not in seen:
                seen.add(source)
                pending.append(source)
    return flops, memory


def wanted(load_index, position, chain):
    # the first load puts 0 into every flop, the second alternates along each chain
    return 0 if load_index == 0 else (position + chain) % 2


def bits(values):
    return "".join(str(value) for value in reversed(values))


def main():
    parser = argparse.ArgumentParser(description="scan load, capture and unload of a netlist, watching every "
                                     "asynchronous reset and set net of its flops")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--selftest", action="store_true",
                        help="drop scan_mode to 0 in each capture cycle and pass only if the check fails")
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    name = "scan capture self-test" if args.selftest else "scan capture"

    for path in [args.netlist, args.sdf, args.chains] + args.models:
        if not Path(path).is_file():
            print(f"{name} FAIL: {path} is missing")
            return 2
    # the final stage writes the SDF a moment before its netlist
    if Path(args.sdf).stat().st_mtime < Path(args.netlist).stat().st_mtime - 60:
        print(f"{name} FAIL: {args.sdf} is older than {args.netlist}")
        return 2
    if not args.simulator.strip():
        print(f"{name} FAIL: no simulator command is set")
        return 2

    # reset nets
    chains = read_chains(args.chains)
    try:
        instances, reset_pins = read_netlist(args.netlist)
    except ValueError as error:
        print(f"{name} FAIL: {error}")
        return 2
    nets, cells = find_reset_nets(instances)
    constants = {net: names for net, names in nets.items() if re.fullmatch(r"\d*'[bh][0-9a-fA-FxzXZ]+", net)}
    tied_low = [net for net in constants if not re.fullmatch(r"\d*'b1+", net)]
    probed = [net for net in sorted(nets) if net not in constants]
    pins_read = sum(len(names) for names in nets.values())
    if pins_read != reset_pins:
        print(f"{name} FAIL: the netlist has {reset_pins} reset and set pins, but {pins_read} were read")
        return 2
    print(f"{name}: {pins_read} flops with an asynchronous reset or set pin "
          f"({', '.join(f'{count} {cell}' for cell, count in sorted(cells.items()))}) on {len(probed)} nets")
    for net, names in constants.items():
        print(f"{name}: {len(names)} flops have the constant {net} on their reset or set pin")
    if not probed or not chains:
        print(f"{name} FAIL: no reset nets or no scan chains found")
        return 2

    # chains
    try:
        traced = trace_chains(instances, chains)
    except ValueError as error:
        print(f"{name} FAIL: {error}")
        return 2
    for (index, port, flops, falling), chain in zip(chains, traced):
        if len(chain["flops"]) != flops or sum(chain["falling"]) != falling:
            print(f"{name} FAIL: chain {index} has {len(chain['flops'])} flops and {sum(chain['falling'])} on the "
                  f"falling edge in the netlist, against {flops} and {falling} in {args.chains}")
            return 2
    # a chain's falling-edge flops, which come first, shorten its delay by one cycle, as in the shift check
    lengths = [flops - (1 if falling else 0) for _, _, flops, falling in chains]
    load = max(lengths) + MARGIN

    # load streams: bit t of a load lands in the flop load - 1 - t places from scan_in (one place further on
    # a chain that starts on a falling edge), through the chain's inverters; bits that only pass through are random
    generator = random.Random(args.seed)
    streams = [[], [], []]
    expects = [[], []]
    masks = []
    for load_index in range(3):
        for number, chain in enumerate(traced):
            count = len(chain["flops"])
            offset = 1 if chain["falling"][0] else 0
            stream = []
            for t in range(load):
                position = load - 1 - t + offset
                if load_index < 2 and position < count:
                    stream.append(wanted(load_index, position, number) ^ chain["up"][position])
                else:
                    stream.append(generator.randint(0, 1))
            streams[load_index].append(stream)
            if load_index < 2:
                expects[load_index].extend(wanted(load_index, position, number) for position in range(count))
            if load_index == 0:
                # a falling-edge flop has captured again by the time the load is read
                masks.extend(0 if falling else 1 for falling in chain["falling"])
    flop_order = [number for chain in traced for number in chain["flops"]]
    driver, memory_nets = drivers(instances)
    reset_sources, _ = cone(instances, driver, memory_nets, probed)
    unchained = sorted(reset_sources - set(flop_order))
    if unchained:
        print(f"{name} FAIL: {len(unchained)} flops that drive reset nets are in no chain, "
              f"first {instances[unchained[0]][1]}")
        return 2
    print(f"{name}: {len(reset_sources)} chain flops drive reset or set nets through logic: "
          f"{', '.join(sorted(instances[number][1].strip() for number in reset_sources)[:6])}")
    starts = []
    for chain in traced:
        starts.append(sum(len(previous["flops"]) for previous in traced[:len(starts)]))
    down = [value for chain in traced for value in chain["down"]]

    stream_text = (f"  localparam logic [LOAD-1:0] STREAM [3][CHAINS] = '{{\n" + ",\n".join(
        "    '{" + ", ".join(f"{load}'b{bits(stream)}" for stream in streams[load_index]) + "}"
        for load_index in range(3)) + "\n  };")
    expect_text = (f"  localparam logic [FLOPS-1:0] EXPECT [2] = '{{" +
                   ", ".join(f"{len(flop_order)}'b{bits(values)}" for values in expects) + "};")
    sources = [1 if number in reset_sources else 0 for number in flop_order]
    down_text = (f"  localparam logic [FLOPS-1:0] DOWN = {len(flop_order)}'b{bits(down)};\n"
                 f"  localparam logic [FLOPS-1:0] MASK = {len(flop_order)}'b{bits(masks)};\n"
                 f"  localparam logic [FLOPS-1:0] SOURCE = {len(flop_order)}'b{bits(sources)};")
    reset_probes = "\n".join(f"  assign reset_nets[{index}] = dut.{net};" for index, net in enumerate(probed))
    flop_probes = "\n".join(f"  assign flop_q[{index}] = " + (f"dut.{instances[number][2]['Q']};" if "Q" in
                            instances[number][2] else f"~dut.{instances[number][2]['Q_N']};")
                            for index, number in enumerate(flop_order))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "reset_nets.txt").write_text("".join(f"{index} {net.strip()} {len(nets[net])}\n"
                                                for index, net in enumerate(probed)))
    bench = out / "scan_capture_tb.sv"
    bench.write_text(TESTBENCH.format(
        chains=len(chains), load=load, nets=len(probed), flops=len(flop_order), report_limit=REPORT_LIMIT,
        lengths=", ".join(str(length) for length in lengths),
        starts=", ".join(str(start) for start in starts),
        counts=", ".join(str(len(chain["flops"])) for chain in traced),
        through=bits([chain["through"] for chain in traced]), streams=stream_text, expects=expect_text,
        down=down_text, sdf=Path(args.sdf).resolve(), reset_probes=reset_probes, flop_probes=flop_probes))

    command = args.simulator.split() + args.models + [args.netlist, str(bench), "--top", "scan_capture_tb"]
    if args.selftest:
        command.append("+drop_scan_mode")
    log = out / "simulation.log"
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        output = result.stdout + result.stderr
        returncode = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = f"{expired.stdout or ''}{expired.stderr or ''}\ntimed out after {args.timeout} s\n"
        returncode = -1
    log.write_text(" ".join(command) + "\n" + output)
    seconds = time.time() - start

    loads = {(int(u), int(c)): (int(w), int(f), int(r)) for u, c, w, f, r in re.findall(
        r"LOAD (\d+) CHAIN (\d+) WRONG (\d+) FIRST (-?\d+) SOURCES (\d+)", output)}
    unloads = {(int(u), int(c)): tuple(int(v) for v in rest) for u, c, *rest in re.findall(
        r"UNLOAD (\d+) CHAIN (\d+) KNOWN (\d+) EXPECTED (\d+) SHIFTED (\d+) WRONG (\d+)", output)}
    phases = {int(p): (int(e), int(c)) for p, e, c in re.findall(
        r"PHASE (\d+) EDGE_FAULTS (\d+) CHANGE_FAULTS (\d+)", output)}
    edges = re.findall(r"EDGES (\d+)", output)
    complete = len(loads) == len(unloads) == 2 * len(chains) and len(phases) == 5 and edges
    if returncode != 0 or "SCAN_CAPTURE_DONE" not in output or not complete:
        print(f"{name} FAIL: the simulation failed (exit {returncode}) after {seconds:.0f} s, see {log}")
        return 2
    print(f"{name}: simulation {seconds:.0f} s, {edges[0]} clock edges watched after the first load, log {log}")

    # reset and set nets
    reset_faults = 0
    for phase, (edge_faults, change_faults) in sorted(phases.items()):
        if edge_faults or change_faults:
            reset_faults += edge_faults + change_faults
            print(f"FAIL  {PHASES[phase]}: a reset or set net was 0 or unknown at {edge_faults} clock edges "
                  f"and {change_faults} times between them")
        else:
            print(f"pass  {PHASES[phase]}: every reset and set net stayed at 1")
    for index, kind, phase, value, when in re.findall(
            r"RESET_NET (\d+) (\w+) PHASE (\d+) VALUE (\w) TIME ([\d.]+)", output):
        net = probed[int(index)]
        print(f"      {net.strip()} ({len(nets[net])} flops, first {nets[net][0]}) was {value} at {when} ns "
              f"in the {PHASES[int(phase)]} ({kind})")
    for net in tied_low:
        print(f"FAIL  {len(nets[net])} flops have {net} on their reset or set pin")

    # loads and unloads
    unload_faults = 0
    for unload in range(2):
        for position, (index, port, flops, falling) in enumerate(chains):
            wrong_load, first, sources_wrong = loads[(unload, position)]
            known, expected, shifted, wrong = unloads[(unload, position)]
            ok = wrong_load == 0 and known == expected and wrong == 0
            unload_faults += not ok
            print(f"{'pass' if ok else 'FAIL'}  pattern {unload + 1}, chain {index} on {port}: {wrong_load} flops "
                  f"loaded wrong, {known} of {lengths[position]} unloaded bits known ({expected} known when "
                  f"captured), {wrong} of {lengths[position] + shifted} bits unlike the captured state and "
                  f"the next load")
            if wrong_load:
                flop = instances[traced[position]["flops"][first]][1].strip()
                print(f"      first wrong flop {first} from scan_in ({flop}), {sources_wrong} of them drive reset nets")

    # unknown captures
    unknown = sorted({int(flop) for flop in re.findall(r"UNKNOWN \d+ FLOP (\d+)", output)})
    unexplained = [flop for flop in unknown if not cone(instances, driver, memory_nets, [
        net for pin_name, net in instances[flop_order[flop]][2].items() if pin_name not in CELL_OUTPUTS])[1]]
    if unknown:
        print(f"{'FAIL' if unexplained else 'note'}  {len(unknown)} flops captured an unknown value, "
              f"{len(unknown) - len(unexplained)} of them read a memory output through logic")
        for flop in (unexplained or unknown)[:10]:
            print(f"      {instances[flop_order[flop]][1]}")

    failed = reset_faults > 0 or unload_faults > 0 or len(tied_low) > 0 or len(unexplained) > 0
    if args.selftest:
        if reset_faults > 0:
            print(f"{name} PASS: with scan_mode at 0 in capture the check saw {reset_faults} reset faults and fails")
            return 0
        print(f"{name} FAIL: with scan_mode at 0 in capture the check saw no reset fault")
        return 1
    print(f"{name} {'FAIL' if failed else 'PASS'}: {len(probed)} reset and set nets, {reset_faults} reset faults, "
          f"{unload_faults} faulty loads or unloads, {len(unexplained)} unexplained unknown captures")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
