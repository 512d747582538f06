# ===========================================================================
# test_model.py
# Hand-computed checks of the reference model
# ===========================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wuc_model as model

results = {"passed": 0, "failed": 0}


def check(name, actual, expected):
    if actual == expected:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print("FAIL %s: got %r, expected %r" % (name, actual, expected))


def identity_maps(diagonal=1024):
    node = [diagonal if n in (0, 4, 8) else 0 for n in range(9)]
    return [[list(node) for _ in range(256)] for _ in range(4)]


# ---------------------------------------------------------------------------
# Rounding
# ---------------------------------------------------------------------------

check("rnd tie up", model.rnd(64, 7), 1)
check("rnd below tie", model.rnd(63, 7), 0)
check("rnd negative tie", model.rnd(-64, 7), 0)
check("rnd below negative tie", model.rnd(-65, 7), -1)

# ---------------------------------------------------------------------------
# Blend
# ---------------------------------------------------------------------------

one = [[1024] * 9] + [[0] * 9] * 3
check("blend unity", model.blend_node(one, (4096, 0, 0, 0))[0], 4096)
check("blend odd value", model.blend_node([[2047] * 9, [3] * 9, [0] * 9, [0] * 9],
                                          (4096, 1024, 0, 0))[0], 8191)
check("blend half tie", model.blend_node([[1] * 9] + [[0] * 9] * 3, (512, 0, 0, 0))[0], 1)
check("blend negative tie", model.blend_node([[-1] * 9] + [[0] * 9] * 3, (512, 0, 0, 0))[0], 0)
check("blend saturates high", model.blend_node([[2047] * 9] + [[0] * 9] * 3,
                                               (8191, 0, 0, 0))[0], 8191)
check("blend saturates low", model.blend_node([[-2048] * 9] + [[0] * 9] * 3,
                                              (8191, 0, 0, 0))[0], -8192)

# ---------------------------------------------------------------------------
# Node-row and pixel interpolation
# ---------------------------------------------------------------------------

check("row fraction tie", model.interpolate_rows([[0] * 9], [[1] * 9], 64)[0][0], 1)
check("row fraction negative tie", model.interpolate_rows([[0] * 9], [[-1] * 9], 64)[0][0], 0)
check("row full swing", model.interpolate_rows([[-8192] * 9], [[8191] * 9], 127)[0][0], 8063)

rising = model.interval_coefficients(-8192, 8191)
falling = model.interval_coefficients(8191, -8192)
check("dda full rise k=0", rising[0], -8192)
check("dda full rise k=64", rising[64], 0)
check("dda full rise k=127", rising[127], 8063)
check("dda full fall k=127", falling[127], -8064)
check("dda 22-bit accumulator holds 127 x 16383", model.wrap(127 * 16383, 22), 2080641)
check("dda 21-bit accumulator overflows", model.wrap(127 * 16383, 21) == 2080641, False)

check("dda +1 k=63", model.interval_coefficients(0, 1)[63], 0)
check("dda +1 k=64", model.interval_coefficients(0, 1)[64], 1)
check("dda -1 k=64", model.interval_coefficients(0, -1)[64], 0)
check("dda -1 k=65", model.interval_coefficients(0, -1)[65], -1)
check("dda +64 k=1", model.interval_coefficients(0, 64)[1], 1)
check("dda +64 k=127", model.interval_coefficients(0, 64)[127], 64)
check("dda -64 k=127", model.interval_coefficients(0, -64)[127], -63)
check("closed form", model.pixel_coefficient(100, -100, 127), -98)

# ---------------------------------------------------------------------------
# Matrix and limiter
# ---------------------------------------------------------------------------

identity = [4096, 0, 0, 0, 4096, 0, 0, 0, 4096]
check("matrix identity", model.matrix(identity, (4095, 100, 0)), [4095, 100, 0])
check("matrix half tie", model.matrix([2048] * 9, (1, 0, 0)), [1, 1, 1])
check("matrix saturates high", model.matrix([8191, 8191, 0] * 3, (4095, 4095, 0)), [8191] * 3)
check("matrix saturates low", model.matrix([-8192, 0, 0] * 3, (4095, 0, 0)), [0] * 3)

