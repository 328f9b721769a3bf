#!/usr/bin/env python3
"""Hand-off package of both levels: scan chain definitions, the package's files and its manifest."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

LEVELS = ("wss_cluster", "wss_top")
MODES = ("func", "shift", "mbist")
CORNERS = ("SS", "TT", "FF")
MANIFEST = "manifest.txt"

REPORT_LINE = re.compile(r"^chain\s+(\d+)\s+clock\s+(\S+)\s+flops\s+(\d+)\s+inversions\s+(\d+)\s+"
                         r"first\s+(\S+)\s+last\s+(\S+)\s+out\s+(\S+)\s+through\s+(\S+)\s*$")
DATABASE_LINE = re.compile(r"^# database (\S+) sha256 ([0-9a-f]{64})$")


class Refused(Exception):
    pass


class Entry:
    def __init__(self, path, origin, source, maker, confirm=False):
        self.path = path
        self.origin = origin
        self.source = source
        self.maker = maker
        self.confirm = confirm


def entries(folders=None):
    """Every file of the package: where it comes from, what writes it, and whether the level's
    signoff report must list it among the inputs that it judged. A level's layout files come from
    its build folder, or from the folder that folders names for it (an ECO's)."""
    result = []
    for level in LEVELS:
        prefix = "" if level == "wss_cluster" else "top-"
        folder = (folders or {}).get(level, level)
        if folder != level:
            prefix = f"{folder.rstrip('0123456789')}-"
        result.append(Entry(f"{level}/{level}.gds", "build", f"{folder}/final.gds", f"make {prefix}gds", True))
        result.append(Entry(f"{level}/{level}.lef", "build", f"{folder}/views/{level}.lef", f"make {prefix}views"))
        for corner in CORNERS:
            result.append(Entry(f"{level}/{level}_{corner}.lib", "build", f"{folder}/views/{level}_{corner}.lib",
                                f"make {prefix}views"))
        result.append(Entry(f"{level}/{level}.v", "build", f"{folder}/final.v", f"make {prefix}final"))
        for corner in CORNERS:
            result.append(Entry(f"{level}/{level}_{corner}.spef", "signoff", f"parasitics/{corner}.spef",
                                "signoff run"))
        for mode in MODES:
            result.append(Entry(f"{level}/{level}.{mode}.sdc", "commit", f"constraints/{level}.{mode}.sdc",
                                "git show", True))
        result.append(Entry(f"{level}/{level}.scan_chains.txt", "work", f"{level}.scan_chains.txt",
                            "handoff.py scan", True))
        result.append(Entry(f"{level}/{level}.power.tsv", "signoff", "power/instances.tsv", "signoff run"))
        for mode in MODES:
            for corner in CORNERS:
                for check in ("setup", "hold"):
                    result.append(Entry(f"{level}/timing/{level}.{mode}_{corner}.{check}.rpt", "signoff",
                                        f"timing/{mode}/{corner}/{check}.rpt", "signoff run"))
    return result


def level_of(entry):
    return entry.path.split("/", 1)[0]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def full_commit(commit):
    run = subprocess.run(["git", "rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}"],
                         capture_output=True, text=True)
    if run.returncode:
        raise Refused(f"commit {commit} is not in this repository")
    return run.stdout.strip()


def signoff_folders(pairs):
    folders = {}
    for pair in pairs:
        level, _, folder = pair.partition("=")
        if level not in LEVELS or not folder:
            raise Refused(f"--signoff {pair}: expected LEVEL=FOLDER with LEVEL one of {', '.join(LEVELS)}")
        folders[level] = Path(folder)
    missing = [level for level in LEVELS if level not in folders]
    if missing:
        raise Refused(f"no signoff folder for {', '.join(missing)}")
    return folders


# scan chains

def read_raw(path):
    """Chains as scripts/handoff_scan.tcl walked them, and the ports behind each block's pins."""
    chains = {}
    pins = {}
    design = None
    chain = None
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            fields = text.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "design":
                design = fields[1]
            elif kind == "chain":
                chain = {"port": fields[2], "elements": [], "end": None, "fault": None}
                chains[int(fields[1])] = chain
            elif kind == "pin":
                pins[(fields[1], fields[2])] = fields[3]
            elif chain is None:
                raise Refused(f"{path}:{number}: {kind} line before the first chain")
            elif kind in ("flop", "block"):
                chain["elements"].append(fields)
            elif kind == "end":
                chain["end"] = (fields[1], int(fields[2]))
            elif kind == "open":
                chain["fault"] = "ends on an open net"
            elif kind == "loads":
                chain["fault"] = f"net {fields[2]} has {fields[1]} scan loads"
            elif kind == "loop":
                chain["fault"] = f"loops at {fields[1]}"
            else:
                raise Refused(f"{path}:{number}: unknown line {kind}")
    if design is None or not chains:
        raise Refused(f"{path}: no design or no chain")
    return design, chains, pins


def read_report(path):
    chains = {}
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            match = REPORT_LINE.match(text)
            if not match:
                raise Refused(f"{path}:{number}: not a chain line: {text.rstrip()}")
            index, clock, flops, inversions, first, last, out, through = match.groups()
            chains[int(index)] = {"clock": clock, "flops": int(flops), "inversions": int(inversions),
                                  "first": first, "last": last, "out": out,
                                  "through": [] if through == "-" else through.split(",")}
    return chains


def read_definition(path):
    """Chain lines of a definition this script wrote: clock, length and scan_out inversion."""
    chains = {}
    with open(path) as stream:
        for text in stream:
            fields = text.split()
            if fields and fields[0] == "chain":
                values = dict(zip(fields[2::2], fields[3::2]))
                chains[int(fields[1])] = {"clock": values["clock"], "length": int(values["length"]),
                                          "out_inverted": int(values["out_inverted"])}
    if not chains:
        raise Refused(f"{path}: no chain")
    return chains


def compose(index, chain, pins, partitions):
    """Positions, inversion flags and clock of one chain; the inversions of this level alone."""
    if chain["fault"]:
        raise Refused(f"chain {index} {chain['fault']}")
    if chain["end"] is None:
        raise Refused(f"chain {index} has no end")
    lines = []
    clocks = set()
    inverted = 0
    position = 0
    own_flops = []
    own_inversions = 0
    through = []
    for fields in chain["elements"]:
        if fields[0] == "flop":
            name, passed, clock = fields[1], int(fields[2]), fields[3]
            if clock == "-":
                raise Refused(f"chain {index}: {name} has no clock from a port")
            inverted ^= passed % 2
            position += 1
            lines.append(f"flop {position} {inverted} {name}")
            clocks.add(clock)
            own_flops.append(name)
            own_inversions += passed + 1
            inverted ^= 1
        else:
            name, master, inner, passed = fields[1], fields[2], int(fields[3]), int(fields[4])
            if master not in partitions:
                raise Refused(f"chain {index} passes {name}, a {master}, and no definition of {master} was given")
            definition, inner_chains = partitions[master]
            if inner not in inner_chains:
                raise Refused(f"chain {index} passes {name} chain {inner}, which {definition} does not list")
            part = inner_chains[inner]
            root = pins.get((name, part["clock"]))
            if root is None:
                raise Refused(f"chain {index}: no port drives {name}/{part['clock']}")
            inverted ^= passed % 2
            lines.append(f"partition {position + 1} {position + part['length']} {inverted} {name} {definition} {inner}")
            position += part["length"]
            clocks.add(root)
            own_inversions += passed
            through.append(f"{name}:{inner}")
            inverted ^= part["out_inverted"]
    port, passed = chain["end"]
    if port != f"scan_out[{index}]":
        raise Refused(f"chain {index} from {chain['port']} ends at {port}")
    inverted ^= passed % 2
    own_inversions += passed
    if len(clocks) != 1:
        raise Refused(f"chain {index} has clocks {sorted(clocks) or 'none'}")
    clock = clocks.pop()
    header = (f"chain {index} clock {clock} scan_in {chain['port']} scan_out {port} "
              f"length {position} out_inverted {inverted}")
    summary = {"clock": clock, "flops": len(own_flops), "inversions": own_inversions, "out": port,
               "through": through, "first": own_flops[0] if own_flops else "-",
               "last": own_flops[-1] if own_flops else "-"}
    return [header] + lines, summary


def compare(index, summary, report):
    """Differences between a chain as extracted and as the flow's scan report gives it."""
    found = []
    if summary["flops"] != report["flops"]:
        found.append(f"{summary['flops']} flops, the flow's scan report has {report['flops']}")
    if summary["inversions"] % 2 != report["inversions"] % 2:
        found.append(f"{summary['inversions']} inversions, the flow's scan report has {report['inversions']}")
    for key in ("first", "last", "out", "through"):
        if summary[key] != report[key]:
            found.append(f"{key} {summary[key]}, the flow's scan report has {report[key]}")
    if report["clock"] != "-" and summary["clock"] != report["clock"]:
        found.append(f"clock {summary['clock']}, the flow's scan report has {report['clock']}")
    return [f"chain {index}: {text}" for text in found]


def scan(args):
    design, chains, pins = read_raw(args.raw)
    report = read_report(args.report)
    partitions = {}
    for pair in args.partition:
        master, _, path = pair.partition("=")
        partitions[master] = (f"{master}/{master}.scan_chains.txt", read_definition(path))
    if sorted(chains) != sorted(report):
        raise Refused(f"the database has chains {sorted(chains)}, the flow's scan report {sorted(report)}")

    body = []
    found = []
    for index in sorted(chains):
        lines, summary = compose(index, chains[index], pins, partitions)
        found += compare(index, summary, report[index])
        body += lines
    if found:
        raise Refused("\n".join(found))

    database = "/".join(Path(args.odb).parts[-2:])
    head = [
        f"# scan chains of {design}, written by scripts/handoff.py from its final database",
        f"# database {database} sha256 {sha256(args.odb)}",
        "# flop POSITION INVERTED INSTANCE",
        "# partition FIRST LAST INVERTED INSTANCE DEFINITION CHAIN",
        "# INVERTED is 1 where the data at the element's scan input is the complement of the data at scan_in;",
        "# a flop inside a partition takes its own definition's INVERTED, exclusive-or that of the partition line",
    ]
    with open(args.out, "w") as stream:
        stream.write("\n".join(head + body) + "\n")
    print(f"handoff: {len(chains)} chains of {design} in {args.out}")


# package

def level_folders(pairs):
    folders = {}
    for pair in pairs:
        level, _, folder = pair.partition("=")
        if level not in LEVELS or not folder:
            raise Refused(f"--folder {pair}: give LEVEL=FOLDER for one of {', '.join(LEVELS)}")
        folders[level] = folder
    return folders


def collect(args):
    commit = full_commit(args.commit)
    folders = level_folders(args.folder)
    signoff = signoff_folders(args.signoff)
    build = Path(args.build)
    work = Path(args.work)
    sources = {}
    problems = []
    for entry in entries(folders):
        if entry.origin == "commit":
            run = subprocess.run(["git", "show", f"{commit}:{entry.source}"], capture_output=True)
            if run.returncode or not run.stdout:
                problems.append(f"missing or empty: {entry.source} at commit {commit[:12]} (for {entry.path})")
            sources[entry.path] = run.stdout
            continue
        base = {"build": build, "work": work, "signoff": signoff[level_of(entry)]}[entry.origin]
        source = base / entry.source
        if not source.is_file():
            problems.append(f"missing: {source} (for {entry.path}, written by {entry.maker})")
        elif source.stat().st_size == 0:
            problems.append(f"empty: {source} (for {entry.path}, written by {entry.maker})")
        sources[entry.path] = source
    if problems:
        raise Refused("\n".join(problems))

    out = Path(args.out)
    for entry in entries(folders):
        target = out / entry.path
        target.parent.mkdir(parents=True, exist_ok=True)
        if target.exists():
            target.unlink()
        if isinstance(sources[entry.path], bytes):
            target.write_bytes(sources[entry.path])
        else:
            shutil.copyfile(sources[entry.path], target)
    print(f"handoff: {len(sources)} files in {out}")


def signoff_inputs(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Refused(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise Refused(f"{path}: unreadable ({error})")
    if report.get("verdict") != "PASS":
        raise Refused(f"{path}: verdict {report.get('verdict')}, "
                      "and only a level that passed its signoff run is handed off")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        raise Refused(f"{path}: no inputs listed, so the package cannot be matched with what signoff judged")
    return inputs


def listed(inputs, name):
    return [digest for key, digest in inputs.items() if key == name or key.endswith("/" + name)]


def read_as(entry, path, digest):
    """The file that a signoff run would have read in place of a package file, and its SHA-256:
    the file itself, or for a chain definition the database that it was read from."""
    if entry.origin in ("build", "commit"):
        return entry.source, digest
    if entry.origin == "work":
        with open(path) as stream:
            head = [stream.readline() for _ in range(2)]
        match = DATABASE_LINE.match(head[1].rstrip("\n"))
        if not match:
            raise Refused(f"{entry.path}: no database line")
        return match.group(1), match.group(2)
    return None, None


def manifest(args):
    package = Path(args.package)
    (package / MANIFEST).unlink(missing_ok=True)
    commit = full_commit(args.commit)
    if not re.fullmatch(r"\d+", args.record):
        raise Refused(f"run record '{args.record}' is not a number")

    folders = level_folders(args.folder)
    problems = []
    rows = []
    digests = {}
    for entry in entries(folders):
        path = package / entry.path
        if not path.is_file():
            problems.append(f"missing from the package: {entry.path}")
        elif path.stat().st_size == 0:
            problems.append(f"empty in the package: {entry.path}")
        else:
            digests[entry.path] = sha256(path)
            rows.append(f"{digests[entry.path]} {path.stat().st_size:>11} {entry.path}")

    # every file that a signoff run read must be the one it judged
    reports = {}
    for level, folder in signoff_folders(args.signoff).items():
        try:
            reports[level] = signoff_inputs(folder)
        except Refused as error:
            problems.append(str(error))
    for entry in entries(folders):
        if entry.path not in digests or len(reports) != len(LEVELS):
            continue
        try:
            name, digest = read_as(entry, package / entry.path, digests[entry.path])
        except Refused as error:
            problems.append(str(error))
            continue
        if name is None:
            continue
        if entry.confirm and not listed(reports[level_of(entry)], name):
            problems.append(f"{entry.path}: the {level_of(entry)} signoff report does not list {name}")
        for level, inputs in reports.items():
            if any(recorded != digest for recorded in listed(inputs, name)):
                problems.append(f"{entry.path}: {name} differs from the file that the {level} signoff run read")
    if problems:
        raise Refused("\n".join(problems))

    text = "\n".join([
        "# generated by scripts/handoff.py (make handoff); sha256, bytes and path of each file",
        f"commit {commit}",
        f"record {args.record}",
        f"files {len(rows)}",
    ] + sorted(rows, key=lambda row: row.split()[2])) + "\n"
    targets = [package / MANIFEST] + ([Path(args.copy)] if args.copy else [])
    for target in targets:
        # a new file, never one written in place, since a fault case's copy shares its files by hard links
        handle, temporary = tempfile.mkstemp(dir=target.parent, prefix=".manifest")
        with os.fdopen(handle, "w") as stream:
            stream.write(text)
        os.chmod(temporary, 0o644)
        os.replace(temporary, target)
    print(f"handoff: manifest of {len(rows)} files, commit {commit[:12]}, record {args.record}, in "
          + " and ".join(str(target) for target in targets))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("scan", help="scan chain definition of one level")
    command.add_argument("--raw", required=True, help="chains as scripts/handoff_scan.tcl wrote them")
    command.add_argument("--report", required=True, help="the flow's scan report of the level")
    command.add_argument("--odb", required=True, help="the database the chains were read from")
    command.add_argument("--partition", action="append", default=[], help="MASTER=definition of a hardened block")
    command.add_argument("--out", required=True)

    command = commands.add_parser("collect", help="copy the package's files")
    command.add_argument("--build", required=True)
    command.add_argument("--signoff", action="append", default=[], help="LEVEL=signoff output folder")
    command.add_argument("--work", required=True, help="folder of the scan chain definitions")
    command.add_argument("--folder", action="append", default=[], help="LEVEL=build folder of its layout, if not LEVEL")
    command.add_argument("--commit", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("manifest", help="check a package and write its manifest")
    command.add_argument("package")
    command.add_argument("--signoff", action="append", default=[], help="LEVEL=signoff output folder")
    command.add_argument("--commit", required=True)
    command.add_argument("--record", required=True)
    command.add_argument("--folder", action="append", default=[], help="LEVEL=build folder of its layout, if not LEVEL")
    command.add_argument("--copy", help="a second copy of the manifest")

    args = parser.parse_args()
    try:
        {"scan": scan, "collect": collect, "manifest": manifest}[args.command](args)
    except Refused as error:
        for line in str(error).splitlines():
            print(f"handoff: {line}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
