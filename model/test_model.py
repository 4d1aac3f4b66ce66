#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import UPDATE_INTERVAL
from wdet_model import (ADDR_ENABLE, ADDR_THRESH, COLUMNS, ENTRY_MAX, FIFO_DEPTH, GROUPS, LFSR_SEED, SPEC_RULES, TAPS,
                        ClassLoop, Detector, Entry, Event, ModelError, Rules, classify, lfsr_next, unpack_pixels,
                        update_entry, whiten)

STEP = 4096.0
BROKEN = {
    "dither": Rules(dither=False),
    "clamp": Rules(clamp_keeps_update=False),
    "pd": Rules(positive_definite=False),
}
BROKEN_CANCEL = {
    "keep_own": "none",
    "cancel_other": "all",
}

results = []


def report(name, passed, detail):
    results.append(passed)
    print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))


class FixedTrainer:
    def __init__(self, entry, k, rules):
        self.entry = entry
        self.k = k
        self.rules = rules
        self.lfsr = LFSR_SEED
        self.dropped = 0

    def step(self, d0, d1):
        g0, g1, s = whiten(self.entry, d0, d1)
        new_entry = update_entry(self.entry, g0, g1, s, self.k, self.lfsr, self.rules)
        self.lfsr = lfsr_next(self.lfsr)
        if new_entry is None:
            self.dropped += 1
        else:
            self.entry = new_entry

    def matrix(self):
        return (self.entry.p00 / STEP, self.entry.p01 / STEP, self.entry.p11 / STEP)


class FloatTrainer:
    def __init__(self, entry, k):
        self.p = [entry.p00 / STEP, entry.p01 / STEP, entry.p11 / STEP]
        self.k = k

    def step(self, d0, d1):
        p00, p01, p11 = self.p
        g0 = p00 * d0 + p01 * d1
        g1 = p01 * d0 + p11 * d1
        q = (1 << self.k) - 1 + d0 * g0 + d1 * g1
        scale = 1.0 / (1.0 - 2.0 ** -self.k)
        self.p = [(p00 - g0 * g0 / q) * scale, (p01 - g0 * g1 / q) * scale, (p11 - g1 * g1 / q) * scale]

    def matrix(self):
        return tuple(self.p)


def gaussian_pair(rng, sigma0, sigma1, rho):
    n0 = rng.gauss(0.0, 1.0)
    n1 = rng.gauss(0.0, 1.0)
    return round(sigma0 * n0), round(sigma1 * (rho * n0 + math.sqrt(1.0 - rho * rho) * n1))


def norm(matrix):
    p00, p01, p11 = matrix
    return math.sqrt(p00 * p00 + 2 * p01 * p01 + p11 * p11)


def distance(first, second):
    return norm([a - b for a, b in zip(first, second)])


def run_pair(k, samples, start, rules):
    fixed = FixedTrainer(start, k, rules)
    floating = FloatTrainer(start, k)
    sum_fixed = [0.0, 0.0, 0.0]
    sum_float = [0.0, 0.0, 0.0]
    errors = []
    half = len(samples) // 2
    for index, (d0, d1) in enumerate(samples):
        fixed.step(d0, d1)
        floating.step(d0, d1)
        if index >= half:
            a = fixed.matrix()
            b = floating.matrix()
            for i in range(3):
                sum_fixed[i] += a[i]
                sum_float[i] += b[i]
            errors.append(distance(a, b) / norm(b))
    count = len(samples) - half
    mean_fixed = [value / count for value in sum_fixed]
    mean_float = [value / count for value in sum_float]
    return fixed, floating, mean_fixed, mean_float, errors


def steps(matrix):
    return "(%s)" % ", ".join("%.1f" % (value * STEP) for value in matrix)


