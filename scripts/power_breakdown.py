# Workload power by rail, unit and kind

import json
import os
import re
import statistics
import textwrap
import tomllib
from collections import Counter, defaultdict

from check_common import Messages

# Units of each level, in the order of the data flow
# A pattern matches the path of the RTL instance that holds a cell, or the name of a register at the level itself.
SLICE_UNITS = [
    ("link beat register", r"beat_(valid|data\[\d+\])\$\w+"),
    ("input queue", r"u_queue"),
    ("cleared flags", r"u_flags"),
    ("merge: operands, lanes, merged register", r"u_merge"),
    ("reduction and update register", r"u_reduce"),
    ("leaf banks", r"g_bank\[\d+\]\.u_bank\.u_macro"),
    ("bank port", r"g_bank\[\d+\]\.u_bank"),
]

TOP_UNITS = [
    ("clock mux", r"u_clock_mux"),
    ("reset synchronizer", r"u_reset_sync"),
    ("port registers", r"u_port[01]"),
    ("crossbar", r"u_crossbar"),
    ("CLEAR barrier", r"u_clear_barrier"),
    ("links", r"g_link\[\d+\]\.u_link"),
    ("power control", r"u_power"),
    ("slice clock gates", r"g_gate\[\d+\]\.u_gate"),
    ("slice partitions", r"u_slice[0-3]"),
    ("clamps", r"g_clamp\[\d+\]\.u_clamp"),
    ("slice update registers", r"update_(valid|address|bound)\[\d+\]\$\w+"),
    ("level-1 macros", r"u_level1\.g_macro\[\d+\]\.u_ram\.u_macro"),
    ("level-1 wrappers and cleared flags", r"u_level1"),
    ("level 2 and bin", r"u_level2"),
    ("query pipeline", r"u_query"),
    ("scan ports", r"u_scan_gate"),
]

# Logic that feeds a macro's pins belongs to the port in front of it, not to the macro
SINK_UNITS = {"leaf banks": "bank port", "level-1 macros": "level-1 wrappers and cleared flags"}

# Units of the ports and partition pins that logic can end at
SLICE_PORTS = {"upd_valid": "reduction and update register", "upd_addr": "reduction and update register",
               "upd_bound": "reduction and update register", "upd_credit": "input queue",
               "scan_out": "link beat register"}
TOP_PORTS = {"fp0_ready": "port registers", "fp1_ready": "port registers", "qry_ready": "query pipeline",
             "res_valid": "query pipeline", "res_level": "query pipeline", "res_bound": "query pipeline",
             "pwr_ack": "power control", "scan_out": "scan ports"}
PARTITION_PINS = {"pkt_valid": "links", "pkt_data": "links", "clk": "slice clock gates",
                  "rst_n": "power control", "scan_en": "scan ports", "scan_in": "scan ports"}

# Cells that the flow made, named by no RTL instance; each belongs to the units of the cells it drives
MADE = re.compile(r"_\d+_|(hold|rebuffer|load_slew|input|output|remap|max_length|split|wire)\d+|clkbuf_\w+"
                  r"|\w+_clock_buffer_\d+(_\d+)?|clone_\d+_\w+|clkgate_enable\d+|scan_(out_\d+__|en_|clk_)buffer\d+|eco_\w+")
FILL = re.compile(r"FILLER_\w+|TAP_\w+|PHY_EDGE_\w+")
FILL_UNIT = "fill, decap and taps"

REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["clock tree", "register internal", "register outputs", "logic", "macro (Liberty)", "macro (estimate)",
         "leakage"]
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "reg"}

MESSAGES = Messages("power-breakdown", "FAIL")
say, stop, need, need_file = MESSAGES.say, MESSAGES.stop, MESSAGES.need, MESSAGES.need_file


