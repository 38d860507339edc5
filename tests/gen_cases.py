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
    slope = configuration.slope(rng.randint(0, 15)) + rng.randint(-16, 16)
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

    # lower end, k = 2, bin 0 in every pass, then the same road at k = 0 and 1
    low_edge = -32768 + 93
    below = [(0, 1, 517)]
    low_hits = search_clusters(
        EDGES, [(-32674, 3), (-32736, 5), (-32768, 7)], range(6), low_edge, 2, (0, 0, 0, 0), (0, 0, 0), rng, below)
    add_event(low_hits)
    add_seed(low_edge, 2, (0, 0, 0, 0), last=False)
    add_seed(low_edge, 0, (0, 0, 0, 0), last=False)
    add_seed(low_edge, 1, (0, 0, 0, 0))

    # upper end, k = 2, bin 63 in every pass, then the top edge at k = 2 and 15
    high_edge = 32767 - 348
    above = [(4, 126, 456), (2, 127, 20)]
    high_first = (104, 96, 96, 0)
    high_hits = search_clusters(
        EDGES, [(32673, 3), (32735, 5), (32767, 7)], range(8), high_edge, 2, high_first, (63, 63, 63), rng, above)
    add_event(high_hits)
    add_seed(high_edge, 2, high_first, last=False)
    add_seed(32767, 2, high_first, last=False)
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
    saturated = cluster_hits(EDGES, [(-1980, 16), (-1900, 20), (-1800, 10)], range(6), rng, used)
    add_event(saturated)
    add_seed(-2000, 2, window_starts(saturated, EDGES.windows))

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
    require(best_bins(roads[3]) == (63, 63, 63), "high end road misses bin 63")
    for road in roads[1:3]:
        require(road.segment.bad_k and dataclasses.replace(road.segment, bad_k=False, seed_id=0)
                == dataclasses.replace(roads[0].segment, seed_id=0), "k < 2 differs from k = 2")
    require(roads[0].road.points_out and roads[3].road.points_out and roads[3].road.wires_out,
            "points outside 16 bits missing")
    for road in roads[5:8]:
        require(road.passes[0].best_bin == 0 and road.passes[0].best_peak > 0, "k = 15 road without votes")
    require(roads[8].segment.empty and roads[8].segment.intercept == -729089, "road away from the hits not empty")

    clipped = roads[9].road.hits
    require(clipped and all(tube >= 100 for _, tube, _ in clipped), "wrapped tubes reached the road")
    require(any(tube == 127 for _, tube, _ in clipped), "tube 127 missing")
    first = roads[9].passes[0]
    require((first.best_column, first.best_bin) == (FLAT_COLUMN, 59), "clipped road lost its cluster")

    for road in roads[10:12]:
        for step in road.passes:
            flat = [model.vote_bin(x, y, step.low_edge, step.exponent, 0)
                    for x, y in road.road.points if y == 29000]
            require(len(flat) == 8 and len(set(flat)) == 1, "normal track split over bins")
            require(step.best_column == FLAT_COLUMN and step.best_peak >= 8, "normal track not best")

    below = roads[12].passes[0]
    require(below.counts[FLAT_COLUMN][0] == 0, "normal track below the edge reached bin 0")

    first = roads[13].passes[0]
    counts = [first.counts[FLAT_COLUMN][j] for j in (5, 25, 50)]
    require(counts == [15, 15, 10], f"saturation case has counts {counts}")
    require((first.best_column, first.best_bin) == (FLAT_COLUMN, 5), "saturation case not in the lower bin")

    require(roads[14].segment.intercept > 65000, "intercept within 16 bits")
    require(roads[15].segment.empty, "event without hits gave hits")
    require(roads[16].road.wires_out and roads[16].road.hits, "no wire outside 16 bits")
    require(roads[17].road.wires_out and roads[17].segment.empty, "road of only outside wires")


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


# random

def random_configuration(rng, wild):
    s0 = rng.randint(-2048, 2047)
    ds = rng.randint(-((2048 + s0) // 15), (2047 - s0) // 15)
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
    k = rng.randint(0, 1) if rng.random() < 0.1 else rng.randint(2, 11)
    if track and rng.random() < 0.9:
        intercept, hits = track
        road_lo = clamp_16(intercept - rng.randint(0, 63) * 2 ** max(k, 2))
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


def make_random(name, rng_seed, wild):
    rng = random.Random(rng_seed)
    configuration = random_configuration(rng, wild)
    case = Case(name, configuration)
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


def make_random1():
    return make_random("random1", 1005, wild=False)


def make_random2():
    return make_random("random2", 1006, wild=True)


# generation wrap

def make_wrap():
    rng = random.Random(1007)
    case = Case("wrap")
    configuration = model.Configuration.decode(model.reset_registers())
    old_events = (0, 1, 10, 11, 12, 13, 506, 507, 508, 509)
    new_events = (510, 511, 520, 521, 522, 523)
    events = {}

    for index in range(524):
        if index in old_events:
            used = set()
            intercept = 4500 + rng.randint(-500, 500)
            hits = track_hits(configuration, 448, intercept, range(8), used)
            case.hit_words += event_words(hits)
            case.seed_words.append(seed_word(intercept - 20 * 256 - 128, 8, (0, 0, 0, 0), index))
        elif index in new_events:
            used = set()
            layers = sorted(rng.sample(range(8), 5))
            hits = track_hits(configuration, -320 + rng.randint(-40, 40), 16000 + rng.randint(-500, 500), layers, used)
            case.hit_words += event_words(hits)
            case.seed_words.append(seed_word(2000, 8, (0, 0, 0, 0), index))
        else:
            hits = []
            case.hit_words += event_words([])
            junk = rng.getrandbits(64)
            case.seed_words.append(junk | 1 << 57 | 2 << 16)
        events[index] = {(layer, tube): r for layer, tube, r in hits}

    # an unscrubbed bank would show the hits of an older event of the same bank
    for index in new_events:
        seed = model.Seed(2000, 8, (0, 0, 0, 0), index & 0xFF, True, False)
        clean = road_result(configuration, events[index], seed)
        for old in old_events:
            if old % 2 != index % 2:
                continue
            require(not set(events[old]) & set(events[index]), "old and new hits share a tube")
            stale = dict(events[old])
            stale.update(events[index])
            require(road_result(configuration, stale, seed) != clean, "stale hits would not show")

    require(len(case.run().roads) == len(old_events) + len(new_events), "wrap road count")
    return case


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
    write_lines(folder / "counts.hex", counts, 8)


BUILDERS = [make_workload, make_edges, make_back_to_back, make_random1, make_random2, make_commit, make_wrap]
NOTE = "Written by tests/gen_cases.py from model/gannet_model.py. Regenerate with python3 tests/gen_cases.py.\n"


def generate(output):
    output.mkdir(parents=True, exist_ok=True)
    for builder in BUILDERS:
        case = builder()
        write_case(output / case.name, case)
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
