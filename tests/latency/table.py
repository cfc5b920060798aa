#!/usr/bin/env python3
"""TDM latency table of every bank-egress pair"""

import argparse
import re
import sys
from pathlib import Path

PAIR = re.compile(r"^TDM_PAIR bank (\d+) egress (\d+) cells ([01]) (?:min (\d+) max (\d+)|none)$")
PHASES = {"0": "without cells", "1": "with cells"}
KEEP = ".. Notes below this line are kept when the table is written again."


def checkout_path(path):
    """Return a path from the checkout that holds it, so that a record names no build machine"""
    parts = Path(path).resolve().parts
    if "build" in parts:
        return str(Path(*parts[len(parts) - 1 - parts[::-1].index("build"):]))
    try:
        return str(Path(path).resolve().relative_to(Path.cwd().resolve()))
    except ValueError:
        return Path(path).name


def read_pairs(log, slices):
    """Return {(bank, egress, phase): (least, most) or None} and the problems found"""
    problems = []
    pairs = {}
    passed = False
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), start=1):
        line = line.strip()
        if line == "BENCH PASS":
            passed = True
        if line.startswith("BENCH FAIL"):
            problems.append(f"line {number}: {line}")
        if not line.startswith("TDM_PAIR"):
            continue
        found = PAIR.match(line)
        if not found:
            problems.append(f"line {number}: unreadable pair line: {line}")
            continue
        bank, egress = int(found.group(1)), int(found.group(2))
        key = (bank, egress, found.group(3))
        if bank >= slices or egress >= slices:
            problems.append(f"line {number}: pair {bank}->{egress} outside {slices} slices")
            continue
        if key in pairs:
            problems.append(f"line {number}: pair {bank}->{egress} {PHASES[key[2]]} printed twice")
            continue
        pairs[key] = None if found.group(4) is None else (int(found.group(4)), int(found.group(5)))
    if not passed:
        problems.append("no BENCH PASS line, so the run did not finish clean")
    return pairs, problems


def rst_table(cells, slices):
    width = max(6, max(len(text) for row in cells for text in row))
    rule = "  ".join(["=" * 6] + ["=" * width] * slices)
    lines = [rule, "  ".join([f"{'Bank':6}"] + [f"{'E' + str(e):{width}}" for e in range(slices)]), rule]
    for bank, row in enumerate(cells):
        lines.append("  ".join([f"{bank:<6}"] + [f"{text:{width}}" for text in row]))
    lines.append(rule)
    return "\n".join(line.rstrip() for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="bench log of the workload run")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--limit", type=int, default=11, help="most cycles a pair may take")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--title", default="TDM latency 01: every bank-egress pair")
    parser.add_argument("--run", help="run that the log came from, named in the record")
    parser.add_argument("--notes", help="earlier record whose notes are kept")
    args = parser.parse_args()

    log = Path(args.log)
    if not log.exists():
        print(f"latency: FAIL: no log {log}")
        return 1
    print(f"latency: reading {log}")
    pairs, problems = read_pairs(log, args.slices)
    print(f"latency: {len(pairs)} pair lines read")

    # Check that every pair was measured in both phases
    values = set()
    cells = []
    for bank in range(args.slices):
        row = []
        for egress in range(args.slices):
            seen = []
            for phase in PHASES:
                key = (bank, egress, phase)
                if key not in pairs:
                    problems.append(f"pair {bank}->{egress} {PHASES[phase]}: missing")
                elif pairs[key] is None:
                    problems.append(f"pair {bank}->{egress} {PHASES[phase]}: no word measured")
                else:
                    least, most = pairs[key]
                    seen.extend([least, most])
                    if most > args.limit:
                        problems.append(f"pair {bank}->{egress} {PHASES[phase]}: {most} cycles, over {args.limit}")
            values.update(seen)
            row.append("-" if not seen else str(seen[0]) if min(seen) == max(seen) else f"{min(seen)}-{max(seen)}")
        cells.append(row)

    # Require one latency for every pair, with and without cells
    if len(values) > 1:
        problems.append(f"pairs differ: latencies {sorted(values)} cycles")

    print(rst_table(cells, args.slices))
    if problems:
        for problem in problems:
            print(f"latency: {problem}")
        print(f"latency: FAIL: {len(problems)} problem(s); {args.out} not written")
        return 1

    latency = values.pop()
    title = args.title
    origin = f"\nThe table below comes from {args.run}.\n" if args.run else ""
    text = f"""{title}
{'=' * len(title)}
{origin}
.. Generated by tests/latency/table.py; do not edit above the notes line.

Every bank-egress pair must pass the same registers from the arbiter's grant
to the egress output register, so each pair has one TDM latency, with or
without cell load, and none may exceed {args.limit} cycles.

The table gives the latency of each pair in cycles of ``clk_core``, from the
issue of slot s at T(s) to the cycle in which its word leaves the egress
output register. It was read from ``{checkout_path(log)}``, the log of the bench's workload
run (``+test=workload``). That run loads a Latin-square calendar on the odd
slots, so that every egress reads every bank, and measures one phase without
cells and one with saturated uniform cells. The bench finds T0 from
``ing_sof`` and expects every TDM word at T(s) + 10. A word found up to 8
cycles away is recorded at its own latency and fails the run. Each entry is
the least and greatest latency of the pair over both phases, and a single
figure where they agree.

{rst_table(cells, args.slices)}

All {args.slices * args.slices} pairs were measured in both phases and took {latency} cycles,
within the limit of {args.limit}. ``tests/latency/table.py`` wrote the text
above from that log.

{KEEP}
"""

    # Keep the notes of an earlier record
    out = Path(args.out)
    notes = Path(args.notes) if args.notes else out
    if notes.exists() and KEEP in notes.read_text():
        text += "\n" + notes.read_text().split(KEEP, 1)[1].lstrip("\n")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"latency: PASS: {args.slices * args.slices} pairs at {latency} cycles, limit {args.limit}; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
