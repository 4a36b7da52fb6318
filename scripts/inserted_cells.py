#!/usr/bin/env python3
# Cells inserted by the layout flow

import argparse
import collections
import os
import re
import sys

# Classes by instance name
# Each name pattern is the one that the step gives its cells. A name that no pattern matches stops the census.
CLASSES = [
    ("hold repair", r"hold\d+"),
    ("setup repair, buffer", r"rebuffer\d+"),
    ("setup repair, rebuilt logic", r"remap\d+"),
    ("electrical repair (slew, load, fanout)", r"load_slew\d+"),
    ("electrical repair (wire length)", r"max_length\d+"),
    ("port buffer, input", r"input\d+"),
    ("port buffer, output", r"output\d+"),
    ("port buffer, by name", r".+_buffer\d*"),
    ("clock tree", r"clkbuf_.+"),
    ("clock tree, macro leaf", r"(level1|bank)_clock_buffer_\d+"),
    ("clock tree, port gate feed", r"port_clock_buffer_\d+_\d+"),
    ("clock tree, gate copy", r"clone_\d+_.+"),
    ("clock gate enable buffer", r"clkgate_enable\d+"),
    ("scan output buffer", r"scan_out_buffer_\d+"),
    ("ECO", r"eco_.+"),
]
PHYSICAL = [("tap", r"TAPCELL_.+"), ("fill and decap", r"(FILLER|DECAP).+")]
TIE = ("tie cell", r"TIE(HI|LO)x\d+_.+")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
FAULTS = []
CLASS_LABELS = {label for label, _ in CLASSES} | {TIE[0], "placement repair, buffer"}


def fault(text):
    print(f"FAULT: {text}")
    FAULTS.append(text)


# Read pin directions and classes from the LEF files
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": "", "pins": {}}
                elif macro and words[0] == "CLASS" and pin is None:
                    masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    masters[macro]["pins"][pin] = words[1].rstrip(";").upper()
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return masters


TOKEN = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[A-Za-z_][\w$]*(?:\[\d+\])?|[.(){},\[\]:;=]|\S")


def identifier(token):
    return token[1:] if token.startswith("\\") else token


# Read a netlist: instances with their pin nets, ports with their directions
def read_netlist(path, connections=True):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    ports = {}
    aliases = []
    for statement in re.split(r";\s*\n", text):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ("module", "endmodule", "wire"):
            continue
        if head in ("input", "output", "inout"):
            rest = [t for t in tokens[1:] if t not in (",",)]
            width = None
            if len(rest) > 4 and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                name = identifier(name)
                if width:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
            continue
        if head == "assign":
            left, right = identifier(tokens[1]), identifier(tokens[3])
            aliases.append((left, right))
            continue
        if len(tokens) < 3 or tokens[2] != "(":
            raise ValueError(f"{path}: unparsed statement '{statement.strip()[:80]}'")
        master, name = tokens[0], identifier(tokens[1])
        pins = {}
        if connections:
            position = 3
            while position < len(tokens):
                if tokens[position] != ".":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                nets = []
                depth = 0
                while position < len(tokens):
                    token = tokens[position]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    elif token not in ("{", "}", ","):
                        nets.append(identifier(token))
                    position += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                position += 1
        instances[name] = (master, pins)
    return instances, ports, aliases


def instance_names(path):
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    with open(path) as netlist:
        for match in pattern.finditer(netlist.read()):
            if match.group(1) not in ("module", "input", "output", "wire", "assign"):
                names.add(identifier(match.group(2)))
    return names


# Read the components of a DEF
def read_def(path):
    components = {}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
    if not inside:
        raise ValueError(f"{path}: no COMPONENTS section")
    return components


def classify(name, master):
    for label, pattern in PHYSICAL:
        if re.fullmatch(pattern, master):
            return label
    for label, pattern in CLASSES:
        if re.fullmatch(pattern, name):
            return label
    if re.fullmatch(TIE[1], master):
        return TIE[0]
    return None


def unit(instance):
    head = re.sub(r"\$.*", "", instance.split(".")[0])
    return re.sub(r"\\?\[\d+\\?\]", "", head)


def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


