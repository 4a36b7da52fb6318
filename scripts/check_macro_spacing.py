# M4 spacing at the macros

import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

from check_common import Messages

RULE = "M4.S.2"
M4 = (40, 0)
FRAME_UM = 3.0
JUDGED_UM = 1.0

MESSAGES = Messages("macro-spacing", "FAIL, the check could not run")
say, stop, need, need_file = MESSAGES.say, MESSAGES.stop, MESSAGES.need, MESSAGES.need_file


# Read the M4 pin and supply rectangles of a macro from its LEF, in microns
def read_macro_lef(path):
    macros = {}
    name = None
    in_pin = in_port = in_obs = False
    layer = None
    with open(need_file(path)) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and not line[0].isspace():
                name = words[1]
                macros[name] = {"size": None, "rects": []}
            elif name is None:
                continue
            elif key == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                in_pin = True
            elif key == "OBS":
                in_obs = True
            elif key == "PORT":
                in_port = True
                layer = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and in_pin and in_port and not in_obs and layer == "M4":
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                macros[name]["rects"].append(db.DBox(x1, y1, x2, y2))
            elif key == "END":
                if len(words) > 1 and words[1] == name:
                    name = None
                    in_pin = in_port = in_obs = False
                elif in_port:
                    in_port = False
                elif in_obs:
                    in_obs = False
                elif in_pin:
                    in_pin = False
    for macro, data in macros.items():
        if data["size"] is None or not data["rects"]:
            stop(f"macro {macro} in {path} has no SIZE or no M4 pin rectangle")
    return macros


