#!/usr/bin/env python3
import argparse
import collections
import math
import os
import sys

QUEUE_ENTRIES = 32
TRAIN_FIFO_DEPTH = 8
TRAINER_QUEUE_DEPTH = 4
COUNT_QUEUE_DEPTH = 4
MARK_BUFFER_ENTRIES = 8
MASK_FIFO_DEPTH = 8
CHAIN_SLOTS = 3
WAYS = 4
SETS = 64
PATTERN_ENTRIES = 1024
LFSR_RESET = 0xACE1
COUNT_INIT = 128
SAMPLER_ROWS = 128
GLOBAL_USEFULNESS_INIT = 128
MAP_MASK = (1 << 64) - 1
LINE_ADDRESS_MASK = (1 << 46) - 1

CORE_PERIOD_NS = 1.111
# an event reaches its counter two edges after the cycle in which it happens
COUNTER_LAG = 2
APB_PERIOD_NS = 10.0
APB_FIRST_EDGE_NS = 3.3

COUNTER_NAMES = (
    "TRAIN_ACCEPTED",
    "TRAIN_DROPPED",
    "TRAIN_FILTERED",
    "TRAIN_PF_HITS",
    "FB_ACCEPTED",
    "FB_DROPPED",
    "FB_USED",
    "REGION_ALLOCATIONS",
    "REGIONS_SETTLED",
    "SETTLED_DROPPED",
    "PATTERN_UPDATES",
    "LOOKAHEAD_STEPS",
    "CHAINS_ENDED",
    "MASKS_FILTERED",
    "MASKS_DROPPED",
    "REWRITES_DROPPED",
    "DUPLICATES",
    "PREFETCHES_ISSUED",
    "GLOBAL_USEFULNESS",
)

(TRAIN_ACCEPTED, TRAIN_DROPPED, TRAIN_FILTERED, TRAIN_PF_HITS, FB_ACCEPTED, FB_DROPPED, FB_USED,
 REGION_ALLOCATIONS, REGIONS_SETTLED, SETTLED_DROPPED, PATTERN_UPDATES, LOOKAHEAD_STEPS,
 CHAINS_ENDED, MASKS_FILTERED, MASKS_DROPPED, REWRITES_DROPPED, DUPLICATES, PREFETCHES_ISSUED,
 GLOBAL_USEFULNESS) = range(19)


# configuration registers

REGISTER_CTRL = 0x000
REGISTER_THRESHOLDS = 0x004
REGISTER_FILTER = 0x008
REGISTER_SWEEP = 0x00C
REGISTER_STATUS = 0x010
REGISTER_COUNTER = 0x100

CONFIG_REGISTERS = (REGISTER_CTRL, REGISTER_THRESHOLDS, REGISTER_FILTER, REGISTER_SWEEP)


class Config:
    __slots__ = ("enable", "core_enable", "train_on_hits", "pf_threshold", "l2_threshold",
                 "la_threshold", "depth", "drop_rate", "global_threshold", "train_min_count",
                 "idle_timeout")

    def __init__(self, **fields):
        self.enable = 1
        self.core_enable = 0xF
        self.train_on_hits = 1
        self.pf_threshold = 2
        self.l2_threshold = 8
        self.la_threshold = 4
        self.depth = 4
        self.drop_rate = 8
        self.global_threshold = 64
        self.train_min_count = 2
        self.idle_timeout = 32
        for name, value in fields.items():
            setattr(self, name, value)

    def copy(self):
        return Config(**{name: getattr(self, name) for name in self.__slots__})

    def registers(self):
        return {
            REGISTER_CTRL: self.enable | self.core_enable << 1 | self.train_on_hits << 5,
            REGISTER_THRESHOLDS: (self.pf_threshold | self.l2_threshold << 4
                                  | self.la_threshold << 8 | self.depth << 12),
            REGISTER_FILTER: (self.drop_rate | self.global_threshold << 4
                              | self.train_min_count << 12),
            REGISTER_SWEEP: self.idle_timeout,
        }

    def write_register(self, address, data):
        address &= 0xFFC
        if address == REGISTER_CTRL:
            self.enable = data & 1
            self.core_enable = data >> 1 & 0xF
            self.train_on_hits = data >> 5 & 1
        elif address == REGISTER_THRESHOLDS:
            self.pf_threshold = data & 0xF
            self.l2_threshold = data >> 4 & 0xF
            self.la_threshold = data >> 8 & 0xF
            self.depth = min(data >> 12 & 7, 4)
        elif address == REGISTER_FILTER:
            self.drop_rate = data & 0xF
            self.global_threshold = data >> 4 & 0xFF
            self.train_min_count = data >> 12 & 0x7F
        elif address == REGISTER_SWEEP:
            self.idle_timeout = data & 0x7FF
        else:
            return False
        return True


# window, hash and pattern words

def window_at(bitmap, offset):
    if offset >= 7:
        return bitmap >> (offset - 7) & 0xFF
    return bitmap << (7 - offset) & 0xFF


def pattern_index(window, offset):
    return (window << 2 ^ offset ^ (offset & 0xF) << 6) & 0x3FF


def observed_prediction(bitmap, offset):
    return bitmap >> (offset + 1) & 0xFF


def grade_of(count):
    if count < 32:
        return 0
    if count < 96:
        return 1
    if count < 160:
        return 2
    return 3


def lfsr_shift(value):
    feedback = (value >> 15 ^ value >> 13 ^ value >> 12 ^ value >> 10) & 1
    return (value << 1 & 0xFFFF) | feedback


def sampled(line_address):
    return not line_address >> 6 & 7


def sampler_row(line_address):
    return (line_address >> 9 & 1) << 6 | line_address & 0x3F


def new_pattern_word(prediction):
    return ((prediction, 0, 0, 0), (1, 0, 0, 0), COUNT_INIT)


