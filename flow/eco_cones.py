#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Fan-in cones of changed registers between two netlists
# ============================================================================

import argparse
import glob
import gzip
import json
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC_DFF|fakeram|fakeregfile)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
FUNCTIONS = {}
PATTERN_BITS = 16384
DECLARATION = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")


def parse_arguments():
    parser = argparse.ArgumentParser(description="List the cones that differ between two netlists")
    parser.add_argument("--old", required=True, help="netlist of the frozen design")
    parser.add_argument("--new", required=True, help="netlist of the patched design")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files or folders")
    parser.add_argument("--output", required=True, help="patch description, JSON")
    return parser.parse_args()


# ============================================================================
# Liberty pin directions
# ============================================================================

def read_directions(sources):
    files = []
    for source in sources:
        if source.endswith((".lib", ".lib.gz")):
            files.append(source)
        else:
            files += glob.glob(f"{source}/*_SS_*.lib*") + glob.glob(f"{source}/fake*.lib")
    directions = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    FUNCTIONS.setdefault(cell, {})[pin] = match.group(1)
    if not directions:
        sys.exit("eco_cones: no Liberty cell read")
    return directions


# ============================================================================
# Netlist
# ============================================================================

def strip_name(name):
    return name[1:] if name.startswith("\\") else name


# Yosys appends the flop type to a register's name, which can change with
# its logic, so registers are matched on the name before the type
def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def read_netlist(path):
    cells = {}
    inputs = set()
    outputs = set()
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = DECLARATION.match(line)
            if match:
                name = strip_name(match.group(5))
                bits = [name]
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (inputs if match.group(1) == "input" else outputs).update(bits)
                continue
            if line.lstrip().startswith("assign"):
                sys.exit(f"eco_cones: {path} has an assign, which is not handled: {line.strip()}")
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module",):
                current = strip_name(match.group(2))
                cells[current] = {"type": match.group(1), "pins": {}}
                continue
            if current is not None:
                match = PIN.match(line)
                if match:
                    net = match.group(2).strip()
                    if net.startswith("{"):
                        bits = [strip_name(bit.strip()) for bit in net.strip("{} ").split(",")]
                        for index, bit in enumerate(bits):
                            cells[current]["pins"][f"{match.group(1)}[{len(bits) - 1 - index}]"] = bit
                    elif net:
                        cells[current]["pins"][match.group(1)] = strip_name(net)
                    continue
                if line.strip() == ");":
                    current = None
    return cells, inputs, outputs


# Variables are numbered across both designs, so that their supports compare
VARIABLES = {}


def variable(name):
    return VARIABLES.setdefault(name, len(VARIABLES))


def evaluate(function, inputs, mask):
    expression = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"inputs['{match.group(1)}']", expression)
    return eval(expression, {"inputs": inputs}) & mask


def direction(directions, cell_type, pin):
    pins = directions[cell_type]
    return pins.get(pin, pins.get(pin.split("[")[0]))


