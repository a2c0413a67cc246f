#!/usr/bin/env python3
# ======================================================================
# duplicates_probe.py
# Duplicate events of release 1.1 under fall-back seed rules
# ======================================================================
#
# A probe, not a check. It reads the reference model of the patched copy
# (release 1.1) and runs the efficiency sample of that model's generator,
# from several sample seeds, with the seed placement replaced by each rule
# below. It prints converged_pct, converged_pairs_pct and duplicate_events
# of each rule at THRESH 4 with the standard layer table.
#
#   1.0       release 1.0: every seed at its peak
#   1.1       release 1.1 (specification, section 8.1): the lead of each
#             region at its box centre, a joined peak at its peak
#   near R,B  release 1.1, but a lead whose box centre lies within R angle
#             rows and B bins of another seeded peak keeps its peak (R = B = 0:
#             a centre equal to another seeded peak)
#   inside    release 1.1, but a lead keeps its peak when another seeded peak
#             lies in its box grown by one row and bin all round
#
# Usage: duplicates_probe.py MODEL_DIR [SEED ...]

import multiprocessing
import os
import sys

MODEL_DIR = os.path.abspath(sys.argv[1])
SEEDS = [int(seed) for seed in sys.argv[2:]] or [1101]
sys.path.insert(0, MODEL_DIR)
import tubeworm_model as model
import gen_cases as cases
import gen_efficiency as efficiency

WORKERS = 6
CHUNKS = 8
RULES = ("1.0", "1.1", "near 0,0", "near 1,1", "near 2,1", "near 2,2", "inside")


def near(centre, others, rows, bins):
    return any(abs(centre[0] - a) <= rows and abs(centre[1] - j) <= bins for a, j in others)


def placement(rule):
    """Seed placement of one rule, in the model's signature."""
    def place(histogram, peaks, release=None):
        if rule == "1.0":
            return list(peaks[:model.MAX_SEEDS])
        regions = model.seed_regions(histogram, peaks)
        seeds = []
        for index, region in enumerate(regions):
            others = [other.peak for k, other in enumerate(regions) if k != index]
            if region.joined:
                keep = True
            elif rule == "1.1":
                keep = False
            elif rule == "inside":
                keep = any(region.first_row - 1 <= a <= region.last_row + 1
                           and region.low - 1 <= j <= region.high + 1 for a, j in others)
            else:
                rows, bins = (int(value) for value in rule.split()[1].split(","))
                keep = near(region.centre, others, rows, bins)
            seeds.append(region.peak if keep else region.centre)
        return seeds
    return place


def run(job):
    rule, events = job
    model.place_seeds = placement(rule)
    writes = cases.standard_geometry().writes(thresh=efficiency.THRESH,
                                              max_miss=efficiency.MAX_MISS)
    engine = model.run_case(writes, [word for event in events for word in event])
    return [event.records for event in engine.events]


def main():
    assert model.RELEASE == "1.1", f"{MODEL_DIR} holds the model of release {model.RELEASE}"
    print(f"model {MODEL_DIR}, THRESH {efficiency.THRESH}")
    print(f"{'sample seed':<11}  {'rule':<9}  {'converged_pct':>13}  "
          f"{'converged_pairs_pct':>19}  {'duplicate_events':>16}")
    for seed in SEEDS:
        efficiency.SEED = seed
        events, truth = efficiency.sample(cases.standard_geometry())
        size = len(events)
        bounds = [(c * size // CHUNKS, (c + 1) * size // CHUNKS) for c in range(CHUNKS)]
        jobs = [(rule, events[low:high]) for rule in RULES for low, high in bounds]
        with multiprocessing.Pool(WORKERS) as pool:
            results = pool.map(run, jobs)
        for number, rule in enumerate(RULES):
            records = [event for chunk in results[number * CHUNKS:(number + 1) * CHUNKS]
                       for event in chunk]
            single, pairs, repeated = efficiency.figures(records, truth)
            print(f"{seed:<11}  {rule:<9}  {single:>13.1f}  {pairs:>19.1f}  {repeated:>16}",
                  flush=True)


if __name__ == "__main__":
    main()
