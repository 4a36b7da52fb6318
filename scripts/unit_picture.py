#!/usr/bin/env python3
# Unit picture of the top level

import argparse
import os
import re
import struct
import sys
import time
import zlib
from array import array
from collections import Counter, defaultdict

# Units by the first name of the RTL path
TOP_UNITS = [
    ("level 1", "LEVEL 1", (31, 119, 180), r"u_level1"),
    ("level 2", "LEVEL 2", (255, 127, 14), r"u_level2"),
    ("links", "LINKS", (44, 160, 44), r"g_link\[\d+\]"),
    ("port registers", "PORT REGISTERS", (214, 39, 40), r"u_port[01]"),
    ("query", "QUERY", (148, 103, 189), r"u_query"),
    ("clamps", "CLAMPS", (188, 189, 34), r"g_clamp\[\d+\]"),
    ("control", "CONTROL", (227, 119, 194),
     r"u_scan_gate|u_clear_barrier|u_power|u_crossbar|u_reset_sync|u_clock_mux|g_gate\[\d+\]"),
]
SLICE_UNITS = [
    ("merge", "MERGE", (230, 171, 2), r"u_merge"),
    ("queue", "QUEUE", (23, 190, 207), r"u_queue"),
    ("flags", "FLAGS", (40, 40, 140), r"u_flags"),
    ("reduce", "REDUCE", (231, 41, 138), r"u_reduce"),
]

# Registers of a level itself, outside every unit
# Synthesis names them after their signal with a cell type suffix such as $_DFFE_PP_.
# The bank clock gates join them, because the banks show as their macros.
TOP_OWN = ("top level", "TOP LEVEL", (0, 128, 128), r"(?!)")
SLICE_OWN = ("slice level", "SLICE LEVEL", (166, 86, 40), r"g_bank\[\d+\]")
FLOW = ("flow-added", "FLOW-ADDED", (200, 200, 200), None)
UNTRACED = ("untraced logic", "UNTRACED", (130, 130, 130), None)

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ANONYMOUS = re.compile(r"^_\d+_$")
OWN_REGISTER = re.compile(r"\$_[A-Z0-9_]+_$")
ORIENTATIONS = {"N", "S", "FN", "FS"}

# Leave scan, clock and high-fanout nets out of the tracing
# A scan input joins the registers of two units, and a clock or enable net joins hundreds of cells.
SKIPPED_PINS = {"SI", "SE", "CLK", "GCLK", "ENA"}
FANOUT_LIMIT = 16

BACKGROUND = (255, 255, 255)
DIE_LINE = (40, 40, 40)
SLICE_LINE = (70, 70, 70)
MACRO_FILL = (236, 236, 242)
MACRO_LINE = (25, 25, 40)
TEXT = (20, 20, 20)


def say(text):
    print(f"unit-picture: {text}", flush=True)


def stop(text):
    print(f"unit-picture: FAIL: {text}", flush=True)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# Read sizes and classes of every LEF macro
def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            stop(f"{path} is missing")
        macro = None
        properties = False
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                        properties = False
                elif words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"size": None, "class": ""}
                elif macro and words[0] == "CLASS" and not masters[macro]["class"]:
                    masters[macro]["class"] = words[1].rstrip(";")
                elif macro and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        stop(f"{path}:{number}: unparsed SIZE of {macro}")
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
        say(f"read {path}")
    return masters


