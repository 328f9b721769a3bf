#!/usr/bin/env python3
"""Verdict on the flat sta sessions of both levels written by scripts/flat_timing.tcl."""

import argparse
import re
import sys
from pathlib import Path

PERIODS = {"func": 1111.0, "mbist": 1111.0, "shift": 10000.0}
SIDES = {"SS": ["setup", "hold"], "TT": ["hold"], "FF": ["hold"]}


class Refused(Exception):
    pass


def read_result(path):
    if not path.is_file():
        raise Refused(f"{path}: missing, the session did not finish")
    entries = {}
    ended = False
    for line, text in enumerate(path.read_text().splitlines(), start=1):
        if ended:
            raise Refused(f"{path}:{line}: text after the end line")
        fields = text.split("\t")
        if fields == ["end"]:
            ended = True
            continue
        if len(fields) < 2:
            raise Refused(f"{path}:{line}: unread line {text!r}")
        entries.setdefault(fields[0], []).append(fields[1:])
    if not ended:
        raise Refused(f"{path}: no end line")
    return entries


def one(entries, key, path, width):
    if key not in entries or len(entries[key]) != 1 or len(entries[key][0]) != width:
        raise Refused(f"{path}: expected one '{key}' line of {width} fields")
    return entries[key][0]


def number(text, path, key):
    try:
        return float(text)
    except ValueError:
        raise Refused(f"{path}: '{key}' has no number: {text!r}")


def unconstrained_pins(entries, path):
    count = int(number(one(entries, "unconstrained", path, 1)[0], path, "unconstrained"))
    pins = [fields[0] for fields in entries.get("unconstrained_pin", [])]
    if len(pins) != count:
        raise Refused(f"{path}: {count} unconstrained endpoints counted, {len(pins)} listed")
    return pins


def by_level(pins):
    levels = {}
    for pin in pins:
        match = re.match(r"(u_cluster_\d+)/", pin)
        levels.setdefault(match.group(1) if match else "top", []).append(pin)
    return levels


def judge(folder, session, options, lines, failures):
    mode, corner = session.split("_")
    path = folder / f"{session}.result"
    entries = read_result(path)

    counts = {fields[0]: fields[1] for fields in entries.get("instances", [])}
    partitions = counts.get("wss_cluster", "").split(",")
    if len(partitions) != options.partitions:
        raise Refused(f"{path}: {len(partitions)} partitions linked, expected {options.partitions}")
    srams = int(number(counts.get("fakeregfile_128x64", "x"), path, "instances"))
    if srams != options.srams:
        raise Refused(f"{path}: {srams} SRAMs linked, expected {options.srams}")

    period = number(one(entries, "period_ps", path, 1)[0], path, "period_ps")
    if abs(period - PERIODS[mode]) > 0.01:
        raise Refused(f"{path}: core_clk period {period} in the session's unit, expected {PERIODS[mode]} ps")

    listed, missing, names = one(entries, "unannotated_drivers", path, 3)
    if int(missing):
        failures.append(f"{session}: {missing} loaded drivers without parasitics, such as {names}")

    for side in SIDES[corner]:
        worst, total, start, end = one(entries, side, path, 4)
        worst = number(worst, path, side)
        total = number(total, path, side)
        verdict = "pass" if worst >= 0 else "FAIL"
        lines.append(f"{mode:6} {corner:3} {side:6} {worst:10.1f} {total:14.1f}  {verdict:5} {start} -> {end}")
        if worst < 0:
            failures.append(f"{session}: {side} WNS {worst:.1f} ps, TNS {total:.1f} ps, worst {start} -> {end}")

    for side in SIDES[corner]:
        for fields in entries.get(f"boundary_{side}", []):
            if len(fields) != 6:
                raise Refused(f"{path}: boundary_{side} line of {len(fields)} fields")
            kind, count, failing, slack, start, end = fields
            options.boundary.append(f"{mode:6} {corner:3} {side:6} {kind:22} {int(count):7d} {int(failing):7d} "
                                    f"{number(slack, path, 'boundary'):10.1f}  {start} -> {end}")

    # Scan flops' SI pins stay unconstrained in shift mode at each level alone too, so every level
    # of the flat design is held to the count of its own session alone.
    flat = by_level(unconstrained_pins(entries, path))
    partition_path = options.baselines / f"partition_{session}.result"
    partition_alone = unconstrained_pins(read_result(partition_path), partition_path)
    top_path = options.baselines / f"top_{session}.result"
    top_alone = by_level(unconstrained_pins(read_result(top_path), top_path)).get("top", [])
    rows = len(options.unconstrained)
    for level in ["top"] + partitions:
        pins = flat.get(level, [])
        if level == "top":
            alone = top_alone
            extra = sorted(set(pins) - set(alone))
        else:
            alone = partition_alone
            extra = [f"{level}/{pin}" for pin in sorted({pin[len(level) + 1:] for pin in pins} - set(alone))]
        if pins or alone:
            options.unconstrained.append(f"{mode:6} {corner:3} {level:12} {len(pins):7d} {len(alone):7d}")
        if len(pins) > len(alone):
            failures.append(f"{session}: {level} has {len(pins)} unconstrained endpoints, {len(alone)} alone, "
                            f"such as {extra[0]}")
    if len(options.unconstrained) == rows:
        options.unconstrained.append(f"{mode:6} {corner:3} {'every level':12} {0:7d} {0:7d}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="folder of the session results")
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE_CORNER, such as func_SS")
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--srams", type=int, default=48)
    parser.add_argument("--baselines", type=Path,
                        help="folder of the sessions of the partition and the top alone, by default the results' folder")
    parser.add_argument("--summary", type=Path)
    options = parser.parse_args()
    options.baselines = options.baselines or options.folder
    options.boundary = []
    options.unconstrained = []

    lines = ["flat timing of wss_top with its eight partitions, propagated clocks, 5% OCV, slack in ps", "",
             f"{'mode':6} {'cnr':3} {'side':6} {'WNS':>10} {'TNS':>14}  {'':5} worst path"]
    failures = []
    for session in options.sessions:
        mode, _, corner = session.partition("_")
        if mode not in PERIODS or corner not in SIDES:
            failures.append(f"cannot run: unknown session {session}")
            continue
        try:
            judge(options.folder, session, options, lines, failures)
        except (Refused, OSError, ValueError) as error:
            failures.append(f"cannot run: {error}")

    lines += ["", "paths through the partitions' ports, worst endpoint of each kind",
              f"{'mode':6} {'cnr':3} {'side':6} {'kind':22} {'ends':>7} {'failing':>7} {'slack':>10}  worst path"]
    lines += options.boundary
    lines += ["", "unconstrained endpoints (check_setup) by level, in the flat design and alone",
              f"{'mode':6} {'cnr':3} {'level':12} {'flat':>7} {'alone':>7}"]
    lines += options.unconstrained
    lines += [""] + failures + ["flat_timing: " + ("FAIL" if failures else "PASS")]
    text = "\n".join(lines) + "\n"
    if options.summary:
        options.summary.parent.mkdir(parents=True, exist_ok=True)
        options.summary.write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
