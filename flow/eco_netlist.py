#!/usr/bin/env python3
# ============================================================================
# eco_netlist.py
# The frozen synthesized netlist with an ECO's cones, as a netlist
# ============================================================================

# The ECO copies the changed registers' cones from the patched RTL's synthesis
# into the routed database and sweeps the gates that then drive nothing. This
# script makes the same edit on the frozen design's synthesized netlist, from
# the same patch description, so that the netlist that the ECO means to build
# exists as a file: the equivalence check compares the ECO's layout with it.
# It then simulates the written netlist against the patched RTL's synthesis
# at every register input and output port, and fails on any difference.

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402

SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
PORT_BIT = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Apply an ECO patch description to a synthesized netlist")
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--patch", required=True, help="patch description from eco_cones.py")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files or folders")
    parser.add_argument("--output", required=True, help="patched netlist")
    return parser.parse_args()


def fail(message):
    sys.exit(f"eco_netlist: {message}")


def verilog_name(name, ports):
    if SIMPLE.match(name):
        return name
    match = PORT_BIT.match(name)
    if match and match.group(1) in ports:
        return name
    return f"\\{name} "


# ============================================================================
# Instance blocks of the text
# ============================================================================

# Each instance's first line (its attributes included) and its last line
def instance_blocks(lines):
    blocks = {}
    current = None
    for index, line in enumerate(lines):
        match = eco_cones.INSTANCE.match(line)
        if match and match.group(1) != "module":
            first = index
            while first > 0 and lines[first - 1].lstrip().startswith("(*"):
                first -= 1
            current = eco_cones.strip_name(match.group(2))
            blocks[current] = [first, None, {}]
            continue
        if current is None:
            continue
        match = eco_cones.PIN.match(line)
        if match:
            blocks[current][2][match.group(1)] = index
        elif line.strip() == ");":
            blocks[current][1] = index
            current = None
    return blocks


