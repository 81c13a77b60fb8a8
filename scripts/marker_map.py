#!/usr/bin/env python3
# ============================================================================
# marker_map.py
# Router marker map and per-tile cause statistics
# ============================================================================

import argparse
import collections
import csv
import math
import os
import re

import numpy as np

TILE = 5.0
GCELL = 0.57
PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
RESERVE = 0.25
NEAR = 0.3

parser = argparse.ArgumentParser()
parser.add_argument("run", help="run folder holding results/, reports/ and logs/ of asap7/lnk_top/base")
parser.add_argument("tiles", help="folder written by scripts/marker_tiles.tcl")
parser.add_argument("--picture", help="PNG marker map")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--top", type=int, default=20)
arguments = parser.parse_args()

base = "asap7/lnk_top/base"
reports = f"{arguments.run}/reports/{base}"
results = f"{arguments.run}/results/{base}"
logs = f"{arguments.run}/logs/{base}"

# ============================================================================
# Router markers
# ============================================================================

Marker = collections.namedtuple("Marker", "kind layer x1 y1 x2 y2 sources")

def read_markers(path):
    markers = []
    kind = None
    sources = []
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                sources = []
            elif line.startswith("srcs:"):
                sources = line.split()[1:]
            elif line.startswith("bbox"):
                numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", line)]
                layer = line.rsplit("Layer", 1)[1].strip()
                markers.append(Marker(kind, layer, *numbers[:4], sources))
    return markers

markers = read_markers(f"{reports}/5_route_drc.rpt")

# The first pass has no report of its own, only the log's table
first_pass = {}
with open(f"{logs}/5_2_route.log") as log:
    lines = log.read().splitlines()
for index, line in enumerate(lines):
    if "Number of violations" in line and not first_pass:
        header = lines[index + 1].split()[1:]
        for row in lines[index + 2:]:
            fields = row.split()
            if len(fields) != len(header) + 1 or not fields[1].isdigit():
                if fields[:1] == ["Metal"]:
                    fields = ["Metal Spacing"] + fields[2:]
                else:
                    break
            first_pass[fields[0]] = dict(zip(header, map(int, fields[1:])))

# ============================================================================
# Tiles and shapes
# ============================================================================

shapes = collections.defaultdict(list)
with open(f"{arguments.tiles}/shapes.csv") as table:
    for row in csv.DictReader(table):
        shapes[row["kind"]].append((row["name"], *(float(row[key]) for key in ("x1", "y1", "x2", "y2"))))

die = shapes["die"][0][1:]
core = shapes["core"][0][1:]
columns = math.ceil(die[2] / TILE)
rows = math.ceil(die[3] / TILE)

def grid(dtype=float):
    return np.zeros((columns, rows), dtype)

cell_area, cells, pins, holds = grid(), grid(), grid(), grid()
with open(f"{arguments.tiles}/tiles.csv") as table:
    for row in csv.DictReader(table):
        column, line = int(row["column"]), int(row["row"])
        cell_area[column, line] = float(row["cell_area"])
        cells[column, line] = int(row["cells"])
        pins[column, line] = int(row["signal_pins"])
        holds[column, line] = int(row["hold_buffers"])

with open(f"{arguments.tiles}/hold_nets.txt") as names:
    hold_nets = {name.strip() for name in names if name.strip()}

def overlap(box, other):
    dx = min(box[2], other[2]) - max(box[0], other[0])
    dy = min(box[3], other[3]) - max(box[1], other[1])
    return max(dx, 0.0) * max(dy, 0.0)

def box_distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)

macros = [shape[1:] for shape in shapes["macro"]]
pin_edges = [shape[1:] for shape in shapes["pin_edge"]]
keepouts = [shape[1:] for shape in shapes["keepout"]]

# Only the two inner corners of the notch stand in the core
keepout_corners = []
for x1, y1, x2, y2 in keepouts:
    keepout_corners += [(x1, y2), (x2, y2)]