# Read the die box and the placed components of a DEF, in microns
def read_def(path, wanted):
    units = None
    die = None
    parts = []
    statement = ""
    in_components = False
    with open(need_file(path)) as def_file:
        for line in def_file:
            if not in_components:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [float(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = points[0::2], points[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif line.startswith("COMPONENTS"):
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if len(words) > 2 and words[0] == "-" and words[2] in wanted:
                match = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
                if not match:
                    stop(f"component {words[1]} in {path} is not placed")
                parts.append((words[1], words[2], float(match[1]), float(match[2]), match[3]))
    if units is None or die is None or not in_components:
        stop(f"{path} has no UNITS, DIEAREA or COMPONENTS")
    scale = 1.0 / units
    box = db.DBox(die[0] * scale, die[1] * scale, die[2] * scale, die[3] * scale)
    return box, [(name, master, x * scale, y * scale, orient) for name, master, x, y, orient in parts]


# Place a cell of the given size by its DEF orientation and location
# Only the orientations without a turn are taken, because the DEFs use N and FN and a turned macro
# would have vertical M4 pins that this check does not expect.
ORIENTATIONS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "FN": db.DTrans.M90, "FS": db.DTrans.M0}


def placement(width, height, x, y, orient, where):
    if orient not in ORIENTATIONS:
        stop(f"{where} has orientation {orient}, which the check does not handle")
    turn = db.DTrans(ORIENTATIONS[orient])
    moved = turn * db.DBox(0, 0, width, height)
    return db.DTrans(x - moved.left, y - moved.bottom) * turn


# Find every macro instance of the level and where it sits
def find_macros(def_path, macros, sub_defs):
    wanted = set(macros) | set(sub_defs)
    _, parts = read_def(def_path, wanted)
    found = []
    for name, master, x, y, orient in parts:
        if master in macros:
            width, height = macros[master]["size"]
            found.append((name, master, placement(width, height, x, y, orient, name)))
            continue
        sub_die, sub_parts = read_def(sub_defs[master], set(macros))
        outer = placement(sub_die.width(), sub_die.height(), x, y, orient, name)
        for sub_name, sub_master, sub_x, sub_y, sub_orient in sub_parts:
            width, height = macros[sub_master]["size"]
            inner = placement(width, height, sub_x, sub_y, sub_orient, f"{name}/{sub_name}")
            found.append((f"{name}/{sub_name}", sub_master, outer * inner))
    return found


# Compare the placements with the macro cells in the GDS, so a wrong offset cannot pass unseen
def check_against_gds(layout, found, macros):
    dbu = layout.dbu
    in_gds = []
    for cell in layout.each_cell():
        if cell.name not in macros:
            continue
        iterator = db.RecursiveInstanceIterator(layout, layout.top_cell())
        iterator.targets = [cell.cell_index()]
        iterator.all_targets_enabled = False
        while not iterator.at_end():
            instance_trans = iterator.trans() * iterator.current_inst_element().specific_cplx_trans()
            width, height = macros[cell.name]["size"]
            in_gds.append((cell.name, instance_trans.to_itrans(dbu) * db.DBox(0, 0, width, height)))
            iterator.next()
    faults = 0
    for name, master, trans in found:
        box = trans * db.DBox(0, 0, *macros[master]["size"])
        if not any(master == gds_master and box.enlarged(0.001, 0.001).contains(gds_box.p1) and
                   box.enlarged(0.001, 0.001).contains(gds_box.p2) for gds_master, gds_box in in_gds):
            print(f"FAULT: {name} ({master}) at {box} has no macro cell at that place in the GDS")
            faults += 1
    if len(in_gds) != len(found):
        print(f"FAULT: the GDS holds {len(in_gds)} macro cells and the DEFs {len(found)}")
        faults += 1
    if faults:
        stop("macro placements do not match the GDS")
    say(f"{len(found)} macro placements match the GDS")


# Build the windows of both variants
def build_windows(gds_path, found, macros):
    design = db.Layout()
    design.read(need_file(gds_path))
    if len(design.top_cells()) != 1:
        stop(f"{gds_path} has {len(design.top_cells())} top cells")
    check_against_gds(design, found, macros)
    dbu = design.dbu
    to_dbu = db.CplxTrans(dbu).inverted()

    windows = []
    frame = db.Region()
    lef_shapes = db.Region()
    for name, master, trans in found:
        box = trans * db.DBox(0, 0, *macros[master]["size"])
        pins = [trans * rect for rect in macros[master]["rects"]]
        windows.append({"instance": name, "master": master, "box": box, "rects": pins,
                        "judged": to_dbu * box.enlarged(JUDGED_UM, JUDGED_UM)})
        frame.insert(to_dbu * box.enlarged(FRAME_UM, FRAME_UM))
        for rect in pins:
            lef_shapes.insert(to_dbu * rect)
    if not windows:
        stop("no macro instance found, so there is no window to check")
    frame.merge()

    variant_a = db.Layout()
    variant_a.dbu = dbu
    top_a = variant_a.create_cell("macro_windows")
    source_top = design.top_cell()
    copied = 0
    for index in design.layer_indexes():
        info = design.get_info(index)
        if info.datatype != 0:
            continue
        shapes = db.Region(db.RecursiveShapeIterator(design, source_top, index, frame, True)) & frame
        if shapes.is_empty():
            continue
        copied += shapes.count()
        top_a.shapes(variant_a.layer(info.layer, info.datatype)).insert(shapes)
    if copied == 0:
        stop(f"{gds_path} has no drawn shape in the windows")
    m4_a = variant_a.layer(*M4)
    top_a.shapes(m4_a).insert(lef_shapes)

    variant_b = db.Layout()
    variant_b.dbu = dbu
    top_b = variant_b.create_cell("macro_windows")
    top_b.shapes(variant_b.layer(*M4)).insert(lef_shapes)
    say(f"{len(windows)} windows, {copied} design shapes and {lef_shapes.count()} macro rectangles")
    return variant_a, top_a, m4_a, variant_b, windows


# Run the kit's deck on a window layout and read back its rule markers
def run_deck(deck, layout, label, work_dir, cpus):
    gds = os.path.abspath(os.path.join(work_dir, f"{label}.gds"))
    report = os.path.abspath(os.path.join(work_dir, f"{label}.lyrdb"))
    log = os.path.join(work_dir, f"{label}.log")
    layout.write(gds)
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    # Pin the deck to the thread budget, because it asks for 8 threads of its own.
    if cpus:
        command = ["taskset", "-c", cpus] + command
    start = time.time()
    with open(log, "w") as log_file:
        try:
            status = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT, timeout=1800).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            stop(f"deck on {label} did not run: {error}")
    seconds = time.time() - start

    # Look for errors in the log too, because the deck can exit 0 after one.
    with open(log) as log_file:
        errors = [line.strip() for line in log_file if line.startswith("ERROR")]
    if status != 0 or errors or not os.path.isfile(report):
        stop(f"deck on {label} exited {status}{', ' + errors[0] if errors else ''}, see {log}")
    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except RuntimeError as error:
        stop(f"report {report} does not parse: {error}")
    # Find the category by name, since the dots of a rule name read as a path.
    category = next((each for each in database.each_category() if each.name() == RULE), None)
    if category is None:
        stop(f"report {report} has no {RULE} category")
    # Read the markers as edges, since the rule keeps the edges of each spacing pair
    markers = []
    for item in database.each_item_per_category(category.rdb_id()):
        edges = []
        for value in item.each_value():
            if value.is_edge():
                edges.append(value.edge())
            elif value.is_edge_pair():
                edges += [value.edge_pair().first, value.edge_pair().second]
        if not edges:
            stop(f"a {RULE} item of {report} holds no edge")
        markers += edges
    say(f"deck on {label} took {seconds:.0f} s, {len(markers)} {RULE} markers")
    return markers


# Reduce a marker edge to integer database units
def marker_key(edge, dbu):
    return (round(edge.p1.x / dbu), round(edge.p1.y / dbu), round(edge.p2.x / dbu), round(edge.p2.y / dbu))


def main():
    level = need("LEVEL")
    def_path = need("DEF_FILE")
    gds_path = need("GDS_FILE")
    deck = need_file(need("DRC_DECK"))
    work_dir = need("WORK_DIR")
    shown = int(os.environ.get("FAULTS_SHOWN", "20"))
    threads = int(os.environ.get("OWN_THREADS", "4"))
    os.makedirs(work_dir, exist_ok=True)
    say(f"{level} from {def_path} and {gds_path}")

    macros = {}
    for path in need("MACRO_LEFS").split():
        macros.update(read_macro_lef(path))
    sub_defs = {}
    for entry in os.environ.get("SUB_DEFS", "").split():
        master, _, path = entry.partition("=")
        sub_defs[master] = need_file(path)
    found = find_macros(def_path, macros, sub_defs)
    for master in sorted(set(master for _, master, _ in found)):
        say(f"{sum(1 for _, name, _ in found if name == master)} instances of {master}")

    variant_a, top_a, m4_a, variant_b, windows = build_windows(gds_path, found, macros)

    # Apply a deliberate fault for the test case
    case = os.environ.get("CHECK_CASE")
    if case:
        say(f"applying {case}")
        scope = {"db": db, "layout": variant_a, "top": top_a, "m4": m4_a, "windows": windows, "say": say}
        exec(compile(open(need_file(case)).read(), case, "exec"), scope)

    cpus = ""
    available = sorted(os.sched_getaffinity(0))
    if threads > 0 and len(available) > threads:
        cpus = ",".join(str(cpu) for cpu in available[:threads])
    label = f"{level}{'_case' if case else ''}"
    markers_a = run_deck(deck, variant_a, f"{label}_design", work_dir, cpus)
    markers_b = run_deck(deck, variant_b, f"{label}_macros", work_dir, cpus)

    # Keep the markers of the design near a macro
    # A marker far out in the frame can come from a wire cut at the frame edge, so only the band of
    # 1 um around each macro is judged.
    dbu = variant_a.dbu
    from_macros = set(marker_key(edge, dbu) for edge in markers_b)
    design_made = []
    outside = 0
    for edge in markers_a:
        if marker_key(edge, dbu) in from_macros:
            continue
        box = edge.bbox()
        near = [window for window in windows if window["judged"].touches(box.to_itype(dbu))]
        if not near:
            outside += 1
            continue
        design_made.append((edge, near[0]))
    if outside:
        say(f"{outside} markers of the design lie more than {JUDGED_UM:g} um from every macro and are not judged")
    for edge, window in design_made[:shown]:
        print(f"FAULT: {RULE} marker of the design near {window['instance']} ({window['master']}) at {edge}")
    if len(design_made) > shown:
        print(f"FAULT: {len(design_made) - shown} more {RULE} markers of the design")

    counts = f"{len(markers_a)} markers with the design, {len(markers_b)} from the macros alone, " \
             f"{len(design_made)} made by the design"
    if design_made:
        say(f"FAIL, {level}: {counts}")
        sys.exit(1)
    say(f"PASS, {level}: {counts}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        stop(f"{type(error).__name__}: {error}")