class Design:
    def __init__(self, path, directions):
        self.cells, self.inputs, self.outputs = read_netlist(path)
        self.directions = directions
        self.driver = {}
        for name, cell in self.cells.items():
            pins = directions.get(cell["type"])
            if pins is None:
                sys.exit(f"eco_cones: no Liberty view of {cell['type']} ({name})")
            for pin, net in cell["pins"].items():
                if direction(directions, cell["type"], pin) == "output":
                    self.driver[net] = (name, pin)
        self.registers = {register_key(name): name for name, cell in self.cells.items()
                          if SEQUENTIAL.match(cell["type"])}
        self.signatures = {}

    def is_sequential(self, name):
        return SEQUENTIAL.match(self.cells[name]["type"]) is not None

    def input_pins(self, name):
        cell = self.cells[name]
        return sorted(pin for pin in cell["pins"] if direction(self.directions, cell["type"], pin) == "input")

    # Every net's value for a set of random patterns, where each register
    # output and input port takes a pattern drawn from its own name, so that
    # the two designs see the same patterns wherever their names match
    def simulate(self):
        mask = (1 << PATTERN_BITS) - 1
        values = {}

        def pattern(name):
            return random.Random(name).getrandbits(PATTERN_BITS)

        support = {}
        for port in self.inputs:
            values[port] = pattern(f"port:{port}")
            support[port] = 1 << variable(f"port:{port}")
        for key, name in self.registers.items():
            for pin, net in self.cells[name]["pins"].items():
                if direction(self.directions, self.cells[name]["type"], pin) == "output":
                    values[net] = pattern(f"reg:{key}:{pin}")
                    support[net] = 1 << variable(f"reg:{key}:{pin}")

        def value(net):
            if net in values:
                return values[net]
            if re.fullmatch(r"1'[bh]0", net):
                return 0
            if re.fullmatch(r"1'[bh]1", net):
                return mask
            return None

        pending = [name for name in self.cells if not self.is_sequential(name)]
        while pending:
            waiting = []
            for name in pending:
                cell = self.cells[name]
                inputs = {pin: value(cell["pins"][pin]) for pin in self.input_pins(name)}
                if any(bit is None for bit in inputs.values()):
                    waiting.append(name)
                    continue
                for pin, net in cell["pins"].items():
                    if direction(self.directions, cell["type"], pin) != "output":
                        continue
                    function = FUNCTIONS.get(cell["type"], {}).get(pin)
                    if function is None:
                        sys.exit(f"eco_cones: no function for {cell['type']}/{pin}")
                    values[net] = evaluate(function, inputs, mask)
                    support[net] = 0
                    for pin_name in self.input_pins(name):
                        support[net] |= support.get(cell["pins"][pin_name], 0)
            if len(waiting) == len(pending):
                sys.exit(f"eco_cones: {len(waiting)} cells on a loop or an undriven net, first {waiting[0]}")
            pending = waiting
        self.values = values
        self.support = support

    # A net's value with some boundary nets complemented, over its cone
    def cone_value(self, net, flipped):
        mask = (1 << PATTERN_BITS) - 1
        memo = {}
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None or self.is_sequential(source[0]):
                memo[top] = self.values[top] ^ (mask if top in flipped else 0)
                stack.pop()
                continue
            name, pin = source
            nets = {p: self.cells[name]["pins"][p] for p in self.input_pins(name)}
            pending = [n for n in nets.values() if n not in memo and not re.fullmatch(r"1'[bh][01]", n)]
            if pending:
                stack.extend(pending)
                continue
            inputs = {p: memo.get(n, 0 if n.endswith("0") else mask) for p, n in nets.items()}
            memo[top] = evaluate(FUNCTIONS[self.cells[name]["type"]][pin], inputs, mask)
            stack.pop()
        return memo[net]

    # Boundary nets of a support set
    def boundary_nets(self, bits):
        names = {index: name for name, index in VARIABLES.items() if bits >> index & 1}
        found = set()
        for port in self.inputs:
            if f"port:{port}" in names.values():
                found.add(port)
        for key, cell_name in self.registers.items():
            for pin, net in self.cells[cell_name]["pins"].items():
                if f"reg:{key}:{pin}" in names.values():
                    found.add(net)
        return found

    # Sinks: every input of a register, clock gate or macro, and every output
    def sinks(self):
        found = {}
        for key, name in self.registers.items():
            for pin in self.input_pins(name):
                found[f"{key}/{pin}"] = self.cells[name]["pins"][pin]
        for port in self.outputs:
            found[f"port/{port}"] = port
        return found

    def cone(self, net, cells, existing):
        stack = [net]
        while stack:
            top = stack.pop()
            source = self.driver.get(top)
            if source is None or self.is_sequential(source[0]) or source[0] in cells or top in existing:
                continue
            cells.add(source[0])
            stack.extend(self.cells[source[0]]["pins"][p] for p in self.input_pins(source[0]))


# ============================================================================
# Patch
# ============================================================================

def reference(design, net, cone_cells, existing):
    if net in existing:
        return {"existing": existing[net]}
    source = design.driver.get(net)
    if source is None:
        if net in design.inputs:
            return {"port": net}
        if "'" in net:
            return {"constant": net}
        sys.exit(f"eco_cones: net {net} has no driver")
    name, pin = source
    if name in cone_cells:
        return {"net": net}
    return {"register": register_key(name), "pin": pin}


