#!/usr/bin/env python3
# ======================================================================
# scripts/readback_spoil_lef.py
# Abstract copy with a wrong size and moved pins
# ======================================================================
"""Usage: readback_spoil_lef.py INPUT OUTPUT

The copy is one outline step wider, hit_valid lies 1 um west of its place
and clk 40 um lower. Each change is printed and must be found."""

import re
import sys

WIDER = 0.432
MOVES = {"hit_valid": (-1.0, 0.0), "clk": (0.0, -40.0)}


def spoil(text):
    changes = []

    def widen(found):
        width = float(found[1]) + WIDER
        changes.append(f"size {found[1]} to {width:.3f} um wide")
        return f"SIZE {width:.3f} BY {found[2]} ;"

    text = re.sub(r"SIZE ([\d.]+) BY ([\d.]+) ;", widen, text, count=1)

    for pin, (dx, dy) in MOVES.items():
        block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
        if not block:
            continue

        def move(found):
            x0, y0, x1, y1 = (float(value) for value in found.groups())
            return f"RECT  {x0 + dx:.3f} {y0 + dy:.3f} {x1 + dx:.3f} {y1 + dy:.3f} ;"

        moved = re.sub(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", move, block[0])
        text = text[:block.start()] + moved + text[block.end():]
        changes.append(f"{pin} moved by {dx:+.1f}, {dy:+.1f} um")
    return text, changes


if __name__ == "__main__":
    source, target = sys.argv[1:3]
    with open(source) as stream:
        text, changes = spoil(stream.read())
    with open(target, "w") as stream:
        stream.write(text)
    for change in changes:
        print(f"spoil: {change}, {target}")
    sys.exit(0 if len(changes) == 1 + len(MOVES) else 1)