def main():
    arguments = parse_arguments()
    directions = eco_cones.read_directions(arguments.liberty)
    old = eco_cones.Design(arguments.old, directions)
    with open(arguments.patch) as stream:
        patch = json.load(stream)
    if patch["removed"]:
        fail(f"{len(patch['removed'])} removed registers, which are not handled")
    with open(arguments.old) as stream:
        lines = stream.read().split("\n")
    blocks = instance_blocks(lines)
    if set(blocks) != set(old.cells):
        fail("the instance blocks of the text differ from the parsed netlist")
    ports = {re.sub(r"\[\d+\]$", "", bit) for bit in old.inputs | old.outputs}

    # The cells after the edit: type and pin to net, nets by their plain name
    cells = {name: {"type": cell["type"], "pins": dict(cell["pins"])} for name, cell in old.cells.items()}
    added = []
    new_nets = set()
    changed_pins = {}
    register_names = dict(old.registers)
    register_outputs = {}

    for register in patch["registers"]:
        name = register["name"]
        if name in cells:
            fail(f"register {name} is already in the frozen netlist")
        pins = {}
        for pin, net in register["outputs"].items():
            pins[pin] = f"eco1_{net}"
            new_nets.add(f"eco1_{net}")
            register_outputs[(register["key"], pin)] = f"eco1_{net}"
        cells[name] = {"type": register["type"], "pins": pins}
        register_names[register["key"]] = name
        added.append(name)

    def source(reference):
        kind, value = next(iter(reference.items()))
        if kind == "net":
            new_nets.add(f"eco1_{value}")
            return f"eco1_{value}"
        if kind == "existing":
            if value not in old.driver and value not in old.inputs:
                fail(f"net {value} of the frozen netlist has no driver")
            return value
        if kind == "port":
            if value not in old.inputs:
                fail(f"port {value} is not an input of the frozen netlist")
            return value
        if kind == "constant":
            return value
        if kind == "register":
            key, pin = value, reference["pin"]
            if (key, pin) in register_outputs:
                return register_outputs[(key, pin)]
            if key not in register_names or pin not in cells[register_names[key]]["pins"]:
                fail(f"register {key}/{pin} is not in the frozen netlist")
            return cells[register_names[key]]["pins"][pin]
        fail(f"a {kind} source is not handled")

    for cell in patch["cells"]:
        name = f"eco1_{cell['name']}"
        cells[name] = {"type": cell["type"], "pins": {pin: source(reference)
                                                     for pin, reference in cell["pins"].items()}}
        added.append(name)

    # Sinks, and the nets that they leave
    left = []
    for register in patch["registers"]:
        clock = register.get("clock_driver")
        if clock:
            cells[register["name"]]["pins"]["CLK"] = source(clock)
    for sink in patch["sinks"]:
        key, pin = sink["sink"].rsplit("/", 1)
        if key == "port":
            fail(f"a changed output port ({pin}) is not handled")
        if key not in register_names:
            fail(f"register {key} of a sink is in neither netlist")
        name = register_names[key]
        previous = cells[name]["pins"].get(pin)
        if previous is not None:
            left.append(previous)
        cells[name]["pins"][pin] = source(sink["source"])
        changed_pins.setdefault(name, set()).add(pin)

    # Gates that no longer drive anything
    def input_nets(name):
        cell = cells[name]
        return [net for pin, net in cell["pins"].items()
                if eco_cones.direction(directions, cell["type"], pin) == "input"]

    def output_nets(name):
        cell = cells[name]
        return [net for pin, net in cell["pins"].items()
                if eco_cones.direction(directions, cell["type"], pin) == "output"]

    loads = {}
    drivers = {}
    for name in cells:
        for net in input_nets(name):
            loads[net] = loads.get(net, 0) + 1
        for net in output_nets(name):
            drivers[net] = name
    for port in old.outputs:
        loads[port] = loads.get(port, 0) + 1
    removed = []
    while left:
        net = left.pop()
        if loads.get(net, 0) > 0 or net not in drivers:
            continue
        name = drivers[net]
        if name not in cells or eco_cones.SEQUENTIAL.match(cells[name]["type"]):
            continue
        if any(loads.get(output, 0) > 0 for output in output_nets(name)):
            continue
        for input_net in input_nets(name):
            loads[input_net] -= 1
            left.append(input_net)
        removed.append(name)
        del cells[name]

    # ========================================================================
    # Text
    # ========================================================================

    def pin_line(pin, net, last):
        return f"    .{pin}({verilog_name(net, ports)}){'' if last else ','}"

    drop = set()
    for name in removed:
        first, last, _ = blocks[name]
        drop.update(range(first, last + 1))
    replace = {}
    for name, pins in changed_pins.items():
        if name not in blocks:
            continue
        first, last, pin_lines = blocks[name]
        for pin in pins:
            if pin not in pin_lines:
                fail(f"{name}/{pin} is not connected in the frozen netlist")
            index = pin_lines[pin]
            replace[index] = pin_line(pin, cells[name]["pins"][pin], lines[index].rstrip().endswith(")"))

    end = max(index for index, line in enumerate(lines) if line.startswith("endmodule"))
    first_cell = min(first for first, _, _ in blocks.values())
    output = [f"/* Generated by flow/eco_netlist.py from {os.path.basename(arguments.old)} of the frozen design"
              f" and the patch {os.path.basename(arguments.patch)}; do not edit */"]
    for index, line in enumerate(lines):
        if index == first_cell:
            output += [f"  wire {verilog_name(net, ports)};" for net in sorted(new_nets)]
        if index == end:
            for name in added:
                cell = cells[name]
                pins = sorted(cell["pins"].items())
                output.append(f"  {cell['type']} {verilog_name(name, ports)} (")
                output += [pin_line(pin, net, number == len(pins) - 1) for number, (pin, net) in enumerate(pins)]
                output.append("  );")
        if index in drop:
            continue
        output.append(replace.get(index, line))
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(output))

    # ========================================================================
    # Check against the patched RTL's synthesis
    # ========================================================================

    written = eco_cones.Design(arguments.output, directions)
    new = eco_cones.Design(arguments.new, directions)
    if set(written.registers) != set(new.registers):
        fail(f"registers differ from the patched synthesis: "
             f"{sorted(set(written.registers) ^ set(new.registers))[:5]}")
    written.simulate()
    new.simulate()
    written_sinks = written.sinks()
    new_sinks = new.sinks()
    if set(written_sinks) != set(new_sinks):
        fail(f"register inputs and outputs differ from the patched synthesis: "
             f"{sorted(set(written_sinks) ^ set(new_sinks))[:5]}")
    different = [sink for sink in sorted(new_sinks) if not sink.endswith("/CLK")
                 and written.values.get(written_sinks[sink]) != new.values.get(new_sinks[sink])]
    clocks = [sink for sink in sorted(new_sinks) if sink.endswith("/CLK")
              and written.support.get(written_sinks[sink]) != new.support.get(new_sinks[sink])]
    print(f"eco_netlist: {len(added)} cells added ({len(patch['registers'])} registers), {len(removed)} gates "
          f"removed, {len(changed_pins)} registers reconnected, {len(new_nets)} new nets")
    print(f"eco_netlist: {len(new_sinks)} register inputs and output ports simulated against "
          f"{os.path.basename(arguments.new)} with {eco_cones.PATTERN_BITS} patterns: "
          f"{len(different)} differ, {len(clocks)} clock pins on another source")
    for sink in different[:20] + clocks[:20]:
        print(f"  differs  {sink}")
    if different or clocks:
        fail("the patched netlist differs from the patched synthesis")


if __name__ == "__main__":
    main()
