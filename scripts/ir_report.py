#!/usr/bin/env python3
"""Static drop maps of both levels at a power factor, the drop of both levels at each partition
instance, and the page that shows them, from the two levels' signoff outputs."""

import argparse
import csv
import json
import re
import sys
import textwrap
from pathlib import Path

import ir_map
from ir_sum import HEADER, RAILS, Refused, level

SUPPLY_NAMES = {"VDD": "vdd", "VSS": "vss"}


def figure(report, name):
    try:
        value = json.loads(report.read_text())["figures"][name]
    except FileNotFoundError:
        raise Refused(f"{report}: missing")
    except (KeyError, TypeError, ValueError) as error:
        raise Refused(f"{report}: no figure {name} ({error})")
    if not isinstance(value, (int, float)):
        raise Refused(f"{report}: figure {name} is {value!r}, not a number")
    return float(value)


def count_cells(path, cell):
    if not path.is_file():
        raise Refused(f"{path}: missing")
    with path.open(newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if not header or header[:2] != ["instance", "cell"]:
            raise Refused(f"{path}:1: header {header} does not begin with instance, cell")
        return sum(1 for row in reader if len(row) > 1 and row[1] == cell)


def partition_origins(def_path, cell):
    """Lower left corner and orientation of every instance of the partition in the top's DEF."""
    if not def_path.is_file():
        raise Refused(f"{def_path}: missing")
    units = None
    origins = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(cell) +
                           r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with def_path.open() as stream:
        for text in stream:
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            match = component.match(text)
            if match:
                name, x, y, orientation = match.groups()
                origins[name] = (int(x), int(y), orientation)
            if text.startswith("END COMPONENTS"):
                break
    if not units:
        raise Refused(f"{def_path}: no UNITS DISTANCE MICRONS line")
    return {name: (x / units, y / units, orientation) for name, (x, y, orientation) in origins.items()}


def terminal_drops(path, rail, supply, pattern):
    """Drop at each partition instance's terminal in the top's voltage file, in volts."""
    drops = {}
    with path.open(newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            raise Refused(f"{path}:1: header is not {HEADER}")
        for line, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                raise Refused(f"{path}:{line}: {len(row)} fields, expected {len(HEADER)}")
            if not pattern.fullmatch(row[0]):
                continue
            if row[0] in drops:
                raise Refused(f"{path}:{line}: a second terminal of {row[0]}")
            try:
                volts = float(row[5])
            except ValueError:
                raise Refused(f"{path}:{line}: unreadable voltage {row[5]!r}")
            drops[row[0]] = supply - volts if RAILS[rail] == "power" else volts
    return drops


def instance_order(name):
    return int(re.sub(r"\D", "", name) or 0)


def paragraph(text, indent=""):
    return textwrap.wrap(text, 100, initial_indent=indent, subsequent_indent=indent, break_on_hyphens=False) + [""]


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partition", type=Path, required=True, help="the partition's signoff output folder")
    parser.add_argument("--top", type=Path, required=True, help="the top's signoff output folder")
    parser.add_argument("--record", required=True, help="run record of the build")
    parser.add_argument("--commit", required=True, help="commit of the scripts that wrote the page")
    parser.add_argument("--out", type=Path, required=True, help="folder of the pictures and ir_maps.rst")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-mv", type=float, default=19.0)
    parser.add_argument("--partition-cell", default="wss_cluster")
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--instances", default=r"u_cluster_\d+", help="instance names of the partitions in the top")
    parser.add_argument("--sram", default="fakeregfile_128x64")
    parser.add_argument("--bin-um", type=float, nargs=2, default=[1.08, 2.16], metavar=("PARTITION", "TOP"))
    parser.add_argument("--pixels", type=int, nargs=2, default=[6, 4], metavar=("PARTITION", "TOP"))
    options = parser.parse_args()
    if not options.record.strip():
        print("ir_report: cannot run: no run record given")
        return 1

    try:
        pattern = re.compile(options.instances)
        own = level(options.partition / "ir", options.supply)
        outer = level(options.top / "ir", options.supply, pattern)
        power = {name: figure(folder / "report.json", "power_mw") for name, folder in
                 (("partition", options.partition), ("top", options.top))}
        sram_mw = figure(options.partition / "report.json", "macro_power_mw")
        srams = count_cells(options.partition / "power" / "instances.tsv", options.sram)
        if not srams:
            raise Refused(f"{options.partition / 'power' / 'instances.tsv'}: no instance of {options.sram}")
        size = [figure(options.partition / "report.json", name) for name in ("die_width_um", "die_height_um")]
        die = [figure(options.top / "report.json", name) for name in ("die_width_um", "die_height_um")]
        origins = partition_origins(options.top / "layout" / "final.def", options.partition_cell)
        names = sorted((name for name in origins if pattern.fullmatch(name)), key=instance_order)
        if len(names) != options.partitions or len(origins) != options.partitions:
            raise Refused(f"{options.top / 'layout' / 'final.def'}: {len(origins)} instances of "
                          f"{options.partition_cell}, expected {options.partitions} named {options.instances}")
        at_pins = {}
        for rail in RAILS:
            drops = terminal_drops(options.top / "ir" / f"{rail}.voltage.csv", rail, options.supply, pattern)
            missing = [name for name in names if name not in drops]
            if missing or len(drops) != len(names):
                raise Refused(f"{options.top / 'ir' / (rail + '.voltage.csv')}: terminals of {sorted(drops)}, "
                              f"expected {names}")
            at_pins[rail] = drops
    except (Refused, OSError) as error:
        print(f"ir_report: cannot run: {error}")
        return 1

    options.out.mkdir(parents=True, exist_ok=True)
    scale = options.scale

    # maps, one colour scale for both rails of a level
    pictures = {}
    for block, folder, figures, bin_um, pixels, extent in (
            ("wss_cluster", options.partition, own, options.bin_um[0], options.pixels[0], (0.0, 0.0, *size)),
            ("wss_top", options.top, outer, options.bin_um[1], options.pixels[1], (0.0, 0.0, *die))):
        full = ir_map.nice_full_scale(max(figures[rail]["worst"][0] for rail in RAILS) * scale * 1e3)
        for rail in RAILS:
            nominal = options.supply if RAILS[rail] == "power" else 0.0
            points = ir_map.read_points(folder / "ir" / f"{rail}.voltage.csv", nominal)
            outlines = []
            if block == "wss_top":
                for name in names:
                    x, y, orientation = origins[name]
                    width, height = size if orientation in ("N", "S", "FN", "FS") else size[::-1]
                    outlines.append((x, y, x + width, y + height,
                                     f"{name}\nat its pins {at_pins[rail][name] * scale * 1e3:.2f} mV"))
            path = options.out / f"ir_{block}_{SUPPLY_NAMES[rail]}.png"
            title = f"{block} {rail}, static drop at {scale:g} times power, run {options.record}"
            notes = [("Title", title), ("Software", "scripts/ir_report.py"),
                     ("Source", f"signoff ir/{rail}.voltage.csv of {block}, run record {options.record}, "
                                f"commit {options.commit}")]
            peak = ir_map.render(points, path, full, scale, bin_um, pixels, extent, title, outlines, notes)
            worst = figures[rail]["worst"]
            if abs(peak[0] - worst[0] * scale * 1e3) > 1e-6:
                print(f"ir_report: cannot run: {path.name}: worst {peak[0]:.4f} mV on the map, "
                      f"{worst[0] * scale * 1e3:.4f} mV in the voltage file")
                return 1
            pictures[(block, rail)] = (path.name, full)
            print(f"{path}: worst {peak[0]:.2f} mV at ({peak[1]:.2f}, {peak[2]:.2f}), scale 0 to {full:g} mV")

    # both levels at each partition instance
    rows = []
    sums = []
    for name in names:
        row = [f"``{name}``"]
        verdicts = []
        for rail in RAILS:
            inside = own[rail]["worst"][0] * scale * 1e3
            above = at_pins[rail][name] * scale * 1e3
            total = inside + above
            sums.append((total, rail, name))
            verdicts.append(total <= options.limit_mv)
            row += [f"{inside:.2f}", f"{above:.2f}", f"{total:.2f}"]
        row.append("met" if all(verdicts) else "over")
        rows.append(row)
    largest = max(sums)
    over = [entry for entry in sums if entry[0] > options.limit_mv]

    lines = ["IR drop maps at 1.25 times peak power", "=" * len("IR drop maps at 1.25 times peak power"), ""]
    bins = (f"{options.bin_um[0]:g} um" if options.bin_um[0] == options.bin_um[1] else
            f"{options.bin_um[0]:g} um (partition) or {options.bin_um[1]:g} um (top)")
    lines += paragraph(
        f"Each level is solved alone by signoff's ir check, at the power of its own power check: the peak "
        f"workload window, {power['partition']:.1f} mW for the partition (its {srams} SRAMs "
        f"{sram_mw:.1f} mW together in signoff's macro power figure) and {power['top']:.1f} mW for the top with its {len(names)} partitions. "
        f"Static drop is linear in current, so every map and figure below is signoff's drop times {scale:g}, "
        f"the drop at {scale:g} times that power. The budget across both levels is {options.limit_mv:g} mV a rail. "
        f"Each map colours the worst drop among the cell terminals in each bin of {bins}, and bins without "
        f"a terminal are grey.")
    for block, heading, where in (("wss_cluster", "Partition", "the partition alone, fed at its supply pins"),
                                  ("wss_top", "Top", "the top, fed at its bumps")):
        figures = own if block == "wss_cluster" else outer
        lines += [heading, "-" * len(heading), ""]
        for rail in RAILS:
            name, full = pictures[(block, rail)]
            drop, instance, x, y = figures[rail]["worst"]
            extra = (" The outlines are the partitions, each with the top's drop at its supply terminal."
                     if block == "wss_top" else " The grey blocks are the SRAMs.")
            lines += [f".. figure:: {name}",
                      f"   :alt: static {rail} drop of {block} at {scale:g} times power",
                      ""]
            lines += paragraph(
                f"Static drop on {rail} of {where}, at {scale:g} times the peak workload's power, from signoff's "
                f"ir check in run record {options.record}. The map is signoff's drop times {scale:g}, since static "
                f"drop is linear in current. The worst point, {drop * scale * 1e3:.2f} mV at ``{instance}`` "
                f"({x:.2f}, {y:.2f}) um, is ringed, and the scale runs from 0 to {full:g} mV.{extra}", "   ")

    heading = "Both levels at each partition"
    lines += [heading, "-" * len(heading), ""]
    lines += paragraph(
        f"A cell of a partition sees the partition's own drop plus the top's drop at that instance's supply "
        f"terminal. Every instance is the same layout, so its own part is the partition's worst anywhere, "
        f"and the top's part is the voltage that the top's ir check gives for the instance's terminal on the "
        f"rail. Figures are in mV at {scale:g} times power, against {options.limit_mv:g} mV a rail.")
    header = ["instance", "VDD own", "VDD top", "VDD sum", "VSS own", "VSS top", "VSS sum", "budget"]
    lines += rst_table(header, rows)
    lines += [""]
    total, rail, name = largest
    lines += paragraph(f"The largest sum is {total:.2f} mV on {rail} at ``{name}``, "
                       f"{100.0 * total / options.limit_mv:.0f}% of the budget."
                       + (f" {len(over)} sums are over the budget." if over else
                          " Every instance meets the budget on both rails.")
                       + " Adding the top's worst drop anywhere on the rail instead, a bound for every cell of both "
                       "levels, gives " + " and ".join(
                           f"{(own[rail]['worst'][0] + outer[rail]['worst'][0]) * scale * 1e3:.2f} mV on {rail}"
                           for rail in RAILS) + ".")
    lines += paragraph(f"Generated by ``scripts/ir_report.py`` (``make handoff-reports``) at commit {options.commit}, "
                       f"from the signoff outputs of run record {options.record}.")
    page = options.out / "ir_maps.rst"
    page.write_text("\n".join(lines))
    print(f"{page}: largest sum {total:.2f} mV on {rail} at {name}, budget {options.limit_mv:g} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
