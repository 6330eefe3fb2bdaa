#!/usr/bin/env python3
"""Static IR drop map as a PNG, from the voltage CSV of sign-off's ir check or of the estimate.

usage: ir_picture.py VOLTAGE_CSV NET SUPPLY_V OUT.png [--scale-mv MV]

Each pixel is a 2 um square of the die and shows the worst drop of the supply
pins in it, from dark blue (no drop) through green and yellow to red (the
scale's top, by default the worst drop found). Squares with no pin stay white.
The worst drop and the scale are printed. Written with the standard library
only (zlib), since the machine has no imaging package.
"""
import argparse
import csv
import struct
import sys
import zlib

PITCH_UM = 2.0
ZOOM = 2


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0.0, (20, 30, 140)), (0.25, (0, 160, 220)), (0.5, (40, 180, 60)),
             (0.75, (240, 220, 0)), (1.0, (220, 20, 20))]
    fraction = min(1.0, max(0.0, fraction))
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("net", choices=["VDD", "VSS"])
    parser.add_argument("supply", type=float)
    parser.add_argument("out")
    parser.add_argument("--scale-mv", type=float, default=None)
    args = parser.parse_args()

    worst = {}
    top = (0.0, 0.0, 0.0)
    width_um = height_um = 0.0
    count = 0
    with open(args.csv) as stream:
        for row in csv.DictReader(stream):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = 1000.0 * (args.supply - volts if args.net == "VDD" else volts)
            key = (int(x / PITCH_UM), int(y / PITCH_UM))
            if drop > worst.get(key, -1.0):
                worst[key] = drop
            if drop > top[0]:
                top = (drop, x, y)
            width_um = max(width_um, x)
            height_um = max(height_um, y)
            count += 1
    if count == 0:
        sys.exit(f"ir_picture: no voltages in {args.csv}")

    scale = args.scale_mv if args.scale_mv else top[0]
    columns = int(width_um / PITCH_UM) + 1
    lines = int(height_um / PITCH_UM) + 1
    rows = []
    for line in reversed(range(lines)):
        pixels = []
        for column in range(columns):
            drop = worst.get((column, line))
            pixel = (255, 255, 255) if drop is None else colour(drop / scale)
            pixels.extend(pixel * ZOOM)
        rows.extend([pixels] * ZOOM)
    write_png(args.out, columns * ZOOM, lines * ZOOM, rows)
    print(f"ir_picture: {args.net} {count} pins, worst {top[0]:.2f} mV at "
          f"({top[1]:.1f}, {top[2]:.1f}) um, scale 0 to {scale:.2f} mV, "
          f"{columns * ZOOM} x {lines * ZOOM} px: {args.out}")


if __name__ == "__main__":
    main()
