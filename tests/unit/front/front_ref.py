#!/usr/bin/env python3
"""Stimulus and expected stream for the front-end unit testbenches. The expected
values are computed here from the specified function, independently of the RTL
and of the project model."""

import argparse
import random


def rnd(value, shift):
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return magnitude if value >= 0 else -magnitude


def sat16(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def dequant(q, factor):
    return sat16(rnd(q * factor, 2))


def chroma(s, y, factor):
    return sat16(s + rnd(signed16(factor) * y, 14))


def smooth(planes, inv, width, height):
    out = [[row[:] for row in plane] for plane in planes]
    for r in range(1, height - 1):
        for c in range(1, width - 1):
            difference = []
            gaps = [2048]
            p_centre = [planes[ch][r][c] for ch in range(3)]
            for ch in range(3):
                p = planes[ch]
                side = p[r - 1][c] + p[r + 1][c] + p[r][c - 1] + p[r][c + 1]
                corner = p[r - 1][c - 1] + p[r - 1][c + 1] + p[r + 1][c - 1] + p[r + 1][c + 1]
                a = sat16(rnd(3428 * p[r][c] + 13333 * side + 2194 * corner, 16))
                d = p[r][c] - a
                gaps.append(min(65535, rnd(abs(d) * inv[ch], 8)))
                difference.append(d)
            k = max(0, 12288 - 4 * max(gaps))
            for ch in range(3):
                out[ch][r][c] = sat16(p_centre[ch] - rnd(k * difference[ch], 12))
    return out


class Frame:
    def __init__(self, rng, width, height, style):
        self.width = width
        self.height = height
        self.dq = [self.pick_dq(rng, style) for _ in range(3)]
        self.inv = [self.pick_inv(rng, style) for _ in range(3)]
        self.cfl = [rng.choice([0, 0x4000, rng.randrange(0x10000)]) for _ in range(2)]
        if style == "extreme":
            self.cfl = [rng.choice([0x7FFF, 0x8000, 0x4000, 0xC000]) for _ in range(2)]
        self.q = [[[0] * width for _ in range(height)] for _ in range(3)]
        # smooth images aim at samples around a ramp, so that every blend factor occurs
        base = [rng.randrange(-12000, 12000) for _ in range(3)]
        slope = [(rng.randrange(-400, 400), rng.randrange(-400, 400)) for _ in range(3)]
        noise = rng.choice([300, 1500, 3000, 6000])
        for ch in range(3):
            for r in range(height):
                for c in range(width):
                    if style == "random" or (style == "mixed" and rng.random() < 0.1):
                        v = rng.randrange(-32768, 32768)
                    elif style == "extreme":
                        v = rng.choice([-32768, 32767, rng.randrange(-32768, 32768)])
                    else:
                        target = base[ch] + slope[ch][0] * r + slope[ch][1] * c + rng.randrange(-noise, noise + 1)
                        v = round(4 * target / max(1, self.dq[ch]))
                    self.q[ch][r][c] = max(-32768, min(32767, v))
        self.strips = (width + 255) // 256
        self.groups = (height + 255) // 256
        self.maps = {}
        for k in range(self.strips):
            for g in range(self.groups):
                self.maps[(k, g)] = [rng.randrange(0x10000) for _ in range(1024)]

    @classmethod
    def from_case(cls, directory):
        def words(name):
            lines = open("%s/%s.hex" % (directory, name)).read().splitlines()
            return [int(text.split("//")[0], 16) for text in lines if text.split("//")[0].strip()]

        meta = words("meta")
        cfg = words("cfg")
        frame = cls.__new__(cls)
        frame.width, frame.height = meta[4], meta[5]
        frame.dq = cfg[0:3]
        frame.inv = cfg[3:6]
        frame.cfl = cfg[6:8]
        frame.strips = (frame.width + 255) // 256
        frame.groups = (frame.height + 255) // 256
        frame.q = [[[0] * frame.width for _ in range(frame.height)] for _ in range(3)]
        beats = iter(words("lf_in"))
        for k in range(frame.strips):
            w, left, right = frame.strip_shape(k)
            for r in range(frame.height):
                for c in range(-left, w + right):
                    beat = next(beats)
                    for ch in range(3):
                        frame.q[ch][r][256 * k + c] = signed16(beat >> (16 * ch))
        tf = words("tf_in")
        frame.maps = {}
        for n, key in enumerate((k, g) for k in range(frame.strips) for g in range(frame.groups)):
            beats = tf[512 * n:512 * (n + 1)]
            frame.maps[key] = [half for beat in beats for half in (beat & 0xFFFF, beat >> 16)]
        return frame

    @staticmethod
    def pick_dq(rng, style):
        if style == "extreme":
            return rng.choice([0xFFFF, 0xC000, rng.randrange(0x10000)])
        return rng.choice([0x4000, rng.randrange(0x1000, 0x8000), rng.randrange(0x10000)])

    @staticmethod
    def pick_inv(rng, style):
        if style == "extreme":
            return rng.choice([0xFFFF, 0, rng.randrange(0x10000)])
        return rng.choice([0x100, rng.randrange(0x20, 0x400), rng.randrange(0x10000)])

    def samples(self):
        s = [[[dequant(self.q[ch][r][c], self.dq[ch]) for c in range(self.width)]
              for r in range(self.height)] for ch in range(3)]
        x = [[chroma(s[0][r][c], s[1][r][c], self.cfl[0]) for c in range(self.width)]
             for r in range(self.height)]
        b = [[chroma(s[2][r][c], s[1][r][c], self.cfl[1]) for c in range(self.width)]
             for r in range(self.height)]
        return [x, s[1], b]

    def strip_shape(self, k):
        w = min(256, self.width - 256 * k)
        left = 0 if k == 0 else 3
        right = min(3, self.width - 256 * k - w)
        return w, left, right


def pack(values):
    word = 0
    for i, v in enumerate(values):
        word |= (v & 0xFFFF) << (16 * i)
    return word


def build(frames):
    lines = []
    lf_count = 0
    load_count = 0
    group_lines = []
    for frame in frames:
        smoothed = smooth(frame.samples(), frame.inv, frame.width, frame.height)
        width, height = frame.width, frame.height
        lf = []
        tf = []
        st = []
        for k in range(frame.strips):
            w, left, right = frame.strip_shape(k)
            last_strip = k == frame.strips - 1
            for g in range(frame.groups):
                for n in range(512):
                    tf.append(frame.maps[(k, g)][2 * n] | (frame.maps[(k, g)][2 * n + 1] << 16))
            # lf_in beats, one group at a time
            group_start = None
            for r in range(height):
                if r % 256 == 0:
                    group_start = lf_count + len(lf)
                for c in range(-left, w + right):
                    x = 256 * k + c
                    flags = 0
                    flags |= (c == -left) << 0
                    flags |= (c == w + right - 1) << 1
                    flags |= (r == 0) << 2
                    flags |= (r == height - 1) << 3
                    flags |= (last_strip and r == height - 1) << 4
                    flags |= (c < 0 or c >= w) << 5
                    flags |= (x == 0) << 6
                    flags |= (x == width - 1) << 7
                    lf.append((pack([frame.q[ch][r][x] for ch in range(3)]), flags))
                if r % 256 == 255 or r == height - 1:
                    # tile loads of this group up to its last tile row
                    g = r // 256
                    last_tile_row = (r % 256) >> 3
                    load_count += last_tile_row + 1
                    group_lines.append("group %d %d %d" % (group_start, lf_count + len(lf), load_count))
            # stream
            first = max(-2, -left)
            last = min(w + 1, w + right - 1)
            for s in range(height + 2):
                for c in range(first, last + 1):
                    x = 256 * k + c
                    is_lf = 0 <= c < w and s < height
                    flags = 0
                    flags |= is_lf << 0
                    flags |= (c == first) << 1
                    flags |= (c == last) << 2
                    flags |= (x == 0) << 3
                    flags |= (x == width - 1) << 4
                    flags |= (s >= height) << 5
                    flags |= (s == 0) << 6
                    flags |= (s == height + 1) << 7
                    flags |= (s == height + 1 and last_strip) << 8
                    data = 0
                    tile = 0
                    lf_flags = 0
                    if s < height:
                        data = pack([smoothed[ch][s][x] for ch in range(3)])
                    if is_lf:
                        tile = frame.maps[(k, s >> 8)][32 * ((s % 256) >> 3) + (c >> 3)]
                        row_last = c == w - 1
                        strip_last = row_last and s == height - 1
                        lf_flags = (c == 0) | (row_last << 1) | (strip_last << 2) | ((strip_last and last_strip) << 3)
                    st.append((data, tile, flags, lf_flags))
        lf_count += len(lf)
        lines.append("frame %d %d %d %d %d %d %d %d %d %d %d" % (
            *frame.dq, *frame.inv, *frame.cfl, len(lf), len(tf), len(st)))
        lines += ["lf %012x %02x" % beat for beat in lf]
        lines += ["tf %08x" % beat for beat in tf]
        lines += ["st %012x %04x %03x %x" % entry for entry in st]
    lines += group_lines
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frame", action="append", required=True,
                        help="WIDTHxHEIGHT:STYLE or case:DIRECTORY, one per frame")
    parser.add_argument("--out", required=True)
    parser.add_argument("--hex", help="also write memory files of a single frame for the Icarus bench")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    frames = []
    for spec in args.frame:
        size, _, style = spec.partition(":")
        if size == "case":
            frames.append(Frame.from_case(style))
            continue
        width, height = (int(v) for v in size.split("x"))
        frames.append(Frame(rng, width, height, style or "mixed"))
    lines = build(frames)
    with open(args.out, "w") as f:
        f.write("\n".join(lines) + "\n")
    if args.hex:
        write_hex(lines, args.hex)


def write_hex(lines, directory):
    fields = [line.split() for line in lines]
    frame = [f for f in fields if f[0] == "frame"]
    if len(frame) != 1:
        raise SystemExit("the Icarus bench takes one frame")
    files = {
        "cfg": ["%04x" % int(v) for v in frame[0][1:9]],
        "lf": [f[2] + f[1] for f in fields if f[0] == "lf"],
        "tf": [f[1] for f in fields if f[0] == "tf"],
        "st": ["%020x" % (int(f[4], 16) << 73 | int(f[3], 16) << 64 | int(f[2], 16) << 48 | int(f[1], 16))
               for f in fields if f[0] == "st"],
    }
    for name, words in files.items():
        with open("%s/%s.hex" % (directory, name), "w") as f:
            f.write("\n".join(words) + "\n")
    with open("%s/sizes.txt" % directory, "w") as f:
        f.write("%d %d %d\n" % (len(files["lf"]), len(files["tf"]), len(files["st"])))


if __name__ == "__main__":
    main()
