"""Reference model of porrima_svs at its ports, with a servo waveform writer."""

import os

import numpy as np

SYNC_LEN = 26

# opcodes in
REG_WRITE = 0x01
TABLE_WRITE = 0x02
FORMAT = 0x03
START = 0x04
STOP = 0x05
MAP_UPDATE = 0x06
MAP_DUMP = 0x07
HIST_DUMP = 0x08
STATUS = 0x09
CLEAR = 0x0A

# packet types out
OUT_STATUS = 0x81
OUT_MAP_DUMP = 0x82
OUT_HIST_DUMP = 0x83
OUT_REWRITE_LIST = 0x84

# registers: address, name, width, signed, reset value
REGISTERS = {
    0x00: ("OFFSET", 6, True, 0),
    0x01: ("CORR_THRESHOLD", 16, False, 0x0400),
    0x02: ("WEDGE_WORDS", 10, False, 64),
    0x03: ("WINDOW_WORDS", 3, False, 2),
    0x04: ("MAP_BASE", 16, False, 0),
    0x05: ("ZONE_SHIFT", 4, False, 2),
    0x06: ("REASSIGN_LEN", 7, False, 8),
}
REGISTER_ADDRESS = {entry[0]: address for address, entry in REGISTERS.items()}

MAP_TRACKS = 64
SECTORS = 512
LIST_ENTRIES = 512
MAX_RUN = 64
PATTERN_WORD = 16

# field layout after the mark, in filtered samples
GRAY_BITS = 25
BURST_FIRST = 104
BURST_LENGTH = 32
FIELD_SAMPLES = BURST_FIRST + 4 * BURST_LENGTH


class NotExact(Exception):
    """The scenario makes a result that depends on timing the ports do not fix."""


# Gray code and arithmetic helpers

def gray_encode(value):
    return value ^ (value >> 1)


