#!/usr/bin/env python3
# ======================================================================
# scripts/readback_views.py
# Hand-off views read back as the chip reads them
# ======================================================================
"""Usage: readback_views.py RESULTS [TABLES]

Writes one line an item to RESULTS and the tables as reStructuredText to
TABLES. READBACK_LIBS ("SS=file FF=file") replaces the Liberty views, and
READBACK_PARTS ("layout", "timing") limits the run to some of its parts."""

import fnmatch
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = os.environ.get("DESIGN", "tubeworm_kf")
BUILD = ROOT / os.environ.get("BUILD_DIR", "build")
WORK = Path(os.environ.get("READBACK_WORK", BUILD / "readback" / "work"))
THREADS = os.environ.get("THREADS", "4")
OPENROAD = shlex.split(os.environ.get("OPENROAD_CMD", f"openroad -no_init -no_splash -threads {THREADS} -exit"))
KLAYOUT = shlex.split(os.environ.get("KLAYOUT_CMD", "klayout -zz"))
PARTS = os.environ.get("READBACK_PARTS", "layout timing").split()

VIEWS = BUILD / "views"
LEF = VIEWS / f"{DESIGN}.lef"
GDS = BUILD / "final" / f"{DESIGN}.gds"
NETLIST = VIEWS / f"{DESIGN}.v"
SPEF = VIEWS / f"{DESIGN}.spef"
SDC = VIEWS / f"{DESIGN}_func.sdc"
CORNERS = ("SS", "FF")
LIBS = {corner: VIEWS / f"{DESIGN}_{corner}.lib" for corner in CORNERS}
LIBS.update({key: Path(value) for key, value in
             (item.split("=", 1) for item in os.environ.get("READBACK_LIBS", "").split())})

# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------
# Tubeworm-KF engine specification, sections 15.2 to 15.4, and Tubeworm-KF
# integration, section 1, in um. The readout bus keeps the plan's 10 to
# 110 um of a 163 um wide outline, scaled to the die.
DIE = (170.640, 121.770)
HIT_SPAN = (146.8, 161.8)
READOUT_SPAN = tuple(x * DIE[0] / 163.0 for x in (10.0, 110.0))
EDGE_LAYERS = {"north": "M5", "south": "M5", "west": "M4"}
SUPPLY_LAYER = "M9"
SUPPLY_WIDTH = 1.6
SUPPLY_PITCH = 8.0
BLOCKED_LAYERS = [f"M{number}" for number in range(1, 10)]
GRID = 0.0005

# Model and sign-off must agree within this many ps.
TOLERANCE = 5.0

ROWS = [
    ("hit stream", r"hit_.*"),
    ("track records", r"trk_.*"),
    ("readout bus", r"rdo_.*"),
    ("AXI", r"s_axi_.*"),
    ("resets", r"(axi_)?rst_n"),
    ("scan", r"scan_(in|out)\[\d+\]"),
]

results = []


def verdict(section, item, passed, text, cells=None):
    results.append(("PASS" if passed else "FAIL", section, item, text, cells))


def run(command, log, environment=None):
    with open(log, "w") as stream:
        done = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              env=dict(os.environ, DESIGN=DESIGN, **(environment or {})))
        stream.write(done.stdout)
    return done.stdout, done.returncode


def records(text, keyword):
    return [line.split("\t")[1:] for line in text.splitlines() if line.startswith(keyword + "\t")]


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def same(a, b):
    return abs(a - b) <= GRID


def span(values):
    return f"{min(values):.3f} to {max(values):.3f}" if values else "none"


def diff(a, b):
    return None if a is None or b is None else a - b


def fmt(value, signed=False):
    if value is None:
        return "-"
    return f"{value:+.1f}" if signed else f"{value:.1f}"


# ----------------------------------------------------------------------
# Ports of the interface document
# ----------------------------------------------------------------------
def planned_ports():
    """Port bit to (direction, edge), from the port table of the interface document."""
    text = (ROOT / "doc" / "interface.rst").read_text()
    table = text[text.index("1 Ports"):text.index("2 Hit stream")]
    ports = {}
    for line in table.splitlines():
        fields = line.split()
        if len(fields) < 4 or not fields[1].isdigit() or fields[2] not in ("in", "out"):
            continue
        name, width, direction, edge = fields[:4]
        for bit in [name] if width == "1" else [f"{name}[{bit}]" for bit in range(int(width))]:
            ports[bit] = (direction, edge)
    return ports


