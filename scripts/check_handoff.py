# Hand-off readback check

import csv
import hashlib
import os
import re
import struct
import sys
import time

LEVELS = ("hiz_top", "hiz_slice")
TOP = "hiz_top"
SLICE = "hiz_slice"
CORNERS = ("slow", "typical", "fast")
MODES = ("func_on", "func_off", "scan_shift")
MANIFEST = "MANIFEST"
MANIFEST_HEADER = ["file", "bytes", "sha256", "source", "commit"]
FAULTS_SHOWN = 10

faults = 0


def say(text):
    print(f"handoff: {text}", flush=True)


def fault(text):
    global faults
    faults += 1
    print(f"FAULT: {text}", flush=True)


def report(kind, items, shown=FAULTS_SHOWN):
    """Print the first few faults of one kind and a count of the rest."""
    for item in items[:shown]:
        fault(f"{kind}: {item}")
    if len(items) > shown:
        fault(f"{kind}: {len(items) - shown} more")


def expected_files():
    files = [f"{TOP}.upf"]
    for level in LEVELS:
        files += [f"{level}.gds", f"{level}.v", f"{level}.lef"]
        files += [f"{level}_{corner}.lib" for corner in CORNERS]
        files += [f"{level}_{corner}.spef" for corner in CORNERS]
        files += [f"{level}_{mode}.sdc" for mode in MODES]
    return files


def bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Verilog netlist

VERILOG_TOKEN = re.compile(
    r"\\(\S+)"                       # escaped identifier, ends at white space
    r"|([A-Za-z_][A-Za-z0-9_$]*)"    # identifier
    r"|(\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"  # number
    r"|([()\[\]{}:;,.=#])"           # punctuation
    r"|(\S)")                        # anything else is unparsed


class Netlist:
    def __init__(self, level):
        self.level = level
        self.ports = {}        # bit name: direction
        self.buses = {}        # declared name: (msb, lsb)
        self.nets = set()
        self.instances = {}    # instance: set of pins


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in VERILOG_TOKEN.finditer(text):
        escaped, name, number, punct, other = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif number is not None:
            yield ("num", number)
        elif punct is not None:
            yield ("p", punct)
        else:
            yield ("bad", other)


def number_width(text):
    match = re.match(r"(\d+)\s*'", text)
    return int(match.group(1)) if match else 32


