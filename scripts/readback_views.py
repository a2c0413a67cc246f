#!/usr/bin/env python3
# ======================================================================
# scripts/readback_views.py
# Hand-off views read back as the chip reads them
# ======================================================================
"""Usage: readback_views.py RESULTS [TABLES]

Writes one line an item to RESULTS and the tables as reStructuredText to
TABLES. READBACK_LIBS ("SS=file FF=file") replaces the Liberty views,
READBACK_LEF the abstract, READBACK_NETLIST the netlist, and READBACK_PARTS
("layout", "timing") limits the run to some of its parts."""

import fnmatch
import hashlib
import json
import math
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
LEF = Path(os.environ.get("READBACK_LEF", VIEWS / f"{DESIGN}.lef"))
GDS = BUILD / "final" / f"{DESIGN}.gds"
DEF = BUILD / "final" / f"{DESIGN}.def"
NETLIST = Path(os.environ.get("READBACK_NETLIST", VIEWS / f"{DESIGN}.v"))
NOTES = ROOT / "doc" / "integration.rst"
SPEF = VIEWS / f"{DESIGN}.spef"
SDC = VIEWS / f"{DESIGN}_func.sdc"
CORNERS = ("SS", "FF")
LIBS = {corner: VIEWS / f"{DESIGN}_{corner}.lib" for corner in CORNERS}
LIBS.update({key: Path(value) for key, value in
             (item.split("=", 1) for item in os.environ.get("READBACK_LIBS", "").split())})

# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------
# The outline rule and pin placement of the Tubeworm-KF engine
# specification, sections 15.2 to 15.4, with the figures of the floorplan
# settings and the macro abstracts, and the die ceiling of the locked
# limits. Lengths are in um.
def flow_settings():
    script = ("source flow/kit.tcl; source flow/settings.tcl; "
              "foreach name [lsort [info globals]] { if {[array exists ::$name]} continue; "
              "catch { puts \"$name\\t[join [set ::$name]]\" } }")
    done = subprocess.run(["tclsh"], input=script, cwd=ROOT, capture_output=True, text=True)
    if done.returncode:
        sys.exit(f"the floorplan settings could not be read: {done.stderr.strip()}")
    return dict(line.split("\t", 1) for line in done.stdout.splitlines() if "\t" in line)


def macro_size(lef_dir, master):
    found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", (Path(lef_dir) / f"{master}.lef").read_text(), re.M)
    return float(found[1]), float(found[2])


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def included_limits():
    """The files that the sign-off configuration includes, which hold the locked limits."""
    config = tomllib.loads((ROOT / "signoff" / f"{DESIGN}.toml").read_text())
    include = config.get("include", [])
    return [tomllib.loads((ROOT / name).read_text()) for name in ([include] if isinstance(include, str) else include)]


def die_ceiling():
    return next((goal["max"] for limits in included_limits() for goal in limits.get("goal", [])
                 if goal.get("figure") == "die_area_um2"), None)


def floorplan_areas():
    """Cells as scan flops and macros, in um2, as the floorplan stage counted them."""
    figures = BUILD / "floorplan" / "figures.txt"
    if not figures.is_file():
        return None
    values = dict(line.split()[:2] for line in figures.read_text().splitlines() if len(line.split()) >= 2)
    return float(values["cell_area_um2"]), float(values["macro_area_um2"])


def planned_outline(settings, areas):
    """Die width and height of the outline rule: the floorplan's fixed die,
    which was sized at the target utilization and aspect ratio from release
    2.0's areas. The areas of this floorplan are reported beside it."""
    width, height = (float(value) for value in settings["die_size"].split())
    return width, height


def planned_spans(settings, die):
    """Pin spans on the given die, as the floorplan settings place them."""
    width, height = die
    margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
    halo = float(settings["macro_halo"])
    edge_margin = float(settings["pin_edge_margin"])
    grid_y = float(settings["macro_grid_y"])
    buffer_width = macro_size(settings["lef_dir"], "fakeram7_256x32")[0]
    bank_height = macro_size(settings["lef_dir"], "fakeregfile_64x64")[1]

    # Hit buffers A and B stand flush east, the radius table across the intake channel
    east_x = width - margin_x - buffer_width
    hit = (east_x - float(settings["intake_channel"]) + halo, east_x - halo)

    scale = width / float(settings["plan_width"])
    readout = tuple(float(value) * scale for value in settings["readout_span"].split())
    track = (readout[1] + edge_margin, east_x - halo - edge_margin)

    # West pins above the two stacked Hough banks and the middle of the edge
    bank_0_y = snap_up(margin_y, grid_y)
    bank_1_top = snap_up(bank_0_y + bank_height + float(settings["bank_gap"]), grid_y) + bank_height
    west = (max(height / 2, bank_1_top + halo) + edge_margin, height - edge_margin)
    return {"hit": hit, "readout": readout, "track": track, "west": west}


