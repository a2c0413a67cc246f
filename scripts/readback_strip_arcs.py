#!/usr/bin/env python3
# ======================================================================
# scripts/readback_strip_arcs.py
# Liberty copy without the timing arcs of one port
# ======================================================================
"""Usage: readback_strip_arcs.py PORT INPUT OUTPUT

PORT names a port or a bus (trk_data), whose every bit loses its timing
groups. The count of groups removed is printed and must not be zero."""

import re
import sys


def strip(port, lines):
    pin = re.compile(rf'^\s*pin\("{re.escape(port)}(\[\d+\])?"\)\s*\{{')
    kept, removed = [], 0
    inside = False
    depth = 0
    skip_depth = None
    for line in lines:
        if pin.match(line):
            inside, depth = True, 0
        if inside and skip_depth is None and re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            skip_depth = depth
            removed += 1
        opened, closed = line.count("{"), line.count("}")
        if skip_depth is None:
            kept.append(line)
        depth += opened - closed
        if skip_depth is not None and depth <= skip_depth:
            skip_depth = None
        if inside and depth <= 0:
            inside = False
    return kept, removed


if __name__ == "__main__":
    port, source, target = sys.argv[1:4]
    with open(source) as stream:
        kept, removed = strip(port, stream.readlines())
    with open(target, "w") as stream:
        stream.writelines(kept)
    print(f"strip: {removed} timing groups of {port} removed, {target}")
    sys.exit(0 if removed else 1)
