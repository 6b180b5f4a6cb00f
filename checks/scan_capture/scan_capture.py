#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

RESET_PINS = ("RESET_B", "SET_B")
CELL_PREFIX = "sky130_fd_sc_hd__"
MARGIN = 16
REPORT_LIMIT = 40

TESTBENCH = """`timescale 1ns/1ps
module scan_capture_tb;
  localparam int CHAINS = {chains};
  localparam int LOAD = {load};
  localparam int NETS = {nets};
  localparam int REPORT_LIMIT = {report_limit};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};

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
{probes}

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

  logic [CHAINS-1:0] sent [LOAD];
  int known [CHAINS];
  int zeros [CHAINS];
  int wrong [CHAINS];
  logic [31:0] state = 32'h1;

  function automatic logic next_bit();
    state = {{state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]}};
    return state[0];
  endfunction

  // a chain's last LENGTH bits of the second load alternate, and the bits ahead of them are random,
  // so that the first unload shows the chain's length exactly
  function automatic logic [CHAINS-1:0] pattern(input int load, input int cycle);
    logic [CHAINS-1:0] bits;
    for (int c = 0; c < CHAINS; c++) begin
      if (load == 0) begin
        bits[c] = 1'b0;
      end else if (load == 1 && cycle >= LOAD - LENGTH[c]) begin
        bits[c] = (cycle + c) % 2;
      end else begin
        bits[c] = next_bit();
      end
    end
    return bits;
  endfunction

  // the edge that shifts in the load's last bit, then one edge with scan_en at 0
  task automatic capture();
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
  endtask

  // the first sample is taken just after the capture edge, before any shift
  task automatic unload(input int index, input int next_load);
    for (int c = 0; c < CHAINS; c++) begin
      known[c] = 0;
      zeros[c] = 0;
      wrong[c] = 0;
    end
    for (int t = 0; t < LOAD; t++) begin
      @(posedge clk);
      #5;
      if (t == 0) begin
        phase++;
        scan_en = 1'b1;
        scan_mode = 1'b1;
      end
      scan_in = pattern(next_load, t);
      sent[t] = scan_in;
      #30;
      for (int c = 0; c < CHAINS; c++) begin
        if (t < LENGTH[c]) begin
          if (scan_out[c] === 1'b0 || scan_out[c] === 1'b1) begin
            known[c]++;
          end
          if (scan_out[c] === 1'b0) begin
            zeros[c]++;
          end
        end else if (scan_out[c] !== sent[t - LENGTH[c]][c]) begin
          wrong[c]++;
        end
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("UNLOAD %0d CHAIN %0d KNOWN %0d ZEROS %0d SHIFTED %0d WRONG %0d", index, c, known[c], zeros[c],
               LOAD - LENGTH[c], wrong[c]);
    end
  endtask

  initial begin
    drop_scan_mode = $test$plusargs("drop_scan_mode");

    // first load, all zeros
    for (int t = 0; t < LOAD; t++) begin
      @(posedge clk);
      #5;
      scan_in = pattern(0, t);
    end
    capture();
    unload(0, 1);
    capture();
    unload(1, 2);
    for (int p = 0; p < 5; p++) begin
      $display("PHASE %0d EDGE_FAULTS %0d CHANGE_FAULTS %0d", p, edge_faults[p], change_faults[p]);
    end
    $display("EDGES %0d", edges);
    $display("SCAN_CAPTURE_DONE");
    $finish;
  end
endmodule
"""

PHASES = ("first load", "first capture", "first unload", "second capture", "second unload")


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        index, port, flops, falling = fields[:4]
        chains.append((int(index), port, int(flops), int(falling)))
    return chains


def net_name(text):
    # an escaped name ends at white space, and a bit select may follow it
    text = text.strip()
    if text.startswith("\\"):
        ident, _, select = text.partition(" ")
        return f"{ident} {select.strip()}"
    return text