def main():
    arguments = parse_arguments()
    directions = read_directions(arguments.liberty)
    old = Design(arguments.old, directions)
    new = Design(arguments.new, directions)

    old_sinks = old.sinks()
    new_sinks = new.sinks()
    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    old.simulate()
    new.simulate()
    changed = []
    for sink, net in sorted(new_sinks.items()):
        if sink not in old_sinks:
            changed.append(sink)
        elif new.values.get(net) != old.values.get(old_sinks[sink]):
            changed.append(sink)
        elif new.support.get(net) != old.support.get(old_sinks[sink]):
            # A variable in one support only must leave both functions
            # unchanged when it is complemented, else the cone has changed
            extra = new.support.get(net, 0) ^ old.support.get(old_sinks[sink], 0)
            for design, design_net in ((new, net), (old, old_sinks[sink])):
                flipped = design.boundary_nets(extra & design.support.get(design_net, 0))
                if flipped and design.cone_value(design_net, flipped) != design.values[design_net]:
                    changed.append(sink)
                    break
    retyped = sorted(key for key in set(new.registers) & set(old.registers)
                     if new.cells[new.registers[key]]["type"] != old.cells[old.registers[key]]["type"])

    # A net of the patched netlist that computes the same function as a net
    # of the frozen one is taken from the database, and its cone is not copied
    # Buffer outputs are left out, since the flow removes synthesis buffers
    frozen = {}
    for net, driver in old.driver.items():
        if re.match(r"(BUF|HB)", old.cells[driver[0]]["type"]):
            continue
        if not old.is_sequential(driver[0]) and net in old.values:
            frozen.setdefault((old.values[net], old.support[net]), net)
    existing = {}
    for net, driver in new.driver.items():
        if not new.is_sequential(driver[0]) and net in new.values:
            match = frozen.get((new.values[net], new.support[net]))
            if match is not None:
                existing[net] = match

    # Cones of the changed sinks in the patched netlist, clock pins aside:
    # a new register's clock is a leaf of the tree, chosen in the database
    cone_cells = set()
    for sink in changed:
        key, pin = sink.rsplit("/", 1)
        if pin == "CLK":
            continue
        new.cone(new_sinks[sink], cone_cells, existing)

    patch = {"cells": [], "sinks": [], "registers": [], "removed": removed}
    for name in sorted(cone_cells):
        cell = new.cells[name]
        pins = {}
        for pin, net in sorted(cell["pins"].items()):
            if direction(directions, cell["type"], pin) == "output":
                pins[pin] = {"net": net}
            else:
                pins[pin] = reference(new, net, cone_cells, existing)
        patch["cells"].append({"name": name, "type": cell["type"], "pins": pins})
    for key in added:
        name = new.registers[key]
        cell = new.cells[name]
        outputs = {pin: net for pin, net in cell["pins"].items()
                   if direction(directions, cell["type"], pin) == "output"}
        clock = cell["pins"].get("CLK")
        patch["registers"].append({"name": name, "key": key, "type": cell["type"],
                                   "outputs": outputs, "clock": clock,
                                   "clock_driver": reference(new, clock, set(), {}) if clock else None})
    for sink in changed:
        key, pin = sink.rsplit("/", 1)
        if pin == "CLK" and key in added:
            continue
        patch["sinks"].append({"sink": sink, "source": reference(new, new_sinks[sink], cone_cells, existing)})

    with open(arguments.output, "w") as output:
        json.dump(patch, output, indent=1)

    print(f"eco_cones: {len(old.cells)} cells before, {len(new.cells)} after")
    print(f"eco_cones: {len(added)} registers added, {len(removed)} removed, {len(retyped)} of another type")
    for key in added:
        print(f"  added    {key} ({new.cells[new.registers[key]]['type']})")
    for key in removed:
        print(f"  removed  {key}")
    print(f"eco_cones: {len(changed)} sinks with a changed cone, {len(cone_cells)} cells in their cones")
    for sink in changed:
        print(f"  changed  {sink}")

    # Gates of the frozen netlist that drive only the changed sinks, which the
    # ECO removes, and the nets whose pins the patch changes
    dead = set()
    loads = {}
    for name, cell in old.cells.items():
        for pin in old.input_pins(name):
            loads.setdefault(cell["pins"][pin], []).append(name)
    old_sink_nets = {old_sinks[sink] for sink in changed if sink in old_sinks and not sink.endswith("/CLK")}
    frontier = [old.driver[net][0] for net in old_sink_nets if net in old.driver]
    while frontier:
        name = frontier.pop()
        if name in dead or old.is_sequential(name):
            continue
        outputs = [net for pin, net in old.cells[name]["pins"].items()
                   if direction(directions, old.cells[name]["type"], pin) == "output"]
        users = [user for net in outputs for user in loads.get(net, [])]
        sinks_only = all(net in old_sink_nets or net not in old.outputs for net in outputs)
        if sinks_only and all(user in dead or (old.is_sequential(user) and any(
                old.cells[user]["pins"].get(pin) in old_sink_nets for pin in old.input_pins(user)))
                for user in users):
            dead.add(name)
            frontier.extend(old.driver[old.cells[name]["pins"][pin]][0] for pin in old.input_pins(name)
                            if old.cells[name]["pins"][pin] in old.driver)
    nets = set()
    for cell in patch["cells"]:
        for source in cell["pins"].values():
            nets.add(json.dumps(source, sort_keys=True))
    for sink in patch["sinks"]:
        nets.add(json.dumps(sink["source"], sort_keys=True))
    print(f"eco_cones: estimate {len(cone_cells) + len(added)} logic cells added, {len(dead)} gates removed,"
          f" {len(nets)} nets on the patch, {len(old_sink_nets)} nets left by changed sinks")


if __name__ == "__main__":
    main()