def read_lefs(paths):
    """Return the output pins and class of every macro of the LEF files."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        properties = False
        for line in open(need_file(path)):
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            if properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macros[name] = {"class": "", "outputs": set()}
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "PIN" and len(words) > 1:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and pin and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                macros[name]["outputs"].add(pin)
            elif name and pin is None and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
    return macros


def read_table(lines, path):
    """Return the instances of a per-instance power table, stopping at any line that is not a row."""
    if not lines or lines[0].rstrip("\n").split("\t") != HEADER:
        stop(f"{path}: the first line is not the header {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            stop(f"{path}: unparsed line {number}: {line.strip()[:100]}")
        if abs(internal + switching + leakage - total) > 1e-15 + 1e-6 * abs(total):
            stop(f"{path}: line {number}: the parts of {fields[0]} do not add up to its total")
        if fields[0] in rows:
            stop(f"{path}: line {number}: {fields[0]} is listed twice")
        rows[fields[0]] = {"master": fields[1], "internal": internal, "switching": switching,
                           "leakage": leakage}
    return rows


def read_netlist(path):
    """Return the ports and, for every instance, its master and pin nets from a flat netlist."""
    text = open(need_file(path)).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    # Hold escaped names apart, since they may hold any character but a space
    escaped = []

    def hold(match):
        escaped.append(match.group(1))
        return f" @{len(escaped) - 1} "

    text = re.sub(r"\\(\S+)", hold, text)

    def net(token):
        token = "".join(token.split())
        return re.sub(r"@(\d+)", lambda match: escaped[int(match.group(1))], token)

    ports = {}
    instances = {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        first = statement.split()[0].split("(")[0]
        if first == "module":
            modules += 1
            continue
        if first in ("input", "output", "inout"):
            match = re.fullmatch(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            if not match:
                stop(f"{path}: unparsed port: {statement[:80]}")
            name = net(match.group(5))
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
            continue
        if first in KEYWORDS:
            if first == "assign":
                stop(f"{path}: an assign statement is not read: {net(statement[:80])}")
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(@\d+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            stop(f"{path}: unparsed statement: {net(statement[:80])}")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            value = value.strip()
            parts = value.strip("{}").split(",") if value.startswith("{") else [value]
            nets = [net(part) for part in parts if part.strip()]
            pins[pin] = [part for part in nets if not re.fullmatch(r"\d+'[bhd][0-9a-fA-FxXzZ_]+", part)]
        instances[net(match.group(2))] = {"master": match.group(1), "pins": pins}
    if modules != 1:
        stop(f"{path} holds {modules} modules, not one flat module")
    return ports, instances


def read_clock_nets(path):
    """Return the nets that the final DEF marks as clock nets."""
    nets = set()
    inside = False
    statement = ""
    for line in open(need_file(path)):
        if not inside:
            inside = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        if line.lstrip().startswith("- "):
            statement = line
        else:
            statement += line if "USE" in line else ""
        if "+ USE CLOCK" in statement:
            nets.add(statement.split()[1].replace("\\", ""))
            statement = ""
    if not inside:
        stop(f"{path} has no NETS section")
    return nets


def read_activity(path):
    """Return the toggle rate (per second) and duty of every pin and port the activity file sets."""
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(open(need_file(path)), start=1):
        if not line.startswith("set "):
            continue
        match = pattern.match(line.rstrip("\n"))
        if not match:
            stop(f"{path}: unparsed line {number}: {line.strip()[:100]}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_macro_clocks(directory):
    """Return the energy of one rise and one fall on each clock pin of each macro Liberty model there."""
    clocks = {}
    for name in sorted(os.listdir(directory)):
        if not re.fullmatch(r"macro\d+\.lib", name):
            continue
        text = open(os.path.join(directory, name)).read()
        load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        volts = re.search(r'voltage_unit\s*:\s*"?1V"?', text)
        if not load or not volts:
            stop(f"{directory}/{name}: no capacitance or voltage unit")
        scale = float(load.group(1)) * {"ff": 1e-15, "pf": 1e-12}[load.group(2).lower()]
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = text[cell.end():]
            next_cell = re.search(r"\bcell\s*\(", body)
            body = body[:next_cell.start()] if next_cell else body
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin.end():]
                block = block[:re.search(r"\bpin\s*\(|\bbus\s*\(|$", block).start()]
                if not re.search(r"\bclock\s*:\s*true", block):
                    continue
                energies = []
                for edge in ("rise_power", "fall_power"):
                    values = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", block)
                    energies.append(max(float(value) for value in values.group(1).split(",")) * scale
                                    if values else 0.0)
                clocks.setdefault(cell.group(1), {})[pin.group(1)] = energies
    return clocks


def unit_patterns(units):
    return [(label, re.compile(rf"({pattern})(\..+)?")) for label, pattern in units]


def owner(name, patterns):
    """Return the unit whose RTL instance holds a cell, None for a cell of the flow, or stop."""
    for label, pattern in patterns:
        if pattern.fullmatch(name):
            return label
    if FILL.fullmatch(name):
        return FILL_UNIT
    if MADE.fullmatch(name):
        return None
    return False


def place_cells(level, instances, ports, macros, patterns, port_units):
    """Give each cell its units: its own RTL instance, or the units of the loads it drives."""
    owners = {}
    for name, cell in instances.items():
        label = owner(name, patterns)
        if label is False:
            stop(f"{level}: {name} ({cell['master']}) lies in no unit")
        owners[name] = label

    # Find the loads of every net
    loads = defaultdict(list)
    for name, cell in instances.items():
        outputs = macros.get(cell["master"], {}).get("outputs")
        if outputs is None:
            stop(f"{level}: {cell['master']} of {name} is in no LEF file")
        for pin, nets in cell["pins"].items():
            if pin not in outputs:
                for net in nets:
                    loads[net].append((name, pin))

    def sink(name, pin):
        label = owners[name]
        if label == "slice partitions":
            if pin not in PARTITION_PINS:
                stop(f"{level}: {name} pin {pin} is in no unit")
            return {PARTITION_PINS[pin]: 1.0}
        if label:
            return {SINK_UNITS.get(label, label): 1.0}
        return None

    shares = {}
    for start in instances:
        if owners[start] is not None or start in shares:
            continue
        stack = [(start, False)]
        visiting = set()
        while stack:
            name, expanded = stack.pop()
            if name in shares:
                continue
            cell = instances[name]
            outputs = macros[cell["master"]]["outputs"]
            targets = [(load, pin) for output in outputs for net in cell["pins"].get(output, [])
                       for load, pin in loads.get(net, [])]
            nets = [net for output in outputs for net in cell["pins"].get(output, [])]
            pending = [load for load, _ in targets if owners[load] is None and load not in shares]
            if not expanded:
                if name in visiting:
                    stop(f"{level}: a loop of logic passes through {name}")
                visiting.add(name)
                stack.append((name, True))
                stack.extend((load, False) for load in pending)
                continue
            if pending:
                stop(f"{level}: a loop of logic passes through {name}")
            share = Counter()
            for load, pin in targets:
                part = sink(load, pin)
                for label, weight in (part or shares[load]).items():
                    share[label] += weight
            for net in nets:
                if net in ports and ports[net] == "output":
                    base = re.sub(r"\[\d+\]$", "", net)
                    if base not in port_units:
                        stop(f"{level}: output {net} is in no unit")
                    share[port_units[base]] += 1.0
            total = sum(share.values())
            if total == 0:
                stop(f"{level}: {name} ({cell['master']}) drives nothing that lies in a unit")
            shares[name] = {label: weight / total for label, weight in share.items()}
            visiting.discard(name)
    return owners, shares


def kind_of(cell, clock_drivers, blocks):
    if cell["master"] in blocks:
        return "macro"
    if cell["name"] in clock_drivers:
        return "clock tree"
    if REGISTER.match(cell["master"]):
        return "register"
    return "logic"


def breakdown(level, rows, instances, ports, clock_nets, macros, patterns, port_units, estimates):
    """Return the power of every unit by kind, and the sums by the sign-off's groups."""
    missing = sorted(set(rows) - set(instances))
    extra = sorted(name for name in set(instances) - set(rows) if not FILL.fullmatch(name))
    if missing or extra:
        stop(f"{level}: the power table and the netlist differ: only in the table {missing[:3]}, "
             f"only in the netlist {extra[:3]}")
    blocks = {name for name, macro in macros.items() if macro["class"].startswith("BLOCK")}
    owners, shares = place_cells(level, instances, ports, macros, patterns, port_units)
    clock_drivers = set()
    for name, cell in instances.items():
        outputs = macros[cell["master"]]["outputs"]
        if cell["master"] not in blocks and any(net in clock_nets for pin in outputs
                                                for net in cell["pins"].get(pin, [])):
            clock_drivers.add(name)

    units = defaultdict(Counter)
    groups = Counter()
    for name, row in rows.items():
        cell = {"name": name, "master": row["master"]}
        kind = kind_of(cell, clock_drivers, blocks)
        if owners[name] == FILL_UNIT and row["internal"] + row["switching"] + row["leakage"] != 0.0:
            stop(f"{level}: {name} ({row['master']}) is a fill or tap cell with power")
        part = {owners[name]: 1.0} if owners[name] else shares[name]
        parts = Counter()
        if kind == "clock tree":
            parts["clock tree"] = row["internal"] + row["switching"]
        elif kind == "register":
            parts["register internal"] = row["internal"]
            parts["register outputs"] = row["switching"]
        elif kind == "logic":
            parts["logic"] = row["internal"] + row["switching"]
        else:
            parts["macro (Liberty)"] = row["internal"] + row["switching"]
            parts["macro (estimate)"] = estimates.get(row["master"], 0.0)
        parts["leakage"] = row["leakage"]
        groups[kind] += row["internal"] + row["switching"] + row["leakage"]
        if kind == "macro":
            groups["macro estimate"] += parts["macro (estimate)"]
        for label, weight in part.items():
            for key, value in parts.items():
                units[label][key] += weight * value
    made = sum(1 for label in owners.values() if label is None)
    say(f"{level}: {len(rows)} instances, {len(rows) - made} named by their RTL instance, {made} made by the "
        f"flow and shared among the units they drive, {len(clock_drivers)} drive a clock net")
    return units, groups, owners, clock_drivers


