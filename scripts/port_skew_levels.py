#!/usr/bin/env python3
"""Clock arrival at the partitions' port registers across both levels, against their common mean
and the port skew limit."""

import argparse
import statistics
import sys
from pathlib import Path

COLUMNS = ["kind", "level", "group", "pin", "arrival_ps"]


class Refused(Exception):
    pass


def read_arrivals(path):
    if not path.is_file():
        raise Refused(f"{path}: missing")
    registers = {}
    clock_pins = {}
    ended = False
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Refused(f"{path}:1: header {header} is not {COLUMNS}")
        for line, text in enumerate(stream, start=2):
            text = text.rstrip("\n")
            if ended:
                raise Refused(f"{path}:{line}: text after the end line")
            if text == "end":
                ended = True
                continue
            fields = text.split("\t")
            if len(fields) != len(COLUMNS):
                raise Refused(f"{path}:{line}: {len(fields)} fields, expected {len(COLUMNS)}")
            kind, level, group, pin, arrival = fields
            try:
                arrival = float(arrival)
            except ValueError:
                raise Refused(f"{path}:{line}: unreadable arrival {arrival!r}")
            if kind == "register":
                registers.setdefault((level, group), []).append((arrival, pin))
            elif kind == "clock_pin":
                clock_pins.setdefault(level, []).append((arrival, pin))
            else:
                raise Refused(f"{path}:{line}: unknown kind {kind!r}")
    if not ended:
        raise Refused(f"{path}: no end line, the session stopped early")
    return registers, clock_pins


def figures(values):
    times = [time for time, pin in values]
    return len(times), min(times), statistics.fmean(times), max(times)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("arrivals", type=Path, help="arrival table of the flat slow-corner session")
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--period-ps", type=float, default=1111.0)
    parser.add_argument("--summary", type=Path)
    options = parser.parse_args()

    # signoff's clocks check for ASAP7: port registers within 5% of the period or 30 ps of the mean
    limit = max(0.05 * options.period_ps, 30.0)

    lines = []
    failures = []
    try:
        registers, clock_pins = read_arrivals(options.arrivals)
        names = sorted({level for level, group in registers if level != "top"}, key=lambda name: int(name.rsplit("_", 1)[1]))
        if len(names) != options.partitions:
            raise Refused(f"{len(names)} partitions in the table, expected {options.partitions}")
        for name in names:
            if not registers.get((name, "port")):
                raise Refused(f"{name}: no port registers")
            if not clock_pins.get(name):
                raise Refused(f"{name}: no arrival at its clock pin")
        for group in ("spine", "other"):
            if not registers.get(("top", group)):
                raise Refused(f"top: no {group} registers")
    except (Refused, OSError) as error:
        failures.append(f"cannot run: {error}")
        names = []

    if names:
        every_port = [entry for name in names for entry in registers[(name, "port")]]
        count, low, mean, high = figures(every_port)
        lines.append("core_clk arrival at SS in ps from the top's core_clk port, with the port's driving cell")
        lines.append(f"port skew limit {limit:.1f} ps (5% of {options.period_ps:.0f} ps, at least 30 ps) around the "
                     f"mean of every partition's port registers, {mean:.1f} ps")
        lines.append("")
        lines.append(f"{'group':26} {'count':>6} {'min':>8} {'mean':>8} {'max':>8} {'to mean':>8} {'clock pin':>10} {'inside':>8}")
        means = {}
        pin_times = {}
        for name in names:
            pin_times[name] = statistics.fmean(time for time, pin in clock_pins[name])
            count_n, low_n, mean_n, high_n = figures(registers[(name, "port")])
            means[name] = mean_n
            lines.append(f"{name + ' port registers':26} {count_n:6d} {low_n:8.1f} {mean_n:8.1f} {high_n:8.1f} "
                         f"{mean_n - mean:+8.1f} {pin_times[name]:10.1f} {mean_n - pin_times[name]:8.1f}")
            if abs(mean_n - mean) > limit:
                failures.append(f"{name}: port registers' mean {mean_n:.1f} ps, {mean_n - mean:+.1f} ps from the "
                                f"common mean {mean:.1f} ps, over {limit:.1f} ps")
        pin_mean = statistics.fmean(pin_times.values())
        lines.append(f"{'all port registers':26} {count:6d} {low:8.1f} {mean:8.1f} {high:8.1f} {0:+8.1f} "
                     f"{pin_mean:10.1f} {mean - pin_mean:8.1f}")
        spine = figures(registers[("top", "spine")])
        other = figures(registers[("top", "other")])
        top_all = figures(registers[("top", "spine")] + registers[("top", "other")])
        for group, (count_g, low_g, mean_g, high_g) in (("top spine registers", spine), ("top other registers", other),
                                                        ("top all registers", top_all)):
            lines.append(f"{group:26} {count_g:6d} {low_g:8.1f} {mean_g:8.1f} {high_g:8.1f} {mean_g - mean:+8.1f}")
        lines.append("")
        lines.append(f"split of the port registers' mean: {pin_mean:.1f} ps to the partitions' clock pins (top), "
                     f"{mean - pin_mean:.1f} ps inside (partition)")
        spread = max(means.values()) - min(means.values())
        lines.append(f"spread of the partitions' means: {spread:.1f} ps "
                     f"({max(means, key=means.get)} latest, {min(means, key=means.get)} earliest)")

        late = max(every_port)
        early = min(every_port)
        over = [entry for entry in every_port if abs(entry[0] - mean) > limit]
        lines.append(f"port skew across the partitions: {max(late[0] - mean, mean - early[0]):.1f} ps "
                     f"({late[1]} at {late[0]:.1f}, {early[1]} at {early[0]:.1f}); {len(over)} of {count} over")
        if over:
            worst = max(over, key=lambda entry: abs(entry[0] - mean))
            failures.append(f"port skew: {len(over)} port registers more than {limit:.1f} ps from the common mean "
                            f"{mean:.1f} ps, worst {worst[1]} at {worst[0]:.1f} ps")
        spine_over = [entry for entry in registers[("top", "spine")] if abs(entry[0] - mean) > limit]
        lines.append(f"top spine registers more than {limit:.1f} ps from the common mean: {len(spine_over)} of {spine[0]}")
        if abs(top_all[2] - mean) > limit:
            failures.append(f"top: its registers' mean {top_all[2]:.1f} ps, {top_all[2] - mean:+.1f} ps from the "
                            f"common mean {mean:.1f} ps, over {limit:.1f} ps")

    lines.append("")
    lines.extend(failures)
    lines.append("port_skew_levels: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    if options.summary:
        options.summary.parent.mkdir(parents=True, exist_ok=True)
        options.summary.write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
