#!/usr/bin/env python3
"""Cells and cell area by kind in synthesized netlists and placed DEFs, for a comparison of two builds."""

import argparse
import re
import sys

from floorplan_check import read_def, read_lef

KINDS = [
    ("flip-flops", re.compile(r"^(DFF|SDF|ASYNC_DFF)")),
    ("latches", re.compile(r"^(DHL|DLL)")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers and inverters", re.compile(r"^(BUF|INV|HB)")),
    ("physical", re.compile(r"^(TAPCELL|FILLER|DECAP)")),
    ("macros", re.compile(r"^(fakeregfile|zcull_slice)")),
    ("spares", re.compile(r"^spare:")),
]
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "wire", "inout", "assign", "endmodule", "reg"}


def kind_of(master):
    if master.startswith("spare:"):
        return "spares"
    for kind, pattern in KINDS:
        if pattern.search(master):
            return kind
    return "other logic"


def masters_of_netlist(path, module):
    masters = []
    current = None
    for line in open(path):
        words = line.split()
        if words and words[0] == "module":
            current = words[1].split("(")[0]
            continue
        if current != module:
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            masters.append(match.group(1))
    return masters


# spare cells are counted apart, under their own kind
def masters_of_def(path):
    components = read_def(path)["components"]
    return [("spare:" if name.startswith("spare_") else "") + component["master"]
            for name, component in components.items()]


def tally(masters, sizes):
    table = {}
    for master in masters:
        cell = master.removeprefix("spare:")
        if cell not in sizes:
            sys.exit(f"no size for {cell}")
        width, height = sizes[cell]
        count, area = table.get(kind_of(master), (0, 0.0))
        table[kind_of(master)] = (count + 1, area + width * height)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs=3, action="append", default=[], metavar=("LABEL", "FILE", "MODULE"))
    parser.add_argument("--def", dest="defs", nargs=2, action="append", default=[], metavar=("LABEL", "FILE"))
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    sizes, _ = read_lef(args.lef)
    sources = [(label, masters_of_netlist(path, module)) for label, path, module in args.netlist]
    sources += [(label, masters_of_def(path)) for label, path in args.defs]
    for label, masters in sources:
        if not masters:
            sys.exit(f"{label}: no cells found")
        table = tally(masters, sizes)
        for kind in [name for name, _ in KINDS] + ["other logic"]:
            count, area = table.get(kind, (0, 0.0))
            print(f"{label}\t{kind}\t{count}\t{area:.3f}")
        logic = [value for kind, value in table.items() if kind not in ("physical", "macros", "spares")]
        print(f"{label}\tcells without physical, macros and spares\t{sum(c for c, _ in logic)}\t{sum(a for _, a in logic):.3f}")


if __name__ == "__main__":
    main()