SETTINGS = flow_settings()
EDGE_LAYERS = {"north": SETTINGS["pin_layer_vertical"], "south": SETTINGS["pin_layer_vertical"],
               "west": SETTINGS["pin_layer_horizontal"]}
SUPPLY_LAYER = SETTINGS["grid_pin_layer"]
SUPPLY_STRAP = SETTINGS["grid_straps"].split()
SUPPLY_STRAP = SUPPLY_STRAP[SUPPLY_STRAP.index(SUPPLY_LAYER):][:5]
SUPPLY_WIDTH = float(SUPPLY_STRAP[1])
SUPPLY_PITCH = float(SUPPLY_STRAP[3])
BLOCKED_LAYERS = [f"M{number}" for number in range(1, int(SUPPLY_LAYER[1:]) + 1)]
GRID = 0.0005

# Model and sign-off must agree within this many ps. The sign-off run must
# have passed the checks that give its figures, and the reference register
# of the hand-off constraints must arrive within a ps of sign-off's own.
TOLERANCE = 5.0
REFERENCE_TOLERANCE = 1.0
SIGNOFF_CHECKS = ("slack", "clocks")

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


def span_ps(values):
    return f"{min(values):.1f} to {max(values):.1f}" if values else "-"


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
    unread = {name for entry in config.get("allow", []) if entry.get("what") == "unread_input"
              for name in entry.get("names", [])}
    return config["timing"]["port"] + [entry for limits in included_limits()
                                       for entry in limits.get("timing", {}).get("port", [])], unread


def first_entry(entries, port, key):
    """The first functional-mode entry that names the port and holds the key; brackets are literal."""
    literal = port.replace("[", "<").replace("]", ">")
    for entry in entries:
        if key in entry and "func" in entry.get("modes", ["func"]):
            if fnmatch.fnmatchcase(literal, entry["name"].replace("[", "<").replace("]", ">")):
                return entry[key]
    return None


def port_budget(entries, port, direction, clock, periods):
    """The locked budget of a port in ps, [min, max], from the first functional-mode entry that names it
    with a budget in ns or as a share of its clock's period."""
    keys = ("input_ns", "input_pct") if direction == "in" else ("output_ns", "output_pct")
    literal = port.replace("[", "<").replace("]", ">")
    for entry in entries:
        if "func" not in entry.get("modes", ["func"]):
            continue
        if not fnmatch.fnmatchcase(literal, entry["name"].replace("[", "<").replace("]", ">")):
            continue
        if keys[0] in entry:
            return [round(value * 1000, 1) for value in entry[keys[0]]]
        if keys[1] in entry:
            return [round(value / 100 * periods[clock], 1) for value in entry[keys[1]]] if clock in periods else []
    return []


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
def edge_of(x, y, width, height):
    if x < 0.5:
        return "west"
    if x > width - 0.5:
        return "east"
    if y < 0.5:
        return "south"
    if y > height - 0.5:
        return "north"
    return "inside"


def within(values, limits):
    return bool(values) and min(values) >= limits[0] - GRID and max(values) <= limits[1] + GRID