def test_convergence(rules):
    tolerance_mean = 0.02
    tolerance_sample = 0.05
    runs = (
        ("k=3 sigma (2.0, 1.5)", 3, 100000, (2.0, 1.5, 0.4)),
        ("k=8 sigma (2.0, 1.5)", 8, 200000, (2.0, 1.5, 0.4)),
        ("k=8 sigma (6.0, 5.0)", 8, 200000, (6.0, 5.0, 0.4)),
    )
    for label, k, count, (sigma0, sigma1, rho) in runs:
        rng = random.Random(1000 + k + int(sigma0))
        samples = [gaussian_pair(rng, sigma0, sigma1, rho) for _ in range(count)]
        fixed, floating, mean_fixed, mean_float, errors = run_pair(k, samples, Entry(1024, 0, 1024), rules)
        mean_error = distance(mean_fixed, mean_float) / norm(mean_float)
        average_error = sum(errors) / len(errors)
        passed = mean_error <= tolerance_mean and average_error <= tolerance_sample and fixed.dropped == 0
        report("R4 convergence %s" % label, passed,
               "%d updates, mean P over the second half fixed %s float %s steps, relative difference %.4f "
               "(limit %.2f); per-update relative difference mean %.4f max %.4f (limit on mean %.2f); "
               "final fixed %s float %s; dropped updates %d"
               % (count, steps(mean_fixed), steps(mean_float), mean_error, tolerance_mean, average_error,
                  max(errors), tolerance_sample, steps(fixed.matrix()), steps(floating.matrix()), fixed.dropped))


def test_zero_channel(rules):
    rng = random.Random(2001)
    fixed = FixedTrainer(Entry(1024, 0, 1024), 8, rules)
    floating = FloatTrainer(Entry(1024, 0, 1024), 8)
    for sigma in (2.0, 6.0):
        for _ in range(3000):
            d1 = round(rng.gauss(0.0, sigma))
            fixed.step(0, d1)
            floating.step(0, d1)
        if sigma == 2.0:
            p11_first = fixed.entry.p11
            float_first = floating.p[2] * STEP
    p11 = fixed.entry.p11
    float_p11 = floating.p[2] * STEP
    passed = fixed.entry.p00 == ENTRY_MAX and abs(p11 - float_p11) <= 0.15 * float_p11 and p11 < 0.5 * p11_first
    report("zero channel keeps training p11 at k=8", passed,
           "p00 %d; p11 after sigma 2: fixed %d float %.1f; after sigma 6: fixed %d float %.1f "
           "(limit 15%%, and below half the first value); dropped updates %d"
           % (fixed.entry.p00, p11_first, float_first, p11, float_p11, fixed.dropped))


def test_low_entry_climbs(rules):
    rng = random.Random(2002)
    fixed = FixedTrainer(Entry(1024, 0, 1024), 8, rules)
    floating = FloatTrainer(Entry(1024, 0, 1024), 8)
    for _ in range(4000):
        d0, d1 = gaussian_pair(rng, 5.9, 5.9, 0.0)
        fixed.step(d0, d1)
        floating.step(d0, d1)
    low = fixed.entry
    float_low = floating.matrix()
    for _ in range(3000):
        d0, d1 = gaussian_pair(rng, 1.0, 1.0, 0.0)
        fixed.step(d0, d1)
        floating.step(d0, d1)
    high = fixed.entry
    float_high = floating.matrix()
    relative = distance(fixed.matrix(), float_high) / norm(float_high)
    low_enough = low.p00 < 140 and low.p11 < 140
    passed = low_enough and high.p00 > 5 * low.p00 and high.p11 > 5 * low.p11 and relative <= 0.15
    report("entry lowered to about 111 steps climbs back at k=8", passed,
           "after sigma 5.9: fixed (%d, %d, %d) float %s; after sigma 1.0: fixed (%d, %d, %d) float %s, "
           "relative difference %.3f (limit 0.15, growth above 5x)"
           % (low.p00, low.p01, low.p11, steps(float_low), high.p00, high.p01, high.p11, steps(float_high),
              relative))


