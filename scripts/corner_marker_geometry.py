#!/usr/bin/env python3
# ============================================================================
# corner_marker_geometry.py
# Whether a corner spacing marker of the router's checker is in the drawn
# geometry
# ============================================================================

# Run as
#   openroad -python -exit -no_splash scripts/corner_marker_geometry.py DATABASE MARKERS
# where each line of MARKERS is: layer, x and y in microns, and two net names.
# For each marker it takes both nets' wire, via, patch and pin boxes on the layer
# within 0.3 um of the point, and looks for two boxes, one of each net, that
# lie diagonally apart (a gap in x and in y) closer than the layer's corner
# rule (LEF58_CORNERSPACING CONVEXCORNER: the larger gap under 20 nm on M2
# and M3, 40 nm on M4 to M7), with both facing corners convex corners of
# their net's metal there. It prints REAL with the first such pair, or
# "no corner pair" where the drawn boxes hold no such pair, and exits with 1
# if any marker is REAL. It judges the LEF rule as written, not the sign-off
# deck. The ECO route (flow/eco_route_held.py) imports corner_pairs from it.

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wire_compare  # noqa: E402

# Corner rule of each routing layer in nm, from the technology LEF's
# LEF58_CORNERSPACING
RULE_NM = {"M2": 20, "M3": 20, "M4": 40, "M5": 40, "M6": 40, "M7": 40}
RADIUS_NM = 300


def net_boxes(net, layer_name):
    """Wire, via and pin boxes of a net on one layer, in database units."""
    found = []
    if net.getWire() is not None:
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    x, y = shape.point.x(), shape.point.y()
                    for via_box in via.getBoxes():
                        layer = via_box.getTechLayer()
                        if layer is not None and layer.getName() == layer_name:
                            found.append((x + via_box.xMin(), y + via_box.yMin(),
                                          x + via_box.xMax(), y + via_box.yMax()))
                elif shape.layer.getName() == layer_name:
                    found.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        # The router's patches are metal of the net as well
        found += [tuple(box) for layer, *box in wire_compare.patch_boxes(net.getWire())
                  if layer.getName() == layer_name]
    # The pins of the net's cells on the layer count as its metal too
    for pin in net.getITerms():
        for layer, box in pin.getGeometries():
            if layer.getName() == layer_name:
                found.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found


def _inside(x, y, boxes):
    return any(box[0] < x < box[2] and box[1] < y < box[3] for box in boxes)


def _convex(x, y, side_x, side_y, boxes):
    # A corner at (x, y) of metal lying toward (side_x, side_y) is convex if
    # only that quadrant next to it is covered by the net's metal
    quadrants = [(dx, dy) for dx in (-1, 1) for dy in (-1, 1) if _inside(x + dx * 0.5, y + dy * 0.5, boxes)]
    return quadrants == [(side_x, side_y)]


def corner_pairs(block, layer_name, x, y, net_a, net_b):
    """Pairs of boxes of net_a and net_b near (x, y), in database units, whose
    facing convex corners are diagonally closer than the layer's corner rule:
    a list of (dx, dy, box_a, box_b)."""
    nm = block.getDbUnitsPerMicron() // 1000
    rule = RULE_NM[layer_name] * nm
    radius = RADIUS_NM * nm

    def near(net):
        return [box for box in net_boxes(net, layer_name)
                if box[0] <= x + radius and box[2] >= x - radius and box[1] <= y + radius and box[3] >= y - radius]

    boxes_a, boxes_b = near(net_a), near(net_b)
    pairs = []
    for box_a in boxes_a:
        for box_b in boxes_b:
            dx = max(box_b[0] - box_a[2], box_a[0] - box_b[2])
            dy = max(box_b[1] - box_a[3], box_a[1] - box_b[3])
            if dx <= 0 or dy <= 0 or max(dx, dy) >= rule:
                continue
            right = box_b[0] >= box_a[2]
            above = box_b[1] >= box_a[3]
            corner_ax = box_a[2] if right else box_a[0]
            corner_ay = box_a[3] if above else box_a[1]
            corner_bx = box_b[0] if right else box_b[2]
            corner_by = box_b[1] if above else box_b[3]
            side_x = -1 if right else 1
            side_y = -1 if above else 1
            if _convex(corner_ax, corner_ay, side_x, side_y, boxes_a) and \
                    _convex(corner_bx, corner_by, -side_x, -side_y, boxes_b):
                pairs.append((dx, dy, box_a, box_b))
    return pairs


def main():
    if len(sys.argv) != 3:
        print("usage: corner_marker_geometry.py DATABASE MARKERS")
        sys.exit(2)
    block = odb.read_db(odb.dbDatabase.create(), sys.argv[1]).getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    real_count = 0
    with open(sys.argv[2]) as stream:
        lines = [line.split() for line in stream if line.strip()]
    for fields in lines:
        if len(fields) != 5 or fields[0] not in RULE_NM:
            print(f"FAIL  unreadable marker line: {' '.join(fields)}")
            sys.exit(2)
        layer_name, x, y, name_a, name_b = fields
        nets = [block.findNet(name) for name in (name_a, name_b)]
        if None in nets:
            print(f"FAIL  no net {name_a if nets[0] is None else name_b} in {sys.argv[1]}")
            sys.exit(2)
        pairs = corner_pairs(block, layer_name, round(float(x) * units), round(float(y) * units), *nets)
        real_count += bool(pairs)
        print(layer_name, x, y, name_a, name_b, "REAL" if pairs else "no corner pair", pairs[:1])
    print(f"{real_count} of {len(lines)} markers hold a corner pair closer than the rule")
    sys.exit(1 if real_count else 0)


if __name__ == "__main__":
    main()
