#!/usr/bin/env python3
# ======================================================================
# mutate_gates.py
# Mutants of the clock gate enables
# ======================================================================

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RUNNERS = {
    "config_regs": "run_axi.sh",
    "axi_core": "run_axi.sh",
    "event_control": "run_front.sh",
    "intake": "run_front.sh",
}

# unit, name, text in the source, its replacement, whether the ports can
# see it; each text occurs once. A gate whose registers have no reset
# gives an unseen mutant without its reset term. A stuck-open gate only
# costs power; the unit tests see it through their count of pulses while
# idle.
MUTANTS = [
    ("config_regs", "qxx gate without its write", "(write_qxx || reset)", "(reset)", True),
    ("config_regs", "qtt gate without its write", "(write_qtt || reset)", "(reset)", True),
    ("config_regs", "c0xx gate without its write", "(write_c0xx || reset)", "(reset)", True),
    ("config_regs", "c0tt gate without its write", "(write_c0tt || reset)", "(reset)", True),
    ("config_regs", "qxx gate without the reset", "(write_qxx || reset)", "(write_qxx)", True),
    ("config_regs", "qtt gate without the reset", "(write_qtt || reset)", "(write_qtt)", True),
    ("config_regs", "c0xx gate without the reset", "(write_c0xx || reset)", "(write_c0xx)", True),
    ("config_regs", "c0tt gate without the reset", "(write_c0tt || reset)", "(write_c0tt)", True),
    ("config_regs", "qtt gate opened by the qxx write",
     "assign write_qtt  = reg_write && reg_addr == QTT;",
     "assign write_qtt  = reg_write && reg_addr == QXX;", True),
    ("config_regs", "table word A gates without their write", "(write_a || reset)", "(reset)", True),
    ("config_regs", "table word B gates without their write", "(write_b || reset)", "(reset)", True),
    ("config_regs", "table word B gates opened by word A",
     "assign write_b = reg_write && reg_addr == LAYERS_A + 7'(2 * l + 1);",
     "assign write_b = reg_write && reg_addr == LAYERS_A + 7'(2 * l);", True),
    ("config_regs", "table word gates opened by the next row",
     "assign write_a = reg_write && reg_addr == LAYERS_A + 7'(2 * l);",
     "assign write_a = reg_write && reg_addr == LAYERS_A + 7'(2 * l + 2);", True),
    ("config_regs", "table word A gates without the reset", "(write_a || reset)", "(write_a)", False),
    ("config_regs", "qxx gate stuck open", "(write_qxx || reset)", "(1'b1)", False),
    ("axi_core", "request gate without the toggle", "(request_toggle != request_q || reset)", "(reset)", True),
    ("axi_core", "request gate without the reset", "(request_toggle != request_q || reset)",
     "(request_toggle != request_q)", False),
    ("axi_core", "decode gate without the request", "(request_q != decoded_q || reset)", "(reset)", True),
    ("axi_core", "decode gate without the reset", "(request_q != decoded_q || reset)",
     "(request_q != decoded_q)", False),
    ("axi_core", "commit gate without the open access", "(open_q || reset),\n    .test_enable (scan_en),\n    .gclk        (commit_clk)",
     "(reset),\n    .test_enable (scan_en),\n    .gclk        (commit_clk)", True),
    ("axi_core", "commit gate without the reset", "(open_q || reset),\n    .test_enable (scan_en),\n    .gclk        (commit_clk)",
     "(open_q),\n    .test_enable (scan_en),\n    .gclk        (commit_clk)", True),
    ("axi_core", "response gate without the open access", "(open_q || reset || axi_reset)",
     "(reset || axi_reset)", True),
    ("axi_core", "response gate without the core reset", "(open_q || reset || axi_reset)",
     "(open_q || axi_reset)", False),
    ("axi_core", "response gate without the AXI reset", "(open_q || reset || axi_reset)",
     "(open_q || reset)", False),
    ("axi_core", "open access taken as the request", "assign open_q = decoded_q != ack_q;",
     "assign open_q = request_q != decoded_q;", True),
    ("axi_core", "commit gate stuck open", "(open_q || reset),\n    .test_enable (scan_en),\n    .gclk        (commit_clk)",
     "(1'b1),\n    .test_enable (scan_en),\n    .gclk        (commit_clk)", False),
    ("event_control", "finish gate without the scan end", "(scan_state == SCAN_FINISH || reset)", "(reset)", True),
    ("event_control", "finish gate without the reset", "(scan_state == SCAN_FINISH || reset)",
     "(scan_state == SCAN_FINISH)", True),
    ("event_control", "finish gate a state early", "(scan_state == SCAN_FINISH || reset)",
     "(scan_state == SCAN_BANKS || reset)", True),
    ("event_control", "seed gate without the seed load", "(seed_state == SEED_LOAD || reset)", "(reset)", True),
    ("event_control", "seed gate a state late", "(seed_state == SEED_LOAD || reset)",
     "(seed_state == SEED_FIRE || reset)", True),
    ("event_control", "fire gate without the fire", "(seed_state == SEED_FIRE || reset),", "(reset),", True),
    ("event_control", "fire gate without the reset", "(seed_state == SEED_FIRE || reset),",
     "(seed_state == SEED_FIRE),", True),
    ("event_control", "seed gate without the reset", "(seed_state == SEED_LOAD || reset)",
     "(seed_state == SEED_LOAD)", False),
    ("event_control", "seed gate stuck open", "(seed_state == SEED_LOAD || reset)", "(1'b1)", False),
    ("intake", "stage 1 gate without ready", "(ready_q || reset)", "(reset)", True),
    ("intake", "stage 2 gate without the stage 1 valid", "(s1_valid || reset)", "(reset)", True),
    ("intake", "stage 3 gate without the stage 2 valid", "(s2_valid || reset)", "(reset)", True),
    ("intake", "stage 4 gate without the stage 3 valid", "(s3_valid || reset)", "(reset)", True),
    ("intake", "stage 5 gate without the stage 4 valid", "(s4_valid || reset)", "(reset)", True),
    ("intake", "stage 3 gate a stage late", "(s2_valid || reset)", "(s3_valid || reset)", True),
    ("intake", "stage 2 gate without the reset", "(s1_valid || reset)", "(s1_valid)", False),
    ("intake", "stage 2 gate stuck open", "(s1_valid || reset)", "(1'b1)", False),
]


