"""Read-back check of the hand-off views"""

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

COMMON = Path(__file__).resolve().parent
REPO = COMMON.parent.parent
MESSAGE = re.compile(r"^\[(WARNING|ERROR) ")
TOLERANCE = 0.001


def kit_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        name, found, value = line.partition(" := ")
        if found:
            settings[name] = value.split()
    return settings


def verilog_ports(path, module):
    """Port bits of a module as {name: direction}"""
    text = path.read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        return None, ""
    end = text.find("endmodule", start.end())
    header_end = text.find(");", start.end())
    body = text[header_end + 2:end]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, high, low, names = match.groups()
        for name in (name.strip() for name in names.split(",")):
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports, body


def instance_count(path, module):
    return len(re.findall(rf"^\s*{re.escape(module)}\s+\S+\s*\(", path.read_text(), re.M))


def unused(body, port):
    """True where the netlist connects nothing to the port bit"""
    name = re.escape(port)
    declarations = re.compile(r"^\s*(input|output|inout|wire)\b")
    lines = [line for line in body.splitlines() if not declarations.match(line)]
    return not re.search(rf"(?<![\w\\]){name}(?![\w\[])", "\n".join(lines))


def die_size(path):
    if not path.is_file():
        return None
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = map(int, match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    return None


class Session:
    """One fresh tool session that reads one view"""

    def __init__(self, command, log, settings):
        environment = dict(os.environ)
        environment.update(settings)
        start = time.monotonic()
        with open(log, "w") as output:
            self.status = subprocess.run(shlex.split(command), env=environment, stdout=output,
                                         stderr=subprocess.STDOUT, cwd=REPO).returncode
        self.seconds = time.monotonic() - start
        self.lines = Path(log).read_text().splitlines()
        self.log = log

    def facts(self, key):
        prefix = f"view: {key} "
        return [line[len(prefix):].split() for line in self.lines if line.startswith(prefix)]

    def messages(self, after, before):
        """Warnings and errors between two progress lines"""
        found, inside = [], False
        for line in self.lines:
            if line.startswith(f"view: {after}"):
                inside = True
            elif line.startswith(f"view: {before}"):
                inside = False
            elif inside and MESSAGE.match(line):
                found.append(line)
        return found

    def failures(self):
        if self.status != 0:
            tail = [line for line in self.lines if line.strip()][-3:]
            return [f"session exited {self.status}: " + " | ".join(tail)]
        return [line for line in self.lines if line.startswith("[ERROR")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True, help="build folder of the levels, for the kit")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--pnr", required=True, help="layout tool command, without the script")
    parser.add_argument("--python", default=sys.executable)
    parser.add_argument("--empty-cells", nargs="*", default=[], help="cells that may have no layout")
    args = parser.parse_args()

    logs = args.views / "logs" / "check"
    logs.mkdir(parents=True, exist_ok=True)
    results = []

    def judge(level, view, file, session, misses, note):
        misses = session.failures() + misses if session else misses
        verdict = "ok" if not misses else "MISS"
        seconds = f"{session.seconds:.0f} s" if session else "-"
        print(f"views-check: {level} {view} {file.name}: {verdict} ({seconds}) {note}")
        for miss in misses[:10]:
            print(f"views-check:   {miss}")
        if len(misses) > 10:
            print(f"views-check:   and {len(misses) - 10} more, log in {session.log if session else '-'}")
        results.append((level, view, file.name, verdict, seconds, note if not misses else misses[0]))

    def present(level, view, file):
        if file.is_file() and file.stat().st_size > 0:
            return True
        judge(level, view, file, None, [f"{file} is missing or empty"], "")
        return False

    # Find each level's ports, its kit and the level that instantiates it
    ports, bodies, kits, holders = {}, {}, {}, {}
    for level in args.levels:
        netlist = args.views / level / f"{level}.v"
        if present(level, "netlist", netlist):
            ports[level], bodies[level] = verilog_ports(netlist, level)
        kit_file = args.build / level / "kit.mk"
        kits[level] = kit_settings(kit_file) if present(level, "kit list", kit_file) else {}
    for level in args.levels:
        for other in args.levels:
            netlist = args.views / other / f"{other}.v"
            if other != level and netlist.is_file() and instance_count(netlist, level):
                holders[level] = other

    def kit_libraries(level, corner):
        """The kit's Liberty of a corner, with the project's levels from the views"""
        names = kits[level].get(f"KIT_LIB_FILES_{corner}", [])
        libraries = [name for name in names if not any(Path(name).name.startswith(f"{other}_") for other in args.levels)]
        inner = [other for other in args.levels if other != level and instance_count(args.views / level / f"{level}.v", other)]
        return libraries + [str(args.views / other / f"{other}_{corner}.lib") for other in inner]

    def kit_lefs(level):
        """The kit's LEF, with the project's levels from the views"""
        names = [name for key in ("KIT_TECH_LEF", "KIT_SC_LEF", "KIT_ADDITIONAL_LEFS") for name in kits[level].get(key, [])]
        lefs = [name for name in names if Path(name).stem not in args.levels]
        inner = [other for other in args.levels if other != level and instance_count(args.views / level / f"{level}.v", other)]
        return lefs + [str(args.views / other / f"{other}.lef") for other in inner]

    for level in args.levels:
        views = args.views / level
        level_ports = ports.get(level)
        if not level_ports:
            judge(level, "netlist", views / f"{level}.v", None, [f"no module {level} with ports"], "")
            continue
        signals = len(level_ports)
        print(f"views-check: {level}: {signals} port bits in the netlist view")

        # Abstract
        lef = views / f"{level}.lef"
        if present(level, "lef", lef):
            session = Session(f"{args.pnr} {COMMON / 'read_view.tcl'}", logs / f"{level}_lef.log", {
                "VIEW_KIND": "lef", "VIEW": str(lef), "CELL": level,
                "TECH_LEF": " ".join(kits[level].get("KIT_TECH_LEF", [])),
            })
            misses = session.messages("reading", "macro")
            macro = session.facts("macro")
            pins = {fields[0]: fields[1:] for fields in session.facts("pin")}
            die = die_size(args.build / level / "results" / "6_final.def")
            if not macro or macro[0][0] == "none":
                misses.append(f"no macro {level}")
            else:
                width, height = float(macro[0][2]), float(macro[0][3])
                if macro[0][1] != "BLOCK":
                    misses.append(f"macro class {macro[0][1]}, not BLOCK")
                if die is None:
                    misses.append("no die area in the level's DEF to compare with")
                elif abs(width - die[0]) > TOLERANCE or abs(height - die[1]) > TOLERANCE:
                    misses.append(f"size {width} x {height} um, die {die[0]} x {die[1]} um")
            signal_pins = {name: fields for name, fields in pins.items() if fields[1] not in ("POWER", "GROUND")}
            for name in sorted(set(level_ports) - set(signal_pins)):
                misses.append(f"port {name} has no pin")
            for name in sorted(set(signal_pins) - set(level_ports)):
                misses.append(f"pin {name} is no port")
            for name, (direction, use, shapes) in sorted(signal_pins.items()):
                if name in level_ports and direction.lower() != level_ports[name]:
                    misses.append(f"pin {name} is {direction}, port is {level_ports[name]}")
                if int(shapes) == 0:
                    misses.append(f"pin {name} has no shape")
            supplies = len(pins) - len(signal_pins)
            if supplies == 0:
                misses.append("no supply pins")
            size = f"{macro[0][2]} x {macro[0][3]} um, " if macro and macro[0][0] != "none" else ""
            judge(level, "lef", lef, session, misses, f"{size}{len(signal_pins)} signal and {supplies} supply pins")

        # Layout
        gds = views / f"{level}.gds"
        if present(level, "gds", gds):
            session = Session(f"{args.python} {COMMON / 'read_gds.py'} {gds}", logs / f"{level}_gds.log", {})
            misses = []
            tops = session.facts("top")
            die = die_size(args.build / level / "results" / "6_final.def")
            if [fields[0] for fields in tops] != [level]:
                misses.append(f"top cells {[fields[0] for fields in tops]}, not {level}")
            elif die is None:
                misses.append("no die area in the level's DEF to compare with")
            else:
                x0, y0, x1, y1 = map(float, tops[0][1:])
                if x0 < -TOLERANCE or y0 < -TOLERANCE or x1 > die[0] + TOLERANCE or y1 > die[1] + TOLERANCE:
                    misses.append(f"layout {x0} {y0} {x1} {y1} reaches outside the die")
            for kind in ("ghost", "empty"):
                for (name,) in session.facts(kind):
                    if not any(fnmatch.fnmatch(name, pattern) for pattern in args.empty_cells):
                        misses.append(f"cell {name} has no layout")
            children = {fields[1]: fields[2:] for fields in session.facts("child") if fields[0] == level}
            for other in args.levels:
                expected = instance_count(views / f"{level}.v", other) if other != level else 0
                if expected:
                    count = int(children.get(other, ["0"])[0])
                    if count != expected:
                        misses.append(f"{count} placements of {other}, the netlist has {expected}")
            blocks = ", ".join(f"{count} {name}" for name, (count, *_) in children.items() if name in args.levels)
            judge(level, "gds", gds, session, misses, f"{len(children)} cells placed{', ' + blocks if blocks else ''}")

        # Timing views under the netlist that instantiates the level
        holder = holders.get(level)
        for corner in args.corners:
            liberty = views / f"{level}_{corner}.lib"
            if not present(level, f"liberty {corner}", liberty):
                continue
            if holder:
                design, netlist = holder, args.views / holder / f"{holder}.v"
                libraries = kit_libraries(holder, corner)
                lefs = kit_lefs(holder)
                expected = instance_count(netlist, level)
            else:
                # Hold the top level in a wrapper with its own ports
                design, netlist = f"{level}_holder", logs / f"{level}_holder.v"
                buses = {}
                for name, direction in level_ports.items():
                    bus, _, bit = name.partition("[")
                    buses.setdefault(bus, [direction, []])
                    if bit:
                        buses[bus][1].append(int(bit[:-1]))
                lines = [f"module {design} ({', '.join(buses)});"]
                for bus, (direction, bits) in buses.items():
                    width = f"[{max(bits)}:{min(bits)}] " if bits else ""
                    lines.append(f"  {direction} {width}{bus};")
                connections = ",\n    ".join(f".{bus}({bus})" for bus in buses)
                lines += [f"  {level} u_{level} (\n    {connections});", "endmodule", ""]
                netlist.write_text("\n".join(lines))
                libraries = [str(liberty)]
                lefs = kits[level].get("KIT_TECH_LEF", []) + [str(views / f"{level}.lef")]
                expected = 1
            session = Session(f"{args.pnr} {COMMON / 'read_view.tcl'}", logs / f"{level}_{corner}_lib.log", {
                "VIEW_KIND": "liberty", "VIEW": str(liberty), "CELL": level, "DESIGN": design,
                "NETLIST": str(netlist), "LIB_FILES": " ".join(libraries), "LEF_FILES": " ".join(lefs),
            })
            misses = session.messages("linking", "linked")
            instances = session.facts("instance")
            wanted = f"{level}_{corner}/{level}"
            resolved = sum(1 for fields in instances if fields[1] == wanted)
            if resolved != expected or len(instances) != expected:
                misses.append(f"{resolved} of {expected} instances of {level} resolve to {wanted}")
            pins = {fields[0]: fields[1:] for fields in session.facts("pin")}
            for name in sorted(set(level_ports) - set(pins)):
                misses.append(f"port {name} has no Liberty pin")
            for name in sorted(set(pins) - set(level_ports)):
                misses.append(f"Liberty pin {name} is no port")
            silent = []
            for name, (direction, count) in sorted(pins.items()):
                if name in level_ports and direction != level_ports[name]:
                    misses.append(f"Liberty pin {name} is {direction}, port is {level_ports[name]}")
                if int(count) == 0:
                    if direction == "input" and unused(bodies[level], name):
                        silent.append(name)
                    else:
                        misses.append(f"pin {name} has no timing arc")
            arcs = session.facts("arcs")
            note = f"{resolved} instances in {design}, {arcs[0][0] if arcs else 0} arcs"
            if silent:
                note += f", no arc at unread input {', '.join(silent)}"
            judge(level, f"liberty {corner}", liberty, session, misses, note)

        # Parasitics under the level's netlist
        for corner in args.corners:
            spef = views / f"{level}_{corner}.spef"
            if not present(level, f"spef {corner}", spef):
                continue
            session = Session(f"{args.pnr} {COMMON / 'read_view.tcl'}", logs / f"{level}_{corner}_spef.log", {
                "VIEW_KIND": "spef", "VIEW": str(spef), "CELL": level, "DESIGN": level,
                "NETLIST": str(views / f"{level}.v"), "LIB_FILES": " ".join(kit_libraries(level, corner)),
                "LEF_FILES": " ".join(kit_lefs(level)),
            })
            misses = session.messages("linked", "read")
            counts = session.facts("unannotated")
            drivers = session.facts("driver")
            loaded = [name for name, loads in drivers if int(loads) > 0]
            if not counts:
                misses.append("no annotation report")
            else:
                unannotated, partial = int(counts[0][0]), int(counts[0][2])
                misses += [f"driver {name} has loads and no parasitics" for name in loaded]
                if partial:
                    misses.append(f"{partial} drivers partly annotated")
                if len(drivers) != unannotated:
                    misses.append(f"{unannotated} unannotated drivers reported, {len(drivers)} listed")
            nets = session.facts("nets")
            note = f"{nets[0][0] if nets else 0} nets"
            if drivers:
                note += f", {len(drivers) - len(loaded)} drivers without loads unannotated"
            judge(level, f"spef {corner}", spef, session, misses, note)

        # Constraints of each mode under the level's netlist, with one corner loaded
        for mode in args.modes:
            sdc = views / f"{level}.{mode}.sdc"
            if not present(level, f"sdc {mode}", sdc):
                continue
            for corner in args.corners:
                session = Session(f"{args.pnr} {COMMON / 'read_view.tcl'}", logs / f"{level}_{mode}_{corner}_sdc.log", {
                    "VIEW_KIND": "sdc", "VIEW": str(sdc), "CELL": level, "DESIGN": level,
                    "NETLIST": str(views / f"{level}.v"), "LIB_FILES": " ".join(kit_libraries(level, corner)),
                    "LEF_FILES": " ".join(kit_lefs(level)),
                })
                misses = session.messages("linked", "read")
                clocks = session.facts("clocks")
                if not clocks or int(clocks[0][0]) == 0:
                    misses.append("no clock")
                setup = [" ".join(fields) for fields in session.facts("setup")]
                note = f"{clocks[0][0] if clocks else 0} clocks"
                note += f", check_setup: {len(setup)} lines" if setup else ", check_setup clean"
                judge(level, f"sdc {mode} {corner}", sdc, session, misses, note)

    # Summarize
    failed = [result for result in results if result[3] != "ok"]
    with open(args.views / "logs" / "check.txt", "w") as table:
        for result in results:
            table.write("  ".join(result) + "\n")
    print(f"views-check: table in {args.views / 'logs' / 'check.txt'}")
    print(f"views-check: {len(results) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
