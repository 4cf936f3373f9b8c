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
        self.assertEqual(model.new_pattern_word(0x3C), ((0x3C, 0, 0, 0), (1, 0, 0, 0), 128))

    def test_count_saturates(self):
        word = ((0x3C, 0, 0, 0), (1, 0, 0, 0), 254)
        word = model.counted_pattern_word(word, 1)
        self.assertEqual(word, ((0x3C, 0, 0, 0), (1, 0, 0, 0), 255))
        self.assertEqual(model.counted_pattern_word(word, 1)[2], 255)
        self.assertEqual(model.counted_pattern_word(((1, 0, 0, 0), (1, 0, 0, 0), 1), 0)[2], 0)
        self.assertEqual(model.counted_pattern_word(((1, 0, 0, 0), (1, 0, 0, 0), 0), 0)[2], 0)

    def test_trainer_keeps_count(self):
        word = model.updated_pattern_word(((0x3C, 0, 0, 0), (1, 0, 0, 0), 37), 0x3C)
        self.assertEqual(word, ((0x3C, 0, 0, 0), (2, 0, 0, 0), 37))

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
        self.assertEqual(word, ((0x01, 0, 0, 0), (2, 0, 0, 0), 128))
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


def settled_regions(set_index, offsets, settles, first_tag=1):
    """Regions of one set touched at `offsets`; each region after the fourth evicts a full one."""
    lines = []
    for tag in range(first_tag, first_tag + 4 + settles):
        for offset in offsets:
            lines += [train(line_address(tag, set_index, offset)), idle(), idle(), idle()]
    return lines + [idle()] * 100


def step_all(lines, poke=None):
    """Run like `run`, calling `poke(core, number)` after the edge of every line."""
    core = model.Model()
    preamble = [idle(0)] * RESET_LINES + [idle()] * SETTLE_LINES
    for number, line in enumerate(preamble + lines):
        core.step(line)
        if poke is not None:
            poke(core, number)
    return core


def counts(result):
    return [word[2] if valid else None
            for word, valid in zip(result.pattern_word, result.pattern_valid)]


