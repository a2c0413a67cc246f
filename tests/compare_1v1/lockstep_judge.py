#!/usr/bin/env python3
# ======================================================================
# lockstep_judge.py
# Verdict of the lockstep runs of release 1.1 and 2.0
# ======================================================================
"""Gather the lockstep runs: the first cycle in which each register of
release 2.0 differs from release 1.1's, over all runs, by unit.

usage: lockstep_judge.py UNPROVED_TSV LOG...

The verdict fails when a run did not end with the bench's pass line, when
an output differs in any cycle, or when a register that the comparison
proved differs in any run. For each unproved register the first cycle
and the number of cycles in which it differs are given.
"""

import fnmatch
import re
import sys

LINE = re.compile(r"^lockstep: (proved|unproved) (u_(\w+?)\.(\S+)) (-?\d+) (\d+)$")
OUTPUTS = re.compile(r"^lockstep: outputs differ in (\d+) cycles of (\d+)$")


def main(expected_path, logs):
    causes = []
    for line in open(expected_path):
        if line.strip() and not line.startswith("#"):
            causes.append(line.rstrip("\n").split("\t")[:3])

    failures = []
    first = {}
    kinds = {}
    counts = {}
    total_cycles = 0
    for log in logs:
        text = open(log).read()
        if "BENCH PASS" not in text:
            failures.append(f"{log}: the bench did not pass")
        outputs = OUTPUTS.search(text, re.M) or re.search(OUTPUTS.pattern, text, re.M)
        if not outputs:
            failures.append(f"{log}: no lockstep summary")
        else:
            total_cycles += int(outputs.group(2))
            if int(outputs.group(1)):
                failures.append(f"{log}: outputs differ in {outputs.group(1)} cycles")
        for match in re.finditer(LINE.pattern, text, re.M):
            kind, name, cycle = match.group(1), match.group(2), int(match.group(5))
            kinds[name] = (kind, match.group(3), match.group(4))
            counts[name] = counts.get(name, 0) + int(match.group(6))
            if cycle >= 0 and (name not in first or cycle < first[name][0]):
                first[name] = (cycle, log)

    units = {}
    for name, (kind, unit, group) in kinds.items():
        row = units.setdefault(unit, {"proved": 0, "proved_seen": 0, "unproved": 0, "unproved_seen": 0})
        row[kind] += 1
        if name in first:
            row[kind + "_seen"] += 1
            if kind == "proved":
                failures.append(f"{name} was proved and differs at cycle {first[name][0]} ({first[name][1]})")

    rule = "-" * 72
    print(f"{'unit':<16} {'proved':>7} {'differ':>7} {'unproved':>9} {'differ':>7} {'never':>7}")
    print(rule)
    for unit in sorted(units):
        row = units[unit]
        print(f"{unit:<16} {row['proved']:>7} {row['proved_seen']:>7} {row['unproved']:>9} "
              f"{row['unproved_seen']:>7} {row['unproved'] - row['unproved_seen']:>7}")
    print()
    print(f"{'unproved register':<44} {'cause':<10} {'first':>8} {'cycles':>9}  of {total_cycles}")
    print(rule)
    for name in sorted(kinds):
        kind, unit, group = kinds[name]
        if kind != "unproved":
            continue
        cause = next((c for u, p, c in causes if u == unit and fnmatch.fnmatchcase(group, p)), "?")
        seen = str(first[name][0]) if name in first else "never"
        print(f"{name:<44} {cause:<10} {seen:>8} {counts[name]:>9}")
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2:]))
