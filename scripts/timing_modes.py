#!/usr/bin/env python3
"""Setup and hold of every mode and corner at each level and flat, with the worst path of each,
from the signoff outputs and the flat timing sessions of one build."""

import argparse
import re
import sys
import textwrap
from pathlib import Path

from flat_timing import SIDES as FLAT_SIDES, Refused, number, one, read_result

MODES = ("func", "shift", "mbist")
CORNERS = ("SS", "TT", "FF")
SIDE_OF = {"max": "setup", "min": "hold"}
LEVEL_SIDES = {corner: ["setup", "hold"] for corner in CORNERS}

WARNING = re.compile(r"^(Warning \d+: |\[WARNING [A-Z]+-\d+\] )")
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")
NUMBER = re.compile(r"^-?\d+(?:\.\d+)?$")
PATH_LINE = re.compile(r"^(\s*$|(Startpoint|Endpoint|Path Group|Path Type): |\s+\(.*\)$|Fanout\s+Cap|-+$|\s*-?\d)")


class TimingPath:
    def __init__(self, start, end, group, kind, slack, lines):
        self.start, self.end, self.group, self.kind, self.slack, self.lines = start, end, group, kind, slack, lines


def split_numbers(line):
    tokens = line.split()
    numbers = []
    while tokens and NUMBER.match(tokens[0]):
        numbers.append(tokens.pop(0))
    return numbers, " ".join(tokens)


def parse_path(block, source, first):
    for offset, line in enumerate(block):
        if not PATH_LINE.match(line):
            raise Refused(f"{source}:{first + offset}: unparsed line {line!r}")

    def field(prefix):
        for index, line in enumerate(block):
            if line.startswith(prefix):
                text = line[len(prefix):].strip()
                for more in block[index + 1:]:
                    if not more.startswith(" ") or not more.strip():
                        break
                    text += " " + more.strip()
                return text
        raise Refused(f"{source}:{first}: path without a '{prefix}' line")

    start, end = field("Startpoint:"), field("Endpoint:")
    group, kind = field("Path Group:"), field("Path Type:")
    marks = [index for index, line in enumerate(block) if line.strip().startswith("---")]
    arrival = [index for index, line in enumerate(block) if line.strip().endswith("data arrival time")]
    required = [index for index, line in enumerate(block) if line.strip().endswith("data required time")]
    if not marks or not arrival or not required:
        raise Refused(f"{source}:{first}: path without its table, arrival or required time")
    data = block[marks[0] + 1:arrival[0]]
    start_name = start.split()[0]
    begin = next((index for index, line in enumerate(data) if "input external delay" in line), None)
    if begin is None:
        begin = next((index for index, line in enumerate(data) if f" {start_name}/" in line), None)
    if begin is None:
        raise Refused(f"{source}:{first}: no line of the startpoint {start_name} in the path")
    steps = data[begin:]
    if len(steps) > 5:
        shown = steps[:2] + [None] + steps[-2:]
    else:
        shown = steps
    lines = [f"Startpoint: {start}", f"Endpoint:   {end}", f"Path group {group}, {kind}",
             f"{'delay':>9} {'time':>9}  description"]
    for line in shown:
        if line is None:
            lines.append(f"{'':>9} {'':>9}  ... {len(steps) - 4} more steps")
            continue
        numbers, description = split_numbers(line)
        if not numbers:
            raise Refused(f"{source}:{first}: unparsed path line {line!r}")
        delay = numbers[-2] if len(numbers) > 1 else ""
        lines.append(f"{delay:>9} {numbers[-1]:>9}  {description}")
    for index in (arrival[0], required[0]):
        numbers, description = split_numbers(block[index])
        lines.append(f"{'':>9} {numbers[-1]:>9}  {description}")
    slack = SLACK.match(block[-1])
    lines.append(f"{'':>9} {slack.group(1):>9}  slack ({slack.group(2)})")
    return TimingPath(start, end, group, kind, float(slack.group(1)), lines)


def read_paths(path):
    """Every path of a report_checks report; any other text but warnings and blank lines is refused."""
    if not path.is_file():
        raise Refused(f"{path}: missing")
    paths = []
    block = None
    first = 0
    for line_number, line in enumerate(path.read_text().splitlines(), start=1):
        if block is None:
            if not line.strip() or WARNING.match(line):
                continue
            if not line.startswith("Startpoint: "):
                raise Refused(f"{path}:{line_number}: unparsed line {line!r}")
            block, first = [], line_number
        block.append(line)
        if SLACK.match(line):
            paths.append(parse_path(block, path, first))
            block = None
    if block is not None:
        raise Refused(f"{path}:{first}: path without a slack line")
    if not paths:
        raise Refused(f"{path}: no path")
    return paths


