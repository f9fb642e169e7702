import dataclasses
import filecmp
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

MODEL_DIR = Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL_DIR))
import gen_cases  # noqa: E402
import lfr_model as lfr  # noqa: E402

CASES_DIR = MODEL_DIR.parent / "tests" / "cases"

# the format's smoothing weights
FORMAT_SIDE = 0.20345139757231578
FORMAT_CORNER = 0.0334829185968739
FORMAT_CENTRE = 1.0 - 4.0 * (FORMAT_SIDE + FORMAT_CORNER)


def blank(height, width):
    return np.zeros((3, height, width), dtype=np.int64)


# rounding and saturation
@pytest.mark.parametrize("value, shift, expected", [
    (2, 2, 1), (-2, 2, -1), (6, 2, 2), (-6, 2, -2),
    (1, 2, 0), (-1, 2, 0), (3, 2, 1), (-3, 2, -1), (5, 2, 1), (-5, 2, -1),
    (0, 2, 0), (32768, 16, 1), (-32768, 16, -1), (32767, 16, 0), (-32767, 16, 0),
    (98304, 16, 2), (-98304, 16, -2), (2048, 12, 1), (-2048, 12, -1), (6144, 12, 2),
])
def test_rnd_ties_away_from_zero(value, shift, expected):
    assert lfr.rnd(value, shift) == expected
    assert lfr.rnd(np.array([value]), shift)[0] == expected


@pytest.mark.parametrize("value, expected", [
    (32767, 32767), (32768, 32767), (10 ** 9, 32767),
    (-32768, -32768), (-32769, -32768), (-10 ** 9, -32768), (0, 0), (-1, -1),
])
def test_sat16_limits(value, expected):
    assert lfr.sat16(value) == expected
    assert lfr.sat16(np.array([value]))[0] == expected


def test_dequant_rounds_and_saturates():
    config = lfr.Config(dq=(0x4000, 0x0003, 0xFFFF))
    q = blank(1, 4)
    q[0] = [[7, 8, -8, -9]]
    q[1] = [[2, -2, 1, -1]]
    q[2] = [[2, -2, 3, 1]]
    s = lfr.dequant(q, config)

    # 7 * 1.0 = 28672, 8 * 1.0 = 32768 saturates, -8 * 1.0 = -32768 fits
    assert s[0].tolist() == [[28672, 32767, -32768, -32768]]
    # 2 * 3 / 4 = 1.5 and 3 / 4 = 0.75 round away from zero
    assert s[1].tolist() == [[2, -2, 1, -1]]
    # 2 * 65535 / 4 = 32767.5 rounds to 32768 and saturates
    assert s[2].tolist() == [[32767, -32768, 32767, 16384]]


def test_cfl_hand_example():
    config = lfr.Config(cfl=(0x2000, -0x4000))
    s = blank(1, 2)
    s[:, 0, 0] = [100, 3, 50]
    s[:, 0, 1] = [32000, 4096, -30000]

    # 0.5 * 3 = 1.5 rounds to 2, and -1.0 * 3 = -3
    # 32000 + 2048 saturates, -30000 - 4096 saturates
    assert lfr.chroma_from_luma(s, config)[:, 0, 0].tolist() == [102, 3, 47]
    assert lfr.chroma_from_luma(s, config)[:, 0, 1].tolist() == [32767, 4096, -32768]


def test_inverse_factor():
    assert lfr.inverse_factor(0x4000) == 0x0100
    assert lfr.inverse_factor(0x8000) == 0x0080
    assert lfr.inverse_factor(0xFFFF) == 64
    assert lfr.inverse_factor(96) == 43691
    assert lfr.inverse_factor(64) == 0xFFFF
    assert lfr.inverse_factor(1) == 0xFFFF
    assert lfr.inverse_factor(0) == 0xFFFF


# weights
def test_smoothing_weights_sum_to_one():
    assert lfr.CENTRE_WEIGHT == 3428
    assert lfr.CENTRE_WEIGHT + 4 * lfr.SIDE_WEIGHT + 4 * lfr.CORNER_WEIGHT == 1 << 16
    assert abs(lfr.SIDE_WEIGHT / 65536 - FORMAT_SIDE) < 2 ** -17
    assert abs(lfr.CORNER_WEIGHT / 65536 - FORMAT_CORNER) < 2 ** -17


