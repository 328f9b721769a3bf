#!/usr/bin/env python3
"""Longest steal from the steal bench's logs, request to first stolen descriptor, against the
limit without contention."""

import argparse
import re
import sys
from pathlib import Path

LIMIT = 12

# steal_latency in tb/wss_tb.sv is called for these cases alone, one thief and one victim each
UNCONTENDED = ("victim dispatching", "victim ports stalled")

NOTE = re.compile(r"^(?P<time>\d+\.\d+) ns (?P<test>\w+): (?P<text>.*)$")
THIEF = re.compile(r"^(?P<case>[a-z ]+): thief (?P<thief>\d+) received (?P<received>\d+) descriptors, "
                   r"longest steal (?P<longest>\d+) cycles$")
CLUSTER = re.compile(r"^cluster (?P<cluster>\d+): presented (?P<presented>\d+), stolen (?P<stolen>\d+), "
                     r"refused issues (?P<refused>\d+), steal requests (?P<requests>\d+), "
                     r"longest steal (?P<longest>\d+) cycles$")
RUN = re.compile(r"^run (?P<test>\w+) seed (?P<seed>\d+) core_clk period (?P<period>[\d.]+) ns$")


class Refused(Exception):
    pass


def read_log(path):
    if not path.is_file():
        raise Refused(f"{path}: missing")
    run = None
    thieves = []
    clusters = []
    errors = []
    own_lines = []
    for number, text in enumerate(path.read_text(errors="replace").splitlines(), start=1):
        # verilator's closing report
        if text.startswith("- "):
            continue
        own_lines.append(text)
        if text.startswith("ERROR") or text.startswith("%Error") or text == "BENCH FAIL":
            errors.append(f"{path}:{number}: {text}")
            continue
        match = RUN.match(text)
        if match:
            run = match
            continue
        if "longest steal" not in text:
            continue
        note = NOTE.match(text)
        if not note:
            raise Refused(f"{path}:{number}: unparsed steal line {text!r}")
        thief = THIEF.match(note["text"])
        cluster = CLUSTER.match(note["text"])
        if thief:
            if thief["case"] not in UNCONTENDED:
                raise Refused(f"{path}:{number}: unknown steal case {thief['case']!r}")
            thieves.append(thief)
        elif cluster:
            clusters.append(cluster)
        else:
            raise Refused(f"{path}:{number}: unparsed steal line {text!r}")

    if not thieves and not clusters:
        raise Refused(f"{path}: no steal figure")
    for case in UNCONTENDED:
        count = sum(1 for thief in thieves if thief["case"] == case)
        if count != 1:
            raise Refused(f"{path}: {count} figures of the uncontended case '{case}', expected 1")
    if not own_lines or own_lines[-1] != "BENCH PASS":
        last = own_lines[-1] if own_lines else "nothing"
        errors.append(f"{path}: the bench did not end in BENCH PASS, its last line is {last!r}")
    return run, thieves, clusters, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logs", type=Path, nargs="+", help="logs of the steal bench")
    parser.add_argument("--summary", type=Path)
    options = parser.parse_args()

    lines = [f"longest steal in core_clk cycles, limit {LIMIT} without contention", ""]
    failures = []
    uncontended = []
    contended = []
    for path in options.logs:
        try:
            run, thieves, clusters, errors = read_log(path)
        except (Refused, OSError) as error:
            failures.append(f"cannot run: {error}")
            continue
        failures.extend(errors)
        name = path.name
        if run:
            name += f" (period {run['period']} ns)"
        for thief in thieves:
            received = int(thief["received"])
            longest = int(thief["longest"])
            verdict = "pass"
            if received == 0:
                verdict = "FAIL"
                failures.append(f"{path.name}: {thief['case']}: thief {thief['thief']} received no descriptor")
            elif longest == 0 or longest > LIMIT:
                verdict = "FAIL"
                failures.append(f"{path.name}: {thief['case']}: thief {thief['thief']} longest steal {longest} cycles, "
                                f"limit {LIMIT}")
            uncontended.append((name, thief["case"], thief["thief"], received, longest, verdict))
        for cluster in clusters:
            contended.append((name, cluster["cluster"], cluster["stolen"], cluster["requests"], cluster["longest"]))

    if uncontended:
        lines.append("without contention")
        lines.append(f"{'log':44} {'case':22} {'thief':>5} {'received':>8} {'longest':>7} {'result':>6}")
        for name, case, thief, received, longest, verdict in uncontended:
            lines.append(f"{name:44} {case:22} {thief:>5} {received:8d} {longest:7d} {verdict:>6}")
        lines.append("")
    if contended:
        lines.append("whole run with contention, for information")
        lines.append(f"{'log':44} {'cluster':>7} {'stolen':>8} {'requests':>8} {'longest':>7}")
        for name, cluster, stolen, requests, longest in contended:
            lines.append(f"{name:44} {cluster:>7} {stolen:>8} {requests:>8} {longest:>7}")
        lines.append("")

    lines.extend(failures)
    lines.append("steal_latency: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    if options.summary:
        options.summary.parent.mkdir(parents=True, exist_ok=True)
        options.summary.write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
