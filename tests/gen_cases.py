#!/usr/bin/env python3
import argparse
import dataclasses
import pathlib
import random
import shutil
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "model"))

import gannet_model as model

CASES = ROOT / "tests" / "cases"
NUM_COLUMNS = model.NUM_COLUMNS
LAST = 1 << 31
EMPTY = 1 << 30
DEFAULT_DEPTHS = tuple(2600 * layer for layer in range(8))


@dataclasses.dataclass
class Case:
    name: str
    configuration: model.Configuration = None
    configuration_b: model.Configuration = None
    hit_words: list = dataclasses.field(default_factory=list)
    seed_words: list = dataclasses.field(default_factory=list)

    def registers(self):
        if self.configuration is None:
            return model.reset_registers()
        return self.configuration.registers()

    def run(self, configuration=None):
        registers = self.registers() if configuration is None else configuration.registers()
        return model.run(self.hit_words, self.seed_words, registers)


def require(condition, message):
    if not condition:
        raise RuntimeError(message)


def geometry(s0=-960, ds=128, pitch=3000, windows=(8, 8, 8, 8), y_offset=(0,) * 8, x_layer=DEFAULT_DEPTHS):
    configuration = model.Configuration(s0, ds, pitch, tuple(windows), tuple(y_offset), tuple(x_layer))
    require(configuration.refusal() is None, f"invalid configuration: {configuration.refusal()}")
    return configuration


def register_writes(before, after):
    old = before.registers() if before else model.reset_registers()
    new = after.registers()
    return [(address, new[address]) for address in sorted(new) if new[address] != old[address]]


# hit and seed words

def event_words(hits, rng=None, empties=0, close_empty=False, spare=False):
    words = []
    for layer, tube, r in hits:
        junk = rng.getrandbits(8) if spare else 0
        words.append(model.hit_word(layer, tube, r, spare=junk))

    for _ in range(empties):
        junk = rng.getrandbits(30) if spare else 0
        words.insert(rng.randint(0, len(words)), EMPTY | junk)

    if close_empty or not words:
        junk = rng.getrandbits(30) if spare else 0
        words.append(LAST | EMPTY | junk)
    else:
        words[-1] |= LAST
    return words


def seed_word(road_lo, k, first, seed_id, last=True, no_road=False, spare=0):
    return model.Seed(road_lo, k, tuple(first), seed_id & 0xFF, last, no_road).word(spare)


def clamp_16(value):
    return max(-32768, min(32767, value))


# tracks

def track_y(configuration, layer, slope, intercept):
    return intercept + slope * configuration.x_layer[layer] // model.SLOPE_ONE


def tubes_by_distance(configuration, layer, y):
    return sorted(range(model.TUBES), key=lambda tube: (abs(configuration.wire(layer, tube) - y), tube))


def point_hit(configuration, layer, y, used):
    for tube in tubes_by_distance(configuration, layer, y):
        wire = configuration.wire(layer, tube)
        r = abs(wire - y)
        if r > 4095:
            return None
        if model.fits_16(wire) and (layer, tube) not in used:
            used.add((layer, tube))
            return (layer, tube, r)
    return None


def track_hits(configuration, slope, intercept, layers, used, per_layer=1):
    hits = []
    for layer in layers:
        y = track_y(configuration, layer, slope, intercept)
        for _ in range(per_layer):
            hit = point_hit(configuration, layer, y, used)
            if hit:
                hits.append(hit)
    return hits


