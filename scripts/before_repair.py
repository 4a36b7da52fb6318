#!/usr/bin/env python3
# Paths before repair

import argparse
import collections
import glob
import json
import os
import re
import sys

PS = 1e12


def kind(pin, level):
    if "/" not in pin:
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    instance, name = pin.rsplit("/", 1)
    if instance.startswith("u_slice"):
        return "slice " + re.sub(r"\[\d+\]$", "", name)
    if "u_macro" in instance:
        return ("level-1 macro " if level == "hiz_top" else "bank ") + re.sub(r"_in(\[\d+\])?$|\[\d+\]$", "", name)
    unit = re.sub(r"\[\d+\]", "", re.sub(r"\$.*", "", instance.split(".")[0]))
    return f"{unit} {name}"


def start_kind(pin, level):
    text = kind(pin, level)
    return re.sub(r" (QN|Q|CLK)$", "", text)


# Split the clock skew of a path into the trunk that both clock paths share and the branches
def clock_split(path):
    launch = path.get("source_clock_path") or []
    capture = path.get("target_clock_path") or []
    if not launch or not capture:
        return None
    common = 0
    while common < min(len(launch), len(capture)) and launch[common]["pin"] == capture[common]["pin"]:
        common += 1
    trunk = 0.0
    if common:
        trunk = (capture[common - 1]["arrival"] - launch[common - 1]["arrival"]) * PS
    return launch[-1]["arrival"] * PS, capture[-1]["arrival"] * PS, trunk, launch[-1]["pin"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--setup-margin", type=float, required=True)
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()
    files = sorted(glob.glob(os.path.join(args.dir, "*_call*_*.json")))
    if not files:
        print(f"FAULT: no path files in {args.dir}")
        sys.exit(1)

    summary = open(os.path.join(args.dir, "summary.tsv"), "w")
    summary.write("report\tstartpoints\tendpoints\tbelow margin\twithin 20 ps above\tworst slack\tlaunch clock\t"
                  "capture clock\tskew\tshared trunk, late less early\tcrpr\n")
    worst = open(os.path.join(args.dir, "worst.tsv"), "w")
    worst.write("report\tstartpoint\tendpoint\tslack\tlaunch clock\tcapture clock\treference or launch pin\t"
                "shared trunk, late less early\tcrpr\n")
    for path_file in files:
        report = os.path.basename(path_file)[:-5]
        side = "hold" if "_hold_" in report else "setup"
        margin = args.hold_margin if side == "hold" else args.setup_margin
        with open(path_file) as source:
            text = source.read()
        if not text.strip():
            print(f"before-repair: {report}: empty")
            continue
        paths = json.loads(text).get("checks", [])
        groups = collections.defaultdict(list)
        for path in paths:
            slack = path["slack"] * PS
            split = clock_split(path)
            if split is None:
                print(f"before-repair: {report}: {path['startpoint']} to {path['endpoint']} has no clock on one side, "
                      f"slack {slack:.1f} ps")
                continue
            launch, capture, trunk, reference = split
            key = (start_kind(path["startpoint"], args.level), kind(path["endpoint"], args.level))
            key = (re.sub(r"^port (fp[01])_data$", r"port \1_data", key[0]), key[1])
            groups[key].append((slack, launch, capture, trunk, path["crpr"] * PS, path, reference))
        below = sum(1 for members in groups.values() for member in members if member[0] < margin)
        print(f"before-repair: {report}: {len(paths)} paths within {margin + 20:.0f} ps, {below} below the "
              f"margin of {margin:.0f} ps")
        for key, members in sorted(groups.items(), key=lambda item: -sum(1 for m in item[1] if m[0] < margin)):
            count = sum(1 for m in members if m[0] < margin)
            n = len(members)
            mean = [sum(m[i] for m in members) / n for i in (1, 2, 3, 4)]
            summary.write(f"{report}\t{key[0]}\t{key[1]}\t{count}\t{n - count}\t{min(m[0] for m in members):.1f}\t"
                          f"{mean[0]:.1f}\t{mean[1]:.1f}\t{mean[1] - mean[0]:.1f}\t{mean[2]:.1f}\t{mean[3]:.1f}\n")
            for slack, launch, capture, trunk, crpr, path, reference in sorted(members, key=lambda m: m[0])[:args.worst]:
                worst.write(f"{report}\t{path['startpoint']}\t{path['endpoint']}\t{slack:.1f}\t{launch:.1f}\t"
                            f"{capture:.1f}\t{reference}\t{trunk:.1f}\t{crpr:.1f}\n")
            if count >= 10:
                print(f"before-repair:   {count:5d} {key[0]} -> {key[1]}, worst {min(m[0] for m in members):.1f} ps, "
                      f"clock {mean[0]:.1f} -> {mean[1]:.1f} ps, shared trunk {mean[2]:.1f} ps, crpr {mean[3]:.1f} ps")
    summary.close()
    worst.close()
    print(f"before-repair: tables in {args.dir}/summary.tsv and worst.tsv")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        print(f"FAULT: {error}")
        sys.exit(1)
