# Worst timing endpoints by class

import argparse
import os
import re
import sys

CLASSES = ("links", "ports", "macros", "register to register")
CHECKS = {"max": "setup", "min": "hold"}
KNOWN_ROWS = {"call", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "reference", "register",
              "sdc", "sink", "width"}
NUMBER = re.compile(r"^-?\d+(\.\d+)?([eE][-+]?\d+)?$")
SLACK_LINE = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
# The table holds nanoseconds with six decimals and the report four, so they agree to half a step of the report.
AGREEMENT_NS = 0.00006


def say(text):
    print(f"timing-summary: {text}", flush=True)


def stop(text):
    print(f"FAULT: {text}", flush=True)
    say("FAIL, the summary could not be written")
    sys.exit(1)


class Faults:
    def __init__(self, shown):
        self.count = 0
        self.shown = shown

    def add(self, text):
        self.count += 1
        if self.count <= self.shown:
            print(f"FAULT: {text}", flush=True)


def parse_table(path, faults):
    ports = set()
    cells = {}
    slacks = []
    worst = {}
    with open(path, encoding="utf-8", errors="replace") as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = f"{path}:{number}"
            if kind == "slack":
                if (len(fields) != 7 or fields[1] not in CHECKS or not re.match(r"^[a-z]+( [a-z]+)?$", fields[2])
                        or fields[3] not in ("0", "1") or not NUMBER.match(fields[4])
                        or not fields[5] or not fields[6]):
                    faults.add(f"{where} cannot parse the slack row '{line.strip()[:120]}'")
                    continue
                slacks.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
            elif kind == "port":
                if len(fields) < 3 or fields[2] not in ("input", "output", "inout"):
                    faults.add(f"{where} cannot parse the port row '{line.strip()[:120]}'")
                    continue
                ports.add(fields[1])
            elif kind == "cell":
                if len(fields) < 4 or not NUMBER.match(fields[2]):
                    faults.add(f"{where} cannot parse the cell row '{line.strip()[:120]}'")
                    continue
                for instance in fields[3:]:
                    cells[instance] = fields[1]
            elif kind == "worst":
                if len(fields) != 3 or fields[1] not in CHECKS or not NUMBER.match(fields[2]):
                    faults.add(f"{where} cannot parse the worst row '{line.strip()[:120]}'")
                    continue
                worst[fields[1]] = float(fields[2])
            elif kind not in KNOWN_ROWS:
                faults.add(f"{where} cannot parse the line '{line.strip()[:120]}'")
    return ports, cells, slacks, worst


def parse_report(path, faults):
    slacks = []
    header = None
    with open(path, encoding="utf-8", errors="replace") as report:
        for number, line in enumerate(report, 1):
            where = f"{path}:{number}"
            if line.startswith("Startpoint:"):
                if header is not None:
                    faults.add(f"{where} cannot parse the report, the path from line {header} has no slack")
                header = number
            elif "slack (" in line:
                match = SLACK_LINE.match(line)
                if not match or header is None:
                    faults.add(f"{where} cannot parse the slack line '{line.strip()[:120]}'")
                    continue
                slacks.append(float(match.group(1)))
                header = None
    if header is not None:
        faults.add(f"{path}:{header} cannot parse the report, the last path has no slack")
    return slacks


def classify(name, ports, cells, args):
    instance = name.rsplit("/", 1)[0] if "/" in name else None
    if instance is None:
        if name not in ports:
            return None
        return "links" if args.level == args.partition else "ports"
    cell = cells.get(instance)
    if cell is None:
        return None
    if cell == args.partition:
        return "links"
    if cell in args.macros:
        return "macros"
    return "register to register"


