import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import l2pf_model as model  # noqa: E402

RESET_LINES = 64
SETTLE_LINES = 6


def idle(reset_pin=1):
    return (0, reset_pin, 0, 0, 0, 0, 0, 0, 0, 0, 1)


def feedback(address, used):
    return (0, 1, 0, 0, 0, 0, 0, 1, used, address, 1)


def train(address, core=0):
    return (0, 1, 1, 0, 0, core, address, 0, 0, 0, 1)


def line_address(tag, set_index, offset):
    return tag << 12 | set_index << 6 | offset


def run(lines, settle=True):
    preamble = [idle(0)] * RESET_LINES + [idle()] * (SETTLE_LINES if settle else 0)
    return model.run(preamble + lines, [])


def edge_of(lines):
    """Edge that samples the next line appended to `lines`."""
    return RESET_LINES + SETTLE_LINES + len(lines)


def pad_to_parity(lines, parity):
    if edge_of(lines) % 2 != parity:
        lines.append(idle())


def first_edge(stimulus_edge, result):
    return min(edge for edge in result.valid_edges if edge > stimulus_edge)


def two_line_training(set_index=5):
    """Six regions of one set touched at offsets 0 and 1 within one time unit.

    The fifth region evicts the first and the sixth evicts the fifth, so the pattern of
    offset 0 is trained twice.
    """
    lines = []
    for tag in range(1, 7):
        lines += [train(line_address(tag, set_index, 0)), idle(), idle(), idle()]
        lines += [train(line_address(tag, set_index, 1)), idle(), idle(), idle()]
    return lines + [idle()] * 300


class HashTest(unittest.TestCase):
    def test_window(self):
        self.assertEqual(model.window_at(0b111, 2), 0xE0)
        self.assertEqual(model.window_at(1 << 20 | 1 << 13, 20), 0x81)
        self.assertEqual(model.window_at(0xFF << 56, 63), 0xFF)

    def test_index(self):
        self.assertEqual(model.pattern_index(0x80, 0), 0x200)
        self.assertEqual(model.pattern_index(0xFF, 15), 0x033)
        self.assertEqual(model.pattern_index(0x81, 33), 0x265)
        self.assertEqual(model.pattern_index(0x00, 63), 0x3FF)

    def test_observed_prediction(self):
        self.assertEqual(model.observed_prediction(0b11, 0), 0x01)
        self.assertEqual(model.observed_prediction(1 << 63 | 1 << 60, 58), 0x12)
        self.assertEqual(model.observed_prediction(1 << 63, 63), 0)

    def test_grades(self):
        self.assertEqual([model.grade_of(count) for count in (0, 31, 32, 95, 96, 159, 160, 255)],
                         [0, 0, 1, 1, 2, 2, 3, 3])


class PatternUpdateTest(unittest.TestCase):
    def update(self, predictions, confidences, prediction):
        word = model.updated_pattern_word((predictions, confidences, 1), prediction)
        self.assertEqual(word[2], 1)
        return word[0], word[1]

    def test_allocation(self):
        self.assertEqual(model.new_pattern_word(0x3C), ((0x3C, 0, 0, 0), (1, 0, 0, 0), 2))

    def test_raise_moves_up(self):
        self.assertEqual(self.update((0xAA, 0x0F, 0, 0), (3, 3, 0, 0), 0x0F),
                         ((0x0F, 0xAA, 0, 0), (4, 3, 0, 0)))

    def test_tie_goes_to_newest(self):
        self.assertEqual(self.update((0xAA, 0x0F, 0, 0), (4, 3, 0, 0), 0x0F),
                         ((0x0F, 0xAA, 0, 0), (4, 4, 0, 0)))

    def test_saturation_halves_others(self):
        self.assertEqual(self.update((0x11, 0x22, 0x33, 0x44), (15, 9, 3, 1), 0x11),
                         ((0x11, 0x22, 0x33, 0x44), (15, 4, 1, 0)))
        self.assertEqual(self.update((0x11, 0x22, 0x33, 0x44), (15, 15, 6, 2), 0x22),
                         ((0x22, 0x11, 0x33, 0x44), (15, 7, 3, 1)))

    def test_replacement_of_slot_three(self):
        self.assertEqual(self.update((0x11, 0x22, 0x33, 0x44), (5, 3, 1, 1), 0x55),
                         ((0x11, 0x22, 0x55, 0x33), (5, 3, 1, 1)))

    def test_empty_slot_does_not_match(self):
        self.assertEqual(self.update((0x11, 0x22, 0x00, 0x00), (2, 0, 0, 0), 0x22),
                         ((0x11, 0x22, 0x22, 0x00), (2, 1, 0, 0)))


