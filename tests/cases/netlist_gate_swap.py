#!/usr/bin/env python3
"""Copy a gate netlist with one AND2 turned into an OR2.

The gate is the first AND2x2 that takes an input port, directly or through
buffers, and drives a scan flop's D pin, so the change shows at a register in
the first cycle after reset.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
INPUT = re.compile(r"^ input (?:\[(\d+):(\d+)\] )?(\S+);", re.MULTILINE)


def input_bits(text):
    bits = set()
    for high, low, name in INPUT.findall(text):
        if high:
            first, last = sorted((int(high), int(low)))
            bits.update(f"{name}[{index}]" for index in range(first, last + 1))
        else:
            bits.add(name)
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    ports = input_bits(text)

    gates = []
    buffers = {}
    flop_inputs = set()
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        if cell.startswith("BUF"):
            buffers[pins.get("Y")] = pins.get("A")
        elif cell.startswith("SDFH"):
            flop_inputs.add(pins.get("D"))
        elif re.fullmatch(r"AND2x2_ASAP7_75t_S?L", cell):
            gates.append((match, cell, pins))

    def from_port(net):
        while net in buffers:
            net = buffers[net]
        return net in ports

    for match, cell, pins in gates:
        if pins.get("Y") in flop_inputs and (from_port(pins.get("A")) or from_port(pins.get("B"))):
            break
    else:
        sys.exit("no AND2x2 lies between an input port and a scan flop")

    swapped = cell.replace("AND2", "OR2", 1)
    with open(args.copy, "w") as copy:
        copy.write(text[:match.start(1)] + swapped + text[match.end(1):])
    print(f"{match.group(2).strip()}: {cell} -> {swapped}, inputs {pins['A']} {pins['B']}, output {pins['Y']}")


if __name__ == "__main__":
    main()
