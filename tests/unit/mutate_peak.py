#!/usr/bin/env python3
# ======================================================================
# mutate_peak.py
# Mutants of the peak finder's clock gate enables
# ======================================================================

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SOURCE = os.path.join(ROOT, "rtl", "peak_finder.sv")
BENCH = os.path.join(ROOT, "tests", "unit", "peak_finder_tb.sv")
VECTORS = os.path.join(ROOT, "tests", "unit", "peak_vectors.py")
SEEDS = (1, 2, 3)

# name, text in the source, its replacement; each text occurs once
MUTANTS = [
    ("row gate shut outside reset",
     "    .enable      (reset || active),\n",
     "    .enable      (reset),\n"),
    ("queue gate without the active scan",
     "(reset || active || scan_done)",
     "(reset || scan_done)"),
    ("queue gate without scan_done",
     "(reset || active || scan_done)",
     "(reset || active)"),
    ("queue gate on the idle unit",
     "(reset || active || scan_done)",
     "(reset || !active || scan_done)"),
]

# Mutants that only waste power: the gated registers have no reset, so the
# reset term changes nothing they hold, and an enable stuck at 1 clocks
# them on every edge. The unit test must pass on each.
POWER_ONLY = [
    ("row gate always open",
     "    .enable      (reset || active),\n",
     "    .enable      (1'b1),\n"),
    ("row gate without reset",
     "    .enable      (reset || active),\n",
     "    .enable      (active),\n"),
    ("queue gate always open",
     "(reset || active || scan_done)",
     "(1'b1)"),
    ("queue gate without reset",
     "(reset || active || scan_done)",
     "(active || scan_done)"),
]


def run(folder, source, vectors):
    os.makedirs(folder, exist_ok=True)
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
         "-j", os.environ.get("JOBS", "3"), "-Mdir", os.path.join(folder, "obj"), "--top-module", "peak_finder_tb",
         os.path.join(ROOT, "sim", "cells", "ICGx1_ASAP7_75t_R.sv"), os.path.join(ROOT, "rtl", "clock_gate.sv"),
         source, BENCH],
        capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout[-2000:] + build.stderr[-2000:])
        return False
    for seed, path in zip(SEEDS, vectors):
        result = subprocess.run([os.path.join(folder, "obj", "Vpeak_finder_tb"), f"+vectors={path}", f"+seed={seed}"],
                                capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
        if result.returncode != 0 or not lines or lines[-1] != "PASS":
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Mutants of the peak finder's gate enables against the unit test")
    parser.add_argument("work", help="scratch folder for the mutants' builds")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    with open(SOURCE) as handle:
        original = handle.read()

    vectors = []
    for seed in SEEDS:
        path = os.path.join(arguments.work, f"peak_vectors_{seed}.txt")
        subprocess.run([sys.executable, VECTORS, path, "--seed", str(seed)], check=True)
        vectors.append(path)

    # the unit test passes on the design as it is
    if not run(os.path.join(arguments.work, "original"), SOURCE, vectors):
        print("FAIL: the unit test does not pass without a mutant")
        return 1
    print("original: passes")

    survivors = 0
    wrong = 0
    for number, (name, text, replacement) in enumerate(MUTANTS + POWER_ONLY):
        if original.count(text) != 1:
            print(f"FAIL: mutant {number} ({name}) does not match the source once")
            return 1
        folder = os.path.join(arguments.work, f"mutant_{number:02d}")
        os.makedirs(folder, exist_ok=True)
        source = os.path.join(folder, "peak_finder.sv")
        with open(source, "w") as handle:
            handle.write(original.replace(text, replacement))
        caught = not run(folder, source, vectors)
        if number < len(MUTANTS):
            survivors += not caught
            print(f"mutant {number:2d} {'caught  ' if caught else 'SURVIVED'} {name}")
        else:
            wrong += caught
            print(f"mutant {number:2d} {'FAILED  ' if caught else 'passes  '} {name} (power only)")

    print(f"{len(MUTANTS) - survivors} of {len(MUTANTS)} mutants caught, "
          f"{len(POWER_ONLY) - wrong} of {len(POWER_ONLY)} power-only mutants pass")
    return 1 if survivors or wrong else 0


if __name__ == "__main__":
    sys.exit(main())
