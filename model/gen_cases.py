#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py
# Test vectors of the wuc testbench
# ===========================================================================

import itertools
import os
import random
import struct
import sys
import textwrap
import time
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import wuc_model as model

ROOT = os.path.dirname(HERE)
CASES = os.path.join(ROOT, "tests", "cases")
WIDTH = model.WIDTH


def require(condition, message):
    if not condition:
        raise SystemExit("gen_cases: " + message)


# ---------------------------------------------------------------------------
# Calibration maps
# ---------------------------------------------------------------------------

def empty_maps():
    return [[[0] * 9 for _ in range(256)] for _ in range(4)]


def calibration_maps(seed, rows):
    # Near-identity matrices with a radial gain rise, one pupil position a grid
    rng = random.Random(seed)
    maps = empty_maps()
    pupils = [(-3, -3), (3, -3), (-3, 3), (3, 3)]
    rise = [30, 42, 55]
    for g, (pupil_x, pupil_y) in enumerate(pupils):
        slope = [[rng.randint(-3, 3) for _ in range(9)] for _ in range(2)]
        offset = [rng.randint(-20, 20) for _ in range(9)]
        for r in range(rows):
            for c in range(16):
                du = 2 * c - 15 - pupil_x
                dv = 2 * r - 15 - pupil_y
                radial = du * du + dv * dv
                node = maps[g][r * 16 + c]
                for i in range(3):
                    for j in range(3):
                        n = 3 * i + j
                        if i == j:
                            ripple = (7 * c + 3 * r + 5 * g + 11 * i) % 13 - 6
                            node[n] = 1024 + radial * rise[i] // 648 + ripple
                        else:
                            node[n] = offset[n] + (du * slope[0][n] + dv * slope[1][n]) // 4
    return maps


def place_blended(maps, node, targets, decompose):
    for n, target in enumerate(targets):
        for g, value in enumerate(decompose(target)):
            maps[g][node][n] = value


