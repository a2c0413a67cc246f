#!/usr/bin/env python3
# ======================================================================
# test_model.py
# Hand-computed checks of the reference model
# ======================================================================

import os
import sys
from dataclasses import replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tubeworm_model as model
from tubeworm_model import ACTIVE, P, Pv, sat12u, sat16

FAILURES = []
CHECKS = 0


def check(name, got, expected):
    global CHECKS
    CHECKS += 1
    if got != expected:
        FAILURES.append(f"{name}: got {got}, expected {expected}")


# ----------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------

check("P(-1,1,1) is -0.5 up to 0", P(-1, 1, 1), 0)
check("P(-3,1,1) is -1.5 up to -1", P(-3, 1, 1), -1)
check("P(1,1,1) is 0.5 up to 1", P(1, 1, 1), 1)
check("P(-6,1,2) is -1.5 up to -1", P(-6, 1, 2), -1)
check("P(-7,1,2) is -1.75 to -2", P(-7, 1, 2), -2)
check("P(-5,1,2) is -1.25 to -1", P(-5, 1, 2), -1)
check("Pv(-300,7,0) unshifted", Pv(-300, 7, 0), -2100)
check("Pv(-3,1,1)", Pv(-3, 1, 1), -1)

check("sat16 upper", sat16(32768), 32767)
check("sat16 lower", sat16(-32769), -32768)
check("sat16 at limit", sat16(-32768), -32768)
check("sat12u below zero", sat12u(-1), 0)
check("sat12u upper", sat12u(4096), 4095)


# ----------------------------------------------------------------------
# Reciprocal and angle tables
# ----------------------------------------------------------------------

check("BASE[0]", model.RECIP_BASE[0], 32768)
check("SLOPE[0]", model.RECIP_SLOPE[0], 504)
check("BASE[63]", model.RECIP_BASE[63], 16513)
check("SLOPE[63]", model.RECIP_SLOPE[63], 129)
check("rinv(1)", model.reciprocal(1), (32768, 0))
check("rinv(3)", model.reciprocal(3), (21845, 1))
check("rinv(32767)", model.reciprocal(32767), (16385, 14))
check("rinv(16639), end of segment 0", model.reciprocal(16639), (32266, 14))
check("rinv(16640), start of segment 1", model.reciprocal(16640), (32264, 14))

check("tan[0]", model.TAN[0], -248)
check("tan[16]", model.TAN[16], 8)
check("sec[0] of 22811.31", model.SEC[0], 22811)
check("sec[16] of 16391.998", model.SEC[16], 16392)
check("sec[23] of 18094.69", model.SEC[23], 18095)


# ----------------------------------------------------------------------
# Peak scan
# ----------------------------------------------------------------------

def histogram(cells):
    counts = [[0] * model.BINS for _ in range(model.ANGLES)]
    for (a, j), value in cells.items():
        counts[a][j] = value
    return counts


square = {(5, 3): 15, (5, 4): 15, (6, 3): 15, (6, 4): 15}
check("plateau gives its first bin", model.find_peaks(histogram(square), 8), [(5, 3)])

rising = {(10, 7): 9, (10, 8): 9, (11, 8): 12}
check("later higher neighbour wins", model.find_peaks(histogram(rising), 8), [(11, 8)])

notch = {(0, 0): 15, (1, 0): 15, (2, 0): 15, (2, 1): 15, (2, 2): 15, (1, 2): 15, (0, 2): 15}
check("plateau with a notch gives two peaks", model.find_peaks(histogram(notch), 8),
      [(0, 0), (0, 2)])

check("below threshold", model.find_peaks(histogram({(3, 3): 7}), 8), [])


# ----------------------------------------------------------------------
# Seed position
# ----------------------------------------------------------------------

def plateau(rows, bins, value):
    return {(a, j): value for a in rows for j in bins}


def seeds(cells, thresh, release="1.1"):
    return model.peak_seeds(histogram(cells), thresh, release)


check("single bin keeps its place", seeds({(7, 4): 9}, 4), ([(7, 4)], 0))
check("one-row plateau keeps its place", seeds(plateau([10], range(3, 9), 15), 4),
      ([(10, 3)], 0))
check("even spans round down", seeds(plateau(range(5, 9), [3, 4], 15), 4), ([(6, 3)], 0))
check("release 1.0 seeds at the first bin", seeds(plateau(range(5, 9), [3, 4], 15), 4, "1.0"),
      ([(5, 3)], 0))
