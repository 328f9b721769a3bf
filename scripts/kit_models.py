"""Simulation models of the ASAP7 cells that a netlist uses, built from the kit's Liberty."""

import glob
import os
import re
import subprocess

GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("LVT", "RVT", "SLVT")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)")

ICG_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def liberty_files(kit):
    files = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            found = sorted(glob.glob(os.path.join(kit, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib")))
            if len(found) != 1:
                raise SystemExit(f"kit: expected one {group} {flavour} TT library in {kit}, found {len(found)}")
            files.append(found[0])
    return files


def defined_modules(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.M))


def used_cells(netlists):
    cells = set()
    defined = set()
    for netlist in netlists:
        with open(netlist) as handle:
            text = handle.read()
        cells |= set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M))
        defined |= defined_modules(text)
    cells -= defined
    cells -= {"module", "input", "output", "wire", "assign", "endmodule", "reg", "inout"}
    return cells


def build(kit, netlists, out, extra_models=()):
    """Write out/cells.v with a model of every kit cell; return the list of model files."""
    os.makedirs(out, exist_ok=True)
    cells_file = os.path.join(out, "cells.v")
    libraries = liberty_files(kit)
    script = " ".join(f"read_liberty -overwrite -ignore_miss_func {lib};" for lib in libraries)
    subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cells_file}.tmp"],
                   check=True, stdout=subprocess.DEVNULL)

    # Yosys leaves out the clock gates, whose Liberty has a statetable
    with open(f"{cells_file}.tmp") as handle:
        text = handle.read()
    gates = set()
    for lib in libraries:
        with open(lib) as handle:
            gates |= set(re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", handle.read()))
    text += "".join(ICG_MODEL.format(name=name) for name in sorted(gates - defined_modules(text)))

    known = defined_modules(text)
    for model in extra_models:
        with open(model) as handle:
            known |= defined_modules(handle.read())
    missing = used_cells(netlists) - known
    for name in sorted(missing):
        if not PHYSICAL.match(name):
            raise SystemExit(f"models: no model for cell {name}")
        text += f"module {name} ();\nendmodule\n"
    with open(cells_file, "w") as handle:
        handle.write(text)
    os.remove(f"{cells_file}.tmp")
    return [cells_file, *extra_models]
