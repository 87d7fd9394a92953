MASK = 0xFFFFFFFF
BEATS = 2048
WORDS = 8192
NUM_MASKS = 4

SUM_BITS = 36
SIGNED_MAX = (1 << (SUM_BITS - 1)) - 1
SIGNED_MIN = -(1 << (SUM_BITS - 1))
UNSIGNED_MAX = (1 << SUM_BITS) - 1

FLAG_SATURATED = 1 << 252
FLAG_INCOMPLETE = 1 << 253

OKAY = 0
ERROR = 1

# REGISTER OFFSETS
CTRL = 0x00
STATUS = 0x04
LINE = 0x08
MASK_ENABLE = 0x0C
ABORT_COUNT = 0x10
ORPHAN_COUNT = 0x14
TAG_COUNT = 0x18
SAT_COUNT = 0x1C
MASK_BASE = 0x8000

LINE_RESET = 0x00010100
STICKY_ABORTED = 1 << 8
STICKY_ORPHAN = 1 << 9
STICKY_TAG = 1 << 10
STICKY_SATURATED = 1 << 11
STICKY_ACCESS = 1 << 12

# PIXEL MODES
RANDOM = 0
FULL_SCALE = 1
DIFFRACTION = 2


# PSEUDO-RANDOM NUMBERS
def mix32(value):
    value &= MASK
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK
    value ^= value >> 16
    return value


def hashed(seed, index):
    return mix32(seed + index * 0x9E3779B9)


def mask_word(seed, word, mode=RANDOM):
    """Mask window word of a load: hashed per word, or the seed itself for a constant fill."""
    return seed & MASK if mode == FULL_SCALE else hashed(seed, word)


def beat_pixels(seed, beat, mode):
    if mode == FULL_SCALE:
        return [4095] * 8
    bits = hashed(seed, 3 * beat) | hashed(seed, 3 * beat + 1) << 32 | hashed(seed, 3 * beat + 2) << 64
    raw = [(bits >> (12 * lane)) & 0xFFF for lane in range(8)]
    if mode == RANDOM:
        return raw
    centre_x = 56 + ((seed >> 8) & 15)
    centre_y = 56 + ((seed >> 12) & 15)
    y = beat // 16
    pixels = []
    for lane, value in enumerate(raw):
        x = 8 * (beat % 16) + lane
        inside = (x - centre_x) ** 2 + (y - centre_y) ** 2 < 400
        pixels.append(0x800 | (value & 0x7FF) if inside else value & 0x1F)
    return pixels


def pattern_pixels(seed, mode):
    pixels = []
    for beat in range(BEATS):
        pixels.extend(beat_pixels(seed, beat, mode))
    return pixels


def nibble(value):
    return value - 16 if value & 8 else value


def signed36(value):
    value &= UNSIGNED_MAX
    return value - (1 << SUM_BITS) if value >> (SUM_BITS - 1) else value


# RECORD PACKING
def pack_record(sums, saturated=False, incomplete=False):
    record = 0
    for index, value in enumerate(sums):
        record |= (value & UNSIGNED_MAX) << (SUM_BITS * index)
    if saturated:
        record |= FLAG_SATURATED
    if incomplete:
        record |= FLAG_INCOMPLETE
    return record


def unpack_record(record):
    sums = [(record >> (SUM_BITS * index)) & UNSIGNED_MAX for index in range(7)]
    sums[:4] = [signed36(value) for value in sums[:4]]
    return sums, bool(record & FLAG_SATURATED), bool(record & FLAG_INCOMPLETE)


def record_beats(record):
    return [(record >> (64 * beat)) & 0xFFFFFFFFFFFFFFFF for beat in range(4)]


class Pattern:
    def __init__(self, tag, seed, mode, valid, started):
        self.position = tag & 0xFF
        self.passes = tag >> 8
        self.seed = seed
        self.mode = mode
        self.valid = valid
        self.started = started
        self.beats = 0