class FeedbackTest(unittest.TestCase):
    # the trigger at line 16 predicts line 20; a region of lines 16 to 19 makes the pattern at
    # offset 19 valid, which the access bitmap would name as the trigger of line 20
    predicting = model.pattern_index(0x80, 16)
    bitmap_trigger = model.pattern_index(0xF0, 19)

    def trained(self):
        lines = settled_regions(5, (16, 20), 2)
        lines += settled_regions(6, (16, 17, 18, 19), 1)
        pad_to_parity(lines, 0)
        return lines

    def probe(self, lines, set_index=8, tag=0x40, later=(17, 18, 19, 20)):
        lines += [train(line_address(tag, set_index, 16))] + [idle()] * 30
        for offset in later:
            lines += [train(line_address(tag, set_index, offset)), idle()]
        return lines + [idle()] * 30

    def check_trained(self, result):
        self.assertEqual(result.pattern_word[self.predicting][:2],
                         ((0x08, 0x07, 0, 0), (2, 1, 0, 0)))
        self.assertTrue(result.pattern_valid[self.bitmap_trigger])

    def compare(self, with_feedback, without_feedback):
        """Pattern entries whose count differs between the two runs."""
        self.assertEqual(with_feedback.requests, without_feedback.requests)
        return {index: (one, other) for index, (one, other)
                in enumerate(zip(counts(with_feedback), counts(without_feedback))) if one != other}

    def test_match_changes_the_predicting_pattern(self):
        lines = self.probe(self.trained())
        plain = run(lines + [idle()] * 20)
        result = run(lines + [feedback(line_address(0x40, 8, 20), 0)] + [idle()] * 20)
        self.check_trained(result)
        self.assertIn(line_address(0x40, 8, 20), [request[1] for request in result.requests])
        self.assertEqual(result.access_map[8][0] >> 16 & 0x1F, 0x1F)
        self.assertEqual(self.compare(result, plain), {self.predicting: (127, 128)})
        self.assertEqual(result.pattern_word[self.bitmap_trigger][2], 128)
        self.assertEqual(result.counters[model.GLOBAL_USEFULNESS], 127)
        self.assertEqual(result.events["sampler_match"], 1)

    def test_match_after_eviction(self):
        lines = self.probe(self.trained(), later=())
        for tag in range(0x41, 0x45):
            lines += [train(line_address(tag, 8, 40)), idle()]
        lines += [idle()] * 20
        plain = run(lines)
        result = run(lines + [feedback(line_address(0x40, 8, 20), 0)] + [idle()] * 20)
        self.assertNotIn(0x40, result.tag_value[8])
        self.assertEqual(self.compare(result, plain), {self.predicting: (127, 128)})

    def test_unsampled_request(self):
        lines = self.probe(self.trained(), set_index=9)
        plain = run(lines + [idle()] * 20)
        result = run(lines + [feedback(line_address(0x40, 9, 20), 1)] + [idle()] * 20)
        self.assertIn(line_address(0x40, 9, 20), [request[1] for request in result.requests])
        self.assertEqual(self.compare(result, plain), {})
        self.assertEqual(result.counters[model.GLOBAL_USEFULNESS], 129)
        self.assertEqual(result.events["sampler_match"], 0)

    def test_second_feedback(self):
        lines = self.probe(self.trained())
        plain = run(lines + [idle()] * 20)
        target = line_address(0x40, 8, 20)
        for gap in (0, 1, 10):
            with self.subTest(gap=gap):
                records = [feedback(target, 1)] + [idle()] * gap + [feedback(target, 1)]
                result = run(lines + records + [idle()] * 20)
                self.assertEqual(self.compare(result, plain), {self.predicting: (129, 128)})
                self.assertEqual(result.counters[model.GLOBAL_USEFULNESS], 130)
                self.assertEqual(result.counters[model.FB_USED], 2)

    def test_feedback_in_the_cycle_after_the_request(self):
        # a record sampled at edge e is looked up in the cycle that ends at edge e + 2
        lines = self.probe(self.trained(), later=())
        plain = run(lines)
        target = line_address(0x40, 8, 20)
        taken = [request[0] for request in plain.requests if request[1] == target][0]
        expected = {taken - 1: {self.predicting: (127, 128)}, taken - 2: {}}
        for edge, changed in expected.items():
            with self.subTest(edge=edge):
                records = list(lines)
                records[edge - edge_of([])] = feedback(target, 0)
                result = run(records)
                self.assertEqual(self.compare(result, plain), changed)

    def test_match_while_the_row_is_written(self):
        # lines 20 of sets 8 and 24 share a sampler row; the match of the first in the cycle that
        # writes the second leaves the row valid for the second
        lines = self.probe(self.trained(), later=())
        lines = self.probe(lines, set_index=24, tag=0x41, later=())
        plain = run(lines)
        first = line_address(0x40, 8, 20)
        second = line_address(0x41, 24, 20)
        taken = [request[0] for request in plain.requests if request[1] == second][0]
        for edge, final, rewritten in ((taken - 2, 126, 1), (taken - 1, 127, 0)):
            with self.subTest(edge=edge):
                records = list(lines)
                records[edge - edge_of([])] = feedback(first, 0)
                result = run(records + [feedback(second, 0)] + [idle()] * 20)
                self.assertEqual(result.pattern_word[self.predicting][2], final)
                self.assertEqual(result.events["sampler_match_rewritten"], rewritten)

    def test_count_saturates_at_both_ends(self):
        lines = self.probe(self.trained(), later=())
        poke_edge = edge_of(lines)
        for start, used, final in ((255, 1, 255), (0, 0, 0), (1, 0, 0)):
            with self.subTest(start=start):
                records = lines + [feedback(line_address(0x40, 8, 20), used)] + [idle()] * 20

                def poke(core, number):
                    if number == poke_edge:
                        words = core.pattern_word
                        words[self.predicting] = words[self.predicting][:2] + (start,)
                result = step_all(records, poke)
                self.assertEqual(result.pattern_word[self.predicting][2], final)
                self.assertEqual(result.events["count_held_at_%d" % final], int(start == final))

    def test_trainer_keeps_the_count(self):
        lines = self.probe(self.trained(), later=())
        lines += [feedback(line_address(0x40, 8, 20), 0)] + [idle()] * 20
        lines += settled_regions(7, (16, 20), 1, first_tag=0x50)
        result = run(lines)
        self.assertEqual(result.pattern_word[self.predicting],
                         ((0x08, 0x07, 0, 0), (3, 1, 0, 0), 127))

    def test_trainer_and_count_update_meet(self):
        # the fifth region evicts a full one, whose pair at offset 16 updates the pattern while
        # the count update of the feedback is queued or in the engine
        lines = self.probe(self.trained(), later=())
        lines += settled_regions(7, (16, 20), 0, first_tag=0x50)
        evict = len(lines)
        lines += [train(line_address(0x54, 7, 16))] + [idle()] * 60
        for gap in range(-4, 14):
            with self.subTest(gap=gap):
                records = list(lines)
                line = records[evict + gap]
                records[evict + gap] = line[:7] + (1, 1, line_address(0x40, 8, 20)) + line[10:]
                result = run(records)
                self.assertEqual(result.pattern_word[self.predicting],
                                 ((0x08, 0x07, 0, 0), (3, 1, 0, 0), 129))

    def test_full_count_queue_drops(self):
        # lines 1 to 8 of four sampled regions: two rows for every line
        lines = settled_regions(5, range(9), 2)
        pad_to_parity(lines, 0)
        for set_index in (0, 8):
            lines += [train(line_address(0x60 + set_index, set_index, 0))] + [idle()] * 3
        lines += [idle()] * 40
        targets = [line_address(0x60 + set_index, set_index, offset)
                   for set_index in (0, 8) for offset in range(1, 9)]
        result = run(lines + [feedback(target, 1) for target in targets] + [idle()] * 80)
        index = model.pattern_index(0x80, 0)
        matched = result.events["sampler_match"]
        dropped = result.counters[model.REWRITES_DROPPED]
        self.assertEqual(matched, 16)
        self.assertGreater(dropped, 0)
        self.assertEqual(result.pattern_word[index][2], 128 + matched - dropped)
        self.assertEqual(result.events["count_update_done"], matched - dropped)


