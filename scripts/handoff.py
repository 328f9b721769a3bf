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
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LEVELS = ("wss_cluster", "wss_top")
MODES = ("func", "shift", "mbist")
CORNERS = ("SS", "TT", "FF")
MANIFEST = "manifest.txt"

REPORT_LINE = re.compile(r"^chain\s+(\d+)\s+clock\s+(\S+)\s+flops\s+(\d+)\s+inversions\s+(\d+)\s+"
                         r"first\s+(\S+)\s+last\s+(\S+)\s+out\s+(\S+)\s+through\s+(\S+)\s*$")
DATABASE_LINE = re.compile(r"^# database (\S+) sha256 ([0-9a-f]{64})$")
SOURCE_LINE = re.compile(r"^# source (\S+) sha256 ([0-9a-f]{64})$")
BODY_LINE = re.compile(r"^# body sha256 ([0-9a-f]{64})$")
SDC_SCRIPT = Path(__file__).resolve().parent / "handoff_sdc.tcl"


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
            result.append(Entry(f"{level}/{level}.{mode}.sdc", "written", f"constraints/{level}.{mode}.sdc",
                                "handoff.py constraints", True))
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
    full_commit(args.commit)
    folders = level_folders(args.folder)
    signoff = signoff_folders(args.signoff)
    build = Path(args.build)
    work = Path(args.work)
    sources = {}
    problems = []
    for entry in entries(folders):
        if entry.origin == "written":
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
        if entry.path not in sources:
            continue
        target = out / entry.path
        target.parent.mkdir(parents=True, exist_ok=True)
        if target.exists():
            target.unlink()
        shutil.copyfile(sources[entry.path], target)
    print(f"handoff: {len(sources)} files in {out}")


# constraints

def sta_session(out, level, mode, kit, netlist, partition_lib=None, spef=None, tree=None, sdc=None, cwd=None,
                load_only=False):
    """One run of scripts/handoff_sdc.tcl: the repository's constraints sourced from tree, or the
    package's SDC read. Returns the Warning and Error lines from the package's SDC on, and the
    reason if the session stopped; the netlist's own (black boxes for physical cells) are left out."""
    env = dict(os.environ, KIT=str(kit), HANDOFF_LEVEL=level, HANDOFF_MODE=mode, HANDOFF_OUT=str(out),
               HANDOFF_NETLIST=str(netlist))
    for name, value in (("HANDOFF_PARTITION_LIB", partition_lib), ("HANDOFF_SPEF", spef),
                        ("HANDOFF_TREE", tree), ("HANDOFF_SDC", sdc)):
        if value is not None:
            env[name] = str(value)
    if load_only:
        env.update(HANDOFF_LOAD_ONLY="1", HANDOFF_CORNERS="TT")
    log = Path(f"{out}.log")
    Path(f"{out}.figures").unlink(missing_ok=True)
    with open(log, "w") as stream:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SDC_SCRIPT)],
                             cwd=cwd, env=env, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    if sdc is not None:
        text = text.partition(f"handoff: reading {sdc}\n")[2]
    messages = [line for line in text.splitlines() if re.match(r"(Warning|Error)\b", line)]
    if run.returncode or not Path(f"{out}.figures").is_file():
        messages.append(f"session stopped, log in {log}")
    return messages


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for text in stream:
            fields = text.rstrip("\n").split("\t")
            figures[(fields[0], fields[1])] = fields[2:]
    return figures


def sdc_commands(text):
    """The commands of a write_sdc file, each with its own lines and in one line of single spaces."""
    commands = []
    lines = []
    for line in text.splitlines():
        lines.append(line)
        if line.endswith("\\"):
            continue
        joined = " ".join(part.rstrip("\\").strip() for part in lines)
        commands.append((re.sub(r"\s+", " ", joined).strip(), lines))
        lines = []
    return commands


