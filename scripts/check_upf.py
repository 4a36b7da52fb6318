# Power intent against the final top

import os
import re
import sys

from check_common import Messages

# Instance names of the RTL in the flat netlist
CLAMP_NAME = re.compile(r"^g_clamp\[(\d+)\]\.u_clamp\.g_bit\[(\d+)\]\.u_and$")
POWER_CONTROL_NAME = re.compile(r"^u_power\.")
CLOCK_GATE_NAME = re.compile(r"^g_gate\[\d+\]\.")
ELEMENT_INDEX = re.compile(r"(\d+)$")

BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^INV")

# Clamp value and isolation sense that each gate type gives
CLAMP_FUNCTIONS = {"AND2": ("0", "low"), "OR2": ("1", "high")}

FAULTS_SHOWN = int(os.environ.get("FAULTS_SHOWN", "20"))

faults = []
shown = {}
MESSAGES = Messages("check-upf", lambda: f"FAIL, {len(faults)} faults, the check stopped", faults.append)
say, stop, need, need_file = MESSAGES.say, MESSAGES.stop, MESSAGES.need, MESSAGES.need_file


def fault(kind, text):
    faults.append(text)
    shown[kind] = shown.get(kind, 0) + 1
    if shown[kind] <= FAULTS_SHOWN:
        print(f"FAULT: {text}", flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Split Tcl words, keeping braced groups whole
def tcl_words(text, where):
    words = []
    k = 0
    while k < len(text):
        if text[k].isspace():
            k += 1
            continue
        if text[k] == "{":
            depth = 0
            start = k + 1
            while k < len(text):
                if text[k] == "{":
                    depth += 1
                elif text[k] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                k += 1
            if depth != 0:
                stop(f"{where}: unbalanced braces")
            words.append(text[start:k])
            k += 1
            continue
        start = k
        while k < len(text) and not text[k].isspace():
            k += 1
        word = text[start:k]
        if word[0] in "[$\"" or "$" in word:
            stop(f"{where}: '{word}' needs Tcl substitution, which this check does not evaluate")
        words.append(word)
    return words


# Options of each UPF command that the check reads; True marks a flag
UPF_COMMANDS = {
    "upf_version": {},
    "set_design_top": {},
    "create_supply_port": {"-direction": False},
    "create_supply_net": {},
    "connect_supply_net": {"-ports": False},
    "create_supply_set": {"-function": False},
    "create_power_domain": {"-include_scope": True, "-elements": False, "-supply": False},
    "add_port_state": {"-state": False},
    "create_pst": {"-supplies": False},
    "add_pst_state": {"-pst": False, "-state": False},
    "set_isolation": {"-domain": False, "-applies_to": False, "-clamp_value": False, "-isolation_supply": False,
                      "-isolation_signal": False, "-isolation_sense": False, "-location": False},
    "use_interface_cell": {"-domain": False, "-strategy": False, "-lib_cells": False},
}


# Split Tcl text into commands with their first line numbers, joining lines within braces or after a backslash
def upf_commands(text):
    commands = []
    current = ""
    first = None
    depth = 0
    for number, line in enumerate(text.split("\n"), 1):
        if depth == 0 and not current and (not line.strip() or line.strip().startswith("#")):
            continue
        if first is None:
            first = number
        depth += line.count("{") - line.count("}")
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        current += line + " "
        if depth <= 0:
            for part in current.split(";"):
                if part.strip():
                    commands.append((first, part.strip()))
            current = ""
            first = None
            depth = 0
    if current.strip():
        commands.append((first, current.strip()))
    return commands


# Read the UPF into commands of a name, one positional argument and options
def read_upf(path):
    commands = []
    for number, line in upf_commands(open(need_file(path)).read()):
        where = f"UPF line {number}"
        words = tcl_words(line, where)
        name = words[0]
        if name not in UPF_COMMANDS:
            fault("upf", f"{where}: command {name} is not read by this check")
            continue
        spec = UPF_COMMANDS[name]
        positional = []
        options = {}
        k = 1
        while k < len(words):
            word = words[k]
            if word.startswith("-") and not re.match(r"^-?[0-9.]+$", word):
                if word not in spec:
                    fault("upf", f"{where}: option {word} of {name} is not read by this check")
                    k += 1
                    continue
                if spec[word]:
                    options[word] = True
                    k += 1
                    continue
                if k + 1 >= len(words):
                    fault("upf", f"{where}: option {word} of {name} has no value")
                    break
                options.setdefault(word, []).append(words[k + 1])
                k += 2
                continue
            positional.append(word)
            k += 1
        if len(positional) != 1:
            fault("upf", f"{where}: {name} takes one name, found {len(positional)}")
            continue
        commands.append((where, name, positional[0], options))
    return commands


def one(options, key, where, command):
    values = options.get(key, [])
    if len(values) != 1:
        fault("upf", f"{where}: {command} needs {key} once, found it {len(values)} times")
        return None
    return values[0]


# Build the power intent from the commands
def build_intent(commands):
    intent = {"top": None, "ports": {}, "nets": set(), "port_nets": {}, "sets": {}, "domains": {},
              "states": {}, "psts": {}, "pst_states": [], "isolations": {}, "cells": {}}
    for where, command, name, options in commands:
        if command == "upf_version":
            intent["version"] = name
        elif command == "set_design_top":
            intent["top"] = name
        elif command == "create_supply_port":
            intent["ports"][name] = one(options, "-direction", where, command)
        elif command == "create_supply_net":
            intent["nets"].add(name)
        elif command == "connect_supply_net":
            for port in tcl_words(one(options, "-ports", where, command) or "", where):
                intent["port_nets"][port] = name
        elif command == "create_supply_set":
            functions = {}
            for entry in options.get("-function", []):
                parts = tcl_words(entry, where)
                if len(parts) != 2 or parts[0] not in ("power", "ground"):
                    fault("upf", f"{where}: function '{entry}' of {name} is not power or ground with a net")
                    continue
                functions[parts[0]] = parts[1]
            intent["sets"][name] = (where, functions)
        elif command == "create_power_domain":
            supplies = {}
            for entry in options.get("-supply", []):
                parts = tcl_words(entry, where)
                if len(parts) != 2:
                    fault("upf", f"{where}: supply '{entry}' of {name} is not a handle with a supply set")
                    continue
                supplies[parts[0]] = parts[1]
            elements = tcl_words(options["-elements"][0], where) if "-elements" in options else []
            intent["domains"][name] = {"where": where, "scope": options.get("-include_scope", False),
                                       "elements": elements, "supplies": supplies}
        elif command == "add_port_state":
            states = []
            for entry in options.get("-state", []):
                parts = tcl_words(entry, where)
                if len(parts) < 2:
                    fault("upf", f"{where}: state '{entry}' of {name} has no value")
                    continue
                states.append((parts[0], parts[1:]))
            intent["states"][name] = states
        elif command == "create_pst":
            intent["psts"][name] = tcl_words(one(options, "-supplies", where, command) or "", where)
        elif command == "add_pst_state":
            intent["pst_states"].append((where, name, one(options, "-pst", where, command),
                                         tcl_words(one(options, "-state", where, command) or "", where)))
        elif command == "set_isolation":
            strategy = {"where": where}
            for key in ("-domain", "-applies_to", "-clamp_value", "-isolation_supply", "-isolation_signal",
                        "-isolation_sense", "-location"):
                strategy[key] = one(options, key, where, command)
            intent["isolations"][name] = strategy
        elif command == "use_interface_cell":
            intent["cells"][name] = {"where": where, "domain": one(options, "-domain", where, command),
                                     "strategy": one(options, "-strategy", where, command),
                                     "lib_cells": tcl_words(one(options, "-lib_cells", where, command) or "",
                                                            where)}
    return intent


# Check that the UPF refers only to what it creates
def check_references(intent):
    for port in intent["port_nets"]:
        if port not in intent["ports"]:
            fault("upf", f"UPF connects supply port {port}, which it never creates")
    for net in intent["port_nets"].values():
        if net not in intent["nets"]:
            fault("upf", f"UPF connects supply net {net}, which it never creates")
    for name, (where, functions) in intent["sets"].items():
        for function in ("power", "ground"):
            if function not in functions:
                fault("upf", f"{where}: supply set {name} has no {function} net")
            elif functions[function] not in intent["nets"]:
                fault("upf", f"{where}: supply set {name} names supply net {functions[function]}, "
                      "which the UPF never creates")
    tops = [name for name, domain in intent["domains"].items() if domain["scope"]]
    if len(tops) != 1:
        fault("upf", f"UPF has {len(tops)} domains that include the top scope, not 1")
    owner = {}
    for name, domain in intent["domains"].items():
        if "primary" not in domain["supplies"]:
            fault("upf", f"{domain['where']}: domain {name} has no primary supply set")
        elif domain["supplies"]["primary"] not in intent["sets"]:
            fault("upf", f"{domain['where']}: domain {name} takes supply set {domain['supplies']['primary']}, "
                  "which the UPF never creates")
        for element in domain["elements"]:
            if element in owner:
                fault("upf", f"element {element} is in domains {owner[element]} and {name}")
            owner[element] = name
    for port, states in intent["states"].items():
        if port not in intent["ports"]:
            fault("upf", f"UPF gives states to {port}, which is not a supply port")
    for where, name, pst, states in intent["pst_states"]:
        supplies = intent["psts"].get(pst)
        if supplies is None:
            fault("upf", f"{where}: state {name} is in table {pst}, which the UPF never creates")
            continue
        if len(states) != len(supplies):
            fault("upf", f"{where}: state {name} gives {len(states)} values for {len(supplies)} supplies")
            continue
        for supply, state in zip(supplies, states):
            if state not in [entry[0] for entry in intent["states"].get(supply, [])]:
                fault("upf", f"{where}: state {name} puts {supply} in state {state}, which it does not have")
    for name, cells in intent["cells"].items():
        strategy = intent["isolations"].get(cells["strategy"])
        if strategy is None:
            fault("upf", f"{cells['where']}: {name} names strategy {cells['strategy']}, which the UPF never sets")
        elif strategy["-domain"] != cells["domain"]:
            fault("upf", f"{cells['where']}: {name} names domain {cells['domain']}, and its strategy "
                  f"{cells['strategy']} is of {strategy['-domain']}")
    return tops[0] if len(tops) == 1 else None


# Supply set of a domain, as power and ground nets
def domain_nets(intent, domain_name):
    domain = intent["domains"].get(domain_name)
    if domain is None:
        return None, None
    functions = intent["sets"].get(domain["supplies"].get("primary"), (None, {}))[1]
    return functions.get("power"), functions.get("ground")


# Read the size, pin directions and pin uses of every cell in the LEF files
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = pin = None
        with open(need_file(path)) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"size": None, "pins": {}}
                    pin = None
                elif name is None:
                    continue
                elif key == "SIZE" and len(words) >= 4 and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN" and len(words) > 1:
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif key == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif key == "USE" and pin is not None:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif key == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
        if name is not None:
            fault("read", f"{path}: macro {name} has no END")
    for name, master in masters.items():
        if master["size"] is None:
            fault("read", f"LEF macro {name} has no SIZE")
    return masters


