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
        if self.ds == 0:
            return "ds is 0, so every column has slope s0"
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


# memory self-test

TEST_MEMORIES = 6
TEST_WORDS = 512
ROAD_WORDS = 256
WORD_MASK = 0xFFFFFFFF
PORT_A = 0
PORT_B = 1

NOT_RUN = 0
RUNNING = 1
DONE = 2
REFUSED = 3

# start taken at E0, ports low from E1, idle check at E2, first access at E2 + 1
TEST_ACCESS_CYCLES = 16904
TEST_CYCLES = TEST_ACCESS_CYCLES + 2

# March C-: order (+1 up, -1 down) and operations (read or write, value)
MARCH = (
    (+1, (("w", 0),)),
    (+1, (("r", 0), ("w", 1))),
    (+1, (("r", 1), ("w", 0))),
    (-1, (("r", 0), ("w", 1))),
    (-1, (("r", 1), ("w", 0))),
    (+1, (("r", 0),)),
)

# port that writes, background
TEST_RUNS = ((PORT_A, 0), (PORT_A, 1), (PORT_B, 0), (PORT_B, 1))


def memory_words(memory):
    return TEST_WORDS if memory < 4 else ROAD_WORDS


def test_pattern(value, address, background):
    if background == 0:
        word = 0
    else:
        word = 0xAAAAAAAA if address % 2 == 0 else 0x55555555
    return word ^ (WORD_MASK if value else 0)


@dataclasses.dataclass(frozen=True)
class Access:
    write: bool
    address: int
    data: int
    element: int = 0
    background: int = 0
    write_port: int = 0


def element_cycles(element, write_port, background):
    direction, operations = MARCH[element]
    addresses = range(TEST_WORDS) if direction > 0 else range(TEST_WORDS - 1, -1, -1)

    def access(operation, address):
        kind, value = operation
        return Access(kind == "w", address, test_pattern(value, address, background), element, background, write_port)

    if len(operations) == 1:
        port = write_port if operations[0][0] == "w" else PORT_B
        for address in addresses:
            pair = [None, None]
            pair[port] = access(operations[0], address)
            yield tuple(pair)
        return

    read, write = operations
    if write_port == PORT_A:
        # port B reads a(k) while port A writes a(k - 1)
        previous = None
        for address in list(addresses) + [None]:
            pair = [None, None]
            if previous is not None:
                pair[PORT_A] = access(write, previous)
            if address is not None:
                pair[PORT_B] = access(read, address)
            yield tuple(pair)
            previous = address
    else:
        for address in addresses:
            yield (None, access(read, address))
            yield (None, access(write, address))


def test_schedule():
    cycles = []
    for write_port, background in TEST_RUNS:
        for element in range(len(MARCH)):
            cycles.extend(element_cycles(element, write_port, background))
    for address in range(TEST_WORDS):
        cycles.append((Access(True, address, 0), None))
    return cycles


_SCHEDULE = []


def schedule():
    if not _SCHEDULE:
        _SCHEDULE.extend(test_schedule())
        if len(_SCHEDULE) != TEST_ACCESS_CYCLES:
            raise AssertionError(f"the schedule has {len(_SCHEDULE)} cycles")
    return _SCHEDULE


# Fault kinds, as the testbench's SRAM models take them. A pin fault acts on one port's pins, a cell
# or coupling fault on the array, whichever port writes it.
NO_FAULT = 0
STUCK_CELL = 1
COUPLING = 2
ADDRESS_PIN = 3
DATA_PIN = 4
DATA_BRIDGE = 5


@dataclasses.dataclass(frozen=True)
class Fault:
    kind: int
    memory: int
    value: int = 0
    rising: bool = False
    port: int = PORT_A
    bit: int = 0
    address: int = 0
    victim_bit: int = 0
    victim_address: int = 0

    def word(self):
        return (self.kind
                | self.value << 4
                | int(self.rising) << 5
                | self.port << 6
                | self.bit << 8
                | self.address << 16
                | self.victim_bit << 32
                | self.victim_address << 40)

    def check(self):
        words = memory_words(self.memory)
        bits = (words - 1).bit_length()
        if not 0 <= self.memory < TEST_MEMORIES or self.kind not in range(1, 6) or self.value not in (0, 1):
            raise ValueError(f"bad fault {self}")
        if self.kind == ADDRESS_PIN and self.bit >= bits:
            raise ValueError(f"memory {self.memory} has no address pin {self.bit}")
        if self.kind == DATA_BRIDGE and self.bit >= 31:
            raise ValueError("a bridge joins data pins bit and bit + 1")
        if self.kind in (STUCK_CELL, COUPLING) and not self.address < words:
            raise ValueError(f"memory {self.memory} has no word {self.address}")
        if self.kind == COUPLING and (self.victim_address == self.address or not self.victim_address < words):
            raise ValueError("a coupling fault joins two different words")


