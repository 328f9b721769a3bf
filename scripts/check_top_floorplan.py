#!/usr/bin/env python3
"""Hold the top's floorplan and flow settings to the plan's floorplan targets.

    scripts/check_top_floorplan.py --db build/wss_top/floorplan.odb [--setup extra.tcl]

The database is read by OpenROAD's Python (openroad -python), which hands its facts back as JSON.
Exit status 1 names every target that is missed.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import tkinter
import tomllib

ASPECT = 2.0
ASPECT_TOLERANCE = 0.005
PARTITION = "wss_cluster"
COLUMNS = 4
CHANNEL_MAX_UM = 12.0
CLOCK_PORT = "core_clk"
CLOCK_OFFSET_UM = 1.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
# bits of each processor port and of each egress port, from the interface specification
PROCESSOR_BITS = {"pp_desc_data": 64, "pp_desc_valid": 1, "pp_desc_ready": 1,
                  "pp_cpl_data": 48, "pp_cpl_valid": 1, "pp_cpl_ready": 1}
EGRESS_BITS = {"egr_data": 66, "egr_valid": 1, "egr_ready": 1}
PORTS_PER_CLUSTER = 4
WEST_PREFIXES = ("cls_", "ahb_", "hclk", "hresetn", "core_rst_n", "core_clk", "tck", "tms", "tdi", "tdo",
                 "trst_n", "scan_", "test_mode")

EXTRACT = r"""
import json, os, odb
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CHECK_TOP_DB"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
def box(b):
    return [b.xMin() / dbu, b.yMin() / dbu, b.xMax() / dbu, b.yMax() / dbu]
facts = {"die": box(block.getDieArea()), "partitions": [], "ports": [], "wire_layers": [], "supply": {},
         "m6_pitch": tech.findLayer("M6").getPitch() / dbu, "partition_pins": []}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        facts["partitions"].append({"name": inst.getName(), "master": master.getName(), "box": box(inst.getBBox()),
                                    "orient": inst.getOrient(), "status": inst.getPlacementStatus()})
        facts["partition_pins"] = [term.getName() for term in master.getMTerms()]
for bterm in block.getBTerms():
    shapes = [[box(shape), shape.getTechLayer().getName()] for pin in bterm.getBPins() for shape in pin.getBoxes()]
    facts["ports"].append({"name": bterm.getName(), "sig": bterm.getSigType(), "shapes": shapes})
layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        shapes = facts["supply"].setdefault(net.getName(), [])
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() in ("M6", "M8", "M9"):
                    shapes.append([box(shape), shape.getTechLayer().getName()])
        continue
    if not net.getWire():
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
    environment = dict(os.environ, CHECK_TOP_DB=os.path.abspath(path))
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as handle:
        handle.write(EXTRACT)
    try:
        result = subprocess.run(["openroad", "-python", "-exit", handle.name], env=environment,
                                capture_output=True, text=True)
    finally:
        os.unlink(handle.name)
    for line in result.stdout.splitlines():
        if line.startswith("FACTS "):
            return json.loads(line[6:])
    sys.exit("check_top_floorplan: the database could not be read\n" + result.stdout[-2000:] + result.stderr[-2000:])


def read_settings(extra):
    interpreter = tkinter.Tcl()
    interpreter.eval("set ::env(BUILD) build")
    interpreter.eval("source flow/wss_top/setup.tcl")
    for path in extra:
        interpreter.eval(f"source {{{path}}}")
    names = ["channel_max", "spine_track_use", "min_routing_layer", "max_routing_layer"]
    return {name: interpreter.eval(f"set {name}") for name in names}


def index_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def home_cluster(name):
    """The cluster whose processor or egress port a top port belongs to, or None."""
    base = re.sub(r"\[\d+\]$", "", name)
    if base in PROCESSOR_BITS:
        return index_of(name) // PROCESSOR_BITS[base] // PORTS_PER_CLUSTER
    if base in EGRESS_BITS:
        return index_of(name) // EGRESS_BITS[base]
    return None