free = grid()
pin_edge_distance = grid()
corner_distance = grid()
for column in range(columns):
    for line in range(rows):
        tile = (column * TILE, line * TILE, (column + 1) * TILE, (line + 1) * TILE)
        area = overlap(tile, core) - sum(overlap(tile, box) for box in macros + keepouts)
        free[column, line] = max(area, 0.0)
        centre = ((tile[0] + tile[2]) / 2, (tile[1] + tile[3]) / 2)
        pin_edge_distance[column, line] = min(box_distance(*centre, box) for box in pin_edges)
        corner_distance[column, line] = min(math.hypot(centre[0] - x, centre[1] - y) for x, y in keepout_corners)

# ============================================================================
# Global route demand
# ============================================================================

# Demand counts each net once per gcell and layer, against the tracks left
# after the 0.25 reserve; it is the guides' load, not the router's own figure
demand = {layer: grid() for layer in PITCH}
with open(f"{results}/route.guide") as guides:
    covered = set()
    for line in guides:
        fields = line.split()
        if len(fields) == 1 and fields[0] == ")":
            for layer, gx, gy in covered:
                demand[layer][min(int(gx * GCELL / TILE), columns - 1), min(int(gy * GCELL / TILE), rows - 1)] += 1
            covered = set()
        elif len(fields) == 5 and fields[4] in PITCH:
            x1, y1, x2, y2 = (int(value) / 1000.0 for value in fields[:4])
            for gx in range(round(x1 / GCELL), round(x2 / GCELL)):
                for gy in range(round(y1 / GCELL), round(y2 / GCELL)):
                    covered.add((fields[4], gx, gy))

gcells = free / (GCELL * GCELL)
usage = {}
for layer, load in demand.items():
    capacity = gcells * GCELL / PITCH[layer] * (1 - RESERVE)
    usage[layer] = np.divide(load, capacity, out=grid(), where=capacity > 0)

# Overflow at the fifth global route iteration, the last report written
overflow = grid()
congestion = read_markers(f"{reports}/congestion-5.rpt")
for item in congestion:
    overflow[min(int((item.x1 + item.x2) / 2 / TILE), columns - 1), min(int((item.y1 + item.y2) / 2 / TILE), rows - 1)] += 1

# ============================================================================
# Markers per tile
# ============================================================================

count = grid()
for marker in markers:
    column = min(int((marker.x1 + marker.x2) / 2 / TILE), columns - 1)
    line = min(int((marker.y1 + marker.y2) / 2 / TILE), rows - 1)
    count[column, line] += 1

density = np.divide(cell_area, free, out=grid(), where=free > 0)
pin_density = np.divide(pins, cell_area, out=grid(), where=cell_area > 0)
pins_per_area = np.divide(pins, free, out=grid(), where=free > 0)
holds_per_area = np.divide(holds, free, out=grid(), where=free > 0)

attributes = {
    "cell density": density,
    "pins per um2 of cells": pin_density,
    "pins per um2 of tile": pins_per_area,
    "hold buffers": holds,
    "hold buffers per um2": holds_per_area,
    "distance to pin edge": pin_edge_distance,
    "distance to keep-out corner": corner_distance,
    "M2 guide usage": usage["M2"],
    "M3 guide usage": usage["M3"],
    "M4 guide usage": usage["M4"],
    "GRT overflow, iteration 5": overflow,
}

# Tiles less than half open to cells are left out of the statistics
open_tiles = free >= 0.5 * TILE * TILE
marker_density = np.divide(count, free, out=grid(), where=free > 0)

def ranks(values):
    order = values.argsort(kind="stable")
    result = np.empty(len(values))
    result[order] = np.arange(len(values))
    for value in np.unique(values):
        same = values == value
        result[same] = result[same].mean()
    return result

def spearman(first, second):
    return float(np.corrcoef(ranks(first), ranks(second))[0, 1])

print(f"Markers: {len(markers)} after pass 2, {int(count[open_tiles].sum())} in {int(open_tiles.sum())} open tiles")
print(f"Die {die[2]:.2f} x {die[3]:.2f} um, {columns} x {rows} tiles of {TILE:g} um\n")