def test_reset_kernel_sums_to_one():
    kernel = lfr.upsampler_kernel(lfr.RESET_UPW)
    assert kernel.sum() == 2048
    for py in range(2):
        for px in range(2):
            assert lfr.phase_kernel(kernel, py, px).sum() == 2048


def test_reset_registers_match_interface():
    words = lfr.Config().registers()
    assert words[:8] == [0x4000, 0x4000, 0x4000, 0x0100, 0x0100, 0x0100, 0x0000, 0x4000]
    assert words[8:23] == [0xFDD, 0xFB9, 0xFAE, 0xFC4, 0xFF3, 0x121, 0x250, 0x006,
                           0xFDF, 0x488, 0x04D, 0xFD7, 0xFC0, 0xFE8, 0xFFC]
    assert words[23] == 0
    assert lfr.Config.from_registers(words) == lfr.Config()


def test_smooth_register():
    words = lfr.Config(skip=1).registers()
    assert len(words) == 24 and words[23] == 1
    assert lfr.Config.from_registers(words) == lfr.Config(skip=1)
    assert lfr.Config.from_registers(words[:23] + [0xFFFE]).skip == 0
    with pytest.raises(ValueError):
        lfr.Config(skip=2)
    with pytest.raises(ValueError):
        lfr.Config.from_registers(words[:23])


# upsampler kernel
def test_phase_kernels_hand_example():
    kernel = lfr.upsampler_kernel(range(15))
    assert kernel.tolist() == [
        [0, 1, 2, 3, 4],
        [1, 5, 6, 7, 8],
        [2, 6, 9, 10, 11],
        [3, 7, 10, 12, 13],
        [4, 8, 11, 13, 14],
    ]
    assert lfr.phase_kernel(kernel, 0, 0).tolist() == kernel.tolist()
    assert lfr.phase_kernel(kernel, 0, 1).tolist() == [
        [4, 3, 2, 1, 0],
        [8, 7, 6, 5, 1],
        [11, 10, 9, 6, 2],
        [13, 12, 10, 7, 3],
        [14, 13, 11, 8, 4],
    ]
    assert lfr.phase_kernel(kernel, 1, 0).tolist() == [
        [4, 8, 11, 13, 14],
        [3, 7, 10, 12, 13],
        [2, 6, 9, 10, 11],
        [1, 5, 6, 7, 8],
        [0, 1, 2, 3, 4],
    ]
    assert lfr.phase_kernel(kernel, 1, 1).tolist() == [
        [14, 13, 11, 8, 4],
        [13, 12, 10, 7, 3],
        [11, 10, 9, 6, 2],
        [8, 7, 6, 5, 1],
        [4, 3, 2, 1, 0],
    ]


def test_upsample_impulse_hand_example():
    image = blank(5, 5)
    image[0, 2, 2] = 2048
    preview, detail = lfr.upsample(image, lfr.Config())

    # the impulse's own pixel takes w9 in every phase
    assert preview[0, 2, 2].tolist() == [1160, 1160, 1160, 1160]
    # left neighbour: the impulse is window column 3, so px = 0 takes w10 and px = 1 takes w6
    assert preview[0, 2, 1].tolist() == [77, 592, 77, 592]
    # upper left neighbour: w12 = -64 is clamped to the window minimum 0, w7 twice, w5
    assert preview[0, 1, 1].tolist() == [0, 6, 6, 289]
    assert detail["rounded"][0, 1, 1, 0] == -64
    assert not preview[1:].any()


# mirroring
@pytest.mark.parametrize("size, expected", [
    (1, {-2: 0, -1: 0, 0: 0, 1: 0, 2: 0}),
    (2, {-2: 1, -1: 0, 0: 0, 1: 1, 2: 1, 3: 0}),
    (3, {-2: 1, -1: 0, 0: 0, 1: 1, 2: 2, 3: 2, 4: 1}),
])
def test_mirror_small_sizes(size, expected):
    assert {i: lfr.mirror(i, size) for i in expected} == expected