def run(unit, folder, source):
    runner = os.path.join(ROOT, "tests", "unit", RUNNERS[unit])
    arguments = ["bash", runner, folder] + ([source] if source else [])
    result = subprocess.run(arguments, capture_output=True, text=True)
    return result.returncode == 0 and result.stdout.rstrip().endswith("PASS")


def main():
    parser = argparse.ArgumentParser(description="Mutants of the clock gate enables against the unit tests")
    parser.add_argument("work", help="scratch folder for the mutants' builds")
    parser.add_argument("--unit", choices=sorted(RUNNERS), help="mutate one unit only")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    mutants = [m for m in MUTANTS if arguments.unit in (None, m[0])]

    # both unit tests pass on the design as it is
    for runner in sorted({RUNNERS[m[0]] for m in mutants}):
        unit = next(u for u, r in RUNNERS.items() if r == runner)
        if not run(unit, os.path.join(arguments.work, "original_" + runner[:-3]), None):
            print(f"FAIL: {runner} does not pass without a mutant")
            return 1
        print(f"original: {runner} passes")

    missed = 0
    for number, (unit, name, text, replacement, seen) in enumerate(mutants):
        with open(os.path.join(ROOT, "rtl", unit + ".sv")) as handle:
            original = handle.read()
        if original.count(text) != 1:
            print(f"FAIL: mutant {number} ({name}) does not match the source once")
            return 1
        folder = os.path.join(arguments.work, f"mutant_{number:02d}")
        os.makedirs(folder, exist_ok=True)
        source = os.path.join(folder, unit + ".sv")
        with open(source, "w") as handle:
            handle.write(original.replace(text, replacement))
        caught = not run(unit, folder, source)
        if seen:
            missed += not caught
            verdict = "caught  " if caught else "SURVIVED"
        else:
            verdict = "caught  " if caught else "unseen  "
        print(f"mutant {number:2d} {verdict} {unit}: {name}", flush=True)

    functional = sum(m[4] for m in mutants)
    print(f"{functional - missed} of {functional} functional mutants caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
