#!/usr/bin/env python3
"""Cell count and area of a gate netlist, by the sizes in the LEF files."""

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)
SIZE = re.compile(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
CLASS = re.compile(r"CLASS\s+(\w+)")


def read_lef_sizes(lef_files):
    """Return {master: (width, height, class)} for every macro in the files."""
    sizes = {}
    for path in lef_files:
        with open(path) as lef:
            text = lef.read()
        for match in MACRO.finditer(text):
            size = SIZE.search(match.group(2))
            kind = CLASS.search(match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         kind.group(1) if kind else "CORE")
    return sizes


def read_instances(netlist):
    """Return a list of (master, instance name) in the netlist."""
    with open(netlist) as verilog:
        text = verilog.read()
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    return [(master, name.lstrip("\\")) for master, name in INSTANCE.findall(text)
            if master not in keywords]


def count(netlist, lef_files):
    """Return counts and areas of standard cells, registers and macros."""
    sizes = read_lef_sizes(lef_files)
    masters = Counter(master for master, _ in read_instances(netlist))
    missing = [master for master in masters if master not in sizes]
    if missing:
        raise SystemExit(f"count_cells: no LEF size for {', '.join(sorted(missing)[:5])}")
    result = {"cells": 0, "cell_area": 0.0, "registers": 0, "macros": 0, "macro_area": 0.0}
    for master, number in masters.items():
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            result["macros"] += number
            result["macro_area"] += number * width * height
        else:
            result["cells"] += number
            result["cell_area"] += number * width * height
            if master.startswith(("DFF", "SDF")):
                result["registers"] += number
    return result


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: count_cells.py NETLIST LEF...")
    result = count(sys.argv[1], sys.argv[2:])
    print(f"count: {result['cells']} standard cells ({result['registers']} registers), "
          f"{result['cell_area']:.1f} um2; {result['macros']} macros, {result['macro_area']:.1f} um2")


if __name__ == "__main__":
    main()
