#!/usr/bin/env python3
"""Picture of a static drop map from signoff's ir/NET.voltage.csv, scaled to a power factor."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_points(path, supply):
    points = []
    with path.open() as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != COLUMNS:
            raise SystemExit(f"{path}:1: header {header} is not {COLUMNS}")
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                raise SystemExit(f"{path}:{line}: {len(fields)} fields, expected {len(COLUMNS)}")
            try:
                x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise SystemExit(f"{path}:{line}: unreadable number")
            points.append((x, y, abs(supply - voltage) if supply else voltage))
    if not points:
        raise SystemExit(f"{path}: no points")
    return points


def colour(fraction):
    # blue, green, yellow, red
    stops = [(0.0, (20, 40, 160)), (0.4, (30, 170, 90)), (0.7, (230, 210, 40)), (1.0, (210, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    path.write_bytes(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", type=Path, help="signoff's ir/VDD.voltage.csv or VSS.voltage.csv")
    parser.add_argument("--supply", type=float, default=0.7, help="rail voltage; 0 for a ground rail")
    parser.add_argument("--scale", type=float, default=1.25, help="power factor applied to the drop")
    parser.add_argument("--full-mv", type=float, required=True, help="drop at the top of the colour scale")
    parser.add_argument("--bin-um", type=float, default=1.0)
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    points = read_points(options.csv, options.supply)
    left = min(x for x, y, d in points)
    bottom = min(y for x, y, d in points)
    width = int((max(x for x, y, d in points) - left) / options.bin_um) + 1
    height = int((max(y for x, y, d in points) - bottom) / options.bin_um) + 1
    worst = {}
    for x, y, drop in points:
        key = (int((x - left) / options.bin_um), int((y - bottom) / options.bin_um))
        worst[key] = max(worst.get(key, 0.0), drop * options.scale * 1000.0)
    rows = []
    for row in range(height - 1, -1, -1):
        line = []
        for column in range(width):
            if (column, row) in worst:
                line.extend(colour(worst[(column, row)] / options.full_mv))
            else:
                line.extend((0, 0, 0))
        rows.append(line)
    write_png(options.out, width, height, rows)
    peak = max(worst.values())
    print(f"{options.csv}: {len(points)} points, worst {peak:.2f} mV at {options.scale} times power, "
          f"scale 0 to {options.full_mv} mV, {width} x {height} bins of {options.bin_um} um -> {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
