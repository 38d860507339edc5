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

    def test_zero_step_refused(self):
        # every column would have slope s0, whatever s0 is
        for s0 in (-2048, -960, 0, 1024, 2047):
            configuration = model.Configuration.decode(registers(s0=s0, ds=0))
            self.assertEqual(configuration.refusal(), "ds is 0, so every column has slope s0")
        for ds in (1, -1, 256):
            self.assertIsNone(model.Configuration.decode(registers(s0=-2048 if ds > 0 else 2047, ds=ds)).refusal())

        # SLOPE written with s0 alone, also with bits set outside both fields
        for word in (0x0000_0400, 0xF000_F400):
            written = model.apply_writes(model.reset_registers(), [(model.SLOPE, word)])
            configuration = model.Configuration.decode(written)
            self.assertEqual((configuration.s0, configuration.ds), (1024, 0))
            self.assertIsNotNone(configuration.refusal())
            with self.assertRaises(ValueError):
                model.run(event([(0, 0, 0)]), [seed(0, 3)], written)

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


def fault(kind, memory, **fields):
    return model.Fault(kind, memory, **fields)


def first_fail(faults, contents=None):
    outcome = model.memory_test(faults, contents)
    first = outcome.first
    return (first.memory, first.port, first.element, first.background, first.address), outcome


# element starts in run 1, from the first access
M1 = 512
M2 = M1 + 513
M3 = M2 + 513
M4 = M3 + 513
M5 = M4 + 513


