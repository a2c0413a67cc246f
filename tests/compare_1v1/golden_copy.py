#!/usr/bin/env python3
# ======================================================================
# golden_copy.py
# Release 1.1 unit netlist under release 2.0 names and ports
# ======================================================================
"""Copy release 1.1's unit netlist so that it pairs with release 2.0's:
the layer table flops take the names of the row words that hold them in
release 2.0, and an input that only release 2.0 has (the scan enable of
a newly gated unit) is added and left unread.

usage: golden_copy.py GOLDEN_NETLIST CANDIDATE_NETLIST OUT
"""

import re
import sys

# field: (row word, field width, first bit in the word)
FIELDS = {
    "layer_z":       ("word_a_q", 16, 0),
    "layer_stagger": ("word_a_q", 16, 16),
    "layer_r":       ("word_b_q", 16, 0),
    "layer_gate":    ("word_b_q", 12, 16),
    "layer_group":   ("word_b_q", 2, 28),
}

FLOP = re.compile(r"^(\s+DFF\S+\s+\\)((?:u_config_regs\.)?)(" + "|".join(FIELDS) + r")\[(\d+)\](\$\S*)?")
HEADER = re.compile(r"^module (\w+)\((.*?)\);", re.S | re.M)
INPUT = re.compile(r"^  input (?:\[[^]]*\] )?(\S+);", re.M)


def rename(match):
    word, width, offset = FIELDS[match.group(3)]
    index = int(match.group(4))
    return (f"{match.group(1)}{match.group(2)}g_layer[{index // width}]."
            f"{word}[{offset + index % width}]{match.group(5) or ''}")


def one_bit_inputs(text):
    return {name for name in INPUT.findall(text)}


def main(golden, candidate, target):
    text = open(golden).read()
    renamed = 0
    lines = []
    for line in text.split("\n"):
        line, count = FLOP.subn(rename, line)
        renamed += count
        lines.append(line)
    text = "\n".join(lines)

    missing = sorted(one_bit_inputs(open(candidate).read()) - one_bit_inputs(text))
    header = HEADER.search(text)
    if not header:
        sys.exit(f"golden_copy: no module header in {golden}")
    if missing:
        ports = header.group(2) + "".join(f", {name}" for name in missing)
        declarations = "".join(f"\n  input {name};" for name in missing)
        text = (text[:header.start()] + f"module {header.group(1)}({ports});" + declarations
                + text[header.end():])
    open(target, "w").write(text)
    print(f"golden_copy: {renamed} layer table flops renamed, inputs added: {' '.join(missing) or 'none'}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
