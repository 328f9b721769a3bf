#!/usr/bin/env python3
"""Static IR drop of both levels added per rail, scaled to 1.25 times power and held to 19 mV."""

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS = {"VDD": "power", "VSS": "ground"}


class Refused(Exception):
    pass


def worst_drop(path, rail, supply, partitions=None):
    """Worst drop in volts on one rail and where it is, from a PSM voltage file."""
    if not path.is_file():
        raise Refused(f"{path}: missing")
    worst = None
    at_partitions = None
    rows = 0
    with path.open(newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise Refused(f"{path}:1: header {header} is not {HEADER}")
        for line, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                raise Refused(f"{path}:{line}: {len(row)} fields, expected {len(HEADER)}")
            instance, terminal, layer, x, y, volts = row
            try:
                volts = float(volts)
                x, y = float(x), float(y)
            except ValueError:
                raise Refused(f"{path}:{line}: unreadable number in {row}")
            if not math.isfinite(volts) or not 0.0 <= volts <= supply * 1.5:
                raise Refused(f"{path}:{line}: voltage {volts} out of range")
            if terminal != rail:
                raise Refused(f"{path}:{line}: terminal {terminal} on the {rail} file")
            drop = supply - volts if RAILS[rail] == "power" else volts
            rows += 1
            place = (drop, instance, x, y)
            if worst is None or drop > worst[0]:
                worst = place
            if partitions and partitions.fullmatch(instance):
                if at_partitions is None or drop > at_partitions[0]:
                    at_partitions = place
    if not rows:
        raise Refused(f"{path}: no rows")
    return worst, at_partitions, rows


def logged_drop(log):
    """Supply and worst drop as the signoff run's PSM log gives them, or None without a log."""
    if not log.is_file():
        return None
    text = log.read_text()
    supply = re.search(r"Supply voltage\s*:\s*(\S+) V", text)
    worst = re.search(r"Worstcase IR drop\s*:\s*(\S+) V", text)
    if not supply or not worst:
        raise Refused(f"{log}: no supply voltage or worst-case drop")
    return float(supply.group(1)), float(worst.group(1))


def level(folder, supply, partitions=None):
    figures = {}
    for rail in RAILS:
        worst, at_partitions, rows = worst_drop(folder / f"{rail}.voltage.csv", rail, supply, partitions)
        logged = logged_drop(folder / f"{rail}.log")
        if logged:
            logged_supply, logged_worst = logged
            nominal = supply if RAILS[rail] == "power" else 0.0
            if abs(logged_supply - nominal) > 1e-6:
                raise Refused(f"{folder / (rail + '.log')}: supply {logged_supply} V, expected {nominal} V")
            # the log prints three significant digits
            if abs(logged_worst - worst[0]) > 0.006 * max(logged_worst, 1e-4):
                raise Refused(f"{folder / (rail + '.log')}: worst drop {logged_worst * 1e3:.3f} mV, "
                              f"but {worst[0] * 1e3:.3f} mV in {rail}.voltage.csv")
        figures[rail] = {"worst": worst, "at_partitions": at_partitions, "rows": rows,
                         "checked": "log agrees" if logged else "no log"}
    report = folder.parent / "report.json"
    if report.is_file():
        try:
            recorded = json.loads(report.read_text())["checks"]["ir"]["figures"]["ir_drop_mv"]["value"]
        except (KeyError, TypeError, ValueError) as error:
            raise Refused(f"{report}: no ir_drop_mv figure ({error})")
        mine = max(figures[rail]["worst"][0] for rail in RAILS) * 1e3
        if abs(recorded - mine) > 0.005:
            raise Refused(f"{report}: ir_drop_mv {recorded:.3f}, but {mine:.3f} mV in the voltage files")
    return figures


def place_text(place):
    drop, instance, x, y = place
    return f"{drop * 1e3:.3f} mV at {instance} ({x:.2f}, {y:.2f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partition", type=Path, required=True, help="the partition's ir folder")
    parser.add_argument("--top", type=Path, required=True, help="the top's ir folder")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-mv", type=float, default=19.0)
    parser.add_argument("--partitions", default=r"u_cluster_\d+", help="instance names of the partitions in the top")
    parser.add_argument("--summary", type=Path)
    options = parser.parse_args()

    lines = []
    failures = []
    try:
        partition = level(options.partition, options.supply)
        top = level(options.top, options.supply, re.compile(options.partitions))
    except (Refused, OSError) as error:
        failures.append(f"cannot run: {error}")
        partition = top = None

    if partition and top:
        lines.append(f"static drop of both levels at {options.scale} times power, "
                     f"against {options.limit_mv} mV per rail ({options.supply} V supply)")
        lines.append(f"partition: {options.partition}")
        lines.append(f"top:       {options.top}")
        lines.append("")
        lines.append(f"{'rail':5} {'partition':>10} {'top':>10} {'sum':>10} {'scaled':>10} {'limit':>10}  verdict")
        # The partition's worst drop is added to the top's worst anywhere on the rail, the sum by
        # which the limit was shared between the levels. It bounds the drop at every partition
        # cell, and the top's drop at the partitions' own terminals is printed below for reference.
        for rail in RAILS:
            own = partition[rail]["worst"][0] * 1e3
            outer = top[rail]["worst"][0] * 1e3
            total = own + outer
            scaled = total * options.scale
            verdict = "pass" if scaled <= options.limit_mv else "FAIL"
            lines.append(f"{rail:5} {own:10.3f} {outer:10.3f} {total:10.3f} {scaled:10.3f} {options.limit_mv:10.3f}  {verdict}")
            if verdict != "pass":
                failures.append(f"{rail}: {own:.3f} + {outer:.3f} mV at 1.0 times power is {scaled:.3f} mV "
                                f"at {options.scale} times, over {options.limit_mv} mV")
        lines.append("")
        for rail in RAILS:
            lines.append(f"{rail} partition worst: {place_text(partition[rail]['worst'])}; "
                         f"{partition[rail]['rows']} terminals, {partition[rail]['checked']}")
            lines.append(f"{rail} top worst:       {place_text(top[rail]['worst'])}; "
                         f"{top[rail]['rows']} terminals, {top[rail]['checked']}")
            if top[rail]["at_partitions"]:
                lines.append(f"{rail} top at the partitions' terminals: {place_text(top[rail]['at_partitions'])}")
            else:
                lines.append(f"{rail} top at the partitions' terminals: no terminal of {options.partitions} in the file")

    lines.append("")
    lines.extend(failures)
    lines.append("ir_sum: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    if options.summary:
        options.summary.parent.mkdir(parents=True, exist_ok=True)
        options.summary.write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
