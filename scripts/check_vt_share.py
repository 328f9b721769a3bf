#!/usr/bin/env python3
"""Share of SLVT cells in a placed or routed block, against the specification's 32%."""
import argparse
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def cell_masters(path):
    masters = []
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if section is None:
            raise ValueError(f"{path}: no COMPONENTS section")
        for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
            masters.append(match.group(1))
    else:
        for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M):
            masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="DEF or Verilog netlist of the block")
    parser.add_argument("--max-pct", type=float, default=32.0)
    args = parser.parse_args()

    counts = {"SL": 0, "L": 0, "R": 0}
    for master in cell_masters(args.netlist):
        if master.startswith(PHYSICAL):
            continue
        flavour = FLAVOUR.search(master)
        if flavour:
            counts[flavour.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"check_vt_share: FAIL, no standard cells found in {args.netlist}")
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"cells {total}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({share:.1f}%)")
    if share > args.max_pct:
        print(f"check_vt_share: FAIL, SLVT share {share:.1f}% is over {args.max_pct:.0f}%")
        return 1
    print(f"check_vt_share: PASS, SLVT share {share:.1f}% is at most {args.max_pct:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
