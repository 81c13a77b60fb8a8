# ============================================================================
# floorplan_picture.py
# Floorplan picture with units, macros and pin groups
# ============================================================================

# Runs in OpenROAD's Python, which reads the database and holds KLayout's
# module for the drawing:
#   env ODB_FILE=... PICTURE_FILE=... openroad -python -exit floorplan_picture.py
# An ECO's database also takes PICTURE_BASE, the database it was made on, and
# PICTURE_NETS, a file of the nets that it routed again.

import collections
import os
import re

import klayout.db as kdb
import klayout.lay as klay
import odb

odb_file = os.environ["ODB_FILE"]
picture_file = os.environ["PICTURE_FILE"]
width = int(os.environ.get("PICTURE_WIDTH", "800"))
caption = os.environ.get("PICTURE_CAPTION", os.path.basename(odb_file))

# ============================================================================
# Units
# ============================================================================

# Top-level instance names by unit, in the order of the data flow
UNITS = [
    ("Lane elastic buffers", 0x3b78b8, ["g_lane"]),
    ("Receive alignment, gearbox", 0x6fb0e0, ["u_rx_align", "u_rx_gearbox"]),
    ("Receive CRC, unpack", 0x2ca07a, ["u_rx_crc", "u_rx_unpack"]),
    ("Receive header queue", 0x98d68a, ["u_rx_hdrq"]),
    ("Receive data buffer", 0x1b6b45, ["u_rx_databuf"]),
    ("Transmit header queue, select", 0xf0a040, ["u_tx_hdrq", "u_tx_select", "u_link_ctrl"]),
    ("Packing, replay, transmit CRC", 0xd0603a, ["u_tx_pack", "u_replay", "u_tx_crc"]),
    ("Transmit gearbox", 0xf2c9a0, ["u_tx_gearbox"]),
    ("Transmit data buffer", 0x9c3a1a, ["u_tx_databuf"]),
    ("Ring node, reset synchronizers", 0x9a70c0, ["u_ring", "u_core_reset_sync", "u_ring_reset_sync"]),
]
UNASSIGNED = ("Not traced to a unit", 0xd8d8d8)
PREFIX_UNIT = {prefix: index for index, (_, _, prefixes) in enumerate(UNITS) for prefix in prefixes}

# Pins that tie many units together carry no unit
SHARED_PINS = {"CLK", "SI", "SE", "RESETN", "SETN", "GCLK", "ENA"}
MAX_NET_PINS = 24
ROUNDS = 8

db = odb.dbDatabase.create()
odb.read_db(db, odb_file)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return value / dbu


def centre(bounds):
    return (microns(bounds.xMin() + bounds.xMax()) / 2, microns(bounds.yMin() + bounds.yMax()) / 2)


cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
index_of = {inst.getName(): number for number, inst in enumerate(cells)}
unit = [None] * len(cells)
for number, inst in enumerate(cells):
    top = inst.getName().replace("\\", "").split(".")[0]
    top = re.sub(r"\[\d+\]$", "", top)
    if "." in inst.getName() and top in PREFIX_UNIT:
        unit[number] = PREFIX_UNIT[top]
named = sum(1 for value in unit if value is not None)

# Synthesis keeps the unit in the names of flops alone, so the rest of the
# cells are traced to a unit through the signal nets
neighbours = [[] for _ in cells]
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    members = [index_of[iterm.getInst().getName()] for iterm in net.getITerms()
               if iterm.getMTerm().getName() not in SHARED_PINS and iterm.getInst().getName() in index_of]
    if len(members) < 2 or len(members) > MAX_NET_PINS:
        continue
    for member in members:
        neighbours[member].extend(other for other in members if other != member)

# Unnamed logic takes the most common unit among its neighbours, round by round
for _ in range(ROUNDS):
    updates = {}
    for number, value in enumerate(unit):
        if value is not None:
            continue
        votes = collections.Counter(unit[other] for other in neighbours[number] if unit[other] is not None)
        if votes:
            updates[number] = votes.most_common(1)[0][0]
    if not updates:
        break
    for number, value in updates.items():
        unit[number] = value
traced = sum(1 for value in unit if value is not None)

# ============================================================================
# Layout for the drawing
# ============================================================================

layout = kdb.Layout()
layout.dbu = 0.001
top_cell = layout.create_cell("floorplan")
styles = {}


def layer(name, fill, frame=None, dither=0, width_px=1):
    number = len(styles) + 1
    index = layout.layer(number, 0)
    styles[number] = (fill, frame if frame is not None else fill, dither, width_px)
    return top_cell.shapes(index)


def box(x1, y1, x2, y2):
    return kdb.DBox(x1, y1, x2, y2)


die = block.getDieArea()
core = block.getCoreArea()
die_width = microns(die.xMax() - die.xMin())
die_height = microns(die.yMax() - die.yMin())

