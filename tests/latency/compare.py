#!/usr/bin/env python3
"""TDM latency of every bank-egress pair at RTL and on the final netlists"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from table import KEEP, PHASES, checkout_path, read_pairs  # noqa: E402

SCRIPT = "tests/latency/compare.py"
KINDS = {"rtl": "RTL", "netlists": "Netlists"}


def read_record(folder):
    """Return the fields of a bench run's record, netlists as a list"""
    record = {"netlist": [], "source-check": []}
    path = folder / "run.txt"
    if not path.exists():
        return None
    for line in path.read_text().splitlines():
        if line.startswith("#") or ": " not in line:
            continue
        key, value = line.split(": ", 1)
        if key in record:
            record[key].append(value)
        else:
            record[key] = value
    return record


def read_run(folder, kind, slices, expected):
    """Return the pairs of one run and the problems found"""
    problems = []
    record = read_record(folder)
    log = folder / "sim.log"
    if record is None:
        problems.append(f"{kind}: no run record {folder / 'run.txt'}")
    elif record.get("design") != kind:
        problems.append(f"{kind}: {folder / 'run.txt'} is the record of a run on {record.get('design', 'nothing')}")
    if not log.exists():
        return {}, record, problems + [f"{kind}: no log {log}"]
    print(f"latency: reading {log}")
    pairs, found = read_pairs(log, slices)
    problems += [f"{kind}: {text}" for text in found]
    print(f"latency: {kind}: {len(pairs)} pair lines read")

    # Check the bench's own figures against the plan
    text = log.read_text(errors="replace")
    for name, value in (("tdm_latency_cycles", expected), ("tdm_latency_spread_cycles", 0)):
        figures = re.findall(rf"^FIGURE {name} (-?\d+)$", text, re.M)
        if not figures:
            problems.append(f"{kind}: no FIGURE {name}")
        elif int(figures[-1]) != value:
            problems.append(f"{kind}: FIGURE {name} {figures[-1]}, plan {value}")

    # Check every pair in both phases
    for bank in range(slices):
        for egress in range(slices):
            for phase in PHASES:
                key = (bank, egress, phase)
                if key not in pairs:
                    problems.append(f"{kind}: pair {bank}->{egress} {PHASES[phase]}: missing")
                elif pairs[key] is None:
                    problems.append(f"{kind}: pair {bank}->{egress} {PHASES[phase]}: no word measured")
                elif pairs[key] != (expected, expected):
                    least, most = pairs[key]
                    problems.append(f"{kind}: pair {bank}->{egress} {PHASES[phase]}: {least} to {most} cycles, "
                                    f"plan {expected}")
    return pairs, record, problems