def row_of(port, direction):
    for name, pattern in ROWS:
        if re.fullmatch(pattern, port):
            return name if name == "resets" else f"{name} {direction}"
    return ""


# ----------------------------------------------------------------------
# Locked budgets and hand-off constraints
# ----------------------------------------------------------------------
def budget_entries():
    """Port entries of the sign-off configuration and its limits, in the order read, and the inputs that
    the configuration lets go unread."""
    config = tomllib.loads((ROOT / "signoff" / f"{DESIGN}.toml").read_text())
    limits = tomllib.loads((ROOT / config["include"]).read_text())
    unread = {name for entry in config.get("allow", []) if entry.get("what") == "unread_input"
              for name in entry.get("names", [])}
    return config["timing"]["port"] + limits["timing"]["port"], unread


def first_entry(entries, port, key):
    """The first functional-mode entry that names the port and holds the key; brackets are literal."""
    literal = port.replace("[", "<").replace("]", ">")
    for entry in entries:
        if key in entry and "func" in entry.get("modes", ["func"]):
            if fnmatch.fnmatchcase(literal, entry["name"].replace("[", "<").replace("]", ">")):
                return entry[key]
    return None


def handoff_constraints():
    delays, periods, references, uncertainty, derate, held = {}, {}, {}, {}, {}, []
    for line in SDC.read_text().splitlines():
        if found := re.match(r"set_(?:input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*"
                             r"-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]", line):
            value, clock, side, pin, port = found.groups()
            delays.setdefault(port, {"clock": clock})[side] = float(value)
            references[clock] = pin
        elif found := re.match(r"create_clock -name (\S+) -period ([\d.]+)", line):
            periods[found[1]] = float(found[2])
        elif found := re.match(r"set_clock_uncertainty -(setup|hold) ([\d.]+)", line):
            uncertainty[found[1]] = float(found[2])
        elif found := re.match(r"set_timing_derate -(early|late) ([\d.]+)$", line):
            derate[found[1]] = float(found[2])
        elif found := re.match(r"set_case_analysis 0 \[get_ports \{(\S+)\}\]", line):
            held.append(found[1])
    return delays, periods, references, uncertainty, derate, held


# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------
def edge_of(x, y):
    if x < 0.5:
        return "west"
    if x > DIE[0] - 0.5:
        return "east"
    if y < 0.5:
        return "south"
    if y > DIE[1] - 0.5:
        return "north"
    return "inside"