class LfsrTest(unittest.TestCase):
    def test_sequence_start(self):
        values = [model.LFSR_RESET]
        for _ in range(3):
            values.append(model.lfsr_shift(values[-1]))
        self.assertEqual(values, [0xACE1, 0x59C3, 0xB387, 0x670F])


class VictimTest(unittest.TestCase):
    def test_oldest_way_is_evicted(self):
        lines = []
        for tag in (1, 2, 3, 4, 1):
            lines += [train(line_address(tag, 9, 0))] + [idle()] * 69
        lines += [train(line_address(5, 9, 0))] + [idle()] * 10
        result = run(lines)
        self.assertEqual(result.tag_value[9], [1, 5, 3, 4])
        self.assertEqual(result.counters[model.REGION_ALLOCATIONS], 5)
        self.assertEqual(result.counters[model.REGIONS_SETTLED], 1)

    def test_tie_takes_lowest_way(self):
        lines = []
        for tag in range(1, 7):
            lines += [train(line_address(tag, 9, 0)), idle()]
        result = run(lines + [idle()] * 10)

        # every age is 0 within one time unit, so the sixth region evicts the fifth
        self.assertEqual(result.tag_value[9], [6, 2, 3, 4])


class TrainedPatternTest(unittest.TestCase):
    def test_single_pattern_request(self):
        lines = two_line_training()
        pad_to_parity(lines, 0)
        probe_line = edge_of(lines)
        lines += [train(line_address(40, 17, 0))] + [idle()] * 30
        result = run(lines)

        self.assertEqual(result.counters[model.REGIONS_SETTLED], 2)
        self.assertEqual(result.counters[model.PATTERN_UPDATES], 4)
        word = result.pattern_word[0x200]
        self.assertEqual(word, ((0x01, 0, 0, 0), (2, 0, 0, 0), 2))
        self.assertEqual(result.requests, [(probe_line + 9, line_address(40, 17, 1), 1)])

    def test_latency_by_parity(self):
        # the cycle counter is 0 in the cycle after edge RESET_LINES + 1, so a record sampled
        # at an odd edge reaches the fifo head in an odd cycle
        lines = two_line_training()
        pad_to_parity(lines, 0)
        even_probe = edge_of(lines)
        lines += [train(line_address(40, 17, 0))] + [idle()] * 40
        pad_to_parity(lines, 1)
        odd_probe = edge_of(lines)
        lines += [train(line_address(41, 18, 0))] + [idle()] * 40
        result = run(lines)

        self.assertEqual(first_edge(even_probe, result) - even_probe, 9)
        self.assertEqual(first_edge(odd_probe, result) - odd_probe, 10)

    def test_first_record_after_reset(self):
        lines = [train(line_address(1, 3, offset)) for offset in range(4)]
        result = run(lines + [idle()] * 20, settle=False)
        self.assertEqual(result.counters[model.TRAIN_ACCEPTED], 2)


class LookaheadTest(unittest.TestCase):
    def test_chain_to_depth_four(self):
        # eight regions of one set, offsets 0 to 40, so four evictions give confidence 4
        lines = []
        for tag in range(1, 9):
            for offset in range(41):
                lines += [train(line_address(tag, 3, offset)), idle()]
            lines += [idle()] * 300
        pad_to_parity(lines, 0)
        probe_line = edge_of(lines)
        lines += [train(line_address(50, 20, 0))] + [idle()] * 80
        result = run(lines)

        expected = [(probe_line + 9 + line - 1, line_address(50, 20, line), 1)
                    for line in range(1, 41)]
        self.assertEqual(result.requests[-40:], expected)
        self.assertEqual(result.counters[model.LOOKAHEAD_STEPS], 4)