class MemoryTest(unittest.TestCase):

    def test_schedule(self):
        cycles = model.schedule()
        self.assertEqual(len(cycles), 16904)
        self.assertEqual(model.TEST_CYCLES, 16906)

        # run 1: M1 reads word 0 alone, then reads a(k) while port A writes a(k - 1)
        self.assertIsNone(cycles[M1][0])
        self.assertEqual((cycles[M1][1].write, cycles[M1][1].address), (False, 0))
        self.assertEqual((cycles[M1 + 1][0].address, cycles[M1 + 1][1].address), (0, 1))
        self.assertEqual((cycles[M2 - 1][0].address, cycles[M2 - 1][1]), (511, None))
        self.assertEqual((cycles[M3 + 1][0].address, cycles[M3 + 1][1].address), (511, 510))

        # run 3 starts after two runs of 3,076 cycles, reads and writes each word through port B
        run3 = 2 * 3076
        self.assertEqual((cycles[run3][1].write, cycles[run3][1].write_port), (True, 1))
        self.assertEqual([cycles[run3 + 512 + step][1].write for step in range(4)], [False, True, False, True])
        self.assertEqual(cycles[run3 + 512 + 3][1].address, 1)

        # the clear writes zeros through port A
        clear = cycles[-512:]
        self.assertTrue(all(a.write and a.data == 0 and b is None for a, b in clear))

    def test_patterns(self):
        self.assertEqual(model.test_pattern(0, 6, 1), 0xAAAAAAAA)
        self.assertEqual(model.test_pattern(0, 7, 1), 0x55555555)
        self.assertEqual(model.test_pattern(1, 7, 1), 0xAAAAAAAA)
        self.assertEqual(model.test_pattern(1, 3, 0), 0xFFFFFFFF)

    def test_good_memories(self):
        dirty = model.empty_contents()
        for words in dirty:
            words[:] = [0x12345678 ^ address for address in range(len(words))]
        outcome = model.memory_test(contents=dirty)
        self.assertEqual((outcome.fail, outcome.first, outcome.fail_word()), (0, None, 0))
        self.assertTrue(all(word == 0 for words in outcome.contents for word in words))
        self.assertEqual(outcome.status(9), 0x0009_0200)

    def test_stuck_cells(self):
        found, outcome = first_fail([fault(model.STUCK_CELL, 3, value=1, bit=9, address=165)])
        self.assertEqual(found, (3, 0, 1, 0, 165))
        self.assertEqual(outcome.fail_cycles, {3: M1 + 165})
        self.assertEqual(outcome.fail_word(), 0x0013_04A5)
        found, _ = first_fail([fault(model.STUCK_CELL, 5, value=0, bit=31, address=90)])
        self.assertEqual(found, (5, 0, 2, 0, 90))

        # the road lists read while the address is below 256, together with the hit memories
        found, outcome = first_fail([fault(model.STUCK_CELL, 4, value=1, bit=0, address=44),
                                     fault(model.STUCK_CELL, 1, value=1, bit=0, address=300)])
        self.assertEqual(found, (4, 0, 1, 0, 44))
        self.assertEqual(outcome.fail, 0b10010)

    def test_same_cycle(self):
        found, outcome = first_fail([fault(model.STUCK_CELL, 5, value=1, bit=9, address=165),
                                     fault(model.STUCK_CELL, 3, value=1, bit=9, address=165)])
        self.assertEqual(found, (3, 0, 1, 0, 165))
        self.assertEqual(outcome.fail_cycles, {3: M1 + 165, 5: M1 + 165})

    def test_coupling(self):
        # rising aggressor below the victim forces 0: seen when M4 reads the 1 of M3 at the victim
        found, outcome = first_fail([fault(model.COUPLING, 2, value=0, rising=True, bit=3, address=0xC3,
                                           victim_bit=20, victim_address=346)])
        self.assertEqual(found, (2, 0, 4, 0, 346))
        self.assertEqual(outcome.fail_cycles, {2: M4 + 511 - 346})

        # falling aggressor below the victim forces 1: only M5 reads the victim after M4's fall
        found, _ = first_fail([fault(model.COUPLING, 4, value=1, rising=False, bit=7, address=0x10,
                                     victim_bit=2, victim_address=182)])
        self.assertEqual(found, (4, 0, 5, 0, 182))

        # rising aggressor above the victim forces 1: M3 writes the aggressor before it reads the victim
        found, _ = first_fail([fault(model.COUPLING, 0, value=1, rising=True, bit=0, address=400,
                                     victim_bit=0, victim_address=100)])
        self.assertEqual(found, (0, 0, 3, 0, 100))

    def test_address_pin(self):
        # layer bit of port A stuck at 0: words 128 to 255 keep their zeros, and M2 reads 0 for 1 at 128
        found, outcome = first_fail([fault(model.ADDRESS_PIN, 1, value=0, port=0, bit=7)])
        self.assertEqual(found, (1, 0, 2, 0, 128))
        self.assertEqual(outcome.contents[1][128], 0xAAAAAAAA)
        self.assertEqual(outcome.contents[1][127], 0)

        # stuck at 1, M1 reads at 128 the 1 written for word 0
        found, _ = first_fail([fault(model.ADDRESS_PIN, 1, value=1, port=0, bit=7)])
        self.assertEqual(found, (1, 0, 1, 0, 128))

        # with other words held, the result changes, so the test must follow a clear
        held = model.empty_contents()
        held[1][200] = 1
        found, _ = first_fail([fault(model.ADDRESS_PIN, 1, value=0, port=0, bit=7)], held)
        self.assertEqual(found, (1, 0, 1, 0, 200))

    def test_data_pins(self):
        # solid words cannot show a bridge, the checkerboard of run 2 can
        found, _ = first_fail([fault(model.DATA_BRIDGE, 0, value=0, port=0, bit=14)])
        self.assertEqual(found, (0, 0, 1, 1, 0))

        # port B's pins are written only in runs 3 and 4
        found, outcome = first_fail([fault(model.DATA_PIN, 2, value=1, port=1, bit=5)])
        self.assertEqual(found, (2, 1, 1, 0, 0))
        self.assertEqual(outcome.fail_word(), 0x0012_4400)
        self.assertTrue(all(word == 0 for words in outcome.contents for word in words))
        found, _ = first_fail([fault(model.DATA_BRIDGE, 5, value=0, port=1, bit=22)])
        self.assertEqual(found, (5, 1, 1, 1, 0))

    def test_ready_while_busy(self):
        self.assertFalse(model.test_busy(False, True, model.DONE))
        self.assertFalse(model.test_busy(False, True, model.REFUSED))
        cases = [(True, True, model.NOT_RUN), (False, True, model.RUNNING), (False, False, model.NOT_RUN),
                 (True, False, model.DONE)]
        for start_pending, compute_ready, state in cases:
            busy = model.test_busy(start_pending, compute_ready, state)
            self.assertTrue(busy)
            self.assertEqual(model.status_word(True, compute_ready, busy, 7, 9), 0x0009_0701)

        self.assertEqual(model.status_word(False, True, False, 7, 9), 0x0009_0702)

        # release 2.2 read ready 1 here, a test running on a compute side out of reset
        self.assertEqual(model.status_word(False, True, model.test_busy(False, True, model.RUNNING), 7, 9), 0x0009_0700)

    def test_run_numbers(self):
        self.assertEqual([model.next_run_number(run) for run in (0, 1, 254, 255)], [1, 2, 255, 1])


if __name__ == "__main__":
    unittest.main()
