#!/usr/bin/env python3
"""Hold a placed partition and its flow settings to the floorplan and scan targets.

    scripts/check_floorplan.py --db build/wss_cluster/place.odb [--setup extra.tcl]

The database is read by OpenROAD's Python (openroad -python), which hands its facts back as JSON.
Exit status 1 names every target that is missed.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tkinter
import tomllib

# targets of the requirement and the plan
UTILIZATION = 0.54
# Placement adds port and repair buffers and taps to the synthesized cells that set the outline,
# so the placed figure may exceed the target by this much and fall short of it by less.
UTILIZATION_ABOVE = 0.04
UTILIZATION_BELOW = 0.01
NORTH_PREFIXES = ("pp_", "egr_")
SOUTH_PREFIXES = ("in_", "stl_", "cx_", "cfg_", "sts_", "bist_", "scan_", "test_mode", "core_rst_n", "core_clk")
CLOCK_PORT = "core_clk"
CLOCK_OFFSET_UM = 1.0
SCAN_CHAINS = 4
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

EXTRACT = r"""
import json, os, odb
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CHECK_FLOORPLAN_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
def box(b):
    return [b.xMin() / dbu, b.yMin() / dbu, b.xMax() / dbu, b.yMax() / dbu]
facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()), "grid": db.getTech().getManufacturingGrid() / dbu,
         "macros": [], "cells": [], "ports": [], "rows": [box(row.getBBox()) for row in block.getRows()],
         "masters": {}, "wire_layers": [], "scan": [], "repeaters": []}
for library in db.getLibs():
    for master in library.getMasters():
        facts["masters"][master.getName()] = master.getWidth() * master.getHeight() / dbu / dbu
for inst in block.getInsts():
    master = inst.getMaster()
    entry = {"name": inst.getName(), "master": master.getName(), "box": box(inst.getBBox()),
             "status": inst.getPlacementStatus(), "type": master.getType()}
    if master.isBlock():
        entry["orient"] = inst.getOrient()
        facts["macros"].append(entry)
    else:
        facts["cells"].append(entry)
    if master.getName().startswith("SDF"):
        pins = {term.getMTerm().getName(): (term.getNet().getName() if term.getNet() else None) for term in inst.getITerms()}
        facts["scan"].append({"name": inst.getName(), "in": pins.get("SI"), "out": pins.get("QN", pins.get("Q"))})
    elif master.getName().startswith(("BUF", "HB", "INV")):
        pins = {term.getMTerm().getName(): (term.getNet().getName() if term.getNet() else None) for term in inst.getITerms()}
        facts["repeaters"].append({"in": pins.get("A"), "out": pins.get("Y")})
for bterm in block.getBTerms():
    shapes = [[box(shape), shape.getTechLayer().getName()] for pin in bterm.getBPins() for shape in pin.getBoxes()]
    facts["ports"].append({"name": bterm.getName(), "sig": bterm.getSigType(), "io": bterm.getIoType(),
                           "net": bterm.getNet().getName() if bterm.getNet() else None, "shapes": shapes})
layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or not net.getWire():
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            break
        if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layers.add(decoder.getLayer().getName())
