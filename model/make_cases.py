#!/usr/bin/env python3
import argparse
import collections
import filecmp
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import l2pf_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
CASE_FILES = ("stimulus.hex", "apb.hex", "expected.hex", "counters.hex")

DELAYS = (20, 150)
POWER_UP_LINES = 300
QUIET_MARGIN = 40
QUIET_LIMIT = 20000
HOLD_CHECK = 3000

# read data taken from the model at the edge where the core copies the counter
AT_COPY_EDGE = -1
AT_RESET_COPY = -2

CTRL = model.REGISTER_CTRL
THRESHOLDS = model.REGISTER_THRESHOLDS
FILTER = model.REGISTER_FILTER
SWEEP = model.REGISTER_SWEEP
STATUS = model.REGISTER_STATUS


def counter_address(number):
    return model.REGISTER_COUNTER + 4 * number


def thresholds(pf=2, l2=8, la=4, depth=4):
    return pf | l2 << 4 | la << 8 | depth << 12


def filter_value(drop_rate=8, global_threshold=64, train_min_count=2):
    return drop_rate | global_threshold << 4 | train_min_count << 12


def ctrl(enable=1, core_enable=0xF, train_on_hits=1):
    return enable | core_enable << 1 | train_on_hits << 5


def status(core_reset=0, config_busy=0):
    return core_reset | config_busy << 1


def address(tag, set_index, offset=0):
    return tag << 12 | set_index << 6 | offset


# stimulus and apb operations

class Stimulus:
    def __init__(self, power_up=POWER_UP_LINES):
        self.lines = []
        self.reset(0, power_up)

    def line(self, edge):
        while len(self.lines) <= edge:
            self.lines.append([0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 1])
        return self.lines[edge]

    def reset(self, start, count):
        for edge in range(start, start + count):
            self.line(edge)[1] = 0

    def train(self, edge, line_address, core=0, hit=0, pf_hit=0):
        line = self.line(edge)
        if line[2]:
            raise ValueError("two training records at edge %d" % edge)
        line[2:7] = [1, hit, pf_hit, core, line_address]

    def feedback(self, edge, line_address, used):
        line = self.line(edge)
        if line[7]:
            raise ValueError("two feedback records at edge %d" % edge)
        line[7:10] = [1, used, line_address]

    def ready(self, start, end, value):
        for edge in range(start, end):
            self.line(edge)[10] = value

    def probe(self, edge):
        self.line(edge)[0] = 1

    def records(self, start, records, gap=2, core=0):
        """Place (address, core, hit, pf_hit) records or plain addresses from `start`, `gap` apart."""
        edge = start
        for record in records:
            if isinstance(record, int):
                record = (record, core, 0, 0)
            self.train(edge, *record)
            edge += gap
        return edge


class Operations:
    def __init__(self):
        self.items = []

    def add(self, cycle, kind, register, data=0):
        self.items.append([cycle, kind, register, data])

    def write(self, cycle, register, data):
        self.add(cycle, model.APB_WRITE, register, data)

    def read(self, cycle, register, data=None):
        self.add(cycle, model.APB_READ, register, data)

    def copy_read(self, cycle, number):
        self.add(cycle, model.APB_READ, counter_address(number), AT_COPY_EDGE)

    def reset_reads(self, cycle, plan, numbers):
        """An apb reset alone and the counter reads that meet it, in the order of
        model.reset_read_requests."""
        self.add(cycle, model.APB_RESET, 0, plan)
        for number in numbers:
            self.add(cycle, model.APB_RESET_READ, counter_address(number), AT_RESET_COPY)

    def reset_register(self, cycle, plan, kind, register, data=None):
        """An apb reset alone and the register access in flight that it meets."""
        self.add(cycle, model.APB_RESET, 0, plan)
        self.add(cycle, kind, register, data)


# shared traffic shapes

def region_touches(tag, set_index, offsets, core=0):
    return [(address(tag, set_index, offset), core, 0, 0) for offset in offsets]


def train_in_set(stimulus, start, set_index, tags, offsets, gap=2, spacing=0, core=0):
    """Touch each region of `tags` in one set in turn; from the fifth on, each evicts a finished one."""
    edge = start
    for tag in tags:
        edge = stimulus.records(edge, region_touches(tag, set_index, offsets, core), gap)
        edge += spacing
    return edge


def interleave(*sequences):
    merged = []
    iterators = [iter(sequence) for sequence in sequences]
    while iterators:
        alive = []
        for iterator in iterators:
            item = next(iterator, None)
            if item is not None:
                merged.append(item)
                alive.append(iterator)
        iterators = alive
    return merged


# running a case through the model

class Variant:
    """One crossing delay, with or without the writes that an apb reset interrupts."""

    def __init__(self, delay, drop_interrupted):
        self.delay = delay
        self.drop_interrupted = drop_interrupted

    def transfers(self, lines, operations):
        if self.drop_interrupted:
            operations = [operation for operation in operations
                          if not interrupted(operation, operations)]
        return model.config_transfers(lines, operations, self.delay)


def interrupted(operation, operations):
    """A write whose transfer may still be crossing when an apb reset starts."""
    start, kind, _, _ = operation
    return kind == model.APB_WRITE and any(
        other_kind == model.APB_RESET and start <= other_start <= start + 60
        for other_start, other_kind, _, _ in operations)


def quiet_after(lines, transfers):
    """Idle lines needed after `lines` until the core is quiescent."""
    core = model.Model()
    pending = collections.deque(sorted(transfers, key=lambda item: item[0]))
    tail = (0, lines[-1][1], 0, 0, 0, 0, 0, 0, 0, 0, 1)
    count = 0
    for line in lines:
        core.step(line)
        while pending and pending[0][0] < core.edge:
            core.receive_config(pending.popleft()[1])
    while pending or not core.quiescent():
        if count > QUIET_LIMIT:
            raise RuntimeError("core does not settle")
        core.step(tail)
        count += 1
        while pending and pending[0][0] < core.edge:
            core.receive_config(pending.popleft()[1])
    return count


def outcome(result):
    return ([address | level << 46 for _, address, level in result.requests], list(result.counters))


def difference(first, second):
    counters = ["%s %d/%d" % (counter_name, one, other) for counter_name, one, other
                in zip(model.COUNTER_NAMES, first.counters, second.counters) if one != other]
    for index, (one, other) in enumerate(zip(first.requests, second.requests)):
        if one[1:] != other[1:]:
            counters.append("request %d at edge %d/%d" % (index, one[0], other[0]))
            break
    return ", ".join(counters)


def operation_cycles(kind, register, data):
    """Core cycles that an apb operation keeps the port busy, with margin."""
    if kind == model.APB_RESET and model.reset_meets_transfers(data):
        plan = model.reset_plan(data)
        last = max([setup for setup, _, _ in model.reset_read_requests(data)]
                   + [plan["fall"] + plan["length"] + 2])
        return model.apb_reset_cycles(last + 10) + 40
    if kind == model.APB_RESET:
        return model.apb_reset_cycles(data & 0xFF) + 40
    if kind in (model.APB_RESET_READ, model.APB_RESET_WRITE):
        return 0
    if register >= model.REGISTER_COUNTER and kind in (model.APB_READ, model.APB_COUNTER_READ,
                                                      model.APB_READ_ANY):
        return 100
    return 40


def check_spacing(name, ops):
    """Every operation must start at its own cycle, or share the cycle of the one before."""
    busy_until = 0
    previous = None
    for position, (cycle, kind, register, data) in enumerate(ops):
        if cycle < busy_until and cycle != previous:
            raise RuntimeError("%s: apb operation at cycle %d starts late" % (name, cycle))
        busy_until = max(busy_until, cycle) + operation_cycles(kind, register, data or 0)

        # the testbench reads STATUS after a write to see the core's acknowledge, unless the next
        # operation shares the cycle
        following = ops[position + 1][0] if position + 1 < len(ops) else None
        if kind == model.APB_WRITE and following != cycle:
            busy_until += 40
        previous = cycle


def finish(name, stimulus, operations, snapshot_reads=()):
    lines = [tuple(line) for line in stimulus.lines]
    ops = sorted((tuple(item) for item in operations.items), key=lambda item: item[0])
    check_spacing(name, ops)
    variants = [Variant(delay, False) for delay in DELAYS]
    if any(kind == model.APB_RESET for _, kind, _, _ in ops):
        variants += [Variant(delay, True) for delay in DELAYS]

    extra = max(quiet_after(lines, variant.transfers(lines, ops)) for variant in variants)
    tail = (0, lines[-1][1], 0, 0, 0, 0, 0, 0, 0, 0, 1)
    lines += [tail] * (extra + QUIET_MARGIN)

    last = len(lines) - 1
    watched = {last}
    for cycle in snapshot_reads:
        watched.update((cycle, cycle + 200))
    copies = {cycle: model.counter_copy_edge(cycle) - 1 for cycle, _, _, data in ops
              if data == AT_COPY_EDGE}
    watched.update(copies.values())
    reset_copies = reset_read_copies(name, ops)
    for item in reset_copies.values():
        if item:
            watched.add(item[1])
            watched.update(edge for _, edge in item[2])
    results = []
    for variant in variants:
        result = model.run(lines, variant.transfers(lines, ops), extra=HOLD_CHECK,
                           snapshots=watched)
        counters, request_count = result.snapshots[last]
        if counters != result.counters or request_count != len(result.requests):
            raise RuntimeError("%s: core still active after the last line" % name)
        results.append(result)
    for variant, other in zip(variants[1:], results[1:]):
        if outcome(other) != outcome(results[0]):
            raise RuntimeError("%s: outcome differs at crossing delay %d%s: %s" % (
                name, variant.delay, " without interrupted writes" * variant.drop_interrupted,
                difference(results[0], other)))
    result = results[0]

    # read values: counters while the core is quiet, registers as the apb side holds them
    resolved = []
    registers = model.Config()
    plan = None
    for position, (cycle, kind, register, data) in enumerate(ops):
        if data == AT_RESET_COPY:
            data = 0
            if reset_copies[position]:
                number, edge, others = reset_copies[position]
                values = {variant_result.snapshots[edge][0][number] for variant_result in results}
                if len(values) != 1:
                    raise RuntimeError("%s: counter %d read across the apb reset at cycle %d "
                                       "differs between crossing delays" % (name, number, cycle))
                data = values.pop()
                for other_number, other_edge in others:
                    if result.snapshots[other_edge][0][other_number] == data:
                        raise RuntimeError("%s: counter %d read across the apb reset at cycle %d "
                                           "gives %d also for another request"
                                           % (name, number, cycle, data))
        elif data is None and register >= model.REGISTER_COUNTER:
            number = (register - model.REGISTER_COUNTER) // 4
            values = {variant_result.snapshots[edge][0][number]
                      for variant_result in results for edge in (cycle, cycle + 200)}
            if len(values) != 1:
                raise RuntimeError("%s: counter %d changes around cycle %d" % (name, number, cycle))
            data = values.pop()
        elif data == AT_COPY_EDGE:
            number = (register - model.REGISTER_COUNTER) // 4
            values = {variant_result.snapshots[copies[cycle]][0][number]
                      for variant_result in results}
            if len(values) != 1:
                raise RuntimeError("%s: counter %d read at cycle %d differs between crossing delays"
                                   % (name, number, cycle))
            data = values.pop()
        elif data is None:
            data = registers.registers()[register & 0xFFC]
        if kind == model.APB_WRITE:
            registers.write_register(register, data)
        elif kind == model.APB_RESET_WRITE and model.reset_write_lands(plan):
            registers.write_register(register, data)
        elif kind in (model.APB_RESET, model.APB_POWER_UP):
            registers = model.Config()
            plan = model.reset_plan(data) if kind == model.APB_RESET else None
        resolved.append((cycle, kind, register, data))
    if copies:
        check_lag(name, lines, variants[0].transfers(lines, ops), ops, copies)
    return lines, resolved, result


