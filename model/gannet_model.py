import dataclasses

NUM_COLUMNS = 12
LAYERS = 8
PAIRS = 4
TUBES = 128
BINS = 64
MAX_COUNT = 15
SLOPE_ONE = 2048
PASSES = 3
LEAST_K = 3

SLOPE = 0x008
PITCH = 0x00C
WINDOW = 0x010
Y_OFFSET = 0x020
X_LAYER = 0x040


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def twos_complement(value, bits):
    if not -(1 << (bits - 1)) <= value < 1 << (bits - 1):
        raise ValueError(f"{value} does not fit {bits} signed bits")
    return value & ((1 << bits) - 1)


def fits_16(value):
    return -32768 <= value <= 32767


# registers

def reset_registers():
    registers = {
        SLOPE: twos_complement(-960, 12) | 128 << 16,
        PITCH: 3000,
        WINDOW: 8 | 8 << 8 | 8 << 16 | 8 << 24,
    }
    for layer in range(LAYERS):
        registers[Y_OFFSET + 4 * layer] = 0
        registers[X_LAYER + 4 * layer] = 2600 * layer
    return registers


def apply_writes(registers, writes):
    registers = dict(registers)
    for address, data in writes:
        if address in registers:
            registers[address] = data & 0xFFFFFFFF
    return registers


@dataclasses.dataclass(frozen=True)
class Configuration:
    s0: int
    ds: int
    pitch: int
    windows: tuple
    y_offset: tuple
    x_layer: tuple
    num_columns: int = NUM_COLUMNS

    @classmethod
    def decode(cls, registers, num_columns=NUM_COLUMNS):
        slope = registers[SLOPE]
        window = registers[WINDOW]
        return cls(
            s0=signed(slope, 12),
            ds=signed(slope >> 16, 12),
            pitch=registers[PITCH] & 0xFFF,
            windows=tuple(window >> 8 * pair & 0x3F for pair in range(PAIRS)),
            y_offset=tuple(signed(registers[Y_OFFSET + 4 * layer], 16) for layer in range(LAYERS)),
            x_layer=tuple(signed(registers[X_LAYER + 4 * layer], 16) for layer in range(LAYERS)),
            num_columns=num_columns,
        )

    def registers(self):
        registers = {
            SLOPE: twos_complement(self.s0, 12) | twos_complement(self.ds, 12) << 16,
            PITCH: self.pitch,
            WINDOW: sum(window << 8 * pair for pair, window in enumerate(self.windows)),
        }
        for layer in range(LAYERS):
            registers[Y_OFFSET + 4 * layer] = twos_complement(self.y_offset[layer], 16)
            registers[X_LAYER + 4 * layer] = twos_complement(self.x_layer[layer], 16)
        return registers

    def refusal(self):
        for pair, window in enumerate(self.windows):
            if not 1 <= window <= 32:
                return f"window {pair} is {window}"
        last_slope = self.slope(self.num_columns - 1)
        if not -2048 <= last_slope <= 2047:
            return f"slope of the last column is {last_slope}"
        return None

    def slope(self, column):
        return self.s0 + column * self.ds

    def wire(self, layer, tube):
        return self.y_offset[layer] + tube * self.pitch


# words

def hit_word(layer, tube, r, last=False, empty=False, spare=0):
    return tube | layer << 7 | r << 10 | spare << 22 | int(empty) << 30 | int(last) << 31


@dataclasses.dataclass(frozen=True)
class Seed:
    road_lo: int
    k: int
    first: tuple
    seed_id: int
    last: bool
    no_road: bool

    @classmethod
    def decode(cls, word):
        return cls(
            road_lo=signed(word, 16),
            k=word >> 16 & 0xF,
            first=tuple(word >> (20 + 7 * pair) & 0x7F for pair in range(PAIRS)),
            seed_id=word >> 48 & 0xFF,
            last=bool(word >> 56 & 1),
            no_road=bool(word >> 57 & 1),
        )

    def word(self, spare=0):
        word = twos_complement(self.road_lo, 16) | self.k << 16
        for pair, tube in enumerate(self.first):
            word |= tube << (20 + 7 * pair)
        word |= self.seed_id << 48 | int(self.last) << 56 | int(self.no_road) << 57
        return word | spare << 58


@dataclasses.dataclass(frozen=True)
class Segment:
    seed_id: int
    generation: int
    column: int
    slope: int
    intercept: int
    peak: int
    bad_k: bool
    empty: bool
    overflow: bool

    @classmethod
    def decode(cls, word):
        return cls(
            seed_id=word & 0xFF,
            generation=word >> 8 & 0xFF,
            column=word >> 16 & 0x1F,
            slope=signed(word >> 21, 12),
            intercept=signed(word >> 33, 24),
            peak=word >> 57 & 0xF,
            bad_k=bool(word >> 61 & 1),
            empty=bool(word >> 62 & 1),
            overflow=bool(word >> 63 & 1),
        )

    def word(self):
        return (self.seed_id
                | self.generation << 8
                | self.column << 16
                | twos_complement(self.slope, 12) << 21
                | twos_complement(self.intercept, 24) << 33
                | self.peak << 57
                | int(self.bad_k) << 61
                | int(self.empty) << 62
                | int(self.overflow) << 63)


# events