def split_quarter_unit(target):
    # Weights (4096, 1024, 0, 0) blend to 4 m0 + m1 exactly
    m0 = max(-2048, min(2047, (target + 2) // 4))
    return (m0, target - 4 * m0, 0, 0)


def split_saturating(target):
    # Weights (4096, 4096, 0, 0) blend to sat14(4 m0 + 4 m1)
    table = {8191: (2047, 2047), -8192: (-2048, -2048), 4096: (1024, 0),
             -4096: (0, -1024), 0: (0, 0)}
    return table[target] + (0, 0)


# ---------------------------------------------------------------------------
# Images
# ---------------------------------------------------------------------------

def clip12(value):
    return 0 if value < 0 else (4095 if value > 4095 else value)


def triangle(value, period):
    phase = value % period
    return phase if phase < period // 2 else period - phase


def scene(seed, lines, first_line=0):
    """Gradients, flat objects, a checker patch, noise and specular highlights."""
    rng = random.Random(seed)
    highlights = []
    for _ in range(7):
        color = rng.choice([(4095, 4095, 4095), (4095, 3800, 2600), (2600, 4095, 3900),
                            (3900, 3400, 4095)])
        highlights.append((rng.randrange(40, WIDTH - 40),
                           rng.randrange(first_line - 20, first_line + lines + 20),
                           rng.randrange(10, 45), color))
    objects = []
    for _ in range(5):
        left = rng.randrange(0, WIDTH - 300)
        objects.append((left, left + rng.randrange(60, 300),
                        tuple(rng.randrange(100, 3900) for _ in range(3))))
    checker = rng.randrange(0, WIDTH - 256)

    image = []
    for y in range(first_line, first_line + lines):
        row = []
        for x in range(WIDTH):
            red = 250 + x * 5 // 4 + 3 * y
            green = 500 + 3 * triangle(x + 2 * y, 700)
            blue = 3400 - x * 3 // 2 + y

            # Flat objects with hard edges
            for left, right, color in objects:
                if left <= x < right and (y // 24) % 3 != 1:
                    red, green, blue = color

            if checker <= x < checker + 256:
                level = 3200 if ((x >> 3) ^ (y >> 3)) & 1 else 700
                red = green = blue = level

            # Diagonal edge into a dark band
            if 0 <= x + 3 * y - 1500 < 120:
                red, green, blue = 60, 40, 90

            for center_x, center_y, radius, color in highlights:
                dx = x - center_x
                dy = y - center_y
                if -radius < dx < radius and -radius < dy < radius:
                    distance = dx * dx + dy * dy
                    if distance < radius * radius:
                        weight = radius * radius - distance
                        scale = radius * radius
                        red = (red * distance + color[0] * weight) // scale
                        green = (green * distance + color[1] * weight) // scale
                        blue = (blue * distance + color[2] * weight) // scale
                        if 4 * distance < radius * radius:
                            red, green, blue = color

            noise = rng.getrandbits(18)
            red = clip12(red + (noise & 63) - 32)
            green = clip12(green + ((noise >> 6) & 63) - 32)
            blue = clip12(blue + ((noise >> 12) & 63) - 32)
            row.append(model.pack_pixel(red, green, blue))
        image.append(row)
    return image


def frame_stream(image, start=True):
    stream = []
    for y, row in enumerate(image):
        for x, data in enumerate(row):
            stream.append((int(start and x == 0 and y == 0), int(x == WIDTH - 1), data))
    return stream


# ---------------------------------------------------------------------------
# Case writer
# ---------------------------------------------------------------------------

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write("".join("%0*x\n" % (digits, value) for value in values))


def input_word(tuser, tlast, data):
    return (tuser << 37) | (tlast << 36) | data


def line_crc(words):
    return zlib.crc32(struct.pack("<%dI" % len(words), *words))


def packed_input(stream):
    # One entry for each run of equal transfers
    return [(sum(1 for _ in run) << 40) | input_word(*transfer)
            for transfer, run in itertools.groupby(stream)]


def output_lines(output):
    # Output words split after each tlast
    start = 0
    for index, word in enumerate(output):
        if (word >> 30) & 1 or index == len(output) - 1:
            yield output[start:index + 1]
            start = index + 1


def packed_output(output, whole_lines):
    # Lines in whole_lines as runs of equal words, the others as one CRC each
    entries = []
    for line, words in enumerate(output_lines(output)):
        if line in whole_lines:
            entries += [(sum(1 for _ in run) << 40) | word
                        for word, run in itertools.groupby(words)]
        else:
            entries.append((len(words) << 40) | (1 << 32) | line_crc(words))
    return entries


def limited_runs(flags):
    # Runs of output pixels that the limiter scaled, as (first index, count)
    runs = []
    index = 0
    for flag, run in itertools.groupby(flags):
        count = sum(1 for _ in run)
        if flag:
            runs.append((index, count))
        index += count
    return runs


def write_case(name, maps, rows, weight_sets, stream, events=(), whole_lines=None):
    # whole_lines, where given, selects the packed form of in.hex and out.hex
    statistics = model.new_statistics()
    flags = []
    output = model.process_stream(maps, weight_sets, stream, events, rows, statistics, flags)
    require(len(flags) == len(output), name + ": a limiter flag for every output pixel")
    runs = limited_runs(flags)
    packed = whole_lines is not None
    require(not (packed and events), name + ": a packed case has no events")

    directory = os.path.join(CASES, name)
    os.makedirs(directory, exist_ok=True)
    for stale in ("events.hex", "crc.hex", "limited.hex"):
        if os.path.exists(os.path.join(directory, stale)):
            os.remove(os.path.join(directory, stale))

    map_words = []
    for g in range(4):
        for node in range(256):
            programmed = node < 16 * rows
            map_words.append(model.pack_map_word(maps[g][node]) if programmed else 0)
    write_hex(os.path.join(directory, "maps.hex"), map_words, 27)
    write_hex(os.path.join(directory, "weights.hex"),
              [model.pack_weights(weights) for weights in weight_sets], 13)
    if packed:
        inputs = packed_input(stream)
        outputs = packed_output(output, whole_lines)
        write_hex(os.path.join(directory, "in.hex"), inputs, 16)
        write_hex(os.path.join(directory, "out.hex"), outputs, 16)
    else:
        inputs = [input_word(*transfer) for transfer in stream]
        outputs = output
        write_hex(os.path.join(directory, "in.hex"), inputs, 10)
        write_hex(os.path.join(directory, "out.hex"), outputs, 8)
    if events:
        write_hex(os.path.join(directory, "events.hex"),
                  [(kind << 28) | index for kind, index in events], 8)
    if runs:
        write_hex(os.path.join(directory, "limited.hex"),
                  [(first << 32) | count for first, count in runs], 16)
    lengths = [len(inputs), len(outputs), len(weight_sets), rows, len(events), int(packed),
               len(runs), 0]
    write_hex(os.path.join(directory, "len.hex"), lengths, 8)

    starts = [index for index, word in enumerate(output) if word >> 31]
    require(starts and starts[0] == 0, name + ": output does not start a frame")
    shortest = min([later - earlier for earlier, later in zip(starts, starts[1:])] or [WIDTH])
    require(shortest >= 400, name + ": a frame is shorter than 400 pixels")

    statistics["inputs"] = len(stream)
    statistics["outputs"] = len(output)
    statistics["in_entries"] = len(inputs)
    statistics["out_entries"] = len(outputs)
    statistics["weight_sets"] = len(weight_sets)
    statistics["rows"] = rows
    statistics["events"] = len(events)
    statistics["limited"] = sum(flags)
    statistics["limited_runs"] = len(runs)
    statistics["flags"] = flags
    return statistics


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

WORKLOAD_WEIGHTS = (1638, 1229, 819, 410)


def case_workload():
    maps = calibration_maps(11, 4)
    image = scene(12, 130)
    stats = write_case("workload", maps, 4, [WORKLOAD_WEIGHTS], frame_stream(image))
    require(sum(stats["limiter_bins"]) > 1000, "workload: limiter hardly acts")
    require(stats["frames"] == 1 and stats["outputs"] == 130 * WIDTH, "workload: frame count")
    return stats


# ---------------------------------------------------------------------------
# Frames: full-range maps and weights
# ---------------------------------------------------------------------------

FRAME_COUNT = 16
FRAME_LINES = 2
TIE = 512

# Integer combinations whose coefficients add up to one keep a sum's
# distance from the rounding tie within the sum of the base distances.
TIE_COMBINATIONS = [(1, 1, -1, 0), (0, 1, 1, -1), (2, 0, 0, -1), (-1, 0, 1, 1),
                    (1, -1, 0, 1), (0, 2, -1, 0), (1, 0, -1, 1), (0, -1, 2, 0)]


def inverse_mod(matrix, modulus):
    """Inverse of a square matrix modulo a power of two, None if it has none."""
    size = len(matrix)
    work = [list(row) + [int(i == j) for j in range(size)] for i, row in enumerate(matrix)]
    for column in range(size):
        pivot = next((r for r in range(column, size) if work[r][column] % 2), None)
        if pivot is None:
            return None
        work[column], work[pivot] = work[pivot], work[column]
        scale = pow(work[column][column], -1, modulus)
        work[column] = [value * scale % modulus for value in work[column]]
        for r in range(size):
            factor = work[r][column]
            if r != column and factor:
                work[r] = [(a - factor * b) % modulus for a, b in zip(work[r], work[column])]
    return [row[size:] for row in work]


def split_weights(rng, total):
    cuts = sorted(rng.randint(0, total) for _ in range(3))
    return tuple(min(8191, high - low) for low, high in zip([0] + cuts, cuts + [total]))


def tie_bases(rng):
    while True:
        bases = [split_weights(rng, rng.randint(3000, 7000)) for _ in range(4)]
        inverse = inverse_mod(bases, 1024)
        if inverse is not None:
            return bases, inverse


def tie_maps(rng, inverse, rows, solved_rows):
    # Each node's four grid values are solved modulo 1024 so that under base
    # set k its sum is 512 + offset, then lifted to a random value in range.
    maps = empty_maps()
    for node in range(16 * rows):
        for n in range(9):
            if node < 16 * solved_rows:
                targets = [TIE + rng.randint(-8, 7) for _ in range(4)]
                for g in range(4):
                    residue = sum(inverse[g][k] * targets[k] for k in range(4)) % 1024
                    maps[g][node][n] = residue - 1024 * rng.randint(-1, 2)
            else:
                for g in range(4):
                    maps[g][node][n] = rng.randint(-2048, 2047)
    return maps


def grid_values(maps, row):
    return [tuple(maps[g][16 * row + column][n] for g in range(4))
            for column in range(16) for n in range(9)]


def raw_sums(values, weights):
    w0, w1, w2, w3 = weights
    return [w0 * m0 + w1 * m1 + w2 * m2 + w3 * m3 for m0, m1, m2, m3 in values]


def near_limit(total):
    level = model.rnd(total, 10)
    return 8191 - 16 < level < 8192 + 16 or -8192 - 16 < level < -8192 + 16


def congruent_weights(rng, maps, bases, combination, heavy):
    # Weights congruent to the combination modulo 1024. A moderate set is
    # the draw with the most unsaturated sums in row 0, a heavy set the
    # choice with the most sums at the limits.
    residues = [sum(c * base[g] for c, base in zip(combination, bases)) % 1024 for g in range(4)]
    values = grid_values(maps, 0)
    if heavy:
        choices = itertools.product(range(8), repeat=4)
    else:
        choices = [[rng.randrange(4) for _ in range(4)] for _ in range(50)]
    best = None
    for multiples in choices:
        weights = tuple(residue + 1024 * k for residue, k in zip(residues, multiples))
        sums = raw_sums(values, weights)
        if heavy:
            score = sum(near_limit(total) for total in sums)
        else:
            score = sum(-8192 <= model.rnd(total, 10) <= 8191 for total in sums)
        if best is None or score > best[0]:
            best = (score, weights)
    return best[1]


FRAME_LEVELS = (0, 1024, 2048, 3072, 4095)
FRAME_CANDIDATES = [(r, g, b) for r in FRAME_LEVELS for g in FRAME_LEVELS for b in FRAME_LEVELS
                    if (r, g, b) != (0, 0, 0)]


def visible_pixels(rng, coefficient_lines, run=8):
    """Pixels that carry each coefficient to an unsaturated output channel."""
    # Coefficient 3i + j shows when input channel j is lit and output
    # channel i stays clear of both matrix limits. Each run of eight
    # columns favours the coefficients that its interval has shown least.
    pixels = []
    for start in range(0, WIDTH, run):
        if start % 128 == 0:
            shown = [0.0] * 9
        p = [values[start + run // 2] for values in coefficient_lines]
        best = None
        for candidate in FRAME_CANDIDATES:
            red, green, blue = candidate
            visible = [0.0] * 9
            peak = 0
            for i in range(3):
                level = model.rnd(p[3 * i] * red + p[3 * i + 1] * green + p[3 * i + 2] * blue, 12)
                peak = max(peak, level)
                if 8 < level < 8183:
                    visible[3 * i:3 * i + 3] = [red / 4096, green / 4096, blue / 4096]
            # The limiter scales every channel down above full scale
            scale = 1.0 if peak <= 4095 else 4095 / peak
            score = sum(visible[n] * scale / (1.0 + shown[n]) for n in range(9))
            if best is None or score > best[0]:
                best = (score, candidate, visible, scale)
        _, candidate, visible, scale = best
        for n in range(9):
            shown[n] += visible[n] * scale
        for _ in range(run):
            lit = [level - rng.randrange(48) if level else 0 for level in candidate]
            pixels.append(model.pack_pixel(*lit))
    return pixels


# The block's blend engine at three lanes (specification section 5.3) takes
# a node in three issue cycles, so the strip job of a line issues in 48.
NODE_PHASES = 3
STRIP_JOB_CYCLES = 48


def frame_cut(index):
    # Columns of line 2 that frame index sends before the next frame's tuser
    return 2 + NODE_PHASES * index + index % NODE_PHASES


def case_frames():
    rng = random.Random(21)
    bases, inverse = tie_bases(rng)
    maps = tie_maps(rng, inverse, 3, 2)

    weight_sets = list(bases)
    for index, combination in enumerate(TIE_COMBINATIONS):
        weight_sets.append(congruent_weights(rng, maps, bases, combination, index % 2 == 1))
    weight_sets += [split_weights(rng, rng.randint(100, 600)) for _ in range(2)]

    # Multiples of 512 put half the sums exactly on a tie
    weight_sets += [(4096, 2560, 1536, 512), (512, 3584, 7680, 1024)]
    require(len(weight_sets) == FRAME_COUNT, "frames: weight set count")

    # Every frame but the last ends with the first pixels of line 2, so that
    # the next frame's early tuser comes while the blend engine works on the
    # strip of line 3 and aborts it. The cut columns step through that job's
    # issue cycles, three apart plus the frame's index modulo three, so that
    # the frame starts meet every phase of a node, each five times in the
    # RTL (Sumbawa-WUC Verification, section 2.3). These pixels come from
    # their own generator, so that lines 0 and 1 are those of the uncut
    # frames.
    cut_rng = random.Random(23)
    stream = []
    for index, weights in enumerate(weight_sets):
        frame = model.Frame(maps, weights, 3)
        image = [visible_pixels(rng, frame.coefficients(y)) for y in range(FRAME_LINES)]
        stream += frame_stream(image)
        if index < FRAME_COUNT - 1:
            cut = frame_cut(index)
            stream += [(0, 0, pixel) for pixel in
                       visible_pixels(cut_rng, frame.coefficients(FRAME_LINES))[:cut]]
    stats = write_case("frames", maps, 3, weight_sets, stream)

    # Every row-0 sum of the first twelve sets lies within 24 of a tie
    values = grid_values(maps, 0)
    for weights in weight_sets[:12]:
        offsets = [total % 1024 - TIE for total in raw_sums(values, weights)]
        require(max(abs(offset) for offset in offsets) <= 24, "frames: sums away from the tie")
    sums = [total for weights in weight_sets for total in raw_sums(values, weights)]
    levels = [model.rnd(total, 10) for total in sums]
    require(any(level > 8191 for level in levels) and any(level < -8192 for level in levels),
            "frames: no saturated sum")
    require(sum(near_limit(total) for total in sums) >= 12, "frames: few sums at the limits")
    require(stats["early_frames"] == FRAME_COUNT - 1 and stats["frames"] == FRAME_COUNT,
            "frames: every frame but the first starts early")
    cuts = [frame_cut(index) for index in range(FRAME_COUNT - 1)]
    require(sorted({cut % NODE_PHASES for cut in cuts}) == list(range(NODE_PHASES))
            and max(cuts) < STRIP_JOB_CYCLES, "frames: the cuts miss a phase or the strip job")
    return stats


DDA_WEIGHTS = (4096, 1024, 0, 0)


def dda_sequence(base, shift):
    # Node differences +1, -1, +64, -64, then full swings both ways
    nodes = [base, base + 1, base, base + 64, base, -8192, 8191, -8192, 8188, -8192,
             base, base + 127, base - 1, base, base, base]
    return [nodes[(column + shift) % 15] for column in range(16)]


def case_dda():
    maps = empty_maps()
    sequences = []
    for n in range(9):
        base = 4096 if n in (0, 4, 8) else 0
        sequences.append(dda_sequence(base, (5 * n + n // 3) % 15))
    row0 = [[sequences[n][column] for n in range(9)] for column in range(16)]

    # Row 1 moves each node by a tie or near-tie of the line-1 fraction
    deltas = [64, -64, -65, 191, 0, 127]
    row1 = []
    for column, node in enumerate(row0):
        moved = []
        for n, value in enumerate(node):
            delta = deltas[(column + n) % len(deltas)]
            moved.append(value + delta if -8192 <= value + delta <= 8191 else value - delta)
        row1.append(moved)

    for column in range(16):
        place_blended(maps, column, row0[column], split_quarter_unit)
        place_blended(maps, 16 + column, row1[column], split_quarter_unit)
        place_blended(maps, 32 + column, row1[column], split_quarter_unit)
    require(model.blend_row(maps, DDA_WEIGHTS, 0) == row0, "dda: row 0 does not blend")
    require(model.blend_row(maps, DDA_WEIGHTS, 1) == row1, "dda: row 1 does not blend")

    differences = set()
    for n in range(9):
        for column in range(15):
            differences.add(row0[column + 1][n] - row0[column][n])
    for wanted in (1, -1, 64, -64, 16383, -16383, 16380, -16380):
        require(wanted in differences, "dda: node difference %d missing" % wanted)

    image = [dda_pixels(maps, y) for y in range(2)]
    return write_case("dda", maps, 3, [DDA_WEIGHTS], frame_stream(image))


DDA_LEVELS = (4095, 3072, 2048, 1024, 0)
DDA_CANDIDATES = [(v0, v1, v2) for v0 in DDA_LEVELS for v1 in DDA_LEVELS for v2 in DDA_LEVELS]


def dda_pixels(maps, y):
    """Choose for every column the pixel that shows most coefficients unsaturated."""
    frame = model.Frame(maps, DDA_WEIGHTS, 3)
    coefficient_lines = frame.coefficients(y)
    row = []
    for x in range(WIDTH):
        p = [values[x] for values in coefficient_lines]
        best = None
        for candidate in DDA_CANDIDATES:
            score = 0
            peak = 0
            for i in range(3):
                total = p[3 * i] * candidate[0] + p[3 * i + 1] * candidate[1] \
                    + p[3 * i + 2] * candidate[2]
                level = model.rnd(total, 12)
                if 0 < level < 8191:
                    score += sum(candidate)
                    peak = max(peak, level)
            score = score * 4095 // max(peak, 4095)
            if best is None or score > best[0]:
                best = (score, candidate)
        row.append(model.pack_pixel(*best[1]))
    return row


EXTREME_WEIGHTS = (4096, 4096, 0, 0)
EXTREME_MATRIX = [8191, 4096, 0, -8192, 8191, 0, 0, -4096, 8191]


def limiter_targets(rng):
    # Pixels whose matrix maximum lands on a chosen value, for every bin and channel
    pixels = []
    for t in range(128):
        for channel in range(3):
            for target in (4096 + 32 * t, 4096 + 32 * t + 31, 4096 + 32 * t + rng.randrange(32)):
                pixels.append(solve_peak(rng, channel, target, 4096 + 32 * t))
    return pixels


def solve_peak(rng, channel, target, floor):
    # Green is odd above 4096 and green and blue stop at 8189, so one off is accepted
    target = min(target, 8189) if channel else target
    for _ in range(50):
        small = rng.randrange(0, 40)
        other = rng.randrange(0, 40)
        for main in range(max(0, target // 2 - 60), min(4095, target // 2 + 60) + 1):
            if channel == 0:
                pixel = (main, small, 0)
            elif channel == 1:
                pixel = (small, main, other)
            else:
                pixel = (other, small, main)
            channels = model.matrix(EXTREME_MATRIX, pixel)
            value = channels[channel]
            if max(channels) == value and abs(value - target) <= 1 and floor <= value < floor + 32:
                return pixel
    raise SystemExit("gen_cases: extremes: no pixel reaches %d on channel %d" % (target, channel))


def case_extremes():
    rng = random.Random(41)
    maps = empty_maps()
    for node in range(48):
        place_blended(maps, node, EXTREME_MATRIX, split_saturating)
    require(model.blend_row(maps, EXTREME_WEIGHTS, 1)[5] == EXTREME_MATRIX,
            "extremes: matrix does not blend")

    corners = [(r, g, b) for r in (0, 4095) for g in (0, 4095) for b in (0, 4095)]
    ends = [(rng.choice((0, 1, 2, 4094, 4095)), rng.choice((0, 1, 2, 4094, 4095)),
             rng.choice((0, 1, 2, 4094, 4095))) for _ in range(360)]

    # Dark runs that leave negative errors ahead of black pixels
    dark = []
    for _ in range(46):
        dark.extend([(0, 3, 2), (0, 0, 0), (1, 0, 3), (0, 0, 0), (0, 0, 0), (2, 1, 0),
                     (0, 0, 0), (0, 0, 0)])

    line0 = limiter_targets(rng) + corners * 5 + ends + dark
    require(len(line0) == WIDTH, "extremes: line 0 has %d pixels" % len(line0))
    line1 = list(line0)
    rng.shuffle(line1)
    line2 = line0[::-1]
    image = [[model.pack_pixel(*pixel) for pixel in line] for line in (line0, line1, line2)]
    stats = write_case("extremes", maps, 3, [EXTREME_WEIGHTS], frame_stream(image))

    require(all(stats["limiter_bins"]), "extremes: a limiter bin is not hit")
    require(sum(stats["matrix_low"]) and sum(stats["matrix_high"]), "extremes: matrix saturation")
    require(stats["dither_top_clamp"] and stats["dither_zero_negative"], "extremes: dither ends")
    return stats


def case_gaps():
    maps = calibration_maps(51, 3)
    return write_case("gaps", maps, 3, [(1229, 1638, 410, 819)], frame_stream(scene(52, 3, 40)))


def case_stream_errors():
    maps = calibration_maps(61, 3)
    image = scene(62, 2, 80)
    stream = []

    # Source already mid-frame
    stream += [(0, int(x == WIDTH - 1), image[1][x]) for x in range(1880, WIDTH)]

    # Spurious tlast on column 299 of line 1
    stream += frame_stream(image[:1])
    stream += [(0, int(x == 299), image[1][x]) for x in range(300)]
    stream += [(0, 0, image[1][x]) for x in range(300, 330)]

    # Column 1919 without tlast, and the source's long line after it
    stream += [(int(x == 0), 0, image[0][x]) for x in range(WIDTH)]
    stream += [(0, int(x == 19), image[1][x]) for x in range(20)]

    # Early tuser on column 400 of line 0, then a clean frame of two lines
    stream += [(int(x == 0), 0, image[1][x]) for x in range(400)]
    stream += frame_stream(image)

    weight_sets = [WORKLOAD_WEIGHTS, (410, 819, 1229, 1638), (4096, 0, 0, 0), (0, 2048, 2048, 0)]
    stats = write_case("stream_errors", maps, 3, weight_sets, stream)
    require(stats["discarded"] == 40 + 30 + 20, "stream_errors: discard count")
    require(stats["line_errors"] == 2 and stats["early_frames"] == 1, "stream_errors: errors")
    require(stats["frames"] == 4, "stream_errors: frame count")
    return stats


def interrupted_stream(image, stop_line, stop_column, resume_columns):
    # A frame cut at (stop_column, stop_line); the source goes on without tuser
    stream = frame_stream(image)[:stop_line * WIDTH + stop_column]
    reset_index = len(stream)
    stream += [(0, int(x == WIDTH - 1), image[stop_line][x])
               for x in range(stop_column, stop_column + resume_columns)]
    return stream, reset_index


def case_reset_core():
    maps = calibration_maps(71, 3)
    stream, reset_index = interrupted_stream(scene(72, 2), 1, 700, WIDTH - 700)
    stream += frame_stream(scene(73, 2, 200))
    events = [(1, reset_index), (4, reset_index + 100)]
    weight_sets = [WORKLOAD_WEIGHTS, (819, 410, 1638, 1229)]
    stats = write_case("reset_core", maps, 3, weight_sets, stream, events)
    require(stats["outputs"] == 2 * WIDTH and stats["core_resets"] == 1, "reset_core: output")
    return stats


def case_reset_apb():
    maps = calibration_maps(81, 3)
    stream = frame_stream(scene(82, 2, 300))
    stats = write_case("reset_apb", maps, 3, [(2048, 2048, 0, 0)], stream, [(2, WIDTH + 700)])
    require(stats["outputs"] == 2 * WIDTH, "reset_apb: output")
    return stats


def case_resets_both():
    maps = calibration_maps(91, 3)
    stream, reset_index = interrupted_stream(scene(92, 2), 1, 500, 300)
    stream += frame_stream(scene(93, 2, 500))
    stats = write_case("resets_both", maps, 3, [(0, 0, 2048, 2048)], stream, [(3, reset_index)])
    require(stats["outputs"] == 2 * WIDTH and stats["core_resets"] == 1, "resets_both: output")
    return stats


def case_apb():
    maps = calibration_maps(101, 3)
    return write_case("apb", maps, 3, [(1024, 1024, 1024, 1024)], frame_stream(scene(102, 2, 700)))


# ---------------------------------------------------------------------------
# Frame end: one whole frame and the start of the next
# ---------------------------------------------------------------------------

FRAME_END_WEIGHTS = [(1229, 1638, 819, 410), (410, 819, 1638, 1229)]
FRAME_END_FOLLOWING = 4


def flat_line(color):
    inside = (0, 0, model.pack_pixel(*color))
    last = (0, 1, model.pack_pixel(*color))
    return [inside] * (WIDTH - 1) + [last]


def flat_colors(rng, count):
    # One color a line, full white on one line in eight for the limiter
    colors = []
    for _ in range(count):
        if rng.randrange(8) == 0:
            colors.append((4095, 4095, 4095))
        else:
            colors.append(tuple(rng.randrange(4096) for _ in range(3)))
    return colors


def case_frame_end():
    rng = random.Random(111)
    maps = calibration_maps(112, 16)
    top = scene(113, 2)
    bottom = scene(114, 2, 400)
    following = scene(115, FRAME_END_FOLLOWING, 800)

    stream = frame_stream(top)
    for color in flat_colors(rng, model.HEIGHT - 4):
        stream += flat_line(color)
    stream += frame_stream(bottom, start=False)
    stream += frame_stream(following)

    last = model.HEIGHT - 1
    whole = {0, 1, last - 1, last} | set(range(model.HEIGHT, model.HEIGHT + FRAME_END_FOLLOWING))
    stats = write_case("frame_end", maps, 16, FRAME_END_WEIGHTS, stream, whole_lines=whole)
    require(stats["frames"] == 2 and stats["early_frames"] == 0, "frame_end: frame count")
    require(stats["outputs"] == (model.HEIGHT + FRAME_END_FOLLOWING) * WIDTH, "frame_end: output")
    require(sum(stats["limiter_bins"]) > 100 * WIDTH, "frame_end: limiter hardly acts")
    return stats


# ---------------------------------------------------------------------------
# Limited: STATUS bit 5 against single limited pixels, clears and resets
# ---------------------------------------------------------------------------

# A diagonal of 1100 blends to 4400 under weights 4096, 0, 0, 0, so an input
# channel of 3812 gives 4095 at the matrix and 3813 gives 4096.
LIMITED_DIAGONAL = 1100
LIMITED_QUIET = 3812
LIMITED_TRIALS = 36
TRIAL_LAST = 500
TRIAL_PIXEL = TRIAL_LAST - 4


def limited_maps():
    maps = empty_maps()
    for g in range(4):
        for node in range(48):
            maps[g][node] = [LIMITED_DIAGONAL if n in (0, 4, 8) else 0 for n in range(9)]
    return maps


def quiet_pixel(rng, x):
    # Every sixteenth pixel has one channel at the largest unlimited value
    channels = [rng.randrange(LIMITED_QUIET + 1) for _ in range(3)]
    if x % 16 == 5:
        channels[x // 16 % 3] = LIMITED_QUIET
    return model.pack_pixel(*channels)


def bright_pixel(rng):
    channels = [rng.randrange(3000, 4096) for _ in range(3)]
    channels[rng.randrange(3)] = rng.randrange(LIMITED_QUIET + 1, 4096)
    return model.pack_pixel(*channels)


def short_frame(rng, limited_columns=(), last=99):
    # Line 0 whole, then line 1 ended by tlast on column last, a line error
    stream = []
    for x in range(WIDTH):
        data = bright_pixel(rng) if x in limited_columns else quiet_pixel(rng, x)
        stream.append((int(x == 0), int(x == WIDTH - 1), data))
    stream += [(0, int(x == last), quiet_pixel(rng, x)) for x in range(last + 1)]
    return stream


def case_limited():
    rng = random.Random(121)
    maps = limited_maps()
    stream = []
    events = []
    expected = []

    # A frame without a limited pixel, then one with a single pixel at 4096
    stream += short_frame(rng)
    expected += [0] * len(stream)
    events.append((5, len(stream)))
    frame = short_frame(rng)
    frame[1000] = (0, 0, model.pack_pixel(LIMITED_QUIET + 1, 1000, 2000))
    stream += frame
    expected += [int(x == 1000) for x in range(len(frame))]

    # Sweep trials: the pixel on column 496 and the discarded pixel after
    # the line error on column 500 set LIMITED and DISCARD in one cycle
    for _ in range(LIMITED_TRIALS):
        events.append((5, len(stream)))
        for x in range(TRIAL_LAST + 1):
            data = bright_pixel(rng) if x == TRIAL_PIXEL else quiet_pixel(rng, x)
            stream.append((int(x == 0), int(x == TRIAL_LAST), data))
            expected.append(int(x == TRIAL_PIXEL))
        stream.append((0, 0, quiet_pixel(rng, 0)))

    # A frame of limited pixels cut by rst_n on column 1000 of line 0
    events.append((5, len(stream)))
    stream += [(int(x == 0), 0, bright_pixel(rng)) for x in range(1000)]
    expected += [1] * 1000

    # Limited pixels ahead of presetn, then a closing frame without any
    events.append((6, len(stream)))
    frame = short_frame(rng, (17, 600, 601, 1500, 1919))
    stream += frame
    expected += [int(x in (17, 600, 601, 1500, 1919)) for x in range(len(frame))]
    events.append((5, len(stream)))
    frame = short_frame(rng)
    stream += frame
    expected += [0] * len(frame)

    weights = [(4096, 0, 0, 0)]
    stats = write_case("limited", maps, 3, weights, stream, events)
    require(stats["flags"] == [bool(flag) for flag in expected], "limited: limited pixels")
    require(stats["core_resets"] == 1 and stats["outputs"] == len(expected), "limited: output")
    require(stats["discarded"] == LIMITED_TRIALS and stats["line_errors"] == LIMITED_TRIALS + 4,
            "limited: errors")
    levels = model.matrix([4 * LIMITED_DIAGONAL, 0, 0, 0, 4 * LIMITED_DIAGONAL, 0, 0, 0,
                           4 * LIMITED_DIAGONAL], (LIMITED_QUIET, LIMITED_QUIET + 1, 0))
    require(levels[:2] == [4095, 4096], "limited: full-scale boundary")
    return stats


CASE_LIST = [
    ("workload", case_workload,
     "One gapless frame of 130 lines with realistic maps and weights 1638, 1229, 819 and "
     "410. The image holds gradients, hard edges, a checker patch, noise and highlights "
     "that drive the limiter. Map rows 0 to 3 are used."),
    ("frames", case_frames,
     "Sixteen frames of 2 whole lines over full-range maps, each with its own weight set. "
     "Frames 1 to 15 then send the first "
     + ", ".join(str(frame_cut(index)) for index in range(FRAME_COUNT - 2))
     + " and %d pixels of line 2, " % frame_cut(FRAME_COUNT - 2)
     + "and the next frame starts with a tuser on the following pixel, so EARLY_FRAME is "
     "set 15 times and each of these frame starts aborts the blend job of line 2, five of "
     "them in each phase of a node. The map values of rows 0 and 1 are solved so that "
     "under weight sets 1 to 4 every sum lies within 8 of a rounding tie of the blend. "
     "Sets 5 to 12 are congruent to combinations of those four modulo 1024 and keep "
     "their sums within 24 of a tie, half of them moderate and half heavy enough to "
     "saturate. Sets 13 and 14 are small, and sets 15 and 16 are multiples of 512, "
     "which put half the sums exactly on a tie. Each run of eight pixels lights the "
     "input channels that carry most coefficients to an unsaturated output. Map row 15 "
     "is not used by any line, so the bench may write it during the window."),
    ("dda", case_dda,
     "Weights 4096, 1024, 0, 0 blend to 4 m0 + m1 exactly. Along row 0 every coefficient "
     "has node differences of +1, -1, +64, -64, +16383, -16383, +16380 and -16380 in "
     "different intervals, and row 1 moves each node by 64, -64, -65, 191 or 127 so that "
     "line 1 meets ties of the row fraction. Each pixel is chosen to keep as many "
     "coefficients as possible visible at the output."),
    ("extremes", case_extremes,
     "Weights 4096, 4096, 0, 0 saturate the blend to 8191 and -8192. The constant matrix "
     "rows are (8191, 4096, 0), (-8192, 8191, 0) and (0, -4096, 8191). Line 0 places the "
     "matrix maximum at the bottom, the top and inside every limiter bin on each channel, "
     "then pixels of 0 and 4095 and dark runs. Lines 1 and 2 repeat it shuffled and "
     "reversed. The matrix saturates at both ends and the dither reaches q = 1023 with a "
     "saturated error and q = 0 with a negative error."),
    ("gaps", case_gaps,
     "An ordinary frame of 3 lines for runs with input gaps."),
    ("stream_errors", case_stream_errors,
     "40 pixels of a line tail without tuser (discarded). Frame 1 has a full line 0 and a "
     "tlast on column 299 of line 1, then 30 discarded pixels. Frame 2 lacks tlast on "
     "column 1919 of line 0, then 20 discarded pixels. Frame 3 is ended by a tuser on "
     "column 400, and that pixel starts frame 4, which runs 2 clean lines. Each frame has "
     "its own weight set."),
    ("reset_core", case_reset_core,
     "A frame is cut by rst_n at column 700 of line 1 while the source finishes the line "
     "without tuser. A kind 4 event 100 pixels later commits the second weight set, which "
     "the next frame of 2 lines uses."),
    ("reset_apb", case_reset_apb,
     "A frame of 2 lines with presetn pulsed before column 700 of line 1. The whole "
     "output is expected."),
    ("resets_both", case_resets_both,
     "A frame is cut by both resets at column 500 of line 1, and the source sends 300 more "
     "pixels without tuser. The next frame of 2 lines uses the reset weights 4096, 0, 0, 0."),
    ("apb", case_apb,
     "An ordinary frame of 2 lines with weights 1024 each, for register traffic during "
     "the frame."),
    ("frame_end", case_frame_end,
     "One whole frame of 1920 lines over maps of all 16 node rows with weights 1229, "
     "1638, 819 and 410, then 4 lines of the next frame with weights 410, 819, 1638 and "
     "1229. Lines 0, 1, 1918 and 1919 and the next frame carry images and are stored "
     "whole. Lines 2 to 1917 are flat fields of one random color each, full white on "
     "about one line in eight, and are checked by their CRC. The tuser pixel of the "
     "next frame follows pixel (1919, 1919) at once."),
    ("limited", case_limited,
     "Maps of one diagonal matrix, 1100 in every node and grid, under weights 4096, 0, 0, "
     "0, so that an input channel of 3812 reaches 4095 at the matrix and 3813 reaches "
     "4096. Every frame is line 0 and 100 pixels of line 1 ended by a line error, or "
     "shorter. The first frame has no limited pixel, with channels of 3812 on every "
     "sixteenth pixel, and the second one limited pixel on column 1000. 36 sweep frames "
     "of 501 pixels each have one limited pixel on column 496 and are followed by one "
     "discarded pixel, which sets DISCARD in the cycle in which that pixel sets "
     "LIMITED. Then a frame of 1000 limited pixels is cut by a kind 6 event, a frame "
     "has five limited pixels ahead of a kind 5 event, and a last frame has none. "
     "Kind 5 events stand before the second frame, each sweep frame, the frame of "
     "1000 pixels and the last frame."),
]


def rst_table(header, rows):
    widths = [max(len(str(line[k])) for line in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(cells) for cells in rows] + [rule])


def write_readme(summary):
    files = rst_table(["File", "Entries", "Content"], [
        ["``len.hex``", "8", "the lengths of the other files (table below)"],
        ["``maps.hex``", "1024", "27 digits, grid g node n at entry 256g+n"],
        ["``weights.hex``", "sets", "13 digits, weight g in bits 13g+12:13g"],
        ["``in.hex``", "inputs", "10 digits, tuser 37, tlast 36, pixel 35:0"],
        ["``out.hex``", "outputs", "8 digits, tuser 31, tlast 30, pixel 29:0"],
        ["``events.hex``", "events", "8 digits, kind 31:28, input index 27:0"],
        ["``limited.hex``", "runs", "16 digits, first output pixel 63:32, count 31:0"],
    ])
    lengths = rst_table(["Word", "Content"], [
        ["0", "number of entries in ``in.hex``"],
        ["1", "number of entries in ``out.hex``"],
        ["2", "number of weight sets in ``weights.hex``"],
        ["3", "map rows R to program, nodes 0 to 16R-1 of every grid"],
        ["4", "number of entries in ``events.hex``, 0 if the file is absent"],
        ["5", "1 for a packed case, else 0"],
        ["6", "number of entries in ``limited.hex``, 0 if the file is absent"],
        ["7", "spare, zero in every case"],
    ])
    packing = rst_table(["File", "Bits", "Content"], [
        ["``in.hex``", "63:40", "repeat count, at least 1"],
        ["", "39:0", "tuser, tlast and pixel as in the plain form"],
        ["``out.hex``", "63:40", "number of output pixels that the entry covers"],
        ["", "39:32", "check: 0 for equal words, 1 for a CRC-32"],
        ["", "31:0", "output word as in the plain form, or CRC-32"],
    ])
    events = rst_table(["Kind", "Action before the input is presented"], [
        ["1", "``rst_n`` low for its minimum length (25 ns)"],
        ["2", "``presetn`` low for its minimum length (20 ns)"],
        ["3", "both resets together"],
        ["4", "commit the next weight set"],
        ["5", "hold the input for a step of the ``limited`` run"],
        ["6", "``rst_n`` low once the output has drained"],
    ])
    cases = rst_table(["Case", "Inputs", "Outputs", "Weight sets", "Map rows", "Events",
                       "Limited"],
                      [[name, stats["inputs"], stats["outputs"], stats["weight_sets"],
                        stats["rows"], stats["events"], stats["limited"]]
                       for name, stats, _ in summary])
    packed = " ".join("``%s`` is packed in %d input and %d output entries." %
                      (name, stats["in_entries"], stats["out_entries"])
                      for name, stats, _ in summary if stats["in_entries"] != stats["inputs"])
    notes = "\n\n".join("``%s``\n%s" % (name, textwrap.fill(description, 76, initial_indent="    ",
                                                              subsequent_indent="    "))
                          for name, _, description in summary)

    text = README.format(files=files, lengths=lengths, packing=packing, events=events,
                         cases=cases, packed=textwrap.fill(packed, 76), notes=notes)
    with open(os.path.join(CASES, "README.rst"), "w") as handle:
        handle.write(text)


README = """\
.. ===========================================================================
.. README.rst
.. Test vectors of the wuc testbench
.. ===========================================================================

====================
wuc Test Vectors
====================

1 Origin
========

Every file under this directory is generated by ``model/gen_cases.py`` from
the reference model ``model/wuc_model.py``, with fixed seeds, so running
``python3 model/gen_cases.py`` again gives identical files. The files are
not edited by hand.

2 Files
=======

A bench run ``+test=NAME`` reads the directory ``tests/cases/NAME/`` from
the repository root. Every file is read with ``$readmemh`` and holds one
hexadecimal value a line, with no prefix and no comment. The files are
listed below.

{files}

The words of ``len.hex`` are given below.

{lengths}

A map word holds coefficient k in bits 12k+11:12k. Pixel words carry red
in the top field, as ``s_axis_tdata`` and ``m_axis_tdata`` do. Map entries
beyond the programmed rows are zero and are not used. The output words of a
frame depend only on the maps, the weight set that the frame latched and
the pixels accepted in that frame.

A long stream is written in the packed form, in which word 5 of
``len.hex`` is 1, ``in.hex`` and ``out.hex`` hold 16 digits an entry, and
words 0 and 1 count entries rather than pixels. An input entry is sent as
many times as its count says, and an output entry covers as many output
pixels. The fields of a packed entry are given below.

{packing}

With check 0 every pixel that the entry covers equals the word, and with
check 1 the CRC-32 of those pixels equals it. The CRC-32 is that of IEEE
802.3 (reflected, initial value and final XOR 0xFFFFFFFF), taken over the
output words, 4 bytes each and least significant byte first. The generator
computes it from the model's output, one entry for each output line that
is not stored whole. A packed case has no events.

3 Weight commits
================

The first weight set is committed before the stream starts. In a run
without a kind 4 event the bench commits the next set, while sets remain,
once the first output pixel of a frame (an output pixel with tuser) has
left. In a run with a kind 4 event the sets are committed only at those
events. A core reset returns the committed weights to 4096, 0, 0, 0, and
the frames after it use these until the next commit. Every frame is at
least 400 pixels long, so a commit made after its first output pixel is
performed before the next frame latches its weights.

4 Events
========

The bench performs an event just before it presents the ``in.hex`` entry
whose index the event gives, after every earlier entry has transferred.
Events at one index are performed in file order. The kinds are given
below.

{events}

After a kind 1 or 3 event the bench ignores the output until the first
output pixel with tuser and compares from there. ``out.hex`` of such a run
holds only the output of the inputs after the last core reset.

At a kind 5 or 6 event the bench waits until every accepted pixel has left
the output. A kind 6 event then ends the frame by a core reset, so no pixel
is lost and the output before it is kept, and the frames after it use the
reset weights until the next commit. The input stays held until the core
has left reset. What the bench does at a kind 5 event is part of the
``limited`` run (Sumbawa-WUC Verification, section 2).

5 Limited pixels
================

``limited.hex`` lists the output pixels that the headroom limiter scaled,
that is, those whose matrix output exceeds 4095 in a channel. Each entry is
a run of such pixels, with the index of its first pixel in bits 63:32 and
the number of pixels in bits 31:0. Indices count the pixels of ``out.hex``
from 0, so they cover only the output after the last core reset. The bench
marks STATUS bit 5 (LIMITED) as set when such a pixel leaves, back-dated by
the five cycles from limiter stage 6 to the output.

6 Cases
=======

The sizes of the cases are given below, in pixels.

{cases}

{packed}

The cases hold the following streams.

{notes}
"""


def main():
    started = time.time()
    os.makedirs(CASES, exist_ok=True)
    summary = []
    for name, builder, description in CASE_LIST:
        stats = builder()
        summary.append((name, stats, description))
        print("%-14s %7d in %7d out" % (name, stats["inputs"], stats["outputs"]))
    write_readme(summary)
    print("generated in %.1f s" % (time.time() - started))


if __name__ == "__main__":
    main()