def reset_read_copies(name, ops):
    """Snapshot edges of the counter reads that meet an apb reset, by position in `ops`: the read's
    own copy, and the copies that an answer to another request would carry, which must differ from
    it: the request sent before the reset, and a request one apb edge earlier or later."""
    period_ps = round(model.APB_PERIOD_NS * 1000)
    copies = {}
    for position, (cycle, kind, _, data) in enumerate(ops):
        if kind != model.APB_RESET or not model.reset_read_requests(data):
            continue
        start, base = model.apb_start_ps(cycle)
        if base - start < 100:
            raise RuntimeError("%s: apb reset at cycle %d starts %d ps after a core edge"
                               % (name, cycle, base - start))
        reads = model.reset_read_requests(data)
        first = position + 1 + model.reset_plan(data)["register"]
        lines = ops[first:first + len(reads)]
        if len(lines) != len(reads) or any(line[0] != cycle or line[1] != model.APB_RESET_READ
                                           for line in lines):
            raise RuntimeError("%s: apb reset at cycle %d needs %d reads beside it"
                               % (name, cycle, len(reads)))

        def snapshot(edge):
            copy, nearest = model.request_copy_edge(base + edge * period_ps)
            if nearest < 100:
                raise RuntimeError("%s: counter request of the apb reset at cycle %d is %d ps "
                                   "from a core edge" % (name, cycle, nearest))
            return copy - 1

        first_number = (lines[0][2] - model.REGISTER_COUNTER) // 4
        for offset, ((_, request, sent), line) in enumerate(zip(reads, lines)):
            number = (line[2] - model.REGISTER_COUNTER) // 4
            if request is None:
                copies[first + offset] = None
                continue
            others = [(number, snapshot(request + step)) for step in (-1, 1)]
            if sent is not None:
                others.append((first_number, snapshot(sent)))
            copies[first + offset] = (number, snapshot(request), others)
    return copies


