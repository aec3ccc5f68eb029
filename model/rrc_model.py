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


def words_of_span(start, end):
    if start > end:
        return []
    return list(range(start // WORD_COLUMNS, end // WORD_COLUMNS + 1))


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
    bright = difference > bright_threshold
    dark = -difference > dark_threshold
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
# Renderer load
# ----------------------------------------------------------------------------
def slot_load(slot):
    """Records and coverage-word writes of each subrow from beat b to the end."""
    beats = len(slot)
    records = np.zeros((SUBROWS, beats + 1), dtype=np.int64)
    writes = np.zeros((SUBROWS, beats + 1), dtype=np.int64)
    touched = [set() for _ in range(SUBROWS)]
    for beat in range(beats - 1, -1, -1):
        records[:, beat] = records[:, beat + 1]
        for record in (slot[beat] & 0xFFFFFFFF, slot[beat] >> 32):
            if record_type(record) == RECORD_SPAN:
                subrow, start, end = decode_span(record)
                records[subrow, beat] += 1
                touched[subrow].update(words_of_span(start, end))
        for subrow in range(SUBROWS):
            writes[subrow, beat] = len(touched[subrow])
    return records[:, :beats], writes[:, :beats]


def slot_margin(slot, latency):
    """Smallest spare count over beats and subrows; negative means late."""
    records, writes = slot_load(slot)
    limit = ROW_BEATS - np.arange(len(slot)) - latency
    return int(min((limit - records).min(), (limit - writes).min()))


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
    print("rrc_model self-test passed")


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        self_test()
    else:
        print("usage: rrc_model.py --self-test")