def check_lef(plan):
    WORK.mkdir(parents=True, exist_ok=True)
    text, status = run(OPENROAD + ["scripts/readback_lef.tcl"], WORK / "lef.log", {"READBACK_LEF": str(LEF)})
    sizes = records(text, "size")
    verdict("layout", "abstract", status == 0 and len(sizes) == 1, f"{LEF} read by the layout tool (exit {status})")
    if status or len(sizes) != 1:
        return None
    width, height, kind = float(sizes[0][0]), float(sizes[0][1]), sizes[0][2]
    verdict("layout", "size", same(width, DIE[0]) and same(height, DIE[1]) and kind == "BLOCK",
            f"{width:.3f} x {height:.3f} um, class {kind}; plan {DIE[0]:.3f} x {DIE[1]:.3f} um",
            (f"{width:.3f} x {height:.3f} um, {kind}", f"{DIE[0]:.3f} x {DIE[1]:.3f} um"))

    signals, supplies = {}, {}
    for name, direction, use, layer, *box in records(text, "pin"):
        box = tuple(float(value) for value in box)
        if use in ("POWER", "GROUND"):
            supplies.setdefault(name, []).append((layer, box))
        else:
            signals.setdefault(name, []).append((layer, box, direction))
    pins = {}
    for name, ((layer, box, direction), *rest) in signals.items():
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        pins[name] = {"layer": layer, "x": x, "y": y, "edge": edge_of(x, y), "direction": direction.lower()[:2]}

    # Ports, edges and layers
    missing = sorted(set(plan) - set(pins))
    extra = sorted(set(pins) - set(plan))
    turned = sorted(name for name in set(plan) & set(pins) if pins[name]["direction"] != plan[name][0][:2])
    verdict("layout", "ports", not missing and not extra and not turned,
            f"{len(pins)} signal pins, {len(plan)} ports in the interface document; missing {missing[:3]}, "
            f"not planned {extra[:3]}, other direction {turned[:3]}",
            (f"{len(pins)} signal pins", f"{len(plan)} ports"))

    counts = {}
    off_plan = []
    for name, pin in sorted(pins.items()):
        counts[(pin["edge"], pin["layer"])] = counts.get((pin["edge"], pin["layer"]), 0) + 1
        if name in plan and (pin["edge"] != plan[name][1] or EDGE_LAYERS.get(pin["edge"]) != pin["layer"]):
            off_plan.append(f"{name} on {pin['edge']} {pin['layer']}")
    found = ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(counts.items()))
    verdict("layout", "edges and layers", not off_plan,
            f"{found}; plan north and south M5, west M4, east none; {len(off_plan)} off plan {off_plan[:3]}",
            (found, "north, south M5; west M4"))

    def xs(pattern):
        return [pin["x"] for name, pin in pins.items() if re.fullmatch(pattern, name)]

    hit = xs(r"hit_.*")
    verdict("layout", "hit stream", bool(hit) and min(hit) >= HIT_SPAN[0] and max(hit) <= HIT_SPAN[1],
            f"x {span(hit)} um; plan {HIT_SPAN[0]} to {HIT_SPAN[1]} um",
            (f"x {span(hit)} um", f"x {HIT_SPAN[0]} to {HIT_SPAN[1]} um"))

    pairs = [(name, name.replace("rdo_in_", "rdo_out_")) for name in plan if name.startswith("rdo_in_")]
    apart = [f"{a} at {pins[a]['x']:.3f}, {b} at {pins[b]['x']:.3f}" for a, b in pairs
             if a not in pins or b not in pins or not same(pins[a]["x"], pins[b]["x"])]
    readout = xs(r"rdo_.*")
    verdict("layout", "readout bus", bool(pairs) and not apart and min(readout) >= READOUT_SPAN[0]
            and max(readout) <= READOUT_SPAN[1],
            f"{len(pairs)} bits, x {span(readout)} um, plan {span(READOUT_SPAN)} um; "
            f"{len(apart)} bits not at one x on both edges {apart[:2]}",
            (f"x {span(readout)} um, {len(pairs) - len(apart)} of {len(pairs)} bits at one x",
             f"x {span(READOUT_SPAN)} um, bit k at one x"))

    track = xs(r"trk_.*")
    verdict("layout", "track records", bool(track) and min(track) > READOUT_SPAN[1],
            f"x {span(track)} um, east of the readout bus",
            (f"x {span(track)} um", "east of the readout bus"))

    west = [pin["y"] for name, pin in pins.items() if plan.get(name, ("", ""))[1] == "west"]
    verdict("layout", "west pins", bool(west) and min(west) >= DIE[1] / 2,
            f"{len(west)} pins at y {span(west)} um; plan the upper half, from y {DIE[1] / 2:.3f} um",
            (f"y {span(west)} um", f"y from {DIE[1] / 2:.3f} um"))

    # Supply straps
    straps, faults = {}, []
    for net, items in sorted(supplies.items()):
        for layer, (x0, y0, x1, y1) in items:
            if layer != SUPPLY_LAYER:
                faults.append(f"{net} on {layer}")
            elif same(y0, 0) and same(y1, height):
                straps.setdefault(net, []).append((x0, x1))
    for net, spans in straps.items():
        spans.sort()
        widths = {round(x1 - x0, 4) for x0, x1 in spans}
        pitches = {round(b[0] - a[0], 4) for a, b in zip(spans, spans[1:])}
        if widths != {SUPPLY_WIDTH} or pitches != {SUPPLY_PITCH}:
            faults.append(f"{net} widths {sorted(widths)}, pitches {sorted(pitches)}")
    found = ", ".join(f"{net} {len(spans)}" for net, spans in straps.items())
    verdict("layout", "supply pins", sorted(straps) == ["VDD", "VSS"] and not faults,
            f"{found} full-height {SUPPLY_LAYER} straps; plan {SUPPLY_WIDTH} um wide at {SUPPLY_PITCH} um a net; "
            f"{faults[:3]}",
            (f"{found} {SUPPLY_LAYER} straps" + (", " + faults[0] if faults else f", {SUPPLY_WIDTH} um at {SUPPLY_PITCH} um"),
             f"{SUPPLY_LAYER}, {SUPPLY_WIDTH} um at {SUPPLY_PITCH} um"))

    # Obstructions
    whole = sorted({layer for layer, *box in records(text, "obs")
                    if [float(value) for value in box] == [0.0, 0.0, width, height]},
                   key=lambda name: (not name.startswith("M"), name))
    metals = [layer for layer in whole if layer in BLOCKED_LAYERS]
    verdict("layout", "obstructions", metals == BLOCKED_LAYERS,
            f"whole die on {', '.join(whole)}; plan M1 to M9",
            (f"whole die, {metals[0]} to {metals[-1]}" + (" and implant layers" if len(whole) > len(metals) else "")
             if metals else "none", "M1 to M9"))
    return {"size": (width, height), "signals": signals, "supplies": supplies}


# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------
def check_gds(lef):
    out = WORK / "gds.tsv"
    out.unlink(missing_ok=True)
    text, status = run(KLAYOUT + ["-r", "scripts/readback_gds.py", "-rd", f"gds_file={GDS}", "-rd", f"top_name={DESIGN}",
                                  "-rd", f"out_file={out}"], WORK / "gds.log")
    table = out.read_text() if status == 0 and out.is_file() else ""
    dies = records(table, "die")
    verdict("layout", "gds", status == 0 and len(dies) == 1, f"{GDS} read by the stream tool (exit {status})")
    if len(dies) != 1 or not lef:
        return
    die = [float(value) for value in dies[0]]
    extent = [float(value) for value in records(table, "bbox")[0]]
    width, height = lef["size"]
    verdict("layout", "gds outline", all(same(a, b) for a, b in zip(die + extent, [0, 0, width, height] * 2)),
            f"die {die[2]:.3f} x {die[3]:.3f} um, cell extent {extent[2] - extent[0]:.3f} x "
            f"{extent[3] - extent[1]:.3f} um; abstract {width:.3f} x {height:.3f} um",
            (f"{die[2]:.3f} x {die[3]:.3f} um", "as the abstract"))

    def grid(layer, box):
        return (layer,) + tuple(round(float(value) / GRID) for value in box)

    gds_pins = {}
    for name, layer, *box in records(table, "pin"):
        gds_pins.setdefault(name, set()).add(grid(layer, box))
    lef_pins = {name: {grid(layer, box) for layer, box, *rest in items}
                for name, items in list(lef["signals"].items()) + list(lef["supplies"].items())}
    differ = sorted(name for name in set(gds_pins) | set(lef_pins) if gds_pins.get(name) != lef_pins.get(name))
    shapes = sum(map(len, gds_pins.values()))
    verdict("layout", "gds pins", not differ,
            f"{shapes} pin shapes of {len(gds_pins)} nets against {sum(map(len, lef_pins.values()))} of "
            f"{len(lef_pins)} in the abstract; {len(differ)} nets differ {differ[:3]}",
            (f"{shapes} shapes of {len(gds_pins)} nets, {len(differ)} differ", "as the abstract"))

    labels = {name: (layer, float(x), float(y)) for name, layer, x, y in records(table, "label")}
    unlabelled = []
    for name, ((layer, (x0, y0, x1, y1), direction), *rest) in lef["signals"].items():
        label = labels.get(name)
        if not label or label[0] != layer or not (x0 <= label[1] <= x1 and y0 <= label[2] <= y1):
            unlabelled.append(name)
    verdict("layout", "gds labels", not unlabelled,
            f"{len(labels)} labels; {len(unlabelled)} signal pins without their own {unlabelled[:3]}",
            (f"{len(lef['signals']) - len(unlabelled)} of {len(lef['signals'])} pins", "one on each pin"))


