#!/usr/bin/env python3
"""Writes the generated test cases under tests/cases/ from the reference model."""

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import svs_model as model
from svs_model import Segment, Scenario, Wedge, Xorshift

CASES_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

PATTERN = 0xF696C8D16ED3
MARK_AMPLITUDE = 18
PERIOD_NS = (12.5, 15.625)
FAB_NS = 20.0

# the standard zone thresholds: a burst written at amplitude a measures about 4.65 a
STANDARD = model.thresholds_word(amp_bad=20, amp_marg=36, pes_marg=12, pes_bad=24)


def corr_threshold(sync_len):
    # halfway between the sidelobes (about 0.45 of the peak) and the peak
    return 5 * sync_len * MARK_AMPLITUDE // 4


def registers(sync_len, **values):
    settings = {
        "OFFSET": 0,
        "CORR_THRESHOLD": corr_threshold(sync_len),
        "WEDGE_WORDS": 40,
        "WINDOW_WORDS": 2,
        "MAP_BASE": 0,
        "ZONE_SHIFT": 2,
        "REASSIGN_LEN": 8,
    }
    settings.update(values)
    packets = [model.reg_write(name, value) for name, value in settings.items()]
    return packets, settings


def table(zones, pattern=PATTERN):
    words = list(zones) + [pattern & 0xFFFFFFFF, pattern >> 32]
    return model.table_write(0, words)


def settle(packets, fmt, reset=False, words_out=0):
    """Cycles of the segment's clock to let the packets before a scan act.

    Every beat in or out is given two clk_fab cycles, plus 2 us for the
    crossings and a format switch, plus the 512-cycle clear sweep after a reset."""
    beats = sum(len(packet.words) for packet in packets) + words_out
    cycles = math.ceil((2 * FAB_NS * beats + 2000.0) / PERIOD_NS[fmt])
    return cycles + (640 if reset else 0)


# wedge scripts, one letter a wedge

def script_wedges(track, first_sector, script, rng, jitter=4, sector_step=1):
    wedges = []
    sector = first_sector
    for letter in script:
        wedges.append(Wedge(track, sector, bursts_for(letter, rng),
                            jitter=rng.between(-jitter, jitter),
                            corrupt={"x": "flip", "d": "dropout"}.get(letter)))
        sector = (sector + sector_step) % model.SECTORS
    return wedges


def bursts_for(letter, rng):
    def level(low, high):
        return rng.between(low, high)

    if letter == "g":
        return tuple(level(10, 11) for _ in range(4))
    if letter == "h":
        value = level(15, 17)
        return (value, value, value, value)
    if letter == "m":
        return tuple(level(6, 7) for _ in range(4))
    if letter == "p":
        return (13, 10, level(10, 11), level(10, 11))
    if letter == "b":
        return tuple(level(3, 4) for _ in range(4))
    if letter == "q":
        return (level(10, 11), level(10, 11), 15, 9)
    return (10, 10, 10, 10)


class ScanWriter:
    def __init__(self, name, sync_len, settings, seed):
        self.name = name
        self.sync_len = sync_len
        self.settings = settings
        self.writer = model.WaveformWriter(PATTERN, sync_len, offset=settings["OFFSET"],
                                           mark_amplitude=MARK_AMPLITUDE, noise_seed=seed)

    def write(self, wedges, lead_words=4, trail_words=32):
        wedge_words = self.settings["WEDGE_WORDS"]
        words, marks = self.writer.write_scan(wedges, wedge_words, lead_words, trail_words)
        records = model.decode_scan(words, self.settings, PATTERN, self.sync_len)
        model.check_written(wedges, marks, records, self.name)
        return words, lead_words + len(wedges) * wedge_words

    def slot_end(self, wedge_index, lead_words=4):
        return lead_words + wedge_index * self.settings["WEDGE_WORDS"]


def grades_script(rng, count, bad_runs, marks_lost):
    """Good and marginal wedges with bad runs and lost marks at the given places."""
    script = [rng.choice("gggggghmp") for _ in range(count)]
    for start, length in bad_runs:
        for index in range(start, start + length):
            script[index] = rng.choice("bbq")
    for index in marks_lost:
        script[index] = rng.choice("xd")
    return "".join(script)


# cases

