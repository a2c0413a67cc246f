#!/usr/bin/env python3
# ======================================================================
# scripts/break_chain.py
# Copy of a DEF with a faulty scan chain
# ======================================================================
"""Usage: break_chain.py cut|swap IN.def OUT.def

cut   takes one flop's scan input off its chain.
swap  exchanges the scan inputs of the first flops of chains 0 and 7,
      so that both chains mix clk and axi_clk flops.
"""

import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def nets_of(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = {}
    for found in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[start:end], re.M | re.S):
        entries[found.group(1)] = (start + found.start(2), start + found.end(2), CONNECTION.findall(found.group(2)))
    return entries


def first_scan_input(entries, port):
    """The flop whose scan input the port reaches, through buffers and inverters."""
    by_pin = {}
    for name, (_, _, connections) in entries.items():
        for connection in connections:
            by_pin[connection] = name
    net = by_pin.get(("PIN", port))
    for _ in range(8):
        if net is None:
            break
        connections = entries[net][2]
        for instance, pin in connections:
            if pin == "SI":
                return net, instance
        repeaters = [instance for instance, pin in connections if pin == "A"]
        net = by_pin.get((repeaters[0], "Y")) if repeaters else None
    sys.exit(f"break_chain: no scan flop found behind {port}")


def replace_in_net(text, entries, net, old, new):
    start, end, _ = entries[net]
    body = text[start:end]
    pattern = re.compile(r"\(\s*" + re.escape(old[0]) + r"\s+" + re.escape(old[1]) + r"\s*\)")
    body, count = pattern.subn(f"( {new[0]} {new[1]} )" if new else "", body, count=1)
    if count != 1:
        sys.exit(f"break_chain: {old} is not on net {net}")
    return text[:start] + body + text[end:]


def main(mode, source, target):
    text = open(source).read()
    entries = nets_of(text)

    if mode == "cut":
        for net, (_, _, connections) in entries.items():
            flops = [instance for instance, pin in connections if pin == "SI"]
            if flops and not any(instance == "PIN" for instance, _ in connections):
                text = replace_in_net(text, entries, net, (flops[0], "SI"), None)
                print(f"break_chain: {flops[0]} taken off net {net}")
                break
        else:
            sys.exit("break_chain: no stitched scan input found")
    elif mode == "swap":
        net_0, flop_0 = first_scan_input(entries, "scan_in[0]")
        net_7, flop_7 = first_scan_input(entries, "scan_in[7]")
        # The later net in the file is edited first, so that the offsets of
        # the earlier one still hold.
        edits = sorted([(net_0, flop_0, flop_7), (net_7, flop_7, flop_0)], key=lambda e: entries[e[0]][0], reverse=True)
        for net, old, new in edits:
            text = replace_in_net(text, entries, net, (old, "SI"), (new, "SI"))
        print(f"break_chain: {flop_0} and {flop_7} exchanged scan inputs")
    else:
        sys.exit(__doc__)

    open(target, "w").write(text)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