class Design:
    def __init__(self, instances, ports, aliases, masters):
        self.instances = instances
        self.masters = masters
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        root = {}

        def find(net):
            while root.get(net, net) != net:
                net = root[net]
            return net

        for left, right in aliases:
            root[find(left)] = find(right)
        self.find = find
        for port, direction in ports.items():
            net = find(port)
            if direction == "input":
                self.drivers[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))
        for name, (master, pins) in instances.items():
            directions = masters.get(master, {}).get("pins", {})
            for pin, net in pins.items():
                if re.fullmatch(r"\d+'[bhd].*", net):
                    continue
                net = find(net)
                direction = directions.get(pin) or directions.get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise ValueError(f"no direction for {master}/{pin}")
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.back = {}
        self.forward = {}

    def master(self, name):
        return self.instances[name][0]

    def is_stop(self, name):
        master = self.master(name)
        return bool(SEQUENTIAL.match(master)) or self.masters.get(master, {}).get("class", "").startswith("BLOCK")

    def inputs(self, name):
        master, pins = self.instances[name]
        directions = self.masters[master]["pins"]
        return [self.find(net) for pin, net in pins.items()
                if directions.get(re.sub(r"\[\d+\]$", "", pin), directions.get(pin)) == "INPUT"
                and not re.fullmatch(r"\d+'[bhd].*", net)]

    def outputs(self, name):
        master, pins = self.instances[name]
        directions = self.masters[master]["pins"]
        return [self.find(net) for pin, net in pins.items()
                if directions.get(re.sub(r"\[\d+\]$", "", pin), directions.get(pin)) == "OUTPUT"]

    # Startpoints of a net: registers, ports, blocks and constants behind it
    def starts(self, net):
        if net in self.back:
            return self.back[net]
        self.back[net] = frozenset({"loop"})
        driver = self.drivers.get(net)
        if driver is None:
            found = frozenset({"undriven"})
        elif driver[0] == "port":
            found = frozenset({"port " + port_group(driver[1])})
        elif self.is_stop(driver[0]):
            name, pin = driver
            if self.master(name) == "hiz_slice":
                found = frozenset({"slice " + port_group(pin)})
            elif "u_macro" in name:
                found = frozenset({"level-1 macro"})
            else:
                found = frozenset({"register " + unit(name)})
        elif self.master(driver[0]).startswith("TIE"):
            found = frozenset({"tie"})
        else:
            found = frozenset()
            for source in self.inputs(driver[0]):
                found |= self.starts(source)
            if not found:
                found = frozenset({"tie"})
        self.back[net] = found
        return found

    # Endpoints of a net: register, block and port pins ahead of it
    def ends(self, net):
        if net in self.forward:
            return self.forward[net]
        self.forward[net] = frozenset({"loop"})
        found = set()
        for name, pin in self.loads.get(net, []):
            if name == "port":
                found.add("port " + port_group(pin))
            elif self.is_stop(name):
                master = self.master(name)
                if master == "hiz_slice":
                    found.add("slice " + port_group(pin))
                elif "u_macro" in name:
                    found.add("level-1 macro")
                elif pin == "SI":
                    found.add("scan input of " + unit(name))
                elif pin == "SE":
                    found.add("scan enable")
                elif pin in ("CLK", "GCLK"):
                    found.add("clock pin")
                else:
                    found.add(f"register {unit(name)}")
            else:
                for output in self.outputs(name):
                    found |= self.ends(output)
        self.forward[net] = frozenset(found)
        return self.forward[net]


