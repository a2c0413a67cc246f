#!/usr/bin/env python3
# ======================================================================
# scripts/busy_fractions.py
# Busy fractions of register groups on the workload
# ======================================================================
"""usage: busy_fractions.py --work DIR [--test NAME] [--jobs N] [--out TSV]

Builds the testbench with scripts/busy_monitor.sv as a second top in the
simulator, runs one test (workload by default) and writes the fraction of
clk cycles in which each register group loads or may load.
"""

import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description="Busy fractions on the bench")
    parser.add_argument("--work", required=True)
    parser.add_argument("--test", default="workload")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Build
    macros = sorted(str(p) for folder in ("cells", "macros") for p in (ROOT / "sim" / folder).glob("*.sv"))
    sources = macros + [str(ROOT / f) for f in design["files"]]
    sources += [str(ROOT / f) for f in design["bench"]["files"]]
    sources.append(str(ROOT / "scripts" / "busy_monitor.sv"))
    build = ["verilator", "--binary", "--timing", "--timescale", design["bench"]["timescale"],
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-UNOPTFLAT",
             "--Mdir", str(work / "obj"), "-o", "bench", "-j", str(args.jobs),
             "--x-initial", "unique", "--x-assign", "unique",
             "-I" + str(ROOT / "rtl"), "-I" + str(ROOT / "tb")] + sources
    log = work / "build.log"
    with open(log, "w") as out:
        if subprocess.run(build, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode:
            print(f"error: the build failed, see {log}", file=sys.stderr)
            return 1

    # Run
    plusargs = next(p for p in design["bench"]["plusargs"] if p.split()[0] == f"+test={args.test}")
    command = [str(work / "obj" / "bench"), "+verilator+seed+1", *plusargs.split(),
               "+cases=" + str(ROOT / design["bench"]["data"][0]) + "/"]
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (work / "run.log").write_text(run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    passed = any("PASS" in line for line in lines) and not any("FAIL" in line for line in lines)
    if run.returncode or not passed:
        print(f"error: the bench did not pass, see {work / 'run.log'}", file=sys.stderr)
        return 1

    # Fractions
    figures = {}
    rows = []
    for line in lines:
        if line.startswith("BUSY\t"):
            _, name, count, fraction, count_all, fraction_all = line.split("\t")
            rows.append((name, count, fraction, count_all, fraction_all))
        elif line.startswith("BUSY "):
            _, key, value = line.split()
            figures[key] = int(value)
        elif line.startswith("FIGURE"):
            print(line)
    if not rows or figures.get("cycles", 0) == 0:
        print("error: the monitor counted no cycle", file=sys.stderr)
        return 1
    for key, value in figures.items():
        print(f"{key:24s} {value}")
    text = "group\tsteady_cycles\tsteady\twhole_cycles\twhole\n"
    text += "".join("\t".join(row) + "\n" for row in rows)
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