def worst_path(report, worst, tolerance, unit):
    """The report's least-slack path, which must be the worst that the session gives for the side."""
    path = min(read_paths(report), key=lambda entry: entry.slack)
    if abs(path.slack - worst) > tolerance:
        raise Refused(f"{report}: least slack {path.slack} {unit}, but the session's worst is {worst} {unit}")
    return path


def level_row(folder, mode, corner):
    """Setup and hold of one mode and corner of a level's signoff timing output, in ps."""
    where = folder / mode / corner
    table = where / "sta.tsv"
    if not table.is_file():
        raise Refused(f"{table}: missing")
    ends = {"max": {}, "min": {}}
    worst = {}
    ended = False
    for line_number, text in enumerate(table.read_text().splitlines(), start=1):
        if ended:
            raise Refused(f"{table}:{line_number}: text after the end line")
        fields = text.split("\t")
        if fields[0] == "end":
            ended = True
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ends:
                raise Refused(f"{table}:{line_number}: unparsed slack line {text!r}")
            slack = number(fields[4], table, f"slack on line {line_number}")
            key = (fields[2], fields[5])
            ends[fields[1]][key] = min(slack, ends[fields[1]].get(key, slack))
        elif fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in ends or fields[1] in worst:
                raise Refused(f"{table}:{line_number}: unparsed worst line {text!r}")
            worst[fields[1]] = number(fields[2], table, f"worst on line {line_number}")
    if not ended:
        raise Refused(f"{table}: no end line")

    row = {}
    for side, word in SIDE_OF.items():
        if side not in worst and not ends[side]:
            if word in LEVEL_SIDES[corner]:
                raise Refused(f"{table}: no {word} slack")
            continue
        if side not in worst or not ends[side]:
            raise Refused(f"{table}: {word} has {len(ends[side])} endpoints and "
                          f"{'a' if side in worst else 'no'} worst line")
        slacks = ends[side].values()
        if abs(min(slacks) - worst[side]) > 1e-6:
            raise Refused(f"{table}: worst {word} {worst[side]} ns, least endpoint slack {min(slacks)} ns")
        # the report prints four decimals of a nanosecond
        path = worst_path(where / f"{word}.rpt", worst[side], 0.00005 + 1e-9, "ns")
        failing = [slack for slack in slacks if slack < 0]
        row[word] = {"wns": worst[side] * 1e3, "tns": sum(failing) * 1e3, "failing": str(len(failing)),
                     "path": path, "endpoints": len(ends[side])}
    return row


def flat_row(folder, session, optional):
    """Setup and hold of one flat session in ps, or None where an optional session is absent."""
    result = folder / f"{session}.result"
    log = folder / f"{session}.log"
    if not result.is_file():
        if log.is_file():
            raise Refused(f"{result}: missing, the session stopped (log {log})")
        if session in optional:
            return None
        raise Refused(f"{result}: missing")
    entries = read_result(result)
    mode, corner = session.split("_")
    row = {}
    for word in ("setup", "hold"):
        if word not in entries:
            if word in FLAT_SIDES.get(corner, []):
                raise Refused(f"{result}: no {word} line")
            continue
        worst, total, start, end = one(entries, word, result, 4)
        worst = number(worst, result, word)
        total = number(total, result, word)
        # slack in the result and the report have one decimal of a picosecond
        path = worst_path(folder / f"{session}.{word}.rpt", worst, 0.05 + 1e-9, "ps")
        if worst >= 0:
            failing = "0"
        else:
            # the session counts failing endpoints only on paths through the partitions' ports
            counted = 0
            for fields in entries.get(f"boundary_{word}", []):
                if len(fields) != 6:
                    raise Refused(f"{result}: boundary_{word} line of {len(fields)} fields")
                counted += int(number(fields[2], result, f"boundary_{word}"))
            failing = f"at least {max(counted, 1)}"
        row[word] = {"wns": worst, "tns": total, "failing": failing, "path": path}
    return row