# ----------------------------------------------------------------------
# Sign-off figures
# ----------------------------------------------------------------------
def signoff_run():
    """The latest sign-off run that passed on this very GDS."""
    gds = digest(GDS) if GDS.is_file() else None
    chosen = os.environ.get("READBACK_SIGNOFF")
    folders = [Path(chosen)] if chosen else sorted((BUILD / "signoff").glob("*/"), key=lambda path: path.stat().st_mtime)
    for folder in reversed(folders):
        try:
            report = json.loads((folder / "report.json").read_text())
        except (OSError, ValueError):
            continue
        if report.get("verdict") == "PASS" and gds in report.get("inputs", {}).values():
            return folder, report
    return None, {}


def signoff_worst(folder, corner, rows_of):
    """Worst setup and hold slack of each interface in ps, and the start of every endpoint's path, from the
    timer's table, which holds the worst path of each endpoint only."""
    worst, starts = {}, {}
    for line in open(folder / "timing" / "func" / corner / "sta.tsv"):
        if not line.startswith("slack\t"):
            continue
        _, delay, kind, _, slack, end, start = line.rstrip("\n").split("\t")[:7]
        side = "setup" if delay == "max" else "hold"
        starts[(end, side)] = start
        output = kind.startswith("output")
        row = rows_of.get(end if output else start)
        if row and row.endswith(" out") == output:
            worst[(row, side)] = min(worst.get((row, side), 1e9), float(slack) * 1000)
    return worst, starts


# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------
def write_wrapper(lib):
    """A chip of the block alone, its ports straight through, from the model's own pins and buses."""
    text = lib.read_text()
    widths = dict(re.findall(r'type \("(\w+)"\) \{\s*base_type : array;\s*data_type : bit;\s*bit_width : (\d+);', text))
    ports = [(name, direction, f" [{int(widths[bus]) - 1}:0]" if kind == "bus" else "")
             for kind, name, bus, direction in re.findall(
                 r'^    (pin|bus)\("(\w+)"\) \{\s*(?:bus_type : "?(\w+)"?;\s*)?direction : (\w+);', text, re.M)]
    lines = [f"module chip ({', '.join(name for name, *rest in ports)});"]
    lines += [f"  {direction}{width} {name};" for name, direction, width in ports]
    lines += [f"  {DESIGN} u_block ({', '.join(f'.{name}({name})' for name, *rest in ports)});", "endmodule"]
    (WORK / "chip.v").write_text("\n".join(lines) + "\n")
    return {name for name, *rest in ports}


def tcl_dict(items):
    return " ".join(f"{key} {{{value}}}" for key, value in items)


