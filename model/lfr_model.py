#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

STRIP_WIDTH = 256
GROUP_ROWS = 256
TILE_PIXELS = 8
TILES_PER_ROW = 32
TILES_PER_GROUP = TILES_PER_ROW * TILES_PER_ROW
MAP_BEATS = TILES_PER_GROUP // 2
MAX_OVERLAP = 3

SIDE_WEIGHT = 13333
CORNER_WEIGHT = 2194
CENTRE_WEIGHT = 65536 - 4 * (SIDE_WEIGHT + CORNER_WEIGHT)
GAP_FLOOR = 2048
BLEND_BASE = 12288
G_LIMIT = 65535
SAMPLE_MIN = -32768
SAMPLE_MAX = 32767

RESET_DQ = (0x4000, 0x4000, 0x4000)
RESET_INV = (0x0100, 0x0100, 0x0100)
RESET_CFL = (0x0000, 0x4000)
RESET_UPW = (-35, -71, -82, -60, -13, 289, 592, 6, -33, 1160, 77, -41, -64, -24, -4)
RESET_SKIP = 0
CONFIG_WORDS = 24

# lf_in flags
IN_ROW_FIRST = 1 << 0
IN_ROW_LAST = 1 << 1
IN_STRIP_FIRST = 1 << 2
IN_STRIP_LAST = 1 << 3
IN_FRAME_LAST = 1 << 4
IN_OVERLAP = 1 << 5
IN_IMG_LEFT = 1 << 6
IN_IMG_RIGHT = 1 << 7

# lf_out and pv_out flags
OUT_ROW_FIRST = 1 << 0
OUT_ROW_LAST = 1 << 1
OUT_STRIP_LAST = 1 << 2
OUT_FRAME_LAST = 1 << 3

CHANNELS = ("X", "Y", "B")

HEX_DIGITS = {"meta": 8, "cfg": 4, "lf_in": 14, "tf_in": 8, "lf_out": 17, "pv_out": 6}


# arithmetic
def rnd(value, shift):
    half = 1 << (shift - 1)
    if isinstance(value, np.ndarray):
        magnitude = (np.abs(value) + half) >> shift
        return np.where(value < 0, -magnitude, magnitude)
    magnitude = (abs(value) + half) >> shift
    return -magnitude if value < 0 else magnitude