def window_starts(hits, windows, rng=None, default=0):
    first = []
    for pair in range(model.PAIRS):
        tubes = [tube for layer, tube, _ in hits if layer // 2 == pair]
        if not tubes:
            first.append(default)
            continue
        span = max(tubes) - min(tubes) + 1
        require(span <= windows[pair], f"tubes of pair {pair} span {span}")
        slack = windows[pair] - span
        first.append(max(0, min(tubes) - (rng.randint(0, slack) if rng else 0)))
    return tuple(first)


def road_result(configuration, event, seed):
    road = model.copy_road(event, seed, configuration)
    passes = model.refine(road.points, configuration, seed.road_lo, seed.k)
    return model.make_segment(seed, road, passes, configuration, 0)


# workload

WORKLOAD = geometry(
    pitch=1500,
    windows=(32, 32, 32, 32),
    y_offset=tuple(-32000 + 750 * (layer % 2) for layer in range(8)),
    x_layer=(-9950, -8650, -7350, -6050, 6050, 7350, 8650, 9950),
)


def workload_event(configuration, rng, seed_id):
    slope = configuration.slope(rng.randint(0, NUM_COLUMNS - 1)) + rng.randint(-16, 16)
    intercept = rng.randint(-24000, 20000)
    other_slope = max(-1000, min(1000, slope + rng.randint(-200, 200)))
    other_intercept = max(-24000, min(20000, intercept + rng.randint(-6000, 6000)))

    used = set()
    hits = []
    for layer in range(8):
        hits += track_hits(configuration, slope, intercept, [layer], used, per_layer=2)
        hits += track_hits(configuration, other_slope, other_intercept, [layer], used, per_layer=2)
    require(len(hits) == 32, "workload track left its tubes")
    first = window_starts(hits, configuration.windows, rng)

    # noise replaces a few track hits
    for _ in range(rng.randint(1, 3)):
        index = rng.randrange(len(hits))
        layer, tube, _ = hits[index]
        window = range(first[layer // 2], first[layer // 2] + configuration.windows[layer // 2])
        free = [t for t in window
                if (layer, t) not in used
                and model.fits_16(configuration.wire(layer, t) - 750)
                and model.fits_16(configuration.wire(layer, t) + 750)]
        tube = rng.choice(free)
        used.add((layer, tube))
        hits[index] = (layer, tube, rng.randint(0, 750))

    rng.shuffle(hits)
    k = rng.randint(4, 8)
    road_lo = clamp_16(intercept - rng.randint(12, 52) * 2 ** k)
    return event_words(hits), seed_word(road_lo, k, first, seed_id)


def workload_case(name, events, rng_seed):
    rng = random.Random(rng_seed)
    case = Case(name, WORKLOAD)
    for index in range(events):
        words, seed = workload_event(WORKLOAD, rng, index)
        case.hit_words += words
        case.seed_words.append(seed)

    result = case.run()
    for road in result.roads:
        require(len(road.road.hits) == 32 and not road.road.overflow, "workload road lost hits")
    return case


def make_workload():
    return workload_case("workload", 64, 1001)


# commit

def make_commit():
    case = workload_case("commit", 16, 1002)
    case.configuration_b = dataclasses.replace(
        WORKLOAD,
        s0=-1000,
        ds=120,
        windows=(32, 28, 32, 30),
        x_layer=tuple(depth + 150 for depth in WORKLOAD.x_layer),
    )
    require(case.configuration_b.refusal() is None, "set B is refused")

    result_a = case.run()
    result_b = case.run(case.configuration_b)
    require(result_a.counters == result_b.counters, "counters depend on the set")
    for word_a, word_b in zip(result_a.segments, result_b.segments):
        require(word_a != word_b, "a road gives the same segment under both sets")
    return case


# edges

EDGES = geometry(
    s0=-2048,
    ds=256,
    pitch=516,
    windows=(24, 32, 32, 8),
    y_offset=(-32768, -32639, -32510, -32381, -32704, -32575, 30000, 32000),
    x_layer=(-32768, -20000, -9000, 0, 2600, 9000, 20000, 32767),
)
FLAT_COLUMN = 8


def cluster_hits(configuration, clusters, layers, rng, used):
    hits = []
    for y, count in clusters:
        for _ in range(count):
            order = list(layers)
            rng.shuffle(order)
            for layer in order:
                hit = point_hit(configuration, layer, y, used)
                if hit:
                    hits.append(hit)
                    break
    return hits


def best_bins(result):
    return tuple(step.best_bin for step in result.passes)


def search_clusters(configuration, clusters, layers, road_lo, k, first, target, rng, extra=()):
    for _ in range(500):
        used = set((layer, tube) for layer, tube, _ in extra)
        hits = cluster_hits(configuration, clusters, layers, rng, used) + list(extra)
        event = {(layer, tube): r for layer, tube, r in hits}
        seed = model.Seed(road_lo, k, first, 0, True, False)
        road = model.copy_road(event, seed, configuration)
        passes = model.refine(road.points, configuration, road_lo, k)
        if tuple(step.best_bin for step in passes) == target and min(step.best_peak for step in passes) >= 2:
            return hits
    raise RuntimeError(f"no cluster set reaches bins {target}")


def make_edges():
    rng = random.Random(1003)
    case = Case("edges", EDGES)
    seed_id = 0x40

    def add_event(hits, empties=0, close_empty=False):
        case.hit_words.extend(event_words(hits, rng, empties, close_empty, spare=True))

    def add_seed(road_lo, k, first, last=True, no_road=False):
        nonlocal seed_id
        case.seed_words.append(seed_word(road_lo, k, first, seed_id, last, no_road, rng.getrandbits(6)))
        seed_id += 1

    # lower end, k = 3, bin 0 in every pass, then the same road at k = 0, 1 and 2
    low_edge = -32768 + 186
    below = [(0, 1, 517)]
    low_hits = search_clusters(
        EDGES, [(-32581, 3), (-32705, 5), (-32768, 7)], range(6), low_edge, 3, (0, 0, 0, 0), (0, 0, 0), rng, below)
    add_event(low_hits)
    add_seed(low_edge, 3, (0, 0, 0, 0), last=False)
    add_seed(low_edge, 0, (0, 0, 0, 0), last=False)
    add_seed(low_edge, 1, (0, 0, 0, 0), last=False)
    add_seed(low_edge, 2, (0, 0, 0, 0))

    # upper end, k = 3, bin 63 in every pass, then the top edge at k = 3 and 15
    high_edge = 32767 - 697
    above = [(4, 126, 456), (2, 127, 20)]
    high_first = (104, 96, 96, 0)
    high_hits = search_clusters(
        EDGES, [(32577, 3), (32703, 5), (32767, 7)], range(8), high_edge, 3, high_first, (63, 63, 63), rng, above)
    add_event(high_hits)
    add_seed(high_edge, 3, high_first, last=False)
    add_seed(32767, 3, high_first, last=False)
    add_seed(32767, 15, high_first)

    # k = 15 from both ends, and an empty road in an event with hits
    used = set()
    wide_hits = track_hits(EDGES, 0, -30000, range(4), used)
    wide_hits += track_hits(EDGES, -1536, 20000, range(4, 8), used)
    wide_hits += [(6, 1, 50), (7, 0, 100)]
    add_event(wide_hits)
    add_seed(-32768, 15, window_starts(wide_hits, EDGES.windows), last=False)
    add_seed(32767, 15, window_starts(wide_hits, EDGES.windows), last=False)
    add_seed(32767, 15, (60, 60, 20, 100))

    # windows clipped at tube 127, so the stronger cluster in tubes 0 to 5 stays out
    used = set()
    clipped = cluster_hits(EDGES, [(29000, 12)], range(4), rng, used)
    clipped += [(layer, 127, rng.randint(0, 300)) for layer in range(4)]
    for layer in range(4):
        for tube in range(6 if layer < 2 else 4):
            clipped.append((layer, tube, abs(EDGES.wire(layer, tube) + 31000)))
    rng.shuffle(clipped)
    add_event(clipped)
    add_seed(-32000, 10, (110, 100, 0, 0))

    # track normal to the layers, a tube written twice and an empty word on a track tube
    used = set()
    flat_hits = track_hits(EDGES, 0, 29000, range(8), used)
    layer, tube, r = flat_hits[3]
    flat_words = event_words([(layer, tube, (r + 200) % 4096)] + flat_hits, rng, spare=True)
    layer, tube, r = flat_hits[4]
    flat_words.insert(-1, EMPTY | model.hit_word(layer, tube, 4000))
    case.hit_words += flat_words
    flat_first = window_starts(flat_hits, EDGES.windows)
    add_seed(28760, 3, flat_first, last=False)
    add_seed(26440, 6, flat_first, last=False)
    add_seed(29063, 6, flat_first)

    # 16 and 20 votes both read 15, so the lower bin wins over them and over 10 votes
    used = set()
    saturated = cluster_hits(EDGES, [(-1960, 16), (-1800, 20), (-1600, 10)], range(6), rng, used)
    add_event(saturated)
    add_seed(-2000, 3, window_starts(saturated, EDGES.windows))

    # two coincident points at depth 32767 put the intercept above 16 bits
    add_event([(7, 0, 258), (7, 1, 258)])
    add_seed(32767, 9, (60, 60, 60, 0))

    # events without hits
    add_event([])
    add_seed(0, 4, (0, 0, 0, 0))
    add_event([], empties=2, close_empty=True)
    add_seed(-5, 0, (1, 2, 3, 4), last=False, no_road=True)

    # wires that do not fit 16 bits
    wide = [(6, tube, rng.randint(0, 500)) for tube in range(8)]
    wide += [(7, tube, rng.randint(0, 500)) for tube in range(4)]
    wide += [(layer, tube, rng.randint(0, 500)) for layer in (4, 5) for tube in (120, 126, 127)]
    rng.shuffle(wide)
    add_event(wide)
    add_seed(30000, 7, (50, 50, 96, 0), last=False)
    add_seed(30000, 7, (50, 50, 30, 6), last=False)
    add_seed(0, 9, (0, 0, 0, 0), last=False, no_road=True)

    check_edges(case)
    return case


def check_edges(case):
    result = case.run()
    roads = result.roads

    require(best_bins(roads[0]) == (0, 0, 0), "low end road misses bin 0")
    require(best_bins(roads[4]) == (63, 63, 63), "high end road misses bin 63")
    for road in roads[1:4]:
        require(road.segment.bad_k and dataclasses.replace(road.segment, bad_k=False, seed_id=0)
                == dataclasses.replace(roads[0].segment, seed_id=0), "k < 3 differs from k = 3")
    require(roads[0].road.points_out and roads[4].road.points_out and roads[4].road.wires_out,
            "points outside 16 bits missing")
    for road in roads[6:9]:
        require(road.passes[0].best_bin == 0 and road.passes[0].best_peak > 0, "k = 15 road without votes")
    require(roads[9].segment.empty and roads[9].segment.intercept == -729089, "road away from the hits not empty")

    clipped = roads[10].road.hits
    require(clipped and all(tube >= 100 for _, tube, _ in clipped), "wrapped tubes reached the road")
    require(any(tube == 127 for _, tube, _ in clipped), "tube 127 missing")
    first = roads[10].passes[0]
    require((first.best_column, first.best_bin) == (FLAT_COLUMN, 59), "clipped road lost its cluster")

    for road in roads[11:13]:
        for step in road.passes:
            flat = [model.vote_bin(x, y, step.low_edge, step.exponent, 0)
                    for x, y in road.road.points if y == 29000]
            require(len(flat) == 8 and len(set(flat)) == 1, "normal track split over bins")
            require(step.best_column == FLAT_COLUMN and step.best_peak >= 8, "normal track not best")

    below = roads[13].passes[0]
    require(below.counts[FLAT_COLUMN][0] == 0, "normal track below the edge reached bin 0")

    first = roads[14].passes[0]
    counts = [first.counts[FLAT_COLUMN][j] for j in (5, 25, 50)]
    require(counts == [15, 15, 10], f"saturation case has counts {counts}")
    require((first.best_column, first.best_bin) == (FLAT_COLUMN, 5), "saturation case not in the lower bin")

    require(roads[15].segment.intercept > 65000, "intercept within 16 bits")
    require(roads[16].segment.empty, "event without hits gave hits")
    require(roads[17].road.wires_out and roads[17].road.hits, "no wire outside 16 bits")
    require(roads[18].road.wires_out and roads[18].segment.empty, "road of only outside wires")


# least exponent

# road seeds by their k, then the k of the no-road seed that releases the event, if any
EXPONENT_EVENTS = [
    ((2, 3, 0, 4, 1, 15), None),
    ((1, 3), 2),
    ((), 0),
    ((15, 0, 4, 2, 3), None),
    ((), 1),
]


def refine_at(points, configuration, low_edge, exponent):
    passes = [model.vote_pass(points, configuration, low_edge, exponent)]
    while len(passes) < model.PASSES:
        previous = passes[-1]
        low_edge = model.next_low_edge(previous.low_edge, previous.best_bin, previous.exponent)
        passes.append(model.vote_pass(points, configuration, low_edge, previous.exponent - 1))
    return passes


# segment without its bad_k bit, from a chosen pass 1 exponent
def segment_at(configuration, road, exponent):
    passes = refine_at(road.road.points, configuration, road.seed.road_lo, exponent)
    segment = model.make_segment(road.seed, road.road, passes, configuration, 0)
    return dataclasses.replace(segment, bad_k=False)


# The pass 1 exponent must decide every segment, so that k = 0 to 2 voted at exponent 2 as in release 1.2, or a
# loaded exponent one off, gives another segment.
def exponent_matters(configuration, road):
    exponent = max(road.seed.k, model.LEAST_K)
    voted = dataclasses.replace(road.segment, bad_k=False)
    others = [other for other in (exponent - 1, exponent + 1) if 2 <= other <= 15]
    return all(segment_at(configuration, road, other) != voted for other in others)


def make_exponents():
    rng = random.Random(1010)
    case = Case("exponents")
    configuration = model.Configuration.decode(model.reset_registers())
    seed_id = 0x60

    for road_ks, release_k in EXPONENT_EVENTS:
        for _ in range(500):
            used = set()
            slope = configuration.slope(rng.randint(0, NUM_COLUMNS - 1)) + rng.randint(-16, 16)
            intercept = rng.randint(2000, 20000)
            hits = track_hits(configuration, slope, intercept, range(8), used)
            first = window_starts(hits, configuration.windows, rng)
            road_lo = intercept - rng.randint(40, 480)
            seeds = [model.Seed(road_lo, k, first, (seed_id + index) & 0xFF, False, False)
                     for index, k in enumerate(road_ks)]
            event = {(layer, tube): r for layer, tube, r in hits}
            roads = []
            for seed in seeds:
                road = model.copy_road(event, seed, configuration)
                passes = model.refine(road.points, configuration, road_lo, seed.k)
                segment = model.make_segment(seed, road, passes, configuration, 0)
                roads.append(model.RoadResult(seed, 0, road, passes, segment))
            if all(road.segment.peak >= 4 and exponent_matters(configuration, road) for road in roads):
                break
        else:
            raise RuntimeError(f"no track decides the segments of seeds at k = {road_ks}")

        case.hit_words += event_words(hits, rng, spare=True)
        for index, seed in enumerate(seeds):
            last = release_k is None and index == len(seeds) - 1
            spare = rng.getrandbits(6)
            case.seed_words.append(seed_word(seed.road_lo, seed.k, seed.first, seed.seed_id, last, spare=spare))
        seed_id += len(seeds)
        if release_k is not None:
            junk = [rng.randint(0, 127) for _ in range(model.PAIRS)]
            case.seed_words.append(seed_word(rng.randint(-32768, 32767), release_k, junk, seed_id, last=False,
                                             no_road=True, spare=rng.getrandbits(6)))
            seed_id += 1

    check_exponents(case, configuration)
    return case


def check_exponents(case, configuration):
    result = case.run()
    roads = result.roads
    seeds = [model.Seed.decode(word) for word in case.seed_words]

    road_ks = {road.seed.k for road in roads}
    require(road_ks >= {0, 1, 2, 3, 4, 15}, f"road seeds at k = {sorted(road_ks)} only")
    require(any(seed.no_road and seed.k < model.LEAST_K for seed in seeds), "no no-road seed below the least k")
    bad = sum(not seed.no_road and seed.k < model.LEAST_K for seed in seeds)
    require(result.counters.bad_seeds == bad, f"BAD_SEEDS {result.counters.bad_seeds}, {bad} road seeds below k = 3")

    for road in roads:
        require(road.segment.bad_k == (road.seed.k < model.LEAST_K), f"bad_k wrong at k = {road.seed.k}")
        require(not road.segment.empty and road.segment.peak >= 4, f"road at k = {road.seed.k} without a track")
        require(exponent_matters(configuration, road), f"exponent does not decide the road at k = {road.seed.k}")

    # below the least k, the road of the same event at k = 3 with bad_k set
    for event in sorted({road.event for road in roads}):
        group = [road for road in roads if road.event == event]
        least = [road for road in group if road.seed.k == model.LEAST_K]
        for road in group:
            if road.seed.k < model.LEAST_K and least:
                require(dataclasses.replace(road.segment, seed_id=0)
                        == dataclasses.replace(least[0].segment, seed_id=0, bad_k=True),
                        f"k = {road.seed.k} differs from k = 3")


# back to back

BACK_TO_BACK = geometry(
    s0=-1024,
    ds=128,
    pitch=128,
    windows=(32, 32, 32, 32),
    y_offset=(-8192,) * 8,
    x_layer=tuple(2048 * layer for layer in range(8)),
)


def band_track(rng, band, column, layers):
    step = column - 8
    tubes = [step * layer for layer in layers]
    low = 32 * band - min(tubes)
    high = 32 * band + 31 - max(tubes)
    start = rng.randint(low, high)
    return [(layer, start + step * layer, 0) for layer in layers], -8192 + 128 * start


def back_to_back_road(rng, band, kind):
    if kind == "single":
        column = rng.randint(4, 12)
        hits, intercept = band_track(rng, band, column, sorted(rng.sample(range(8), rng.randint(1, 7))))
        k = rng.randint(2, 7)
    elif kind == "bins":
        column = rng.randint(5, 11)
        layers = sorted(rng.sample(range(8), rng.randint(3, 6)))
        lower, intercept = band_track(rng, band, column, layers)
        gap = rng.randint(1, 2)
        if rng.random() < 0.5:
            gap = -gap
        hits = lower + [(layer, tube + gap, 0) for layer, tube, _ in lower]
        k = rng.randint(5, 7)
    else:
        columns = sorted(rng.sample(range(5, 12), 2))
        first_hits, intercept = band_track(rng, band, columns[0], range(4))
        second_hits, _ = band_track(rng, band, columns[1], range(4, 8))
        hits = first_hits + second_hits
        k = rng.randint(4, 7)
    if any(tube // 32 != band for _, tube, _ in hits):
        return None
    road_lo = intercept - rng.randint(8, 55) * 2 ** k
    return hits, road_lo, k


def back_to_back_ok(road, kind):
    final = road.passes[-1]
    peak = final.best_peak
    if kind == "single":
        return final.counts[final.best_column][final.best_bin] == len(road.road.points) <= model.MAX_COUNT
    if kind == "bins":
        return all(step.counts[step.best_column].count(step.best_peak) >= 2 for step in road.passes) and peak >= 4
    return all([p for p, _ in step.peaks].count(step.best_peak) >= 2 for step in road.passes) and peak >= 4


def make_back_to_back():
    rng = random.Random(1004)
    case = Case("back_to_back", BACK_TO_BACK)
    kinds = ["single", "single", "bins", "columns"]
    seed_id = 0x80

    for event in range(7):
        event_hits = []
        for band in range(4):
            kind = kinds[(event + band) % 4]
            for _ in range(200):
                choice = back_to_back_road(rng, band, kind)
                if choice is None:
                    continue
                hits, road_lo, k = choice
                first = (32 * band,) * 4
                seed = model.Seed(road_lo, k, first, seed_id, band == 3, False)
                stored = {(layer, tube): r for layer, tube, r in hits}
                road = model.copy_road(stored, seed, BACK_TO_BACK)
                passes = model.refine(road.points, BACK_TO_BACK, road_lo, k)
                if back_to_back_ok(model.RoadResult(seed, 0, road, passes, None), kind):
                    break
            else:
                raise RuntimeError(f"no {kind} road found")
            event_hits += hits
            case.seed_words.append(seed.word())
            seed_id += 1
        rng.shuffle(event_hits)
        case.hit_words += event_words(event_hits)

    kinds_in_order = [kinds[(event + band) % 4] for event in range(7) for band in range(4)]
    for road, kind in zip(case.run().roads, kinds_in_order):
        require(back_to_back_ok(road, kind), f"{kind} road changed by its neighbours")
    return case


# slope columns

# Points of layers 0 and 1, at depth 0, fall in the same bin of every column. At 12 units of depth a point moves
# by 171 * 12 = 2052 units of b' from one column to the next, so a point on a bin edge in one column lies just
# outside that bin in the next column on one side.
COLUMNS = geometry(
    s0=-1283,
    ds=171,
    pitch=512,
    windows=(32, 32, 32, 32),
    y_offset=(-32768,) * 8,
    x_layer=(0, 0, 12, -12, 12, -12, 12, -12),
)
FLAT_LAYERS = (0, 1)
DECOY_LAYERS = ((2, 3, 4, 5, 2), (3, 2, 5, 4, 3), (2, 4, 2, 4, 2), (3, 5, 3, 5, 3))
TARGET_LAYERS = (6, 7, 6, 7)

# widest spread of y over one road
REACH = 64000


# y over the pass 1 low edge, first at or last below a b' edge
def edge_y(configuration, layer, column, edge, below):
    x = configuration.x_layer[layer]
    y = -(-(edge + configuration.slope(column) * x) // model.SLOPE_ONE)
    return y - 1 if below else y


@dataclasses.dataclass
class Sketch:
    configuration: model.Configuration
    k: int
    points: list = dataclasses.field(default_factory=list)

    def group(self, rng, column, edge, layers, below=False, mirror_below=None):
        for layer in layers:
            side = rng.random() < 0.5 if mirror_below is None else mirror_below
            self.points.append((layer, edge_y(self.configuration, layer, column, edge, below), side))

    def flat_group(self, rng, low, high, count, mirror_below=None):
        y = rng.randint(low, high)
        for index in range(count):
            side = rng.random() < 0.5 if mirror_below is None else mirror_below
            self.points.append((FLAT_LAYERS[index % 2], y, side))


def settle(low_edge, exponent, counts):
    peaks = [(max(column_counts), column_counts.index(max(column_counts))) for column_counts in counts]
    best = 0
    for column in range(1, len(counts)):
        if peaks[column][0] > peaks[best][0]:
            best = column
    return model.Pass(low_edge, exponent, counts, peaks, best)


@dataclasses.dataclass
class Built:
    configuration: model.Configuration
    hits: list
    seed: model.Seed
    road: model.Road
    passes: list
    segment: model.Segment

    def winner(self, at_pass):
        step = self.passes[at_pass]
        return step.best_column, step.best_bin

    # segment after a change of counts
    def changed(self, at_pass, change):
        passes = list(self.passes[:at_pass])
        step = self.passes[at_pass]
        counts = [list(column_counts) for column_counts in step.counts]
        change(counts, step)
        passes.append(settle(step.low_edge, step.exponent, counts))
        while len(passes) < model.PASSES:
            previous = passes[-1]
            low_edge = model.next_low_edge(previous.low_edge, previous.best_bin, previous.exponent)
            passes.append(model.vote_pass(self.road.points, self.configuration, low_edge, previous.exponent - 1))
        return model.make_segment(self.seed, self.road, passes, self.configuration, 0) != self.segment


def lose_vote(column, bin_):
    def change(counts, step):
        counts[column][bin_] -= 1
    return change


def cap_bin(column, bin_):
    def change(counts, step):
        counts[column][bin_] = min(counts[column][bin_], 1)
    return change


def add_vote(column, bin_):
    def change(counts, step):
        counts[column][bin_] = min(counts[column][bin_] + 1, model.MAX_COUNT)
    return change


def drop_column(column):
    def change(counts, step):
        counts[column] = [0] * model.BINS
    return change


# Points in bin -1 are counted in bin 63 and points in bin 64 in bin 0, where the bin index bits would put them.
def admit_outside(built, column, below):
    def change(counts, step):
        slope = built.configuration.slope(column)
        outside, inside = (-1, model.BINS - 1) if below else (model.BINS, 0)
        for x, y in built.road.points:
            if model.vote_bin(x, y, step.low_edge, step.exponent, slope) == outside:
                counts[column][inside] = min(counts[column][inside] + 1, model.MAX_COUNT)
    return change


def build(rng, sketch):
    configuration = sketch.configuration
    low = max(-32768, max(-32767 - y for _, y, _ in sketch.points))
    high = min(32767, min(32255 - y for _, y, _ in sketch.points))
    if low > high:
        return None
    road_lo = rng.randint(low, high)

    # the other end of each hit, on the side drawn and a pass 1 bin away where possible
    used = set()
    hits = []
    for layer, y, mirror_below in sketch.points:
        choices = {True: [], False: []}
        for tube in range(model.TUBES):
            r = road_lo + y - configuration.wire(layer, tube)
            if (layer, tube) not in used and 1 <= abs(r) <= 4095:
                choices[r > 0].append((tube, abs(r)))
        choices = choices[mirror_below] or choices[not mirror_below]
        far = [(tube, r) for tube, r in choices if 2 * r >= 2 ** sketch.k]
        choices = far or choices
        if not choices:
            return None
        tube, r = rng.choice(choices)
        used.add((layer, tube))
        hits.append((layer, tube, r))

    first = []
    for pair in range(model.PAIRS):
        tubes = [tube for layer, tube, _ in hits if layer // 2 == pair]
        if not tubes:
            first.append(rng.randint(0, model.TUBES - 1))
            continue
        slack = configuration.windows[pair] - (max(tubes) - min(tubes) + 1)
        if slack < 0:
            return None
        first.append(max(0, min(tubes) - rng.randint(0, slack)))

    seed = model.Seed(road_lo, sketch.k, tuple(first), 0, True, False)
    event = {(layer, tube): r for layer, tube, r in hits}
    road = model.copy_road(event, seed, configuration)
    passes = model.refine(road.points, configuration, road_lo, sketch.k)
    return Built(configuration, hits, seed, road, passes, model.make_segment(seed, road, passes, configuration, 0))


# y of a pass 3 bin over the pass 1 low edge
def third_edge(first_bin, bin_, width):
    return (4 * first_bin - 31 + bin_) * width // 4


# A decoy of five points wins passes 1 and 2 and splits three and two over bins 31 and 32 of pass 3, where four
# points of the column then win the bin. Bins 31 and 32 need no decoy.
def third_pass_sketch(rng, column, bin_, k, below, mirror_below=None):
    width = 2 ** k
    span = width * model.SLOPE_ONE
    sketch = Sketch(COLUMNS, k)
    if bin_ in (31, 32):
        first_bin = rng.randint(0, min(model.BINS, REACH // width) - 1)
        layers = rng.choice((TARGET_LAYERS, DECOY_LAYERS[0][:4]))
        if bin_ == 31:
            sketch.group(rng, column, first_bin * span, layers)
        else:
            sketch.group(rng, column, (first_bin + 1) * span, layers, below=True)
        return sketch, first_bin

    usable = []
    for first_bin in range(model.BINS):
        low = min(first_bin * width, third_edge(first_bin, bin_, width))
        high = max(first_bin * width + width // 2, third_edge(first_bin, bin_ + 1, width))
        if -REACH <= low and high <= REACH and high - low <= REACH:
            usable.append(first_bin)
    if not usable:
        return None, None
    first_bin = rng.choice(usable)
    decoy_column = rng.choice([other for other in range(NUM_COLUMNS) if other != column])
    layers = rng.choice(DECOY_LAYERS)
    sketch.group(rng, decoy_column, first_bin * span, layers[:3])
    sketch.group(rng, decoy_column, first_bin * span + span // 4, layers[3:])
    edge = third_edge(first_bin, bin_, width) * model.SLOPE_ONE
    if below:
        sketch.group(rng, column, edge + span // 4, TARGET_LAYERS, below=True, mirror_below=mirror_below)
    else:
        sketch.group(rng, column, edge, TARGET_LAYERS, mirror_below=mirror_below)
    return sketch, first_bin


def grid_road(rng, column, bin_, k, runner_up):
    sketch, _ = third_pass_sketch(rng, column, bin_, k, rng.random() < 0.5)
    built = sketch and build(rng, sketch)
    if not built or built.winner(2) != (column, bin_) or built.passes[2].best_peak < 4:
        return None
    for change in (lose_vote(column, bin_), cap_bin(column, bin_), add_vote(column, bin_)):
        if not built.changed(2, change):
            return None
    if runner_up and not votes_elsewhere_matter(built):
        return None
    return built


# another column or bin of pass 3 that a single extra vote would make the winner
def votes_elsewhere_matter(built):
    step = built.passes[2]
    winner = built.winner(2)
    for column, column_counts in enumerate(step.counts):
        for bin_, count in enumerate(column_counts):
            if (column, bin_) != winner and count >= step.best_peak - 1 and built.changed(2, add_vote(column, bin_)):
                return True
    return False


# The pass 3 winner lies on one edge of the road. Three depth 0 points at the other edge would pass it in a
# neighbouring column that counted its points just outside the road. Coordinates of 16 bits span the 64 bins
# between them, with room for the other ends of the hits, up to k = 11.
def third_edge_road(rng, column, exponent, top):
    k = exponent + 2
    width = 2 ** k
    bin_ = model.BINS - 1 if top else 0
    sketch, first_bin = third_pass_sketch(rng, column, bin_, k, top, mirror_below=not top)
    if sketch is None:
        return None
    if k <= 11:
        low = third_edge(first_bin, model.BINS - 1 - bin_, width)
        sketch.flat_group(rng, low, low + max(0, width // 16 - 1), 3, mirror_below=top)
    built = build(rng, sketch)
    if not built or built.winner(2) != (column, bin_) or not built.changed(2, lose_vote(column, bin_)):
        return None
    return built


# The pass 1 winner lies on one edge of the road, and a depth 0 group far from it takes over after a lost vote,
# so that the road of pass 2 leaves the winner out.
def first_edge_road(rng, column, k, top):
    width = 2 ** k
    span = width * model.SLOPE_ONE
    sketch = Sketch(COLUMNS, k)
    layers = rng.choice(DECOY_LAYERS[:2])[:4]
    if top:
        bin_, other, count = model.BINS - 1, 0, 3
        sketch.group(rng, column, model.BINS * span, layers, below=True)
    else:
        reach = min(model.BINS, REACH // width) - 1
        if reach < 17:
            return None
        bin_, other = 0, (reach if reach == model.BINS - 1 else rng.randint(17, reach))
        count = 4 if column == 0 else 3
        sketch.group(rng, column, 0, layers)
    sketch.flat_group(rng, other * width, other * width + max(0, width // 4 - 1), count)
    built = build(rng, sketch)
    if not built or built.winner(0) != (column, bin_) or not built.changed(0, lose_vote(column, bin_)):
        return None
    return built


def keep_trying(make, rng, *arguments, attempts=400):
    for _ in range(attempts):
        built = make(rng, *arguments)
        if built:
            return built
    return None


# bin 31 at k = 15 and bin 32 at k = 14 give every column pass 3 exponents 12 and 13
def grid_exponent(column, bin_):
    if bin_ == 31:
        return 15
    if bin_ == 32:
        return 14
    return 3 + (bin_ + 5 * column) % 11


# A count of pass 1 or 2 only moves the road of the next pass, which in most roads still holds the track, and at
# k = 15 always does. So every column is made to win pass 3, where the count reaches the segment, in every bin.
def make_columns():
    rng = random.Random(1008)

    # every column and bin
    grid = []
    for column in range(NUM_COLUMNS):
        for bin_ in range(model.BINS):
            built = keep_trying(grid_road, rng, column, bin_, grid_exponent(column, bin_), True, attempts=40)
            for k in [grid_exponent(column, bin_)] + list(range(13, 2, -1)):
                if built:
                    break
                built = keep_trying(grid_road, rng, column, bin_, k, False, attempts=60)
            require(built, f"no road wins column {column} bin {bin_} in pass 3")
            grid.append(built)

    # road edges in pass 3 and pass 1
    edges = []
    for exponent in range(1, 11):
        for top in (False, True):
            for index in range(3):
                column = (5 * exponent + 7 * top + 6 * index + 1) % NUM_COLUMNS
                built = keep_trying(third_edge_road, rng, column, exponent, top)
                require(built, f"no pass 3 road edge at exponent {exponent}")
                edges.append((2, column, top, built))
    for k in range(3, 12):
        for top in (False, True):
            if top and k > 9:
                continue
            for index in range(2):
                column = (3 * k + 5 * top + 8 * index) % NUM_COLUMNS
                built = keep_trying(first_edge_road, rng, column, k, top)
                require(built, f"no pass 1 road edge at k = {k}")
                edges.append((0, column, top, built))
    check_columns(grid, edges)

    case = Case("columns", COLUMNS)
    roads = grid + [built for *_, built in edges]
    rng.shuffle(roads)
    for index, built in enumerate(roads):
        hits = list(built.hits)
        rng.shuffle(hits)
        case.hit_words += event_words(hits)
        seed = built.seed
        case.seed_words.append(seed_word(seed.road_lo, seed.k, seed.first, index))
    return case


def check_columns(grid, edges):
    # losing columns and bins close behind
    close = sum(votes_elsewhere_matter(built) for built in grid)
    require(close >= 0.9 * len(grid), f"only {close} of {len(grid)} roads change with an extra vote off the winner")

    # each column at each pass 3 exponent
    dropped = set()
    for built in grid:
        step = built.passes[2]
        if built.changed(2, drop_column(step.best_column)):
            dropped.add((step.best_column, step.exponent))
    missing = [(column, exponent) for column in range(NUM_COLUMNS) for exponent in range(1, 14)
               if (column, exponent) not in dropped]
    require(not missing, f"pass 3 never depends on column and exponent {missing}")

    # points just outside the road
    admitted = set()
    for at_pass, column, top, built in edges:
        step = built.passes[at_pass]
        for other in range(NUM_COLUMNS):
            if other != column and built.changed(at_pass, admit_outside(built, other, not top)):
                admitted.add((at_pass, step.exponent, top))
                break
    wanted = [(2, exponent, top) for exponent in range(1, 10) for top in (False, True)]
    wanted += [(0, k, top) for k in range(3, 10) for top in (False, True)]
    missing = [item for item in wanted if item not in admitted]
    require(not missing, f"no counted point outside the road changes a segment for {missing}")


# random

def random_configuration(rng, wild):
    s0 = rng.randint(-2048, 2047)
    # a step of 0 is refused
    ds = 0
    while ds == 0:
        ds = rng.randint(-((2048 + s0) // (NUM_COLUMNS - 1)), (2047 - s0) // (NUM_COLUMNS - 1))
    windows = tuple(rng.randint(1, 32) for _ in range(4))
    if wild:
        pitch = rng.randint(0, 4095)
        y_offset = tuple(rng.randint(-32768, 32767) for _ in range(8))
        x_layer = tuple(rng.randint(-32768, 32767) for _ in range(8))
    else:
        pitch = rng.randint(200, 1200)
        base = rng.randint(-32768, -12768)
        y_offset = tuple(base + rng.randint(0, pitch) for _ in range(8))
        depth = rng.randint(-10000, 0)
        x_layer = []
        for _ in range(8):
            x_layer.append(depth)
            depth += rng.randint(1000, 4000)
    return geometry(s0, ds, pitch, windows, y_offset, tuple(x_layer))


def random_seed(rng, configuration, track, seed_id, last):
    k = rng.randint(0, 2) if rng.random() < 0.1 else rng.randint(3, 11)
    if track and rng.random() < 0.9:
        intercept, hits = track
        road_lo = clamp_16(intercept - rng.randint(0, 63) * 2 ** max(k, model.LEAST_K))
        first = []
        for pair in range(model.PAIRS):
            tubes = [tube for layer, tube, _ in hits if layer // 2 == pair]
            start = min(tubes) - rng.randint(0, configuration.windows[pair] - 1) if tubes else rng.randint(0, 127)
            first.append(max(0, start))
    else:
        road_lo = rng.randint(-32768, 32767)
        k = rng.randint(0, 15)
        first = [rng.randint(0, 127) for _ in range(model.PAIRS)]
    return seed_word(road_lo, k, first, seed_id, last, spare=rng.getrandbits(6))


def random_event(rng, configuration):
    used = set()
    hits = []
    tracks = []
    slopes = sorted((configuration.slope(0), configuration.slope(configuration.num_columns - 1)))
    for _ in range(rng.randint(0, 3)):
        slope = rng.randint(slopes[0] - 64, slopes[1] + 64)
        intercept = rng.randint(-30000, 30000)
        layers = sorted(rng.sample(range(8), rng.randint(4, 8)))
        track = track_hits(configuration, slope, intercept, layers, used, per_layer=rng.randint(1, 2))
        if track:
            hits += track
            tracks.append((intercept, track))

    for _ in range(rng.randint(0, 8)):
        hits.append((rng.randint(0, 7), rng.randint(0, 127), rng.randint(0, 4095)))
    rng.shuffle(hits)
    for _ in range(rng.randint(0, 2)):
        if hits:
            layer, tube, _ = rng.choice(hits)
            hits.insert(rng.randint(0, len(hits)), (layer, tube, rng.randint(0, 4095)))

    words = event_words(hits, rng, empties=rng.randint(0, 2), close_empty=rng.random() < 0.2, spare=True)
    return words, tracks


def make_random(name, rng_seed, wild, slopes_b):
    rng = random.Random(rng_seed)
    configuration = random_configuration(rng, wild)
    case = Case(name, configuration)
    s0, ds = slopes_b
    case.configuration_b = geometry(s0, ds, configuration.pitch, configuration.windows, configuration.y_offset,
                                    configuration.x_layer)
    target = rng.randint(24, 36)
    roads = 0
    seed_id = rng.randint(0, 255)

    while roads < target:
        words, tracks = random_event(rng, configuration)
        case.hit_words += words
        count = rng.randint(1, 4)
        release = rng.random() < 0.2
        for index in range(count):
            last = index == count - 1 and not release
            track = rng.choice(tracks) if tracks else None
            case.seed_words.append(random_seed(rng, configuration, track, seed_id, last))
            seed_id += 1
        roads += count

        # no-road seed with random fields, k at least 2
        if release:
            junk = rng.getrandbits(64)
            case.seed_words.append(junk | 1 << 57 | 2 << 16)

    result = case.run()
    require(20 <= len(result.roads) <= 40, f"{name} has {len(result.roads)} roads")
    return case


# Set B of each random case changes only the slopes. The radix-8 digits of -1365 and 171 are 3, -3, 3, -3 and
# 3, -3, 3, 0, so that every digit that the slope range allows takes the multiple 3x with both signs.
def make_random1():
    return make_random("random1", 1005, wild=False, slopes_b=(-1365, 171))


def make_random2():
    return make_random("random2", 1006, wild=True, slopes_b=(1365, -171))


# hit memory generations

# words that each event would find from older events of its bank and generation if no scrub ran
def unscrubbed(events, memory=None):
    memory = memory if memory is not None else ({}, {})
    stale = []
    for index, event in enumerate(events):
        bank = index % 2
        generation = index // 2 % 255 + 1
        stale.append({place: r for place, (owner, r) in memory[bank].items()
                      if owner == generation and place not in event})
        for place, r in event.items():
            memory[bank][place] = (generation, r)
    return stale, memory


# bits of the address {layer[0], tube} and values whose stale words change a segment
def stale_shown(configuration, event, seeds, stale):
    shown = set()
    clean = [road_result(configuration, event, seed) for seed in seeds]
    for bit in range(8):
        for value in (0, 1):
            picked = {(layer, tube): r for (layer, tube), r in stale.items()
                      if ((layer & 1) << 7 | tube) >> bit & 1 == value}
            mixed = {**picked, **event}
            if picked and any(road_result(configuration, mixed, seed) != segment for seed, segment in zip(seeds, clean)):
                shown.add((bit, value))
    return shown


EVERY_ADDRESS_BIT = {(bit, value) for bit in range(8) for value in (0, 1)}


# two words whose addresses differ in every bit, on tubes whose wires leave 16 bits
def markers(pair):
    return [(2 * pair, 64, 100), (2 * pair + 1, 63, 200)]


def add_event(case, events, seeds, hits, roads):
    events.append({(layer, tube): r for layer, tube, r in hits})
    seeds.append(roads)
    case.hit_words += event_words(hits)
    for index, seed in enumerate(roads):
        case.seed_words.append(dataclasses.replace(seed, last=index == len(roads) - 1).word())


def road_seed(road_lo, k, first, seed_id):
    return model.Seed(road_lo, k, tuple(first), seed_id & 0xFF, True, False)


# generation wrap

def make_wrap():
    rng = random.Random(1007)
    case = Case("wrap")
    configuration = model.Configuration.decode(model.reset_registers())

    # Each old event leaves a track in its own tubes and two markers, which the new event of its bank and
    # generation after the wrap reads through its windows if the bank was not scrubbed.
    slots = {0: 0, 1: 0, 10: 1, 11: 1, 12: 2, 13: 2, 506: 3, 507: 3, 508: 3, 509: 3}
    partners = {510: 0, 511: 1, 520: 10, 521: 11, 522: 12, 523: 13}
    events = []
    seeds = []
    for index in range(524):
        if index in slots:
            used = set()
            intercept = 1500 + 9000 * slots[index] + rng.randint(-300, 300)
            track = track_hits(configuration, 448, intercept, range(8), used)
            hits = track + (markers(slots[index]) if slots[index] < 3 else [])
            first = window_starts(track, configuration.windows)
            add_event(case, events, seeds, hits, [road_seed(intercept - 20 * 256 - 128, 8, first, index)])
        elif index in partners:
            used = set()
            layers = sorted(rng.sample(range(8), 5))
            intercept = 28000 + rng.randint(-500, 500)
            hits = track_hits(configuration, -320 + rng.randint(-40, 40), intercept, layers, used)
            roads = [
                road_seed(intercept - 20 * 256 - 128, 8, (3, 3, 3, 3), index),
                road_seed(rng.randint(-2000, 2000), rng.randint(4, 9), (0, 0, 0, 0), index),
                road_seed(rng.randint(-2000, 2000), rng.randint(4, 9), (60, 60, 60, 60), index),
            ]
            add_event(case, events, seeds, hits, roads)
        else:
            events.append({})
            seeds.append([])
            case.hit_words += event_words([])
            case.seed_words.append(rng.getrandbits(64) | 1 << 57 | 2 << 16)

    stale, _ = unscrubbed(events)
    for bank in (0, 1):
        shown = set()
        for index in partners:
            if index % 2 == bank:
                shown |= stale_shown(configuration, events[index], seeds[index], stale[index])
        require(shown == EVERY_ADDRESS_BIT, f"stale words of bank {bank} leave out {EVERY_ADDRESS_BIT - shown}")
    require(len(case.run().roads) == len(slots) + 3 * len(partners), "wrap road count")
    return case


# rst_n in mid-traffic

# Events 0 and 1 before rst_n leave tracks and markers in tubes that no later event before the reset writes.
# Events 0 and 1 after it, in the same banks and generations, hold other hits and read those tubes through
# their windows, so that a word left by an incomplete scrub would change a segment.
def restart_events():
    rng = random.Random(1009)
    configuration = WORKLOAD
    before = Case("before_reset", configuration)
    after = Case("after_reset", configuration)
    events = {"before": [], "after": []}
    seeds = {"before": [], "after": []}

    def track(intercept, used):
        slope = configuration.slope(rng.randint(0, NUM_COLUMNS - 1)) + rng.randint(-16, 16)
        return track_hits(configuration, slope, intercept, range(8), used)

    def one_road(part, case, hits, intercept, seed_id, extra=()):
        k = rng.randint(4, 8)
        first = window_starts(hits, configuration.windows, rng)
        hits = hits + list(extra)
        road_lo = clamp_16(intercept - rng.randint(12, 52) * 2 ** k)
        add_event(case, events[part], seeds[part], hits, [road_seed(road_lo, k, first, seed_id)])

    # hits before rst_n: events 0 and 1 around -20000, the rest around 10000
    for index in range(12):
        used = set()
        intercept = (-20000 if index < 2 else 10000) + rng.randint(-1500, 1500)
        hits = track(intercept, used)
        one_road("before", before, hits, intercept, 0x20 + index, markers(index) if index < 2 else ())

    # hits after rst_n
    for index in range(10):
        used = set()
        intercept = 10000 + rng.randint(-1500, 1500)
        hits = track(intercept, used)
        if index >= 2:
            one_road("after", after, hits, intercept, 0x40 + index)
            continue
        k = rng.randint(4, 8)
        roads = [
            road_seed(clamp_16(intercept - 30 * 2 ** k), k, window_starts(hits, configuration.windows), 0x40 + index),
            road_seed(-20000 - 30 * 2 ** k, k, (0, 0, 0, 0), 0x40 + index),
            road_seed(0, 6, (48, 48, 48, 48), 0x40 + index),
        ]
        add_event(after, events["after"], seeds["after"], hits, roads)

    _, memory = unscrubbed(events["before"])
    stale, _ = unscrubbed(events["after"], memory)
    for bank in (0, 1):
        shown = stale_shown(configuration, events["after"][bank], seeds["after"][bank], stale[bank])
        require(shown == EVERY_ADDRESS_BIT, f"stale words of bank {bank} leave out {EVERY_ADDRESS_BIT - shown}")
    return before, after


def make_before_reset():
    return restart_events()[0]


def make_after_reset():
    return restart_events()[1]


# memory self-test

# Events offered around a test start. The testbench sends the first word of each alone, at a chosen cycle
# after the start, so that it is accepted just before the ports close or waits through the test. The tracks
# keep out of layer pair 1, whose memory must still hold the zeros of the last test when the address pin
# fault is planted there.
MEM_EVENTS = 48
MEM_EVENT_LAYERS = (0, 1, 4, 5, 6, 7)


def make_mem_events():
    rng = random.Random(1011)
    case = Case("mem_events")
    configuration = model.Configuration.decode(model.reset_registers())

    for index in range(MEM_EVENTS):
        for _ in range(500):
            used = set()
            slope = configuration.slope(rng.randint(0, NUM_COLUMNS - 1)) + rng.randint(-16, 16)
            intercept = rng.randint(2000, 20000)
            hits = track_hits(configuration, slope, intercept, MEM_EVENT_LAYERS, used)
            rng.shuffle(hits)
            first = window_starts(hits, configuration.windows, rng)
            seed = model.Seed(intercept - rng.randint(40, 480), rng.randint(4, 7), first, index, True, False)
            whole = road_result(configuration, {(layer, tube): r for layer, tube, r in hits}, seed)
            rest = road_result(configuration, {(layer, tube): r for layer, tube, r in hits[1:]}, seed)
            if len(hits) == len(MEM_EVENT_LAYERS) and whole.peak >= 4 and rest != whole:
                break
        else:
            raise RuntimeError(f"no track for event {index} depends on its first hit")
        case.hit_words += event_words(hits)
        case.seed_words.append(seed.word())

    for road in case.run().roads:
        require(all(layer // 2 != 1 for layer, _, _ in road.road.hits), "an event wrote layer pair 1")
    return case


# Scenarios of the memory self-test, in the order of the testbench's tables. known lists the memories that
# hold zeros when the scenario starts; every other memory may hold anything. A scenario that is cut short
# by rst_n once its first fail is read must fail nowhere else within CUT_MARGIN cycles of it.
CUT_MARGIN = 300
FULL = 0
CUT = 1


def faults_good():
    return []


def faults_two_runs():
    # port A address pin 7 (the layer bit) of hit memory 1, and two faults on port B's data pins
    return [
        model.Fault(model.ADDRESS_PIN, 1, value=0, port=model.PORT_A, bit=7),
        model.Fault(model.DATA_PIN, 4, value=1, port=model.PORT_B, bit=20),
        model.Fault(model.DATA_BRIDGE, 0, value=0, port=model.PORT_B, bit=22),
    ]


def faults_stuck_same_cycle():
    return [
        model.Fault(model.STUCK_CELL, 3, value=1, bit=9, address=165),
        model.Fault(model.STUCK_CELL, 5, value=1, bit=9, address=165),
    ]


def faults_coupling_hit():
    return [model.Fault(model.COUPLING, 2, value=0, rising=True, bit=3, address=0x0C3, victim_bit=20, victim_address=346)]


def faults_coupling_road():
    return [model.Fault(model.COUPLING, 4, value=1, rising=False, bit=7, address=0x010, victim_bit=2, victim_address=182)]


def faults_bridge_port_a():
    return [model.Fault(model.DATA_BRIDGE, 0, value=0, port=model.PORT_A, bit=14)]


def faults_stuck_road():
    return [model.Fault(model.STUCK_CELL, 5, value=0, bit=31, address=90)]


def faults_port_b_pin():
    return [model.Fault(model.DATA_PIN, 2, value=1, port=model.PORT_B, bit=5)]


MEM_SCENARIOS = [
    ("good", faults_good, FULL, ()),
    ("two_runs", faults_two_runs, FULL, (1,)),
    ("stuck_same_cycle", faults_stuck_same_cycle, CUT, ()),
    ("coupling_hit", faults_coupling_hit, CUT, ()),
    ("coupling_road", faults_coupling_road, CUT, ()),
    ("bridge_port_a", faults_bridge_port_a, CUT, ()),
    ("stuck_road", faults_stuck_road, CUT, ()),
    ("port_b_pin", faults_port_b_pin, FULL, ()),
]


def start_contents(rng, known, fill):
    contents = model.empty_contents()
    for memory, words in enumerate(contents):
        if memory in known:
            continue
        for address in range(len(words)):
            words[address] = {"zeros": 0, "ones": model.WORD_MASK}.get(fill, rng.getrandbits(32))
    return contents


def mem_scenario(name, faults, mode, known):
    rng = random.Random(1012)
    outcomes = [model.memory_test(faults, start_contents(rng, known, fill)) for fill in ("zeros", "ones", "random", "random")]
    first = outcomes[0]
    for other in outcomes[1:]:
        require((other.fail, other.first, other.fail_cycles) == (first.fail, first.first, first.fail_cycles),
                f"scenario {name} depends on what the memories held before it")

    if not faults:
        require(first.fail == 0 and first.first is None, "good memories fail")
    else:
        require(first.first is not None, f"scenario {name} finds no fail")
        require(first.fail == sum(1 << fault.memory for fault in faults), f"scenario {name} misses a planted fault")
    if mode == FULL and name != "two_runs":
        require(all(word == 0 for words in first.contents for word in words), f"scenario {name} leaves words set")

    first_cycle = min(first.fail_cycles.values(), default=0)
    same_cycle = sum(1 << memory for memory, cycle in first.fail_cycles.items() if cycle == first_cycle)
    if mode == CUT:
        later = [cycle for cycle in first.fail_cycles.values() if cycle != first_cycle]
        require(all(cycle > first_cycle + CUT_MARGIN for cycle in later), f"scenario {name} fails again too soon")

    descriptors = [0] * model.TEST_MEMORIES
    for fault in faults:
        require(descriptors[fault.memory] == 0, f"scenario {name} plants two faults in memory {fault.memory}")
        descriptors[fault.memory] = fault.word()
    expected = [first.status(0), first.fail_word(), same_cycle, first_cycle, mode]
    return descriptors, expected


def write_mem_test(folder):
    folder.mkdir(parents=True)
    descriptors = []
    expected = []
    for name, faults, mode, known in MEM_SCENARIOS:
        words, values = mem_scenario(name, faults(), mode, known)
        descriptors += words
        expected += values
    write_lines(folder / "faults.hex", descriptors, 16)
    write_lines(folder / "expected.hex", expected, 8)
    write_lines(folder / "counts.hex", [len(MEM_SCENARIOS), model.TEST_CYCLES, model.TEST_ACCESS_CYCLES], 8)


# files

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(folder, case):
    folder.mkdir(parents=True)
    result = case.run()

    config = register_writes(None, case.configuration) if case.configuration else []
    config_b = []
    expected_b = []
    if case.configuration_b:
        config_b = register_writes(case.configuration, case.configuration_b)
        result_b = case.run(case.configuration_b)
        require(result_b.counters == result.counters, f"{case.name}: counters depend on the set")
        expected_b = result_b.segments

    registers = model.apply_writes(model.reset_registers(), config)
    require(registers == case.registers(), f"{case.name}: config.hex does not give set A")
    if case.configuration_b:
        registers = model.apply_writes(registers, config_b)
        require(registers == case.configuration_b.registers(), f"{case.name}: config_b.hex does not give set B")

    (folder / "config.hex").write_text("".join(f"{a:03x}{d:08x}\n" for a, d in config))
    write_lines(folder / "hits.hex", case.hit_words, 8)
    write_lines(folder / "seeds.hex", case.seed_words, 16)
    write_lines(folder / "expected.hex", result.segments, 16)
    (folder / "config_b.hex").write_text("".join(f"{a:03x}{d:08x}\n" for a, d in config_b))
    write_lines(folder / "expected_b.hex", expected_b, 16)

    counts = [len(config), len(case.hit_words), len(case.seed_words), len(result.segments), len(config_b),
              len(expected_b)]
    counts += result.counters.values()
    counts.append(len(result.roads))
    counts.append(NUM_COLUMNS)
    write_lines(folder / "counts.hex", counts, 8)


BUILDERS = [make_workload, make_edges, make_exponents, make_back_to_back, make_random1, make_random2, make_commit, make_wrap,
            make_columns, make_before_reset, make_after_reset, make_mem_events]
NOTE = "Written by tests/gen_cases.py from model/gannet_model.py. Regenerate with python3 tests/gen_cases.py.\n"


def generate(output):
    output.mkdir(parents=True, exist_ok=True)
    for builder in BUILDERS:
        case = builder()
        write_case(output / case.name, case)
    write_mem_test(output / "mem_test")
    (output / "GENERATED").write_text(NOTE)


def listing(folder):
    return sorted(path.relative_to(folder) for path in folder.rglob("*") if path.is_file())


def check():
    with tempfile.TemporaryDirectory() as scratch:
        fresh = pathlib.Path(scratch) / "cases"
        generate(fresh)
        names = sorted(set(listing(fresh)) | set(listing(CASES)))
        differ = [name for name in names
                  if not (CASES / name).is_file() or not (fresh / name).is_file()
                  or (CASES / name).read_bytes() != (fresh / name).read_bytes()]
    for name in differ:
        print(f"differs: tests/cases/{name}")
    if differ:
        print(f"FAIL: {len(differ)} of {len(names)} files in tests/cases differ from the generator")
        return 1
    print(f"PASS: {len(names)} files in tests/cases match the generator")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    arguments = parser.parse_args()
    if arguments.check:
        return check()
    if CASES.exists():
        shutil.rmtree(CASES)
    generate(CASES)
    return 0


if __name__ == "__main__":
    sys.exit(main())
