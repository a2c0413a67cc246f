#!/usr/bin/env python3
# ======================================================================
# mutate_seeder.py
# Mutants of the Hough seeder's clock gate enables
# ======================================================================

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SOURCE = os.path.join(ROOT, "rtl", "hough_seeder.sv")
RUNNER = os.path.join(ROOT, "tests", "unit", "run_seeder.sh")

NEXT_ENABLE = "(reset || fetch_arrive)"
HELD_ENABLE = "(reset || load)"

# name, text in the source, its replacement; each text occurs once
MUTANTS = [
    # next-hit gate
    ("next-hit gate shut outside reset", NEXT_ENABLE, "(reset)"),
    ("next-hit gate stuck shut", NEXT_ENABLE, "(1'b0)"),
    ("next-hit gate inverted", NEXT_ENABLE, "(!(reset || fetch_arrive))"),
    ("next-hit gate shut on the arrival", NEXT_ENABLE, "(reset || !fetch_arrive)"),
    ("next-hit gate a cycle early", NEXT_ENABLE, "(reset || fetch_mid)"),
    ("next-hit gate a cycle late", NEXT_ENABLE, "(reset || next_valid)"),

    # held-hit gate
    ("held-hit gate shut outside reset", HELD_ENABLE, "(reset)"),
    ("held-hit gate stuck shut", HELD_ENABLE, "(1'b0)"),
    ("held-hit gate inverted", HELD_ENABLE, "(!(reset || load))"),
    ("held-hit gate shut on the load", HELD_ENABLE, "(reset || !load)"),
    ("held-hit gate without back-to-back loads", HELD_ENABLE, "(reset || load && !issuing)"),
    ("held-hit gate a cycle before a back-to-back load", HELD_ENABLE,
     "(reset || next_valid && (!issuing || issue_index == 4'd14))"),
    ("held-hit gate on the arrival, a cycle before an idle load", HELD_ENABLE, "(reset || fetch_arrive)"),
    ("held-hit gate a cycle late", HELD_ENABLE, "(reset || issuing && issue_index == 4'd0)"),
]

# Mutants that only waste power: the gated registers have no reset and
# load only under their own condition, so an edge outside it changes
# nothing they hold. The unit test must pass on each.
POWER_ONLY = [
    ("next-hit gate always open", NEXT_ENABLE, "(1'b1)"),
    ("next-hit gate without reset", NEXT_ENABLE, "(fetch_arrive)"),
    ("next-hit gate open outside reset", NEXT_ENABLE, "(!reset || fetch_arrive)"),
    ("held-hit gate always open", HELD_ENABLE, "(1'b1)"),
    ("held-hit gate without reset", HELD_ENABLE, "(load)"),
    ("held-hit gate open outside reset", HELD_ENABLE, "(!reset || load)"),
    ("held-hit gate open while a hit waits", HELD_ENABLE, "(reset || next_valid)"),
]


# None when the bench does not build. The old binary is removed first, so
# that a failed build cannot run the one left by an earlier call.
def run(folder, source):
    binary = os.path.join(folder, "hough_seeder", "Vhough_seeder_tb")
    if os.path.exists(binary):
        os.remove(binary)
    result = subprocess.run(["bash", RUNNER, folder, source], capture_output=True, text=True)
    if not os.path.exists(binary):
        return None
    return result.returncode == 0 and result.stdout.rstrip().endswith("PASS")


def main():
    parser = argparse.ArgumentParser(description="Mutants of the Hough seeder's gate enables against the unit test")
    parser.add_argument("work", help="scratch folder for the mutants' builds")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    with open(SOURCE) as handle:
        original = handle.read()

    # the unit test passes on the design as it is
    if not run(os.path.join(arguments.work, "original"), SOURCE):
        print("FAIL: the unit test does not build or pass without a mutant")
        return 1
    print("original: passes", flush=True)

    survivors = 0
    wrong = 0
    for number, (name, text, replacement) in enumerate(MUTANTS + POWER_ONLY):
        if original.count(text) != 1:
            print(f"FAIL: mutant {number} ({name}) does not match the source once")
            return 1
        folder = os.path.join(arguments.work, f"mutant_{number:02d}")
        os.makedirs(folder, exist_ok=True)
        source = os.path.join(folder, "hough_seeder.sv")
        with open(source, "w") as handle:
            handle.write(original.replace(text, replacement))
        passed = run(folder, source)
        if passed is None:
            print(f"FAIL: mutant {number} ({name}) does not build")
            return 1
        caught = not passed
        if number < len(MUTANTS):
            survivors += not caught
            print(f"mutant {number:2d} {'caught  ' if caught else 'SURVIVED'} {name}", flush=True)
        else:
            wrong += caught
            print(f"mutant {number:2d} {'FAILED  ' if caught else 'passes  '} {name} (power only)", flush=True)

    print(f"{len(MUTANTS) - survivors} of {len(MUTANTS)} mutants caught, "
          f"{len(POWER_ONLY) - wrong} of {len(POWER_ONLY)} power-only mutants pass")
    return 1 if survivors or wrong else 0


if __name__ == "__main__":
    sys.exit(main())
