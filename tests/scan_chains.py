#!/usr/bin/env python3
"""Traces the scan chains of a flat netlist from scan_in to scan_out, and can cut one of them."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
REPEATER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")


def read_netlist(text):
    cells = {}
    readers = defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "assign"):
            continue
        pins = dict(PIN.findall(body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if net:
                readers[net].append((name, pin))
    aliases = defaultdict(list)
    for target, source in ASSIGN.findall(text):
        aliases[source].append(target)
    return cells, readers, aliases


def trace(index, cells, readers, aliases):
    """Flops of chain INDEX in order, and whether the chain inverts."""
    end = f"scan_out[{index}]"
    flops = []
    net, inverted = f"scan_in[{index}]", False
    while len(flops) <= len(cells):
        found, reached, frontier, seen = [], False, [(net, inverted)], set()
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end:
                reached = parity
                break
            frontier += [(target, parity) for target in aliases.get(current, [])]
            for name, pin in readers.get(current, []):
                master, pins = cells[name]
                if pin == "SCD" and SCAN_FLOP.match(master):
                    found.append((name, parity))
                elif pin == "A" and REPEATER.match(master):
                    frontier.append((pins.get("X"), parity))
                elif pin == "A" and INVERTER.match(master):
                    frontier.append((pins.get("Y"), not parity))
        if end in seen:
            return flops, reached
        if len(found) != 1:
            raise SystemExit(f"chain {index} breaks after {len(flops)} flops: {len(found)} scan flops read {net}")
        name, inverted = found[0]
        flops.append(name)
        net = cells[name][1].get("Q")
        if not net:
            raise SystemExit(f"chain {index}: {name} has no Q")
    raise SystemExit(f"chain {index} does not end")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--header", help="SystemVerilog include with the chain lengths")
    parser.add_argument("--log", help="the stitching log, whose chain lengths must agree")
    parser.add_argument("--cut", help="CHAIN or CHAIN:FLOP, the flop whose scan input is left open in the copy; "
                        "the chain's middle flop by default")
    parser.add_argument("--copy", help="netlist with the cut")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    cells, readers, aliases = read_netlist(text)
    chains = [trace(index, cells, readers, aliases) for index in range(arguments.chains)]
    for index, (flops, inverted) in enumerate(chains):
        print(f"chain {index}: {len(flops)} flops{', inverting' if inverted else ''}")

    if arguments.log:
        stitched = {}
        with open(arguments.log) as handle:
            for line in handle:
                match = re.match(r"scan: chain (\d+) of (\d+) flops", line)
                if match:
                    stitched[int(match.group(1))] = int(match.group(2))
        lengths = {index: len(flops) for index, (flops, _) in enumerate(chains)}
        if stitched != lengths:
            sys.exit(f"the netlist's chains {lengths} differ from the stitched ones {stitched}")

    if arguments.header:
        with open(arguments.header, "w") as handle:
            handle.write(f"// Scan chains of {arguments.netlist}, written by tests/scan_chains.py\n")
            handle.write(f"localparam int CHAINS = {arguments.chains};\n")
            handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(len(flops)) for flops, _ in chains))
            handle.write("localparam bit CHAIN_INVERTS [CHAINS] = '{%s};\n" % ", ".join(str(int(inverted)) for _, inverted in chains))

    if arguments.cut:
        chain, _, position = arguments.cut.partition(":")
        flops = chains[int(chain)][0]
        position = int(position) if position else len(flops) // 2
        flop = flops[position]
        pattern = re.compile(r"(^\s*\w+\s+" + re.escape(flop) + r"\s*\(.*?\.SCD\()\s*(\\\S+|[^()\s]*)\s*(\))", re.S | re.M)
        copy, count = pattern.subn(r"\1\3", text, count=1)
        if count != 1:
            sys.exit(f"no scan input found on {flop}")
        with open(arguments.copy, "w") as handle:
            handle.write(copy)
        print(f"cut: scan input of {flop}, flop {position} of chain {chain}")


if __name__ == "__main__":
    main()
