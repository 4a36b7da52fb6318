# Unit picture fault case

import argparse
import os
import re
import shutil
import subprocess
import sys


def say(text):
    print(f"test-picture-units: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    for path in [arguments.top_def, arguments.slice_def] + arguments.lef:
        if not os.path.isfile(path):
            say(f"FAIL: {path} is missing")
            return 1
    shutil.rmtree(arguments.work, ignore_errors=True)
    os.makedirs(arguments.work)

    # Turn the first merge cell of the slice to an orientation that DEF does not have
    damaged = os.path.join(arguments.work, "hiz_slice_bad_orientation.def")
    victim = None
    pattern = re.compile(r"^(\s*-\s+(u_merge\S*)\s+\S+\s.*\+\s*PLACED\s*\(\s*-?\d+\s+-?\d+\s*\)\s*)(\S+)(\s*;\s*)$")
    with open(arguments.slice_def) as source, open(damaged, "w") as target:
        for line in source:
            match = None if victim else pattern.match(line)
            if match:
                victim = match.group(2).replace("\\", "")
                line = match.group(1) + "Q" + match.group(4)
            target.write(line)
    if victim is None:
        say(f"FAIL: {arguments.slice_def} has no placed u_merge cell to damage")
        return 1
    say(f"wrote {damaged} with {victim} in orientation Q")

    # Draw from the damaged slice
    picture = os.path.join(arguments.work, "hiz_top_units.png")
    log = os.path.join(arguments.work, "unit_picture.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "unit_picture.py")
    with open(log, "w") as output:
        status = subprocess.call([sys.executable, script, "--top-def", arguments.top_def, "--slice-def", damaged,
                                  "--lef"] + arguments.lef + ["--output", picture],
                                 stdout=output, stderr=subprocess.STDOUT)
    with open(log) as output:
        text = output.read()
    failures = [line for line in text.splitlines() if "FAIL" in line]
    for line in failures:
        say(f"picture said: {line}")

    # Check that it stopped on the damaged cell and wrote nothing
    if status == 1 and any(victim in line and "orientation Q" in line for line in failures) \
            and not os.path.exists(picture):
        say("PASS, the picture refused the unknown orientation")
        return 0
    say(f"FAIL, exit {status}, picture {'written' if os.path.exists(picture) else 'not written'}, log {log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
