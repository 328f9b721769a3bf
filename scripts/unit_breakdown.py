#!/usr/bin/env python3
"""Cells, flops, area and storage of each unit of a level, as reStructuredText tables."""
import argparse
import functools
import json
import os
import re
import sys
from collections import defaultdict

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', re.M)
PIN = re.compile(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{')
INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\(\s*$")
ANONYMOUS = re.compile(r"^_\d+_$")
INDEX = re.compile(r"\[(\d+)\]")


class BreakdownError(Exception):
    pass


@functools.lru_cache(maxsize=None)
def liberty_cells(path):
    cells = {}
    with open(path) as handle:
        text = handle.read()
    starts = list(CELL.finditer(text))
    if not starts:
        raise BreakdownError(f"{path}: no cell in the Liberty file")
    for index, match in enumerate(starts):
        name = match.group(1)
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        area = re.search(r"\barea\s*:\s*([-+\d.eE]+)", body)
        if area is None:
            raise BreakdownError(f"{path}: cell {name} has no area")

        inputs, functions = [], []
        pins = list(PIN.finditer(body))
        for number, pin in enumerate(pins):
            segment = body[pin.end():pins[number + 1].start() if number + 1 < len(pins) else len(body)]
            direction = re.search(r"\bdirection\s*:\s*(\w+)", segment)
            function = re.search(r'(?<!\w)function\s*:\s*"([^"]*)"', segment)
            if direction and direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction and direction.group(1) == "output" and function:
                functions.append(function.group(1).strip())

        memory = re.search(r"\bmemory\s*\(\s*\)\s*\{(.*?)\}", body, re.S)
        if memory:
            address = re.search(r"address_width\s*:\s*(\d+)", memory.group(1))
            word = re.search(r"word_width\s*:\s*(\d+)", memory.group(1))
            if not address or not word:
                raise BreakdownError(f"{path}: memory of {name} has no address or word width")
            kind = "macro"
            size = (2 ** int(address.group(1)), int(word.group(1)))
        else:
            size = None
            if re.search(r"\bff\s*\(", body):
                kind = "flop"
            elif not inputs and functions and all(f in ("0", "1") for f in functions):
                kind = "tie"
            elif len(inputs) == 1 and functions == inputs:
                kind = "buffer"
            else:
                kind = "logic"
        cells[name] = {"kind": kind, "area": float(area.group(1)), "size": size}
    return cells


def load_stat(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise BreakdownError(f"{path}: {error}")
    for section in ("invocation", "modules", "design"):
        if section not in data:
            raise BreakdownError(f"{path}: no '{section}' section in the statistics")
    modules = {name.lstrip("\\"): module for name, module in data["modules"].items()}
    if not modules:
        raise BreakdownError(f"{path}: no module in the statistics")
    for name, module in modules.items():
        for key in ("num_cells_by_type", "area"):
            if key not in module:
                raise BreakdownError(f"{path}: module {name} has no '{key}'")
    tops = [name for name in modules if "$" not in name]
    if len(tops) != 1:
        raise BreakdownError(f"{path}: expected one top module, found {tops}")
    libraries = [os.path.join(os.path.dirname(path), library)
                 for library in re.findall(r"-liberty\s+(\S+)", data["invocation"])]
    if not libraries:
        raise BreakdownError(f"{path}: the statistics were taken without Liberty files")
    return tops[0], modules, libraries


def unit_of(path):
    return path.split(".", 1)[0] if path else ""


def tally(modules, top, cells, black_boxes, source):
    units = defaultdict(lambda: defaultdict(float))
    macros = []
    for name, module in modules.items():
        path = "" if name == top else name.split("$", 1)[1]
        if path and not path.startswith(top + "."):
            raise BreakdownError(f"{source}: module {name} does not lie below {top}")
        path = path[len(top) + 1:] if path else ""
        unit = units[unit_of(path)]
        area = 0.0
        for cell_type, count in module["num_cells_by_type"].items():
            if cell_type in modules:
                area += modules[cell_type]["area"] * count
                continue
            if cell_type in black_boxes:
                continue
            if cell_type not in cells:
                raise BreakdownError(f"{source}: cell type {cell_type} of {name} is in no Liberty file")
            cell = cells[cell_type]
            area += cell["area"] * count
            if cell["kind"] == "macro":
                macros.append((path, cell_type, count, cell["size"]))
                continue
            unit["area"] += cell["area"] * count
            if cell["kind"] in ("buffer", "tie"):
                unit["buffers"] += count
            else:
                unit["cells"] += count
            if cell["kind"] == "flop":
                unit["flops"] += count
        if abs(area - module["area"]) > 1e-3 * max(1.0, module["area"]):
            raise BreakdownError(f"{source}: area of {name} is {module['area']} in the statistics and "
                                 f"{area:.4f} from the Liberty files")
    return units, macros


def netlist_cells(path, cells, black_boxes):
    instances = []
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and (match.group(1) in cells or match.group(1) in black_boxes):
                instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def register(name):
    name = re.sub(r"\$_\w+_$", "", name)
    bit = re.search(r"\[\d+\]$", name)
    base = name[:bit.start()] if bit else name
    return INDEX.sub("[*]", base), tuple(INDEX.findall(base))


def level_tables(title, folder, black_boxes, min_bits):
    units_stat = os.path.join(folder, "units.json")
    flat_stat = os.path.join(folder, "flat.json")
    flat_netlist = os.path.join(folder, "flat.v")

    top, modules, libraries = load_stat(units_stat)
    flat_top, flat_modules, flat_libraries = load_stat(flat_stat)
    if flat_top != top or len(flat_modules) != 1:
        raise BreakdownError(f"{flat_stat}: expected the single module {top}")
    if sorted(flat_libraries) != sorted(libraries):
        raise BreakdownError(f"{folder}: the two passes' statistics name other Liberty files")
    cells = {}
    for library in libraries:
        cells.update(liberty_cells(library))

    units, macros = tally(modules, top, cells, black_boxes, units_stat)
    flat, flat_macros = tally(flat_modules, top, cells, black_boxes, flat_stat)
    flat_total = flat[""]
    if sum(unit["cells"] for unit in units.values()) == 0 or flat_total["cells"] == 0:
        raise BreakdownError(f"{folder}: no cells")

    # flat flops by the unit in their register names
    instances = netlist_cells(flat_netlist, cells, black_boxes)
    expected = sum(flat_modules[top]["num_cells_by_type"].values())
    if len(instances) != expected:
        raise BreakdownError(f"{flat_netlist}: {len(instances)} cell instances read, the statistics "
                             f"count {expected}")
    flat_flops = defaultdict(int)
    registers = defaultdict(lambda: defaultdict(lambda: defaultdict(int)))
    box_names = defaultdict(list)
    for cell_type, name in instances:
        if cell_type in black_boxes:
            box_names[cell_type].append(name)
            continue
        if cells[cell_type]["kind"] != "flop":
            continue
        if ANONYMOUS.match(name):
            flat_flops[None] += 1
            continue
        unit = unit_of(name) if unit_of(name) in units and "." in name else ""
        flat_flops[unit] += 1
        pattern, copy = register(name)
        registers[unit][pattern][copy] += 1
    if sum(flat_flops.values()) != flat_total["flops"]:
        raise BreakdownError(f"{flat_netlist}: {sum(flat_flops.values())} flops named, the statistics "
                             f"count {int(flat_total['flops'])}")

    sram_units = defaultdict(int)
    for path, _, number, _ in macros:
        sram_units[unit_of(path)] += number

    order = sorted((unit for unit in units if unit), key=lambda unit: -units[unit]["cells"])
    if "" in units:
        order.append("")
    unit_types = {}
    for name in modules:
        if "$" in name:
            module, path = name.split("$", 1)
            unit_types[path[len(top) + 1:]] = module
    total = defaultdict(float)
    for figures in units.values():
        for key, value in figures.items():
            total[key] += value

    # units
    header = ["unit", "module", "cells", "share", "flops", "buffers, ties", "area (um2)", "flops, flat",
              "SRAMs"]
    rows = []
    for unit in order:
        figures = units[unit]
        label = f"``{unit}``" if unit else "own registers and logic"
        module = unit_types.get(unit, top if not unit else "")
        rows.append([label, f"``{module}``" if module else "", integer(figures["cells"]),
                     f"{100 * figures['cells'] / total['cells']:.1f}%", integer(figures["flops"]),
                     integer(figures["buffers"]), area_text(figures["area"]), integer(flat_flops[unit]),
                     integer(sram_units[unit])])
    for box, names in sorted(box_names.items()):
        patterns = sorted({re.sub(r"\d+", "*", name) for name in names})
        rows.append([", ".join(f"``{pattern}``" for pattern in patterns), f"``{box}``",
                     f"{len(names)} black boxes", "", "", "", "", "", ""])
    if flat_flops[None]:
        rows.append(["flops without a register name", "", "", "", "", "", "", integer(flat_flops[None]), ""])
    rows.append(["all units", "", integer(total["cells"]), "100.0%", integer(total["flops"]),
                 integer(total["buffers"]), area_text(total["area"]), integer(sum(flat_flops.values())),
                 integer(sum(sram_units.values()))])
    rows.append(["flat synthesis", "", integer(flat_total["cells"]), "", integer(flat_total["flops"]),
                 integer(flat_total["buffers"]), area_text(flat_total["area"]), integer(flat_total["flops"]),
                 integer(sum(number for _, _, number, _ in flat_macros))])
    text = table(f"{title} ``{top}`` by unit", header, rows, total_rows=2)

    # storage
    header = ["unit", "register or SRAM", "size", "bits"]
    rows = []
    for unit in order:
        label = f"``{unit}``" if unit else "own"
        prefix = f"{unit}." if unit else ""
        listed = 0
        groups = sorted(registers[unit].items(), key=lambda item: (-sum(item[1].values()), item[0]))
        for pattern, copies in groups:
            bits = sum(copies.values())
            if bits < min_bits:
                continue
            listed += bits
            widths = sorted(set(copies.values()))
            width = str(widths[0]) if len(widths) == 1 else f"{widths[0]} to {widths[-1]}"
            rows.append([label, f"``{pattern[len(prefix):]}``", f"{len(copies)} x {width}", integer(bits)])
            label = ".."
        rest = flat_flops[unit] - listed
        if rest:
            rows.append([label, f"other registers, each under {min_bits} bits", "", integer(rest)])
            label = ".."
        sram_groups = defaultdict(int)
        for path, macro, number, size in macros:
            if unit_of(path) == unit:
                sram_groups[(INDEX.sub("[*]", path)[len(prefix):], macro, size)] += number
        for (pattern, macro, size), number in sorted(sram_groups.items()):
            rows.append([label, f"SRAM ``{macro}`` in ``{pattern}``", f"{number} x {size[0]} x {size[1]}",
                         integer(number * size[0] * size[1])])
            label = ".."
    text += "\n" + table(f"{title} ``{top}``: storage in flops (flat netlist) and in SRAMs", header, rows)
    return text


def integer(value):
    return f"{int(round(value)):,}"


def area_text(value):
    return f"{value:,.1f}"


def table(title, header, rows, total_rows=0):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    lines = [f".. table:: {title}", "", "   " + rule, "   " + line(header), "   " + rule]
    for number, row in enumerate(rows):
        if total_rows and number == len(rows) - total_rows:
            lines.append("   " + rule.replace("=", "-"))
        lines.append("   " + line(row))
    lines.append("   " + rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("TITLE", "FOLDER"),
                        help="a level's title and the folder of flow/lib/synth_breakdown.tcl's outputs")
    parser.add_argument("--black-box", action="append", default=[],
                        help="a cell type without Liberty view, counted as instances only")
    parser.add_argument("--min-bits", type=int, default=64,
                        help="smallest register listed on its own in the storage table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    parts = [".. generated by scripts/unit_breakdown.py from the statistics of "
             "flow/lib/synth_breakdown.tcl (make unit-breakdown); edits here are overwritten\n"]
    try:
        for title, folder in args.level:
            parts.append(level_tables(title, folder, set(args.black_box), args.min_bits))
    except BreakdownError as error:
        print(f"unit_breakdown: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(parts))
    print(f"unit_breakdown: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
