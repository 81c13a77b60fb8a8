#!/usr/bin/env bash
# ============================================================================
# corner_marker_pair.sh
# The corner pair test of scripts/corner_marker_geometry.py on drawn pairs
# ============================================================================

# Usage: tests/cases/corner_marker_pair.sh ROUTED_ODB
# ROUTED_ODB is any database of the block, for example its 6_final.odb. The
# case takes two signal nets, removes their wires and draws one M2 wire of
# each at the core's centre, twice: in the first copy the second wire's
# lower left corner lies 10 nm right of and 10 nm above the first wire's
# upper right corner, under M2's corner rule of 20 nm; in the second it lies
# 26 nm right and 18 nm above, the gap of the ECO route's phantom markers
# (Run 19: ECO 1, the Held Wires' Ends). A third copy draws the second pair
# again with an 18 nm router patch (a RECT step of the wire) on the left end
# of the second wire, which brings its metal to 8 nm right of the corner, as
# the held patches of Run 20: ECO 1 and the Router's Patches did. The script
# must print REAL and exit with 1 on the first and the third, and print "no
# corner pair" and exit with 0 on the second.
set -euo pipefail
source_odb=$(realpath "$1")
root=$(cd "$(dirname "$0")/../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

cat > "$scratch/prepare.py" <<'PYTHON'
import os
import sys

import odb

sys.path.insert(0, os.environ["CASE_SCRIPTS"])
import corner_marker_geometry  # noqa: E402

folder = os.environ["CASE_DIR"]
for tag, gap_x, gap_y, patch in (("real", 10, 10, 0), ("none", 26, 18, 0), ("patch", 26, 18, 18)):
    db = odb.read_db(odb.dbDatabase.create(), os.environ["CASE_SOURCE"])
    block = db.getChip().getBlock()
    layer = db.getTech().findLayer("M2")
    nm = block.getDbUnitsPerMicron() // 1000
    half = layer.getWidth() // 2
    core = block.getCoreArea()
    x0 = (core.xMin() + core.xMax()) // 2
    y0 = (core.yMin() + core.yMax()) // 2
    nets = [net for net in sorted(block.getNets(), key=lambda net: net.getName())
            if not net.isSpecial() and net.getSigType() == "SIGNAL" and net.getITermCount() >= 2]
    # Two nets with no pin within a micron of the drawing
    chosen = []
    for net in nets:
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        if not corner_marker_geometry.net_boxes(net, "M2") or all(
                box[2] < x0 - 1000 * nm or box[0] > x0 + 1000 * nm or box[3] < y0 - 1000 * nm
                or box[1] > y0 + 1000 * nm for box in corner_marker_geometry.net_boxes(net, "M2")):
            chosen.append(net)
        if len(chosen) == 2:
            break

    # A wire from x2 to x1, with a patch of the given length beyond its left
    # end, given relative to its last point as the router writes one
    def draw(net, x1, x2, y, patch_length=0):
        wire = odb.dbWire.create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(x2, y)
        encoder.addPoint(x1, y)
        if patch_length:
            encoder.addRect(-half - patch_length, -half, -half, half)
        encoder.end()

    length = 200 * nm
    draw(chosen[0], x0, x0 + length, y0)
    # The first wire's box ends half a width beyond its points
    corner_x, corner_y = x0 + length + half, y0 + half
    left, bottom = corner_x + gap_x * nm, corner_y + gap_y * nm
    draw(chosen[1], left + half, left + half + length, bottom + half, patch * nm)
    boxes = [[box for box in corner_marker_geometry.net_boxes(net, "M2")
              if box[0] < x0 + 1000 * nm and box[2] > x0 - 1000 * nm
              and box[1] < y0 + 1000 * nm and box[3] > y0 - 1000 * nm] for net in chosen]
    if len(boxes[0]) != 1 or len(boxes[1]) != (2 if patch else 1):
        raise SystemExit(f"case: drawn nets hold {len(boxes[0])} and {len(boxes[1])} M2 boxes near the "
                         "drawing, not one and one with each patch")
    odb.write_db(db, f"{folder}/{tag}.odb")
    units = block.getDbUnitsPerMicron()
    with open(f"{folder}/{tag}.txt", "w") as stream:
        stream.write(f"M2 {(corner_x + left) / 2 / units:.4f} {(corner_y + bottom) / 2 / units:.4f} "
                     f"{chosen[0].getName()} {chosen[1].getName()}\n")
PYTHON

env CASE_SOURCE="$source_odb" CASE_DIR="$scratch" CASE_SCRIPTS="$root/scripts" \
  openroad -python -exit -no_splash "$scratch/prepare.py" > "$scratch/prepare.log" 2>&1 || {
  tail -5 "$scratch/prepare.log"; echo "FAIL  corner_marker_pair: the drawing failed"; exit 1; }

failed=0
run() {
  set +e
  openroad -python -exit -no_splash "$root/scripts/corner_marker_geometry.py" "$scratch/$1.odb" "$scratch/$1.txt" \
    > "$scratch/$1.log" 2>&1
  status=$?
  set -e
  grep -E "^M2 " "$scratch/$1.log" || true
  if [ "$status" -ne "$2" ] || ! grep -q "^M2 .* $3" "$scratch/$1.log"; then
    echo "FAIL  corner_marker_pair: $1 pair gave exit status $status, expected $2 and '$3'"
    failed=1
  else
    echo "PASS  corner_marker_pair: $1 pair gave '$3' and exit status $status"
  fi
}
run real 1 "REAL"
run none 0 "no corner pair"
run patch 1 "REAL"
exit $failed
