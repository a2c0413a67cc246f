#!/usr/bin/env python3
# ======================================================================
# lane_vectors.py
# Fit vectors for the candidate loop testbench
# ======================================================================

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import tubeworm_model as model  # noqa: E402

LAYERS = model.LAYERS
SLOTS  = model.SLOTS


def s16(rng):
    return rng.randint(-32768, 32767)


def pick(rng, *choices):
    """choices: (weight, function) pairs."""
    total = sum(weight for weight, _ in choices)
    roll = rng.uniform(0, total)
    for weight, function in choices:
        roll -= weight
        if roll <= 0:
            return function()
    return choices[-1][1]()


# ----------------------------------------------------------------------
# Random fits
# ----------------------------------------------------------------------

def layer_table(rng, kind):
    config = model.Config()
    config.max_miss = rng.randint(0, 7)
    if kind == "extreme":
        config.qxx = rng.randint(0, 65535)
        config.qtt = rng.randint(0, 65535)
    else:
        config.qxx = rng.randint(0, 60)
        config.qtt = rng.randint(0, 8)
    z = 0
    for layer in config.layers:
        if kind == "extreme":
            z = rng.randint(0, 65535)
            layer.stagger = s16(rng)
            layer.r = rng.randint(0, 65535)
            layer.gate = rng.randint(0, 4095)
        else:
            z = min(65535, z + pick(rng, (8, lambda: rng.randint(40, 600)),
                                    (1, lambda: rng.randint(0, 5000))))
            layer.stagger = rng.randint(-128, 128)
            layer.r = pick(rng, (4, lambda: rng.randint(200, 4000)), (1, lambda: rng.randint(0, 200)))
            layer.gate = pick(rng, (4, lambda: rng.randint(20, 800)), (1, lambda: rng.randint(0, 4095)))
        layer.z = z
    return config


def event_hits(rng, config, tracks, extreme):
    """Directory and hit buffer with hits near the given lines."""
    directory = []
    hit_buffer = [rng.randint(0, 0xFFFFFFFF) for _ in range(256)]
    for index, layer in enumerate(config.layers):
        straws = []
        radii = []
        for x0, slope in tracks:
            if len(straws) < SLOTS and rng.random() < 0.8:
                position = x0 + (slope * layer.z) // 256 - layer.stagger - 128
                straw = min(63, max(0, round(position / 256)))
                offset = abs(position - 256 * straw) + rng.randint(-20, 20)
                straws.append(straw)
                radii.append(max(0, offset))
        while len(straws) < SLOTS and rng.random() < 0.3:
            straws.append(rng.randint(0, 63))
            radii.append(rng.randint(0, 200))
        if extreme or rng.random() < 0.1:
            count = rng.randint(0, SLOTS)
            straws = [rng.randint(0, 63) for _ in range(count)]
            radii = [pick(rng, (1, lambda: rng.randint(0, 65535)), (1, lambda: rng.randint(0, 300)))
                     for _ in range(count)]
        order = list(range(len(straws)))
        rng.shuffle(order)
        straws = [straws[i] for i in order]
        radii = [radii[i] for i in order]
        for slot, (straw, radius) in enumerate(zip(straws, radii)):
            upper = hit_buffer[SLOTS * index + slot] & 0xFFC00000
            hit_buffer[SLOTS * index + slot] = upper | (straw << 16) | (radius & 0xFFFF)
        directory.append(straws)
    return directory, hit_buffer


def random_entry(rng, state):
    return model.Entry(x=s16(rng), t=s16(rng), cxx=s16(rng), cxt=s16(rng), ctt=s16(rng),
                       chi=rng.randint(0, 4095), layer=rng.randint(0, LAYERS - 1),
                       miss=rng.randint(0, 7), state=state)


def initial_file(rng, tracks, entries, kind):
    """Seeds along the tracks, then other entries, mostly FREE."""
    file = []
    c0xx = rng.randint(300, 12000)
    c0tt = rng.randint(4, 600)
    chi = rng.choice([0, 0, 0, rng.randint(3000, 4095)])
    for x0, slope in tracks:
        file.append(model.Entry(x=x0, t=slope, cxx=c0xx, cxt=0, ctt=c0tt, chi=chi,
                                layer=0, miss=0, state=model.ACTIVE))
    while len(file) < entries:
        roll = rng.random()
        if kind == "extreme" and roll < 0.5:
            file.append(random_entry(rng, model.ACTIVE))
        elif roll < 0.8:
            file.append(random_entry(rng, model.FREE))
        else:
            file.append(random_entry(rng, rng.choice([model.DONE, model.DEAD])))
    if kind == "extreme":
        rng.shuffle(file)
    return file[:entries]