def counted_pattern_word(word, used):
    predictions, confidences, count = word
    return (predictions, confidences, min(count + 1, 255) if used else max(count - 1, 0))


def updated_pattern_word(word, prediction):
    predictions, confidences, count = word
    predictions = list(predictions)
    confidences = list(confidences)
    changed = -1
    for slot in range(4):
        if confidences[slot] and predictions[slot] == prediction:
            changed = slot
            break

    if changed >= 0:
        if confidences[changed] == 15:
            for slot in range(4):
                if slot != changed:
                    confidences[slot] >>= 1
        else:
            confidences[changed] += 1
    else:
        changed = 3
        predictions[3] = prediction
        confidences[3] = 1

    # the newest change wins a tie
    value = (predictions[changed], confidences[changed])
    del predictions[changed]
    del confidences[changed]
    position = changed
    while position > 0 and confidences[position - 1] <= value[1]:
        position -= 1
    predictions.insert(position, value[0])
    confidences.insert(position, value[1])
    return (tuple(predictions), tuple(confidences), count)


# pipeline contexts

class Lookup:
    __slots__ = ("region", "set", "tag", "offset", "core", "hit", "way", "victim_valid", "count",
                 "index", "word_valid", "epoch")

    def __init__(self, address, core):
        self.region = address >> 6
        self.set = self.region & 0x3F
        self.tag = address >> 12
        self.offset = address & 0x3F
        self.core = core
        self.hit = False
        self.way = 0
        self.victim_valid = False
        self.count = 0
        self.index = 0
        self.word_valid = False
        self.epoch = 0


class Chain:
    __slots__ = ("set", "way", "region", "epoch", "offset", "index", "step", "granted",
                 "word_valid")

    def __init__(self, lookup, offset, index):
        self.set = lookup.set
        self.way = lookup.way
        self.region = lookup.region
        self.epoch = lookup.epoch
        self.offset = offset
        self.index = index
        self.step = 1
        self.granted = False
        self.word_valid = False


class MarkEntry:
    # lines held at the start of the cycle, and lines merged during it
    __slots__ = ("set", "way", "lines", "merged")

    def __init__(self, set_index, way, lines):
        self.set = set_index
        self.way = way
        self.lines = 0
        self.merged = lines


class Mask:
    __slots__ = ("region", "remaining", "l2", "epoch", "index")

    def __init__(self, region, lines, l2, epoch, index):
        self.region = region
        self.remaining = lines
        self.l2 = l2
        self.epoch = epoch
        self.index = index


ENGINE_IDLE, ENGINE_READ, ENGINE_FORM, ENGINE_WRITE, ENGINE_ALLOCATE = range(5)