check("odd spans", seeds(plateau(range(5, 10), [3, 4, 5], 15), 4), ([(7, 3)], 0))

# Run of equal counts only, so the 12s beside the 15s are not in the region.
ledge = plateau(range(4, 8), [6, 7], 15) | plateau(range(4, 12), [8, 9], 12)
check("other count outside the region", seeds(ledge, 4), ([(5, 6)], 0))

notch = plateau(range(3, 6), range(8, 11), 15) | {(2, 8): 15, (2, 10): 15}
check("notch: lead to centre, second keeps its place", seeds(notch, 4),
      ([(3, 8), (2, 10)], 0))
check("notch in release 1.0", seeds(notch, 4, "1.0"), ([(2, 8), (2, 10)], 0))

# Left arm from row 4, right arm from row 6, meeting in row 9, two rows below.
u_shape = (plateau(range(4, 9), [2, 3], 12) | plateau(range(6, 9), [7, 8], 12)
           | plateau([9], range(2, 9), 12) | plateau([10, 11], [4, 5], 12))
check("U shape: first arm, meeting row and below", seeds(u_shape, 4),
      ([(7, 3), (6, 7)], 0))

# The arm's top at (2, 10) is no peak, as the 12 above it is higher.
arm = (plateau([4, 5, 7], [5, 6], 9) | plateau([6], range(5, 11), 9)
       | plateau(range(2, 6), [10], 9) | {(1, 10): 12})
check("arm from above is outside the region", seeds(arm, 4), ([(1, 10), (5, 5)], 0))

# C meets only the region of B, which is joined to A.
chain = {(2, 1): 10, (3, 1): 10, (2, 4): 10, (3, 4): 10, (3, 7): 10,
         (4, 1): 10, (4, 2): 10, (4, 3): 10, (4, 5): 10, (4, 6): 10}
check("a peak meeting a joined region meets its lead too", seeds(chain, 4), ([(3, 1), (2, 4), (3, 6)], 0))

corners = (plateau([0, 1], [0, 1], 15) | plateau(range(29, 32), range(12, 16), 15)
           | plateau(range(12, 16), [0, 1, 2], 13) | plateau(range(20, 24), [14, 15], 11)
           | plateau([0, 1, 2], range(6, 10), 9) | plateau([30, 31], [6, 7], 7))
check("edges and corners cut the regions", seeds(corners, 4),
      ([(0, 0), (1, 6), (13, 0), (21, 14), (30, 12), (30, 6)], 0))
check("corner plateau at the last row and bin", seeds(plateau([31], [15], 15), 4),
      ([(31, 15)], 0))

check("THRESH 0, empty histogram", seeds({}, 0), ([(15, 0)], 0))
check("THRESH 0, empty histogram, release 1.0", seeds({}, 0, "1.0"), ([(0, 0)], 0))

shelf = plateau(range(3, 9), range(2, 6), 14) | plateau(range(10, 14), range(9, 12), 15)
check("THRESH 15 seeds only the saturated plateau", seeds(shelf, 15), ([(11, 9)], 0))

many = plateau(range(0, 3), [0, 1, 2], 15)
many |= {(a, j): 8 for a in range(4, 32, 3) for j in (2, 9)}
expected = [(1, 0)] + [(a, j) for a in range(4, 32, 3) for j in (2, 9)][:15]
check("more than 16 peaks", seeds(many, 4), (expected, 5))


# ----------------------------------------------------------------------
# Fork timing
# ----------------------------------------------------------------------

# Seed 0 sits on a hit of radius 8 at layers 0 and 1, so both hypotheses pass
# there. The other seeds are at least 1024 away and fail the gate.
config = model.Config(max_miss=7)
for layer in range(model.LAYERS):
    config.layers[layer] = model.Layer(z=2000 + 222 * layer, stagger=0, r=600, gate=256)
directory = [[19] if layer < 2 else [] for layer in range(model.LAYERS)]
hit_buffer = [0] * 256
hit_buffer[0] = (19 << 16) | 8
hit_buffer[8] = (19 << 16) | 8


def seed(x):
    return model.Entry(x=x, t=0, cxx=4096, ctt=300, state=ACTIVE)


def issues(result, index):
    return [(step.cycle, step.before.layer) for step in result.steps if step.index == index]


result = model.fit([seed(4992)] + [seed(4992 + 1024 * k) for k in range(1, 16)],
                   directory, hit_buffer, config)