# smoothing
def test_smoothing_3x3_hand_example():
    p = blank(3, 3)
    p[0, 1, 1] = 1000
    p[1] = [[200, 400, 200], [400, 3000, 400], [200, 400, 200]]
    p[2] = [[0, -1000, 0], [-1000, -2000, -1000], [0, -1000, 0]]
    config = lfr.Config(inv=(256, 264, 512))
    out, detail = lfr.smooth(p, config)

    # X: 3428 * 1000 / 65536 = 52.31 -> a 52, d 948, g 948
    # Y: (3428 * 3000 + 13333 * 1600 + 2194 * 800) / 65536 = 509.22 -> a 509, d 2491,
    #    g = 2491 * 264 / 256 = 2568.84 -> 2569
    # B: (3428 * -2000 + 13333 * -4000) / 65536 = -918.40 -> a -918, d -1082, g 2164
    assert detail["a"][:, 1, 1].tolist() == [52, 509, -918]
    assert detail["d"][:, 1, 1].tolist() == [948, 2491, -1082]
    assert detail["g"][:, 1, 1].tolist() == [948, 2569, 2164]

    # gap 2569, k = 12288 - 4 * 2569 = 2012
    assert detail["gap"][1, 1] == 2569
    assert detail["k"][1, 1] == 2012

    # X: 2012 * 948 / 4096 = 465.67 -> 1000 - 466
    # Y: 2012 * 2491 / 4096 = 1223.61 -> 3000 - 1224
    # B: 2012 * -1082 / 4096 = -531.49 -> -2000 + 531
    assert out[:, 1, 1].tolist() == [534, 1776, -1469]

    border = np.ones((3, 3), dtype=bool)
    border[1, 1] = False
    assert (out[:, border] == p[:, border]).all()


@pytest.mark.parametrize("centre, expected, k", [
    # a = 2, d = 38 is below the gap floor: full average
    (40, 2, 4096),
    # a = 214, d = 3882 puts the gap past 3072: pixel kept
    (4096, 4096, 0),
])
def test_smoothing_regimes(centre, expected, k):
    p = blank(3, 3)
    p[:, 1, 1] = centre
    out, detail = lfr.smooth(p, lfr.Config())
    assert detail["k"][1, 1] == k
    assert out[:, 1, 1].tolist() == [expected] * 3


# with SKIP set the smoothing stage is the identity on every sample, as it is at an image edge
def test_skip_passes_every_sample():
    p = np.random.default_rng(8).integers(-3000, 3000, size=(3, 5, 7))
    p[:, 2, 3] = 40
    out, detail = lfr.smooth(p, lfr.Config(skip=1))
    assert (out == p).all()
    assert not detail["inner"].any()

    smoothed, _ = lfr.smooth(p, lfr.Config())
    assert smoothed[:, 2, 3].tolist() != [40, 40, 40]
    assert (smoothed[:, 1:-1, 1:-1] != p[:, 1:-1, 1:-1]).any(axis=(1, 2)).all()