def split_events(hit_words):
    events = []
    event = {}
    for word in hit_words:
        if not word >> 30 & 1:
            layer = word >> 7 & 0x7
            tube = word & 0x7F
            event[layer, tube] = word >> 10 & 0xFFF
        if word >> 31 & 1:
            events.append(event)
            event = {}
    return events


# road copy

@dataclasses.dataclass
class Road:
    hits: list
    points: list
    wires_out: int
    points_out: int

    @property
    def overflow(self):
        return self.wires_out + self.points_out > 0


def window_tubes(seed, configuration, pair):
    first = seed.first[pair]
    last = min(first + configuration.windows[pair] - 1, TUBES - 1)
    return range(first, last + 1)


def copy_road(event, seed, configuration):
    road = Road(hits=[], points=[], wires_out=0, points_out=0)
    for layer in range(LAYERS):
        x = configuration.x_layer[layer]
        for tube in window_tubes(seed, configuration, layer // 2):
            if (layer, tube) not in event:
                continue
            r = event[layer, tube]
            y = configuration.wire(layer, tube)
            if not fits_16(y):
                road.wires_out += 1
                continue
            road.hits.append((layer, tube, r))
            for point in (y - r, y + r):
                if fits_16(point):
                    road.points.append((x, point))
                else:
                    road.points_out += 1
    return road


# passes

@dataclasses.dataclass
class Pass:
    low_edge: int
    exponent: int
    counts: list
    peaks: list
    best_column: int

    @property
    def best_peak(self):
        return self.peaks[self.best_column][0]

    @property
    def best_bin(self):
        return self.peaks[self.best_column][1]


def vote_bin(x, y, low_edge, exponent, slope):
    width = 2 ** exponent
    return ((y - low_edge) * SLOPE_ONE - slope * x) // (width * SLOPE_ONE)


def vote_pass(points, configuration, low_edge, exponent):
    counts = [[0] * BINS for _ in range(configuration.num_columns)]
    for x, y in points:
        for column in range(configuration.num_columns):
            j = vote_bin(x, y, low_edge, exponent, configuration.slope(column))
            if 0 <= j < BINS:
                counts[column][j] = min(counts[column][j] + 1, MAX_COUNT)

    peaks = []
    for column_counts in counts:
        peak = max(column_counts)
        peaks.append((peak, column_counts.index(peak)))

    best_column = 0
    for column in range(1, configuration.num_columns):
        if peaks[column][0] > peaks[best_column][0]:
            best_column = column

    return Pass(low_edge, exponent, counts, peaks, best_column)


def next_low_edge(low_edge, best_bin, exponent):
    return low_edge + (2 * best_bin - 31) * 2 ** (exponent - 1)


def refine(points, configuration, road_lo, k):
    passes = [vote_pass(points, configuration, road_lo, max(k, LEAST_K))]
    while len(passes) < PASSES:
        previous = passes[-1]
        low_edge = next_low_edge(previous.low_edge, previous.best_bin, previous.exponent)
        passes.append(vote_pass(points, configuration, low_edge, previous.exponent - 1))
    return passes


def make_segment(seed, road, passes, configuration, generation):
    final = passes[-1]
    return Segment(
        seed_id=seed.seed_id,
        generation=generation,
        column=final.best_column,
        slope=configuration.slope(final.best_column),
        intercept=final.low_edge + final.best_bin * 2 ** final.exponent,
        peak=final.best_peak,
        bad_k=seed.k < LEAST_K,
        empty=not road.hits,
        overflow=road.overflow,
    )


# whole stream

@dataclasses.dataclass
class Counters:
    seeds: int = 0
    segments: int = 0
    overflows: int = 0
    bad_seeds: int = 0
    events: int = 0

    def values(self):
        counts = [self.seeds, self.segments, self.overflows, self.bad_seeds, self.events]
        return [count % 2 ** 16 for count in counts]


@dataclasses.dataclass
class RoadResult:
    seed: Seed
    event: int
    road: Road
    passes: list
    segment: Segment


@dataclasses.dataclass
class Result:
    segments: list
    counters: Counters
    roads: list


def run(hit_words, seed_words, registers=None, num_columns=NUM_COLUMNS, generation=0):
    if registers is None:
        registers = reset_registers()
    configuration = Configuration.decode(registers, num_columns)
    reason = configuration.refusal()
    if reason:
        raise ValueError(f"the configuration would be refused: {reason}")

    events = split_events(hit_words)
    counters = Counters()
    roads = []
    released = 0

    for index, word in enumerate(seed_words):
        seed = Seed.decode(word)
        if released >= len(events):
            raise ValueError(f"seed {index} refers to an event that never closes")
        counters.seeds += 1

        # a no-road seed ignores every other field
        if seed.no_road:
            released += 1
            continue

        road = copy_road(events[released], seed, configuration)
        passes = refine(road.points, configuration, seed.road_lo, seed.k)
        segment = make_segment(seed, road, passes, configuration, generation)
        roads.append(RoadResult(seed, released, road, passes, segment))

        counters.segments += 1
        counters.overflows += road.wires_out + road.points_out
        counters.bad_seeds += seed.k < LEAST_K
        if seed.last:
            released += 1

    # event e can close only after event e - 2 has been released
    counters.events = min(len(events), released + 2)
    return Result([road.segment.word() for road in roads], counters, roads)
