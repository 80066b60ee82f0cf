from collections import deque
from dataclasses import dataclass, field

LANES = 4
PAIRS = 10
TS_MASK = (1 << 40) - 1
TS_SIGN = 1 << 39
MERGE_MASK = (1 << 24) - 1
MERGE_SIGN = 1 << 23
COUNT_MAX = (1 << 16) - 1
SECTOR_SINGLES_MAX = (1 << 25) - 1
PAIR_DELAYED_MAX = (1 << 32) - 1
FACTOR_MAX = (1 << 24) - 1
RANDOMS_MAX = (1 << 18) - 1
LSB_PER_US = 64000
CRYSTALS = 1024

PROMPT = 0
DELAYED = 1
RATE = 2
FRAME = 3

SATURATION_FLAG = 1 << 2

COINC_WIDTH = 0x04
DELAY_OFFSET = 0x05
ENERGY_WINDOW = 0x06
PAIR_MASK = 0x07
FRAME_LEN = 0x08

DELAY_OFFSET_MAX = 12800
FRAME_LEN_MAX = 2000000

WRITE_MASKS = {
    0x01: 0x0000010F,
    0x02: 0x0000000F,
    COINC_WIDTH: 0x00000FFF,
    DELAY_OFFSET: 0x00003FFF,
    ENERGY_WINDOW: 0x03FF03FF,
    PAIR_MASK: 0x000003FF,
    FRAME_LEN: 0x001FFFFF,
    0x10: 0x00000FFF,
    0x22: 0x0000000F,
}

PAIR_INDEX = {
    (0, 0): 0, (0, 1): 1, (0, 2): 2, (0, 3): 3,
    (1, 1): 4, (1, 2): 5, (1, 3): 6,
    (2, 2): 7, (2, 3): 8,
    (3, 3): 9,
}


def pair_index(sector_a, sector_b):
    return PAIR_INDEX[(min(sector_a, sector_b), max(sector_a, sector_b))]


def regs_store(address, value):
    # writes to read-only, write-1-to-clear, strobe and unused addresses store nothing and give None
    if address not in WRITE_MASKS:
        return None
    # unused bits are dropped first, then the field is clipped
    stored = value & WRITE_MASKS[address]
    if address == DELAY_OFFSET:
        stored = min(stored, DELAY_OFFSET_MAX)
    if address == FRAME_LEN:
        stored = min(max(stored, 1), FRAME_LEN_MAX)
    return stored


# the fields hold values as written over SPI, and the model uses what the registers store
@dataclass
class Config:
    coinc_width: int = 0x140
    delay_offset: int = 0x1900
    energy_low: int = 0
    energy_high: int = 1023
    pair_mask: int = 0x16E
    frame_len_us: int = 1000
    window_depth: int = 16

    def width(self):
        return regs_store(COINC_WIDTH, self.coinc_width)

    def offset(self):
        return regs_store(DELAY_OFFSET, self.delay_offset)

    # a low limit above the high limit passes no single
    def energy_window(self):
        stored = regs_store(ENERGY_WINDOW, (self.energy_high & 0x3FF) << 16 | (self.energy_low & 0x3FF))
        return stored & 0x3FF, stored >> 16

    def mask(self):
        return regs_store(PAIR_MASK, self.pair_mask)

    def frame_length(self):
        return regs_store(FRAME_LEN, self.frame_len_us) * LSB_PER_US


@dataclass(frozen=True)
class Single:
    crystal: int
    energy: int
    ts: int


@dataclass(frozen=True)
class Marker:
    ts: int


def encode_item(item):
    if isinstance(item, Marker):
        return 1 << 63 | item.ts & TS_MASK
    return (item.crystal & 0x3FF) << 50 | (item.energy & 0x3FF) << 40 | item.ts & TS_MASK


def decode_item(word):
    # a marker's crystal, energy and reserved bits are ignored
    if word >> 63:
        return Marker(word & TS_MASK)
    return Single((word >> 50) & 0x3FF, (word >> 40) & 0x3FF, word & TS_MASK)


