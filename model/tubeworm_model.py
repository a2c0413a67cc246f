# ======================================================================
# tubeworm_model.py
# Bit-exact reference model of the engine
# ======================================================================

import math
from dataclasses import dataclass, field

ENTRIES       = 18
LAYERS        = 24
SLOTS         = 8
ANGLES        = 32
BINS          = 16
MAX_SEEDS     = 16
STEP_LATENCY  = 17
COUNTER_LIMIT = 65535

FREE, ACTIVE, DONE, DEAD = 0, 1, 2, 3

COUNTER_NAMES = ("EVENTS", "HITS", "LAYER_FULL", "BAD_LAYER",
                 "PEAKS_DROP", "FORKS_DROP", "KILLED", "TRACKS")


# ----------------------------------------------------------------------
# Fixed-point arithmetic
# ----------------------------------------------------------------------

def P(a, b, s):
    return (a * b + (1 << (s - 1))) >> s


def Pv(a, b, n):
    if n == 0:
        return a * b
    return (a * b + (1 << (n - 1))) >> n


def sat16(value):
    return min(32767, max(-32768, value))


def sat12u(value):
    return min(4095, max(0, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# ----------------------------------------------------------------------
# Reciprocal table
# ----------------------------------------------------------------------

RECIP_BASE  = [(32768 * 64 + (64 + k) // 2) // (64 + k) for k in range(64)]
RECIP_END   = [(32768 * 64 + (65 + k) // 2) // (65 + k) for k in range(64)]
RECIP_SLOPE = [base - end for base, end in zip(RECIP_BASE, RECIP_END)]


def reciprocal(s):
    """Return (rinv, n) with 1/s close to rinv / 2**(15 + n)."""
    assert 1 <= s <= 32767
    n = s.bit_length() - 1
    fraction = (s << (14 - n)) - 16384
    segment = fraction >> 8
    offset = fraction & 255
    return RECIP_BASE[segment] - P(RECIP_SLOPE[segment], offset, 8), n


# ----------------------------------------------------------------------
# Angle table
# ----------------------------------------------------------------------

TAN = [16 * (a - 16) + 8 for a in range(ANGLES)]

# 16384 * sqrt(1 + (t/256)^2) is 64 * sqrt(65536 + t^2). The integer square
# root of four times its square gives floor(2v), so (floor(2v) + 1) // 2 is
# v rounded to nearest with ties away from zero.
SEC = [(math.isqrt(128 * 128 * (65536 + t * t)) + 1) // 2 for t in TAN]


# ----------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------

@dataclass
class Layer:
    z:       int = 0
    stagger: int = 0
    r:       int = 0
    gate:    int = 0
    group:   int = 0


@dataclass(frozen=True)
class LayerParams:
    dz:      int
    stagger: int
    r:       int
    gate:    int


@dataclass
class Config:
    run:      int = 0
    qxx:      int = 0
    qtt:      int = 0
    c0xx:     int = 0
    c0tt:     int = 0
    thresh:   int = 8
    max_miss: int = 2
    layers:   list = field(default_factory=lambda: [Layer() for _ in range(LAYERS)])
    radius:   list = field(default_factory=lambda: [0] * 256)
    staging:  int = 0

    def layer_params(self, layer):
        previous_z = self.layers[layer - 1].z if layer > 0 else 0
        entry = self.layers[layer]
        return LayerParams(dz=entry.z - previous_z, stagger=entry.stagger,
                           r=entry.r, gate=entry.gate)

    def radius_of(self, drift, group):
        return (self.radius[drift] >> (16 * group)) & 0xFFFF

    def write(self, address, data):
        """AXI write while stopped and idle. Returns 0 (OKAY) or 2 (SLVERR)."""
        address &= 0xFFC
        data &= 0xFFFFFFFF
        low = data & 0xFFFF
        high = data >> 16

        # control and fit parameters
        if address == 0x000:
            self.run = data & 1
        elif address == 0x010:
            self.qxx = low
        elif address == 0x014:
            self.qtt = low
        elif address == 0x018:
            self.c0xx = low
        elif address == 0x01C:
            self.c0tt = low
        elif address == 0x020:
            self.thresh = data & 0xF
        elif address == 0x024:
            self.max_miss = data & 0x7

        # layer table
        elif 0x100 <= address < 0x100 + 8 * LAYERS:
            layer = self.layers[(address - 0x100) >> 3]
            if address & 4:
                layer.r = low
                layer.gate = high & 0xFFF
                layer.group = (data >> 28) & 3
            else:
                layer.z = low
                layer.stagger = signed(high, 16)

        # radius table, low half staged until the high half arrives
        elif 0x800 <= address < 0x1000:
            if address & 4:
                self.radius[(address - 0x800) >> 3] = (data << 32) | self.staging
            else:
                self.staging = data
        else:
            return 2
        return 0


# ----------------------------------------------------------------------
# Candidate entries and records
# ----------------------------------------------------------------------

@dataclass(frozen=True)
class Entry:
    x:     int = 0
    t:     int = 0
    cxx:   int = 0
    cxt:   int = 0
    ctt:   int = 0
    chi:   int = 0
    layer: int = 0
    miss:  int = 0
    state: int = FREE

    def pack(self):
        """{state, miss, layer, chi, ctt, cxt, cxx, t, x}, 102 bits."""
        value = self.state
        value = (value << 3) | self.miss
        value = (value << 5) | self.layer
        value = (value << 12) | self.chi
        for part in (self.ctt, self.cxt, self.cxx, self.t, self.x):
            value = (value << 16) | (part & 0xFFFF)
        return value


def track_record(event, index, entry):
    return ((event & 0xFF) << 56
            | index << 51
            | entry.miss << 48
            | entry.chi << 36
            | (entry.t & 0xFFFF) << 16
            | (entry.x & 0xFFFF))


def wire(straw, stagger):
    return 256 * straw + 128 + stagger


# ----------------------------------------------------------------------
# Kalman step
# ----------------------------------------------------------------------

def predict(entry, params, config):
    """Return (xp, cxtp, cttp, cxxp, S)."""
    dz = params.dz
    xp = sat16(entry.x + P(entry.t, dz, 8))
    cxtp = sat16(entry.cxt + P(entry.ctt, dz, 8))
    cttp = sat16(entry.ctt + config.qtt)
    cxxp = sat16(entry.cxx + P(entry.cxt, dz, 8) + P(cxtp, dz, 8) + config.qxx)
    s = max(1, sat16(cxxp + params.r))
    return xp, cxtp, cttp, cxxp, s


def choose_slot(xp, straws, stagger):
    """Nearest slot to xp, lowest slot on a tie, None for an empty layer."""
    best = None
    best_distance = None
    for slot, straw in enumerate(straws):
        distance = abs(xp - wire(straw, stagger))
        if best is None or distance < best_distance:
            best = slot
            best_distance = distance
    return best


def kalman_step(entry, layer_params, directory, hit_buffer, config):
    """Step an ACTIVE entry through its layer. Returns (written, fork or None).

    directory[layer] lists the straw numbers of the layer's valid slots, and
    hit_buffer holds the event's 256 hit words.
    """
    layer = entry.layer
    params = layer_params
    xp, cxtp, cttp, cxxp, s = predict(entry, params, config)
    straws = directory[layer]
    slot = choose_slot(xp, straws, params.stagger)
    next_state = DONE if layer + 1 == LAYERS else ACTIVE

    # both hypotheses
    passing = []
    if slot is not None:
        radius = hit_buffer[SLOTS * layer + slot] & 0xFFFF
        w = wire(straws[slot], params.stagger)
        rinv, n = reciprocal(s)
        k0 = sat16(Pv(cxxp, rinv, n))
        k1 = sat16(Pv(cxtp, rinv, n))
        cxxu = sat16(cxxp - P(k0, cxxp, 15))
        cxtu = sat16(cxtp - P(k0, cxtp, 15))
        cttu = sat16(cttp - P(k1, cxtp, 15))
        for residual in (sat16(w + radius - xp), sat16(w - radius - xp)):
            u = sat16(Pv(residual, rinv, n))
            dchi = P(residual, u, 11)
            assert dchi >= 0
            if dchi <= params.gate:
                updated = Entry(x=sat16(xp + P(k0, residual, 15)),
                                t=sat16(entry.t + P(k1, residual, 15)),
                                cxx=cxxu, cxt=cxtu, ctt=cttu,
                                chi=sat12u(entry.chi + dchi),
                                layer=layer + 1, miss=entry.miss,
                                state=next_state)
                passing.append((dchi, updated))

    # miss
    if not passing:
        miss = min(7, entry.miss + 1)
        state = DEAD if miss > config.max_miss else next_state
        written = Entry(x=xp, t=entry.t, cxx=cxxp, cxt=cxtp, ctt=cttp,
                        chi=entry.chi, layer=layer + 1, miss=miss, state=state)
        return written, None

    if len(passing) == 1:
        return passing[0][1], None

    # both pass: plus wins a tie
    (dchi_plus, plus), (dchi_minus, minus) = passing
    if dchi_minus < dchi_plus:
        return minus, plus
    return plus, minus


# ----------------------------------------------------------------------
# Barrel schedule
# ----------------------------------------------------------------------

@dataclass
class Step:
    cycle:      int
    index:      int
    before:     Entry
    params:     LayerParams
    written:    Entry
    fork:       Entry = None
    fork_index: int = None


@dataclass
class FitResult:
    entries:       list
    cycles:        int
    forks_dropped: int
    killed:        int
    steps:         list


def fit(seeds, directory, hit_buffer, config, entries=ENTRIES):
    """Run the barrel from F0 = 0 until no entry is ACTIVE and none in flight."""
    file = [Entry() for _ in range(entries)]
    eligible = [0] * entries
    for index, seed in enumerate(seeds):
        file[index] = seed

    in_flight = {}
    steps = []
    forks_dropped = 0
    killed = 0
    cycle = 0
    while True:

        # write-back, fork to the lowest FREE entry
        step = in_flight.pop(cycle, None)
        if step is not None:
            file[step.index] = step.written
            if step.written.state == DEAD:
                killed += 1
            if step.fork is not None:
                free = [i for i, entry in enumerate(file) if entry.state == FREE]
                if free:
                    step.fork_index = free[0]
                    file[free[0]] = step.fork
                    eligible[free[0]] = cycle + 1
                else:
                    forks_dropped += 1

        # issue
        index = cycle % entries
        entry = file[index]
        if entry.state == ACTIVE and eligible[index] <= cycle:
            params = config.layer_params(entry.layer)
            written, fork = kalman_step(entry, params, directory, hit_buffer, config)
            step = Step(cycle=cycle, index=index, before=entry, params=params,
                        written=written, fork=fork)
            steps.append(step)
            in_flight[cycle + STEP_LATENCY] = step
            eligible[index] = cycle + STEP_LATENCY + 1

        cycle += 1
        if not in_flight and all(entry.state != ACTIVE for entry in file):
            break

    return FitResult(entries=file, cycles=cycle, forks_dropped=forks_dropped,
                     killed=killed, steps=steps)


# ----------------------------------------------------------------------
# Hough voting and peak scan
# ----------------------------------------------------------------------

class HoughBanks:
    """Two banks of 16 words, never cleared, qualified by touched flags."""

    def __init__(self):
        self.words = [[0] * (ANGLES // 2) for _ in range(2)]
        self.touched = [False] * ANGLES

    def read(self, angle):
        if not self.touched[angle]:
            return 0
        return self.words[angle & 1][angle >> 1]

    def write(self, angle, word):
        self.words[angle & 1][angle >> 1] = word
        self.touched[angle] = True

    def counts(self, angle):
        word = self.read(angle)
        return [(word >> (4 * j)) & 15 for j in range(BINS)]

    def vote(self, hits, config):
        """hits: (layer, straw, radius) in vote order."""
        self.touched = [False] * ANGLES
        for layer, straw, radius in hits:
            z = config.layers[layer].z
            w = wire(straw, config.layers[layer].stagger)
            for angle in range(ANGLES):
                base = w - P(TAN[angle], z, 8)
                delta = P(radius, SEC[angle], 14)
                votes = [0] * BINS
                for offset in (base + delta, base - delta):
                    if 0 <= offset <= 16383:
                        votes[offset >> 10] += 1
                counts = self.counts(angle)
                word = 0
                for j in range(BINS):
                    word |= min(15, counts[j] + votes[j]) << (4 * j)
                self.write(angle, word)


def find_peaks(histogram, thresh):
    """histogram[a][j]; returns every peak (a, j) in scan order."""
    def count(a, j):
        if 0 <= a < ANGLES and 0 <= j < BINS:
            return histogram[a][j]
        return -1

    peaks = []
    for a in range(ANGLES):
        for j in range(BINS):
            c = histogram[a][j]
            earlier = (count(a - 1, j - 1), count(a - 1, j), count(a - 1, j + 1),
                       count(a, j - 1))
            later = (count(a, j + 1), count(a + 1, j - 1), count(a + 1, j),
                     count(a + 1, j + 1))
            if c >= thresh and all(c > n for n in earlier) and all(c >= n for n in later):
                peaks.append((a, j))
    return peaks


def seed_entry(angle, offset_bin, config):
    return Entry(x=1024 * offset_bin + 512, t=TAN[angle], cxx=sat16(config.c0xx),
                 cxt=0, ctt=sat16(config.c0tt), chi=0, layer=0, miss=0,
                 state=ACTIVE)


# ----------------------------------------------------------------------
# Event timing
# ----------------------------------------------------------------------

SCAN_STEPS       = 17
SCAN_LANDING     = 3
PEAK_FIFO        = 4
VOTE_START       = 8
HIT_VOTE_CYCLES  = 16
RECORD_AFTER_FIT = 5


def scan_timing(peaks):
    """Peak scan from its start in cycle 0. Returns (D, B): the cycle of
    scan done, and the cycle in which step 15 lands and frees the banks.

    Step 0 decides row 0, step i rows 2i-1 and 2i, step 16 row 31. A step
    lands three cycles after its issue, and one with peaks enters the FIFO
    in the cycle after that.
    """
    rows = [0] * ANGLES
    for angle, _ in peaks:
        rows[angle] += 1
    step_peaks = [rows[0]] + [rows[2 * i - 1] + rows[2 * i] for i in range(1, 16)] + [rows[31]]

    issued = [0]
    fifo = []
    queued = 0
    cycle = 0
    while True:
        cycle += 1

        # entries join in the cycle after their step lands
        for step, issue in enumerate(issued):
            if issue + SCAN_LANDING + 1 == cycle and step_peaks[step]:
                fifo.append(step_peaks[step])

        # the head passes one peak a cycle, or leaves at once with 16 queued
        leaving = bool(fifo) and (queued >= MAX_SEEDS or fifo[0] == 1)
        in_flight = sum(1 for issue in issued if cycle - SCAN_LANDING <= issue < cycle)
        if len(issued) == SCAN_STEPS and in_flight == 0 and not fifo:
            bank_release = issued[15] + SCAN_LANDING
            return cycle + 1, bank_release

        if len(issued) < SCAN_STEPS and len(fifo) + in_flight < PEAK_FIFO + int(leaving):
            issued.append(cycle)

        if fifo:
            if queued < MAX_SEEDS:
                queued += 1
                fifo[0] -= 1
            if leaving:
                fifo.pop(0)


@dataclass(frozen=True)
class EventTiming:
    """Terms of the event latencies, in clk cycles."""
    hits:         int
    seeds:        int
    scan:         int
    bank_release: int
    copy:         int
    fit:          int
    first_done:   int = None

    @property
    def vote(self):
        """Vote start to scan start when the scan does not wait."""
        if self.hits == 0:
            return 2
        return HIT_VOTE_CYCLES * self.hits + 9

    @property
    def latency_scan(self):
        return VOTE_START + self.vote

    @property
    def latency_fit(self):
        if not self.seeds:
            return None
        return self.latency_scan + self.scan + 2 + self.copy + 2 + self.seeds + 3

    @property
    def latency_record(self):
        if self.first_done is None:
            return None
        return self.latency_fit + self.fit + RECORD_AFTER_FIT + self.first_done


def event_timing(hits, peaks, fit_result):
    """fit_result is None for an event without seeds."""
    scan, bank_release = scan_timing(peaks)
    seeds = min(len(peaks), MAX_SEEDS)
    copy = None
    first_done = None
    fit_cycles = 0
    if seeds:
        copy = len(hits) + 6 if hits else 2
        fit_cycles = fit_result.cycles
        done = [i for i, entry in enumerate(fit_result.entries) if entry.state == DONE]
        first_done = done[0] if done else None
    return EventTiming(hits=len(hits), seeds=seeds, scan=scan, bank_release=bank_release,
                       copy=copy, fit=fit_cycles, first_done=first_done)


def schedule(timings, eoe_cycles, entries=ENTRIES):
    """Cycles of the steps of consecutive events from an idle engine, given
    the cycle in which each eoe word is taken. Keys: scan, scan_done,
    bank_release, copy, load, fit, fit_end, record (None where absent)."""
    result = []
    previous = None
    fitted = None
    for timing, eoe in zip(timings, eoe_cycles):
        vote_start = eoe + VOTE_START
        if previous is not None:
            vote_start = max(vote_start, previous["bank_release"] + 1)
        scan_start = vote_start + timing.vote
        if previous is not None:
            scan_start = max(scan_start, previous["scan_done"] + 2)
            if previous["fit"] is not None:
                scan_start = max(scan_start, previous["fit"] - 1)
        cycles = {"eoe": eoe, "scan": scan_start, "scan_done": scan_start + timing.scan,
                  "bank_release": scan_start + timing.bank_release,
                  "copy": None, "load": None, "fit": None, "fit_end": None, "record": None}

        if timing.seeds:
            copy = cycles["scan_done"] + 2
            if fitted is not None:
                copy = max(copy, fitted["fit_end"] + 3)
            load = copy + timing.copy + 2
            if fitted is not None:
                load = max(load, fitted["fit_end"] + entries + 6)
            fit = load + timing.seeds + 3
            cycles.update(copy=copy, load=load, fit=fit, fit_end=fit + timing.fit)
            if timing.first_done is not None:
                cycles["record"] = cycles["fit_end"] + RECORD_AFTER_FIT + timing.first_done
            fitted = cycles

        result.append(cycles)
        previous = cycles
    return result


# ----------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------

@dataclass
class EventResult:
    number:    int
    hits:      list
    histogram: list
    peaks:     list
    seeds:     list
    fit:       FitResult
    records:   list
    timing:    EventTiming


class Engine:
    """Intake, vote, peak scan, fit and records, one event at a time."""

    def __init__(self, entries=ENTRIES):
        self.entries = entries
        self.config = Config()
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.event_number = 0
        self.in_event = False
        self.hit_buffers = [[0] * 256 for _ in range(2)]
        self.layer_counts = [[0] * LAYERS for _ in range(2)]
        self.banks = HoughBanks()
        self.records = []
        self.events = []

    def count(self, name, amount=1):
        self.counters[name] = min(COUNTER_LIMIT, self.counters[name] + amount)

    def write(self, address, data):
        return self.config.write(address, data)

    def hit(self, word):
        buffer = self.event_number % 2
        counts = self.layer_counts[buffer]
        if not self.in_event:
            counts[:] = [0] * LAYERS
            self.in_event = True

        eoe = (word >> 31) & 1
        layer = (word >> 24) & 31
        straw = (word >> 16) & 63
        drift = word & 255

        # store
        if layer >= LAYERS:
            self.count("BAD_LAYER")
        elif counts[layer] == SLOTS:
            self.count("LAYER_FULL")
        else:
            radius = self.config.radius_of(drift, self.config.layers[layer].group)
            self.hit_buffers[buffer][SLOTS * layer + counts[layer]] = (straw << 16) | radius
            counts[layer] += 1
            self.count("HITS")

        if eoe:
            self.count("EVENTS")
            self.in_event = False
            self.process(buffer)
            self.event_number = (self.event_number + 1) % 256

    def process(self, buffer):
        config = self.config
        hit_buffer = list(self.hit_buffers[buffer])
        counts = self.layer_counts[buffer]

        # vote
        directory = []
        hits = []
        for layer in range(LAYERS):
            straws = []
            for slot in range(counts[layer]):
                word = hit_buffer[SLOTS * layer + slot]
                straws.append((word >> 16) & 63)
                hits.append((layer, (word >> 16) & 63, word & 0xFFFF))
            directory.append(straws)
        self.banks.vote(hits, config)

        # peak scan and seeds
        histogram = [self.banks.counts(a) for a in range(ANGLES)]
        peaks = find_peaks(histogram, config.thresh)
        self.count("PEAKS_DROP", max(0, len(peaks) - MAX_SEEDS))
        seeds = [seed_entry(a, j, config) for a, j in peaks[:MAX_SEEDS]]

        # fit and records
        result = fit(seeds, directory, hit_buffer, config, self.entries)
        self.count("FORKS_DROP", result.forks_dropped)
        self.count("KILLED", result.killed)
        records = [track_record(self.event_number, index, entry)
                   for index, entry in enumerate(result.entries)
                   if entry.state == DONE]
        self.count("TRACKS", len(records))
        self.records.extend(records)

        timing = event_timing(hits, peaks, result if seeds else None)
        self.events.append(EventResult(number=self.event_number, hits=hits,
                                       histogram=histogram, peaks=peaks,
                                       seeds=seeds, fit=result, records=records,
                                       timing=timing))


def run_case(writes, words, entries=ENTRIES):
    """Apply config writes, then feed every hit word. Returns the engine."""
    engine = Engine(entries)
    for address, data in writes:
        response = engine.write(address, data)
        assert response == 0, f"config write to 0x{address:03X} rejected"
    for word in words:
        engine.hit(word)
    return engine