print("Marker mix after pass 2, type by layer")
mix = collections.Counter((marker.kind, marker.layer) for marker in markers)
layers = sorted({marker.layer for marker in markers}, key=lambda name: (name[1:], name[0]))
kinds = sorted({marker.kind for marker in markers})
print(f"{'':24}" + "".join(f"{layer:>7}" for layer in layers) + f"{'total':>8}")
for kind in kinds:
    print(f"{kind:24}" + "".join(f"{mix[kind, layer]:7d}" for layer in layers) + f"{sum(mix[kind, layer] for layer in layers):8d}")

print("\nPass 1 and pass 2 by type (router log)")
pass_totals = {kind: sum(values.values()) for kind, values in first_pass.items()}
for kind, total in pass_totals.items():
    print(f"  {kind:16} {total:7d}   M2 {first_pass[kind].get('M2', 0):6d}")
print(f"  {'all':16} {sum(pass_totals.values()):7d}")

print("\nSpearman rank correlation over open tiles (markers, markers per um2)")
for name, values in attributes.items():
    print(f"  {name:30} {spearman(count[open_tiles], values[open_tiles]):+.2f}  {spearman(marker_density[open_tiles], values[open_tiles]):+.2f}")

def partial(first, second, control):
    a, b, c = spearman(first, second), spearman(first, control), spearman(second, control)
    return (a - b * c) / math.sqrt((1 - b * b) * (1 - c * c))

print("\nPartial rank correlation of markers per tile")
pairs = [("M2 guide usage", "pins per um2 of tile"), ("pins per um2 of tile", "M2 guide usage"),
         ("cell density", "M2 guide usage"), ("M3 guide usage", "M2 guide usage")]
for name, control in pairs:
    print(f"  {name:30} given {control:24} {partial(count[open_tiles], attributes[name][open_tiles], attributes[control][open_tiles]):+.2f}")

print("\nMean markers per open tile by quartile of each attribute")
for name, values in attributes.items():
    selected = values[open_tiles]
    edges = np.quantile(selected, [0.25, 0.5, 0.75])
    bins = np.digitize(selected, edges)
    means = [count[open_tiles][bins == quarter].mean() if (bins == quarter).any() else float("nan") for quarter in range(4)]
    print(f"  {name:30} " + " ".join(f"{mean:7.1f}" for mean in means) + f"   cut {edges[0]:.3g} {edges[1]:.3g} {edges[2]:.3g}")

# ============================================================================
# Markers against the grid and the hold buffers
# ============================================================================

def strap_axis(layer, vertical):
    centres, halves = [], []
    for _, x1, y1, x2, y2 in shapes[layer]:
        if vertical:
            centres.append((x1 + x2) / 2)
            halves.append((x2 - x1) / 2)
        else:
            centres.append((y1 + y2) / 2)
            halves.append((y2 - y1) / 2)
    order = np.argsort(centres)
    return np.array(centres)[order], np.array(halves)[order]

def edge_gap(values, centres, halves):
    index = np.clip(np.searchsorted(centres, values), 1, len(centres) - 1)
    left = np.abs(values - centres[index - 1]) - halves[index - 1]
    right = np.abs(values - centres[index]) - halves[index]
    return np.maximum(np.minimum(left, right), 0.0)

# The chance baseline draws points evenly over the open cell area
random = np.random.default_rng(1)
samples = random.uniform([core[0], core[1]], [core[2], core[3]], size=(200000, 2))
inside = np.ones(len(samples), bool)
for x1, y1, x2, y2 in macros + keepouts:
    inside &= ~((samples[:, 0] >= x1) & (samples[:, 0] <= x2) & (samples[:, 1] >= y1) & (samples[:, 1] <= y2))
samples = samples[inside]

print(f"\nShare of markers within {NEAR} um of a strap edge, against chance")
checks = [("M5", True, ("M2", "M3", "M4", "V2", "V3", "V4")), ("M6", False, ("M4", "M5", "V4", "V5"))]
for layer, vertical, near_layers in checks:
    centres, halves = strap_axis(layer, vertical)
    axis = 0 if vertical else 1
    chance = float((edge_gap(samples[:, axis], centres, halves) <= NEAR).mean())
    selected = [marker for marker in markers if marker.layer in near_layers]
    points = np.array([((marker.x1 + marker.x2) / 2, (marker.y1 + marker.y2) / 2) for marker in selected])
    share = float((edge_gap(points[:, axis], centres, halves) <= NEAR).mean())
    print(f"  {layer} straps, {len(selected)} markers on {'/'.join(near_layers)}: {share:.3f} against {chance:.3f}, ratio {share / chance:.2f}")