class Vdi:
    def __init__(self):
        self.masks = [None] * WORDS
        self.records = [None] * 256
        self.sum_cache = {}
        self.results = []
        self.core_reset()

    # RESETS
    def core_reset(self):
        self.enable = 0
        self.line = LINE_RESET
        self.mask_enable = 0xF
        self.counters = {ABORT_COUNT: 0, ORPHAN_COUNT: 0, TAG_COUNT: 0, SAT_COUNT: 0}
        self.sticky = 0
        self.started = [False] * 256
        self.open = None

    def ahb_reset(self):
        pass

    @property
    def length(self):
        return self.line & 0x1FF

    @property
    def passes(self):
        return (self.line >> 16) & 0x1F

    def count(self, offset, sticky):
        self.counters[offset] = min(self.counters[offset] + 1, 0xFFFF)
        self.sticky |= sticky

    # AHB ACCESSES
    def access_error(self):
        self.sticky |= STICKY_ACCESS
        return ERROR

    def write(self, address, data, size=2):
        data &= MASK
        if size != 2 or address & 3 or 0x20 <= address < MASK_BASE:
            return ERROR
        if address >= MASK_BASE:
            if self.enable:
                return self.access_error()
            self.masks[(address - MASK_BASE) >> 2] = data
            self.sum_cache.clear()
            return OKAY
        if address == CTRL:
            if data & 1 and not self.enable:
                self.started = [False] * 256
            if not data & 1 and self.open is not None:
                self.open = None
                self.count(ABORT_COUNT, STICKY_ABORTED)
            self.enable = data & 1
        elif address == STATUS:
            self.sticky &= ~(data & 0x1F00)
        elif address == LINE:
            length = data & 0x1FF
            passes = (data >> 16) & 0x1F
            if self.enable or not 1 <= length <= 256 or not 1 <= passes <= 16:
                return self.access_error()
            self.line = passes << 16 | length
        elif address == MASK_ENABLE:
            if self.enable:
                return self.access_error()
            self.mask_enable = data & 0xF
            self.sum_cache.clear()
        elif address in self.counters:
            self.counters[address] = 0
        return OKAY

    def read(self, address, size=2):
        if size != 2 or address & 3 or 0x20 <= address < MASK_BASE:
            return ERROR, 0
        if address >= MASK_BASE:
            if self.enable:
                return self.access_error(), 0
            return OKAY, self.masks[(address - MASK_BASE) >> 2]
        if address == CTRL:
            return OKAY, self.enable
        if address == STATUS:
            return OKAY, self.sticky
        if address == LINE:
            return OKAY, self.line
        if address == MASK_ENABLE:
            return OKAY, self.mask_enable
        return OKAY, self.counters[address]

    # SUMS
    def weights(self, mask):
        if not self.mask_enable >> mask & 1:
            return [0] * (2 * WORDS)
        weights = []
        for word in self.masks:
            if word is None:
                raise ValueError("pattern run over a mask word that was never loaded")
            weights.append(nibble((word >> (4 * mask)) & 15))
            weights.append(nibble((word >> (16 + 4 * mask)) & 15))
        return weights

    def pattern_sums(self, seed, mode):
        key = (seed, mode) if mode != FULL_SCALE else mode
        if key in self.sum_cache:
            return self.sum_cache[key]
        if "weights" not in self.sum_cache:
            self.sum_cache["weights"] = [self.weights(mask) for mask in range(NUM_MASKS)]
        weights = self.sum_cache["weights"]
        pixels = pattern_pixels(seed, mode)
        sums = [sum(map(int.__mul__, pixels, weights[mask])) for mask in range(NUM_MASKS)]
        sums.append(sum(pixels))
        sums.append(sum((index % 128) * value for index, value in enumerate(pixels)))
        sums.append(sum((index // 128) * value for index, value in enumerate(pixels)))
        self.sum_cache[key] = sums
        return sums

    # PIXEL STREAM
    def beats(self, count, sop=False, tag=0, seed=1, mode=RANDOM):
        """Send count beats, the first carrying pix_sop and tag when sop is set. Returns the results sent."""
        sent = []
        for index in range(count):
            if not self.enable:
                continue
            if sop and index == 0:
                if self.open is not None:
                    self.count(ABORT_COUNT, STICKY_ABORTED)
                position, passes = tag & 0xFF, tag >> 8
                valid = position < self.length and passes < self.passes
                if not valid:
                    self.count(TAG_COUNT, STICKY_TAG)
                if passes == 0:
                    self.started[position] = False
                self.open = Pattern(tag, seed, mode, valid, self.started[position])
            elif self.open is None:
                self.count(ORPHAN_COUNT, STICKY_ORPHAN)
                continue
            self.open.beats += 1
            if self.open.beats == BEATS:
                result = self.close(self.open)
                self.open = None
                if result is not None:
                    sent.append(result)
        self.results.extend(sent)
        return sent

    def close(self, pattern):
        if not pattern.valid:
            return None
        sums = self.pattern_sums(pattern.seed, pattern.mode)
        position = pattern.position
        saturated = incomplete = False
        if pattern.passes == 0:
            new = list(sums)
        elif pattern.started:
            stored, saturated, incomplete = unpack_record(self.records[position])
            new = []
            added = False
            for index, (old, value) in enumerate(zip(stored, sums)):
                low, high = (SIGNED_MIN, SIGNED_MAX) if index < 4 else (0, UNSIGNED_MAX)
                total = old + value
                if total > high or total < low:
                    total = min(max(total, low), high)
                    added = True
                new.append(total)
            if added:
                saturated = True
                self.count(SAT_COUNT, STICKY_SATURATED)
        else:
            new = list(sums)
            incomplete = True
        record = pack_record(new, saturated, incomplete)
        if pattern.passes == self.passes - 1:
            self.started[position] = False
            return position, record
        self.records[position] = record
        self.started[position] = True
        return None
