from collections import deque
from dataclasses import dataclass

GROUPS = 1024
COLUMNS = 4 * GROUPS
TAPS = 4
CLASSES = 256
QUEUE_DEPTH = 8
FIFO_DEPTH = 256
LOOP_BLOCK = 16
LOOP_FORWARD = 17
LFSR_SEED = 0xACE1
ENTRY_MAX = 32767
COUNT_MAX = 0xFFFF
COUNTER_MAX = 0xFFFFFFFF

ADDR_THRESH = 0x800
ADDR_K = 0x840
ADDR_TRAIN = 0x844
ADDR_FLAT = 0x848
ADDR_BOUND = 0x900
ADDR_ENABLE = 0x940
ADDR_EVENTS = 0x980
ADDR_MERGE_DROPS = 0x984
ADDR_FIFO_DROPS = 0x988
ADDR_FRAMING = 0x98C
ADDR_LINES = 0x990
ADDR_CLEAR = 0x9FC
ADDR_ID = 0xC00
ADDR_TAP_SEL = 0xC04
ADDR_STATUS = 0xC08
ID_VALUE = 0x57444554

COUNTER_NAMES = {
    ADDR_EVENTS: "events",
    ADDR_MERGE_DROPS: "merge_drops",
    ADDR_FIFO_DROPS: "fifo_drops",
    ADDR_FRAMING: "framing",
    ADDR_LINES: "lines",
}


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class Rules:
    dither: bool = True
    clamp_keeps_update: bool = True
    positive_definite: bool = True


SPEC_RULES = Rules()


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def lfsr_next(lfsr):
    feedback = ((lfsr >> 15) ^ (lfsr >> 13) ^ (lfsr >> 12) ^ (lfsr >> 10)) & 1
    return ((lfsr << 1) & 0xFFFF) | feedback


@dataclass(frozen=True)
class Entry:
    p00: int
    p01: int
    p11: int
    count: int = 0

    @property
    def low_word(self):
        return ((self.p01 & 0xFFFF) << 16) | (self.p00 & 0xFFFF)

    @property
    def high_word(self):
        return ((self.count & 0xFFFF) << 16) | (self.p11 & 0xFFFF)

    @property
    def word(self):
        return (self.high_word << 32) | self.low_word

    @classmethod
    def from_words(cls, low, high):
        return cls(to_signed16(low), to_signed16(low >> 16), to_signed16(high), (high >> 16) & 0xFFFF)


def whiten(entry, d0, d1):
    g0 = entry.p00 * d0 + entry.p01 * d1
    g1 = entry.p01 * d0 + entry.p11 * d1
    s = d0 * g0 + d1 * g1
    return g0, g1, s


def score_of(s):
    if s < 0:
        return 0, False
    if (s >> 8) > 0xFFFF:
        return 0xFFFF, True
    return s >> 8, False


def scale_by_inverse_lambda(p, k):
    e = p * 256
    t1 = e >> k
    t2 = t1 + (t1 >> k)
    t3 = t2 + (t2 >> (2 * k))
    t4 = t3 + (t3 >> (4 * k))
    return e + t4


def update_entry(entry, g0, g1, s, k, lfsr, rules=SPEC_RULES):
    # none when the update is dropped
    q = ((1 << k) - 1) * 4096 + s
    ql = q - (q >> k)
    lead = ql.bit_length() - 1
    if lead >= 15:
        qm = ql >> (lead - 15)
    else:
        qm = ql << (15 - lead)
    r = (1 << 31) // qm

    gs0 = saturate(g0, 22)
    gs1 = saturate(g1, 22)
    products = (gs0 * gs0, gs0 * gs1, gs1 * gs1)
    corrections = [(saturate(a >> (lead - 6), 23) * r) >> 14 for a in products]

    if rules.dither:
        dithers = (lfsr & 0xFF, (lfsr >> 4) & 0xFF, (lfsr >> 8) & 0xFF)
    else:
        dithers = (0, 0, 0)
    olds = (entry.p00, entry.p01, entry.p11)
    rounded = []
    for old, correction, dither in zip(olds, corrections, dithers):
        rounded.append((scale_by_inverse_lambda(old, k) - correction + dither) >> 8)

    clamped = [min(max(value, -ENTRY_MAX), ENTRY_MAX) for value in rounded]
    if not rules.clamp_keeps_update and clamped != rounded:
        return None
    r00, r01, r11 = clamped
    if rules.positive_definite and not (r00 > 0 and r11 > 0 and r00 * r11 > r01 * r01):
        return None
    return Entry(r00, r01, r11, min(entry.count + 1, COUNT_MAX))