# The formula gives 32763 for the last entry (4095 x 65536 / 8191 = 32763.9995)
check("reciprocal first", model.RECIPROCAL[0], 65027)
check("reciprocal last", model.RECIPROCAL[127], 32763)
check("limiter idle", model.limiter([4095, 4095, 4095]), [4095, 4095, 4095])
check("limiter bin 0", model.limiter([4096, 2048, 0]), [4064, 2032, 0])
check("limiter bin 127", model.limiter([8191, 0, 0]), [4095, 0, 0])
check("limiter bin index", model.limiter_bin([0, 4127, 4128]), 1)
check("limiter never above 4095",
      max(model.limiter([4096 + 32 * t + 31, 0, 0])[0] for t in range(128)), 4095)

# ---------------------------------------------------------------------------
# Error diffusion
# ---------------------------------------------------------------------------

check("dither top clamp", model.dither_pixel(4095, 0), (1023, 15))
check("dither top clamp from -8", model.dither_pixel(4095, -8), (1023, 15))
check("dither top without clamp", model.dither_pixel(4095, -9), (1023, 15))
check("dither 4094", model.dither_pixel(4094, -16), (1023, 0))
check("dither zero negative", model.dither_pixel(0, -16), (0, -16))
check("dither rounds up", model.dither_pixel(3, 0), (1, -8))
check("dither line", model.dither_line([3, 0]), ([1, 0], [-8, -3]))
check("dither line above", model.dither_line([0, 0], [15, 15, 15] + [0] * 1917),
      ([0, 0], [8, 12]))

# ---------------------------------------------------------------------------
# Stream states
# ---------------------------------------------------------------------------

maps = identity_maps()
pixel = model.pack_pixel(400, 800, 1200)
expected = model.output_word(1, 1, 100, 200, 300)
statistics = model.new_statistics()
stream = [(0, 0, pixel), (1, 1, pixel), (0, 0, pixel)]
check("short line", model.process_stream(maps, [(4096, 0, 0, 0)], stream, stats=statistics),
      [expected])
check("discards", statistics["discarded"], 2)
check("line errors", statistics["line_errors"], 1)

stream = [(1, 0, pixel), (1, 0, pixel)]
check("early frame", model.process_stream(maps, [(4096, 0, 0, 0)], stream),
      [model.output_word(1, 0, 100, 200, 300)] * 2)

stream = [(1, 1, pixel), (1, 1, pixel)]
check("next set committed", model.process_stream(maps, [(4096, 0, 0, 0), (2048, 0, 0, 0)], stream),
      [expected, model.output_word(1, 1, 50, 100, 150)])
check("core reset", model.process_stream(maps, [(2048, 0, 0, 0)], stream, [(1, 1)]),
      [expected])
check("explicit commit", model.process_stream(maps, [(4096, 0, 0, 0), (2048, 0, 0, 0)], stream,
                                              [(4, 0)]),
      [model.output_word(1, 1, 50, 100, 150)] * 2)

# ---------------------------------------------------------------------------
# Limited pixels
# ---------------------------------------------------------------------------

# A diagonal of 1100 blends to 4400: 3812 x 4400 / 4096 = 4094.9 rounds to
# 4095, and 3813 x 4400 / 4096 = 4096.0 to 4096.
maps = identity_maps(1100)
quiet = model.pack_pixel(3812, 0, 3812)
loud = model.pack_pixel(0, 3813, 0)
flags = []
stream = [(1, 0, quiet), (0, 0, loud), (0, 1, quiet), (0, 0, quiet)]
output = model.process_stream(maps, [(4096, 0, 0, 0)], stream, stats=None, limited=flags)
check("limited flags", flags, [False, True, False])
check("limited pixel scaled", output[1], model.output_word(0, 0, 0, 1016, 0))

flags = []
stream = [(1, 1, loud), (1, 1, quiet), (1, 1, loud)]
output = model.process_stream(maps, [(2048, 0, 0, 0)], stream, [(6, 1), (1, 2)], limited=flags)
check("core reset drops flags", flags, [True])
flags = []
output = model.process_stream(maps, [(2048, 0, 0, 0)], stream, [(6, 1)], limited=flags)
check("drained core reset keeps output", len(output), 3)
check("drained core reset keeps flags", flags, [False, False, True])
check("drained core reset weights", output[1], model.output_word(1, 1, 1023, 0, 1023))

print("%d passed, %d failed" % (results["passed"], results["failed"]))
sys.exit(1 if results["failed"] else 0)
