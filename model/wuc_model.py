# ===========================================================================
# wuc_model.py
# Bit-exact reference model of wuc
# ===========================================================================

from itertools import accumulate

WIDTH = 1920
HEIGHT = 1920
NODES = 16
SPACING = 128
COEFFICIENTS = 9
RESET_WEIGHTS = (4096, 0, 0, 0)


# ---------------------------------------------------------------------------
# Arithmetic primitives
# ---------------------------------------------------------------------------

def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def saturate(x, low, high):
    if x < low:
        return low
    if x > high:
        return high
    return x


def wrap(x, bits):
    half = 1 << (bits - 1)
    return ((x + half) & ((1 << bits) - 1)) - half


# ---------------------------------------------------------------------------
# Word packing
# ---------------------------------------------------------------------------

def pack_map_word(coefficients):
    word = 0
    for n, value in enumerate(coefficients):
        assert -2048 <= value <= 2047
        word |= (value & 0xFFF) << (12 * n)
    return word


def unpack_map_word(word):
    return [wrap((word >> (12 * n)) & 0xFFF, 12) for n in range(COEFFICIENTS)]


def pack_weights(weights):
    word = 0
    for g, value in enumerate(weights):
        assert 0 <= value <= 8191
        word |= value << (13 * g)
    return word


def unpack_weights(word):
    return tuple((word >> (13 * g)) & 0x1FFF for g in range(4))


def pack_pixel(red, green, blue):
    return (red << 24) | (green << 12) | blue


def unpack_pixel(data):
    return (data >> 24) & 0xFFF, (data >> 12) & 0xFFF, data & 0xFFF


def output_word(tuser, tlast, red, green, blue):
    return (tuser << 31) | (tlast << 30) | (red << 20) | (green << 10) | blue


# ---------------------------------------------------------------------------
# Blend and node-row interpolation
# ---------------------------------------------------------------------------

def blend_node(grid_nodes, weights):
    # grid_nodes[g] holds the nine map coefficients of one node of grid g
    result = []
    for n in range(COEFFICIENTS):
        total = sum(weights[g] * grid_nodes[g][n] for g in range(4))
        result.append(saturate(rnd(total, 10), -8192, 8191))
    return result


def blend_row(maps, weights, row):
    return [blend_node([maps[g][row * NODES + column] for g in range(4)], weights)
            for column in range(NODES)]


def interpolate_rows(row_a, row_b, fraction):
    assert 0 <= fraction < SPACING
    strip = []
    for node_a, node_b in zip(row_a, row_b):
        strip.append([a + rnd(fraction * (b - a), 7) for a, b in zip(node_a, node_b)])
    return strip


# ---------------------------------------------------------------------------
# Pixel interpolation
# ---------------------------------------------------------------------------

def pixel_coefficient(a, b, k):
    return a + rnd(k * (b - a), 7)


def interval_coefficients(a, b):
    step = b - a
    assert -16384 < step < 16384

    closed = [pixel_coefficient(a, b, k) for k in range(SPACING)]

    # Running sum as the interpolator forms it, 22-bit accumulator
    running = []
    for accumulator in accumulate([0] + [step] * (SPACING - 1)):
        assert wrap(accumulator, 22) == accumulator
        running.append(a + rnd(wrap(accumulator, 22), 7))

    assert running == closed
    return closed


def line_coefficients(strip):
    # Nine lists of WIDTH pixel coefficients, one for each matrix entry
    lines = []
    for n in range(COEFFICIENTS):
        values = []
        for column in range(NODES - 1):
            values.extend(interval_coefficients(strip[column][n], strip[column + 1][n]))
        lines.append(values)
    return lines


# ---------------------------------------------------------------------------
# Color matrix and headroom limiter
# ---------------------------------------------------------------------------

def matrix(coefficients, pixel):
    v0, v1, v2 = pixel
    result = []
    for i in range(3):
        total = (coefficients[3 * i] * v0 + coefficients[3 * i + 1] * v1
                 + coefficients[3 * i + 2] * v2)
        result.append(saturate(rnd(total, 12), 0, 8191))
    return result


