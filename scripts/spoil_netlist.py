#!/usr/bin/env python3
# ======================================================================
# scripts/spoil_netlist.py
# Netlist copy with one gate of a unit changed in function
# ======================================================================
"""Usage: spoil_netlist.py IN.v OUT.v UNIT

Turns the first two-input NAND gate of UNIT into a NOR gate with the same
pins, so that a proof of the copy must fail. Prints the changed instance.
"""

import re
import sys


def main(source, target, unit):
    text = open(source).read()
    pattern = re.compile(r"^(\s*)NAND2x1_ASAP7_75t_R(\s+\\" + re.escape(unit) + r"\.\S+)", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"spoil_netlist: no two-input NAND gate of {unit} in {source}")
    text = text[:match.start()] + match.group(1) + "NOR2x1_ASAP7_75t_R" + match.group(2) + text[match.end():]
    open(target, "w").write(text)
    print(f"spoil_netlist: {match.group(2).strip()} is now a NOR gate in {target}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