class FaultyMemory:

    def __init__(self, memory, contents, faults):
        self.memory = memory
        self.words = memory_words(memory)
        self.contents = list(contents)
        self.faults = [fault for fault in faults if fault.memory == memory]

    def pins(self, port, access):
        address = access.address % self.words
        data = access.data
        for fault in self.faults:
            if fault.port != port:
                continue
            if fault.kind == ADDRESS_PIN:
                address = address & ~(1 << fault.bit) | fault.value << fault.bit
            elif fault.kind == DATA_PIN and access.write:
                data = data & ~(1 << fault.bit) | fault.value << fault.bit
            elif fault.kind == DATA_BRIDGE and access.write:
                pair = data >> fault.bit & 3
                joined = (pair == 3) if fault.value == 0 else (pair != 0)
                data = data & ~(3 << fault.bit) | (3 if joined else 0) << fault.bit
        for fault in self.faults:
            if fault.kind == STUCK_CELL and access.write and address == fault.address:
                data = data & ~(1 << fault.bit) | fault.value << fault.bit
        return address, data

    def cycle(self, accesses):
        # reads see the words before this cycle's writes, as in the kit's model
        reads = {}
        writes = []
        for port, access in enumerate(accesses):
            if access is None or access.address >= self.words:
                continue
            address, data = self.pins(port, access)
            if access.write:
                writes.append((address, data))
            else:
                reads[port] = self.contents[address]

        couplings = []
        for address, data in writes:
            for fault in self.faults:
                if fault.kind != COUPLING or address != fault.address:
                    continue
                before = self.contents[address] >> fault.bit & 1
                after = data >> fault.bit & 1
                if before != after and after == int(fault.rising):
                    couplings.append(fault)

        if len({address for address, _ in writes}) != len(writes):
            raise ValueError(f"memory {self.memory}: two ports write one word in a cycle")
        for address, data in writes:
            self.contents[address] = data
        for fault in couplings:
            if fault.victim_address in (address for address, _ in writes):
                raise ValueError(f"memory {self.memory}: a coupling fault meets a write of its victim")
            victim = self.contents[fault.victim_address]
            self.contents[fault.victim_address] = victim & ~(1 << fault.victim_bit) | fault.value << fault.victim_bit
        return reads


@dataclasses.dataclass(frozen=True)
class FirstFail:
    memory: int
    port: int
    element: int
    background: int
    address: int

    def word(self):
        return (self.address
                | self.element << 10
                | self.background << 13
                | self.port << 14
                | self.memory << 16
                | 1 << 20)


@dataclasses.dataclass
class TestOutcome:
    fail: int
    first: FirstFail
    fail_cycles: dict
    contents: list
    state: int = DONE
    cycles: int = TEST_CYCLES

    def status(self, run, busy=False):
        return self.fail | self.state << 8 | int(busy) << 12 | run << 16

    def fail_word(self):
        return self.first.word() if self.first else 0


def empty_contents():
    return [[0] * memory_words(memory) for memory in range(TEST_MEMORIES)]


def memory_test(faults=(), contents=None):
    for fault in faults:
        fault.check()
    if contents is None:
        contents = empty_contents()
    memories = [FaultyMemory(memory, contents[memory], faults) for memory in range(TEST_MEMORIES)]
    fail_cycles = {}
    first = None

    for cycle, accesses in enumerate(schedule()):
        read = accesses[PORT_B]
        for memory in memories:
            reads = memory.cycle(accesses)
            if PORT_B not in reads or reads[PORT_B] == read.data:
                continue
            fail_cycles.setdefault(memory.memory, cycle)
            if first is None:
                first = (cycle, FirstFail(memory.memory, read.write_port, read.element, read.background, read.address))

    fail = sum(1 << memory for memory in fail_cycles)
    return TestOutcome(fail, first[1] if first else None, fail_cycles, [memory.contents for memory in memories])


def next_run_number(run):
    return run % 255 + 1


# STATUS

def test_busy(start_pending, compute_ready, state):
    return start_pending or not compute_ready or state == RUNNING


def status_word(commit_pending, compute_ready, busy, generation_in_force, generation):
    # ready reads 0 while TEST_STATUS.busy reads 1, from release 2.3 on
    ready = compute_ready and not busy
    return int(commit_pending) | int(ready) << 1 | generation_in_force << 8 | generation << 16