def check_lef(plan):
    WORK.mkdir(parents=True, exist_ok=True)
    text, status = run(OPENROAD + ["scripts/readback_lef.tcl"], WORK / "lef.log", {"READBACK_LEF": str(LEF)})
    sizes = records(text, "size")
    verdict("layout", "abstract", status == 0 and len(sizes) == 1, f"{LEF} read by the layout tool (exit {status})")
    if status or len(sizes) != 1:
        return None
    width, height, kind = float(sizes[0][0]), float(sizes[0][1]), sizes[0][2]

    # Outline rule on the floorplan's own areas, and the die ceiling
    areas = floorplan_areas()
    ceiling = die_ceiling()
    die = planned_outline(SETTINGS, areas) if areas else None
    passed = (die is not None and same(width, die[0]) and same(height, die[1]) and kind == "BLOCK"
              and ceiling is not None and width * height <= ceiling)
    plan_text = (f"{die[0]:.3f} x {die[1]:.3f} um" if die else "no floorplan figures") + f", at most {ceiling} um2"
    source = (f"{areas[0]:.1f} um2 of cells as scan flops and {areas[1]:.1f} um2 of macros" if areas
              else f"no {BUILD / 'floorplan' / 'figures.txt'}")
    verdict("layout", "size", passed,
            f"{width:.3f} x {height:.3f} um ({width * height:.0f} um2), class {kind}; plan {plan_text}, from {source}",
            (f"{width:.3f} x {height:.3f} um, {kind}", plan_text))
    spans = planned_spans(SETTINGS, die or (width, height))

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
        pins[name] = {"layer": layer, "x": x, "y": y, "edge": edge_of(x, y, width, height), "direction": direction.lower()[:2]}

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
            f"{found}; plan north and south {EDGE_LAYERS['north']}, west {EDGE_LAYERS['west']}, east none; "
            f"{len(off_plan)} off plan {off_plan[:3]}",
            (found, f"north, south {EDGE_LAYERS['north']}; west {EDGE_LAYERS['west']}"))

    def xs(pattern):
        return [pin["x"] for name, pin in pins.items() if re.fullmatch(pattern, name)]

    hit = xs(r"hit_.*")
    verdict("layout", "hit stream", within(hit, spans["hit"]),
            f"x {span(hit)} um; plan {span(spans['hit'])} um, the intake channel",
            (f"x {span(hit)} um", f"x {span(spans['hit'])} um"))

    pairs = [(name, name.replace("rdo_in_", "rdo_out_")) for name in plan if name.startswith("rdo_in_")]
    apart = [f"{a} at {pins[a]['x']:.3f}, {b} at {pins[b]['x']:.3f}" for a, b in pairs
             if a not in pins or b not in pins or not same(pins[a]["x"], pins[b]["x"])]
    readout = xs(r"rdo_.*")
    verdict("layout", "readout bus", bool(pairs) and not apart and within(readout, spans["readout"]),
            f"{len(pairs)} bits, x {span(readout)} um, plan {span(spans['readout'])} um; "
            f"{len(apart)} bits not at one x on both edges {apart[:2]}",
            (f"x {span(readout)} um, {len(pairs) - len(apart)} of {len(pairs)} bits at one x",
             f"x {span(spans['readout'])} um, bit k at one x"))

    track = xs(r"trk_.*")
    verdict("layout", "track records", within(track, spans["track"]),
            f"x {span(track)} um; plan {span(spans['track'])} um, between the readout bus and hit buffer B",
            (f"x {span(track)} um", f"x {span(spans['track'])} um"))

    west = [pin["y"] for name, pin in pins.items() if plan.get(name, ("", ""))[1] == "west"]
    verdict("layout", "west pins", within(west, spans["west"]),
            f"{len(west)} pins at y {span(west)} um; plan {span(spans['west'])} um, the upper half above the Hough banks",
            (f"y {span(west)} um", f"y {span(spans['west'])} um"))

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
            f"whole die on {', '.join(whole)}; plan {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]}",
            (f"whole die, {metals[0]} to {metals[-1]}" + (" and implant layers" if len(whole) > len(metals) else "")
             if metals else "none", f"{BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]}"))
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
# Tables of the integration notes
# ----------------------------------------------------------------------
# The pin, strap and chain tables are written from the views, and must be
# written again when the views change.
def check_tables():
    WORK.mkdir(parents=True, exist_ok=True)
    text, status = run([sys.executable, "scripts/pin_table.py", "--check", str(LEF), str(NOTES)], WORK / "pin_table.log")
    last = text.strip().splitlines()[-1] if text.strip() else f"exit {status}"
    verdict("layout", "pin table", status == 0, last,
            ("up to date" if status == 0 else "differs", "as the integration notes"))

    text, status = run([sys.executable, "scripts/chain_table.py", "--check", str(NETLIST), str(NOTES)],
                       WORK / "chain_table.log")
    chains = re.findall(r"^chain \d+: (\S+), (\d+) flops", text, re.M)
    faults = [line for line in text.splitlines() if line.startswith("FAIL")]
    last = text.strip().splitlines()[-1] if text.strip() else f"exit {status}"
    found = f"{len(chains)} chains, {sum(int(count) for clock, count in chains):,} flops"
    verdict("layout", "chain table", status == 0, f"{found} in {NETLIST.name}; {faults[:2] or last}",
            (found + ("" if status == 0 else ", differs"), "as the integration notes"))


