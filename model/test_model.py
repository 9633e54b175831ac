"""Self-check of the reference model. Run with python3 model/test_model.py or pytest."""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import svs_model as model
import make_cases

PATTERN = make_cases.PATTERN


def scan_settings(sync_len=model.SYNC_LEN, **values):
    settings = {"OFFSET": 0, "CORR_THRESHOLD": make_cases.corr_threshold(sync_len),
                "WEDGE_WORDS": 40, "WINDOW_WORDS": 2}
    settings.update(values)
    return settings


def decode(wedges, sync_len=model.SYNC_LEN, lead_words=4, **values):
    settings = scan_settings(sync_len, **values)
    writer = model.WaveformWriter(PATTERN, sync_len, offset=settings["OFFSET"],
                                  mark_amplitude=make_cases.MARK_AMPLITUDE, noise_seed=9)
    words, marks = writer.write_scan(wedges, settings["WEDGE_WORDS"], lead_words)
    records = model.decode_scan(words, settings, PATTERN, sync_len)
    return words, marks, records


def test_gray_round_trip():
    for value in range(1 << 16):
        code = model.gray_encode(value)
        assert model.gray_decode(code) == value
        assert bin(code ^ model.gray_encode(value + 1)).count("1") == 1


def test_cordic_against_sqrt():
    gain = 1.0
    for step in range(8):
        gain *= math.sqrt(1 + 2.0 ** (-2 * step))
    assert abs(gain - 1.647) < 0.001
    for i_sum in range(-2000, 2001, 37):
        for q_sum in range(-2000, 2001, 41):
            # floor shifts lose up to 8 codes of x, half a code after the final shift
            exact = min(255.0, gain * math.hypot(i_sum, q_sum) / 16)
            assert abs(model.cordic_magnitude(i_sum, q_sum) - exact) < 1.5, (i_sum, q_sum)


def test_burst_example():
    # a burst written at a = 10 gives I and Q near 320 and an amplitude near 46
    _, marks, records = decode([model.Wedge(5, 9, (10, 10, 10, 10))])
    assert records[0].matched
    assert all(44 <= amplitude <= 48 for amplitude in records[0].amplitudes)


def test_grade_at_limits():
    rows = [
        # AMP_BAD, AMP_MARG, PES_MARG, PES_BAD, amin, perr, grade
        (20, 36, 12, 24, 19, 0, 2),
        (20, 36, 12, 24, 20, 0, 2),
        (20, 36, 12, 24, 21, 0, 1),
        (20, 36, 12, 24, 35, 0, 1),
        (20, 36, 12, 24, 36, 0, 1),
        (20, 36, 12, 24, 37, 0, 0),
        (20, 36, 12, 24, 50, 11, 0),
        (20, 36, 12, 24, 50, 12, 1),
        (20, 36, 12, 24, 50, 13, 1),
        (20, 36, 12, 24, 50, 23, 1),
        (20, 36, 12, 24, 50, 24, 2),
        (20, 36, 12, 24, 50, 25, 2),

        # limits of 0
        (0, 0, 255, 255, 0, 7, 2),
        (0, 0, 255, 255, 1, 7, 0),
        (0, 10, 255, 255, 0, 0, 2),
        (0, 0, 0, 255, 40, 0, 1),
        (0, 0, 0, 255, 40, 1, 1),
        (0, 0, 0, 0, 40, 0, 2),

        # limits of 255
        (255, 255, 255, 255, 254, 0, 2),
        (255, 255, 255, 255, 255, 0, 2),
        (0, 255, 255, 255, 254, 0, 1),
        (0, 255, 255, 255, 255, 0, 1),
        (0, 0, 254, 255, 1, 254, 1),
        (0, 0, 255, 255, 1, 254, 0),
        (0, 0, 254, 254, 1, 254, 2),

        # perr = 255 needs a burst at 0, which AMP_BAD grades bad at any value
        (0, 0, 255, 255, 0, 255, 2),
    ]
    for amp_bad, amp_marg, pes_marg, pes_bad, amin, perr, grade in rows:
        thresholds = model.thresholds_word(amp_bad, amp_marg, pes_marg, pes_bad)
        level = min(255, amin + 2)
        for amplitudes in ((amin, amin + perr, level, level), (level, level, amin + perr, amin)):
            assert max(abs(amplitudes[0] - amplitudes[1]), abs(amplitudes[2] - amplitudes[3])) == perr
            assert min(amplitudes) == amin
            assert model.grade_of(amplitudes, thresholds) == grade, (amplitudes, hex(thresholds))


def test_mark_at_every_phase():
    for sync_len in (24, 32, 48):
        for phase in range(8):
            # the writer puts M at 4 x 8 + 16 + SYNC_LEN + jitter
            jitter = (phase - 48 - sync_len + 4) % 8 - 4
            wedges = [model.Wedge(300 + phase, 17 * phase, jitter=jitter)]
            _, marks, records = decode(wedges, sync_len)
            assert marks[0] % 8 == phase
            assert records[0].matched and records[0].mark == marks[0]
            assert (records[0].track, records[0].sector) == (300 + phase, 17 * phase)


