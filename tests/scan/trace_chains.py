#!/usr/bin/env python3
# Scan chain tracing

import argparse
import re
import sys

from netlist import Netlist, pin_directions

VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def function_of(cell):
    return VT_SUFFIX.sub("", cell)


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverters = 0
        self.segments = []
        self.segment_length = 0
        self.entry = None
        self.fault = None

    @property
    def length(self):
        return len(self.flops) + self.segment_length


# Walk one chain back from its scan output to a scan input
# A block's chain is taken whole from its own trace, so the walk steps from the
# block's scan_out pin to the scan_in pin of the same chain.
def trace(netlist, index, block_chains):
    chain = Chain(index)
    net = netlist.source(f"scan_out[{index}]")
    seen = set()
    while True:
        entry = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if entry:
            chain.entry = int(entry.group(1))
            break
        if net in seen:
            chain.fault = f"loops at net {net}"
            break
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            chain.fault = f"net {net} has no driver"
            break
        instance, pin, bit = driver
        cell = function_of(netlist.instances[instance][0])
        if cell.startswith("SDFH") and pin == "QN":
            chain.flops.append(instance)
            net = netlist.pin_net(instance, "SI")
        elif cell.startswith(("BUF", "HB")):
            net = netlist.pin_net(instance, "A")
        elif cell.startswith("INV"):
            chain.inverters += 1
            net = netlist.pin_net(instance, "A")
        elif cell in block_chains and pin == "scan_out":
            inner = block_chains[cell][bit]
            chain.segments.append((instance, bit))
            chain.segment_length += inner.length
            chain.inverters += inner.inverters
            net = netlist.pin_net(instance, "scan_in", inner.entry)
        else:
            chain.fault = f"passes through {cell} {instance} pin {pin}"
            break
        if net is None:
            chain.fault = f"{instance} has an open scan input"
            break
        net = netlist.source(net)
    chain.flops.reverse()
    chain.segments.reverse()
    return chain


def trace_all(netlist, directions, block_chains):
    netlist.index_drivers(directions, function_of)
    return [trace(netlist, index, block_chains) for index in range(len(netlist.port_bits("scan_out")))]


def read_record(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


# Hold a tile's chains to the flow's record: index and length
def check_block(chains, record):
    faults = []
    if len(record) != len(chains):
        faults.append(f"the record lists {len(record)} chains, the netlist has {len(chains)}")
    for fields in record:
        index, length = int(fields[0]), int(fields[1])
        chain = chains[index]
        if chain.fault is None and chain.length != length:
            chain.fault = f"traced {chain.length} flops, the record says {length}"
        chain.expected = length
    return faults


# Hold a top's chains to the flow's record: own flops, and the tile and first tile chain entered
def check_top(chains, record, block_record):
    faults = []
    tile_lengths = {int(fields[0]): int(fields[1]) for fields in block_record}
    if len(record) != len(chains):
        faults.append(f"the record lists {len(record)} chains, the netlist has {len(chains)}")
    for fields in record:
        index, own, tile, first = int(fields[0]), int(fields[1]), fields[2], int(fields[3])
        chain = chains[index]
        chain.expected = own + sum(tile_lengths[bit] for _, bit in chain.segments)
        if chain.fault is not None:
            continue
        if len(chain.flops) != own:
            chain.fault = f"traced {len(chain.flops)} own flops, the record says {own}"
        elif not chain.segments or chain.segments[0] != (tile, first):
            chain.fault = f"enters {chain.segments[:1]}, the record says {tile} chain {first}"
        elif any(instance != tile for instance, _ in chain.segments):
            chain.fault = "leaves its tile for another"
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--block-netlist")
    parser.add_argument("--block-record")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--expect", required=True)
    options = parser.parse_args()

    # Read the cell models
    directions = {}
    for cell, pins in pin_directions(options.models).items():
        directions[function_of(cell)] = pins

    # Trace the block's chains first
    block_chains = {}
    if options.block_netlist:
        print(f"scan: reading {options.block_netlist}", flush=True)
        block = Netlist(options.block_netlist)
        block_chains[block.name] = trace_all(block, directions, {})
        directions[block.name] = {port: kind for port, (kind, _, _) in block.ports.items()}
        block_faults = check_block(block_chains[block.name], read_record(options.block_record))
        for chain in block_chains[block.name]:
            state = "ok" if chain.fault is None else f"FAULT: {chain.fault}"
            print(f"scan: {block.name} chain {chain.index} traced {chain.length} flops, "
                  f"{chain.inverters} inverters, {state}")
        for fault in block_faults:
            print(f"scan: {block.name} FAULT: {fault}")
        if block_faults or any(chain.fault for chain in block_chains[block.name]):
            print("scan: the block's chains are broken, so the top's cannot be traced")
            return 1

    # Trace the level's own chains
    print(f"scan: reading {options.netlist}", flush=True)
    netlist = Netlist(options.netlist)
    chains = trace_all(netlist, directions, block_chains)
    if options.block_netlist:
        faults = check_top(chains, read_record(options.record), read_record(options.block_record))
    else:
        faults = check_block(chains, read_record(options.record))

    # Report and write the expectations for the bench
    # The bench expects the record's length. The polarity counts the flops of that
    # length, each of which inverts, and the inverters found on the path.
    with open(options.expect, "w") as handle:
        for chain in chains:
            parity = (chain.expected + chain.inverters) % 2
            handle.write(f"{chain.index} {chain.expected} {parity}\n")
            route = f"{len(chain.flops)} own flops"
            for instance, bit in chain.segments:
                route += f", {instance} chain {bit}"
            state = "ok" if chain.fault is None else f"FAULT: {chain.fault}"
            if chain.fault is None and chain.entry != chain.index:
                state = f"FAULT: starts at scan_in[{chain.entry}]"
                chain.fault = state
            print(f"scan: {netlist.name} chain {chain.index} traced {chain.length} flops "
                  f"({route}), {chain.inverters} inverters, {state}")
    for fault in faults:
        print(f"scan: {netlist.name} FAULT: {fault}")
    bad = [chain.index for chain in chains if chain.fault]
    if faults or bad:
        print(f"scan: {netlist.name} trace disagrees with the flow's record on chains {bad}")
        return 1
    print(f"scan: {netlist.name} trace agrees with the flow's record on all {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
