#!/usr/bin/env python3
# ======================================================================
# scripts/supply_trial/crossing.py
# M9 wires of the crossing net over the block
# ======================================================================

import re
import sys

def route_segments(def_path, net_name):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS "):]
    start = nets.index(f"- {net_name} ")
    body = nets[start:nets.index(";", start)]
    segments = []
    for piece in re.split(r"\+ ROUTED|NEW", body)[1:]:
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            if tokens[index] == "RECT":
                xl, yl, xh, yh = (int(value) for value in tokens[index + 2:index + 6])
                x, y = points[-1]
                segments.append((layer, (x + xl, y + yl), (x + xh, y + yh)))
                break
            if tokens[index] == "(":
                close = tokens.index(")", index)
                coords = tokens[index + 1:close]
                x = points[-1][0] if coords[0] == "*" else int(coords[0])
                y = points[-1][1] if coords[1] == "*" else int(coords[1])
                points.append((x, y))
                index = close + 1
            else:
                index += 1
        for first, second in zip(points, points[1:]):
            segments.append((layer, first, second))
    return segments, units

def main():
    def_path, net_name = sys.argv[1], sys.argv[2]
    x0, y0, width, height = (float(value) for value in sys.argv[3:7])
    segments, units = route_segments(def_path, net_name)
    length = 0.0
    inside = 0
    for layer, (xa, ya), (xb, yb) in segments:
        xl, xh = sorted((xa / units, xb / units))
        yl, yh = sorted((ya / units, yb / units))
        length += (xh - xl) + (yh - yl)
        if layer == "M9" and xh > x0 and xl < x0 + width and yh > y0 and yl < y0 + height:
            inside += 1
            print(f"M9 over the block: x {xl - x0:.3f} to {xh - x0:.3f}, y {yl - y0:.3f} to {yh - y0:.3f} (block coordinates)")
    layers = sorted({layer for layer, _, _ in segments})
    print(f"{net_name}: {len(segments)} segments on {' '.join(layers)}, {length:.1f} um, {inside} M9 segments over the block")

if __name__ == "__main__":
    main()
