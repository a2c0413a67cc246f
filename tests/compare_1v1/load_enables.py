#!/usr/bin/env python3
# ======================================================================
# load_enables.py
# Clock gates of a netlist read as load enables
# ======================================================================
"""Rewrite a flat ASAP7 netlist so that every flop behind a clock gate
takes the gate's own clock and loads through an enable mux.

usage: load_enables.py NETLIST OUT [--spoil GATE]
"""

import argparse
import re
import sys

GATE_MASTER = re.compile(r"ICGx\d+\w*_ASAP7_75t_\w+$")
FLOP_MASTER = re.compile(r"DFFHQNx\d+_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) \($")
PIN = re.compile(r"^    \.(\w+)\((.*)\),?$")


def read_instances(lines):
    """Yield (first line, last line, master, name, pins) of each instance."""
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if not match:
            index += 1
            continue
        first = index
        pins = {}
        index += 1
        while not lines[index].startswith("  );"):
            pin = PIN.match(lines[index])
            if pin:
                pins[pin.group(1)] = pin.group(2).strip()
            index += 1
        yield first, index, match.group(1), match.group(2).strip(), pins
        index += 1


def operand(net):
    """An escaped name must end in a space before an operator."""
    return net + " " if net.startswith("\\") and not net.endswith(" ") else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--spoil", default=None,
                        help="instance name of one gate whose enable is inverted")
    args = parser.parse_args()

    lines = open(args.netlist).read().split("\n")
    instances = list(read_instances(lines))

    # Gates and what they drive
    gates = {}
    for first, last, master, name, pins in instances:
        if GATE_MASTER.match(master):
            gates[pins["GCLK"]] = (name, pins["CLK"], pins["ENA"], pins["SE"], first, last)
    spoiled = args.spoil.lstrip("\\") if args.spoil else None
    if spoiled and not any(gate[0].lstrip("\\") == spoiled for gate in gates.values()):
        sys.exit(f"load_enables: no clock gate named {args.spoil}")

    gated_clock_loads = {net: [] for net in gates}
    for first, last, master, name, pins in instances:
        for pin, net in pins.items():
            if net in gated_clock_loads and not (GATE_MASTER.match(master) and pin == "GCLK"):
                gated_clock_loads[net].append((master, pin))

    # A gate behind another gate would need both enables; none is expected,
    # so such a netlist is refused rather than half read.
    for net, loads in gated_clock_loads.items():
        if any(GATE_MASTER.match(master) for master, _ in loads):
            sys.exit(f"load_enables: the clock gate {gates[net][0]} drives another clock gate")

    # A gate is read as an enable only where it drives flop clocks alone. A
    # gate of a macro stays a gate in both designs.
    dissolved = {net for net, loads in gated_clock_loads.items()
                 if loads and all(FLOP_MASTER.match(m) and p == "CLK" for m, p in loads)}

    # Enable nets, one a gate
    wires = []
    added = []
    enable_net = {}
    for net in sorted(dissolved):
        name, clock, enable, test_enable, _, _ = gates[net]
        load = "\\" + name.lstrip("\\") + "__load "
        enable_net[net] = load
        wires.append(f"  wire {load};")
        term = f"{operand(enable)} | {operand(test_enable)}"
        if spoiled == name.lstrip("\\"):
            term = f"~({term})"
        added.append(f"  assign {load} = {term};")

    # Flops on the free clock with an enable mux
    edits = {}
    for first, last, master, name, pins in instances:
        if not FLOP_MASTER.match(master) or pins.get("CLK") not in dissolved:
            continue
        gated = pins["CLK"]
        data = "\\" + name.lstrip("\\") + "__data "
        wires.append(f"  wire {data};")
        added.append(f"  assign {data} = {enable_net[gated]} ? {operand(pins['D'])} : ~{operand(pins['QN'])};")
        for index in range(first + 1, last):
            pin = PIN.match(lines[index])
            ending = "," if lines[index].rstrip().endswith(",") else ""
            if pin and pin.group(1) == "CLK":
                edits[index] = f"    .CLK({operand(gates[gated][1])}){ending}"
            elif pin and pin.group(1) == "D":
                edits[index] = f"    .D({data}){ending}"

    # Netlist without the gates that became enables
    out = []
    skip_until = -1
    gate_lines = {gates[net][4]: gates[net][5] for net in dissolved}
    first_instance = instances[0][0] if instances else len(lines)
    for index, line in enumerate(lines):
        if index == first_instance:
            out.extend(wires)
        if index <= skip_until:
            continue
        if index in gate_lines:
            skip_until = gate_lines[index]
            continue
        if line.startswith("endmodule"):
            out.extend(added)
        out.append(edits.get(index, line))
    open(args.out, "w").write("\n".join(out))

    flops = sum(len(gated_clock_loads[net]) for net in dissolved)
    print(f"load_enables: {len(dissolved)} of {len(gates)} clock gates read as enables of {flops} flops"
          + (f", enable of {args.spoil} inverted" if args.spoil else ""))


if __name__ == "__main__":
    main()