def random_fit(rng, entries):
    kind = pick(rng, (6, lambda: "tracks"), (1, lambda: "crowded"), (2, lambda: "extreme"))
    config = layer_table(rng, kind)
    if kind == "crowded":
        count = entries
    else:
        count = rng.randint(1, entries // 2)
    tracks = [(rng.randint(0, 16383), rng.randint(-300, 300)) for _ in range(count)]
    directory, hit_buffer = event_hits(rng, config, tracks, kind == "extreme")
    file = initial_file(rng, tracks, entries, kind)
    return config, directory, hit_buffer, file


# ----------------------------------------------------------------------
# Directed fits
# ----------------------------------------------------------------------

# Action word ahead of each directed fit. Offsets count fit cycles from
# the first, as the write-back cycles of the vectors do.
RESET_BEFORE = 1 << 0
RESET_DURING = 1 << 1
SCAN_DURING  = 1 << 2
SCAN_BEFORE  = 1 << 3


def action_word(flags, reset_at=0, scan_at=0, scan_cycles=0, idle_scan_cycles=0):
    return idle_scan_cycles << 64 | scan_cycles << 48 | scan_at << 32 | reset_at << 16 | flags


def lone_fit(rng, entries, index, others, wide_gate):
    """One ACTIVE entry among FREE, DONE or DEAD ones."""
    config = layer_table(rng, "tracks")
    if wide_gate:
        for layer in config.layers:
            layer.gate = 4095
    track = (rng.randint(2000, 14000), rng.randint(-200, 200))
    directory, hit_buffer = event_hits(rng, config, [track], False)
    file = [random_entry(rng, others) for _ in range(entries)]
    file[index] = model.Entry(x=track[0], t=track[1], cxx=rng.randint(300, 12000), cxt=0,
                              ctt=rng.randint(4, 600), chi=0, layer=0, miss=0, state=model.ACTIVE)
    return config, directory, hit_buffer, file


def spaced_fit(rng, entries, indices, wide_gate):
    """ACTIVE entries at the given indices, FREE ones between them."""
    config = layer_table(rng, "tracks")
    if wide_gate:
        for layer in config.layers:
            layer.gate = 4095
    tracks = [(rng.randint(2000, 14000), rng.randint(-200, 200)) for _ in indices]
    directory, hit_buffer = event_hits(rng, config, tracks, False)
    file = [random_entry(rng, model.FREE) for _ in range(entries)]
    for index, (x0, slope) in zip(indices, tracks):
        file[index] = model.Entry(x=x0, t=slope, cxx=rng.randint(300, 12000), cxt=0,
                                  ctt=rng.randint(4, 600), chi=0, layer=0, miss=0, state=model.ACTIVE)
    return config, directory, hit_buffer, file


def directed_fits(rng, entries):
    """(name, action, fit) in run order."""
    last = entries - 1
    return [
        ("lone entry 0, forks dropped", action_word(0),
         lone_fit(rng, entries, 0, model.DONE, True)),
        (f"lone entry {last}", action_word(0),
         lone_fit(rng, entries, last, model.FREE, False)),
        (f"lone entry {last}, forks dropped", action_word(0),
         lone_fit(rng, entries, last, model.DEAD, True)),
        ("lone entry 9, forks taken", action_word(0),
         lone_fit(rng, entries, 9, model.FREE, True)),
        ("bubbles between steps", action_word(0),
         spaced_fit(rng, entries, [0, 5, 11], False)),
        ("pair and gap", action_word(0),
         spaced_fit(rng, entries, [3, 4, last], False)),
        ("forks into free entries", action_word(0),
         spaced_fit(rng, entries, [1, 8], True)),
        (f"reset with every gate shut, then lone entry {last}", action_word(RESET_BEFORE),
         lone_fit(rng, entries, last, model.FREE, True)),
        ("reset during a crowded fit", action_word(RESET_DURING, reset_at=95),
         random_fit(rng, entries)),
        (f"lone entry {last} after that reset", action_word(0),
         lone_fit(rng, entries, last, model.DONE, False)),
        ("scan enable during a fit", action_word(SCAN_DURING, scan_at=40, scan_cycles=37),
         spaced_fit(rng, entries, [2, 7, 13], True)),
        ("scan shift, reset, then lone entry 0",
         action_word(SCAN_BEFORE | RESET_BEFORE, idle_scan_cycles=64),
         lone_fit(rng, entries, 0, model.FREE, True)),
    ]


# ----------------------------------------------------------------------
# Vector words
# ----------------------------------------------------------------------

def words_of_fit(config, directory, hit_buffer, file, result):
    """Header, QXX/QTT/MAX_MISS, 24 layer words, 24 directory words, 256
    hit words, the starting file, two words a step (write-back, fork) in
    issue order, and the file after the fit, one 128-bit word a line."""
    steps = result.steps
    words = [len(steps) << 48 | result.cycles << 32 | result.forks_dropped << 16 | result.killed,
             config.qxx << 32 | config.qtt << 16 | config.max_miss]
    for layer in config.layers:
        words.append(layer.z << 48 | (layer.stagger & 0xFFFF) << 32 | layer.r << 16 | layer.gate)
    for straws in directory:
        packed = 0
        for slot, straw in enumerate(straws):
            packed |= straw << (6 * slot)
        words.append(len(straws) << 48 | packed)
    words.extend(hit_buffer)
    words.extend(entry.pack() for entry in file)
    for step in steps:
        words.append(step.cycle << 107 | step.index << 102 | step.written.pack())
        fork_word = 0
        if step.fork is not None:
            dropped = step.fork_index is None
            index = 0 if dropped else step.fork_index
            fork_word = 1 << 108 | int(dropped) << 107 | index << 102 | step.fork.pack()
        words.append(fork_word)
    words.extend(entry.pack() for entry in result.entries)
    return words


def write_tables(path):
    """Reciprocal of every S, then the angle table."""
    lines = []
    for s in range(1, 32768):
        rinv, n = model.reciprocal(s)
        lines.append(f"{n << 16 | rinv:05x}")
    for a in range(model.ANGLES):
        lines.append(f"{(model.TAN[a] & 0xFFFF) << 16 | model.SEC[a]:08x}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="vectors for the candidate loop testbenches")
    parser.add_argument("--fits", type=int, default=60)
    parser.add_argument("--entries", type=int, default=model.ENTRIES)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tables", action="store_true", help="write the table vectors instead")
    parser.add_argument("--directed", action="store_true",
                        help="write the directed fits, each after its action word")
    parser.add_argument("output")
    arguments = parser.parse_args()

    if arguments.tables:
        write_tables(arguments.output)
        return

    rng = random.Random(arguments.seed)
    if arguments.directed:
        fits = directed_fits(rng, arguments.entries)
        words = [1 << 32 | len(fits) << 16 | arguments.entries]
        for number, (name, action, (config, directory, hit_buffer, file)) in enumerate(fits):
            result = model.fit(file, directory, hit_buffer, config, arguments.entries)
            words.append(action)
            words.extend(words_of_fit(config, directory, hit_buffer, file, result))
            active = sum(entry.state == model.ACTIVE for entry in file)
            forks = sum(step.fork is not None for step in result.steps)
            print(f"fit {number:2d}: {name}: active {active}, steps {len(result.steps)}, "
                  f"forks {forks}, dropped {result.forks_dropped}, cycles {result.cycles}")
        pathlib.Path(arguments.output).write_text("".join(f"{word:032x}\n" for word in words))
        return

    words = [arguments.fits << 16 | arguments.entries]
    totals = dict(steps=0, forks=0, dropped=0, killed=0, done=0, misses=0)
    for _ in range(arguments.fits):
        config, directory, hit_buffer, file = random_fit(rng, arguments.entries)
        result = model.fit(file, directory, hit_buffer, config, arguments.entries)
        words.extend(words_of_fit(config, directory, hit_buffer, file, result))
        totals["steps"] += len(result.steps)
        totals["forks"] += sum(step.fork is not None for step in result.steps)
        totals["dropped"] += result.forks_dropped
        totals["killed"] += result.killed
        totals["done"] += sum(entry.state == model.DONE for entry in result.entries)
        totals["misses"] += sum(step.written.miss > step.before.miss for step in result.steps)

    pathlib.Path(arguments.output).write_text("".join(f"{word:032x}\n" for word in words))
    print(" ".join(f"{name}={value}" for name, value in totals.items()))


if __name__ == "__main__":
    main()
