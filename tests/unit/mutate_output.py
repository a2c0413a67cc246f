#!/usr/bin/env python3
# ======================================================================
# mutate_output.py
# Mutants of the track output's record filter and clock gates
# ======================================================================

import argparse
import concurrent.futures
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

    # clock gate enables, each term lost or inverted
    ("slot gates shut outside reset",
     "(reset || (push_window && write_q == 3'(i)))",
     "(reset)"),
    ("slot gate of the wrong slot",
     "(reset || (push_window && write_q == 3'(i)))",
     "(reset || (push_window && write_q != 3'(i)))"),
    ("push window without the read in flight",
     "assign push_window = inflight_q || decide_q;",
     "assign push_window = decide_q;"),
    ("push window without the decision",
     "assign push_window = inflight_q || decide_q;",
     "assign push_window = inflight_q;"),
    ("head gate without the stored records",
     "(reset || push_window || !stored_empty)",
     "(reset || push_window)"),
    ("head gate without the push window",
     "(reset || push_window || !stored_empty)",
     "(reset || !stored_empty)"),
    ("head gate on an empty store",
     "(reset || push_window || !stored_empty)",
     "(reset || push_window || stored_empty)"),
    ("filter gate without the read in flight",
     "(reset || inflight_q || checking_q)",
     "(reset || checking_q)"),
    ("filter gate without the compare",
     "(reset || inflight_q || checking_q)",
     "(reset || inflight_q)"),
]

# Mutants that only waste power: the gated registers have no reset, so the
# reset term changes nothing they hold, and an enable stuck at 1 clocks
# them on every edge. The unit test must pass on each.
POWER_ONLY = [
    ("slot gates always open",
     "(reset || (push_window && write_q == 3'(i)))",
     "(1'b1)"),
    ("slot gates without reset",
     "(reset || (push_window && write_q == 3'(i)))",
     "((push_window && write_q == 3'(i)))"),
    ("head gate always open",
     "(reset || push_window || !stored_empty)",
     "(1'b1)"),
    ("head gate without reset",
     "(reset || push_window || !stored_empty)",
     "(push_window || !stored_empty)"),
    ("filter gate always open",
     "(reset || inflight_q || checking_q)",
     "(1'b1)"),
    ("filter gate without reset",
     "(reset || inflight_q || checking_q)",
     "(inflight_q || checking_q)"),
]


def run(folder, source):
    result = subprocess.run(["bash", RUNNER, folder, source], capture_output=True, text=True)
    return result.returncode == 0 and result.stdout.rstrip().endswith("PASS")


def main():
    parser = argparse.ArgumentParser(description="Mutants of the record filter and clock gates against the unit test")
    parser.add_argument("work", help="scratch folder for the mutants' builds")
    parser.add_argument("--first", type=int, default=0, help="number of the first mutant to run")
    parser.add_argument("--parallel", type=int, default=1, help="mutants run side by side, one thread each")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    if arguments.parallel > 1:
        os.environ["JOBS"] = "1"
    with open(SOURCE) as handle:
        original = handle.read()

    # the unit test passes on the design as it is
    if not run(os.path.join(arguments.work, "original"), SOURCE):
        print("FAIL: the unit test does not pass without a mutant")
        return 1
    print("original: passes")

    chosen = list(enumerate(MUTANTS + POWER_ONLY))[arguments.first:]
    sources = {}
    for number, (name, text, replacement) in chosen:
        if original.count(text) != 1:
            print(f"FAIL: mutant {number} ({name}) does not match the source once")
            return 1
        folder = os.path.join(arguments.work, f"mutant_{number:02d}")
        os.makedirs(folder, exist_ok=True)
        sources[number] = (folder, os.path.join(folder, "track_output.sv"))
        with open(sources[number][1], "w") as handle:
            handle.write(original.replace(text, replacement))

    with concurrent.futures.ThreadPoolExecutor(arguments.parallel) as pool:
        passed = dict(zip(sources, pool.map(lambda number: run(*sources[number]), sources)))

    survivors = 0
    wrong = 0
    for number, (name, text, replacement) in chosen:
        caught = not passed[number]
        if number < len(MUTANTS):
            survivors += not caught
            print(f"mutant {number:2d} {'caught  ' if caught else 'SURVIVED'} {name}")
        else:
            wrong += caught
            print(f"mutant {number:2d} {'FAILED  ' if caught else 'passes  '} {name} (power only)")

    functional = sum(number < len(MUTANTS) for number, _ in chosen)
    print(f"{functional - survivors} of {functional} mutants caught, "
          f"{len(chosen) - functional - wrong} of {len(chosen) - functional} power-only mutants pass")
    return 1 if survivors or wrong else 0


if __name__ == "__main__":
    sys.exit(main())
