#!/usr/bin/env python3
# Drain ECO: find the gates to change in the routed top netlist
#
# Usage: eco_find.py OUTPUT.tcl NETLIST LIBERTY...
#
# The release 1.0 netlist forms the CLEAR barrier's clear_ready as one AND tree over the link, port and
# credit registers, and the drain condition reads it through one inverter. The script finds that net by
# its function, keeps the inputs of its AND tree that read no credit register, and checks that their AND
# is the drain condition without the credit term. It then finds the OR gate that also ends the drain on
# the update and holding registers, and the pins of that gate that read them, and writes the names that
# the ECO script needs.

import gzip
import random
import re
import sys

from check_common import Messages

messages = Messages("eco-find", "eco-find: FAIL")

LINKS = 4
VECTORS = 4000
AND_FUNCTION = re.compile(r"^\(\s*\w+(\s*\*\s*\w+)*\s*\)$")
OR_FUNCTION = re.compile(r"^\w+(\+\w+)+$")


# Read the cell functions
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            start = cell_match.end()
            following = re.search(r"\bcell\s*\(", text[start:])
            body = text[start:start + (following.start() if following else len(text))]
            outputs = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin_match.end():pin_match.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin_match.group(1)] = function.group(1)
            functions[cell_match.group(1)] = outputs
    return functions


