#!/usr/bin/env python3
"""Picture of a static drop map from signoff's ir/NET.voltage.csv, scaled to a power factor."""

import argparse
import csv
import math
import struct
import sys
import zlib
from pathlib import Path

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
EMPTY = (215, 215, 215)
INK = (0, 0, 0)
PAPER = (255, 255, 255)

# 5 x 7 glyphs, rows from the top
GLYPHS = {
    " ": "..... ..... ..... ..... ..... ..... .....",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... .##.. ..#.. .#...",
    "-": "..... ..... ..... ##### ..... ..... .....",
    "+": "..... ..#.. ..#.. ##### ..#.. ..#.. .....",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    ":": "..... .##.. .##.. ..... .##.. .##.. .....",
    "_": "..... ..... ..... ..... ..... ..... #####",
    "/": "..... ....# ...#. ..#.. .#... #.... .....",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##",
    "=": "..... ..... ##### ..... ##### ..... .....",
    "A": ".###. #...# #...# ##### #...# #...# #...#",
    "B": "####. #...# #...# ####. #...# #...# ####.",
    "C": ".###. #...# #.... #.... #.... #...# .###.",
    "D": "###.. #..#. #...# #...# #...# #..#. ###..",
    "E": "##### #.... #.... ####. #.... #.... #####",
    "F": "##### #.... #.... ####. #.... #.... #....",
    "G": ".###. #...# #.... #.### #...# #...# .####",
    "H": "#...# #...# #...# ##### #...# #...# #...#",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "J": "..### ...#. ...#. ...#. ...#. #..#. .##..",
    "K": "#...# #..#. #.#.. ##... #.#.. #..#. #...#",
    "L": "#.... #.... #.... #.... #.... #.... #####",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#",
    "N": "#...# #...# ##..# #.#.# #..## #...# #...#",
    "O": ".###. #...# #...# #...# #...# #...# .###.",
    "P": "####. #...# #...# ####. #.... #.... #....",
    "Q": ".###. #...# #...# #...# #.#.# #..#. .##.#",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "U": "#...# #...# #...# #...# #...# #...# .###.",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.",
    "X": "#...# #...# .#.#. ..#.. .#.#. #...# #...#",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..",
    "Z": "##### ....# ...#. ..#.. .#... #.... #####",
    "a": "..... ..... .###. ....# .#### #...# .####",
    "b": "#.... #.... #.##. ##..# #...# #...# ####.",
    "c": "..... ..... .###. #.... #.... #...# .###.",
    "d": "....# ....# .##.# #..## #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... .#### #...# #...# .#### ....# .###.",
    "h": "#.... #.... #.##. ##..# #...# #...# #...#",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "j": "...#. ..... ..##. ...#. ...#. #..#. .##..",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# ####. #.... #....",
    "q": "..... ..... .##.# #..## .#### ....# ....#",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .###. #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "v": "..... ..... #...# #...# #...# .#.#. ..#..",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "y": "..... ..... #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... #####",
}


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


def write_png(path, width, height, rows, notes=()):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    for key, text in notes:
        png += chunk(b"tEXt", key.encode("latin-1") + b"\x00" + text.encode("latin-1"))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    path.write_bytes(png)


class Canvas:
    def __init__(self, width, height, background=PAPER):
        self.width, self.height = width, height
        self.rows = [bytearray(bytes(background) * width) for _ in range(height)]

    def fill(self, left, top, width, height, rgb):
        x0, x1 = max(left, 0), min(left + width, self.width)
        if x1 <= x0:
            return
        run = bytes(rgb) * (x1 - x0)
        for y in range(max(top, 0), min(top + height, self.height)):
            self.rows[y][3 * x0:3 * x1] = run

    def frame(self, left, top, width, height, rgb, thickness=1):
        self.fill(left, top, width, thickness, rgb)
        self.fill(left, top + height - thickness, width, thickness, rgb)
        self.fill(left, top, thickness, height, rgb)
        self.fill(left + width - thickness, top, thickness, height, rgb)

    @staticmethod
    def text_size(text, size):
        return len(text) * 6 * size - size, 7 * size

    def text(self, left, top, text, rgb=INK, size=2):
        for index, char in enumerate(text):
            if char not in GLYPHS:
                raise ValueError(f"no glyph for {char!r} in {text!r}")
            for row, bits in enumerate(GLYPHS[char].split()):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        self.fill(left + (6 * index + column) * size, top + row * size, size, size, rgb)

    def label(self, left, top, text, size=2):
        width, height = self.text_size(text, size)
        self.fill(left - 3, top - 3, width + 6, height + 6, PAPER)
        self.frame(left - 3, top - 3, width + 6, height + 6, INK)
        self.text(left, top, text, INK, size)

    def save(self, path, notes=()):
        write_png(path, self.width, self.height, self.rows, notes)


def tick_step(full):
    for step in (0.1, 0.2, 0.25, 0.5, 1.0, 2.0, 2.5, 5.0, 10.0):
        if full / step <= 8:
            return step
    return full / 4


def nice_full_scale(worst):
    """Top of a colour scale that holds worst, on a whole number of ticks."""
    step = tick_step(worst)
    return max(step, math.ceil(worst / step - 1e-9) * step)


