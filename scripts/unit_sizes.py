# Cells and registers by unit

import os
import re
import subprocess
import textwrap
from collections import Counter

from check_common import Messages

# Units of each level, in the order of the data flow
# A pattern matches the path of the RTL instance that holds a cell, or the name of a macro or partition itself.
SLICE_UNITS = [
    ("input queue", r"u_queue"),
    ("bank scheduler", r"u_scheduler"),
    ("cleared flags", r"u_flags"),
    ("merge lanes", r"u_merge"),
    ("reduction", r"u_reduce"),
    ("leaf banks", r"g_bank\[\d+\]\.u_bank"),
]
SLICE_OWN = "slice level: link beat register, beat decode, bank scheduler, bank port"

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
    ("level-1 wrappers and cleared flags", r"u_level1"),
    ("level 2 and bin", r"u_level2"),
    ("query pipeline", r"u_query"),
    ("scan output gate", r"u_scan_gate"),
]
TOP_OWN = "top level: slice update registers, refill bounds, slice reset and clamp enables"

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
REPEATER = re.compile(r"^(INV|BUF|HB)")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "reg"}


MESSAGES = Messages("unit-sizes", "FAIL")
say, stop, need, need_file = MESSAGES.say, MESSAGES.stop, MESSAGES.need, MESSAGES.need_file


def read_lefs(paths):
    """Return the size, class and output pins of every macro, and the size of every site."""
    macros = {}
    sites = {}
    for path in paths:
        kind = None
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
            if words[0] in ("MACRO", "SITE") and len(words) > 1 and kind is None:
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    macros[name] = {"class": "", "size": None, "outputs": set()}
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                kind = None
            elif kind == "MACRO" and words[0] == "PIN" and len(words) > 1:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif kind == "MACRO" and words[0] == "DIRECTION" and pin and words[1].startswith("OUTPUT"):
                macros[name]["outputs"].add(pin)
            elif kind == "MACRO" and words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif kind and words[0] == "SIZE" and len(words) >= 4 and pin is None:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    macros[name]["size"] = size
                else:
                    sites[name] = size
            if kind is None:
                pin = None
    return macros, sites


