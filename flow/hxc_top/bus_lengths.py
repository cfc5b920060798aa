#!/usr/bin/env python3
"""Top bus wire lengths"""

import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPOSITORY = HERE.parent.parent
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
DEFAULT_LEFS = [
    KIT_LEF / "asap7_tech_1x_201209.lef",
    KIT_LEF / "asap7sc7p5t_28_R_1x_220121a.lef",
    KIT_LEF / "asap7sc7p5t_28_L_1x_220121a.lef",
    KIT_LEF / "asap7sc7p5t_28_SL_1x_220121a.lef",
    REPOSITORY / "build" / "hxc_slice" / "hxc_slice.lef",
]

# Buses by slice pin: name, direction at the slice, pin prefixes. Each group
# must find every one of its pins on every slice.
BUSES = [
    ("command", "in", ("fab_cmd_valid", "fab_cmd_cell", "fab_cmd_page", "fab_cmd_addr")),
    ("read_data", "out", ("fab_rd_data", "fab_rd_valid")),
    ("egress_data", "in", ("fab_egr_data", "fab_egr_valid", "fab_egr_sof")),
    ("calendar", "out", ("fab_cal_entry",)),
    ("notices", "out", ("fab_arr_valid", "fab_arr_ring", "fab_clear_valid", "fab_clear_ring")),
    ("credits", "out", ("fab_credit",)),
    ("config_request", "in", ("fab_cfg_req", "fab_cfg_write", "fab_cfg_addr", "fab_cfg_wdata")),
    ("config_response", "out", ("fab_cfg_ack", "fab_cfg_err", "fab_cfg_rdata")),
    ("frame", "in", ("fab_frame", "fab_swap", "fab_tdm_en")),
    ("reset", "in", ("rst_core_n",)),
]

# Scan stitching hangs the next flop's scan input on many station outputs.
# The estimate leaves that branch out, because it is no part of the bus, but
# routed wire keeps it.
SCAN_PINS = {"SI", "SE"}

SLICE_NAME = re.compile(r"^g_slice\[(\d+)\]\.u_slice$")


class Fault(Exception):
    pass


def say(message):
    print(f"bus_lengths: {message}", file=sys.stderr, flush=True)


def plain(name):
    return name.replace("\\", "")


# LEF reading

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = (0.0, 0.0)
        self.block = False
        self.pins = {}
        self.directions = {}
        self.clocked = False


