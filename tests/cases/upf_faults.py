# Power intent check faults

import os
import re
import subprocess
import sys

CHECK = "scripts/check_upf.py"
REAL_FAULTS_SHOWN = 3

# Objects that the damaged copies change
BYPASS_SLICE = "u_slice1"
BYPASS_PORT = "upd_bound"
BYPASS_WIDTH = 32
BYPASS_BIT = 10
BYPASS_CLAMP = "g_clamp[1].u_clamp.g_bit[20].u_and"
RAIL_CLAMP = "g_clamp[1].u_clamp.g_bit[5].u_and"
RAIL_SLICE = "u_slice2"
RAIL_SLICE_PIN = "VDD_SW"


def say(text):
    print(f"upf-faults: {text}", flush=True)


def need(name):
    value = os.environ.get(name, "")
    if not value:
        say(f"FAIL, {name} is not set")
        sys.exit(1)
    return value


inputs = {name: need(name) for name in ("UPF_FILE", "NETLIST", "DEF_FILE", "SLICE_DEF_FILE", "CELL_LEFS")}
case_dir = need("CASE_DIR")
os.makedirs(case_dir, exist_ok=True)


def run_check(label, changes):
    env = {**os.environ, **inputs, **changes}
    result = subprocess.run([sys.executable, CHECK], env=env, capture_output=True, text=True)
    with open(os.path.join(case_dir, f"{label}.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    return result.returncode, result.stdout.splitlines(), result.stderr


# Copy a text file with one change, which must apply exactly once
def damaged_copy(source, name, change):
    target = os.path.join(case_dir, name)
    text = open(source).read()
    changed, count = change(text)
    if count != 1:
        raise RuntimeError(f"the change to {name} applied {count} times, not once")
    open(target, "w").write(changed)
    return target


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Add a connection to the header line of one special net of a DEF
def damaged_def(name, net, connection):
    target = os.path.join(case_dir, name)
    header = re.compile(rf"^(\s*- {re.escape(net)} \( PIN {re.escape(net)} \))")
    count = 0
    section = False
    with open(inputs["DEF_FILE"]) as source, open(target, "w") as copy:
        for line in source:
            if line.startswith("SPECIALNETS"):
                section = True
            elif line.startswith("END SPECIALNETS"):
                section = False
            if section and header.match(line):
                line = header.sub(lambda match: f"{match.group(1)} {connection}", line, count=1)
                count += 1
            copy.write(line)
    if count != 1:
        raise RuntimeError(f"special net {net} was found {count} times in the DEF")
    return target


# Reconnect one load of a clamp's output to the slice output bit in front of that clamp
def bypass(text):
    slice_match = re.search(rf"\n\s*hiz_slice {BYPASS_SLICE} \((.*?)\);", text, re.S)
    port_match = re.search(rf"\.{BYPASS_PORT}\(\{{(.*?)\}}\)", slice_match.group(1), re.S)
    bits = [bit.strip() for bit in port_match.group(1).split(",")]
    if len(bits) != BYPASS_WIDTH:
        raise RuntimeError(f"{BYPASS_SLICE} {BYPASS_PORT} has {len(bits)} bits, not {BYPASS_WIDTH}")
    slice_net = bits[BYPASS_WIDTH - 1 - BYPASS_BIT]
    clamp_match = re.search(rf"\\{re.escape(BYPASS_CLAMP)}\s*\((.*?)\);", text, re.S)
    clamp_out = re.search(r"\.Y\(([^)]*)\)", clamp_match.group(1)).group(1).strip()
    load = re.compile(rf"(\.[A-Za-z0-9_]+\(){re.escape(clamp_out)}\)")
    for match in load.finditer(text):
        if not clamp_match.start() <= match.start() < clamp_match.end():
            say(f"bypass: one load of clamp output {clamp_out} now takes {slice_net}, which is "
                f"{BYPASS_SLICE} {BYPASS_PORT}[{BYPASS_BIT}] before its clamp")
            return text[:match.start()] + f"{match.group(1)}{slice_net})" + text[match.end():], 1
    return text, 0


# Put a buffer between the same slice output bit and its clamp
def buffered(text):
    slice_match = re.search(rf"\n\s*hiz_slice {BYPASS_SLICE} \((.*?)\);", text, re.S)
    port_match = re.search(rf"\.{BYPASS_PORT}\(\{{(.*?)\}}\)", slice_match.group(1), re.S)
    bits = [bit.strip() for bit in port_match.group(1).split(",")]
    slice_net = bits[len(bits) - 1 - BYPASS_BIT]
    clamp_match = re.search(rf"\\{re.escape(BYPASS_CLAMP)}\s*\((.*?)\);", text, re.S)
    body = clamp_match.group(1)
    pin = re.search(rf"(\.[A-Z][A-Za-z0-9_]*\(){re.escape(slice_net)}\)", body)
    if pin is None:
        return text, 0
    start = clamp_match.start(1) + pin.start()
    end = clamp_match.start(1) + pin.end()
    say(f"buffered: a buffer now stands between {BYPASS_SLICE} {BYPASS_PORT}[{BYPASS_BIT}] and its clamp")
    text = text[:start] + f"{pin.group(1)}upf_case_buffered)" + text[end:]
    return text.replace("endmodule", f"  wire upf_case_buffered;\n  BUFx2_ASAP7_75t_R upf_case_buffer (.A({slice_net}), "
                        ".Y(upf_case_buffered));\nendmodule", 1), 1


cases = [
    ("missing_net", "a UPF that names supply net VDD_RET, which the layout lacks",
     "supply net VDD_RET of the UPF is not a special net of the DEF",
     lambda: {"UPF_FILE": damaged_copy(inputs["UPF_FILE"], "missing_net.upf",
                                       lambda text: (text + "create_supply_net VDD_RET\n", 1))}),
    ("missing_element", "a UPF whose slice domain names u_slice4",
     "element u_slice4 of domain SLICES is not an instance of the netlist",
     lambda: {"UPF_FILE": damaged_copy(inputs["UPF_FILE"], "missing_element.upf",
                                       lambda text: re.subn(r"u_slice3\}", "u_slice3 u_slice4}", text))}),
    ("bypass", f"a netlist where {BYPASS_SLICE} {BYPASS_PORT}[{BYPASS_BIT}] bypasses its clamp",
     f"output {BYPASS_PORT}[{BYPASS_BIT}] of {BYPASS_SLICE} reaches",
     lambda: {"NETLIST": damaged_copy(inputs["NETLIST"], "bypass.v", bypass)}),
    ("buffered", f"a netlist with a buffer between {BYPASS_SLICE} {BYPASS_PORT}[{BYPASS_BIT}] and its clamp",
     f"output {BYPASS_PORT}[{BYPASS_BIT}] of {BYPASS_SLICE} passes buffer upf_case_buffer",
     lambda: {"NETLIST": damaged_copy(inputs["NETLIST"], "buffered.v", buffered)}),
    ("clamp_rail", "a DEF where a clamp's VDD pin is on VDD_SW",
     f"clamp {RAIL_CLAMP} pin VDD joins VDD_SW, not VDD",
     lambda: {"DEF_FILE": damaged_def("clamp_rail.def", "VDD_SW", f"( {def_name(RAIL_CLAMP)} VDD )")}),
    ("slice_rail", f"a DEF where {RAIL_SLICE} pin {RAIL_SLICE_PIN} joins VDD",
     f"{RAIL_SLICE} pin {RAIL_SLICE_PIN} joins VDD, not VDD_SW",
     lambda: {"DEF_FILE": damaged_def("slice_rail.def", "VDD", f"( {RAIL_SLICE} {RAIL_SLICE_PIN} )")}),
]

# Run the check on the real inputs
print("case: real, the inputs as built", flush=True)
failed = []
status, lines, errors = run_check("real", {})
if status == 0 and "check-upf: PASS" in lines:
    say("real: the check passed")
else:
    real_faults = [line for line in lines if line.startswith("FAULT:")]
    for line in real_faults[:REAL_FAULTS_SHOWN]:
        print(line, flush=True)
    print(f"case: real, {len(real_faults)} faults in all, listed in {os.path.join(case_dir, 'real.log')}", flush=True)
    if errors.strip():
        say(f"real: {errors.strip().splitlines()[-1]}")
    say(f"real: the check failed (exit {status}), so the real inputs do not pass")
    failed.append("real inputs")

# Run it on each damaged copy
for label, title, expected, make in cases:
    print(f"case: {label}, {title}", flush=True)
    try:
        changes = make()
    except (RuntimeError, AttributeError) as error:
        say(f"{label}: the damaged copy could not be written: {error}")
        failed.append(label)
        continue
    status, lines, errors = run_check(label, changes)
    matching = [line for line in lines if line.startswith("FAULT:") and expected in line]
    for line in matching:
        print(line, flush=True)
    if status != 0 and matching:
        say(f"{label}: the check failed with the expected fault")
    else:
        say(f"{label}: the check did not fail with '{expected}' (exit {status})")
        failed.append(label)

# Report on a case line too, which own_test shows
if failed:
    print(f"case: result, FAIL, {len(failed)} of {len(cases) + 1} runs went wrong: {', '.join(failed)}", flush=True)
    sys.exit(1)
print(f"case: result, PASS, the check passed the real inputs and failed on each of {len(cases)} damaged copies",
      flush=True)
