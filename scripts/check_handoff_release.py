# Release hand-off check

import csv
import hashlib
import os
import re
import sys

LEVELS = ("hiz_top", "hiz_slice")
FUNCTIONAL_MODES = ("func_on", "func_off")

faults = 0


def say(text):
    print(f"handoff-release: {text}", flush=True)


def fault(text):
    global faults
    faults += 1
    print(f"FAULT: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_grade(folder, grade, period_ps):
    """Check one grade's folder against its manifest and its period; return the commits it names."""
    manifest = os.path.join(folder, "MANIFEST")
    if not os.path.isfile(manifest):
        fault(f"grade {grade}: {manifest} is missing")
        return set()
    with open(manifest, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        fault(f"grade {grade}: {manifest} lists no file")
        return set()
    listed = set()
    for row in rows:
        path = os.path.join(folder, row["file"])
        listed.add(row["file"])
        if not os.path.isfile(path):
            fault(f"grade {grade}: {row['file']} is listed but missing")
        elif sha256(path) != row["sha256"]:
            fault(f"grade {grade}: {row['file']} does not match the sha256 of its manifest")
    unlisted = sorted(set(os.listdir(folder)) - listed - {"MANIFEST"})
    for name in unlisted:
        fault(f"grade {grade}: {name} is not in the manifest")

    # Read the core clock's period from each functional mode's constraints
    for level in LEVELS:
        for mode in FUNCTIONAL_MODES:
            path = os.path.join(folder, f"{level}_{mode}.sdc")
            if not os.path.isfile(path):
                fault(f"grade {grade}: {level}_{mode}.sdc is missing")
                continue
            found = re.findall(r"create_clock -name core_clk -period ([0-9.]+)", open(path).read())
            if len(found) != 1:
                fault(f"grade {grade}: {level}_{mode}.sdc has {len(found)} core clocks, not 1")
            elif abs(float(found[0]) - period_ps) > 0.05:
                fault(f"grade {grade}: {level}_{mode}.sdc sets the core clock to {found[0]} ps, not {period_ps}")
    say(f"grade {grade}: {len(rows)} files, period {period_ps} ps")
    return {row["commit"] for row in rows}


def main():
    if len(sys.argv) < 3:
        print("usage: check_handoff_release.py FOLDER GRADE=PERIOD_PS ...")
        return 2
    folder = sys.argv[1]
    grades = [argument.split("=") for argument in sys.argv[2:]]
    commits = set()
    for grade, period in grades:
        commits |= check_grade(os.path.join(folder, grade), grade, float(period))
    if len(commits) != 1:
        fault(f"the grades name {len(commits)} commits ({', '.join(sorted(commits)) or 'none'}), not one")
    elif any(commit.endswith("-dirty") for commit in commits):
        fault(f"the commit {commits.pop()} is not clean")
    if faults:
        say(f"FAIL, {faults} faults")
        return 1
    say(f"PASS, {len(grades)} grades from commit {commits.pop()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