def check_timing(plan):
    WORK.mkdir(parents=True, exist_ok=True)
    delays, periods, references, uncertainty, derate, held = handoff_constraints()
    entries, unread = budget_entries()

    # Budgets of the hand-off constraints against the locked ones
    ports, off_budget = [], []
    for port, (direction, edge) in sorted(plan.items()):
        driver = first_entry(entries, port, "driver") or ""
        load = first_entry(entries, port, "load_ff") if direction == "out" else ""
        if port in periods or port in held:
            ports.append((port, "clock" if port in periods else "held", "", "", "", "", driver, ""))
            continue
        budget = [round(value * 1000, 1) for value in
                  first_entry(entries, port, "input_ns" if direction == "in" else "output_ns") or []]
        found = delays.get(port, {})
        if len(budget) != 2 or [found.get("min"), found.get("max")] != budget:
            off_budget.append(f"{port} {found.get('min')}/{found.get('max')} ps against {budget}")
        low, high = budget if len(budget) == 2 else ("", "")
        ports.append((port, direction, row_of(port, direction), found.get("clock", ""), low, high, driver, load))
    verdict("timing", "budgets", not off_budget,
            f"{len(ports)} ports; {len(off_budget)} hand-off port delays differ from the locked budgets {off_budget[:2]}")
    with open(WORK / "ports.tsv", "w") as stream:
        stream.writelines("\t".join(str(field) for field in fields) + "\n" for fields in ports)
    rows_of = {fields[0]: fields[2] for fields in ports if fields[2]}
    order = [name for base, pattern in ROWS for name in (base, f"{base} in", f"{base} out")]
    rows = sorted(set(rows_of.values()), key=order.index)

    folder, report = signoff_run()
    verdict("timing", "sign-off run", folder is not None,
            f"{folder.name if folder else 'none'}, the latest run that passed on {GDS.name} as it stands")

    table, insertions = {}, []
    for corner in CORNERS:
        settings = WORK / f"settings_{corner}.tcl"
        settings.write_text(
            f"set corner {corner}\n"
            f"set clock_periods {{{' '.join(f'{name} {period}' for name, period in periods.items())}}}\n"
            f"set setup_uncertainty {uncertainty.get('setup')}\n"
            f"set hold_uncertainty {uncertainty.get('hold')}\n"
            f"set derate_early {derate.get('early')}\n"
            f"set derate_late {derate.get('late')}\n"
            f"set held_low {{{' '.join(held)}}}\n"
            f"set reference_pins {{{tcl_dict(references.items())}}}\n")
        environment = {"READBACK_SETTINGS": str(settings), "READBACK_PORTS": str(WORK / "ports.tsv")}

        # Netlist and parasitics: the reference registers, and a figure of their own
        text, status = run(OPENROAD + ["scripts/readback_netlist.tcl"], WORK / f"netlist_{corner}.log",
                           dict(environment, READBACK_NETLIST=str(NETLIST), READBACK_SPEF=str(SPEF),
                                READBACK_SDC=str(SDC)))
        reference = {clock: (float(early), float(late)) for clock, early, late in records(text, "reference")}
        netlist = {fields[0]: (fields[1:4], fields[4:7]) for fields in records(text, "row")}
        verdict("timing", f"netlist {corner}", status == 0 and set(reference) == set(periods),
                f"{NETLIST.name} with {SPEF.name} and {SDC.name} (exit {status}); reference registers "
                + ", ".join(f"{clock} {early:.1f} to {late:.1f} ps" for clock, (early, late) in reference.items()))
        if status or set(reference) != set(periods):
            continue
        with open(settings, "a") as stream:
            stream.write(f"set reference {{{tcl_dict((clock, f'{e} {l}') for clock, (e, l) in reference.items())}}}\n")

        # Timing model in the wrapper
        lib = LIBS[corner]
        pins = write_wrapper(lib) if lib.is_file() else set()
        buses = {re.sub(r"\[\d+\]$", "", port) for port in plan}
        verdict("timing", f"liberty {corner} ports", pins == buses,
                f"{lib}: {len(pins)} pins and buses, {len(buses)} in the interface document")
        text, status = run(OPENROAD + ["scripts/readback_liberty.tcl"], WORK / f"liberty_{corner}.log",
                           dict(environment, READBACK_LEF=str(LEF), READBACK_LIB=str(lib),
                                READBACK_WRAPPER=str(WORK / "chip.v")))
        arcs = {port: (setup, hold) for port, setup, hold in records(text, "port")}
        verdict("timing", f"liberty {corner}", status == 0 and bool(arcs),
                f"a chip of the block alone timed with {lib.name} (exit {status})")
        insertion = {clock: (float(early), float(late)) for clock, early, late in records(text, "insertion")}

        # Clock insertion against the mean register arrival
        for clock in periods:
            mean = report.get("figures", {}).get(f"clock_arrival_{clock}_func_{corner}_ns")
            mean = None if mean is None else mean * 1000
            early, late = insertion.get(clock, (None, None))
            middle = None if early is None else (early + late) / 2
            passed = middle is not None and mean is not None and abs(middle - mean) <= TOLERANCE
            insertions.append((clock, corner, f"{fmt(early)} to {fmt(late)}", fmt(middle), fmt(mean),
                               fmt(diff(middle, mean), True), "PASS" if passed else "FAIL"))
            verdict("timing", f"insertion {clock} {corner}", passed,
                    f"model {fmt(early)} to {fmt(late)} ps at the driven pin, middle {fmt(middle)} ps; "
                    f"sign-off mean register arrival {fmt(mean)} ps")

        # Each interface against sign-off
        signoff, starts = signoff_worst(folder, corner, rows_of) if folder else ({}, {})
        for row in rows:
            members = [port for port, name in rows_of.items() if name == row]
            for index, side in enumerate(("setup", "hold")):
                values = [arcs.get(port, ("none", "none"))[index] for port in members]
                missing = [port for port, value in zip(members, values) if value == "none" and port not in unread]
                silent = [port for port, value in zip(members, values) if value == "none" and port in unread]
                model = min((float(value) for value in values if value != "none"), default=None)
                figure = signoff.get((row, side))
                slack, start, end = netlist.get(row, (("none", "-", "-"),) * 2)[index]
                flat = None if slack == "none" else float(slack)

                # The sign-off table misses an input's worst path where another path is worse at its endpoint.
                recorded = starts.get((end, side))
                hidden = not row.endswith(" out") and recorded is not None and rows_of.get(recorded) != row
                difference = diff(model, flat if hidden else figure)
                passed = not missing and difference is not None and abs(difference) <= TOLERANCE
                table[(row, side, corner)] = (model, figure, passed, bool(missing), hidden)
                text = (f"Liberty {fmt(model)}, sign-off {fmt(figure)} ({fmt(diff(model, figure), True)}), "
                        f"netlist {fmt(flat)} ({fmt(diff(model, flat), True)}) ps")
                if hidden:
                    text += f"; at {end} sign-off keeps the path from {recorded}, so the netlist stands in"
                if missing:
                    text += f"; {len(missing)} of {len(members)} ports have no arc, such as {missing[:3]}"
                if silent:
                    text += f"; {len(silent)} unread inputs have none, as the configuration allows"
                verdict("timing", f"{row} {side} {corner}", passed, text)
    return rows, table, insertions


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------
def rst_table(headers, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *lines)]
    rule = "  ".join("=" * width for width in widths)
    body = ["  ".join(f"{cell:<{width}}" for cell, width in zip(line, widths)).rstrip() for line in [headers] + lines]
    return "\n".join([rule, body[0], rule] + body[1:] + [rule]) + "\n"


