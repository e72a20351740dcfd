#!/usr/bin/env python3
"""Trace the scan chains of a flat gate netlist for the scan shift bench."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", re.M | re.S)
STATEMENT = re.compile(r"^ (?!input |output |inout |wire |assign )\w+ (?:\\\S+ |\w+) \(", re.M)
PIN = re.compile(r"\.(\w+)\(((?:\\\S+ |[^()\\])*)\)")
ASSIGN = re.compile(r"^ assign (\\\S+ |\S+) = (\\\S+ |\S+);$", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
SCAN_OUT = re.compile(r"scan_out\[(\d+)\]$")

REPEATER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")



def fail(message):
    print(f"scan_chains: {message}", file=sys.stderr)
    sys.exit(1)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        modules = MODULE.findall(text)
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules, a flat netlist has one")

        self.masters = {}
        self.pins = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            name = name.strip()
            self.masters[name] = master
            self.pins[name] = {pin: net.strip() for pin, net in PIN.findall(body)}
        statements = len(STATEMENT.findall(text))
        if statements != len(self.masters):
            fail(f"parsed {len(self.masters)} of {statements} instances in {path}")

        # Loads of the nets that a chain can pass through
        self.loads = defaultdict(list)
        self.output = {}
        for name, master in self.masters.items():
            pins = self.pins[name]
            if REPEATER.match(master):
                # A repeater whose output is open, such as a spare buffer or
                # inverter, drives nothing and carries no chain
                if set(pins) == {"A"}:
                    continue
                if set(pins) != {"A", "Y"}:
                    fail(f"repeater {name} ({master}) has pins {sorted(pins)}")
                self.loads[pins["A"]].append((name, "A"))
                self.output[name] = pins["Y"]
            elif SCAN_FLOP.match(master):
                if "SI" not in pins or "QN" not in pins:
                    fail(f"scan flop {name} ({master}) lacks SI or QN")
                self.loads[pins["SI"]].append((name, "SI"))
                self.output[name] = pins["QN"]

        self.assigns = defaultdict(list)
        for target, source in ASSIGN.findall(text):
            self.assigns[source.strip()].append(target.strip())

    def sinks(self, net, inverted):
        """Scan inputs and scan outputs that a net reaches through repeaters."""
        found = []
        stack = [(net, inverted)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            port = SCAN_OUT.match(net)
            if port:
                found.append(("port", int(port.group(1)), inverted))
            for name, pin in self.loads.get(net, ()):
                if pin == "SI":
                    found.append(("flop", name, inverted))
                else:
                    flip = bool(INVERTER.match(self.masters[name]))
                    stack.append((self.output[name], inverted ^ flip))
            for target in self.assigns.get(net, ()):
                stack.append((target, inverted))
        return found


def trace(netlist, chain_count):
    chains = []
    faults = []
    visited = set()
    for chain in range(chain_count):
        net = f"scan_in[{chain}]"
        inverted = 0
        members = []
        while True:
            sinks = netlist.sinks(net, inverted)
            ports = [sink for sink in sinks if sink[0] == "port"]
            flops = [sink for sink in sinks if sink[0] == "flop"]
            if ports:
                if len(ports) != 1 or ports[0][1] != chain or flops:
                    faults.append(f"chain {chain} reaches scan outputs {[port[1] for port in ports]} "
                                  f"and {len(flops)} scan inputs after {len(members)} flops")
                inverted = ports[0][2]
                break
            if len(flops) != 1:
                faults.append(f"chain {chain} breaks after {len(members)} flops ({len(flops)} scan inputs)")
                break
            _, flop, inverted = flops[0]
            if flop in visited:
                faults.append(f"chain {chain} meets {flop} a second time")
                break
            visited.add(flop)
            members.append(flop)
            inverted ^= 1
            net = netlist.output[flop]
        chains.append((members, inverted))

    scan_flops = [name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)]
    if len(visited) != len(scan_flops):
        faults.append(f"{len(visited)} of {len(scan_flops)} scan flops lie on a chain")
    return chains, faults


def compare_order(chains, path):
    """Differences from the order that the stitch step recorded."""
    recorded = defaultdict(list)
    with open(path) as order:
        for line in order:
            fields = line.split()
            if len(fields) != 3:
                fail(f"unparsed line in {path}: {line.rstrip()}")
            recorded[int(fields[0])].append(fields[2].replace("\\", ""))
    faults = []
    for chain, (members, _) in enumerate(chains):
        traced = [name.lstrip("\\").replace("\\", "") for name in members]
        if traced != recorded[chain]:
            position = next((i for i, (a, b) in enumerate(zip(traced, recorded[chain])) if a != b),
                            min(len(traced), len(recorded[chain])))
            faults.append(f"chain {chain} differs from the stitch order at flop {position} "
                          f"({len(traced)} traced, {len(recorded[chain])} recorded)")
    return faults


def write_models(netlist, model_files, path):
    """Models for the cells that the Liberty views leave out."""
    defined = set()
    gate_model = None
    for model_file in model_files:
        text = open(model_file).read()
        names = MODULE.findall(text)
        defined.update(names)
        # The project's own clock gate model serves every other gate cell too
        if gate_model is None and len(names) == 1 and CLOCK_GATE.match(names[0]):
            gate_model = (names[0], text)
    used = defaultdict(list)
    for name, master in netlist.masters.items():
        used[master].append(name)

    missing = []
    with open(path, "w") as models:
        for master in sorted(used):
            if master in defined:
                continue
            if CLOCK_GATE.match(master) and gate_model is not None:
                gate_name, gate_text = gate_model
                models.write(re.sub(rf"\bmodule\s+{gate_name}\b", f"module {master}", gate_text))
            elif all(not netlist.pins[name] for name in used[master]):
                models.write(f"module {master};\nendmodule\n")
            else:
                missing.append(master)
    if missing:
        fail(f"no model for {', '.join(missing)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--order", help="chain order recorded by the stitch step")
    parser.add_argument("--out", required=True, help="chain, length and inversion, a line each")
    parser.add_argument("--models", help="extra cell models to write")
    parser.add_argument("--model-files", nargs="*", default=[], help="files that already define models")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    if args.models:
        write_models(netlist, args.model_files, args.models)

    chains, faults = trace(netlist, args.chains)
    if args.order:
        faults += compare_order(chains, args.order)

    print(f"{'chain':<6} {'flops':>6}  {'scan_out':<10} first")
    for chain, (members, inverted) in enumerate(chains):
        first = members[0].lstrip("\\") if members else "-"
        print(f"{chain:<6} {len(members):>6}  {'inverted' if inverted else 'true':<10} {first}")
    if faults:
        for fault in faults:
            print(f"FAULT {fault}")
        sys.exit(1)

    with open(args.out, "w") as out:
        for chain, (members, inverted) in enumerate(chains):
            out.write(f"{chain} {len(members)} {inverted}\n")
    print(f"{sum(len(members) for members, _ in chains)} scan flops in {len(chains)} chains")


if __name__ == "__main__":
    main()