class Model:
    def __init__(self, queue_entries=QUEUE_ENTRIES, counter_lag=COUNTER_LAG):
        self.queue_entries = queue_entries
        self.counter_lag = counter_lag
        self.edge = 0
        self.sync1 = 0
        self.sync2 = 0
        self.requests = []
        self.valid_edges = []
        self.events = collections.Counter()
        self.settles = []
        self.snapshots = {}
        self.next_epoch = 1
        self.requested = set()

        # most events of each kind in one cycle, and the first edge that reaches it
        self.peaks = [0] * GLOBAL_USEFULNESS
        self.peak_edges = [None] * GLOBAL_USEFULNESS

        # macro contents survive a reset
        self.tag_value = [[0] * WAYS for _ in range(SETS)]
        self.tag_time = [[0] * WAYS for _ in range(SETS)]
        self.tag_count = [[0] * WAYS for _ in range(SETS)]
        self.tag_core = [[0] * WAYS for _ in range(SETS)]
        self.access_map = [[0] * WAYS for _ in range(SETS)]
        self.prefetch_map = [[0] * WAYS for _ in range(SETS)]
        self.pattern_word = [((0, 0, 0, 0), (0, 0, 0, 0), 0)] * PATTERN_ENTRIES
        self.sampler = [(0, 0)] * SAMPLER_ROWS
        self.reset()

    def reset(self):
        self.config = Config()
        self.counters = [0] * len(COUNTER_NAMES)
        self.counter_history = collections.deque(maxlen=self.counter_lag)
        self.cycle = 0
        self.now = 0
        self.lfsr = LFSR_RESET
        self.global_usefulness = GLOBAL_USEFULNESS_INIT
        self.counters[GLOBAL_USEFULNESS] = self.global_usefulness

        self.train_port = None
        self.train_fifo = collections.deque()
        self.fb_port = None
        self.fb_stage = None

        self.region_valid = [[False] * WAYS for _ in range(SETS)]

        # allocation number of each way, for the check that a line goes out once per allocation
        self.epoch = [[0] * WAYS for _ in range(SETS)]
        self.lookup_t2 = None
        self.lookup_t3 = None
        self.lookup_t4 = None
        self.lookup_t5 = None
        self.sweep_pointer = 0
        self.sweep_s1 = None
        self.sweep_s2 = None
        self.feedback_c1 = None
        self.sampler_valid = [False] * SAMPLER_ROWS
        self.sample = None

        self.trainer_queue = collections.deque()
        self.trainer_offset = 0

        self.pattern_valid = [False] * PATTERN_ENTRIES
        self.chains = []
        self.count_queue = collections.deque()
        self.engine_state = ENGINE_IDLE
        self.engine_index = 0
        self.engine_prediction = 0
        self.engine_used = 0
        self.engine_update = False
        self.engine_word = None

        self.mark_buffer = []
        self.mask_fifo = collections.deque()
        self.enqueue_line = None
        self.queue = collections.deque()
        self.queue_addresses = set()
        self.out_valid = False
        self.out_addr = 0
        self.out_level = 0
        self.out_epoch = 0
        self.out_index = 0

    # clock edge

    def step(self, line):
        """Run the cycle that ends at the edge sampling stimulus `line`, then that edge."""
        (probe, reset_pin, train_valid, train_hit, train_pf_hit, train_core, train_addr,
         fb_valid, fb_used, fb_addr, pf_ready) = line

        if self.out_valid:
            self.valid_edges.append(self.edge)
            if pf_ready:
                self.take_request()
            else:
                self.events["request_held"] += 1

        if self.sync2:
            self.run_cycle(pf_ready)
            self.train_port = (train_addr, train_core, train_hit, train_pf_hit) if train_valid else None
            self.fb_port = (fb_addr, fb_used) if fb_valid else None
        else:
            self.reset()

        self.sync2 = self.sync1
        self.sync1 = reset_pin
        self.edge += 1

    def counted(self):
        """Counter values as a read sees them after the last edge, events of the last cycles not yet added."""
        visible = list(self.counters)
        if self.counter_history:
            visible[:GLOBAL_USEFULNESS] = self.counter_history[0][:GLOBAL_USEFULNESS]
        self.counter_history.append(list(self.counters))
        return visible

    def take_request(self):
        self.requests.append((self.edge, self.out_addr, self.out_level))

        # a line goes out once per allocation of its region
        key = (self.out_epoch, self.out_addr)
        if key in self.requested:
            raise AssertionError("line %012x requested twice in one allocation at edge %d"
                                 % (self.out_addr, self.edge))
        self.requested.add(key)

    def receive_config(self, config):
        self.config = config.copy()

    def quiescent(self):
        busy = (self.train_port or self.fb_port or self.train_fifo or self.fb_stage
                or self.lookup_t2 or self.lookup_t3 or self.lookup_t4 or self.lookup_t5
                or self.sweep_s1 is not None or self.sweep_s2 or self.feedback_c1
                or self.sample or self.trainer_queue or self.chains
                or self.count_queue or self.engine_state != ENGINE_IDLE or self.mark_buffer
                or self.mask_fifo or self.enqueue_line or self.queue or self.out_valid)
        if busy:
            return False
        if self.config.idle_timeout == 0:
            return True
        return not any(any(ways) for ways in self.region_valid)

    # one core cycle

    def run_cycle(self, pf_ready):
        self.begin_cycle()
        self.train_in()
        self.fb_in()
        self.region_table()
        self.usefulness_sampler()
        self.pattern_unit()
        self.candidate_gen()
        self.issue_queue(pf_ready)
        self.end_cycle()

    def begin_cycle(self):
        self.odd = self.cycle & 1
        self.counters_before = list(self.counters)

        # an allocation kills in t3, an idle settle in s+2
        self.kill = None
        lookup = self.lookup_t3
        if lookup is not None and not lookup.hit:
            self.kill = (lookup.set, lookup.way)
        if self.sweep_s2 is not None:
            self.kill = self.sweep_s2[:2]

        self.write_tag = None
        self.write_access = None
        self.write_prefetch = []
        self.write_valid = []
        self.write_pattern = None
        self.write_sampler = None
        self.clear_sampler = None
        self.write_global = None
        self.next_sample = None
        self.push_trainer = None
        self.push_count = None
        self.push_masks = []
        self.allocation_macro = -1
        self.trainer_length = len(self.trainer_queue)
        self.count_length = len(self.count_queue)
        self.mark_length = len(self.mark_buffer)
        self.mask_fifo_length = len(self.mask_fifo)

    # train_in: t0 filter and fifo write, t1 pop

    def train_in(self):
        counters = self.counters
        fifo = self.train_fifo
        length = len(fifo)

        self.next_t2 = None
        if not self.odd and fifo:
            address, core = fifo.popleft()
            self.next_t2 = Lookup(address, core)

        record = self.train_port
        if record is None:
            return
        address, core, hit, pf_hit = record
        config = self.config
        if not (config.enable and config.core_enable >> core & 1
                and (config.train_on_hits or not hit or pf_hit)):
            counters[TRAIN_FILTERED] += 1
        elif length >= TRAIN_FIFO_DEPTH:
            counters[TRAIN_DROPPED] += 1
        else:
            fifo.append((address, core))
            counters[TRAIN_ACCEPTED] += 1
            if pf_hit:
                counters[TRAIN_PF_HITS] += 1

    # fb_in: stage register

    def fb_in(self):
        self.feedback_c0 = self.fb_stage
        self.next_stage = None
        record = self.fb_port
        if record is not None and self.config.enable:
            self.next_stage = record
            self.counters[FB_ACCEPTED] += 1

    # region_table

    def region_table(self):
        self.lookup_update()
        self.lookup_compare()
        self.sweep()

    def lookup_update(self):
        """T3: tag and bitmap update or allocation, window hash."""
        counters = self.counters
        lookup = self.lookup_t3
        self.next_t4 = lookup
        if lookup is None:
            return

        set_index = lookup.set
        way = lookup.way
        bit = 1 << lookup.offset
        bitmap = self.access_map[set_index][way]
        if lookup.hit:
            if lookup.count == 127:
                self.events["access_count_held_at_127"] += 1
            self.write_tag = (set_index, way, lookup.tag, self.now, min(lookup.count + 1, 127),
                              lookup.core)
            self.write_access = (set_index, way, bitmap | bit)
            bitmap |= bit
        else:
            counters[REGION_ALLOCATIONS] += 1
            self.events["allocation"] += 1
            self.write_tag = (set_index, way, lookup.tag, self.now, 1, lookup.core)
            self.write_access = (set_index, way, bit)
            self.write_prefetch.append((set_index, way, 0, True))
            self.write_valid.append((set_index, way, True))
            self.allocation_macro = way >> 1
            self.epoch[set_index][way] = self.next_epoch
            self.next_epoch += 1
            if lookup.victim_valid:
                self.settle("eviction", set_index, way, bitmap, lookup.count)
            bitmap = bit

        lookup.epoch = self.epoch[set_index][way]
        lookup.index = pattern_index(window_at(bitmap, lookup.offset), lookup.offset)

    def lookup_compare(self):
        """T2: hit check on the tags read in t1, victim on a miss."""
        lookup = self.lookup_t2
        self.next_t3 = lookup
        if lookup is None:
            return

        set_index = lookup.set
        valid = self.region_valid[set_index]
        tags = self.tag_value[set_index]
        way = -1
        for candidate in range(WAYS):
            if valid[candidate] and tags[candidate] == lookup.tag:
                way = candidate
                break
        if way >= 0:
            lookup.hit = True
        else:
            for candidate in range(WAYS):
                if not valid[candidate]:
                    way = candidate
                    break
            if way < 0:
                times = self.tag_time[set_index]
                oldest = -1
                for candidate in range(WAYS):
                    age = (self.now - times[candidate]) & 0xFFF
                    if age > oldest:
                        oldest = age
                        way = candidate
            lookup.victim_valid = valid[way]
        lookup.way = way
        lookup.count = self.tag_count[set_index][way]

    def sweep(self):
        # s+2: idle settle with the bitmap read in s+1
        if self.sweep_s2 is not None:
            set_index, way, count = self.sweep_s2
            self.settle("idle", set_index, way, self.access_map[set_index][way], count)

        # s+1: lowest idle way, leaving out a way that t3 allocates now
        self.next_s2 = None
        timeout = self.config.idle_timeout
        if self.sweep_s1 is not None and timeout:
            set_index = self.sweep_s1
            valid = self.region_valid[set_index]
            times = self.tag_time[set_index]
            allocated = self.kill if self.allocation_macro >= 0 else None
            for way in range(WAYS):
                if not valid[way] or allocated == (set_index, way):
                    continue
                if ((self.now - times[way]) & 0xFFF) > timeout:
                    self.next_s2 = (set_index, way, self.tag_count[set_index][way])
                    self.write_valid.append((set_index, way, False))
                    break

        # s: tag read
        self.next_s1 = None
        if self.odd and (self.cycle & 15) == 15:
            self.next_s1 = self.sweep_pointer
            self.sweep_pointer = (self.sweep_pointer + 1) & 0x3F

    def settle(self, kind, set_index, way, bitmap, count):
        counters = self.counters
        counters[REGIONS_SETTLED] += 1
        self.settles.append((self.edge, kind, set_index, way, bitmap))
        if count < self.config.train_min_count:
            return
        if self.trainer_length >= TRAINER_QUEUE_DEPTH:
            counters[SETTLED_DROPPED] += 1
        else:
            self.push_trainer = bitmap

    # usefulness_sampler

    def usefulness_sampler(self):
        counters = self.counters

        # x+1: sample of the request taken in the last cycle
        if self.sample is not None:
            line_address, index = self.sample
            self.write_sampler = (sampler_row(line_address), line_address, index)

        # c+1: global usefulness, match and count update
        entry = self.feedback_c1
        if entry is not None:
            line_address, used, stored = entry
            if used:
                counters[FB_USED] += 1
                self.write_global = min(self.global_usefulness + 1, 255)
            else:
                self.write_global = max(self.global_usefulness - 1, 0)
            row = sampler_row(line_address)
            if self.sampler_valid[row] and stored[0] == line_address:
                self.events["sampler_match"] += 1
                if self.write_sampler is None or self.write_sampler[0] != row:
                    self.clear_sampler = row
                else:
                    self.events["sampler_match_rewritten"] += 1
                if self.count_length >= COUNT_QUEUE_DEPTH:
                    counters[REWRITES_DROPPED] += 1
                else:
                    self.push_count = (stored[1], used)
            else:
                self.events["sampler_miss"] += 1

        # c: sampler read, including the sample written now
        self.next_c1 = None
        entry = self.feedback_c0
        if entry is not None:
            line_address, used = entry
            row = sampler_row(line_address)
            stored = self.sampler[row]
            if self.write_sampler is not None and self.write_sampler[0] == row:
                stored = self.write_sampler[1:]
                self.events["sampler_read_forwarded"] += 1
            self.next_c1 = (line_address, used, stored)

    # pattern_unit

    def pattern_unit(self):
        self.pattern_words()
        self.bank_requests()

    def effective_grade(self, count):
        grade = grade_of(count)
        if grade == 2 and self.global_usefulness < self.config.global_threshold:
            return 1
        return grade

    def continues(self, word, offset, step):
        predictions, confidences, count = word
        return (self.effective_grade(count) >= 2
                and confidences[0] >= self.config.la_threshold and predictions[0] != 0
                and step + 1 <= self.config.depth and offset + 8 <= 62)

    def pattern_words(self):
        """Words of this cycle in processing order: the lookup in t5, then chains oldest first."""
        kill = self.kill
        self.words = []

        # t4 lookup: a killed lookup makes no bank request
        lookup = self.lookup_t4
        if lookup is not None:
            if kill == (lookup.set, lookup.way):
                self.events["lookup_killed"] += 1
                lookup = None
            else:
                lookup.word_valid = self.pattern_valid[lookup.index]
        self.next_t5 = lookup

        if kill is not None:
            survivors = []
            for chain in self.chains:
                if (chain.set, chain.way) == kill:
                    self.events["chain_killed"] += 1
                else:
                    survivors.append(chain)
            self.chains = survivors

        # t5 lookup word
        start = None
        lookup = self.lookup_t5
        if lookup is not None and kill == (lookup.set, lookup.way):
            self.events["lookup_killed"] += 1
            lookup = None
        if lookup is not None and lookup.word_valid:
            word = self.pattern_word[lookup.index]
            self.words.append((word, lookup.offset, lookup.set, lookup.way, lookup.region,
                               lookup.epoch, 0, lookup.index))
            if self.continues(word, lookup.offset, 0):
                offset = lookup.offset + 8
                start = Chain(lookup, offset, pattern_index(word[0][0], offset))

        # chain words from the grants of the last cycle
        survivors = []
        for chain in self.chains:
            if not chain.granted:
                survivors.append(chain)
                continue
            if not chain.word_valid:
                continue
            self.counters[LOOKAHEAD_STEPS] += 1
            word = self.pattern_word[chain.index]
            self.words.append((word, chain.offset, chain.set, chain.way, chain.region,
                               chain.epoch, chain.step, chain.index))
            if self.continues(word, chain.offset, chain.step):
                chain.offset += 8
                chain.index = pattern_index(word[0][0], chain.offset)
                chain.step += 1
                survivors.append(chain)
            else:
                self.events["chain_step%d_end" % chain.step] += 1

        # a fourth chain ends the oldest before the requests are made
        if start is not None:
            if len(survivors) == CHAIN_SLOTS:
                survivors.pop(0)
                self.counters[CHAINS_ENDED] += 1
            survivors.append(start)
        self.chains = survivors

    def bank_requests(self):
        """Bank arbitration: t4 lookup, chain steps oldest first, then the engine."""
        taken = [False] * 4
        lookup = self.next_t5
        if lookup is not None:
            taken[lookup.index & 3] = True

        for chain in self.chains:
            bank = chain.index & 3
            chain.granted = not taken[bank]
            if chain.granted:
                taken[bank] = True
                chain.word_valid = self.pattern_valid[chain.index]
            else:
                self.events["chain_wait"] += 1

        # engine: an operation starts when the last one is done
        state = self.engine_state
        if state == ENGINE_IDLE:
            if self.count_queue:
                index, used = self.count_queue.popleft()
                if self.pattern_valid[index]:
                    self.engine_index = index
                    self.engine_used = used
                    self.engine_update = False
                    state = ENGINE_READ
                else:
                    self.events["count_update_invalid"] += 1
            elif self.trainer_queue:
                index, prediction = self.trainer_pair()
                self.engine_index = index
                self.engine_prediction = prediction
                self.engine_update = True
                state = ENGINE_READ if self.pattern_valid[index] else ENGINE_ALLOCATE

        bank = self.engine_index & 3
        if state == ENGINE_READ:
            if taken[bank]:
                self.events["engine_wait"] += 1
            else:
                state = ENGINE_FORM
        elif state == ENGINE_FORM:
            word = self.pattern_word[self.engine_index]
            if self.engine_update:
                if any(confidence == 15 and prediction == self.engine_prediction
                       for prediction, confidence in zip(word[0], word[1])):
                    self.events["confidence_halving"] += 1
                self.engine_word = updated_pattern_word(word, self.engine_prediction)
            else:
                self.engine_word = counted_pattern_word(word, self.engine_used)
                if self.engine_word[2] == word[2]:
                    self.events["count_held_at_%d" % word[2]] += 1
                if grade_of(self.engine_word[2]) != grade_of(word[2]):
                    self.events["grade_change"] += 1
            state = ENGINE_WRITE
        elif state == ENGINE_WRITE:
            if taken[bank]:
                self.events["engine_wait"] += 1
            else:
                self.write_pattern = (self.engine_index, self.engine_word, False)
                if self.engine_update:
                    self.counters[PATTERN_UPDATES] += 1
                else:
                    self.events["count_update_done"] += 1
                state = ENGINE_IDLE
        elif state == ENGINE_ALLOCATE:
            if taken[bank]:
                self.events["engine_wait"] += 1
            else:
                self.write_pattern = (self.engine_index,
                                      new_pattern_word(self.engine_prediction), True)
                self.counters[PATTERN_UPDATES] += 1
                self.events["pattern_allocation"] += 1
                state = ENGINE_IDLE
        self.engine_state = state

    # region_trainer

    def trainer_pair(self):
        """Take the head pair: the next accessed offset at or above the walk position."""
        bitmap = self.trainer_queue[0]
        pending = bitmap >> self.trainer_offset << self.trainer_offset
        low = pending & -pending
        offset = low.bit_length() - 1
        pair = (pattern_index(window_at(bitmap, offset), offset),
                observed_prediction(bitmap, offset))
        if pending == low:
            self.trainer_queue.popleft()
            self.trainer_offset = 0
        else:
            self.trainer_offset = offset + 1
        return pair

    # candidate_gen

    def candidate_gen(self):
        kill = self.kill
        if kill is not None:
            for entry in self.mark_buffer:
                if (entry.set, entry.way) == kill:
                    self.mark_buffer.remove(entry)
                    self.events["mark_killed"] += 1
                    break

        for word, offset, set_index, way, region, epoch, step, index in self.words:
            self.candidate_masks(word, offset, set_index, way, region, epoch, step, index)

        self.mark_writes()

    def candidate_masks(self, word, offset, set_index, way, region, epoch, step, index):
        counters = self.counters
        config = self.config
        predictions, confidences, count = word
        grade = self.effective_grade(count)
        if grade != grade_of(count):
            self.events["grade2_as_grade1"] += 1
        self.events["word_grade%d" % grade] += 1

        # thresholds
        l2 = 0
        llc = 0
        for slot in range(4):
            confidence = confidences[slot]
            if confidence >= config.l2_threshold:
                l2 |= predictions[slot]
            elif confidence >= config.pf_threshold:
                llc |= predictions[slot]
        shift = offset + 1
        l2 = l2 << shift & MAP_MASK
        llc = llc << shift & MAP_MASK & ~l2
        if not (l2 or llc):
            return

        # usefulness filter
        keep = grade >= 2
        if grade == 1:
            keep = (self.lfsr & 0xF) >= config.drop_rate
            self.lfsr = lfsr_shift(self.lfsr)
            self.events["lfsr_decision"] += 1
        if not keep:
            counters[MASKS_FILTERED] += 1
            self.events["filtered_grade%d" % grade] += 1
            return

        # lines already accessed, prefetched or marked
        entry = None
        for candidate in self.mark_buffer:
            if candidate.set == set_index and candidate.way == way:
                entry = candidate
                break
        prefetched = self.prefetch_map[set_index][way]
        held = self.access_map[set_index][way] | prefetched
        if entry is not None:
            held |= entry.lines | entry.merged
        elif (l2 | llc) & prefetched & ~self.access_map[set_index][way]:
            self.events["prefetched_without_mark"] += 1
        lines = (l2 | llc) & ~held
        if not lines:
            return

        # room in the mark buffer and the mask fifo as they stand at the start of the cycle
        created = sum(1 for candidate in self.mark_buffer if not candidate.lines)
        mark_room = entry is not None or self.mark_length + created < MARK_BUFFER_ENTRIES
        fifo_room = self.mask_fifo_length + len(self.push_masks) < MASK_FIFO_DEPTH
        if not (mark_room and fifo_room):
            counters[MASKS_DROPPED] += 1
            self.events["mask_dropped_%s" % ("fifo" if mark_room else "mark")] += 1
            return
        if entry is None:
            self.mark_buffer.append(MarkEntry(set_index, way, lines))
        else:
            entry.merged |= lines
        self.push_masks.append(Mask(region, lines, l2 & lines, epoch, index))
        self.events["mask_step%d" % step] += 1

    def mark_writes(self):
        """Oldest entry of each prefetched bitmap macro whose port no allocation takes."""
        for macro in (0, 1):
            if macro == self.allocation_macro:
                continue
            for entry in self.mark_buffer:
                if entry.way >> 1 == macro and entry.lines:
                    self.write_prefetch.append((entry.set, entry.way, entry.lines, False))
                    entry.lines = 0
                    break

    # issue_queue

    def issue_queue(self, pf_ready):
        counters = self.counters
        queue = self.queue
        full = len(queue) >= self.queue_entries
        enqueue = self.enqueue_line
        if self.out_valid and pf_ready:
            counters[PREFETCHES_ISSUED] += 1
            if sampled(self.out_addr):
                self.next_sample = (self.out_addr, self.out_index)

        # expander and duplicate check
        sent = None
        if self.mask_fifo and not (enqueue is not None and full):
            mask = self.mask_fifo[0]
            low = mask.remaining & -mask.remaining
            mask.remaining ^= low
            if not mask.remaining:
                self.mask_fifo.popleft()
            address = (mask.region << 6 | (low.bit_length() - 1)) & LINE_ADDRESS_MASK
            if (address in self.queue_addresses
                    or (enqueue is not None and enqueue[0] == address)
                    or (self.out_valid and self.out_addr == address)):
                counters[DUPLICATES] += 1
            else:
                sent = (address, 0 if mask.l2 & low else 1, mask.epoch, mask.index)
        elif self.mask_fifo:
            self.events["expander_wait"] += 1

        # output register, queue and enqueue stage
        moved = False
        if not self.out_valid or pf_ready:
            if queue:
                head = queue.popleft()
                self.queue_addresses.discard(head[0])
                self.load_output(head)
            elif enqueue is not None:
                self.load_output(enqueue)
                moved = True
            else:
                self.out_valid = False
        if enqueue is not None and not moved and not full:
            queue.append(enqueue)
            self.queue_addresses.add(enqueue[0])
            moved = True
        if enqueue is None or moved:
            self.enqueue_line = sent

    def load_output(self, line):
        self.out_valid = True
        self.out_addr, self.out_level, self.out_epoch, self.out_index = line

    # end of cycle

    def end_cycle(self):
        if self.write_tag is not None:
            set_index, way, tag, time, count, core = self.write_tag
            self.tag_value[set_index][way] = tag
            self.tag_time[set_index][way] = time
            self.tag_count[set_index][way] = count
            self.tag_core[set_index][way] = core
        if self.write_access is not None:
            set_index, way, bitmap = self.write_access
            self.access_map[set_index][way] = bitmap
        for set_index, way, lines, whole in self.write_prefetch:
            if whole:
                self.prefetch_map[set_index][way] = lines
            else:
                self.prefetch_map[set_index][way] |= lines
        for set_index, way, value in self.write_valid:
            self.region_valid[set_index][way] = value
        if self.write_pattern is not None:
            index, word, allocate = self.write_pattern
            self.pattern_word[index] = word
            if allocate:
                self.pattern_valid[index] = True
        if self.write_sampler is not None:
            row, line_address, index = self.write_sampler
            self.sampler[row] = (line_address, index)
            self.sampler_valid[row] = True
        if self.clear_sampler is not None:
            self.sampler_valid[self.clear_sampler] = False
        if self.write_global is not None:
            self.global_usefulness = self.write_global

        # queues
        if self.push_trainer is not None:
            self.trainer_queue.append(self.push_trainer)
        if self.push_count is not None:
            self.count_queue.append(self.push_count)
        self.mask_fifo.extend(self.push_masks)
        survivors = []
        for entry in self.mark_buffer:
            entry.lines |= entry.merged
            entry.merged = 0
            if entry.lines:
                survivors.append(entry)
        self.mark_buffer = survivors

        # stage registers
        self.lookup_t2 = self.next_t2
        self.lookup_t3 = self.next_t3
        self.lookup_t4 = self.next_t4
        self.lookup_t5 = self.next_t5
        self.fb_stage = self.next_stage
        self.feedback_c1 = self.next_c1
        self.sample = self.next_sample
        self.sweep_s1 = self.next_s1
        self.sweep_s2 = self.next_s2
        if (self.cycle & 63) == 63:
            self.now = (self.now + 1) & 0xFFF
        self.cycle += 1
        for number in range(GLOBAL_USEFULNESS):
            added = self.counters[number] - self.counters_before[number]
            if added > self.peaks[number]:
                self.peaks[number] = added
                self.peak_edges[number] = self.edge
        self.counters[GLOBAL_USEFULNESS] = self.global_usefulness