def gray_decode(code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cordic_magnitude(i_sum, q_sum):
    if i_sum < 0:
        x, y = -i_sum, -q_sum
    else:
        x, y = i_sum, q_sum
    for step in range(8):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
        else:
            x, y = x - (y >> step), y + (x >> step)
    return min(255, x >> 4)


def quadrature(burst):
    i_sum = sum(int(burst[4 * k]) - int(burst[4 * k + 2]) for k in range(8))
    q_sum = sum(int(burst[4 * k + 1]) - int(burst[4 * k + 3]) for k in range(8))
    return i_sum, q_sum


def pattern_signs(pattern, sync_len):
    return np.array([1 if (pattern >> k) & 1 else -1 for k in range(sync_len)], dtype=np.int64)


def thresholds_word(amp_bad, amp_marg, pes_marg, pes_bad):
    return amp_bad | amp_marg << 8 | pes_marg << 16 | pes_bad << 24


def grade_of(amplitudes, thresholds):
    amp_bad = thresholds & 0xFF
    amp_marg = (thresholds >> 8) & 0xFF
    pes_marg = (thresholds >> 16) & 0xFF
    pes_bad = (thresholds >> 24) & 0xFF
    a, b, c, d = amplitudes
    amin = min(amplitudes)
    perr = max(abs(a - b), abs(c - d))
    # A wedge at a limit takes the worse grade. Release 1.1 passed it.
    if amin <= amp_bad or perr >= pes_bad:
        return 2
    if amin <= amp_marg or perr >= pes_marg:
        return 1
    return 0


# deterministic generator, independent of the Python version

class Xorshift:
    def __init__(self, seed):
        self.state = (seed * 2654435761 + 1) & 0xFFFFFFFF or 1

    def next(self):
        value = self.state
        value ^= (value << 13) & 0xFFFFFFFF
        value ^= value >> 17
        value ^= (value << 5) & 0xFFFFFFFF
        self.state = value
        return value

    def below(self, limit):
        return self.next() % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def choice(self, items):
        return items[self.below(len(items))]


# waveform writer

class Wedge:
    """One written wedge. A corrupted mark is written as 'flip' or 'dropout'."""

    def __init__(self, track, sector, bursts=(10, 10, 10, 10), jitter=0, corrupt=None):
        self.track = track
        self.sector = sector
        self.bursts = bursts
        self.jitter = jitter
        self.corrupt = corrupt


class WaveformWriter:
    """Writes wedges as raw samples and packs them into sample words."""

    def __init__(self, pattern, sync_len=SYNC_LEN, offset=0, mark_amplitude=18,
                 gray_amplitude=14, preamble=16, noise_seed=1):
        self.pattern = pattern
        self.sync_len = sync_len
        self.offset = offset
        self.mark_amplitude = mark_amplitude
        self.gray_amplitude = gray_amplitude
        self.preamble = preamble
        self.noise = Xorshift(noise_seed)

    def mark_offset(self):
        return self.preamble + self.sync_len

    def write_scan(self, wedges, wedge_words, lead_words=4, trail_words=32):
        """Returns the sample words and, per wedge, its written mark position M."""
        slot = wedge_words * 8
        length = (lead_words + trail_words) * 8 + slot * len(wedges)
        raw = np.zeros(length, dtype=np.int64)
        marks = []
        for index, wedge in enumerate(wedges):
            mark = lead_words * 8 + index * slot + self.mark_offset() + wedge.jitter
            self.write_wedge(raw, mark, wedge)
            marks.append(mark)

        # noise of one code on a quarter of the samples, then offset and clipping
        for position in range(length):
            draw = self.noise.below(8)
            if draw == 0:
                raw[position] += 1
            elif draw == 1:
                raw[position] -= 1
        stored = np.clip(raw + self.offset, -32, 31)
        return pack_words(stored), marks

    def write_wedge(self, raw, mark, wedge):
        # preamble, same period as the bursts
        amplitude = self.mark_amplitude // 2
        for k in range(self.preamble):
            raw[mark - self.sync_len - self.preamble + k] = amplitude if (k % 4) < 2 else -amplitude

        # sync mark, one symbol a sample
        signs = pattern_signs(self.pattern, self.sync_len)
        mark_amplitude = self.mark_amplitude
        if wedge.corrupt == "dropout":
            mark_amplitude = self.mark_amplitude // 6
        for k in range(self.sync_len):
            sign = int(signs[k])
            if wedge.corrupt == "flip" and k % 2:
                sign = -sign
            raw[mark - self.sync_len + k] = sign * mark_amplitude

        # Gray fields: track bits 15..0, then sector bits 8..0
        code = gray_encode(wedge.track & 0xFFFF) << 9 | gray_encode(wedge.sector & 0x1FF)
        for bit in range(GRAY_BITS):
            value = (code >> (GRAY_BITS - 1 - bit)) & 1
            level = self.gray_amplitude if value else -self.gray_amplitude
            base = mark + 4 * bit
            raw[base:base + 4] = [level, level, -level, -level]

        # pad of 4 written zeros, then bursts A to D
        for burst, amplitude in enumerate(wedge.bursts):
            base = mark + BURST_FIRST + burst * BURST_LENGTH
            for k in range(BURST_LENGTH):
                raw[base + k] = amplitude if (k % 4) < 2 else -amplitude


def pack_words(stored):
    words = []
    for start in range(0, len(stored), 8):
        word = 0
        for lane in range(8):
            word |= (int(stored[start + lane]) & 0x3F) << (6 * lane)
        words.append(word)
    return words


def unpack_words(words):
    samples = np.zeros(8 * len(words), dtype=np.int64)
    for index, word in enumerate(words):
        for lane in range(8):
            samples[8 * index + lane] = signed(word >> (6 * lane), 6)
    return samples


# sample front, correlator, sync window and field decode

class Record:
    def __init__(self, matched, track, sector, amplitudes, made_at, mark=None, window_end=None):
        self.matched = matched
        self.track = track
        self.sector = sector
        self.amplitudes = amplitudes
        self.made_at = made_at
        self.mark = mark
        self.window_end = window_end


def filter_samples(samples, offset):
    x = samples - offset
    padded = np.concatenate([np.zeros(2, dtype=np.int64), x])
    return padded[:-2] + 2 * padded[1:-1] + padded[2:]


def correlate(y, signs):
    length = len(signs)
    padded = np.concatenate([np.zeros(length - 1, dtype=np.int64), y])
    return np.correlate(padded, signs, mode="valid")


def decode_scan(words, registers, pattern, sync_len, wedge_count=None):
    """Decodes one scan's sample words. Stops once wedge_count records are made."""
    samples = unpack_words(words)
    y = filter_samples(samples, registers["OFFSET"])
    correlation = correlate(y, pattern_signs(pattern, sync_len))
    threshold = registers["CORR_THRESHOLD"]
    wedge_words = registers["WEDGE_WORDS"]
    window = registers["WINDOW_WORDS"]

    records = []
    searching = True
    expected = None
    pending = None
    last = None
    for word in range(len(words)):
        values = correlation[8 * word:8 * word + 8]
        found = int(values.max()) >= threshold

        if searching:
            if found:
                searching = False
                mark = 8 * word + int(np.argmax(values))
                expected = word + wedge_words
                pending = mark
        elif expected - window <= word <= expected + window:
            if found:
                mark = 8 * word + int(np.argmax(values))
                expected = word + wedge_words
                pending = mark
            elif word == expected + window:
                track, sector = last.track, (last.sector + 1) % SECTORS
                last = Record(False, track, sector, None, word, window_end=word)
                records.append(last)
                expected += wedge_words

        # the last field sample is centred on raw sample M + 231 and needs M + 232
        if pending is not None and 8 * word + 7 >= pending + FIELD_SAMPLES:
            last = field_record(y, pending, word)
            records.append(last)
            pending = None

        if wedge_count is not None and len(records) >= wedge_count:
            break
    return records


def scan_found_mark(scan):
    if not scan.words:
        return False
    y = filter_samples(unpack_words(scan.words), scan.registers["OFFSET"])
    correlation = correlate(y, pattern_signs(scan.pattern, scan.sync_len))
    return int(correlation.max()) >= scan.registers["CORR_THRESHOLD"]


def field_record(y, mark, made_at):
    field = y[mark + 1:mark + 1 + FIELD_SAMPLES]
    code = 0
    for bit in range(GRAY_BITS):
        d = int(field[4 * bit]) + int(field[4 * bit + 1]) - int(field[4 * bit + 2]) - int(field[4 * bit + 3])
        code = code << 1 | (1 if d > 0 else 0)
    track = gray_decode(code >> 9)
    sector = gray_decode(code & 0x1FF)
    amplitudes = []
    for burst in range(4):
        base = BURST_FIRST + burst * BURST_LENGTH
        amplitudes.append(cordic_magnitude(*quadrature(field[base:base + BURST_LENGTH])))
    return Record(True, track, sector, tuple(amplitudes), made_at, mark=mark)


# host packets

# wedge count of a START before the model has counted its scan
AUTO_COUNT = 0xFFFF


class Packet:
    def __init__(self, words, name=""):
        self.words = list(words)
        self.name = name

    def beats(self):
        return [(index == len(self.words) - 1, word) for index, word in enumerate(self.words)]


def reg_write(name, value):
    address = REGISTER_ADDRESS[name]
    width = REGISTERS[address][1]
    return Packet([REG_WRITE << 24 | address, value & ((1 << width) - 1)], "REG_WRITE " + name)


def table_write(first, words):
    return Packet([TABLE_WRITE << 24 | first] + list(words), "TABLE_WRITE")


def format_select(fmt):
    return Packet([FORMAT << 24 | fmt], "FORMAT")


class StartPacket(Packet):
    """START whose wedge count is filled in by the model from the scan's own samples."""

    def __init__(self, count=None):
        super().__init__([START << 24 | (count or AUTO_COUNT)], "START")
        self.auto = count is None

    def set_count(self, count):
        self.words = [START << 24 | count]


def start(count=None):
    return StartPacket(count)


def map_update(updates, set_mode=False, grade=0):
    """updates: list of (track_index, sector) or None for a skipped half."""
    halves = []
    for update in updates:
        if update is None:
            halves.append(0)
        else:
            index, sector = update
            halves.append(1 << 15 | index << 9 | sector)
    if len(halves) % 2:
        halves.append(0)
    words = [halves[k] | halves[k + 1] << 16 for k in range(0, len(halves), 2)]
    return Packet([MAP_UPDATE << 24 | (1 << 8 if set_mode else 0) | grade] + words, "MAP_UPDATE")


def map_dump(first=0, count=MAP_TRACKS):
    return Packet([MAP_DUMP << 24 | (count - 1) << 8 | first], "MAP_DUMP")


def hist_dump():
    return Packet([HIST_DUMP << 24], "HIST_DUMP")


def status():
    return Packet([STATUS << 24], "STATUS")


def clear(map_too=True, histograms=True):
    return Packet([CLEAR << 24 | (2 if histograms else 0) | (1 if map_too else 0)], "CLEAR")


def raw_packet(words, name="raw"):
    return Packet(words, name)


def parse_beats(beats):
    """Splits (tlast, data) beats into packets and classifies each as the parser does."""
    commands = []
    current = []
    for tlast, data in beats:
        current.append(data)
        if tlast:
            commands.append(classify(current))
            current = []
    if current:
        raise ValueError("host stream ends inside a packet")
    return commands


def classify(words):
    opcode = words[0] >> 24
    header = words[0]
    payload = words[1:]
    if opcode not in (REG_WRITE, TABLE_WRITE, FORMAT, START, STOP, MAP_UPDATE,
                      MAP_DUMP, HIST_DUMP, STATUS, CLEAR):
        return ("unknown", header, payload)
    if opcode == REG_WRITE:
        if len(payload) != 1 or (header & 0xFF) not in REGISTERS:
            return ("malformed", header, [])
        return ("command", header, payload)
    if opcode == TABLE_WRITE:
        if not payload:
            return ("malformed", header, [])
        if len(payload) > 256:
            return ("malformed_table", header, payload[:256])
        return ("command", header, payload)
    if opcode == MAP_UPDATE:
        if not payload:
            return ("malformed", header, [])
        return ("command", header, payload)
    if payload:
        return ("malformed", header, [])
    if opcode == START and (header & 0xFFFF) == 0:
        raise ValueError("START with a wedge count of 0 is outside the specification")
    return ("command", header, payload)


# the block

WAITS_SCAN_IDLE = (REG_WRITE, TABLE_WRITE, FORMAT, START, CLEAR)


class Scan:
    def __init__(self, count, registers, pattern, sync_len):
        self.count = count
        self.registers = dict(registers)
        self.pattern = pattern
        self.sync_len = sync_len
        self.first_line = None
        self.words = []
        self.applied = 0
        self.ended = False
        self.records = []


class Block:
    """State of porrima_svs as seen at its ports, right after rst_core_n."""

    # a record is taken as applied this many words after it is made, for the
    # check that commands acting during a scan give one answer at any time
    LATENCY_WORDS = 64

    def __init__(self, sync_len=SYNC_LEN):
        self.sync_len = sync_len
        self.registers = {entry[0]: entry[3] for entry in REGISTERS.values()}
        self.table = [0] * 256
        self.table_valid = False
        self.format = 0
        self.map = np.zeros((MAP_TRACKS, SECTORS), dtype=np.int64)
        self.hist = [0] * 256
        self.wr_inhibit = 1
        self.lock = 0
        self.scan = None
        self.last_scan_records = 0
        self.last_scan_unmatched = 0
        self.last_scan_outside = 0
        self.updates_taken = 0
        self.dropped = 0
        self.lists_lost = 0
        self.malformed = 0
        self.unknown = 0
        self.rejected = 0
        self.queue = []
        self.outputs = []
        self.exact_checks = []
        self.run = None
        self.lists = [[], []]
        self.filling = 0
        self.out = [False, False]
        self.hold_lists = False
        self.held = []
        self.unmatched_lines = []
        self.classifier_updates = 0
        self.host_updates = 0
        self.records = []
        self.start_hook = None

    # command engine

    def push(self, beats):
        self.queue.extend(parse_beats(beats))

    def run_engine(self):
        while self.queue:
            kind, header, payload = self.queue[0]
            opcode = header >> 24
            scan_busy = self.scan is not None
            if kind != "unknown" and opcode in WAITS_SCAN_IDLE and scan_busy:
                return
            self.queue.pop(0)
            if kind == "unknown":
                self.unknown = min(0xFF, self.unknown + 1)
            elif kind == "malformed":
                self.malformed = min(0xFFFF, self.malformed + 1)
            elif kind == "malformed_table":
                self.write_table(header & 0xFF, payload, complete=False)
                self.malformed = min(0xFFFF, self.malformed + 1)
            else:
                self.execute(opcode, header, payload)

    def execute(self, opcode, header, payload):
        if opcode == REG_WRITE:
            name, width, is_signed, _ = REGISTERS[header & 0xFF]
            value = payload[0] & ((1 << width) - 1)
            self.registers[name] = signed(value, width) if is_signed else value
        elif opcode == TABLE_WRITE:
            self.write_table(header & 0xFF, payload, complete=True)
        elif opcode == FORMAT:
            self.format = header & 1
        elif opcode == START:
            self.start_scan(header & 0xFFFF)
        elif opcode == STOP:
            if self.scan is not None:
                # Only a scan that is still searching ends the same way at any moment.
                if scan_found_mark(self.scan):
                    raise NotExact("STOP during a scan ends it at a time the ports do not fix")
                self.end_scan()
        elif opcode == MAP_UPDATE:
            set_mode = (header >> 8) & 1
            if set_mode and self.scan is not None:
                raise NotExact("MAP_UPDATE in set mode during a scan")
            for word in payload:
                for half in (word & 0xFFFF, word >> 16):
                    if half >> 15:
                        self.map_write((half >> 9) & 0x3F, half & 0x1FF, header & 3, set_mode)
                        self.host_updates += 1
        elif opcode == MAP_DUMP:
            first = header & 0x3F
            count = ((header >> 8) & 0x3F) + 1
            self.emit_checked(lambda: self.map_dump_packet(first, count))
        elif opcode == HIST_DUMP:
            self.emit_checked(lambda: [OUT_HIST_DUMP << 24 | 256] + list(self.hist))
        elif opcode == STATUS:
            self.emit_checked(self.status_packet)
        elif opcode == CLEAR:
            if header & 1:
                self.map[:, :] = 0
            if header & 2:
                self.hist = [0] * 256

    def emit_checked(self, make):
        packet = make()
        self.outputs.append(packet)
        if self.scan is not None:
            self.exact_checks.append((packet, make))

    def write_table(self, first, payload, complete):
        for index, word in enumerate(payload):
            self.table[(first + index) & 0xFF] = word
        if complete:
            self.table_valid = True

    def map_write(self, index, sector, grade, set_mode):
        if set_mode:
            self.map[index, sector] = grade
        else:
            self.map[index, sector] = max(self.map[index, sector], grade)
        self.updates_taken += 1

    def map_dump_packet(self, first, count):
        words = [OUT_MAP_DUMP << 24 | 32 * count]
        for track in range(count):
            index = (first + track) % MAP_TRACKS
            for word in range(32):
                value = 0
                for field in range(16):
                    value |= int(self.map[index, 16 * word + field]) << (2 * field)
                words.append(value)
        return words

    def status_packet(self):
        registers = self.registers
        word0 = ((self.scan is not None) | self.format << 1 | self.table_valid << 2
                 | self.wr_inhibit << 4 | self.lock << 5)
        word7 = ((registers["OFFSET"] & 0x3F) | registers["WINDOW_WORDS"] << 8
                 | registers["ZONE_SHIFT"] << 12 | registers["REASSIGN_LEN"] << 16
                 | self.sync_len << 24)
        return [OUT_STATUS << 24 | 8, word0, self.last_scan_records, self.last_scan_unmatched,
                self.last_scan_outside, self.updates_taken & 0xFFFFFFFF,
                self.dropped | self.lists_lost << 16,
                self.malformed | self.unknown << 16 | self.rejected << 24, word7]

    # scan

    def start_scan(self, count):
        if not self.table_valid:
            self.rejected = min(0xFF, self.rejected + 1)
            return
        pattern = self.table[PATTERN_WORD] | self.table[PATTERN_WORD + 1] << 32
        if count == AUTO_COUNT and self.start_hook is not None:
            count = self.start_hook(self.registers, pattern)
        self.scan = Scan(count, self.registers, pattern, self.sync_len)
        self.last_scan_records = 0
        self.last_scan_unmatched = 0
        self.last_scan_outside = 0
        self.lock = 0

    def feed(self, words, first_line):
        scan = self.scan
        if scan.first_line is None:
            scan.first_line = first_line
        scan.words.extend(words)
        records = decode_scan(scan.words, scan.registers, scan.pattern, scan.sync_len, scan.count)
        scan.records = records
        if len(records) >= scan.count:
            self.apply_records(len(records))
            self.end_scan()
            return
        visible = len(scan.words) - self.LATENCY_WORDS
        self.apply_records(sum(1 for record in records if record.made_at < visible))

    def apply_records(self, upto):
        scan = self.scan
        while scan.applied < upto:
            record = scan.records[scan.applied]
            scan.applied += 1
            self.grade_record(record, scan)

    def grade_record(self, record, scan):
        registers = scan.registers
        self.records.append(record)
        self.last_scan_records += 1
        zone = min(15, record.track >> registers["ZONE_SHIFT"])
        if record.matched:
            grade = grade_of(record.amplitudes, self.table[zone])
            self.lock = 1
            self.wr_inhibit = 0
            mean = sum(record.amplitudes) >> 2
            counter = 16 * zone + min(15, mean >> 4)
            self.hist[counter] = min(0xFFFFFFFF, self.hist[counter] + 1)
        else:
            grade = 3
            self.wr_inhibit = 1
            self.last_scan_unmatched += 1
            self.unmatched_lines.append(scan.first_line + record.window_end)
        record.grade = grade
        index = record.track - registers["MAP_BASE"]
        if 0 <= index < MAP_TRACKS:
            self.map_write(index, record.sector, grade, False)
            self.classifier_updates += 1
        else:
            self.last_scan_outside += 1
        self.rewrite_record(record.track, record.sector, grade, registers["REASSIGN_LEN"])

    def end_scan(self):
        self.rewrite_flush(self.scan.registers["REASSIGN_LEN"])
        if self.filling is not None and self.lists[self.filling]:
            self.hand_over()
        self.scan = None
        for packet, make in self.exact_checks:
            if make() != packet:
                raise NotExact("a dump or STATUS during a scan depends on when it is read")
        self.exact_checks = []

    # rewrite scheduler

    def rewrite_record(self, track, sector, grade, reassign_len):
        bad = grade >= 2
        if self.run is not None:
            run_track, first, length = self.run
            if bad and track == run_track and sector == (first + length) % SECTORS:
                self.run = (run_track, first, length + 1)
                if length + 1 == MAX_RUN:
                    self.rewrite_flush(reassign_len)
                return
            self.rewrite_flush(reassign_len)
        if bad:
            self.run = (track, sector, 1)

    def rewrite_flush(self, reassign_len):
        if self.run is None:
            return
        track, first, length = self.run
        self.run = None
        entry = (1 if length > reassign_len else 0) << 31 | (length - 1) << 25 | track << 9 | first
        if self.filling is None:
            self.dropped = min(0xFFFF, self.dropped + 1)
            return
        self.lists[self.filling].append(entry)
        if len(self.lists[self.filling]) == LIST_ENTRIES:
            self.hand_over()

    def hand_over(self):
        handed = self.filling
        self.out[handed] = True
        other = 1 - handed
        self.filling = None if self.out[other] else other
        if self.hold_lists:
            self.held.append(handed)
        else:
            self.drain(handed)

    def drain(self, index):
        entries = self.lists[index]
        self.outputs.append([OUT_REWRITE_LIST << 24 | len(entries)] + entries)
        self.lists[index] = []
        self.out[index] = False
        if self.filling is None:
            self.filling = index

    def release_lists(self):
        self.hold_lists = False
        for index in self.held:
            self.drain(index)
        self.held = []


# scenarios and cases

class Segment:
    """Sample words driven on one clock after the packets of the same phase.

    wedge_end is the number of words up to the end of the last wedge slot, and
    continues marks words that carry on the scan of the previous segment.
    restart = (first, last) lets a START queued behind the segment's scan act
    inside the segment, its scan starting at any of those words."""

    def __init__(self, packets, words=(), settle=0, wedge_end=None, continues=False, restart=None):
        self.packets = list(packets)
        self.words = list(words)
        self.settle = settle
        self.wedge_end = len(self.words) if wedge_end is None else wedge_end
        self.continues = continues
        self.restart = restart


class Scenario:
    def __init__(self, name, sync_len=SYNC_LEN):
        self.name = name
        self.sync_len = sync_len
        self.segments = []
        self.final_packets = []
        self.final_settle = 200
        self.hold_lists = False

    def add(self, segment):
        self.segments.append(segment)
        return segment


class CaseResult:
    def __init__(self, samples, host, expected, meta, block):
        self.samples = samples
        self.host = host
        self.expected = expected
        self.meta = meta
        self.block = block


def run_scenario(scenario):
    """Runs the scenario twice: once to count each START's wedges, then on the final beats."""
    first = simulate(scenario, count_starts=True)
    second = simulate(scenario, count_starts=False)
    if first.expected != second.expected or first.meta != second.meta:
        raise AssertionError("%s: second run differs from the first" % scenario.name)
    return second


def simulate(scenario, count_starts):
    block = Block(scenario.sync_len)
    block.hold_lists = scenario.hold_lists
    segments = scenario.segments
    starts = [packet for segment in segments for packet in segment.packets
              if isinstance(packet, StartPacket) and packet.auto]
    if count_starts:
        for packet in starts:
            packet.set_count(AUTO_COUNT)

    host = []
    samples = []
    meta_segments = []
    state = {"segment": 0, "start": 0}

    def count_wedges(registers, pattern):
        index = state["segment"]
        words = list(segments[index].words)
        wedge_end = segments[index].wedge_end
        following = index + 1
        while following < len(segments) and segments[following].continues:
            wedge_end = len(words) + segments[following].wedge_end
            words.extend(segments[following].words)
            following += 1
        records = decode_scan(words, registers, pattern, scenario.sync_len)
        count = sum(1 for record in records if record.made_at < wedge_end)
        if count == 0:
            raise AssertionError("%s: segment %d holds no wedge" % (scenario.name, index))
        packet = starts[state["start"]]
        state["start"] += 1
        packet.set_count(count)
        return count

    if count_starts:
        block.start_hook = count_wedges

    for index, segment in enumerate(segments):
        state["segment"] = index
        beats = [beat for packet in segment.packets for beat in packet.beats()]
        host.extend((index, tlast, data) for tlast, data in beats)
        block.push(beats)
        block.run_engine()

        if segment.words:
            if block.scan is None:
                raise AssertionError("%s: segment %d is sent while no scan runs" % (scenario.name, index))
            if segment.continues == (block.scan.first_line is None):
                raise AssertionError("%s: segment %d does not match its scan" % (scenario.name, index))
            meta_segments.append((len(samples), len(segment.words), block.format, segment.settle))
            if segment.restart is None:
                block.feed(segment.words, len(samples))
            else:
                restart_scan(block, segment, len(samples), scenario.name)
            samples.extend(segment.words)
            if block.scan is None:
                block.run_engine()
                if block.scan is not None:
                    raise NotExact("%s: a START acts while segment %d is still sent" % (scenario.name, index))
        else:
            meta_segments.append((len(samples), 0, block.format, segment.settle))

    if block.scan is not None:
        raise AssertionError("%s: the last scan does not end within its samples" % scenario.name)
    if block.hold_lists:
        block.release_lists()
    beats = [beat for packet in scenario.final_packets for beat in packet.beats()]
    host.extend((15, tlast, data) for tlast, data in beats)
    block.push(beats)
    block.run_engine()
    if block.queue:
        raise AssertionError("%s: commands left waiting at the end" % scenario.name)

    expected = [(index == len(packet) - 1, word) for packet in block.outputs
                for index, word in enumerate(packet)]
    meta = [len(meta_segments)]
    for segment in meta_segments:
        meta.extend(segment)
    meta.append(scenario.final_settle)
    meta.append(len(block.unmatched_lines))
    meta.extend(block.unmatched_lines)
    meta.append(block.host_updates)
    meta.append(block.classifier_updates)
    return CaseResult(samples, host, expected, meta, block)


def restart_scan(block, segment, first_line, name):
    """Ends the segment's scan, acts on the commands behind it and starts the next scan.

    The ports do not fix the word at which the queued START takes effect, so the
    new scan is decoded from every word of the restart range and must give the
    same records, placed by absolute word, from each."""
    first, last = segment.restart
    block.feed(segment.words[:first], first_line)
    if block.scan is not None:
        raise AssertionError("%s: the scan has not ended by word %d of its segment" % (name, first))
    block.run_engine()
    scan = block.scan
    if scan is None:
        raise AssertionError("%s: no START acts in the restart range" % name)

    def placed(start):
        records = decode_scan(segment.words[start:], scan.registers, scan.pattern, scan.sync_len, scan.count)
        if len(records) < scan.count:
            raise AssertionError("%s: a scan started at word %d makes only %d records" % (name, start, len(records)))
        return [(record.matched, record.track, record.sector, record.amplitudes, start + record.made_at,
                 None if record.mark is None else 8 * start + record.mark,
                 None if record.window_end is None else start + record.window_end) for record in records]

    reference = placed(first)
    for start in range(first + 1, last + 1):
        if placed(start) != reference:
            raise NotExact("%s: the scan started at word %d differs from one started at word %d" % (name, start, first))
    block.feed(segment.words[first:], first_line + first)


def write_case(result, folder):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "samples.hex"), "w") as handle:
        handle.writelines("%012x\n" % word for word in result.samples)
    with open(os.path.join(folder, "host.hex"), "w") as handle:
        handle.writelines("%x%d%08x\n" % (phase, tlast, data) for phase, tlast, data in result.host)
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        handle.writelines("%d%08x\n" % (tlast, data) for tlast, data in result.expected)
    with open(os.path.join(folder, "meta.hex"), "w") as handle:
        handle.writelines("%08x\n" % word for word in result.meta)


def check_written(wedges, marks, records, name=""):
    """Holds the decoded records to what the writer meant, wedge by wedge."""
    if len(records) < len(wedges):
        raise AssertionError("%s: %d wedges written, %d records" % (name, len(wedges), len(records)))
    for index, (wedge, mark, record) in enumerate(zip(wedges, marks, records)):
        if wedge.corrupt:
            if record.matched:
                raise AssertionError("%s: corrupted wedge %d was matched" % (name, index))
        elif not record.matched or record.mark != mark or record.track != wedge.track \
                or record.sector != wedge.sector:
            raise AssertionError("%s: wedge %d decoded as %s" % (name, index, vars(record)))
