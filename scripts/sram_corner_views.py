#!/usr/bin/env python3
"""Derive slow and fast Liberty views of the SRAM from its typical view.

The kit gives fakeregfile_128x64 one view, typical (0.7 V, 25 C). This script measures
how much slower (SS) and faster (FF) than typical the kit's own sequential cells are, over
the SRAM's slew and load range, and writes two views of the SRAM:

  slow: every delay, output transition and setup constraint times the largest SS/TT
        ratio measured; hold constraints and the rest unchanged.
  fast: every delay and output transition times the smallest FF/TT ratio measured;
        setup and hold constraints unchanged (hold is not reduced).

Each arc thus gets the ratio that is pessimistic for the check that it feeds: slow data
and late setup for setup at SS, early data and an unreduced hold window for hold at FF.
The ratios come from the clock-to-output arcs (cell_rise, cell_fall) and output
transitions of every rising-edge flip-flop in the kit's SEQ libraries of the given flavours,
at every table point whose input slew lies within the SRAM's clock slew range and whose
load lies within the SRAM's output load range (the kit's tables end at 46 fF), and from
the setup constraints at every point within the SRAM's slew range whose typical value is
at least half the SRAM's smallest setup constraint (small constraints give ratios of noise:
from 0.73 to 2.07 at 10 to 20 ps). Only rising-edge flip-flops are compared, as the SRAM is
one; latches and falling-edge flops are other circuits. The views remain
estimates: the SRAM's own slow and fast behaviour is not characterised.

usage: sram_corner_views.py TYPICAL.lib KIT_DIR OUT_DIR [--flavours LVT,RVT,SLVT]
writes OUT_DIR/NAME_SS.lib, NAME_FF.lib, NAME_TT.lib (the typical view, unchanged) and
OUT_DIR/NAME_ratios.txt (the measured ratios and where they were found).
"""

import argparse
import glob
import os
import re
import sys

NUM = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


# ---------------------------------------------------------------- a small Liberty reader
class Group:
    def __init__(self, kind, name, parent=None):
        self.kind, self.name, self.parent = kind, name, parent
        self.attrs = {}
        self.children = []


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    token = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(\{|;)?|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*);|(\}))')
    pos = 0
    while pos < len(text):
        m = token.match(text, pos)
        if not m:
            if text[pos:].strip() == "":
                break
            pos += 1
            continue
        pos = m.end()
        if m.group(6):
            stack.pop()
            continue
        if m.group(1):
            kind, arg, opener = m.group(1), m.group(2).strip().strip('"'), m.group(3)
            if opener == "{":
                g = Group(kind, arg, stack[-1])
                stack[-1].children.append(g)
                stack.append(g)
            else:
                stack[-1].attrs.setdefault(kind, []).append(m.group(2))
            continue
        if m.group(4):
            stack[-1].attrs[m.group(4)] = m.group(5).strip().strip('"')
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def numbers(s):
    return [float(x) for x in re.findall(NUM, s)]


def table(group, templates):
    """(index_1, index_2, rows, variables) of a table group, filling indices from its template."""
    tpl = templates.get(group.name)
    idx1 = numbers(group.attrs["index_1"][0]) if "index_1" in group.attrs else (tpl["index_1"] if tpl else None)
    idx2 = numbers(group.attrs["index_2"][0]) if "index_2" in group.attrs else (tpl["index_2"] if tpl else None)
    vals = numbers(" ".join(group.attrs.get("values", [])))
    variables = tpl["vars"] if tpl else []
    if idx1 is None:
        return None
    if idx2:
        rows = [vals[i * len(idx2):(i + 1) * len(idx2)] for i in range(len(idx1))]
    else:
        rows = [vals]
    return idx1, idx2, rows, variables


