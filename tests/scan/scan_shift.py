#!/usr/bin/env python3
# Scan shift simulation of one level

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from chains import (Design, clock_gates, clock_source, count_scan_flops, other_sequential,  # noqa: E402
                    path_name, trace_chain)
from netlist import NetlistError, read_models, read_netlist, write_models  # noqa: E402

SCRIPT = "tests/scan/scan_shift.py"


def say(text):
    print(f"scan_shift: {text}", flush=True)


class Failure(Exception):
    pass


# Read the shift mode's clocks and constant ports
def read_shift_sdc(path):
    clocks = {}
    constants = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if line.startswith("create_clock"):
                match = re.fullmatch(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)"
                                     r"(?:\s+-waveform\s+\{([\d.\s]+)\})?\s+\[get_ports\s+\{?(\w+)\}?\]", line)
                if not match:
                    raise Failure(f"{path}:{number}: create_clock not understood: {line}")
                name, period, waveform, port = match.groups()
                rise, fall = (float(v) for v in waveform.split()) if waveform else (0.0, float(period) / 2)
                clocks[port] = (name, float(period), rise, fall)
            elif line.startswith("set_case_analysis"):
                match = re.fullmatch(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", line)
                if not match:
                    raise Failure(f"{path}:{number}: set_case_analysis not understood: {line}")
                constants[match.group(2)] = int(match.group(1))
    if not clocks:
        raise Failure(f"{path}: no clock")
    return clocks, constants


# Write the cell models that the netlists use, taking an LVT or SLVT cell
# from the RVT model of the same function
def write_cell_models(design, model_paths, path):
    return write_models(sorted(design.cells_used()), design.derived, model_paths, path,
                        f"Cell models for the scan shift simulation, written by {SCRIPT}")


# Trace every chain and hold the result to the plan
def trace(design, args):
    top = design.modules[design.top]
    for port in (args.scan_in, args.scan_out):
        if port not in top.ports:
            raise Failure(f"{design.top} has no port {port}")
    width = len(top.port_bits(args.scan_in))
    partitions = [i for i in top.instances if design.is_module(i.cell)]
    planned = args.chains + args.partition_chains * len(partitions)
    say(f"{design.top}: {args.scan_in} has {width} bits, plan {args.chains} chains here and "
        f"{args.partition_chains} in each of {len(partitions)} partitions, {planned} in all")

    cache = {}
    chains = []
    for index in range(width):
        chain = trace_chain(design, index, args.scan_in, args.scan_out, cache)
        chains.append(chain)
    say(f"traced {width} chains, {sum(c.length for c in chains)} flops")

    errors = []
    if width != planned:
        errors.append(f"{width} chains at the ports, plan {planned}")
    for chain in chains:
        label = f"chain {chain.index}"
        if chain.error:
            errors.append(f"{label}: {chain.error}")
            continue
        if chain.length == 0:
            errors.append(f"{label}: no flop between {args.scan_in} and {args.scan_out}")
            continue
        if chain.length > args.max_length:
            errors.append(f"{label}: {chain.length} flops, limit {args.max_length}")
        if len(chain.clocks) != 1:
            errors.append(f"{label}: flops on {len(chain.clocks)} clocks ({', '.join(sorted(chain.clocks))})")
        if len(chain.contexts) != 1:
            errors.append(f"{label}: flops in {len(chain.contexts)} partitions")
        last_context, last_flop = chain.flops[-1]
        last = path_name(last_context, last_flop)
        if any(fnmatch.fnmatchcase(last, pattern) for pattern in args.no_last):
            errors.append(f"{label}: ends on {last}")

    # Own chains first, then each partition's in a block
    own = [c for c in chains if not c.error and c.contexts == {()}]
    if len(own) != args.chains or any(c.index >= args.chains for c in own):
        errors.append(f"{len(own)} chains stay at this level ({[c.index for c in own]}), "
                      f"plan {args.chains} on {args.scan_in}[{args.chains - 1}:0]")
    for partition in partitions:
        inside = [c for c in chains if not c.error and c.entry and c.entry[0] is partition]
        first = min((c.index for c in inside), default=-1)
        expected = list(range(first, first + args.partition_chains))
        if sorted(c.index for c in inside) != expected:
            errors.append(f"partition {partition.name}: chains {[c.index for c in inside]}, "
                          f"plan {args.partition_chains} in one block")
            continue
        for chain in inside:
            if chain.entry_pin != (args.scan_in, chain.index - first):
                errors.append(f"chain {chain.index}: enters {partition.name} at {chain.entry_pin}, "
                              f"plan {args.scan_in}[{chain.index - first}]")

    flops = count_scan_flops(design)
    stitched = sum(c.length for c in chains if not c.error)
    if stitched != flops:
        errors.append(f"{stitched} of {flops} scan flops on the traced chains")
    return chains, flops, errors


def write_testbench(design, chains, clocks, constants, args, path):
    top = design.modules[design.top]
    count = len(chains)
    longest = max(c.length for c in chains)
    cycles = longest + max(longest, args.unload_cycles)
    clock_of = {}
    for chain in chains:
        clock_of[chain.index] = next(iter(chain.clocks))
    domains = sorted({clock_of[c.index] for c in chains})

    lines = []
    add = lines.append
    add(f"// Scan shift testbench of {design.top}, written by {SCRIPT}")
    add("`timescale 1ns/1ps")
    add("module scan_shift_tb;")
    add("")
    add(f"  localparam int CHAINS = {count};")
    add(f"  localparam int CYCLES = {cycles};")
    add(f"  localparam int unsigned SEED = 32'd{args.seed};")
    add("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c.length) for c in chains) + "};")
    add("  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(c.invert) for c in chains) + "};")
    add("")

    # Ports
    add("  // Clocks of the shift mode, each starting one period late")
    clock_ports = [port for port in clocks if port in top.ports]
    for port in clock_ports:
        name, period, rise, fall = clocks[port]
        add(f"  logic {port} = 1'b0;")
        add(f"  initial begin")
        add(f"    #{(period + rise) / 1000:.3f};")
        add(f"    forever begin")
        add(f"      {port} = 1'b1;")
        add(f"      #{(fall - rise) / 1000:.3f};")
        add(f"      {port} = 1'b0;")
        add(f"      #{(period - fall + rise) / 1000:.3f};")
        add(f"    end")
        add(f"  end")
    add("")
    add("  // Ports held for shift, and the rest of the inputs at 0")
    connections = []
    for port in top.port_order:
        direction = top.ports[port]
        bounds = top.ranges.get(port)
        declared = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if port in clock_ports:
            pass
        elif port == args.scan_in:
            add(f"  logic {declared}{port};")
        elif port == args.scan_out:
            add(f"  wire {declared}{port};")
        elif direction == "input":
            value = constants.get(port, 0)
            add(f"  logic {declared}{port} = '{value};")
        else:
            connections.append(f"    .{port}()")
            continue
        connections.append(f"    .{port}({port})")
    add("")
    add(f"  {design.top} dut (")
    add(",\n".join(connections))
    add("  );")
    add("")

    add("  // Pattern of each chain from the seed")
    add("  bit pattern [CHAINS][CYCLES + 1];")
    add("  int first_known [CHAINS];")
    add("  int compared [CHAINS];")
    add("  int mismatches [CHAINS];")
    add("  int unknowns [CHAINS];")
    add("  int first_error [CHAINS];")
    add("")
    add("  initial begin")
    add("    int unsigned state;")
    add("    for (int c = 0; c < CHAINS; c++) begin")
    add("      state = SEED ^ (32'h9e3779b9 * (c + 1));")
    add("      if (state == 0)")
    add("        state = 1;")
    add("      for (int t = 0; t <= CYCLES; t++) begin")
    add("        state ^= state << 13;")
    add("        state ^= state >> 17;")
    add("        state ^= state << 5;")
    add("        pattern[c][t] = state[31];")
    add("      end")
    add("      first_known[c] = -1;")
    add("      first_error[c] = -1;")
    add(f"      {args.scan_in}[c] = pattern[c][0];")
    add("    end")
    add("  end")
    add("")
    add("  // Compare an output after k rising edges with the input k - LENGTH edges earlier")
    add("  task automatic observe(int c, int k, logic value);")
    add("    if (!$isunknown(value) && first_known[c] < 0)")
    add("      first_known[c] = k;")
    add("    if (k >= LENGTH[c]) begin")
    add("      compared[c]++;")
    add("      if (value !== (pattern[c][k - LENGTH[c]] ^ INVERT[c])) begin")
    add("        if ($isunknown(value))")
    add("          unknowns[c]++;")
    add("        else")
    add("          mismatches[c]++;")
    add("        if (first_error[c] < 0)")
    add("          first_error[c] = k;")
    add("      end")
    add("    end")
    add("  endtask")
    add("")

    for number, port in enumerate(domains):
        members = [c.index for c in chains if clock_of[c.index] == port]
        add(f"  // Shift the chains of {port}: sample and drive at the falling edge")
        add(f"  int edges_{number} = 0;")
        add(f"  bit done_{number} = 1'b0;")
        add(f"  localparam int MEMBERS_{number} [{len(members)}] = '{{" + ", ".join(map(str, members)) + "};")
        add(f"  always @(posedge {port})")
        add(f"    edges_{number} <= edges_{number} + 1;")
        add(f"  always @(negedge {port}) begin")
        add(f"    if (edges_{number} > 0 && !done_{number}) begin")
        add(f"      for (int m = 0; m < {len(members)}; m++)")
        add(f"        observe(MEMBERS_{number}[m], edges_{number}, {args.scan_out}[MEMBERS_{number}[m]]);")
        add(f"      for (int m = 0; m < {len(members)}; m++)")
        add(f"        {args.scan_in}[MEMBERS_{number}[m]] <= pattern[MEMBERS_{number}[m]][edges_{number}];")
        if number == 0:
            add(f"      if (edges_{number} % {args.progress} == 0)")
            add(f"        $display(\"scan_shift: %0d of %0d cycles at %0d ns\", edges_{number}, CYCLES, $time);")
        add(f"      if (edges_{number} == CYCLES)")
        add(f"        done_{number} = 1'b1;")
        add("    end")
        add("  end")
        add("")

    add("  // Report every chain and fail on any difference")
    add("  initial begin")
    add("    int failed;")
    add("    wait (" + " && ".join(f"done_{n}" for n in range(len(domains))) + ");")
    add("    failed = 0;")
    add("    for (int c = 0; c < CHAINS; c++) begin")
    add("      $display(\"scan_shift: chain %0d length %0d invert %0d known after %0d compared %0d mismatches %0d unknown %0d\",")
    add("               c, LENGTH[c], INVERT[c], first_known[c], compared[c], mismatches[c], unknowns[c]);")
    add("      if (first_known[c] != LENGTH[c] || mismatches[c] != 0 || unknowns[c] != 0 || compared[c] == 0) begin")
    add("        failed++;")
    add("        $error(\"chain %0d: output known after %0d cycles for a traced length of %0d, %0d mismatches and %0d unknown of %0d, first at cycle %0d\",")
    add("               c, first_known[c], LENGTH[c], mismatches[c], unknowns[c], compared[c], first_error[c]);")
    add("      end")
    add("    end")
    add("    $display(\"scan_shift: %0d passed, %0d failed\", CHAINS - failed, failed);")
    add("    if (failed != 0)")
    add("      $fatal(1, \"scan shift failed on %0d chains\", failed);")
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return cycles, domains


def run_simulation(command, file_list, folder, log_path, timeout):
    words = shlex.split(command) + [file_list]
    say(f"simulating: {' '.join(words)}")
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(words, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        tail = []
        for line in process.stdout:
            log.write(line)
            if "cycles at" not in line:
                tail = (tail + [line.rstrip()])[-20:]
            if line.startswith("scan_shift:") and " chain " not in line:
                print(line.rstrip(), flush=True)
        process.wait()
        watchdog.cancel()
    seconds = time.monotonic() - start
    if seconds >= timeout:
        raise Failure(f"the simulation was stopped after {timeout} s (log {log_path})")
    if process.returncode != 0:
        for line in tail:
            print(f"  {line}", flush=True)
    return process.returncode, seconds


def write_netlist(command, database, folder):
    netlist = os.path.join(folder, os.path.splitext(os.path.basename(database))[0] + ".v")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_netlist.tcl")
    words = shlex.split(command) + [script]
    say(f"writing {netlist} from {database}")
    environment = dict(os.environ, SCAN_DATABASE=os.path.abspath(database), SCAN_NETLIST=os.path.abspath(netlist))
    result = subprocess.run(words, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(folder, "write_netlist.log"), "w") as log:
        log.write(result.stdout)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise Failure(f"no netlist written from {database} (exit {result.returncode}, "
                      f"log {os.path.join(folder, 'write_netlist.log')})")
    return netlist


def check_log(log_path, chains):
    results = {}
    summary = None
    with open(log_path) as handle:
        for line in handle:
            match = re.search(r"scan_shift: chain (\d+) length (\d+) invert (\d+) known after (-?\d+) "
                              r"compared (\d+) mismatches (\d+) unknown (\d+)", line)
            if match:
                values = [int(v) for v in match.groups()]
                results[values[0]] = values[1:]
            match = re.search(r"scan_shift: (\d+) passed, (\d+) failed", line)
            if match:
                summary = (int(match.group(1)), int(match.group(2)))
    errors = []
    if summary is None:
        errors.append("the simulation printed no summary")
    for chain in chains:
        if chain.index not in results:
            errors.append(f"chain {chain.index}: no result in the simulation log")
            continue
        length, invert, known, compared, mismatches, unknowns = results[chain.index]
        if known != chain.length:
            errors.append(f"chain {chain.index}: output known after {known} cycles, traced length {chain.length}")
        if mismatches or unknowns or not compared:
            errors.append(f"chain {chain.index}: {mismatches} mismatches and {unknowns} unknown of {compared}")
    return results, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--database")
    parser.add_argument("--netlist-writer")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--partition-chains", type=int, default=0)
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--no-last", nargs="*", default=["*/stage1*"])
    parser.add_argument("--scan-cell", default="SDFH")
    parser.add_argument("--gate-enable", default="SE")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--unload-cycles", type=int, default=256)
    parser.add_argument("--progress", type=int, default=100)
    parser.add_argument("--timeout", type=float, default=3600)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = time.monotonic()
    try:
        # Netlists and models
        inputs = args.netlist + args.models + args.macro_models + [args.sdc]
        for path in inputs + ([args.database] if args.database else []):
            if not os.path.isfile(path):
                raise Failure(f"missing file {path}")
        os.makedirs(args.out, exist_ok=True)
        if args.database:
            if not args.netlist_writer:
                raise Failure("a database needs --netlist-writer")
            args.netlist.insert(0, write_netlist(args.netlist_writer, args.database, args.out))
        if not args.netlist:
            raise Failure("no netlist given")
        modules = {}
        origins = {}
        for path in args.netlist:
            say(f"reading {path}")
            for name, module in read_netlist(path).items():
                if name in modules:
                    raise Failure(f"module {name} is defined in {origins[name]} and in {path}")
                modules[name] = module
                origins[name] = path
        models = read_models(args.models + args.macro_models)
        design = Design(modules, models, args.level, args.scan_cell)
        clocks, constants = read_shift_sdc(args.sdc)
        for item in args.hold:
            port, value = item.split("=")
            constants[port] = int(value)
        say(f"shift mode from {args.sdc}: clocks "
            + ", ".join(f"{port} {period / 1000:g} ns" for port, (name, period, rise, fall) in clocks.items())
            + "; held " + ", ".join(f"{port}={value}" for port, value in sorted(constants.items())))

        # Chains
        chains, flops, errors = trace(design, args)
        unscanned = other_sequential(design)
        for chain in chains:
            if len(chain.clocks) == 1 and not chain.error and next(iter(chain.clocks)) not in clocks:
                errors.append(f"chain {chain.index}: clocked from {next(iter(chain.clocks))}, "
                              f"no clock of the shift mode")
        for port in constants:
            if port not in design.modules[args.level].ports:
                errors.append(f"held port {port} is not a port of {args.level}")

        # Find what opens each clock gate in shift
        enables = {}
        for context, gate in clock_gates(design):
            bits = gate.pins.get(args.gate_enable, [])
            if not bits or bits[0][0] == "'const":
                source = f"tied {args.gate_enable} on {path_name(context, gate)}"
            else:
                source, inversions = clock_source(design, context, bits[0], {})
                if inversions % 2:
                    source = f"inverted {source}"
            enables[source] = enables.get(source, 0) + 1
            if constants.get(source) != 1:
                errors.append(f"clock gate {path_name(context, gate)}: test enable from {source}, "
                              f"which shift does not hold at 1")
        say(f"{sum(enables.values())} clock gates, test enable from "
            + (", ".join(f"{source} ({count})" for source, count in sorted(enables.items())) or "-"))
        write_chain_table(chains, unscanned, os.path.join(args.out, "chains.txt"), args)
        for error in errors:
            say(f"FAIL {error}")
        if errors:
            raise Failure(f"{len(errors)} faults in the traced chains")
        lengths = [c.length for c in chains]
        say(f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {flops} scan flops, "
            f"{len(unscanned)} flops without scan (listed in chains.txt)")

        # Testbench, models and file list
        cell_file = os.path.join(os.path.abspath(args.out), "cells.v")
        written = write_cell_models(design, args.models, cell_file)
        macro_names = set(read_models(args.macro_models)) if args.macro_models else set()
        missing = sorted(design.cells_used() - written - macro_names)
        if missing:
            raise Failure(f"no model written for {', '.join(missing[:8])}")
        say(f"{len(written)} cell models in {cell_file}, {len(design.derived)} taken from the RVT model of the same cell")
        bench = os.path.join(os.path.abspath(args.out), "scan_shift_tb.sv")
        cycles, domains = write_testbench(design, chains, clocks, constants, args, bench)
        file_list = os.path.join(os.path.abspath(args.out), "files.f")
        with open(file_list, "w") as out:
            out.write(f"// Sources of the scan shift simulation, written by {SCRIPT}\n")
            for path in [cell_file] + [os.path.abspath(p) for p in args.macro_models + args.netlist] + [bench]:
                out.write(path + "\n")
        say(f"{cycles} shift cycles on {', '.join(domains)}, testbench {bench}")

        # Simulation
        log_path = os.path.join(os.path.abspath(args.out), "sim.log")
        code, seconds = run_simulation(args.simulator, file_list, os.path.abspath(args.out), log_path, args.timeout)
        results, errors = check_log(log_path, chains)
        if code != 0:
            errors.insert(0, f"the simulator exited with {code} (log {log_path})")
        write_report(args, chains, results, cycles, seconds, time.monotonic() - start, errors)
        for error in errors:
            say(f"FAIL {error}")
        if errors:
            raise Failure(f"{len(errors)} faults in the simulation")
        say(f"PASS {len(chains)} chains of {args.level}, {cycles} cycles, simulation {seconds:.0f} s")
    except (Failure, NetlistError, OSError) as error:
        say(f"FAIL {error}")
        sys.exit(1)


def write_chain_table(chains, unscanned, path, args):
    with open(path, "w") as out:
        out.write(f"# Chains of {args.level} traced from {', '.join(args.netlist)}, written by {SCRIPT}\n")
        out.write("chain  flops  invert  clock         entry                       last flop or fault\n")
        for chain in chains:
            clock = ",".join(sorted(chain.clocks)) or "-"
            partition = f"{path_name(chain.entry)}/{chain.entry_pin[0]}[{chain.entry_pin[1]}]" if chain.entry else "-"
            if chain.error:
                tail = chain.error
            elif chain.flops:
                tail = path_name(*chain.flops[-1])
            else:
                tail = "no flop"
            out.write(f"{chain.index:5d}  {chain.length:5d}  {chain.invert:6d}  {clock:12s}  {partition:26s}  {tail}\n")
        out.write(f"# {len(unscanned)} flops without scan\n")
        for name in unscanned:
            out.write(f"# {name}\n")


def write_report(args, chains, results, cycles, seconds, total, errors):
    path = os.path.join(args.out, "report.txt")
    with open(path, "w") as out:
        out.write(f"# Scan shift of {args.level}, written by {SCRIPT}\n")
        out.write(f"netlists: {' '.join(args.netlist)}\n")
        if args.database:
            out.write(f"database: {args.database}\n")
        out.write(f"cycles: {cycles}\nseed: {args.seed}\nsimulation: {seconds:.1f} s\nwhole run: {total:.1f} s\n")
        out.write(f"outcome: {'FAIL' if errors else 'PASS'}\n")
        for error in errors:
            out.write(f"fault: {error}\n")
        out.write("chain  flops  invert  known after  compared  mismatches  unknown\n")
        for chain in chains:
            values = results.get(chain.index)
            if values:
                out.write(f"{chain.index:5d}  {chain.length:5d}  {chain.invert:6d}  {values[2]:11d}  "
                          f"{values[3]:8d}  {values[4]:10d}  {values[5]:7d}\n")
            else:
                out.write(f"{chain.index:5d}  {chain.length:5d}  {chain.invert:6d}  no result\n")
    say(f"report in {path}")


if __name__ == "__main__":
    main()
