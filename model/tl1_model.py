from dataclasses import dataclass, field

LANES = 32
LINES = 4
SETS = 128
WAYS = 8
SECTORS = 4
BANKS = 8
MASK32 = 0xFFFF_FFFF


def texel_value(sector, generation, word):
    x = sector & MASK32
    x = (x + (sector >> 32) * 0x9E3779B1) & MASK32
    x = (x + generation * 0x85EBCA6B) & MASK32
    x = (x + word * 0xC2B2AE35) & MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def sector_data(sector, generation):
    return [texel_value(sector, generation, word) for word in range(8)]


@dataclass
class Request:
    line_addr: list = field(default_factory=lambda: [0] * LINES)
    line_valid: int = 0
    lane_valid: int = 0
    lane_line: list = field(default_factory=lambda: [0] * LANES)
    lane_word: list = field(default_factory=lambda: [0] * LANES)
    policy: int = 0
    gap: int = 0
    invalidate_before: bool = False

    def set_line(self, line, address):
        self.line_addr[line] = address
        self.line_valid |= 1 << line

    def set_lane(self, lane, line, word):
        self.lane_valid |= 1 << lane
        self.lane_line[lane] = line
        self.lane_word[lane] = word

    def requested(self, lane):
        return bool(self.lane_valid >> lane & 1) and bool(self.line_valid >> self.lane_line[lane] & 1)

    def requested_mask(self):
        return sum(1 << lane for lane in range(LANES) if self.requested(lane))

    def line_of(self, lane):
        return self.line_addr[self.lane_line[lane]]

    def lane_sector(self, lane):
        return self.line_of(lane) << 2 | self.lane_word[lane] >> 3

    def min_beats(self):
        # two different lines of one partition that need one bank never share a beat
        users = {}
        for lane in range(LANES):
            if self.requested(lane):
                address = self.line_of(lane)
                key = (address & 3, self.lane_word[lane] >> 2)
                users.setdefault(key, set()).add(address)
        return max([1] + [len(lines) for lines in users.values()])

    def pack(self):
        word = 0
        for line in range(LINES):
            word |= self.line_addr[line] << (39 * line)
        word |= self.line_valid << 156
        word |= self.lane_valid << 160
        for lane in range(LANES):
            word |= self.lane_line[lane] << (192 + 2 * lane)
            word |= self.lane_word[lane] << (256 + 5 * lane)
        word |= self.policy << 416
        word |= int(self.invalidate_before) << 431
        word |= self.gap << 432
        return word


@dataclass
class Line:
    address: int
    sectors: list = field(default_factory=lambda: [False] * SECTORS)


class Cache:
    def __init__(self):
        self.sets = [[None] * WAYS for _ in range(SETS)]
        self.start = [0] * SETS
        self.evictions = 0

    def find(self, address):
        for line in self.sets[address % SETS]:
            if line is not None and line.address == address:
                return line
        return None

    # a free way first; evicting a valid line makes later misses depend on the victim order
    def allocate(self, address):
        ways = self.sets[address % SETS]
        start = self.start[address % SETS]
        order = [(start + k) % WAYS for k in range(WAYS)]
        free = [way for way in order if ways[way] is None]
        way = free[0] if free else order[0]
        if not free:
            self.evictions += 1
        self.start[address % SETS] = (way + 1) % WAYS
        ways[way] = Line(address)
        return ways[way]

    def invalidate(self):
        self.sets = [[None] * WAYS for _ in range(SETS)]


@dataclass
class Result:
    mask: int
    texels: list
    misses: list
    forwarded: int


@dataclass
class Counters:
    reqs: int = 0
    misses: int = 0
    fills: int = 0
    hits: int = 0
    fwds_low: int = 0
    fwds_high: int = 0
    passes_min: int = 0
    dropped: int = 0


# requests in acceptance order, each missing sector filled before any later read of it
class TL1Model:
    def __init__(self, generation):
        self.cache = Cache()
        self.generation = generation
        self.counters = Counters()

    def reset(self, generation):
        self.__init__(generation)

    # the bench moves to the next generation with the first request after an invalidation
    def invalidate(self):
        self.cache.invalidate()
        self.generation += 1

    def stale_fill(self):
        self.counters.dropped += 1

    def request(self, request, serial):
        counters = self.counters
        counters.reqs += 1
        for line in range(LINES):
            if request.line_valid >> line & 1:
                address = request.line_addr[line]
                if self.cache.find(address) is None:
                    self.cache.allocate(address)

        mask = request.requested_mask()
        lanes_of = {}
        for lane in range(LANES):
            if mask >> lane & 1:
                lanes_of.setdefault(request.lane_sector(lane), []).append(lane)

        misses = []
        forwarded = 0
        for sector, lanes in lanes_of.items():
            line = self.cache.find(sector >> 2)
            if not line.sectors[sector & 3]:
                line.sectors[sector & 3] = True
                misses.append(sector)
                forwarded += len(lanes)
        counters.misses += len(misses)
        counters.fills += len(misses)
        # each distinct sector once, even where two lines carry one address
        counters.hits += len(lanes_of) - len(misses)
        counters.fwds_high += forwarded
        if serial:
            counters.fwds_low += forwarded
        counters.passes_min += request.min_beats() - 1

        texels = [0] * LANES
        for sector, lanes in lanes_of.items():
            for lane in lanes:
                texels[lane] = texel_value(sector, self.generation, request.lane_word[lane] & 7)
        return Result(mask, texels, misses, forwarded)

    def order_independent(self):
        return self.cache.evictions == 0