def comment_above(path, line):
    lines = Path(path).read_text().splitlines()[:line - 1]
    block = []
    while lines and lines[-1].lstrip().startswith("#"):
        block.insert(0, lines.pop().lstrip().lstrip("#").strip())
    return " ".join(block)


def lib_cells_any_library(command):
    """A lib cell by its name in any library, since write_sdc names the library of one corner."""
    def rename(match):
        names = dict.fromkeys("*/" + name.split("/", 1)[-1] for name in match.group(1).split())
        return "[get_lib_cells {" + " ".join(names) + "}]"
    return re.sub(r"\[get_lib_cells \{([^}]*)\}\]", rename, command)


def assemble_sdc(level, mode, prefix, tree):
    """The package's SDC from a session's write_sdc, with the files it was sourced from and the
    comment above each exception in its file."""
    tree = Path(tree).resolve()
    head = [f"# {mode} constraints of {level} as signoff applies them, written by scripts/handoff.py",
            "# from an OpenSTA session of the level's netlist and parasitics at SS, TT and FF"]
    for text in Path(f"{prefix}.sourced").read_text().splitlines():
        path = Path(text)
        name = path.relative_to(tree).as_posix() if path.is_relative_to(tree) else str(path)
        head.append(f"# source {name} sha256 {sha256(path)}")
    reasons = {}
    for text in Path(f"{prefix}.reasons").read_text().splitlines():
        file, line, command = text.split("\t", 2)
        name = Path(file).resolve().relative_to(tree).as_posix()
        comment = comment_above(file, int(line))
        reasons[command] = f"{name} line {line}" + (f": {comment}" if comment else "")

    body = ["set_units -time ps -capacitance fF"]
    seen = set()
    for command, lines in sdc_commands(Path(f"{prefix}.raw.sdc").read_text()):
        if not command or command.startswith("#"):
            continue
        word = command.split()[0]
        if word in ("source", "read_sdc", "proc", "set_units"):
            raise Refused(f"{prefix}.raw.sdc: {word} in the written constraints")
        if command in reasons:
            body.append(f"# {reasons[command]}")
        fixed = [lib_cells_any_library(line) for line in lines]
        if "get_lib_cells" in command:
            key = " ".join(fixed)
            if key in seen:
                continue
            seen.add(key)
        body += fixed
    text = "\n".join(body) + "\n"
    head.append(f"# body sha256 {hashlib.sha256(text.encode()).hexdigest()}")
    return "\n".join(head) + "\n" + text


def level_files(package, level, mode):
    """Package files that a timing session of one level and mode reads, CORNER standing for SS, TT or FF."""
    files = {"netlist": package / level / f"{level}.v", "sdc": package / level / f"{level}.{mode}.sdc",
             "spef": package / level / f"{level}_CORNER.spef"}
    if level == "wss_top":
        files["partition_lib"] = package / "wss_cluster" / "wss_cluster_CORNER.lib"
    return files


def load_folder(folder, files):
    """An empty folder with links to the given package files, and their names there."""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    names = {}
    for key, path in files.items():
        for corner in CORNERS if "CORNER" in path.name else [None]:
            source = Path(str(path).replace("CORNER", corner)) if corner else path
            target = folder / source.name
            try:
                os.link(source, target)
            except OSError:
                shutil.copyfile(source, target)
        names[key] = path.name
    return names


