#!/usr/bin/env python3
"""Congestion map of a global route"""

import argparse
import csv
import struct
import sys
import zlib

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def colour(share):
    """Shade from dark blue (empty) through green and yellow to red (full or over)."""
    stops = [(0.0, (20, 30, 90)), (0.5, (40, 170, 60)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    share = max(0.0, min(share, 1.0))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(round(a + weight * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gcells", help="CSV of gcell capacity and usage by layer")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=3, help="pixels per gcell")
    args = parser.parse_args()

    # Read the gcells and their grid
    with open(args.gcells) as handle:
        cells = list(csv.DictReader(handle))
    xs = sorted({int(cell["x0"]) for cell in cells})
    ys = sorted({int(cell["y0"]) for cell in cells})
    column = {x: index for index, x in enumerate(xs)}
    row = {y: index for index, y in enumerate(ys)}
    width, height = len(xs) * args.scale, len(ys) * args.scale

    # Shade each gcell by the busier of its two directions, macros in grey
    pixels = bytearray(width * height * 3)
    worst = 0.0
    for cell in cells:
        if cell["blocked"] == "1":
            rgb = (110, 110, 110)
        else:
            shares = []
            for pair in (("Metal2", "Metal4"), ("Metal3", "Metal5")):
                capacity = sum(float(cell[f"{layer}_capacity"]) for layer in pair)
                usage = sum(float(cell[f"{layer}_usage"]) for layer in pair)
                shares.append(usage / capacity if capacity else 0.0)
            share = max(shares)
            worst = max(worst, share)
            rgb = colour(share)
        left = column[int(cell["x0"])] * args.scale
        top = (len(ys) - 1 - row[int(cell["y0"])]) * args.scale
        for dy in range(args.scale):
            start = ((top + dy) * width + left) * 3
            pixels[start:start + 3 * args.scale] = bytes(rgb) * args.scale
    write_png(args.png, width, height, pixels)
    print(f"congestion_map: {len(cells)} gcells, {len(xs)} x {len(ys)}, busiest direction at {100 * worst:.0f}%")
    print(f"congestion_map: wrote {args.png}, {width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