def workload(sync_len):
    scenario = Scenario("workload", sync_len)
    rng = Xorshift(11)
    setup, settings = registers(sync_len, OFFSET=3, MAP_BASE=16, ZONE_SHIFT=3, REASSIGN_LEN=8)
    writer = ScanWriter("workload", sync_len, settings, seed=101)
    zones = [STANDARD] * 16

    # scan 0: tracks 20 and 21, with short and reassign runs and four lost marks
    wedges = script_wedges(20, 100, grades_script(rng, 40, [(5, 1), (12, 3), (20, 9), (33, 2)], [17, 30]), rng)
    wedges += script_wedges(21, 500, grades_script(rng, 24, [(4, 14)], [2, 9]), rng)
    words, wedge_end = writer.write(wedges)
    phase0 = setup + [table(zones), model.start()]
    scenario.add(Segment(phase0, words, settle(phase0, 0, reset=True), wedge_end))

    # scan 1: a run of 70 on track 22, wedges outside the window, map update burst
    script = grades_script(rng, 200, [(10, 70), (100, 4), (130, 12), (170, 1)], [40, 115, 150, 185])
    wedges = script_wedges(22, 0, script[:120], rng)
    wedges += script_wedges(200, 7, script[120:126], rng)
    wedges += script_wedges(23, 490, script[126:180], rng)
    wedges += script_wedges(15, 300, script[180:186], rng)
    wedges += script_wedges(79, 20, script[186:], rng)
    words, wedge_end = writer.write(wedges)
    phase1 = [model.start()]
    burst = update_burst(rng)
    scenario.add(Segment(phase1 + burst, words, settle(phase1, 0), wedge_end))

    scenario.final_packets = [model.map_dump(0, 64), model.hist_dump(), model.status()]
    return scenario


def update_burst(rng):
    """Four MAP_UPDATE packets in merge mode, 8,448 updates over the whole window."""
    packets = []
    for grade in (1, 2, 1, 3):
        updates = []
        while len(updates) < 2112:
            kind = rng.below(8)
            index = rng.below(16) if grade == 3 else rng.below(64)
            word = rng.below(32)
            if kind == 0:
                # every field of one word, in a shuffled order
                fields = list(range(16))
                for position in range(15, 0, -1):
                    other = rng.below(position + 1)
                    fields[position], fields[other] = fields[other], fields[position]
                updates.extend((index, 16 * word + field) for field in fields)
            elif kind in (1, 2, 3):
                # two fields of one word, kind - 1 other updates between them
                between = [(rng.below(64), rng.below(512)) for _ in range(kind - 1)]
                updates.append((index, 16 * word + rng.below(16)))
                updates.extend(between)
                updates.append((index, 16 * word + rng.below(16)))
            elif kind == 4:
                entry = (index, rng.below(512))
                updates.extend([entry, entry])
            else:
                updates.append((index, rng.below(512)))
        packets.append(model.map_update(updates[:2112], grade=grade))
    return packets


def post_reset(sync_len):
    scenario = Scenario("post_reset", sync_len)
    rng = Xorshift(23)
    setup, settings = registers(sync_len, OFFSET=-2, WEDGE_WORDS=44, WINDOW_WORDS=3,
                                MAP_BASE=40, ZONE_SHIFT=2, REASSIGN_LEN=3)
    writer = ScanWriter("post_reset", sync_len, settings, seed=202)

    # set mode right after the reset waits for the clear sweep
    early = model.map_update([(2, 0), None, (2, 5), (2, 6), (3, 100), (2, 19)], set_mode=True, grade=1)
    wedges = script_wedges(42, 0, "gghgmpgbbbqgxgggmggg", rng)
    words, wedge_end = writer.write(wedges)
    phase0 = [early] + setup + [table([STANDARD] * 16), model.start()]
    scenario.add(Segment(phase0, words, settle(phase0, 0, reset=True), wedge_end))

    late = model.map_update([(2, 7), (2, 8)], set_mode=True, grade=0)
    scenario.final_packets = [late, model.map_dump(0, 4), model.hist_dump(), model.status()]
    return scenario


def mux(sync_len):
    scenario = Scenario("mux", sync_len)
    rng = Xorshift(31)
    setup, settings = registers(sync_len, OFFSET=1, MAP_BASE=24, ZONE_SHIFT=3)
    writer = ScanWriter("mux", sync_len, settings, seed=303)
    zones = [STANDARD] * 16

    wedges = script_wedges(30, 0, grades_script(rng, 40, [(8, 3), (25, 10)], [16]), rng)
    words, wedge_end = writer.write(wedges)
    phase0 = setup + [table(zones), model.start(), model.format_select(1)]
    scenario.add(Segment(phase0, words, settle(phase0, 0, reset=True), wedge_end))

    wedges = script_wedges(31, 200, grades_script(rng, 40, [(3, 2), (20, 12)], [30]), rng)
    words, wedge_end = writer.write(wedges)
    phase1 = [model.start()]
    scenario.add(Segment(phase1, words, settle(phase1, 1), wedge_end))

    wedges = script_wedges(32, 505, grades_script(rng, 40, [(5, 9), (30, 1)], [12]), rng)
    words, wedge_end = writer.write(wedges)
    phase2 = [model.format_select(0), model.start()]
    scenario.add(Segment(phase2, words, settle(phase2, 0), wedge_end))

    scenario.final_packets = [model.map_dump(0, 16), model.hist_dump(), model.status()]
    return scenario