def test_mark_example():
    # SYNC_LEN = 32 and a mark written on raw samples 100 to 131 give M = 132
    wedge = model.Wedge(1, 2, jitter=4)
    _, marks, records = decode([wedge], sync_len=32, lead_words=10)
    assert marks[0] == 132
    assert records[0].mark == 132


def test_offset_and_jitter_in_window():
    wedges = [model.Wedge(7, sector, jitter=(5 * sector) % 11 - 5) for sector in range(12)]
    _, marks, records = decode(wedges, OFFSET=-5)
    model.check_written(wedges, marks, records)


def test_lost_mark_gives_unmatched_window():
    wedges = [model.Wedge(7, sector) for sector in range(6)]
    wedges[3].corrupt = "flip"
    words, marks, records = decode(wedges)
    model.check_written(wedges, marks, records)
    lost = records[3]
    assert not lost.matched
    assert (lost.track, lost.sector) == (7, 3)
    expected_word = marks[2] // 8 + 40
    assert lost.window_end == expected_word + 2
    assert records[4].matched and records[4].mark == marks[4]

    # the same samples must fail when the wedge is claimed to be whole
    wedges[3].corrupt = None
    try:
        model.check_written(wedges, marks, records)
    except AssertionError:
        pass
    else:
        raise AssertionError("a lost mark passed as a matched wedge")


def test_merge_and_set():
    block = model.Block()
    updates = [(5, 16 * 3 + field) for field in range(16)]
    updates += [(5, 48), (5, 49), (9, 1), (5, 50), (9, 2), (9, 3), (5, 51)]
    block.push(model.map_update(updates, grade=2).beats())
    block.push(model.map_update([(5, 48), None, (5, 52)], grade=1).beats())
    block.run_engine()
    assert all(block.map[5, 48 + field] == 2 for field in range(16))
    assert block.host_updates == len(updates) + 2

    block.push(model.map_update([(5, 48)], set_mode=True, grade=0).beats())
    block.push(model.map_update([(5, 49)], set_mode=True, grade=3).beats())
    block.push(model.map_dump(5, 1).beats())
    block.run_engine()
    dump = block.outputs[-1]
    assert dump[0] == 0x82000020
    assert dump[1 + 3] == 0xAAAAAAAC


def test_malformed_and_unknown():
    block = model.Block()
    beats = []
    for packet in (
        model.raw_packet([model.REG_WRITE << 24]),
        model.raw_packet([model.REG_WRITE << 24, 5, 6]),
        model.raw_packet([model.REG_WRITE << 24 | 0x07, 1]),
        model.raw_packet([model.MAP_UPDATE << 24]),
        model.raw_packet([model.TABLE_WRITE << 24]),
        model.raw_packet([0x0C000000, model.STATUS << 24]),
        model.start(3),
        model.status(),
    ):
        beats.extend(packet.beats())
    block.push(beats)
    block.run_engine()
    status = block.outputs[-1]
    assert status[7] == 5 | 1 << 16 | 1 << 24
    assert status[1] & 0x14 == 0x10
    assert block.registers["OFFSET"] == 0


def test_rewrite_runs():
    block = model.Block()
    scan = model.Scan(100, {"REASSIGN_LEN": 2, "ZONE_SHIFT": 2, "MAP_BASE": 0}, PATTERN, 32)
    block.scan = scan
    scan.first_line = 0
    for sector in [510, 511, 0, 1]:
        block.rewrite_record(4, sector, 2, 2)
    block.rewrite_record(4, 2, 0, 2)
    for sector in range(70):
        block.rewrite_record(6, sector, 3, 2)
    block.end_scan()
    entries = block.outputs[-1][1:]
    assert entries[0] == 1 << 31 | 3 << 25 | 4 << 9 | 510
    assert entries[1] == 1 << 31 | 63 << 25 | 6 << 9 | 0
    assert entries[2] == 1 << 31 | 5 << 25 | 6 << 9 | 64


def test_dump_during_scan_must_be_exact():
    scenario = make_cases.backpressure(model.SYNC_LEN)
    first, second = scenario.segments
    # move the split onto the last matched wedge, so the histogram dump races it
    cut = len(first.words) - 2 * 42
    second.words = first.words[cut:] + second.words
    second.wedge_end += 2 * 42
    first.words = first.words[:cut]
    first.wedge_end = cut
    try:
        model.run_scenario(scenario)
    except model.NotExact:
        pass
    else:
        raise AssertionError("a dump racing the scan was taken as exact")


def test_restart_must_not_depend_on_the_start_word():
    scenario = make_cases.pattern_load(model.SYNC_LEN)
    segment = scenario.segments[0]
    first, last = segment.restart
    # a start on the last copies sees the next scan's lead words with too short a history
    segment.restart = (first, last + 8)
    try:
        model.run_scenario(scenario)
    except model.NotExact:
        pass
    else:
        raise AssertionError("a queued START whose start word changes the records was taken as exact")


def test_cases_regenerate():
    for build in make_cases.CASES:
        scenario = build(model.SYNC_LEN)
        model.run_scenario(scenario)


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("pass", name)
            except Exception as error:
                failures += 1
                print("FAIL", name, repr(error))
    sys.exit(1 if failures else 0)