def reset_nets(netlist):
    text = Path(netlist).read_text()
    body = text[text.index(";") + 1:]
    instance = re.compile(r"\s*(" + CELL_PREFIX + r"\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    nets = {}
    cells = {}
    for statement in body.split(";"):
        if "SET_B" not in statement:
            continue
        match = instance.match(statement)
        if not match:
            continue
        cell, name, connections = match.groups()
        for pin_name, net in pin.findall(connections):
            if pin_name in RESET_PINS:
                nets.setdefault(net_name(net), []).append(name)
                kind = re.sub(r"_\d+$", "", cell)
                cells[kind] = cells.get(kind, 0) + 1
    pins = len(re.findall(r"\.(?:RESET_B|SET_B)\s*\(", body))
    return nets, cells, pins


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

    chains = read_chains(args.chains)
    nets, cells, pins = reset_nets(args.netlist)
    constants = {net: names for net, names in nets.items() if re.fullmatch(r"\d*'[bh][0-9a-fA-FxzXZ]+", net)}
    probed = [net for net in sorted(nets) if net not in constants]
    flops = sum(len(names) for names in nets.values())
    if flops != pins:
        print(f"{name} FAIL: the netlist has {pins} reset and set pins, but only {flops} were read")
        return 2
    print(f"{name}: {flops} flops with an asynchronous reset or set pin "
          f"({', '.join(f'{count} {cell}' for cell, count in sorted(cells.items()))}) on {len(probed)} nets")
    for net, names in constants.items():
        print(f"{name}: {len(names)} flops have the constant {net} on their reset or set pin")
    if not probed or len(chains) == 0:
        print(f"{name} FAIL: no reset nets or no scan chains found")
        return 2

    # a chain's falling-edge flops, which come first, shorten its delay by one cycle, as in the shift check
    lengths = [flops - (1 if falling else 0) for _, _, flops, falling in chains]
    load = max(lengths) + MARGIN
    probes = "\n".join(f"  assign reset_nets[{index}] = dut.{net};" for index, net in enumerate(probed))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "reset_nets.txt").write_text("".join(f"{index} {net.strip()} {len(nets[net])}\n"
                                                for index, net in enumerate(probed)))
    bench = out / "scan_capture_tb.sv"
    bench.write_text(TESTBENCH.format(chains=len(chains), load=load, nets=len(probed), report_limit=REPORT_LIMIT,
                                      lengths=", ".join(str(length) for length in lengths),
                                      sdf=Path(args.sdf).resolve(), probes=probes))

    command = args.simulator.split() + args.models + [args.netlist, str(bench), "--top", "scan_capture_tb"]
    if args.selftest:
        command.append("+drop_scan_mode")
    log = out / ("selftest.log" if args.selftest else "simulation.log")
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

    unloads = {(int(u), int(c)): tuple(int(v) for v in rest) for u, c, *rest in
               re.findall(r"UNLOAD (\d+) CHAIN (\d+) KNOWN (\d+) ZEROS (\d+) SHIFTED (\d+) WRONG (\d+)", output)}
    phases = {int(p): (int(e), int(c)) for p, e, c in re.findall(r"PHASE (\d+) EDGE_FAULTS (\d+) CHANGE_FAULTS (\d+)",
                                                                 output)}
    edges = re.findall(r"EDGES (\d+)", output)
    if returncode != 0 or "SCAN_CAPTURE_DONE" not in output or len(unloads) != 2 * len(chains) or len(phases) != 5:
        print(f"{name} FAIL: the simulation failed (exit {returncode}) after {seconds:.0f} s, see {log}")
        return 2
    print(f"{name}: simulation {seconds:.0f} s, {edges[0]} clock edges watched after the first load, log {log}")

    # reset nets
    reset_faults = 0
    for phase, (edge_faults, change_faults) in sorted(phases.items()):
        if edge_faults or change_faults:
            reset_faults += edge_faults + change_faults
            print(f"FAIL  {PHASES[phase]}: a reset or set net was 0 or unknown at {edge_faults} clock edges "
                  f"and {change_faults} changes between them")
        else:
            print(f"pass  {PHASES[phase]}: every reset and set net stayed at 1")
    for index, kind, phase, value, when in re.findall(r"RESET_NET (\d+) (\w+) PHASE (\d+) VALUE (\w) TIME ([\d.]+)",
                                                      output):
        net = probed[int(index)]
        print(f"      {net.strip()} ({len(nets[net])} flops, first {nets[net][0]}) was {value} at {when} ns "
              f"in the {PHASES[int(phase)]} ({kind})")

    # unload
    unload_faults = 0
    for unload in range(2):
        for position, (index, port, flops, falling) in enumerate(chains):
            known, zeros, shifted, wrong = unloads[(unload, position)]
            length = lengths[position]
            ok = known == length and wrong == 0
            unload_faults += not ok
            print(f"{'pass' if ok else 'FAIL'}  unload {unload + 1}, chain {index} on {port}: {known} of {length} "
                  f"captured bits known ({zeros} zeros), {wrong} of the {shifted} following bits wrong")

    tied_low = [net for net in constants if not re.fullmatch(r"\d*'b1+|\d*'h[fF]+", net)]
    failed = reset_faults > 0 or unload_faults > 0 or len(tied_low) > 0
    if args.selftest:
        if reset_faults > 0:
            print(f"{name} PASS: with scan_mode at 0 in capture the check saw {reset_faults} reset faults and fails")
            return 0
        print(f"{name} FAIL: with scan_mode at 0 in capture the check saw no reset fault")
        return 1
    print(f"{name} {'FAIL' if failed else 'PASS'}: {len(probed)} reset and set nets, "
          f"{reset_faults} reset faults, {unload_faults} malformed unloads")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