def fab_reset_scan_b(sync_len):
    scenario = Scenario("fab_reset_scan_b", sync_len)
    rng = Xorshift(41)
    setup, settings = registers(sync_len, WEDGE_WORDS=42, MAP_BASE=48, ZONE_SHIFT=4)
    writer = ScanWriter("fab_reset_scan_b", sync_len, settings, seed=404)

    # no bad wedge and no lost mark, so no rewrite list is due
    script = "".join(rng.choice("ggghmp") for _ in range(60))
    wedges = script_wedges(50, 480, script[:30], rng)
    wedges += script_wedges(51, 0, script[30:56], rng)
    wedges += script_wedges(300, 9, script[56:], rng)
    words, wedge_end = writer.write(wedges)
    phase0 = setup + [table([STANDARD] * 16), model.format_select(1), model.start()]
    scenario.add(Segment(phase0, words, settle(phase0, 1, reset=True), wedge_end))

    scenario.final_packets = [model.map_dump(0, 8), model.hist_dump()]
    return scenario


def table_rewrite(sync_len):
    scenario = Scenario("table_rewrite", sync_len)
    rng = Xorshift(53)
    setup, settings = registers(sync_len, WEDGE_WORDS=44, MAP_BASE=0, ZONE_SHIFT=2, REASSIGN_LEN=5)
    writer = ScanWriter("table_rewrite", sync_len, settings, seed=505)

    # one amplitude script for all three scans, so only the table and zone shift differ
    script = "gmmgbgghgppgmgqgbbbgmgghmgpggbgmmghg"
    strict = model.thresholds_word(amp_bad=30, amp_marg=45, pes_marg=4, pes_bad=12)
    lenient = model.thresholds_word(amp_bad=5, amp_marg=10, pes_marg=40, pes_bad=60)
    tight_pes = model.thresholds_word(amp_bad=12, amp_marg=20, pes_marg=2, pes_bad=5)
    first = [STANDARD] * 16
    second = list(first)
    second[1] = strict
    second[2] = lenient

    def scan_words(track, seed):
        wedges = script_wedges(track, 64, script, Xorshift(seed), jitter=5)
        return writer.write(wedges)

    words, wedge_end = scan_words(4, 1)
    phase0 = setup + [table(first), model.start()]
    scenario.add(Segment(phase0, words, settle(phase0, 0, reset=True), wedge_end))

    # scan 2 reads zone 1 with the new shift, and the zone 1 word is rewritten behind its START
    settings["ZONE_SHIFT"] = 3
    words, wedge_end = scan_words(8, 2)
    before = [table(second), model.reg_write("ZONE_SHIFT", 3), model.map_dump(4, 2), model.hist_dump()]
    phase1 = before + [model.start(), model.table_write(1, [tight_pes]),
                       model.map_dump(8, 2), model.hist_dump()]
    scenario.add(Segment(phase1, words, settle(before + [model.start()], 0, words_out=65 + 257), wedge_end))

    words, wedge_end = scan_words(12, 3)
    phase2 = [model.start()]
    scenario.add(Segment(phase2, words, settle(phase2, 0, words_out=65 + 257), wedge_end))

    scenario.final_packets = [model.map_dump(0, 16), model.hist_dump(), model.status()]
    return scenario


def errors(sync_len):
    scenario = Scenario("errors", sync_len)
    rng = Xorshift(61)
    bad = [
        model.start(10),
        model.raw_packet([model.TABLE_WRITE << 24], "TABLE_WRITE header alone"),
        model.start(10),
        model.raw_packet([model.REG_WRITE << 24], "REG_WRITE header alone"),
        model.raw_packet([model.REG_WRITE << 24, 5, model.STATUS << 24], "REG_WRITE two words"),
        model.raw_packet([model.REG_WRITE << 24 | 0x07, 1], "REG_WRITE address 7"),
        model.raw_packet([model.REG_WRITE << 24 | 0x80, 1], "REG_WRITE address 0x80"),
        model.raw_packet([model.MAP_UPDATE << 24 | 2], "MAP_UPDATE header alone"),
        model.raw_packet([0x00000000], "opcode 0x00"),
        model.raw_packet([0x0B000000, model.STATUS << 24, model.START << 24 | 16], "opcode 0x0B"),
        model.raw_packet([0x7F000000], "opcode 0x7F"),
        model.raw_packet([0xFE000000, model.REG_WRITE << 24, 5], "opcode 0xFE"),
        model.raw_packet([model.STATUS << 24, 0], "STATUS with a word"),
        model.raw_packet([model.FORMAT << 24 | 1, 0], "FORMAT with a word"),
        model.status(),
    ]
    setup, settings = registers(sync_len, OFFSET=-1, WEDGE_WORDS=41, MAP_BASE=0)
    writer = ScanWriter("errors", sync_len, settings, seed=606)
    wedges = script_wedges(6, 250, "ggbbgmgxggqgpggh", rng)
    words, wedge_end = writer.write(wedges)
    phase0 = bad + setup + [table([STANDARD] * 16), model.start()]
    scenario.add(Segment(phase0, words, settle(phase0, 0, reset=True, words_out=9), wedge_end))

    scenario.final_packets = [model.map_dump(6, 1), model.hist_dump(), model.status()]
    return scenario


