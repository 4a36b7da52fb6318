#!/usr/bin/env python3
"""Check that a partition's timing views carry each corner's own delays.

A timing view written while several corners are loaded in one session gets
the slow corner's clock-to-output in every view, which hides hold misses at
the level above. This check reads the views of one level, one Liberty file a
corner, and compares for every output pin the clock-to-output arcs of the
corners: the late (largest) and the early (smallest) delay of each pin must
grow from the fast corner through the typical to the slow one, by at least
MARGIN of the slower value. A view without such arcs, a pin that one view
lacks, or a file that does not parse fails the check.

Usage: check_views.py --level NAME VIEW_FAST VIEW_TYPICAL VIEW_SLOW
"""

import argparse
import re
import sys

MARGIN = 0.05
CLOCK_EDGES = ("rising_edge", "falling_edge")
DELAY_TABLES = ("cell_rise", "cell_fall")


class LibertyError(Exception):
    """A view that does not parse."""


def tokens(text):
    """Split Liberty text into names, strings, punctuation and values."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
    return pattern.findall(text)


def parse_group(items, position):
    """Read the body of a group up to its closing brace.

    Returns (attributes, groups, position), where attributes maps a name to
    its values and groups is a list of (kind, arguments, attributes, groups).
    """
    attributes = {}
    groups = []
    while position < len(items):
        item = items[position]
        if item == "}":
            return attributes, groups, position + 1
        if item == ";":
            position += 1
            continue
        name = item
        position += 1
        if position >= len(items):
            raise LibertyError(f"the file ends after {name}")
        if items[position] == ":":
            value = []
            position += 1
            while position < len(items) and items[position] not in (";", "}"):
                value.append(items[position])
                position += 1
            attributes.setdefault(name, []).append(" ".join(value))
            continue
        if items[position] != "(":
            raise LibertyError(f"unexpected {items[position]} after {name}")
        arguments = []
        position += 1
        while position < len(items) and items[position] != ")":
            if items[position] != ",":
                arguments.append(items[position].strip('"'))
            position += 1
        position += 1
        if position < len(items) and items[position] == "{":
            body_attributes, body_groups, position = parse_group(items, position + 1)
            groups.append((name, arguments, body_attributes, body_groups))
        else:
            attributes.setdefault(name, []).append(arguments)
    raise LibertyError("a group is not closed")


def read_view(path):
    """Return the pins of a view's cell with their clock-to-output delays.

    Each output pin maps to (late, early): the largest delay of its groups
    without an sdf_cond and the smallest delay of those with one (the early
    times), or of all groups where none has one.
    """
    try:
        with open(path) as handle:
            items = tokens(handle.read())
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error}") from error
    if len(items) < 4 or items[0] != "library":
        raise LibertyError(f"{path} is not a Liberty library")
    brace = items.index("{")
    _, library_groups, _ = parse_group(items, brace + 1)
    cells = [group for group in library_groups if group[0] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{path} holds {len(cells)} cells, not one")
    pins = {}
    for kind, arguments, attributes, groups in cells[0][3]:
        if kind == "bus":
            members = [group for group in groups if group[0] == "pin"]
        elif kind == "pin":
            members = [(kind, arguments, attributes, groups)]
        else:
            continue
        for _, pin_arguments, pin_attributes, pin_groups in members:
            direction = pin_attributes.get("direction", attributes.get("direction", [""]))[0]
            if direction != "output":
                continue
            late = []
            early = []
            for timing_kind, _, timing_attributes, timing_groups in pin_groups:
                if timing_kind != "timing":
                    continue
                if timing_attributes.get("timing_type", [""])[0] not in CLOCK_EDGES:
                    continue
                values = []
                for table_kind, _, table_attributes, _ in timing_groups:
                    if table_kind not in DELAY_TABLES:
                        continue
                    for rows in table_attributes.get("values", []):
                        for row in rows:
                            values.extend(float(number) for number in row.split(",") if number.strip())
                if not values:
                    continue
                if "sdf_cond" in timing_attributes:
                    early.extend(values)
                else:
                    late.extend(values)
            if late:
                pins[pin_arguments[0]] = (max(late), min(early) if early else min(late))
    if not pins:
        raise LibertyError(f"{path} has no clock-to-output arc")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("views", nargs=3, metavar="VIEW", help="fast, typical and slow view")
    arguments = parser.parse_args()
    corners = ("fast", "typical", "slow")
    views = {}
    failed = False
    for corner, path in zip(corners, arguments.views):
        try:
            views[corner] = read_view(path)
        except (LibertyError, ValueError) as error:
            print(f"FAULT: {arguments.level} {corner}: {error}")
            failed = True
    if failed:
        print(f"views: FAIL, {arguments.level}: a view could not be read")
        return 1
    names = set()
    for corner in corners:
        names |= set(views[corner])
    faults = 0
    for name in sorted(names):
        missing = [corner for corner in corners if name not in views[corner]]
        if missing:
            print(f"FAULT: {arguments.level} pin {name} has no clock-to-output arc at {', '.join(missing)}")
            faults += 1
            continue
        for index, kind in enumerate(("late", "early")):
            delays = [views[corner][name][index] for corner in corners]
            for faster, slower, delay, slower_delay in zip(corners, corners[1:], delays, delays[1:]):
                if delay > slower_delay * (1.0 - MARGIN):
                    print(f"FAULT: {arguments.level} pin {name}: {kind} clock-to-output {delay:.1f} ps "
                          f"at {faster} is not {MARGIN:.0%} below {slower_delay:.1f} ps at {slower}")
                    faults += 1
    worst = {}
    for corner in corners:
        worst[corner] = max(late for late, _ in views[corner].values())
    print(f"views: {arguments.level}: {len(names)} output pins; largest clock-to-output "
          + ", ".join(f"{corner} {worst[corner]:.1f} ps" for corner in corners))
    if faults:
        print(f"views: FAIL, {arguments.level}: {faults} faults")
        return 1
    print(f"views: PASS, {arguments.level}: every output's clock-to-output grows from fast to slow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