def check_lag(name, lines, transfers, ops, copies):
    """Reads taken at the copy edge must tell a counter lag of one, two and three edges apart."""
    reads = [(cycle, (register - model.REGISTER_COUNTER) // 4) for cycle, _, register, data in ops
             if data == AT_COPY_EDGE]
    by_lag = {}
    for lag in (1, 2, 3):
        result = model.run(lines, transfers, snapshots=set(copies.values()), counter_lag=lag)
        by_lag[lag] = [result.snapshots[copies[cycle]][0][number] for cycle, number in reads]
    for position, (cycle, number) in enumerate(reads):
        values = [by_lag[lag][position] for lag in (1, 2, 3)]
        if len(set(values)) != 3:
            raise RuntimeError("%s: the read of counter %d at cycle %d gives %s for lags 1, 2 and 3"
                               % (name, number, cycle, values))


def write_case(folder, lines, operations, result):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
        for line in lines:
            handle.write("%026x\n" % model.pack_stimulus(line))
    with open(os.path.join(folder, "apb.hex"), "w") as handle:
        for cycle, kind, register, data in operations:
            handle.write("%08x%x%03x%08x\n" % (cycle, kind, register, data))
        handle.write("F" * 20 + "\n")
    requests, counters = outcome(result)
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        for value in requests:
            handle.write("%012x\n" % value)
        handle.write("F" * 12 + "\n")
    with open(os.path.join(folder, "counters.hex"), "w") as handle:
        for value in counters:
            handle.write("%08x\n" % (value & 0xFFFFFFFF))


# cases

def case_latency(rng):
    stimulus = Stimulus()
    operations = Operations()

    # four evictions train offsets 0 to 15 of set 10 to confidence 4
    tags = [0x1000 + number for number in range(8)]
    edge = train_in_set(stimulus, 320, 10, tags, range(16), gap=4, spacing=80)

    even_probe = edge + 400 + (edge & 1)
    stimulus.train(even_probe, address(0x2A5F3, 33, 0))
    stimulus.probe(even_probe)
    odd_probe = even_probe + 301
    stimulus.train(odd_probe, address(0x2A5F4, 34, 0))
    stimulus.probe(odd_probe)
    stimulus.line(odd_probe + 100)

    def check(lines, result):
        latencies = model.probe_latencies(lines, result)
        if latencies != [9, 10]:
            raise RuntimeError("latency case gives %s" % latencies)
        return "probe latencies %s" % latencies

    return stimulus, operations, check


PATTERNS = (
    tuple(range(64)),
    tuple(range(32)),
    tuple(range(32, 64)),
    tuple(range(0, 64, 2)),
    tuple(offset for base in (0, 16, 32, 48) for offset in range(base, base + 4)),
    tuple(offset for base in range(0, 64, 8) for offset in (base, base + 2, base + 3)),
    tuple(range(8, 40)),
)


class CoreProgram:
    """One core walking regions with patterns from `patterns`, one touch a call."""

    def __init__(self, rng, core, sets, tags, patterns, hit_rate=0.3, pf_hit_rate=0.1):
        self.rng = rng
        self.core = core
        self.sets = sets
        self.tags = tags
        self.patterns = patterns
        self.hit_rate = hit_rate
        self.pf_hit_rate = pf_hit_rate
        self.pending = collections.deque()
        self.region = None

    def next(self):
        if not self.pending:
            tag = self.rng.choice(self.tags)
            set_index = self.rng.choice(self.sets)
            self.region = tag << 6 | set_index
            self.pending.extend(self.rng.choice(self.patterns))
        offset = self.pending.popleft()
        hit = int(self.rng.random() < self.hit_rate)
        pf_hit = int(hit and self.rng.random() < self.pf_hit_rate / self.hit_rate)
        return (self.region << 6 | offset, self.core, hit, pf_hit)


def useful_feedback(stimulus, rng, records, start, end, rate, used_rate, lead=(8, 24),
                    delay=(60, 200)):
    """Feedback for lines a little ahead of earlier touches, mostly used."""
    for edge in range(start, end):
        if rng.random() >= rate:
            continue
        source = records[rng.randrange(len(records))]
        target = edge + rng.randint(*delay)
        if target >= end or stimulus.line(target)[7]:
            continue
        line_address = (source[0] & ~0x3F) | ((source[0] + rng.randint(*lead)) & 0x3F)
        stimulus.feedback(target, line_address, int(rng.random() < used_rate))


def ready_gaps(stimulus, rng, start, end, every, length):
    edge = start + rng.randint(0, every)
    while edge < end:
        gap = rng.randint(*length)
        stimulus.ready(edge, min(edge + gap, end), 0)
        edge += gap + rng.randint(every // 2, every * 3 // 2)


def case_workload(rng):
    stimulus = Stimulus()
    operations = Operations()

    sets = rng.sample(range(64), 24)
    tags = [rng.getrandbits(34) for _ in range(40)]
    programs = [CoreProgram(rng, core, sets, tags, PATTERNS) for core in range(4)]
    start = 320
    count = 10000
    records = [programs[number % 4].next() for number in range(count)]
    end = stimulus.records(start, records, gap=2)

    useful_feedback(stimulus, rng, records, start, end, 0.2, 0.85)
    ready_gaps(stimulus, rng, start, end, 400, (4, 40))
    return stimulus, operations, None


def case_burst(rng):
    stimulus = Stimulus()
    operations = Operations()

    pattern = tuple(range(24))
    tags = [0x3000 + number for number in range(10)]
    edge = train_in_set(stimulus, 320, 3, tags, pattern, gap=4, spacing=60)

    # bursts of one record a cycle from two or three regions at once
    edge += 300
    tag = 0x51000
    for length in (6, 9, 16, 24, 40, 64):
        regions = [(tag + number, rng.choice([set_index for set_index in range(64)
                                              if set_index != 3])) for number in range(3)]
        tag += 3
        touches = interleave(*[region_touches(region_tag, set_index, pattern,
                                              core=number % 4)
                               for number, (region_tag, set_index) in enumerate(regions)])
        records = []
        for record in touches[:length]:
            hit = int(rng.random() < 0.4)
            records.append((record[0], record[1], hit, int(hit and rng.random() < 0.3)))
        edge = stimulus.records(edge, records, gap=1)
        edge += 2 * length + 120

    # one line twice in a row, then a burst to one set
    repeated = address(0x61234, 9, 5)
    edge = stimulus.records(edge, [repeated, repeated, repeated + 1, repeated], gap=1)
    edge += 60
    records = [address(0x62000 + number, 12, number) for number in range(20)]
    edge = stimulus.records(edge, records, gap=1)
    stimulus.line(edge + 200)

    def check(lines, result):
        if not result.counters[model.TRAIN_DROPPED]:
            raise RuntimeError("burst case drops no record")
        return ""

    return stimulus, operations, check


def case_stall(rng):
    stimulus = Stimulus()
    operations = Operations()

    # stream pattern to confidence 8, lookahead patterns for the mark buffer section
    stream = tuple(range(32))
    edge = train_in_set(stimulus, 320, 7, [0x7000 + number for number in range(12)], stream,
                        gap=4, spacing=60)
    edge = train_in_set(stimulus, edge + 100, 1, [0x7100 + number for number in range(5)],
                        tuple(range(1, 56, 8)), gap=4, spacing=20)
    edge = train_in_set(stimulus, edge + 100, 2, [0x7200 + number for number in range(5)],
                        (57, 61), gap=4, spacing=20)
    for first, set_index in ((2, 3), (3, 4)):
        edge = train_in_set(stimulus, edge + 100, set_index,
                            [0x7200 + 16 * first + number for number in range(5)],
                            tuple(range(first, 56, 8)), gap=4, spacing=20)

    # long stall while streams run: queue, enqueue stage and mask fifo fill
    edge += 600
    stall_start = edge
    streams = [region_touches(0x71000 + number, 16 + number, stream, core=number)
               for number in range(4)]
    edge = stimulus.records(edge, interleave(*streams), gap=2)
    stimulus.ready(stall_start + 20, stall_start + 420, 0)

    # a queued region is evicted and touched again while its lines wait
    edge += 600
    stimulus.ready(edge, edge + 160, 0)
    victim = address(0x72000, 24, 0)
    edge = stimulus.records(edge + 2, [victim + offset for offset in range(3)], gap=2)
    edge = stimulus.records(edge, [address(0x72001 + number, 24, 44) for number in range(4)],
                            gap=2)
    edge = stimulus.records(edge, [victim], gap=2)

    # requests held by a mostly low pf_ready
    edge += 400
    held_start = edge
    streams = [region_touches(0x73000 + number, 30 + number, stream) for number in range(2)]
    edge = stimulus.records(edge, interleave(*streams), gap=2)
    for cycle in range(held_start, edge + 200, 4):
        stimulus.ready(cycle + 1, cycle + 4, 0)

    # lookahead of one line a step: three chains keep the oldest mark entry busy
    edge += 600
    operations.write(edge - 400, THRESHOLDS, thresholds(pf=1, l2=8, la=1, depth=4))
    edge += 300
    chains = [address(0x74000 + number, 50 + number, 1) for number in range(3)]
    fresh = [address(0x75000 + number, (53 + number) % 64, 57) for number in range(14)]
    edge = stimulus.records(edge, chains + fresh, gap=2)

    # banks 1, 2 and 3 grant a chain step each in one cycle while older marks wait, later all eight
    # mark entries fill with regions whose set has bit 4 clear, and every region touched again
    # finds its predicted lines marked
    sets = [5, 6] + list(range(8, 16)) + list(range(32, 39))
    first = (1, 1, 57, 57, 1, 2, 3)
    second = (1, 1, 1) + (57,) * 7
    touches = [address(0x76000 + number, set_index, offset)
               for number, (set_index, offset) in enumerate(zip(sets, first + second))]
    edge = stimulus.records(edge + 300, touches[:len(first)], gap=2)
    edge = stimulus.records(edge + 300, touches[len(first):], gap=2)
    edge = stimulus.records(edge + 300, touches, gap=2)

    # the same three steps again, the youngest now from the offset 3 region touched again at
    # offset 35, so its first new line (51) finds no mark entry waiting and offset 43 later finds
    # it marked
    again = touches[len(first) - 1] + 32
    fresh = [address(0x76100 + number, 43 + number, offset)
             for number, offset in enumerate(first[:-1])]
    edge = stimulus.records(edge + 300, fresh + [again], gap=2)
    edge = stimulus.records(edge + 300, [again + 8], gap=2)

    # a lookup and three chain steps in one cycle, where the lookup and the oldest and youngest
    # steps take new mark entries, and the three regions touched again find their lines marked
    edge, starts, _ = meeting_steps(stimulus, edge + 400, 0x77000)
    again = [(region, 1, 1, 0) for region in starts[1:4]]
    edge = stimulus.records(edge + 300, again, gap=40)

    # a chain in way 2 keeps merging into its mark entry after the first write, next to a chain of
    # way 0, and the buffer then fills as in the one-line steps above
    edge += 300
    third_way = address(0x77100, 41)
    stimulus.records(edge, [address(0x77101, 41, 63), address(0x77102, 41, 63)], gap=2)
    stimulus.records(edge + 40, [address(0x77103, 40, 1), third_way + 1], gap=2)
    chains = [address(0x77200 + number, 42 + number, 1) for number in range(3)]
    fresh = [address(0x77300 + number, 45 + number, 57) for number in range(14)]
    edge = stimulus.records(edge + 300, chains + fresh, gap=2)

    # the same fill with the seventh fresh region in way 2 of set 0, whose mark goes to the other
    # bitmap macro and, with no older entry there, is written in the cycle that it is merged, so the
    # next lookup takes its entry while the buffer is otherwise full
    edge += 300
    stimulus.records(edge, [address(0x78001, 0, 63), address(0x78002, 0, 63)], gap=2)
    chains = [address(0x78200 + number, 1 + number, 1) for number in range(3)]
    fresh = [address(0x78300 + number, 26 + number, 57) for number in range(14)]
    fresh[6] = address(0x78100, 0, 57)
    edge = stimulus.records(edge + 300, chains + fresh, gap=2)

    # once the earlier regions have settled, chains with a pattern of their own at offset 5 start
    # among fresh regions of both macros, in an order found by a search over such fills, until the
    # lookup of the way 2 region in set 4 takes entry 5 while every other entry waits on the other
    # macro and the next lookup needs the entry that its write frees
    edge += 3300
    edge = train_in_set(stimulus, edge, 60, [0x79200 + number for number in range(5)],
                        tuple(range(5, 56, 8)), gap=4, spacing=20)
    edge += 300
    two_ways = (51, 17, 10, 4, 13, 56, 46)
    for number, set_index in enumerate(two_ways):
        stimulus.records(edge + 4 * number, [address(0x79000 + 2 * number, set_index, 63),
                                             address(0x79001 + 2 * number, set_index, 63)], gap=2)
    edge += 4 * len(two_ways) + 200
    touches = ((20, 5), (38, 5), (52, 5), (44, 5), (8, 57), (6, 57), (46, 57), (9, 57), (54, 5),
               (23, 5), (29, 57), (56, 57), (32, 57), (30, 5), (57, 5), (1, 5), (14, 57), (13, 57),
               (55, 57), (45, 57), (16, 57), (48, 57), (3, 5), (4, 57), (24, 57))
    mixed = [address(0x79100 + number, set_index, offset)
             for number, (set_index, offset) in enumerate(touches)]
    edge = stimulus.records(edge, mixed, gap=2)

    # the four words meet again while the issue queue and the mask fifo are full, so that each of
    # the four masks is dropped; the pattern at offset 1 is trained again first, because the regions
    # of the first meeting have taught it other lines
    edge = train_in_set(stimulus, edge + 600, 1, [0x7A100 + number for number in range(9)],
                        tuple(range(1, 56, 8)), gap=4, spacing=20)
    edge += 300
    stall_start = edge
    streams = [region_touches(0x7A000 + number, 16 + number, stream, core=number)
               for number in range(4)]
    edge = stimulus.records(edge, interleave(*streams), gap=2)
    edge, _, meeting = meeting_steps(stimulus, edge + 200, 0x7B000)
    stimulus.ready(stall_start, meeting + 40, 0)

    # and once more with every grade 2 word acting as grade 1 in the meeting cycle alone: an unused
    # feedback takes the global usefulness below the threshold there, and a used one restores it,
    # so that the chains still continue up to that cycle
    edge = train_in_set(stimulus, edge + 600, 1, [0x7C100 + number for number in range(9)],
                        tuple(range(1, 56, 8)), gap=4, spacing=20)
    edge += 300
    operations.write(edge, FILTER, filter_value(drop_rate=15, global_threshold=128))

    # the lfsr keeps a mask when its low four bits are 15, so four lookups move it past that value
    # while the global usefulness is low
    edge += 400
    stimulus.feedback(edge, UNREQUESTED, 0)
    edge = stimulus.records(edge + 10, [address(0x7C200 + number, 56 + number, 1)
                                        for number in range(4)], gap=2)
    stimulus.feedback(edge + 20, UNREQUESTED, 1)
    edge, _, meeting = meeting_steps(stimulus, edge + 400, 0x7C000)
    stimulus.feedback(meeting - 4, UNREQUESTED, 0)
    stimulus.feedback(meeting - 3, UNREQUESTED, 1)

    # every counter is read before the core reset that ends this part, since the reset clears them
    edge += 300
    for number in range(len(model.COUNTER_NAMES)):
        operations.read(edge + 100 * number, counter_address(number))
    duplicates_read = edge + 100 * model.DUPLICATES
    edge += 100 * len(model.COUNTER_NAMES)

    # after a core reset with the power-up configuration, a second chain word takes mark entry 7
    # while every other entry waits on the other macro, and a lookup needs that entry two cycles later
    operations.write(edge + 100, THRESHOLDS, thresholds())
    operations.write(edge + 200, FILTER, filter_value())
    edge = entry7_fill(stimulus, operations, edge + 500)
    stimulus.line(edge)

    def check(lines, result):
        check_entry7(lines, sorted(tuple(item) for item in operations.items))
        events = result.events
        # a lookup word and one word from each chain slot
        peaks = (result.peaks[model.MASKS_DROPPED], result.peaks[model.MASKS_FILTERED])
        if peaks != (model.CHAIN_SLOTS + 1,) * 2:
            raise RuntimeError("stall case: at most %d masks dropped and %d filtered in one cycle"
                               % peaks)
        if not events["mask_dropped_mark"] or not events["mask_dropped_fifo"]:
            raise RuntimeError("stall case misses a mask drop: %s" % dict(events))
        requested = {request[1] for request in result.requests}
        shown = [fresh[number] + 4 in requested for number in (7, 8)]
        if shown != [True, False]:
            raise RuntimeError("stall case: the fill after the way 2 mark shows %s" % shown)
        taken = collections.Counter(request[1] >> 6 for request in result.requests)
        if taken[mixed[-1] >> 6] != 1 or taken[mixed[9] >> 6] == 4:
            raise RuntimeError("stall case: the mixed fill leaves the mark buffer room")
        if not result.snapshots[duplicates_read][0][model.DUPLICATES]:
            raise RuntimeError("stall case removes no duplicate")
        if not events["expander_wait"] or not events["request_held"]:
            raise RuntimeError("stall case never fills the issue queue")
        return ""

    return stimulus, operations, check


# a second chain word that takes mark entry 7 with its macro otherwise idle

class NumberedEntry(model.MarkEntry):
    __slots__ = ("number", "position", "created")


class MarkEntries(model.Model):
    """The model with the candidate generator's mark entry numbers and word positions. With
    `late_entry7`, an entry 7 that the second chain word of a cycle allocated is not written as a
    new entry, so it waits for the next cycle as a held one."""

    def __init__(self, late_entry7=False):
        self.late_entry7 = late_entry7
        self.entry7_writes = []
        super().__init__()

    def reset(self):
        super().reset()
        self.killed_numbers = set()

    def pattern_words(self):
        # a chain word's position counts every chain granted in the last cycle, oldest first
        granted = [(chain.set, chain.way, chain.step) for chain in self.chains if chain.granted]
        super().pattern_words()
        self.positions = [0 if word[6] == 0 else 1 + granted.index((word[2], word[3], word[6]))
                          for word in self.words]

    def candidate_gen(self):
        self.killed_numbers = set()
        if self.kill is not None:
            for entry in self.mark_buffer:
                if (entry.set, entry.way) == self.kill:
                    self.mark_buffer.remove(entry)
                    self.killed_numbers.add(entry.number)
                    self.events["mark_killed"] += 1
                    break
        for position, word in zip(self.positions, self.words):
            count = len(self.mark_buffer)
            self.candidate_masks(*word)
            if len(self.mark_buffer) > count:
                plain = self.mark_buffer.pop()
                entry = NumberedEntry(plain.set, plain.way, plain.merged)
                used = {other.number for other in self.mark_buffer} | self.killed_numbers
                self.mark_buffer.append(entry)
                entry.number = min(number for number in range(model.MARK_BUFFER_ENTRIES)
                                   if number not in used)
                entry.position = position
                entry.created = self.cycle
        self.mark_writes()

    def mark_writes(self):
        for macro in (0, 1):
            oldest = next((entry for entry in self.mark_buffer
                           if entry.way >> 1 == macro and entry.lines), None)
            if oldest is None or macro == self.allocation_macro:
                continue
            if (oldest.created == self.cycle - 1 and oldest.position == 2
                    and oldest.number == model.MARK_BUFFER_ENTRIES - 1):
                self.entry7_writes.append(self.edge)
                if self.late_entry7:
                    continue
            self.write_prefetch.append((oldest.set, oldest.way, oldest.lines, False))
            oldest.lines = 0


def run_numbered(lines, operations, late_entry7):
    core = MarkEntries(late_entry7)
    pending = collections.deque(model.config_transfers(lines, operations, DELAYS[0]))
    for line in lines:
        core.step(line)
        while pending and pending[0][0] < core.edge:
            core.receive_config(pending.popleft()[1])
    return core


ENTRY7_LONG = (1, 2, 3, 4)
ENTRY7_SHORT = (5, 6, 7, 8)
ENTRY7_TAIL = (57, 58, 59, 60)
ENTRY7_MEDIUM = (37, 38, 39, 32)
ENTRY7_PREFILLED = tuple(range(40, 56))

# region number, set and offset of each lookup, one every two cycles, in an order found by a search
# over such fills; new regions of sets 40 to 55 land in ways 2 and 3, the other macro
ENTRY7_TOUCHES = (
    (1, 40, 4), (1, 40, 9), (2, 0, 32), (3, 21, 7), (4, 40, 1), (5, 22, 4), (6, 23, 60), (7, 24, 39),
    (1, 40, 6), (8, 25, 57), (4, 40, 4), (9, 26, 5), (10, 27, 3), (11, 28, 7), (12, 29, 3),
    (9, 26, 3), (13, 30, 3), (14, 31, 14), (15, 32, 7), (16, 33, 59), (4, 40, 1), (17, 34, 60),
    (18, 35, 1), (19, 36, 6), (20, 37, 57), (21, 38, 37), (22, 39, 3), (23, 56, 60), (24, 41, 3),
    (25, 57, 3), (26, 41, 37), (27, 42, 10), (28, 58, 7), (29, 59, 57), (30, 60, 63), (31, 42, 39),
    (32, 61, 7), (33, 62, 3), (27, 42, 10), (34, 43, 10), (27, 42, 2), (35, 43, 11), (36, 63, 4),
    (37, 0, 8), (27, 42, 8), (38, 21, 2), (39, 22, 4), (40, 44, 14))


def entry7_fill(stimulus, operations, start):
    """From a core reset at `start`: one-line patterns whose chains run four, one and two steps, two
    regions in each of sets 40 to 55, then the lookups of ENTRY7_TOUCHES."""
    stimulus.reset(start, POWER_UP_LINES)
    edge = start + 320
    set_index = 1
    for firsts, touches in ((ENTRY7_LONG, lambda first: range(first, 56, 8)),
                            (ENTRY7_SHORT, lambda first: (first, first + 8, first + 16)),
                            (ENTRY7_TAIL, lambda first: (first, min(first + 4, 63))),
                            (ENTRY7_MEDIUM, lambda first: (first, first + 8, first + 16, first + 24))):
        for first in firsts:
            edge = train_in_set(stimulus, edge + 100, set_index,
                                [0x7200 + 16 * set_index + number for number in range(5)],
                                tuple(touches(first)), gap=4, spacing=20)
            set_index += 1
    operations.write(edge + 100, THRESHOLDS, thresholds(pf=1, l2=8, la=1, depth=4))
    edge += 400
    for number, set_index in enumerate(ENTRY7_PREFILLED):
        stimulus.records(edge + 4 * number, [address(0x79000 + 2 * number, set_index, 63),
                                             address(0x79001 + 2 * number, set_index, 63)], gap=2)
    edge += 4 * len(ENTRY7_PREFILLED) + 400
    edge += (edge - start) % 2
    for slot, (number, set_index, offset) in enumerate(ENTRY7_TOUCHES):
        stimulus.train(edge + 2 * slot, address(0x30000 + number, set_index, offset))
    return edge + 2 * len(ENTRY7_TOUCHES) + 150


def check_entry7(lines, operations):
    """The fill must give the second chain word entry 7 while its macro has no older entry, and a
    write of that entry one cycle late must change the requests."""
    design = run_numbered(lines, operations, False)
    late = run_numbered(lines, operations, True)
    if not design.entry7_writes:
        raise RuntimeError("stall case: no second chain word takes entry 7 with its macro idle")
    if (late.requests, late.counters) == (design.requests, design.counters):
        raise RuntimeError("stall case: a late write of entry 7 at edge %s changes no request"
                           % design.entry7_writes)


def meeting_steps(stimulus, edge, tag):
    """A lookup and three chain steps whose words meet in one cycle, because a chain ahead of them
    on bank 1 delays the oldest step. Gives the next edge, the start records and the edge that
    ends the meeting cycle."""
    regions = [address(tag + number, set_index)
               for number, set_index in enumerate((20, 21, 22, 23, 25))]
    ahead, oldest, middle, youngest, lookup = regions

    # the earlier lines of two chains, in an order whose windows match no trained pattern
    held = [oldest + offset for offset in (8, 9, 16, 17, 24, 25)]
    held += [youngest + offset for offset in (8, 11, 18, 19)]
    edge = stimulus.records(edge, held, gap=4) + 160
    edge += edge % 2
    starts = [ahead + 1, oldest + 1, middle + 2, youngest + 3, lookup]
    return stimulus.records(edge, starts, gap=2), starts, edge + 14


def feedback_run(stimulus, start, targets, count, gap=1):
    """`count` feedback records from `start`, `gap` apart, cycling through (address, used) targets."""
    edge = start
    for number in range(count):
        line_address, used = targets[number % len(targets)]
        stimulus.feedback(edge, line_address, used)
        edge += gap
    return edge


def fill_set(stimulus, start, tag, set_index, count, core=2):
    """`count` regions of `set_index` from `start`, 4 apart, each touching line 62."""
    regions = [address(tag + number, set_index, 62) for number in range(count)]
    return stimulus.records(start, regions, gap=4, core=core)


UNREQUESTED = address(0x5B000, 22, 30)


def probe_round(stimulus, edge, tag, sets, touches, targets, gap=4, balance=0):
    """Fresh regions of `sets` touched at `touches`, then feedback for each (offset, used) target
    of every region, and abs(`balance`) records for a line that is never requested, used when
    `balance` is positive."""
    regions = [address(tag + number, set_index) for number, set_index in enumerate(sets)]
    for region in regions:
        edge = stimulus.records(edge, [region + offset for offset in touches], gap=2)
    records = [(region + offset, used) for region in regions for offset, used in targets]
    edge = feedback_run(stimulus, edge + 60, records, len(records), gap=gap)
    if balance:
        edge = feedback_run(stimulus, edge, [(UNREQUESTED, int(balance > 0))], abs(balance), gap=2)
    return edge + 20


def count_boundaries(stimulus, edge):
    """Counts moved across 95 and 96 by single matches, each shown by the chain that a probe in
    an unsampled set makes or does not make."""
    tag = 0x5D000
    probes = []
    unsampled = [set_index for set_index in range(19, 64) if set_index % 8]

    def region(set_index):
        nonlocal tag
        tag += 1
        return address(tag, set_index)

    def probe(edge, offset, line, shown):
        base = address(0x5E000 + len(probes), unsampled[len(probes)])
        probes.append((base + line, shown))
        stimulus.train(edge, base + offset)
        return edge + 100

    # offset 1 predicts lines 2 to 9 and chains through offset 9 to line 17, and offset 32
    # predicts lines 33 to 40 and chains through offsets 40 and 48 to line 56
    shape = tuple(range(1, 18)) + tuple(range(32, 57))
    edge = train_in_set(stimulus, edge, 13, [0x5300 + number for number in range(8)], shape,
                        gap=4, spacing=60)
    edge += 200

    # offsets 1, 32 and 40 come down from 128 to 96 with lines of sets 0 and 8
    for trigger, lines in ((1, range(2, 10)), (32, range(33, 49))):
        targets = [(offset, 0) for offset in lines]
        for _ in range(2):
            edge = probe_round(stimulus, edge, tag, (0, 8), (trigger,), targets,
                               balance=2 * len(targets))
            tag += 2

    # rows 20 and 24: a match clears both valid flops, the next sample sets them again, and its
    # match takes offset 16 from 95 to 96
    for used in ((1, 0), (None, 1)):
        base = region(16)
        edge = stimulus.records(edge, [base + 16], gap=2) + 40
        for offset, value in zip((20, 24), used):
            if value is not None:
                stimulus.feedback(edge, base + offset, value)
            edge += 4
        edge += 40
    edge = probe(edge, 16, 28, True)

    # line 24 is held in the output register with chain line 28 of another pattern behind it,
    # and its unused feedback takes offset 16 back to 95
    edge += edge % 2
    held = region(32)
    held_edge = edge
    stimulus.train(edge, held + 16)
    stimulus.ready(edge + 10, edge + 24, 0)
    stimulus.feedback(edge + 60, held + 24, 0)
    edge = probe(edge + 120, 16, 28, False)

    # four matches a cycle apart, three of them queued behind the first: offset 32 to 97, offset
    # 16 to 96 and offset 40 to 95
    first = region(0)
    second = region(16)
    edge = stimulus.records(edge, [first + 32, second + 16], gap=2) + 60
    targets = [(first + 49, 1), (first + 33, 1), (second + 20, 1), (first + 41, 0)]
    edge = feedback_run(stimulus, edge, targets, len(targets)) + 60
    edge = probe(edge, 16, 28, True)
    edge = probe(edge, 32, 49, False)

    # two matches on one row in turn, for rows 48 and 112 (offset 40 up to 96 and back to 95),
    # rows 33 and 97 (offset 32 from 97 down to 95, up to 96 and down to 95) and rows 2 and 66
    # (offset 1 down to 95 and back to 96 twice)
    steps = ((32, 48, 49, ((0, 1), (16, 0), (8, 1), (24, 0))),
             (32, 33, 41, ((0, 0), (16, 0), (8, 1), (24, 0))),
             (1, 2, 10, ((0, 0), (16, 1), (8, 0), (24, 1))))
    for trigger, line, shown_line, pairs in steps:
        for number, (set_index, used) in enumerate(pairs):
            base = region(set_index)
            stimulus.train(edge, base + trigger)
            stimulus.feedback(edge + 60, base + line, used)
            edge += 100
            if number % 2:
                edge = probe(edge, trigger, shown_line, used == 1)

    def check(result):
        taken = {request[1]: request[0] for request in result.requests}
        if (taken.get(held + 20) != held_edge + 9 or taken.get(held + 24) != held_edge + 24
                or taken.get(held + 28) != held_edge + 25):
            raise RuntimeError("feedback case: line 24 is not held with line 28 behind it")
        requests = set(taken)
        shown = [line in requests for line, _ in probes]
        if shown != [expected for _, expected in probes]:
            raise RuntimeError("feedback case: boundary probes show %s" % shown)
        words = result.pattern_word
        counts = [words[model.pattern_index(window, offset)][2]
                  for window, offset in ((0x80, 1), (0x80, 16), (0x80, 32), (0xFF, 40))]
        if counts != [96, 96, 95, 95]:
            raise RuntimeError("feedback case: boundary counts end at %s" % counts)

    return edge, check


def case_feedback(rng):
    stimulus = Stimulus()
    operations = Operations()
    operations.write(80, SWEEP, 0)
    operations.write(160, FILTER, filter_value(drop_rate=0))

    # offset 0 predicts lines 1 to 8 and chains to offset 8, which predicts lines 9 to 16; the
    # trigger at offset 16 predicts lines 20 and 24 and chains to line 28
    edge = train_in_set(stimulus, 480, 5, [0x5000 + number for number in range(8)], range(17),
                        gap=4, spacing=60)
    edge = train_in_set(stimulus, edge, 3, [0x5100 + number for number in range(8)],
                        (16, 20, 24, 28), gap=4, spacing=60)

    # the pattern at offset 19 of lines 16 to 19 is the trigger that the access bitmap would name
    edge = train_in_set(stimulus, edge, 6, [0x5200 + number for number in range(5)],
                        (16, 17, 18, 19), gap=4, spacing=60)
    edge += 200

    # count of offset 0 up to 255 with lines of sets 0 and 8; one round at a record a cycle
    # overflows the count update queue
    first = range(1, 9)
    second = range(9, 17)
    tag = 0x5A000
    for number in range(9):
        targets = [(offset, 1) for offset in first] + [(offset, 1) for offset in second]
        edge = probe_round(stimulus, edge, tag, (0, 8), (0,), targets,
                           gap=1 if number == 2 else 4, balance=-32)
        tag += 2

    # down through grades 3 and 2; the chain to offset 8 keeps lines 9 to 16 coming
    def down(edge, tag, rounds):
        targets = [(offset, 0) for offset in first] + [(offset, 1) for offset in second]
        for _ in range(rounds):
            edge = probe_round(stimulus, edge, tag, (0, 8), (0,), targets)
            tag += 2
        return edge, tag

    edge, tag = down(edge, tag, 6)
    edge += 300
    operations.write(edge, FILTER, filter_value(drop_rate=0, global_threshold=200))
    edge, tag = down(edge + 300, tag, 1)
    operations.write(edge + 100, FILTER, filter_value(drop_rate=0))
    edge, tag = down(edge + 400, tag, 3)

    # grade 1: no chain, and some masks dropped
    operations.write(edge + 100, FILTER, filter_value(drop_rate=8))
    edge, tag = down(edge + 400, tag, 1)
    edge = stimulus.records(edge, [address(tag + number, 9 + number) for number in range(4)],
                            gap=6)
    tag += 4
    operations.write(edge + 100, FILTER, filter_value(drop_rate=0))
    edge, tag = down(edge + 400, tag, 2)

    # the same entry from offsets 16, 32 and 48 (windows 84, 88 and 8C) makes 64 sampled
    # requests, whose unused feedback takes the count to 0
    touches = (0, 11, 16, 28, 32, 43, 44, 48)
    targets = [(base + offset, 0) for base in (0, 16, 32, 48) for offset in first]
    edge = probe_round(stimulus, edge, tag, (32, 40), touches, targets, balance=64)
    tag += 2
    edge = stimulus.records(edge, [address(tag + number, 16 + number) for number in range(2)],
                            gap=6)
    tag += 2
    edge += 200

    # offset 16 comes down to 104 with lines 20 and 24 of sets 8 and 16
    tag = 0x5C000
    for _ in range(6):
        edge = probe_round(stimulus, edge, tag, (8, 16), (16,), [(20, 0), (24, 0)], balance=4)
        tag += 2

    # to 100 with lines of sets 8 and 24, which share sampler rows; the feedback for line 20 of
    # set 8 matches in the cycle that writes line 20 of set 24 to the row
    edge += edge % 2
    shared = address(tag, 8)
    rewriting = address(tag + 1, 24)
    rewriting_edge = edge + 60
    stimulus.train(edge, shared + 16)
    stimulus.feedback(edge + 30, shared + 24, 0)
    stimulus.train(rewriting_edge, rewriting + 16)
    stimulus.feedback(rewriting_edge + 7, shared + 20, 0)
    targets = [(rewriting + 20, 0), (rewriting + 24, 0)]
    edge = feedback_run(stimulus, rewriting_edge + 60, targets, 2, gap=4) + 40
    tag += 2

    # to 98 with feedback after the region is evicted
    evicted = address(tag, 8)
    stimulus.train(edge, evicted + 16)
    edge = stimulus.records(edge + 60, [address(tag + 1 + number, 8, 40) for number in range(4)],
                            gap=4)
    edge = feedback_run(stimulus, edge + 60, [(evicted + 20, 0), (evicted + 24, 0)], 2, gap=4)
    tag += 5

    # to 96 with feedback for line 20 looked up in the cycle after the request is taken
    edge += 100 + edge % 2
    forwarded = address(tag, 0)
    forwarded_edge = edge
    stimulus.train(edge, forwarded + 16)
    stimulus.feedback(edge + 8, forwarded + 20, 0)
    stimulus.feedback(edge + 40, forwarded + 24, 0)
    edge += 100
    tag += 1

    # to 95 with the trigger at line 16 and lines 17 to 20 accessed before the feedback, which
    # then comes twice; feedback for an unsampled set changes no count
    trigger = address(tag, 8)
    edge = stimulus.records(edge, [trigger + 16], gap=2)
    edge = stimulus.records(edge + 40, [trigger + offset for offset in range(17, 21)], gap=2)
    edge = feedback_run(stimulus, edge + 40, [(trigger + 20, 0), (trigger + 20, 1)], 2, gap=6)
    unsampled = address(tag + 1, 9)
    stimulus.train(edge + 20, unsampled + 16)
    edge = feedback_run(stimulus, edge + 80, [(unsampled + 20, 1)], 1)

    # at grade 1 a lookup of offset 16 requests lines 20 and 24, and no chain adds line 28
    probe = address(tag + 2, 10)
    stimulus.train(edge + 60, probe + 16)
    edge += 300

    # a region is pushed to the trainer one cycle before the head region leaves it; an earlier
    # region of the head's shape trained its patterns, so the head is walked by updates
    edge += 300
    head = tuple(range(0, 30, 2))
    pushed = (40, 43, 47)
    stimulus.records(edge, [address(0x5F000, 16, offset) for offset in head], gap=2)
    fill_set(stimulus, edge + 100, 0x5F010, 16, 4)
    stimulus.records(edge + 300, [address(0x5F001, 14, offset) for offset in head], gap=2)
    stimulus.records(edge + 340, [address(0x5F002, 15, offset) for offset in pushed], gap=4,
                     core=1)
    fill_set(stimulus, edge + 400, 0x5F020, 14, 3)
    fill_set(stimulus, edge + 402, 0x5F030, 15, 3)
    stimulus.train(edge + 600, address(0x5F040, 14, 62), core=3)
    stimulus.train(edge + 642, address(0x5F041, 15, 62), core=3)

    # a second region of the pushed shape, then a lookup at offset 43 that needs both trainings
    stimulus.records(edge + 700, [address(0x5F003, 17, offset) for offset in pushed], gap=4)
    fill_set(stimulus, edge + 720, 0x5F050, 17, 4)
    pushed_probe = address(0x5F004, 18)
    stimulus.records(edge + 1000, [pushed_probe + 40, pushed_probe + 43], gap=20)

    edge += 1300
    edge, boundary_check = count_boundaries(stimulus, edge)
    stimulus.line(edge)

    def check(lines, result):
        events = result.events
        counters = result.counters
        for number in (model.REWRITES_DROPPED, model.MASKS_FILTERED):
            if not counters[number]:
                raise RuntimeError("feedback case: %s is 0" % model.COUNTER_NAMES[number])
        for name in ("filtered_grade0", "filtered_grade1", "word_grade3", "grade2_as_grade1",
                     "count_held_at_0", "count_held_at_255", "sampler_read_forwarded",
                     "sampler_match_rewritten"):
            if not events[name]:
                raise RuntimeError("feedback case: no %s" % name)
        words = result.pattern_word
        expected = ((0x200, 0), (model.pattern_index(0xF0, 19), 128))
        for index, count in expected:
            if words[index][2] != count:
                raise RuntimeError("feedback case: pattern %03x ends at count %d"
                                   % (index, words[index][2]))
        requests = {request[1]: request[0] for request in result.requests}
        if requests.get(rewriting + 20) != rewriting_edge + 9:
            raise RuntimeError("feedback case: line 20 of set 24 is not taken in the cycle "
                               "before the feedback lookup for set 8")
        if requests.get(forwarded + 20) != forwarded_edge + 9:
            raise RuntimeError("feedback case: line 20 of the forwarded request is not taken "
                               "in the cycle before its feedback lookup")
        if not any(settle[2] == 8 and settle[4] == 1 << 16 for settle in result.settles):
            raise RuntimeError("feedback case: the sampled region is not evicted")
        if (trigger + 28 not in requests or probe + 24 not in requests
                or probe + 28 in requests):
            raise RuntimeError("feedback case: the grade of offset 16 does not show in requests")
        if pushed_probe + 47 not in requests:
            raise RuntimeError("feedback case: a probe of the trained patterns has no request")
        boundary_check(result)
        return ""

    return stimulus, operations, check


def traffic_block(stimulus, rng, start, count, sets, tags, patterns, cores=(0, 1, 2, 3), gap=2,
                  hit_rate=0.3):
    programs = [CoreProgram(rng, core, sets, tags, patterns, hit_rate=hit_rate) for core in cores]
    records = [programs[number % len(programs)].next() for number in range(count)]
    return stimulus.records(start, records, gap=gap), records


def case_apb(rng):
    stimulus = Stimulus()
    operations = Operations()

    # defaults while the core is still in reset
    operations.read(100, STATUS, 0x3)
    for number, register in enumerate(model.CONFIG_REGISTERS):
        operations.read(140 + 40 * number, register)
    operations.write(300, SWEEP, 0)
    operations.read(700, STATUS, 0x0)
    operations.read(740, 0x003)

    # traffic with counter reads and error responses
    sets = list(range(32, 48))
    tags = [rng.getrandbits(34) for _ in range(24)]
    edge = train_in_set(stimulus, 800, 31, [0x3100 + number for number in range(8)],
                        tuple(range(40)), gap=2, spacing=60)
    traffic_start = edge
    edge, _ = traffic_block(stimulus, rng, edge, 2400, sets, tags, PATTERNS)
    cycle = traffic_start + 100
    for kind, register in ((model.APB_COUNTER_READ, counter_address(0)),
                           (model.APB_READ_ERROR, 0x014),
                           (model.APB_COUNTER_READ, counter_address(17)),
                           (model.APB_WRITE_ERROR, STATUS),
                           (model.APB_COUNTER_READ, 0x105),
                           (model.APB_READ_ERROR, 0x0FC),
                           (model.APB_WRITE_ERROR, counter_address(3)),
                           (model.APB_READ_ERROR, 0x14C),
                           (model.APB_WRITE_ERROR, 0x020),
                           (model.APB_COUNTER_READ, counter_address(18)),
                           (model.APB_READ_ERROR, 0xFFC),
                           (model.APB_WRITE_ERROR, 0x800),
                           (model.APB_COUNTER_READ, counter_address(11))):
        operations.add(cycle, kind, register, 0xA5A5A5A5 if kind == model.APB_WRITE_ERROR else 0)
        cycle += 120

    # rewriting the current values during traffic changes nothing, back to back
    operations.write(cycle, CTRL, ctrl())
    operations.write(cycle, THRESHOLDS, thresholds())
    operations.read(cycle + 160, THRESHOLDS)
    cycle += 200
    for number in range(0, 19, 3):
        operations.add(cycle, model.APB_COUNTER_READ, counter_address(number))
        cycle += 100

    # counters and readback once the core is quiet
    edge += 400
    for number in (0, 7, 10, 17, 18):
        operations.read(edge, counter_address(number))
        edge += 120
    edge += 100
    operations.write(edge, CTRL, 0xFFFFFFC0 | ctrl(core_enable=0b0101))
    operations.write(edge, THRESHOLDS, 0x0000F7A3)
    operations.write(edge, FILTER, 0xFFFFFFFF)
    operations.write(edge, SWEEP, 0xFFFFF000)
    edge += 200
    for register in model.CONFIG_REGISTERS:
        operations.read(edge, register)
        edge += 40
    operations.read(edge, 0x002)

    # cores 1 and 3 are filtered, no region trains, grade 2 acts as grade 1
    edge += 200
    edge, _ = traffic_block(stimulus, rng, edge, 600, sets, tags, PATTERNS)
    edge += 400
    operations.write(edge, THRESHOLDS, thresholds(pf=1, l2=4, la=2, depth=5))
    operations.write(edge + 80, CTRL, ctrl())
    operations.write(edge + 160, FILTER, filter_value(drop_rate=4, global_threshold=100))
    operations.read(edge + 240, THRESHOLDS)
    edge += 400
    edge, _ = traffic_block(stimulus, rng, edge, 600, sets, tags, PATTERNS)
    edge += 400
    operations.read(edge, counter_address(2))
    operations.read(edge + 120, counter_address(13))

    # counter reads copied while the counter moves in every cycle: one record a cycle from a
    # filtered core, then a full issue queue that drains at one request a cycle
    edge += 300
    operations.write(edge, CTRL, ctrl(core_enable=0b0111))
    edge += 400
    filtered = [(address(0xA7000 + number % 8, 50 + number % 8, number % 64), 3, 0, 0)
                for number in range(360)]
    stimulus.records(edge, filtered, gap=1)
    for offset in (40, 150, 260):
        operations.copy_read(edge + offset, model.TRAIN_FILTERED)
    edge += 600

    stall_start = edge
    edge = train_in_set(stimulus, edge, 31, [0xA7100 + number for number in range(2)],
                        tuple(range(40)), gap=2)
    read_cycle = edge + 60
    operations.copy_read(read_cycle, model.PREFETCHES_ISSUED)
    stimulus.ready(stall_start, model.counter_copy_edge(read_cycle) - 10, 0)
    stimulus.line(edge + 400)
    return stimulus, operations, None


def core_reset_window(stimulus, operations, start, length=300):
    """Core reset in mid-traffic with a counter read waiting as it starts."""
    operations.add(start - 15, model.APB_READ_ANY, counter_address(0))
    stimulus.reset(start, length)
    operations.add(start + 100, model.APB_READ_ERROR, counter_address(7))
    operations.read(start + 160, STATUS, 0x3)
    operations.read(start + 220, CTRL)
    return start + length


def first_records_after_reset(stimulus, release, tag, set_index):
    """Records at the release line and the next two; only the third edge at which rst_n is high
    takes its record."""
    for number in range(3):
        stimulus.train(release + number, address(tag, set_index, number))


def case_reset_core(rng):
    stimulus = Stimulus()
    operations = Operations()
    operations.write(100, CTRL, ctrl(core_enable=0b1101))

    # nine short resets, each released one core cycle later against the APB clock than the one
    # before (118 cycles is thirteen APB cycles and one core cycle), so that for some of them the
    # counter read after the release starts in the first APB cycle that sees it, and the read
    # before them leaves the request toggle high for each reset to clear
    operations.read(400, counter_address(0))
    release = 560
    for _ in range(9):
        stimulus.reset(release - 60, 60)
        operations.add(release + 3, model.APB_READ_ANY, counter_address(7))
        release += 118

    sets = list(range(40, 56))
    tags = [rng.getrandbits(34) for _ in range(20)]
    stream = tuple(range(32))

    # traffic, then a reset after one configuration write
    edge = train_in_set(stimulus, release + 200, 8, [0x8000 + number for number in range(8)],
                        stream, gap=2, spacing=40)
    edge, _ = traffic_block(stimulus, rng, edge, 600, sets, tags, PATTERNS)
    release = core_reset_window(stimulus, operations, edge - 200)
    first_records_after_reset(stimulus, release, 0x8F00, 60)
    operations.write(release + 400, THRESHOLDS, thresholds(pf=1, l2=6))
    operations.read(release + 500, counter_address(0))
    operations.read(release + 620, counter_address(18))

    # core 1 stays filtered after the resend; a reset after two writes
    edge = train_in_set(stimulus, release + 700, 8, [0x8100 + number for number in range(8)],
                        stream, gap=2, spacing=40)
    edge, _ = traffic_block(stimulus, rng, edge, 600, sets, tags, PATTERNS)
    release = core_reset_window(stimulus, operations, edge - 150)
    first_records_after_reset(stimulus, release, 0x8F01, 61)
    operations.write(release + 400, FILTER, filter_value(drop_rate=10))
    operations.add(release + 500, model.APB_COUNTER_READ, counter_address(2))

    edge = train_in_set(stimulus, release + 700, 8, [0x8200 + number for number in range(8)],
                        stream, gap=2, spacing=40)
    edge, _ = traffic_block(stimulus, rng, edge, 600, sets, tags, PATTERNS)
    stimulus.line(edge + 300)

    def check(lines, result):
        if not result.counters[model.TRAIN_FILTERED]:
            raise RuntimeError("reset_core case filters nothing after the resend")
        return ""

    return stimulus, operations, check


def case_reset_apb(rng):
    stimulus = Stimulus(power_up=400)
    operations = Operations()

    # apb released first, then a write while the core is still in reset
    operations.add(30, model.APB_POWER_UP, 0)
    operations.read(30, CTRL)
    operations.write(120, CTRL, ctrl(core_enable=0b0111))
    operations.read(200, STATUS, 0x3)
    operations.read(260, CTRL)

    sets = list(range(8, 24))
    tags = [rng.getrandbits(34) for _ in range(20)]
    stream = tuple(range(32))
    edge = train_in_set(stimulus, 650, 30, [0x9000 + number for number in range(8)], stream,
                        gap=2, spacing=40)
    edge, _ = traffic_block(stimulus, rng, edge, 800, sets, tags, PATTERNS)

    # apb reset in mid-traffic; core 3 is left out until the defaults have arrived
    reset_cycle = edge
    operations.add(reset_cycle, model.APB_RESET, 0, 12)
    operations.read(reset_cycle, CTRL)
    edge, _ = traffic_block(stimulus, rng, edge, 500, sets, tags, PATTERNS, cores=(0, 1, 2))
    operations.add(edge - 300, model.APB_COUNTER_READ, counter_address(17))
    edge, _ = traffic_block(stimulus, rng, edge + 100, 600, sets, tags, PATTERNS)

    # apb reset while a configuration transfer is in flight
    edge += 300
    operations.write(edge, THRESHOLDS, thresholds(pf=3, l2=5))
    operations.add(edge, model.APB_RESET, 0, 20)
    operations.read(edge, THRESHOLDS)
    for number in range(200):
        stimulus.feedback(edge + 3 * number, address(tags[number % 20], sets[number % 16], 20),
                          number % 3 != 0)
    edge += 700
    edge, _ = traffic_block(stimulus, rng, edge, 600, sets, tags, PATTERNS)

    # a single write, then a long apb reset: the core keeps the written value, so core 3 stays
    # filtered until the defaults arrive at the end of the reset
    edge += 300
    operations.write(edge, CTRL, ctrl(core_enable=0b0111))
    edge += 300
    operations.add(edge, model.APB_RESET, 0, 40)
    operations.read(edge, CTRL)
    records = [(address(0x9E00 + number % 7, 50 + number % 5, number % 64), 3, 0, 0)
               for number in range(120)]
    stimulus.records(edge + 20, records, gap=2)
    filtered_tags = {record[0] >> 12 for record in records}
    stimulus.line(edge + 900)

    # the same with two writes, so that the request toggle is high when the apb reset starts
    edge += 1200
    edge, _ = traffic_block(stimulus, rng, edge, 300, sets, tags, PATTERNS)
    edge += 300
    operations.write(edge, CTRL, ctrl(core_enable=0b0111))
    operations.write(edge + 80, CTRL, ctrl(core_enable=0b0111))
    edge += 360
    operations.add(edge, model.APB_RESET, 0, 40)
    operations.read(edge, CTRL)
    records = [(address(0x9F00 + number % 7, 50 + number % 5, number % 64), 3, 0, 0)
               for number in range(120)]
    stimulus.records(edge + 20, records, gap=2)
    filtered_tags |= {record[0] >> 12 for record in records}
    stimulus.line(edge + 900)

    edge = reads_across_reset(stimulus, operations, edge + 1200)
    registers_across_reset(stimulus, rng, operations, edge + 200, sets, tags)

    def check(lines, result):
        if not result.counters[model.TRAIN_FILTERED]:
            raise RuntimeError("reset_apb case filters nothing after power-up")
        if any(request[1] >> 12 in filtered_tags for request in result.requests):
            raise RuntimeError("reset_apb case trains core 3 during the apb reset")

        # the writes across a reset must show in the counts
        kept = [item for item in operations.items if item[1] != model.APB_RESET_WRITE]
        lost = model.run(lines, model.config_transfers(lines, kept, DELAYS[0]))
        if lost.counters[model.TRAIN_FILTERED] >= result.counters[model.TRAIN_FILTERED]:
            raise RuntimeError("reset_apb case filters no more with its writes across a reset")
        return ""

    return stimulus, operations, check


# apb reset length, fall, read in flight, master reset with the block and start of the read after
# the release, or None for a plain counter read that turns the request toggle over; the read in
# flight starts four apb edges after the reset's first edge, so a fall of 3 takes effect at its
# first access cycle, and a fall of 6 at the edge at which its ready rises
RESET_READS = (
    (1, 3, True, False, None),
    None,
    (1, 3, True, False, None),
    (1, 2, True, False, None),
    (1, 4, True, False, None),
    (1, 5, True, False, None),
    (1, 1, True, False, None),
    (4, 0, True, False, None),
    (4, 3, True, False, None),
    (2, 3, True, False, None),
    (3, 5, True, False, None),
    (1, 0, True, False, None),
    (1, 3, True, False, 7),
    (1, 3, True, True, 0),
    None,
    (1, 3, True, True, 0),
    (1, 3, True, True, 1),
    (1, 4, True, True, 0),
    (1, 5, True, True, 0),
    (2, 5, True, True, 0),
    (3, 3, True, True, 0),
    (1, 0, False, True, 0),
    (5, 0, False, True, 2),
    (2, 6, True, False, None),
    (3, 6, True, False, None),
    (5, 6, True, False, None),
    (4, 6, True, True, 0),
    (2, 6, True, True, None),
)

# apb reset length, master reset with the block, the register access in flight with its register
# and data, and the core that a write filters; the access starts as a read in flight does, and the
# reset takes effect at its first access cycle, where its ready rises
REGISTER_RESETS = (
    (4, False, model.APB_RESET_READ, STATUS, status(config_busy=1), None),
    (3, True, model.APB_RESET_WRITE, CTRL, ctrl(core_enable=0b1011), None),
    (2, False, model.APB_RESET_WRITE, CTRL, ctrl(core_enable=0b0111), 3),
    (5, False, model.APB_RESET_READ, CTRL, None, None),
    (5, False, model.APB_RESET_WRITE, CTRL, ctrl(core_enable=0b1011), 2),
)


def clear_cycle(edge, timing):
    """First cycle from `edge` whose apb edges keep clear of the core edges."""
    while True:
        try:
            timing(edge)
            return edge
        except (ValueError, RuntimeError):
            edge += 1


def reads_across_reset(stimulus, operations, edge):
    """Counter reads that meet an apb reset alone, over feedback in every cycle, so that the count
    of each copy differs from that of a copy for any other request."""
    start = edge
    for entry in RESET_READS:
        if entry is None:
            edge = clear_cycle(edge, lambda cycle: model.counter_copy_edge(cycle))
            operations.copy_read(edge, model.FB_ACCEPTED)
            edge += 100
            continue
        length, fall, in_flight, master_reset, gap = entry
        plan = model.reset_plan_data(length, fall, in_flight, master_reset, gap)
        numbers = [model.FB_ACCEPTED] * in_flight + [model.FB_USED] * (gap is not None)
        edge = clear_cycle(edge, lambda cycle: reset_read_copies("", [
            (cycle, model.APB_RESET, 0, plan)] + [(cycle, model.APB_RESET_READ,
                                                   counter_address(number), AT_RESET_COPY)
                                                  for number in numbers]))
        operations.reset_reads(edge, plan, numbers)
        edge += operation_cycles(model.APB_RESET, 0, plan) + 20
    for number, cycle in enumerate(range(start - 100, edge + 100)):
        stimulus.feedback(cycle, address(0xB700 + number % 5, number % 64, number % 64),
                          number % 3 != 0)
    return edge + 100


def registers_across_reset(stimulus, rng, operations, edge, sets, tags):
    """Register accesses that meet an apb reset alone, each read back after the release. A write
    that lands is followed by records of the core that it filters, and a read of the filtered count."""
    fall = model.APB_READ_LEAD - 1
    for length, master_reset, kind, register, data, core in REGISTER_RESETS:
        plan = model.reset_plan_data(length, fall, True, master_reset, register=True)
        operations.reset_register(edge, plan, kind, register, data)
        edge += operation_cycles(model.APB_RESET, 0, plan)
        operations.read(edge, CTRL)
        edge += 100

        # the records start once the write has reached the core at either crossing delay
        if core is not None:
            edge += max(DELAYS)
            edge, _ = traffic_block(stimulus, rng, edge, 100, sets, tags, PATTERNS, cores=(core,))
            operations.read(edge + 50, counter_address(model.TRAIN_FILTERED))
            edge += 400
    stimulus.line(edge)
    return edge


def lull(operations, edge, writes):
    """Configuration writes between two traffic phases."""
    edge += 150
    for number, (register, value) in enumerate(writes):
        operations.write(edge + 80 * number, register, value)
    return edge + 80 * len(writes) + 250


def case_config(rng):
    stimulus = Stimulus()
    operations = Operations()

    sets = list(range(16, 40))
    tags = [rng.getrandbits(34) for _ in range(30)]
    stream = tuple(range(32))
    blocks = PATTERNS[4]

    def phase(edge, count, feedback_rate=0.1, used_rate=0.8):
        start = edge
        edge, records = traffic_block(stimulus, rng, edge, count, sets, tags, PATTERNS,
                                      hit_rate=0.5)
        useful_feedback(stimulus, rng, records, start, edge, feedback_rate, used_rate)
        return edge

    edge = train_in_set(stimulus, 500, 8, [0xC000 + number for number in range(8)], stream,
                        gap=2, spacing=40)
    edge = train_in_set(stimulus, edge, 9, [0xC100 + number for number in range(8)], blocks,
                        gap=2, spacing=40)
    edge = phase(edge, 800)

    edge = lull(operations, edge, [(THRESHOLDS, thresholds(pf=1, l2=3, la=2, depth=2))])
    edge = phase(edge, 800)
    edge = lull(operations, edge, [(FILTER, filter_value(drop_rate=15, global_threshold=200,
                                                         train_min_count=4))])
    edge = phase(edge, 800, feedback_rate=0.3, used_rate=0.1)
    edge = lull(operations, edge, [(CTRL, ctrl(core_enable=0b1010, train_on_hits=0))])
    edge = phase(edge, 800)
    edge = lull(operations, edge, [(CTRL, ctrl(enable=0))])
    edge = phase(edge, 300, feedback_rate=0.3)
    edge = lull(operations, edge, [(CTRL, ctrl()), (THRESHOLDS, thresholds(depth=0)),
                                   (FILTER, filter_value(drop_rate=0, global_threshold=0,
                                                         train_min_count=1))])
    edge = phase(edge, 800)
    edge = lull(operations, edge, [(THRESHOLDS, thresholds(pf=4, l2=12, la=3, depth=6))])
    edge = phase(edge, 800)
    stimulus.line(edge + 300)
    return stimulus, operations, None


def unit_start(edge, release=POWER_UP_LINES):
    """First edge from `edge` on whose cycle starts a time unit."""
    cycle = edge - release - 1
    return edge + (-cycle) % 64


def mark_race(stimulus, edge, training_set, probe_set, tag):
    """Line 20 of a region, then line 12 two cycles later, whose first chain step predicts line 24
    again after the mark of the first mask has been written and freed."""
    edge = train_in_set(stimulus, edge, training_set, [tag + number for number in range(8)],
                        (12, 20, 24), gap=4, spacing=60)
    edge += 300 + edge % 2
    region = address(tag + 8, probe_set)
    stimulus.records(edge, [region + 20, region + 12], gap=2)

    def check(result):
        requests = [request[:2] for request in result.requests if request[1] >> 6 == region >> 6]
        if requests != [(edge + 9, region + 24)]:
            raise RuntimeError("mark race: requests %s" % requests)

    return edge + 100, check


def case_streams(rng):
    stimulus = Stimulus()
    operations = Operations()
    operations.write(100, THRESHOLDS, thresholds(pf=1, l2=3, la=2))

    stream = tuple(range(64))
    edge = train_in_set(stimulus, 480, 20, [0xE000 + number for number in range(7)], stream,
                        gap=2, spacing=260)

    # a region first touched at offset 5 predicts lines 7, 9, 12 and 13, the window of the
    # lookahead step at offset 13
    shape = (5, 7, 9, 12, 13)
    edge = train_in_set(stimulus, edge, 21, [0xE080 + number for number in range(6)], shape,
                        gap=2, spacing=40)

    # one stream at the sustained rate reaches depth four
    edge += 300
    edge = stimulus.records(edge, region_touches(0xE100, 30, stream), gap=2)

    # two cores touch each line six cycles apart, then two cycles apart
    edge += 300
    for spacing, tag, set_index in ((6, 0xE200, 31), (2, 0xE201, 32)):
        for offset in stream:
            stimulus.train(edge + 4 * offset, address(tag, set_index, offset), core=0)
            stimulus.train(edge + 4 * offset + spacing, address(tag, set_index, offset), core=1)
        edge += 4 * len(stream) + 300

    # two streams in ways 0 and 1 of one set share a prefetched-bitmap macro
    edge = stimulus.records(edge, interleave(region_touches(0xE300, 33, stream, core=2),
                                             region_touches(0xE301, 33, stream, core=3)), gap=2)

    # a row is reallocated while its marks wait: all ages are equal, so way 0 is the victim
    edge = unit_start(edge + 300)
    first = region_touches(0xE400, 34, range(12), core=0)
    second = region_touches(0xE401, 34, range(12), core=1)
    records = [first[0], second[0]]
    records += region_touches(0xE402, 34, [40]) + region_touches(0xE403, 34, [40])
    records += interleave(first[1:], second[1:])
    records += region_touches(0xE404, 34, [0])
    edge = stimulus.records(edge, records, gap=2)

    # four cores streaming at once
    edge += 300
    streams = [region_touches(0xE500 + core, 36 + core, stream, core=core) for core in range(4)]
    edge = stimulus.records(edge, interleave(*streams), gap=2)

    # three streams keep up to three chains in flight while fresh regions start theirs at offset 5
    edge += 300
    streams = [region_touches(0xE600 + core, 40 + core, stream, core=core) for core in range(3)]
    fresh = [(address(0xE700 + number, 44 + number, 5), 3, 0, 0) for number in range(16)]
    edge = stimulus.records(edge, interleave(*streams, fresh), gap=2)

    # a chain mask formed after the mark of the same line has been written and freed
    edge, race_check = mark_race(stimulus, edge + 300, 1, 2, 0xE800)
    stimulus.line(edge + 300)

    def check(lines, result):
        events = result.events
        for name in ("mark_killed", "chain_step4_end"):
            if not events[name]:
                raise RuntimeError("streams case: no %s" % name)
        race_check(result)
        return ""

    return stimulus, operations, check


def sweep_slot(set_index, round_number, release=POWER_UP_LINES):
    """Core cycle, as an edge-numbered cycle, of the sweep tag read of `set_index`."""
    return release + 1 + 16 * (64 * round_number + set_index) + 15


def case_idle(rng):
    stimulus = Stimulus()
    operations = Operations()
    timeout = 8
    operations.write(100, SWEEP, timeout)

    unique = (2, 5, 11, 13, 19, 22, 30)

    # a few regions, touched again and again, keep the trainer free
    sets = list(range(0, 8))
    tags = [rng.getrandbits(34) for _ in range(2)]

    # background traffic on other sets for the whole case
    start = 480
    count = 5600
    programs = [CoreProgram(rng, core, sets, tags, PATTERNS) for core in range(4)]
    background = [programs[number % 4].next() for number in range(count)]
    end = start + 2 * count

    # the idle regions and the raced region
    first_idle = 700
    race_slot = sweep_slot(43, 3)
    race_edge = race_slot - 2
    reserved = {}
    for number, set_index in enumerate((40, 41)):
        for position, offset in enumerate(unique):
            reserved[first_idle + 40 * number + 4 * position] = (
                address(0xF000 + number, set_index, offset), 0, 0, 0)
    for position, offset in enumerate(unique):
        reserved[race_slot - 1000 + 4 * position] = (address(0xF100, 43, offset), 1, 0, 0)
    reserved[race_edge] = (address(0xF100, 43, 40), 1, 0, 0)
    probe_edge = 4000
    for position, offset in enumerate(unique):
        reserved[probe_edge + 4 * position] = (address(0xF200, 42, offset), 2, 0, 0)

    # a region whose only line is touched twice settles with one access bit and trains one pair
    reserved[1500] = (address(0xF300, 44, 9), 3, 0, 0)
    reserved[1504] = (address(0xF300, 44, 9), 3, 1, 0)

    # one record every second cycle, so the raced record meets an empty fifo
    records = iter(background)
    for edge in range(start, end, 2):
        stimulus.train(edge, *reserved.get(edge, next(records)))
    useful_feedback(stimulus, rng, background, start, end, 0.15, 0.8)
    stimulus.line(end + 300)

    def check(lines, result):
        bound = (timeout + 2) * 64 + 1024 + 8
        last_touch = first_idle + 40 + 4 * len(unique)
        idle = [settle for settle in result.settles if settle[1] == "idle" and settle[2] in (40, 41)
                and settle[0] < probe_edge]
        if len(idle) != 2 or max(settle[0] for settle in idle) - last_touch > bound:
            raise RuntimeError("idle case: regions do not settle within %d cycles" % bound)
        raced = [settle for settle in result.settles if settle[2] == 43 and settle[1] == "idle"
                 and settle[4] >> 40 & 1]
        if not raced or not result.events["lookup_killed"]:
            raise RuntimeError("idle case: the raced region does not settle with its access")
        probe_region = address(0xF200, 42) >> 6
        if not any(request[1] >> 6 == probe_region for request in result.requests):
            raise RuntimeError("idle case: the idle regions trained nothing")
        if not any(settle[2] == 44 and settle[4] == 1 << 9 for settle in result.settles):
            raise RuntimeError("idle case: the one-line region does not settle")
        return "idle settles at %s" % [settle[0] for settle in idle]

    return stimulus, operations, check


def random_pattern(rng):
    shape = rng.random()
    if shape < 0.3:
        first = rng.randrange(0, 40)
        return tuple(range(first, min(64, first + rng.randint(8, 40))))
    if shape < 0.5:
        stride = rng.choice((2, 3, 4, 8))
        first = rng.randrange(stride)
        return tuple(range(first, 64, stride))
    return tuple(sorted(rng.sample(range(64), rng.randint(3, 24))))


def random_writes(rng):
    writes = []
    if rng.random() < 0.6:
        writes.append((THRESHOLDS, thresholds(pf=rng.randint(1, 3), l2=rng.randint(3, 10),
                                              la=rng.randint(1, 5), depth=rng.randint(0, 7))))
    if rng.random() < 0.5:
        writes.append((CTRL, ctrl(core_enable=rng.randint(1, 15),
                                  train_on_hits=rng.randint(0, 1))))
    if rng.random() < 0.4:
        writes.append((FILTER, filter_value(drop_rate=rng.randint(0, 15),
                                            global_threshold=rng.randint(0, 200))))
    return writes or [(CTRL, ctrl())]


def case_random(rng):
    stimulus = Stimulus()
    operations = Operations()
    for number, (register, value) in enumerate(random_writes(rng)):
        operations.write(80 + 80 * number, register, value)

    sets = rng.sample(range(64), 20)
    tags = [rng.getrandbits(34) for _ in range(16)]
    patterns = [random_pattern(rng) for _ in range(6)] + list(PATTERNS[:3])
    edge = 480
    for number in range(3):
        edge = train_in_set(stimulus, edge, sets[number], [rng.getrandbits(34) for _ in range(8)],
                            patterns[number], gap=2, spacing=40)

    # the pairs at offset 11 of these shapes have indices 355 and 291, equal in the low five bits,
    # and only they predict line 19
    spare = [set_index for set_index in range(64) if set_index not in sets]
    shapes = ((5, 7, 9, 10, 11, 19), (5, 7, 8, 9, 10, 11, 19))
    for number, shape in enumerate(shapes):
        edge = train_in_set(stimulus, edge, spare[number],
                            [0x9A00 + 8 * number + tag for tag in range(8)], shape,
                            gap=2, spacing=40)

    segment = 0
    core_reset_at = 7
    apb_reset_at = 11
    traffic_end = edge + 17700
    while edge < traffic_end:
        segment += 1
        kind = rng.choice(("sustained", "sustained", "burst", "sparse", "stall", "storm"))
        start = edge
        if kind == "burst":
            count = rng.randint(10, 40)
            edge, records = traffic_block(stimulus, rng, edge, count, sets, tags, patterns, gap=1)
            edge += 2 * count
        elif kind == "sparse":
            records = []
            programs = [CoreProgram(rng, core, sets, tags, patterns) for core in range(4)]
            for number in range(rng.randint(50, 150)):
                record = programs[number % 4].next()
                stimulus.train(edge, *record)
                records.append(record)
                edge += rng.randint(2, 20)
        else:
            edge, records = traffic_block(stimulus, rng, edge, rng.randint(200, 700), sets, tags,
                                          patterns)
        if kind == "stall":
            stall = rng.randint(start, edge)
            stimulus.ready(stall, stall + rng.randint(60, 300), 0)
        if kind == "storm":
            storm = rng.randint(start, edge)
            for cycle in range(storm, storm + rng.randint(50, 200)):
                source = rng.choice(records)[0]
                stimulus.feedback(cycle, source ^ rng.randint(1, 15), rng.randint(0, 1))
        else:
            useful_feedback(stimulus, rng, records, start, edge, 0.15, rng.random())
        ready_gaps(stimulus, rng, start, edge, 300, (2, 30))
        if rng.random() < 0.5:
            operations.add(rng.randint(start, max(start, edge - 200)), model.APB_COUNTER_READ,
                           counter_address(rng.randrange(19)))

        if segment == core_reset_at:
            edge = core_reset_window(stimulus, operations, edge + 20, rng.randint(200, 400))
            edge += 250
        elif segment == apb_reset_at:
            edge += 200
            operations.add(edge, model.APB_RESET, 0, rng.randint(4, 30))
            operations.read(edge, THRESHOLDS)
            edge += 700
        elif rng.random() < 0.4:
            edge = lull(operations, edge, random_writes(rng))
        else:
            edge += rng.randint(0, 60)

    stimulus.line(edge + 300)
    return stimulus, operations, None


CASE_BUILDERS = collections.OrderedDict([
    ("workload", case_workload),
    ("latency", case_latency),
    ("burst", case_burst),
    ("stall", case_stall),
    ("feedback", case_feedback),
    ("apb", case_apb),
    ("reset_core", case_reset_core),
    ("reset_apb", case_reset_apb),
    ("config", case_config),
    ("streams", case_streams),
    ("idle", case_idle),
    ("random", case_random),
])


def build(name):
    rng = random.Random("l2pf-" + name)
    stimulus, operations, check = CASE_BUILDERS[name](rng)
    lines, resolved, result = finish(name, stimulus, operations,
                                     [item[0] for item in operations.items
                                      if item[3] is None and item[2] >= model.REGISTER_COUNTER])
    note = check(lines, result) if check else ""
    return lines, resolved, result, note


def summary(name, lines, result, note):
    records = sum(line[2] for line in lines)
    text = ["%s: %d cycles, %d records, %d requests %s" % (name, len(lines), records,
                                                           len(result.requests), note)]
    text.append("  " + " ".join("%s=%d" % (counter_name, value) for counter_name, value
                                in zip(model.COUNTER_NAMES, result.counters)))
    text.append("  " + " ".join("%s=%d" % item for item in sorted(result.events.items())))
    return "\n".join(text)


# the feedback lookup takes one record a cycle, so nothing is dropped
UNREACHABLE_COUNTERS = ("FB_DROPPED",)

COVERED_EVENTS = ("mark_killed", "chain_killed", "lookup_killed", "mask_dropped_mark",
                  "mask_dropped_fifo", "filtered_grade0", "filtered_grade1", "word_grade0",
                  "word_grade1", "word_grade2", "word_grade3", "grade2_as_grade1",
                  "count_held_at_0", "count_held_at_255", "sampler_read_forwarded",
                  "sampler_match_rewritten", "confidence_halving",
                  "access_count_held_at_127", "chain_step4_end", "expander_wait",
                  "request_held")


def generate(target, names, verbose):
    counters = [0] * len(model.COUNTER_NAMES)
    events = collections.Counter()
    for name in names:
        lines, operations, result, note = build(name)
        write_case(os.path.join(target, name), lines, operations, result)
        # a core reset clears the counters, so the values that reads see count as well
        for seen in [result.counters] + [counted for counted, _ in result.snapshots.values()]:
            counters = [max(total, value) for total, value in zip(counters, seen)]
        events.update(result.events)
        if verbose:
            print(summary(name, lines, result, note))

    # every counter and corner case is reached by some case
    if set(names) == set(CASE_BUILDERS):
        missing = [counter_name for counter_name, value in zip(model.COUNTER_NAMES, counters)
                   if not value and counter_name not in UNREACHABLE_COUNTERS]
        missing += [event for event in COVERED_EVENTS if not events[event]]
        if missing:
            raise RuntimeError("no case reaches %s" % ", ".join(missing))


def check(names):
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch, names, False)
        differences = []
        for name in names:
            for file_name in CASE_FILES:
                committed = os.path.join(CASES_DIR, name, file_name)
                fresh = os.path.join(scratch, name, file_name)
                if not os.path.exists(committed) or not filecmp.cmp(committed, fresh, shallow=False):
                    differences.append(os.path.relpath(committed, ROOT))
    for path in differences:
        print("differs from a fresh generation: %s" % path)
    return 1 if differences else 0


def main():
    parser = argparse.ArgumentParser(description="generate the test cases from the model")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with tests/cases")
    parser.add_argument("--case", action="append", choices=list(CASE_BUILDERS),
                        help="only this case (repeatable)")
    parser.add_argument("--quiet", action="store_true", help="print no summary")
    arguments = parser.parse_args()
    names = arguments.case or list(CASE_BUILDERS)
    if arguments.check:
        return check(names)
    generate(CASES_DIR, names, not arguments.quiet)
    return 0


if __name__ == "__main__":
    sys.exit(main())