def render(points, out, full_mv, scale=1.25, bin_um=1.0, pixels=1, extent=None, title=None, outlines=(), notes=()):
    """Draw the map, its colour scale in mV and the worst point; return (drop mV, x, y) of the worst point."""
    left, bottom, right, top = extent or (min(p[0] for p in points), min(p[1] for p in points),
                                          max(p[0] for p in points), max(p[1] for p in points))
    columns = int((right - left) / bin_um) + 1
    rows = int((top - bottom) / bin_um) + 1
    worst = {}
    peak = None
    for x, y, drop in points:
        key = (min(max(int((x - left) / bin_um), 0), columns - 1), min(max(int((y - bottom) / bin_um), 0), rows - 1))
        millivolts = drop * scale * 1000.0
        if millivolts > worst.get(key, -1.0):
            worst[key] = millivolts
        if peak is None or millivolts > peak[0]:
            peak = (millivolts, x, y)

    margin = 14
    title_height = 30
    map_width, map_height = columns * pixels, rows * pixels
    bar_left = margin + map_width + 24
    bar_width = 22
    tick_labels = []
    step = tick_step(full_mv)
    count = int(round(full_mv / step))
    for index in range(count + 1):
        value = index * step
        tick_labels.append((value, f"{value:.2f}".rstrip("0").rstrip(".") if step < 1 else f"{value:.0f}"))
    label_width = max(Canvas.text_size(text, 2)[0] for value, text in tick_labels)
    width = bar_left + bar_width + 8 + max(label_width, Canvas.text_size("mV", 2)[0]) + margin
    height = margin + title_height + map_height + margin
    canvas = Canvas(width, height)
    map_left, map_top = margin, margin + title_height
    if title:
        canvas.text(margin, margin, title, INK, 2)

    # drop map, north up
    for row in range(rows):
        line = bytearray()
        for column in range(columns):
            value = worst.get((column, row))
            line += bytes(colour(value / full_mv) if value is not None else EMPTY) * pixels
        y = map_top + (rows - 1 - row) * pixels
        for offset in range(pixels):
            canvas.rows[y + offset][3 * map_left:3 * (map_left + map_width)] = line
    canvas.frame(map_left - 1, map_top - 1, map_width + 2, map_height + 2, INK)

    def to_pixel(x, y):
        return (map_left + int((x - left) / bin_um * pixels),
                map_top + map_height - 1 - int((y - bottom) / bin_um * pixels))

    for x0, y0, x1, y1, text in outlines:
        (px0, py1), (px1, py0) = to_pixel(x0, y0), to_pixel(x1, y1)
        canvas.frame(px0, py0, px1 - px0 + 1, py1 - py0 + 1, INK, 2)
        for line_index, line_text in enumerate(text.split("\n")):
            canvas.text(px0 + 8, py0 + 8 + 20 * line_index, line_text, INK, 2)

    # colour scale
    bar_top, bar_height = map_top, map_height
    for offset in range(bar_height):
        canvas.fill(bar_left, bar_top + offset, bar_width, 1, colour(1.0 - offset / max(bar_height - 1, 1)))
    canvas.frame(bar_left - 1, bar_top - 1, bar_width + 2, bar_height + 2, INK)
    for value, text in tick_labels:
        y = bar_top + round((1.0 - value / full_mv) * (bar_height - 1))
        canvas.fill(bar_left + bar_width, y, 5, 1, INK)
        canvas.text(bar_left + bar_width + 8, min(max(y - 7, 0), height - 14), text, INK, 2)
    canvas.text(bar_left, margin, "mV", INK, 2)

    # worst point: a ring and its value
    millivolts, x, y = peak
    px, py = to_pixel(x, y)
    for radius, rgb in ((9, INK), (7, PAPER), (5, INK)):
        for step_index in range(72):
            angle = step_index * math.pi / 36
            canvas.fill(px + round(radius * math.cos(angle)), py + round(radius * math.sin(angle)), 2, 2, rgb)
    text = f"worst {millivolts:.2f} mV"
    text_width, text_height = Canvas.text_size(text, 2)
    text_left = px + 16 if px + 16 + text_width < map_left + map_width else px - 16 - text_width
    text_top = min(max(py - text_height // 2, map_top + 4), map_top + map_height - text_height - 4)
    canvas.label(max(text_left, map_left + 4), text_top, text)
    canvas.save(out, notes)
    return peak


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", type=Path, help="signoff's ir/VDD.voltage.csv or VSS.voltage.csv")
    parser.add_argument("--supply", type=float, default=0.7, help="rail voltage; 0 for a ground rail")
    parser.add_argument("--scale", type=float, default=1.25, help="power factor applied to the drop")
    parser.add_argument("--full-mv", type=float, required=True, help="drop at the top of the colour scale")
    parser.add_argument("--bin-um", type=float, default=1.0)
    parser.add_argument("--pixels", type=int, default=1, help="pixels along each side of a bin")
    parser.add_argument("--title")
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    points = read_points(options.csv, options.supply)
    millivolts, x, y = render(points, options.out, options.full_mv, options.scale, options.bin_um, options.pixels,
                              title=options.title)
    print(f"{options.csv}: {len(points)} points, worst {millivolts:.2f} mV at ({x:.2f}, {y:.2f}) at {options.scale} "
          f"times power, scale 0 to {options.full_mv} mV, bins of {options.bin_um} um -> {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