def templates_of(lib):
    out = {}
    for g in lib.children:
        if g.kind in ("lu_table_template", "power_lut_template"):
            out[g.name] = {
                "vars": [g.attrs.get("variable_1"), g.attrs.get("variable_2")],
                "index_1": numbers(g.attrs["index_1"][0]) if "index_1" in g.attrs else None,
                "index_2": numbers(g.attrs["index_2"][0]) if "index_2" in g.attrs else None,
            }
    return out


def arcs(path):
    """{(cell, pin, related, type, table): (index_1, index_2, rows, variables)} of a SEQ library."""
    with open(path) as f:
        lib = parse_liberty(f.read()).children[0]
    templates = templates_of(lib)
    found = {}
    for cell in (c for c in lib.children if c.kind == "cell"):
        # rising-edge flip-flops only, like the SRAM: latches and falling-edge flops are
        # other circuits, whose arcs have other timing types
        ffs = [g for g in cell.children if g.kind == "ff"]
        if not ffs or any("!" in g.attrs.get("clocked_on", "!") for g in ffs):
            continue
        for pin in (p for p in cell.children if p.kind == "pin"):
            for t in (t for t in pin.children if t.kind == "timing"):
                ttype = t.attrs.get("timing_type", "combinational")
                related = t.attrs.get("related_pin", "")
                for tab in t.children:
                    got = table(tab, templates)
                    if got:
                        found[(cell.name, pin.name, related, ttype, tab.kind)] = got
    return found


# ---------------------------------------------------------------- ratios
def in_range(value, lo, hi):
    return lo - 1e-9 <= value <= hi + 1e-9


def point_ratios(base, other, select):
    """Ratios other/base at the table points that select(variable values) accepts."""
    idx1, idx2, rows, variables = base
    o1, o2, orows, _ = other
    if o1 != idx1 or o2 != idx2:
        return None
    out = []
    for i, a in enumerate(idx1):
        for j, b in enumerate(idx2 or [None]):
            if not select(variables, a, b):
                continue
            tv, ov = rows[i][j], orows[i][j]
            if tv <= 0.0:
                continue
            out.append((ov / tv, tv, ov, a, b))
    return out


