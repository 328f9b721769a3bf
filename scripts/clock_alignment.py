#!/usr/bin/env python3
"""Table of the clock alignment that the processors need at each corner: the mean clock arrival at
the partitions' port registers across both levels, and at the top's own port registers."""

import argparse
import json
import math
import re
import statistics
import sys
import textwrap
from pathlib import Path

from port_skew_levels import Refused, read_arrivals

CORNERS = ("SS", "TT", "FF")
SKEW_TEXT = re.compile(r"^(\S+) ns \(at most (\S+)\), (\S+) at (\S+), mean (\S+); (\d+) of (\d+) port registers over$")


def flat_figures(path, partitions):
    """Port registers of every partition and the partitions' clock pins in one flat session, in ps."""
    registers, clock_pins = read_arrivals(path)
    names = sorted({level for level, group in registers if level != "top"},
                   key=lambda name: int(re.sub(r"\D", "", name)))
    if len(names) != partitions:
        raise Refused(f"{path}: {len(names)} partitions, expected {partitions}")
    ports = []
    means = []
    pins = []
    for name in names:
        own = [time for time, pin in registers.get((name, "port"), [])]
        if not own:
            raise Refused(f"{path}: {name} has no port registers")
        if not clock_pins.get(name):
            raise Refused(f"{path}: {name} has no arrival at its clock pin")
        ports += own
        means.append(statistics.fmean(own))
        pins.append(statistics.fmean(time for time, pin in clock_pins[name]))
    mean = statistics.fmean(ports)
    return {
        "ports": (len(ports), mean, max(abs(time - mean) for time in ports)),
        "means": (len(means), statistics.fmean(means), max(abs(value - statistics.fmean(means)) for value in means)),
        "pins": (len(pins), statistics.fmean(pins), max(abs(time - statistics.fmean(pins)) for time in pins)),
    }


def top_figures(report, mode, corner):
    """The top's port registers of each clock at one corner, from its signoff report, in ps."""
    if not report.is_file():
        raise Refused(f"{report}: missing")
    try:
        checks = json.loads(report.read_text())
        items = checks["checks"]["clocks"]["items"]
        figures = checks["figures"]
    except (KeyError, TypeError, ValueError) as error:
        raise Refused(f"{report}: no clocks check ({error})")
    found = {}
    prefix = f"port_skew/{mode}/{corner}/"
    for item in items:
        if not str(item.get("name", "")).startswith(prefix):
            continue
        clock = item["name"][len(prefix):]
        match = SKEW_TEXT.match(str(item.get("text", "")))
        if not match:
            raise Refused(f"{report}: unparsed text of {item['name']}: {item.get('text')!r}")
        skew, limit, pin, time, mean_text, over, count = match.groups()
        key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
        if not isinstance(figures.get(key), (int, float)):
            raise Refused(f"{report}: no figure {key}")
        mean = float(figures[key])
        # the item prints four significant digits of the mean
        if abs(float(mean_text) - mean) > 0.5 * 10 ** (math.floor(math.log10(abs(mean))) - 3) + 1e-12:
            raise Refused(f"{report}: {item['name']} gives the mean {mean_text} ns, {key} is {mean} ns")
        found[clock] = (int(count), mean * 1e3, float(skew) * 1e3)
    if not found:
        raise Refused(f"{report}: no port_skew item of mode {mode} at {corner}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--arrival", nargs="+", required=True, metavar="CORNER=TABLE",
                        help="clock arrival table of a flat session at each corner")
    parser.add_argument("--own", nargs="*", default=[], metavar="CORNER",
                        help="corners whose table comes from a session of make handoff-reports")
    parser.add_argument("--top-report", type=Path, required=True, help="report.json of the top's signoff run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--clock", default="core_clk", help="the processors' clock")
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--record", required=True, help="run record of the build")
    parser.add_argument("--commit", required=True, help="commit of the scripts that wrote the table")
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    tables = {}
    for entry in options.arrival:
        corner, _, table = entry.partition("=")
        if corner not in CORNERS or not table:
            print(f"clock_alignment: cannot run: {entry!r} is not CORNER=TABLE with a corner of {CORNERS}")
            return 1
        tables[corner] = Path(table)
    if sorted(tables) != sorted(CORNERS) or not options.record.strip():
        print(f"clock_alignment: cannot run: arrival tables at {sorted(tables)}, expected {list(CORNERS)}, "
              f"and a run record")
        return 1

    rows = []
    summary = []
    try:
        for corner in CORNERS:
            flat = flat_figures(tables[corner], options.partitions)
            top = top_figures(options.top_report, options.mode, corner)
            if options.clock not in top:
                raise Refused(f"{options.top_report}: no port registers of {options.clock} at {corner}")
            count, mean, within = flat["ports"]
            rows.append([corner, "port registers of the partitions", options.clock, f"{count:,}",
                         f"{mean:.1f}", f"{within:.1f}"])
            count, mean_of_means, spread = flat["means"]
            rows.append([corner, "their mean in each partition", options.clock, f"{count}",
                         f"{mean_of_means:.1f}", f"{spread:.1f}"])
            count, pins, pin_spread = flat["pins"]
            rows.append([corner, "clock pins of the partitions", options.clock, f"{count}",
                         f"{pins:.1f}", f"{pin_spread:.1f}"])
            for clock in [options.clock] + sorted(name for name in top if name != options.clock):
                count, top_mean, skew = top[clock]
                rows.append([corner, "port registers of the top", clock, f"{count}", f"{top_mean:.1f}", f"{skew:.1f}"])
            summary.append(f"{corner}: partitions' port registers at {mean:.1f} ps (within {within:.1f}), "
                           f"clock pins {pins:.1f}, top's {options.clock} port registers {top[options.clock][1]:.1f}")
    except (Refused, OSError, ValueError) as error:
        print(f"clock_alignment: cannot run: {error}")
        return 1

    header = ["corner", "registers", "clock", "count", "mean (ps)", "within (ps)"]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(values):
        return "  ".join(str(value).ljust(width) for value, width in zip(values, widths)).rstrip()
    lines = [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]

    built = [corner for corner in CORNERS if corner not in options.own]
    own = [corner for corner in CORNERS if corner in options.own]
    sources = [f"at {corner} from the build's flat timing session {options.mode}_{corner}" for corner in built]
    if own:
        sources.append(f"at {' and '.join(own)} from flat sessions of ``scripts/flat_timing.tcl`` run by "
                       f"``make handoff-reports`` on the build's netlists and parasitics")
    text = (f"Arrivals are in ps from the top's pin of the row's clock, in mode {options.mode}, midway between early "
            f"and late. \"within\" is the largest distance of a register, a partition's mean or a clock pin from "
            f"the mean of its row. The partitions' figures come from the flat design, {', and '.join(sources)}. "
            f"The top's port registers are those of signoff's clocks check of the top. Generated by "
            f"``scripts/clock_alignment.py`` (``make handoff-reports``) at commit {options.commit}, from the build "
            f"of run record {options.record}.")
    lines += textwrap.wrap(text, 100, break_on_hyphens=False) + [""]
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("\n".join(lines))
    print("\n".join(summary))
    print(f"{options.out}: written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
