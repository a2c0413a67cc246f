#!/usr/bin/env python3
# ======================================================================
# scripts/move_pin.py
# Copy of a DEF with one pin moved along its edge
# ======================================================================
"""Usage: move_pin.py IN.def PIN DX_UM OUT.def"""

import re
import sys


def main(source, pin, shift_um, target):
    text = open(source).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    shift = round(float(shift_um) * units)
    pins_at = text.index("\nPINS ")
    entry = re.compile(r"(\n\s*- " + re.escape(pin) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", re.S)
    found = entry.search(text, pins_at)
    if not found:
        sys.exit(f"move_pin: no placed pin {pin} in {source}")
    moved = f"{found.group(1)}{int(found.group(2)) + shift} {found.group(3)}{found.group(4)}"
    open(target, "w").write(text[:found.start()] + moved + text[found.end():])


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
