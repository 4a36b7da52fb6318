# Hand-off abstract against the die outline

import os
import struct
import sys
import time

TOP = "hiz_top"
OUTLINE_LAYER = (235, 0)

faults = 0


def say(text):
    print(f"outline: {text}", flush=True)


def fault(text):
    global faults
    faults += 1
    print(f"FAULT: {text}", flush=True)


def gds_real(data):
    """Decode an eight-byte GDSII real (excess-64, base 16)."""
    sign = -1 if data[0] & 0x80 else 1
    exponent = (data[0] & 0x7F) - 64
    mantissa = int.from_bytes(data[1:8], "big") / float(1 << 56)
    return sign * mantissa * 16.0 ** exponent


def read_outlines(path, structure):
    """Return the boundaries on OUTLINE_LAYER inside one structure of a GDS file, in microns."""
    with open(path, "rb") as source:
        data = source.read()
    outlines = []
    current = None
    micron = None
    boundary = None
    position = 0
    unpack = struct.unpack_from
    while position + 4 <= len(data):
        length, record = unpack(">HH", data, position)
        if length < 4:
            if record == 0 and length == 0:
                break
            raise ValueError(f"record of {length} bytes at byte {position}")
        if record == 0x0305:
            micron = 1e-6 / gds_real(data[position + 12:position + 20])
        elif record == 0x0606:
            current = data[position + 4:position + length].rstrip(b"\0").decode()
        elif record == 0x0700:
            current = None
        elif record == 0x0800 and current == structure:
            boundary = {}
        elif boundary is not None and record in (0x0D02, 0x0E02):
            boundary[record] = unpack(">h", data, position + 4)[0]
        elif boundary is not None and record == 0x1003:
            count = (length - 4) // 8
            values = unpack(f">{2 * count}i", data, position + 4)
            boundary["xy"] = list(zip(values[0::2], values[1::2]))
        elif record == 0x1100 and boundary is not None:
            if (boundary.get(0x0D02), boundary.get(0x0E02)) == OUTLINE_LAYER:
                if not micron:
                    raise ValueError("a boundary comes before the UNITS record")
                corners = [(x / micron, y / micron) for x, y in boundary.get("xy", [])]
                if len(corners) > 1 and corners[0] == corners[-1]:
                    corners = corners[:-1]
                outlines.append(corners)
            boundary = None
        elif record == 0x0400:
            break
        position += length
    return outlines


def inside(point, corners):
    """Ray-cast test of a point against a polygon."""
    x, y = point
    hit = False
    for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            hit = not hit
    return hit


def area_outside(rect, corners):
    """Area of a rectangle outside a rectilinear polygon, summed over the grid of both shapes' coordinates."""
    x0, y0, x1, y1 = rect
    xs = sorted({x for x, _ in corners if x0 < x < x1} | {x0, x1})
    ys = sorted({y for _, y in corners if y0 < y < y1} | {y0, y1})
    outside = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not inside(((left + right) / 2, (bottom + top) / 2), corners):
                outside += (right - left) * (top - bottom)
    return outside


def lef_obstructions(path, level):
    """Return the macro's SIZE and {layer: [rectangles]} of its OBS section."""
    size = None
    layers = {}
    layer = None
    section = None
    with open(path) as source:
        for line in source:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "MACRO":
                section = "macro" if words[1:2] == [level] else None
            elif section and words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif section and words[0] == "OBS":
                section = "obs"
            elif section == "obs" and words[0] == "LAYER":
                layer = words[1]
                layers.setdefault(layer, [])
            elif section == "obs" and words[0] == "RECT" and layer:
                layers[layer].append(tuple(float(word) for word in words[1:5]))
            elif section == "obs" and words == ["END"]:
                section = "macro"
    return size, layers


def main():
    if len(sys.argv) != 2:
        print("usage: check_outline.py FOLDER")
        return 2
    folder = sys.argv[1]
    started = time.time()
    say(f"checking {folder}")

    # Read the die boundary and the abstract
    try:
        outlines = read_outlines(os.path.join(folder, f"{TOP}.gds"), TOP)
    except (OSError, ValueError, UnicodeDecodeError, struct.error) as error:
        fault(f"{TOP}.gds unparsed: {error}")
        outlines = None
    try:
        size, layers = lef_obstructions(os.path.join(folder, f"{TOP}.lef"), TOP)
    except (OSError, ValueError, IndexError) as error:
        fault(f"{TOP}.lef unparsed: {error}")
        layers = None

    # Compare them
    if outlines is not None and len(outlines) != 1:
        fault(f"{TOP}.gds outline: {len(outlines)} boundaries on layer {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]} "
              f"in {TOP}, not one")
    elif outlines is not None and layers is not None:
        corners = outlines[0]
        xs = [x for x, _ in corners]
        ys = [y for _, y in corners]
        box = (max(xs) - min(xs), max(ys) - min(ys))
        say(f"{TOP}.gds: die boundary of {len(corners)} corners, bounding box {box[0]:.3f} by {box[1]:.3f} um")
        if size is None or any(abs(a - b) > 0.001 for a, b in zip(size, box)):
            fault(f"{TOP}.lef outline: SIZE {size} is not the bounding box of the die boundary")
        if not layers:
            fault(f"{TOP}.lef obstructions: the abstract has no OBS layer")
        for layer, rects in sorted(layers.items()):
            outside = sum(area_outside(rect, corners) for rect in rects)
            if outside > 0.001:
                fault(f"{TOP}.lef obstructions: outside the die boundary of {TOP}.gds, layer {layer}: "
                      f"{outside:.1f} um2")
        if layers:
            say(f"{TOP}.lef: {len(layers)} obstruction layers read against the die boundary")

    elapsed = time.time() - started
    if faults:
        say(f"FAIL, {faults} fault(s), {elapsed:.0f} s")
        return 1
    say(f"PASS, no obstruction of {TOP}.lef outside the die boundary of {TOP}.gds, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