# ----------------------------------------------------------------------
# Sign-off figures
# ----------------------------------------------------------------------
def signoff_run():
    """The latest sign-off run whose timing checks passed on this very layout, whole or partial. A run
    that failed elsewhere still serves, since only its timing figures are compared."""
    layout = digest(DEF) if DEF.is_file() else None
    gds = digest(GDS) if GDS.is_file() else None
    chosen = os.environ.get("READBACK_SIGNOFF")
    folders = [Path(chosen)] if chosen else sorted((BUILD / "signoff").glob("*/"), key=lambda path: path.stat().st_mtime)
    for folder in reversed(folders):
        try:
            report = json.loads((folder / "report.json").read_text())
        except (OSError, ValueError):
            continue
        inputs = report.get("inputs", {})
        checks = report.get("checks", {})
        stream = [value for name, value in inputs.items() if name.endswith(".gds")]
        if (layout in inputs.values() and all(value == gds for value in stream)
                and all(checks.get(name, {}).get("status") == "pass" for name in SIGNOFF_CHECKS)):
            return folder, report
    return None, {}


def signoff_references(folder, corner):
    """Sign-off's reference register of each clock with its arrival, and every register's arrival, in ps."""
    chosen, sinks = {}, {}
    for line in open(folder / "timing" / "func" / corner / "sta.tsv"):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "reference" and len(fields) >= 4:
            chosen[fields[1]] = (fields[2], float(fields[3]) * 1000)
        elif fields[0] == "sink" and len(fields) >= 4:
            sinks[fields[2]] = float(fields[3]) * 1000
    return chosen, sinks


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
        found = delays.get(port, {})
        budget = port_budget(entries, port, direction, found.get("clock", ""), periods)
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
            f"{folder.name if folder else 'none'} ({report.get('verdict', '-')}), the latest run that passed "
            f"{' and '.join(SIGNOFF_CHECKS)} on {DEF.name} as it stands")

    table, insertions, clock_pins = {}, [], []
    for corner in CORNERS:
        # The wrapper's neighbours are clocked at sign-off's own reference registers, and the hand-off
        # constraints must name registers that sign-off times at the same arrival.
        chosen, sinks = signoff_references(folder, corner) if folder else ({}, {})
        offsets = {clock: diff(sinks.get(pin), chosen[clock][1]) if clock in chosen else None
                   for clock, pin in references.items()}
        verdict("timing", f"reference pins {corner}",
                bool(offsets) and all(value is not None and abs(value) <= REFERENCE_TOLERANCE
                                      for value in offsets.values()),
                "; ".join(f"{clock}: hand-off {pin}, sign-off {chosen.get(clock, ('none',))[0]}, "
                          f"{fmt(offsets[clock], True)} ps in sign-off's timing" for clock, pin in references.items()))
        pins = {clock: chosen[clock][0] if clock in chosen else pin for clock, pin in references.items()}

        settings = WORK / f"settings_{corner}.tcl"
        settings.write_text(
            f"set corner {corner}\n"
            f"set clock_periods {{{' '.join(f'{name} {period}' for name, period in periods.items())}}}\n"
            f"set setup_uncertainty {uncertainty.get('setup')}\n"
            f"set hold_uncertainty {uncertainty.get('hold')}\n"
            f"set derate_early {derate.get('early')}\n"
            f"set derate_late {derate.get('late')}\n"
            f"set held_low {{{' '.join(held)}}}\n"
            f"set reference_pins {{{tcl_dict(pins.items())}}}\n")
        environment = {"READBACK_SETTINGS": str(settings), "READBACK_PORTS": str(WORK / "ports.tsv")}

        # Netlist and parasitics: the reference registers, and a figure of their own
        text, status = run(OPENROAD + ["scripts/readback_netlist.tcl"], WORK / f"netlist_{corner}.log",
                           dict(environment, READBACK_NETLIST=str(NETLIST), READBACK_SPEF=str(SPEF),
                                READBACK_SDC=str(SDC)))
        reference = {clock: (float(early), float(late)) for clock, early, late in records(text, "reference")}
        for clock, *figures in records(text, "clock_pin"):
            slews, arrivals = ([float(value) for value in pair if value not in ("none", "")]
                               for pair in (figures[:2], figures[2:]))
            clock_pins.append((clock, corner, span_ps(slews), span_ps(arrivals)))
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
    return rows, table, insertions, clock_pins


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
    rows, table, insertions, clock_pins = [], {}, [], []
    if "layout" in PARTS:
        check_gds(check_lef(plan))
        check_tables()
    if "timing" in PARTS:
        rows, table, insertions, clock_pins = check_timing(plan)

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
        if clock_pins:
            stream.write(rst_table(["Clock", "Corner", "Slew at the pin ps", "Arrival at the first cell ps"],
                                   clock_pins) + "\n")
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
