#!/usr/bin/env python3
# ======================================================================
# front_vectors.py
# Expected vote, seed and directory data for front_end_tb
# ======================================================================

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import tubeworm_model as model  # noqa: E402


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", type=pathlib.Path, help="case folder under tests/cases")
    parser.add_argument("output", type=pathlib.Path, help="folder for the vectors")
    arguments = parser.parse_args()

    writes = [(value >> 32, value & 0xFFFFFFFF) for value in read_hex(arguments.case / "config.hex")]
    words = read_hex(arguments.case / "hits.hex")
    engine = model.run_case(writes, words)

    histograms = []
    seed_counts = []
    seeds = []
    directory = []
    for event in engine.events:
        for counts in event.histogram:
            histograms.append(sum(count << (4 * j) for j, count in enumerate(counts)))
        seed_counts.append(len(event.seeds))
        seeds.extend(seed.pack() for seed in event.seeds)
        for layer in range(model.LAYERS):
            straws = [straw for hit_layer, straw, _ in event.hits if hit_layer == layer]
            value = len(straws)
            for slot in range(model.SLOTS):
                value = (value << 6) | (straws[slot] if slot < len(straws) else 0)
            directory.append(value)

    counters = [engine.counters[name] for name in model.COUNTER_NAMES[:5]]

    arguments.output.mkdir(parents=True, exist_ok=True)
    write_hex(arguments.output / "meta.hex", [len(writes), len(words), len(engine.events), len(seeds)], 8)
    write_hex(arguments.output / "config.hex", [(address << 32) | data for address, data in writes], 11)
    write_hex(arguments.output / "hits.hex", words, 8)
    write_hex(arguments.output / "histograms.hex", histograms, 16)
    write_hex(arguments.output / "seed_counts.hex", seed_counts, 2)
    write_hex(arguments.output / "seeds.hex", seeds or [0], 26)
    write_hex(arguments.output / "directory.hex", directory, 13)
    write_hex(arguments.output / "counters.hex", counters, 4)


if __name__ == "__main__":
    main()
