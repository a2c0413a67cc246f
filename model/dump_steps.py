#!/usr/bin/env python3
# ======================================================================
# dump_steps.py
# Kalman step vectors for the lane testbench
# ======================================================================
#
# Each line of tests/cases/lane_steps/steps.hex is one step as a 624-bit
# hex value (156 digits). Entries use the candidate file packing
# {state[1:0], miss[2:0], layer[4:0], chi[11:0], ctt, cxt, cxx, t, x}.
# Slot i of a list field lies in the lowest bits for i = 0. Slots at or
# above the layer's count read as zero.
#
#   Bits       Field       Contents
#   ---------  ----------  ---------------------------------------------
#   101:0      before      entry read at issue
#   118:102    dz          z[l] - z[l-1], two's complement
#   134:119    stagger     stagger[l]
#   150:135    r           R[l]
#   162:151    gate        gate[l]
#   178:163    qxx         QXX
#   194:179    qtt         QTT
#   197:195    max_miss    MAX_MISS
#   201:198    count       valid slots of layer l
#   249:202    straws      directory straws of layer l, 6 bits a slot
#   377:250    radii       hit buffer radii of layer l, 16 bits a slot
#   381:378    chosen      [381] a slot was read, [380:378] its number
#   483:382    written     entry written back
#   484        fork_valid  both hypotheses passed
#   586:485    fork        fork entry contents
#   591:587    fork_entry  entry that took the fork, 31 if none or dropped
#   596:592    index       entry stepped
#   612:597    cycle       issue cycle counted from the start of the fit
#   620:613    event       event number within its case
#   623:621    zero
#
# Steps follow the workload case (first four events) and then the forks
# case, in issue order within each fit. count.hex holds the number of lines.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tubeworm_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
OUTPUT = os.path.join(CASES, "lane_steps")

SOURCES = (("workload", 4), ("forks", None))
LINE_BITS = 624


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def load_case(name):
    folder = os.path.join(CASES, name)
    writes = [(value >> 32, value & 0xFFFFFFFF) for value in read_hex(os.path.join(folder, "config.hex"))]
    words = read_hex(os.path.join(folder, "hits.hex"))
    return model.run_case(writes, words)


def step_line(event, step, config):
    layer = step.before.layer
    straws = [straw for hit_layer, straw, _ in event.hits if hit_layer == layer]
    radii = [radius for hit_layer, _, radius in event.hits if hit_layer == layer]
    xp = model.predict(step.before, step.params, config)[0]
    slot = model.choose_slot(xp, straws, step.params.stagger)

    straw_field = sum(straw << (6 * i) for i, straw in enumerate(straws))
    radius_field = sum(radius << (16 * i) for i, radius in enumerate(radii))
    chosen = 0 if slot is None else 8 | slot
    fork = step.fork.pack() if step.fork is not None else 0
    fork_entry = 31 if step.fork_index is None else step.fork_index

    fields = [
        (102, step.before.pack()),
        (17,  step.params.dz),
        (16,  step.params.stagger),
        (16,  step.params.r),
        (12,  step.params.gate),
        (16,  config.qxx),
        (16,  config.qtt),
        (3,   config.max_miss),
        (4,   len(straws)),
        (48,  straw_field),
        (128, radius_field),
        (4,   chosen),
        (102, step.written.pack()),
        (1,   int(step.fork is not None)),
        (102, fork),
        (5,   fork_entry),
        (5,   step.index),
        (16,  step.cycle),
        (8,   event.number),
    ]
    value = 0
    position = 0
    for width, field in fields:
        value |= (field & ((1 << width) - 1)) << position
        position += width
    assert position <= LINE_BITS
    return f"{value:0{LINE_BITS // 4}x}"


def main():
    lines = []
    for name, event_limit in SOURCES:
        engine = load_case(name)
        for event in engine.events[:event_limit]:
            for step in event.fit.steps:
                lines.append(step_line(event, step, engine.config))

    os.makedirs(OUTPUT, exist_ok=True)
    with open(os.path.join(OUTPUT, "steps.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(OUTPUT, "count.hex"), "w") as handle:
        handle.write(f"{len(lines):08x}\n")
    print(f"lane_steps: {len(lines)} steps")


if __name__ == "__main__":
    main()