forks = [(step.cycle + model.STEP_LATENCY, step.fork_index)
         for step in result.steps if step.fork is not None]
check("forks: written cycle and entry", forks, [(17, 16), (35, 17), (51, None)])
check("fork into 16 first issues at 34", issues(result, 16)[:2], [(34, 1), (52, 2)])
check("fork written into 17 in its own slot waits a round", issues(result, 17)[:1], [(53, 2)])
check("one fork dropped", result.forks_dropped, 1)

result = model.fit([seed(4992), seed(4992)], directory, hit_buffer, config)
layer0 = [(step.index, step.fork_index) for step in result.steps if step.before.layer == 0]
check("adjacent entries fork at layer 0", layer0, [(0, 2), (1, 3)])
check("fork into 2 first issues at 20", issues(result, 2)[:1], [(20, 1)])
check("fork into 3 first issues at 21", issues(result, 3)[:1], [(21, 1)])


# ----------------------------------------------------------------------
# Event timing
# ----------------------------------------------------------------------

# Step 16 lands in cycle 35 and the last tracker move follows in cycle 36,
# whatever the peaks.
check("scan with no peak", model.scan_timing([]), (37, 33))
check("peak in row 31", model.scan_timing([(31, 3)]), (37, 33))
check("three peaks in one step", model.scan_timing([(2, 1), (2, 5), (2, 9)]), (37, 33))

long_event = model.EventTiming(hits=48, seeds=16, scan=21, bank_release=18, copy=54, fit=447,
                               first_done=0)
short_event = model.EventTiming(hits=1, seeds=2, scan=21, bank_release=18, copy=7, fit=433,
                                first_done=1)
check("idle latencies of 48 hits and 16 seeds",
      (long_event.latency_scan, long_event.latency_fit, long_event.latency_record), (785, 883, 1335))

# The second vote waits for the first scan to free the banks in cycle 803.
steps = model.schedule([long_event, long_event], [0, 100])
check("second event's scan after the first one's banks", steps[1]["scan"], 804 + 777)
check("second event's fit", (steps[1]["copy"], steps[1]["load"], steps[1]["fit"]), (1604, 1660, 1679))

# A short event's scan waits for the first seed load, and its copy and
# seed load for the first fit and read-out.
steps = model.schedule([long_event, short_event], [0, 100])
check("short event's scan after the seed load", steps[1]["scan"], 882)
check("short event's copy after the fit", steps[1]["copy"], 1333)
check("short event's seeds after the read-out", steps[1]["load"], 1330 + 18 + 6)
check("short event's first record", steps[1]["record"], 1354 + 2 + 3 + 433 + 5 + 1)


# ----------------------------------------------------------------------
# Unique records
# ----------------------------------------------------------------------

def done(x, t=16, chi=5, miss=0, state=model.DONE, cxx=100):
    return model.Entry(x=x, t=t, cxx=cxx, chi=chi, layer=24, miss=miss, state=state)


file = [done(7), done(7, cxx=9), model.Entry(), done(8, state=model.DEAD), done(8), done(7),
        done(8, chi=6)] + [model.Entry()] * 11
records, compare = model.read_out(3, file, "1.1")
check("equal records sent once, lowest entry first", [(r >> 51) & 31 for r in records], [0, 4, 6])
check("compare cycles: k + 1 for each later DONE entry", compare, 2 + 2 + 3 + 3)
records, compare = model.read_out(3, file, "1.0")
check("release 1.0 sends every DONE entry", ([(r >> 51) & 31 for r in records], compare),
      ([0, 1, 4, 5, 6], 0))
records, compare = model.read_out(3, [done(1)] * model.ENTRIES, "1.1")
check("18 equal entries", (len(records), compare), (1, 34))
records, compare = model.read_out(3, [done(x) for x in range(model.ENTRIES)], "1.1")
check("18 different entries", (len(records), compare), (18, 170))

# The compare cycles of a fitted event delay the next seed load.
long_unique = replace(long_event, compare=135)
steps = model.schedule([long_unique, short_event], [0, 100])
check("short event's seeds after a longer read-out", steps[1]["load"], 1330 + 18 + 6 + 135)
check("read-out end", steps[0]["readout_end"], 1330 + 18 + 4 + 135)


# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

for failure in FAILURES:
    print("FAIL " + failure)
if FAILURES:
    print(f"{len(FAILURES)} of {CHECKS} checks failed")
    sys.exit(1)
print(f"PASS {CHECKS} checks")