centres, halves = strap_axis("M5", True)
chance = float((edge_gap(samples[:, 0], centres, halves) <= 0.1).mean())
print(f"\nShare within 0.1 um of an M5 strap's span, against {chance:.3f} by chance")
for layer in ("M2", "M3", "M4", "V3", "V4"):
    points = np.array([(marker.x1 + marker.x2) / 2 for marker in markers if marker.layer == layer])
    print(f"  {layer:3} {len(points):5d} markers  {float((edge_gap(points, centres, halves) <= 0.1).mean()):.3f}")
for kind in kinds:
    points = np.array([(marker.x1 + marker.x2) / 2 for marker in markers if marker.kind == kind and marker.layer in ("M2", "M3", "M4", "V2", "V3", "V4")])
    if len(points):
        print(f"  {kind:24} {len(points):5d} markers  {float((edge_gap(points, centres, halves) <= 0.1).mean()):.3f}")

power = [marker for marker in markers if any(source in ("net:VDD", "net:VSS") for source in marker.sources)]
powered = collections.Counter(f"{marker.kind} {marker.layer}" for marker in power)
near = float((edge_gap(np.array([(marker.x1 + marker.x2) / 2 for marker in power]), centres, halves) <= NEAR).mean())
print(f"\nMarkers naming VDD or VSS: {len(power)}, {near:.3f} of them within {NEAR} um of an M5 strap")
print("  " + ", ".join(f"{kind} {number}" for kind, number in powered.most_common()))

print("\nMarker density near the keep-out corners")
open_area = samples.shape[0] / 200000 * (core[2] - core[0]) * (core[3] - core[1])
print(f"  whole open area {len(markers) / open_area:.3f} per um2")
for x, y in keepout_corners:
    for radius in (5, 10):
        number = sum(math.hypot((m.x1 + m.x2) / 2 - x, (m.y1 + m.y2) / 2 - y) <= radius for m in markers)
        area = float((np.hypot(samples[:, 0] - x, samples[:, 1] - y) <= radius).mean()) * open_area
        print(f"  corner {x:.1f},{y:.1f} within {radius:2d} um: {number:3d} markers, {number / area:.3f} per um2")

inside = sum(1 for item in congestion if any(overlap((item.x1, item.y1, item.x2, item.y2), box) > 0 for box in keepouts))
print(f"\nGRT overflow gcells at iteration 5: {len(congestion)}, {inside} of them on the keep-out")

named = [marker for marker in markers if any(source.startswith("net:") for source in marker.sources)]
with_hold = sum(any(source[4:] in hold_nets for source in marker.sources) for marker in named)
print(f"\nHold buffer nets: {len(hold_nets)}; markers naming a net {len(named)}, of which {with_hold} name a hold buffer net ({with_hold / len(named):.3f})")

print(f"\nTop {arguments.top} tiles by markers")
print(f"{'tile (um)':>14} {'markers':>7} {'density':>7} {'pins/um2':>8} {'holds':>5} {'edge um':>7} {'corner um':>9} {'M2 use':>6} {'M3 use':>6} {'ovfl':>4}  main type")
order = np.argsort(-count, axis=None)[:arguments.top]
for flat in order:
    column, line = np.unravel_index(flat, count.shape)
    inside_tile = [marker.kind for marker in markers
                   if int((marker.x1 + marker.x2) / 2 / TILE) == column and int((marker.y1 + marker.y2) / 2 / TILE) == line]
    main, number = collections.Counter(inside_tile).most_common(1)[0]
    print(f"{f'{column * TILE:.0f},{line * TILE:.0f}':>14} {int(count[column, line]):7d} {density[column, line]:7.2f} "
          f"{pin_density[column, line]:8.1f} {int(holds[column, line]):5d} {pin_edge_distance[column, line]:7.1f} "
          f"{corner_distance[column, line]:9.1f} {usage['M2'][column, line]:6.2f} {usage['M3'][column, line]:6.2f} "
          f"{int(overflow[column, line]):4d}  {main} {number}")

