#!/usr/bin/env python3
"""Scan chains of the chip netlist"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_IN = ["tdc0_d[0]", "tdc0_d[1]", "tdc1_d[0]", "tdc1_d[1]", "tdc2_d[0]", "tdc2_d[1]", "tdc3_d[0]", "tdc3_d[1]"]
SCAN_OUT = [f"rec_d[{index}]" for index in range(8)]

INSTANCE = re.compile(r"^\s*(\\?[\w$]+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    """Instances as name: (cell, {pin: net})"""
    text = path.read_text()
    start = text.index("module ")
    instances = {}
    for match in INSTANCE.finditer(text, start):
        cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instances[name] = (cell, {pin: net_name(net) for pin, net in PIN.findall(body)})
    return instances


BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")

# Repair buffers a chain's long wires every 400 um, so a link between two flops or from the
# last flop to the output multiplexer can pass dozens of buffers
MAX_BUFFERS = 64


def links(instances, loads, net, depth=0):
    """Scan inputs and output multiplexers that a net reaches through buffers and inverters"""
    found = []
    for name, pin in loads[net]:
        cell, pins = instances[name]
        if pin == "SCD":
            found.append(("flop", name, pin, 0))
        elif pin == "A1" and cell.startswith("sg13g2_mux2") and "scan_out_mux" in name:
            found.append(("mux", name, pin, 0))
        elif pin == "A" and BUFFER.match(cell) and depth < MAX_BUFFERS:
            flipped = int(cell.startswith("sg13g2_inv"))
            output = pins.get("X") or pins.get("Y")
            found += [(kind, n, p, f ^ flipped) for kind, n, p, f in links(instances, loads, output, depth + 1)]
    return found


def through_buffers(instances, loads, net, target):
    """The net after the buffers and inverters between a multiplexer and its pad"""
    flipped = 0
    for _ in range(MAX_BUFFERS):
        if net == target:
            break
        stage = [name for name, pin in loads[net] if pin == "A" and BUFFER.match(instances[name][0])]
        if len(stage) != 1:
            break
        cell, pins = instances[stage[0]]
        flipped ^= int(cell.startswith("sg13g2_inv"))
        net = pins.get("X") or pins.get("Y")
    return net, flipped


def main():
    parser = argparse.ArgumentParser(description="trace the eight scan chains from their input pads to their output pads")
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="file for the chain lengths and polarities as simulator plusargs")
    arguments = parser.parse_args()

    print(f"scan_chains: reading {arguments.netlist}")
    instances = read_netlist(Path(arguments.netlist))
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    pad_of_port = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith("sg13g2_IOPad") and "pad" in pins:
            pad_of_port[pins["pad"]] = name
    print(f"scan_chains: {len(instances)} instances")

    problems = 0
    plusargs = []
    for chain, (port_in, port_out) in enumerate(zip(SCAN_IN, SCAN_OUT)):
        out_pad = instances[pad_of_port[port_out]][1]["c2p"]
        net = instances[pad_of_port[port_in]][1]["p2c"]
        inverted = 0
        length = 0
        clocks = set()
        # Follow the chain through scan inputs, buffers and inverters to the output multiplexer
        while True:
            found = links(instances, loads, net)
            if len(found) != 1:
                where = ", ".join(f"{name}/{pin}" for _, name, pin, _ in found) or "nothing"
                print(f"scan_chains: FAIL chain {chain} after {length} flops: net {net} leads to {where}")
                problems += 1
                break
            kind, name, pin, flipped = found[0]
            inverted ^= flipped
            pins = instances[name][1]
            if kind == "flop":
                length += 1
                clocks.add(pins.get("CLK"))
                net = pins.get("Q")
                continue
            net, flipped = through_buffers(instances, loads, pins.get("X"), out_pad)
            inverted ^= flipped
            if net != out_pad:
                print(f"scan_chains: FAIL chain {chain} ends in {name}, which does not drive {port_out}")
                problems += 1
            break
        print(f"scan_chains: chain {chain} {port_in} -> {port_out}: {length} flops, "
              f"{'inverted' if inverted else 'not inverted'}")
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={inverted}"]

    if arguments.plusargs:
        Path(arguments.plusargs).write_text(" ".join(plusargs) + "\n")
    if problems:
        print(f"scan_chains: FAIL {problems} chains could not be traced")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