class FeedbackInputTest(unittest.TestCase):
    def test_one_record_a_cycle(self):
        # the stage register takes a record in every cycle, and each changes the global
        # usefulness two cycles after it enters the stage
        used = [1] * 20 + [0] * 12
        records = [feedback(line_address(0x70 + number, 9, number), value)
                   for number, value in enumerate(used)]
        first = edge_of([])
        values = {}

        def poke(core, number):
            values[number] = core.global_usefulness

        result = step_all(records + [idle()] * 20, poke)
        self.assertEqual(result.counters[model.FB_ACCEPTED], len(used))
        self.assertEqual(result.counters[model.FB_DROPPED], 0)
        self.assertEqual(result.counters[model.FB_USED], sum(used))
        self.assertEqual(result.counters[model.GLOBAL_USEFULNESS], 128 + 20 - 12)
        changes = [values[number] - values[number - 1] for number in range(first + 3, first + 35)]
        self.assertEqual(changes, [1 if value else -1 for value in used])


class MarkRaceTest(unittest.TestCase):
    def test_chain_mask_after_the_mark_is_written(self):
        # A (line 20) forms a mask with line 24 two cycles ahead of B (line 12), whose second
        # chain step predicts line 24 again after the mark has left the buffer; the prefetched
        # bitmap, as it stands at the start of that cycle, removes the line
        lines = settled_regions(5, (12, 20, 24), 4)
        pad_to_parity(lines, 0)
        start = edge_of(lines)
        region = line_address(0x70, 9, 0)
        lines += [train(region + 20), idle(), train(region + 12)] + [idle()] * 40
        words = []
        original = model.Model.candidate_masks

        def recorded(core, word, offset, set_index, way, region_address, epoch, step, index):
            if set_index == 9:
                words.append((core.edge - start - 1, offset, step,
                              core.prefetch_map[9][way] >> 24 & 1, len(core.mark_buffer)))
            return original(core, word, offset, set_index, way, region_address, epoch, step, index)

        model.Model.candidate_masks = recorded
        try:
            result = run(lines)
        finally:
            model.Model.candidate_masks = original

        # cycles counted from A's t0: A in 5, B's lookup in 7 and its first chain step in 8
        self.assertEqual(words, [(5, 20, 0, 0, 0), (7, 12, 0, 1, 0), (8, 20, 1, 1, 0)])
        requests = [request[:2] for request in result.requests if request[1] >> 6 == region >> 6]
        self.assertEqual(requests, [(start + 9, region + 24)])
        self.assertEqual(result.events["prefetched_without_mark"], 1)


