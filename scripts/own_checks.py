#!/usr/bin/env python3
# ======================================================================
# scripts/own_checks.py
# Targets that the sign-off command leaves out
# ======================================================================
"""Usage: own_checks.py [RESULTS]

Runs the floorplan, layout and drop checks on the latest layout and writes
one line a check to RESULTS (build/own-checks/results.txt). These variables
replace the inputs, which is how each check is seen to fail:
OWN_FLOORPLAN_DEF, OWN_LAYOUT_DEF, OWN_MACRO_LIBS, OWN_SPEC."""

import hashlib
import json
import os
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / os.environ.get("BUILD_DIR", "build")
WORK = Path(os.environ.get("OWN_WORK", BUILD / "own-checks" / "work"))
THREADS = os.environ.get("THREADS", "4")
OPENROAD = shlex.split(os.environ.get("OPENROAD_CMD", f"openroad -no_init -no_splash -threads {THREADS} -exit"))

SIGNOFF_CONFIG = ROOT / "signoff" / "tubeworm_kf.toml"
SPEC = Path(os.environ.get("OWN_SPEC", ROOT / "doc" / "spec.rst"))

# The power session writes the loads that the drop session reads.
EXPECTED = {
    "own_floorplan.tcl": ["outline_aspect", "start_utilization"],
    "own_layout.tcl": ["slvt_share", "candidate_file_gating", "readout_depth"],
    "own_power.tcl": [],
    "own_ir.tcl": ["ir_drop_VDD", "ir_drop_VSS"],
}
POWER_FILES = ["instance_power.tsv", "resistance.tcl", "power_source.txt"]


def latest_layout():
    for stage in ("final", "route", "place"):
        path = BUILD / stage / "tubeworm_kf.def"
        if path.is_file() and path.stat().st_size:
            return stage, path
    return None, None


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def signoff_drop(layout):
    """Sign-off's drop figures from its latest run that judged the drop, and its cell power table
    where that run read this very layout."""
    runs = []
    for report in (BUILD / "signoff").glob("*/report.json"):
        try:
            content = json.loads(report.read_text())
        except (OSError, ValueError):
            continue
        if "ir" in content.get("checks", {}):
            runs.append((report.stat().st_mtime, report.parent, content))
    if not runs:
        return {}, None
    _, folder, content = max(runs, key=lambda run: run[0])
    same = bool(layout) and digest(layout) in [value for name, value in content.get("inputs", {}).items()
                                                if name.endswith(".def")]
    where = f"sign-off {folder.name}" + ("" if same else " on another layout")
    figures = {item["name"].split("/")[-1]: f"{where} at 1.5 mW a macro: {item.get('text', '')}"
               for item in content["checks"]["ir"].get("items", [])}
    table = folder / "power" / "instances.tsv"
    return figures, table if same and table.is_file() else None


def write_feeds():
    """The sign-off configuration's feed points of each supply, one line each."""
    sources = {}
    if SIGNOFF_CONFIG.is_file():
        sources = tomllib.loads(SIGNOFF_CONFIG.read_text()).get("power", {}).get("sources", {})
    for net in ("VDD", "VSS"):
        feeds = WORK / f"{net}.feeds"
        feeds.unlink(missing_ok=True)
        if sources.get(net):
            feeds.write_text("".join(f"{layer} {x} {y}\n" for layer, x, y in sources[net]))


def spec_gating():
    """Flops and gated flops by unit from the specification's table of gates by unit."""
    lines = SPEC.read_text().splitlines() if SPEC.is_file() else []
    header = next((index for index, line in enumerate(lines)
                   if line.split()[:2] == ["Unit", "Gates"] and line.split()[-3:] == ["Flops", "Gated", "Share"]), None)
    if header is None:
        return {}
    units = {}
    for line in lines[header + 2:]:
        if line.startswith("="):
            break
        fields = line.split()
        if not fields or line[0].isspace():
            continue
        units[fields[0]] = (int(fields[-3].replace(",", "")), int(fields[-2].replace(",", "")))
    return units