def constraints(args):
    commit = full_commit(args.commit)
    package = Path(args.package)
    work = Path(args.work) / "constraints"
    if work.exists():
        shutil.rmtree(work)
    tree = work / "tree"
    tree.mkdir(parents=True)
    archive = subprocess.run(["git", "archive", commit, "constraints"], capture_output=True)
    if archive.returncode:
        raise Refused(f"constraints of commit {commit[:12]} not read: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", str(tree)], input=archive.stdout, check=True)
    cases = [(level, mode) for level in args.level or LEVELS for mode in MODES]

    def repository(case):
        level, mode = case
        files = level_files(package, level, mode)
        prefix = work / f"{level}.{mode}.repository"
        partition_lib = files.get("partition_lib")
        return sta_session(prefix, level, mode, args.kit, files["netlist"].resolve(),
                           partition_lib=partition_lib and partition_lib.resolve(), spef=files["spef"].resolve(),
                           tree=tree.resolve())

    def packaged(case):
        level, mode = case
        folder = work / f"{level}.{mode}.package"
        names = load_folder(folder, level_files(package, level, mode))
        return sta_session((work / f"{level}.{mode}.package").resolve() / "session", level, mode, args.kit,
                           names["netlist"], partition_lib=names.get("partition_lib"), spef=names["spef"],
                           sdc=names["sdc"], cwd=folder)

    with ThreadPoolExecutor(args.jobs) as pool:
        stopped = [f"{level} {mode}, repository's constraints: {message}"
                   for (level, mode), messages in zip(cases, pool.map(repository, cases))
                   for message in messages if message.startswith("session stopped")]
        if stopped:
            raise Refused("\n".join(stopped))
        for level, mode in cases:
            target = package / level / f"{level}.{mode}.sdc"
            target.unlink(missing_ok=True)
            target.write_text(assemble_sdc(level, mode, work / f"{level}.{mode}.repository", tree))
        problems = [f"{level} {mode}, package: {message}"
                    for (level, mode), messages in zip(cases, pool.map(packaged, cases)) for message in messages]

    lines = []
    for level, mode in cases:
        ours = read_figures(work / f"{level}.{mode}.repository.figures") if not problems else {}
        theirs_path = work / f"{level}.{mode}.package" / "session.figures"
        if not ours or not theirs_path.is_file():
            continue
        theirs = read_figures(theirs_path)
        for key, values in ours.items():
            if theirs.get(key) != values:
                problems.append(f"{level} {mode} {' '.join(key)}: {' '.join(theirs.get(key, ['none']))} from the "
                                f"package, {' '.join(values)} from the repository's constraints")
        setup = [ours[(corner, "setup")][0] for corner in CORNERS]
        hold = [ours[(corner, "hold")][0] for corner in CORNERS]
        lines.append(f"{level} {mode}: setup {'/'.join(setup)} hold {'/'.join(hold)} ps at SS/TT/FF, "
                     f"unconstrained {ours[('all', 'unconstrained')][0]}, alike in both sessions")
        references = {}
        for text in Path(work / f"{level}.{mode}.repository.references").read_text().splitlines():
            _, clock, kind, corner, pin, offset = text.split("\t")
            references.setdefault(clock, {})[(kind, corner)] = (pin, offset)
        for clock, found in references.items():
            pin = found[("all", "TT")][0]
            offsets = "/".join(found[("all", corner)][1] for corner in CORNERS)
            lines.append(f"{level} {mode}: {clock} budgets count from {pin}, {offsets} ps from the mean at SS/TT/FF")
            for corner in CORNERS:
                alone, offset = found[("alone", corner)]
                if alone != pin:
                    lines.append(f"{level} {mode}: {clock} at {corner} alone would count from {alone}, {offset} ps from the mean")
    if problems:
        raise Refused("\n".join(problems))
    for line in lines:
        print(f"handoff: {line}")