facts["wire_layers"] = sorted(layers)
print("FACTS " + json.dumps(facts))
"""


def read_database(path):
    environment = dict(os.environ, CHECK_FLOORPLAN_DB=os.path.abspath(path))
    script = os.path.join(os.environ.get("TMPDIR", "/tmp"), "check_floorplan_extract.py")
    with open(script, "w") as handle:
        handle.write(EXTRACT)
    result = subprocess.run(["openroad", "-python", "-exit", script], env=environment,
                            capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith("FACTS "):
            return json.loads(line[6:])
    sys.exit("check_floorplan: the database could not be read\n" + result.stdout[-2000:] + result.stderr[-2000:])


def read_settings(block, extra):
    interpreter = tkinter.Tcl()
    interpreter.eval(f"source flow/{block}/setup.tcl")
    for path in extra:
        interpreter.eval(f"source {{{path}}}")
    names = ["utilization", "utilization_tolerance", "sram_slots", "sram_halo", "min_routing_layer",
             "max_routing_layer", "pin_layer_horizontal_edge", "macros"]
    return {name: interpreter.eval(f"set {name}") for name in names}, interpreter


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def scan_twin(master, masters):
    match = re.match(r"DFFHQN(x\d)_(ASAP7_75t_.*)$", master)
    if match and f"SDFH{match.group(1)}_{match.group(2)}" in masters:
        return f"SDFH{match.group(1)}_{match.group(2)}"
    return master


def check(facts, settings, interpreter, limits):
    misses = []
    notes = []
    core = facts["core"]
    die = facts["die"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    masters = facts["masters"]

    # utilization, with every flop counted as its scan twin
    if abs(float(settings["utilization"]) - UTILIZATION) > 1e-6:
        misses.append(f"setting: utilization {settings['utilization']} is not the target {UTILIZATION}")
    cell_area = sum(masters[scan_twin(cell["master"], masters)] for cell in facts["cells"])
    macro_area = sum(masters[macro["master"]] for macro in facts["macros"])
    utilization = (cell_area + macro_area) / core_area
    notes.append(f"utilization {100 * utilization:.1f}% (cells {cell_area:.0f} um2 with scan flops, "
                 f"SRAMs {macro_area:.0f} um2, core {core_area:.0f} um2)")
    if not UTILIZATION - UTILIZATION_BELOW <= utilization <= UTILIZATION + UTILIZATION_ABOVE:
        misses.append(f"utilization {100 * utilization:.1f}% is outside {100 * (UTILIZATION - UTILIZATION_BELOW):.0f}"
                      f" to {100 * (UTILIZATION + UTILIZATION_ABOVE):.0f}%")
    unplaced = [cell["name"] for cell in facts["cells"] if cell["status"] in ("NONE", "UNPLACED")]
    if unplaced:
        misses.append(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")

    # SRAMs: one slot each, its orientation, inside the core, on the grid, apart, with clear halos
    slots = interpreter.eval("set sram_slots")
    slot_list = interpreter.splitlist(slots)
    halo = float(settings["sram_halo"])
    grid = facts["grid"]
    for pattern, orientation in zip(slot_list[0::2], slot_list[1::2]):
        found = [macro for macro in facts["macros"] if re.search(pattern, macro["name"].replace("\\", ""))]
        if len(found) != 1:
            misses.append(f"SRAM slot {pattern} matches {len(found)} macros")
            continue
        if found[0]["orient"] != orientation:
            misses.append(f"SRAM {found[0]['name']} is {found[0]['orient']}, its slot asks for {orientation}")
    if len(slot_list) // 2 != len(facts["macros"]):
        misses.append(f"{len(facts['macros'])} SRAMs for {len(slot_list) // 2} slots")
    for macro in facts["macros"]:
        box = macro["box"]
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            misses.append(f"SRAM {macro['name']} is {macro['status']}, not fixed")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            misses.append(f"SRAM {macro['name']} leaves the core")
        if any(abs(value / grid - round(value / grid)) > 1e-6 for value in box):
            misses.append(f"SRAM {macro['name']} is off the manufacturing grid")
        keep_out = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        for other in facts["macros"]:
            if other is not macro and overlap(box, other["box"]):
                misses.append(f"SRAMs {macro['name']} and {other['name']} overlap")
        rows = [row for row in facts["rows"] if overlap(row, keep_out)]
        if rows:
            misses.append(f"{len(rows)} rows enter the {halo} um keep-out of {macro['name']}")
        intruders = [cell["name"] for cell in facts["cells"] if overlap(cell["box"], keep_out)]
        if intruders:
            misses.append(f"{len(intruders)} cells lie in the keep-out of {macro['name']}, such as {intruders[0]}")

    # pin sides and layers
    tolerance = 0.001
    pin_layer = settings["pin_layer_horizontal_edge"]
    for port in facts["ports"]:
        name = port["name"]
        if port["sig"] in ("POWER", "GROUND"):
            continue
        if not port["shapes"]:
            misses.append(f"port {name} has no pin")
            continue
        box, layer = port["shapes"][0]
        north = abs(box[3] - die[3]) < tolerance
        south = abs(box[1] - die[1]) < tolerance
        if name.startswith(NORTH_PREFIXES) and not north:
            misses.append(f"port {name} is not on the north edge")
        elif name.startswith(SOUTH_PREFIXES) and not south:
            misses.append(f"port {name} is not on the south edge")
        elif not name.startswith(NORTH_PREFIXES + SOUTH_PREFIXES):
            misses.append(f"port {name} belongs to no edge")
        if layer != pin_layer:
            misses.append(f"port {name} is on {layer}, not {pin_layer}")
        if name == CLOCK_PORT and abs((box[0] + box[2]) / 2 - (die[0] + die[2]) / 2) > CLOCK_OFFSET_UM:
            misses.append(f"clock port {name} is more than {CLOCK_OFFSET_UM} um from the middle of its edge")

    # routing layers of the partition, and the supply pins on the top supply layer
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    if settings["max_routing_layer"] != top_layer:
        misses.append(f"setting: max_routing_layer {settings['max_routing_layer']} is not {top_layer}")
    if LAYERS.index(settings["min_routing_layer"]) > LAYERS.index(settings["max_routing_layer"]):
        misses.append("setting: routing layers are empty")
    above = [layer for layer in facts["wire_layers"] if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(top_layer)]
    if above:
        misses.append(f"signal wires on {' '.join(above)}, above {top_layer}")
    for port in facts["ports"]:
        layers = {layer for box, layer in port["shapes"]}
        if port["sig"] in ("POWER", "GROUND"):
            if layers != {top_supply}:
                misses.append(f"supply port {port['name']} is on {' '.join(sorted(layers)) or 'nothing'}, not {top_supply}")
        elif any(LAYERS.index(layer) > LAYERS.index(top_layer) for layer in layers if layer in LAYERS):
            misses.append(f"port {port['name']} is above {top_layer}")
    supplies = {port["sig"] for port in facts["ports"] if port["sig"] in ("POWER", "GROUND")}
    if supplies != {"POWER", "GROUND"}:
        misses.append("the block lacks a power or a ground pin")

    # scan chains, once the flops are scan flops
    if facts["scan"]:
        following = {flop["in"]: flop for flop in facts["scan"]}
        port_nets = {port["name"]: port["net"] for port in facts["ports"]}
        repeated = {}
        for repeater in facts.get("repeaters", []):
            repeated.setdefault(repeater["in"], []).append(repeater["out"])

        # the nets that a net reaches through buffers and inverters, the net itself first
        def through_repeaters(net):
            seen = [net]
            for current in seen:
                for out in repeated.get(current, []):
                    if out not in seen:
                        seen.append(out)
            return seen

        reached = set()
        chains = 0
        for index in range(SCAN_CHAINS):
            net = port_nets.get(f"scan_in[{index}]")
            scan_out = port_nets.get(f"scan_out[{index}]")
            length = 0
            ended = False
            while True:
                nets = through_repeaters(net)
                flop = next((following[n] for n in nets if n in following), None)
                if flop is None or flop["name"] in reached:
                    ended = scan_out in nets
                    break
                reached.add(flop["name"])
                net = flop["out"]
                length += 1
            if length and ended:
                chains += 1
            notes.append(f"scan chain {index}: {length} flops")
        if chains != SCAN_CHAINS:
            misses.append(f"{chains} scan chains run from scan_in to scan_out, not {SCAN_CHAINS}")
        if len(reached) != len(facts["scan"]):
            misses.append(f"{len(facts['scan']) - len(reached)} scan flops are on no chain")
    else:
        notes.append("scan: no scan flops yet, chains not checked")
    return misses, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", required=True, help="placed database")
    parser.add_argument("--block", default="wss_cluster")
    parser.add_argument("--setup", action="append", default=[], help="settings sourced after the block's setup.tcl")
    arguments = parser.parse_args()

    settings, interpreter = read_settings(arguments.block, arguments.setup)
    with open(f"signoff/{arguments.block}.limits.toml", "rb") as handle:
        limits = tomllib.load(handle)
    facts = read_database(arguments.db)
    misses, notes = check(facts, settings, interpreter, limits)
    for note in notes:
        print(f"note: {note}")
    for miss in misses:
        print(f"MISS: {miss}")
    print(f"check_floorplan {arguments.block}: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
