#!/usr/bin/env python3
"""Four-state netlist simulation: no control output of a level may be unknown after reset."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_models  # noqa: E402
from scan_shift_sim import module_ports  # noqa: E402

CONTROL = re.compile(r"(_valid|_ready|^ahb_hreadyout|^ahb_hresp|^tdo|^stl_req|^sts_init_done|^bist_done)$")

# half periods in ps, in the ratio of the functional clocks
CLOCKS = {"core_clk": 556, "hclk": 1000, "tck": 10000}
RESETS = ("core_rst_n", "hresetn", "trst_n")
HIGH = ("ahb_hready",)
RESET_CYCLES = 20
CHECK_CYCLES = 400


def bench(top, ports, unknown):
    lines = ["`timescale 1ps/1ps", "module xcheck_tb;"]
    monitored = []
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  wire {vector}{name};" if direction == "output" else f"  reg {vector}{name};")
        if direction == "output" and CONTROL.search(name):
            monitored.append((name, width))
    if not monitored:
        raise SystemExit(f"{top} has no control output to check")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for name in sorted(ports))});")
    lines.append("  integer cycle;")
    lines.append("  integer unknown;")
    lines.append("  initial begin")
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input":
            continue
        if name in unknown:
            value = "'bx"
        elif name in CLOCKS or name in RESETS:
            value = "0"
        elif name in HIGH:
            value = "1"
        else:
            value = "0"
        lines.append(f"    {name} = {value};")
    lines.append("  end")
    for name in CLOCKS:
        if name in ports and name not in unknown:
            lines.append(f"  always #{CLOCKS[name]} {name} = ~{name};")

    release = RESET_CYCLES * 2 * CLOCKS["core_clk"]
    lines.append("  initial begin")
    lines.append(f"    #{release};")
    for name in RESETS:
        if name in ports and name not in unknown:
            lines.append(f"    {name} = 1;")
    lines.append("    unknown = 0;")
    lines.append(f"    for (cycle = 0; cycle < {CHECK_CYCLES}; cycle = cycle + 1) begin")
    lines.append("      @(negedge core_clk);")
    for name, width in monitored:
        lines.append(f"      if (^{name} === 1'bx) begin")
        lines.append("        unknown = unknown + 1;")
        lines.append("        if (unknown <= 20)")
        lines.append(f"          $display(\"X {name} = %b at cycle %0d after reset\", {name}, cycle);")
        lines.append("      end")
    lines.append("    end")
    lines.append(f"    $display(\"checked {len(monitored)} control outputs for {CHECK_CYCLES} cycles after reset\");")
    lines.append("    if (unknown == 0) $display(\"XCHECK PASS\");")
    lines.append("    else $display(\"XCHECK FAIL: %0d unknown samples\", unknown);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", monitored


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the level's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", required=True, help="folder of the unpacked kit Liberty")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--unknown", action="append", default=[], help="input held unknown for the whole run")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    ports = module_ports(args.netlist, args.top)
    for name in args.unknown:
        if name not in ports:
            raise SystemExit(f"{args.top} has no port {name}")
    text, monitored = bench(args.top, ports, set(args.unknown))
    bench_file = os.path.join(args.out, "xcheck_tb.v")
    with open(bench_file, "w") as handle:
        handle.write(text)

    models = kit_models.build(args.kit, args.netlist, os.path.join(args.out, "models"), args.models)
    binary = os.path.join(args.out, "xcheck.vvp")
    build = ["iverilog", "-g2012", "-s", "xcheck_tb", "-o", binary, bench_file, *models, *args.netlist]
    with open(os.path.join(args.out, "build.log"), "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise SystemExit(f"iverilog failed, log in {args.out}/build.log")
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    with open(os.path.join(args.out, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith(("X ", "XCHECK", "checked"))]
    print("\n".join(lines))
    return 0 if run.returncode == 0 and "XCHECK PASS" in lines else 1


if __name__ == "__main__":
    sys.exit(main())