def test_skip_frame_outputs():
    rng = np.random.default_rng(16)
    width, height = 261, 4
    maps = {key: rng.integers(0, 0x10000, size=1024).tolist() for key in lfr.groups(width, height)}
    # a staircase of two columns a level, which the smoothing rounds off everywhere
    rows, columns = np.mgrid[0:height, 0:width]
    q = np.stack([(columns + channel) // 2 + rows for channel in range(3)])
    config = lfr.Config.with_reciprocals((300, 500, 400), cfl=(0x0800, 0x3800))
    skipped = lfr.reconstruct(lfr.Frame(q, dataclasses.replace(config, skip=1), maps))
    smoothed = lfr.reconstruct(lfr.Frame(q, config, maps))

    # the dequantized samples with chroma from luma go out, the strip seam included
    assert (skipped.smoothed == skipped.cfl).all()
    assert (skipped.cfl == smoothed.cfl).all()
    assert (smoothed.smoothed[:, 1:-1, 255:257] != smoothed.cfl[:, 1:-1, 255:257]).all()
    assert skipped.stats["smoothed"] == 0

    preview, _ = lfr.upsample(skipped.cfl, config)
    assert (skipped.preview == preview).all()
    assert (skipped.tiles == smoothed.tiles).all()

    case = lfr.vectors("skip", lfr.Frame(q, dataclasses.replace(config, skip=1), maps))
    reference = lfr.vectors("smooth", lfr.Frame(q, config, maps))
    assert case.lf_in == reference.lf_in and case.tf_in == reference.tf_in
    assert [word >> 48 for word in case.lf_out] == [word >> 48 for word in reference.lf_out]
    pixel = 256 + 1
    assert case.lf_out[pixel] & ((1 << 48) - 1) == lfr.pack48(*skipped.cfl[:, 1, 1])


@pytest.mark.parametrize("height, width", [(2, 8), (8, 2), (1, 1), (5, 1)])
def test_smoothing_narrow_images_pass_through(height, width):
    p = np.random.default_rng(7).integers(-32768, 32768, size=(3, height, width))
    out, detail = lfr.smooth(p, lfr.Config())
    assert (out == p).all()
    assert not detail["inner"].any()


# float implementation of the format's operations
def float_smooth(p, inv):
    out = p.astype(np.float64)
    detail = np.zeros_like(out)
    if p.shape[1] < 3 or p.shape[2] < 3:
        return out, detail
    image = p.astype(np.float64)
    centre = image[:, 1:-1, 1:-1]
    side = image[:, :-2, 1:-1] + image[:, 2:, 1:-1] + image[:, 1:-1, :-2] + image[:, 1:-1, 2:]
    corner = image[:, :-2, :-2] + image[:, :-2, 2:] + image[:, 2:, :-2] + image[:, 2:, 2:]
    average = FORMAT_CENTRE * centre + FORMAT_SIDE * side + FORMAT_CORNER * corner
    steps = np.abs(centre - average) / 4096.0 * (np.array(inv, dtype=np.float64) / 256.0).reshape(3, 1, 1)
    gap = np.maximum(0.5, steps.max(axis=0))
    factor = np.maximum(0.0, 3.0 - 4.0 * gap)
    out[:, 1:-1, 1:-1] = centre + (average - centre) * factor
    detail[:, 1:-1, 1:-1] = centre - average
    return out, detail


def float_upsample(image, upw):
    weights = lfr.upsampler_kernel(upw).astype(np.float64) / 2048.0
    kernels = {
        0: weights, 1: np.flip(weights, axis=1), 2: np.flip(weights, axis=0), 3: np.flip(weights),
    }
    _, height, width = image.shape
    preview = np.zeros((3, height, width, 4))
    for channel in range(3):
        padded = np.pad(image[channel].astype(np.float64), 2, mode="symmetric")
        for r in range(height):
            for c in range(width):
                window = padded[r:r + 5, c:c + 5]
                for phase, kernel in kernels.items():
                    preview[channel, r, c, phase] = np.clip((kernel * window).sum(), window.min(), window.max())
    return preview


def random_frame(rng, height, width):
    # ramps quantized at the step give small gaps, steps between areas large ones
    rows, columns = np.mgrid[0:height, 0:width]
    q = np.zeros((3, height, width), dtype=np.int64)
    for channel in range(3):
        ramp = rng.uniform(-3, 3) * columns + rng.uniform(-3, 3) * rows + rng.uniform(-200, 200)
        q[channel] = np.round(ramp + rng.uniform(-0.5, 0.5, size=(height, width)))
        for _ in range(3):
            top, left = rng.integers(0, height), rng.integers(0, width)
            q[channel, top:top + height // 3, left:left + width // 3] += rng.integers(-300, 300)
    return q


def random_config(rng):
    dq = tuple(int(v) for v in rng.integers(40, 400, size=3))
    cfl = tuple(int(v) for v in rng.integers(-0x6000, 0x6000, size=2))
    upw = tuple(int(v) for v in np.clip(np.array(lfr.RESET_UPW) + rng.integers(-60, 61, size=15), -2048, 2047))
    return lfr.Config.with_reciprocals(dq, cfl=cfl, upw=upw)


def test_dequant_and_cfl_match_float():
    # each stage is exact up to its own rounding, so 0.5 LSB, and saturation is a clip
    rng = np.random.default_rng(11)
    for _ in range(20):
        config = lfr.Config(dq=tuple(int(v) for v in rng.integers(0, 0x10000, size=3)),
                            cfl=tuple(int(v) for v in rng.integers(-0x8000, 0x8000, size=2)))
        q = rng.integers(-32768, 32768, size=(3, 16, 16)) >> rng.integers(0, 16)
        s = lfr.dequant(q, config)
        s_float = np.clip(q * np.array(config.dq, dtype=np.float64).reshape(3, 1, 1) / 4.0, -32768, 32767)
        assert np.abs(s - s_float).max() <= 0.5

        p = lfr.chroma_from_luma(s, config)
        x, y, b = s.astype(np.float64)
        p_float = np.clip(np.stack([x + config.cfl[0] / 16384.0 * y, y, b + config.cfl[1] / 16384.0 * y]),
                          -32768, 32767)
        assert np.abs(p - p_float).max() <= 0.5


def test_smoothing_matches_float():
    # The average differs from the format's by its rounding (0.5 LSB) and by the weights'
    # own quantization, at most 4 (|side error| + |corner error|) times the largest step
    # from the centre to a neighbour (65535), about 2.9 LSB. That error moves each g by
    # v / 256 of itself plus 0.5 for its rounding, and k by four times the largest such
    # move. The bound is then 0.5 + the average error + the k error times |d| / 4096.
    weight_error = 4 * (abs(lfr.SIDE_WEIGHT / 65536 - FORMAT_SIDE) + abs(lfr.CORNER_WEIGHT / 65536 - FORMAT_CORNER))
    average_error = 0.5 + weight_error * 65535
    rng = np.random.default_rng(12)
    regimes = np.zeros(3, dtype=np.int64)
    for _ in range(20):
        config = random_config(rng)
        p = lfr.chroma_from_luma(lfr.dequant(random_frame(rng, 24, 24), config), config)
        out, detail = lfr.smooth(p, config)
        out_float, d_float = float_smooth(p, config.inv)

        k_error = 4 * (max(config.inv) / 256.0 * average_error + 0.5)
        bound = 0.5 + average_error + k_error * (np.abs(d_float) + average_error) / 4096.0
        assert (np.abs(out - out_float) <= bound).all()

        k = detail["k"][detail["inner"]]
        regimes += [(k == 4096).sum(), ((k > 0) & (k < 4096)).sum(), (k == 0).sum()]

    # every regime was compared
    assert (regimes > 0).all()


def test_upsample_matches_float():
    # the accumulator is exact, so the only difference is the final rounding
    rng = np.random.default_rng(13)
    for height, width in ((1, 1), (1, 7), (2, 2), (3, 3), (6, 9), (11, 4)):
        config = random_config(rng)
        image = rng.integers(-32768, 32768, size=(3, height, width))
        preview, _ = lfr.upsample(image, config)
        assert np.abs(preview - float_upsample(image, config.upw)).max() <= 0.5


@pytest.mark.parametrize("size", [1, 2, 3, 4, 9])
def test_mirror_matches_symmetric_padding(size):
    padded = np.pad(np.arange(size), 2, mode="symmetric")
    assert [lfr.mirror(i, size) for i in range(-2, size + 2)] == padded.tolist()


# strips and streams
@pytest.mark.parametrize("width, expected", [
    (257, [(0, 256, 0, 1), (256, 1, 3, 0)]),
    (258, [(0, 256, 0, 2), (256, 2, 3, 0)]),
    (259, [(0, 256, 0, 3), (256, 3, 3, 0)]),
    (513, [(0, 256, 0, 3), (256, 256, 3, 1), (512, 1, 3, 0)]),
])
def test_strip_cutting(width, expected):
    plan = lfr.strips(width)
    assert [(s.first, s.width, s.left, s.right) for s in plan] == expected

    height = 3
    frame = lfr.Frame(blank(height, width))
    beats = lfr.lf_in_beats(frame)
    assert len(beats) == height * sum(left + w + right for _, w, left, right in expected)

    position = 0
    for strip in plan:
        for row in range(height):
            row_beats = [beat >> 48 for beat in beats[position:position + strip.row_beats]]
            position += strip.row_beats
            for n, (flags, column) in enumerate(zip(row_beats, strip.columns)):
                wanted = 0
                wanted |= lfr.IN_ROW_FIRST if n == 0 else 0
                wanted |= lfr.IN_ROW_LAST if n == strip.row_beats - 1 else 0
                wanted |= lfr.IN_STRIP_FIRST if row == 0 else 0
                wanted |= lfr.IN_STRIP_LAST if row == height - 1 else 0
                wanted |= lfr.IN_FRAME_LAST if row == height - 1 and strip is plan[-1] else 0
                wanted |= lfr.IN_OVERLAP if n < strip.left or n >= strip.left + strip.width else 0
                wanted |= lfr.IN_IMG_LEFT if column == 0 else 0
                wanted |= lfr.IN_IMG_RIGHT if column == width - 1 else 0
                assert flags == wanted, (strip.index, row, column)
    assert position == len(beats)


def test_strip_rows_hand_example():
    # W = 258: strip 0 sends columns 0..257, strip 1 sends 253..257
    frame = lfr.Frame(blank(1, 258))
    flags = [beat >> 48 for beat in lfr.lf_in_beats(frame)]
    row = lfr.IN_STRIP_FIRST | lfr.IN_STRIP_LAST
    assert len(flags) == 258 + 5
    assert flags[0] == row | lfr.IN_ROW_FIRST | lfr.IN_IMG_LEFT
    assert flags[255] == row
    assert flags[256] == row | lfr.IN_OVERLAP
    assert flags[257] == row | lfr.IN_OVERLAP | lfr.IN_IMG_RIGHT | lfr.IN_ROW_LAST
    last = row | lfr.IN_FRAME_LAST
    assert flags[258:] == [last | lfr.IN_ROW_FIRST | lfr.IN_OVERLAP, last | lfr.IN_OVERLAP,
                           last | lfr.IN_OVERLAP, last, last | lfr.IN_IMG_RIGHT | lfr.IN_ROW_LAST]


def test_lf_in_data_layout():
    q = blank(1, 1)
    q[:, 0, 0] = [-1, 0x1234, -32768]
    beat = lfr.lf_in_beats(lfr.Frame(q))[0]
    assert beat & ((1 << 48) - 1) == 0x8000_1234_FFFF


def test_output_order_and_flags():
    rng = np.random.default_rng(14)
    frame = lfr.Frame(rng.integers(-50, 50, size=(3, 2, 258)), lfr.Config(),
                      {(0, 0): list(range(1024)), (1, 0): list(range(5000, 6024))})
    case = lfr.vectors("order", frame)
    assert len(case.lf_out) == 2 * 258
    assert len(case.pv_out) == 12 * len(case.lf_out)

    flags = [word >> 64 for word in case.lf_out]
    expected = [0] * len(flags)
    for start, width in ((0, 256), (512, 2)):
        for row in range(2):
            expected[start + row * width] |= lfr.OUT_ROW_FIRST
            expected[start + row * width + width - 1] |= lfr.OUT_ROW_LAST
        expected[start + 2 * width - 1] |= lfr.OUT_STRIP_LAST
    expected[-1] |= lfr.OUT_FRAME_LAST
    assert flags == expected

    # pixel order: strip 1 starts after both rows of strip 0, with its own map
    assert (case.lf_out[255] >> 48) & 0xFFFF == 31
    assert (case.lf_out[256] >> 48) & 0xFFFF == 0
    assert (case.lf_out[512] >> 48) & 0xFFFF == 5000
    assert case.lf_out[513] & 0xFFFF == case.result.smoothed[0, 0, 257] & 0xFFFF

    samples = case.pv_out
    assert [(w >> 18) & 3 for w in samples[:12]] == [0] * 4 + [1] * 4 + [2] * 4
    assert [(w >> 16) & 3 for w in samples[:12]] == [0, 1, 2, 3] * 3
    for pixel, pixel_flags in enumerate(flags):
        group = [w >> 20 for w in samples[12 * pixel:12 * pixel + 12]]
        assert group[0] == pixel_flags & lfr.OUT_ROW_FIRST
        assert group[1:11] == [0] * 10
        assert group[11] == pixel_flags & ~lfr.OUT_ROW_FIRST
    r, c = 1, 257
    pixel = 512 + 2 + 1
    assert [lfr.signed(w, 16) for w in samples[12 * pixel:12 * pixel + 12]] == \
        case.result.preview[:, r, c, :].reshape(-1).tolist()


def test_tile_lookup_and_map_order():
    assert lfr.tile_index(263, 5) == 0
    assert lfr.tile_index(17, 44) == 69
    assert lfr.tile_index(255, 255) == 1023

    width, height = 300, 260
    maps = {key: [key[0] << 14 | key[1] << 12 | tile for tile in range(1024)]
            for key in lfr.groups(width, height)}
    frame = lfr.Frame(blank(height, width), lfr.Config(), maps)
    tiles = lfr.tile_factors(frame)
    # strip 1, group 1, tile row 0, strip column 43
    assert tiles[259, 299] == 1 << 14 | 1 << 12 | 5
    # strip 0, group 0, tile row 31, strip column 255
    assert tiles[255, 255] == 1023

    beats = lfr.tf_in_beats(frame)
    assert lfr.groups(width, height) == [(0, 0), (0, 1), (1, 0), (1, 1)]
    assert len(beats) == 4 * 512
    assert beats[0] == 1 << 16 | 0
    assert beats[511] == 1023 << 16 | 1022
    assert beats[512] == (1 << 12 | 1) << 16 | 1 << 12
    assert beats[1024] == (1 << 14 | 1) << 16 | 1 << 14


# cases
def test_case_round_trip(tmp_path):
    rng = np.random.default_rng(15)
    width, height = 259, 9
    maps = {key: rng.integers(0, 0x10000, size=1024).tolist() for key in lfr.groups(width, height)}
    frame = lfr.Frame(rng.integers(-400, 400, size=(3, height, width)),
                      lfr.Config.with_reciprocals((100, 200, 150), skip=1), maps)
    lfr.write_case(lfr.vectors("trip", frame), tmp_path, "// test")

    back = lfr.frame_from_case(tmp_path)
    assert (back.q == frame.q).all()
    assert back.config == frame.config
    assert back.maps == maps
    assert lfr.main(["expect", str(tmp_path)]) == 0

    pv = (tmp_path / "pv_out.hex").read_text().splitlines()
    pv[100] = f"{int(pv[100], 16) ^ 1:06X}"
    (tmp_path / "pv_out.hex").write_text("\n".join(pv) + "\n")
    assert lfr.main(["expect", str(tmp_path)]) == 1


def test_cases_up_to_date(tmp_path):
    run = subprocess.run([sys.executable, str(MODEL_DIR / "gen_cases.py"), "--out", str(tmp_path), "--quiet"],
                         capture_output=True, text=True)
    assert run.returncode == 0, run.stderr

    fresh = sorted(p.relative_to(tmp_path) for p in tmp_path.rglob("*.hex"))
    committed = sorted(p.relative_to(CASES_DIR) for p in CASES_DIR.rglob("*.hex"))
    assert committed == fresh
    _, mismatch, errors = filecmp.cmpfiles(CASES_DIR, tmp_path, [str(p) for p in fresh], shallow=False)
    assert mismatch == [] and errors == []


def test_skip_case_coverage_fails_on_flat_content():
    case = gen_cases.Case("flat", 259, 3, 1, lfr.Config(skip=1), coverage=gen_cases.SEAM_COVERAGE)
    # one Y pixel off the seam, which chroma from luma also adds to B
    q = blank(3, 259)
    q[1, 1, 100] = 1
    flat = lfr.vectors("flat", lfr.Frame(q, case.config))
    assert gen_cases.missing_coverage(case, flat) == ["kept_x", "kept_seam"]


def test_case_files_start_with_generator_line():
    for path in sorted(CASES_DIR.rglob("*.hex")):
        with path.open() as handle:
            assert handle.readline().rstrip("\n") == "// generated by model/gen_cases.py, do not edit", path
