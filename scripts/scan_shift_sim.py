#!/usr/bin/env python3
"""Flush a pattern through every scan chain of a netlist and check it at scan_out."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_models  # noqa: E402

LINE = re.compile(r"^chain\s+(\d+)\s+clock\s+(\S+)\s+flops\s+(\d+)\s+inversions\s+(\d+)\s+"
                  r"first\s+(\S+)\s+last\s+(\S+)\s+out\s+(\S+)\s+through\s+(\S+)\s*$")
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "scan", "scan_shift_tb.sv")


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = LINE.match(line)
            if not match:
                raise SystemExit(f"{path}:{number}: not a chain line: {line.rstrip()}")
            index, clock, flops, inversions, first, last, out, through = match.groups()
            segments = [] if through == "-" else [(name, int(chain)) for name, chain in
                                                 (part.rsplit(":", 1) for part in through.split(","))]
            chains[int(index)] = {"clock": clock, "flops": int(flops), "inversions": int(inversions),
                                  "first": first, "through": segments}
    return chains


def module_ports(netlists, top):
    for netlist in netlists:
        with open(netlist) as handle:
            text = handle.read()
        match = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
        if match:
            widths = {}
            for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                        match.group(2), re.M):
                widths[name] = (direction, int(msb) - int(lsb) + 1 if msb else 1)
            return widths
    raise SystemExit(f"no module {top} in {' '.join(netlists)}")


# tie the scan input of one flop low, in a copy of the netlist that holds it
def break_chain(netlists, flop, out):
    pattern = re.compile(rf"(^\s*\w+\s+\\?{re.escape(flop)}\s*\((?:(?!\);).)*?\.SI\()([^()]*)(\))", re.M | re.S)
    result = []
    found = 0
    for netlist in netlists:
        with open(netlist) as handle:
            text = handle.read()
        text, count = pattern.subn(r"\g<1>1'b0\3", text)
        if count:
            found += count
            netlist = os.path.join(out, "broken_" + os.path.basename(netlist))
            with open(netlist, "w") as handle:
                handle.write(text)
        result.append(netlist)
    if found != 1:
        raise SystemExit(f"break: flop {flop} found {found} times")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the level's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the level")
    parser.add_argument("--partition-chains", help="chain report of the partition that top chains pass")
    parser.add_argument("--kit", required=True, help="folder of the unpacked kit Liberty")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--break-chain", type=int, help="tie the scan input of this chain's first flop low")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    chains = read_chains(args.chains)
    partition = read_chains(args.partition_chains) if args.partition_chains else {}
    ports = module_ports(args.netlist, args.top)
    count = ports.get("scan_in", ("input", 0))[1]
    if count == 0 or sorted(chains) != list(range(count)):
        raise SystemExit(f"chain report lists chains {sorted(chains)}, the netlist has {count} scan inputs")

    # expected length and inversions, partitions included
    words = []
    for index in range(count):
        chain = chains[index]
        length = chain["flops"]
        inversions = chain["inversions"]
        for name, inner in chain["through"]:
            if inner not in partition:
                raise SystemExit(f"chain {index} passes {name} chain {inner}, which no partition report lists")
            length += partition[inner]["flops"]
            inversions += partition[inner]["inversions"]
        words += [length, inversions]
    lengths_file = os.path.join(args.out, "chains.hex")
    with open(lengths_file, "w") as handle:
        handle.write("".join(f"{word:08x}\n" for word in words))

    netlists = args.netlist
    if args.break_chain is not None:
        flop = chains[args.break_chain]["first"]
        if flop == "-":
            raise SystemExit(f"chain {args.break_chain} has no flop of this level to break")
        netlists = break_chain(netlists, flop, args.out)
        print(f"scan input of {flop} (chain {args.break_chain}) tied low")

    models = kit_models.build(args.kit, netlists, os.path.join(args.out, "models"), args.models)
    defines = [f"-DSCAN_DUT={args.top}", f"-DSCAN_CHAINS={count}"]
    if "hclk" in ports:
        defines.append("-DSCAN_HCLK")
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING",
             "-Wno-TIMESCALEMOD", "--top-module", "scan_shift_tb", *defines, "-j", str(args.threads),
             "-CFLAGS", "-O1", "--Mdir", os.path.join(args.out, "obj"), "-o", "../scan_shift_tb",
             BENCH, *models, *netlists]
    with open(os.path.join(args.out, "build.log"), "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise SystemExit(f"verilator failed, log in {args.out}/build.log")

    run = subprocess.run([os.path.join(args.out, "scan_shift_tb"), f"+chains={lengths_file}"],
                         capture_output=True, text=True)
    with open(os.path.join(args.out, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith(("chain ", "SCAN")) or re.match(r"^\d+ passed, \d+ failed$", line):
            print(line)
    lines = run.stdout.splitlines()
    passed = run.returncode == 0 and "SCAN SHIFT PASS" in lines and "SCAN SHIFT FAIL" not in lines
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