# Read the top module's instances
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"module hiz_top\s*\((.*?)endmodule", text, re.S)
    if not module:
        messages.stop(f"no module hiz_top in {path}")
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", module.group(1), re.S | re.M):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections)}
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def main():
    if len(sys.argv) < 4:
        messages.stop("usage: eco_find.py OUTPUT.tcl NETLIST LIBERTY...")
    output = sys.argv[1]
    netlist = messages.need_file(sys.argv[2])
    functions = read_functions(sys.argv[3:])
    instances = read_netlist(netlist)
    messages.say(f"{len(instances)} instances read from {netlist}")

    # Map drivers and loads
    driver = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        outputs = functions.get(cell, {})
        for pin, net in pins.items():
            if pin in outputs:
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def is_gate(name):
        outputs = functions.get(instances[name][0])
        return bool(outputs) and not any("IQ" in function for function in outputs.values())

    def register_of(net):
        source = driver.get(net)
        if source and not is_gate(source[0]) and source[1] == "QN":
            return source[0].split("$")[0]
        return None

    # Collect the power state register's next-state cone
    state_registers = [name for name in instances if name.startswith("u_power.state[")]
    if len(state_registers) != 4:
        messages.stop(f"found {len(state_registers)} power state registers, expected 4")
    cone = {}
    leaves = set()
    stack = [instances[name][1]["D"] for name in state_registers]
    while stack:
        net = stack.pop()
        source = driver.get(net)
        if source is None or not is_gate(source[0]):
            leaves.add(net)
            continue
        if source[0] in cone:
            continue
        cone[source[0]] = source[1]
        stack.extend(net_in for pin, net_in in instances[source[0]][1].items() if pin != source[1])
    messages.say(f"next-state cone of the power state: {len(cone)} gates, {len(leaves)} inputs")

    # Order the cone and compile each gate's function
    order = []
    placed = set()

    def visit(name):
        if name in placed:
            return
        placed.add(name)
        for pin, net in instances[name][1].items():
            source = driver.get(net)
            if pin != cone[name] and source and source[0] in cone:
                visit(source[0])
        order.append(name)

    for name in cone:
        visit(name)
    compiled = []
    for name in order:
        cell, pins = instances[name]
        expression = functions[cell][cone[name]]
        for pin in sorted(pins, key=len, reverse=True):
            if pin != cone[name]:
                expression = re.sub(rf"\b{pin}\b", f"values[{pins[pin]!r}]", expression)
        expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
        compiled.append((pins[cone[name]], compile(expression.strip(), name, "eval")))

    # Draw register values that make the drain condition true often
    generator = random.Random(1)

    def draw():
        registers = {}
        for link in range(LINKS):
            prefix = f"g_link[{link}].u_link"
            registers[f"{prefix}.buffer_waiting"] = generator.random() < 0.05
            registers[f"{prefix}.buffer_second"] = generator.random() < 0.05
            credits = 4 if generator.random() < 0.85 else generator.randrange(8)
            outstanding = 0 if generator.random() < 0.85 else generator.randrange(16)
            for bit in range(3):
                registers[f"{prefix}.credits[{bit}]"] = bool(credits >> bit & 1)
            for bit in range(4):
                registers[f"{prefix}.outstanding[{bit}]"] = bool(outstanding >> bit & 1)
            registers[f"update_valid[{link}]"] = generator.random() < 0.05
            registers[f"u_level2.hold_valid[{link}]"] = generator.random() < 0.05
        for port in range(2):
            registers[f"u_port{port}.valid"] = generator.random() < 0.1
            registers[f"u_port{port}.kind[0]"] = generator.random() < 0.5
            registers[f"u_port{port}.kind[1]"] = generator.random() < 0.5
            registers[f"u_crossbar.erased[{port}]"] = generator.random() < 0.5
        return registers

    def link_term(registers, link, with_credits):
        prefix = f"g_link[{link}].u_link"
        credits = sum(registers[f"{prefix}.credits[{bit}]"] << bit for bit in range(3))
        outstanding = sum(registers[f"{prefix}.outstanding[{bit}]"] << bit for bit in range(4))
        return (not registers[f"{prefix}.buffer_waiting"] and not registers[f"{prefix}.buffer_second"]
                and (credits == 4 or not with_credits) and outstanding == int(registers[f"update_valid[{link}]"]))

    def clear_ready(registers, with_credits):
        tiles = any(registers[f"u_port{port}.valid"] and not registers[f"u_port{port}.kind[0]"]
                    and not registers[f"u_port{port}.kind[1]"] and not registers[f"u_crossbar.erased[{port}]"]
                    for port in range(2))
        return not tiles and all(link_term(registers, link, with_credits) for link in range(LINKS))

    # Simulate the cone
    samples = {}
    wanted = {"with": [], "without": [], "updates": []}
    for _ in range(VECTORS):
        registers = draw()
        values = {}
        for net in leaves:
            register = register_of(net)
            values[net] = (not registers[register]) if register in registers else generator.random() < 0.5
        for net, code in compiled:
            values[net] = bool(eval(code))
        for net, _code in compiled:
            samples.setdefault(net, []).append(values[net])
        wanted["with"].append(clear_ready(registers, True))
        wanted["without"].append(clear_ready(registers, False))
        wanted["updates"].append(any(registers[f"update_valid[{link}]"] or registers[f"u_level2.hold_valid[{link}]"]
                                     for link in range(LINKS)))
    if sum(wanted["with"]) < VECTORS // 20:
        messages.stop("the drawn values rarely make clear_ready true, so the match would mean little")

    # Find clear_ready
    matches = [net for net, values in samples.items() if values == wanted["with"]]
    if len(matches) != 1:
        messages.stop(f"{len(matches)} nets carry clear_ready in the cone, expected 1: {matches}")
    ready_net = matches[0]
    messages.say(f"clear_ready is net {ready_net}, driven by {driver[ready_net][0]}")

    # Find the inverter that takes it to the drain condition
    inverters = [(name, pin) for name, pin in loads.get(ready_net, [])
                 if name in cone and instances[name][0].startswith("INV")]
    if len(inverters) != 1:
        messages.stop(f"{len(inverters)} inverters of clear_ready lie in the power state's cone, expected 1")
    inverter = inverters[0][0]
    inverter_out = instances[inverter][1]["Y"]
    outside = [load for load in loads.get(inverter_out, []) if load[0] not in cone]
    if outside:
        messages.stop(f"inverter {inverter} also drives {outside} outside the power state's cone")
    messages.say(f"the drain condition reads clear_ready through inverter {inverter}")

    # Keep the AND tree's inputs that read no credit register
    def registers_behind(net, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        register = register_of(net)
        if register:
            return {register}
        source = driver.get(net)
        if source is None or not is_gate(source[0]):
            return {net}
        found = set()
        for pin, net_in in instances[source[0]][1].items():
            if pin != source[1]:
                found |= registers_behind(net_in, seen)
        return found

    def split(net):
        behind = registers_behind(net)
        credit = {name for name in behind if ".credits[" in name}
        if not credit:
            return [net]
        if credit == behind:
            return []
        source = driver.get(net)
        cell = instances[source[0]][0] if source else ""
        if not source or not AND_FUNCTION.match(functions.get(cell, {}).get(source[1], "")):
            messages.stop(f"net {net} mixes credit and other registers below a gate that is not an AND ({cell})")
        kept = []
        for pin, net_in in sorted(instances[source[0]][1].items()):
            if pin != source[1]:
                kept += split(net_in)
        return kept

    kept = split(ready_net)
    messages.say(f"{len(kept)} inputs of the AND tree read no credit register: {' '.join(kept)}")
    if not 2 <= len(kept) <= 7:
        messages.stop(f"{len(kept)} kept inputs do not fit the patch of two AND gates")

    # Check the kept inputs against the drain condition without credits
    kept_samples = [samples.get(net) for net in kept]
    if any(values is None for values in kept_samples):
        messages.stop("a kept input lies outside the simulated cone")
    product = [all(bits) for bits in zip(*kept_samples)]
    if product != wanted["without"]:
        wrong = sum(1 for a, b in zip(product, wanted["without"]) if a != b)
        messages.stop(f"the AND of the kept inputs differs from clear_ready without credits in {wrong} of {VECTORS} draws")
    messages.say(f"the AND of the kept inputs equals clear_ready without the credit term in {VECTORS} draws")

    # Find the OR gate that ends the drain on an empty update or holding register
    gates = [(name, pin) for name, pin in loads.get(inverter_out, []) if name in cone]
    if len(gates) != 1:
        messages.stop(f"the inverter {inverter} drives {len(gates)} gates in the cone, expected 1")
    drain_gate, drain_pin = gates[0]
    drain_cell, drain_pins = instances[drain_gate]
    drain_output = cone[drain_gate]
    if not OR_FUNCTION.match(re.sub(r"[()\s]", "", functions[drain_cell][drain_output])):
        messages.stop(f"gate {drain_gate} ({drain_cell}) is not an OR")
    update_registers = {f"update_valid[{link}]" for link in range(LINKS)}
    update_registers |= {f"u_level2.hold_valid[{link}]" for link in range(LINKS)}
    moved = []
    for pin, net in sorted(drain_pins.items()):
        if pin in (drain_output, drain_pin):
            continue
        behind = registers_behind(net)
        if behind <= update_registers:
            moved.append(pin)
        elif behind & update_registers:
            messages.stop(f"input {pin} of {drain_gate} mixes update registers with others: {sorted(behind)}")
    if not moved or len(moved) == len(drain_pins) - 2:
        messages.stop(f"{len(moved)} inputs of {drain_gate} read the update registers alone")
    moved_samples = [samples.get(drain_pins[pin]) for pin in moved]
    if any(values is None for values in moved_samples):
        messages.stop("an input of the drain gate lies outside the simulated cone")
    product = [any(bits) for bits in zip(*moved_samples)]
    if product != wanted["updates"]:
        messages.stop(f"inputs {moved} of {drain_gate} do not form the OR of every update and holding register")
    messages.say(f"the drain ends in {drain_gate} ({drain_cell}); inputs {' '.join(moved)} form the OR of the "
                 f"update and holding registers in {VECTORS} draws")

    # Take the inverted outputs of the holding and update registers, two of each for every update port
    register_nets = []
    for register in [f"{kind}[{link}]" for port in range(2) for kind in ("u_level2.hold_valid", "update_valid")
                     for link in (2 * port, 2 * port + 1)]:
        flops = [name for name in instances if name.split("$")[0] == register]
        if len(flops) != 1 or "QN" not in instances[flops[0]][1]:
            messages.stop(f"found {len(flops)} registers for {register}, expected 1 with a QN pin")
        register_nets.append(instances[flops[0]][1]["QN"])
    messages.say(f"the holding and update registers of the two update ports drive {' '.join(register_nets)}")

    # Write the names for the ECO script
    with open(output, "w") as handle:
        handle.write("# Written by scripts/eco_find.py from the release 1.0 netlist\n")
        handle.write(f"set eco_ready_net {{{ready_net}}}\n")
        handle.write(f"set eco_inverter {{{inverter}}}\n")
        handle.write(f"set eco_kept_nets {{{' '.join(kept)}}}\n")
        handle.write(f"set eco_drain_gate {{{drain_gate}}}\n")
        handle.write(f"set eco_drain_pins {{{' '.join(moved)}}}\n")
        handle.write(f"set eco_register_nets {{{' '.join(register_nets)}}}\n")
    messages.say(f"PASS, names written to {output}")


if __name__ == "__main__":
    main()
