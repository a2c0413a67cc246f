#!/usr/bin/env python3
# ======================================================================
# scripts/chain_table.py
# Scan chain table of the integration notes
# ======================================================================
"""Usage: chain_table.py [--check] [--order DIR] NETLIST DOC

Traces every chain of the hand-off netlist from scan_in[k] to scan_out[k]
and rewrites the generated chain block of DOC. --order writes each chain's
flops in shift order, the one next to scan_out first, into DIR. With
--check, DOC is left as it is and the exit status is 1 where the block
would change or a chain does not trace."""

import re
import sys
from pathlib import Path

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
CLOCKS = ("clk", "axi_clk")


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
def read_netlist(path):
    """Instances as (master, {pin: net}), each net's driver and loads, by instance name."""
    text = Path(path).read_text()
    instances, drivers, loads = {}, {}, {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)")
    for master, name, body in statement.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(connection.findall(body))
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return instances, drivers, loads


def port_bit(name, bit):
    return f"{name}[{bit}]"


# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------
def next_stop(net, instances, loads, chain):
    """The scan input or scan_out port behind repeaters, with the parity of the inverters on the way."""
    stops = []
    if net == port_bit("scan_out", chain):
        stops.append(("port", net, 0))
    for name, pin in loads.get(net, []):
        master, pins = instances[name]
        if SCAN_FLOP.match(master) and pin == "SI":
            stops.append(("flop", name, 0))
        elif REPEATER.match(master) and pin == "A":
            inverts = 1 if INVERTER.match(master) else 0
            stops += [(kind, item, parity ^ inverts)
                      for kind, item, parity in next_stop(pins.get("Y"), instances, loads, chain)]
    return stops


def clock_of(net, instances, drivers):
    """The clock port behind the flop's clock net, through buffers, inverters and clock gates."""
    for _ in range(64):
        if net in CLOCKS:
            return net
        if net not in drivers:
            return None
        name, pin = drivers[net]
        master, pins = instances[name]
        if CLOCK_GATE.match(master):
            net = pins.get("CLK")
        elif REPEATER.match(master):
            net = pins.get("A")
        else:
            return None
    return None


def trace(instances, drivers, loads):
    flops = {name for name, (master, pins) in instances.items() if SCAN_FLOP.match(master)}
    chains, faults, seen = [], [], set()
    chain = 0
    while port_bit("scan_in", chain) in loads:
        net, order, parity, end = port_bit("scan_in", chain), [], 0, None
        while len(order) <= len(flops):
            stops = next_stop(net, instances, loads, chain)
            if len(stops) != 1:
                end = f"{len(stops)} stops at {net}"
                break
            kind, item, inverts = stops[0]
            parity ^= inverts
            if kind == "port":
                end = item
                break
            order.append(item)
            parity ^= 1
            net = instances[item][1].get("QN")
        if end != port_bit("scan_out", chain):
            faults.append(f"chain {chain} does not reach scan_out[{chain}]: {end}")
        clocks = {clock_of(instances[name][1].get("CLK"), instances, drivers) for name in order}
        if len(clocks) != 1 or None in clocks:
            faults.append(f"chain {chain} has flops on {sorted(map(str, clocks))}")
        seen.update(order)
        chains.append({"chain": chain, "clock": "/".join(sorted(map(str, clocks))), "order": order,
                       "inverts": bool(parity)})
        chain += 1
    if seen != flops:
        faults.append(f"the chains hold {len(seen)} of {len(flops)} scan flops")
    return chains, faults


# ----------------------------------------------------------------------
# Document block
# ----------------------------------------------------------------------
def rst_table(headers, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *lines)]
    rule = "  ".join("=" * width for width in widths)
    body = ["  ".join(f"{cell:<{width}}" for cell, width in zip(line, widths)).rstrip() for line in [headers] + lines]
    return [rule, body[0], rule] + body[1:] + [rule]


def chain_lines(chains):
    lines = [[str(item["chain"]), item["clock"], f"{len(item['order']):,}", f"scan_in[{item['chain']}]",
              f"scan_out[{item['chain']}]", "yes" if item["inverts"] else "no"] for item in chains]
    lines.append(["Total", "", f"{sum(len(item['order']) for item in chains):,}", "", "", ""])
    return rst_table(["Chain", "Clock", "Flops", "Scan in", "Scan out", "Inverts"], lines)


def replace_block(text, name, lines):
    begin = f".. generated {name} begin\n"
    end = f".. generated {name} end\n"
    if text.count(begin) != 1 or text.count(end) != 1:
        sys.exit(f"the document has no single block {name}")
    head, rest = text.split(begin)
    _, tail = rest.split(end)
    note = f".. Written by scripts/{Path(__file__).name} from the hand-off netlist. Do not edit by hand.\n\n"
    return head + begin + note + "\n".join(lines) + "\n\n" + end + tail


def main(arguments):
    check = "--check" in arguments
    arguments = [argument for argument in arguments if argument != "--check"]
    order_dir = None
    if "--order" in arguments:
        index = arguments.index("--order")
        order_dir = Path(arguments[index + 1])
        del arguments[index:index + 2]
    netlist, doc = arguments
    chains, faults = trace(*read_netlist(netlist))
    for item in chains:
        print(f"chain {item['chain']}: {item['clock']}, {len(item['order'])} flops, "
              f"{'inverting' if item['inverts'] else 'not inverting'}")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults or not chains:
        return 1

    if order_dir:
        order_dir.mkdir(parents=True, exist_ok=True)
        for item in chains:
            (order_dir / f"chain_{item['chain']}.txt").write_text("".join(f"{name}\n" for name in reversed(item["order"])))

    text = Path(doc).read_text()
    new = replace_block(text, "scan chains", chain_lines(chains))
    if check:
        print(f"chain table: {doc} {'is up to date' if new == text else 'differs from ' + netlist}")
        return 0 if new == text else 1
    Path(doc).write_text(new)
    print(f"chain table: {doc} written from {netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
