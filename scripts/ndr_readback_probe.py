#!/usr/bin/env python3
# ============================================================================
# ndr_readback_probe.py
# Why the router reads its own rule-routed clock wires as spacing markers
# ============================================================================

# Run as
#   openroad -python -exit -no_splash scripts/ndr_readback_probe.py ROUTED.odb WORK X1 Y1 X2 Y2
# with a box in microns. The router's checker (drt::check_drc) reads the
# routed database in the box; each of its markers that names a net with a
# non-default rule is set against that net's wire shapes near it, split by
# the rule of their path in the database: the rule's own paths, and the
# paths that the router wrote without the rule (its tapered pin access). The
# script fails if the checker writes no report or a marker cannot be read.

import os
import re
import sys

import odb
import openroad

if len(sys.argv) != 7:
    print("usage: ndr_readback_probe.py ROUTED.odb WORK X1 Y1 X2 Y2")
    sys.exit(2)
database, work = sys.argv[1], sys.argv[2]
box_um = [float(value) for value in sys.argv[3:7]]
os.makedirs(work, exist_ok=True)

tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString(f"read_db {database}")
block = openroad.get_db().getChip().getBlock()
units = block.getDbUnitsPerMicron()

# Paths with and without the rule on every net that has one
counts = {"rule": 0, "taper": 0}
shapes_by_net = {}
for net in block.getNets():
    if net.getNonDefaultRule() is None or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        kind = "rule" if path.rule is not None else "taper"
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            counts[kind] += 1
            box = shape.shape
            if not box.isVia():
                shapes_by_net.setdefault(net.getName(), []).append(
                    (shape.layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), kind))
print(f"NDR nets: {len(shapes_by_net)}, wire shapes in rule paths {counts['rule']}, "
      f"in paths written without the rule {counts['taper']}", flush=True)

report = os.path.join(work, "ndr_probe.rpt")
# The checker takes the box in database units
box_text = " ".join(str(round(value * units)) for value in box_um)
if os.path.exists(report):
    os.remove(report)
design.evalTclString(f"drt::check_drc -box {{{box_text}}} -output_file {report}")
if not os.path.isfile(report):
    print("FAIL: the checker wrote no report, that is no marker or no check")
    sys.exit(1)

with open(report) as stream:
    entries = stream.read().split("violation type: ")[1:]
tally = {}
for entry in entries:
    kind = entry.split("\n")[0].strip()
    sources = re.search(r"srcs:(.*)", entry)
    found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", entry)
    if sources is None or found is None:
        print(f"FAIL: unparsed marker: {entry[:200]}")
        sys.exit(1)
    nets = [item[4:].replace("\\", "") for item in sources.group(1).split() if item.startswith("net:")]
    x1, y1, x2, y2 = (round(float(value) * units) for value in found.groups()[:4])
    layer = found.group(5)
    ndr_nets = [name for name in nets if any(name == key.replace("\\", "") for key in shapes_by_net)]
    if not ndr_nets:
        tally[(kind, layer, "no rule net")] = tally.get((kind, layer, "no rule net"), 0) + 1
        continue
    # The path kinds of the rule net's shapes that touch the marker's box
    kinds = set()
    for name in ndr_nets:
        key = next(key for key in shapes_by_net if key.replace("\\", "") == name)
        for shape_layer, sx1, sy1, sx2, sy2, path_kind in shapes_by_net[key]:
            if shape_layer == layer and sx1 <= x2 and x1 <= sx2 and sy1 <= y2 and y1 <= sy2:
                kinds.add(path_kind)
    label = "+".join(sorted(kinds)) if kinds else "no wire shape at the marker"
    tally[(kind, layer, label)] = tally.get((kind, layer, label), 0) + 1
print(f"{len(entries)} markers in the box {' '.join(map(str, box_um))} um")
for (kind, layer, label), number in sorted(tally.items()):
    print(f"  {number:5d}  {kind} on {layer}, rule net's shapes there: {label}")
