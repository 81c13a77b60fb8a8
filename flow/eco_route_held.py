#!/usr/bin/env python3
# ============================================================================
# eco_route_held.py
# ECO route of touched nets with every other net held
# ============================================================================

# Run as openroad -python -exit -no_splash -threads N eco_route_held.py, with
# ECO_HELD_INPUT, ECO_HELD_OUTPUT, ECO_HELD_THREADS and optionally
# ECO_HELD_NETS, ECO_HELD_WORK and ECO_HELD_END_ITERATION set.

import os
import re
import subprocess
import sys
import time

import odb
import openroad

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import corner_marker_geometry  # noqa: E402
import wire_compare  # noqa: E402

start = time.time()


def info(number, message):
    print(f"[INFO FLW-{number:04d}] eco_route_held: {message}", flush=True)


def error(number, message):
    print(f"[ERROR FLW-{number:04d}] eco_route_held: {message}", flush=True)
    sys.exit(1)


def setting(name, default=None):
    value = os.environ.get(name, "")
    if value == "":
        if default is None:
            error(970, f"{name} is not set")
        return default
    return value


# ============================================================================
# Settings
# ============================================================================

input_file = setting("ECO_HELD_INPUT")
output_file = setting("ECO_HELD_OUTPUT")
threads = int(setting("ECO_HELD_THREADS"))
net_file = setting("ECO_HELD_NETS", "")
work = setting("ECO_HELD_WORK", os.path.join(os.path.dirname(os.path.abspath(output_file)), "eco_held"))
end_iteration = int(setting("ECO_HELD_END_ITERATION", setting("DETAILED_ROUTE_END_ITERATION", "64")))
min_layer = setting("MIN_ROUTING_LAYER", "M2")
max_layer = setting("MAX_ROUTING_LAYER", "M7")
min_clock_layer = setting("MIN_CLK_ROUTING_LAYER", "M4")
round_count = int(setting("ECO_HELD_ROUND", "1"))
max_rounds = int(setting("ECO_HELD_ROUNDS", "8"))
# The touched nets of the last round go to the first round's folder too,
# where the ECO's later steps read them
touched_file = setting("ECO_HELD_TOUCHED", f"{work}/touched.txt")
os.makedirs(work, exist_ok=True)
if not os.path.isfile(input_file):
    error(970, f"no database {input_file}")

tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"read_db {input_file}")
scratch = openroad.get_db().getChip().getBlock()

# The real database is a second copy of the input in this process. Only the
# touched nets' wires are written into it.
real_db = odb.read_db(odb.dbDatabase.create(), input_file)
real = real_db.getChip().getBlock()

# The comparison counts from the caller's database, which is the input unless
# this is the fresh session after a release
reference_file = setting("ECO_HELD_REFERENCE", input_file)
reference = odb.read_db(odb.dbDatabase.create(), reference_file).getChip().getBlock()
wires_before = wire_compare.signatures(reference)
rules_before = wire_compare.rules(reference)
del reference


def routable(net):
    return not net.isSpecial() and net.getITermCount() + net.getBTermCount() >= 2


# ============================================================================
# Touched nets
# ============================================================================

if net_file:
    names = sorted(wire_compare.read_names(net_file))
    missing = [name for name in names if scratch.findNet(name) is None]
    if missing:
        error(971, f"{len(missing)} listed nets not in the database, first {missing[0]}")
else:
    names = sorted(net.getName() for net in scratch.getNets() if routable(net) and net.getWire() is None)
touched = set(names)
if not touched:
    error(971, "no touched net")
wired = [name for name in names if scratch.findNet(name).getWire() is not None]
if wired:
    error(971, f"{len(wired)} touched nets still have wires, first {wired[0]}")
info(972, f"{len(touched)} touched nets")

# ============================================================================
# Held nets too close to the touched cells
# ============================================================================