class KillTest(unittest.TestCase):
    def region_with_pattern(self, gap):
        lines = two_line_training(set_index=5)
        lines += [idle()] * (64 - edge_of(lines) % 64)
        for tag in (20, 21, 22, 23):
            lines += [train(line_address(tag, 9, 40)), idle()]
        pad_to_parity(lines, 0)
        lines += [train(line_address(20, 9, 0))] + [idle()] * (gap - 1)
        lines += [train(line_address(24, 9, 40))] + [idle()] * 40
        return run(lines)

    def test_allocation_kills_lookup_in_t5(self):
        result = self.region_with_pattern(2)
        self.assertEqual(result.tag_value[9], [24, 21, 22, 23])
        self.assertEqual(result.requests, [])
        self.assertEqual(result.events["lookup_killed"], 1)

    def test_lookup_two_cycles_earlier_survives(self):
        result = self.region_with_pattern(4)
        self.assertEqual(result.tag_value[9], [24, 21, 22, 23])
        self.assertEqual([request[1:] for request in result.requests],
                         [(line_address(20, 9, 1), 1)])


class ForwardingTest(unittest.TestCase):
    def test_second_record_hits_allocation_in_flight(self):
        lines = [train(line_address(7, 11, 4)), idle(), train(line_address(7, 11, 6))]
        result = run(lines + [idle()] * 20)
        self.assertEqual(result.counters[model.REGION_ALLOCATIONS], 1)
        self.assertEqual(result.access_map[11][0], 1 << 4 | 1 << 6)
        self.assertEqual(result.tag_count[11][0], 2)

    def test_same_line_twice(self):
        lines = [train(line_address(7, 11, 4)), train(line_address(7, 11, 4))]
        result = run(lines + [idle()] * 20)
        self.assertEqual(result.counters[model.TRAIN_ACCEPTED], 2)
        self.assertEqual(result.counters[model.REGION_ALLOCATIONS], 1)
        self.assertEqual(result.tag_count[11][0], 2)


class FeedbackTest(unittest.TestCase):
    def trained(self):
        lines = []
        for tag in range(1, 6):
            lines += [train(line_address(tag, 2, 3)), idle(), idle(), idle()]
            lines += [train(line_address(tag, 2, 5)), idle(), idle(), idle()]
        lines += [idle()] * 100
        lines += [train(line_address(30, 12, 3)), idle(), train(line_address(30, 12, 5))]
        return lines + [idle()] * 20

    def test_trigger_offset_and_counts(self):
        # the highest accessed line below line 9 is 5, whose window holds lines 3 and 5
        index = model.pattern_index(0xA0, 5)
        lines = self.trained() + [feedback(line_address(30, 12, 9), 0)] + [idle()] * 10
        lines += [feedback(line_address(30, 12, 14), 1)] + [idle()] * 10
        result = run(lines)
        self.assertTrue(result.pattern_valid[index])
        self.assertEqual(result.sampler[index], 127)
        self.assertEqual(result.counters[model.FB_ACCEPTED], 2)
        self.assertEqual(result.counters[model.FB_USED], 1)
        self.assertEqual(result.counters[model.GLOBAL_USEFULNESS], 128)

    def test_grade_follows_count(self):
        index = model.pattern_index(0xA0, 5)
        lines = self.trained()
        for _ in range(32):
            lines += [feedback(line_address(30, 12, 9), 1)] + [idle()] * 3
        result = run(lines + [idle()] * 20)
        self.assertEqual(result.sampler[index], 160)
        self.assertEqual(result.pattern_word[index][2], 3)
        self.assertEqual(result.counters[model.GLOBAL_USEFULNESS], 160)


class ConfigTest(unittest.TestCase):
    def test_registers(self):
        config = model.Config()
        self.assertEqual(config.registers(), {0x000: 0x3F, 0x004: 0x4482, 0x008: 0x2408,
                                              0x00C: 0x020})
        self.assertTrue(config.write_register(0x007, 0x7123))
        self.assertEqual(config.depth, 4)
        self.assertEqual(config.registers()[0x004], 0x4123)
        self.assertFalse(config.write_register(0x010, 1))


if __name__ == "__main__":
    unittest.main()