def errors_lists(sync_len):
    scenario = Scenario("errors_lists", sync_len)
    scenario.hold_lists = True
    rng = Xorshift(67)
    setup, settings = registers(sync_len, WEDGE_WORDS=40, MAP_BASE=0, REASSIGN_LEN=0)
    writer = ScanWriter("errors_lists", sync_len, settings, seed=707)

    # every wedge bad on every second sector: one entry a wedge, 16 more than two lists hold
    all_bad = model.thresholds_word(amp_bad=255, amp_marg=255, pes_marg=255, pes_bad=255)
    wedges = script_wedges(3, 0, "g" * 1040, rng, sector_step=2)
    words, wedge_end = writer.write(wedges)
    phase0 = setup + [table([all_bad] * 16), model.start()]
    scenario.add(Segment(phase0, words, settle(phase0, 0, reset=True), wedge_end))

    scenario.final_packets = [model.map_dump(3, 1), model.status()]
    return scenario


def backpressure(sync_len):
    scenario = Scenario("backpressure", sync_len)
    rng = Xorshift(71)
    setup, settings = registers(sync_len, WEDGE_WORDS=42, MAP_BASE=0, ZONE_SHIFT=2)
    writer = ScanWriter("backpressure", sync_len, settings, seed=808)

    # tracks 32 to 39 are filled by the host before the scan and dumped during it
    filled = [(32 + rng.below(8), rng.below(512)) for _ in range(600)]
    preload = [model.map_update(filled[:300], grade=2),
               model.map_update(filled[300:], set_mode=True, grade=1)]

    # every wedge after the first 30 has a lost mark, so no histogram counter moves while the dumps run
    wedges = script_wedges(10, 0, grades_script(rng, 30, [(4, 3), (14, 10)], [20]), rng)
    wedges += script_wedges(10, 30, "".join(rng.choice("xd") for _ in range(40)), rng)
    words, wedge_end = writer.write(wedges)
    split = writer.slot_end(32)
    phase0 = preload + setup + [table([STANDARD] * 16), model.start()]
    scenario.add(Segment(phase0, words[:split], settle(phase0, 0, reset=True), split))
    phase1 = [model.map_dump(32, 8), model.hist_dump()]
    scenario.add(Segment(phase1, words[split:], 0, wedge_end - split, continues=True))

    scenario.final_packets = [model.map_dump(0, 64), model.hist_dump(), model.status()]
    return scenario


# correlation steering for the threshold cases

def peak_correlation(stored, mark, offset, signs):
    sync_len = len(signs)
    x = stored[mark - sync_len - 1:mark + 1] - offset
    y = x[:-2] + 2 * x[1:-1] + x[2:]
    return int(np.dot(signs, y))


def steer_mark(stored, mark, target, offset, signs, rng):
    """Nudges the samples of one written mark until C(M) equals the target.

    A raw sample moves C(M) by the sum of the signs it meets through the filter
    taps (1, 2, 1), so most steps are 2 or 4. The sample just ahead of the mark
    meets only the first sign, which gives the odd steps."""
    sync_len = len(signs)
    weights = {}
    for position in range(mark - sync_len - 1, mark + 1):
        weight = 0
        for tap, factor in ((0, 1), (1, 2), (2, 1)):
            k = position + tap - (mark - sync_len + 1)
            if 0 <= k < sync_len:
                weight += factor * int(signs[k])
        if weight:
            weights[position] = weight
    positions = sorted(weights)
    for _ in range(4000):
        error = target - peak_correlation(stored, mark, offset, signs)
        if error == 0:
            return True
        choices = [p for p in positions if abs(weights[p]) <= abs(error)] or positions
        position = rng.choice(choices)
        step = 1 if error * weights[position] > 0 else -1
        if -32 <= stored[position] + step <= 31:
            stored[position] += step
    return False


