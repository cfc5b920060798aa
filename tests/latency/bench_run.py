#!/usr/bin/env python3
# Bench run of one test on the RTL or on netlists

import argparse
import hashlib
import json
import os
import re
import resource
import shlex
import subprocess
import sys
import threading
import time

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPO, "tests", "scan"))

from chains import Design  # noqa: E402
from netlist import NetlistError, read_models, read_netlist, write_models  # noqa: E402

SCRIPT = "tests/latency/bench_run.py"
STAGE = re.compile(r"^(\d_\w+)\.v$")


def say(text):
    print(f"bench_run: {text}", flush=True)


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Find the commit whose files every stage of a level read. The layout keeps
# the sums of each stage's inputs beside its results, so a file of the
# build's own checkout that differs from that checkout's HEAD is caught.
def source_commit(netlist):
    results = os.path.dirname(os.path.abspath(netlist))
    level_dir = os.path.dirname(results)
    checkout = os.path.dirname(os.path.dirname(level_dir))
    stamps = sorted(f for f in os.listdir(level_dir) if f.endswith(".inputs")) if os.path.isdir(level_dir) else []
    if not stamps:
        return None, f"no stage input sums in {level_dir}"
    try:
        head = subprocess.run(["git", "-C", checkout, "rev-parse", "--short", "HEAD"], check=True,
                              stdout=subprocess.PIPE, stderr=subprocess.DEVNULL, text=True).stdout.strip()
    except (subprocess.CalledProcessError, OSError):
        return None, f"{checkout} is no git checkout"
    checked = 0
    differ = []
    for stamp in stamps:
        with open(os.path.join(level_dir, stamp)) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
                    continue
                path = fields[1]
                if not path.startswith(checkout + os.sep) or path.startswith(os.path.join(checkout, "build") + os.sep):
                    continue
                relative = os.path.relpath(path, checkout)
                shown = subprocess.run(["git", "-C", checkout, "show", f"HEAD:{relative}"],
                                       stdout=subprocess.PIPE, stderr=subprocess.DEVNULL)
                checked += 1
                if shown.returncode != 0 or hashlib.sha256(shown.stdout).hexdigest() != fields[0]:
                    differ.append(f"{stamp[:-7]}:{relative}")
    if differ:
        return None, (f"{len(differ)} of {checked} stage inputs differ from {head} in {checkout} "
                      f"({', '.join(differ[:4])})")
    return head, f"all {checked} stage inputs in {checkout} match {head}"


# Commit of this checkout, with the sources that differ from it
def checkout_state(paths):
    try:
        head = subprocess.run(["git", "-C", REPO, "rev-parse", "--short", "HEAD"], check=True,
                              stdout=subprocess.PIPE, stderr=subprocess.DEVNULL, text=True).stdout.strip()
        changed = subprocess.run(["git", "-C", REPO, "status", "--porcelain", "--"] + paths, check=True,
                                 stdout=subprocess.PIPE, stderr=subprocess.DEVNULL, text=True).stdout.split("\n")
    except (subprocess.CalledProcessError, OSError):
        return "unknown (no git checkout)"
    changed = [line[3:] for line in changed if line.strip()]
    return head if not changed else f"{head} with changes in {', '.join(changed)}"


# Check that the bench holds the test ports low, since the netlists have
# scan flops and clock gates that they open
def check_test_ports(bench_files, ports=("scan_en", "test_mode")):
    text = ""
    for path in bench_files:
        with open(path) as handle:
            text += re.sub(r"//[^\n]*", "", handle.read())
    problems = []
    for port in ports:
        values = [value.strip() for value in re.findall(rf"\b{port}\s*<?=\s*([^;]+);", text)]
        if not values:
            problems.append(f"the bench never drives {port}")
        problems += [f"the bench drives {port} with {value}" for value in values if value not in ("1'b0", "'0", "0")]
    return problems


# Write the kit models of every cell that the netlists use, taking an LVT or
# SLVT cell from the RVT model of the same function
def write_cell_models(netlists, model_paths, macro_paths, top, path):
    modules = {}
    for netlist in netlists:
        say(f"reading {netlist}")
        for name, module in read_netlist(netlist).items():
            if name in modules:
                raise Failure(f"module {name} is defined twice in {', '.join(netlists)}")
            modules[name] = module
    if top not in modules:
        raise Failure(f"no module {top} in {', '.join(netlists)}")
    macros = set(read_models(macro_paths)) if macro_paths else set()
    design = Design(modules, read_models(model_paths), top, "SDFH")
    used = sorted(design.cells_used() - macros)
    for cell in used:
        design.model(cell)

    written = write_models(used, design.derived, model_paths, path,
                           f"Cell models of the netlists, written by {SCRIPT}")
    if written != set(used):
        raise Failure(f"no kit model for {', '.join(sorted(set(used) - written)[:5])}")
    instances = sum(len(m.instances) for m in modules.values())
    say(f"{len(used)} cell models in {path}, {len(design.derived)} taken from the RVT model of the same cell, "
        f"{len(modules)} modules, {instances} instances")
    return instances