def test_positive_definite(rules):
    entry = Entry(1004, -1003, 1004)
    g0, g1, s = whiten(entry, 136, 136)
    lfsr = LFSR_SEED
    written = dropped = bad = 0
    for _ in range(65535):
        new_entry = update_entry(entry, g0, g1, s, 3, lfsr, rules)
        lfsr = lfsr_next(lfsr)
        if new_entry is None:
            dropped += 1
            continue
        written += 1
        if not (new_entry.p00 > 0 and new_entry.p11 > 0 and new_entry.p00 * new_entry.p11 > new_entry.p01 ** 2):
            bad += 1

    loop = ClassLoop(rules=rules)
    loop.load(0x42, entry)
    score, flags = loop.process(0, 0x42, 3, 0x00C0, 136, 136)
    first = loop.memory[0x42]
    report("k=3 p00 = p11 = 1004, p01 = -1003, d = (136, 136) writes no singular entry", bad == 0,
           "S %d, score %d, trained %d; over all 65,535 dither states %d written, %d dropped, %d written "
           "singular or indefinite; at the reset seed the table holds (%d, %d, %d) count %d"
           % (s, score, (flags >> 1) & 1, written, dropped, bad, first.p00, first.p01, first.p11, first.count))


def test_blocking():
    expected = {1: [0, 17, 34, 51, 68, 85], 2: [0, 17, 34, 51, 68, 85]}
    for interval, starts in expected.items():
        loop = ClassLoop(update_interval=interval)
        loop.load(0x10, Entry(1024, 0, 1024))
        trained = []
        for cycle in range(100):
            _, flags = loop.process(cycle, 0x10, 4, 0x00C0, 0, 0)
            if flags & 2:
                trained.append(cycle)
        report("one-class run of 100 updates every 17 at UPDATE_INTERVAL %d" % interval, trained == starts,
               "updates at %s" % trained)


def test_class_write(cancel="own"):
    # A and B train at cycles 0 and 2, and a write of A reaches the loop at cycle 8
    written = Entry(4096, 0, 4096, 7)
    loop = ClassLoop(update_interval=2, cancel=cancel)
    for cls in (0x20, 0x30):
        loop.load(cls, Entry(16384, 0, 16384))
    loop.write_at(8, 0x20, written)
    seen = {}
    for cycle, cls in ((0, 0x20), (2, 0x30), (17, 0x20), (19, 0x30)):
        seen[cycle] = loop.process(cycle, cls, 4, 0xFFFF, 2, 0)
    loop.finish()
    commit = loop.writes[0].commit
    counts = (loop.memory[0x20].count, loop.memory[0x30].count)
    passed = commit == 8 and seen[17] == (64, 2) and seen[19][1] == 3 and counts == (8, 2)
    report("class write cancels the pending update of its own class only", passed,
           "commit at %d (expected 8); A at 17 scores %d flags %x (expected 64 and 2, the written entry, trained); "
           "B at 19 flags %x (expected 3, forwarded from its own update); counts A %d B %d (expected 8 and 2)"
           % (commit, seen[17][0], seen[17][1], seen[19][1], counts[0], counts[1]))

    # the write waits one cycle for A's update at stage 17, and the pixel then at stage 5 loses its update
    loop = ClassLoop(update_interval=2, cancel=cancel)
    for cls in (0x20, 0x40, 0x50):
        loop.load(cls, Entry(16384, 0, 16384))
    loop.write_at(17, 0x20, written)
    for cycle, cls in ((0, 0x20), (12, 0x40), (14, 0x50), (18, 0x20)):
        seen[cycle] = loop.process(cycle, cls, 4, 0xFFFF, 2, 0)
    loop.finish()
    commit = loop.writes[0].commit
    passed = commit == 18 and seen[12][1] == 0 and seen[14][1] == 2 and seen[18] == (64, 3)
    report("class write waits for a free write-back slot", passed,
           "commit at %d (expected 18); flags at 12 %x (expected 0), at 14 %x (expected 2); A at 18 scores %d "
           "flags %x (expected 64 and 3, forwarded from the write and trained)"
           % (commit, seen[12][1], seen[14][1], seen[18][0], seen[18][1]))


