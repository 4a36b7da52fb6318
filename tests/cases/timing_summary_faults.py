# Timing summary faults for the check

import os
import shutil
import sys

source, damaged = sys.argv[1], sys.argv[2]
REPORTS = ("sta.tsv", "setup.rpt", "hold.rpt")

# Copy the reports of every mode and corner
if not os.path.isdir(source):
    sys.exit(f"case: {source} is missing")
shutil.rmtree(damaged, ignore_errors=True)
copied = 0
for mode in sorted(os.listdir(source)):
    for corner in sorted(os.listdir(os.path.join(source, mode))):
        os.makedirs(os.path.join(damaged, mode, corner))
        for name in REPORTS:
            shutil.copy(os.path.join(source, mode, corner, name), os.path.join(damaged, mode, corner, name))
            copied += 1
print(f"case: {copied} reports copied from {source} to {damaged}")

# Drop one corner of one mode
shutil.rmtree(os.path.join(damaged, "func_off", "FF"))
print("case: func_off FF left without reports")

# Cut the slack off the first slack row of one table
table = os.path.join(damaged, "func_on", "SS", "sta.tsv")
with open(table) as file:
    lines = file.readlines()
row = next(number for number, line in enumerate(lines) if line.startswith("slack\t"))
fields = lines[row].rstrip("\n").split("\t")
lines[row] = "\t".join(fields[:4] + ["--"] + fields[5:]) + "\n"
with open(table, "w") as file:
    file.writelines(lines)
print(f"case: slack of row {row + 1} in {table} replaced by '--'")

# Remove the slack line of the first path in one hold report
report = os.path.join(damaged, "scan_shift", "TT", "hold.rpt")
with open(report) as file:
    lines = file.readlines()
row = next(number for number, line in enumerate(lines) if "slack (" in line)
del lines[row]
with open(report, "w") as file:
    file.writelines(lines)
print(f"case: slack line {row + 1} removed from {report}")