def read_netlist(path):
    """Return the master, name and pin nets of every instance of a flat netlist."""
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
        token = token.replace(" ", "")
        return re.sub(r"@(\d+)", lambda match: escaped[int(match.group(1))], token)

    instances = []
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
        if first in KEYWORDS:
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(@\d+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            stop(f"{path}: unparsed statement: {net(statement[:80])}")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            value = value.strip()
            if value.startswith("{"):
                pins[pin] = [net(part) for part in value.strip("{}").split(",")]
            elif value:
                pins[pin] = [net(value)]
        instances.append({"master": match.group(1), "name": net(match.group(2)), "pins": pins})
    if modules != 1:
        stop(f"{path} holds {modules} modules, not one flat module")
    return instances


def tally(instances, blocks):
    counts = {"cells": 0, "registers": 0, "macros": 0}
    for cell in instances:
        if cell["master"] in blocks:
            counts["macros"] += 1
        else:
            counts["cells"] += 1
            if REGISTER.match(cell["master"]):
                counts["registers"] += 1
    return counts


def by_unit(level, instances, units, own, macros, blocks):
    """Give every instance to exactly one unit; a name of no unit is the level's own."""
    patterns = [(label, re.compile(rf"({pattern})(\..+)?")) for label, pattern in units]
    label_of = {}
    paths = {label: set() for label, _ in units}
    paths[own] = {level}
    for cell in instances:
        label = own
        for unit, pattern in patterns:
            match = pattern.fullmatch(cell["name"])
            if match:
                label = unit
                paths[unit].add(match.group(1))
                break
        else:
            if "." in cell["name"]:
                stop(f"{level}: {cell['name']} ({cell['master']}) lies in no unit")
        label_of[cell["name"]] = label

    # Count an inverter or buffer of the level's own in the unit whose cell drives it
    # The kit's flip-flops have an inverted output alone, and synthesis puts the inverter of a value that
    # leaves its module into the module around it.
    drivers = {}
    for cell in instances:
        outputs = macros.get(cell["master"], {}).get("outputs")
        if outputs is None:
            stop(f"{level}: {cell['master']} of {cell['name']} is in no LEF file")
        for pin, nets in cell["pins"].items():
            if pin in outputs:
                for net in nets:
                    drivers[net] = cell
    moved = Counter()
    changed = True
    while changed:
        changed = False
        for cell in instances:
            if label_of[cell["name"]] != own or not REPEATER.match(cell["master"]):
                continue
            inputs = [nets for pin, nets in cell["pins"].items() if pin not in macros[cell["master"]]["outputs"]]
            if len(inputs) != 1 or len(inputs[0]) != 1 or inputs[0][0] not in drivers:
                continue
            driver = drivers[inputs[0][0]]
            label = label_of[driver["name"]]
            if label != own and driver["master"] not in blocks:
                label_of[cell["name"]] = label
                moved[label] += 1
                changed = True

    rows = {label: {"cells": 0, "registers": 0, "macros": 0, "moved": moved[label], "instances": paths[label]}
            for label in paths}
    for cell in instances:
        row = rows[label_of[cell["name"]]]
        if cell["master"] in blocks:
            row["macros"] += 1
        else:
            row["cells"] += 1
            if REGISTER.match(cell["master"]):
                row["registers"] += 1
    return rows


def reconcile(level, unit_instances, flat_instances, blocks, unit_path, flat_path):
    """Fail unless the netlist by unit holds the cells and registers of the flat netlist."""
    units = tally(unit_instances, blocks)
    flat = tally(flat_instances, blocks)
    for key in ("cells", "registers", "macros"):
        if units[key] != flat[key]:
            stop(f"{level}: {units[key]} {key} by unit, {flat[key]} in {flat_path}")
    unit_masters = Counter(cell["master"] for cell in unit_instances)
    flat_masters = Counter(cell["master"] for cell in flat_instances)
    if unit_masters != flat_masters:
        differences = sorted(set(unit_masters) | set(flat_masters),
                             key=lambda master: -abs(unit_masters[master] - flat_masters[master]))
        shown = ", ".join(f"{master} {unit_masters[master]} against {flat_masters[master]}"
                          for master in differences[:5] if unit_masters[master] != flat_masters[master])
        stop(f"{level}: the cell types by unit differ from {flat_path}: {shown}")
    unit_registers = {cell["name"] for cell in unit_instances if REGISTER.match(cell["master"])}
    flat_registers = {cell["name"] for cell in flat_instances if REGISTER.match(cell["master"])}
    if unit_registers != flat_registers:
        missing = sorted(flat_registers - unit_registers)[:3]
        extra = sorted(unit_registers - flat_registers)[:3]
        stop(f"{level}: the registers by unit differ from {flat_path}: missing {missing}, extra {extra}")
    say(f"{level}: {flat['cells']} cells, {flat['registers']} registers and {flat['macros']} macros "
        f"in {unit_path}, the same as {flat_path} by cell type and register name")
    return flat


def read_def(path):
    """Return the database unit, the rows and the (name, master, status) of every component."""
    text = open(need_file(path)).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        stop(f"{path} has no UNITS line")
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        stop(f"{path} has no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            stop(f"{path}: unparsed component: {statement[:80]}")
        status = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)", match.group(3))
        components.append((match.group(1), match.group(2), status.group(1) if status else "UNPLACED"))
    if len(components) != int(section.group(1)):
        stop(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return int(units.group(1)), rows, components


def kind_of(master, blocks):
    if master in blocks:
        return "macros"
    if TAP.match(master):
        return "taps"
    if FILL.match(master):
        return "fill"
    return "cells"


def count_placed(path, components, blocks):
    counts = Counter()
    for name, master, status in components:
        if status == "UNPLACED":
            stop(f"{path}: {name} is not placed")
        counts[kind_of(master, blocks)] += 1
    return counts


def utilization(path, macros, sites, blocks):
    """Cells, taps and macros over the core, by the rule of the partition check."""
    dbu, rows, components = read_def(path)
    if not rows:
        stop(f"{path} has no rows")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            stop(f"{path}: site {site} is in no LEF file")
        width, height = sites[site]
        x, y = int(x) / dbu, int(y) / dbu
        span_x = (int(count_x) - 1) * int(step_x) / dbu + width
        span_y = (int(count_y) - 1) * int(step_y) / dbu + height
        boxes.append((x, y, x + span_x, y + span_y))
    core_width = max(box[2] for box in boxes) - min(box[0] for box in boxes)
    core_height = max(box[3] for box in boxes) - min(box[1] for box in boxes)
    area = Counter()
    count = Counter()
    for name, master, _ in components:
        if master not in macros or macros[master]["size"] is None:
            stop(f"{path}: {master} of {name} is in no LEF file")
        width, height = macros[master]["size"]
        kind = kind_of(master, blocks)
        area[kind] += width * height
        count[kind] += 1
    used = area["cells"] + area["taps"] + area["macros"]
    core = core_width * core_height
    say(f"{path}: core {core_width:.3f} x {core_height:.3f} um, cells {area['cells']:.1f} um2, "
        f"taps {area['taps']:.1f} um2, macros {area['macros']:.1f} um2, fill and decap {area['fill']:.1f} um2, "
        f"utilization {100.0 * used / core:.2f}%")
    return {"core_width": core_width, "core_height": core_height, "core": core, "area": area,
            "count": count, "utilization": 100.0 * used / core}


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        stop(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout.strip()


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return lines


def number(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.1f}"


def paragraph(text):
    return textwrap.wrap(text, 100) + [""]


def unit_rows(rows, units, own):
    lines = []
    for label in [own] + [label for label, _ in units]:
        row = rows[label]
        instances = len(row["instances"])
        if label != own and instances == 0:
            continue
        lines.append([label, number(instances), number(row["cells"]), number(row["registers"]),
                      number(row["macros"]) if row["macros"] else ""])
    return lines


def main():
    lef_files = need("LEF_FILES").split()
    output = need("OUTPUT_FILE")
    macros, sites = read_lefs(lef_files)
    blocks = {name for name, macro in macros.items() if macro["class"].startswith("BLOCK")}
    say(f"{len(macros)} cells and {len(blocks)} blocks from {len(lef_files)} LEF files")

    # Read the netlists of both levels
    levels = {}
    for level, prefix, units, own in (("hiz_slice", "SLICE", SLICE_UNITS, SLICE_OWN),
                                      ("hiz_top", "TOP", TOP_UNITS, TOP_OWN)):
        unit_path = need(f"{prefix}_UNIT_NETLIST")
        flat_path = need(f"{prefix}_FLAT_NETLIST")
        say(f"{level}: reading {unit_path} and {flat_path}")
        levels[level] = {"units": units, "own": own, "unit_path": unit_path, "flat_path": flat_path,
                         "unit_instances": read_netlist(unit_path), "flat_instances": read_netlist(flat_path)}

    # Apply a deliberate fault for the test case
    case = os.environ.get("CHECK_CASE")
    if case:
        say(f"applying {case}")
        scope = {"levels": levels, "say": say}
        exec(compile(open(need_file(case)).read(), case, "exec"), scope)

    # Give every cell to a unit and check the sums against the flat netlists
    for level, data in levels.items():
        data["totals"] = reconcile(level, data["unit_instances"], data["flat_instances"], blocks,
                                   data["unit_path"], data["flat_path"])
        data["rows"] = by_unit(level, data["unit_instances"], data["units"], data["own"], macros, blocks)
        for key in ("cells", "registers", "macros"):
            summed = sum(row[key] for row in data["rows"].values())
            if summed != data["totals"][key]:
                stop(f"{level}: the units sum to {summed} {key}, the netlist holds {data['totals'][key]}")
        for label, row in data["rows"].items():
            say(f"{level}: {label}: {len(row['instances'])} instances, {row['cells']} cells "
                f"({row['moved']} inverters and buffers from the level), {row['registers']} registers, "
                f"{row['macros']} macros")

    # Count the placed instances of the whole block
    slice_final = need("SLICE_FINAL_DEF")
    top_final = need("TOP_FINAL_DEF")
    _, _, slice_components = read_def(slice_final)
    _, _, top_components = read_def(top_final)
    slice_placed = count_placed(slice_final, slice_components, blocks)
    partitions = sum(1 for _, master, _ in top_components if master == "hiz_slice")
    if partitions == 0:
        stop(f"{top_final} holds no hiz_slice instance")
    top_placed = count_placed(top_final, top_components, blocks)
    top_placed["macros"] -= partitions
    placed = {"hiz_top": top_placed, "hiz_slice": slice_placed}
    block = Counter()
    for kind in ("cells", "taps", "fill", "macros"):
        block[kind] = top_placed[kind] + partitions * slice_placed[kind]
    say(f"block: {sum(block.values())} placed instances: {block['cells']} cells, {block['taps']} taps, "
        f"{block['fill']} fill and decap, {block['macros']} macros")

    # Measure the slice's utilization at floorplan and on the final layout
    floorplan = utilization(need("SLICE_FLOORPLAN_DEF"), macros, sites, blocks)
    final = utilization(slice_final, macros, sites, blocks)

    # Write the tables
    commit = git("rev-parse", "--short", "HEAD")
    rtl_commit = git("log", "-1", "--format=%h", "--", "rtl", "macros")
    rtl_state = "with local changes" if git("status", "--porcelain", "--", "rtl", "macros") else "as committed"
    moved = {level: sum(row["moved"] for row in data["rows"].values()) for level, data in levels.items()}
    lines = [".. Generated by make unit-sizes (scripts/unit_sizes.py). Do not edit.", "",
             "Cells and registers by unit", "===========================", ""]
    lines += paragraph(
        f"Generated by ``make unit-sizes`` on commit {commit}, from the RTL of commit {rtl_commit} {rtl_state}. "
        "Each level is synthesized again with the settings of its flat synthesis, with every module kept "
        "and optimized across its borders, and each cell is counted in the RTL instance that holds it. "
        "A module without registers of its own (the bank scheduler, the merge lanes inside the merge, the "
        "unions inside the reduction) is merged into the module around it, and its cells are counted there. "
        "Synthesis also puts the output inverter of a register whose value leaves its module into the "
        "module around it, because the kit's flip-flops have an inverted output alone. Such an inverter or "
        "buffer at the level itself is counted in the unit of the cell that drives it "
        f"({number(moved['hiz_slice'])} in the slice, {number(moved['hiz_top'])} in the top). "
        "Cells exclude macros and partitions, which the Macros column counts, and registers are flip-flops.")
    for level, data in levels.items():
        totals = data["totals"]
        lines += [f"``{level}``", "-" * (len(level) + 4), ""]
        lines += table(["Unit", "Instances", "Cells", "Registers", "Macros"],
                       unit_rows(data["rows"], data["units"], data["own"])
                       + [["total", "", number(totals["cells"]), number(totals["registers"]),
                           number(totals["macros"])]], [46, 12, 12, 12, 12])
        partitions = sum(1 for cell in data["flat_instances"] if cell["master"] == "hiz_slice")
        blocks_text = f"{number(totals['macros'] - partitions)} macros"
        if partitions:
            blocks_text += f" and {partitions} partitions"
        lines += [""] + paragraph(
            f"The totals equal the flat netlist ``{data['flat_path']}`` cell type by cell type and register "
            f"by register: {number(totals['cells'])} cells, {blocks_text}, "
            f"{number(totals['cells'] + totals['macros'])} instances in all.")

    lines += ["Placed instances", "----------------", ""]
    lines += paragraph(
        f"Components of ``{top_final}`` without its {partitions} partitions, and those of ``{slice_final}`` "
        "once for each partition. Cells, taps, fill and decap cells, and macros are told apart as in the "
        "partition check.")
    rows = []
    for label, counts, factor in (("``hiz_top``", placed["hiz_top"], 1),
                                  ("``hiz_slice``", placed["hiz_slice"], 1),
                                  (f"{partitions} x ``hiz_slice``", placed["hiz_slice"], partitions),
                                  ("block", block, 1)):
        values = [counts[kind] * factor for kind in ("cells", "taps", "fill", "macros")]
        rows.append([label] + [number(value) for value in values]
                    + [number(sum(values) - values[2]), number(sum(values))])
    lines += table(["Level", "Cells", "Taps", "Fill and decap", "Macros", "Without fill and decap", "Total"],
                   rows)
    lines += [""]

    lines += ["Slice utilization", "-----------------", ""]
    lines += paragraph(
        "Cells, taps and macros over the core, without fill and decap cells, as the partition check counts "
        "them. The core is the extent of the rows. At the floorplan every flop has been swapped for its "
        "scan twin already.")
    rows = []
    for label, path, data in (("floorplan", need("SLICE_FLOORPLAN_DEF"), floorplan),
                              ("final layout", slice_final, final)):
        rows.append([f"{label} (``{path}``)", area(data["area"]["cells"]), area(data["area"]["taps"]),
                     area(data["area"]["macros"]), area(data["area"]["fill"]),
                     f"{data['core_width']:.3f} x {data['core_height']:.3f} = {area(data['core'])}",
                     f"{data['utilization']:.2f}%"])
    lines += table(["Stage", "Cells (um2)", "Taps (um2)", "Macros (um2)", "Fill and decap (um2), not counted",
                    "Core (um2)", "Utilization"], rows)
    lines += [""]

    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    say(f"wrote {output}")
    say("PASS")


main()