def sat16(value):
    if isinstance(value, np.ndarray):
        return np.clip(value, SAMPLE_MIN, SAMPLE_MAX)
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def mirror(index, size):
    while index < 0 or index >= size:
        index = -index - 1 if index < 0 else 2 * size - 1 - index
    return index


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def inverse_factor(dq):
    # reciprocal in Q8.8 of a Q2.14 factor, rounded to nearest
    if dq == 0:
        return 0xFFFF
    return min(0xFFFF, ((1 << 23) + dq) // (2 * dq))


# configuration
@dataclass(frozen=True)
class Config:
    dq: tuple = RESET_DQ
    inv: tuple = RESET_INV
    cfl: tuple = RESET_CFL
    upw: tuple = RESET_UPW
    skip: int = RESET_SKIP

    def __post_init__(self):
        object.__setattr__(self, "dq", tuple(int(v) for v in self.dq))
        object.__setattr__(self, "inv", tuple(int(v) for v in self.inv))
        object.__setattr__(self, "cfl", tuple(int(v) for v in self.cfl))
        object.__setattr__(self, "upw", tuple(int(v) for v in self.upw))
        object.__setattr__(self, "skip", int(self.skip))
        if len(self.dq) != 3 or len(self.inv) != 3 or len(self.cfl) != 2 or len(self.upw) != 15:
            raise ValueError("configuration needs 3 DQ, 3 INV, 2 CFL and 15 UPW values")
        if not all(0 <= v <= 0xFFFF for v in self.dq + self.inv):
            raise ValueError("DQ and INV are unsigned 16-bit")
        if not all(-32768 <= v <= 32767 for v in self.cfl):
            raise ValueError("CFL is signed 16-bit")
        if not all(-2048 <= v <= 2047 for v in self.upw):
            raise ValueError("UPW is signed 12-bit")
        if self.skip not in (0, 1):
            raise ValueError("SKIP is one bit")

    def registers(self):
        return [*self.dq, *self.inv, *(v & 0xFFFF for v in self.cfl), *(v & 0xFFF for v in self.upw), self.skip]

    @classmethod
    def from_registers(cls, words):
        words = list(words)
        if len(words) != CONFIG_WORDS:
            raise ValueError(f"expected {CONFIG_WORDS} configuration words, got {len(words)}")
        return cls(
            dq=tuple(w & 0xFFFF for w in words[0:3]),
            inv=tuple(w & 0xFFFF for w in words[3:6]),
            cfl=tuple(signed(w, 16) for w in words[6:8]),
            upw=tuple(signed(w, 12) for w in words[8:23]),
            skip=words[23] & 1,
        )

    @classmethod
    def with_reciprocals(cls, dq, **kwargs):
        return cls(dq=tuple(dq), inv=tuple(inverse_factor(f) for f in dq), **kwargs)


# strips and groups
@dataclass(frozen=True)
class Strip:
    index: int
    first: int
    width: int
    left: int
    right: int

    @property
    def columns(self):
        return range(self.first - self.left, self.first + self.width + self.right)

    @property
    def row_beats(self):
        return self.left + self.width + self.right


def strips(width):
    plan = []
    for index, first in enumerate(range(0, width, STRIP_WIDTH)):
        strip_width = min(STRIP_WIDTH, width - first)
        left = min(MAX_OVERLAP, first)
        right = min(MAX_OVERLAP, width - first - strip_width)
        plan.append(Strip(index, first, strip_width, left, right))
    return plan


def group_count(height):
    return -(-height // GROUP_ROWS)


def groups(width, height):
    return [(strip.index, group) for strip in strips(width) for group in range(group_count(height))]


def tile_index(row, strip_column):
    return TILES_PER_ROW * ((row % GROUP_ROWS) >> 3) + (strip_column >> 3)


def tile_in_image(strip, group, tile, height):
    tile_row, tile_column = divmod(tile, TILES_PER_ROW)
    return GROUP_ROWS * group + TILE_PIXELS * tile_row < height and TILE_PIXELS * tile_column < strip.width


# function
def dequant(q, config):
    factors = np.array(config.dq, dtype=np.int64).reshape(3, 1, 1)
    return sat16(rnd(q.astype(np.int64) * factors, 2))


def chroma_from_luma(samples, config):
    x, y, b = samples
    cx, cb = config.cfl
    return np.stack([sat16(x + rnd(cx * y, 14)), y, sat16(b + rnd(cb * y, 14))])


def smooth(image, config):
    _, height, width = image.shape
    out = image.copy()
    detail = {
        "inner": np.zeros((height, width), dtype=bool),
        "a": np.zeros_like(image),
        "d": np.zeros_like(image),
        "g": np.zeros_like(image),
        "g_raw": np.zeros_like(image),
        "gap": np.zeros((height, width), dtype=np.int64),
        "k": np.zeros((height, width), dtype=np.int64),
        "a_raw": np.zeros_like(image),
        "out_raw": np.zeros_like(image),
    }
    # a skipped frame passes every sample, as an image-edge pixel does
    if config.skip or height < 3 or width < 3:
        return out, detail

    centre = image[:, 1:-1, 1:-1]
    side = image[:, :-2, 1:-1] + image[:, 2:, 1:-1] + image[:, 1:-1, :-2] + image[:, 1:-1, 2:]
    corner = image[:, :-2, :-2] + image[:, :-2, 2:] + image[:, 2:, :-2] + image[:, 2:, 2:]
    a_raw = rnd(CENTRE_WEIGHT * centre + SIDE_WEIGHT * side + CORNER_WEIGHT * corner, 16)
    a = sat16(a_raw)
    d = centre - a

    inverse = np.array(config.inv, dtype=np.int64).reshape(3, 1, 1)
    g_raw = rnd(np.abs(d) * inverse, 8)
    g = np.minimum(G_LIMIT, g_raw)
    gap = np.maximum(GAP_FLOOR, g.max(axis=0))
    k = np.maximum(0, BLEND_BASE - 4 * gap)

    # the format blends as p + k (a - p), so k = 4096 gives the full average and k = 0
    # keeps the pixel; the written a + k d is that blend reversed
    out_raw = centre - rnd(k * d, 12)
    out[:, 1:-1, 1:-1] = sat16(out_raw)

    inner = (slice(None), slice(1, -1), slice(1, -1))
    detail["inner"][1:-1, 1:-1] = True
    detail["a"][inner] = a
    detail["a_raw"][inner] = a_raw
    detail["d"][inner] = d
    detail["g"][inner] = g
    detail["g_raw"][inner] = g_raw
    detail["gap"][1:-1, 1:-1] = gap
    detail["k"][1:-1, 1:-1] = k
    detail["out_raw"][inner] = out_raw
    return out, detail


def upsampler_kernel(upw):
    kernel = np.zeros((5, 5), dtype=np.int64)
    index = 0
    for i in range(5):
        for j in range(i, 5):
            kernel[i, j] = kernel[j, i] = upw[index]
            index += 1
    return kernel


def phase_kernel(kernel, py, px):
    out = np.zeros((5, 5), dtype=np.int64)
    for i in range(5):
        for j in range(5):
            out[i, j] = kernel[4 - i if py else i, 4 - j if px else j]
    return out


def upsample(image, config):
    _, height, width = image.shape
    rows = [mirror(r, height) for r in range(-2, height + 2)]
    columns = [mirror(c, width) for c in range(-2, width + 2)]
    padded = image[:, rows][:, :, columns]
    windows = np.stack([padded[:, i:i + height, j:j + width] for i in range(5) for j in range(5)])
    low = windows.min(axis=0)
    high = windows.max(axis=0)

    kernel = upsampler_kernel(config.upw)
    preview = np.zeros((3, height, width, 4), dtype=np.int64)
    rounded = np.zeros_like(preview)
    for py in range(2):
        for px in range(2):
            taps = phase_kernel(kernel, py, px).reshape(25, 1, 1, 1)
            acc = (taps * windows).sum(axis=0)
            phase = 2 * py + px
            rounded[..., phase] = rnd(acc, 11)
            preview[..., phase] = sat16(np.clip(rounded[..., phase], low, high))
    return preview, {"rounded": rounded, "low": low, "high": high}


def tile_factors(frame):
    table = np.zeros((frame.height, frame.width), dtype=np.int64)
    for strip in strips(frame.width):
        for row in range(frame.height):
            tile_map = frame.tile_map(strip.index, row // GROUP_ROWS)
            for column in range(strip.width):
                table[row, strip.first + column] = tile_map[tile_index(row, column)]
    return table


# frames
@dataclass
class Frame:
    q: np.ndarray
    config: Config = field(default_factory=Config)
    maps: dict = field(default_factory=dict)

    def __post_init__(self):
        self.q = np.asarray(self.q, dtype=np.int64)
        if self.q.ndim != 3 or self.q.shape[0] != 3 or 0 in self.q.shape:
            raise ValueError("coefficients must have shape (3, H, W) with H, W > 0")
        if self.q.min() < -32768 or self.q.max() > 32767:
            raise ValueError("coefficients are signed 16-bit")

    @property
    def height(self):
        return self.q.shape[1]

    @property
    def width(self):
        return self.q.shape[2]

    def tile_map(self, strip, group):
        # a group without a map reads as all-zero factors
        values = self.maps.get((strip, group))
        if values is None:
            return [0] * TILES_PER_GROUP
        values = [int(v) for v in values]
        if len(values) != TILES_PER_GROUP or not all(0 <= v <= 0xFFFF for v in values):
            raise ValueError(f"map of group {(strip, group)} needs {TILES_PER_GROUP} 16-bit tiles")
        return values


@dataclass
class Reconstruction:
    samples: np.ndarray
    cfl: np.ndarray
    smoothed: np.ndarray
    preview: np.ndarray
    tiles: np.ndarray
    smooth_detail: dict
    upsample_detail: dict
    stats: dict


def out_of_range(values):
    return int(((values > SAMPLE_MAX) | (values < SAMPLE_MIN)).sum())


def reconstruct(frame):
    config = frame.config
    products = rnd(frame.q * np.array(config.dq, dtype=np.int64).reshape(3, 1, 1), 2)
    samples = dequant(frame.q, config)
    cfl = chroma_from_luma(samples, config)
    smoothed, smooth_detail = smooth(cfl, config)
    preview, upsample_detail = upsample(smoothed, config)
    tiles = tile_factors(frame)

    x, y, b = samples
    cfl_raw = np.stack([x + rnd(config.cfl[0] * y, 14), b + rnd(config.cfl[1] * y, 14)])
    inner = smooth_detail["inner"]
    k = smooth_detail["k"][inner]
    rounded = upsample_detail["rounded"]
    low = upsample_detail["low"][..., None]
    high = upsample_detail["high"][..., None]
    stats = {
        "pixels": frame.height * frame.width,
        "dequant_sat_high": int((products > SAMPLE_MAX).sum()),
        "dequant_sat_low": int((products < SAMPLE_MIN).sum()),
        "cfl_sat_high": int((cfl_raw > SAMPLE_MAX).sum()),
        "cfl_sat_low": int((cfl_raw < SAMPLE_MIN).sum()),
        "smoothed": int(inner.sum()),
        "k_positive": int((k > 0).sum()),
        "k_full": int((k == BLEND_BASE - 4 * GAP_FLOOR).sum()),
        "k_zero": int((k == 0).sum()),
        "g_clamped": int((smooth_detail["g_raw"][:, inner] > G_LIMIT).sum()),
        "average_sat": out_of_range(smooth_detail["a_raw"][:, inner]),
        "smooth_sat": out_of_range(smooth_detail["out_raw"][:, inner]),
        "preview": int(preview.size),
        "preview_clamped": int(((rounded < low) | (rounded > high)).sum()),
        "preview_sat": out_of_range(np.clip(rounded, low, high)),
    }
    return Reconstruction(samples, cfl, smoothed, preview, tiles, smooth_detail, upsample_detail, stats)


# streams
def pack48(x, y, b):
    return (int(b) & 0xFFFF) << 32 | (int(y) & 0xFFFF) << 16 | (int(x) & 0xFFFF)


def lf_in_beats(frame):
    q = frame.q.tolist()
    plan = strips(frame.width)
    beats = []
    for strip in plan:
        columns = strip.columns
        for row in range(frame.height):
            row_flags = 0
            if row == 0:
                row_flags |= IN_STRIP_FIRST
            if row == frame.height - 1:
                row_flags |= IN_STRIP_LAST
                if strip is plan[-1]:
                    row_flags |= IN_FRAME_LAST
            for position, column in enumerate(columns):
                flags = row_flags
                if position == 0:
                    flags |= IN_ROW_FIRST
                if position == len(columns) - 1:
                    flags |= IN_ROW_LAST
                if not strip.first <= column < strip.first + strip.width:
                    flags |= IN_OVERLAP
                if column == 0:
                    flags |= IN_IMG_LEFT
                if column == frame.width - 1:
                    flags |= IN_IMG_RIGHT
                data = pack48(q[0][row][column], q[1][row][column], q[2][row][column])
                beats.append(flags << 48 | data)
    return beats


def tf_in_beats(frame):
    beats = []
    for strip, group in groups(frame.width, frame.height):
        tile_map = frame.tile_map(strip, group)
        beats.extend(tile_map[2 * n + 1] << 16 | tile_map[2 * n] for n in range(MAP_BEATS))
    return beats


def output_words(frame, result):
    smoothed = result.smoothed.tolist()
    preview = result.preview.tolist()
    tiles = result.tiles.tolist()
    plan = strips(frame.width)
    lf_out, pv_out = [], []
    for strip in plan:
        for row in range(frame.height):
            for column in range(strip.width):
                c = strip.first + column
                flags = 0
                if column == 0:
                    flags |= OUT_ROW_FIRST
                if column == strip.width - 1:
                    flags |= OUT_ROW_LAST
                    if row == frame.height - 1:
                        flags |= OUT_STRIP_LAST
                        if strip is plan[-1]:
                            flags |= OUT_FRAME_LAST
                data = pack48(smoothed[0][row][c], smoothed[1][row][c], smoothed[2][row][c])
                lf_out.append(flags << 64 | tiles[row][c] << 48 | data)

                # row_first goes on the pixel's first sample, the other flags on its last
                for channel in range(3):
                    for phase in range(4):
                        sample_flags = 0
                        if channel == 0 and phase == 0:
                            sample_flags |= flags & OUT_ROW_FIRST
                        if channel == 2 and phase == 3:
                            sample_flags |= flags & ~OUT_ROW_FIRST
                        sample = preview[channel][row][c][phase] & 0xFFFF
                        pv_out.append(sample_flags << 20 | channel << 18 | phase << 16 | sample)
    return lf_out, pv_out


@dataclass
class Vectors:
    name: str
    width: int
    height: int
    config: Config
    lf_in: list
    tf_in: list
    lf_out: list
    pv_out: list
    stats: dict
    result: Reconstruction = field(repr=False, default=None)

    def meta(self):
        return [len(self.lf_in), len(self.tf_in), len(self.lf_out), len(self.pv_out), self.width, self.height]

    def files(self):
        return {
            "meta": self.meta(),
            "cfg": self.config.registers(),
            "lf_in": self.lf_in,
            "tf_in": self.tf_in,
            "lf_out": self.lf_out,
            "pv_out": self.pv_out,
        }


def vectors(name, frame):
    result = reconstruct(frame)
    lf_out, pv_out = output_words(frame, result)
    return Vectors(name, frame.width, frame.height, frame.config, lf_in_beats(frame),
                   tf_in_beats(frame), lf_out, pv_out, result.stats, result)


def bench_vectors(cases):
    return [vectors(name, frame) for name, frame in cases]


# hex files
def write_hex(path, words, digits, header):
    lines = [header] + [f"{word:0{digits}X}" for word in words]
    Path(path).write_text("\n".join(lines) + "\n")


def write_case(case, directory, header):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    for stem, words in case.files().items():
        write_hex(directory / f"{stem}.hex", words, HEX_DIGITS[stem], header)


def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def frame_from_case(directory):
    directory = Path(directory)
    meta = read_hex(directory / "meta.hex")
    if len(meta) != 6:
        raise ValueError("meta.hex needs 6 words")
    lf_in_count, tf_in_count, _, _, width, height = meta
    config = Config.from_registers(read_hex(directory / "cfg.hex"))

    tf_in = read_hex(directory / "tf_in.hex")
    order = groups(width, height)
    if len(tf_in) != tf_in_count or tf_in_count != MAP_BEATS * len(order):
        raise ValueError(f"tf_in has {len(tf_in)} beats, meta says {tf_in_count}, "
                         f"the frame needs {MAP_BEATS * len(order)}")
    maps = {}
    for number, key in enumerate(order):
        beats = tf_in[number * MAP_BEATS:(number + 1) * MAP_BEATS]
        maps[key] = [half for beat in beats for half in (beat & 0xFFFF, beat >> 16)]

    lf_in = read_hex(directory / "lf_in.hex")
    if len(lf_in) != lf_in_count:
        raise ValueError(f"lf_in has {len(lf_in)} beats, meta says {lf_in_count}")
    q = np.zeros((3, height, width), dtype=np.int64)
    seen = np.zeros((height, width), dtype=bool)
    beat = 0
    for strip in strips(width):
        for row in range(height):
            for column in strip.columns:
                if beat >= len(lf_in):
                    raise ValueError("lf_in ends early")
                data = lf_in[beat] & ((1 << 48) - 1)
                values = [signed(data >> (16 * channel), 16) for channel in range(3)]
                if strip.first <= column < strip.first + strip.width:
                    q[:, row, column] = values
                    seen[row, column] = True
                beat += 1
    if not seen.all():
        raise ValueError("lf_in misses in-strip pixels")
    frame = Frame(q, config, maps)
    expected = lf_in_beats(frame)
    for number, (got, want) in enumerate(zip(lf_in, expected)):
        if got != want:
            raise ValueError(f"lf_in beat {number}: {got:014X}, a consistent stream has {want:014X}")
    return frame


# command line
def decode(kind, word):
    if kind == "lf_out":
        data = word & ((1 << 48) - 1)
        x, y, b = (signed(data >> (16 * n), 16) for n in range(3))
        return f"flags={word >> 64:X} tile={(word >> 48) & 0xFFFF:04X} x={x} y={y} b={b}"
    return (f"flags={word >> 20:X} chan={CHANNELS[(word >> 18) & 3]} phase={(word >> 16) & 3} "
            f"data={signed(word, 16)}")


def compare(kind, expected, actual, limit=10, out=sys.stdout):
    mismatches = 0
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            if mismatches < limit:
                print(f"{kind}[{index}] expected {decode(kind, want)}", file=out)
                print(f"{kind}[{index}]   actual {decode(kind, got)}", file=out)
            mismatches += 1
    if len(expected) != len(actual):
        print(f"{kind}: expected {len(expected)} words, actual {len(actual)}", file=out)
        mismatches += abs(len(expected) - len(actual))
    return mismatches


def command_expect(args):
    directory = Path(args.case)
    frame = frame_from_case(directory)
    result = reconstruct(frame)
    lf_out, pv_out = output_words(frame, result)
    if args.out:
        header = "// generated by model/lfr_model.py expect, do not edit"
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        write_hex(out / "lf_out.hex", lf_out, HEX_DIGITS["lf_out"], header)
        write_hex(out / "pv_out.hex", pv_out, HEX_DIGITS["pv_out"], header)
        return 0
    failures = 0
    for kind, words in (("lf_out", lf_out), ("pv_out", pv_out)):
        failures += compare(kind, words, read_hex(directory / f"{kind}.hex"), args.limit)
    print(f"{directory.name}: {'PASS' if failures == 0 else f'FAIL, {failures} mismatches'}")
    return 1 if failures else 0


def command_compare(args):
    failures = compare(args.kind, read_hex(args.expected), read_hex(args.actual), args.limit)
    print(f"{args.kind}: {'PASS' if failures == 0 else f'FAIL, {failures} mismatches'}")
    return 1 if failures else 0


def command_trace(args):
    frame = frame_from_case(args.case)
    row, column = args.row, args.column
    if not (0 <= row < frame.height and 0 <= column < frame.width):
        print(f"pixel ({row}, {column}) is outside the {frame.width} x {frame.height} image")
        return 1
    result = reconstruct(frame)
    detail = result.smooth_detail
    inner = detail["inner"][row, column]
    print(f"pixel ({row}, {column}) tile {result.tiles[row, column]:04X} "
          f"gap {detail['gap'][row, column] if inner else '-'} k {detail['k'][row, column] if inner else '-'}")
    for channel, name in enumerate(CHANNELS):
        fields = [f"q={frame.q[channel, row, column]}", f"s={result.samples[channel, row, column]}",
                  f"p={result.cfl[channel, row, column]}"]
        if inner:
            fields += [f"a={detail['a'][channel, row, column]}", f"d={detail['d'][channel, row, column]}",
                       f"g={detail['g'][channel, row, column]}"]
        fields.append(f"out={result.smoothed[channel, row, column]}")
        fields.append("preview=" + ",".join(str(v) for v in result.preview[channel, row, column]))
        fields.append(f"window=[{result.upsample_detail['low'][channel, row, column]}, "
                      f"{result.upsample_detail['high'][channel, row, column]}]")
        print(f"  {name}: " + " ".join(fields))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="rakaia-lfr bit-exact reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    expect = commands.add_parser("expect", help="recompute a case's outputs from its stimulus")
    expect.add_argument("case", help="case folder with meta, cfg, lf_in and tf_in")
    expect.add_argument("--out", help="write lf_out.hex and pv_out.hex here instead of comparing")
    expect.add_argument("--limit", type=int, default=10, help="mismatches to print")
    expect.set_defaults(run=command_expect)

    diff = commands.add_parser("compare", help="compare an output dump with the expected one")
    diff.add_argument("kind", choices=("lf_out", "pv_out"))
    diff.add_argument("expected")
    diff.add_argument("actual")
    diff.add_argument("--limit", type=int, default=10, help="mismatches to print")
    diff.set_defaults(run=command_compare)

    trace = commands.add_parser("trace", help="print the intermediate values of one LF pixel")
    trace.add_argument("case")
    trace.add_argument("row", type=int)
    trace.add_argument("column", type=int)
    trace.set_defaults(run=command_trace)

    args = parser.parse_args(argv)
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