# A held wire is a fixed shape, and the router checks neither it nor a cell's
# pins and obstructions against it, so a wire over a new cell is a short that
# only LVS finds. Every held net whose wire comes closer to a cell on a
# touched net than the layer's spacing, edge to edge, is therefore routed
# with the touched nets. On M2 and M3 the deck's corner rule is 2 nm wider
# than the spacing, which counts only between corners that face each other
# diagonally (run 17b released 10 nets whose wires met the spacing exactly,
# edge to edge, for it).
tech_db = openroad.get_db().getTech()
spacing = {}
for layer in tech_db.getLayers():
    if layer.getType() == "ROUTING":
        spacing[layer.getName()] = layer.getSpacing()
CORNER_EXTRA = {"M2": 2, "M3": 2}
TILE = 1000


def clearance(layer_name):
    return spacing.get(layer_name, 0) + CORNER_EXTRA.get(layer_name, 0)


def shape_boxes(shape):
    box = shape.shape
    if not box.isVia():
        return [(shape.layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())]
    via = box.getTechVia() or box.getVia()
    x, y = shape.point.x(), shape.point.y()
    return [(via_box.getTechLayer().getName(), x + via_box.xMin(), y + via_box.yMin(),
             x + via_box.xMax(), y + via_box.yMax())
            for via_box in via.getBoxes() if via_box.getTechLayer() is not None]


def cell_shapes(inst):
    shapes = []
    for pin in inst.getITerms():
        net_name = pin.getNet().getName() if pin.getNet() is not None else None
        for layer, box in pin.getGeometries():
            shapes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), net_name))
    master = inst.getMaster()
    bounds = inst.getBBox()
    left, bottom = bounds.xMin(), bounds.yMin()
    width, height = master.getWidth(), master.getHeight()
    orient = inst.getOrient()
    for obstruction in master.getObstructions():
        if obstruction.getTechLayer() is None:
            continue
        x1, y1, x2, y2 = obstruction.xMin(), obstruction.yMin(), obstruction.xMax(), obstruction.yMax()
        if orient in ("MX", "R180"):
            y1, y2 = height - y2, height - y1
        if orient in ("MY", "R180"):
            x1, x2 = width - x2, width - x1
        if orient not in ("R0", "MX", "MY", "R180"):
            error(980, f"{inst.getName()} has orientation {orient}")
        shapes.append((obstruction.getTechLayer().getName(), left + x1, bottom + y1, left + x2, bottom + y2, None))
    return shapes


# Only cells that the base database lacks or holds as another master count,
# since every other cell kept its place and its neighbours' wires
base_file = setting("ECO_HELD_BASE")
base_block = odb.read_db(odb.dbDatabase.create(), base_file).getChip().getBlock()
base_masters = {inst.getName(): inst.getMaster().getName() for inst in base_block.getInsts()}
del base_block
changed_cells = {}
for name in names:
    for pin in scratch.findNet(name).getITerms():
        inst = pin.getInst()
        if base_masters.get(inst.getName()) != inst.getMaster().getName():
            changed_cells[inst.getName()] = inst
info(981, f"{len(changed_cells)} cells on touched nets new or changed against {os.path.basename(base_file)}")

