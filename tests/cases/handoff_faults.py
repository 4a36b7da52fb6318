# Hand-off readback faults

import concurrent.futures
import csv
import hashlib
import os
import re
import shutil
import struct
import subprocess
import sys
import time

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_handoff.py")
WORKERS = 4


def say(text):
    print(f"handoff-faults: {text}", flush=True)


def read_text(path):
    with open(path) as source:
        return source.read()


def replace_file(path, data):
    """Write a damaged file anew, so that the hard link to the undamaged view is never written through."""
    os.unlink(path)
    with open(path, "wb" if isinstance(data, bytes) else "w") as target:
        target.write(data)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def renew_manifest(folder, name):
    """List a damaged file's new size and checksum, so that only its own fault shows."""
    path = os.path.join(folder, "MANIFEST")
    with open(path, newline="") as source:
        rows = list(csv.reader(source))
    for row in rows[1:]:
        if row[0] == name:
            row[1] = str(os.path.getsize(os.path.join(folder, name)))
            row[2] = sha256(os.path.join(folder, name))
    os.unlink(path)
    with open(path, "w", newline="") as target:
        csv.writer(target, lineterminator="\n").writerows(rows)


# Damage one view each

def remove_lef_pin(folder):
    name, pin = "hiz_slice.lef", "upd_bound[5]"
    text = read_text(os.path.join(folder, name))
    damaged, count = re.subn(rf"\n  PIN {re.escape(pin)}\n.*?\n  END {re.escape(pin)}\n", "\n", text, flags=re.S)
    assert count == 1, f"pin {pin} not found in {name}"
    replace_file(os.path.join(folder, name), damaged)
    return name, f"removed pin {pin} from {name}"


def rename_liberty_pin(folder):
    name = "hiz_top_typical.lib"
    text = read_text(os.path.join(folder, name))
    damaged, count = re.subn(r'pin\("res_bound\[3\]"\)', 'pin("res_bnd[3]")', text, count=1)
    assert count == 1, f"pin res_bound[3] not found in {name}"
    replace_file(os.path.join(folder, name), damaged)
    return name, f"renamed pin res_bound[3] to res_bnd[3] in {name}"


def add_sdc_port(folder):
    name = "hiz_top_func_on.sdc"
    text = read_text(os.path.join(folder, name))
    line = "set_input_delay 100.0000 -clock [get_clocks {core_clk}] -max [get_ports {no_such_port}]\n"
    replace_file(os.path.join(folder, name), text + line)
    return name, f"added a budget on port no_such_port to {name}"


def add_spef_net(folder):
    name = "hiz_slice_fast.spef"
    text = read_text(os.path.join(folder, name))
    indexes = [int(index) for index in re.findall(r"^\*(\d+) ", text, flags=re.M)]
    index = max(indexes) + 1
    damaged = text.replace("*NAME_MAP\n", f"*NAME_MAP\n*{index} ghost_net\n", 1)
    at = damaged.index("\n*D_NET ") + 1
    damaged = damaged[:at] + f"*D_NET *{index} 0.001\n*CONN\n*END\n\n" + damaged[at:]
    replace_file(os.path.join(folder, name), damaged)
    return name, f"added net ghost_net as *{index} to {name}"


def change_byte(folder):
    name = "hiz_top.upf"
    path = os.path.join(folder, name)
    with open(path, "rb") as source:
        data = bytearray(source.read())
    at = len(data) // 2
    data[at] ^= 0x01
    replace_file(path, bytes(data))
    return None, f"changed byte {at} of {name}, manifest left as it was"


def slow_as_fast(folder):
    name = "hiz_slice_fast.lib"
    text = read_text(os.path.join(folder, "hiz_slice_slow.lib"))
    damaged, count = re.subn(r"library \(hiz_slice_slow\)", "library (hiz_slice_fast)", text, count=1)
    assert count == 1, "no library group in hiz_slice_slow.lib"
    replace_file(os.path.join(folder, name), damaged)
    return name, f"wrote the slow view as {name}"


def empty_slice_cell(folder):
    """Drop every element of the hiz_slice structure in the top's GDS, as an unmerged abstract would have."""
    name = "hiz_top.gds"
    path = os.path.join(folder, name)
    with open(path, "rb") as source:
        data = source.read()
    kept = []
    position = 0
    inside = False
    element = False
    dropped = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4:
            kept.append(data[position:])
            break
        chunk = data[position:position + length]
        if record == 0x0606:
            inside = chunk[4:].rstrip(b"\0") == b"hiz_slice"
        if inside and record in (0x0800, 0x0900, 0x0A00, 0x0B00, 0x0C00, 0x1500, 0x2D00):
            element = True
            dropped += 1
        if not element:
            kept.append(chunk)
        if element and record == 0x1100:
            element = False
        if record == 0x0700:
            inside = False
        position += length
    assert dropped > 0, f"no hiz_slice elements in {name}"
    replace_file(path, b"".join(kept))
    return name, f"dropped {dropped} elements of the hiz_slice cell from {name}"


