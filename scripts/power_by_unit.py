#!/usr/bin/env python3
# ======================================================================
# scripts/power_by_unit.py
# Sign-off power by unit and group
# ======================================================================
"""usage: power_by_unit.py --instances TSV --def DEF [--report JSON]
                        [--groups LOG] [--macro-budget-mw MW]
                        [--busy TSV] [--flops-out TSV]

TSV is the sign-off's instance power table (power/instances.tsv), DEF the
final layout that it was computed on, JSON the sign-off's report.json,
whose group figures the totals are checked against, and LOG its clock
group listing (power/clocks.log), against which the clock and sequential
groups found here are checked.

A cell is in the clock group when a clock reaches one of its outputs
through buffers, inverters and clock gates from a clock port, as the
timer finds it. Macros are cells that are not standard cells. A flop is
gated when the net on its clock pin is driven, through buffers and
inverters only, by an integrated clock gate.

With --busy, the file holds one register group a line, separated by
tabs: unit, name, a regular expression on the instance names of its
flops, and the busy fraction in the steady workload and over the whole
bench run. The saving of each group is estimated from its flops' own
measured power, and a flop is counted in one group at most.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC)")
GATE = re.compile(r"^ICG")
PASS = re.compile(r"^(BUF|INV|HB\d|CKINV)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|PHY_EDGE)")
CLOCK_PORTS = ("clk", "axi_clk")
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN"}
GROUPS = ("clock", "sequential", "combinational", "macro")


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------
def read_def(path):
    cells = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
                section = word
                continue
            if word == "END":
                section = None
                current = None
                continue
            if section == "COMPONENTS" and word == "-":
                fields = line.split()
                cells[plain(fields[1])] = fields[2]
            elif section == "NETS":
                if word == "-":
                    current = []
                    nets[plain(line.split()[1])] = current
                if current is None:
                    continue
                head = line.split("+", 1)[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    current.append((plain(inst), pin))
                if "+" in line or line.rstrip().endswith(";"):
                    current = None
    return cells, nets


def connectivity(nets):
    pin_net = {}
    driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if inst == "PIN" or pin in OUTPUT_PINS:
                if inst != "PIN" or pin in CLOCK_PORTS or net not in driver:
                    driver.setdefault(net, (inst, pin))
    return pin_net, driver


def clock_network(cells, nets, pin_net):
    """Cells that a clock reaches at an output."""
    reached = set()
    todo = [pin_net[("PIN", port)] for port in CLOCK_PORTS if ("PIN", port) in pin_net]
    seen = set(todo)
    while todo:
        net = todo.pop()
        for inst, pin in nets[net]:
            if inst == "PIN" or inst in reached:
                continue
            cell = cells.get(inst, "")
            if FLOP.match(cell) or not STANDARD.search(cell):
                continue
            if GATE.match(cell) and pin != "CLK":
                continue
            reached.add(inst)
            for out in ("Y", "GCLK"):
                next_net = pin_net.get((inst, out))
                if next_net and next_net not in seen:
                    seen.add(next_net)
                    todo.append(next_net)
    return reached


def clock_source(inst, cells, pin_net, driver):
    """Clock gate behind a flop, or None."""
    net = pin_net.get((inst, "CLK"))
    for _ in range(64):
        if net is None or net not in driver:
            return None
        source, _pin = driver[net]
        if source == "PIN":
            return None
        cell = cells.get(source, "")
        if GATE.match(cell):
            return source
        if not PASS.match(cell):
            return None
        net = pin_net.get((source, "A"))
    return None


# ----------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------
def unit_of(name):
    if name.startswith("eco_"):
        name = name[4:]
    if name.startswith("u_"):
        return name.split(".", 1)[0]
    return "top level"


def group_of(inst, cell, clock_cells):
    if not STANDARD.search(cell):
        return "macro"
    if inst in clock_cells:
        return "clock"
    if FLOP.match(cell):
        return "sequential"
    return "combinational"


def fmt(value, digits=2):
    return f"{value:.{digits}f}"


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    line = lambda r: "  ".join(str(v).ljust(w) for v, w in zip(r, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(r) for r in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by unit and group")
    parser.add_argument("--instances", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--report")
    parser.add_argument("--groups")
    parser.add_argument("--macro-budget-mw", type=float, default=1.5)
    parser.add_argument("--busy")
    parser.add_argument("--flops-out")
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    args = parser.parse_args()

    cells, nets = read_def(args.layout)
    pin_net, driver = connectivity(nets)
    clock_cells = clock_network(cells, nets, pin_net)

    # Instance powers
    records = []
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            records.append(row)
    missing = [r["instance"] for r in records if r["instance"] not in cells]
    if missing:
        print(f"error: {len(missing)} instances not in the layout, first {missing[0]}", file=sys.stderr)
        return 1

    by_unit = defaultdict(lambda: defaultdict(float))
    by_group = defaultdict(lambda: defaultdict(float))
    flops = []
    macros = 0
    for row in records:
        inst, cell = row["instance"], row["cell"]
        if PHYSICAL.match(cell):
            continue
        power = float(row["total_w"]) * 1e3
        group = group_of(inst, cell, clock_cells)
        unit = "clock tree" if group == "clock" else unit_of(inst)
        for key in (unit,):
            by_unit[key]["power"] += power
            by_unit[key][group] += power
            by_unit[key]["cells"] += 1
        by_group[group]["power"] += power
        by_group[group]["cells"] += 1
        if group == "macro":
            macros += 1
            by_unit[unit]["macros"] += 1
            by_group[group]["budget"] += args.macro_budget_mw
        if group == "sequential":
            gate = clock_source(inst, cells, pin_net, driver)
            flops.append((inst, unit, gate, power))
            for target in (by_unit[unit], by_group[group]):
                target["flops"] += 1
                target["gated"] += gate is not None
                target["flop_power"] += power
                if gate is None:
                    target["ungated_flops_power"] += power
                else:
                    target["gated_flops_power"] += power

    budget = macros * args.macro_budget_mw
    total = sum(g["power"] for g in by_group.values()) + budget

    # Units
    order = sorted((u for u in by_unit if u not in ("clock tree", "top level")),
                   key=lambda u: -by_unit[u]["power"])
    order += ["top level", "clock tree"]
    rows = []
    for unit in order:
        u = by_unit[unit]
        rows.append([unit, int(u["cells"]), int(u["flops"]), int(u["gated"]),
                     fmt(u["sequential"]), fmt(u["combinational"]), fmt(u["clock"]),
                     fmt(u["macro"]), fmt(u["power"])])
    rows.append([f"macro budget ({macros} x {args.macro_budget_mw} mW)", "", "", "", "", "", "",
                 fmt(budget), fmt(budget)])
    rows.append(["total", sum(int(by_unit[u]["cells"]) for u in order),
                 int(by_group["sequential"]["flops"]), int(by_group["sequential"]["gated"]),
                 fmt(by_group["sequential"]["power"]), fmt(by_group["combinational"]["power"]),
                 fmt(by_group["clock"]["power"]), fmt(by_group["macro"]["power"] + budget),
                 fmt(total)])
    print("Power by unit (mW)\n")
    print(table(["unit", "cells", "flops", "gated", "sequential", "combinational", "clock",
                 "macro", "total"], rows))

    # Groups
    rows = []
    for group in GROUPS:
        g = by_group[group]
        rows.append([group, int(g["cells"]), int(g["flops"]), int(g["gated"]),
                     fmt(g["power"] + g["budget"])])
    rows.append(["total", sum(int(by_group[g]["cells"]) for g in GROUPS),
                 int(by_group["sequential"]["flops"]), int(by_group["sequential"]["gated"]),
                 fmt(total)])
    print("\nPower by group (mW, macro with the budget)\n")
    print(table(["group", "cells", "flops", "gated", "power"], rows))

    # Flops
    seq = by_group["sequential"]
    ungated = seq["flops"] - seq["gated"]
    print("\nPower a flop (uW)\n")
    print(table(["flops", "count", "mean"], [
        ["ungated", int(ungated), fmt(seq["ungated_flops_power"] / max(ungated, 1) * 1e3, 3)],
        ["gated", int(seq["gated"]), fmt(seq["gated_flops_power"] / max(seq["gated"], 1) * 1e3, 3)],
    ]))

    # Clock tree
    leaves = [(r["instance"], float(r["total_w"]) * 1e3) for r in records
              if r["instance"] in clock_cells and re.match(r"^(eco_)?clkbuf_leaf_\d+_clk$", r["instance"])]
    gates = [float(r["total_w"]) * 1e3 for r in records
             if r["instance"] in clock_cells and GATE.match(r["cell"])]
    leaf_power = sum(p for _, p in leaves)
    print("\nClock tree (mW)\n")
    print(table(["part", "cells", "power"], [
        ["leaf buffers of clk", len(leaves), fmt(leaf_power)],
        ["clock gates", len(gates), fmt(sum(gates))],
        ["other", int(by_group["clock"]["cells"]) - len(leaves) - len(gates),
         fmt(by_group["clock"]["power"] - leaf_power - sum(gates))],
    ]))

    failures = 0

    # Against the sign-off
    if args.report:
        figures = json.load(open(args.report))["figures"]
        found = {"power_mw": total,
                 "clock_power_mw": by_group["clock"]["power"],
                 "sequential_power_mw": by_group["sequential"]["power"],
                 "combinational_power_mw": by_group["combinational"]["power"],
                 "macro_power_mw": by_group["macro"]["power"] + budget}
        rows = []
        for key, value in found.items():
            reported = figures.get(key)
            agree = reported is not None and abs(reported - value) <= args.tolerance_mw
            failures += not agree
            rows.append([key, fmt(value, 3), "missing" if reported is None else fmt(reported, 3),
                         "yes" if agree else "NO"])
        print("\nAgainst the sign-off report (mW)\n")
        print(table(["figure", "here", "sign-off", "agree"], rows))

    if args.groups:
        listed = defaultdict(set)
        for line in open(args.groups):
            if line.startswith("GROUP "):
                _, group, name = line.split(None, 2)
                listed[group].add(name.strip())
        listed["sequential"] = {n for n in listed["sequential"] if STANDARD.search(cells.get(n, ""))}
        mine = {"clock": clock_cells,
                "sequential": {inst for inst, *_ in flops}}
        rows = []
        for group in ("clock", "sequential"):
            only_here = len(mine[group] - listed[group])
            only_there = len(listed[group] - mine[group])
            failures += bool(only_here or only_there)
            rows.append([group, len(mine[group]), len(listed[group]), only_here, only_there])
        print("\nAgainst the sign-off's group listing (cells)\n")
        print(table(["group", "here", "sign-off", "only here", "only sign-off"], rows))

    if args.flops_out:
        with open(args.flops_out, "w") as out:
            out.write("instance\tunit\tgate\tpower_mw\n")
            for inst, unit, gate, power in flops:
                out.write(f"{inst}\t{unit}\t{gate or '-'}\t{power:.6g}\n")

    if args.busy:
        failures += saving(args.busy, flops, leaves, leaf_power)

    if failures:
        print(f"\n{failures} figure(s) disagree with the sign-off", file=sys.stderr)
    return 1 if failures else 0


# ----------------------------------------------------------------------
# Gating estimate
# ----------------------------------------------------------------------
def saving(path, flops, leaves, leaf_power, gated_uw=0.078):
    """Saving of each register group, from its flops' own power."""
    leaf_share = leaf_power / max(len(leaves), 1)
    per_leaf = sum(1 for f in flops if f[2] is None) / max(len(leaves), 1)
    rows = []
    sums = defaultdict(float)
    taken = set()
    problems = 0
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        unit, name, pattern, steady, whole = line.rstrip("\n").split("\t")
        match = re.compile(pattern)
        chosen = [f for f in flops if f[1] == unit and f[2] is None and match.search(f[0])]
        twice = [f for f in chosen if f[0] in taken]
        if not chosen or twice:
            print(f"error: {unit} {name}: {len(chosen)} flops, {len(twice)} already counted", file=sys.stderr)
            problems += 1
            continue
        taken.update(f[0] for f in chosen)
        count = len(chosen)
        mean = sum(f[3] for f in chosen) / count
        row = [unit, name, count, fmt(mean * 1e3, 3)]
        for key, busy in (("steady", float(steady)), ("whole", float(whole))):
            flop_mw = count * (mean - gated_uw * 1e-3) * (1 - busy)
            leaf_mw = count / per_leaf * leaf_share * (1 - busy)
            row += [fmt(busy, 3), fmt(flop_mw), fmt(leaf_mw), fmt(flop_mw + leaf_mw)]
            sums[key + "flop"] += flop_mw
            sums[key + "leaf"] += leaf_mw
        sums["count"] += count
        rows.append(row)
    rows.append(["total", "", int(sums["count"]), ""] +
                ["", fmt(sums["steadyflop"]), fmt(sums["steadyleaf"]), fmt(sums["steadyflop"] + sums["steadyleaf"])] +
                ["", fmt(sums["wholeflop"]), fmt(sums["wholeleaf"]), fmt(sums["wholeflop"] + sums["wholeleaf"])])
    print(f"\nEstimated saving by register group (mW; a leaf buffer {fmt(leaf_share * 1e3, 1)} uW "
          f"for {fmt(per_leaf, 1)} ungated flops, a closed flop {gated_uw} uW)\n")
    print(table(["unit", "registers", "flops", "uW a flop",
                 "busy steady", "flops", "leaves", "saving",
                 "busy whole", "flops", "leaves", "saving"], rows))
    return problems


if __name__ == "__main__":
    sys.exit(main())
