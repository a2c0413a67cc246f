#!/usr/bin/env python3
# ======================================================================
# mutate_output.py
# Mutants of the track output's record filter
# ======================================================================

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SOURCE = os.path.join(ROOT, "rtl", "track_output.sv")
RUNNER = os.path.join(ROOT, "tests", "unit", "run_output.sh")

# name, text in the source, its replacement; each text occurs once
MUTANTS = [
    ("hold condition inverted",
     "assign hold_up      = arrived_done && sent_any_q;",
     "assign hold_up      = arrived_done && !sent_any_q;"),
    ("send condition inverted",
     "assign checked_push = decide_q && !equal_q;",
     "assign checked_push = decide_q && equal_q;"),
    ("DEAD taken for DONE",
     "assign arrived_done = inflight_q && rd1_data[101:100] == DONE;",
     "assign arrived_done = inflight_q && rd1_data[101];"),
    ("compare bit 32 stuck",
     "end else if (reread_q && fields == key_q) begin",
     "end else if (reread_q && {fields[46:33], 1'b0, fields[31:0]} == {key_q[46:33], 1'b0, key_q[31:0]}) begin"),
    ("compare bit 0 stuck",
     "end else if (reread_q && fields == key_q) begin",
     "end else if (reread_q && fields[46:1] == key_q[46:1]) begin"),
    ("equal flag kept from the last entry",
     "      equal_q       <= 1'b0;",
     "      equal_q       <= equal_q;"),
    ("lowest entry bound one too high",
     "lowest[e] = pool[e] && (pool & ((E'(1) << e) - E'(1))) == '0;",
     "lowest[e] = pool[e] && (pool & ((E'(1) << (e + 1)) - E'(1))) == '0;"),
    ("first sender read twice",
     "if (sent_any_q && push_entry == 5'(e)) begin",
     "if (push_entry == 5'(e)) begin"),
    ("first sender overwritten",
     "if ((direct_push || checked_push) && !sent_any_q) begin",
     "if (direct_push || checked_push) begin"),
    ("next read a cycle early",
     "assign issue       = reading_q && !reread && (!checking_q || decide_q)",
     "assign issue       = reading_q && !reread && (!checking_q || reread_last_q)"),
    ("held record not counted in the FIFO",
     "&& 4'(held) + 4'(inflight_q || checking_q) < 4'(DEPTH);",
     "&& 4'(held) + 4'(inflight_q) < 4'(DEPTH);"),
    ("debug read over a re-read",
     "assign debug_issue = cand_read_request && !issue && !reread && !debug_inflight_q;",
     "assign debug_issue = cand_read_request && !issue && !debug_inflight_q;"),
    ("read-out ends before the last compare",
     "readout_done  <= (inflight_last_q && !hold_up) || (decide_q && check_last_q);",
     "readout_done  <= inflight_last_q || (decide_q && check_last_q);"),
    ("sent entries kept from the last read-out",
     "        sent_any_q <= 1'b0;\n        rest_q     <= '0;\n      end else",
     "        sent_any_q <= sent_any_q;\n        rest_q     <= rest_q;\n      end else"),
    ("lost reset of the compare state",
     "      checking_q    <= 1'b0;\n      more_q        <= 1'b0;\n",
     ""),
    ("lost reset of the decision",
     "      decide_q      <= 1'b0;\n      readout_done  <= 1'b0;\n",
     "      readout_done  <= 1'b0;\n"),
]


def run(folder, source):
    result = subprocess.run(["bash", RUNNER, folder, source], capture_output=True, text=True)
    return result.returncode == 0 and result.stdout.rstrip().endswith("PASS")


def main():
    parser = argparse.ArgumentParser(description="Mutants of the record filter against the unit test")
    parser.add_argument("work", help="scratch folder for the mutants' builds")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    with open(SOURCE) as handle:
        original = handle.read()

    # the unit test passes on the design as it is
    if not run(os.path.join(arguments.work, "original"), SOURCE):
        print("FAIL: the unit test does not pass without a mutant")
        return 1
    print("original: passes")

    survivors = 0
    for number, (name, text, replacement) in enumerate(MUTANTS):
        if original.count(text) != 1:
            print(f"FAIL: mutant {number} ({name}) does not match the source once")
            return 1
        folder = os.path.join(arguments.work, f"mutant_{number:02d}")
        os.makedirs(folder, exist_ok=True)
        source = os.path.join(folder, "track_output.sv")
        with open(source, "w") as handle:
            handle.write(original.replace(text, replacement))
        caught = not run(folder, source)
        survivors += not caught
        print(f"mutant {number:2d} {'caught  ' if caught else 'SURVIVED'} {name}")

    print(f"{len(MUTANTS) - survivors} of {len(MUTANTS)} mutants caught")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
