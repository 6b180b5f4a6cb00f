#!/usr/bin/env python3
# writes a copy of NETLIST in which one flop of chain CHAIN takes a constant scan input, for the self-test
import re
import sys


def main():
    if len(sys.argv) != 5:
        print("usage: break_chain.py NETLIST CHAINS CHAIN OUT", file=sys.stderr)
        return 2
    netlist, chains, chain, out = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    first = None
    for line in open(chains):
        words = line.split()
        if words and int(words[0]) == chain:
            first = re.search(r"\{(.*?)\}", line).group(1).replace("\\", "")
    if first is None:
        print(f"no chain {chain} in {chains}", file=sys.stderr)
        return 2
    text = open(netlist).read()
    escaped = "\\" + first + " "
    start = text.find(escaped)
    if start < 0:
        print(f"no instance {first} in {netlist}", file=sys.stderr)
        return 2
    pin = text.find(".SCD(", start)
    end = text.find(")", pin)
    if pin < 0 or text.find(";", start) < pin:
        print(f"instance {first} has no SCD pin", file=sys.stderr)
        return 2
    text = text[:pin] + ".SCD(1'b0" + text[end:]
    open(out, "w").write(text)
    print(f"chain {chain}: {first} takes a constant 0 on its scan input")
    return 0


if __name__ == "__main__":
    sys.exit(main())