# Split a DEF statement into words, with parentheses apart
def def_words(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


SECTION_KEYS = {"COMPONENTS": "components", "PINS": "pins", "SPECIALNETS": "special"}


# Read the sections of a DEF that the check needs, and stop once they are read
def read_def(path, sections):
    design = {"name": None, "dbu": None, "die": None, "components": {}, "pins": {}, "special": {}, "counts": {}}
    done = set()
    section = None
    statement = []
    with open(need_file(path)) as def_file:
        for number, line in enumerate(def_file, 1):
            words = def_words(line)
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    design["name"] = words[1]
                elif words[0] == "UNITS" and len(words) >= 4:
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [(int(words[k + 1]), int(words[k + 2])) for k, word in enumerate(words) if word == "("]
                    xs = [point[0] for point in points]
                    ys = [point[1] for point in points]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in SECTION_KEYS and len(words) > 1:
                    section = words[0]
                    design["counts"][section] = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if statement:
                    fault("read", f"{path} line {number}: a statement of {section} has no ';'")
                done.add(section)
                section = None
                statement = []
                if done >= set(sections):
                    break
                continue
            if section not in sections:
                continue
            if section == "SPECIALNETS":
                read_special_line(design, words, statement)
                continue
            statement.extend(words)
            if words[-1] == ";":
                read_statement(design, section, statement, path, number)
                statement = []
    for section in sections:
        read = len(design[SECTION_KEYS[section]])
        if section not in done:
            fault("read", f"{path}: section {section} is missing or has no END")
        elif read != design["counts"][section]:
            fault("read", f"{path}: section {section} declares {design['counts'][section]} entries, {read} were read")
    if design["dbu"] is None:
        fault("read", f"{path}: no UNITS DISTANCE MICRONS")
    if design["die"] is None:
        fault("read", f"{path}: no DIEAREA")
    return design


def read_statement(design, section, words, path, number):
    if words[0] != "-" or len(words) < 3:
        fault("read", f"{path} line {number}: {section} entry does not start with '- name'")
        return
    name = unescape(words[1])
    if section == "COMPONENTS":
        entry = {"master": words[2], "place": None}
        for k, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[k - 1] == "+" and words[k + 1] == "(":
                entry["place"] = (int(words[k + 2]), int(words[k + 3]), words[k + 5])
        design["components"][name] = entry
    elif section == "PINS":
        entry = {"net": None, "direction": None, "use": "SIGNAL"}
        for k, word in enumerate(words[:-1]):
            if words[k - 1] == "+" and word in ("NET", "DIRECTION", "USE"):
                entry[word.lower()] = unescape(words[k + 1])
        design["pins"][name] = entry


# Special nets: connections before the first '+', the use anywhere in the statement
def read_special_line(design, words, statement):
    if words[0] == "-":
        statement.clear()
        statement.append(unescape(words[1]))
        design["special"][statement[0]] = {"connections": [], "use": None, "open": True}
        words = words[2:]
    if not statement:
        return
    entry = design["special"][statement[0]]
    k = 0
    while k < len(words):
        if words[k] == "+":
            entry["open"] = False
            if k + 2 < len(words) and words[k + 1] == "USE":
                entry["use"] = words[k + 2]
        elif words[k] == "(" and entry["open"] and k + 3 < len(words) and words[k + 3] == ")":
            entry["connections"].append((unescape(words[k + 1]), unescape(words[k + 2])))
            k += 3
        k += 1
    if words and words[-1] == ";":
        statement.clear()


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


# Expand a connection expression into its bits, most significant first
def expression_bits(tokens, widths, where):
    bits = []
    k = 0
    while k < len(tokens):
        token = tokens[k]
        if token in "{},":
            k += 1
            continue
        if "'" in token:
            bits.extend(["const"] * int(token.split("'")[0] or 1))
            k += 1
            continue
        name = token[1:] if token.startswith("\\") else token
        if k + 1 < len(tokens) and tokens[k + 1] == "[":
            if k + 3 < len(tokens) and tokens[k + 3] == "]":
                bits.append(f"{name}[{tokens[k + 2]}]")
                k += 4
                continue
            if k + 5 < len(tokens) and tokens[k + 3] == ":" and tokens[k + 5] == "]":
                high, low = int(tokens[k + 2]), int(tokens[k + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
                k += 6
                continue
            fault("read", f"{where}: cannot read the select after {name}")
            return None
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        else:
            bits.append(name)
        k += 1
    return bits


# Read the flat top netlist into instances and the pins on each net
def read_netlist(path, top):
    text = open(need_file(path)).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    netlist = {"instances": {}, "ports": {}, "nets": {}}
    k = 0
    while k < len(tokens) and not (tokens[k] == "module" and tokens[k + 1] == top):
        k += 1
    if k >= len(tokens):
        stop(f"{path}: no module {top}")
    while k < len(tokens) and tokens[k] != ";":
        k += 1
    k += 1
    widths = {}
    while k < len(tokens):
        token = tokens[k]
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire", "supply0", "supply1"):
            end = tokens.index(";", k)
            words = tokens[k + 1:end]
            span = None
            if words and words[0] == "[":
                span = (int(words[1]), int(words[3]))
                words = words[5:]
            for word in words:
                if word == ",":
                    continue
                name = word[1:] if word.startswith("\\") else word
                if span:
                    widths[name] = span
                if token in ("input", "output", "inout"):
                    high, low = span if span else (None, None)
                    names = [name] if span is None else \
                        [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                    for bit in names:
                        netlist["ports"][bit] = token
            k = end + 1
            continue
        if token == "assign":
            fault("read", f"{path}: assign statements are not read by this check")
            k = tokens.index(";", k) + 1
            continue
        cell = token
        if k + 2 >= len(tokens) or tokens[k + 2] != "(":
            stop(f"{path}: cannot read the statement at '{' '.join(tokens[k:k + 4])}'")
        name = tokens[k + 1][1:] if tokens[k + 1].startswith("\\") else tokens[k + 1]
        k += 3
        pins = {}
        while tokens[k] != ")":
            if tokens[k] == ",":
                k += 1
                continue
            if tokens[k] != "." or tokens[k + 2] != "(":
                stop(f"{path}: cannot read the connections of {name}")
            pin = tokens[k + 1]
            depth = 1
            end = k + 3
            while depth:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                end += 1
            bits = expression_bits(tokens[k + 3:end - 1], widths, f"{path}: {name} pin {pin}")
            if bits:
                pins[pin] = bits
            k = end
        if tokens[k + 1] != ";":
            stop(f"{path}: no ';' after instance {name}")
        k += 2
        netlist["instances"][name] = {"cell": cell, "pins": pins}
    else:
        stop(f"{path}: module {top} has no endmodule")
    return netlist


# Give every instance pin its bit names and record the pins on each net
def connect_netlist(netlist, masters):
    nets = netlist["nets"]
    for name, instance in netlist["instances"].items():
        master = masters.get(instance["cell"])
        bit_pins = {}
        for pin, bits in instance["pins"].items():
            if len(bits) == 1 and (master is None or pin in master["pins"]):
                bit_pins[pin] = bits[0]
                continue
            if master is None:
                continue
            width = sum(1 for key in master["pins"] if key.startswith(pin + "["))
            if width != len(bits):
                fault("read", f"{name} pin {pin} has {len(bits)} bits in the netlist and {width} in its master")
                continue
            for offset, bit in enumerate(bits):
                bit_pins[f"{pin}[{width - 1 - offset}]"] = bit
        instance["bits"] = bit_pins
        for pin, net in bit_pins.items():
            if net != "const":
                nets.setdefault(net, []).append((name, pin))


def pin_direction(netlist, masters, instance_name, pin):
    master = masters.get(netlist["instances"][instance_name]["cell"])
    if master is None or pin not in master["pins"]:
        return None
    return master["pins"][pin]["direction"]


# Driver of a net: an instance output or a top input
def net_driver(netlist, masters, net):
    if netlist["ports"].get(net) == "input":
        return ("port", net)
    for instance_name, pin in netlist["nets"].get(net, []):
        direction = pin_direction(netlist, masters, instance_name, pin)
        if direction is None:
            fault("read", f"direction of {netlist['instances'][instance_name]['cell']} pin {pin} is unknown")
        elif direction == "OUTPUT":
            return (instance_name, pin)
    return None


def single_input(netlist, masters, instance_name):
    instance = netlist["instances"][instance_name]
    inputs = [pin for pin in instance["bits"] if pin_direction(netlist, masters, instance_name, pin) == "INPUT"]
    return instance["bits"][inputs[0]] if len(inputs) == 1 else None


def single_output(netlist, masters, instance_name):
    instance = netlist["instances"][instance_name]
    outputs = [pin for pin in instance["bits"] if pin_direction(netlist, masters, instance_name, pin) == "OUTPUT"]
    return instance["bits"][outputs[0]] if len(outputs) == 1 else None


# Follow a net back through buffers and inverters to the net that it copies, with its polarity
def net_source(netlist, masters, net):
    inverted = False
    stages = 0
    while True:
        driver = net_driver(netlist, masters, net)
        if driver is None or driver[0] == "port":
            return net, inverted, stages
        cell = netlist["instances"][driver[0]]["cell"]
        if not (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)):
            return net, inverted, stages
        source = single_input(netlist, masters, driver[0])
        if source is None:
            return net, inverted, stages
        if INVERTER_CELL.match(cell):
            inverted = not inverted
        net = source
        stages += 1


# Find a power-control flop in the cone behind a net, up to a few gates deep
def control_flops(netlist, masters, net, depth):
    found = set()
    frontier = [net]
    seen = set()
    for _ in range(depth):
        following = []
        for current in frontier:
            if current in seen:
                continue
            seen.add(current)
            driver = net_driver(netlist, masters, current)
            if driver is None or driver[0] == "port":
                continue
            if POWER_CONTROL_NAME.match(driver[0]):
                found.add(driver[0])
                continue
            instance = netlist["instances"][driver[0]]
            for pin, source in instance["bits"].items():
                if pin_direction(netlist, masters, driver[0], pin) == "INPUT" and source != "const":
                    following.append(source)
        frontier = following
    return found


def placed_box(component, masters, slice_size, dbu):
    if component["place"] is None:
        return None
    x, y, orient = component["place"]
    if component["master"] in masters and masters[component["master"]]["size"]:
        width, height = (round(size * dbu) for size in masters[component["master"]]["size"])
    elif slice_size and component["master"] == slice_size[0]:
        width, height = slice_size[1], slice_size[2]
    else:
        return None
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


# Supply nets that a pin joins: a pin named in a net wins over a wildcard of another net
# This is how a DEF reader connects it when it applies the wildcards first and the named pins after.
def supply_nets(design, instance_name, pin):
    named = design["named"].get((instance_name, pin), set())
    return named if named else design["wildcards"].get(pin, set())


def index_supplies(design):
    design["named"] = {}
    design["wildcards"] = {}
    for net, entry in design["special"].items():
        for component, pin in entry["connections"]:
            if component == "*":
                design["wildcards"].setdefault(pin, set()).add(net)
            elif component != "PIN":
                design["named"].setdefault((component, pin), set()).add(net)


def describe(nets):
    return " and ".join(sorted(nets)) if nets else "no supply net"


# Check the supply and place of one always-on cell
def check_always_on(kind, label, instance_name, cell, power, ground, design, masters, slice_boxes):
    master = masters.get(cell)
    if master is None:
        fault(kind, f"{label} {instance_name}: cell {cell} is in no LEF")
        return False
    good = True
    uses = {entry["use"] for entry in master["pins"].values()}
    if not {"POWER", "GROUND"} <= uses:
        fault(kind, f"{label} {instance_name}: cell {cell} has no power or no ground pin in its LEF")
        good = False
    for pin, entry in master["pins"].items():
        want = {"POWER": power, "GROUND": ground}.get(entry["use"])
        if want is None:
            continue
        nets = supply_nets(design, instance_name, pin)
        if nets != {want}:
            fault(kind, f"{label} {instance_name} pin {pin} joins {describe(nets)}, not {want}")
            good = False
    component = design["components"].get(instance_name)
    if component is None:
        fault(kind, f"{label} {instance_name} is not a component of the DEF")
        return False
    box = placed_box(component, masters, None, design["dbu"])
    if box is None:
        fault(kind, f"{label} {instance_name} is not placed in the DEF")
        return False
    for slice_name, slice_box in slice_boxes.items():
        if overlaps(box, slice_box):
            fault(kind, f"{label} {instance_name} is placed inside the outline of {slice_name}")
            good = False
    return good


def main():
    upf_path = need("UPF_FILE")
    netlist_path = need("NETLIST")
    def_path = need("DEF_FILE")
    slice_def_path = need("SLICE_DEF_FILE")
    lef_paths = need("CELL_LEFS").split()

    # Read the power intent
    say(f"reading {upf_path}")
    commands = read_upf(upf_path)
    intent = build_intent(commands)
    top_domain = check_references(intent)
    if intent["top"] is None:
        stop("UPF has no set_design_top")
    domains = ", ".join(f"{name} ({len(domain['elements'])} elements)" for name, domain in intent["domains"].items())
    say(f"{len(commands)} commands, version {intent.get('version', 'unset')}, design {intent['top']}, "
        f"domains {domains}, {len(intent['ports'])} supply ports, {len(intent['nets'])} supply nets, "
        f"{len(intent['isolations'])} isolation strategies")
    if top_domain is None:
        stop("no top domain, so the always-on supply is unknown")
    top_power, top_ground = domain_nets(intent, top_domain)

    # Find the switched domains and their strategies
    switched = []
    for name, domain in intent["domains"].items():
        power, ground = domain_nets(intent, name)
        if power and any(values == ["off"] for _, values in intent["states"].get(power, [])):
            switched.append(name)
        elif power and not any(port_net == power for port_net in intent["port_nets"].values()):
            fault("upf", f"domain {name} is on {power}, which reaches no supply port")
    say(f"switched domains: {', '.join(switched) or 'none'}")
    if not switched:
        fault("upf", "UPF has no supply that can be off, so there is nothing to isolate")
    strategies = {}
    for name, strategy in intent["isolations"].items():
        cells = [entry for entry in intent["cells"].values() if entry["strategy"] == name]
        if len(cells) != 1:
            fault("upf", f"strategy {name} has {len(cells)} use_interface_cell commands, not 1")
            continue
        strategy["lib_cells"] = cells[0]["lib_cells"]
        strategies[strategy["-domain"]] = (name, strategy)
    for name in switched:
        if name not in strategies:
            fault("upf", f"switched domain {name} has no isolation strategy")

    # Read the cells and the slice
    say(f"reading {len(lef_paths)} LEF files")
    masters = read_lefs(lef_paths)
    say(f"{len(masters)} cell masters")
    say(f"reading {slice_def_path}")
    slice_design = read_def(slice_def_path, ("PINS",))
    slice_name = slice_design["name"]
    if slice_name is None:
        stop(f"{slice_def_path}: no DESIGN statement")
    slice_pins = slice_design["pins"]
    outputs = sorted(pin for pin, entry in slice_pins.items() if entry["direction"] == "OUTPUT"
                     and entry["use"] == "SIGNAL")
    slice_supplies = {pin: entry["use"] for pin, entry in slice_pins.items() if entry["use"] in ("POWER", "GROUND")}
    masters[slice_name] = {"size": None, "pins": {pin: {"direction": entry["direction"], "use": entry["use"]}
                                                  for pin, entry in slice_pins.items()}}
    die = slice_design["die"] or (0, 0, 0, 0)
    slice_size = (slice_name, die[2] - die[0], die[3] - die[1])
    dbu = slice_design["dbu"] or 1
    supplies = ", ".join(f"{pin} ({use.lower()})" for pin, use in sorted(slice_supplies.items()))
    say(f"{slice_name}: {slice_size[1] / dbu:.3f} x {slice_size[2] / dbu:.3f} um, {len(slice_pins)} pins, "
        f"{len(outputs)} output bits, supply pins {supplies}")
    if not outputs:
        fault("read", f"{slice_def_path}: the slice has no output pins")
    if not slice_supplies:
        fault("read", f"{slice_def_path}: the slice has no supply pins")

    # Read the top
    say(f"reading {netlist_path}")
    netlist = read_netlist(netlist_path, intent["top"])
    connect_netlist(netlist, masters)
    say(f"{len(netlist['instances'])} instances, {len(netlist['nets'])} nets, {len(netlist['ports'])} port bits")
    say(f"reading {def_path}")
    design = read_def(def_path, ("COMPONENTS", "PINS", "SPECIALNETS"))
    index_supplies(design)
    special = []
    for net, entry in design["special"].items():
        wildcards = " ".join(f"(* {pin})" for component, pin in entry["connections"] if component == "*")
        named = sum(1 for component, pin in entry["connections"] if component not in ("*", "PIN"))
        special.append(f"{net} ({wildcards or 'no wildcard'}, {named} named pins)")
    say(f"{len(design['components'])} components, {len(design['pins'])} pins, special nets {', '.join(special)}")
    missing_cells = sorted({instance["cell"] for instance in netlist["instances"].values()} - set(masters))
    if missing_cells:
        fault("read", f"{len(missing_cells)} cells of the netlist are in no LEF: {' '.join(missing_cells[:5])}")

    # Check the supply ports and nets
    good = 0
    uses = {}
    for name, (where, functions) in intent["sets"].items():
        for function, net in functions.items():
            uses.setdefault(net, set()).add({"power": "POWER", "ground": "GROUND"}[function])
    for port in intent["ports"]:
        pin = design["pins"].get(port)
        net = intent["port_nets"].get(port)
        want = uses.get(net, set())
        if pin is None:
            fault("supply", f"supply port {port} of the UPF is not a pin of the DEF")
        elif pin["use"] not in ("POWER", "GROUND"):
            fault("supply", f"supply port {port} of the UPF is a DEF pin of use {pin['use']}, not power or ground")
        elif want and pin["use"] not in want:
            fault("supply", f"supply port {port} is a {pin['use'].lower()} pin of the DEF, and the UPF uses it as "
                  f"{' and '.join(sorted(use.lower() for use in want))}")
        elif pin["net"] != net:
            fault("supply", f"supply port {port} joins net {pin['net']} in the DEF and {net} in the UPF")
        else:
            good += 1
    say(f"supply ports: {good} of {len(intent['ports'])} are power or ground pins of the DEF on their nets")
    good = 0
    for net in sorted(intent["nets"]):
        entry = design["special"].get(net)
        if entry is None:
            fault("supply", f"supply net {net} of the UPF is not a special net of the DEF")
        elif entry["use"] not in ("POWER", "GROUND"):
            fault("supply", f"supply net {net} of the UPF is a special net of use {entry['use']} in the DEF")
        else:
            good += 1
    say(f"supply nets: {good} of {len(intent['nets'])} are special nets of the DEF")

    # Check the domain elements
    good = 0
    total = 0
    for name, domain in intent["domains"].items():
        for element in domain["elements"]:
            total += 1
            if element not in netlist["instances"]:
                fault("element", f"element {element} of domain {name} is not an instance of the netlist")
            elif element not in design["components"]:
                fault("element", f"element {element} of domain {name} is not a component of the DEF")
            else:
                good += 1
    say(f"domain elements: {good} of {total} are instances of the netlist")

    # Outline of every slice
    slice_boxes = {}
    for name in [element for domain in switched for element in intent["domains"][domain]["elements"]]:
        component = design["components"].get(name)
        if component and component["master"] == slice_name:
            box = placed_box(component, masters, slice_size, design["dbu"])
            if box is None:
                fault("element", f"{name} is not placed in the DEF")
            else:
                slice_boxes[name] = box
        elif component:
            fault("element", f"{name} is a {component['master']}, not a {slice_name}")
    if not slice_boxes:
        fault("element", "no slice outline was found, so no placement can be checked against it")

    # Check the clamps of each switched domain
    clamp_cells = {}
    for domain_name in switched:
        if domain_name not in strategies:
            continue
        strategy_name, strategy = strategies[domain_name]
        where = strategy["where"]
        if strategy["-applies_to"] != "outputs":
            fault("upf", f"{where}: strategy {strategy_name} applies to {strategy['-applies_to']}, and this check "
                  "reads outputs alone")
        if strategy["-location"] != "parent":
            fault("upf", f"{where}: strategy {strategy_name} puts its cells at {strategy['-location']}, and the "
                  "clamps stand in the parent")
        iso_supply = intent["sets"].get(strategy["-isolation_supply"], (None, {}))[1]
        iso_power, iso_ground = iso_supply.get("power"), iso_supply.get("ground")
        if iso_power is None:
            fault("upf", f"{where}: strategy {strategy_name} has no isolation supply set with a power net")
        elif any(values == ["off"] for _, values in intent["states"].get(iso_power, [])):
            fault("upf", f"{where}: strategy {strategy_name} powers its clamps from {iso_power}, which can be off")
        lib_cells = set(strategy.get("lib_cells", []))
        for cell in sorted(lib_cells):
            if cell not in masters:
                fault("upf", f"lib cell {cell} of strategy {strategy_name} is in no LEF")
            function = CLAMP_FUNCTIONS.get(cell.split("x")[0])
            if function is None:
                fault("upf", f"lib cell {cell} of strategy {strategy_name} is no gate that this check knows as a clamp")
            elif function != (strategy["-clamp_value"], strategy["-isolation_sense"]):
                fault("upf", f"lib cell {cell} clamps to {function[0]} with sense {function[1]}, and strategy "
                      f"{strategy_name} asks for {strategy['-clamp_value']} with sense {strategy['-isolation_sense']}")

        # Find the isolation control in the netlist
        signal = strategy["-isolation_signal"]
        control = None
        if signal in netlist["nets"]:
            control = net_source(netlist, masters, signal)[:2]
            say(f"isolation control {signal}: a net of the netlist, copied from {control[0]}"
                f"{' inverted' if control[1] else ''}")
        else:
            say(f"isolation control {signal}: not a net of the netlist, so it is taken as the one net that every "
                "clamp of the RTL copies on its other input")

        # Follow every slice output bit to its clamps
        elements = intent["domains"][domain_name]["elements"]
        checked = clean = buffered = 0
        sources = {}
        strays = []
        for element in elements:
            instance = netlist["instances"].get(element)
            if instance is None:
                continue
            index = ELEMENT_INDEX.search(element)
            for pin in outputs:
                checked += 1
                net = instance["bits"].get(pin)
                label = f"output {pin} of {element}"
                if net is None or net == "const":
                    fault("output", f"{label} is not connected in the netlist")
                    continue
                bad = False
                stages = 0
                reached = []
                pending = [(net, 0)]
                visited = set()
                while pending:
                    current, depth = pending.pop()
                    if current in visited:
                        continue
                    visited.add(current)
                    if current in netlist["ports"]:
                        fault("output", f"{label} reaches top port {current} without passing a clamp")
                        bad = True
                    loads = [entry for entry in netlist["nets"].get(current, [])
                             if pin_direction(netlist, masters, *entry) != "OUTPUT"]
                    if not loads and current not in netlist["ports"]:
                        fault("output", f"{label} drives nothing on net {current}")
                        bad = True
                    for load, load_pin in loads:
                        cell = netlist["instances"][load]["cell"]
                        if BUFFER_CELL.match(cell):
                            fault("output", f"{label} passes buffer {load} ({cell}) before its clamp, whose input "
                                  "floats while the domain is off")
                            bad = True
                            following = single_output(netlist, masters, load)
                            if following is None:
                                fault("output", f"{label} reaches buffer {load} ({cell}) with no single output")
                                bad = True
                            else:
                                pending.append((following, depth + 1))
                                stages = max(stages, depth + 1)
                            continue
                        if cell not in lib_cells:
                            fault("output", f"{label} reaches {load} ({cell}) pin {load_pin} without passing a clamp")
                            bad = True
                            continue
                        others = [other for other, value in netlist["instances"][load]["bits"].items()
                                  if other != load_pin and pin_direction(netlist, masters, load, other) == "INPUT"]
                        if len(others) != 1:
                            fault("output", f"{label} reaches {load} ({cell}) with {len(others)} other inputs")
                            bad = True
                            continue
                        source = net_source(netlist, masters, netlist["instances"][load]["bits"][others[0]])
                        reached.append((load, cell, source))
                for load, cell, source in reached:
                    match = CLAMP_NAME.match(load)
                    if not match or index is None or match.group(1) != index.group(1):
                        strays.append((label, load, cell, source, element, index.group(1) if index else "?"))
                        bad = True
                        continue
                    sources.setdefault(source[:2], []).append((load, label))
                    clamp_cells[load] = (cell, iso_power, iso_ground)
                if not reached and not bad:
                    fault("output", f"{label} reaches no clamp")
                    bad = True
                if not bad:
                    clean += 1
                    if stages:
                        buffered += 1

        # Check that every clamp takes the one control
        if control is None and sources:
            control = max(sources, key=lambda key: len(sources[key]))
        for source, entries in sources.items():
            if source != control:
                for load, label in entries:
                    fault("control", f"clamp {load} on {label} takes its control from net {source[0]}"
                          f"{' inverted' if source[1] else ''}, not from {signal} ({control[0]}"
                          f"{' inverted' if control[1] else ''})")
        for label, load, cell, source, element, number in strays:
            takes = "takes" if source[:2] == control else "does not take"
            fault("output", f"{label} reaches {load} ({cell}), a gate of the clamp type that {takes} the clamp "
                  f"control, but not a clamp of the RTL for {element} (g_clamp[{number}])")
        if control is not None:
            flops = control_flops(netlist, masters, control[0], 4)
            if flops:
                say(f"isolation control {signal}: net {control[0]}{' inverted' if control[1] else ''}, "
                    f"at most 4 gates behind {' '.join(sorted(flops))}")
            else:
                fault("control", f"isolation control {signal} (net {control[0]}) is not driven from a power-control "
                      "flop within 4 gates")
        else:
            fault("control", f"no clamp found, so isolation control {signal} cannot be found in the netlist")
        say(f"slice outputs: {checked} bits of {len(elements)} slices, {clean} reach the top only through their "
            f"clamps ({buffered} of them through buffers first), {checked - clean} do not")

    # Count the RTL's clamps in the netlist
    named = [name for name in netlist["instances"] if CLAMP_NAME.match(name)]
    expected = sum(len(outputs) for domain in switched for element in intent["domains"][domain]["elements"])
    say(f"clamps of the RTL in the netlist: {len(named)} of {expected}")

    # Check the supply and place of the clamps and the power control
    good = 0
    cells = {}
    for name, (cell, power, ground) in sorted(clamp_cells.items()):
        cells[cell] = cells.get(cell, 0) + 1
        if check_always_on("clamp", "clamp", name, cell, power, ground, design, masters, slice_boxes):
            good += 1
    types = ", ".join(f"{cell} {count}" for cell, count in sorted(cells.items()))
    rails = " and ".join(sorted({entry[1] or "no net" for entry in clamp_cells.values()}))
    say(f"clamps: {len(clamp_cells)} on slice outputs ({types}), {good} on {rails} and outside every slice")
    for label, pattern, kind in (("power-control flop", POWER_CONTROL_NAME, "power"),
                                 ("slice clock gate", CLOCK_GATE_NAME, "gate")):
        found = [name for name, instance in netlist["instances"].items() if pattern.match(name)
                 and any(entry["use"] == "CLOCK" for entry in masters.get(instance["cell"], {"pins": {}})["pins"].values())]
        if not found:
            fault(kind, f"no {label} found by its RTL name ({pattern.pattern})")
        good = sum(1 for name in sorted(found) if check_always_on(kind, label, name, netlist["instances"][name]["cell"],
                                                                  top_power, top_ground, design, masters, slice_boxes))
        say(f"{label}s: {len(found)}, {good} on {top_power} and outside every slice")

    # Check the supply pins of the slices
    good = 0
    total = 0
    for domain_name in switched:
        power, ground = domain_nets(intent, domain_name)
        for element in intent["domains"][domain_name]["elements"]:
            for pin, use in sorted(slice_supplies.items()):
                total += 1
                want = power if use == "POWER" else ground
                nets = supply_nets(design, element, pin)
                if nets != {want}:
                    fault("slice", f"{element} pin {pin} joins {describe(nets)}, not {want}")
                else:
                    good += 1
    say(f"slice supply pins: {good} of {total} on their domain's supplies")

    if faults:
        say(f"FAIL, {len(faults)} faults")
        sys.exit(1)
    say("PASS")


main()