def classify(window, flat):
    band = window[2][1] >> 4
    pattern = 0
    if abs(window[1][0] - window[1][2]) > flat:
        pattern |= 1
    if abs(window[0][1] - window[2][1]) > flat:
        pattern |= 2
    if abs(window[0][0] - window[2][2]) > flat:
        pattern |= 4
    if abs(window[0][2] - window[2][0]) > flat:
        pattern |= 8
    return (band << 4) | pattern


def region_of(column, bounds):
    region = 0
    for index, bound in enumerate(bounds):
        if column >= bound:
            region = index
    return region


@dataclass
class PixelResult:
    cycle: int
    tap: int
    line: int
    group: int
    cls: int
    region: int
    d0: int
    d1: int
    score: int
    flags: int

    @property
    def column(self):
        return 4 * self.group + self.tap


@dataclass
class Event:
    line: int
    column: int
    score: int
    cls: int
    region: int
    flags: int
    cycle: int

    @property
    def tap(self):
        return self.column & 3

    @property
    def group(self):
        return self.column >> 2

    @property
    def word(self):
        return ((self.line & 0xFFFF) << 48) | ((self.column & 0xFFF) << 36) | ((self.score & 0xFFFF) << 20) \
            | ((self.cls & 0xFF) << 12) | ((self.region & 0xF) << 8) | (self.flags & 0xFF)


@dataclass
class ClassWrite:
    pending: int
    cls: int
    entry: Entry
    commit: int = None
    scanned: int = None


# which pending updates a class write cancels: those of its class, none, or every class
CANCEL_RULES = ("own", "none", "all")


