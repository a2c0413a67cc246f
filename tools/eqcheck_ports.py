#!/usr/bin/env python3
# ======================================================================
# tools/eqcheck_ports.py
# Netlist copy with some output ports made wires
# ======================================================================
"""Usage: eqcheck_ports.py IN.v OUT.v PORT..."""

import re
import sys


def main(source, target, ports):
    text = open(source).read()

    # Port list of the first module
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"eqcheck_ports: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"eqcheck_ports: {source} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The nets stay, declared as wires, so that their drivers keep loads
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\g<2>" + port + ";", text)
        if count != 1:
            sys.exit(f"eqcheck_ports: {port} is not declared once as an output in {source}")

    open(target, "w").write(text)


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