def pair_record(kind, arrival_sector, arrival_crystal, entry_sector, entry_crystal, difference, arrival_ts):
    return (kind << 62 | arrival_sector << 60 | arrival_crystal << 50 | entry_sector << 48
            | entry_crystal << 38 | (difference & 0xFFFF) << 22 | (arrival_ts >> 18) & 0x3FFFFF)


def rate_record(sector, crystal, singles, delayed, randoms):
    return RATE << 62 | sector << 60 | crystal << 50 | singles << 34 | delayed << 18 | randoms


def frame_record(index, flags, start_ts):
    return FRAME << 62 | (index & 0xFFFF) << 46 | (flags & 0x3F) << 40 | start_ts & TS_MASK


def decode_record(word):
    kind = word >> 62
    if kind in (PROMPT, DELAYED):
        return {
            "type": kind,
            "arrival_sector": (word >> 60) & 0x3,
            "arrival_crystal": (word >> 50) & 0x3FF,
            "entry_sector": (word >> 48) & 0x3,
            "entry_crystal": (word >> 38) & 0x3FF,
            "difference": (word >> 22) & 0xFFFF,
            "ts_high": word & 0x3FFFFF,
        }
    if kind == RATE:
        return {
            "type": kind,
            "sector": (word >> 60) & 0x3,
            "crystal": (word >> 50) & 0x3FF,
            "singles": (word >> 34) & 0xFFFF,
            "delayed": (word >> 18) & 0xFFFF,
            "randoms": word & 0x3FFFF,
        }
    return {
        "type": kind,
        "index": (word >> 46) & 0xFFFF,
        "flags": (word >> 40) & 0x3F,
        "start_ts": word & TS_MASK,
    }


def merge_earlier(word_a, word_b):
    return (word_a - word_b) & MERGE_MASK >= MERGE_SIGN


def merge(lanes):
    positions = [0] * LANES
    while True:
        ready = [lane for lane in range(LANES) if positions[lane] < len(lanes[lane])]
        # a lane whose list has ended leaves the merge, as if its later markers came after every other item
        if not ready:
            return
        best = ready[0]
        for lane in ready[1:]:
            # heads more than 2^23 LSB apart are not ordered by the compare, and the model then takes this scan's result
            if merge_earlier(lanes[lane][positions[lane]], lanes[best][positions[best]]):
                best = lane
        yield best, lanes[best][positions[best]]
        positions[best] += 1


