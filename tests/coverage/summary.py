#!/usr/bin/env python3
"""Line and branch coverage of the bench by level"""

import argparse
import json
import os
import sys
from collections import defaultdict
from pathlib import Path

HEADER = "# SystemC::Coverage-3"
BRANCH_KINDS = {"if", "else", "elsif", "case", "cond_then", "cond_else"}


class DataError(Exception):
    pass


def design_files(path):
    try:
        return [os.path.normpath(name) for name in json.loads(Path(path).read_text())["files"]]
    except (OSError, ValueError, KeyError) as error:
        raise DataError(f"{path}: no file list ({error})")


def parse_keys(text, where):
    fields = {}
    for part in text.split("\x01"):
        if not part:
            continue
        if "\x02" not in part:
            raise DataError(f"{where}: field without a value: {part!r}")
        key, value = part.split("\x02", 1)
        fields[key] = value
    for key in ("f", "l", "n", "t", "o"):
        if key not in fields:
            raise DataError(f"{where}: point without '{key}'")
    return fields


def read_points(path):
    """Return {(file, line, column, type, kind, span): count} of one run"""
    if not path.exists():
        raise DataError(f"{path}: missing")
    lines = path.read_bytes().decode("utf-8", "replace").splitlines()
    if not lines or lines[0].strip() != HEADER:
        raise DataError(f"{path}: first line is not '{HEADER}'")
    points = defaultdict(int)
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        where = f"{path}:{number}"
        if not line.startswith("C '"):
            raise DataError(f"{where}: not a point: {line[:60]!r}")
        end = line.rfind("'")
        if end <= 2:
            raise DataError(f"{where}: unterminated point")
        try:
            count = int(line[end + 1:].strip())
        except ValueError:
            raise DataError(f"{where}: count is not a number")
        fields = parse_keys(line[3:end], where)
        name = os.path.normpath(os.path.relpath(fields["f"])) if os.path.isabs(fields["f"]) else os.path.normpath(fields["f"])
        key = (name, int(fields["l"]), fields["n"], fields["t"], fields["o"], fields.get("S", ""))
        points[key] += count
    if not points:
        raise DataError(f"{path}: no coverage points")
    return points


def span_lines(span, where):
    result = set()
    for part in span.split(","):
        if not part:
            continue
        try:
            if "-" in part:
                first, last = part.split("-", 1)
                result.update(range(int(first), int(last) + 1))
            else:
                result.add(int(part))
        except ValueError:
            raise DataError(f"{where}: unreadable line span {span!r}")
    return result


def source_text(name, line, cache):
    if name not in cache:
        try:
            cache[name] = Path(name).read_text().splitlines()
        except OSError:
            cache[name] = []
    text = cache[name]
    return text[line - 1].strip() if 0 < line <= len(text) else ""