# Name the path that a cell serves from its startpoints and endpoints
def path_served(starts, ends, level):
    own, macro = ("the top", "level-1 macro") if level != "hiz_slice" else ("the slice", "leaf bank")
    # Reset and constants reach most registers beside their data, so they name a path only when alone
    resets = {s for s in starts if s in ("port rst_n", "register u_reset_sync", "tie")}
    if starts - resets:
        starts = starts - resets
    start_kinds = {s.split(" ")[0] for s in starts}
    end_text = " ".join(sorted(ends))
    ports = sorted(s[5:] for s in starts if s.startswith("port "))
    if "clock pin" in ends or any(p in ("clk", "scan_clk") for p in ports):
        return "clock"
    if "scan enable" in ends or "slice scan_en" in ends or ports == ["scan_en"]:
        return "scan enable"
    if any(e.startswith("scan input of") for e in ends):
        if "slice" in start_kinds:
            return f"scan stitching, slice chain into {own}"
        if ports and all(p.startswith("scan_in") for p in ports):
            return f"scan stitching, scan input port to a chain of {own}"
        return f"scan stitching inside {own}"
    if "slice scan_in" in ends:
        return "scan input port to a slice chain"
    if "port scan_out" in ends:
        return "slice chain to a scan output port" if "slice" in start_kinds else f"chain of {own} to a scan output port"
    if starts <= resets or "slice rst_n" in ends:
        return "reset"
    if any(e.startswith("slice ") for e in ends):
        if "port" in start_kinds and not start_kinds - {"port"}:
            return "port to slice input"
        return "top register to slice input"
    if "level-1 macro" in ends:
        return f"register to {macro}"
    if "level-1 macro" in starts:
        return f"{macro} to register"
    if "slice" in start_kinds:
        return "slice output to top register" if "register" in end_text else "slice output to output port"
    if ports:
        groups = {re.sub(r"\d", "", p.split("_")[0]) for p in ports}
        interface = {"fp": "footprint", "qry": "query", "pwr": "power handshake", "pkt": "link"}.get(sorted(groups)[0], ports[0])
        if any(e.startswith("register u_port") for e in ends):
            return f"{interface} port to port register"
        if any(e.startswith("register") for e in ends):
            return f"{interface} port to register"
        return f"{interface} port to output port"
    if any(e.startswith("port ") for e in ends):
        if any("u_power" in s for s in starts):
            return "power control to output port"
        return "register to output port"
    if any("u_power" in s for s in starts):
        return "power control to register"
    if any(e.startswith("register") for e in ends):
        return "register to register"
    if not ends:
        return "no load"
    return "other: " + end_text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", help="level whose synthesis and stages the final layout grew from")
    parser.add_argument("--stages", nargs="+", required=True, help="stage netlists in flow order, +NAME from the level's folder")
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--final-def")
    parser.add_argument("--goals", help="table of level, class and the most cells that the class may take")
    args = parser.parse_args()
    level_dir = os.path.join(args.build, args.level)
    base_dir = os.path.join(args.build, args.base or args.level)
    final_def = args.final_def or os.path.join(level_dir, "final.def")
    final_netlist = os.path.join(level_dir, "final.v")
    print(f"inserted-cells: {args.level}, final layout {final_def}")

    # Read the synthesized netlist, the stages and the final layout
    masters = read_lef(args.lef)
    synth_instances, _, _ = read_netlist(os.path.join(base_dir, "synth", "synth.v"), connections=False)
    synth = {name: master for name, (master, _) in synth_instances.items()}
    stage_names = []
    for stage in args.stages:
        # A stage named +NAME is read from the level's own folder, the others from the base level's
        folder = level_dir if stage.startswith("+") else base_dir
        stage = stage.lstrip("+")
        path = os.path.join(folder, f"{stage}.v")
        if folder != base_dir:
            stage = f"{args.level} {stage}"
        stage_names.append((stage, instance_names(path)))
        print(f"inserted-cells: read {path}")
    components = read_def(final_def)
    print(f"inserted-cells: read {final_def}, {len(components)} components")
    for name, master in sorted(components.items()):
        if name not in synth and classify(name, master) is None:
            fault(f"{args.level}: {name} ({master}) has no class")
    instances, ports, aliases = read_netlist(final_netlist)
    netlist_cells = {name: master for name, (master, _) in instances.items()}
    if netlist_cells.keys() != components.keys():
        only_def = sorted(components.keys() - netlist_cells.keys())[:5]
        only_netlist = sorted(netlist_cells.keys() - components.keys())[:5]
        fault(f"{args.level}: final DEF and netlist differ: in the DEF alone {only_def}, "
              f"in the netlist alone {only_netlist}")
    for name, master in components.items():
        if master not in masters:
            fault(f"{args.level}: {name} is a {master}, which no LEF defines")
    if FAULTS:
        sys.exit(1)
    design = Design(instances, ports, aliases, masters)

    # Classify every cell that synthesis did not write
    inserted = collections.Counter()
    by_path = collections.Counter()
    by_stage = collections.Counter()
    physical = collections.Counter()
    details = []
    for name, master in sorted(components.items()):
        if name in synth:
            continue
        label = classify(name, master)
        if label in ("tap", "fill and decap"):
            physical[label] += 1
            continue
        stage = next((stage for stage, names in stage_names if name in names), None)
        if stage is None:
            fault(f"{args.level}: {name} is in no stage netlist")
            continue

        # Timing-driven global placement repairs under the names of setup repair
        if stage == "place" and label == "setup repair, buffer":
            label = "placement repair, buffer"
        cell_outputs = design.outputs(name)
        if not cell_outputs:
            fault(f"{args.level}: {name} ({master}) drives nothing")
            continue
        starts = frozenset().union(*(design.starts(net) for net in design.inputs(name))) or frozenset({"tie"})
        ends = frozenset().union(*(design.ends(net) for net in cell_outputs))
        served = path_served(starts, ends, args.level)
        if served.startswith("other"):
            fault(f"{args.level}: {name} ({label}) serves a path without a name: {served}")
            continue
        inserted[label] += 1
        by_path[(label, served)] += 1
        by_stage[(label, stage)] += 1
        details.append((name, master, label, stage, served, " ".join(sorted(starts)), " ".join(sorted(ends))))

    # Count the synthesized cells that the flow removed
    removed = collections.Counter()
    for name, master in synth.items():
        if name in components:
            continue
        stage = next((stage for stage, names in stage_names if name not in names), "final")
        kind = "buffer or inverter" if REPEATER.match(master) else ("tie" if master.startswith("TIE") else "logic")
        removed[(kind, stage)] += 1

    # Check that the counts add up to the final layout
    synth_cells = sum(1 for master in synth.values() if not masters.get(master, {}).get("class", "").startswith("BLOCK"))
    final_cells = sum(1 for name, master in components.items()
                      if not masters[master]["class"].startswith("BLOCK") and classify(name, master) not in ("tap", "fill and decap"))
    added = sum(inserted.values())
    taken = sum(removed.values())
    print(f"inserted-cells: {args.level}: {synth_cells} synthesized cells, {final_cells} on the final layout, "
          f"{added} inserted, {taken} removed, {physical['tap']} taps and {physical['fill and decap']} fill and decap apart")
    if synth_cells + added - taken != final_cells:
        fault(f"{args.level}: {synth_cells} + {added} - {taken} is not {final_cells}")

    # Hold each class to its goal
    if args.goals:
        with open(args.goals) as table:
            for number, line in enumerate(table, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3 or not fields[2].isdigit():
                    fault(f"{args.goals}: unparsed line {number}: {line.strip()}")
                    continue
                level, label, most = fields[0], fields[1], int(fields[2])
                if level != args.level:
                    continue
                if label not in CLASS_LABELS:
                    fault(f"{args.goals}: line {number} names no class: {label}")
                elif inserted[label] > most:
                    fault(f"{args.level}: {inserted[label]} cells of {label}, over its goal of {most}")
                else:
                    print(f"inserted-cells: {args.level}: {inserted[label]} cells of {label}, goal {most}")
    if FAULTS:
        print(f"inserted-cells: FAIL, {len(FAULTS)} faults")
        sys.exit(1)

    # Write the tables
    os.makedirs(args.out, exist_ok=True)
    prefix = os.path.join(args.out, args.level)
    with open(prefix + "_by_class.tsv", "w") as table:
        table.write("class\tstage\tcells\n")
        for (label, stage), count in sorted(by_stage.items()):
            table.write(f"{label}\t{stage}\t{count}\n")
        for (kind, stage), count in sorted(removed.items()):
            table.write(f"removed synthesized {kind}\t{stage}\t{-count}\n")
        table.write(f"total inserted less removed\t\t{added - taken}\n")
        for label, count in sorted(physical.items()):
            table.write(f"{label} (apart)\t\t{count}\n")
    with open(prefix + "_by_path.tsv", "w") as table:
        table.write("class\tpath\tcells\n")
        for (label, served), count in sorted(by_path.items(), key=lambda item: (item[0][0], -item[1])):
            table.write(f"{label}\t{served}\t{count}\n")
    with open(prefix + "_cells.tsv", "w") as table:
        table.write("instance\tmaster\tclass\tstage\tpath\tstartpoints\tendpoints\n")
        for row in details:
            table.write("\t".join(row) + "\n")
    for label, count in sorted(inserted.items(), key=lambda item: -item[1]):
        print(f"inserted-cells: {args.level}: {count:6d} {label}")
    print(f"inserted-cells: tables in {prefix}_*.tsv")
    print(f"inserted-cells: PASS, {args.level}: {synth_cells} + {added} - {taken} = {final_cells}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        print(f"FAULT: {error}")
        print("inserted-cells: FAIL")
        sys.exit(1)