def estimate(singles, delayed_pairs, mask):
    enabled = [(a, b) for (a, b), p in PAIR_INDEX.items() if mask >> p & 1]

    weight = 0
    for a, b in enabled:
        if a == b:
            weight += singles[a] * singles[a] // 2
        else:
            weight += singles[a] * singles[b]

    delayed_total = min(sum(delayed_pairs), PAIR_DELAYED_MAX)

    totals = [0] * LANES
    # an enabled pair (a, a) adds the whole S[a] to T[a]
    for a, b in enabled:
        totals[a] += singles[b]
        if a != b:
            totals[b] += singles[a]

    if weight == 0:
        factors = [0] * LANES
    else:
        factors = [min(FACTOR_MAX, delayed_total * total * 2**16 // weight) for total in totals]
    return weight, delayed_total, totals, factors


def randoms(singles_count, factor):
    return min(RANDOMS_MAX, singles_count * factor // 2**14)


@dataclass
class Frame:
    index: int
    start_ts: int
    flags: int = 0
    singles: list = field(default_factory=lambda: [0] * LANES)
    delayed_pairs: list = field(default_factory=lambda: [0] * PAIRS)
    DT: int = 0
    W: int = 0
    T: list = field(default_factory=lambda: [0] * LANES)
    F: list = field(default_factory=lambda: [0] * LANES)
    records: list = field(default_factory=list)


@dataclass
class Result:
    merged: list = field(default_factory=list)
    pairs: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    counts: list = field(default_factory=list)


class Processor:
    def __init__(self, cfg):
        self.width = cfg.width()
        self.offset = cfg.offset()
        self.energy_low, self.energy_high = cfg.energy_window()
        self.mask = cfg.mask()
        self.frame_length = cfg.frame_length()
        self.window = deque(maxlen=cfg.window_depth)
        self.frame = None
        self.end_ts = 0
        self.counts = {}
        self.result = Result()

    def take(self, lane, word):
        self.result.merged.append((lane, word))
        item = decode_item(word)
        self.advance_frame(item.ts)
        if isinstance(item, Marker):
            return
        if not self.energy_low <= item.energy <= self.energy_high:
            return
        self.arrive(lane, item)

    def advance_frame(self, ts):
        if self.frame is None:
            self.start_frame(0, ts)
            return
        # one frame end per merged item, even when the item lies beyond several boundaries
        if (ts - self.end_ts) & TS_MASK < TS_SIGN:
            self.end_frame()
            self.start_frame((self.frame.index + 1) & 0xFFFF, self.end_ts)

    # the window is kept across frame boundaries, so a pair can span two frames
    def start_frame(self, index, start_ts):
        self.frame = Frame(index, start_ts)
        self.end_ts = (start_ts + self.frame_length) & TS_MASK
        self.counts = {}

    def arrive(self, lane, item):
        prompts = []
        delays = []
        for entry in reversed(self.window):
            sector, crystal, ts = entry
            if not self.mask >> pair_index(lane, sector) & 1:
                continue
            difference = (item.ts - ts) & TS_MASK
            if difference < self.width:
                prompts.append((entry, difference))
            if self.offset <= difference < self.offset + self.width:
                delays.append((entry, difference - self.offset))

        for kind, matches in ((PROMPT, prompts), (DELAYED, delays)):
            for (sector, crystal, ts), difference in matches:
                self.result.pairs.append(pair_record(kind, lane, item.crystal, sector, crystal, difference, item.ts))

        self.count(lane, item.crystal, 1, len(delays))
        self.frame.singles[lane] = min(self.frame.singles[lane] + 1, SECTOR_SINGLES_MAX)
        # an entry's delayed increment goes to the arrival's frame, even when the entry came in the frame before
        for (sector, crystal, ts), difference in delays:
            self.count(sector, crystal, 0, 1)
            p = pair_index(lane, sector)
            self.frame.delayed_pairs[p] = min(self.frame.delayed_pairs[p] + 1, PAIR_DELAYED_MAX)

        self.window.append((lane, item.crystal, item.ts))

    def count(self, sector, crystal, singles, delayed):
        old_singles, old_delayed = self.counts.get((sector, crystal), (0, 0))
        new_singles = old_singles + singles
        new_delayed = old_delayed + delayed
        # only the crystal counts set the saturation flag, in the frame of the arrival that made the update
        if new_singles > COUNT_MAX or new_delayed > COUNT_MAX:
            self.frame.flags |= SATURATION_FLAG
        self.counts[(sector, crystal)] = (min(new_singles, COUNT_MAX), min(new_delayed, COUNT_MAX))

    def end_frame(self):
        frame = self.frame
        frame.W, frame.DT, frame.T, frame.F = estimate(frame.singles, frame.delayed_pairs, self.mask)

        # flag bits 0, 1, 3, 4 and 5 depend on timing or lane faults and are left 0
        frame.records.append(frame_record(frame.index, frame.flags, frame.start_ts))
        for crystal in range(CRYSTALS):
            for sector in range(LANES):
                singles, delayed = self.counts.get((sector, crystal), (0, 0))
                if singles or delayed:
                    estimate_value = randoms(singles, frame.F[sector])
                    frame.records.append(rate_record(sector, crystal, singles, delayed, estimate_value))

        self.result.frames.append(frame)
        # the counts of a frame list only crystals with a non-zero count
        self.result.counts.append(dict(self.counts))


def run(cfg, lanes):
    # every lane is enabled and healthy, every frame's pass ends before the next frame end, and no pair record is dropped
    processor = Processor(cfg)
    for lane, word in merge(lanes):
        processor.take(lane, word)

    # the frame still running when the lists end has no records and no counts in the result
    return processor.result