def run_simulation(words, folder, log_path, timeout, progress):
    say(f"simulating in {folder}: {' '.join(words)}")
    start = time.monotonic()
    tail = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(words, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            log.flush()
            text = line.rstrip()
            if not text.startswith("TDM_PAIR"):
                tail = (tail + [text])[-20:]
            if progress.match(text):
                print(f"bench_run: {time.monotonic() - start:7.0f} s  {text}", flush=True)
        process.wait()
        watchdog.cancel()
    seconds = time.monotonic() - start
    memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss
    if seconds >= timeout:
        raise Failure(f"the simulation was stopped after {timeout:.0f} s (log {log_path})")
    if process.returncode != 0:
        for text in tail:
            print(f"  {text}", flush=True)
    return process.returncode, seconds, memory


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description with the bench entry")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--netlist", action="append", default=[], help="netlist to run in place of the RTL")
    parser.add_argument("--models", nargs="*", default=[], help="kit cell models, for netlists")
    parser.add_argument("--macro-models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--rtl-models", nargs="*", default=[], help="models of kit cells that the RTL instantiates")
    parser.add_argument("--plusarg", action="append", default=[], help="more plusargs, such as +max_errors=8")
    parser.add_argument("--timeout", type=float, default=4 * 3600)
    parser.add_argument("--simulator", required=True, help="command that takes a file list as its last word")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = time.monotonic()
    try:
        # Drop the last run's results, so that a failure leaves none behind
        out = os.path.abspath(args.out)
        os.makedirs(out, exist_ok=True)
        for stale in ("sim.log", "run.txt"):
            if os.path.exists(os.path.join(out, stale)):
                os.remove(os.path.join(out, stale))

        with open(args.design) as handle:
            design = json.load(handle)
        bench = design["bench"]
        plusarg = f"+test={args.test}"
        if plusarg not in bench["plusargs"]:
            raise Failure(f"{args.design} lists no bench run {plusarg}")
        period = design["clocks"][0]["period_ns"]
        inputs = args.netlist + args.models + args.macro_models + args.rtl_models + bench["files"]
        for path in inputs:
            if not os.path.isfile(path):
                raise Failure(f"missing file {path}")

        # Sources of the design under test
        record = [f"# Bench run of {args.test}, written by {SCRIPT}", f"test: {args.test}"]
        if args.netlist:
            if not args.models:
                raise Failure("netlists need --models")
            cells = os.path.join(out, "cells.v")
            instances = write_cell_models(args.netlist, args.models, args.macro_models, design["top"], cells)
            sources = [cells] + args.macro_models + args.netlist
            problems = check_test_ports(bench["files"])
            if problems:
                raise Failure("; ".join(problems))
            say("the bench holds scan_en and test_mode at 0")
            record.append("design: netlists")
            record.append("test-ports: scan_en and test_mode held at 0 by the bench")
            record.append(f"instances: {instances}")
            for netlist in args.netlist:
                stage = STAGE.match(os.path.basename(netlist))
                commit, reason = source_commit(netlist)
                say(f"{netlist}: stage {stage.group(1) if stage else '-'}, source {commit or 'unknown'} ({reason})")
                record.append(f"netlist: {os.path.abspath(netlist)} stage {stage.group(1) if stage else '-'} "
                              f"sha256 {sha256(netlist)[:12]} source {commit or 'unknown'}")
                record.append(f"source-check: {reason}")
        else:
            sources = design["files"] + args.macro_models + args.rtl_models
            record.append("design: rtl")
        sources += bench["files"]
        own = [path for path in sources if not os.path.isabs(path)]
        record.append(f"checkout: {checkout_state(own)}")
        file_list = os.path.join(out, "files.f")
        with open(file_list, "w") as handle:
            handle.write(f"// Sources of the bench run, written by {SCRIPT}\n")
            for path in sources:
                handle.write(os.path.abspath(path) + "\n")

        # Simulation
        plusargs = [plusarg, f"+period_ns={period}"] + args.plusarg
        words = shlex.split(args.simulator) + [file_list] + plusargs
        log_path = os.path.join(out, "sim.log")
        progress = re.compile(r"^(\[\d+\] |FIGURE |BENCH |ERROR |test |%Error|Error|error)")
        code, seconds, memory = run_simulation(words, out, log_path, args.timeout, progress)
        with open(log_path, errors="replace") as handle:
            text = handle.read()
        verdict = "BENCH PASS" if re.search(r"^BENCH PASS$", text, re.M) else "no BENCH PASS"
        cycles = re.findall(r"^FIGURE cycles (\d+)$", text, re.M)
        record += [f"simulator: {' '.join(words)}", f"plusargs: {' '.join(plusargs)}", f"exit: {code}",
                   f"verdict: {verdict}", f"cycles: {cycles[-1] if cycles else '-'}", f"simulation_s: {seconds:.0f}",
                   f"max_rss_mb: {memory / 1024:.0f}", f"whole_s: {time.monotonic() - start:.0f}"]
        with open(os.path.join(out, "run.txt"), "w") as handle:
            handle.write("\n".join(record) + "\n")
        say(f"{verdict}, exit {code}, {cycles[-1] if cycles else 'no'} cycles in {seconds:.0f} s, "
            f"peak {memory / 1024:.0f} MB; record in {os.path.join(out, 'run.txt')}")
        if code != 0 or verdict != "BENCH PASS":
            raise Failure(f"the {args.test} run did not pass (log {log_path})")
    except (Failure, NetlistError, OSError, KeyError) as error:
        say(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