# Cell shading on a grid, each tile in the unit that covers most of it
tile = 1.5
coverage = collections.defaultdict(lambda: collections.Counter())
for number, inst in enumerate(cells):
    if inst.getMaster().getName().startswith("TAPCELL"):
        continue
    bounds = inst.getBBox()
    x, y = centre(bounds)
    key = (int(x // tile), int(y // tile))
    area = microns(bounds.xMax() - bounds.xMin()) * microns(bounds.yMax() - bounds.yMin())
    coverage[key][unit[number] if unit[number] is not None else -1] += area

unit_shapes = [layer(name, colour) for name, colour, _ in UNITS]
unassigned_shapes = layer(UNASSIGNED[0], UNASSIGNED[1])
for (column, row), areas in coverage.items():
    if sum(areas.values()) < 0.15 * tile * tile:
        continue
    owner = areas.most_common(1)[0][0]
    shapes = unassigned_shapes if owner < 0 else unit_shapes[owner]
    shapes.insert(box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile))

# Keep-out, macros, core and die
keepout_shapes = layer("keep-out", 0xffffff, 0xc00000, 5, 2)
for blockage in block.getBlockages():
    bounds = blockage.getBBox()
    keepout_shapes.insert(box(microns(bounds.xMin()), microns(bounds.yMin()),
                              microns(bounds.xMax()), microns(bounds.yMax())))
    keepout = bounds

macro_shapes = layer("macro", 0x505050, 0x202020)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        bounds = inst.getBBox()
        macro_shapes.insert(box(microns(bounds.xMin()), microns(bounds.yMin()),
                                microns(bounds.xMax()), microns(bounds.yMax())))

core_shapes = layer("core", 0, 0x808080, 1)
core_shapes.insert(box(microns(core.xMin()), microns(core.yMin()), microns(core.xMax()), microns(core.yMax())))
die_shapes = layer("die", 0, 0x000000, 1, 2)
die_shapes.insert(box(0, 0, die_width, die_height))

# ============================================================================
# Pin groups
# ============================================================================

PIN_GROUPS = [
    ("PHY receive", 0x1f5f9f, r"^(phy_rx_|rx_rst_n)"),
    ("PHY transmit", 0xb04020, r"^phy_tx_"),
    ("Fabric receive", 0x1b6b45, r"^fab_rx_"),
    ("Fabric transmit", 0x9c3a1a, r"^fab_tx_"),
    ("Core reset, link up", 0x404040, r"^(core_rst_n|fab_link_up)$"),
    ("Ring", 0x9a70c0, r"^ring_(in|out|rst)"),
    ("Scan, test", 0x707070, r"^(scan_|test_mode)"),
    ("Clock", 0x000000, r"^(core_clk|rx_clk\d|ring_clk)$"),
]
depth = 2.5
pin_shapes = [layer(name, colour) for name, colour, _ in PIN_GROUPS]
spans = collections.defaultdict(list)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    group = next((number for number, (_, _, pattern) in enumerate(PIN_GROUPS) if re.match(pattern, bterm.getName())), None)
    if group is None:
        continue
    bounds = bterm.getBBox()
    x, y = centre(bounds)
    clock = PIN_GROUPS[group][0] == "Clock"
    along = 1.2 if clock else 0.35
    reach = 2.2 * depth if clock else depth
    if bounds.yMax() >= die.yMax():
        shape = box(x - along, die_height, x + along, die_height + reach)
    elif bounds.yMin() <= die.yMin():
        shape = box(x - along, -reach, x + along, 0)
    else:
        shape = box(-reach, y - along, 0, y + along)
    pin_shapes[group].insert(shape)
    spans[bterm.getName()] = (x, y)

# ============================================================================
# Labels
# ============================================================================

text_shapes = layer("text", 0, 0x000000)


def label(text, x, y):
    text_shapes.insert(kdb.DText(text, kdb.DTrans(kdb.DVector(x, y))))


def centre_of(pattern):
    points = [point for name, point in spans.items() if re.match(pattern, name)]
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


below = -depth - 6.5
for lane in range(8):
    x, _ = centre_of(rf"^(phy_rx_data{lane}\[|phy_tx_data{lane}\[)")
    label(str(lane), x - 1, below)
label("lanes", -depth - 16, below)
label("Each lane: receive group with rx_clkN, then transmit group", -depth - 16, below - 7)
label("fabric receive", centre_of(r"^fab_rx_")[0] - 12, die_height + depth + 2.5)
label("core_clk", die_width / 2 - 7, die_height + 2.2 * depth + 2.5)
label("fabric transmit", centre_of(r"^fab_tx_")[0] - 12, die_height + depth + 2.5)
label("ring", -depth - 16, centre_of(r"^ring_")[1])
label("scan", -depth - 16, centre_of(r"^(scan_|test_mode)")[1])
keepout_x, keepout_y = centre(keepout)
label("PHY", keepout_x - 5, keepout_y + 1)
label("keep-out", keepout_x - 12, keepout_y - 5)

# Data flow, through the middle of each unit's cells
middle = {}
for (column, row), areas in coverage.items():
    for owner, area in areas.items():
        if owner >= 0:
            total = middle.setdefault(owner, [0.0, 0.0, 0.0])
            total[0] += area * (column + 0.5) * tile
            total[1] += area * (row + 0.5) * tile
            total[2] += area
middle = {owner: (total[0] / total[2], total[1] / total[2]) for owner, total in middle.items()}


def arrow(points, colour):
    shapes = layer("flow", colour)
    path = kdb.DPath([kdb.DPoint(x, y) for x, y in points], 1.0)
    shapes.insert(path)
    (x1, y1), (x2, y2) = points[-2], points[-1]
    length = max(((x2 - x1) ** 2 + (y2 - y1) ** 2) ** 0.5, 1e-6)
    dx, dy = (x2 - x1) / length, (y2 - y1) / length
    head = [(x2 + 2.5 * dx, y2 + 2.5 * dy), (x2 - 3 * dx + 2.5 * dy, y2 - 3 * dy - 2.5 * dx),
            (x2 - 3 * dx - 2.5 * dy, y2 - 3 * dy + 2.5 * dx)]
    shapes.insert(kdb.DPolygon([kdb.DPoint(x, y) for x, y in head]))


# ECO overlay: the touched nets' wires, and each logic cell that the base
# database lacks, drawn 2 um wide so that it shows at this scale
base_file = os.environ.get("PICTURE_BASE", "")
net_file = os.environ.get("PICTURE_NETS", "")
overlay = []
if net_file:
    wire_shapes = layer("touched wire", 0x00a0ff)
    with open(net_file) as stream:
        touched_names = [line.strip() for line in stream if line.strip()]
    for name in touched_names:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            raise SystemExit(f"floorplan_picture: touched net {name} has no wire")
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                bounds = shape.shape
                wire_shapes.insert(box(microns(bounds.xMin()), microns(bounds.yMin()),
                                       microns(bounds.xMax()), microns(bounds.yMax())))
    overlay.append((f"Touched nets, {len(touched_names)}", 0x00a0ff))
if base_file:
    base_db = odb.dbDatabase.create()
    odb.read_db(base_db, base_file)
    base_names = {inst.getName() for inst in base_db.getChip().getBlock().getInsts()}
    added_shapes = layer("added cell", 0xff0000, 0x000000)
    added = 0
    for inst in cells:
        if inst.getName() in base_names or inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        x, y = centre(inst.getBBox())
        added_shapes.insert(box(x - 1.0, y - 1.0, x + 1.0, y + 1.0))
        added += 1
    overlay.append((f"Added logic cells, {added}", 0xff0000))

receive_pins = centre_of(r"^fab_rx_")
transmit_pins = centre_of(r"^fab_tx_")
arrow([(middle[1][0], 6), middle[1], middle[2], middle[3], (receive_pins[0], die_height - 4)], 0x10305a)
arrow([(transmit_pins[0], die_height - 4), middle[5], middle[6], middle[7], (middle[7][0], 6)], 0x6a1a08)

# Legend, whose text has a fixed size in pixels
pixel = (die_width + depth + 28) / (width - 250)
legend_x = die_width + 8
row = die_height + 2
step = 16 * pixel
entries = [(name, colour, 0) for name, colour, _ in UNITS] + [(UNASSIGNED[0], UNASSIGNED[1], 0)]
entries += [("SRAM macro", 0x505050, 0), ("PHY keep-out", 0xc00000, 5)]
entries += [(f"{name} pins", colour, 0) for name, colour, _ in PIN_GROUPS]
entries += [("Receive flow", 0x10305a, 0), ("Transmit flow", 0x6a1a08, 0)]
entries += [(name, colour, 0) for name, colour in overlay]
for name, colour, dither in entries:
    swatch = layer("legend " + name, colour if dither == 0 else 0xffffff, colour, dither)
    swatch.insert(box(legend_x, row - 10 * pixel, legend_x + 12 * pixel, row))
    label(name, legend_x + 17 * pixel, row - 10 * pixel)
    row -= step
label(f"{caption}, {traced} of {len(cells)} cells in a unit, drawn by scripts/floorplan_picture.py",
      -depth - 16, below - 7 - step)

# ============================================================================
# Picture
# ============================================================================

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-visible", "true")
view.show_layout(layout, True)
view.max_hier()
properties = view.begin_layers()
while not properties.at_end():
    current = properties.current()
    fill, frame, dither, width_px = styles[current.source_layer]
    current.fill_color = fill
    current.frame_color = frame
    current.dither_pattern = dither
    current.width = width_px
    current.transparent = False
    view.set_layer_properties(properties, current)
    properties.next()

extent = box(-depth - 20, below - 10 - step, legend_x + 240 * pixel, die_height + 2.2 * depth + 8)
height = int(width * extent.height() / extent.width())
view.save_image_with_options(picture_file, width, height, 0, 2, 0, extent, False)
print(f"floorplan_picture: {picture_file} {width} x {height}, {named} named and {traced} traced of {len(cells)} cells")