def gating_share(rows):
    """The layout's gated flops by unit against the specification's table."""
    table = spec_gating()
    if not table or "Total" not in table:
        return "-", "table 15.6", "FAIL", f"no table of gates by unit in {SPEC}"
    if not rows:
        return "-", "table 15.6", "FAIL", "no gated flops by unit from the layout"
    layout = {unit.removeprefix("u_"): (int(flops), int(gated)) for unit, gated, flops, _ in rows}
    layout["Total"] = tuple(sum(values) for values in zip(*layout.values()))
    wrong = [f"{unit} {layout.get(unit, (0, 0))[1]} of {layout.get(unit, (0, 0))[0]}, table {gated} of {flops}"
             for unit, (flops, gated) in table.items() if layout.get(unit) != (flops, gated)]
    wrong += [f"{unit} not in the table" for unit in layout if unit not in table]
    flops, gated = layout["Total"]
    figure = f"{100.0 * gated / flops:.1f}%" if flops else "-"
    detail = f"{gated} of {flops} flops gated; " + ("every unit as the table" if not wrong else "; ".join(wrong))
    return figure, "table 15.6, by unit", "FAIL" if wrong else "PASS", detail


def run(script, environment, log):
    with open(log, "w") as stream:
        done = subprocess.run(OPENROAD + [str(ROOT / "scripts" / script)], cwd=ROOT, env=environment,
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        stream.write(done.stdout)
    found = {}
    for line in done.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "check" and len(fields) == 6:
            found[fields[1]] = fields[2:]
    return found, done.returncode


def main(results):
    WORK.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    stage, layout = latest_layout()
    floorplan = BUILD / "floorplan" / "tubeworm_kf.def"

    environment = dict(os.environ)
    environment.setdefault("OWN_FLOORPLAN_DEF", str(floorplan))
    environment.setdefault("OWN_LAYOUT_DEF", str(layout or ""))
    environment.setdefault("OWN_ROUTED", "1" if stage in ("final", "route") else "0")
    environment["OWN_SDC"] = " ".join(design["flow"]["sdc"])
    environment["OWN_WORK"] = str(WORK)
    drops, cell_power = signoff_drop(environment["OWN_LAYOUT_DEF"])
    if cell_power:
        environment.setdefault("OWN_CELL_POWER", str(cell_power))
    print(f"layout: {environment['OWN_LAYOUT_DEF'] or 'none'}, floorplan: {environment['OWN_FLOORPLAN_DEF']}")

    write_feeds()
    for name in POWER_FILES:
        (WORK / name).unlink(missing_ok=True)

    lines = []
    power_status = 0
    for script, names in EXPECTED.items():
        inputs = [environment["OWN_FLOORPLAN_DEF"] if script == "own_floorplan.tcl" else environment["OWN_LAYOUT_DEF"]]
        missing = [path for path in inputs if not path or not Path(path).is_file()]
        log = WORK / f"{Path(script).stem}.log"
        if script == "own_ir.tcl" and power_status:
            missing = [f"instance power (own_power.tcl exit {power_status}, log {WORK / 'own_power.log'})"]
        found, status = ({}, None) if missing else run(script, environment, log)
        if script == "own_power.tcl":
            power_status = 1 if missing else status
        for name in names:
            if name in found:
                figure, limit, verdict, detail = found[name]
                if name.startswith("ir_drop_"):
                    detail += f"; {drops.get(name[len('ir_drop_'):], 'no sign-off drop report')}"
            elif missing:
                figure, limit, verdict, detail = "-", "-", "FAIL", f"no input {missing[0] or 'layout'}"
            else:
                figure, limit, verdict, detail = "-", "-", "FAIL", f"did not run (exit {status}), log {log}"
            lines.append((name, figure, limit, verdict, detail))

    # Gated share by unit, against the specification
    layout_log = WORK / "own_layout.log"
    gating = [line.split("\t")[1:] for line in layout_log.read_text().splitlines()
              if line.startswith("gating\t")] if layout_log.is_file() else []
    lines.append(("gating_share", *gating_share(gating)))

    results.parent.mkdir(parents=True, exist_ok=True)
    with open(results.parent / "gating_by_unit.txt", "w") as stream:
        stream.write("{:<20} {:>7} {:>7} {:>7}\n".format("unit", "gated", "flops", "share"))
        for row in gating:
            stream.write("{:<20} {:>7} {:>7} {:>7}\n".format(*row))
    print(f"gated flops by unit: {results.parent / 'gating_by_unit.txt'}")

    with open(results, "w") as stream:
        for line in lines:
            stream.write("{:<22} {:<10} {:<28} {:<5} {}\n".format(*line))
    print(results.read_text(), end="")

    failed = sum(line[3] != "PASS" for line in lines)
    print(f"own checks: {len(lines) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(Path(sys.argv[1]) if len(sys.argv) > 1 else BUILD / "own-checks" / "results.txt"))
