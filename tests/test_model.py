#!/usr/bin/env python3
import dataclasses
import pathlib
import sys
import unittest

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import gannet_model as model


def registers(s0=-960, ds=128, pitch=3000, windows=(8, 8, 8, 8), y_offset=(0,) * 8, x_layer=None):
    if x_layer is None:
        x_layer = tuple(2600 * layer for layer in range(8))
    configuration = model.Configuration(s0, ds, pitch, tuple(windows), tuple(y_offset), tuple(x_layer))
    return configuration.registers()


def event(hits):
    words = [model.hit_word(layer, tube, r) for layer, tube, r in hits]
    words[-1] |= 1 << 31
    return words


def seed(road_lo, k, first=(0, 0, 0, 0), seed_id=0, last=True, no_road=False):
    return model.Seed(road_lo, k, tuple(first), seed_id, last, no_road).word()


class HandCases(unittest.TestCase):

    def test_normal_track(self):
        # wires at 10000, track at 10300, slope 0 is column 8
        config = registers(s0=-1024, y_offset=(10000,) * 8)
        hits = event([(layer, 0, 300) for layer in range(8)])
        result = model.run(hits, [seed(9488, 4, seed_id=0x21)], config)
        first, second, third = result.roads[0].passes

        self.assertEqual((first.best_column, first.best_bin, first.best_peak), (8, 13, 8))
        self.assertEqual(first.counts[8][50], 8)
        self.assertEqual(second.low_edge, 9448)
        self.assertEqual((second.best_column, second.best_bin, second.best_peak), (8, 31, 8))
        self.assertEqual(third.low_edge, 9572)
        self.assertEqual((third.best_column, third.best_bin, third.best_peak), (8, 32, 8))

        expected = 0x21 | 8 << 16 | 0 << 21 | 9700 << 33 | 8 << 57
        self.assertEqual(result.segments, [expected])

    def test_least_exponent(self):
        # a track at 10301 on every layer: k = 0 to 2 vote as k = 3, with exponents 3, 2 and 1
        config = registers(s0=-1024, y_offset=(10000,) * 8)
        hits = event([(layer, 0, 301) for layer in range(8)])
        seeds = [seed(9800, k, seed_id=k, last=False) for k in (3, 0, 1, 2)]
        seeds.append(seed(0, 1, no_road=True))
        result = model.run(hits, seeds, config)
        first, second, third = result.roads[0].passes

        self.assertEqual([step.exponent for step in (first, second, third)], [3, 2, 1])
        self.assertEqual((first.low_edge, second.low_edge, third.low_edge), (9800, 10172, 10238))
        self.assertEqual([(step.best_column, step.best_bin, step.best_peak) for step in (first, second, third)],
                         [(8, 62, 8), (8, 32, 8), (8, 31, 8)])

        expected = model.Segment(3, 0, 8, 0, 10300, 8, False, False, False)
        self.assertEqual(result.roads[0].segment, expected)
        for road, k in zip(result.roads[1:], (0, 1, 2)):
            self.assertEqual(road.segment, dataclasses.replace(expected, seed_id=k, bad_k=True))

        # the no-road seed at k = 1 is not counted
        self.assertEqual(result.counters.values(), [5, 4, 0, 3, 1])

    def test_saturation(self):
        # 15 votes at 10000 and 16 at 12000 both read 15, so the lower bin wins
        config = registers(s0=-1024, pitch=1000, windows=(32,) * 4)
        hits = [(layer, 10, 0) for layer in range(7)]
        hits += [(7, 9, 1000)]
        hits += [(layer, 12, 0) for layer in range(8)]
        result = model.run(event(hits), [seed(9900, 6)], config)
        first = result.roads[0].passes[0]

        self.assertEqual(first.counts[8][1], 15)
        self.assertEqual(first.counts[8][32], 15)
        self.assertEqual((first.best_column, first.best_bin, first.best_peak), (8, 1, 15))

    def test_column_tie(self):
        # slope 0 through layers 0 to 3, slope 1/8 (column 2) through layers 4 to 7
        y_offset = (10000, 10000, 10000, 10000, 21300, 21625, 21950, 22275)
        config = registers(s0=0, ds=128, y_offset=y_offset)
        hits = event([(layer, 0, 0) for layer in range(8)])
        result = model.run(hits, [seed(9000, 8)], config)
        first = result.roads[0].passes[0]

        self.assertEqual(first.peaks[0], (8, 3))
        self.assertEqual(first.peaks[2], (8, 42))
        self.assertEqual((first.best_column, first.best_bin, first.best_peak), (0, 3, 8))

    def test_extreme_low_edges(self):
        self.assertEqual(model.next_low_edge(32767, 63, 15), 1589247)
        self.assertEqual(model.next_low_edge(1589247, 63, 14), 2367487)
        self.assertEqual(model.next_low_edge(-32768, 0, 15), -540672)
        self.assertEqual(model.next_low_edge(-540672, 0, 14), -794624)

    def test_empty_road_at_k15(self):
        # no vote in any pass: column 0, bin 0, so the edge falls by 31 half bins twice
        hits = [model.hit_word(0, 0, 0, last=True, empty=True)]
        result = model.run(hits, [seed(32767, 15, seed_id=7)])
        segment = model.Segment.decode(result.segments[0])

        self.assertEqual(result.roads[0].passes[2].low_edge, -729089)
        self.assertEqual(segment, model.Segment(7, 0, 0, -960, -729089, 0, False, True, False))
        self.assertEqual(result.segments[0] >> 33 & 0xFFFFFF, 0xF4DFFF)

    def test_window_clipped(self):
        config = registers(pitch=200, windows=(32, 8, 8, 8), y_offset=(-20000,) * 8)
        hits = [(0, tube, 10) for tube in (0, 1, 2, 3, 4, 5, 120, 127)] + [(1, 3, 10)]
        result = model.run(event(hits), [seed(0, 8, first=(120, 0, 0, 0))], config)

        self.assertEqual(result.roads[0].road.hits, [(0, 120, 10), (0, 127, 10)])

    def test_floor_below_edge(self):
        # one unit below the edge is bin -1 and is dropped, not bin 0
        config = registers(y_offset=(9999,) * 8)
        result = model.run(event([(0, 0, 0)]), [seed(10000, 3)], config)
        first = result.roads[0].passes[0]

        self.assertEqual(first.counts[0][0], 0)
        self.assertEqual(first.best_peak, 0)

    def test_events_and_counters(self):
        words = [
            model.hit_word(0, 5, 100),
            model.hit_word(0, 5, 999, empty=True),
            model.hit_word(0, 5, 200),
            model.hit_word(0, 10, 3000),
            model.hit_word(0, 11, 50),
            model.hit_word(0, 0, 0, empty=True, last=True),
            model.hit_word(0, 0, 0, empty=True, last=True),
            model.hit_word(2, 1, 50, last=True),
        ]
        seeds = [
            seed(10000, 1, first=(4, 0, 0, 0), last=False),
            seed(10000, 3, first=(4, 0, 0, 0)),
            seed(0, 0, no_road=True, last=False),
            seed(0, 5),
        ]
        result = model.run(words, seeds)
        first, second, third = result.roads

        self.assertEqual(model.split_events(words), [{(0, 5): 200, (0, 10): 3000, (0, 11): 50}, {}, {(2, 1): 50}])
        self.assertEqual(first.road.hits, [(0, 5, 200), (0, 10, 3000)])
        self.assertEqual((first.road.wires_out, first.road.points_out), (1, 1))
        self.assertTrue(first.segment.bad_k and first.segment.overflow)
        self.assertFalse(third.segment.overflow or third.segment.empty)
        self.assertEqual(result.counters.values(), [4, 3, 4, 1, 3])

        # event 2 waits for the release of event 0
        more = words + [model.hit_word(1, 1, 1, last=True)]
        self.assertEqual(model.run(more, seeds[:1]).counters.events, 2)


if __name__ == "__main__":
    unittest.main()
