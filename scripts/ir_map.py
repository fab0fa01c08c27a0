#!/usr/bin/env python3
"""Draw a static IR drop map from sign-off's cell-pin voltages as a PNG."""

import argparse
import csv
import struct
import sys
import zlib

# COLOUR SCALE
# Blue at no drop, through green and yellow, to red at the scale's top
STOPS = [(0.0, (40, 60, 200)), (0.33, (40, 180, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off ir check")
    parser.add_argument("--net", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--supply", type=float, default=0.7, help="rail voltage in V")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), required=True, help="um")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop at the top of the colour scale")
    parser.add_argument("--bin", type=float, default=0.5, help="um per pixel")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    columns = int(args.die[0] / args.bin) + 1
    lines = int(args.die[1] / args.bin) + 1
    worst = [[None] * columns for _ in range(lines)]
    count = 0
    peak = 0.0
    with open(args.voltages, newline="") as handle:
        for record in csv.DictReader(handle):
            volts = float(record["Voltage"])
            drop = (args.supply - volts) if args.net == "VDD" else volts
            x = int(float(record["X location"]) / args.bin)
            y = int(float(record["Y location"]) / args.bin)
            if not (0 <= x < columns and 0 <= y < lines):
                sys.exit(f"pin outside the die: {record}")
            if worst[y][x] is None or drop > worst[y][x]:
                worst[y][x] = drop
            peak = max(peak, drop)
            count += 1
    if count == 0:
        sys.exit(f"no pins read from {args.voltages}")

    # Rails lie on every other row, so a pixel line can fall between them;
    # such a pixel takes the nearer rail's figure.
    for y in range(lines):
        for x in range(columns):
            if worst[y][x] is None:
                near = [worst[y + d][x] for d in (-1, 1, -2, 2) if 0 <= y + d < lines and worst[y + d][x] is not None]
                if near:
                    worst[y][x] = near[0]

    # North up: the image's first line is the die's top edge.
    rows = []
    for y in reversed(range(lines)):
        pixels = []
        for x in range(columns):
            drop = worst[y][x]
            pixels.extend((235, 235, 235) if drop is None else colour(1000.0 * drop / args.scale_mv))
        rows.append(pixels)
    write_png(args.output, columns, lines, rows)
    print(f"{args.net}: {count} pins, worst drop {1000.0 * peak:.2f} mV "
          f"({100.0 * peak / args.supply:.2f}% of {args.supply} V), scale 0 to {args.scale_mv} mV, {args.output}")


if __name__ == "__main__":
    main()