# Each case: damage, the fault that it must raise, and the faults that it may raise beside it
CASES = [
    ("lef_pin", remove_lef_pin,
     r"hiz_slice pin missing from LEF hiz_slice\.lef: upd_bound\[5\] ",
     r"hiz_slice pin missing from LEF hiz_slice\.lef: upd_bound\[5\] "),
    ("liberty_pin", rename_liberty_pin,
     r"hiz_top pin missing from Liberty hiz_top_typical\.lib: res_bound\[3\] ",
     r"hiz_top pin missing from (Liberty hiz_top_typical\.lib: res_bound\[3\]|\S+ \S+: res_bnd\[3\]) "),
    ("sdc_port", add_sdc_port,
     r"hiz_top_func_on\.sdc object: line \d+: get_ports no_such_port matches nothing",
     r"hiz_top_func_on\.sdc object: line \d+: get_ports no_such_port matches nothing"),
    ("spef_net", add_spef_net,
     r"hiz_slice_fast\.spef net not in the netlist: ghost_net ",
     r"hiz_slice_fast\.spef (net|name) not in the netlist: ghost_net "),
    ("manifest_byte", change_byte,
     r"MANIFEST manifest: hiz_top\.upf sha256 \w+ differs",
     r"MANIFEST manifest: hiz_top\.upf sha256 \w+ differs"),
    ("slow_as_fast", slow_as_fast,
     r"hiz_slice Liberty corner: ",
     r"hiz_slice Liberty corner: "),
    ("slice_cell", empty_slice_cell,
     r"hiz_top\.gds layout: the hiz_slice slice cell \(0 elements",
     r"hiz_top\.gds layout: "),
]


def copy_folder(source, target):
    """Copy the hand-off as hard links where the file system allows, or as plain copies."""
    os.makedirs(target)
    for name in os.listdir(source):
        try:
            os.link(os.path.join(source, name), os.path.join(target, name))
        except OSError:
            shutil.copy2(os.path.join(source, name), os.path.join(target, name))


def run_check(folder):
    started = time.time()
    result = subprocess.run([sys.executable, CHECK, folder], capture_output=True, text=True)
    with open(folder + ".log", "w") as log:
        log.write(result.stdout + result.stderr)
    faults = [line[len("FAULT: "):] for line in result.stdout.splitlines() if line.startswith("FAULT: ")]
    return result.returncode, faults, time.time() - started, result.stderr.strip()


def main():
    if len(sys.argv) != 3:
        print("usage: handoff_faults.py HANDOFF SCRATCH")
        return 2
    handoff, scratch = sys.argv[1:]
    if not os.path.isfile(os.path.join(handoff, "MANIFEST")):
        say(f"FAIL, {handoff} has no MANIFEST")
        return 1
    shutil.rmtree(scratch, ignore_errors=True)
    os.makedirs(scratch)

    # Damage one copy per case
    folders = {}
    for name, damage, _, _ in CASES:
        folder = os.path.join(scratch, name)
        copy_folder(handoff, folder)
        changed, text = damage(folder)
        if changed:
            renew_manifest(folder, changed)
        folders[name] = folder
        print(f"case {name}: {text}", flush=True)

    # Check every copy
    # The undamaged copy is made after every damage, so its pass also shows that no damage reached the hand-off.
    folders["undamaged"] = os.path.join(scratch, "undamaged")
    copy_folder(handoff, folders["undamaged"])
    print("case undamaged: copied as it is", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=WORKERS) as pool:
        results = dict(zip(folders, pool.map(run_check, folders.values())))

    # Judge each case by its faults
    failed = []
    for name, _, required, allowed in CASES + [("undamaged", None, None, None)]:
        status, faults, elapsed, errors = results[name]
        print(f"case {name}: check exit {status} in {elapsed:.0f} s, {len(faults)} fault(s)", flush=True)
        for line in faults[:6]:
            print(f"FAULT: {line}", flush=True)
        if errors:
            print(f"case {name}: the check wrote to stderr: {errors.splitlines()[-1]}", flush=True)
        if name == "undamaged":
            verdict = status == 0 and not faults and not errors
            expected = "pass"
        else:
            others = [line for line in faults if not re.match(allowed, line + " ")]
            verdict = status == 1 and any(re.match(required, line + " ") for line in faults) and not others
            expected = "fail with this case's fault alone"
            for line in others[:3]:
                print(f"case {name}: unexpected fault {line}", flush=True)
        if verdict:
            print(f"case {name}: PASS", flush=True)
        else:
            print(f"case {name}: FAIL, the check should {expected}", flush=True)
            failed.append(name)

    if failed:
        say(f"FAIL, {len(failed)} of {len(CASES) + 1} cases: {' '.join(failed)}")
        return 1
    say(f"PASS, the check failed on each of {len(CASES)} damaged copies and passed the undamaged one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