def write_steered(writer, wedges, wedge_words, targets, rng, mark_noise=3, lead_words=4, trail_words=32):
    """Writes a scan like WaveformWriter.write_scan, with random-amplitude noise on
    every mark and each mark steered to its correlation target (None leaves it)."""
    slot = wedge_words * 8
    length = (lead_words + trail_words) * 8 + slot * len(wedges)
    raw = np.zeros(length, dtype=np.int64)
    marks = []
    for index, wedge in enumerate(wedges):
        mark = lead_words * 8 + index * slot + writer.mark_offset() + wedge.jitter
        writer.write_wedge(raw, mark, wedge)
        for k in range(writer.sync_len):
            raw[mark - writer.sync_len + k] += rng.between(-mark_noise, mark_noise)
        marks.append(mark)
    for position in range(length):
        draw = writer.noise.below(8)
        if draw == 0:
            raw[position] += 1
        elif draw == 1:
            raw[position] -= 1
    stored = np.clip(raw + writer.offset, -32, 31)
    signs = model.pattern_signs(writer.pattern, writer.sync_len)
    for mark, target in zip(marks, targets):
        if target is not None and not steer_mark(stored, mark, target, writer.offset, signs, rng):
            raise AssertionError("mark at %d not steered to %d" % (mark, target))
    return model.pack_words(stored), marks


def marks(sync_len):
    scenario = Scenario("marks", sync_len)
    rng = Xorshift(83)
    threshold = 22 * sync_len
    setup, settings = registers(sync_len, OFFSET=-5, CORR_THRESHOLD=threshold, WEDGE_WORDS=40,
                                WINDOW_WORDS=3, MAP_BASE=8, ZONE_SHIFT=2, REASSIGN_LEN=2)
    writer = model.WaveformWriter(PATTERN, sync_len, offset=-5, mark_amplitude=14,
                                  gray_amplitude=12, noise_seed=909)

    # Most marks end on phase 6 and sit within 20 of the threshold on either side, so
    # the mark decision rests on the low bits of every phase's sum.
    wedges = []
    targets = []
    for index in range(120):
        jitter = rng.choice((-4, 4)) if rng.below(5) < 3 else rng.between(-4, 3)
        wedges.append(Wedge(12 + index // 60, (3 * index) % 512, bursts_for(rng.choice("gghmpbq"), rng),
                            jitter=jitter))
        if rng.below(6) == 0:
            targets.append(None)
        elif rng.below(2):
            targets.append(threshold - rng.between(1, 20))
        else:
            targets.append(threshold + rng.between(0, 20))
    words, _ = write_steered(writer, wedges, settings["WEDGE_WORDS"], targets, rng)
    wedge_end = 4 + len(wedges) * settings["WEDGE_WORDS"]
    phase0 = setup + [table([STANDARD] * 16), model.start()]
    scenario.add(Segment(phase0, words, settle(phase0, 0, reset=True), wedge_end))

    scenario.final_packets = [model.map_dump(4, 4), model.hist_dump(), model.status()]
    return scenario


def first_word(sync_len, signs, threshold, rng):
    """A word whose phase 7 correlates just below the threshold from a cleared history.

    From a cleared history C(7) = sum of x[i] (c[i+L-8] + 2 c[i+L-7] + c[i+L-6]), so each
    sample takes the sign of its weight and is then trimmed."""
    weights = []
    for i in range(8):
        weight = 0
        for tap, factor in ((0, 1), (1, 2), (2, 1)):
            k = sync_len - 8 + i + tap
            if k < sync_len:
                weight += factor * int(signs[k])
        weights.append(weight)
    stored = np.zeros(8 * 6, dtype=np.int64)
    for i in range(8):
        stored[i] = 31 * np.sign(weights[i]) if weights[i] >= 0 else -32
    for _ in range(4000):
        correlation = model.correlate(model.filter_samples(stored, 0), signs)
        best = int(correlation[:8].max())
        if threshold - 6 <= best <= threshold - 2:
            if int(correlation[8:].max()) >= threshold - 16:
                raise AssertionError("the first word reaches into the next words")
            return model.pack_words(stored[:8])[0]
        lane = rng.below(8)
        if weights[lane]:
            step = -np.sign(weights[lane]) if best > threshold - 4 else np.sign(weights[lane])
            stored[lane] = max(-32, min(31, stored[lane] + step))
    raise AssertionError("no first word found below %d" % threshold)