def read_lef(path, macros, vias):
    text = Path(path).read_text()
    for found in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        macro = Macro(found.group(1))
        body = found.group(2)
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            macro.size = (float(size.group(1)), float(size.group(2)))
        macro.block = re.search(r"\bCLASS\s+BLOCK\b", body) is not None
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            pin_body = pin.group(2)
            use = re.search(r"\bUSE\s+(\w+)", pin_body)
            use = use.group(1) if use else "SIGNAL"
            if use in ("POWER", "GROUND"):
                continue
            direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
            rects = re.findall(r"\bRECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
            if not rects:
                continue
            x0, y0, x1, y1 = (float(v) for v in rects[0])
            macro.pins[pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
            macro.directions[pin.group(1)] = direction.group(1) if direction else "INPUT"
            if use == "CLOCK":
                macro.clocked = True
        macros[macro.name] = macro
    for found in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        layers = re.findall(r"\bLAYER\s+(\S+)\s*;", found.group(2))
        vias[found.group(1)] = [layer for layer in layers if layer.startswith("M")]


def is_repeater(macro):
    inputs = [pin for pin, direction in macro.directions.items() if direction == "INPUT"]
    outputs = [pin for pin, direction in macro.directions.items() if direction == "OUTPUT"]
    return not macro.clocked and not macro.block and len(inputs) == 1 and len(outputs) == 1


# DEF reading

def statements(handle):
    pending = []
    start = 0
    for number, line in enumerate(handle, 1):
        if not pending:
            if line.lstrip().startswith("#"):
                continue
            start = number
        pending.append(line)
        if line.rstrip().endswith(";") or line.lstrip().startswith("END "):
            yield start, " ".join(pending)
            pending = []
    if pending:
        raise Fault(f"the DEF ends inside the statement that starts on line {start}")


class Design:
    def __init__(self):
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.routed = {}
        self.vias = {}
        self.routed_nets = 0


POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def wire_lengths(route, vias, units):
    # Sum the Manhattan length of each wire by layer, following the layer
    # change at every via.
    lengths = defaultdict(float)
    for piece in re.split(r"\bNEW\b", route):
        tokens = re.findall(r"\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)|\(\s*[-\d]+\s+[-\d]+\s+[-\d]+\s+[-\d]+\s*\)|[^\s()]+",
                            piece)
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token in ("TAPER", "+", "SHAPE", "STYLE", "TAPERRULE", "MASK"):
                if token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                    index += 1
                continue
            if token == "VIRTUAL":
                last = None
                continue
            if token == "RECT":
                index += 1
                continue
            point = POINT.fullmatch(token)
            if point:
                x = last[0] if point.group(1) == "*" else int(point.group(1))
                y = last[1] if point.group(2) == "*" else int(point.group(2))
                if point.group(1) == "*" and last is None:
                    raise Fault(f"a wire starts with '*' in {route[:80]}")
                if last is not None:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
                continue
            if token.startswith("("):
                continue
            if token in vias:
                others = [other for other in vias[token] if other != layer]
                if others:
                    layer = others[0]
                continue
            raise Fault(f"unknown token '{token}' in a wire: {piece.strip()[:100]}")
    return lengths


def read_def(path, macros, lef_vias, strict=True):
    design = Design()
    design.vias = dict(lef_vias)
    section = None
    opener = re.compile(r"^\s*(COMPONENTS|PINS|NETS|VIAS|SPECIALNETS)\s+\d+\s*;")
    with open(path) as handle:
        for number, text in statements(handle):
            stripped = text.strip()
            if section is None:
                opened = opener.match(stripped)
                if opened:
                    section = opened.group(1)
                    continue
                units = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", stripped)
                if units:
                    design.units = int(units.group(1))
                continue
            if stripped.startswith("END "):
                if stripped.split()[1] != section:
                    raise Fault(f"line {number}: section {section} ends with '{stripped[:40]}'")
                section = None
                continue
            if not stripped.startswith("-"):
                raise Fault(f"line {number}: unparsed statement in {section}: '{stripped[:80]}'")
            if section == "COMPONENTS":
                found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 stripped)
                if found:
                    name, master, x, y, orient = found.groups()
                    design.components[plain(name)] = (master, int(x), int(y), orient)
                else:
                    name, master = stripped.split()[1:3]
                    design.components[plain(name)] = (master, None, None, None)
            elif section == "PINS":
                name = stripped.split()[1]
                placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", stripped)
                design.ports[plain(name)] = (
                    (int(placed.group(1)), int(placed.group(2))) if placed else None,
                    direction.group(1) if direction else "INPUT",
                )
            elif section == "VIAS":
                name = stripped.split()[1]
                layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", stripped)
                if layers:
                    design.vias[name] = [layers.group(1), layers.group(2)]
                else:
                    design.vias[name] = sorted(set(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(M\d+)", stripped)))
            elif section == "NETS":
                head = stripped.split("+", 1)
                name = head[0].split()[1]
                pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])]
                design.nets[plain(name)] = pins
                route = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+(.*?)(?=\+\s+(?:USE|SOURCE|WEIGHT|PROPERTY|"
                                  r"ORIGINAL|PATTERN|ESTCAP|NONDEFAULTRULE|SHIELDNET|VPIN|SUBNET|XTALK|FREQUENCY)\b|;\s*$)",
                                  stripped, re.S)
                if route:
                    design.routed[plain(name)] = route.group(1)
                    design.routed_nets += 1
    if section is not None:
        raise Fault(f"section {section} has no END")
    if design.units is None:
        raise Fault("no UNITS DISTANCE MICRONS line")
    if not design.components or not design.nets:
        raise Fault(f"no {'COMPONENTS' if not design.components else 'NETS'} section")
    for master, *_ in design.components.values():
        if strict and master not in macros:
            raise Fault(f"no LEF macro {master}")
    return design


# Geometry

def place_point(design, macros, inst, pin):
    if inst == "PIN":
        location = design.ports.get(pin, (None,))[0]
        if location is None:
            return None
        return (location[0] / design.units, location[1] / design.units)
    if inst not in design.components:
        return None
    master, x, y, orient = design.components[inst]
    macro = macros[master]
    if x is None or pin not in macro.pins:
        return None
    px, py = macro.pins[pin]
    width, height = macro.size
    x /= design.units
    y /= design.units
    if orient == "N":
        return (x + px, y + py)
    if orient == "S":
        return (x + width - px, y + height - py)
    if orient == "FN":
        return (x + width - px, y + py)
    if orient == "FS":
        return (x + px, y + height - py)
    return None


def steiner(points):
    # Exact up to three pins, a rectilinear spanning tree above that
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    if len(points) <= 3:
        return max(xs) - min(xs) + max(ys) - min(ys)
    distance = {i: abs(points[i][0] - points[0][0]) + abs(points[i][1] - points[0][1]) for i in range(1, len(points))}
    total = 0.0
    while distance:
        nearest = min(distance, key=distance.get)
        total += distance.pop(nearest)
        for i in distance:
            step = abs(points[i][0] - points[nearest][0]) + abs(points[i][1] - points[nearest][1])
            if step < distance[i]:
                distance[i] = step
    return total


class Nets:
    def __init__(self, design, macros, routed):
        self.design = design
        self.macros = macros
        self.routed = routed
        self.pin_net = {}
        for net, pins in design.nets.items():
            for pin in pins:
                self.pin_net[pin] = net
        self.cache = {}

    def direction(self, inst, pin):
        if inst == "PIN":
            # An input port drives its net
            return "OUTPUT" if self.design.ports[pin][1] == "INPUT" else "INPUT"
        macro = self.macros[self.design.components[inst][0]]
        if pin not in macro.directions:
            raise Fault(f"no pin {pin} on {macro.name} ({inst}) in the LEF")
        return macro.directions[pin]

    def length(self, net):
        if net in self.cache:
            return self.cache[net]
        if self.routed:
            if net not in self.design.routed:
                raise Fault(f"net {net} has no routed wire")
            layers = wire_lengths(self.design.routed[net], self.design.vias, self.design.units)
            result = (sum(layers.values()), dict(layers))
        else:
            points = []
            for inst, pin in self.design.nets[net]:
                if pin in SCAN_PINS and inst != "PIN":
                    continue
                point = place_point(self.design, self.macros, inst, pin)
                if point is None:
                    raise Fault(f"net {net}: no location for pin {inst}/{pin}")
                points.append(point)
            if len(points) < 2:
                raise Fault(f"net {net} has fewer than two pins")
            result = (steiner(points), {})
        self.cache[net] = result
        return result


def trace(nets, start, downstream):
    # Walk from a pin through buffers and inverters to the first other cell
    walked = []
    repeaters = []
    ends = []
    queue = [(start, downstream)]
    while queue:
        pin, forward = queue.pop()
        net = nets.pin_net.get(pin)
        if net is None:
            raise Fault(f"pin {pin[0]}/{pin[1]} is on no net")
        walked.append(net)
        for other in nets.design.nets[net]:
            if other == pin or other[1] in SCAN_PINS and other[0] != "PIN":
                continue
            if nets.direction(*other) != ("INPUT" if forward else "OUTPUT"):
                continue
            inst = other[0]
            macro = None if inst == "PIN" else nets.macros[nets.design.components[inst][0]]
            if macro is not None and is_repeater(macro):
                repeaters.append(inst)
                wanted = "OUTPUT" if forward else "INPUT"
                through = [p for p, d in macro.directions.items() if d == wanted][0]
                queue.append(((inst, through), forward))
            else:
                ends.append(other)
    return walked, repeaters, ends


def station_cell(inst, k):
    return inst.startswith(f"g_slice[{k}].u_stations/") or inst.startswith(f"u_control/u_reset_ctrl/column_rst_n[{k}]")


def reach_station(nets, end, k):
    # Accept a station register, or a gate in front of one (the synchronous
    # reset and the valid bit's clock gate enable), with the repeaters that
    # repair put after the gate. Returns the walk beyond the gate, or None.
    inst, pin = end
    if inst == "PIN":
        return None
    macro = nets.macros[nets.design.components[inst][0]]
    if macro.clocked:
        return ([], []) if station_cell(inst, k) else None
    outputs = [p for p, d in macro.directions.items() if d == "OUTPUT"]
    if nets.direction(inst, pin) != "INPUT" or len(outputs) != 1:
        return None
    walked, repeaters, ends = trace(nets, (inst, outputs[0]), downstream=True)
    for other in ends:
        if other[0] == "PIN" or not nets.macros[nets.design.components[other[0]][0]].clocked:
            return None
        if not station_cell(other[0], k):
            return None
    return (walked, repeaters) if ends else None


# Regions from the slice outlines

def regions(design, macros):
    boxes = {}
    for inst, (master, x, y, orient) in design.components.items():
        found = SLICE_NAME.match(inst)
        if found and macros[master].block:
            width, height = macros[master].size
            if orient not in ("N", "S", "FN", "FS"):
                raise Fault(f"slice {inst} is placed {orient}")
            x0, y0 = x / design.units, y / design.units
            boxes[int(found.group(1))] = (x0, y0, x0 + width, y0 + height)
    if not boxes:
        raise Fault("no slice instance g_slice[k].u_slice in the DEF")
    rows = sorted({box[1] for box in boxes.values()})
    tops = {box[1]: box[3] for box in boxes.values()}
    gaps = [(tops[rows[i]], rows[i + 1]) for i in range(len(rows) - 1)]
    spine = max(gaps, key=lambda gap: gap[1] - gap[0]) if gaps else (0.0, 0.0)
    west = min(box[0] for box in boxes.values())
    east = max(box[2] for box in boxes.values())
    return boxes, spine, west, east


def region_of(point, boxes, spine, west, east):
    x, y = point
    for k, (x0, y0, x1, y1) in boxes.items():
        if x0 < x < x1 and y0 < y < y1:
            return f"over slice {k}"
    if spine[0] <= y <= spine[1]:
        return "spine"
    if x < west or x > east:
        return "strip"
    for x0, y0, x1, y1 in boxes.values():
        if x0 <= x <= x1:
            return "row channel"
    return "column channel"


def measure(nets, k, bus, direction, members, boxes, spine, west, east, budget, faults, crossings):
    design = nets.design
    macros = nets.macros
    lengths = []
    net_count = 0
    repeaters = []
    placed = []
    missing = []
    others = 0
    gates = []
    layers = defaultdict(float)
    for pin in members:
        # Trace the pin to its station, through a gate in front of it
        walked, chain, ends = trace(nets, (f"g_slice[{k}].u_slice", pin), downstream=(direction == "out"))
        strays = []
        for end in ends:
            beyond = reach_station(nets, end, k)
            if beyond is None:
                strays.append(end)
            elif not macros[design.components[end[0]][0]].clocked:
                gates.append(end[0])
                walked += beyond[0]
                chain += beyond[1]
        if strays or not ends:
            faults.append(f"{bus}: slice {k} pin {pin} reaches "
                          f"{', '.join(e[0] + '/' + e[1] for e in strays) or 'no cell'}, not its own station")

        # Add up the wire and look for a second slice on it
        total = 0.0
        for net in walked:
            length, by_layer = nets.length(net)
            total += length
            for layer, value in by_layer.items():
                layers[layer] += value
            for inst, _ in design.nets[net]:
                other = SLICE_NAME.match(inst)
                if other and int(other.group(1)) != k:
                    crossings.append(net)
                    faults.append(f"{bus}: net {net} of slice {k} also reaches slice {other.group(1)}")
        lengths.append(total)
        net_count += len(walked)
        repeaters.extend(chain)

        # The plan's repeater of this pin (named by the repeater script), and
        # the other buffers that repair put on the same hop
        pin_point = place_point(design, macros, f"g_slice[{k}].u_slice", pin)
        planned = [inst for inst in chain if inst.startswith(f"fab_repeater_{k}_")]
        if len(planned) > 1:
            faults.append(f"{bus}: slice {k} pin {pin} has {len(planned)} planned repeaters")
        for inst in planned:
            master, x, y, _ = design.components[inst]
            width, height = macros[master].size
            centre = (x / design.units + width / 2, y / design.units + height / 2)
            placed.append({"pin": pin, "inst": inst, "master": master, "y": y / design.units,
                           "dx": abs(centre[0] - pin_point[0]), "dy": abs(centre[1] - pin_point[1]),
                           "region": region_of(centre, boxes, spine, west, east)})
        if not planned:
            missing.append(pin)
        others += len(chain) - len(planned)

    # Place each repeater
    places = defaultdict(int)
    for inst in repeaters:
        master, x, y, _ = design.components[inst]
        width, height = macros[master].size
        centre = (x / design.units + width / 2, y / design.units + height / 2)
        places[region_of(centre, boxes, spine, west, east)] += 1
    for place in places:
        if place.startswith("over slice"):
            faults.append(f"{bus}: slice {k} has a repeater {place}")

    return {
        "bus": bus,
        "slice": k,
        "bits": len(members),
        "nets": net_count,
        "mean": sum(lengths) / len(lengths),
        "max": max(lengths),
        "over": sum(1 for length in lengths if length > budget),
        "repeaters": len(repeaters),
        "gates": len(set(gates)),
        "places": dict(places),
        "inner": boxes[k][1] == spine[1] or boxes[k][3] == spine[0],
        "layers": dict(layers),
        "pins": list(members),
        "planned": placed,
        "missing": missing,
        "others": others,
    }


# Partition feedthroughs

def check_slice_def(path, macros, lef_vias):
    say(f"reading the slice DEF {path}")
    design = read_def(path, macros, lef_vias, strict=False)
    if not design.ports:
        raise Fault(f"the slice DEF {path} has no PINS")
    joined = [net for net, pins in design.nets.items() if sum(1 for inst, _ in pins if inst == "PIN") > 1]
    say(f"slice: {len(design.ports)} ports, {len(design.nets)} nets, {len(joined)} nets join two ports")
    return joined


def print_table(rows, routed, def_file, digest, budget):
    kind = "routed wire, scan branches included" if routed else "Steiner estimate from placement, scan branches left out"
    print(f"Bus wire lengths, station register to slice pin, of {def_file} (sha256 {digest}),")
    print(f"{kind}, by flow/hxc_top/bus_lengths.py")
    print()

    columns = ["Bus", "Bits", "Inner mean", "Inner max", "Outer mean", "Outer max", f"Over {budget:.0f}",
               "Repeaters", "Gates"]
    if routed:
        columns.append("Layers")
    table = []
    for bus, _, _ in BUSES:
        mine = [row for row in rows if row["bus"] == bus]
        inner = [row for row in mine if row["inner"]]
        outer = [row for row in mine if not row["inner"]]
        line = [bus, str(mine[0]["bits"]), mean_text(inner), max_text(inner), mean_text(outer), max_text(outer),
                str(sum(row["over"] for row in mine)), str(sum(row["repeaters"] for row in mine)),
                str(sum(row["gates"] for row in mine))]
        if routed:
            layers = defaultdict(float)
            for row in mine:
                for layer, value in row["layers"].items():
                    layers[layer] += value
            line.append(layer_text(layers))
        table.append(line)
    print_rst(columns, table)
    print()

    columns = ["Bus", "Slice", "Row", "Bits", "Nets", "Mean um", "Max um", f"Over {budget:.0f}", "Gates", "Repeaters"]
    if routed:
        columns.append("Layers")
    table = []
    for row in rows:
        line = [row["bus"], str(row["slice"]), "inner" if row["inner"] else "outer", str(row["bits"]),
                str(row["nets"]), f"{row['mean']:.1f}", f"{row['max']:.1f}", str(row["over"]), str(row["gates"]),
                repeater_text(row)]
        if routed:
            line.append(layer_text(row["layers"]))
        table.append(line)
    print_rst(columns, table)


def print_repeaters(rows, faults):
    # The plan's repeaters of each slice: count, cells, rows, the region that
    # holds them and how far each stands from its pin
    print("Planned repeaters (fab_repeater_<k>_<pin>) by slice; dx is the distance along the edge from")
    print("the repeater's centre to its pin's centre, dy across it, both in um")
    print()
    columns = ["Slice", "Row", "Pins", "Repeaters", "Cells", "Regions", "Cell rows", "dx max", "dy min", "dy max",
               "Other buffers", "Pins without"]
    table = []
    for k in sorted({row["slice"] for row in rows}):
        mine = [row for row in rows if row["slice"] == k]
        placed = [item for row in mine for item in row["planned"]]
        missing = [pin for row in mine for pin in row["missing"]]
        inner = mine[0]["inner"]
        fabric_missing = [pin for pin in missing if pin.startswith("fab_")]
        if not inner and fabric_missing:
            faults.append(f"slice {k}: {len(fabric_missing)} fabric pins have no planned repeater, "
                          f"for example {fabric_missing[0]}")
        if inner and placed:
            faults.append(f"slice {k} is inner and has {len(placed)} planned repeaters")
        regions_seen = defaultdict(int)
        for item in placed:
            regions_seen[item["region"]] += 1
            if item["region"] != "row channel":
                faults.append(f"slice {k}: {item['inst']} stands in the {item['region']}")
        cells = sorted({item["master"] for item in placed})
        table.append([str(k), "inner" if inner else "outer", str(sum(row["bits"] for row in mine)), str(len(placed)),
                      " ".join(cells) or "-",
                      ", ".join(f"{count} {region}" for region, count in sorted(regions_seen.items())) or "-",
                      str(len({item["y"] for item in placed})),
                      f"{max(item['dx'] for item in placed):.3f}" if placed else "-",
                      f"{min(item['dy'] for item in placed):.3f}" if placed else "-",
                      f"{max(item['dy'] for item in placed):.3f}" if placed else "-",
                      str(sum(row["others"] for row in mine)),
                      " ".join(missing) if len(missing) <= 3 else f"{len(missing)} pins"])
    print_rst(columns, table)


def mean_text(rows):
    bits = sum(row["bits"] for row in rows)
    return f"{sum(row['mean'] * row['bits'] for row in rows) / bits:.1f}" if bits else "-"


def max_text(rows):
    return f"{max(row['max'] for row in rows):.1f}" if rows else "-"


def print_rst(columns, table):
    widths = [max(len(columns[i]), *(len(line[i]) for line in table)) for i in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(columns[i].ljust(widths[i]) for i in range(len(columns))).rstrip())
    print(rule)
    for line in table:
        print("  ".join(line[i].ljust(widths[i]) for i in range(len(columns))).rstrip())
    print(rule)


def repeater_text(row):
    if not row["repeaters"]:
        return "0"
    places = ", ".join(f"{count} {place}" for place, count in sorted(row["places"].items()))
    return f"{row['repeaters']} ({places})"


def layer_text(layers):
    total = sum(layers.values()) or 1.0
    ordered = sorted(layers.items(), key=lambda item: -item[1])
    return " ".join(f"{layer} {100 * value / total:.0f}%" for layer, value in ordered if value > 0)


# Timing of each bus pin, from the probe's reports

def read_timing(path):
    say(f"reading the bus timing {path}")
    pins = {}
    corner = None
    finished = False
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        if text.startswith("bus_timing: "):
            finished = "result=done" in text.split()
            continue
        if not text.startswith("bus_pin: "):
            continue
        fields = dict(item.split("=", 1) for item in text.split()[1:])
        try:
            key = (int(fields["slice"]), fields["pin"])
            values = {name: float(fields[name]) for name in
                      ("slew", "slew_limit", "station_slew", "station_slew_limit", "cap_slack")}
            # A pin that the slice never reads has no check, and the probe says so
            for name in ("setup", "hold"):
                values[name] = None if fields[name] == "unread" else float(fields[name])
        except (KeyError, ValueError) as error:
            raise Fault(f"{path} line {number}: unreadable pin row ({error})")
        values["bus"] = fields["bus"]
        if corner not in (None, fields["corner"]):
            raise Fault(f"{path} mixes corners {corner} and {fields['corner']}")
        corner = fields["corner"]
        if key in pins:
            raise Fault(f"{path}: slice {key[0]} pin {key[1]} is given twice")
        pins[key] = values
    if not finished:
        raise Fault(f"{path} has no finished summary line, so the probe failed or stopped")
    if not pins:
        raise Fault(f"{path} holds no pin")
    say(f"{path}: corner {corner}, {len(pins)} pins")
    return corner, pins


def match_timing(rows, corner, pins, path):
    expected = {(row["slice"], pin): row["bus"] for row in rows for pin in row["pins"]}
    missing = [key for key in expected if key not in pins]
    extra = [key for key in pins if key not in expected]
    moved = [key for key in expected if key in pins and pins[key]["bus"] != expected[key]]
    for name, found in (("has no timing", missing), ("is in no bus of the DEF", extra), ("is in another bus", moved)):
        if found:
            sample = ", ".join(f"slice {k} {pin}" for k, pin in found[:5])
            raise Fault(f"{path} ({corner}): {len(found)} pins: {name}, such as {sample}")


def worst(pins, keys, name, pick):
    values = [pins[key][name] for key in keys if pins[key][name] is not None]
    return pick(values) if values else None


def print_timing(rows, timing, budget):
    slow = timing["SS"]
    fast = timing["FF"]

    def keys(bus, inner):
        return [(row["slice"], pin) for row in rows if row["bus"] == bus and row["inner"] == inner
                for pin in row["pins"]]

    def slew_at(pins, chosen):
        return max(max(pins[key]["slew"], pins[key]["station_slew"]) for key in chosen)

    def slew_slack(pins, chosen):
        return min(min(pins[key]["slew_limit"] - pins[key]["slew"],
                       pins[key]["station_slew_limit"] - pins[key]["station_slew"]) for key in chosen)

    print(f"Routed bus table: lengths as above (over {budget:.0f} um counted), worst setup slack at SS, worst hold")
    print("slack at FF, each for the inner and the outer row, and the worst slew at SS at the slice pin or the")
    print("station register's pin, with the least slack against that pin's limit (slack and slew in ps)")
    print()
    columns = ["Bus", "Bits", "Inner mean", "Inner max", "Outer mean", "Outer max", f"Over {budget:.0f}",
               "Main layers", "Setup SS inner", "Setup SS outer", "Hold FF inner", "Hold FF outer", "Slew SS",
               "Slew slack SS"]
    table = []
    for bus, _, _ in BUSES:
        mine = [row for row in rows if row["bus"] == bus]
        inner = [row for row in mine if row["inner"]]
        outer = [row for row in mine if not row["inner"]]
        layers = defaultdict(float)
        for row in mine:
            for layer, value in row["layers"].items():
                layers[layer] += value
        everyone = keys(bus, True) + keys(bus, False)
        table.append([bus, str(mine[0]["bits"]), mean_text(inner), max_text(inner), mean_text(outer),
                      max_text(outer), str(sum(row["over"] for row in mine)), main_layers(layers),
                      slack_text(worst(slow, keys(bus, True), "setup", min)),
                      slack_text(worst(slow, keys(bus, False), "setup", min)),
                      slack_text(worst(fast, keys(bus, True), "hold", min)),
                      slack_text(worst(fast, keys(bus, False), "hold", min)),
                      f"{slew_at(slow, everyone):.1f}", f"{slew_slack(slow, everyone):.1f}"])
    print_rst(columns, table)
    print()

    print("Bus timing by row and corner: worst setup and hold slack, worst slew at the slice pin and at the")
    print("station register's pin, and the least capacitance slack (fF) of the drivers on the worst setup path")
    print()
    columns = ["Bus", "Row", "Corner", "Setup", "Hold", "Slew slice pin", "Slew station", "Slew slack",
               "Cap slack"]
    table = []
    for bus, _, _ in BUSES:
        for inner in (True, False):
            chosen = keys(bus, inner)
            for corner, pins in (("SS", slow), ("FF", fast)):
                table.append([bus, "inner" if inner else "outer", corner,
                              slack_text(worst(pins, chosen, "setup", min)),
                              slack_text(worst(pins, chosen, "hold", min)),
                              f"{worst(pins, chosen, 'slew', max):.1f}",
                              f"{worst(pins, chosen, 'station_slew', max):.1f}",
                              f"{slew_slack(pins, chosen):.1f}",
                              f"{worst(pins, chosen, 'cap_slack', min):.1f}"])
    print_rst(columns, table)

    unread = sorted({(pins[key]["bus"], key[1]) for pins in (slow, fast) for key in pins if pins[key]["setup"] is None})
    if unread:
        print()
        print("Pins without a check, which the slice does not read: "
              + ", ".join(f"{pin} ({bus})" for bus, pin in unread))


def slack_text(value):
    return "-" if value is None else f"{value:+.1f}"


def main_layers(layers):
    # Layers with a tenth of the bus's wire or more
    total = sum(layers.values()) or 1.0
    ordered = sorted(layers.items(), key=lambda item: -item[1])
    shown = [(layer, value) for layer, value in ordered if value >= 0.1 * total] or ordered[:1]
    return " ".join(f"{layer} {100 * value / total:.0f}%" for layer, value in shown)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF", nargs="?")
    parser.add_argument("--lef", action="append", help="LEF files, tech first (default: the kit and the slice abstract)")
    parser.add_argument("--mode", choices=("auto", "placed", "routed"), default="auto")
    parser.add_argument("--slice-def", help="routed slice DEF to check for feedthroughs")
    parser.add_argument("--budget", type=float, default=200.0, help="length in um above which a bit is counted")
    parser.add_argument("--timing", action="append", default=[],
                        help="bus timing report of one corner (flow/hxc_top/bus_timing.tcl), to merge with the lengths")
    parser.add_argument("--list-buses", action="store_true", help="print the bus table for the timing probe and stop")
    parser.add_argument("--repeaters", action="store_true",
                        help="also list the planned repeaters of each slice, and fail on one missing or misplaced")
    args = parser.parse_args()

    if args.list_buses:
        for bus, direction, prefixes in BUSES:
            print(bus, direction, *prefixes)
        return 0
    if args.def_file is None:
        parser.error("a DEF is needed")

    try:
        # Read the LEFs and the DEF
        macros = {}
        lef_vias = {}
        for lef in args.lef or DEFAULT_LEFS:
            say(f"reading {lef}")
            read_lef(lef, macros, lef_vias)

        digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()[:16]
        say(f"reading {args.def_file} (sha256 {digest})")
        design = read_def(args.def_file, macros, lef_vias)
        routed = args.mode == "routed" or args.mode == "auto" and design.routed_nets > 0
        if args.mode == "routed" and design.routed_nets == 0:
            raise Fault("--mode routed, but no net of the DEF has routed wire")
        say(f"{len(design.components)} components, {len(design.ports)} ports, {len(design.nets)} nets, "
            f"{design.routed_nets} routed; lengths {'routed' if routed else 'estimated from placement'}")

        nets = Nets(design, macros, routed)
        boxes, spine, west, east = regions(design, macros)
        say(f"{len(boxes)} slices, spine from y = {spine[0]:.2f} to {spine[1]:.2f} um")

        # Sort the signal pins of each slice into buses and measure each
        pins_by_slice = defaultdict(list)
        for (inst, pin) in nets.pin_net:
            found = SLICE_NAME.match(inst)
            if found:
                pins_by_slice[int(found.group(1))].append(pin)
        unclaimed = []
        rows = []
        faults = []
        crossings = []
        for k in sorted(boxes):
            claimed = set()
            for bus, direction, prefixes in BUSES:
                members = sorted(p for p in pins_by_slice[k] if re.sub(r"\[\d+\]$", "", p) in prefixes)
                claimed.update(members)
                if not members:
                    raise Fault(f"bus {bus} is empty on slice {k}")
                rows.append(measure(nets, k, bus, direction, members, boxes, spine, west, east, args.budget,
                                    faults, crossings))
            extra = [p for p in pins_by_slice[k] if p not in claimed and p.startswith("fab_")]
            unclaimed.extend(f"slice {k} pin {p}" for p in extra)
            say(f"slice {k}: {len(claimed)} pins in {len(BUSES)} buses")
        if unclaimed:
            raise Fault(f"fabric pins in no bus: {', '.join(unclaimed[:5])}")
        say(f"top: {len(set(crossings))} bus nets reach a second slice")

        # Check the partition for feedthroughs
        if args.slice_def:
            joined = check_slice_def(args.slice_def, macros, lef_vias)
            faults.extend(f"slice net {net} joins two ports" for net in joined[:10])

        # Match every bus pin to its timing at each corner
        timing = {}
        for path in args.timing:
            corner, pins = read_timing(path)
            if corner in timing:
                raise Fault(f"corner {corner} is given twice")
            match_timing(rows, corner, pins, path)
            timing[corner] = pins
        if timing and sorted(timing) != ["FF", "SS"]:
            raise Fault(f"the routed table needs the timing of SS and FF, not of {', '.join(sorted(timing))}")
    except Fault as fault:
        say(f"FAIL: {fault}")
        return 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        say(f"FAIL: {type(error).__name__}: {error}")
        return 1

    print_table(rows, routed, args.def_file, digest, args.budget)
    if timing:
        print()
        print_timing(rows, timing, args.budget)
    if args.repeaters:
        print()
        print_repeaters(rows, faults)
    if faults:
        for fault in faults[:20]:
            say(f"fault: {fault}")
        say(f"FAIL: {len(faults)} faults")
        return 1
    say("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