def main(results_file, tables_file):
    results_file.unlink(missing_ok=True)
    plan = planned_ports()
    rows, table, insertions = [], {}, []
    if "layout" in PARTS:
        check_gds(check_lef(plan))
    if "timing" in PARTS:
        rows, table, insertions = check_timing(plan)

    results_file.parent.mkdir(parents=True, exist_ok=True)
    with open(results_file, "w") as stream:
        for mark, section, item, text, cells in results:
            stream.write(f"{mark:<5} {section:<7} {item:<26} {text}\n")

    layout_lines = [[item[0].upper() + item[1:].replace("gds", "GDS"), *cells, mark]
                    for mark, section, item, text, cells in results if cells]
    timing_lines = []
    for row in rows:
        for side in ("setup", "hold"):
            cells, marks = [row, side], []
            for corner in CORNERS:
                model, figure, passed, missing, hidden = table.get((row, side, corner), (None, None, False, False, False))
                cells += ["no arc" if missing else fmt(model), fmt(figure) + (" (a)" if hidden else ""),
                          fmt(diff(model, figure), True)]
                marks.append(passed)
            timing_lines.append(cells + ["PASS" if all(marks) else "FAIL"])
    with open(tables_file, "w") as stream:
        if layout_lines:
            stream.write(rst_table(["Item", "Abstract and GDS", "Plan", "Result"], layout_lines) + "\n")
        if insertions:
            stream.write(rst_table(["Clock", "Corner", "Model ps", "Middle", "Sign-off mean", "Diff", "Result"],
                                   insertions) + "\n")
        if timing_lines:
            stream.write(rst_table(["Interface", "Check", "SS model", "SS sign-off", "SS diff",
                                    "FF model", "FF sign-off", "FF diff", "Result"], timing_lines))
            if any(line[3].endswith("(a)") or line[6].endswith("(a)") for line in timing_lines):
                stream.write("\n(a) The sign-off table keeps the worst path of each endpoint only, and another path is "
                             "worse at the endpoint of this interface's worst path, so the model is held to the "
                             "netlist's figure.\n")

    print(results_file.read_text(), end="")
    failed = sum(mark != "PASS" for mark, *rest in results)
    print(f"views read back: {len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    results_path = Path(sys.argv[1]) if len(sys.argv) > 1 else WORK.parent / "results.txt"
    sys.exit(main(results_path, Path(sys.argv[2]) if len(sys.argv) > 2 else results_path.with_suffix(".rst")))
