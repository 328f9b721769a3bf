#!/usr/bin/env python3
"""Copies an abstract LEF with each supply pin rectangle cut into pieces along its length.

The drop analysis injects a block's current at the centre of each of its supply pin shapes, so a
strap that spans the block draws all its current at one point. Cut into pieces, the current
enters along the whole strap, as it does through the block's own grid.
"""
import argparse
import re


def split(text, piece):
    def in_pin(match):
        body = match.group(0)
        if not re.search(r"USE\s+(POWER|GROUND)\s*;", body):
            return body

        def cut(rect):
            x1, y1, x2, y2 = (float(value) for value in rect.groups())
            horizontal = x2 - x1 >= y2 - y1
            low, high = (x1, x2) if horizontal else (y1, y2)
            count = max(1, round((high - low) / piece))
            step = (high - low) / count
            lines = []
            for i in range(count):
                a, b = low + i * step, low + (i + 1) * step if i < count - 1 else high
                box = (a, y1, b, y2) if horizontal else (x1, a, x2, b)
                lines.append("RECT " + " ".join(f"{value:.4f}" for value in box) + " ;")
            return ("\n" + " " * 8).join(lines)

        return re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", cut, body)

    return re.sub(r"^\s*PIN\s+(\S+).*?^\s*END\s+\1\s*$", in_pin, text, flags=re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--piece", type=float, default=5.4, help="length of a piece in um")
    args = parser.parse_args()
    with open(args.lef) as stream:
        text = stream.read()
    with open(args.out, "w") as stream:
        stream.write(split(text, args.piece))


if __name__ == "__main__":
    main()
