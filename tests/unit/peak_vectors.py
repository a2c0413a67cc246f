#!/usr/bin/env python3
# ======================================================================
# peak_vectors.py
# Histograms and expected seeds for peak_finder_tb
# ======================================================================

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import tubeworm_model as model  # noqa: E402

ROWS = model.ANGLES
BINS = model.BINS


def flat(level):
    return [[level] * BINS for _ in range(ROWS)]


def block(counts, rows, bins, level):
    for a in rows:
        for j in bins:
            if 0 <= a < ROWS and 0 <= j < BINS:
                counts[a][j] = level
    return counts


# ----------------------------------------------------------------------
# Directed histograms
# ----------------------------------------------------------------------

def directed():
    cases = []

    cases.append(("empty_t0", 0, flat(0)))
    cases.append(("empty_t1", 1, flat(0)))
    cases.append(("saturated", 15, flat(15)))

    counts = flat(1)
    for a, j, level in ((3, 4, 9), (10, 0, 6), (17, 15, 12), (25, 8, 4), (31, 3, 7), (0, 11, 5)):
        counts[a][j] = level
    cases.append(("single_bins", 4, counts))

    # plateaus of odd and even height and width
    for rows, bins in ((3, 1), (4, 1), (5, 3), (6, 2), (7, 4), (2, 5), (1, 6), (8, 3)):
        counts = block(flat(2), range(9, 9 + rows), range(5, 5 + bins), 15)
        cases.append((f"plateau_{rows}x{bins}", 4, counts))

    # a staircase, each row one bin further right
    counts = flat(1)
    for a in range(6, 14):
        block(counts, [a], range(a - 5, a - 2), 15)
    cases.append(("staircase", 4, counts))

    # notch in the top row: two peaks on one plateau
    counts = block(flat(2), range(2, 6), range(8, 11), 15)
    counts[2][9] = 3
    cases.append(("notch", 4, counts))

    # U shape, arms starting in different rows
    counts = flat(1)
    block(counts, range(3, 11), [2, 3], 15)
    block(counts, range(5, 11), [7], 15)
    block(counts, range(11, 13), range(2, 8), 15)
    cases.append(("u_shape", 4, counts))

    # U shape with the right arm first in scan order
    counts = flat(1)
    block(counts, range(4, 12), [3], 15)
    block(counts, range(2, 12), [9, 10], 15)
    block(counts, range(12, 14), range(3, 11), 15)
    counts[14][6] = 15
    cases.append(("u_shape_right", 4, counts))

    # an arm that joins from above without a peak of its own
    counts = flat(1)
    block(counts, range(6, 12), [4, 5], 15)
    block(counts, range(8, 10), [8], 15)
    counts[8][8] = 15
    counts[9][7] = 15
    cases.append(("side_arm", 4, counts))

    # two plateaus that merge further down
    counts = flat(2)
    block(counts, range(4, 9), [3, 4], 15)
    block(counts, range(6, 9), [7, 8], 15)
    block(counts, range(9, 12), range(3, 9), 15)
    cases.append(("merging", 4, counts))

    # a later peak whose own run lies in an earlier region
    counts = flat(2)
    counts[5][10] = 15
    block(counts, [6], range(4, 10), 15)
    block(counts, [7], range(4, 6), 15)
    cases.append(("join_at_start", 4, counts))

    # two regions that first meet in row 31, with D at its least
    counts = flat(1)
    block(counts, range(27, 31), [3], 15)
    block(counts, range(29, 31), [7], 15)
    block(counts, [31], range(3, 8), 15)
    cases.append(("merge_last_row", 4, counts))

    # two regions that first meet in row 30
    counts = flat(1)
    block(counts, range(25, 30), [10], 15)
    block(counts, range(27, 30), [13], 15)
    block(counts, [30], range(10, 14), 15)
    cases.append(("merge_row_30", 4, counts))

    # plateaus of different counts side by side
    counts = flat(1)
    block(counts, range(10, 16), range(2, 5), 12)
    block(counts, range(10, 16), range(5, 8), 9)
    block(counts, range(12, 18), range(8, 11), 12)
    cases.append(("two_levels", 5, counts))

    # edges and corners
    for name, rows, bins in (("corner_top_left", range(0, 4), range(0, 3)),
                             ("corner_top_right", range(0, 3), range(13, 16)),
                             ("corner_bottom_left", range(28, 32), range(0, 2)),
                             ("corner_bottom_right", range(29, 32), range(12, 16)),
                             ("edge_left", range(12, 17), range(0, 2)),
                             ("edge_right", range(14, 20), range(14, 16)),
                             ("edge_top", range(0, 2), range(6, 10)),
                             ("edge_bottom", range(27, 32), range(5, 8)),
                             ("full_rows", range(20, 23), range(0, 16)),
                             ("full_columns", range(0, 32), range(7, 9))):
        cases.append((name, 4, block(flat(2), rows, bins, 15)))

    # THRESH 15 with plateaus just below and at it
    counts = flat(3)
    block(counts, range(4, 7), range(2, 5), 14)
    block(counts, range(15, 19), range(9, 12), 15)
    cases.append(("thresh_15", 15, counts))

    # exactly 16 peaks, then more
    for total in (15, 16, 17, 20):
        counts = flat(0)
        for k in range(total):
            block(counts, range(2 * (k // 5) * 3, 2 * (k // 5) * 3 + 3), range(3 * (k % 5), 3 * (k % 5) + 2), 15)
        cases.append((f"peaks_{total}", 3, counts))

    # every other row and bin: 128 peaks, eight to a step
    counts = [[3 if a % 2 == 0 and j % 2 == 0 else 1 for j in range(BINS)] for a in range(ROWS)]
    cases.append(("checkerboard", 2, counts))

    # eight plateaus in one step, so sixteen trackers start in two steps
    counts = flat(0)
    block(counts, range(4, 8), [0, 2, 4, 6, 8, 10, 12, 14], 15)
    block(counts, range(9, 12), [1, 3, 5, 7, 9, 11, 13, 15], 15)
    cases.append(("dense_start", 3, counts))

    return cases


# ----------------------------------------------------------------------
# Random histograms with plateaus
# ----------------------------------------------------------------------

def random_case(generator, index):
    top = generator.choice((1, 3, 15, 15, 15))
    counts = [[generator.randint(0, top if top < 15 else 6) for _ in range(BINS)] for _ in range(ROWS)]
    if generator.random() < 0.3:
        counts = flat(generator.randint(0, 3))
    for _ in range(generator.randint(0, 8)):
        level = generator.choice((15, 15, 15, generator.randint(1, 15)))
        first = generator.randint(-2, ROWS - 1)
        low = generator.randint(-1, BINS - 1)
        height = generator.randint(1, 9)
        width = generator.randint(1, 4)
        shape = generator.random()
        for a in range(first, first + height):
            if shape < 0.3:
                low += generator.choice((-1, 0, 1))
            for j in range(low, low + width):
                if 0 <= a < ROWS and 0 <= j < BINS and generator.random() > 0.05:
                    counts[a][j] = level
    thresh = generator.randint(0, 15) if generator.random() < 0.3 else generator.randint(1, max(1, top))
    return (f"random_{index}", thresh, counts)


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def write_case(stream, generator, name, thresh, counts):
    seeds_old, dropped = model.peak_seeds(counts, thresh, "1.0")
    seeds_new, dropped_new = model.peak_seeds(counts, thresh, "1.1")
    assert dropped == dropped_new and len(seeds_old) == len(seeds_new)

    # A word that was never voted reads as zero whatever it holds.
    touched = 0
    words = []
    for a in range(ROWS):
        if any(counts[a]) or generator.random() < 0.5:
            touched |= 1 << a
            words.append(sum(counts[a][j] << (4 * j) for j in range(BINS)))
        else:
            words.append(generator.getrandbits(64))

    stream.write(f"case {name}\n")
    stream.write(f"thresh {thresh} touched {touched:08x}\n")
    for word in words:
        stream.write(f"{word:016x}\n")
    stream.write(f"seeds {len(seeds_new)} {dropped}\n")
    for (a_old, j_old), (a_new, j_new) in zip(seeds_old, seeds_new):
        stream.write(f"{a_old} {j_old} {a_new} {j_new}\n")


def main():
    parser = argparse.ArgumentParser(description="Histograms and expected seeds for peak_finder_tb")
    parser.add_argument("output", type=pathlib.Path, help="vector file")
    parser.add_argument("--random", type=int, default=300, help="random histograms")
    parser.add_argument("--seed", type=int, default=1, help="random seed")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    cases = directed()
    cases += [random_case(generator, index) for index in range(arguments.random)]

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    with arguments.output.open("w") as stream:
        stream.write(f"cases {len(cases)}\n")
        for name, thresh, counts in cases:
            write_case(stream, generator, name, thresh, counts)


if __name__ == "__main__":
    main()
