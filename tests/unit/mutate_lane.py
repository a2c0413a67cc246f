#!/usr/bin/env python3
# ======================================================================
# mutate_lane.py
# Mutants of the lane's clock gate enables
# ======================================================================

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SOURCE = os.path.join(ROOT, "rtl", "kalman_lane.sv")
RUNNER = os.path.join(ROOT, "tests", "unit", "run_lane.sh")

FIRST_STAGE = "  assign stage_enable[1]    = rd0_en || reset;"
LATER_STAGES = "  assign stage_enable[17:2] = valid_q | {16{reset}};"

# Gates inside the multipliers, the nearest-slot search and the
# reciprocal: instance, enable port, stage
UNIT_GATES = [
    ("u_mul_xp", "enable", 3),
    ("u_mul_cxtp", "enable", 3),
    ("u_mul_cxx_partial", "enable", 3),
    ("u_nearest_slot", "distance_enable", 5),
    ("u_mul_cxxp", "enable", 5),
    ("u_nearest_slot", "compare_enable", 6),
    ("u_reciprocal", "normalize_enable", 8),
    ("u_reciprocal", "lookup_enable", 9),
    ("u_mul_k0", "enable", 11),
    ("u_mul_k1", "enable", 11),
    ("u_mul_u_plus", "enable", 11),
    ("u_mul_u_minus", "enable", 11),
    ("u_mul_cxxu", "enable", 14),
    ("u_mul_cxtu", "enable", 14),
    ("u_mul_cttu", "enable", 14),
    ("u_mul_x_plus", "enable", 14),
    ("u_mul_x_minus", "enable", 14),
    ("u_mul_t_plus", "enable", 14),
    ("u_mul_t_minus", "enable", 14),
    ("u_mul_dchi_plus", "enable", 14),
    ("u_mul_dchi_minus", "enable", 14),
]

# An enable held high only costs power: the gated registers then load the
# empty slot's data in a bubble, which no output reads. The same holds for
# the reset term, since no gated register of the lane has a reset, and for
# stage 1's own load condition behind its open gate. The test enable
# matters only in scan shift, which the netlist's scan simulation covers.
CAUGHT = "caught"
EQUIVALENT = "equivalent"


def later_stages(stage, term):
    """The stage 2 to 17 enables with one stage's flag replaced."""
    terms = [term if k == stage else f"valid_q[{k - 1}]" for k in range(17, 1, -1)]
    return f"  assign stage_enable[17:2] = {{{', '.join(terms)}}} | {{16{{reset}}}};"


def stage_mutants():
    mutants = [
        ("stage 1 enable stuck at 0", CAUGHT, [(FIRST_STAGE, "  assign stage_enable[1]    = 1'b0 || reset;")]),
        ("stage 1 enable stuck at 1", EQUIVALENT, [(FIRST_STAGE, "  assign stage_enable[1]    = 1'b1 || reset;")]),
        ("stage 1 enable a stage late (valid_q[1])", CAUGHT,
         [(FIRST_STAGE, "  assign stage_enable[1]    = valid_q[1] || reset;")]),
    ]
    for stage in range(2, 18):
        late = "wr0_en" if stage == 17 else f"valid_q[{stage}]"
        early = "issue" if stage == 2 else f"valid_q[{stage - 2}]"
        mutants += [
            (f"stage {stage} enable stuck at 0", CAUGHT, [(LATER_STAGES, later_stages(stage, "1'b0"))]),
            (f"stage {stage} enable stuck at 1", EQUIVALENT, [(LATER_STAGES, later_stages(stage, "1'b1"))]),
            (f"stage {stage} enable a stage late ({late})", CAUGHT, [(LATER_STAGES, later_stages(stage, late))]),
            (f"stage {stage} enable a stage early ({early})", CAUGHT, [(LATER_STAGES, later_stages(stage, early))]),
        ]
    return mutants


def unit_gate_mutants(source):
    mutants = []
    for instance, port, stage in UNIT_GATES:
        match = re.search(rf" {instance} \(\n(?:    \.\w+\s*\(.*\),\n)*?    \.{port}\s*\(stage_enable\[{stage}\]\),\n",
                          source)
        text = match.group(0)
        for name, replacement in (("stuck at 0", "reset"), ("a stage late", f"stage_enable[{stage + 1}]")):
            mutants.append((f"{instance} {port} {name}", CAUGHT,
                            [(text, text.replace(f"(stage_enable[{stage}])", f"({replacement})"))]))
    return mutants


def extra_mutants():
    return [
        ("reset term dropped from every enable", EQUIVALENT,
         [(FIRST_STAGE, "  assign stage_enable[1]    = rd0_en;"),
          (LATER_STAGES, "  assign stage_enable[17:2] = valid_q;")]),
        ("stage 1 load condition dropped", EQUIVALENT,
         [("    if (issue) begin\n      s1_entry", "    if (1'b1) begin\n      s1_entry")]),
        ("stage gates' test enable tied low", EQUIVALENT,
         [("      .enable      (stage_enable[k]),\n      .test_enable (scan_en),",
           "      .enable      (stage_enable[k]),\n      .test_enable (1'b0),")]),
    ]


def run(folder, source, parts, fits=300):
    environment = dict(os.environ, PARTS=parts, FITS=str(fits))
    result = subprocess.run(["bash", RUNNER, folder, source], capture_output=True, text=True, env=environment)
    return result.returncode == 0 and result.stdout.rstrip().endswith("PASS")


def main():
    parser = argparse.ArgumentParser(description="Mutants of the lane's gate enables against its unit bench")
    parser.add_argument("work", help="scratch folder for the mutants' builds")
    parser.add_argument("--only", help="run the mutants whose name contains this text")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    with open(SOURCE) as handle:
        original = handle.read()

    # the unit bench passes on the design as it is
    if not run(os.path.join(arguments.work, "original"), SOURCE, "tables steps fits directed"):
        print("FAIL: the unit bench does not pass without a mutant")
        return 1
    print("original: passes")

    mutants = stage_mutants() + unit_gate_mutants(original) + extra_mutants()
    if arguments.only:
        mutants = [mutant for mutant in mutants if arguments.only in mutant[0]]

    # A mutant is run on the directed fits first, and only when it passes
    # them on the model's steps and 100 random fits at each entry count.
    # The table part is left out, since no mutant reaches the reciprocal's
    # data path.
    unexpected = 0
    tally = {CAUGHT: 0, EQUIVALENT: 0}
    for number, (name, expected, edits) in enumerate(mutants):
        text = original
        for old, new in edits:
            if text.count(old) != 1:
                print(f"FAIL: mutant {number} ({name}) does not match the source once")
                return 1
            text = text.replace(old, new)
        folder = os.path.join(arguments.work, f"mutant_{number:03d}")
        os.makedirs(folder, exist_ok=True)
        source = os.path.join(folder, "kalman_lane.sv")
        with open(source, "w") as handle:
            handle.write(text)
        if not run(folder, source, "directed"):
            outcome = "caught by the directed fits"
            caught = True
        elif not run(folder, source, "steps fits", fits=100):
            outcome = "caught by the random fits"
            caught = True
        else:
            outcome = "survived"
            caught = False
        tally[CAUGHT if caught else EQUIVALENT] += 1
        wrong = caught != (expected == CAUGHT)
        unexpected += wrong
        print(f"mutant {number:3d} {'UNEXPECTED ' if wrong else ''}{outcome:28s} {name} ({expected})")

    print(f"{tally[CAUGHT]} of {len(mutants)} mutants caught, {tally[EQUIVALENT]} survived, "
          f"{unexpected} against expectation")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
