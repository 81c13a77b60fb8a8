#!/usr/bin/env python3
# ============================================================================
# wire_compare.py
# Net by net wire and rule comparison of two databases
# ============================================================================

# The odb module is only found inside OpenROAD, so the script is run as
#   openroad -python -exit -no_splash scripts/wire_compare.py BEFORE.odb AFTER.odb

import argparse
import os
import sys

import odb


def fail(message, status=1):
    print(f"wire_compare: {message}", flush=True)
    sys.exit(status)


# ============================================================================
# Wire shapes
# ============================================================================

# A shape is its layer, rectangle, via name and the rule of its path. The
# rule is kept because a TAPER path and a rule path can have the same
# rectangle on a layer whose rule width is the default one.
def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        rule = path.rule.getName() if path.rule else ""
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape
            via = ""
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                via = via.getName() if via else "?"
            shapes.append((shape.layer.getName(), box.xMin(), box.yMin(),
                           box.xMax(), box.yMax(), via, rule))
    shapes += [(layer.getName(), x1, y1, x2, y2, "", "patch") for layer, x1, y1, x2, y2 in patch_boxes(wire)]
    return shapes


# The router writes small patches (min-area and notch fills) as RECT steps of
# a wire, each a box relative to the path's last point on the path's current
# layer. Neither dbWirePathItr nor dbWire.getShape gives them, and the Python
# decoder cannot read their offsets, so the offsets are read from the
# opcode stream (a RECT opcode with three OPERAND opcodes after it) and
# placed at the decoder's point and layer. 120,568 such patches lie on
# 44,734 nets of release 1.1's routed database.
WOP_MASK, WOP_OPERAND, WOP_RECT = 0x1F, 11, 14


def patch_boxes(wire):
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & WOP_MASK == WOP_RECT:
            if [wire.getOpcode(index + step) & WOP_MASK for step in (1, 2, 3)] != [WOP_OPERAND] * 3:
                fail(f"unreadable patch in the wire of {wire.getNet().getName()}", 2)
            offsets.append(tuple(wire.getData(index + step) for step in range(4)))
    if not offsets:
        return []
    decoder_class = odb.dbWireDecoder
    decoder = decoder_class()
    decoder.begin(wire)
    boxes = []
    layer = point = None
    opcode = decoder.next()
    while opcode != decoder_class.END_DECODE:
        if opcode in (decoder_class.PATH, decoder_class.JUNCTION, decoder_class.SHORT, decoder_class.VWIRE):
            layer = decoder.getLayer()
        elif opcode == decoder_class.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == decoder_class.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode in (decoder_class.TECH_VIA, decoder_class.VIA):
            via = decoder.getTechVia() if opcode == decoder_class.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if bottom.getName() == layer.getName() else bottom
        elif opcode == decoder_class.RECT:
            if len(boxes) == len(offsets) or layer is None or point is None:
                fail(f"unreadable patch in the wire of {wire.getNet().getName()}", 2)
            x1, y1, x2, y2 = offsets[len(boxes)]
            boxes.append((layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
        opcode = decoder.next()
    if len(boxes) != len(offsets):
        fail(f"{len(offsets)} patches in the wire of {wire.getNet().getName()}, {len(boxes)} placed", 2)
    return boxes


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                layer = via.getName() if via else "?"
            else:
                layer = box.getTechLayer().getName()
            shapes.append((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                           str(box.getWireShapeType())))
    return shapes


def signatures(block):
    result = {}
    for net in block.getNets():
        wire = net.getWire()
        shapes = sorted(wire_shapes(wire)) if wire else []
        result[net.getName()] = (tuple(shapes), tuple(sorted(special_shapes(net))))
    return result


def rules(block):
    return {net.getName(): net.getNonDefaultRule().getName()
            for net in block.getNets() if net.getNonDefaultRule()}


# ============================================================================
# Comparison
# ============================================================================

def compare(before, after, allowed):
    changed = sorted(name for name in set(before) | set(after)
                     if before.get(name) != after.get(name))
    outside = [name for name in changed if name not in allowed]
    return changed, outside


def compare_rules(before, after):
    return sorted(f"{name} {rule} -> {after.get(name, 'none')}"
                  for name, rule in before.items() if after.get(name) != rule)


def read_block(path):
    if not os.path.isfile(path):
        fail(f"no database {path}", 2)
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no block", 2)
    return db.getChip().getBlock()


def read_names(path):
    if not os.path.isfile(path):
        fail(f"no net list {path}", 2)
    with open(path) as stream:
        return {line.strip() for line in stream if line.strip()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--allowed", help="file of net names whose wires may change, one a line")
    parser.add_argument("--removed", help="file of net names that the change removed, one a line")
    parser.add_argument("--routed", action="store_true",
                        help="every allowed net must have a wire in the second database")
    parser.add_argument("--list", type=int, default=10, help="changed nets listed")
    arguments = parser.parse_args()

    allowed = read_names(arguments.allowed) if arguments.allowed else set()
    block_before = read_block(arguments.before)
    block_after = read_block(arguments.after)

    wires_before = signatures(block_before)
    wires_after = signatures(block_after)

    # A removed net must be gone from the second database, and is not
    # compared, so that a net lost without being listed still fails
    removed = read_names(arguments.removed) if arguments.removed else set()
    kept = sorted(name for name in removed if name in wires_after or name not in wires_before)
    for name in removed:
        wires_before.pop(name, None)
        wires_after.pop(name, None)
    print(f"wire_compare: {len(removed)} nets listed as removed, {len(kept)} of them not removed")
    for name in kept[:arguments.list]:
        print(f"  kept  {name}")

    changed, outside = compare(wires_before, wires_after, allowed)
    print(f"wire_compare: {len(wires_before)} nets before, {len(wires_after)} after, "
          f"{len(changed)} with changed wires, {len(outside)} of them not allowed")
    for name in outside[:arguments.list]:
        print(f"  changed  {name}  {len(wires_before.get(name, ((), ()))[0])} -> "
              f"{len(wires_after.get(name, ((), ()))[0])} shapes")

    unrouted = []
    if arguments.routed:
        for name in sorted(allowed):
            net = block_after.findNet(name)
            if net is None or net.getWire() is None:
                unrouted.append(name)
        print(f"wire_compare: {len(allowed) - len(unrouted)} of {len(allowed)} allowed nets routed")
        for name in unrouted[:arguments.list]:
            print(f"  unrouted  {name}")

    rules_before = rules(block_before)
    lost = compare_rules(rules_before, rules(block_after))
    print(f"wire_compare: {len(rules_before)} nets with a non-default rule before, "
          f"{len(lost)} of them lost or changed")
    for line in lost[:arguments.list]:
        print(f"  rule  {line}")

    if outside or lost or unrouted or kept:
        fail(f"FAIL {len(outside)} nets changed outside the allowed list, "
             f"{len(lost)} rules lost, {len(unrouted)} allowed nets unrouted, "
             f"{len(kept)} listed nets not removed")
    print("wire_compare: PASS", flush=True)


if __name__ == "__main__":
    main()
