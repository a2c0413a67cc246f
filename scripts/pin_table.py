#!/usr/bin/env python3
# ======================================================================
# scripts/pin_table.py
# Pin and supply strap tables of the integration notes
# ======================================================================
"""Usage: pin_table.py [--check] LEF DOC

Rewrites the generated blocks of DOC from the block's abstract: the signal
pins by edge, the readout bus steps and the supply straps. With --check,
DOC is left as it is and the exit status is 1 where a block would change."""

import re
import sys
from collections import Counter
from pathlib import Path

GRID = 0.0005


# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------
def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)[1]
        use = re.search(r"USE (\w+)", body)[1]
        shapes = [(layer, tuple(float(value) for value in rect.split()))
                  for layer, rects in re.findall(r"LAYER (\w+) ;\s*((?:RECT[^;]*;\s*)+)", body)
                  for rect in re.findall(r"RECT\s+([^;]*);", rects)]
        pins.append({"name": name, "direction": direction, "use": use, "shapes": shapes})
    return float(size[1]), float(size[2]), pins


def edge_of(x, y, width, height):
    if x < 0.5:
        return "west"
    if x > width - 0.5:
        return "east"
    if y < 0.5:
        return "south"
    return "north" if y > height - 0.5 else "inside"


def split_bit(name):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (found[1], int(found[2])) if found else (name, None)


def rst_table(headers, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *lines)]
    rule = "  ".join("=" * width for width in widths)
    body = ["  ".join(f"{cell:<{width}}" for cell, width in zip(line, widths)).rstrip() for line in [headers] + lines]
    return [rule, body[0], rule] + body[1:] + [rule]


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------
def signal_pins(width, height, pins):
    """One row a port, ordered along each edge, with the span of its pin centres."""
    ports = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        edge = edge_of(x, y, width, height)
        base, bit = split_bit(pin["name"])
        entry = ports.setdefault(base, {"bits": [], "layer": layer, "edge": edge,
                                        "direction": pin["direction"].lower()[:3].replace("inp", "in")})
        entry["bits"].append((bit, y if edge in ("west", "east") else x, layer, edge))
    rows, faults = [], []
    for base, entry in ports.items():
        entry["bits"].sort(key=lambda item: (item[0] is not None, item[0] or 0))
        along = [position for bit, position, layer, edge in entry["bits"]]
        if {layer for *rest, layer, edge in entry["bits"]} != {entry["layer"]} or \
                {edge for *rest, edge in entry["bits"]} != {entry["edge"]}:
            faults.append(f"{base} spans layers or edges")
        if any(b <= a for a, b in zip(along, along[1:])):
            faults.append(f"{base} does not rise with its bit index")
        extent = f"{along[0]:.3f}" if len(along) == 1 else f"{along[0]:.3f} to {along[-1]:.3f}"
        rows.append((["north", "south", "west", "east", "inside"].index(entry["edge"]), along[0],
                     [base, str(len(along)), entry["layer"], entry["direction"], entry["edge"], extent]))
    rows.sort(key=lambda row: row[:2])
    return rst_table(["Port", "Width", "Layer", "Dir", "Edge", "Extent (um)"], [row[2] for row in rows]), faults


def readout_steps(pins):
    """Steps between neighbouring readout bus positions, data bits first, then the tag bits and valid."""
    x = {}
    for pin in pins:
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        x[pin["name"]] = (x0 + x1) / 2
    order = ([f"rdo_in_data[{bit}]" for bit in range(256)] + [f"rdo_in_tag[{bit}]" for bit in range(8)]
             + ["rdo_in_valid"])
    positions = [x[name] for name in order]
    steps = Counter(round(b - a, 3) for a, b in zip(positions, positions[1:]))
    lines = [[f"{step:.3f}", str(count)] for step, count in sorted(steps.items())]
    return rst_table(["Step (um)", "Count"], lines), positions[0], positions[-1]


def supply_straps(height, pins):
    lines, faults = [], []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        # The abstract adds a short stub at each end of a strap, which lies inside it.
        full = [(layer, box) for layer, box in pin["shapes"] if abs(box[1]) <= GRID and abs(box[3] - height) <= GRID]
        straps = sorted((x0 + x1) / 2 for layer, (x0, y0, x1, y1) in full)
        widths = {round(x1 - x0, 3) for layer, (x0, y0, x1, y1) in full}
        layers = {layer for layer, box in pin["shapes"]}
        pitches = {round(b - a, 3) for a, b in zip(straps, straps[1:])}
        if len(pitches) != 1 or len(widths) != 1 or len(layers) != 1:
            faults.append(f"{pin['name']} straps are not one full-height row of equal straps")
            continue
        pitch = pitches.pop()
        lines.append([pin["name"], next(iter(layers)), str(len(straps)), f"{widths.pop():.1f}",
                      f"{straps[0]:.3f} + {pitch:g}k, k = 0 to {len(straps) - 1}", f"{pitch:g} um"])
    return rst_table(["Net", "Layer", "Straps", "Width (um)", "Centre x (um)", "Pitch"], lines), faults


# ----------------------------------------------------------------------
# Document blocks
# ----------------------------------------------------------------------
def replace_block(text, name, lines):
    begin = f".. generated {name} begin\n"
    end = f".. generated {name} end\n"
    if text.count(begin) != 1 or text.count(end) != 1:
        sys.exit(f"the document has no single block {name}")
    head, rest = text.split(begin)
    _, tail = rest.split(end)
    note = f".. Written by scripts/{Path(__file__).name} from the block's LEF. Do not edit by hand.\n\n"
    return head + begin + note + "\n".join(lines) + "\n\n" + end + tail


def main(arguments):
    check = "--check" in arguments
    lef, doc = [argument for argument in arguments if argument != "--check"]
    width, height, pins = read_lef(lef)
    pin_lines, faults = signal_pins(width, height, pins)
    step_lines, first, last = readout_steps(pins)
    strap_lines, strap_faults = supply_straps(height, pins)
    for fault in faults + strap_faults:
        print(f"pin table: {fault}")
    if faults or strap_faults:
        return 1

    text = Path(doc).read_text()
    new = replace_block(text, "pins", pin_lines)
    rise = f"The positions rise from {first:.3f} um to {last:.3f} um."
    new = replace_block(new, "readout steps", step_lines + ["", rise])
    new = replace_block(new, "supply straps", strap_lines)
    if check:
        print(f"pin table: {doc} {'is up to date' if new == text else 'differs from ' + lef}")
        return 0 if new == text else 1
    Path(doc).write_text(new)
    print(f"pin table: {doc} written from {lef}, {width:.3f} x {height:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