# Read the outline, components and nets of one DEF
def read_def(path, trace):
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    units = None
    die = None
    components = []
    nets = []
    section = None
    statement = ""
    collecting = False
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
                    if len(points) == 2:
                        (x0, y0), (x1, y1) = points
                        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                    if len(points) < 4:
                        stop(f"{path}:{number}: unparsed DIEAREA")
                    die = points
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif trace and text.startswith("NETS "):
                    section = "nets"
                continue

            if section == "components":
                if text.startswith("END COMPONENTS"):
                    section = None
                    continue
                statement += " " + text
                if not statement.rstrip().endswith(";"):
                    continue
                components.append(parse_component(path, number, statement))
                statement = ""
                continue

            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                collecting = True
                statement = text[2:]
            elif collecting:
                statement += " " + text
            if collecting:
                end = min((statement.find(mark) for mark in "+;" if mark in statement), default=-1)
                if end >= 0:
                    nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement[:end]))
                    collecting = False
                    statement = ""

    if units is None or die is None:
        stop(f"{path} has no UNITS or DIEAREA line")
    if not components:
        stop(f"{path} has no components")
    if trace and not any(nets):
        stop(f"{path} has no net connections")
    return units, die, components, nets


def parse_component(path, number, statement):
    head = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
    place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
    if not head:
        stop(f"{path}:{number}: unparsed component: {statement.strip()[:120]}")
    name, master = head.groups()
    if not place:
        if PHYSICAL.match(master):
            return None
        stop(f"{path}:{number}: {unescape(name)} has no placement")
    orientation = place.group(4)
    if orientation not in ORIENTATIONS:
        stop(f"{path}:{number}: {unescape(name)} has orientation {orientation}, which the picture does not draw")
    return unescape(name), master, int(place.group(2)), int(place.group(3)), orientation


# Sort the components of a level into units, macros, partitions and flow-added cells
def classify(level, components, masters, units, own, partition):
    patterns = [(re.compile(rf"^({pattern})$"), key) for key, _, _, pattern in units]
    cells = {}
    macros = []
    partitions = []
    skipped = 0
    for component in components:
        if component is None:
            skipped += 1
            continue
        name, master, x, y, orientation = component
        if master not in masters or masters[master]["size"] is None:
            stop(f"{level}: {name} is a {master}, which no LEF gives a size")
        if PHYSICAL.match(master):
            skipped += 1
            continue
        if master == partition:
            partitions.append(component)
            continue
        if masters[master]["class"] == "BLOCK":
            macros.append(component)
            continue
        first = re.split(r"[./]", name)[0]
        group = next((key for pattern, key in patterns if pattern.match(first)), None)
        if group is None and (OWN_REGISTER.search(first) or re.match(rf"^({own[3]})$", first)):
            group = own[0]
        if group is None and re.match(r"^[ug]_", first):
            stop(f"{level}: {name} lies in {first}, which is not a unit of the picture")
        if group is None:
            group = "anonymous" if ANONYMOUS.match(name) else FLOW[0]
        cells[name] = [group, master, x, y, group == "anonymous"]
    say(f"{level}: {len(cells)} cells, {len(macros)} macros, {len(partitions)} partitions, "
        f"{skipped} tap, fill and decap cells left out")
    return cells, macros, partitions


# Give each anonymous synthesis cell the unit of its nearest named cell
# Names are kept on registers alone, so the logic between them is reached through its nets, a layer at a time.
# A cell reached from several units in the same layer takes the unit with the most connections.
def trace(level, cells, nets, order):
    neighbours = defaultdict(list)
    for net in nets:
        members = [unescape(component) for component, pin in net
                   if component != "PIN" and pin not in SKIPPED_PINS and unescape(component) in cells]
        if len(members) < 2 or len(members) > FANOUT_LIMIT:
            continue
        for member in members:
            neighbours[member].extend(other for other in members if other != member)

    label = {name: cell[0] for name, cell in cells.items() if cell[0] not in ("anonymous", FLOW[0])}
    frontier = list(label)
    layers = 0
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for other in neighbours[name]:
                if other not in label:
                    votes[other][label[name]] += 1
        frontier = []
        for name, counter in votes.items():
            label[name] = max(counter, key=lambda group: (counter[group], -order[group]))
            frontier.append(name)
        layers += 1 if frontier else 0

    traced = Counter()
    for name, cell in cells.items():
        if cell[0] != "anonymous":
            continue
        cell[0] = label.get(name, UNTRACED[0])
        traced[cell[0]] += 1
    say(f"{level}: traced {sum(traced.values())} anonymous cells in {layers} layers, "
        f"{traced[UNTRACED[0]]} left untraced")
    return traced