def measure(kit_dir, flavours, corner, slew_ps, load_ff, setup_floor_ps):
    kinds = {"delay": [], "transition": [], "setup": []}
    skipped = 0
    for flavour in flavours:
        tt_files = glob.glob(os.path.join(kit_dir, f"asap7sc7p5t_SEQ_{flavour}_TT_nldm_*.lib"))
        ot_files = glob.glob(os.path.join(kit_dir, f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_*.lib"))
        if len(tt_files) != 1 or len(ot_files) != 1:
            sys.exit(f"expected one SEQ {flavour} library at TT and at {corner} in {kit_dir}")
        tt, ot = arcs(tt_files[0]), arcs(ot_files[0])
        if not tt:
            sys.exit(f"no sequential arcs read from {tt_files[0]}")
        for key, base in tt.items():
            cell, pin, related, ttype, tab = key
            if key not in ot:
                skipped += 1
                continue

            def delay_sel(variables, a, b):
                v = dict(zip(variables, (a, b)))
                return (in_range(v.get("input_net_transition", -1), *slew_ps)
                        and in_range(v.get("total_output_net_capacitance", -1), *load_ff))

            def constraint_sel(variables, a, b):
                v = dict(zip(variables, (a, b)))
                return (in_range(v.get("related_pin_transition", -1), *slew_ps)
                        and in_range(v.get("constrained_pin_transition", -1), *slew_ps))

            if ttype == "rising_edge" and tab in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                got = point_ratios(base, ot[key], delay_sel)
                kind = "delay" if tab.startswith("cell") else "transition"
            elif ttype == "setup_rising" and tab in ("rise_constraint", "fall_constraint"):
                got = point_ratios(base, ot[key], constraint_sel)
                got = [r for r in got if r[1] >= setup_floor_ps] if got else got
                kind = "setup"
            else:
                continue
            if got is None:
                skipped += 1
                continue
            kinds[kind].extend((r, flavour, cell, pin, related, ttype, tab, tv, ov, a, b) for r, tv, ov, a, b in got)
    for kind, values in kinds.items():
        if not values:
            sys.exit(f"no {kind} points measured at {corner}")
    return kinds, skipped


# ---------------------------------------------------------------- writing the views
def scale_view(text, factors, header):
    """Scale the values of each table by factors[(timing_type, table)] and set the header."""
    out = []
    stack = []
    current_type = None
    scaling = None
    for line in text.splitlines(keepends=True):
        m = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if m:
            stack_type = m.group(1)
            current_type = stack_type
        m = re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{", line)
        if m:
            stack.append(m.group(1))
            if m.group(1) == "timing":
                current_type = None
            if m.group(1) in ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"):
                if current_type is None:
                    raise ValueError("a table before its timing_type: " + line.strip())
                scaling = factors.get((current_type, m.group(1)), 1.0)
        if scaling is not None and re.match(r"\s*values\s*\(", line) or (scaling is not None and stack and stack[-1] in (
                "cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
                and re.match(r'\s*"', line)):
            line = re.sub(r'"[^"]*"', lambda q: re.sub(NUM, lambda n: f"{float(n.group(0)) * scaling:.4f}", q.group(0)), line)
        for key, value in header.items():
            line = re.sub(rf"^(\s*{key}\s*:\s*)[^;]*;", rf"\g<1>{value};", line)
        closes = line.count("}")
        for _ in range(closes):
            if stack:
                gone = stack.pop()
                if gone in ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"):
                    scaling = None
        out.append(line)
    return "".join(out)


def kit_header(kit_dir, flavour, corner):
    path = glob.glob(os.path.join(kit_dir, f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_*.lib"))[0]
    with open(path) as f:
        head = f.read(20000)
    get = lambda key: re.search(rf"\b{key}\s*:\s*([^;]+);", head).group(1).strip()
    return {"nom_process": get("nom_process"), "nom_temperature": get("nom_temperature"),
            "nom_voltage": get("nom_voltage"), "process": get("nom_process"),
            "temperature": get("nom_temperature"), "voltage": get("nom_voltage")}


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("typical")
    ap.add_argument("kit_dir")
    ap.add_argument("out_dir")
    ap.add_argument("--flavours", default="LVT,RVT,SLVT")
    args = ap.parse_args()
    flavours = args.flavours.split(",")

    with open(args.typical) as f:
        text = f.read()
    sram = parse_liberty(text).children[0]
    name = sram.name
    templates = templates_of(sram)
    # the SRAM's own ranges, in the kit's units (ps, fF): the slew of its clock and data
    # pins and the load range of its outputs, read from its tables (ns, pF)
    slews, loads = [], []

    def walk(g):
        for c in g.children:
            got = table(c, templates) if c.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint") else None
            if got:
                idx1, idx2, _, variables = got
                for var, idx in zip(variables, (idx1, idx2)):
                    if var in ("input_net_transition", "related_pin_transition", "constrained_pin_transition"):
                        slews.extend(idx)
                    elif var == "total_output_net_capacitance":
                        loads.extend(idx)
            walk(c)
    walk(sram)
    if not slews or not loads:
        sys.exit("no slew or load range read from the SRAM view")
    slew_ps = (min(slews) * 1000.0, max(slews) * 1000.0)
    # setup constraints are compared where the kit's typical value is of the SRAM's order,
    # at least half its smallest setup constraint: small constraints give ratios of noise
    setups = []

    def setups_of(g, ttype=None):
        for c in g.children:
            if c.kind == "timing":
                setups_of(c, c.attrs.get("timing_type"))
            elif c.kind in ("rise_constraint", "fall_constraint") and ttype == "setup_rising":
                setups.extend(numbers(" ".join(c.attrs.get("values", []))))
            else:
                setups_of(c, ttype)
    setups_of(sram)
    if not setups:
        sys.exit("no setup constraint read from the SRAM view")
    setup_floor_ps = 0.5 * min(setups) * 1000.0
    load_ff = (min(loads) * 1000.0, max(loads) * 1000.0)

    report = [f"# generated by scripts/sram_corner_views.py from {os.path.basename(args.typical)}",
              f"# SRAM slew range {slew_ps[0]:.0f} to {slew_ps[1]:.0f} ps, load range {load_ff[0]:.0f} to {load_ff[1]:.0f} fF",
              f"# kit SEQ libraries of {', '.join(flavours)}: every rising-edge flip-flop; setup points where TT is at least {setup_floor_ps:.0f} ps"]
    chosen = {}
    for corner, pick in (("SS", max), ("FF", min)):
        kinds, skipped = measure(args.kit_dir, flavours, corner, slew_ps, load_ff, setup_floor_ps)
        for kind, values in kinds.items():
            best = pick(values, key=lambda v: v[0])
            lo, hi = min(v[0] for v in values), max(v[0] for v in values)
            chosen[(corner, kind)] = best[0]
            r, flavour, cell, pin, related, ttype, tab, tv, ov, a, b = best
            report.append(f"{corner}/TT {kind:10s} points {len(values):5d} range {lo:.4f} to {hi:.4f} "
                          f"chosen {r:.4f} at {cell} {related}->{pin} {ttype} {tab} ({flavour}, {a:g}, {b:g}): "
                          f"{tv:.2f} ps TT, {ov:.2f} ps {corner}")
        report.append(f"{corner}: {skipped} arcs without a match at TT skipped")

    ss_delay, ss_setup = chosen[("SS", "delay")], chosen[("SS", "setup")]
    slow = {("rising_edge", "cell_rise"): ss_delay, ("rising_edge", "cell_fall"): ss_delay,
            ("rising_edge", "rise_transition"): chosen[("SS", "transition")],
            ("rising_edge", "fall_transition"): chosen[("SS", "transition")],
            ("setup_rising", "rise_constraint"): ss_setup, ("setup_rising", "fall_constraint"): ss_setup}
    fast = {("rising_edge", "cell_rise"): chosen[("FF", "delay")], ("rising_edge", "cell_fall"): chosen[("FF", "delay")],
            ("rising_edge", "rise_transition"): chosen[("FF", "transition")],
            ("rising_edge", "fall_transition"): chosen[("FF", "transition")]}
    report.append(f"slow view: delays x {ss_delay:.4f}, setup constraints x {ss_setup:.4f} (largest SS/TT of each), "
                  f"transitions x {chosen[('SS', 'transition')]:.4f}; hold constraints unchanged")
    report.append(f"fast view: delays x {chosen[('FF', 'delay')]:.4f} (smallest FF/TT), transitions x "
                  f"{chosen[('FF', 'transition')]:.4f}; setup and hold constraints unchanged")

    os.makedirs(args.out_dir, exist_ok=True)
    types = set(re.findall(r"timing_type\s*:\s*(\w+)", text))
    unknown = types - {"rising_edge", "setup_rising", "hold_rising"}
    if unknown:
        sys.exit(f"timing types that this script does not scale: {sorted(unknown)}")
    for corner, factors in (("SS", slow), ("FF", fast)):
        result = scale_view(text, factors, kit_header(args.kit_dir, flavours[0], corner))
        result = result.replace(f'comment : "SRAM"', f'comment : "SRAM, {corner} view derived from the typical view by '
                                                     f'scripts/sram_corner_views.py (an estimate)"')
        with open(os.path.join(args.out_dir, f"{name}_{corner}.lib"), "w") as f:
            f.write(result)
    with open(os.path.join(args.out_dir, f"{name}_TT.lib"), "w") as f:
        f.write(text)
    with open(os.path.join(args.out_dir, f"{name}_ratios.txt"), "w") as f:
        f.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