def framing_stimulus(plan):
    # plan: (intensities of the columns sent, how the line ends)
    stimulus = []
    for levels, ending in plan:
        for group in range(len(levels) // TAPS):
            reference = [[4 * levels[4 * group + tap]] * 2 for tap in range(TAPS)]
            test = [[value + 5 for value in pixel] for pixel in reference]
            stimulus.append((0xF if group == 0 else 0x5, test, reference))
        idle = stimulus[-1][1:]
        if ending == "valids":
            stimulus.append((0x1,) + idle)
        elif ending == "starts":
            stimulus.append((0x7,) + idle)
        if ending == "one":
            stimulus.append((0x0,) + idle)
        elif ending != "early":
            stimulus.extend([(0x0,) + idle] * 14)
    return stimulus


def framing_model(plan, disabled=()):
    model = Detector()
    for cls in range(256):
        model.write(8 * cls, 1024)
        model.write(8 * cls + 4, 1024)
    model.write(ADDR_THRESH, 0)
    model.write(ADDR_ENABLE, 1)
    model.frame(framing_stimulus(plan))
    for number in disabled:
        model.lines[number].top.enable = 0
    return model


def score_lines(model):
    for line, rows in model.line_rows():
        model.score_line(line, rows)


def line_levels(rng, groups):
    return [rng.randrange(256) for _ in range(4 * groups)]


def scored_rows(model):
    return {line.number: rows for line, rows in model.line_rows()}


def test_cut_columns():
    rng = random.Random(3001)
    first, second, cut, after = (line_levels(rng, GROUPS), line_levels(rng, GROUPS), line_levels(rng, 6),
                                 line_levels(rng, GROUPS))
    rows = scored_rows(framing_model([(first, "gap"), (second, "gap"), (cut, "early"), (after, "gap"),
                                      (line_levels(rng, GROUPS), "gap")]))
    expected = cut + first[24:]
    next_line = rows[3][1] == expected
    line_after = rows[4][0] == expected
    word = rows[3][1][16:32] == cut[16:24] + first[24:32]
    report("cut after 6 groups: columns 0 to 23 hold the cut line, 24 to 4,095 the older row of its bank",
           next_line and line_after and word,
           "row r-1 of the next line %s, row r-2 of the line after %s, partial word 1 (columns 16 to 31) %s"
           % ("as specified" if next_line else "wrong", "as specified" if line_after else "wrong",
              "as specified" if word else "wrong"))


def test_latest_line_reached():
    rng = random.Random(3002)
    first = line_levels(rng, GROUPS)
    long_cut = line_levels(rng, 10)
    short_cut = line_levels(rng, 3)
    plan = [(first, "gap"), (line_levels(rng, GROUPS), "gap"), (long_cut, "gap"), (line_levels(rng, GROUPS), "gap"),
            (short_cut, "early"), (line_levels(rng, GROUPS), "gap")]
    rows = scored_rows(framing_model(plan))
    expected = short_cut + long_cut[12:] + first[40:]
    report("never reached columns come from the latest line of the same parity that reached them",
           rows[5][1] == expected,
           "cuts after 10 and then 3 groups on one parity: row r-1 of the next line %s"
           % ("holds columns 0 to 11, 12 to 39 and 40 to 4,095 from the three lines"
              if rows[5][1] == expected else "differs"))


def test_undefined_columns():
    rng = random.Random(3003)
    plan = [(line_levels(rng, GROUPS), "gap"), (line_levels(rng, GROUPS), "gap"), (line_levels(rng, 5), "early"),
            (line_levels(rng, GROUPS), "gap")]
    try:
        score_lines(framing_model(plan, disabled=(0, 1)))
        full_line = "no error"
    except ModelError as error:
        full_line = str(error)
    plan[3] = (line_levels(rng, 5), "gap")
    try:
        score_lines(framing_model(plan, disabled=(0, 1)))
        short_line = "no error"
    except ModelError as error:
        short_line = str(error)
    passed = "line 3 column 19 " in full_line and short_line == "no error"
    report("columns that no line reached since the enable rose are undefined", passed,
           "enable off for two full lines, a cut after 5 groups, then a full line: %s; "
           "then a line of 5 groups instead: %s" % (full_line, short_line))


def test_right_edge():
    rng = random.Random(3004)
    outcomes = []
    for ending in ("early", "gap", "one", "valids", "starts"):
        plan = [(line_levels(rng, GROUPS), "gap"), (line_levels(rng, GROUPS), "gap"), (line_levels(rng, 7), ending),
                (line_levels(rng, GROUPS), "gap")]
        model = framing_model(plan)
        rows = scored_rows(model)
        line = model.lines[2]
        edge = model.window(line, rows[2], 27)
        inside = model.window(line, rows[2], 26)
        own = all(row[2] == row[1] for row in edge)
        neighbour = all(inside[row][2] == rows[2][row][27] for row in range(3))
        outcomes.append(own and neighbour and len(model.lines) == 4)
    full = framing_model([(line_levels(rng, GROUPS), "gap")] * 3)
    rows = scored_rows(full)
    last = full.window(full.lines[2], rows[2], COLUMNS - 1)
    outcomes.append(all(row[2] == row[1] for row in last))
    report("the last pixel before a cut is its right edge in rows r-2, r-1 and r", all(outcomes),
           "cut after 7 groups by an early line start, a falling valid, a valid low for one cycle, valids "
           "differing and line starts differing, then column 4,095 of a full line: %s"
           % ", ".join("as specified" if outcome else "wrong" for outcome in outcomes))


def test_right_edge_event():
    # the cut line's last pixel, scored through the class loop, takes the class of its own column
    first = [100] * COLUMNS
    second = [100] * COLUMNS
    cut = [100] * 28
    first[26:29] = [100, 150, 40]
    second[26:29] = [100, 100, 40]
    cut[26:28] = [150, 100]
    plan = [(first, "gap"), (second, "gap"), (cut, "gap"), ([40] * COLUMNS, "gap")]
    model = framing_model(plan)
    score_lines(model)
    event = [item for item in model.events if item.line == 2 and item.column == 27]
    expected = classify([[100, 150, 150], [100, 100, 100], [150, 100, 100]], 8)
    report("the class of the last pixel before a falling valid uses its own column", event and event[0].cls == expected,
           "class %s, expected 0x%02x (0x%02x if rows r-2 and r-1 took column 28)"
           % ("0x%02x" % event[0].cls if event else "missing", expected,
              classify([[100, 150, 40], [100, 100, 40], [150, 100, 100]], 8)))


def test_fifo_mark():
    # one event a group in turn over the taps, so that no merger queue fills
    for ready_cycle, expected in ((None, []), (1000, [FIFO_DEPTH])):
        model = Detector()
        model.events = [Event(0, 4 * group + group % 4, 0x300, 0, 0, 0, group) for group in range(300)]
        model.events += [Event(1, 4 * group + group % 4, 0x300, 0, 0, 0, 2000 + group) for group in range(8)]
        model.merge(True, ready_cycle)
        marked = [index for index, event in enumerate(model.leaving) if event.flags & 0x20]
        report("drop mark with evt_ready rising at %s" % ready_cycle,
               marked == expected and model.counters["fifo_drops"] == 300 + 8 * (ready_cycle is None) - FIFO_DEPTH,
               "%d events stored, %d dropped, mark on events %s" % (len(model.leaving), model.counters["fifo_drops"],
                                                                    marked))


def read_hex(folder, name):
    with open(os.path.join(folder, name)) as handle:
        return [int(line, 16) for line in handle.read().split()]


def test_cancel_files(folder, cancel="own"):
    meta = read_hex(folder, "meta.hex")
    stimulus = read_hex(folder, "stim.hex")
    plan = read_hex(folder, "passes.hex")
    lines = read_hex(folder, "candidates.hex")
    passes = []
    for value in plan:
        kind, cycle, address, data = value >> 60, (value >> 44) & 0xFFFF, (value >> 32) & 0xFFF, value & 0xFFFFFFFF
        if kind == 0:
            passes.append({"first": cycle, "length": data, "regs": [], "timed": None, "reads": []})
        elif kind == 1:
            passes[-1]["regs"].append((address, data))
        elif kind == 2:
            passes[-1]["timed"] = (address, data)
        else:
            passes[-1]["reads"].append(address >> 3)
    candidates = []
    index = 0
    while index < len(lines):
        head = lines[index]
        number, count = (head >> 80) & 0xFFFF, (head >> 64) & 0xFFFF
        events = [value & ((1 << 64) - 1) for value in lines[index + 1:index + 1 + count]]
        reads = [value & ((1 << 64) - 1) for value in lines[index + 1 + count:index + 3 + count]]
        candidates.append((number, (head >> 32) & 0xFFFFFFFF, events, reads))
        index += count + 3

    mismatched = 0
    for number, pending, events, reads in candidates:
        item = passes[number]
        model = Detector(update_interval=UPDATE_INTERVAL, cancel=cancel)
        low = 0
        for address, data in item["regs"]:
            model.write(address, data)
            if address < 0x800 and not address & 4:
                low = data
        address, data = item["timed"]
        model.write_class_at(pending, address >> 3, Entry.from_words(low, data))
        rows = []
        for value in stimulus[item["first"]:item["first"] + item["length"]]:
            rows.append((value >> 160, unpack_pixels((value >> 80) & ((1 << 80) - 1)),
                         unpack_pixels(value & ((1 << 80) - 1))))
        model.run(rows)
        seen = [model.taps[1].memory[cls].word for cls in item["reads"]]
        if [event.word for event in model.leaving] != events or seen != reads:
            mismatched += 1
    counts_match = meta[:3] == [len(stimulus), len(plan), len(lines)]
    report("case cancel reproduces from its files", counts_match and mismatched == 0 and len(passes) > 0,
           "%d passes, %d candidates, %d differ from the model at their first request cycle"
           % (len(passes), len(candidates), mismatched))


def test_case_files(root):
    if not os.path.isdir(root):
        report("case files", False, "%s does not exist; run the generator first" % root)
        return
    for name in sorted(os.listdir(root)):
        folder = os.path.join(root, name)
        if not os.path.isdir(folder):
            continue
        if name == "cancel":
            test_cancel_files(folder)
            continue
        meta = read_hex(folder, "meta.hex")
        regs = read_hex(folder, "regs.hex")
        stimulus = []
        for value in read_hex(folder, "stim.hex"):
            control = value >> 160
            test = unpack_pixels((value >> 80) & ((1 << 80) - 1))
            reference = unpack_pixels(value & ((1 << 80) - 1))
            stimulus.append((control, test, reference))
        events = read_hex(folder, "events.hex")
        checks = read_hex(folder, "checks.hex")
        trajectory = read_hex(folder, "traj.hex")
        counts_match = meta[:5] == [len(stimulus), len(regs), len(events), len(checks), len(trajectory)]

        model = Detector(update_interval=UPDATE_INTERVAL)
        accepted = all(model.write(value >> 32, value & 0xFFFFFFFF) for value in regs)
        model.run(stimulus, bool(meta[5]), meta[7] or None)
        events_match = [event.word for event in model.leaving] == events
        reads_match = all(model.read(value >> 32) == value & 0xFFFFFFFF for value in checks)
        report("case %s reproduces from its files" % name, counts_match and accepted and events_match and reads_match,
               "%d cycles, %d events, %d checks, %d trajectory lines"
               % (len(stimulus), len(events), len(checks), len(trajectory)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--break", dest="broken", choices=sorted(BROKEN) + sorted(BROKEN_CANCEL),
                        help="run the arithmetic checks with a deliberately wrong rule")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                         "cases"))
    arguments = parser.parse_args()
    if arguments.broken in BROKEN_CANCEL:
        print("running the class write checks with the %s reading" % arguments.broken)
        test_class_write(BROKEN_CANCEL[arguments.broken])
        test_cancel_files(os.path.join(arguments.cases, "cancel"), BROKEN_CANCEL[arguments.broken])
        failed = results.count(False)
        print("%d passed, %d failed" % (results.count(True), failed))
        sys.exit(1 if failed else 0)
    rules = BROKEN[arguments.broken] if arguments.broken else SPEC_RULES
    if arguments.broken:
        print("running with the %s rule broken: %s" % (arguments.broken, rules))

    test_convergence(rules)
    test_zero_channel(rules)
    test_low_entry_climbs(rules)
    test_positive_definite(rules)
    if not arguments.broken:
        test_blocking()
        test_class_write()
        test_cut_columns()
        test_latest_line_reached()
        test_undefined_columns()
        test_right_edge()
        test_right_edge_event()
        test_fifo_mark()
        test_case_files(arguments.cases)

    failed = results.count(False)
    print("%d passed, %d failed" % (results.count(True), failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
