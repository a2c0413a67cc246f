#!/usr/bin/env python3
# ======================================================================
# scripts/compare_lef.py
# Abstract outline and pins against a reference release
# ======================================================================
"""Usage: compare_lef.py LEF REFERENCE_LEF

Prints one pass or FAIL line for the outline, the signal pins and the
supply pins, and exits 1 on any difference."""

import re
import sys


def abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.M | re.S)
    if not macro:
        sys.exit(f"compare_lef: no MACRO in {path}")
    body = macro[2]
    header = {key: re.search(rf"^  {key} (.*?) ;", body, re.M) for key in ("FOREIGN", "CLASS", "SIZE")}
    if not all(header.values()):
        sys.exit(f"compare_lef: {path} lacks {[key for key, found in header.items() if not found]}")
    outline = {key: " ".join(found[1].split()) for key, found in header.items()}

    pins = {}
    for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        name, block = found[1], found[2]
        direction = re.search(r"DIRECTION (\S+) ;", block)
        use = re.search(r"USE (\S+) ;", block)
        shapes, layer = [], None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[name] = {"direction": direction[1] if direction else "", "use": use[1] if use else "SIGNAL",
                      "shapes": sorted(shapes)}
    if not pins:
        sys.exit(f"compare_lef: no pins in {path}")
    return outline, pins


def compare(built, reference, names):
    differ = []
    for name in sorted(set(built) | set(reference)):
        if name not in names:
            continue
        if name not in built or name not in reference:
            differ.append(f"{name} only in {'the reference' if name in reference else 'the abstract'}")
        elif built[name] != reference[name]:
            differ.append(name)
    return differ


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    built_outline, built_pins = abstract(sys.argv[1])
    reference_outline, reference_pins = abstract(sys.argv[2])
    failures = 0

    def verdict(item, differ, detail):
        nonlocal failures
        if differ:
            failures += 1
            print(f"FAIL {item}: {', '.join(differ[:8])}{' and more' if len(differ) > 8 else ''} differ")
        else:
            print(f"pass {item}: {detail}")

    verdict("outline", [key for key in built_outline if built_outline[key] != reference_outline[key]],
            f"SIZE {built_outline['SIZE']}, CLASS {built_outline['CLASS']}")
    supplies = {name for pins in (built_pins, reference_pins) for name, pin in pins.items()
                if pin["use"] in ("POWER", "GROUND")}
    signals = set(built_pins) | set(reference_pins)
    signals -= supplies
    verdict("signal pins", compare(built_pins, reference_pins, signals), f"{len(signals)} pins equal")
    verdict("supply pins", compare(built_pins, reference_pins, supplies),
            f"{len(supplies)} pins equal, {sum(len(reference_pins[name]['shapes']) for name in supplies)} shapes")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
