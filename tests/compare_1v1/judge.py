#!/usr/bin/env python3
# ======================================================================
# judge.py
# Unproved registers of the comparison against the expected list
# ======================================================================
"""Group the points that differ in each unit's comparison into registers,
hold them to the list of registers that are expected to differ, and write
the table by unit.

usage: judge.py COMPARE_DIR EXPECTED_TSV UNIT...

A unit fails when its comparison left points undecided or listed fewer
points than it counted, when the second job lists other points, or when
a register outside the expected list differs. An expected register that
is now proved is reported, not failed.
"""

import fnmatch
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^\s+DFF\S+\s+\\?(\S+?)(\$_\w+_)?\s+\($", re.M)
POINT = re.compile(r"^(?P<name>.*?)(\$_\w+_)?:(?P<pin>\w+)$")


def register_group(name):
    """Register name without its last bit index (s2_x[3] -> s2_x)."""
    return re.sub(r"\[\d+\]$", "", name)


def read_expected(path):
    expected = []
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        unit, pattern, cause = line.rstrip("\n").split("\t")[:3]
        expected.append((unit, pattern, cause))
    return expected


def main(compare_dir, expected_path, units):
    expected = read_expected(expected_path)
    failures = []
    rows = []
    groups_out = []
    for unit in units:
        work = Path(compare_dir) / unit
        summary_path = work / "summary.txt"
        if not summary_path.exists():
            failures.append(f"{unit}: no result of the comparison")
            continue
        summary = dict(line.split(" ", 1) for line in summary_path.read_text().splitlines())
        listed = int(summary["points_listed"])
        counted = int(summary["points_differ"])
        if summary["decided"].strip() != "yes" or listed != counted:
            failures.append(f"{unit}: comparison undecided or list incomplete "
                            f"({listed} of {counted} points listed)")

        netlist = (work / "in" / "candidate.v").read_text()
        flop_count = len(FLOP.findall(netlist))
        enables = (work / "load_enables.txt").read_text().splitlines()[-1]
        gated = int(re.search(r"enables of (\d+) flops", enables).group(1))

        differing = {}
        for line in (work / "differs.txt").read_text().splitlines():
            kind, point = line.split(" ", 1)
            match = POINT.match(point)
            if match and match.group("pin") == "data":
                group = register_group(match.group("name"))
            else:
                group = f"point {point}"
            differing[group] = differing.get(group, 0) + 1

        unproved = 0
        for group, bits in sorted(differing.items()):
            causes = [cause for u, pattern, cause in expected
                      if u == unit and fnmatch.fnmatchcase(group, pattern)]
            if causes:
                unproved += bits
                groups_out.append(f"{unit:<16} {group:<32} {bits:>5}  {causes[0]}")
            else:
                failures.append(f"{unit}: {group} differs ({bits} points) and is not expected to")
                groups_out.append(f"{unit:<16} {group:<32} {bits:>5}  UNEXPECTED")
        for u, pattern, cause in expected:
            if u == unit and not any(fnmatch.fnmatchcase(group, pattern) for group in differing):
                groups_out.append(f"{unit:<16} {pattern:<32} {0:>5}  expected to differ, proved")
        cross = summary.get("cross_check", "not run").strip()
        if cross.startswith("disagrees"):
            failures.append(f"{unit}: the cross-check {cross}")
        rows.append((unit, flop_count, gated, flop_count - unproved, unproved, cross))

    rule = "-" * 72
    print(f"{'unit':<16} {'flops':>7} {'gated':>7} {'proved':>7} {'unproved':>9}  cross-check")
    print(rule)
    for unit, flops, gated, proved, unproved, cross in rows:
        print(f"{unit:<16} {flops:>7} {gated:>7} {proved:>7} {unproved:>9}  {cross}")
    print(rule)
    print(f"{'total':<16} {sum(r[1] for r in rows):>7} {sum(r[2] for r in rows):>7} "
          f"{sum(r[3] for r in rows):>7} {sum(r[4] for r in rows):>9}")
    print()
    print(f"{'unit':<16} {'register':<32} {'flops':>5}  cause")
    print(rule)
    for line in groups_out:
        print(line)
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:]))