def pattern_change(sync_len):
    scenario = Scenario("pattern_change", sync_len)
    rng = Xorshift(97)
    setup, settings = registers(sync_len, WEDGE_WORDS=40, MAP_BASE=0, ZONE_SHIFT=2)
    threshold = settings["CORR_THRESHOLD"]
    low_threshold = 16 * sync_len

    # The old pattern negates 17 terms and the new one 9, so a first word that used the old
    # negation count would correlate 8 higher than it should.
    mask = (1 << sync_len) - 1
    old_pattern = 0
    while bin(old_pattern & mask).count("1") != sync_len - 17:
        old_pattern = rng.next() | rng.next() << 32
    new_pattern = 0
    while bin(new_pattern & mask).count("1") != sync_len - 9:
        new_pattern = rng.next() | rng.next() << 32
    old_pattern &= (1 << 48) - 1
    new_pattern &= (1 << 48) - 1

    old_writer = model.WaveformWriter(old_pattern, sync_len, mark_amplitude=MARK_AMPLITUDE, noise_seed=111)
    new_writer = model.WaveformWriter(new_pattern, sync_len, mark_amplitude=MARK_AMPLITUDE, noise_seed=112)

    def zone_table(pattern):
        return model.table_write(0, [STANDARD] * 16 + [pattern & 0xFFFFFFFF, pattern >> 32])

    # scan 0 with the old pattern
    wedges = script_wedges(2, 0, "ggmgbgghgg", rng)
    words, marks_written = old_writer.write_scan(wedges, 40)
    phase0 = setup + [zone_table(old_pattern), model.start()]
    scenario.add(Segment(phase0, words, settle(phase0, 0, reset=True), 4 + 10 * 40))

    # scan 1 finds nothing, since no correlation reaches a threshold with bit 13 set, and STOP ends it
    high = model.reg_write("CORR_THRESHOLD", 0x2000 | threshold)
    words, _ = old_writer.write_scan(script_wedges(3, 0, "gggggg", rng), 40)
    phase1 = [high, model.start(6)]
    scenario.add(Segment(phase1, words, settle(phase1, 0), len(words)))

    # scan 2 has the new pattern in word 16 only, sent right behind the TABLE_WRITE
    signs = model.pattern_signs(new_pattern, sync_len)
    lead = first_word(sync_len, signs, low_threshold, rng)
    new_wedges = script_wedges(4, 100, "gmgghgbg", rng)
    old_wedges = script_wedges(5, 200, "gggg", rng)
    new_words, _ = new_writer.write_scan(new_wedges, 40, lead_words=6, trail_words=0)
    old_words, _ = old_writer.write_scan(old_wedges, 40, lead_words=0, trail_words=32)
    words = [lead] + new_words[1:] + old_words
    phase2 = [model.Packet([model.STOP << 24], "STOP"), model.reg_write("CORR_THRESHOLD", low_threshold),
              model.table_write(16, [new_pattern & 0xFFFFFFFF]), model.start()]
    scenario.add(Segment(phase2, words, settle(phase2, 0), len(words) - 32))

    scenario.final_packets = [model.map_dump(0, 8), model.hist_dump(), model.status()]
    return scenario


def repeated_word_response(signs, words=8):
    """Correlation of a run of one repeated word from a cleared history, as a matrix on its samples."""
    columns = []
    for lane in range(8):
        x = np.zeros(8 * words, dtype=np.int64)
        x[lane::8] = 1
        columns.append(model.correlate(model.filter_samples(x, 0), signs))
    return np.array(columns).T


def repeated_first_word(sync_len, negated, threshold, rng, usable):
    """A pattern and a word that, repeated, correlates 2 to 6 below the threshold as the
    first word of a scan and at least 16 below it at every later word."""
    mask = (1 << sync_len) - 1
    for _ in range(400):
        pattern = 0
        while bin(pattern & mask).count("1") != sync_len - negated:
            pattern = (rng.next() | rng.next() << 32) & ((1 << 48) - 1)
        if not usable(pattern):
            continue
        response = repeated_word_response(model.pattern_signs(pattern, sync_len))

        def score(stored):
            first = int((response[:8] @ stored).max())
            later = int((response[8:] @ stored).max())
            return abs(first - (threshold - 4)) + 3 * max(0, later - (threshold - 16)), first, later

        for _ in range(20):
            stored = np.array([rng.between(-32, 31) for _ in range(8)], dtype=np.int64)
            best, first, later = score(stored)
            for _ in range(400):
                if threshold - 6 <= first <= threshold - 2 and later < threshold - 16:
                    return pattern, model.pack_words(stored)[0]
                trial = stored.copy()
                lane = rng.below(8)
                trial[lane] = max(-32, min(31, trial[lane] + rng.choice((-3, -2, -1, 1, 2, 3))))
                trial_score = score(trial)
                if trial_score[0] <= best:
                    stored = trial
                    best, first, later = trial_score
    raise AssertionError("no repeated first word found below %d" % threshold)


