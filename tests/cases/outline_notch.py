# Outline check fault case

import os
import re
import shutil
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: outline_notch.py HANDOFF SCRATCH")
        return 2
    handoff, scratch = sys.argv[1:]
    shutil.rmtree(scratch, ignore_errors=True)
    os.makedirs(scratch)

    # Link the layout and block M3 of the abstract over the whole bounding box again, notch included
    try:
        os.link(os.path.join(handoff, "hiz_top.gds"), os.path.join(scratch, "hiz_top.gds"))
    except OSError:
        shutil.copy2(os.path.join(handoff, "hiz_top.gds"), os.path.join(scratch, "hiz_top.gds"))
    with open(os.path.join(handoff, "hiz_top.lef")) as source:
        text = source.read()
    size = re.search(r"\n  SIZE (\S+) BY (\S+) ;", text)
    if not size:
        print("outline-notch: no SIZE in hiz_top.lef")
        return 1
    damaged, count = re.subn(r"(\n    LAYER M3 ;\n)(     RECT [^\n]*\n)+",
                             rf"\g<1>     RECT  0 0 {size.group(1)} {size.group(2)} ;\n", text, count=1)
    if count != 1:
        print("outline-notch: no M3 obstruction in hiz_top.lef")
        return 1
    with open(os.path.join(scratch, "hiz_top.lef"), "w") as target:
        target.write(damaged)
    print(f"outline-notch: M3 of {scratch}/hiz_top.lef blocked over {size.group(1)} by {size.group(2)} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