def cells(row, word):
    if row is None:
        return ["absent"] * 3
    if word not in row:
        return ["not judged"] * 3
    entry = row[word]
    return [f"{entry['wns']:+.1f}", f"{entry['tns']:.1f}", entry["failing"]]


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(values):
        return "  ".join(str(value).ljust(width) for value, width in zip(values, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def paragraph(text):
    return textwrap.wrap(text, 100, break_on_hyphens=False) + [""]


def section(title, rows, unit, lines):
    lines += [title, "-" * len(title), ""]
    header = ["mode", "corner", "setup WNS", "setup TNS", "setup failing", "hold WNS", "hold TNS", "hold failing"]
    table = []
    for (mode, corner), row in rows:
        table.append([mode, corner] + cells(row, "setup") + cells(row, "hold"))
    lines += rst_table(header, table) + [""]
    lines += paragraph(f"The worst path of each row and side follows, times in {unit} as in the report.")
    shown = {}
    for (mode, corner), row in rows:
        if row is None:
            continue
        for word in ("setup", "hold"):
            if word not in row:
                continue
            excerpt = row[word]["path"].lines
            key = "\n".join(excerpt)
            lines.append(f"``{mode}`` at {corner}, {word}:")
            lines.append("")
            if key in shown:
                lines += [f"   The same path as ``{shown[key][0]}`` at {shown[key][1]}.", ""]
                continue
            shown[key] = (mode, corner)
            lines += [".. code-block:: text", ""] + [f"   {text}".rstrip() for text in excerpt] + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partition", type=Path, required=True, help="the partition's signoff timing folder")
    parser.add_argument("--top", type=Path, required=True, help="the top's signoff timing folder")
    parser.add_argument("--flat", type=Path, required=True, help="folder of the flat timing sessions")
    parser.add_argument("--optional", nargs="*", default=[], help="flat sessions that may be absent, such as func_TT")
    parser.add_argument("--record", required=True, help="run record of the build")
    parser.add_argument("--commit", required=True, help="commit of the scripts that wrote the page")
    parser.add_argument("--out", type=Path, required=True, help="the page to write")
    options = parser.parse_args()
    if not options.record.strip():
        print("timing_modes: cannot run: no run record given")
        return 1

    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    try:
        partition = [((mode, corner), level_row(options.partition, mode, corner)) for mode, corner in sessions]
        top = [((mode, corner), level_row(options.top, mode, corner)) for mode, corner in sessions]
        flat = [((mode, corner), flat_row(options.flat, f"{mode}_{corner}", options.optional))
                for mode, corner in sessions]
    except (Refused, OSError, ValueError) as error:
        print(f"timing_modes: cannot run: {error}")
        return 1

    title = "Timing in every mode and corner"
    lines = [title, "=" * len(title), ""]
    lines += paragraph(
        "Both levels are timed in the functional mode (func), in scan shift (shift) and in memory BIST (mbist), "
        "each at the slow (SS), typical (TT) and fast (FF) corners, with propagated clocks and extracted "
        "parasitics. Each level alone is timed by signoff's timing check, the top with the partitions' "
        "Liberty views, and both levels flat by the flat timing sessions of the checks across both levels. "
        "Setup is signed off at SS and hold at every corner, but every side that a session reports is given.")
    lines += paragraph(
        "WNS is the least slack of the side, TNS the sum of the negative slacks of its endpoints, both in "
        "ps, and the failing count is the number of endpoints with negative slack. A flat session counts "
        "failing endpoints only on paths through the partitions' ports, so where its WNS is negative the "
        "count is a lower bound. \"not judged\" marks a side that the session does not time, and \"absent\" a "
        "flat session that the build does not have. The kit characterises the SRAM at the typical corner "
        "only, so every figure through an SRAM pin is an estimate.")
    section("Partition wss_cluster", partition, "ns", lines)
    section("Top wss_top with the partitions' views", top, "ns", lines)
    section("Both levels flat", flat, "ps", lines)
    lines += paragraph(f"Generated by ``scripts/timing_modes.py`` (``make handoff-reports``) at commit "
                       f"{options.commit}, from the signoff outputs and flat timing sessions of run record "
                       f"{options.record}.")
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("\n".join(lines).rstrip() + "\n")

    for name, rows in (("wss_cluster", partition), ("wss_top", top), ("flat", flat)):
        for word in ("setup", "hold"):
            judged = [(row[word]["wns"], mode, corner) for (mode, corner), row in rows if row and word in row]
            if judged:
                wns, mode, corner = min(judged)
                print(f"{name:12} {word:5} worst {wns:+.1f} ps in {mode} at {corner}, {len(judged)} sessions")
        absent = [f"{mode}_{corner}" for (mode, corner), row in rows if row is None]
        if absent:
            print(f"{name:12} absent: {' '.join(absent)}")
    print(f"{options.out}: written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
