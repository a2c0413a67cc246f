#!/usr/bin/env python3
# ======================================================================
# gen_cases.py
# Writes the engine test cases from the model
# ======================================================================

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tubeworm_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")

MAX_WRITES = 1024
MAX_WORDS  = 8192
MAX_TRACKS = 2048
MAX_EVENTS = 256
NONE       = 0xFFFF

STANDARD_GATES = [4095] + [144] * 23


# ----------------------------------------------------------------------
# Geometry, tables and fit parameters
# ----------------------------------------------------------------------

class Geometry:
    """One sector: layer table, radius table and fit parameters."""

    def __init__(self, z, stagger, r, gate, group, radius_gain,
                 qxx=16, qtt=16, c0xx=32767, c0tt=32767):
        self.z = z
        self.stagger = stagger
        self.r = r
        self.gate = gate
        self.group = group
        self.radius_gain = radius_gain
        self.qxx = qxx
        self.qtt = qtt
        self.c0xx = c0xx
        self.c0tt = c0tt

    def radius(self, drift, group):
        return min(130, (drift * self.radius_gain[group] + 128) >> 8)

    def radius_word(self, drift):
        word = 0
        for group in range(4):
            word |= self.radius(drift, group) << (16 * group)
        return word

    def drift_for(self, radius, group):
        return min(range(256), key=lambda d: (abs(self.radius(d, group) - radius), d))

    def layer_words(self, layer):
        word_a = ((self.stagger[layer] & 0xFFFF) << 16) | self.z[layer]
        word_b = (self.group[layer] << 28) | (self.gate[layer] << 16) | self.r[layer]
        return word_a, word_b

    def writes(self, thresh, max_miss):
        writes = [(0x010, self.qxx), (0x014, self.qtt), (0x018, self.c0xx),
                  (0x01C, self.c0tt), (0x020, thresh), (0x024, max_miss)]
        for layer in range(model.LAYERS):
            word_a, word_b = self.layer_words(layer)
            writes.append((0x100 + 8 * layer, word_a))
            writes.append((0x104 + 8 * layer, word_b))
        for drift in range(256):
            word = self.radius_word(drift)
            writes.append((0x800 + 8 * drift, word & 0xFFFFFFFF))
            writes.append((0x804 + 8 * drift, word >> 32))
        return writes