def check_sdc(package, entry, kit, work):
    """Problems of one of the package's SDC files: a source line that names no file of the commit,
    an edit after it was written, a command that reads a file, or messages when a session loads it."""
    path = package / entry.path
    text = path.read_text(errors="replace")
    lines = text.splitlines(keepends=True)
    sources = [SOURCE_LINE.match(line.rstrip("\n")) for line in lines if line.startswith("# source ")]
    body = [index for index, line in enumerate(lines) if BODY_LINE.match(line.rstrip("\n"))]
    problems = []
    if not sources or not all(sources) or len(body) != 1:
        problems.append(f"{entry.path}: no source and body lines of scripts/handoff.py")
    elif hashlib.sha256("".join(lines[body[0] + 1:]).encode()).hexdigest() != \
            BODY_LINE.match(lines[body[0]].rstrip("\n")).group(1):
        problems.append(f"{entry.path}: edited after scripts/handoff.py wrote it")
    scripted = []
    for command in sdc_commands("".join(line for line in lines if not line.startswith("#"))):
        words = command[0].split()
        if words and (words[0] in ("source", "read_sdc", "read_verilog", "read_liberty", "read_spef", "proc")
                      or "at_mean_arrival" in words or "[info" in command[0]):
            scripted.append(f"{entry.path}: sources a file or runs a script: {command[0][:120]}")
    if scripted:
        return problems + scripted
    level = level_of(entry)
    mode = entry.path.rsplit(".", 2)[1]
    files = level_files(package, level, mode)
    del files["spef"]
    folder = Path(work) / "load" / f"{level}.{mode}"
    names = load_folder(folder, files)
    messages = sta_session(folder.resolve() / "session", level, mode, kit, names["netlist"],
                           partition_lib=names.get("partition_lib"), sdc=names["sdc"], cwd=folder, load_only=True)
    return problems + [f"{entry.path}: does not load: {message}" for message in messages]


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
    """The files that a signoff run would have read in place of a package file, with their SHA-256:
    the file itself, the constraint files that an SDC was written from, or for a chain definition
    the database that it was read from."""
    if entry.origin == "build":
        return [(entry.source, digest)]
    if entry.origin == "written":
        with open(path, errors="replace") as stream:
            return [match.groups() for match in map(SOURCE_LINE.match, (line.rstrip("\n") for line in stream))
                    if match and not match.group(1).startswith("/")]
    if entry.origin == "work":
        with open(path) as stream:
            head = [stream.readline() for _ in range(2)]
        match = DATABASE_LINE.match(head[1].rstrip("\n"))
        if not match:
            raise Refused(f"{entry.path}: no database line")
        return [match.groups()]
    return []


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
            files = read_as(entry, package / entry.path, digests[entry.path])
        except Refused as error:
            problems.append(str(error))
            continue
        named = entry.source if entry.origin == "written" else files[0][0] if files else None
        if entry.confirm and named and not listed(reports[level_of(entry)], named):
            problems.append(f"{entry.path}: the {level_of(entry)} signoff report does not list {named}")
        for name, digest in files:
            for level, inputs in reports.items():
                if any(recorded != digest for recorded in listed(inputs, name)):
                    problems.append(f"{entry.path}: {name} differs from the file that the {level} signoff run read")

    # every SDC stands alone and loads on the package's netlist
    written = [entry for entry in entries(folders) if entry.origin == "written" and entry.path in digests]
    with ThreadPoolExecutor(args.jobs) as pool:
        for found in pool.map(lambda entry: check_sdc(package, entry, args.kit, args.work), written):
            problems += found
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
    command.add_argument("--kit", required=True, help="folder of the kit's Liberty views (make kit)")
    command.add_argument("--work", required=True, help="folder for the sessions that load each SDC")
    command.add_argument("--jobs", type=int, default=1, help="timing sessions at a time")

    command = commands.add_parser("constraints", help="one SDC of each level and mode, as signoff applies it")
    command.add_argument("package")
    command.add_argument("--commit", required=True)
    command.add_argument("--kit", required=True, help="folder of the kit's Liberty views (make kit)")
    command.add_argument("--work", required=True)
    command.add_argument("--jobs", type=int, default=1, help="timing sessions at a time")
    command.add_argument("--level", action="append", choices=LEVELS, help="only this level")

    args = parser.parse_args()
    try:
        {"scan": scan, "collect": collect, "manifest": manifest, "constraints": constraints}[args.command](args)
    except Refused as error:
        for line in str(error).splitlines():
            print(f"handoff: {line}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
