#!/usr/bin/env python3
# ============================================================================
# held_wire_probe.py
# How the router reads a held wire's ends
# ============================================================================

# Run as
#   openroad -python -exit -no_splash -threads 1 scripts/held_wire_probe.py DATABASE WORK [SHAPE]
# on any database of the block. In an empty stretch of M4 it draws, twice,
# a routed wire of one net that ends 20 nm short of the start of another
# net's wire on the next track, diagonally: once with the second wire as an
# ordinary routed wire, and once as a special wire of shape type SHAPE
# (COREWIRE by default), as the ECO route holds an untouched net. M4's
# corner rule asks 40 nm, so the router's checker (drt::check_drc) must give
# one corner spacing marker at each, and the same one. The script passes only
# if both markers have the same box, and fails otherwise: with SHAPE NONE,
# which the router reads with its ends extended by half the width, the held
# wire's marker is 12 nm narrower.

import os
import re
import sys

import odb
import openroad

if len(sys.argv) not in (3, 4):
    print("usage: held_wire_probe.py DATABASE WORK [SHAPE]")
    sys.exit(2)
database, work = sys.argv[1], sys.argv[2]
held_shape = sys.argv[3] if len(sys.argv) == 4 else "COREWIRE"
os.makedirs(work, exist_ok=True)

tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString(f"read_db {database}")
block = openroad.get_db().getChip().getBlock()
layer = openroad.get_db().getTech().findLayer("M4")
units = block.getDbUnitsPerMicron()
nm = units // 1000
half = layer.getWidth() // 2
tracks = sorted(block.findTrackGrid(layer).getGridY())
core = block.getCoreArea()

# Signal nets with pins lend their names; the router's checker leaves out a
# net without pins. Their own wires, if any, are removed.
pool = [net for net in block.getNets()
        if not net.isSpecial() and net.getSigType() == "SIGNAL" and net.getITermCount() >= 2]


def take_net():
    net = pool.pop()
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    return net


def routed(x1, x2, y):
    net = take_net()
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x1, y)
    encoder.addPoint(x2, y)
    encoder.end()
    return net


# Two sites between the M5 straps (5.4 um pitch), 20 um above the core's
# bottom edge, where M4 carries no supply shape
sites = {}
for index, kind in enumerate(["routed", "held"]):
    x = core.xMin() + round((1.2 + 5.4 * (3 + 2 * index)) * units)
    y = min(tracks, key=lambda value: abs(value - core.yMin() - round((20 + 3 * index) * units)))
    y_next = next(value for value in tracks if value > y)
    # First wire: its box ends at x + 1000 nm + half a width
    routed(x, x + 1000 * nm, y)
    start = x + 1000 * nm + half + 20 * nm
    end = x + 2000 * nm
    if kind == "routed":
        routed(start + half, end - half, y_next)
    else:
        net = take_net()
        net.setSpecial()
        swire = odb.dbSWire.create(net, "ROUTED")
        odb.dbSBox.create(swire, layer, start, y_next - half, end, y_next + half, held_shape)
    # Nothing else may lie in the site
    sites[kind] = (x - 300 * nm, y - 300 * nm, end + 300 * nm, y_next + 300 * nm)

found = {}
for kind, box in sites.items():
    report = os.path.join(work, f"held_wire_{kind}.rpt")
    if os.path.exists(report):
        os.remove(report)
    design.evalTclString(f"drt::check_drc -box {{{' '.join(map(str, box))}}} -output_file {report}")
    markers = []
    if os.path.isfile(report):
        with open(report) as stream:
            for entry in stream.read().split("violation type: ")[1:]:
                match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", entry)
                if match is None:
                    print(f"FAIL: unparsed marker in {report}")
                    sys.exit(1)
                x1, y1, x2, y2 = (round(float(value) * units) for value in match.groups()[:4])
                markers.append((entry.split("\n")[0].strip(), match.group(5), x2 - x1, y2 - y1))
    found[kind] = markers
    print(f"{kind:6s} wire: {len(markers)} markers " +
          ", ".join(f"{kind_} on {layer_} {width} x {height} nm" for kind_, layer_, width, height in markers))

if len(found["routed"]) != 1 or found["routed"][0][0] != "Corner Spacing":
    print("FAIL: the routed pair does not give one corner spacing marker")
    sys.exit(1)
if found["held"] != found["routed"]:
    print(f"FAIL: the router reads a held wire of shape {held_shape} otherwise than a routed one")
    sys.exit(1)
print(f"PASS: a held wire of shape {held_shape} gives the routed wire's marker")