# case files

END_OF_APB = (1 << 80) - 1
END_OF_REQUESTS = (1 << 48) - 1

APB_WRITE = 1
APB_READ = 2
APB_READ_ERROR = 3
APB_WRITE_ERROR = 4
APB_RESET = 5
APB_COUNTER_READ = 6
APB_POWER_UP = 7
APB_READ_ANY = 8
APB_RESET_READ = 9
APB_RESET_WRITE = 10


def pack_stimulus(line):
    (probe, reset_pin, train_valid, train_hit, train_pf_hit, train_core, train_addr,
     fb_valid, fb_used, fb_addr, pf_ready) = line
    return (probe << 103 | reset_pin << 100 | train_valid << 99 | train_hit << 98
            | train_pf_hit << 97 | train_core << 95 | train_addr << 49 | fb_valid << 48
            | fb_used << 47 | fb_addr << 1 | pf_ready)


def unpack_stimulus(value):
    return (value >> 103 & 1, value >> 100 & 1, value >> 99 & 1, value >> 98 & 1, value >> 97 & 1,
            value >> 95 & 3, value >> 49 & LINE_ADDRESS_MASK, value >> 48 & 1, value >> 47 & 1,
            value >> 1 & LINE_ADDRESS_MASK, value & 1)


def read_hex(path):
    with open(path) as handle:
        return [int(text, 16) for text in handle.read().split()]