def check(facts, settings, limits):
    misses, notes = [], []
    die = facts["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    tolerance = 0.001

    # die at 2:1
    aspect = width / height
    notes.append(f"die {width:.3f} x {height:.3f} um, aspect ratio {aspect:.4f}")
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        misses.append(f"aspect ratio {aspect:.4f} is not {ASPECT:g}:1")

    # two rows of four partitions, the south row mirrored, channels within the limit
    partitions = {p["name"]: p for p in facts["partitions"]}
    names = [f"u_cluster_{index}" for index in range(2 * COLUMNS)]
    if sorted(partitions) != sorted(names) or any(p["master"] != PARTITION for p in facts["partitions"]):
        misses.append(f"the partitions are {' '.join(sorted(partitions)) or 'missing'}, not {PARTITION} {names[0]} to {names[-1]}")
        return misses, notes
    channel_max = float(settings["channel_max"])
    if channel_max > CHANNEL_MAX_UM:
        misses.append(f"setting: channel_max {channel_max} exceeds {CHANNEL_MAX_UM} um")
    for row, orient in ((names[:COLUMNS], "R0"), (names[COLUMNS:], "MX")):
        for name in row:
            if partitions[name]["orient"] != orient:
                misses.append(f"{name} is {partitions[name]['orient']}, its row asks for {orient}")
            if partitions[name]["status"] not in ("FIRM", "LOCKED", "COVER"):
                misses.append(f"{name} is {partitions[name]['status']}, not fixed")
        boxes = [partitions[name]["box"] for name in row]
        if max(b[1] for b in boxes) - min(b[1] for b in boxes) > tolerance:
            misses.append(f"{row[0]} to {row[-1]} do not stand in one row")
        for left, right, a, b in zip(row, row[1:], boxes, boxes[1:]):
            channel = b[0] - a[2]
            if channel < 0:
                misses.append(f"{left} and {right} overlap or are out of order")
            elif channel > CHANNEL_MAX_UM + tolerance:
                misses.append(f"channel of {channel:.3f} um between {left} and {right} exceeds {CHANNEL_MAX_UM} um")
    north = [partitions[name]["box"] for name in names[:COLUMNS]]
    south = [partitions[name]["box"] for name in names[COLUMNS:]]
    for a, b in zip(north, south):
        if abs(a[0] - b[0]) > tolerance:
            misses.append("the north and south rows are not aligned in columns")
            break

    # spine from the crossbar bisection on M6, free of M6 straps
    spine = [die[0], max(b[3] for b in south), die[2], min(b[1] for b in north)]
    wires = COLUMNS * len([pin for pin in facts["partition_pins"] if re.match(r"(stl|cx)_", pin)])
    needed = wires * facts["m6_pitch"] / float(settings["spine_track_use"])
    notes.append(f"spine {spine[3] - spine[1]:.2f} um for {wires} wires, which need {needed:.2f} um")
    if spine[3] - spine[1] < needed - tolerance:
        misses.append(f"spine of {spine[3] - spine[1]:.2f} um is below the {needed:.2f} um of its {wires} M6 wires")
    for net, shapes in facts["supply"].items():
        straps = [b for b, layer in shapes if layer == "M6" and b[1] < spine[3] and b[3] > spine[1]
                  and max(b[2] - b[0], b[3] - b[1]) > 2.0]
        if straps:
            misses.append(f"{len(straps)} {net} straps on M6 inside the spine, such as {straps[0]}")

    # pin sides: processor and egress ports above or below their partition, the rest on the west edge
    for port in facts["ports"]:
        name = port["name"]
        if port["sig"] in ("POWER", "GROUND"):
            continue
        if not port["shapes"]:
            misses.append(f"port {name} has no pin")
            continue
        box, layer = port["shapes"][0]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        on_north = abs(box[3] - die[3]) < tolerance
        on_south = abs(box[1] - die[1]) < tolerance
        on_west = abs(box[0] - die[0]) < tolerance
        cluster = home_cluster(name)
        if cluster is not None:
            if cluster >= 2 * COLUMNS:
                misses.append(f"port {name} belongs to no cluster")
                continue
            span = partitions[f"u_cluster_{cluster}"]["box"]
            edge = "north" if cluster < COLUMNS else "south"
            if (edge == "north" and not on_north) or (edge == "south" and not on_south):
                actual = "north" if on_north else "south" if on_south else "west" if on_west else "inner"
                misses.append(f"port {name} is on the {actual} edge, not the {edge} edge of u_cluster_{cluster}")
            elif not span[0] - channel_max / 2 <= centre[0] <= span[2] + channel_max / 2:
                misses.append(f"port {name} at x {centre[0]:.3f} is not beside u_cluster_{cluster}")
        elif name.startswith(WEST_PREFIXES):
            if not on_west:
                misses.append(f"port {name} is not on the west edge")
            elif not spine[1] <= centre[1] <= spine[3]:
                misses.append(f"port {name} is on the west edge outside the spine")
        else:
            misses.append(f"port {name} belongs to no edge")
        if name == CLOCK_PORT and abs(centre[1] - (die[1] + die[3]) / 2) > CLOCK_OFFSET_UM:
            misses.append(f"clock port {name} is more than {CLOCK_OFFSET_UM} um from the spine's centre line")

    # routing: signals up to the top layer, M8 and M9 for power only and fed on the top supply layer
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
        if port["sig"] in ("POWER", "GROUND"):
            continue
        high = [layer for box, layer in port["shapes"] if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(top_layer)]
        if high:
            misses.append(f"port {port['name']} is on {high[0]}, above {top_layer}")
    for net in ("VDD", "VSS"):
        layers = {layer for box, layer in facts["supply"].get(net, [])}
        for layer in ("M8", top_supply):
            if layer not in layers:
                misses.append(f"{net} has no straps on {layer}")
    return misses, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", required=True, help="database of the floorplan or a later stage")
    parser.add_argument("--setup", action="append", default=[], help="settings sourced after the top's setup.tcl")
    arguments = parser.parse_args()

    settings = read_settings(arguments.setup)
    with open("signoff/wss_top.limits.toml", "rb") as handle:
        limits = tomllib.load(handle)
    facts = read_database(arguments.db)
    misses, notes = check(facts, settings, limits)
    for note in notes:
        print(f"note: {note}")
    for miss in misses:
        print(f"MISS: {miss}")
    print(f"check_top_floorplan: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
