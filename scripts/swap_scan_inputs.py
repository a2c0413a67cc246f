#!/usr/bin/env python3
# ======================================================================
# scripts/swap_scan_inputs.py
# Copy of a netlist with two scan inputs swapped
# ======================================================================
"""Usage: swap_scan_inputs.py IN.v OUT.v

The scan inputs of the first scan flop and of the one halfway down the
netlist trade nets, which breaks the chains through both."""

import re
import sys


def main(source, target):
    text = open(source).read()
    flops = list(re.finditer(r"^\s*SDF\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
    if len(flops) < 2:
        sys.exit(f"swap_scan_inputs: fewer than two scan flops in {source}")
    chosen = [flops[0], flops[len(flops) // 2]]
    pins = [re.search(r"\.SI\(([^)]*)\)", flop.group(0)) for flop in chosen]
    if not all(pins) or pins[0].group(1) == pins[1].group(1):
        sys.exit("swap_scan_inputs: the chosen flops have no distinct scan input nets")

    edits = []
    for flop, pin, other in zip(chosen, pins, reversed(pins)):
        start = flop.start() + pin.start(1)
        edits.append((start, start + len(pin.group(1)), other.group(1)))
    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    open(target, "w").write(text)
    for flop, pin, other in zip(chosen, pins, reversed(pins)):
        print(f"{flop.group(1)}: SI from {pin.group(1)} to {other.group(1)}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