def load_case(folder):
    stimulus = [unpack_stimulus(value) for value in read_hex(os.path.join(folder, "stimulus.hex"))]
    operations = []
    for value in read_hex(os.path.join(folder, "apb.hex")):
        if value == END_OF_APB:
            break
        operations.append((value >> 48, value >> 44 & 0xF, value >> 32 & 0xFFF, value & 0xFFFFFFFF))
    return stimulus, operations


# configuration transfers

def apb_reset_cycles(apb_cycles):
    return math.ceil(apb_cycles * APB_PERIOD_NS / CORE_PERIOD_NS)


def config_transfers(stimulus, operations, delay):
    """Arrival edges and values of every configuration transfer, for one crossing delay."""
    registers = Config()
    origins = []
    for edge in range(1, len(stimulus)):
        if stimulus[edge][1] and not stimulus[edge - 1][1]:
            origins.append((edge, 0, "resend"))
    for order, operation in enumerate(operations):
        origins.append((operation[0], 1 + order, operation))
    origins.sort(key=lambda item: (item[0], item[1]))

    transfers = []
    last = -1
    plan = None
    for cycle, _, origin in origins:
        if origin == "resend":
            arrival = cycle + delay
        else:
            _, kind, address, data = origin
            if kind == APB_WRITE:
                if not registers.write_register(address, data):
                    raise ValueError("write to %03x is not a configuration register" % address)
                arrival = cycle + delay
            elif kind == APB_RESET:
                registers = Config()
                plan = reset_plan(data)
                arrival = cycle + apb_reset_cycles(plan["length"] + plan["fall"]) + delay
            elif kind == APB_RESET_WRITE:
                # the write completes three edges after the transfer of the defaults starts
                if not reset_write_lands(plan):
                    continue
                if not registers.write_register(address, data):
                    raise ValueError("write to %03x is not a configuration register" % address)
                arrival = cycle + apb_reset_cycles(plan["length"] + plan["fall"] + 3) + delay
            elif kind == APB_POWER_UP:
                registers = Config()
                arrival = cycle + delay
            else:
                continue
        arrival = max(arrival, last + 1)
        last = arrival
        transfers.append((arrival, registers.copy()))
    return transfers


