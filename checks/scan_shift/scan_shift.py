#!/usr/bin/env python3
"""Shifts a pseudo-random stream through every scan chain of a netlist and checks it at the outputs.

scan_shift.py --netlist N --sdf SDF --chains CHAINS --out DIR --simulator "CMD" --models FILE...

CHAINS is the stitch record of the flow: one line a chain with its index, clock port, flops, falling-edge
flops, first and last flop. Each chain must give back at scan_out exactly what went into scan_in, as
many cycles later as it has rising-edge stages, with scan_en and scan_mode at 1 and both resets inactive.
The netlist runs with the layout's delays, since without them the clock tree's buffers race the data.
A simulator that fails or prints no verdict fails the check.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import pending

TESTBENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};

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
  // unknown until the first bit goes in, so that a chain's output is known from the cycle that bit reaches it
  logic [8:0] scan_in = 'x;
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

  // both clocks at the shift rate, 25 MHz
  always #20 clk = ~clk;
  always #20 pclk = ~pclk;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0] state = 32'h1;

  initial begin
    for (int t = 0; t < CYCLES; t++) begin
      @(posedge clk);
      #5;
      for (int c = 0; c < CHAINS; c++) begin
        state = {{state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]}};
        scan_in[c] = state[0];
      end
      sent[t] = scan_in;
      #30;
      seen[t] = scan_out;
    end
    for (int c = 0; c < CHAINS; c++) begin
      int delay;
      int wrong;
      delay = -1;
      wrong = 0;
      for (int t = 0; t < CYCLES && delay < 0; t++) begin
        if (seen[t][c] !== 1'bx && seen[t][c] !== 1'bz) begin
          delay = t;
        end
      end
      for (int t = (delay < 0 ? CYCLES : delay); t < CYCLES; t++) begin
        if (seen[t][c] !== sent[t - delay][c]) begin
          wrong++;
        end
      end
      $display("CHAIN %0d DELAY %0d WRONG %0d", c, delay, wrong);
    end
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--pending", help="the list of open items; default signoff/pending")
    args = parser.parse_args()

    chains = []
    for line in Path(args.chains).read_text().splitlines():
        index, port, flops, falling = line.split()[:4]
        chains.append((int(index), port, int(flops), int(falling)))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cycles = max(flops for _, _, flops, _ in chains) + 200
    bench = out / "scan_shift_tb.sv"
    bench.write_text(TESTBENCH.format(chains=len(chains), cycles=cycles, sdf=Path(args.sdf).resolve()))

    command = args.simulator.split() + args.models + [args.netlist, str(bench), "--top", "scan_shift_tb"]
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "simulation.log").write_text(result.stdout + result.stderr)
    found = {int(c): (int(d), int(w)) for c, d, w in re.findall(r"CHAIN (\d+) DELAY (-?\d+) WRONG (\d+)", result.stdout)}
    if result.returncode != 0 or len(found) != len(chains):
        print(f"scan shift: the simulation failed (exit {result.returncode}), see {out / 'simulation.log'}")
        return 2

    results = []
    for index, port, flops, falling in chains:
        # a chain's falling-edge flops, which come first, take their bit half a cycle early
        expected = flops - (1 if falling else 0)
        delay, wrong = found[index]
        ok = delay == expected and wrong == 0
        results.append((f"chain_{index}", ok, f"{flops} flops on {port}, output {delay} cycles behind the input "
                        f"(expected {expected}), {wrong} wrong bits"))
    # a chain listed in signoff/pending stands as open; any other chain that fails fails the check
    code, lines = pending.judge("scan_shift", results, Path(args.pending) if args.pending else pending.PENDING)
    print("\n".join(lines))
    return code


if __name__ == "__main__":
    sys.exit(main())