def standard_geometry():
    layers = range(model.LAYERS)
    return Geometry(z=[222 * l for l in layers],
                    stagger=[128 * (l % 2) for l in layers],
                    r=[64] * model.LAYERS,
                    gate=list(STANDARD_GATES),
                    group=[l // 6 for l in layers],
                    radius_gain=[128, 131, 134, 137])


def register_test_geometry():
    layers = range(model.LAYERS)
    return Geometry(z=[223 * l for l in layers],
                    stagger=[-96 if l % 2 else 32 for l in layers],
                    r=[56 + 8 * (l % 5) for l in layers],
                    gate=list(STANDARD_GATES),
                    group=[3 - l // 6 for l in layers],
                    radius_gain=[126, 130, 133, 129])


# ----------------------------------------------------------------------
# Hits and tracks
# ----------------------------------------------------------------------

def hit_word(layer, straw, drift, eoe=0):
    return (eoe << 31) | (layer << 24) | (straw << 16) | drift


def word_layer(word):
    return (word >> 24) & 31


class Track:
    """Straight line x = x0 + slope * z / 256, hits at the nearest straws."""

    def __init__(self, geometry, x0, slope):
        self.x0 = x0
        self.slope = slope
        self.hits = []
        for layer in range(model.LAYERS):
            x = self.x_at(geometry.z[layer])
            stagger = geometry.stagger[layer]
            straw = round((x - 128 - stagger) / 256)
            if not 0 <= straw < 64:
                continue
            distance = abs(x - model.wire(straw, stagger)) * 256 / math.sqrt(65536 + slope * slope)
            drift = geometry.drift_for(round(distance), geometry.group[layer])
            self.hits.append(hit_word(layer, straw, drift))

    def x_at(self, z):
        return self.x0 + self.slope * z / 256


def random_track(rng, geometry, slope_limit=80, complete=True):
    while True:
        track = Track(geometry, rng.uniform(600, 15800), rng.uniform(-slope_limit, slope_limit))
        if not complete or len(track.hits) == model.LAYERS:
            return track


def noise_word(rng, layer=None):
    if layer is None:
        layer = rng.randrange(model.LAYERS)
    return hit_word(layer, rng.randrange(64), rng.randrange(256))


def close_event(words):
    words = list(words)
    words[-1] |= 1 << 31
    return words


def layer_loads(words):
    loads = [0] * 32
    for word in words:
        loads[word_layer(word)] += 1
    return loads


def single_event(writes, words):
    """Run one event alone and return its EventResult."""
    return model.run_case(writes, close_event(words)).events[0]


def decode_record(record):
    return {"event": record >> 56,
            "entry": (record >> 51) & 31,
            "miss":  (record >> 48) & 7,
            "chi":   (record >> 36) & 0xFFF,
            "t":     model.signed(record >> 16, 16),
            "x":     model.signed(record, 16)}


def converged(geometry, track, record, tolerance=32):
    fields = decode_record(record)
    return (abs(fields["x"] - track.x_at(geometry.z[-1])) <= tolerance
            and abs(fields["t"] - track.slope) <= 8
            and fields["miss"] == 0)


# ----------------------------------------------------------------------
# Case output
# ----------------------------------------------------------------------

SUMMARY = []


def write_lines(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def latency_lines(engine):
    """One line an event: twelve 16-bit fields, the first in the top bits."""
    lines = []
    first_record = 0
    for event in engine.events:
        timing = event.timing
        fields = [timing.hits, timing.seeds, timing.scan, timing.bank_release, timing.copy,
                  timing.fit, timing.first_done, first_record if event.records else None,
                  timing.latency_scan, timing.latency_fit, timing.latency_record,
                  timing.compare]
        first_record += len(event.records)
        value = 0
        for field in fields:
            assert field is None or 0 <= field < NONE
            value = (value << 16) | (NONE if field is None else field)
        lines.append(f"{value:048x}")
    return lines


def write_case(name, writes, events, purpose, entries=model.ENTRIES, limits=True):
    """limits holds the case to the array sizes of the top-level testbench."""
    words = [word for event in events for word in event]
    engine = model.run_case(writes, words, entries)
    assert len(engine.events) == len(events)
    if limits:
        assert len(writes) <= MAX_WRITES
        assert len(words) <= MAX_WORDS
        assert len(engine.records) <= MAX_TRACKS
        assert len(events) <= MAX_EVENTS

    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    last_seeds = len(engine.events[-1].seeds)
    meta = [len(writes), len(words), len(engine.records), len(engine.events), last_seeds, 0, 0, 0]
    write_lines(folder, "meta.hex", [f"{value:08x}" for value in meta])
    write_lines(folder, "config.hex", [f"{address:03x}{data:08x}" for address, data in writes])
    write_lines(folder, "hits.hex", [f"{word:08x}" for word in words])
    write_lines(folder, "tracks.hex", [f"{record:016x}" for record in engine.records])
    write_lines(folder, "counters.hex", [f"{engine.counters[n]:04x}" for n in model.COUNTER_NAMES])
    write_lines(folder, "latency.hex", latency_lines(engine))

    SUMMARY.append((name, len(engine.events), len(words), len(engine.records),
                    engine.config.thresh, engine.config.max_miss, purpose))
    seeds = [len(event.seeds) for event in engine.events]
    if len(seeds) > 32:
        seeds = f"{sum(seeds) / len(seeds):.2f} on average"
    print(f"{name}: {len(engine.events)} events, {len(words)} words, "
          f"{len(engine.records)} records, seeds per event {seeds}")
    print("  counters " + " ".join(f"{n}={engine.counters[n]}" for n in model.COUNTER_NAMES))
    return engine


# ----------------------------------------------------------------------
# Workload
# ----------------------------------------------------------------------

def long_event(rng, geometry, writes, min_peaks):
    """One complete track and 24 noise hits, 48 stored, at least min_peaks peaks."""
    while True:
        track = random_track(rng, geometry)
        words = track.hits + [noise_word(rng) for _ in range(24)]
        if max(layer_loads(words)) > model.SLOTS:
            continue
        rng.shuffle(words)
        if len(single_event(writes, words).peaks) >= min_peaks:
            return close_event(words)


def make_workload(geometry):
    rng = random.Random(1001)
    writes = geometry.writes(thresh=4, max_miss=7)
    events = [long_event(rng, geometry, writes, model.MAX_SEEDS) for _ in range(12)]
    engine = write_case("workload", writes, events,
                        "sustained run, 48 stored hits, 16 seeds and 24 layers an event")
    for event in engine.events:
        assert len(event.hits) == 48 and len(event.seeds) == model.MAX_SEEDS


# ----------------------------------------------------------------------
# Directed
# ----------------------------------------------------------------------

def offset_track(rng, geometry, writes, pitches):
    """A single track whose first seed is `pitches` straws off at layer 0 and converges."""
    while True:
        track = random_track(rng, geometry)
        event = single_event(writes, track.hits)
        if not event.seeds:
            continue
        seed = event.seeds[0]
        offset = seed.x + model.P(seed.t, geometry.z[0], 8) - track.x_at(geometry.z[0])
        if abs(abs(offset) - 256 * pitches) > 32:
            continue
        first = [r for r in event.records if decode_record(r)["entry"] == 0]
        if first and converged(geometry, track, first[0]):
            return track


def plateau_track(rng, geometry, writes):
    """A converging single track with one peak whose next angle bin is also 15."""
    while True:
        track = random_track(rng, geometry)
        event = single_event(writes, track.hits)
        if len(event.peaks) != 1:
            continue
        a, j = event.peaks[0]
        saturated = (a + 1 < model.ANGLES and event.histogram[a][j] == 15
                     and event.histogram[a + 1][j] == 15)
        if saturated and any(converged(geometry, track, r) for r in event.records):
            return track


def crowded_event(rng, geometry, writes, placements):
    """An event from crowded_words whose fit finds every placed slot pair
    as the two nearest slots of some step, from up to 400 attempts."""
    config = model.Config()
    for address, data in writes:
        config.write(address, data)
    wanted = {tuple(sorted(pair[:2])) for pair in placements.values()}
    for _ in range(400):
        words = crowded_words(rng, geometry, placements)
        pairs, chosen = nearest_pairs(single_event(writes, words), config)
        if wanted <= pairs and (21 not in placements or (21, placements[21][0]) in chosen):
            return close_event(words)
    raise RuntimeError(f"no crowded event for {placements}")


def crowded_words(rng, geometry, placements):
    """One complete track with eight hits in some layers.

    placements maps a layer to (track slot, near slot, tie): the track's
    hit and a hit one straw away (on the same straw when tie is set) take
    those two slots, and six hits at least four straws away fill the
    others. Every other layer holds the track's hit alone.
    """
    track = random_track(rng, geometry)
    layers = []
    for layer, word in enumerate(track.hits):
        if layer not in placements:
            layers.append([word])
            continue
        track_slot, near_slot, tie = placements[layer]
        straw = (word >> 16) & 63
        if tie:
            near_straw = straw
        else:
            near_straw = straw + rng.choice((-1, 1))
            if not 0 <= near_straw < 64:
                near_straw = 2 * straw - near_straw
        drift = word & 255
        near_drift = rng.choice([d for d in range(256) if abs(d - drift) > 40])
        far = rng.sample([s for s in range(64) if abs(s - straw) >= 4], 6)
        slots = [hit_word(layer, s, rng.randrange(256)) for s in far]
        near = hit_word(layer, near_straw, near_drift)
        for slot, value in sorted(((track_slot, word), (near_slot, near))):
            slots.insert(slot, value)
        layers.append(slots)

    # random interleaving of the layers, slot order kept within each
    words = []
    while any(layers):
        layer = rng.choice([l for l in range(model.LAYERS) if layers[l]])
        words.append(layers[layer].pop(0))
    return words


def crowded_placements(rng):
    """Placements for seven crowded events with four full layers each from
    layer 8 on, every slot pair once, the track's hit in either slot of its
    pair and a tie in a quarter of the layers."""
    pairs = [(i, j) for i in range(model.SLOTS) for j in range(i + 1, model.SLOTS)]
    rng.shuffle(pairs)
    events = []
    for start in range(0, len(pairs), 4):
        layers = rng.sample(range(8, 21), 4)
        placements = {}
        for layer, (i, j) in zip(layers, pairs[start:start + 4]):
            if rng.random() < 0.5:
                i, j = j, i
            placements[layer] = (i, j, rng.random() < 0.25)
        events.append(placements)

    # The track's hit sits in slot 4 of layer 21, and slot 4 of layer 23,
    # copied later, holds a far hit, so that a wrong directory write to
    # layer 21 slot 4 moves the fit.
    events[0][21] = (4, 7, False)
    events[0][23] = (0, 1, False)
    return events


def nearest_pairs(event, config):
    """Slot pairs that were the two nearest of a full layer in some step, with
    different straws or radii, and the slots chosen in each layer."""
    directory = [[] for _ in range(model.LAYERS)]
    radii = [[] for _ in range(model.LAYERS)]
    for layer, straw, radius in event.hits:
        directory[layer].append(straw)
        radii[layer].append(radius)
    pairs = set()
    chosen = set()
    for step in event.fit.steps:
        layer = step.before.layer
        straws = directory[layer]
        if not straws:
            continue
        xp = model.predict(step.before, step.params, config)[0]
        chosen.add((layer, model.choose_slot(xp, straws, step.params.stagger)))
        if len(straws) < model.SLOTS:
            continue
        order = sorted(range(len(straws)),
                       key=lambda i: (abs(xp - model.wire(straws[i], step.params.stagger)), i))
        first, second = order[:2]
        if (straws[first], radii[layer][first]) != (straws[second], radii[layer][second]):
            pairs.add(tuple(sorted((first, second))))
    return pairs, chosen


def make_directed(geometry):
    rng = random.Random(2002)
    writes = geometry.writes(thresh=8, max_miss=2)
    events = []

    # seeds one and two pitches off
    for pitches in (1, 2):
        events.append(close_event(offset_track(rng, geometry, writes, pitches).hits))

    # two hits in one layer, straws eight apart, the far one first
    track = random_track(rng, geometry)
    words = list(track.hits)
    layer = 7
    true_word = words[layer]
    straw = (true_word >> 16) & 63
    other = straw + 8 if straw < 56 else straw - 8
    words.insert(layer, hit_word(layer, other, rng.randrange(256)))
    events.append(close_event(words))

    # nine hits in one layer, the ninth dropped
    track = random_track(rng, geometry)
    layer = 5
    straw = (track.hits[layer] >> 16) & 63
    far = [s for s in range(64) if abs(s - straw) >= 3]
    crowd = [hit_word(layer, s, rng.randrange(256)) for s in rng.sample(far, 8)]
    words = track.hits[:layer + 1] + crowd + track.hits[layer + 1:]
    events.append(close_event(words))

    # layers 24 to 31 inside an event
    track = random_track(rng, geometry)
    words = list(track.hits)
    for bad in range(24, 32):
        words.insert(3 * (bad - 24) + 1, hit_word(bad, rng.randrange(64), rng.randrange(256)))
    events.append(close_event(words))

    # events closed by a word of layer 24 to 31
    for bad in range(24, 32):
        kind = bad % 3
        if kind == 0:
            words = random_track(rng, geometry).hits
        elif kind == 1:
            words = []
        else:
            words = [noise_word(rng) for _ in range(2)]
        events.append(words + [hit_word(bad, rng.randrange(64), rng.randrange(256), eoe=1)])

    # plateau of saturated bins, one seed
    events.append(close_event(plateau_track(rng, geometry, writes).hits))

    # no peak
    layers = rng.sample(range(model.LAYERS), 3)
    events.append(close_event([noise_word(rng, layer) for layer in layers]))

    # full layers, the track's hit and a near one in varying slots
    for placements in crowded_placements(rng):
        events.append(crowded_event(rng, geometry, writes, placements))

    # a track with no hit in layer 20, so that the directory copy skips it
    track = random_track(rng, geometry)
    events.append(close_event([word for word in track.hits if word_layer(word) != 20]))

    engine = write_case("directed", writes, events,
                        "offset seeds, slot collisions, full layer, layers 24 to 31, "
                        "plateau, no peak, nearest-slot pairs, empty layer 20")
    assert engine.counters["LAYER_FULL"] == 1
    assert engine.counters["BAD_LAYER"] == 16
    assert len(engine.events[13].seeds) == 1
    assert not engine.events[14].peaks
    pairs = set()
    chosen = set()
    for event in engine.events[15:]:
        event_pairs, event_chosen = nearest_pairs(event, engine.config)
        pairs |= event_pairs
        chosen |= event_chosen
    assert len(pairs) == model.SLOTS * (model.SLOTS - 1) // 2, sorted(pairs)
    assert (21, 4) in chosen
    gap = engine.events[22]
    assert all(layer != 20 for layer, _, _ in gap.hits) and gap.records


# ----------------------------------------------------------------------
# Forks
# ----------------------------------------------------------------------

def fork_properties(event, entries=model.ENTRIES):
    steps = event.fit.steps
    forked = [s for s in steps if s.fork is not None]
    written = [s for s in forked if s.fork_index is not None]
    adjacent = any(a.fork_index is not None and b.fork_index is not None
                   and b.cycle == a.cycle + 1 and b.index == a.index + 1
                   and a.before.layer == b.before.layer
                   for a, b in zip(written, written[1:]))
    on_slot = any((s.cycle + model.STEP_LATENCY) % entries == s.fork_index for s in written)
    return {"written": len(written), "dropped": len(forked) - len(written),
            "adjacent": adjacent, "on_slot": on_slot,
            "full": len(event.seeds) == model.MAX_SEEDS, "drops": len(forked) > len(written)}


def fork_event(rng, geometry, writes, tracks, noise, want):
    """An event with the wanted fork properties, from up to 400 attempts."""
    for _ in range(400):
        words = []
        for _ in range(tracks):
            words += random_track(rng, geometry).hits
        words += [noise_word(rng) for _ in range(noise)]
        if max(layer_loads(words)) > model.SLOTS:
            continue
        rng.shuffle(words)
        properties = fork_properties(single_event(writes, words))
        if all(properties[key] == value for key, value in want.items()):
            return close_event(words)
    raise RuntimeError(f"no event with {want}")


def make_forks(geometry):
    rng = random.Random(3003)
    writes = geometry.writes(thresh=6, max_miss=3)
    events = [
        fork_event(rng, geometry, writes, 1, 0, {"dropped": 0, "adjacent": True}),
        fork_event(rng, geometry, writes, 2, 0, {"adjacent": True}),
        fork_event(rng, geometry, writes, 1, 24, {"adjacent": True, "full": True, "drops": True}),
        fork_event(rng, geometry, writes, 1, 24, {"on_slot": True, "full": True}),
        fork_event(rng, geometry, writes, 3, 0, {"adjacent": True}),
        fork_event(rng, geometry, writes, 2, 12, {}),
    ]
    engine = write_case("forks", writes, events,
                        "forks into free entries, adjacent entries forking at one layer, "
                        "dropped forks")
    properties = [fork_properties(event) for event in engine.events]
    assert any(p["written"] and not p["dropped"] for p in properties)
    assert any(p["dropped"] for p in properties)
    assert any(len(event.seeds) == model.MAX_SEEDS for event in engine.events)
    assert engine.counters["FORKS_DROP"] > 0


# ----------------------------------------------------------------------
# Equal records
# ----------------------------------------------------------------------

def equal_groups(event):
    """Entries of each set of two or more DONE entries whose records are
    equal in bits 50:0, in entry order."""
    groups = {}
    for index, entry in enumerate(event.fit.entries):
        if entry.state == model.DONE:
            key = model.track_record(0, index, entry) & model.RECORD_KEY
            groups.setdefault(key, []).append(index)
    return [group for group in groups.values() if len(group) > 1]


def equal_properties(event):
    entries = event.fit.entries
    forks = {step.fork_index for step in event.fit.steps if step.fork_index is not None}
    groups = equal_groups(event)
    dropped = sorted(index for group in groups for index in group[1:])
    return {"sizes": sorted(len(group) for group in groups),
            "dead_between": any(entries[k].state == model.DEAD
                                for group in groups for k in range(group[0], group[-1])),
            "fork": any(index in forks for group in groups for index in group),
            "late": len(event.records) > 8 and bool(dropped)
                    and dropped[-1] > sorted(event.fit.entries.index(e) for e in entries
                                             if e.state == model.DONE)[8]}


def equal_event(rng, geometry, writes, want):
    while True:
        track = random_track(rng, geometry)
        words = track.hits + [noise_word(rng) for _ in range(24)]
        if max(layer_loads(words)) > model.SLOTS:
            continue
        rng.shuffle(words)
        if want(equal_properties(single_event(writes, words))):
            return close_event(words)


def on_wires(start):
    """Hits of drift 0 along a line of straws: every step has two equal
    hypotheses, so every entry forks an equal copy while one is FREE."""
    return close_event([hit_word(layer, start + (3 * layer) // 4, 0) for layer in range(model.LAYERS)])


def make_duplicates(geometry):
    rng = random.Random(6006)
    writes = geometry.writes(thresh=4, max_miss=2)
    events = [
        equal_event(rng, geometry, writes, lambda p: p["sizes"] == [2]),
        equal_event(rng, geometry, writes, lambda p: p["sizes"] == [3]),
        equal_event(rng, geometry, writes, lambda p: p["dead_between"] and p["fork"]),
        close_event([hit_word(5, 20, 40)]),
        equal_event(rng, geometry, writes, lambda p: len(p["sizes"]) >= 2),
        equal_event(rng, geometry, writes, lambda p: p["late"]),
    ]
    engine = write_case("duplicates", writes, events,
                        "two and three equal records, equal records around DEAD entries and "
                        "forks, an event without seeds, a dropped record after eight sent")
    properties = [equal_properties(event) for event in engine.events]
    assert properties[0]["sizes"] == [2] and properties[1]["sizes"] == [3]
    assert not engine.events[3].seeds

    wide = standard_geometry()
    wide.gate = [4095] * model.LAYERS
    writes = wide.writes(thresh=15, max_miss=2)
    engine = write_case("duplicates_equal", writes, [on_wires(10), on_wires(30)],
                        "all 18 entries DONE with equal records, twice in a row")
    for event in engine.events:
        assert equal_properties(event)["sizes"] == [model.ENTRIES] and len(event.records) == 1


# ----------------------------------------------------------------------
# Short event after a long one
# ----------------------------------------------------------------------

def make_short_after_long(geometry):
    rng = random.Random(4004)
    writes = geometry.writes(thresh=6, max_miss=7)
    events = []
    for _ in range(4):
        events.append(long_event(rng, geometry, writes, 1))
        track = random_track(rng, geometry)
        events.append(close_event(sorted(rng.sample(track.hits, 10))))
    engine = write_case("short_after_long", writes, events,
                        "48-hit events each followed by a 10-hit event")
    for index, event in enumerate(engine.events):
        assert len(event.hits) == (48 if index % 2 == 0 else 10)


# ----------------------------------------------------------------------
# Random
# ----------------------------------------------------------------------

def make_random(geometry):
    rng = random.Random(5005)
    writes = geometry.writes(thresh=5, max_miss=3)
    events = []
    for _ in range(16):
        count = rng.randint(1, 60)
        words = []
        for _ in range(rng.choice((0, 1, 1, 2))):
            track = random_track(rng, geometry, slope_limit=120, complete=False)
            words += [w for w in track.hits if rng.random() < 0.9]
        if rng.random() < 0.25:
            layer = rng.randrange(model.LAYERS)
            words += [noise_word(rng, layer) for _ in range(rng.randint(6, 11))]
        while len(words) < count:
            if rng.random() < 0.05:
                words.append(hit_word(rng.randrange(24, 32), rng.randrange(64), rng.randrange(256)))
            else:
                words.append(noise_word(rng))
        rng.shuffle(words)
        words = words[:count]
        reserved_mask = 0x60C0FF00
        words = [w | (rng.getrandbits(32) & reserved_mask) for w in words]
        events.append(close_event(words))
    write_case("random", writes, events,
               "random hit counts from 1 to 60, noise, crowded layers, reserved bits")


# ----------------------------------------------------------------------
# Tables through the register interface
# ----------------------------------------------------------------------

def make_axi_tables():
    rng = random.Random(6006)
    geometry = register_test_geometry()
    thresh, max_miss = 8, 2

    # two fit parameters written twice
    writes = [(0x010, 0xFFFF), (0x020, 1)]
    writes += geometry.writes(thresh, max_miss)[:6]

    # layer table, a wrong value first on every third layer
    for layer in range(model.LAYERS):
        word_a, word_b = geometry.layer_words(layer)
        if layer % 3 == 0:
            writes.append((0x100 + 8 * layer, rng.getrandbits(32)))
            writes.append((0x104 + 8 * layer, rng.getrandbits(32)))
        writes.append((0x104 + 8 * layer, word_b))
        writes.append((0x100 + 8 * layer, word_a))

    # radius words in shuffled order, each low half then high half
    drifts = list(range(256))
    rng.shuffle(drifts)
    for position, drift in enumerate(drifts):
        word = geometry.radius_word(drift)
        if position % 16 == 0:
            garbage = rng.getrandbits(64)
            writes.append((0x800 + 8 * drift, garbage & 0xFFFFFFFF))
            writes.append((0x804 + 8 * drift, garbage >> 32))
        if position % 16 == 5:
            writes.append((0x800 + 8 * drifts[0], rng.getrandbits(32)))
        writes.append((0x800 + 8 * drift, word & 0xFFFFFFFF))
        writes.append((0x804 + 8 * drift, word >> 32))

    config = model.Config()
    for address, data in writes:
        config.write(address, data)
    assert config.radius == [geometry.radius_word(d) for d in range(256)]

    track = random_track(rng, geometry)
    words = track.hits + [noise_word(rng) for _ in range(6)]
    rng.shuffle(words)
    write_case("axi_tables", writes, [close_event(words)],
               "tables loaded out of order with overwrites and half-word radius writes")


# ----------------------------------------------------------------------
# Radii over the whole 16-bit range
# ----------------------------------------------------------------------

class WideRadiusGeometry(Geometry):
    """Radius tables that reach 0xFFFF: a rising and a falling ramp, a
    scattered table and the standard one."""

    def radius(self, drift, group):
        if group == 0:
            return 257 * drift
        if group == 1:
            return 0xFFFF - 257 * drift
        if group == 2:
            return (drift * 40503 + 4660) & 0xFFFF
        return super().radius(drift, group)


def make_radius_range():
    rng = random.Random(7007)
    layers = range(model.LAYERS)
    geometry = WideRadiusGeometry(z=[222 * l for l in layers],
                                  stagger=[128 * (l % 2) for l in layers],
                                  r=[64] * model.LAYERS,
                                  gate=list(STANDARD_GATES),
                                  group=[l % 4 for l in layers],
                                  radius_gain=[128] * 4)
    writes = geometry.writes(thresh=1, max_miss=7)
    events = []
    for count in (1, 1, 1, 2, 2, 2, 3, 4, 6, 8):
        events.append(close_event([noise_word(rng) for _ in range(count)]))
    engine = write_case("radius_range", writes, events,
                        "radius tables up to 0xFFFF, few hits an event, every peak a seed")

    # radii above 32767 stored and voted
    wide = [radius for event in engine.events for _, _, radius in event.hits if radius > 32767]
    assert len(wide) >= 4
    assert engine.counters["TRACKS"] > 0


# ----------------------------------------------------------------------
# Plateau shapes
# ----------------------------------------------------------------------

SHAPES = [
    ("single",    "single-bin peak"),
    ("one_row",   "plateau of one row"),
    ("odd_odd",   "saturated plateau, odd rows, first and last run starting an odd number of bins apart"),
    ("odd_even",  "saturated plateau, odd rows, first and last run starting an even number of bins apart"),
    ("even_odd",  "saturated plateau, even rows, first and last run starting an odd number of bins apart"),
    ("even_even", "saturated plateau, even rows, first and last run starting an even number of bins apart"),
    ("split",     "two runs of the count next to a region's run, the lower one followed"),
    ("left_run",  "a region's next run starting more than one bin left of its run"),
    ("notch",     "notch, a joined peak in the lead peak's row"),
    ("u_shape",   "U shape, a joined arm meeting the lead region below its own top"),
    ("side",      "joined peak whose own row already meets an earlier region"),
    ("merge",     "two merging plateaus, lead and joined peak on different tracks"),
    ("top",       "plateau on row 0"),
    ("bottom",    "plateau on row 31"),
    ("left",      "plateau on bin 0"),
    ("right",     "plateau on bin 15"),
    ("corner_tl", "plateau on corner (0, 0)"),
    ("corner_tr", "plateau on corner (0, 15)"),
    ("corner_bl", "plateau on corner (31, 0)"),
    ("corner_br", "plateau on corner (31, 15)"),
    ("sixteen",   "exactly 16 peaks"),
    ("over",      "more than 16 peaks"),
    ("empty",     "empty histogram"),
]
SHAPE_TEXT = dict(SHAPES)

CORNERS = {"corner_tl": (0, 0), "corner_tr": (0, 15),
           "corner_bl": (31, 0), "corner_br": (31, 15)}


def alone_histogram(track, config):
    """Histogram of one track's hits voted without the rest of the event."""
    hits = []
    for word in track.hits:
        layer = word_layer(word)
        radius = config.radius_of(word & 255, config.layers[layer].group)
        hits.append((layer, (word >> 16) & 63, radius))
    banks = model.HoughBanks()
    banks.vote(sorted(hits), config)
    return [banks.counts(a) for a in range(model.ANGLES)]


def plateau_shapes(event, tracks, config):
    """Shape keys of one event's histogram under the release 1.1 rule.
    Plateaus count only as lead regions of more than one bin."""
    shapes = set()
    histogram = event.histogram
    if not event.hits:
        shapes.add("empty")
    if len(event.peaks) == model.MAX_SEEDS:
        shapes.add("sixteen")
    if len(event.peaks) > model.MAX_SEEDS:
        shapes.add("over")

    regions = model.seed_regions(histogram, event.peaks)
    owners = None
    for region in regions:
        bins = region.bins

        # lead regions
        if not region.joined:
            if len(bins) == 1:
                shapes.add("single")
                continue
            rows = region.last_row - region.first_row + 1
            apart = region.rows[region.last_row][0] - region.peak[1]
            if rows == 1:
                shapes.add("one_row")
            if region.count == 15:
                shapes.add(("odd" if rows % 2 else "even") + "_" + ("odd" if apart % 2 else "even"))
            for row in range(region.first_row + 1, region.last_row + 1):
                low, high = region.rows[row - 1]
                window = range(max(0, low - 1), min(model.BINS, high + 2))
                touching = {model.run_of(histogram[row], k) for k in window
                            if histogram[row][k] == region.count}
                if len(touching) > 1:
                    shapes.add("split")
                if region.rows[row][0] < low - 1:
                    shapes.add("left_run")
            shapes |= {key for key, edge in (("top", region.first_row == 0),
                                             ("bottom", region.last_row == model.ANGLES - 1),
                                             ("left", region.low == 0),
                                             ("right", region.high == model.BINS - 1)) if edge}
            shapes |= {key for key, corner in CORNERS.items() if corner in bins}
            continue

        # joined regions
        lead = regions[region.joins[0]]
        if region.peak[0] == lead.peak[0]:
            shapes.add("notch")
        elif min(a for a, _ in bins & lead.bins) > region.peak[0]:
            shapes.add("u_shape")
        else:
            shapes.add("side")

        # merge, each peak's bin reaching its count from one track alone
        if len(tracks) < 2:
            continue
        if owners is None:
            owners = [alone_histogram(track, config) for track in tracks]

        def owner(peak):
            a, j = peak
            found = [k for k, alone in enumerate(owners) if alone[a][j] >= histogram[a][j]]
            return found[0] if len(found) == 1 else None

        first, second = owner(lead.peak), owner(region.peak)
        if first is not None and second is not None and first != second:
            shapes.add("merge")
    return shapes


def shape_candidate(rng, geometry):
    """Random hits for the shape search: tracks anywhere in the Hough
    plane, close track pairs, or noise alone. Returns (words, tracks)."""
    kind = rng.choice(("tracks", "tracks", "pair", "noise"))
    tracks = []
    words = []
    if kind == "tracks":
        for _ in range(rng.choice((1, 1, 2, 3))):
            while True:
                track = Track(geometry, rng.uniform(-4000, 20000), rng.uniform(-260, 260))
                if len(track.hits) >= 4:
                    break
            tracks.append(track)
            words += [word for word in track.hits if rng.random() < 0.95]
        words += [noise_word(rng) for _ in range(rng.choice((0, 0, 4, 12, 24)))]
    elif kind == "pair":
        first = random_track(rng, geometry, slope_limit=200)
        second = Track(geometry, first.x0 + rng.uniform(-1500, 1500),
                       first.slope + rng.uniform(-40, 40))
        tracks = [first, second]
        words = first.hits + second.hits + [noise_word(rng) for _ in range(rng.choice((0, 0, 6)))]
    else:
        words = [noise_word(rng) for _ in range(rng.randint(4, 60))]
    rng.shuffle(words)
    return words, tracks


def make_plateaus(geometry, name, thresh, seed, wanted, attempts=4000):
    """Random events kept only when they add a wanted shape."""
    rng = random.Random(seed)
    writes = geometry.writes(thresh=thresh, max_miss=3)
    config = model.Config()
    for address, data in writes:
        config.write(address, data)

    events = []
    truth = []
    if "empty" in wanted:
        events.append([hit_word(25, rng.randrange(64), rng.randrange(256), eoe=1)])
        truth.append([])
    covered = set()
    for _ in range(attempts):
        if wanted <= covered:
            break
        words, tracks = shape_candidate(rng, geometry)
        shapes = plateau_shapes(single_event(writes, words), tracks, config)
        if (shapes & wanted) - covered:
            events.append(close_event(words))
            truth.append(tracks)
            covered |= shapes
    missing = wanted - covered - {"empty"}
    assert not missing, f"{name}: no event with {sorted(missing)}"

    engine = write_case(name, writes, events,
                        f"plateau shapes of the seed rule at THRESH {thresh}")
    listing = []
    for event, tracks in zip(engine.events, truth):
        shapes = plateau_shapes(event, tracks, engine.config)
        listing.append(shapes)
        keys = [key for key, _ in SHAPES if key in shapes]
        print(f"  event {event.number}: peaks {len(event.peaks)}, seeds {event.places}, "
              f"shapes {' '.join(keys)}")
    assert wanted <= set().union(*listing)
    PLATEAU_EVENTS.append((name, listing))


PLATEAU_EVENTS = []

ANY_THRESH = {key for key, _ in SHAPES} - {"empty"}


# ----------------------------------------------------------------------
# README
# ----------------------------------------------------------------------

def rst_table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


DIRECTED_EVENTS = [
    ("0", "single track, first seed one pitch off at layer 0, converges"),
    ("1", "single track, first seed two pitches off at layer 0, converges"),
    ("2", "track with a second hit eight straws away in layer 7, arriving first"),
    ("3", "track with eight more hits in layer 5, the last of them dropped"),
    ("4", "track with one word of each layer 24 to 31 inside the event"),
    ("5 to 12", "closed by a word of layer 24 to 31 in turn, holding a track (24, 27, 30), "
                "nothing (25, 28, 31) or two noise hits (26, 29)"),
    ("13", "track whose peak and next angle bin are both 15, one seed"),
    ("14", "three hits and no peak"),
    ("15 to 21", "track with four layers of eight hits from layer 8 on: its own hit and one a straw "
                 "away, or on the same straw, in two slots and far hits in the rest, every slot pair "
                 "once; event 15 also holds its hit in slot 4 of layer 21 and a far hit in slot 4 of "
                 "layer 23"),
    ("22", "track with no hit in layer 20, so that the directory copy has a layer to skip"),
]

FORK_EVENTS = [
    ("0", "one track, forks into free entries and none dropped"),
    ("1", "two tracks, entries 0 and 1 fork at layer 0 into adjacent entries"),
    ("2", "one track and 24 noise hits, 16 seeds, forks dropped"),
    ("3", "as event 2, and a fork is written into the entry of the slot being "
          "considered in that cycle"),
    ("4", "three tracks"),
    ("5", "two tracks and 12 noise hits"),
]


def write_readme():
    cases = [("Case", "Events", "Hit words", "Records", "THRESH", "MAX_MISS", "Contents")]
    cases += [(name, str(events), str(words), str(records), str(thresh), str(max_miss), purpose)
              for name, events, words, records, thresh, max_miss, purpose in SUMMARY]
    directed = [("Event", "Contents")] + DIRECTED_EVENTS
    forks = [("Event", "Contents")] + FORK_EVENTS

    folders = [name for name, _ in PLATEAU_EVENTS]
    shapes = [("Shape",) + tuple(folders)]
    for key, description in SHAPES:
        row = [", ".join(str(number) for number, found in enumerate(listing) if key in found) or "none"
               for _, listing in PLATEAU_EVENTS]
        shapes.append((description,) + tuple(row))

    converged_pct, converged_pairs_pct, duplicate_events = EFFICIENCY[0]
    figures = [("Figure", "Value"),
               ("converged_pct", f"{converged_pct:.1f}"),
               ("converged_pairs_pct", f"{converged_pairs_pct:.1f}"),
               ("duplicate_events", str(duplicate_events))]
    efficiency_cycles = f"{round(EFFICIENCY[1], -4):,}"
    row = next(row for row in SUMMARY if row[0] == "efficiency")
    efficiency_words, efficiency_records = f"{row[2]:,}", f"{row[3]:,}"

    text = f"""\
.. ======================================================================
.. README.rst
.. Test cases and how to remake them
.. ======================================================================

==========
Test cases
==========

1 Origin
========

Every case in this folder, and this file, is written by
``model/gen_cases.py`` from the reference model, with fixed random seeds,
so a rerun gives the same files. To remake them, run from the repository
root::

   python3 model/gen_cases.py
   python3 model/dump_steps.py

The second command rewrites ``lane_steps/`` from the workload and forks
cases, so it runs after the first. Both need only Python 3.11. The first
takes a few minutes, most of them in the search for plateau shapes and in
the efficiency case, which it writes through ``model/gen_efficiency.py``.

The expected records follow the seed rule of release {model.RELEASE}
(specification, section 8.1 "Seed position"). The model keeps the rule of
release 1.0 behind its ``release`` parameter, and with it the generator
gives back the files of release 1.0 unchanged.

2 Files
=======

A case folder holds the following files, each with one hex value a line.

============  ==============================================================
File          Contents
============  ==============================================================
meta.hex      config writes, hit words, records, events, seeds of the last
              event, then three zero words (32 bits each)
config.hex    AXI writes in order, ``{{addr[11:0], data[31:0]}}``
hits.hex      hit words of every event in order
tracks.hex    expected records in the order they leave
counters.hex  the eight counters at 0x040 to 0x05C after the case
latency.hex   timing terms and latencies of each event, one event a line
truth.hex     true tracks of each event, efficiency case only
============  ==============================================================

A line of ``latency.hex`` holds twelve 16-bit fields, the first in the top
bits. They are the terms and latencies of the specification's section 13.1
for the event on its own, in ``clk`` cycles. 0xFFFF marks a value that the
event does not have.

=====  ==============  ============================================================
Field  Name            Contents
=====  ==============  ============================================================
0      hits            H, hits stored
1      seeds           n, seeds
2      scan            D, scan start to scan done
3      bank_release    B, scan start to the release of the Hough banks
4      copy            C, length of the directory copy
5      fit             F, length of the fit, 0 without seeds
6      first_done      d, lowest entry that ends DONE
7      first_record    line of the event's first record in ``tracks.hex``
8      latency_scan    ``eoe`` word to peak scan start
9      latency_fit     ``eoe`` word to fit start (F0)
10     latency_record  ``eoe`` word to the first record on ``trk_data``
11     compare         X, cycles that the record filter adds to the read-out
=====  ==============  ============================================================

A case starts from reset, so its first event is event 0 and its counters
start at zero. The configuration writes are made while the engine is
stopped and idle, and the run bit is not among them. Every case assumes 18
candidate entries.

``lane_steps/steps.hex`` holds one Kalman step a line for a testbench of
the lane alone, with the entry before the step, the layer parameters, the
layer's directory and radii, and the entry and fork after it. The bit
layout is given at the top of ``model/dump_steps.py``, and
``lane_steps/count.hex`` holds the number of lines.

3 Cases
=======

The cases are listed in the following table.

{rst_table(cases)}

The geometry has 24 layers spaced 222 LSB from z = 0, so the first layer
is the reference plane of the seeds. The stagger alternates 0 and 128, R is
64 and the radius tables differ slightly in scale from one layer group to
the next. The fit parameters are QXX = 16, QTT = 16 and C0XX = C0TT =
32767, the largest seed covariance. The gate is 144 (a chi-square of 9)
from layer 1 on. Layer 0 keeps a gate of 4095, because a seed can be up to
330 slope units and 3,000 LSB off at the first layer (release 1.0 takes it
at the first bin of a saturated ridge), which no 16-bit Cxx covers. Since
the seed lies on the first layer, its first step moves only the position,
and the slope is fitted from layer 1 on, where C0TT covers its error. The
axi_tables case uses its own geometry with negative stagger, reversed layer
groups and R varying by layer, and writes the tables out of order, with wrong values
first and a stale radius low half that a later low half replaces.

Each workload event holds one complete track and 24 noise hits. The events
of the directed case are listed in the following table.

{rst_table(directed)}

The events of the forks case are listed in the following table.

{rst_table(forks)}

The short_after_long case alternates an event of one track and 24 noise
hits with an event of ten hits of one track. The random case mixes partial
tracks, noise, crowded layers, layers 24 to 31 and set reserved bits.

The radius_range case keeps the standard layers but assigns the layer
groups in turn. Its radius table holds a rising ramp (257 times the drift
bin), a falling ramp, a scattered table and the standard radii, so radii
reach 0xFFFF. Its events hold one to eight random hits, THRESH is 1 and
MAX_MISS is 7, so every peak becomes a record.

4 Plateau shapes
================

The cases plateaus, plateaus_thresh0 and plateaus_thresh15 hold the
histogram shapes that the seed rule treats apart. Their events are drawn
at random (tracks anywhere in the Hough plane, close pairs of complete
tracks, or noise alone), the model classifies each histogram, and an event
is kept only when it adds a shape that the case still lacks. Event 0 of
plateaus_thresh0 holds no stored hit, only a closing word of layer 25.

A shape is counted as follows. A plateau is the region of a lead peak with
more than one bin, a single-bin peak is a lead peak whose region is its own
bin, and the spans of a saturated plateau (count 15) are its rows and the
distance between the first bins of its first and last runs. A region splits
where two runs of its count touch its run of the row before, and takes a
run on the left where that run starts more than one bin left of the run
before. A plateau on an edge or corner holds a bin of that row, bin or
corner. A joined peak is a notch when its row is that of the first region
it joins, a U shape when its region meets that region only below its own
row, and otherwise meets it in its own row. Two plateaus merge when the
lead peak and the joined peak each reach their count from a different one
of the event's tracks voted alone. The events that hold each shape are
listed in the following table, numbered from 0 within each case.

{rst_table(shapes)}

The search for plateaus_thresh15 does not ask for corners (0, 0) and
(31, 15), which no track in the chamber saturates, nor for 16 or more
peaks or one-row plateaus, which saturated counts make rare. The other two cases hold them.

5 Efficiency case
=================

The efficiency case measures how often a track is found. It is written by
``model/gen_efficiency.py`` from the fixed random seed 1101, with the
standard geometry, THRESH 4 and MAX_MISS 7. Events 0 to 999 hold one
complete track each and events 1000 to 1499 two, every event with 24
noise hits and at most eight hits a layer, in random order. The case holds
{efficiency_words} hit words and {efficiency_records} records and runs for about
{efficiency_cycles} ``clk`` cycles after the tables are loaded.

Each line of ``truth.hex`` holds one event's true tracks as 72 bits (18
hex digits), in the following fields.

=====  ======  ================================================================
Bits   Field   Contents
=====  ======  ================================================================
71:64  tracks  number of tracks, 1 or 2
63:48  x0      position of track 0 at the z of layer 23, two's complement
47:32  t0      slope of track 0
31:16  x1      position of track 1, 0 when the event has one track
15:0   t1      slope of track 1, 0 when the event has one track
=====  ======  ================================================================

The values are in the units of the record's x and t fields and are rounded
to the nearest integer. Records leave in event order, so the records of
event k are the consecutive records whose event field is k modulo 256, and
field 7 of ``latency.hex`` gives the line of the first of them.

A track converges when some record of its event has a miss count of 0, an
x within 32 of the track's x and a t within 8 of its t, both compared as
signed 16-bit values. The case has the following figures.

- converged_pct is the percentage of events 0 to 999 whose track
  converges.
- converged_pairs_pct is the percentage of events 1000 to 1499 in which
  both tracks converge.
- duplicate_events is the number of events, of all 1,500, that send two
  records equal in every bit but the entry field (bits 55:51).

Both percentages are exact to one decimal, since the counts are divided by
1,000 and 500. The model gives the following figures for the case.

{rst_table(figures)}

``python3 model/gen_efficiency.py --figures`` prints the same figures for
releases 1.0 and 1.1 at THRESH 4, at THRESH 10 and with a layer-0 gate of
144, all on the same events.
"""
    with open(os.path.join(CASES, "README.rst"), "w") as handle:
        handle.write(text)


EFFICIENCY = []


def main():
    # late import, as the efficiency script imports this one
    import gen_efficiency as efficiency

    os.makedirs(CASES, exist_ok=True)
    geometry = standard_geometry()
    make_workload(geometry)
    make_directed(geometry)
    make_forks(geometry)
    make_duplicates(geometry)
    make_short_after_long(geometry)
    make_random(geometry)
    make_axi_tables()
    make_radius_range()
    EFFICIENCY.extend(efficiency.make_efficiency(write_case, geometry))
    make_plateaus(geometry, "plateaus", 4, 8004, ANY_THRESH)
    make_plateaus(geometry, "plateaus_thresh0", 0, 8000, ANY_THRESH | {"empty"})
    make_plateaus(geometry, "plateaus_thresh15", 15, 8015,
                  ANY_THRESH - {"corner_tl", "corner_br", "sixteen", "over", "one_row"})
    write_readme()


if __name__ == "__main__":
    main()
