#!/usr/bin/env python3
"""Grade configuration: write a speed grade's sign-off configuration from the 1.06 GHz one."""
import argparse
import math
import re
import sys

BASE_GRADE = "1060"
BASE_PERIOD_PS = 943.3


def fail(message):
    print(f"grade-config: FAIL, {message}")
    sys.exit(1)


def replace_exactly(text, old, new, count, what):
    found = text.count(old)
    if found != count:
        fail(f"{what}: expected {count} of {old!r}, found {found}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--goal", action="append", default=[], metavar="FIGURE=MAX",
                        help="a goal's bound that the grade's own floorplan sets")
    args = parser.parse_args()

    text = open(args.source).read()
    level = re.search(r'^name = "([a-z_]+)-' + BASE_GRADE + '"$', text, re.M)
    if not level:
        fail(f"{args.source} has no name line for grade {BASE_GRADE}")
    level = level.group(1)
    ratio = args.period_ps / BASE_PERIOD_PS
    print(f"grade-config: {args.source} -> {args.output}, period {BASE_PERIOD_PS} -> {args.period_ps} ps")

    # Title, name, build folder and design
    lines = text.split("\n")
    if not lines[0].startswith("# Sebastopol-HZ"):
        fail(f"{args.source} does not begin with its title")
    lines[0] = f"# Sebastopol-HZ {args.title}"
    lines.insert(1, f"# Written by scripts/grade_config.py from {args.source} (make grade-configs); edit that file instead.")
    text = "\n".join(lines)
    text = replace_exactly(text, f'name = "{level}-{BASE_GRADE}"', f'name = "{level}-{args.grade}"', 1, "name")
    text = text.replace(f"build/{BASE_GRADE}/", f"build/{args.grade}/")
    text = text.replace(f"-{BASE_GRADE}.power.toml", f"-{args.grade}.power.toml")
    text = replace_exactly(text, f'design = "designs/{level}.json"',
                           f'design = "build/{args.grade}/designs/{level}.json"', 1, "design")

    # Period of every mode
    modes = text.count("[[mode]]")
    text = replace_exactly(text, f'vars = {{ CORE_PERIOD_PS = "{BASE_PERIOD_PS}" }}',
                           f'vars = {{ CORE_PERIOD_PS = "{args.period_ps}" }}', modes, "mode periods")

    # Scan port budgets, a share of the period in the functional modes, rounded down to the picosecond
    def scale(match):
        low, high = float(match.group(2)), float(match.group(3))
        scaled = math.floor(high * ratio * 1000 + 1e-6) / 1000
        print(f"grade-config: scan budget {high:.3f} -> {scaled:.3f} ns")
        return f"{match.group(1)}[{low}, {scaled:.3f}]"

    scan_entry = re.compile(r'(name = "scan_\*"\nmodes = \["func_on", "func_off"\]\n)((?:input|output)_ns = \[[^\]]*\]\n?)+')
    entries = scan_entry.findall(text)
    if len(entries) != 1:
        fail(f"expected one functional scan port entry, found {len(entries)}")
    text = re.sub(r'(name = "scan_\*"\nmodes = \["func_on", "func_off"\]\n(?:(?:input|output)_ns = \[[^\]]*\]\n)*)',
                  lambda block: re.sub(r'((?:input|output)_ns = )\[([0-9.]+), ([0-9.]+)\]', scale, block.group(1)), text)

    # Workload power goals, scaled with the clock rate, since the workload's activity per cycle stays the same
    def power(match):
        scaled = math.ceil(float(match.group(2)) / ratio)
        print(f"grade-config: power goal {match.group(2)} -> {scaled} mW")
        return f"{match.group(1)}{scaled}"

    text, count = re.subn(r'(figure = "power_mw"\nmax = )([0-9.]+)', power, text)
    if count != 1:
        fail(f"expected one power goal, found {count}")

    # Goals that the grade's own floorplan sets
    for goal in args.goal:
        figure, bound = goal.split("=")
        pattern = re.compile(r'(figure = "' + re.escape(figure) + r'"\n(?:value = "[^"]*"\n)?max = )([0-9.]+)')
        if len(pattern.findall(text)) != 1:
            fail(f"expected one goal on {figure}")
        print(f"grade-config: goal {figure} -> {bound}")
        text = pattern.sub(lambda match: match.group(1) + bound, text)

    # Hold the grade to its period
    text = text.rstrip("\n") + f"""

# Speed grade
# The core clock's period may not slip above the grade's.
[[goal]]
figure = "period_ns"
max = {args.period_ps / 1000:.4f}
"""
    open(args.output, "w").write(text)
    print(f"grade-config: PASS, {args.output} written")


if __name__ == "__main__":
    main()
