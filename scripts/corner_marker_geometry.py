#!/usr/bin/env python3
# ============================================================================
# corner_marker_geometry.py
# Whether a corner spacing marker of the router's checker is in the drawn
# geometry
# ============================================================================

# Run as
#   openroad -python -exit -no_splash scripts/corner_marker_geometry.py DATABASE MARKERS
# where each line of MARKERS is: layer, x and y in microns, and two net names.
# For each marker it takes both nets' wire, via and pin boxes on the layer
# within 0.3 um of the point, and looks for two boxes, one of each net, that
# lie diagonally apart (a gap in x and in y) closer than the layer's corner
# rule (LEF58_CORNERSPACING CONVEXCORNER: the larger gap under 20 nm on M2
# and M3, 40 nm on M4 to M7), with both facing corners convex corners of
# their net's metal there. It prints REAL with the first such pair, or
# "no corner pair" where the drawn boxes hold no such pair. It judges the
# LEF rule as written, not the sign-off deck.

import sys

import odb

db = odb.read_db(odb.dbDatabase.create(), sys.argv[1]); block = db.getChip().getBlock()
u = block.getDbUnitsPerMicron()
RULE = {"M2": 20, "M3": 20, "M4": 40, "M5": 40, "M6": 40, "M7": 40}
def boxes(net, layer):
    out = []
    if net.getWire() is None: return out
    it = odb.dbWirePathItr(); it.begin(net.getWire()); p = odb.dbWirePath()
    while it.getNextPath(p):
        s = odb.dbWirePathShape()
        while it.getNextShape(s):
            b = s.shape
            if b.isVia():
                v = b.getTechVia() or b.getVia()
                for vb in v.getBoxes():
                    if vb.getTechLayer() and vb.getTechLayer().getName() == layer:
                        out.append((s.point.x()+vb.xMin(), s.point.y()+vb.yMin(), s.point.x()+vb.xMax(), s.point.y()+vb.yMax()))
            elif s.layer.getName() == layer:
                out.append((b.xMin(), b.yMin(), b.xMax(), b.yMax()))
    # pins of the net's cells on the layer count as its metal too
    for it2 in net.getITerms():
        for lay, bx in it2.getGeometries():
            if lay.getName() == layer:
                out.append((bx.xMin(), bx.yMin(), bx.xMax(), bx.yMax()))
    return out
def inside(pt, bs):
    return any(b[0] < pt[0] < b[2] and b[1] < pt[1] < b[3] for b in bs)
def convex(px, py, sx, sy, bs):
    # corner at (px,py) of a shape lying toward (sx,sy) quadrant; convex if only that quadrant is covered
    quads = [(dx, dy) for dx in (-1, 1) for dy in (-1, 1) if inside((px + dx * 0.5, py + dy * 0.5), bs)]
    return quads == [(sx, sy)]
for line in open(sys.argv[2]):
    layer, x, y, a, b = line.split()
    X, Y = round(float(x) * u), round(float(y) * u)
    A = [bx for bx in boxes(block.findNet(a), layer) if bx[0] <= X + 300 and bx[2] >= X - 300 and bx[1] <= Y + 300 and bx[3] >= Y - 300]
    B = [bx for bx in boxes(block.findNet(b), layer) if bx[0] <= X + 300 and bx[2] >= X - 300 and bx[1] <= Y + 300 and bx[3] >= Y - 300]
    real = []
    for ba in A:
        for bb in B:
            dx = max(bb[0] - ba[2], ba[0] - bb[2]); dy = max(bb[1] - ba[3], ba[1] - bb[3])
            if dx <= 0 or dy <= 0 or max(dx, dy) >= RULE[layer]: continue
            # facing corners
            ax = ba[2] if bb[0] >= ba[2] else ba[0]; ay = ba[3] if bb[1] >= ba[3] else ba[1]
            bxp = bb[0] if bb[0] >= ba[2] else bb[2]; byp = bb[1] if bb[1] >= ba[3] else bb[3]
            sxa = -1 if ax == ba[2] else 1; sya = -1 if ay == ba[3] else 1
            if convex(ax, ay, sxa, sya, A) and convex(bxp, byp, -sxa, -sya, B):
                real.append((dx, dy, ba, bb))
    print(layer, x, y, a, b, "REAL" if real else "no corner pair", real[:1])
