#!/usr/bin/env python3
"""Broken scan chains for the scan shift bench, which must reject them.

From a good netlist this swaps the scan inputs of flop 100 of chain 2 and flop
700 of chain 9, so that each chain runs on into the other one, and ties the
scan input of flop 400 of chain 5 low. The bench, still given the good chain
lengths, must fail chains 2, 5 and 9 and pass the others.
"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_chains  # noqa: E402

SWAPPED = ((2, 100), (9, 700))
TIED = (5, 400)


def main():
    source, target = sys.argv[1:3]
    netlist = scan_chains.Netlist(source)
    chains, faults = scan_chains.trace(netlist, 16)
    if faults:
        scan_chains.fail(f"the netlist to break is broken already: {faults[0]}")

    def flop(chain, position):
        return chains[chain][0][position]

    (chain_a, position_a), (chain_b, position_b) = SWAPPED
    flop_a = flop(chain_a, position_a)
    flop_b = flop(chain_b, position_b)
    new_inputs = {
        flop_a: netlist.pins[flop_b]["SI"],
        flop_b: netlist.pins[flop_a]["SI"],
        flop(*TIED): "1'b0",
    }

    text = open(source).read()
    edits = []
    for match in scan_chains.INSTANCE.finditer(text):
        name = match.group(2).strip()
        if name in new_inputs:
            body_start, body_end = match.span(3)
            body = text[body_start:body_end]
            pin = re.search(r"\.SI\(((?:\\\S+ |[^()\\])*)\)", body)
            edits.append((body_start + pin.start(1), body_start + pin.end(1), new_inputs[name]))
    if len(edits) != len(new_inputs):
        scan_chains.fail(f"found {len(edits)} of {len(new_inputs)} flops to break")

    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + (net + " " if net.startswith("\\") else net) + text[end:]
    open(target, "w").write(text)
    for name, net in new_inputs.items():
        print(f"{name.lstrip(chr(92))}: SI now {net.strip()}")


if __name__ == "__main__":
    main()
