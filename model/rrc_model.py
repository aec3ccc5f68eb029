#!/usr/bin/env python3
# ============================================================================
# rrc_model.py : Boirota-RRC bit-exact reference model
# ============================================================================

import sys

import numpy as np

# ----------------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------------
ROW_PIXELS            = 2048
ROW_BEATS             = 256
PIXELS                = 8
REGIONS               = ROW_BEATS
SUBROWS               = 4
COLUMNS               = 4 * ROW_PIXELS
WORD_COLUMNS          = 4 * PIXELS
REF_AHEAD             = 12

GRAY_MAX              = 1023
BLUR_MAX              = 2047
GAIN_MAX              = 65535
OFFSET_MIN            = -32768
OFFSET_MAX            = 32767
MIN_HEIGHT            = 8
MAX_HEIGHT            = 4095

SUM_WIDTH             = {"x": 21, "y": 20, "xx": 32, "xy": 31, "n": 11}

RECORD_IDLE           = 0
RECORD_SPAN           = 1
RECORD_FRAME          = 2
RECORD_CONFIG         = 3

CONFIG_KERNEL_LAST    = 24
CONFIG_BRIGHT         = 25
CONFIG_DARK           = 26
CONFIG_INITIAL_GAIN   = 27
CONFIG_INITIAL_OFFSET = 28


# ----------------------------------------------------------------------------
# Record encoding
# ----------------------------------------------------------------------------
def span_record(subrow, start, end):
    assert 0 <= subrow < SUBROWS
    assert 0 <= start < COLUMNS and 0 <= end < COLUMNS
    return (RECORD_SPAN << 30) | (subrow << 28) | (start << 13) | end


def frame_record(height):
    assert MIN_HEIGHT <= height <= MAX_HEIGHT
    return (RECORD_FRAME << 30) | height


def config_record(address, data):
    assert 0 <= address < 64 and 0 <= data < 65536
    return (RECORD_CONFIG << 30) | (address << 24) | data


def record_type(record):
    return (record >> 30) & 3


def decode_span(record):
    return (record >> 28) & 3, (record >> 13) & 0x1FFF, record & 0x1FFF


