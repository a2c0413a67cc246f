#!/usr/bin/env python3
# ======================================================================
# gen_efficiency.py
# Track-finding efficiency case and its figures
# ======================================================================

import argparse
import math
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tubeworm_model as model
import gen_cases as cases

SEED          = 1101
SINGLE_EVENTS = 1000
PAIR_EVENTS   = 500
NOISE_HITS    = 24
THRESH        = 4
MAX_MISS      = 7
X_TOLERANCE   = 32
T_TOLERANCE   = 8
ENTRY_FIELD   = 31 << 51
WORKERS       = 2


# ----------------------------------------------------------------------
# Sample
# ----------------------------------------------------------------------

def track_event(rng, geometry, count):
    """count complete tracks and the noise hits, at most eight hits a layer."""
    while True:
        tracks = [cases.random_track(rng, geometry) for _ in range(count)]
        words = [word for track in tracks for word in track.hits]
        words += [cases.noise_word(rng) for _ in range(NOISE_HITS)]
        if max(cases.layer_loads(words)) <= model.SLOTS:
            rng.shuffle(words)
            return cases.close_event(words), tracks


def truth_of(geometry, track):
    """True position at the last layer and slope, rounded half up to the
    units of the record fields."""
    x = math.floor(track.x_at(geometry.z[model.LAYERS - 1]) + 0.5)
    t = math.floor(track.slope + 0.5)
    return x, t


def sample(geometry):
    """Returns the events' hit words and each event's list of (x, t)."""
    rng = random.Random(SEED)
    events = []
    truth = []
    for count in [1] * SINGLE_EVENTS + [2] * PAIR_EVENTS:
        words, tracks = track_event(rng, geometry, count)
        events.append(words)
        truth.append([truth_of(geometry, track) for track in tracks])
    return events, truth


def truth_line(tracks):
    """{tracks[7:0], x0, t0, x1, t1}, 16 bits each, unused fields 0."""
    value = len(tracks)
    for index in range(2):
        x, t = tracks[index] if index < len(tracks) else (0, 0)
        value = (value << 32) | ((x & 0xFFFF) << 16) | (t & 0xFFFF)
    return f"{value:018x}"


# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

def converges(records, x, t):
    for record in records:
        fields = cases.decode_record(record)
        if (abs(fields["x"] - x) <= X_TOLERANCE and abs(fields["t"] - t) <= T_TOLERANCE
                and fields["miss"] == 0):
            return True
    return False


def duplicates(records):
    without_entry = [record & ~ENTRY_FIELD for record in records]
    return len(set(without_entry)) < len(without_entry)


def figures(event_records, truth):
    """(converged_pct, converged_pairs_pct, duplicate_events)."""
    single = [converges(records, *tracks[0])
              for records, tracks in zip(event_records, truth) if len(tracks) == 1]
    pairs = [all(converges(records, x, t) for x, t in tracks)
             for records, tracks in zip(event_records, truth) if len(tracks) == 2]
    repeated = sum(duplicates(records) for records in event_records)
    return (round(100 * sum(single) / len(single), 1),
            round(100 * sum(pairs) / len(pairs), 1),
            repeated)


# ----------------------------------------------------------------------
# Bench time
# ----------------------------------------------------------------------

def bench_cycles(engine, events):
    """Cycle of the last record's read-out end, from the first hit word,
    with a full hit stream and the track port always ready. A buffer takes
    words again in the cycle after the read-out of its previous event."""
    timings = [event.timing for event in engine.events]
    eoe_cycles = []
    releases = []
    cycle = 0
    for index, words in enumerate(events):
        start = cycle
        if index >= 2:
            start = max(start, releases[index - 2] + 1)
        cycle = start + len(words)
        eoe_cycles.append(cycle - 1)
        steps = model.schedule(timings[:index + 1], eoe_cycles)[-1]
        if steps["fit_end"] is None:
            releases.append(steps["scan_done"])
        else:
            releases.append(steps["readout_end"])
    return max(releases)


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def variant(name):
    geometry = cases.standard_geometry()
    thresh = THRESH
    if name == "THRESH 10":
        thresh = 10
    if name == "layer-0 gate 144":
        geometry.gate[0] = 144
    return geometry.writes(thresh=thresh, max_miss=MAX_MISS)


VARIANTS = ("THRESH 4", "THRESH 10", "layer-0 gate 144")


def run_variant(job):
    name, release, events, truth = job
    words = [word for event in events for word in event]
    engine = model.run_case(variant(name), words, release=release)
    return name, release, figures([event.records for event in engine.events], truth)


def print_figures(events, truth):
    jobs = [(name, release, events, truth) for name in VARIANTS for release in model.RELEASES]
    with multiprocessing.Pool(WORKERS) as pool:
        results = pool.map(run_variant, jobs)
    header = ("Configuration", "Release", "converged_pct", "converged_pairs_pct",
              "duplicate_events")
    print(f"{header[0]:<18}  {header[1]:<7}  {header[2]:>13}  {header[3]:>19}  {header[4]:>16}")
    for name, release, (single, pairs, repeated) in results:
        print(f"{name:<18}  {release:<7}  {single:>13.1f}  {pairs:>19.1f}  {repeated:>16}")


def make_efficiency(write_case, geometry):
    """Writes the efficiency case at the tree's release through the case
    writer of the caller, so that its summary lands in the caller's table."""
    events, truth = sample(geometry)
    writes = geometry.writes(thresh=THRESH, max_miss=MAX_MISS)
    engine = write_case("efficiency", writes, events,
                        f"{SINGLE_EVENTS} events of one track and {PAIR_EVENTS} of two, "
                        f"{NOISE_HITS} noise hits each, true tracks", limits=False)
    folder = os.path.join(cases.CASES, "efficiency")
    cases.write_lines(folder, "truth.hex", [truth_line(tracks) for tracks in truth])

    results = figures([event.records for event in engine.events], truth)
    cycles = bench_cycles(engine, events)
    print(f"  release {model.RELEASE}: converged_pct {results[0]:.1f}, "
          f"converged_pairs_pct {results[1]:.1f}, duplicate_events {results[2]}")
    print(f"  bench time about {cycles} clk cycles after the tables")
    return results, cycles


def main():
    global SEED
    parser = argparse.ArgumentParser(description="Efficiency case and figures")
    parser.add_argument("--figures", action="store_true",
                        help="print the figures of both releases instead of writing the case")
    parser.add_argument("--seed", type=int, default=SEED,
                        help="random seed of the sample for the figures")
    arguments = parser.parse_args()
    if arguments.figures:
        SEED = arguments.seed
    print(f"sample seed {SEED}: {SINGLE_EVENTS} events of one track and {PAIR_EVENTS} of two")
    if arguments.figures:
        print_figures(*sample(cases.standard_geometry()))
    else:
        make_efficiency(cases.write_case, cases.standard_geometry())


if __name__ == "__main__":
    main()