cell_index = {}
for inst in changed_cells.values():
    for layer_name, x1, y1, x2, y2, net_name in cell_shapes(inst):
        margin = clearance(layer_name)
        for column in range((x1 - margin) // TILE, (x2 + margin) // TILE + 1):
            for row in range((y1 - margin) // TILE, (y2 + margin) // TILE + 1):
                cell_index.setdefault((layer_name, column, row), []).append((x1, y1, x2, y2, net_name))


def too_close(net_name, layer_name, x1, y1, x2, y2):
    margin = clearance(layer_name)
    for column in range(x1 // TILE, x2 // TILE + 1):
        for row in range(y1 // TILE, y2 // TILE + 1):
            for cx1, cy1, cx2, cy2, pin_net in cell_index.get((layer_name, column, row), ()):
                if pin_net == net_name:
                    continue
                dx = max(cx1 - x2, x1 - cx2, 0)
                dy = max(cy1 - y2, y1 - cy2, 0)
                # Facing edges keep the layer's spacing, and only corners
                # that face each other diagonally the wider corner rule
                if dx == 0 or dy == 0:
                    if max(dx, dy) < spacing.get(layer_name, 0):
                        return True
                elif dx * dx + dy * dy < margin * margin:
                    return True
    return False


close = []
for net in scratch.getNets():
    if net.isSpecial() or net.getName() in touched or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    found = False
    while not found and paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while not found and paths.getNextShape(shape):
            found = any(too_close(net.getName(), *box) for box in shape_boxes(shape))
    if not found:
        found = any(too_close(net.getName(), layer.getName(), *box)
                    for layer, *box in wire_compare.patch_boxes(net.getWire()))
    if found:
        close.append(net.getName())
info(981, f"{len(close)} held nets closer to those cells than the spacing, routed with them: "
          f"{' '.join(close[:20])}")
for name in close:
    odb.dbWire.destroy(scratch.findNet(name).getWire())
names = sorted(names + close)
touched = set(names)

# ============================================================================
# Held nets
# ============================================================================

# Every other net becomes special, its wire turned into special wires. The
# router reads special wires as fixed shapes, so it neither moves them nor
# checks them against each other. A clock net's rule shapes are fixed there
# as well, which the router would check at default spacing only. Each one is
# therefore covered by an obstruction wider by the rule's extra spacing, so
# that a new wire keeps the rule's spacing from it.
#
# The router reads a special wire of shape type NONE as a segment along the
# box with ends extended by half its width, so that a held wire looked half
# a width longer at each end than it is. A touched wire whose end lay
# diagonally within that half width of a held wire's end then seemed to run
# beside it at the plain spacing, and the corner rule's marker only showed
# in the written database (Run 19: ECO 1, the Held Wires' Ends, section
# 3.1). Held wires therefore take the shape type COREWIRE, whose ends the
# router reads as truncated, so that each held box is read exactly as drawn.
HELD_SHAPE = "COREWIRE"
keep_outs = {}


def keep_out(net, layer_name, box, rule):
    layer_rule = rule.getLayerRule(tech_db.findLayer(layer_name))
    if layer_rule is None:
        return 0
    grow = layer_rule.getSpacing() - spacing[layer_name]
    if grow <= 0:
        return 0
    obstruction = odb.dbObstruction.create(scratch, tech_db.findLayer(layer_name), box[0] - grow,
                                           box[1] - grow, box[2] + grow, box[3] + grow)
    keep_outs.setdefault(net.getName(), []).append(obstruction)
    return 1


held = 0
held_shapes = 0
held_patches = 0
unrouted_held = []
keep_out_count = 0
for net in scratch.getNets():
    if net.isSpecial() or net.getName() in touched:
        continue
    wire = net.getWire()
    rule = net.getNonDefaultRule()
    if wire is not None:
        swire = odb.dbSWire.create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                box = shape.shape
                x, y = shape.point.x(), shape.point.y()
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    odb.dbSBox.create(swire, via, x, y, HELD_SHAPE)
                    if rule is not None and path.rule is not None:
                        for via_box in via.getBoxes():
                            layer = via_box.getTechLayer()
                            if layer is not None and layer.getName() in spacing:
                                keep_out_count += keep_out(net, layer.getName(), (x + via_box.xMin(), y + via_box.yMin(),
                                                      x + via_box.xMax(), y + via_box.yMax()), rule)
                else:
                    odb.dbSBox.create(swire, shape.layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                      HELD_SHAPE)
                    if rule is not None and path.rule is not None:
                        keep_out_count += keep_out(net, shape.layer.getName(),
                                              (box.xMin(), box.yMin(), box.xMax(), box.yMax()), rule)
                held_shapes += 1
        # The router's patches, which the path iterator leaves out, are held
        # as well (Run 20: ECO 1 and the Router's Patches, section 3)
        for layer, x1, y1, x2, y2 in wire_compare.patch_boxes(wire):
            odb.dbSBox.create(swire, layer, x1, y1, x2, y2, HELD_SHAPE)
            held_shapes += 1
            held_patches += 1
        odb.dbWire.destroy(wire)
    elif routable(net):
        unrouted_held.append(net.getName())
    if rule is not None:
        net.setNonDefaultRule(None)
    net.setSpecial()
    held += 1
info(973, f"{held} nets held as {held_shapes} special shapes, {held_patches} of them patches, "
          f"{keep_out_count} rule keep-outs")

# Markers that the router did not see appear only once the wires are spliced
# into the database and checked there (see the check of the written database
# below). Each one that an earlier round found is covered here by an obstruction on
# its layer, which the router keeps its spacing from, so that the touched
# wire leaves the gap. The file lists layer, box in database units and the
# held nets of the marker.
gap_file = setting("ECO_HELD_GAPS", "")
gaps = []
if gap_file:
    with open(gap_file) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6 or tech_db.findLayer(fields[0]) is None:
                error(982, f"unreadable gap in {gap_file}: {line.strip()}")
            gaps.append((fields[0], *map(int, fields[1:5]), fields[5]))
    for layer_name, x1, y1, x2, y2, _ in gaps:
        odb.dbObstruction.create(scratch, tech_db.findLayer(layer_name), x1, y1, x2, y2)
    info(982, f"{len(gaps)} gap obstructions from earlier rounds")
if unrouted_held:
    print(f"[WARNING FLW-0973] eco_route_held: {len(unrouted_held)} untouched nets without wires are held "
          f"open, first {unrouted_held[0]}", flush=True)

# ============================================================================
# Route
# ============================================================================

# The router crashed in the scratch session while it wrote its pin access
# back over the access points kept in the database, so they are cleared
# before every route
def clear_access():
    access_classes = {inst.getPinAccessIdx() for inst in scratch.getInsts()}
    for inst in scratch.getInsts():
        for pin in inst.getITerms():
            pin.clearPrefAccessPoints()
    for library in openroad.get_db().getLibs():
        for master in library.getMasters():
            for index in access_classes:
                master.clearPinAccess(index)


def route(round_number, iterations):
    for net in scratch.getNets():
        net.clearGuides()
    clear_access()
    design.evalTclString(f"global_route -verbose -congestion_report_file {work}/congestion_{round_number}.rpt")
    route_log = f"{work}/detailed_route_{round_number}.log"
    route_start = time.time()
    design.evalTclString(f"tee -file {route_log} {{detailed_route -output_drc {work}/drc_{round_number}.rpt "
                         f"-droute_end_iter {iterations} -verbose 1}}")
    passes = []
    with open(route_log) as stream:
        for line in stream:
            found = re.search(r"DRT-0199\]\s+Number of violations = (\d+)", line)
            if found:
                passes.append(int(found.group(1)))
    if not passes:
        error(974, f"no marker count in {route_log}")
    category = scratch.findMarkerCategory("DRC")
    markers = category.getMarkerCount() if category else 0
    info(974, f"round {round_count}: router markers per pass {' '.join(map(str, passes))}, "
              f"{markers} at the end, route {time.time() - route_start:.0f} s")
    return max(markers, passes[-1])


# Markers of a report of the router or its checker: kind, nets, layer and
# box in database units
def read_markers(report):
    units = scratch.getDbUnitsPerMicron()
    found = []
    with open(report) as stream:
        text = stream.read()
    for entry in text.split("violation type: ")[1:]:
        kind = entry.split("\n")[0].strip()
        sources = re.search(r"srcs:(.*)", entry)
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", entry)
        if sources is None or box is None:
            error(983, f"unparsed marker in {report}: {entry[:200]}")
        nets = [item[4:] for item in sources.group(1).split() if item.startswith("net:")]
        found.append((kind, nets, box.group(5), *(round(float(value) * units) for value in box.groups()[:4])))
    return found


def overlaps(gap, layer_name, x1, y1, x2, y2):
    return gap[0] == layer_name and gap[1] <= x2 and x1 <= gap[3] and gap[2] <= y2 and y1 <= gap[4]


# Held nets in the markers of a touched net, for example a wire that runs
# over a new cell's pin
def blockers(round_number):
    found = set()
    with open(f"{work}/drc_{round_number}.rpt") as stream:
        for line in stream:
            if line.strip().startswith("srcs:"):
                sources = [item[4:] for item in line.split()[1:] if item.startswith("net:")]
                if any(name in touched for name in sources):
                    found |= {name for name in sources if name not in touched and scratch.findNet(name)
                              and scratch.findNet(name).getSigType() not in ("POWER", "GROUND")}
    return sorted(found)


design.evalTclString(f"set_routing_layers -signal {min_layer}-{max_layer} -clock {min_clock_layer}-{max_layer}")
design.evalTclString(f"set_global_routing_layer_adjustment {min_layer}-{max_layer} 0.25")

# A held net whose wire blocks a touched one, for example an M2 wire over a
# new cell's pin, is released only when ECO_HELD_RELEASE is 1, because it
# then loses its signed-off wire. The route is then done again in a fresh
# session, with the released nets' wires removed and the nets routed with
# the touched ones. A second route in the same session stopped with DRT-0218,
# its guides missing pins of the released clock net.
release = setting("ECO_HELD_RELEASE", "0") == "1"
released = [name for name in setting("ECO_HELD_RELEASED", "").split(",") if name]
# Where release is allowed, a short first route tells whether a held wire
# blocks a touched net: such markers stayed through 40 more passes. Every
# other round routes to the end, since a round of gap obstructions cut to 12
# passes ended with 4 markers against fixed obstructions that the same route
# without the gap had cleared by its 25th pass.
markers = route(1, min(end_iteration, 12) if release else end_iteration)
blocking = blockers(1) if markers else []
if blocking:
    info(974, f"{len(blocking)} held nets in markers of touched nets: {' '.join(blocking)}")


# A route in a fresh session of this script, with the given held nets
# released (their wires removed and the nets routed with the touched ones)
# and the given gap obstructions
def fresh_session(tag, release_names, gap_boxes, allow_release):
    fresh_db = odb.read_db(odb.dbDatabase.create(), input_file)
    fresh = fresh_db.getChip().getBlock()
    for name in names + release_names:
        wire = fresh.findNet(name).getWire()
        if wire is not None:
            odb.dbWire.destroy(wire)
    fresh_input = f"{work}/{tag}_input.odb"
    odb.write_db(fresh_db, fresh_input)
    fresh_nets = f"{work}/{tag}_nets.txt"
    with open(fresh_nets, "w") as stream:
        stream.write("".join(f"{name}\n" for name in names + release_names))
    # A gap stood for a held wire: once all of its held nets are routed, it
    # goes
    routed_names = set(names + release_names)
    gap_boxes = [gap for gap in gap_boxes if not set(gap[5].split(",")) <= routed_names]
    fresh_gaps = f"{work}/{tag}_gaps.txt"
    with open(fresh_gaps, "w") as stream:
        stream.write("".join(" ".join(map(str, box)) + "\n" for box in gap_boxes))
    environment = dict(os.environ, ECO_HELD_INPUT=fresh_input, ECO_HELD_NETS=fresh_nets,
                       ECO_HELD_WORK=f"{work}/{tag}", ECO_HELD_RELEASE="1" if allow_release else "0",
                       ECO_HELD_RELEASED=",".join(released + release_names), ECO_HELD_GAPS=fresh_gaps,
                       ECO_HELD_ROUND=str(round_count + 1),
                       ECO_HELD_REFERENCE=setting("ECO_HELD_REFERENCE", input_file))
    # The fresh session replaces this process, whose two databases and
    # router held about 15 GB: run 20's first route kept them while its
    # fresh session ran and was ended by the kernel for lack of memory
    # (Run 20: ECO 1 and the Router's Patches, section 4)
    environment["ECO_HELD_TOUCHED"] = touched_file
    sys.stdout.flush()
    sys.stderr.flush()
    os.execvpe("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", str(threads),
                            os.path.abspath(__file__)], environment)


if blocking and release:
    info(974, f"released {len(blocking)} held nets, routing again in a fresh session")
    fresh_session("release", blocking, gaps, False)
for path in sorted({f"{work}/touched.txt", touched_file}):
    with open(path, "w") as stream:
        stream.write("".join(f"{name}\n" for name in names))

# ============================================================================
# Checks in the scratch session
# ============================================================================

def reaches(shapes, pin):
    for layer, box in pin.getGeometries():
        for shape_layers, x1, y1, x2, y2 in shapes:
            if layer.getName() in shape_layers and x1 <= box.xMax() and x2 >= box.xMin() \
                    and y1 <= box.yMax() and y2 >= box.yMin():
                return True
    return False


def pin_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                layers = (via.getBottomLayer().getName(), via.getTopLayer().getName())
            else:
                layers = (shape.layer.getName(),)
            shapes.append((layers, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    shapes += [((layer.getName(),), x1, y1, x2, y2) for layer, x1, y1, x2, y2 in wire_compare.patch_boxes(wire)]
    return shapes


def route_checks():
    unrouted = [name for name in names if scratch.findNet(name).getWire() is None]
    open_pins = []
    for name in names:
        net = scratch.findNet(name)
        if net.getWire() is None:
            continue
        shapes = pin_shapes(net.getWire())
        for pin in net.getITerms():
            if not reaches(shapes, pin):
                open_pins.append(f"{pin.getInst().getName()}/{pin.getMTerm().getName()}")
    return unrouted, open_pins


unrouted, open_pins = route_checks()
info(975, f"{len(names) - len(unrouted)} of {len(names)} touched nets routed, {len(open_pins)} pins without a wire")

# ============================================================================
# Splice
# ============================================================================

# Both databases are read from one file, so their layers, vias, rules and
# pins have the same ids, which dbWire append relies on. Every copy is
# compared with its source shape by shape.
for name in names:
    source = scratch.findNet(name).getWire()
    if source is None:
        continue
    target = real.findNet(name)
    if target.getWire() is not None:
        odb.dbWire.destroy(target.getWire())
    odb.dbWire.create(target).append(source)
    if sorted(wire_compare.wire_shapes(target.getWire())) != sorted(wire_compare.wire_shapes(source)):
        error(976, f"the copied wire of {name} differs from the routed one")
odb.write_db(real_db, output_file)
info(977, f"{len(names) - len(unrouted)} wires written into {output_file}")

# ============================================================================
# Markers in the written database
# ============================================================================

# The router's checker runs on the written database, where every wire is an
# ordinary one again, in boxes around the touched nets' wires. A marker
# between a touched net and a held one is one that the router could not see
# (see the gap obstructions above).
CHECK_SCRIPT = """
import sys
import openroad
tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString("read_db " + sys.argv[1])
with open(sys.argv[2]) as stream:
    for line in stream:
        number, box = line.split(None, 1)
        design.evalTclString("drt::check_drc -box {" + box.strip() + "} -output_file "
                             + sys.argv[3] + "_" + number + ".rpt -marker_name eco_check_" + number)
print("ECO CHECK DONE")
"""
# The checker runs on one thread and takes about 2 GB for a tile, so the
# tiles are shared among a few sessions
CHECK_SESSIONS = 6


def plain(name):
    return name.replace("\\", "")


# Square tiles that some touched wire comes within a micron of, each grown by
# half a micron so that a marker on a tile's edge is in one of them. One box
# over all the touched nets took over 30 GB and ran on one thread.
CHECK_TILE = 10


def check_tiles(shapes, units):
    size = CHECK_TILE * units
    tiles = set()
    for x1, y1, x2, y2 in shapes:
        for column in range((x1 - units) // size, (x2 + units) // size + 1):
            for row in range((y1 - units) // size, (y2 + units) // size + 1):
                tiles.add((column, row))
    return [(column * size - units // 2, row * size - units // 2, (column + 1) * size + units // 2,
             (row + 1) * size + units // 2) for column, row in sorted(tiles)]


def written_markers():
    units = real.getDbUnitsPerMicron()
    shapes = []
    for name in names:
        wire = real.findNet(name).getWire()
        if wire is not None:
            shapes += [shape[1:] for shape in pin_shapes(wire)]
    boxes = check_tiles(shapes, units)
    prefix = f"{work}/check_{round_count}"
    with open(f"{work}/check.py", "w") as stream:
        stream.write(CHECK_SCRIPT)
    check_start = time.time()
    sessions = []
    count = min(CHECK_SESSIONS, threads, len(boxes))
    for session in range(count):
        with open(f"{prefix}_boxes_{session}.txt", "w") as stream:
            stream.write("".join(f"{number} " + " ".join(map(str, box)) + "\n"
                                 for number, box in enumerate(boxes) if number % count == session))
        log = open(f"{prefix}_{session}.log", "w")
        sessions.append((subprocess.Popen(["openroad", "-python", "-exit", "-no_splash", "-threads", "1",
                                           f"{work}/check.py", output_file, f"{prefix}_boxes_{session}.txt",
                                           prefix], stdout=log, stderr=subprocess.STDOUT), log, session))
    for process, log, session in sessions:
        status = process.wait()
        log.close()
        with open(f"{prefix}_{session}.log") as stream:
            if status != 0 or "ECO CHECK DONE" not in stream.read():
                error(983, f"the marker check of {output_file} failed, see {prefix}_{session}.log")
    plain_touched = {plain(name) for name in names}
    found = {}
    for number in range(len(boxes)):
        report = f"{prefix}_{number}.rpt"
        if not os.path.isfile(report):
            error(983, f"the marker check wrote no {report}")
        for kind, nets, layer_name, x1, y1, x2, y2 in read_markers(report):
            ours = [net for net in nets if plain(net) in plain_touched]
            theirs = [net for net in nets if plain(net) not in plain_touched]
            if len(nets) < 2 or not ours or not theirs:
                continue
            found[(layer_name, x1, y1, x2, y2)] = (kind, ours, theirs)
    info(983, f"round {round_count}: {len(found)} markers between touched and held nets in "
              f"{len(boxes)} tiles of {CHECK_TILE} um of the written database, check {time.time() - check_start:.0f} s")
    # The checker also gives corner spacing markers where the drawn boxes
    # hold no two convex corners closer than the rule, the router's patches
    # counted: six of them between untouched nets in 30 um of release 1.1's
    # own routed database (Run 19: ECO 1, the Held Wires' Ends, section 3.2;
    # Run 20: ECO 1 and the Router's Patches, section 3). Such a marker is
    # listed and not counted, and the deck judges the written database; a
    # corner marker whose boxes do hold such a pair counts, as does every
    # other kind.
    by_plain = {}
    for (layer_name, x1, y1, x2, y2), (kind, ours, theirs) in sorted(found.items()):
        counted = True
        if kind == "Corner Spacing" and len(ours) == 1 and len(theirs) == 1 and \
                layer_name in corner_marker_geometry.RULE_NM:
            if not by_plain:
                by_plain.update((plain(net.getName()), net) for net in real.getNets())
            nets = [by_plain.get(plain(ours[0])), by_plain.get(plain(theirs[0]))]
            if None in nets:
                error(983, f"marker nets {ours[0]} and {theirs[0]} not both in {output_file}")
            counted = bool(corner_marker_geometry.corner_pairs(real, layer_name, (x1 + x2) // 2, (y1 + y2) // 2,
                                                               *nets))
        info(983, f"  {kind} on {layer_name} at {x1 / units:.3f} {y1 / units:.3f}: {' '.join(ours)} against "
                  f"{' '.join(theirs)}{'' if counted else ', no corner pair in the drawn boxes, not counted'}")
        if not counted:
            del found[(layer_name, x1, y1, x2, y2)]
    info(983, f"round {round_count}: {len(found)} markers counted")
    return found


written = {}
if not markers and not unrouted:
    written = written_markers()
if written and round_count < max_rounds:
    grow = max(1, real.getDbUnitsPerMicron() // 1000)
    new_gaps = []
    release_names = []
    for (layer_name, x1, y1, x2, y2), (kind, ours, theirs) in sorted(written.items()):
        # A gap that an obstruction already covered and that came back lies
        # where the touched wire cannot go round it: the held net is released
        if any(overlaps(gap, layer_name, x1, y1, x2, y2) for gap in gaps):
            release_names += [name for name in theirs if name not in release_names]
        else:
            new_gaps.append((layer_name, x1 - grow, y1 - grow, x2 + grow, y2 + grow, ",".join(theirs)))
    info(983, f"{len(new_gaps)} new gap obstructions, {len(release_names)} held nets released: "
              f"{' '.join(release_names)}; routing again in a fresh session")
    fresh_session(f"round{round_count + 1}", release_names, gaps + new_gaps, False)

# Markers that the router could not clear in a round with gap obstructions:
# a gap obstruction in one, for example over the only access to a touched
# pin, is taken away again, and its held nets are released instead, with the
# held nets in the router's markers of touched nets
if markers and gaps and round_count < max_rounds:
    stuck = [gap for gap in gaps if any(overlaps(gap, layer_name, x1, y1, x2, y2) for _, _, layer_name, x1, y1,
                                        x2, y2 in read_markers(f"{work}/drc_1.rpt"))]
    release_names = sorted({name for gap in stuck for name in gap[5].split(",")} | set(blocking))
    if release_names:
        info(983, f"round {round_count}: {markers} router markers, {len(stuck)} of them on gap obstructions, "
                  f"which are taken away; {len(release_names)} held nets released: {' '.join(release_names)}; "
                  "routing again in a fresh session")
        fresh_session(f"round{round_count + 1}", release_names, [gap for gap in gaps if gap not in stuck],
                      False)

# ============================================================================
# Checks on the written database
# ============================================================================

check = odb.read_db(odb.dbDatabase.create(), output_file).getChip().getBlock()
changed, outside = wire_compare.compare(wires_before, wire_compare.signatures(check), touched)
lost = wire_compare.compare_rules(rules_before, wire_compare.rules(check))
info(978, f"{len(changed)} nets with changed wires, {len(outside)} of them untouched, {len(released)} released, "
          f"{len(rules_before) - len(lost)} of {len(rules_before)} non-default rules kept, "
          f"{time.time() - start:.0f} s in all")

faults = []
if markers:
    faults.append(f"{markers} router markers left")
if blocking:
    faults.append(f"{len(blocking)} held nets block touched ones, first {blocking[0]}")
if written:
    faults.append(f"{len(written)} markers between touched and held nets in the written database after "
                  f"{round_count} rounds")
if unrouted:
    faults.append(f"{len(unrouted)} touched nets without a wire, first {unrouted[0]}")
if open_pins:
    faults.append(f"{len(open_pins)} pins of touched nets without a wire, first {open_pins[0]}")
if outside:
    faults.append(f"{len(outside)} untouched nets with changed wires, first {outside[0]}")
if lost:
    faults.append(f"{len(lost)} non-default rules lost, first {lost[0]}")
if faults:
    error(979, "; ".join(faults))
info(979, "passed")