def pattern_load(sync_len):
    scenario = Scenario("pattern_load", sync_len)
    rng = Xorshift(113)
    threshold = 16 * min(sync_len, 32)
    setup, settings = registers(sync_len, CORR_THRESHOLD=threshold, WEDGE_WORDS=40, MAP_BASE=0, ZONE_SHIFT=2)
    first_wedges = script_wedges(6, 0, "gmgbbggh", rng)
    second_wedges = script_wedges(7, 300, "ggmgqgbgmb", rng)

    def written(pattern, wedges, trail_words, seed):
        writer = model.WaveformWriter(pattern, sync_len, mark_amplitude=MARK_AMPLITUDE, noise_seed=seed)
        words, marks_written = writer.write_scan(wedges, 40, trail_words=trail_words)
        records = model.decode_scan(words, settings, pattern, sync_len)
        try:
            model.check_written(wedges, marks_written, records)
        except AssertionError:
            return None, None
        return words, records

    # The first pattern negates 8 more terms than the second, so a first word correlated with the
    # second pattern's terms but the first one's negation count comes out 8 higher, above threshold.
    new_negated = (sync_len - 8) // 2
    new_pattern, lead = repeated_first_word(sync_len, new_negated, threshold, rng,
                                            lambda pattern: written(pattern, second_wedges, 32, 1132)[0] is not None)
    second_words, _ = written(new_pattern, second_wedges, 32, 1132)
    mask = (1 << sync_len) - 1
    first_words = None
    while first_words is None:
        old_pattern = 0
        while bin(old_pattern & mask).count("1") != sync_len - new_negated - 8:
            old_pattern = (rng.next() | rng.next() << 32) & ((1 << 48) - 1)
        first_words, records = written(old_pattern, first_wedges, 0, 1131)

    # Scan 0 is cut after the word that makes its last record. Scan 1 starts on one of the repeated
    # words, wherever its queued START acts, and its last wedge is bad so that losing it shows.
    cut = records[len(first_wedges) - 1].made_at + 1
    repeated = 64
    words = first_words[:cut] + [lead] * repeated + second_words
    pattern_words = [new_pattern & 0xFFFFFFFF] + ([new_pattern >> 32] if sync_len > 32 else [])
    phase0 = setup + [table([STANDARD] * 16, old_pattern), model.start(len(first_wedges)),
                      model.table_write(16, pattern_words), model.start(len(second_wedges))]
    scenario.add(Segment(phase0, words, settle(phase0, 0, reset=True), len(words) - 32,
                         restart=(cut, cut + repeated - 8)))

    scenario.final_packets = [model.map_dump(6, 2), model.hist_dump(), model.status()]
    return scenario


def drop_count(sync_len):
    scenario = Scenario("drop_count", sync_len)
    scenario.hold_lists = True
    rng = Xorshift(127)
    setup, settings = registers(sync_len, WEDGE_WORDS=40, MAP_BASE=0, REASSIGN_LEN=0)
    writer = ScanWriter("drop_count", sync_len, settings, seed=1271)

    # one entry a wedge: 1,024 fill both lists and the other 17 are dropped, an odd count
    all_bad = model.thresholds_word(amp_bad=255, amp_marg=255, pes_marg=255, pes_bad=255)
    wedges = script_wedges(9, 1, "g" * 1041, rng, sector_step=2)
    words, wedge_end = writer.write(wedges)
    phase0 = setup + [table([all_bad] * 16), model.start()]
    scenario.add(Segment(phase0, words, settle(phase0, 0, reset=True), wedge_end))

    scenario.final_packets = [model.map_dump(9, 1), model.status()]
    return scenario


# amplitude steering for the limit case

def burst_amplitude(stored, mark, burst, offset):
    base = mark + model.BURST_FIRST + burst * model.BURST_LENGTH
    x = stored[base - 1:base + model.BURST_LENGTH + 1] - offset
    y = x[:-2] + 2 * x[1:-1] + x[2:]
    return model.cordic_magnitude(*model.quadrature(y))


def steer_burst(stored, mark, burst, target, offset, rng):
    """Nudges the samples of one written burst until its amplitude equals the target.

    Only samples 1 to 30 of the burst move, because the filter carries its first
    and last sample into the neighbouring bursts. A step of one code moves the
    amplitude by about 0.2."""
    base = mark + model.BURST_FIRST + burst * model.BURST_LENGTH
    error = abs(target - burst_amplitude(stored, mark, burst, offset))
    for _ in range(4000):
        if error == 0:
            return True
        position = base + rng.between(1, model.BURST_LENGTH - 2)
        step = rng.choice((-1, 1))
        if not -32 <= stored[position] + step <= 31:
            continue
        stored[position] += step
        trial = abs(target - burst_amplitude(stored, mark, burst, offset))
        if trial <= error:
            error = trial
        else:
            stored[position] -= step
    return False


def limit_amplitudes(amin, perr, rng):
    """Four burst amplitudes with the given minimum and position error, in a random arrangement."""
    low = rng.below(4)
    partner = low ^ 1
    others = [burst for burst in range(4) if burst not in (low, partner)]
    lift = rng.between(1, 3)
    amplitudes = [0] * 4
    amplitudes[low] = amin
    if rng.below(2):
        amplitudes[partner] = amin + perr
        amplitudes[others[0]] = amplitudes[others[1]] = amin + lift
    else:
        amplitudes[partner] = amin + min(perr, lift)
        amplitudes[others[0]] = amin + lift
        amplitudes[others[1]] = amin + lift + perr
        if rng.below(2):
            amplitudes[others[0]], amplitudes[others[1]] = amplitudes[others[1]], amplitudes[others[0]]
    return tuple(amplitudes)