def percent(hit, total):
    return 100.0 * hit / total if total else 100.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", required=True, help="folder of one coverage file a run, NAME.dat")
    parser.add_argument("--tests", nargs="+", required=True, help="run names; each must have its file")
    parser.add_argument("--slice", required=True, help="design file of the slice")
    parser.add_argument("--top", required=True, help="design file of the top")
    parser.add_argument("--line-min", type=float, required=True, help="least line percentage at each level")
    parser.add_argument("--branch-min", type=float, required=True, help="least branch percentage at each level")
    parser.add_argument("--uncovered", help="write every unreached line and branch here")
    args = parser.parse_args()

    try:
        slice_files = set(design_files(args.slice))
        top_files = set(design_files(args.top))
    except DataError as error:
        print(f"coverage: FAIL: {error}")
        return 1
    level_of = {name: "slice" for name in slice_files}
    level_of.update({name: "top" for name in top_files - slice_files})
    missing = sorted(slice_files - top_files)
    if missing:
        print(f"coverage: FAIL: slice files not in the top's list: {' '.join(missing)}")
        return 1

    # Merge the runs, and the instances within each run
    merged = defaultdict(int)
    failed_runs = []
    for test in args.tests:
        path = Path(args.data) / f"{test}.dat"
        try:
            points = read_points(path)
        except DataError as error:
            print(f"coverage: {test}: {error}")
            failed_runs.append(test)
            continue
        design_points = 0
        for key, count in points.items():
            if key[0] in level_of:
                merged[key] += count
                design_points += 1
        print(f"coverage: {test}: {len(points)} points read, {design_points} in the design")
        if design_points == 0:
            print(f"coverage: {test}: no point names a design file")
            failed_runs.append(test)
    if failed_runs:
        print(f"coverage: FAIL: no usable data for {len(failed_runs)} run(s): {' '.join(failed_runs)}")
        return 1

    # Count lines from the spans of every point, branches from the arms
    line_hits = {}
    branches = {}
    condition_lines = set()
    try:
        for key, count in merged.items():
            name, line, column, kind, arm, span = key
            covered_lines = span_lines(span, f"{name}:{line}")
            for covered in covered_lines:
                line_hits[(name, covered)] = line_hits.get((name, covered), 0) + count
            if kind == "branch" or arm in BRANCH_KINDS:
                branches[key] = count
            if arm.startswith("cond_"):
                condition_lines.update((name, number) for number in covered_lines | {line})
    except DataError as error:
        print(f"coverage: FAIL: {error}")
        return 1
    if not line_hits or not branches:
        print("coverage: FAIL: no line or no branch points in the design")
        return 1

    totals = defaultdict(lambda: [0, 0, 0, 0])
    for (name, _), count in line_hits.items():
        for group in (level_of[name], name):
            totals[group][0] += count > 0
            totals[group][1] += 1
    for key, count in branches.items():
        for group in (level_of[key[0]], key[0]):
            totals[group][2] += count > 0
            totals[group][3] += 1

    # Print each file, then each level
    print()
    print(f"{'file':34} {'level':6} {'lines':>13} {'%':>6} {'branches':>13} {'%':>6}")
    for name in sorted(level_of, key=lambda item: (level_of[item], item)):
        if name not in totals:
            print(f"{name:34} {level_of[name]:6} {'no points':>13}")
            continue
        lines_hit, lines_total, arms_hit, arms_total = totals[name]
        print(f"{name:34} {level_of[name]:6} {lines_hit:>6}/{lines_total:<6} {percent(lines_hit, lines_total):6.1f}"
              f" {arms_hit:>6}/{arms_total:<6} {percent(arms_hit, arms_total):6.1f}")
    print()
    shortfalls = []
    for level in ("slice", "top"):
        lines_hit, lines_total, arms_hit, arms_total = totals[level]
        line_pct = percent(lines_hit, lines_total)
        branch_pct = percent(arms_hit, arms_total)
        print(f"coverage: {level}: lines {lines_hit}/{lines_total} ({line_pct:.1f}%), "
              f"branches {arms_hit}/{arms_total} ({branch_pct:.1f}%)")
        if lines_total == 0 or line_pct < args.line_min:
            shortfalls.append(f"{level} lines {line_pct:.1f}% < {args.line_min:g}%")
        if arms_total == 0 or branch_pct < args.branch_min:
            shortfalls.append(f"{level} branches {branch_pct:.1f}% < {args.branch_min:g}%")

    # Name each ?: that the counters leave out, which Verilator does where
    # the ?: sits inside a larger expression
    cache = {}
    unmeasured = []
    for name in sorted(level_of):
        source_text(name, 1, cache)
        if not cache[name]:
            print(f"coverage: FAIL: cannot read the design file {name}")
            return 1
        for number, text in enumerate(cache[name], start=1):
            code = text.split("//")[0]
            if "?" in code and (name, number) not in condition_lines:
                unmeasured.append(f"{name}:{number}: ?: not counted: {code.strip()}")
    print(f"coverage: {len(unmeasured)} source lines hold a ?: that no counter covers")
    for entry in unmeasured:
        print(f"coverage:   {entry}")

    # List what no run reached
    if args.uncovered:
        out = [f"# Generated by tests/coverage/summary.py from {len(args.tests)} runs in {args.data}"]
        for name in sorted(level_of, key=lambda item: (level_of[item], item)):
            lines = sorted(line for (file, line), count in line_hits.items() if file == name and count == 0)
            arms = sorted((key[1], key[4], key[2]) for key, count in branches.items() if key[0] == name and count == 0)
            for line in lines:
                out.append(f"{name}:{line}: line: {source_text(name, line, cache)}")
            for line, arm, column in arms:
                out.append(f"{name}:{line}: branch {arm} (point {column}): {source_text(name, line, cache)}")
        out.extend(unmeasured)
        Path(args.uncovered).parent.mkdir(parents=True, exist_ok=True)
        Path(args.uncovered).write_text("\n".join(out) + "\n")
        print(f"coverage: unreached lines and branches in {args.uncovered}")

    if shortfalls:
        print(f"coverage: FAIL: {', '.join(shortfalls)}")
        return 1
    print(f"coverage: PASS: {len(args.tests)} runs, every level at or above {args.line_min:g}% of lines "
          f"and {args.branch_min:g}% of branches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
