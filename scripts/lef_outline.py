# Abstract obstructions on the die outline

import re
import sys


def say(text):
    print(f"lef-outline: {text}", flush=True)


def die_area(path):
    """Return the die area of a DEF as a list of (x, y) corners in microns."""
    with open(path) as source:
        text = source.read(1 << 20)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    area = re.search(r"^DIEAREA (.*?);", text, flags=re.M | re.S)
    if not units or not area:
        raise ValueError(f"{path} has no UNITS or DIEAREA line in its header")
    scale = int(units.group(1))
    corners = [(int(x) / scale, int(y) / scale)
               for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(corners) < 4:
        raise ValueError(f"{path}: DIEAREA has {len(corners)} corners")
    return corners


def rectangles(corners):
    """Cut a rectilinear polygon into bands of rectangles, merging bands that span the same x range."""
    edges = []
    for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
        elif y0 != y1:
            raise ValueError(f"edge ({x0}, {y0}) to ({x1}, {y1}) is not rectilinear")
    levels = sorted({y for _, low, high in edges for y in (low, high)})
    bands = []
    for low, high in zip(levels, levels[1:]):
        crossings = sorted(x for x, bottom, top in edges if bottom <= low and top >= high)
        spans = list(zip(crossings[0::2], crossings[1::2]))
        if bands and bands[-1][2] == low and bands[-1][3] == spans:
            bands[-1][2] = high
        else:
            bands.append([low, low, high, spans])
    return [(x0, low, x1, high) for _, low, high, spans in bands for x0, x1 in spans]


def main():
    if len(sys.argv) != 3:
        print("usage: lef_outline.py DEF LEF")
        return 2
    def_path, lef_path = sys.argv[1:]
    corners = die_area(def_path)
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    box = (min(xs), min(ys), max(xs), max(ys))
    parts = rectangles(corners)
    if len(parts) == 1:
        say(f"{lef_path}: the die is a rectangle, the abstract stays as written")
        return 0

    # Replace each obstruction over the whole bounding box with the outline's rectangles
    with open(lef_path) as source:
        lines = source.read().split("\n")
    written = []
    layers = 0
    inside_obstructions = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            inside_obstructions = True
        elif words[:1] == ["END"] and len(words) == 1:
            inside_obstructions = False
        if inside_obstructions and words[:1] == ["RECT"] and len(words) == 6 and words[5] == ";":
            try:
                rect = tuple(float(word) for word in words[1:5])
            except ValueError:
                rect = None
            if rect and all(abs(a - b) < 1e-6 for a, b in zip(rect, box)):
                indent = line[:len(line) - len(line.lstrip())]
                written.extend(f"{indent}RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in parts)
                layers += 1
                continue
        written.append(line)
    if layers == 0:
        say(f"FAIL, {lef_path} has no obstruction over the bounding box {box}")
        return 1
    with open(lef_path, "w") as target:
        target.write("\n".join(written))
    say(f"{lef_path}: {layers} layers now blocked on the {len(corners)}-corner die outline, "
        f"{len(parts)} rectangles each in place of the bounding box")
    return 0


if __name__ == "__main__":
    sys.exit(main())