def check_totals(level, groups, report, partitions):
    """Stop unless each group equals the sign-off's figure of the same run."""
    figures = report["figures"]
    pairs = [("clock tree", groups["clock tree"], "clock_power_mw"),
             ("registers", groups["register"], "sequential_power_mw"),
             ("logic", groups["logic"], "combinational_power_mw"),
             ("macros and partitions", groups["macro"] + groups["macro estimate"] + partitions, "macro_power_mw")]
    for label, value, key in pairs:
        if key not in figures:
            stop(f"{level}: the sign-off report has no {key}")
        if abs(value * 1e3 - figures[key]) > 0.005:
            stop(f"{level}: {label} sum to {value * 1e3:.4f} mW, the sign-off gives {key} {figures[key]:.4f}")
    total = sum(value for _, value, _ in pairs) * 1e3
    if abs(total - figures["power_mw"]) > 0.005:
        stop(f"{level}: the kinds sum to {total:.4f} mW, the sign-off gives {figures['power_mw']:.4f}")
    say(f"{level}: {total:.2f} mW, equal to the sign-off's power_mw {figures['power_mw']:.2f} and to its "
        "clock, sequential, combinational and macro figures within 0.005 mW")
    return total


def register_groups(rows, owners, clock_drivers, instances, activity, frequency):
    """Return the flip-flops of each RTL register, with their power and output toggles per cycle."""
    idle = defaultdict(list)
    groups = defaultdict(lambda: {"flops": 0, "internal": 0.0, "switching": 0.0, "toggles": 0.0, "idle": 0.0})
    for name, row in rows.items():
        if not REGISTER.match(row["master"]) or name in clock_drivers:
            continue
        outputs = [pin for pin in instances[name]["pins"] if pin in ("Q", "QN")]
        rate = max((activity.get(f"{name}.{pin}", (0.0, 0.0))[0] for pin in outputs), default=0.0)
        data = activity.get(f"{name}.D", (0.0, 0.0))[0]
        if rate == 0.0 and data == 0.0:
            idle[row["master"]].append(row["internal"])
        base = re.sub(r"\$\w+$", "", name)
        base = re.sub(r"\[\d+\]", "[]", base)
        group = groups[base]
        group["flops"] += 1
        group["internal"] += row["internal"]
        group["switching"] += row["switching"]
        group["toggles"] += rate / frequency
        group["master"] = row["master"]
        group["unit"] = owners[name]
    clock_only = {master: statistics.median(values) for master, values in idle.items()}
    for base, group in groups.items():
        group["toggles"] /= group["flops"]
    return groups, clock_only