RECIPROCAL = [(4095 * 65536) // (4096 + 32 * t + 31) for t in range(128)]


def limiter_bin(channels):
    peak = max(channels)
    if peak <= 4095:
        return None
    return (peak >> 5) & 127


def limiter(channels):
    t = limiter_bin(channels)
    if t is None:
        return list(channels)
    scale = RECIPROCAL[t]
    return [(value * scale + 32768) >> 16 for value in channels]


# ---------------------------------------------------------------------------
# Error diffusion
# ---------------------------------------------------------------------------

def dither_pixel(level, incoming):
    d = 8 * level + incoming
    q = min(max((d + 16) >> 5, 0), 1023)
    return q, saturate(d - 32 * q, -16, 15)


def dither_line(levels, above=None, stats=None):
    # levels: one channel of a line from column 0; above: errors of the line above
    padded = [0] + list(above or [0] * WIDTH) + [0]
    outputs = []
    errors = []
    left = 0
    for x, level in enumerate(levels):
        incoming = rnd(7 * left + padded[x] + 5 * padded[x + 1] + 3 * padded[x + 2], 4)
        q, left = dither_pixel(level, incoming)
        outputs.append(q)
        errors.append(left)
        if stats is not None:
            d = 8 * level + incoming
            if q == 1023 and d - 32 * q > 15:
                stats["dither_top_clamp"] += 1
            if q == 0 and d < 0:
                stats["dither_zero_negative"] += 1
    return outputs, errors


# ---------------------------------------------------------------------------
# Frame and line processing
# ---------------------------------------------------------------------------

class Frame:
    def __init__(self, maps, weights, programmed_rows=NODES):
        self.maps = maps
        self.weights = tuple(weights)
        self.programmed_rows = programmed_rows
        self.rows = {}
        self.lines = {}

    def row(self, r):
        if r not in self.rows:
            assert r < self.programmed_rows, "line needs map row %d, not programmed" % r
            self.rows[r] = blend_row(self.maps, self.weights, r)
        return self.rows[r]

    def strip(self, y):
        r = y >> 7
        return interpolate_rows(self.row(r), self.row(r + 1), y & 127)

    def coefficients(self, y):
        if y not in self.lines:
            self.lines[y] = line_coefficients(self.strip(y))
        return self.lines[y]


def pixel_levels(coefficient_lines, pixels, stats=None, flags=None):
    # Matrix and limiter for the pixels of a line from column 0. flags, where
    # given, gains one entry a pixel, true where the limiter scaled it.
    levels = ([], [], [])
    for x, data in enumerate(pixels):
        coefficients = [values[x] for values in coefficient_lines]
        channels = matrix(coefficients, unpack_pixel(data))
        limited = limiter(channels)
        t = limiter_bin(channels)
        if stats is not None:
            matrix_statistics(coefficients, unpack_pixel(data), stats)
            if t is not None:
                stats["limiter_bins"][t] += 1
        if flags is not None:
            flags.append(t is not None)
        for channel in range(3):
            levels[channel].append(limited[channel])
    return levels


def matrix_statistics(coefficients, pixel, stats):
    for i in range(3):
        total = sum(coefficients[3 * i + j] * pixel[j] for j in range(3))
        if rnd(total, 12) < 0:
            stats["matrix_low"][i] += 1
        elif rnd(total, 12) > 8191:
            stats["matrix_high"][i] += 1


def new_statistics():
    return {
        "discarded": 0,
        "line_errors": 0,
        "early_frames": 0,
        "frames": 0,
        "core_resets": 0,
        "matrix_low": [0, 0, 0],
        "matrix_high": [0, 0, 0],
        "limiter_bins": [0] * 128,
        "dither_top_clamp": 0,
        "dither_zero_negative": 0,
    }


# ---------------------------------------------------------------------------
# Stream processor
# ---------------------------------------------------------------------------

class StreamProcessor:
    """Order-level model of the input states and the pixel path.

    maps[g][node] holds nine signed coefficients and weight_sets the weight
    sets in commit order, set 0 committed before the stream starts.
    """

    def __init__(self, maps, weight_sets, explicit_commits=False,
                 programmed_rows=NODES, stats=None):
        self.maps = maps
        self.weight_sets = [tuple(weights) for weights in weight_sets]
        self.explicit_commits = explicit_commits
        self.programmed_rows = programmed_rows
        self.stats = stats
        self.committed = self.weight_sets[0]
        self.next_set = 1
        self.output = []
        self.limited = []
        self.frame = None
        self.line = []
        self.above = None
        self.x = 0
        self.y = 0

    def count(self, name):
        if self.stats is not None:
            self.stats[name] += 1

    # Weight commits and resets

    def commit(self):
        if self.next_set < len(self.weight_sets):
            self.committed = self.weight_sets[self.next_set]
            self.next_set += 1

    def core_reset(self):
        self.end_frame()
        self.output.clear()
        self.limited.clear()
        self.committed = RESET_WEIGHTS
        self.count("core_resets")

    def drained_core_reset(self):
        # The input pauses and the pixel path drains first, so no output is lost
        self.end_frame()
        self.committed = RESET_WEIGHTS
        self.count("core_resets")

    # Frames and lines

    def start_frame(self):
        self.frame = Frame(self.maps, self.committed, self.programmed_rows)
        self.above = None
        self.x = 0
        self.y = 0
        self.count("frames")

    def end_frame(self):
        self.flush()
        self.frame = None

    def flush(self):
        # Pixel path of the pending part of line y, which starts at column 0
        if not self.line:
            return
        coefficient_lines = self.frame.coefficients(self.y)
        levels = pixel_levels(coefficient_lines, [entry[2] for entry in self.line], self.stats,
                              self.limited)
        above = self.above or (None, None, None)
        results = [dither_line(levels[channel], above[channel], self.stats)
                   for channel in range(3)]
        red, green, blue = (results[channel][0] for channel in range(3))
        for x, (tuser, tlast, _) in enumerate(self.line):
            self.output.append(output_word(tuser, tlast, red[x], green[x], blue[x]))
        if len(self.line) == WIDTH:
            self.above = tuple(results[channel][1] for channel in range(3))
        self.line = []

    # One source transfer

    def pixel(self, tuser, tlast, data):
        if self.frame is None:
            if not tuser:
                self.count("discarded")
                return
            self.start_frame()
            first = True
        elif tuser:
            self.count("early_frames")
            self.end_frame()
            self.start_frame()
            first = True
        else:
            first = False

        self.line.append((tuser, tlast, data))

        # The bench commits the next set once the frame's first pixel has left
        if first and not self.explicit_commits:
            self.commit()

        if bool(tlast) != (self.x == WIDTH - 1):
            self.count("line_errors")
            self.end_frame()
        elif tlast:
            self.flush()
            self.x = 0
            self.y += 1
            if self.y == HEIGHT:
                self.end_frame()
        else:
            self.x += 1

    def finish(self):
        self.flush()
        return self.output


def process_stream(maps, weight_sets, stream, events=(), programmed_rows=NODES, stats=None,
                   limited=None):
    """Return the output words after the last core reset.

    stream is a list of (tuser, tlast, data) and events a list of
    (kind, input index), performed just before that input is presented.
    limited, where given, receives one flag for each output word, true
    where the headroom limiter scaled that pixel (STATUS bit 5, LIMITED).
    """
    pending = {}
    for kind, index in events:
        pending.setdefault(index, []).append(kind)
    explicit = any(kind == 4 for kind, _ in events)
    processor = StreamProcessor(maps, weight_sets, explicit, programmed_rows, stats)

    for index, (tuser, tlast, data) in enumerate(stream):
        for kind in pending.get(index, ()):
            if kind in (1, 3):
                processor.core_reset()
            elif kind == 4:
                processor.commit()
            elif kind == 6:
                processor.drained_core_reset()
        processor.pixel(tuser, tlast, data)

    output = processor.finish()
    if limited is not None:
        limited.extend(processor.limited)
    return output
