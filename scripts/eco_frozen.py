#!/usr/bin/env python3
# ======================================================================
# scripts/eco_frozen.py
# Frozen table of the ECO's sign-off, from its change list
# ======================================================================
"""usage: eco_frozen.py FROZEN.txt CONFIG.toml [--check]

FROZEN.txt is what the ECO stage changed, one cell a line:

    added   NAME                 new register or clock gate
    removed NAME                 release cell taken out
    resized NAME FROM TO         release cell given another size

The [frozen] table of CONFIG.toml, between its two marker lines, is
written again from it. With --check the file is left as it is, and the
run fails when its table differs from the one that FROZEN.txt gives.
"""

import sys
from pathlib import Path

BEGIN = "# ---- frozen table: written by scripts/eco_frozen.py from the ECO stage (make eco-frozen) ----"
END = "# ---- end of the frozen table ----"

REASONS = {
    "added": "Added by the ECO: new registers and clock gates of the changed units, which are new sinks of the clk tree",
    "removed": "Removed by the ECO: release cells that only the replaced logic read",
    "resized": "Resized by the ECO: release cells on paths that the ECO loads or reroutes",
}


def quoted(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


def table(records):
    lines = [
        "[frozen]",
        'start  = "build/final/tubeworm_kf.def"',
        'keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
        "except = [",
        "    # Added by the ECO and carrying its prefix: copied gates, clock and",
        "    # scan enable buffers, ties and the repair's buffers",
        '    "eco_*",',
    ]
    for kind in ("added", "removed", "resized"):
        names = sorted({fields[0] for what, fields in records if what == kind})
        if not names:
            continue
        lines.append("")
        lines.append(f"    # {REASONS[kind]}")
        for what, fields in sorted(records, key=lambda record: record[1][0]):
            if what != kind:
                continue
            note = ""
            if kind == "resized":
                note = f"  # {fields[1]} to {fields[2]}"
            lines.append(f"    {quoted(fields[0])},{note}")
    lines.append("]")
    lines.append('reason = "the ECO adds the changed units\' new logic, with its registers on the clk tree, removes the '
                 'gates that nothing reads any more, and resizes only the release cells named here"')
    return "\n".join(lines)


def main():
    if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] != "--check"):
        sys.exit(__doc__)
    records = []
    for line in Path(sys.argv[1]).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] not in REASONS or len(words) < 2:
            sys.exit(f"eco_frozen: unread line: {line}")
        records.append((words[0], words[1:]))
    if not records:
        sys.exit("eco_frozen: the ECO stage named no change")

    config = Path(sys.argv[2])
    text = config.read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"eco_frozen: {config} lacks the marker lines of the frozen table")
    head, rest = text.split(BEGIN)
    old, tail = rest.split(END)
    new = "\n" + table(records) + "\n"
    if len(sys.argv) == 4:
        if old != new:
            sys.exit(f"eco_frozen: the frozen table of {config} differs from the ECO stage's changes; run make eco-frozen")
        print(f"eco_frozen: the frozen table of {config} matches the ECO stage ({len(records)} changes)")
        return
    config.write_text(head + BEGIN + new + END + tail)
    print(f"eco_frozen: wrote {len(records)} changes into {config}")


if __name__ == "__main__":
    main()
