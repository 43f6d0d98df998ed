# ============================================================================
# lapidary_tf_model.py : bit-exact reference model of the sector engine
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

LAYERS = 4
BINS = 32
SLOTS = 8
BIN_SHIFT = 9
PHI_MAX = 16383
ZWIN = 384
SEARCH_ORDER = (3, 2, 1, 0)

RADIUS = (24, 40, 56, 72)
K_PHI = tuple(radius // 8 for radius in RADIUS)
K_Z = tuple(radius // 4 for radius in RADIUS)

# gain rows indexed by the hit mask after the update, row 0 unused
GAIN_KP = (0, 32, 32, 21, 32, 21, 21, 16, 32, 21, 21, 16, 21, 16, 16, 13)
GAIN_KC = (0, 24, 26, 16, 28, 16, 18, 12, 30, 16, 18, 12, 20, 12, 14, 10)
GAIN_KZ = (0, 32, 32, 21, 32, 21, 21, 16, 32, 21, 21, 16, 21, 16, 16, 13)
GAIN_KT = (0, 20, 21, 14, 22, 14, 15, 10, 23, 14, 15, 10, 16, 10, 11, 8)

SUM_MAX = 4095
QUALITY_MAX = 63
DROPPED_MAX = 255

# ----------------------------------------------------------------------------
# Integer arithmetic
# ----------------------------------------------------------------------------


def shift_right(value, amount):
    # Floor division by a power of two, which is >>> on a two's-complement
    # value: -5 becomes -3 for a shift of 1, never -2.
    return value // (1 << amount)


def clamp(value, low, high):
    return max(low, min(value, high))


def signed_range(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def saturate(value, bits):
    low, high = signed_range(bits)
    return clamp(value, low, high)


def get_bits(word, lsb, bits):
    return (word >> lsb) & ((1 << bits) - 1)


def get_signed(word, lsb, bits):
    raw = get_bits(word, lsb, bits)
    return raw - (1 << bits) if raw >> (bits - 1) else raw


def put_unsigned(value, lsb, bits):
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{value} does not fit u{bits}")
    return value << lsb


def put_signed(value, lsb, bits):
    low, high = signed_range(bits)
    if not low <= value <= high:
        raise ValueError(f"{value} does not fit s{bits}")
    return (value & ((1 << bits) - 1)) << lsb


def bit_count(value):
    return bin(value).count("1")


# ----------------------------------------------------------------------------
# Stub, seed and table words
# ----------------------------------------------------------------------------


@dataclass(frozen=True)
class Stub:
    phi: int
    z: int
    bend: int
    layer: int

    def word(self):
        return (put_unsigned(self.phi, 18, 14) | put_signed(self.z, 6, 12)
                | put_signed(self.bend, 2, 4) | put_unsigned(self.layer, 0, 2))

    @staticmethod
    def from_word(word):
        return Stub(get_bits(word, 18, 14), get_signed(word, 6, 12),
                    get_signed(word, 2, 4), get_bits(word, 0, 2))


@dataclass(frozen=True)
class Seed:
    phi0: int
    curv: int
    z0: int
    tanl: int
    cbin: int

    def word(self):
        return (put_unsigned(self.phi0, 34, 14) | put_signed(self.curv, 24, 10)
                | put_signed(self.z0, 14, 10) | put_signed(self.tanl, 6, 8)
                | put_unsigned(self.cbin, 0, 6))

    @staticmethod
    def from_word(word):
        return Seed(get_bits(word, 34, 14), get_signed(word, 24, 10),
                    get_signed(word, 14, 10), get_signed(word, 6, 8),
                    get_bits(word, 0, 6))


def window_field(entry, layer):
    return get_signed(entry, 7 * layer + 3, 4), get_bits(entry, 7 * layer, 3)


def table_entry(fields):
    entry = 0
    for layer, (offset, width) in enumerate(fields):
        entry |= put_signed(offset, 7 * layer + 3, 4)
        entry |= put_unsigned(width, 7 * layer, 3)
    return entry


def bin_of(phi):
    return phi >> BIN_SHIFT


def address(bin_number, slot):
    return (bin_number << 3) | slot


# ----------------------------------------------------------------------------
# Stub binning
# ----------------------------------------------------------------------------


class HitMemory:
    """Hit memories and occupancy of one event buffer."""

    def __init__(self):
        self.stubs = [[[] for _ in range(BINS)] for _ in range(LAYERS)]
        self.accepted = 0
        self.dropped = 0

    def occupancy(self, layer, bin_number):
        return len(self.stubs[layer][bin_number])

    def write(self, stub):
        self.accepted += 1
        slots = self.stubs[stub.layer][bin_of(stub.phi)]
        if len(slots) == SLOTS:
            self.dropped += 1
            return None
        slots.append(stub)
        return address(bin_of(stub.phi), len(slots) - 1)

    def write_word(self, data, keep):
        for half in range(2):
            if keep >> half & 1:
                self.write(Stub.from_word(get_bits(data, 32 * half, 32)))


def bin_stub_words(words):
    memory = HitMemory()
    for data, keep, _last in words:
        memory.write_word(data, keep)
    return memory


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------


@dataclass
class FitState:
    P: int
    C: int
    Z: int
    T: int
    M: int = 0
    addr: list = field(default_factory=lambda: [0] * LAYERS)
    S: int = 0

    @staticmethod
    def from_seed(seed):
        return FitState(seed.phi0, seed.curv, seed.z0, seed.tanl)

    def copy(self):
        return FitState(self.P, self.C, self.Z, self.T, self.M,
                        list(self.addr), self.S)


@dataclass(frozen=True)
class Window:
    pp: int
    zp: int
    lo: int
    hi: int
    empty: bool
    bin_lo: int
    bin_hi: int


def predict(state, layer, offset, width):
    pp = state.P + state.C * K_PHI[layer]
    zp = state.Z + state.T * K_Z[layer]
    lo = pp + 32 * offset - 32 * width
    hi = pp + 32 * offset + 32 * width
    empty = hi < 0 or lo > PHI_MAX
    bin_lo = bin_of(max(lo, 0))
    bin_hi = bin_of(min(hi, PHI_MAX))
    return Window(pp, zp, lo, hi, empty, bin_lo, bin_hi)


def candidates(window, memory, layer):
    if window.empty:
        return []
    bins = [window.bin_lo]
    if window.bin_hi != window.bin_lo:
        bins.append(window.bin_hi)
    return [(bin_number, slot) for bin_number in bins
            for slot in range(memory.occupancy(layer, bin_number))]


def residual(stub, window):
    dphi = stub.phi - window.pp
    dz = stub.z - window.zp
    accept = window.lo <= stub.phi <= window.hi and abs(dz) <= ZWIN
    metric = abs(dphi) + shift_right(abs(dz), 1)
    return dphi, dz, accept, metric


@dataclass(frozen=True)
class Hit:
    addr: int
    dphi: int
    dz: int
    metric: int


def best_hit(window, memory, layer):
    best = None
    reads = candidates(window, memory, layer)
    for bin_number, slot in reads:
        stub = memory.stubs[layer][bin_number][slot]
        dphi, dz, accept, metric = residual(stub, window)
        if accept and (best is None or metric < best.metric):
            best = Hit(address(bin_number, slot), dphi, dz, metric)
    return best, len(reads)


def fit_update(state, layer, hit):
    new = state.copy()
    new.M = state.M | (1 << layer)
    new.addr[layer] = hit.addr
    new.P = saturate(state.P + shift_right(GAIN_KP[new.M] * hit.dphi, 6), 16)
    new.C = saturate(state.C + shift_right(GAIN_KC[new.M] * hit.dphi, 8), 13)
    new.Z = saturate(state.Z + shift_right(GAIN_KZ[new.M] * hit.dz, 6), 13)
    new.T = saturate(state.T + shift_right(GAIN_KT[new.M] * hit.dz, 8), 11)
    new.S = min(state.S + hit.metric, SUM_MAX)
    return new


# ----------------------------------------------------------------------------
# Track and closing words
# ----------------------------------------------------------------------------


def emits(state):
    return bit_count(state.M) >= 2


def track_fields(state):
    return (clamp(state.P, 0, PHI_MAX), clamp(state.C, -2048, 2047),
            clamp(state.Z, -2048, 2047), clamp(state.T, -512, 511),
            min(shift_right(state.S, 4), QUALITY_MAX))


def track_word(state, trunc, index):
    phi0, curv, z0, tanl, quality = track_fields(state)
    word = (put_unsigned(phi0, 82, 14) | put_signed(curv, 70, 12)
            | put_signed(z0, 58, 12) | put_signed(tanl, 48, 10))
    for layer in range(LAYERS):
        word |= put_unsigned(state.addr[layer], 16 + 8 * layer, 8)
    word |= put_unsigned(state.M, 12, 4) | put_unsigned(quality, 6, 6)
    word |= put_unsigned(trunc, 5, 1) | put_unsigned(index % 32, 0, 5)
    return word


def unpack_track(word):
    return {
        "phi0": get_bits(word, 82, 14),
        "curv": get_signed(word, 70, 12),
        "z0": get_signed(word, 58, 12),
        "tanl": get_signed(word, 48, 10),
        "addr": [get_bits(word, 16 + 8 * layer, 8) for layer in range(LAYERS)],
        "mask": get_bits(word, 12, 4),
        "quality": get_bits(word, 6, 6),
        "trunc": get_bits(word, 5, 1),
        "index": get_bits(word, 0, 5),
    }


def closing_word(event, tracks, dropped, trunc=0):
    return (put_unsigned(event % 256, 88, 8) | put_unsigned(tracks, 80, 8)
            | put_unsigned(min(dropped, DROPPED_MAX), 72, 8)
            | put_unsigned(trunc, 5, 1))


# ----------------------------------------------------------------------------
# Seed search
# ----------------------------------------------------------------------------


@dataclass
class SeedResult:
    index: int
    seed: Seed
    entry: int
    states: list      # fit state after 1, 2, 3 and 4 layers
    windows: list     # window per layer, indexed by layer
    reads: list       # candidates per layer, indexed by layer

    @property
    def final(self):
        return self.states[-1]

    @property
    def emit(self):
        return emits(self.final)

    @property
    def full_window(self):
        return all(count == 2 * SLOTS for count in self.reads)

    def word_after(self, layers_done):
        state = self.states[layers_done - 1]
        trunc = 0 if layers_done == LAYERS else 1
        return emits(state), track_word(state, trunc, self.index)

    def track(self):
        return track_word(self.final, 0, self.index)


def search(seed, entry, memory, index=0):
    state = FitState.from_seed(seed)
    states, windows, reads = [], [None] * LAYERS, [0] * LAYERS
    for layer in SEARCH_ORDER:
        offset, width = window_field(entry, layer)
        window = predict(state, layer, offset, width)
        hit, count = best_hit(window, memory, layer)
        if hit is not None:
            state = fit_update(state, layer, hit)
        windows[layer] = window
        reads[layer] = count
        states.append(state.copy())
    return SeedResult(index, seed, entry, states, windows, reads)


# ----------------------------------------------------------------------------
# Events
# ----------------------------------------------------------------------------


def split_events(words):
    events, current = [], []
    for word in words:
        current.append(word)
        if word[2]:
            events.append(current)
            current = []
    if current:
        raise ValueError("words after the last event boundary")
    return events


@dataclass
class EventResult:
    number: int
    stub_words: int
    seed_words: int
    memory: HitMemory
    seeds: list

    @property
    def tracks(self):
        return [result.track() for result in self.seeds if result.emit]

    @property
    def failed(self):
        return sum(1 for result in self.seeds if not result.emit)

    def closing(self):
        return closing_word(self.number, len(self.tracks), self.memory.dropped)


def run_event(number, stub_words, seed_words, table):
    memory = bin_stub_words(stub_words)
    results = []
    for data, keep, _last in seed_words:
        if keep:
            seed = Seed.from_word(data)
            results.append(search(seed, table[seed.cbin], memory, len(results)))
    return EventResult(number, len(stub_words), len(seed_words), memory, results)


def run(stub_words, seed_words, table):
    stub_events = split_events(stub_words)
    seed_events = split_events(seed_words)
    if len(stub_events) != len(seed_events):
        raise ValueError("stub and seed streams differ in event count")
    return [run_event(number, stubs, seeds, table)
            for number, (stubs, seeds) in enumerate(zip(stub_events, seed_events))]


@dataclass
class Summary:
    events: int
    stub_words: int
    seed_words: int
    seeds: int
    stubs: int
    dropped: int
    tracks: int
    failed: int
    full_window: int
    reads: int

    def figures(self):
        return [self.events, self.stub_words, self.seed_words, self.seeds,
                self.stubs, self.dropped, self.tracks, self.failed,
                self.full_window]

    @property
    def mean_reads(self):
        return self.reads / (LAYERS * self.seeds) if self.seeds else 0.0


def summarize(events):
    seeds = [result for event in events for result in event.seeds]
    return Summary(
        events=len(events),
        stub_words=sum(event.stub_words for event in events),
        seed_words=sum(event.seed_words for event in events),
        seeds=len(seeds),
        stubs=sum(event.memory.accepted for event in events),
        dropped=sum(event.memory.dropped for event in events),
        tracks=sum(len(event.tracks) for event in events),
        failed=sum(event.failed for event in events),
        full_window=sum(1 for result in seeds if result.full_window),
        reads=sum(sum(result.reads) for result in seeds),
    )
