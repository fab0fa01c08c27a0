#!/usr/bin/env python3
"""Draw a static IR drop map from sign-off's cell-pin voltages as a PNG."""

import argparse
import csv
import struct
import sys
import zlib

# COLOUR SCALES
# Blue at no drop, through green and yellow, to red at the scale's top
STOPS = [(0.0, (40, 60, 200)), (0.33, (40, 180, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
# Difference maps: blue where the drop fell, white where it held, red where it rose
CHANGE_STOPS = [(0.0, (40, 60, 200)), (0.5, (250, 250, 250)), (1.0, (220, 30, 30))]
NO_PIN = (235, 235, 235)


def colour(fraction, stops=STOPS):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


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


def read_drops(path, net, supply, columns, lines, step):
    """Worst drop in each pixel, in V, with the pin count and the peak."""
    worst = [[None] * columns for _ in range(lines)]
    count = 0
    peak = 0.0
    with open(path, newline="") as handle:
        for record in csv.DictReader(handle):
            volts = float(record["Voltage"])
            drop = (supply - volts) if net == "VDD" else volts
            x = int(float(record["X location"]) / step)
            y = int(float(record["Y location"]) / step)
            if not (0 <= x < columns and 0 <= y < lines):
                sys.exit(f"pin outside the die: {record}")
            if worst[y][x] is None or drop > worst[y][x]:
                worst[y][x] = drop
            peak = max(peak, drop)
            count += 1
    if count == 0:
        sys.exit(f"no pins read from {path}")

    # Rails lie on every other row, so a pixel line can fall between them;
    # such a pixel takes the nearer rail's figure.
    for y in range(lines):
        for x in range(columns):
            if worst[y][x] is None:
                near = [worst[y + d][x] for d in (-1, 1, -2, 2) if 0 <= y + d < lines and worst[y + d][x] is not None]
                if near:
                    worst[y][x] = near[0]
    return worst, count, peak


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off ir check")
    parser.add_argument("--net", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--supply", type=float, default=0.7, help="rail voltage in V")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), required=True, help="um")
    parser.add_argument("--scale-mv", type=float, required=True,
                        help="drop at the top of the colour scale; with --base, the change at either end")
    parser.add_argument("--base", help="NET.voltage.csv of an earlier run, to draw the change in drop from it")
    parser.add_argument("--bin", type=float, default=0.5, help="um per pixel")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    columns = int(args.die[0] / args.bin) + 1
    lines = int(args.die[1] / args.bin) + 1
    worst, count, peak = read_drops(args.voltages, args.net, args.supply, columns, lines, args.bin)
    if args.base:
        base, base_count, base_peak = read_drops(args.base, args.net, args.supply, columns, lines, args.bin)

    # North up: the image's first line is the die's top edge.
    rows = []
    for y in reversed(range(lines)):
        pixels = []
        for x in range(columns):
            drop = worst[y][x]
            if drop is None or (args.base and base[y][x] is None):
                pixels.extend(NO_PIN)
            elif args.base:
                change = 1000.0 * (drop - base[y][x])
                pixels.extend(colour(0.5 + change / (2.0 * args.scale_mv), CHANGE_STOPS))
            else:
                pixels.extend(colour(1000.0 * drop / args.scale_mv))
        rows.append(pixels)
    write_png(args.output, columns, lines, rows)
    if not args.base:
        print(f"{args.net}: {count} pins, worst drop {1000.0 * peak:.2f} mV "
              f"({100.0 * peak / args.supply:.2f}% of {args.supply} V), scale 0 to {args.scale_mv} mV, {args.output}")
        return

    # Largest changes, over pixels that hold pins in both runs
    changes = [(1000.0 * (worst[y][x] - base[y][x]), x, y) for y in range(lines) for x in range(columns)
               if worst[y][x] is not None and base[y][x] is not None]
    if not changes:
        sys.exit("the two runs share no pixel with pins")
    print(f"{args.net}: {count} pins, worst drop {1000.0 * peak:.2f} mV against {1000.0 * base_peak:.2f} mV "
          f"on {base_count} pins of the base, change in the worst {1000.0 * (peak - base_peak):+.2f} mV, "
          f"scale -{args.scale_mv} to +{args.scale_mv} mV, {args.output}")
    for label, (change, x, y) in (("largest rise", max(changes)), ("largest fall", min(changes))):
        print(f"{label} {change:+.2f} mV at ({x * args.bin:.1f}, {y * args.bin:.1f}) um")


if __name__ == "__main__":
    main()