def grade_limits(sync_len):
    scenario = Scenario("grade_limits", sync_len)
    rng = Xorshift(137)
    setup, settings = registers(sync_len, WEDGE_WORDS=40, MAP_BASE=0, ZONE_SHIFT=0, REASSIGN_LEN=1)
    word = model.thresholds_word

    # Zones 1 to 4 each put one limit in reach, with wedges one below, at and one above it, and
    # zones 5 to 7 hold limits of 0 and 255. The samples carry amplitudes of at most 156, so
    # perr never reaches a position limit of 255.
    plan = [
        (word(amp_bad=30, amp_marg=60, pes_marg=20, pes_bad=40), [(29, 2), (30, 2), (31, 2)]),
        (word(amp_bad=20, amp_marg=45, pes_marg=20, pes_bad=40), [(44, 3), (45, 3), (46, 3)]),
        (word(amp_bad=20, amp_marg=30, pes_marg=12, pes_bad=40), [(50, 11), (50, 12), (50, 13)]),
        (word(amp_bad=20, amp_marg=30, pes_marg=12, pes_bad=24), [(50, 23), (50, 24), (50, 25)]),
        (word(amp_bad=0, amp_marg=0, pes_marg=255, pes_bad=255), [(0, 5), (1, 5), (5, 130)]),
        (word(amp_bad=0, amp_marg=0, pes_marg=0, pes_bad=255), [(40, 0), (40, 1)]),
        (word(amp_bad=0, amp_marg=0, pes_marg=0, pes_bad=0), [(40, 0), (40, 1)]),
    ]
    zones = [STANDARD] * 16
    wedges = []
    wanted = []
    for zone, (thresholds, points) in enumerate(plan, start=1):
        zones[zone] = thresholds
        for index, (amin, perr) in enumerate(points):
            amplitudes = limit_amplitudes(amin, perr, rng)
            bursts = tuple(round(amplitude / 4.65) for amplitude in amplitudes)
            wedges.append(Wedge(zone, 40 * zone + index, bursts, jitter=rng.between(-4, 4)))
            wanted.append(amplitudes)

    # write, then steer every burst onto its amplitude
    writer = model.WaveformWriter(PATTERN, sync_len, offset=settings["OFFSET"],
                                  mark_amplitude=MARK_AMPLITUDE, noise_seed=1371)
    words, marks_written = writer.write_scan(wedges, settings["WEDGE_WORDS"])
    stored = model.unpack_words(words)
    for mark, amplitudes in zip(marks_written, wanted):
        for burst, target in enumerate(amplitudes):
            if not steer_burst(stored, mark, burst, target, settings["OFFSET"], rng):
                raise AssertionError("grade_limits: burst %d at %d not steered to %d" % (burst, mark, target))
    words = model.pack_words(stored)
    records = model.decode_scan(words, settings, PATTERN, sync_len)
    model.check_written(wedges, marks_written, records, "grade_limits")
    for record, amplitudes in zip(records, wanted):
        if record.amplitudes != amplitudes:
            raise AssertionError("grade_limits: wedge %d decoded as %s, written as %s"
                                 % (record.sector, record.amplitudes, amplitudes))

    wedge_end = 4 + len(wedges) * settings["WEDGE_WORDS"]
    phase0 = setup + [table(zones), model.start()]
    scenario.add(Segment(phase0, words, settle(phase0, 0, reset=True), wedge_end))

    scenario.final_packets = [model.map_dump(0, 8), model.hist_dump(), model.status()]
    return scenario


CASES = [workload, post_reset, mux, fab_reset_scan_b, table_rewrite, errors, errors_lists, backpressure,
         marks, pattern_change, pattern_load, drop_count, grade_limits]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sync-len", type=int, default=model.SYNC_LEN)
    parser.add_argument("--output", default=CASES_FOLDER)
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()
    if not 24 <= arguments.sync_len <= 48:
        parser.error("SYNC_LEN must be 24 to 48")

    for build in CASES:
        if arguments.cases and build.__name__ not in arguments.cases:
            continue
        scenario = build(arguments.sync_len)
        result = model.run_scenario(scenario)
        model.write_case(result, os.path.join(arguments.output, scenario.name))
        print(summary(scenario.name, result))


def summary(name, result):
    block = result.block
    grades = [0, 0, 0, 0]
    for record in block.records:
        grades[record.grade] += 1
    return ("%-17s %6d words %5d beats in %6d beats out  records %4d  grades %s  unmatched %d  "
            "host updates %d  dropped %d" % (name, len(result.samples), len(result.host),
                                              len(result.expected), len(block.records), grades,
                                              len(block.unmatched_lines), block.host_updates,
                                              block.dropped))


if __name__ == "__main__":
    main()