# counter reads

APB_READ_LEAD = 4


def apb_start_ps(cycle):
    """Times of core edge `cycle` + 1 and of the first apb edge after it, at which the testbench
    starts an operation given for `cycle`."""
    period_ps = round(CORE_PERIOD_NS * 1000)
    apb_period_ps = round(APB_PERIOD_NS * 1000)
    apb_first_ps = round(APB_FIRST_EDGE_NS * 1000)
    start = period_ps // 2 + cycle * period_ps
    return start, apb_first_ps + max(0, (start - apb_first_ps) // apb_period_ps + 1) * apb_period_ps


def request_copy_edge(request_ps):
    """Core edge at which the core copies the counter for a request toggled at `request_ps`, and
    the distance from the request to the nearest core edge."""
    period_ps = round(CORE_PERIOD_NS * 1000)
    core_first_ps = period_ps // 2

    # two synchronizer flops, the select load and the copy
    first = (request_ps - core_first_ps) // period_ps + 1
    nearest = min(core_first_ps + first * period_ps - request_ps,
                  request_ps - core_first_ps - (first - 1) * period_ps)
    return first + 3, nearest


def counter_copy_edge(cycle, margin_ps=100):
    """Core edge at which the core copies the counter for a read that the testbench starts after
    core edge `cycle`, with the testbench's clocks. The read's value is the snapshot of the edge
    before."""
    # setup cycle from the first apb edge after the core edge, request toggle at the next
    start, setup = apb_start_ps(cycle)
    copy, nearest = request_copy_edge(setup + round(APB_PERIOD_NS * 1000))
    nearest = min(nearest, setup - start)
    if nearest < margin_ps:
        raise ValueError("counter read at cycle %d: a core edge is %d ps from an apb edge"
                         % (cycle, nearest))
    return copy


def reset_plan(data):
    """Fields of an apb reset that meets transfers."""
    return {"length": data & 0xFF, "fall": data >> 8 & 0xF, "in_flight": bool(data >> 12 & 1),
            "master_reset": bool(data >> 13 & 1), "after": bool(data >> 14 & 1),
            "register": bool(data >> 15 & 1), "gap": data >> 16 & 0xF}


def reset_plan_data(length, fall, in_flight=False, master_reset=False, after=None, register=False):
    return (length | fall << 8 | in_flight << 12 | master_reset << 13
            | (after is not None) << 14 | register << 15 | (after or 0) << 16)


def reset_meets_transfers(data):
    plan = reset_plan(data)
    return plan["in_flight"] or plan["after"]


def reset_write_lands(plan):
    return plan is not None and plan["in_flight"] and plan["register"] and not plan["master_reset"]


def reset_read_requests(data):
    """Counter reads that meet an apb reset alone, in apb edges from the edge at which the
    testbench starts the reset. The pin falls after edge `fall` for `length` edges; the reset takes
    effect two edges later and is released at the second edge at which the pin is high. A read in
    flight starts its setup cycle at edge APB_READ_LEAD, and is dropped when the reset takes effect
    if the master is reset with the block; one whose ready rises as the reset takes effect is still
    in flight, since the port holds ready low there. A read after the release starts `gap` edges
    after the release edge. Returns (setup, request, sent) for each read: the edge of its own
    request, or None for a dropped read, and the edge of a request sent before the reset that it
    waits for, or None. A register access in flight sends no request; it starts as a read in
    flight does, and its ready rises as the reset takes effect."""
    plan = reset_plan(data)
    effect = plan["fall"] + 2
    release = plan["fall"] + plan["length"] + 2
    sent = None
    reads = []

    def request(setup):
        if setup > release:
            return setup + 1
        late = sent is not None and sent + 2 > release
        return release + 1 + late

    if plan["in_flight"] and plan["register"] and APB_READ_LEAD + 1 != effect:
        raise ValueError("apb reset %#x: the register access is not ready as the reset takes effect"
                         % data)
    if plan["in_flight"] and not plan["register"]:
        setup = APB_READ_LEAD
        if setup + 4 < effect:
            raise ValueError("apb reset %#x: the read is not in flight when the reset takes effect" % data)
        if setup + 1 <= effect:
            sent = setup + 1
        if plan["master_reset"]:
            if setup >= effect:
                raise ValueError("apb reset %#x: the master is in reset at the setup edge" % data)
            reads.append((setup, None, sent))
        else:
            reads.append((setup, request(setup), sent))
    if plan["after"]:
        setup = release + plan["gap"]
        reads.append((setup, request(setup), sent))
    return reads


def run(stimulus, transfers, queue_entries=QUEUE_ENTRIES, extra=0, snapshots=(),
        counter_lag=COUNTER_LAG):
    """Run the stimulus, then `extra` idle lines as the testbench drives them after the last line."""
    model = Model(queue_entries, counter_lag)
    pending = collections.deque(sorted(transfers, key=lambda item: item[0]))
    tail = (0, stimulus[-1][1], 0, 0, 0, 0, 0, 0, 0, 0, 1)
    snapshots = set(snapshots)
    for line in stimulus + [tail] * extra:
        model.step(line)
        while pending and pending[0][0] < model.edge:
            model.receive_config(pending.popleft()[1])
        counted = model.counted()
        if model.edge - 1 in snapshots:
            model.snapshots[model.edge - 1] = (counted, len(model.requests))
    model.pending_transfers = len(pending)
    return model


def probe_latencies(stimulus, model):
    """Edges from each probe record to the first edge at which pf_valid is sampled high."""
    latencies = []
    valid_edges = model.valid_edges
    for edge, line in enumerate(stimulus):
        if line[0]:
            later = [valid for valid in valid_edges if valid > edge]
            latencies.append(later[0] - edge if later else None)
    return latencies


def main():
    parser = argparse.ArgumentParser(description="run one test case folder through the model")
    parser.add_argument("case", help="folder with stimulus.hex and apb.hex")
    parser.add_argument("--delay", type=int, default=20,
                        help="configuration crossing delay in core cycles")
    parser.add_argument("--queue-entries", type=int, default=QUEUE_ENTRIES)
    parser.add_argument("--requests", action="store_true", help="list every request")
    arguments = parser.parse_args()

    stimulus, operations = load_case(arguments.case)
    transfers = config_transfers(stimulus, operations, arguments.delay)
    model = run(stimulus, transfers, arguments.queue_entries)

    if arguments.requests:
        for edge, address, level in model.requests:
            print("%8d %012x %d" % (edge, address, level))
    for number, name in enumerate(COUNTER_NAMES):
        print("%2d %-20s %d" % (number, name, model.counters[number]))

    status = 0
    expected = os.path.join(arguments.case, "expected.hex")
    if os.path.exists(expected):
        values = [value for value in read_hex(expected) if value != END_OF_REQUESTS]
        found = [address | level << 46 for _, address, level in model.requests]
        if values != found:
            print("requests differ from expected.hex")
            status = 1
        else:
            print("%d requests match expected.hex" % len(found))
    expected = os.path.join(arguments.case, "counters.hex")
    if os.path.exists(expected):
        if read_hex(expected) != [value & 0xFFFFFFFF for value in model.counters]:
            print("counters differ from counters.hex")
            status = 1
        else:
            print("counters match counters.hex")
    return status


if __name__ == "__main__":
    sys.exit(main())