def activity_source(directory, report):
    """Describe the run that gave the activity, from its command and log."""
    command = open(need_file(os.path.join(directory, "run.log.cmd"))).read()
    log = open(need_file(os.path.join(directory, "run.log"))).read()
    test = re.search(r"\+test=(\S+)", command)
    seed = re.search(r"\+verilator\+seed\+(\d+)", command)
    period = re.search(r"\+period_ns=(\S+)", command)
    cycles = re.search(r"^SIGNOFF clock clk \S+ (\d+)", log, re.M)
    if not (test and seed and period and cycles):
        stop(f"{directory}: the run's test, seed, period or clock count cannot be read")
    workload = report["figures"].get("workload_ns")
    if workload is None:
        stop(f"{directory}: the sign-off report has no workload_ns")
    lines = [line.strip() for line in log.splitlines()
             if re.match(r"\[\d+\] \w+: (row-major|.*stream from|.*tiles,)", line.strip())]
    return {"test": test.group(1), "seed": seed.group(1), "period": float(period.group(1)),
            "cycles": int(cycles.group(1)), "ns": workload, "lines": lines}


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return lines


def show(header, rows):
    """Print a table as aligned text."""
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        say("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                      for index, (cell, width) in enumerate(zip(row, widths))))


def mw(value):
    return f"{value * 1e3:.2f}"


def paragraph(text):
    return textwrap.wrap(text, 100) + [""]


def main():
    top_level = need("TOP_LEVEL")
    slice_level = need("SLICE_LEVEL")
    output_dir = need("OUTPUT_DIR")
    macros = read_lefs(need("LEF_FILES").split())
    say(f"{len(macros)} cells from the LEF files")

    # Read each level's power table, netlist, clock nets and activity
    levels = {}
    for level, prefix, units, port_units in ((slice_level, "SLICE", SLICE_UNITS, SLICE_PORTS),
                                             (top_level, "TOP", TOP_UNITS, TOP_PORTS)):
        power_dir = need(f"{prefix}_POWER_DIR")
        table_path = os.path.join(power_dir, "instances.tsv")
        say(f"{level}: reading {table_path}")
        limits = tomllib.load(open(need_file(need(f"{prefix}_LIMITS")), "rb"))
        estimates = {master: value * 1e-3 for master, value in limits.get("power", {}).get("macro_mw", {}).items()}
        if not estimates:
            stop(f"{level}: {need(f'{prefix}_LIMITS')} gives no macro power estimate")
        levels[level] = {
            "prefix": prefix, "units": units, "port_units": port_units, "power_dir": power_dir,
            "table_path": table_path, "lines": open(need_file(table_path)).readlines(),
            "report": json.load(open(need_file(need(f"{prefix}_REPORT")))),
            "estimates": estimates,
            "unannotated": len(open(need_file(os.path.join(power_dir, "unannotated.txt"))).read().split()),
        }
        levels[level]["ports"], levels[level]["instances"] = read_netlist(need(f"{prefix}_NETLIST"))
        levels[level]["clock_nets"] = read_clock_nets(need(f"{prefix}_DEF"))
        levels[level]["activity"] = read_activity(os.path.join(need(f"{prefix}_ACTIVITY_DIR"), "activity.tcl"))
        levels[level]["clocks"] = read_macro_clocks(power_dir)

    # Apply a deliberate fault for the test case
    case = os.environ.get("CHECK_CASE")
    if case:
        say(f"applying {case}")
        scope = {"levels": levels, "top": levels[top_level], "slice": levels[slice_level], "say": say}
        exec(compile(open(need_file(case)).read(), case, "exec"), scope)

    # Share the power out among units and kinds, and check the sums against the sign-off
    for level, data in levels.items():
        data["rows"] = read_table(data["lines"], data["table_path"])
        slice_power = 0.0
        partitions = 0
        if level == top_level:
            partitions = sum(1 for row in data["rows"].values() if row["master"] == slice_level)
            slice_power = levels[slice_level]["total"] * 1e-3
        data["partitions"] = partitions
        data["unit_power"], data["groups"], data["owners"], data["clock_drivers"] = breakdown(
            level, data["rows"], data["instances"], data["ports"], data["clock_nets"], macros,
            unit_patterns(data["units"]), data["port_units"], data["estimates"])
        data["total"] = check_totals(level, data["groups"], data["report"], partitions * slice_power)
        for label, row in data["unit_power"].items():
            summed = sum(row[kind] for kind in KINDS)
            say(f"{level}: {label}: {summed * 1e3:.4f} mW")
    top, slice_data = levels[top_level], levels[slice_level]
    partitions = top["partitions"]
    frequency = top["activity"]["clk"][0] / 2

    # Name the run that gave the activity
    sources = {level: activity_source(need(f"{data['prefix']}_ACTIVITY_DIR"), data["report"])
               for level, data in levels.items()}
    for level, source in sources.items():
        say(f"{level}: activity from test={source['test']} seed {source['seed']}, clock period "
            f"{source['period']} ns, {source['cycles']} clock cycles, {source['ns']:.1f} ns, "
            f"{levels[level]['unannotated']} pins without activity")
        for line in source["lines"]:
            say(f"{level}:   {line}")

    # Sum the rails
    slice_total = slice_data["total"] * 1e-3
    vdd = sum(sum(row[kind] for kind in KINDS) for label, row in top["unit_power"].items())
    rails = [["VDD (top, always on)", mw(vdd)],
             [f"VDD_SW ({partitions} x {slice_level} at {slice_data['total']:.2f} mW)", mw(partitions * slice_total)],
             ["block", mw(vdd + partitions * slice_total)]]
    if abs((vdd + partitions * slice_total) * 1e3 - top["report"]["figures"]["power_mw"]) > 0.005:
        stop("the rails do not sum to the sign-off's power")

    # Tabulate units by kind
    def unit_rows(data, factor=1):
        rows = []
        for label, _ in data["units"] + [(FILL_UNIT, "")]:
            row = data["unit_power"].get(label)
            if row is None or (label == "slice partitions"):
                continue
            total = sum(row[kind] for kind in KINDS)
            if total == 0.0 and label == FILL_UNIT:
                continue
            rows.append([label] + [mw(factor * row[kind]) for kind in KINDS] + [mw(factor * total)])
        totals = [sum(data["unit_power"][label][kind] for label in data["unit_power"]) * factor for kind in KINDS]
        rows.append(["total"] + [mw(value) for value in totals] + [mw(sum(totals))])
        return rows

    header = ["Unit"] + KINDS + ["total"]
    top_rows = unit_rows(top)
    slice_rows = unit_rows(slice_data)
    four_rows = unit_rows(slice_data, partitions)

    # Tabulate kinds by rail
    kind_rows = []
    for kind in KINDS:
        on = sum(row[kind] for row in top["unit_power"].values())
        switched = partitions * sum(row[kind] for row in slice_data["unit_power"].values())
        kind_rows.append([kind, mw(on), mw(switched), mw(on + switched)])
    kind_rows.append(["total", mw(vdd), mw(partitions * slice_total), mw(vdd + partitions * slice_total)])

    # Tabulate the macros: Liberty model, clock pins, enables and the estimate
    macro_rows = []
    for level, data in ((slice_level, slice_data), (top_level, top)):
        count = partitions if level == slice_level else 1
        for name, row in sorted(data["rows"].items()):
            clocks = data["clocks"].get(row["master"])
            if clocks is None or row["master"] == slice_level:
                continue
            clock = 0.0
            for pin, (rise, fall) in clocks.items():
                rate = data["activity"].get(f"{name}.{pin}")
                if rate is None:
                    stop(f"{level}: {name}.{pin} has no activity")
                clock += (rise + fall) * rate[0] / 2
            enables = []
            for pin in sorted(data["instances"][name]["pins"]):
                if pin in ("ce_in", "we_in", "ren_in", "wen_in"):
                    enables.append(f"{pin} {data['activity'].get(f'{name}.{pin}', (0, 0))[1]:.3f}")
            estimate = data["estimates"].get(row["master"], 0.0)
            liberty = row["internal"] + row["switching"] + row["leakage"]
            macro_rows.append([f"{name} ({row['master']}, x{count})" if count > 1 else f"{name} ({row['master']})",
                               f"{clock * 1e3:.3f}", f"{(row['internal'] + row['switching'] - clock) * 1e3:.3f}",
                               f"{row['leakage'] * 1e3:.3f}", f"{liberty * 1e3:.3f}", f"{estimate * 1e3:.3f}",
                               f"{(liberty + estimate) * 1e3:.3f}", ", ".join(enables)])

    # Tabulate the widest registers
    register_rows = []
    for level, data in ((slice_level, slice_data), (top_level, top)):
        groups, clock_only = register_groups(data["rows"], data["owners"], data["clock_drivers"],
                                             data["instances"], data["activity"], frequency)
        data["clock_only"] = clock_only
        for base, group in sorted(groups.items(), key=lambda item: -item[1]["internal"])[:14]:
            idle = clock_only.get(group["master"])
            register_rows.append([f"{level}: {base}", str(group["flops"]), f"{group['internal'] * 1e3:.3f}",
                                  f"{group['switching'] * 1e3:.3f}",
                                  f"{group['flops'] * idle * 1e3:.3f}" if idle else "",
                                  f"{group['toggles']:.3f}"])
        for master, value in sorted(clock_only.items()):
            say(f"{level}: a flip-flop {master} whose data never toggles takes {value * 1e6:.3f} uW internal")

    # Print and write the tables
    say("by rail (mW)")
    show(["Rail", "Power"], rails)
    say(f"by unit and kind, {top_level} (VDD, mW)")
    show(header, top_rows)
    say(f"by unit and kind, one {slice_level} (VDD_SW, mW)")
    show(header, slice_rows)
    say("by kind and rail (mW)")
    show(["Kind", "VDD", "VDD_SW", "block"], kind_rows)
    macro_header = ["Macro", "clock pins (mW)", "other pins (mW)", "leakage (mW)", "Liberty (mW)",
                    "estimate (mW)", "sign-off (mW)", "enable duty"]
    say("macros")
    show(macro_header, macro_rows)
    register_header = ["Register", "Flops", "internal (mW)", "outputs (mW)", "clock alone (mW)",
                       "output toggles per cycle"]
    say("widest registers by internal power")
    show(register_header, register_rows)

    slice_source = sources[slice_level]
    lines = [".. Generated by make power-breakdown (scripts/power_breakdown.py). Do not edit.", "",
             "Workload power by rail, unit and kind", "=====================================", ""]
    lines += paragraph(
        f"Per-instance power of the sign-off's power check at the typical corner, on the activity of "
        f"test={slice_source['test']} (seed {slice_source['seed']}, {slice_source['cycles']} cycles of "
        f"{slice_source['period']} ns, {slice_source['ns']:.1f} ns). A cell that names its RTL instance counts "
        "in that unit. A cell that the flow made (synthesis, repair, hold and clock buffers) is shared among "
        "the units of the cells it drives, in proportion to its loads, through any further cells of the flow. "
        "Logic that drives a macro counts in the port in front of it. A cell that drives a clock net of the "
        "final DEF is clock tree, a flip-flop is a register, and the rest is logic. Macro power is the macro's "
        "Liberty model plus the specification's estimate, as the sign-off adds them.")
    lines += ["By rail", "-------", ""] + table(["Rail", "Power (mW)"], rails) + [""]
    lines += [f"``{top_level}`` by unit", "-" * (len(top_level) + 12), ""]
    lines += table(header, top_rows) + [""]
    lines += [f"``{slice_level}`` by unit", "-" * (len(slice_level) + 12), ""]
    lines += paragraph(f"One partition. The switched rail carries {partitions} of them.")
    lines += table(header, slice_rows) + [""]
    lines += [f"{partitions} x ``{slice_level}`` by unit", "-" * (len(slice_level) + 18), ""]
    lines += table(header, four_rows) + [""]
    lines += ["By kind", "-------", ""] + table(["Kind", "VDD (mW)", "VDD_SW (mW)", "block (mW)"], kind_rows)
    lines += [""]
    lines += ["Macros", "------", ""]
    lines += paragraph("Clock pins: the energy of a rise and a fall of each clock pin in the macro's Liberty "
                       "model times its toggles. Enable duty: the share of time the enable is high.")
    lines += table(macro_header, macro_rows) + [""]
    lines += ["Registers", "---------", ""]
    lines += paragraph("The RTL registers of each level with the most flip-flop internal power. Clock alone is "
                       "the internal power of as many flip-flops of the same cell whose data never toggles.")
    lines += table(register_header, register_rows) + [""]
    os.makedirs(output_dir, exist_ok=True)
    output = os.path.join(output_dir, "power_breakdown.rst")
    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    say(f"wrote {output}")
    say("PASS")


main()