def read_netlist(path, level):
    started = time.time()
    with open(path) as source:
        tokens = list(verilog_tokens(source.read()))
    netlist = Netlist(level)
    problems = []
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("eof", "")

    def take(kind=None, value=None):
        nonlocal position
        token = peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise SyntaxError(f"expected {value or kind}, found '{token[1]}' at token {position}")
        position += 1
        return token[1]

    def range_select():
        take("p", "[")
        msb = int(take("num"))
        lsb = msb
        if peek()[1] == ":":
            take("p", ":")
            lsb = int(take("num"))
        take("p", "]")
        return msb, lsb

    def expression():
        """Read a connection expression; return its width and the nets that it names."""
        token = peek()
        if token[1] == "{":
            take("p", "{")
            width = 0
            names = []
            while True:
                part_width, part_names = expression()
                width += part_width
                names += part_names
                if peek()[1] == ",":
                    take("p", ",")
                    continue
                take("p", "}")
                return width, names
        if token[0] == "num":
            take()
            return number_width(token[1]), []
        if token[0] == "id":
            name = take()
            if peek()[1] == "[":
                msb, lsb = range_select()
                return abs(msb - lsb) + 1, bits(name, msb, lsb) if msb != lsb else [f"{name}[{msb}]"]
            if name in netlist.buses:
                msb, lsb = netlist.buses[name]
                return abs(msb - lsb) + 1, bits(name, msb, lsb)
            return 1, [name]
        raise SyntaxError(f"unexpected '{token[1]}' in a connection at token {position}")

    try:
        while peek()[0] != "eof":
            if peek() != ("id", "module"):
                raise SyntaxError(f"expected module, found '{peek()[1]}'")
            take()
            module = take("id")
            if module != level:
                say(f"{os.path.basename(path)}: skipping module {module}")
                while peek() != ("id", "endmodule"):
                    if peek()[0] == "eof":
                        raise SyntaxError(f"module {module} has no endmodule")
                    position += 1
                take()
                continue
            header = []
            if peek()[1] == "(":
                take("p", "(")
                while peek()[1] != ")":
                    token = take()
                    if token != ",":
                        header.append(token)
                take("p", ")")
            take("p", ";")
            while peek() != ("id", "endmodule"):
                keyword = peek()
                if keyword[0] != "id":
                    raise SyntaxError(f"unparsed '{keyword[1]}' at token {position}")
                word = keyword[1]
                if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                    take()
                    msb_lsb = range_select() if peek()[1] == "[" else None
                    while True:
                        name = take("id")
                        if msb_lsb:
                            netlist.buses[name] = msb_lsb
                            names = bits(name, *msb_lsb)
                        else:
                            names = [name]
                        netlist.nets.update(names)
                        if word in ("input", "output", "inout"):
                            for bit in names:
                                netlist.ports[bit] = word
                        if peek()[1] == ",":
                            take("p", ",")
                            continue
                        take("p", ";")
                        break
                elif word == "assign":
                    take()
                    _, left = expression()
                    take("p", "=")
                    _, right = expression()
                    take("p", ";")
                    netlist.nets.update(left + right)
                else:
                    cell = take("id")
                    if peek()[1] == "#":
                        raise SyntaxError(f"parameters on {cell} at token {position}")
                    instance = take("id")
                    take("p", "(")
                    pins = set()
                    while peek()[1] != ")":
                        take("p", ".")
                        pin = take("id")
                        take("p", "(")
                        width = 0
                        if peek()[1] != ")":
                            width, names = expression()
                            netlist.nets.update(names)
                        take("p", ")")
                        pins.add(pin)
                        if width > 1:
                            pins.update(bits(pin, width - 1, 0))
                        if peek()[1] == ",":
                            take("p", ",")
                    take("p", ")")
                    take("p", ";")
                    netlist.instances[instance] = pins
            take()
            for name in header:
                if name not in netlist.buses and name not in netlist.ports:
                    problems.append(f"header port {name} has no direction")
    except SyntaxError as error:
        problems.append(str(error))
    bad = [token[1] for token in tokens if token[0] == "bad"]
    if bad:
        problems.append(f"{len(bad)} characters that are not Verilog, first '{bad[0]}'")
    if not netlist.ports:
        problems.append(f"no module {level} with ports")
    report(f"{os.path.basename(path)} unparsed", problems)
    say(f"{os.path.basename(path)}: module {level}, {len(netlist.ports)} port bits, {len(netlist.nets)} nets, "
        f"{len(netlist.instances)} instances, read in {time.time() - started:.1f} s")
    return netlist


# LEF abstract

def read_lef(path, level):
    pins = {}
    supplies = []
    macros = []
    problems = []
    with open(path) as source:
        lines = source.read().split("\n")
    current = None
    inside = None
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) >= 2:
            inside = words[1]
            macros.append(inside)
        elif inside == level and words[0] == "PIN" and len(words) >= 2:
            current = {"name": words[1], "direction": None, "use": "SIGNAL", "ports": 0}
        elif current and words[0] == "DIRECTION" and len(words) >= 2:
            current["direction"] = words[1].lower()
        elif current and words[0] == "USE" and len(words) >= 2:
            current["use"] = words[1]
        elif current and words[0] == "PORT":
            current["ports"] += 1
        elif current and words[0] == "END" and len(words) >= 2 and words[1] == current["name"]:
            if current["ports"] == 0:
                problems.append(f"pin {current['name']} has no port shapes (line {number})")
            if current["use"] in ("POWER", "GROUND"):
                supplies.append(current["name"])
            else:
                if current["name"] in pins:
                    problems.append(f"pin {current['name']} is defined twice (line {number})")
                pins[current["name"]] = current["direction"]
            current = None
        elif inside and words[0] == "END" and len(words) >= 2 and words[1] == inside:
            inside = None
    if current:
        problems.append(f"pin {current['name']} has no END")
    if level not in macros:
        problems.append(f"no MACRO {level}, found {', '.join(macros) or 'none'}")
    report(f"{os.path.basename(path)} unparsed", problems)
    say(f"{os.path.basename(path)}: macro {level}, {len(pins)} signal pins, supply pins {' '.join(sorted(supplies))}")
    return pins


