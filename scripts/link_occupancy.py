#!/usr/bin/env python3
# Link storage occupancy

import re
import sys

LINKS = 4
FIELDS = {
    "held": r"buffer tiles held at most (\d+), waiting (\d+) cycles \(first at edge (\d+)\), longest wait (\d+)",
    "second": r"buffer upper half sending a second beat (\d+) cycles",
    "beats": r"beat register beats at most (\d+), first (\d+), CLEAR (\d+), refill (\d+), second (\d+)",
    "credits": r"credits at least (\d+) \(first at edge (\d+)\), held credit returns at most (\d+)",
    "outstanding": r"outstanding tiles at most (\d+) \(first at edge (\d+)\)",
}
LINE = re.compile(r"^link_monitor: \S*g_link\[(\d)\]\S*: (.*)$")
POOL = re.compile(r"^link_pool_monitor: \S*: links with a waiting tile at once at most (\d+), sending a second beat at most (\d+)$")

if len(sys.argv) < 2:
    sys.exit("link-occupancy: give the simulation logs")

# Read every link's report from each run
rows = []
for path in sys.argv[1:]:
    found = {}
    with open(path) as log:
        passed = False
        for line in log:
            if line.startswith("BENCH PASS"):
                passed = True
            pool = POOL.match(line.rstrip())
            if pool:
                found["pool"] = [int(group) for group in pool.groups()]
            match = LINE.match(line.rstrip())
            if not match:
                continue
            link = int(match.group(1))
            for name, pattern in FIELDS.items():
                value = re.fullmatch(pattern, match.group(2))
                if value:
                    found[(link, name)] = [int(group) for group in value.groups()]
    missing = [f"link {link} {name}" for link in range(LINKS) for name in FIELDS if (link, name) not in found]
    missing += [] if "pool" in found else ["the link pool"]
    if missing:
        sys.exit(f"link-occupancy: {path}: no report of {', '.join(missing)}")
    if not passed:
        sys.exit(f"link-occupancy: {path}: the run did not pass")
    run = re.sub(r"\.log$", "", path.split("/")[-1])
    for link in range(LINKS):
        rows.append((run, link, found))

# Take the worst of every run and link, and the runs that reach it
worst = {}


def record(key, value, run, lowest=False):
    best, runs = worst.get(key, (value, []))
    if (value < best) if lowest else (value > best):
        best, runs = value, []
    if value == best and run not in runs:
        runs.append(run)
    worst[key] = (best, runs)


for run, link, found in rows:
    held, waiting, _, longest = found[(link, "held")]
    record("held", held, run)
    record("wait", longest, run)
    record("beats", found[(link, "beats")][0], run)
    record("credits", found[(link, "credits")][0], run, lowest=True)
    record("returns", found[(link, "credits")][2], run)
    record("outstanding", found[(link, "outstanding")][0], run)
    record("pool waiting", found["pool"][0], run)
    record("pool second", found["pool"][1], run)
    if run == "workload":
        record("workload waiting", waiting, f"link {link}")
        if waiting > 0:
            record("workload first wait", found[(link, "held")][2], f"link {link}", lowest=True)


def reached(key, text):
    value, runs = worst[key]
    first = ", ".join(runs[:3])
    print(f"link-occupancy: {text} {value}, in {len(runs)} runs ({first}{', ...' if len(runs) > 3 else ''})")


# Print one line per element
print(f"link-occupancy: {len(rows) // LINKS} runs, {LINKS} links each")
reached("held", "buffer, tiles held at most")
reached("wait", "buffer, longest wait in cycles")
reached("beats", "beat register, beats at most")
reached("credits", "credits, fewest")
reached("returns", "held credit returns at most")
reached("outstanding", "tiles without an update at most")
reached("pool waiting", "links with a waiting tile in one cycle at most")
reached("pool second", "links sending a second beat in one cycle at most")
if "workload first wait" in worst:
    most = worst["outstanding"][0]
    edges = [found[(link, "outstanding")][1] for run, link, found in rows
             if run == "workload" and found[(link, "outstanding")][0] == most]
    print(f"link-occupancy: workload, most cycles with a waiting tile {worst['workload waiting'][0]}, "
          f"first wait at edge {worst['workload first wait'][0]}, "
          f"{most} tiles without an update first at edge {min(edges) if edges else 'never'}")
if worst["held"][0] > 1:
    sys.exit("link-occupancy: FAIL, a buffer held more than one tile")
print("link-occupancy: PASS")