print("\nMarkers by band of distance to the nearest pin edge")
distances = np.array([min(box_distance((m.x1 + m.x2) / 2, (m.y1 + m.y2) / 2, box) for box in pin_edges) for m in markers])
area_distance = np.array([min(box_distance(x, y, box) for box in pin_edges) for x, y in samples[::20]])
for low, high in ((0, 2), (2, 5), (5, 10), (10, 20), (20, 1000)):
    share = float(((distances >= low) & (distances < high)).mean())
    chance = float(((area_distance >= low) & (area_distance < high)).mean())
    print(f"  {low:3d} to {high:4d} um: {share:.3f} of markers, {chance:.3f} of the open area")

# ============================================================================
# Picture
# ============================================================================

# Drawn with klayout, which the flow already carries, rather than a plotting package
if arguments.picture:
    import klayout.db as kdb
    import klayout.lay as lay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("marker_map")
    palette = ["#fdd0a2", "#fdae6b", "#fd8d3c", "#e6550d", "#a63603", "#7f2704"]
    steps = [2, 4, 8, 16, 32]
    heat = [layout.layer(100 + index, 0) for index in range(len(palette))]

    def box(x1, y1, x2, y2):
        return kdb.DBox(x1, y1, x2, y2)

    for column in range(columns):
        for line in range(rows):
            value = count[column, line]
            if value == 0:
                continue
            level = int(np.searchsorted(steps, value, side="right"))
            top.shapes(heat[level]).insert(box(column * TILE, line * TILE, (column + 1) * TILE, (line + 1) * TILE))

    outline = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    edge_layer = layout.layer(3, 0)
    keepout_layer = layout.layer(4, 0)
    text_layer = layout.layer(5, 0)
    top.shapes(outline).insert(box(*die))
    for shape in macros:
        top.shapes(macro_layer).insert(box(*shape))
    for x1, y1, x2, y2 in pin_edges:
        top.shapes(edge_layer).insert(box(x1 - 0.4, y1, x2 + 0.4, y2))
    for shape in keepouts:
        top.shapes(keepout_layer).insert(box(*shape))

    # Key to the right of the die
    key_x = die[2] + 4
    for index, colour in enumerate(palette):
        low = 1 if index == 0 else steps[index - 1]
        y = die[1] + 8 + index * 9
        top.shapes(heat[index]).insert(box(key_x, y, key_x + 6, y + 7))
        label = f"{low}+" if index == len(palette) - 1 else f"{low}" if low == steps[index] - 1 else f"{low}-{steps[index] - 1}"
        top.shapes(text_layer).insert(kdb.DText(label, key_x + 8, y + 1))
    top.shapes(text_layer).insert(kdb.DText("markers", key_x, die[1] + 8 + len(palette) * 9 + 8))
    top.shapes(text_layer).insert(kdb.DText("per tile", key_x, die[1] + 8 + len(palette) * 9 + 2))
    top.shapes(text_layer).insert(kdb.DText(f"{os.path.basename(arguments.run.rstrip('/'))}, last pass: {len(markers)} router markers in 5 um tiles", die[0], die[3] + 3))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", "4")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "marker_map"

    def style(layer, colour, frame, pattern, width=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer.layer}/0@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    for index, colour in enumerate(palette):
        style(layout.get_info(heat[index]), colour, colour, 0)
    style(layout.get_info(macro_layer), "#9ecae1", "#08519c", 2, 2)
    style(layout.get_info(keepout_layer), "#d9d9d9", "#252525", 5, 2)
    style(layout.get_info(edge_layer), "#08519c", "#08519c", 0)
    style(layout.get_info(outline), "#ffffff", "#000000", 1, 2)
    style(layout.get_info(text_layer), "#000000", "#000000", 0)
    view.max_hier()
    view.zoom_box(kdb.DBox(die[0] - 3, die[1] - 3, die[2] + 40, die[3] + 10))
    height = int(arguments.width * (die[3] - die[1] + 13) / (die[2] - die[0] + 43))
    view.save_image(arguments.picture, arguments.width, height)
    print(f"\nmarker_map: {arguments.picture} {arguments.width} x {height}")
