#!/usr/bin/env python3
"""Router markers and final setup and hold slack of a routed level"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def pending_rows(path):
    if not Path(path).exists():
        return []
    rows = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            rows.append(line.split()[0])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", required=True, help="the level's reports folder")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    reports = Path(args.reports)
    rows = pending_rows(args.pending)
    failed = 0

    # Report an item, open when signoff/pending lists its check, or for
    # slack the level's slack group
    def item(check, ok, detail):
        nonlocal failed
        key = f"check-route/{args.level}/{check}"
        keys = [key] + ([f"{args.level}:slack"] if check in ("slack", "hold") else [])
        if ok:
            print(f"pass  {key}: {detail}")
        elif any(fnmatch.fnmatch(name, row) for name in keys for row in rows):
            print(f"OPEN  {key}: {detail} (listed in signoff/pending)")
        else:
            failed += 1
            print(f"FAIL  {key}: {detail}")

    # Count the detailed router's markers, after the routed-stage repair
    # where the level runs one
    drc = reports / "5_route_eco_drc.rpt"
    if not drc.exists():
        drc = reports / "5_route_drc.rpt"
    if not drc.exists():
        print(f"FAIL  check-route/{args.level}/routing: no router report {drc}")
        return 1
    markers = len(re.findall(r"^violation type:", drc.read_text(), re.M))
    item("routing", markers == 0, f"{markers} router markers in {drc.name}")

    # Read the final setup slack of the flow's own report
    finish = reports / "6_finish.rpt"
    if not finish.exists():
        print(f"FAIL  check-route/{args.level}/slack: no final report {finish}")
        return 1
    text = finish.read_text()
    found = re.search(r"^wns max (-?[\d.]+)", text, re.M)
    worst = re.search(r"^worst slack max (-?[\d.]+)", text, re.M)
    if not found or not worst:
        print(f"FAIL  check-route/{args.level}/slack: no WNS line in {finish.name}")
        return 1
    item("slack", float(found[1]) >= 0.0, f"WNS {found[1]} ps, worst setup slack {worst[1]} ps at the slow corner")

    # Read the worst hold path of the same report, over every corner
    section = re.search(r"^finish report_checks -path_delay min\n-+\n(.*?)(?=^=====|\Z)", text, re.M | re.S)
    hold = section and re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", section[1], re.M)
    if not hold:
        print(f"FAIL  check-route/{args.level}/hold: no hold path in {finish.name}")
        return 1
    item("hold", float(hold[1]) >= 0.0, f"worst hold slack {hold[1]} ps over the final corners")

    print(f"check_route: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
