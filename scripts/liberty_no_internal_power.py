#!/usr/bin/env python3
"""Copy a Liberty file with every internal_power table set to zero and the rest unchanged."""

import re
import sys


def zero_internal_power(text):
    out = []
    depth_inside = None
    depth = 0
    in_values = False
    for line in text.splitlines(keepends=True):
        if depth_inside is None and re.match(r"\s*internal_power\s*\(", line):
            depth_inside = depth
        if depth_inside is not None and re.match(r"\s*values\s*\(", line):
            in_values = True
        if in_values:
            line = re.sub(r"-?\d+(\.\d+)?([eE][-+]?\d+)?", "0", line)
            in_values = ")" not in line
        depth += line.count("{") - line.count("}")
        if depth_inside is not None and depth <= depth_inside:
            depth_inside = None
        out.append(line)
    return "".join(out)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_no_internal_power.py IN.lib OUT.lib")
    with open(sys.argv[1]) as source:
        text = source.read()
    result = zero_internal_power(text)
    if result.count("internal_power") != text.count("internal_power"):
        sys.exit("internal_power groups were lost")
    with open(sys.argv[2], "w") as target:
        target.write(result)


if __name__ == "__main__":
    main()