# ----------------------------------------------------------------------------
# Configuration registers
# ----------------------------------------------------------------------------
class Config:
    def __init__(self):
        self.kernel = [[0] * 5 for _ in range(5)]
        self.bright = 0
        self.dark = 0
        self.initial_gain = 0
        self.initial_offset = 0

    def write(self, address, data):
        if address <= CONFIG_KERNEL_LAST:
            self.kernel[address // 5][address % 5] = data & 0xFFF
        elif address == CONFIG_BRIGHT:
            self.bright = data & 0x3FF
        elif address == CONFIG_DARK:
            self.dark = data & 0x3FF
        elif address == CONFIG_INITIAL_GAIN:
            self.initial_gain = data
        elif address == CONFIG_INITIAL_OFFSET:
            self.initial_offset = data - 65536 if data & 0x8000 else data

    def copy(self):
        other = Config()
        other.kernel = [list(row) for row in self.kernel]
        other.bright = self.bright
        other.dark = self.dark
        other.initial_gain = self.initial_gain
        other.initial_offset = self.initial_offset
        return other

    def records(self):
        result = []
        for address in range(CONFIG_KERNEL_LAST + 1):
            result.append(config_record(address, self.kernel[address // 5][address % 5]))
        result.append(config_record(CONFIG_BRIGHT, self.bright))
        result.append(config_record(CONFIG_DARK, self.dark))
        result.append(config_record(CONFIG_INITIAL_GAIN, self.initial_gain))
        result.append(config_record(CONFIG_INITIAL_OFFSET, self.initial_offset & 0xFFFF))
        return result


# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
def subsample_bits(spans):
    bits = np.zeros((SUBROWS, COLUMNS), dtype=bool)
    for subrow, start, end in spans:
        if start <= end:
            bits[subrow, start:end + 1] = True
    return bits


def render_row(spans):
    bits = subsample_bits(spans)
    return bits.reshape(SUBROWS, ROW_PIXELS, 4).sum(axis=(0, 2)).astype(np.int64)


# ----------------------------------------------------------------------------
# Blur
# ----------------------------------------------------------------------------
def blur_frame(coverage, kernel):
    height = coverage.shape[0]
    padded = np.zeros((height + 4, ROW_PIXELS + 4), dtype=np.int64)
    padded[2:height + 2, 2:ROW_PIXELS + 2] = coverage
    accumulator = np.zeros((height, ROW_PIXELS), dtype=np.int64)
    for i in range(5):
        for j in range(5):
            accumulator += kernel[i][j] * padded[i:i + height, j:j + ROW_PIXELS]
    return np.minimum(BLUR_MAX, (accumulator + 32) >> 6)


# ----------------------------------------------------------------------------
# Prediction and compare
# ----------------------------------------------------------------------------
def predict(gain, offset, blur):
    product = np.asarray(gain, dtype=np.int64) * blur + np.asarray(offset, dtype=np.int64) * 2048
    return np.clip((product + 16384) >> 15, 0, GRAY_MAX)


def compare(gray, prediction, bright_threshold, dark_threshold):
    difference = np.asarray(gray, dtype=np.int64) - prediction
    # A difference at its threshold is a defect. Release 1.0 flagged only
    # differences strictly above it.
    bright = difference >= bright_threshold
    dark = -difference >= dark_threshold
    return difference, bright, dark


def result_fields(difference, bright, dark):
    return ((dark.astype(np.int64) << 12) | (bright.astype(np.int64) << 11)
            | (difference & 0x7FF))


def pack_beat(fields):
    word = 0
    for lane in range(PIXELS):
        word |= int(fields[lane]) << (13 * lane)
    return word


# ----------------------------------------------------------------------------
# Running sums and refresh
# ----------------------------------------------------------------------------
def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def clamp(value, low, high):
    return max(low, min(high, value))


def solve(n, sx, sy, sxx, sxy, gain, offset):
    denominator = n * sxx - sx * sx
    numerator = n * sxy - sx * sy
    if 16 * denominator <= n * sxx:
        return gain, offset, False
    new_gain = clamp(trunc_div(numerator * 2 ** 15, denominator), 0, GAIN_MAX)
    new_offset = clamp(trunc_div(sy * 2 ** 15 - new_gain * sx, n * 2 ** 11), OFFSET_MIN, OFFSET_MAX)
    return new_gain, new_offset, True


class FitSums:
    def __init__(self):
        self.sums = {name: np.zeros(REGIONS, dtype=np.int64) for name in ("x", "y", "xx", "xy")}
        self.n = 0

    def add_row(self, row, contributions):
        for name, value in contributions.items():
            if row == 0:
                self.sums[name] = value << 3
            else:
                self.sums[name] = self.sums[name] - (self.sums[name] >> 4) + (value << 3)
            assert self.sums[name].max() < 2 ** SUM_WIDTH[name], name
        self.n = 64 if row == 0 else self.n - (self.n >> 4) + 64
        assert self.n < 2 ** SUM_WIDTH["n"]


# ----------------------------------------------------------------------------
# Frame
# ----------------------------------------------------------------------------
class FrameResult:
    def __init__(self, height):
        self.height = height
        self.blur = None
        self.prediction = np.zeros((height, ROW_PIXELS), dtype=np.int64)
        self.difference = np.zeros((height, ROW_PIXELS), dtype=np.int64)
        self.gain = np.zeros((height, REGIONS), dtype=np.int64)
        self.offset = np.zeros((height, REGIONS), dtype=np.int64)
        self.refreshed = []
        self.beats = []


def run_frame(config, coverage, gray):
    """Return the result beats of one frame as rows of 256 integers."""
    coverage = np.asarray(coverage, dtype=np.int64)
    gray = np.asarray(gray, dtype=np.int64)
    height = coverage.shape[0]
    assert gray.shape == (height, ROW_PIXELS)
    result = FrameResult(height)
    blur = blur_frame(coverage, config.kernel)
    result.blur = blur

    gain = np.full(REGIONS, config.initial_gain, dtype=np.int64)
    offset = np.full(REGIONS, config.initial_offset, dtype=np.int64)
    fit = FitSums()

    for row in range(height):
        result.gain[row] = gain
        result.offset[row] = offset
        pixel_gain = np.repeat(gain, PIXELS)
        pixel_offset = np.repeat(offset, PIXELS)
        prediction = predict(pixel_gain, pixel_offset, blur[row])
        difference, bright, dark = compare(gray[row], prediction, config.bright, config.dark)
        result.prediction[row] = prediction
        result.difference[row] = difference
        fields = result_fields(difference, bright, dark).reshape(REGIONS, PIXELS)
        result.beats.append([pack_beat(fields[k]) for k in range(REGIONS)])

        # Region sums of this row
        x = blur[row].reshape(REGIONS, PIXELS)
        y = gray[row].reshape(REGIONS, PIXELS)
        fit.add_row(row, {"x": x.sum(axis=1), "y": y.sum(axis=1),
                          "xx": (x * x).sum(axis=1), "xy": (x * y).sum(axis=1)})

        # Refresh every sixteenth region
        for region in range(row % 16, REGIONS, 16):
            sx, sxx = int(fit.sums["x"][region]), int(fit.sums["xx"][region])
            new_gain, new_offset, changed = solve(
                fit.n, sx, int(fit.sums["y"][region]), sxx, int(fit.sums["xy"][region]),
                int(gain[region]), int(offset[region]))
            gain[region] = new_gain
            offset[region] = new_offset
            result.refreshed.append((row, region, changed, fit.n * sxx - sx * sx, new_gain, new_offset))
    return result


# ----------------------------------------------------------------------------
# Reference stream
# ----------------------------------------------------------------------------
class ReferenceFrame:
    def __init__(self, height, config, first_beat):
        self.height = height
        self.config = config
        self.first_beat = first_beat
        self.slots = [[]]
        self.spans = [[] for _ in range(height)]

    def coverage(self):
        return np.array([render_row(spans) for spans in self.spans], dtype=np.int64)


def decode_stream(beats, resets=()):
    """Split a reference stream into frames.

    beats is a list of (tdata, tlast). A reset before beat i, listed in
    resets, clears the shadow registers and drops span records until the
    next frame start record. Configuration records are never dropped.
    """
    shadow = Config()
    frames = []
    frame = None
    row = 0
    dropping = True
    for index, (data, last) in enumerate(beats):
        if index in resets:
            shadow = Config()
            frame = None
            dropping = True
        for record in (data & 0xFFFFFFFF, data >> 32):
            kind = record_type(record)
            if kind == RECORD_FRAME:
                assert (record >> 12) & 0x3FFFF == 0
                height = record & 0xFFF
                assert frame is None or row == frame.height, "frame start inside a frame"
                frame = ReferenceFrame(height, shadow.copy(), index)
                frames.append(frame)
                row = 0
                dropping = False
            elif kind == RECORD_CONFIG:
                assert (record >> 16) & 0xFF == 0
                assert dropping or frame is None or row >= 4, "configuration record in row slot 0 to 3"
                shadow.write((record >> 24) & 0x3F, record & 0xFFFF)
            elif dropping or frame is None:
                continue
            elif kind == RECORD_SPAN:
                assert (record >> 26) & 3 == 0
                assert row < frame.height, "span after the last row slot"
                subrow, start, end = decode_span(record)
                if frame.spans[row]:
                    assert start >= frame.spans[row][-1][1], "spans not sorted"
                frame.spans[row].append((subrow, start, end))
        if frame is not None and not dropping:
            frame.slots[-1].append(data)
            if last:
                row += 1
                if row < frame.height:
                    frame.slots.append([])
                else:
                    dropping = True
    return frames


# ----------------------------------------------------------------------------
# Renderer timing
# ----------------------------------------------------------------------------
RECORD_QUEUE          = 4
WRITE_QUEUE           = 9
SKID_DEPTH            = 5
WINDOW_EDGES          = 254
LAST_COLUMN           = COLUMNS - 1


def bit_mask(low, high):
    return ((1 << (high + 1)) - 1) & ~((1 << low) - 1)


def interval_words(start, end):
    """Start word and end word of an interval as (address, bits), the end word None when it has none."""
    first, last = start // WORD_COLUMNS, end // WORD_COLUMNS
    low, high = start % WORD_COLUMNS, end % WORD_COLUMNS
    start_word = (first, bit_mask(low, high if first == last else WORD_COLUMNS - 1))
    if end == LAST_COLUMN or (first == last and high != WORD_COLUMNS - 1):
        return start_word, None
    if high == WORD_COLUMNS - 1:
        return start_word, (last + 1, 0)
    return start_word, (last, bit_mask(0, high))


class Item:
    """A span of one subrow, or a bare slot end when start is None."""

    def __init__(self, start, end, buffer, slot_end):
        self.start = start
        self.end = end
        self.buffer = buffer
        self.slot_end = slot_end


class Engine:
    def __init__(self):
        self.records = []
        self.dispatch = []
        self.open = None
        self.end_pending = None
        self.word_input = []
        self.pending = None
        self.writes = []
        self.done_sent = [False, False]

    @staticmethod
    def entries(item, pending):
        """Entries (address, bits, buffer, done) that one item pushes, and the pending word after it."""
        if item.start is None:
            address, bits = pending if pending is not None else (None, 0)
            return [(address, bits, item.buffer, True)], None
        start_word, end_word = interval_words(item.start, item.end)
        pushed = []
        if pending is not None and pending[0] == start_word[0]:
            start_word = (start_word[0], start_word[1] | pending[1])
        elif pending is not None:
            pushed.append((pending[0], pending[1], item.buffer, False))
        if end_word is None:
            return pushed, start_word
        pushed.append((start_word[0], start_word[1], item.buffer, False))
        return pushed, end_word


class Renderer:
    """Reference port, record issue and subrow engines, cycle by cycle.

    Cycle n lies between edges n and n + 1. offers holds (edge, tdata,
    tlast) for each beat, offered from that edge until it is transferred.
    releases maps each edge that samples a release to its buffer, takes
    holds the edges at which the reader takes frame start records, and
    aborts the cycles in which a late abort is signalled. A slot run alone
    starts inside an open frame, with frame = (rows left, rows released).
    """

    def __init__(self, offers, releases, takes=(), aborts=(), full=(False, False), frame=None):
        self.offers = sorted(offers, key=lambda offer: offer[0])
        self.releases = dict(releases)
        self.takes = set(takes)
        self.aborts = set(aborts)
        self.full = list(full)
        self.engines = [Engine() for _ in range(SUBROWS)]
        self.written = [[{} for _ in range(SUBROWS)] for _ in range(2)]
        self.done_count = [0, 0]

        # Port and issue register
        self.ready = True
        self.decision = True
        self.input_beat = None
        self.skid = []
        self.issue = None
        self.second_half = False
        self.transfers = []

        # Slots, frames and the configuration wait
        self.pointer = 0
        self.rows_left = 0
        self.frame_open = False
        self.frame_releases = 0
        self.releases_owed = 0
        if frame is not None:
            self.rows_left, self.frame_releases = frame
            self.frame_open = True
        self.header_full = False
        self.slot_rows = [[], []]
        self.complete_from = []
        self.unreleased = 0
        self.completions = []

    def step(self, n):
        engines = self.engines
        skid_count = len(self.skid)
        write_free = [WRITE_QUEUE - len(engine.writes) for engine in engines]
        record_free = [RECORD_QUEUE - len(engine.records) for engine in engines]
        done_now = [0, 0]
        abort = n in self.aborts

        # Rule 7, one entry a cycle into the macro
        for subrow, engine in enumerate(engines):
            if engine.writes:
                address, bits, buffer, done = engine.writes[0]
                if not self.full[buffer] and not engine.done_sent[buffer]:
                    engine.writes.pop(0)
                    if address is not None:
                        assert address not in self.written[buffer][subrow], "word written twice"
                        self.written[buffer][subrow][address] = bits
                    if done:
                        engine.done_sent[buffer] = True
                        done_now[buffer] += 1

        # Rule 6, word stage
        input_free = []
        for engine, free in zip(engines, write_free):
            taken = 0
            if engine.word_input and free >= 2:
                pushed, pending = engine.entries(engine.word_input[0], engine.pending)
                taken = 1
                if len(engine.word_input) == 2:
                    second, after = engine.entries(engine.word_input[1], pending)
                    if len(pushed) + len(second) <= 2:
                        pushed, pending, taken = pushed + second, after, 2
                engine.pending = pending
                engine.writes.extend(pushed)
            engine.word_input = engine.word_input[taken:]
            input_free.append(not engine.word_input)

        # Rules 4 and 5, union
        dispatch_free = []
        for engine, free in zip(engines, input_free):
            was_empty = not engine.dispatch
            if free and engine.end_pending is not None:
                engine.word_input = [] if engine.open is None else [engine.open]
                engine.word_input.append(Item(None, None, engine.end_pending, True))
                engine.open = None
                engine.end_pending = None
            elif free and engine.dispatch:
                closed = []
                for item in engine.dispatch:
                    if item.start is not None:
                        if engine.open is not None and item.start <= engine.open.end + 1:
                            engine.open.end = max(engine.open.end, item.end)
                        else:
                            if engine.open is not None:
                                closed.append(engine.open)
                            engine.open = Item(item.start, item.end, item.buffer, False)
                    if item.slot_end:
                        engine.end_pending = item.buffer
                engine.word_input = closed
                engine.dispatch = []
            dispatch_free.append(was_empty or not engine.dispatch)

        # Rule 3, dispatch
        for engine, free in zip(engines, dispatch_free):
            if free and engine.records:
                engine.dispatch = [engine.records.pop(0)]
                if engine.records and not engine.dispatch[0].slot_end:
                    engine.dispatch.append(engine.records.pop(0))

        # Rules 2 and 9, accept
        accepted = False
        if self.issue is not None and not abort:
            records, last = self.issue
            in_frame = self.rows_left > 0
            starts = [record is not None and record_type(record) == RECORD_FRAME and record & 0xFFF != 0
                      for record in records]
            opens = not in_frame and any(starts)
            configs = any(record is not None and record_type(record) == RECORD_CONFIG for record in records)
            held = configs and self.frame_open and self.frame_releases < 3
            if in_frame or opens:
                complete = all(edge is not None and edge <= n for edge in self.complete_from)
                held = held or min(record_free) < 2 or (opens and (self.header_full or not complete))
            if not held:
                accepted = True
                self.accept(records, last, starts, in_frame, opens)

        # Rule 1, issue register and port
        if self.issue is None or accepted:
            self.issue = None
            if self.skid:
                data, last = self.skid[0]
                halves = [record_type(data & 0xFFFFFFFF), record_type(data >> 32)].count(RECORD_CONFIG) == 2
                if halves and not self.second_half:
                    self.issue = ((data & 0xFFFFFFFF, None), False)
                    self.second_half = True
                else:
                    self.skid.pop(0)
                    self.issue = ((None, data >> 32) if halves else (data & 0xFFFFFFFF, data >> 32), last)
                    self.second_half = False
        counted = skid_count + int(self.input_beat is not None) + int(self.ready) + int(self.decision)
        if self.input_beat is not None:
            self.skid.append(self.input_beat)
        self.input_beat = None
        if self.offers and self.offers[0][0] <= n + 1 and self.ready:
            _, data, last = self.offers.pop(0)
            self.input_beat = (data, last)
            self.transfers.append(n + 1)
        self.ready = self.decision
        self.decision = counted < SKID_DEPTH

        # Rule 8, full flags, releases and the header register at edge n + 1
        for buffer in (0, 1):
            self.done_count[buffer] += done_now[buffer]
            if self.done_count[buffer] == SUBROWS:
                self.done_count[buffer] = 0
                self.full[buffer] = True
                row = self.slot_rows[buffer].pop(0)
                self.complete_from[row] = n + 2
                self.completions.append((row, buffer, n + 1))
        if n + 1 in self.releases:
            buffer = self.releases[n + 1]
            self.full[buffer] = False
            self.written[buffer] = [{} for _ in range(SUBROWS)]
            for engine in engines:
                engine.done_sent[buffer] = False
            self.unreleased = max(0, self.unreleased - 1)
            if self.releases_owed > 0:
                self.releases_owed -= 1
            else:
                self.frame_releases += 1
        if n in self.takes:
            self.header_full = False
        if abort:
            self.clear()

    def accept(self, records, last, starts, in_frame, opens):
        """Items of an accepted beat into the record queues, and the slot and frame counts."""
        opened_first = False
        if opens:
            lane = starts.index(True)
            self.rows_left = records[lane] & 0xFFF
            self.header_full = True
            self.frame_open = True
            self.frame_releases = 0
            self.releases_owed = self.unreleased
            opened_first = lane == 0
        if not (in_frame or opens):
            return

        # A span in record 0 counts only when the frame was open before the beat
        items = [[] for _ in range(SUBROWS)]
        for lane, record in enumerate(records):
            if record is None or record_type(record) != RECORD_SPAN:
                continue
            if not in_frame and (lane == 0 or not opened_first):
                continue
            subrow, start, end = decode_span(record)
            if start <= end:
                items[subrow].append(Item(start, end, self.pointer, False))
        if last:
            for subrow in range(SUBROWS):
                if items[subrow]:
                    items[subrow][-1].slot_end = True
                else:
                    items[subrow].append(Item(None, None, self.pointer, True))
        for engine, engine_items in zip(self.engines, items):
            engine.records.extend(engine_items)
        if last:
            self.slot_rows[self.pointer].append(len(self.complete_from))
            self.complete_from.append(None)
            self.unreleased += 1
            self.rows_left -= 1
            self.pointer ^= 1

    def clear(self):
        """Late abort at the end of its cycle."""
        for engine in self.engines:
            engine.__init__()
        self.full = [False, False]
        self.written = [[{} for _ in range(SUBROWS)] for _ in range(2)]
        self.done_count = [0, 0]
        self.rows_left = 0
        self.pointer = 0
        self.slot_rows = [[], []]
        self.complete_from = [edge for edge in self.complete_from if edge is not None]
        self.unreleased = 0
        self.frame_open = False

    def run(self, first, last):
        for n in range(first, last):
            self.step(n)
        return self.completions

    def coverage_bits(self, buffer):
        """Subsample bits that the reader sees in a buffer, with its fill of unwritten words."""
        bits = np.zeros((SUBROWS, COLUMNS), dtype=bool)
        columns = np.arange(WORD_COLUMNS)
        for subrow in range(SUBROWS):
            fill = 0
            for address in range(COLUMNS // WORD_COLUMNS):
                word = self.written[buffer][subrow].get(address)
                if word is None:
                    word = 0xFFFFFFFF if fill else 0
                fill = (word >> 31) & 1
                bits[subrow, address * WORD_COLUMNS:(address + 1) * WORD_COLUMNS] = (word >> columns) & 1
        return bits


def slot_completion(slot, first_edge=0, release=0, last_edge=None, row=ROW_BEATS):
    """Edge at which row slot row of a frame sets its buffer's full flag, run alone.

    The engines hold nothing else, the beats are offered one a cycle from
    first_edge, the last beat from last_edge when it is given, and the
    buffer is full until the edge release samples its release.
    """
    offers = [(first_edge + index, data, index == len(slot) - 1) for index, data in enumerate(slot)]
    if last_edge is not None:
        offers[-1] = (last_edge, slot[-1], True)
    # Rows 0 to r - 3 were released before, and a record ahead of the frame
    # start in slot 0 waits on the previous frame, long released
    released = row - 2 if row >= 3 else 3
    renderer = Renderer(offers, {release: 0}, full=(True, False), frame=(1, released))
    start = min(first_edge, release) - 2
    stop = max(offers[-1][0], release) + 2 * WINDOW_EDGES + 8 * len(slot)
    renderer.run(start, stop)
    assert renderer.completions, "slot never completes"
    return renderer.completions[0][2], renderer


def slot_margin(slot, first_edge=0, release=0, last_edge=None, row=ROW_BEATS):
    """Edges to spare before the full flag is needed, negative when the slot is late."""
    completion, _ = slot_completion(slot, first_edge, release, last_edge, row)
    return release + WINDOW_EDGES - completion


# ----------------------------------------------------------------------------
# Self-test on hand-computed cases
# ----------------------------------------------------------------------------
def self_test():
    # Single span covering pixel 1 fully on subrow 2 and half of pixel 2
    coverage = render_row([(2, 4, 9)])
    assert coverage[0] == 0 and coverage[1] == 4 and coverage[2] == 2 and coverage[3] == 0
    assert render_row([(0, 9, 4)]).sum() == 0
    assert render_row([(1, 0, 7), (1, 4, 11)])[:4].tolist() == [4, 4, 4, 0]

    # Kernel of one centre coefficient 1.0
    kernel = [[0] * 5 for _ in range(5)]
    kernel[2][2] = 4096
    image = np.zeros((3, ROW_PIXELS), dtype=np.int64)
    image[1, 10] = 16
    image[1, 11] = 1
    blur = blur_frame(image, kernel)
    assert blur[1, 10] == 1024 and blur[1, 11] == 64 and blur[0, 10] == 0

    # Off-centre coefficient shifts the image, rounding half up at 32/64
    kernel = [[0] * 5 for _ in range(5)]
    kernel[0][4] = 2
    image = np.zeros((5, ROW_PIXELS), dtype=np.int64)
    image[0, 2] = 16
    blur = blur_frame(image, kernel)
    assert blur[2, 0] == 1 and blur[2, 1] == 0
    kernel[0][4] = 1
    assert blur_frame(image, kernel)[2, 0] == 0
    kernel = [[4095] * 5 for _ in range(5)]
    assert blur_frame(np.full((5, ROW_PIXELS), 16), kernel)[2, 100] == BLUR_MAX

    # Prediction, half-up rounding for both signs
    assert int(predict(512, 0, 64)) == 1
    assert int(predict(0, 16, 0)) == 1
    assert int(predict(0, 8, 0)) == 1
    assert int(predict(0, 7, 0)) == 0
    assert int(predict(0, -8, 0)) == 0
    assert int(predict(0, -32768, 0)) == 0
    assert int(predict(65535, 32767, 2047)) == GRAY_MAX

    # Compare and flags
    difference, bright, dark = compare(np.array([100, 100, 0]), np.array([90, 111, 1023]), 9, 10)
    assert difference.tolist() == [10, -11, -1023]
    assert bright.tolist() == [True, False, False] and dark.tolist() == [False, True, True]
    assert int(result_fields(difference, bright, dark)[2]) == (1 << 12) | (-1023 & 0x7FF)

    # Flat region: zero denominator in row 0 keeps the pair
    assert solve(64, 64 * 100, 64 * 50, 64 * 100 * 100, 64 * 5000, 7, 9) == (7, 9, False)
    # Exact line gray = 2 * blur/64 + 3, solved from one row of 8 pixels
    x = np.arange(8) * 256 + 64
    y = 2 * x // 64 + 3
    n, sx, sy = 64, 8 * int(x.sum()), 8 * int(y.sum())
    sxx, sxy = 8 * int((x * x).sum()), 8 * int((x * y).sum())
    assert solve(n, sx, sy, sxx, sxy, 0, 0) == (1024, 48, True)
    # Gain saturates both ways
    assert solve(n, sx, 8 * int((5 * x).sum()), sxx, 8 * int((x * 5 * x).sum()), 0, 0)[0] == GAIN_MAX
    assert solve(n, sx, 8 * int((-x).sum()), sxx, 8 * int((x * -x).sum()), 0, 0)[0] == 0

    # Running sums of a region of constant blur 2 reach a negative denominator in row 3
    fit = FitSums()
    for row in range(4):
        fit.add_row(row, {"x": np.full(REGIONS, 16), "y": np.full(REGIONS, 800),
                          "xx": np.full(REGIONS, 32), "xy": np.full(REGIONS, 1600)})
    assert (fit.n, int(fit.sums["x"][0]), int(fit.sums["xx"][0])) == (234, 467, 932)
    assert 234 * 932 - 467 * 467 == -1
    assert solve(234, 467, 23350, 932, 46700, 5, 6) == (5, 6, False)

    # Record round trip
    frame_config = Config()
    frame_config.write(12, 4096)
    frame_config.write(CONFIG_INITIAL_OFFSET, 0xFFF0)
    assert frame_config.kernel[2][2] == 0 and frame_config.initial_offset == -16
    stream = [(frame_record(8) | span_record(1, 4, 7) << 32, 1)]
    stream += [(0, 1)] * 7
    frames = decode_stream(stream)
    assert len(frames) == 1 and frames[0].spans[0] == [(1, 4, 7)]
    assert frames[0].coverage()[0, 1] == 4

    # Configuration ahead of the frame start after a reset, spans outside a frame dropped
    stream = [(config_record(CONFIG_INITIAL_GAIN, 700) | span_record(0, 0, 3) << 32, 0)]
    stream += [(frame_record(8), 1)] + [(0, 1)] * 7
    frames = decode_stream(stream, resets={0})
    assert frames[0].config.initial_gain == 700 and frames[0].first_beat == 1
    assert not any(frames[0].spans)

    # Interval words: inside one word, up to bit 31, across words, to the last column
    assert interval_words(4, 9) == ((0, 0x3F0), None)
    assert interval_words(4, 31) == ((0, 0xFFFFFFF0), (1, 0))
    assert interval_words(30, 33) == ((0, 0xC0000000), (1, 0x3))
    assert interval_words(8000, LAST_COLUMN) == ((250, 0xFFFFFFFF), None)

    # Renderer coverage matches the spans, with empty spans masked
    rng = np.random.default_rng(5)
    for _ in range(20):
        spans = []
        for _ in range(int(rng.integers(1, 40))):
            start = int(rng.integers(0, COLUMNS))
            spans.append((int(rng.integers(0, SUBROWS)), start, min(LAST_COLUMN, start + int(rng.integers(-4, 200)))))
        spans.sort(key=lambda span: span[1])
        records = [span_record(*span) for span in spans] + [RECORD_IDLE]
        slot = [records[index] | records[index + 1] << 32 for index in range(0, len(records) - 1, 2)]
        completion, renderer = slot_completion(slot, 0, 0)
        assert (renderer.coverage_bits(0) == subsample_bits(spans)).all()

    # One span alone completes 8 edges after its transfer, with the buffer released
    assert slot_completion([span_record(0, 4, 9)], 0, 0)[0] == 8

    # 512 one-subsample records in 32 words, sent early, are full 194 edges
    # after the release, and 512 records in 256 words on one subrow are late
    records = [span_record(1, 32 * word + 2 * index, 32 * word + 2 * index) for word in range(32) for index in range(16)]
    slot = [records[index] | records[index + 1] << 32 for index in range(0, 512, 2)]
    assert slot_completion(slot, -300, 0)[0] == 194
    records = [span_record(1, 16 * index, 16 * index) for index in range(512)]
    slot = [records[index] | records[index + 1] << 32 for index in range(0, 512, 2)]
    assert slot_margin(slot, -300, 0) < 0
    print("rrc_model self-test passed")


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        self_test()
    else:
        print("usage: rrc_model.py --self-test")