def entry(pairs, key):
    if key not in pairs:
        return "missing"
    if pairs[key] is None:
        return "none"
    least, most = pairs[key]
    return str(least) if least == most else f"{least}-{most}"


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:{width}}" for text, width in zip(header, widths)), rule]
    lines += ["  ".join(f"{str(text):{width}}" for text, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(line.rstrip() for line in lines)


def netlist_rows(record):
    rows = []
    for value in record["netlist"]:
        found = re.fullmatch(r"(\S+) stage (\S+) sha256 (\w+) source (\S+)", value)
        if found:
            path, stage, digest, commit = found.groups()
            level = Path(path).parent.parent.name
            rows.append([level, stage, f"``{checkout_path(path)}``", digest, commit])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder of the RTL workload run")
    parser.add_argument("--gates", required=True, help="folder of the netlist workload run")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--expected", type=int, default=10, help="plan's TDM latency in cycles")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--title", default="TDM latency 02: every bank-egress pair at RTL and on the final netlists")
    parser.add_argument("--run", help="run that the netlists came from, named in the record")
    parser.add_argument("--notes", help="earlier record whose notes are kept")
    args = parser.parse_args()

    rtl, rtl_record, problems = read_run(Path(args.rtl), "rtl", args.slices, args.expected)
    gates, gate_record, found = read_run(Path(args.gates), "netlists", args.slices, args.expected)
    problems += found

    # Require the same test and plusargs in both runs
    if rtl_record and gate_record and rtl_record.get("plusargs") != gate_record.get("plusargs"):
        problems.append(f"the runs differ in their plusargs: {rtl_record.get('plusargs')} at RTL, "
                        f"{gate_record.get('plusargs')} on the netlists")

    # Require the stage and source of every netlist
    netlists = netlist_rows(gate_record) if gate_record else []
    if gate_record and not netlists:
        problems.append("netlists: the run record names no netlist")
    if gate_record and len(netlists) != len(gate_record["netlist"]):
        problems.append("netlists: a netlist line of the run record is not understood")
    if gate_record and "test-ports" not in gate_record:
        problems.append("netlists: the run record does not say that the bench held the test ports low")
    for level, stage, path, digest, commit in netlists:
        if stage != "6_final":
            problems.append(f"netlists: {level} ran on stage {stage}, not 6_final")
        if commit == "unknown":
            problems.append(f"netlists: {level} has no known source commit")

    # Side by side, one row a pair
    header = ["Bank", "Egress"] + [f"{KINDS[kind]}, {PHASES[phase]}" for kind in KINDS for phase in PHASES]
    rows = []
    for bank in range(args.slices):
        for egress in range(args.slices):
            rows.append([bank, egress] + [entry(pairs, (bank, egress, phase))
                                          for pairs in (rtl, gates) for phase in PHASES])
    table = rst_table(header, rows)
    print(table)
    if problems:
        for problem in problems:
            print(f"latency: {problem}")
        print(f"latency: FAIL: {len(problems)} problem(s); {args.out} not written")
        return 1

    # Runs behind the table
    run_rows = []
    for name, record, folder in (("RTL", rtl_record, args.rtl), ("Netlists", gate_record, args.gates)):
        run_rows.append([name, f"``{checkout_path(folder)}``", record.get("checkout", "-"), record.get("cycles", "-"),
                         f"{record.get('simulation_s', '-')} s", f"{record.get('max_rss_mb', '-')} MB",
                         record.get("verdict", "-")])
    runs = rst_table(["Run", "Folder", "Sources from", "Cycles", "Simulation", "Peak memory", "Verdict"], run_rows)
    sources = rst_table(["Level", "Stage", "Netlist", "SHA-256", "Source"], netlists)
    count = args.slices * args.slices
    title = args.title
    origin = f"\nThe netlists below come from {args.run}.\n" if args.run else ""
    text = f"""{title}
{'=' * len(title)}
{origin}
.. Generated by {SCRIPT}; do not edit above the notes line.

Every bank-egress pair passes the same eleven registers from the arbiter's
grant to the egress output register, so each pair takes {args.expected} cycles of
``clk_core``, with or without cell load (Forssa-HXC cross-connect
specification, section TDM latency, and Bus plan, section TDM latency). The
table gives each pair's latency as the bench's workload run measured it on
the RTL and on the final netlists of both levels, the top's netlist with the
slice's netlist in each of its eight partitions.

Both runs used the same bench in the same four-state simulator. The netlists
ran from X with the kit's standard-cell models and without timing, so the
figures show the cycle count of the netlists' logic and not their delays.
Each LVT and SLVT cell took the RVT model of the same cell, and the SRAMs
took the project's behavioural models. The bench holds ``scan_en``,
``test_mode`` and ``scan_in`` at 0 throughout.

{sources}

The source of a netlist is the commit whose files match the sums of every
stage input that the layout kept beside the level's results.

{runs}

The simulator's options are ``BENCH_SIM`` for the RTL and ``BENCH_GATE_SIM``
for the netlists, in ``tools/sim.mk``. Both runs had the plusargs
``{gate_record.get("plusargs", "-")}``.

Each entry is the least and greatest latency of the pair over its phase, and
a single figure where they agree. A word found away from T(s) + {args.expected}
is recorded at its own latency and fails the run.

{table}

All {count} pairs were measured in both phases of both runs and took
{args.expected} cycles, as planned. ``{SCRIPT}`` wrote the text above
from the two runs' logs and records.

{KEEP}
"""

    # Keep the notes of an earlier record
    out = Path(args.out)
    notes = Path(args.notes) if args.notes else out
    if notes.exists() and KEEP in notes.read_text():
        text += "\n" + notes.read_text().split(KEEP, 1)[1].lstrip("\n")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"latency: PASS: {count} pairs at {args.expected} cycles at RTL and on the netlists; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
