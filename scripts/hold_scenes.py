#!/usr/bin/env python3
# Scenes behind the hold buffers

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import inserted_cells  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", nargs=2, action="append", metavar=("NETLIST", "REPORTS"), required=True,
                        help="stage netlist in flow order, and the hold reports written before its repair")
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the final netlist and each stage's hold paths before repair
    masters = inserted_cells.read_lef(args.lef)
    instances, ports, aliases = inserted_cells.read_netlist(args.netlist)
    design = inserted_cells.Design(instances, ports, aliases, masters)
    stages = []
    for netlist, reports in args.stage:
        names = inserted_cells.instance_names(netlist)
        slacks = {}
        folder, prefix = os.path.split(reports)
        scenes = {name[len(prefix) + 1:-5]: name for name in os.listdir(folder)
                  if name.startswith(prefix + "_") and name.endswith(".json")}

        # A stage with modes also keeps the plain corner scenes, which repeat its functional ones
        for corner in ("slow", "fast"):
            if f"func_on_{corner}" in scenes:
                scenes.pop(corner, None)
        for scene, name in sorted(scenes.items()):
            with open(os.path.join(folder, name)) as source:
                for path in json.load(source).get("checks", []):
                    slacks.setdefault(path["endpoint"], {})[scene] = path["slack"] * 1e12
        if not slacks:
            print(f"FAULT: no hold paths for {reports}")
            sys.exit(1)
        stages.append((os.path.basename(netlist)[:-2], names, slacks))
        print(f"hold-scenes: {netlist}, {len(slacks)} endpoints before repair")

    # Follow each hold buffer to the pins that it feeds
    def sinks(net, seen):
        found = []
        for name, pin in design.loads.get(net, []):
            if name == "port":
                found.append(pin)
            elif re.fullmatch(r"hold\d+", name) or (inserted_cells.REPEATER.match(design.master(name))
                                                    and not design.is_stop(name)):
                if name not in seen:
                    seen.add(name)
                    for output in design.outputs(name):
                        found += sinks(output, seen)
            else:
                found.append(f"{name}/{pin}")
        return found

    # Name the scene in which the endpoint had the least slack before the repair of its stage
    counts = collections.Counter()
    for name in sorted(instances):
        if not re.fullmatch(r"hold\d+", name):
            continue
        stage = next((stage for stage in stages if name in stage[1]), None)
        if stage is None:
            print(f"FAULT: {name} is in no stage netlist")
            sys.exit(1)
        worst = None
        for end in sinks(design.outputs(name)[0], set()):
            for scene, slack in stage[2].get(end, {}).items():
                if worst is None or slack < worst[1]:
                    worst = (scene, slack)
        if worst is None:
            counts[(stage[0], "no report", "")] += 1
        else:
            side = "below margin" if worst[1] < args.margin else "above margin"
            counts[(stage[0], worst[0], side)] += 1
    with open(args.out, "w") as table:
        table.write("stage\tscene\tendpoint slack\thold buffers\n")
        for key, count in sorted(counts.items()):
            table.write("\t".join(key) + f"\t{count}\n")
            print(f"hold-scenes: {count:5d} {' '.join(key)}")
    print(f"hold-scenes: PASS, {sum(counts.values())} hold buffers, table in {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        print(f"FAULT: {error}")
        sys.exit(1)
