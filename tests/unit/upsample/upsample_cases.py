#!/usr/bin/env python3
"""Stream entries and expected transfers for the upsampler unit testbench.

The preview is computed over the whole image with the 2x preview upsampler
function of the design plan, apart from strips, stream order and schedule.
"""
import argparse
import random

RESET_UPW = (-35, -71, -82, -60, -13, 289, 592, 6, -33, 1160, 77, -41, -64, -24, -4)


def mirror(index, size):
    while index < 0 or index >= size:
        index = -index - 1 if index < 0 else 2 * size - 1 - index
    return index


def rnd(value, shift):
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def sat16(value):
    return max(-32768, min(32767, value))


def kernel(upw):
    matrix = [[0] * 5 for _ in range(5)]
    index = 0
    for i in range(5):
        for j in range(i, 5):
            matrix[i][j] = matrix[j][i] = upw[index]
            index += 1
    return matrix


def preview(image, width, height, upw):
    """preview[c][r][col] is the list of four phases of LF pixel (r, col)."""
    base = kernel(upw)
    result = []
    for plane in image:
        rows = []
        for r in range(height):
            row = []
            for col in range(width):
                window = [[plane[mirror(r - 2 + i, height)][mirror(col - 2 + j, width)]
                           for j in range(5)] for i in range(5)]
                low = min(min(line) for line in window)
                high = max(max(line) for line in window)
                phases = []
                for py in range(2):
                    for px in range(2):
                        acc = sum(base[4 - i if py else i][4 - j if px else j] * window[i][j]
                                  for i in range(5) for j in range(5))
                        phases.append(sat16(min(max(rnd(acc, 11), low), high)))
                row.append(phases)
            rows.append(row)
        result.append(rows)
    return result


def sample(rng, style):
    if style == "extreme":
        return rng.choice((-32768, 32767, rng.randint(-32768, 32767)))
    return rng.randint(-32768, 32767)


def frame(rng, width, height, upw, style, last):
    image = [[[sample(rng, style) for _ in range(width)] for _ in range(height)] for _ in range(3)]
    expected = preview(image, width, height, upw)
    stream = []
    lf_out = []
    pv_out = []
    strip_count = (width + 255) // 256
    for strip in range(strip_count):
        first = 256 * strip
        w = min(256, width - first)
        left = 2 if strip > 0 else 0
        right = min(2, width - first - w)
        frame_end = last and strip == strip_count - 1
        for s in range(height + 2):
            columns = list(range(-left, w + right))
            for n, x in enumerate(columns):
                image_column = first + x
                data_row = s < height
                in_strip = 0 <= x < w
                lf = data_row and in_strip
                values = [image[c][s][image_column] if data_row else 0 for c in range(3)]
                data = 0
                for c in range(3):
                    data |= (values[c] & 0xFFFF) << (16 * c)
                tile = rng.randint(0, 0xFFFF)
                flags = (int(lf)
                         | int(n == 0) << 1
                         | int(n == len(columns) - 1) << 2
                         | int(image_column == 0) << 3
                         | int(image_column == width - 1) << 4
                         | int(not data_row) << 5
                         | int(s == 0) << 6
                         | int(s == height + 1) << 7
                         | int(s == height + 1 and frame_end) << 8)
                if lf:
                    pixel_last = s == height - 1 and x == w - 1
                    lf_flags = (int(x == 0)
                                | int(x == w - 1) << 1
                                | int(pixel_last) << 2
                                | int(pixel_last and frame_end) << 3)
                    lf_out.append((data, tile, lf_flags, strip, s, x))
                else:
                    lf_flags = rng.randint(0, 15)
                stream.append((data, tile, flags, lf_flags))
        for r in range(height):
            for x in range(w):
                for c in range(3):
                    for p in range(4):
                        out_flags = 0
                        if c == 0 and p == 0 and x == 0:
                            out_flags |= 1
                        if c == 2 and p == 3 and x == w - 1:
                            out_flags |= 2
                            if r == height - 1:
                                out_flags |= 4
                                if frame_end:
                                    out_flags |= 8
                        value = expected[c][r][first + x][p]
                        pv_out.append((value & 0xFFFF, c, p, out_flags, strip, r, x, w, height))
    return stream, lf_out, pv_out


def upw_word(upw):
    word = 0
    for k, weight in enumerate(upw):
        word |= (weight & 0xFFF) << (12 * k)
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="file prefix")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", required=True,
                        help="comma-separated WxH[:style], style default|random|extreme")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    specs = args.frames.split(",")
    with open(args.out + ".stream", "w") as stream_file, \
            open(args.out + ".lf", "w") as lf_file, \
            open(args.out + ".pv", "w") as pv_file:
        for number, spec in enumerate(specs):
            size, _, style = spec.partition(":")
            width, height = (int(v) for v in size.split("x"))
            if style == "extreme":
                upw = tuple(rng.choice((-2048, 2047, -1, rng.randint(-2048, 2047))) for _ in range(15))
            elif style == "random":
                upw = tuple(rng.randint(-2048, 2047) for _ in range(15))
            else:
                upw = RESET_UPW
            stream, lf_out, pv_out = frame(rng, width, height, upw, style, True)
            stream_file.write(f"F {upw_word(upw):045x} {len(stream)} {len(lf_out)} {len(pv_out)}\n")
            for data, tile, flags, lf_flags in stream:
                stream_file.write(f"S {data:012x} {tile:04x} {flags:03x} {lf_flags:x}\n")
            lf_file.write(f"F {number}\n")
            for data, tile, flags, strip, row, col in lf_out:
                lf_file.write(f"L {data:012x} {tile:04x} {flags:x} {strip} {row} {col}\n")
            pv_file.write(f"F {number}\n")
            for value, c, p, flags, strip, row, col, w, height in pv_out:
                pv_file.write(f"P {value:04x} {c} {p} {flags:x} {strip} {row} {col} {w} {height}\n")


if __name__ == "__main__":
    main()
