#!/usr/bin/env python3
"""SLVT share of cells and hold-buffer share of cell area, per level and for the whole design."""

import argparse
import re
import sys

from floorplan_check import read_def, read_lef

SLVT_LIMIT = 0.32
HOLD_LIMIT = 0.10
SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeregfile|zcull_slice)")


def tally(def_path, sizes, faults):
    design = read_def(def_path)
    counts = {"cells": 0, "slvt": 0, "area": 0.0, "hold_cells": 0, "hold_area": 0.0}
    for name, component in design["components"].items():
        master = component["master"]
        if NOT_LOGIC.match(master):
            continue
        if master not in sizes:
            faults.append(f"{def_path}: no size for {master}")
            continue
        area = sizes[master][0] * sizes[master][1]
        counts["cells"] += 1
        counts["area"] += area
        if SLVT_CELL.search(master):
            counts["slvt"] += 1
        if HOLD_BUFFER.match(name):
            counts["hold_cells"] += 1
            counts["hold_area"] += area
    if counts["cells"] == 0:
        faults.append(f"{def_path}: no cells read")
    return counts


def judge(label, counts, faults):
    cells = max(counts["cells"], 1)
    area = max(counts["area"], 1e-9)
    slvt = counts["slvt"] / cells
    hold = counts["hold_area"] / area
    print(f"{label}: {counts['cells']} cells, {counts['area']:.1f} um2; SLVT {counts['slvt']} ({100 * slvt:.1f}%); "
          f"hold buffers {counts['hold_cells']}, {counts['hold_area']:.1f} um2 ({100 * hold:.2f}% of cell area)")
    if slvt > SLVT_LIMIT:
        faults.append(f"{label}: SLVT share {100 * slvt:.1f}% over {100 * SLVT_LIMIT:.0f}%")
    if hold >= HOLD_LIMIT:
        faults.append(f"{label}: hold buffers {100 * hold:.2f}% of cell area, not under {100 * HOLD_LIMIT:.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "DEF", "COPIES"), required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    sizes, _ = read_lef(arguments.lef)
    faults = []
    whole = {"cells": 0, "slvt": 0, "area": 0.0, "hold_cells": 0, "hold_area": 0.0}
    for name, def_path, copies in arguments.level:
        counts = tally(def_path, sizes, faults)
        judge(name, counts, faults)
        for key in whole:
            whole[key] += counts[key] * int(copies)
    if len(arguments.level) > 1:
        judge("whole design", whole, faults)
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"cell mix check: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
