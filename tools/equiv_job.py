#!/usr/bin/env python3
"""Netlist copy and job file for one eqcheck run."""

import argparse
import os
import re
import sys


def fail(message):
    print(f"equiv_job: error: {message}", file=sys.stderr)
    sys.exit(1)


def remove_outputs(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    end = text.find("endmodule", header.end())
    if end < 0:
        fail(f"module {top} has no endmodule")

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        fail(f"module {top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    head = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):header.end()]

    # Keep each removed output as a wire, so that its drivers stay and read
    # nothing further
    body = text[header.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            fail(f"found {count} output declarations of {port} in {top}")
    return head + body + text[end:]


def quoted(name):
    return "'" + name.replace("'", "''") + "'"


def listed(names):
    return "[" + ", ".join(quoted(name) for name in names) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--workdir", required=True, help="folder eqcheck runs in; inputs lie in folders below it")
    parser.add_argument("--netlist", required=True, help="netlist from the layout")
    parser.add_argument("--netlist-copy", required=True, help="copy to write, without the removed outputs")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--findings", help="findings of the reference writer")
    parser.add_argument("--stages", help="stages folder of the reference synthesis")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], metavar="PORT=VALUE")
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--budget", type=int, required=True, help="wall budget in seconds")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--output", required=True, help="job file to write")
    args = parser.parse_args()

    workdir = os.path.realpath(args.workdir)

    def below(path, folder=False):
        relative = os.path.relpath(os.path.realpath(path), workdir)
        inside = relative != "." and not relative.startswith("..")
        if not inside or not (folder or os.sep in relative):
            fail(f"{path} must lie in a folder below {workdir}")
        return relative

    for path in [args.netlist, args.reference, args.reference + ".boxes"] + args.lib:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if args.stages and not os.path.isfile(os.path.join(args.stages, "hints.lec")):
        fail(f"no hints.lec in {args.stages}")

    # Copy the netlist without the outputs that the reference lacks
    with open(args.netlist) as source:
        text = source.read()
    if args.remove_port:
        text = remove_outputs(text, args.top, args.remove_port)
    os.makedirs(os.path.dirname(os.path.abspath(args.netlist_copy)), exist_ok=True)
    with open(args.netlist_copy, "w") as copy:
        copy.write(f"// generated-by: tools/equiv_job.py from {os.path.realpath(args.netlist)}\n")
        copy.write(text)
    print(f"equiv_job: {args.netlist_copy} without {', '.join(args.remove_port) or 'no port'}")

    # Name the findings that make the reference hold x or z. The job keeps
    # golden_x free, so the netlist has to agree whatever such an x holds.
    if args.findings:
        with open(args.findings) as findings:
            kinds = [line.split()[0] for line in findings if line.strip() and not line.startswith(("/*", "#"))]
        if "stop" in kinds:
            fail(f"{args.findings} says no reference was written")
        open_kinds = sorted(set(kinds) & {"x", "z", "undriven", "full_case", "parallel_case", "latch"})
        for kind in open_kinds:
            print(f"equiv_job: note: {kinds.count(kind)} findings of kind {kind} in {args.findings}")
        print(f"equiv_job: {len(kinds)} findings, {len(open_kinds)} kinds that leave values open")

    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not PORT=0 or PORT=1")
        constants[name] = value

    reference = below(args.reference)
    boxes = reference + ".boxes"
    lines = [
        "# generated-by: tools/equiv_job.py",
        "input_paths:",
        f"  - {listed([reference, boxes])}",
        f"  - {listed([below(args.netlist_copy), boxes])}",
        f"verilog_design1_top: {quoted(args.top)}",
        f"verilog_design2_top: {quoted(args.top)}",
        f"liberty_files: {listed(os.path.realpath(lib) for lib in args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {listed(args.clock)}",
    ]

    # Several clocks: the pulse rule can't be kept, so crossings and glitches
    # are left to the sign-off crossing check
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{quoted(name)}: {value}" for name, value in constants.items()) + "}")
    if args.stages:
        lines.append(f"hints: {listed([below(args.stages, folder=True)])}")
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: check.log",
    ]

    with open(args.output, "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"equiv_job: wrote {args.output}: clocks {' '.join(args.clock)}, "
          f"held {' '.join(args.constant) or 'nothing'}, budget {args.budget} s")


if __name__ == "__main__":
    main()