class CounterReadTest(unittest.TestCase):
    def test_copy_edge(self):
        # a read started after edge 1000 (1111.555 ns) has its setup edge at 1113.3 ns and its
        # request at 1123.3 ns, which edge 1011 (1123.776 ns) takes first
        self.assertEqual(model.counter_copy_edge(1000), 1014)
        self.assertEqual(model.counter_copy_edge(1002), 1023)

    def test_copy_edge_near_an_apb_edge(self):
        # the request of a read started after edge 4386 is at 4893.3 ns and edge 4404 at 4893.399 ns
        with self.assertRaises(ValueError):
            model.counter_copy_edge(4386)

    def test_reads_across_apb_reset(self):
        # a request sent as the reset takes effect is answered one edge after the release edge
        one_edge = model.reset_plan_data(1, 3, in_flight=True)
        self.assertEqual(model.reset_read_requests(one_edge), [(4, 8, 5)])
        self.assertEqual(model.reset_read_requests(model.reset_plan_data(2, 3, in_flight=True)),
                         [(4, 8, 5)])
        self.assertEqual(model.reset_read_requests(model.reset_plan_data(1, 2, in_flight=True)),
                         [(4, 6, None)])

        # the master reset with the block drops its read, and the next one waits for the answer
        dropped = model.reset_plan_data(1, 3, in_flight=True, master_reset=True, after=0)
        self.assertEqual(model.reset_read_requests(dropped), [(4, None, 5), (6, 8, 5)])
        later = model.reset_plan_data(1, 3, in_flight=True, master_reset=True, after=1)
        self.assertEqual(model.reset_read_requests(later), [(4, None, 5), (7, 8, 5)])

        # a read whose ready rises as the reset takes effect is held and sends a new request
        self.assertEqual(model.reset_read_requests(model.reset_plan_data(1, 6, in_flight=True)),
                         [(4, 10, 5)])
        self.assertEqual(model.reset_read_requests(model.reset_plan_data(4, 6, in_flight=True)),
                         [(4, 13, 5)])
        at_ready = model.reset_plan_data(4, 6, in_flight=True, master_reset=True, after=0)
        self.assertEqual(model.reset_read_requests(at_ready), [(4, None, 5), (12, 13, 5)])

        with self.assertRaises(ValueError):
            model.reset_read_requests(model.reset_plan_data(1, 7, in_flight=True))

    def test_register_access_across_apb_reset(self):
        # a register access sends no request, and only its first access cycle meets the reset
        read = model.reset_plan_data(4, 3, in_flight=True, register=True)
        self.assertEqual(model.reset_read_requests(read), [])
        with_read = model.reset_plan_data(4, 3, in_flight=True, after=0, register=True)
        self.assertEqual(model.reset_read_requests(with_read), [(9, 10, None)])
        with self.assertRaises(ValueError):
            model.reset_read_requests(model.reset_plan_data(2, 2, in_flight=True, register=True))

    def test_lag(self):
        lines = [train(line_address(0x40 + number, 7, 0), core=number % 4) for number in range(12)]
        lines += [idle()] * 20
        watched = edge_of([]) + 8
        preamble = [idle(0)] * RESET_LINES + [idle()] * SETTLE_LINES
        seen = [model.run(preamble + lines, [], snapshots=[watched], counter_lag=lag)
                .snapshots[watched][0][model.TRAIN_ACCEPTED] for lag in (0, 1, 2, 3)]

        # the record sampled at edge e is counted in the cycle after it
        self.assertEqual(seen, [8, 7, 6, 5])


class ConfigTest(unittest.TestCase):
    def test_write_across_apb_reset(self):
        lines = [idle()] * 400
        plan = model.reset_plan_data(3, 3, in_flight=True, register=True)
        operations = [(100, model.APB_RESET, 0, plan), (100, model.APB_RESET_WRITE, 0x000, 0x2F)]
        transfers = model.config_transfers(lines, operations, 20)

        # the defaults arrive first, then the written value
        self.assertEqual([values.core_enable for _, values in transfers], [0xF, 0x7])
        self.assertLess(transfers[0][0], transfers[1][0])

        # a master reset with the block drops the write
        plan = model.reset_plan_data(3, 3, in_flight=True, master_reset=True, register=True)
        operations[0] = (100, model.APB_RESET, 0, plan)
        transfers = model.config_transfers(lines, operations, 20)
        self.assertEqual([values.core_enable for _, values in transfers], [0xF])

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
