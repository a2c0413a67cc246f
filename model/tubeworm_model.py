# ======================================================================
# tubeworm_model.py
# Bit-exact reference model of the engine
# ======================================================================

import math
from dataclasses import dataclass, field, replace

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


RECORD_KEY = (1 << 51) - 1


def read_out(event, entries, release):
    """Records of one event in entry order, and the cycles that the record
    filter adds to the read-out. Release 1.1 sends a DONE entry's record
    only if no record sent before it in the event is equal in bits 50:0
    (miss, chi, t, x). A DONE entry read after k records were sent reads
    those k entries again and decides one cycle later: k + 1 cycles."""
    records = []
    compare = 0
    for index, entry in enumerate(entries):
        if entry.state != DONE:
            continue
        record = track_record(event, index, entry)
        if release != "1.0" and records:
            compare += len(records) + 1
            if any((record ^ sent) & RECORD_KEY == 0 for sent in records):
                continue
        records.append(record)
    return records, compare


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


# ----------------------------------------------------------------------
# Seed position
# ----------------------------------------------------------------------

RELEASE = "1.1"
RELEASES = ("1.0", "1.1")


@dataclass
class Region:
    """Region of a seeded peak: the run it holds in each row, first and
    last bin, and its place among the regions of earlier seeded peaks."""
    peak:   tuple
    count:  int
    rows:   dict
    joined: bool = False
    joins:  list = field(default_factory=list)

    @property
    def bins(self):
        return {(a, j) for a, (low, high) in self.rows.items() for j in range(low, high + 1)}

    @property
    def first_row(self):
        return min(self.rows)

    @property
    def last_row(self):
        return max(self.rows)

    @property
    def low(self):
        return min(low for low, _ in self.rows.values())

    @property
    def high(self):
        return max(high for _, high in self.rows.values())

    @property
    def centre(self):
        last_low = self.rows[self.last_row][0]
        return ((self.first_row + self.last_row) >> 1, (self.peak[1] + last_low + 1) >> 1)


def run_of(row, j):
    """First and last bin of the run of equal counts that holds bin j."""
    low = j
    while low > 0 and row[low - 1] == row[j]:
        low -= 1
    high = j
    while high < BINS - 1 and row[high + 1] == row[j]:
        high += 1
    return low, high


def peak_region(histogram, peak):
    """One run a row, followed forward from the peak's own row through the
    lowest bin of the peak's count next to the run of the row before."""
    a, j = peak
    count = histogram[a][j]
    low, high = run_of(histogram[a], j)
    rows = {a: (low, high)}
    for row in range(a + 1, ANGLES):
        touched = [k for k in range(max(0, low - 1), min(BINS, high + 2))
                   if histogram[row][k] == count]
        if not touched:
            break
        low, high = run_of(histogram[row], touched[0])
        rows[row] = (low, high)
    return Region(peak=peak, count=count, rows=rows)


def seed_regions(histogram, peaks):
    """Regions of the seeded peaks, each marked joined when it shares a
    run (and so a bin) with the region of an earlier seeded peak."""
    regions = []
    for peak in peaks[:MAX_SEEDS]:
        region = peak_region(histogram, peak)
        bins = region.bins
        region.joins = [m for m, earlier in enumerate(regions) if bins & earlier.bins]
        region.joined = bool(region.joins)
        regions.append(region)
    return regions


def place_seeds(histogram, peaks, release=RELEASE):
    """Angle row and bin of each seed, in the order of the seeded peaks."""
    if release == "1.0":
        return list(peaks[:MAX_SEEDS])
    assert release == "1.1", release
    return [region.peak if region.joined else region.centre
            for region in seed_regions(histogram, peaks)]


def peak_seeds(counts, thresh, release=RELEASE):
    """counts[a][j] of 32 rows by 16 bins. Returns the seeds (angle, bin)
    in seed order and the number of dropped peaks."""
    peaks = find_peaks(counts, thresh)
    return place_seeds(counts, peaks, release), max(0, len(peaks) - MAX_SEEDS)


def seed_entry(angle, offset_bin, config):
    return Entry(x=1024 * offset_bin + 512, t=TAN[angle], cxx=sat16(config.c0xx),
                 cxt=0, ctt=sat16(config.c0tt), chi=0, layer=0, miss=0,
                 state=ACTIVE)


# ----------------------------------------------------------------------
# Event timing
# ----------------------------------------------------------------------

SCAN_STEPS       = 17
SCAN_LANDING     = 3
STEP_SPACING     = 2
VOTE_START       = 8
HIT_VOTE_CYCLES  = 16
RECORD_AFTER_FIT = 5


def scan_timing(peaks):
    """Peak scan from its start in cycle 0. Returns (D, B): the cycle of
    scan done, and the cycle in which step 15 lands and frees the banks.

    Step i is issued in cycle 2i and lands three cycles later. The trackers
    move into row 2i in the cycle after step i lands and into row 2i+1 when
    step i+1 lands. The last move, past row 31, follows the landing of
    step 16, and the scan is done in the cycle after it, whatever the peaks.
    """
    landing = [STEP_SPACING * step + SCAN_LANDING for step in range(SCAN_STEPS)]
    return landing[16] + 2, landing[15]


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
    compare:      int = 0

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
    bank_release, copy, load, fit, fit_end, readout_end, record (None where
    absent)."""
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
                  "copy": None, "load": None, "fit": None, "fit_end": None, "record": None,
                  "readout_end": None}

        if timing.seeds:
            copy = cycles["scan_done"] + 2
            if fitted is not None:
                copy = max(copy, fitted["fit_end"] + 3)
            load = copy + timing.copy + 2
            if fitted is not None:
                load = max(load, fitted["readout_end"] + 2)
            fit = load + timing.seeds + 3
            cycles.update(copy=copy, load=load, fit=fit, fit_end=fit + timing.fit)
            cycles["readout_end"] = cycles["fit_end"] + entries + 4 + timing.compare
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
    places:    list
    seeds:     list
    fit:       FitResult
    records:   list
    timing:    EventTiming


class Engine:
    """Intake, vote, peak scan, fit and records, one event at a time."""

    def __init__(self, entries=ENTRIES, release=RELEASE):
        self.entries = entries
        self.release = release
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
        places = place_seeds(histogram, peaks, self.release)
        seeds = [seed_entry(a, j, config) for a, j in places]

        # fit and records
        result = fit(seeds, directory, hit_buffer, config, self.entries)
        self.count("FORKS_DROP", result.forks_dropped)
        self.count("KILLED", result.killed)
        records, compare = read_out(self.event_number, result.entries, self.release)
        self.count("TRACKS", len(records))
        self.records.extend(records)

        timing = replace(event_timing(hits, peaks, result if seeds else None), compare=compare)
        self.events.append(EventResult(number=self.event_number, hits=hits,
                                       histogram=histogram, peaks=peaks,
                                       places=places, seeds=seeds, fit=result, records=records,
                                       timing=timing))


def run_case(writes, words, entries=ENTRIES, release=RELEASE):
    """Apply config writes, then feed every hit word. Returns the engine."""
    engine = Engine(entries, release)
    for address, data in writes:
        response = engine.write(address, data)
        assert response == 0, f"config write to 0x{address:03X} rejected"
    for word in words:
        engine.hit(word)
    return engine