class ClassLoop:
    def __init__(self, update_interval=1, rules=SPEC_RULES, cancel="own"):
        if cancel not in CANCEL_RULES:
            raise ModelError("no cancel rule %s" % cancel)
        self.update_interval = update_interval
        self.rules = rules
        self.cancel = cancel
        self.lfsr = LFSR_SEED
        self.memory = [None] * CLASSES
        self.history = [[] for _ in range(CLASSES)]
        self.recent = deque()
        self.trajectory = []
        self.updates = 0
        self.dropped_updates = 0
        self.writes = []
        self.finals = {}

    def load(self, cls, entry, cycle=0):
        self.memory[cls] = entry
        self.history[cls] = [(None, entry)]
        self.trajectory.append((cycle, cls, entry))

    def write_at(self, pending, cls, entry):
        # a class write whose request is first pending in the loop in that cycle
        if self.writes and self.writes[-1].commit is None:
            raise ModelError("class write at cycle %d while another one waits" % pending)
        self.writes.append(ClassWrite(pending, cls, entry))

    def cancels(self, write, cls):
        if self.cancel == "own":
            return cls == write.cls
        return self.cancel == "all"

    def record(self, cls, start, entry):
        history = self.history[cls]
        history.append((start, entry))
        history.sort(key=lambda item: float("-inf") if item[0] is None else item[0])
        del history[:-4]
        self.memory[cls] = history[-1][1]

    def resolve(self, limit):
        # the write commits in the first cycle from its request on with no update at stage 17
        for write in self.writes:
            if write.commit is not None:
                continue
            cycle = write.pending if write.scanned is None else write.scanned
            while cycle <= limit and cycle - LOOP_FORWARD in self.finals:
                cycle += 1
            write.scanned = cycle
            if cycle > limit:
                return
            write.commit = cycle
            for start in [start for start in self.finals if cycle - LOOP_BLOCK <= start < cycle]:
                if self.cancels(write, self.finals[start]):
                    del self.finals[start]
            self.record(write.cls, cycle - LOOP_FORWARD, write.entry)
            self.trajectory.append((cycle, write.cls, write.entry))

    def finish(self):
        self.resolve(float("inf"))

    def cancelled_at(self, cycle, cls):
        # commit cycle of a write that cancels an update of this pixel, stages 1 to 16
        for write in self.writes:
            if write.commit is not None and cycle < write.commit <= cycle + LOOP_BLOCK and self.cancels(write, cls):
                return write.commit
        return None

    def waiting(self, cycle):
        for write in self.writes:
            if write.pending <= cycle and (write.commit is None or cycle < write.commit):
                return True
        return False

    def entry_seen_at(self, cls, cycle):
        for start, entry in reversed(self.history[cls]):
            if start is None or start <= cycle - LOOP_FORWARD:
                return start, entry
        raise ModelError("class %02x has no entry" % cls)

    def process(self, cycle, cls, k, train, d0, d1):
        if self.memory[cls] is None:
            raise ModelError("class %02x read before it was loaded" % cls)
        self.resolve(cycle + LOOP_BLOCK)

        while self.recent and self.recent[0][0] < cycle - LOOP_BLOCK:
            self.recent.popleft()
        blocked = False
        path_busy = False
        for start, other_cls, entry_bit, final_bit, cancel_at in self.recent:
            age = cycle - start
            # the bit counts as set until the decision at the end of stage 5
            holds = entry_bit if age <= 5 else final_bit
            # a cancelled update still blocks the pixel at stage 0 in the commit cycle
            if cancel_at is not None and cancel_at < cycle:
                holds = False
            if other_cls == cls and holds:
                blocked = True
            if self.update_interval == 2 and age == 1 and final_bit:
                path_busy = True

        start, entry = self.entry_seen_at(cls, cycle)
        forwarded = start is not None and cycle - start in (LOOP_FORWARD, LOOP_FORWARD + 1)

        # while a class access waits for a free write-back slot the decision stage drops every update
        busy = path_busy or self.waiting(cycle + 5)
        cancel_at = self.cancelled_at(cycle, cls)
        g0, g1, s = whiten(entry, d0, d1)
        score, saturated = score_of(s)
        entry_bit = not blocked
        final_bit = entry_bit and s >= 0 and score < train and not busy
        if cancel_at is not None and cancel_at - cycle <= 5:
            final_bit = False
        self.recent.append((cycle, cls, entry_bit, final_bit, cancel_at))

        # an update cancelled from stage 15 on has already stepped the dither generator
        if final_bit and cancel_at is not None:
            if cancel_at - cycle >= 15:
                self.lfsr = lfsr_next(self.lfsr)
        elif final_bit:
            self.finals[cycle] = cls
            if all(write.commit is not None for write in self.writes):
                for old in [old for old in self.finals if old < cycle - LOOP_FORWARD]:
                    del self.finals[old]
            new_entry = update_entry(entry, g0, g1, s, k, self.lfsr, self.rules)
            self.lfsr = lfsr_next(self.lfsr)
            self.updates += 1
            if new_entry is None:
                self.dropped_updates += 1
                new_entry = entry
            changed = new_entry != self.memory[cls]
            self.record(cls, cycle, new_entry)
            if changed:
                self.trajectory.append((cycle, cls, new_entry))

        flags = 0
        if blocked or forwarded:
            flags |= 1
        if final_bit:
            flags |= 2
        if s < 0:
            flags |= 4
        if saturated:
            flags |= 8
        return score, flags


@dataclass
class PartitionSettings:
    thresh: tuple = (0xFFFF,) * 16
    k: int = 4
    train: int = 0x00C0
    flat: int = 0x08


@dataclass
class TopSettings:
    bounds: tuple = tuple(256 * n for n in range(16))
    enable: int = 0


@dataclass
class Line:
    number: int
    partition: list
    top: TopSettings
    groups: list