# Liberty timing view

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_groups(text):
    """Parse Liberty into nested (name, args, attributes, children) groups."""
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body():
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position >= len(tokens):
                raise SyntaxError(f"{name} is cut off")
            if tokens[position] == ":":
                # A value ends at its semicolon, or where a missing one lets the next attribute begin.
                position += 1
                parts = []
                while position < len(tokens) and tokens[position] not in (";", "}") and \
                        not (tokens[position + 1:position + 2] == [":"] and parts):
                    parts.append(value(tokens[position]))
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[name] = " ".join(parts)
            elif tokens[position] == "(":
                position += 1
                args = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(value(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child_attributes, grandchildren = group_body()
                    if position >= len(tokens):
                        raise SyntaxError(f"group {name} ({', '.join(args)}) has no closing brace")
                    position += 1
                    children.append((name, args, child_attributes, grandchildren))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    children.append((name, args, None, []))
            else:
                raise SyntaxError(f"unexpected '{tokens[position]}' after {name}")
        return attributes, children

    attributes, children = group_body()
    if position != len(tokens):
        raise SyntaxError("stray closing brace")
    return children


def expand_liberty_name(name):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if match:
        return bits(match.group(1), int(match.group(2)), int(match.group(3)))
    return [name]


def read_liberty(path, level):
    problems = []
    pins = {}
    summary = {}
    try:
        with open(path) as source:
            groups = liberty_groups(source.read())
    except (SyntaxError, IndexError) as error:
        report(f"{os.path.basename(path)} unparsed", [str(error)])
        return pins, summary
    libraries = [group for group in groups if group[0] == "library"]
    if len(libraries) != 1:
        problems.append(f"{len(libraries)} library groups")
        report(f"{os.path.basename(path)} unparsed", problems)
        return pins, summary
    _, library_args, library_attributes, library_children = libraries[0]
    summary["library"] = library_args[0] if library_args else ""
    for key in ("nom_voltage", "nom_temperature"):
        try:
            summary[key] = float(library_attributes.get(key, "nan"))
        except ValueError:
            summary[key] = float("nan")
    types = {}
    for name, args, attributes, _ in library_children:
        if name == "type" and args and attributes is not None:
            try:
                types[args[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            except (KeyError, ValueError):
                problems.append(f"type {args[0]} has no bit range")
    cells = [child for child in library_children if child[0] == "cell" and child[1] and child[1][0] == level]
    if len(cells) != 1:
        problems.append(f"{len(cells)} cells named {level}")
        report(f"{os.path.basename(path)} unparsed", problems)
        return pins, summary
    delays = []

    def collect_delays(children):
        for name, args, attributes, grandchildren in children:
            if name in ("cell_rise", "cell_fall"):
                for values_name, values_args, _, _ in grandchildren:
                    if values_name == "values":
                        for row in values_args:
                            delays.extend(float(item) for item in row.split(",") if item.strip())
            collect_delays(grandchildren)

    def add_pin(names, attributes, default_direction=None):
        direction = (attributes or {}).get("direction", default_direction)
        for name in names:
            for bit in expand_liberty_name(re.sub(r"\\(.)", r"\1", name)):
                if bit in pins:
                    problems.append(f"pin {bit} is defined twice")
                pins[bit] = direction

    for name, args, attributes, children in cells[0][3]:
        if name == "pin":
            add_pin(args, attributes)
            collect_delays(children)
        elif name == "bus":
            bus_attributes = attributes or {}
            inner = [child for child in children if child[0] == "pin"]
            if inner:
                for _, pin_args, pin_attributes, pin_children in inner:
                    add_pin(pin_args, pin_attributes, bus_attributes.get("direction"))
                    collect_delays(pin_children)
            else:
                bus_type = bus_attributes.get("bus_type")
                if bus_type not in types:
                    problems.append(f"bus {args[0]} has no pins and no known bus_type")
                    continue
                add_pin(bits(args[0], *types[bus_type]), bus_attributes)
            collect_delays([child for child in children if child[0] != "pin"])
    summary["mean_delay"] = sum(delays) / len(delays) if delays else float("nan")
    summary["delay_values"] = len(delays)
    report(f"{os.path.basename(path)} unparsed", problems)
    say(f"{os.path.basename(path)}: library {summary['library']}, {len(pins)} signal pins, "
        f"{summary['nom_voltage']:.2f} V, {summary['nom_temperature']:.0f} C, "
        f"mean delay {summary['mean_delay']:.1f} over {len(delays)} table values")
    return pins, summary


# Parasitics

def spef_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path, level, netlist):
    problems = []
    header = {}
    name_map = {}
    missing_nets = []
    unknown_names = []
    nets = 0
    section = "HEADER"
    known = netlist.nets | set(netlist.ports)
    instances = netlist.instances

    def resolve(word):
        return name_map.get(word) if word.startswith("*") else spef_unescape(word)

    with open(path) as source:
        for number, line in enumerate(source, 1):
            if section == "NETS":
                if line.startswith("*D_NET") or line.startswith("*R_NET"):
                    words = line.split()
                    nets += 1
                    net = resolve(words[1]) if len(words) > 1 else None
                    if net is None:
                        problems.append(f"line {number}: {line.strip()} names no mapped net")
                    elif net not in known:
                        missing_nets.append(f"{net} (line {number})")
                continue
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword in ("*D_NET", "*R_NET"):
                section = "NETS"
                nets += 1
                net = resolve(words[1]) if len(words) > 1 else None
                if net is None:
                    problems.append(f"line {number}: {line.strip()} names no mapped net")
                elif net not in known:
                    missing_nets.append(f"{net} (line {number})")
            elif keyword in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                section = keyword[1:]
            elif section == "HEADER" and keyword.startswith("*"):
                header[keyword[1:]] = " ".join(words[1:]).strip('"')
            elif section == "NAME_MAP":
                if len(words) != 2 or not re.fullmatch(r"\*\d+", keyword):
                    problems.append(f"line {number} in *NAME_MAP is not an index and a name")
                    continue
                name = spef_unescape(words[1])
                name_map[keyword] = name
                if name not in known and name not in instances:
                    unknown_names.append(f"{name} ({keyword}, line {number})")
            elif section == "PORTS":
                port = resolve(keyword)
                if port not in netlist.ports:
                    unknown_names.append(f"port {port or keyword} (line {number})")
    name = os.path.basename(path)
    if header.get("DESIGN") != level:
        problems.append(f"*DESIGN is {header.get('DESIGN')!r}")
    if header.get("BUS_DELIMITER", "[]").replace(" ", "") != "[]":
        problems.append(f"*BUS_DELIMITER is {header.get('BUS_DELIMITER')!r}, which the check doesn't read")
    if nets == 0:
        problems.append("no *D_NET")
    report(f"{name} unparsed", problems)
    report(f"{name} net not in the netlist", missing_nets)
    report(f"{name} name not in the netlist", unknown_names)
    say(f"{name}: {len(name_map)} names, {nets} nets, {len(missing_nets)} nets and {len(unknown_names)} names "
        f"not in the netlist")


# Constraints

SDC_COMMAND = re.compile(r"\[\s*(get_ports|get_pins|get_cells|get_nets)\b")
SDC_OPTIONS_WITH_VALUE = {"-filter", "-of_objects", "-hsc"}
SDC_FLAGS = {"-hierarchical", "-hier", "-quiet", "-nocase", "-regexp", "-leaf"}


def group_end(text, start, opener, closer):
    """Index of the closer that matches the opener at start, skipping escaped characters, or len(text)."""
    depth = 0
    position = start
    while position < len(text):
        if text[position] == "\\":
            position += 2
            continue
        if text[position] == opener:
            depth += 1
        elif text[position] == closer:
            depth -= 1
            if depth == 0:
                break
        position += 1
    return position


def tcl_words(text):
    """Split a Tcl command's arguments into words; braces keep their contents whole."""
    words = []
    position = 0
    while position < len(text):
        character = text[position]
        if character.isspace():
            position += 1
        elif character == "{":
            end = group_end(text, position, "{", "}")
            words.append(("brace", text[position + 1:end]))
            position = end + 1
        elif character == "[":
            end = group_end(text, position, "[", "]")
            words.append(("command", text[position:end + 1]))
            position = end + 1
        elif character == '"':
            end = position + 1
            while end < len(text) and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            words.append(("quote", text[position + 1:end]))
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 2 if text[end] == "\\" else 1
            words.append(("bare", text[position:end]))
            position = end
    return words


def command_end(text, start):
    """Index of the bracket that closes the command opened at start."""
    depth = 0
    position = start
    in_brace = 0
    while position < len(text):
        character = text[position]
        if character == "\\":
            position += 2
            continue
        if character == "{":
            in_brace += 1
        elif character == "}":
            in_brace -= 1
        elif not in_brace and character == "[":
            depth += 1
        elif not in_brace and character == "]":
            depth -= 1
            if depth == 0:
                return position
        position += 1
    return -1


def glob_regex(pattern, nocase=False):
    parts = []
    for character in pattern:
        if character == "*":
            parts.append(".*")
        elif character == "?":
            parts.append(".")
        else:
            parts.append(re.escape(character))
    return re.compile("".join(parts), re.I if nocase else 0)


def tcl_unescape(word):
    return re.sub(r"\\(.)", r"\1", word)


class NameIndex:
    """Names of one kind of object, matched the way the timer matches SDC patterns."""

    def __init__(self, names):
        self.names = set(names)
        self.listed = None

    def matches(self, pattern, regexp=False, nocase=False):
        if not regexp and not nocase and "*" not in pattern and "?" not in pattern:
            return pattern in self.names
        if self.listed is None:
            self.listed = sorted(self.names)
        expression = re.compile(pattern, re.I if nocase else 0) if regexp else glob_regex(pattern, nocase)
        return any(expression.fullmatch(name) for name in self.listed)


class PinIndex:
    def __init__(self, netlist):
        self.instances = NameIndex(netlist.instances)
        self.pins = netlist.instances

    def matches(self, pattern, regexp=False, nocase=False):
        if "/" not in pattern:
            return False
        instance_pattern, pin_pattern = pattern.rsplit("/", 1)
        if not regexp and not nocase and not any(mark in instance_pattern for mark in "*?"):
            candidates = [instance_pattern] if instance_pattern in self.pins else []
        else:
            expression = re.compile(instance_pattern) if regexp else glob_regex(instance_pattern, nocase)
            candidates = [name for name in self.instances.names if expression.fullmatch(name)]
        pin_index = None
        for instance in candidates:
            pins = self.pins[instance]
            if not regexp and not any(mark in pin_pattern for mark in "*?"):
                if pin_pattern in pins:
                    return True
                continue
            pin_index = NameIndex(pins)
            if pin_index.matches(pin_pattern, regexp, nocase):
                return True
        return False


def check_sdc(path, level, netlist):
    name = os.path.basename(path)
    with open(path) as source:
        text = source.read()
    text = text.replace("\\\n", " ")
    lines = text.split("\n")
    indexes = {
        "get_ports": NameIndex(list(netlist.ports) + [port.rsplit("[", 1)[0] for port in netlist.ports
                                                      if port.rsplit("[", 1)[0] in netlist.buses]),
        "get_cells": NameIndex(netlist.instances),
        "get_nets": NameIndex(netlist.nets | set(netlist.buses)),
        "get_pins": PinIndex(netlist),
    }
    counts = {kind: 0 for kind in indexes}
    unmatched = []
    unread = []
    commands = 0
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        if line.strip():
            commands += 1
        for match in SDC_COMMAND.finditer(line):
            end = command_end(line, match.start())
            if end < 0:
                unread.append(f"line {number}: {match.group(1)} has no closing bracket")
                continue
            kind = match.group(1)
            words = tcl_words(line[match.end():end])
            regexp = any(word == ("bare", "-regexp") for word in words)
            nocase = any(word == ("bare", "-nocase") for word in words)
            patterns = []
            skip_next = False
            indirect = False
            for word_kind, word in words:
                if skip_next:
                    skip_next = False
                    continue
                if word_kind == "bare" and word in SDC_OPTIONS_WITH_VALUE:
                    skip_next = True
                    indirect |= word == "-of_objects"
                    continue
                if word_kind == "bare" and word in SDC_FLAGS:
                    continue
                if word_kind == "bare" and word.startswith("-"):
                    unread.append(f"line {number}: {kind} option {word} is not known to the check")
                    continue
                if word_kind == "command" or (word_kind in ("bare", "quote") and "$" in word):
                    unread.append(f"line {number}: {kind} pattern {word} needs the Tcl interpreter")
                    indirect = True
                    continue
                items = word.split() if word_kind == "brace" else [word]
                patterns += [tcl_unescape(item) for item in items]
            if not patterns and not indirect:
                unread.append(f"line {number}: {kind} without a pattern")
            for pattern in patterns:
                counts[kind] += 1
                if not indexes[kind].matches(pattern, regexp, nocase):
                    unmatched.append(f"line {number}: {kind} {pattern} matches nothing in the {level} netlist")
    if commands == 0:
        unread.append("no commands")
    report(f"{name} unparsed", unread)
    report(f"{name} object", unmatched)
    say(f"{name}: {commands} commands, " + ", ".join(f"{count} {kind}" for kind, count in counts.items()) +
        f" patterns, {len(unmatched)} match nothing")


# Layout

GDS_ELEMENTS = {0x0800, 0x0900, 0x0A00, 0x0B00, 0x0C00, 0x1500, 0x2D00}


def read_gds(path):
    """Return {structure: (element count, {referenced structure: count})}."""
    with open(path, "rb") as source:
        data = source.read()
    structures = {}
    current = None
    elements = 0
    references = {}
    position = 0
    unpack = struct.unpack_from
    end = len(data)
    while position + 4 <= end:
        length, record = unpack(">HH", data, position)
        if length < 4:
            if record == 0 and length == 0:
                break
            raise ValueError(f"record of {length} bytes at byte {position}")
        if record == 0x0606:
            current = data[position + 4:position + length].rstrip(b"\0").decode()
            elements = 0
            references = {}
        elif record == 0x0700:
            structures[current] = (elements, references)
            current = None
        elif record in GDS_ELEMENTS:
            elements += 1
        elif record == 0x1206:
            name = data[position + 4:position + length].rstrip(b"\0").decode()
            references[name] = references.get(name, 0) + 1
        elif record == 0x0400:
            break
        position += length
    return structures


def top_structures(structures):
    referenced = {name for _, references in structures.values() for name in references}
    return sorted(set(structures) - referenced)


def check_gds(folder):
    layouts = {}
    for level in LEVELS:
        path = os.path.join(folder, f"{level}.gds")
        started = time.time()
        try:
            layouts[level] = read_gds(path)
        except (OSError, ValueError, UnicodeDecodeError) as error:
            fault(f"{level}.gds unparsed: {error}")
            return
        tops = top_structures(layouts[level])
        empty = sorted(name for name, (elements, references) in layouts[level].items()
                       if elements == 0)
        say(f"{level}.gds: {len(layouts[level])} structures, top {' '.join(tops)}, "
            f"read in {time.time() - started:.1f} s")
        if tops != [level]:
            fault(f"{level}.gds layout: its top structure is {' '.join(tops) or 'missing'}, not {level}")
        report(f"{level}.gds layout: empty structure", empty)
    top_layout = layouts[TOP]
    slice_layout = layouts[SLICE]
    uses = top_layout.get(TOP, (0, {}))[1].get(SLICE, 0)
    if SLICE not in top_layout or uses == 0:
        fault(f"{TOP}.gds layout: no {SLICE} slice cell placed in {TOP}")
        return
    merged = top_layout[SLICE]
    alone = slice_layout.get(SLICE, (0, {}))
    say(f"{TOP}.gds: {uses} placements of {SLICE}, {merged[0]} elements in its slice cell, "
        f"{alone[0]} in {SLICE}.gds")
    if merged != alone:
        fault(f"{TOP}.gds layout: the {SLICE} slice cell ({merged[0]} elements, {len(merged[1])} cells placed) "
              f"differs from {SLICE}.gds ({alone[0]} elements, {len(alone[1])} cells placed)")


# Manifest

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(folder):
    path = os.path.join(folder, MANIFEST)
    expected = expected_files()
    if not os.path.isfile(path):
        fault(f"{MANIFEST} manifest: the file is missing")
        return
    with open(path, newline="") as source:
        rows = [row for row in csv.reader(source) if row and not row[0].startswith("#")]
    if not rows or rows[0] != MANIFEST_HEADER:
        fault(f"{MANIFEST} manifest: the header is not {','.join(MANIFEST_HEADER)}")
        return
    listed = {}
    commits = set()
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(MANIFEST_HEADER):
            fault(f"{MANIFEST} manifest: row {number} has {len(row)} fields")
            continue
        entry = dict(zip(MANIFEST_HEADER, row))
        if entry["file"] in listed:
            fault(f"{MANIFEST} manifest: {entry['file']} is listed twice")
        listed[entry["file"]] = entry
        commits.add(entry["commit"])
        if not re.fullmatch(r"[0-9a-f]{40}(-dirty)?", entry["commit"]):
            fault(f"{MANIFEST} manifest: {entry['file']} names no commit ({entry['commit']!r})")
    for file_name, entry in listed.items():
        file_path = os.path.join(folder, file_name)
        if os.path.basename(file_name) != file_name or not os.path.isfile(file_path):
            fault(f"{MANIFEST} manifest: listed file {file_name} is missing")
            continue
        size = os.path.getsize(file_path)
        if str(size) != entry["bytes"]:
            fault(f"{MANIFEST} manifest: {file_name} has {size} bytes, the manifest says {entry['bytes']}")
        digest = sha256(file_path)
        if digest != entry["sha256"]:
            fault(f"{MANIFEST} manifest: {file_name} sha256 {digest[:16]} differs from the manifest's "
                  f"{entry['sha256'][:16]}")
    for file_name in expected:
        if file_name not in listed:
            fault(f"{MANIFEST} manifest: expected file {file_name} is not listed")
    for file_name in sorted(set(listed) - set(expected)):
        fault(f"{MANIFEST} manifest: {file_name} is not a hand-off view")
    for file_name in sorted(set(os.listdir(folder)) - set(listed) - {MANIFEST}):
        fault(f"{MANIFEST} manifest: {file_name} is in the folder but not listed")
    if len(commits) > 1:
        fault(f"{MANIFEST} manifest: the files come from {len(commits)} commits")
    say(f"{MANIFEST}: {len(listed)} files listed, commit {' '.join(sorted(commits))}")


# Pins of a level in its netlist, abstract and timing views

def compare_pins(level, netlist, lef_pins, liberty_views):
    views = [("netlist", f"{level}.v", netlist.ports), ("LEF", f"{level}.lef", lef_pins)]
    views += [("Liberty", file_name, pins) for file_name, pins in liberty_views]
    names = set()
    for _, _, pins in views:
        names |= set(pins)
    for kind, file_name, pins in views:
        missing = sorted(names - set(pins))
        if missing:
            report(f"{level} pin missing from {kind} {file_name}",
                   [f"{pin} (in {', '.join(other for _, other, others in views if pin in others)})"
                    for pin in missing])
    reference = netlist.ports
    for kind, file_name, pins in views[1:]:
        differ = [f"{pin} is {pins[pin]} in {file_name}, {reference[pin]} in the netlist"
                  for pin in sorted(set(pins) & set(reference)) if pins[pin] != reference[pin]]
        report(f"{level} pin direction", differ)
    say(f"{level}: {len(names)} pin bits over the netlist, LEF and {len(liberty_views)} Liberty views")


def check_corners(level, summaries):
    """The slow view must be the slowest and the fast view the fastest."""
    order = [summaries[corner] for corner in CORNERS]
    if not all(summary.get("delay_values") for summary in order):
        fault(f"{level} Liberty corner: a view has no delay tables to compare")
        return
    voltages = [summary["nom_voltage"] for summary in order]
    delays = [summary["mean_delay"] for summary in order]
    for corner, summary in zip(CORNERS, order):
        if summary["library"] != f"{level}_{corner}":
            fault(f"{level}_{corner}.lib corner: its library is named {summary['library']}")
    if not voltages[0] < voltages[1] < voltages[2]:
        fault(f"{level} Liberty corner: nominal voltages slow, typical, fast are "
              f"{', '.join(f'{voltage:.2f}' for voltage in voltages)} V, not rising")
    if not delays[0] > delays[1] > delays[2]:
        fault(f"{level} Liberty corner: mean delays slow, typical, fast are "
              f"{', '.join(f'{delay:.1f}' for delay in delays)}, not falling")


def main():
    if len(sys.argv) != 2:
        print("usage: check_handoff.py FOLDER")
        return 2
    folder = sys.argv[1]
    started = time.time()
    say(f"checking {folder}")
    if not os.path.isdir(folder):
        fault(f"{folder} is not a folder")
        say("FAIL, 1 fault")
        return 1
    missing = [name for name in expected_files() if not os.path.isfile(os.path.join(folder, name))]
    report("expected file absent", missing, shown=len(missing))

    check_manifest(folder)
    if not missing:
        check_gds(folder)
    for level in LEVELS:
        if any(name.startswith(level) for name in missing):
            say(f"{level}: views are missing, pins and names not compared")
            continue
        netlist = read_netlist(os.path.join(folder, f"{level}.v"), level)
        lef_pins = read_lef(os.path.join(folder, f"{level}.lef"), level)
        liberty_views = []
        summaries = {}
        for corner in CORNERS:
            file_name = f"{level}_{corner}.lib"
            pins, summary = read_liberty(os.path.join(folder, file_name), level)
            liberty_views.append((file_name, pins))
            summaries[corner] = summary
        compare_pins(level, netlist, lef_pins, liberty_views)
        check_corners(level, summaries)
        for mode in MODES:
            check_sdc(os.path.join(folder, f"{level}_{mode}.sdc"), level, netlist)
        for corner in CORNERS:
            read_spef(os.path.join(folder, f"{level}_{corner}.spef"), level, netlist)

    elapsed = time.time() - started
    if faults:
        say(f"FAIL, {faults} fault(s), {elapsed:.0f} s")
        return 1
    say(f"PASS, {len(expected_files())} views and the manifest agree, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