def footprint(masters, master, units):
    width, height = masters[master]["size"]
    return round(width * units), round(height * units)


# Map a box of the partition into the top
def transform(box, origin, size, placement):
    x0, y0, x1, y1 = box[0] - origin[0], box[1] - origin[1], box[2] - origin[0], box[3] - origin[1]
    width, height = size
    left, bottom, orientation = placement
    if orientation in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orientation in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return left + x0, bottom + y0, left + x1, bottom + y1


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            self.pixels[offset:offset + 3] = bytes(colour)

    def fill(self, x0, y0, x1, y1, colour):
        for y in range(max(0, y0), min(self.height, y1)):
            for x in range(max(0, x0), min(self.width, x1)):
                self.dot(x, y, colour)

    def frame(self, x0, y0, x1, y1, colour, thickness):
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def write(self, path):
        rows = b"".join(b"\0" + bytes(self.pixels[3 * self.width * y:3 * self.width * (y + 1)])
                        for y in range(self.height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        temporary = path + ".part"
        with open(temporary, "wb") as image:
            image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                        + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
        os.replace(temporary, path)


# Glyphs of the legend, five columns by seven rows
FONT = {
    " ": ["00000"] * 7,
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "N": ["10001", "11001", "10101", "10011", "10001", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "Q": ["01110", "10001", "10001", "10001", "10101", "10010", "01101"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "W": ["10001", "10001", "10001", "10101", "10101", "10101", "01010"],
    "Y": ["10001", "10001", "01010", "00100", "00100", "00100", "00100"],
}


def text_width(text, scale):
    return len(text) * 6 * scale - scale


def draw_text(canvas, x, y, text, scale, colour):
    for index, letter in enumerate(text):
        if letter not in FONT:
            stop(f"the legend font has no glyph for {letter!r}")
        for row, bits in enumerate(FONT[letter]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    left = x + (6 * index + column) * scale
                    canvas.fill(left, y + row * scale, left + scale, y + (row + 1) * scale, colour)


def inside(polygon, x, y):
    crossings = False
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings = not crossings
    return crossings


def main():
    parser = argparse.ArgumentParser(description="Draw the units of the routed top")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--partition", default="hiz_slice")
    parser.add_argument("--names-only", action="store_true", help="leave anonymous synthesis cells untraced")
    arguments = parser.parse_args()
    start = time.time()

    masters = read_lefs(arguments.lef)
    if arguments.partition not in masters or masters[arguments.partition]["size"] is None:
        stop(f"no LEF gives the size of {arguments.partition}")

    # Read both levels
    say(f"reading {arguments.top_def}")
    top_units, top_die, top_components, top_nets = read_def(arguments.top_def, not arguments.names_only)
    say(f"reading {arguments.slice_def}")
    slice_units, slice_die, slice_components, slice_nets = read_def(arguments.slice_def, not arguments.names_only)
    if slice_units != top_units:
        stop(f"the slice DEF has {slice_units} units a micron and the top {top_units}")
    units = top_units

    groups = TOP_UNITS + [TOP_OWN] + SLICE_UNITS + [SLICE_OWN, FLOW, UNTRACED]
    order = {group[0]: index for index, group in enumerate(groups)}
    top_cells, top_macros, partitions = classify("hiz_top", top_components, masters, TOP_UNITS, TOP_OWN,
                                                 arguments.partition)
    slice_cells, slice_macros, inner = classify("hiz_slice", slice_components, masters, SLICE_UNITS, SLICE_OWN,
                                                arguments.partition)
    if inner:
        stop(f"the slice DEF holds {len(inner)} instances of {arguments.partition}")
    if not partitions:
        stop(f"the top DEF places no {arguments.partition}")

    # Trace the anonymous logic
    for level, cells, nets in (("hiz_top", top_cells, top_nets), ("hiz_slice", slice_cells, slice_nets)):
        if arguments.names_only:
            for cell in cells.values():
                if cell[0] == "anonymous":
                    cell[0] = UNTRACED[0]
        else:
            trace(level, cells, nets, order)

    # Check the partition against its abstract
    xs = [x for x, _ in slice_die]
    ys = [y for _, y in slice_die]
    slice_origin = (min(xs), min(ys))
    slice_size = (max(xs) - min(xs), max(ys) - min(ys))
    if slice_size != footprint(masters, arguments.partition, units):
        stop(f"the slice DEF outline {slice_size} differs from the abstract's size "
             f"{footprint(masters, arguments.partition, units)}")

    # Collect every box to draw, in top coordinates
    boxes = []
    counts = Counter()
    for name, (group, master, x, y, traced) in top_cells.items():
        width, height = footprint(masters, master, units)
        boxes.append((x, y, x + width, y + height, group))
        counts[("hiz_top", group)] += 1
        counts[("hiz_top", group, "traced")] += traced
    macro_boxes = []
    for name, master, x, y, orientation in top_macros:
        width, height = footprint(masters, master, units)
        macro_boxes.append((x, y, x + width, y + height))
        counts[("hiz_top", "macro " + master)] += 1
    slice_boxes = []
    for instance, master, left, bottom, orientation in partitions:
        placement = (left, bottom, orientation)
        slice_boxes.append(transform((slice_origin[0], slice_origin[1], slice_origin[0] + slice_size[0],
                                      slice_origin[1] + slice_size[1]), slice_origin, slice_size, placement))
        for name, (group, cell_master, x, y, traced) in slice_cells.items():
            width, height = footprint(masters, cell_master, units)
            boxes.append(transform((x, y, x + width, y + height), slice_origin, slice_size, placement) + (group,))
            counts[("hiz_slice", group)] += 1
            counts[("hiz_slice", group, "traced")] += traced
        for name, macro_master, x, y, macro_orientation in slice_macros:
            width, height = footprint(masters, macro_master, units)
            macro_boxes.append(transform((x, y, x + width, y + height), slice_origin, slice_size, placement))
            counts[("hiz_slice", "macro " + macro_master)] += 1
        say(f"placed {instance} at ({left}, {bottom}) {orientation}")

    # Scale the die to the picture
    die_x = [x for x, _ in top_die]
    die_y = [y for _, y in top_die]
    margin = 6
    scale = (arguments.width - 2 * margin) / (max(die_x) - min(die_x))
    height = round((max(die_y) - min(die_y)) * scale) + 2 * margin

    def column(x):
        return margin + (x - min(die_x)) * scale

    def row(y):
        return margin + (max(die_y) - y) * scale

    # Accumulate the area of each group in every pixel
    areas = [array("f", bytes(4 * arguments.width * height)) for _ in order]
    for x0, y0, x1, y1, group in boxes:
        left, right = column(x0), column(x1)
        top, bottom = row(y1), row(y0)
        plane = areas[order[group]]
        for py in range(int(top), min(height - 1, int(bottom)) + 1):
            overlap_y = min(bottom, py + 1) - max(top, py)
            if overlap_y <= 0:
                continue
            for px in range(int(left), min(arguments.width - 1, int(right)) + 1):
                overlap_x = min(right, px + 1) - max(left, px)
                if overlap_x > 0:
                    plane[py * arguments.width + px] += overlap_x * overlap_y

    # Colour each pixel by its largest group
    canvas = Canvas(arguments.width, height)
    colours = {group[0]: group[2] for group in groups}
    keys = list(order)
    for index in range(arguments.width * height):
        best = None
        best_area = 0.0
        for plane_index, plane in enumerate(areas):
            if plane[index] > best_area:
                best, best_area = plane_index, plane[index]
        if best is not None:
            canvas.pixels[3 * index:3 * index + 3] = bytes(colours[keys[best]])

    # Outline the partitions, the macros and the die
    for x0, y0, x1, y1 in slice_boxes:
        canvas.frame(round(column(x0)), round(row(y1)), round(column(x1)), round(row(y0)), SLICE_LINE, 1)
    for x0, y0, x1, y1 in macro_boxes:
        left, top, right, bottom = round(column(x0)), round(row(y1)), round(column(x1)), round(row(y0))
        canvas.fill(left, top, right, bottom, MACRO_FILL)
        canvas.frame(left, top, right, bottom, MACRO_LINE, 2)
    for (x0, y0), (x1, y1) in zip(top_die, top_die[1:] + top_die[:1]):
        left, right = sorted((round(column(x0)), round(column(x1))))
        top, bottom = sorted((round(row(y0)), round(row(y1))))
        canvas.fill(left - 1, top - 1, right + 1, bottom + 1, DIE_LINE)

    # Place the legend in an empty corner, or below the die when no corner is free
    drawn = {key[1] for key in counts}
    entries = [("TOP", None)] + [(group[1], group[2]) for group in TOP_UNITS + [TOP_OWN] if group[0] in drawn]
    entries += [("SLICE", None)] + [(group[1], group[2]) for group in SLICE_UNITS + [SLICE_OWN] if group[0] in drawn]
    entries += [("", None)] + [(group[1], group[2]) for group in (FLOW, UNTRACED) if group[0] in drawn]
    entries += [("MACRO", "macro")]
    text_scale = 2
    line = 9 * text_scale
    swatch = 7 * text_scale
    legend_width = max(text_width(text, text_scale) for text, _ in entries) + swatch + 4 * text_scale + 2 * margin
    legend_height = line * len(entries) + 2 * margin
    corner = (arguments.width - margin - legend_width, margin + 4)
    polygon = [(column(x), row(y)) for x, y in top_die]
    corners = [(corner[0] + dx, corner[1] + dy) for dx in (0, legend_width) for dy in (0, legend_height)]
    if any(inside(polygon, x, y) for x, y in corners):
        grown = Canvas(arguments.width, height + legend_height)
        grown.pixels[:len(canvas.pixels)] = canvas.pixels
        canvas = grown
        corner = (margin, height)
    left, top = corner
    for index, (text, colour) in enumerate(entries):
        y = top + margin + index * line
        if colour is None:
            draw_text(canvas, left + margin, y, text, text_scale, TEXT)
            continue
        box_left = left + margin
        if colour == "macro":
            canvas.fill(box_left, y, box_left + swatch, y + swatch, MACRO_FILL)
            canvas.frame(box_left, y, box_left + swatch, y + swatch, MACRO_LINE, 2)
        else:
            canvas.fill(box_left, y, box_left + swatch, y + swatch, colour)
        draw_text(canvas, box_left + swatch + 4 * text_scale, y, text, text_scale, TEXT)

    # Write the picture and the counts
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    canvas.write(arguments.output)
    for level, label in (("hiz_top", "top"), ("hiz_slice", "each slice")):
        instances = 1 if level == "hiz_top" else len(partitions)
        for group in groups:
            total = counts[(level, group[0])] // instances
            traced = counts[(level, group[0], "traced")] // instances
            if total and group[0] in (FLOW[0], UNTRACED[0]):
                say(f"{label}: {group[0]}: {total} cells")
            elif total:
                say(f"{label}: {group[0]}: {total} cells, {total - traced} by name and {traced} through their nets")
        for key in sorted(counts):
            if key[0] == level and len(key) == 2 and key[1].startswith("macro "):
                say(f"{label}: {key[1][6:]}: {counts[key] // instances} macros")
    say(f"wrote {arguments.output}, {canvas.width} by {canvas.height} pixels, in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
