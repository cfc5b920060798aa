#!/usr/bin/env python3
"""Threshold flavors of a level's standard cells"""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_components, read_lef_sizes  # noqa: E402

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# Cells left out by their LEF class: fill and decap cells, taps and macros
LEFT_OUT = {"CORE SPACER": "fill and decap", "CORE WELLTAP": "tap", "BLOCK": "macro"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slvt-limit", type=float, required=True, help="most SLVT cells, percent of the count")
    args = parser.parse_args()

    if not Path(args.def_file).is_file():
        print(f"check_vt: FAILED, no DEF {args.def_file}")
        return 1
    print(f"check_vt: reading {args.def_file}")
    sizes, classes = read_lef_sizes(args.lef)
    text = Path(args.def_file).read_text(errors="replace")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    components = read_components(text, units)
    print(f"check_vt: {len(components)} placed instances")

    # Sort every instance into a flavor or a group left out
    counts = {flavor: 0 for flavor in FLAVORS.values()}
    areas = {flavor: 0.0 for flavor in FLAVORS.values()}
    left_out = {}
    unknown = {}
    for master, *_ in components.values():
        kind = LEFT_OUT.get(classes.get(master))
        if kind:
            left_out[kind] = left_out.get(kind, 0) + 1
            continue
        found = SUFFIX.search(master)
        if not found or master not in sizes:
            unknown[master] = unknown.get(master, 0) + 1
            continue
        flavor = FLAVORS[found[1]]
        counts[flavor] += 1
        areas[flavor] += sizes[master][0] * sizes[master][1]

    total = sum(counts.values())
    total_area = sum(areas.values())
    print(f"{'Flavor':8} {'Cells':>8} {'Share':>8} {'Area (um2)':>12} {'Share':>8}")
    for flavor in FLAVORS.values():
        print(f"{flavor:8} {counts[flavor]:8d} {100.0 * counts[flavor] / max(total, 1):7.1f}% "
              f"{areas[flavor]:12.1f} {100.0 * areas[flavor] / max(total_area, 1e-9):7.1f}%")
    print(f"{'all':8} {total:8d} {'':8} {total_area:12.1f}")
    print("check_vt: left out " + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))

    # Fail on a cell whose flavor can't be read, and on too many SLVT cells
    failures = []
    if unknown:
        failures.append(f"{sum(unknown.values())} cells of no known flavor or LEF ({', '.join(sorted(unknown)[:3])})")
    if not total:
        failures.append("no standard cells")
    share = 100.0 * counts["SLVT"] / max(total, 1)
    area_share = 100.0 * areas["SLVT"] / max(total_area, 1e-9)
    if share > args.slvt_limit:
        failures.append(f"SLVT {share:.1f}% of the cells, limit {args.slvt_limit:.0f}%")
    result = "FAILED" if failures else "met"
    print(f"vt: level={args.level} cells={total} lvt={100.0 * counts['LVT'] / max(total, 1):.1f}% "
          f"rvt={100.0 * counts['RVT'] / max(total, 1):.1f}% slvt={share:.1f}% slvt_area={area_share:.1f}% "
          f"limit={args.slvt_limit:.0f}% result={result}")
    for failure in failures:
        print(f"check_vt: FAILED, {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