class Detector:
    def __init__(self, update_interval=1, rules=SPEC_RULES, cancel="own"):
        self.update_interval = update_interval
        self.taps = [ClassLoop(update_interval, rules, cancel) for _ in range(TAPS)]
        self.written_partition = [PartitionSettings() for _ in range(TAPS)]
        self.written_top = TopSettings()
        self.tap_select = 0x10
        self.staging_low = 0
        self.holding_high = 0
        self.counters = dict.fromkeys(COUNTER_NAMES.values(), 0)
        self.last_error = False
        self.line_number = 0
        self.lines = []
        self.pixels = []
        self.events = []
        self.leaving = []

    def write_targets(self):
        if self.tap_select & 0x10:
            return list(range(TAPS))
        return [self.tap_select & 3]

    def write_class_at(self, pending, cls, entry):
        # a class write that reaches the loops of the selected taps in stream cycle pending
        for tap in self.write_targets():
            self.taps[tap].write_at(pending, cls, entry)

    def write(self, address, data):
        ok = self._write(address, data & 0xFFFFFFFF)
        self.last_error = not ok
        return ok

    def _write(self, address, data):
        if address & 3:
            return False
        if address < 0x800:
            cls = (address >> 3) & 0xFF
            if address & 4:
                entry = Entry.from_words(self.staging_low, data)
                for tap in self.write_targets():
                    self.taps[tap].load(cls, entry)
            else:
                self.staging_low = data
            return True
        if ADDR_THRESH <= address < ADDR_THRESH + 64:
            index = (address - ADDR_THRESH) >> 2
            for tap in self.write_targets():
                settings = self.written_partition[tap]
                thresh = list(settings.thresh)
                thresh[index] = data & 0xFFFF
                settings.thresh = tuple(thresh)
            return True
        if address == ADDR_K:
            if not 3 <= data <= 8:
                return False
            for tap in self.write_targets():
                self.written_partition[tap].k = data
            return True
        if address == ADDR_TRAIN:
            for tap in self.write_targets():
                self.written_partition[tap].train = data & 0xFFFF
            return True
        if address == ADDR_FLAT:
            for tap in self.write_targets():
                self.written_partition[tap].flat = data & 0xFF
            return True
        if ADDR_BOUND <= address < ADDR_BOUND + 64:
            index = (address - ADDR_BOUND) >> 2
            bounds = list(self.written_top.bounds)
            bounds[index] = data & 0xFFF
            self.written_top.bounds = tuple(bounds)
            return True
        if address == ADDR_ENABLE:
            self.written_top.enable = data & 1
            return True
        if address == ADDR_CLEAR:
            if data & 1:
                for name in self.counters:
                    self.counters[name] = 0
            return True
        if address == ADDR_TAP_SEL:
            self.tap_select = data & 0x13
            return True
        return False

    def read(self, address):
        # none for an ERROR response
        value = self._read(address)
        self.last_error = value is None
        return value

    def _read(self, address):
        if address & 3:
            return None
        tap = self.tap_select & 3
        settings = self.written_partition[tap]
        if address < 0x800:
            cls = (address >> 3) & 0xFF
            if address & 4:
                return self.holding_high
            entry = self.taps[tap].memory[cls]
            if entry is None:
                raise ModelError("class %02x read before it was loaded" % cls)
            self.holding_high = entry.high_word
            return entry.low_word
        if ADDR_THRESH <= address < ADDR_THRESH + 64:
            return settings.thresh[(address - ADDR_THRESH) >> 2]
        if address == ADDR_K:
            return settings.k
        if address == ADDR_TRAIN:
            return settings.train
        if address == ADDR_FLAT:
            return settings.flat
        if ADDR_BOUND <= address < ADDR_BOUND + 64:
            return self.written_top.bounds[(address - ADDR_BOUND) >> 2]
        if address == ADDR_ENABLE:
            return self.written_top.enable
        if address in COUNTER_NAMES:
            return self.counters[COUNTER_NAMES[address]]
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_TAP_SEL:
            return self.tap_select
        if address == ADDR_STATUS:
            return 2 if self.last_error else 0
        return None

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)

    def frame(self, stimulus):
        line_open = False
        broken = False
        current = None
        for cycle, (control, test, reference) in enumerate(stimulus):
            test_valid = control & 1
            test_start = (control >> 1) & 1
            ref_valid = (control >> 2) & 1
            ref_start = (control >> 3) & 1
            error = False
            if test_valid != ref_valid:
                error = True
            elif test_valid and test_start != ref_start:
                error = True
            elif test_valid and test_start:
                if line_open:
                    self.count("framing")
                self.count("lines")
                current = Line(number=self.line_number,
                               partition=[PartitionSettings(**vars(s)) for s in self.written_partition],
                               top=TopSettings(**vars(self.written_top)), groups=[])
                self.line_number = (self.line_number + 1) & 0xFFFF
                self.lines.append(current)
                current.groups.append((cycle, test, reference))
                line_open = True
                broken = False
            elif test_valid and line_open:
                current.groups.append((cycle, test, reference))
                if len(current.groups) == GROUPS:
                    line_open = False
            elif line_open or (test_valid and not broken):
                error = True

            # the rest of a broken line is dropped without further counts
            if error:
                self.count("framing")
                broken = broken or line_open
                line_open = False

    def run(self, stimulus, ready_low=False, ready_cycle=None):
        self.frame(stimulus)
        for line, rows in self.line_rows():
            self.score_line(line, rows)
        for loop in self.taps:
            loop.finish()
        self.merge(ready_low, ready_cycle)

    def line_rows(self):
        # rows r-2, r-1 and r of each scored line, as the two line store banks give them
        undefined = [None] * COLUMNS
        older = newer = undefined
        rows_since_enable = 0
        enabled_before = False
        self.held = []
        for line in self.lines:
            enabled = bool(line.top.enable)
            if enabled and not enabled_before:
                older = newer = undefined
                rows_since_enable = 0
            enabled_before = enabled

            current = [None] * COLUMNS
            for group, (_, _, reference) in enumerate(line.groups):
                for tap in range(TAPS):
                    current[4 * group + tap] = (reference[tap][0] + reference[tap][1]) >> 3
            above = newer if rows_since_enable >= 1 else current
            above2 = older if rows_since_enable >= 2 else current
            if enabled:
                yield line, (above2, above, current)

            # columns that a cut line never reached keep what its bank held
            stored = [old if value is None else value for value, old in zip(current, older)]
            self.held.append(stored)
            older, newer = newer, stored
            rows_since_enable += 1

    def window(self, line, rows, column):
        # the last pixel of a line is its right edge in all three rows, also where the line ends early
        last = 4 * len(line.groups) - 1
        columns = (max(column - 1, 0), column, min(column + 1, last))
        window = [[row[x] for x in columns] for row in rows]
        if any(value is None for row in window for value in row):
            raise ModelError("line %d column %d reads an undefined line store word" % (line.number, column))
        return window

    def score_line(self, line, rows):
        for group, (cycle, test, reference) in enumerate(line.groups):
            for tap in range(TAPS):
                column = 4 * group + tap
                window = self.window(line, rows, column)
                settings = line.partition[tap]
                cls = classify(window, settings.flat)
                region = region_of(column, line.top.bounds)
                d0 = test[tap][0] - reference[tap][0]
                d1 = test[tap][1] - reference[tap][1]
                score, flags = self.taps[tap].process(cycle, cls, settings.k, settings.train, d0, d1)
                self.pixels.append(PixelResult(cycle, tap, line.number, group, cls, region, d0, d1, score, flags))
                if score > settings.thresh[region]:
                    self.events.append(Event(line.number, column, score, cls, region, flags, cycle))

    def merge(self, ready_low, ready_cycle=None):
        # with ready_cycle the FIFO drains from that stream cycle on, which a case keeps far from any event
        arrivals = {}
        for event in self.events:
            arrivals.setdefault(event.cycle, []).append(event)
        queues = [deque() for _ in range(TAPS)]
        flag_next = [False] * TAPS
        fifo_used = 0
        fifo_mark = False
        cycle = min(arrivals) if arrivals else 0
        last = max(arrivals) if arrivals else -1
        while cycle <= last or any(queues):
            sizes = [len(queue) for queue in queues]
            heads = [queue[0] for queue in queues if queue]
            if heads:
                head = heads[0]
                for other in heads[1:]:
                    if raster_before(other, head):
                        head = other
                queues[head.tap].popleft()
                if ready_cycle is not None and cycle >= ready_cycle:
                    ready_low = False
                if ready_low and fifo_used >= FIFO_DEPTH:
                    self.count("fifo_drops")
                    fifo_mark = True
                else:
                    fifo_used += 1
                    self.count("events")
                    if fifo_mark:
                        head.flags |= 0x20
                        fifo_mark = False
                    self.leaving.append(head)
            for event in arrivals.get(cycle, []):
                if sizes[event.tap] >= QUEUE_DEPTH:
                    self.count("merge_drops")
                    flag_next[event.tap] = True
                    continue
                if flag_next[event.tap]:
                    event.flags |= 0x10
                    flag_next[event.tap] = False
                queues[event.tap].append(event)
            cycle += 1


def raster_before(first, second):
    if first.line != second.line:
        return ((first.line - second.line) & 0xFFFF) >= 0x8000
    return (first.group, first.tap) < (second.group, second.tap)


def pack_pixels(values):
    bus = 0
    for tap in range(TAPS):
        for channel in range(2):
            value = values[tap][channel]
            for bit in range(10):
                if (value >> bit) & 1:
                    bus |= 1 << (8 * bit + 2 * tap + channel)
    return bus


def unpack_pixels(bus):
    values = [[0, 0] for _ in range(TAPS)]
    for tap in range(TAPS):
        for channel in range(2):
            value = 0
            for bit in range(10):
                value |= ((bus >> (8 * bit + 2 * tap + channel)) & 1) << bit
            values[tap][channel] = value
    return values
