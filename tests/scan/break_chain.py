#!/usr/bin/env python3
# Scan chain breaker for the shift check

import argparse
import re
import sys

from netlist import Netlist, pin_directions
from trace_chains import function_of, trace, trace_all


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Trace the chain
    directions = {function_of(cell): pins for cell, pins in pin_directions(options.models).items()}
    block_chains = {}
    if options.block_netlist:
        block = Netlist(options.block_netlist)
        block_chains[block.name] = trace_all(block, directions, {})
        directions[block.name] = {port: kind for port, (kind, _, _) in block.ports.items()}
    netlist = Netlist(options.netlist)
    netlist.index_drivers(directions, function_of)
    chain = trace(netlist, options.chain, block_chains)
    if chain.fault is not None or len(chain.flops) < 3:
        print(f"scan: chain {options.chain} cannot be broken: {chain.fault or 'too few flops'}")
        return 1

    # Skip one flop in the middle of the chain
    # The flop after it takes its predecessor's scan input, so the chain is one flop
    # short and its polarity flips.
    middle = len(chain.flops) // 2
    skipped = chain.flops[middle - 1]
    moved = chain.flops[middle]
    new_net = netlist.pin_net(skipped, "SI")
    with open(options.netlist) as handle:
        text = handle.read()
    start = re.search(r"\s" + re.escape(escaped(moved).rstrip()) + r"\s*\(", text)
    if start is None:
        print(f"scan: cannot find {moved} in {options.netlist}")
        return 1
    end = text.index(";", start.end())
    statement, count = re.subn(r"\.SI\((?:\\\S+\s+|[^()])*\)", lambda _: f".SI({escaped(new_net)})",
                               text[start.end():end], count=1)
    if count != 1:
        print(f"scan: {moved} has no SI pin")
        return 1
    with open(options.out, "w") as handle:
        handle.write(text[:start.end()] + statement + text[end:])
    print(f"scan: chain {options.chain} now skips {skipped}: {moved} takes its scan input from {new_net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