def summarize(folder, mode, corner, args, faults):
    here = os.path.join(folder, mode, corner)
    files = {name: os.path.join(here, name) for name in ("sta.tsv", "setup.rpt", "hold.rpt")}
    missing = [name for name, path in files.items() if not os.path.isfile(path)]
    if missing:
        faults.add(f"{mode} {corner} has no report ({', '.join(missing)} missing in {here})")
        return None
    ports, cells, slacks, worst = parse_table(files["sta.tsv"], faults)
    if not slacks:
        faults.add(f"{mode} {corner} has no slack row in {files['sta.tsv']}")
        return None

    # Hold the table to the sign-off's own reports
    for delay, check in CHECKS.items():
        table_slacks = [slack for path_delay, _, slack, _, _ in slacks if path_delay == delay]
        if not table_slacks:
            faults.add(f"{mode} {corner} has no {check} row in {files['sta.tsv']}")
            continue
        table_worst = min(table_slacks)
        report_slacks = parse_report(files[f"{check}.rpt"], faults)
        if not report_slacks:
            faults.add(f"{mode} {corner} has no path in {files[check + '.rpt']}")
            continue
        if abs(min(report_slacks) - table_worst) > AGREEMENT_NS:
            faults.add(f"{mode} {corner} {check}: worst slack {table_worst:.6f} ns in the table, "
                       f"{min(report_slacks):.4f} ns in {check}.rpt")
        if delay not in worst or abs(worst[delay] - table_worst) > AGREEMENT_NS:
            faults.add(f"{mode} {corner} {check}: the table's worst row disagrees with its slack rows")

    # Sort every endpoint into its class by its worst path
    # A path that meets a slice pin is a link even where its other end is a port or a macro.
    groups = {}
    unknown = set()
    for delay, check, slack, endpoint, startpoint in slacks:
        ends = [classify(endpoint, ports, cells, args), classify(startpoint, ports, cells, args)]
        for name, kind in zip((endpoint, startpoint), ends):
            if kind is None:
                unknown.add(name)
        if None in ends:
            continue
        kind = next(name for name in CLASSES if name in ends)
        groups.setdefault((CHECKS[delay], kind), []).append((slack, check, startpoint, endpoint))
    for name in sorted(unknown):
        faults.add(f"{mode} {corner}: {name} is neither a port nor a pin of a listed instance")
    for key in groups:
        groups[key].sort()
        groups[key] = groups[key][:args.keep]
    say(f"{mode} {corner}: {len(slacks)} endpoint checks, worst setup {1000 * worst.get('max', 0):.1f} ps, "
        f"worst hold {1000 * worst.get('min', 0):.1f} ps")
    return groups


def literal(name):
    return f"``{name}``"


def write_table(path, args, results):
    used = [kind for kind in CLASSES if any(kind == key[1] for groups in results.values() for key in groups)]
    lines = [
        f".. Generated by scripts/timing_summary.py (make timing-summary) from {args.folder}",
        "",
        f"Worst endpoints of {args.level} by class, from {args.source}. Each endpoint is placed by its worst "
        "path, and slack is in ps.",
    ]
    empty = [kind for kind in CLASSES if kind not in used]
    if empty:
        lines[-1] += f" No path of this level is in the class {' or '.join(empty)}."
    lines += [
        "",
        ".. csv-table::",
        '   :header: "Check", "Class", "Mode", "Corner", "Slack", "Startpoint", "Endpoint"',
        "",
    ]
    for check in CHECKS.values():
        for kind in used:
            for mode in args.modes:
                for corner in args.corners:
                    rows = results[(mode, corner)].get((check, kind), [])
                    if not rows:
                        lines.append(f'   {check}, {kind}, {mode}, {corner}, none, ,')
                    for slack, name, startpoint, endpoint in rows:
                        shown = check if name in (check, f"output {check}") else f"{check} ({name})"
                        lines.append(f'   {shown}, {kind}, {mode}, {corner}, {1000 * slack:.1f}, '
                                     f'"{literal(startpoint)}", "{literal(endpoint)}"')
    with open(path, "w", encoding="utf-8") as table:
        table.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Worst sign-off timing endpoints by class")
    parser.add_argument("folder", help="the sign-off's timing folder of one level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--partition", required=True, help="cell name of the hardened partition")
    parser.add_argument("--macros", nargs="+", required=True, help="cell names of the memory macros")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--keep", type=int, default=3)
    parser.add_argument("--source", required=True, help="the run that wrote the folder, for the table's text")
    parser.add_argument("--output", required=True)
    parser.add_argument("--faults-shown", type=int, default=20)
    args = parser.parse_args()

    if not os.path.isdir(args.folder):
        stop(f"timing folder {args.folder} is missing")
    say(f"{args.level} from {args.folder}, modes {' '.join(args.modes)}, corners {' '.join(args.corners)}")
    faults = Faults(args.faults_shown)
    results = {}
    for mode in args.modes:
        for corner in args.corners:
            results[(mode, corner)] = summarize(args.folder, mode, corner, args, faults)
    for name in sorted(os.listdir(args.folder)):
        if os.path.isdir(os.path.join(args.folder, name)) and name not in args.modes:
            say(f"mode {name} is in the folder but not summarized")
    if faults.count:
        print(f"FAULT: {faults.count} fault(s) in {args.folder}", flush=True)
        say(f"FAIL, {args.level}")
        sys.exit(1)

    # Report the worst of each class over every mode and corner
    for check in CHECKS.values():
        for kind in CLASSES:
            rows = [(row, mode, corner) for mode in args.modes for corner in args.corners
                    for row in results[(mode, corner)].get((check, kind), [])]
            if not rows:
                say(f"{args.level} {check} {kind}: no endpoint")
                continue
            (slack, name, startpoint, endpoint), mode, corner = min(rows, key=lambda row: row[0][0])
            say(f"{args.level} {check} {kind}: worst {1000 * slack:.1f} ps in {mode} {corner}, "
                f"{startpoint} to {endpoint}")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    write_table(args.output, args, results)
    say(f"PASS, {args.level} table written to {args.output}")


if __name__ == "__main__":
    main()
