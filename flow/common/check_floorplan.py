#!/usr/bin/env python3
"""Floorplan and scan targets of a placed or routed level"""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

SLICE_ORIENT = {0: "N", 1: "FN", 2: "N", 3: "FN", 4: "FS", 5: "S", 6: "FS", 7: "S"}
BUFFERS = re.compile(r"^(BUF|INV|HB)")


def read_lef_sizes(paths):
    """Sizes and classes (BLOCK, CORE SPACER, CORE WELLTAP...) of the LEF macros."""
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro:
                classes[macro] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def read_lef_vias(paths):
    """Metal and cut layers of each fixed via in the LEF files."""
    vias = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1", text, re.S | re.M):
            vias[name] = set(re.findall(r"LAYER\s+(\S+)\s*;", body))
    return vias


def read_components(text, units):
    """Placed instances as name: (master, x, y, orientation) in um."""
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)[1]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    return components


TRACKS = re.compile(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", re.M)


def routed_spans(routing, layer, via_layers):
    """Y spans of one net's wires, patches and vias on a layer, in DEF units."""
    spans = []
    for piece in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", piece)
        if not tokens:
            continue
        on_layer = tokens[0] == layer
        y = previous = None
        for token in tokens[1:]:
            if token.startswith("("):
                values = token.strip("() ").split()
                if len(values) == 4 and y is not None:
                    if on_layer:
                        spans.append((y + int(values[1]), y + int(values[3])))
                elif len(values) in (2, 3):
                    y = y if values[1] == "*" else int(values[1])
                    if on_layer and previous is not None:
                        spans.append((min(previous, y), max(previous, y)))
                    previous = y
            elif layer in via_layers.get(token, ()) and y is not None:
                spans.append((y, y))
    return spans


def read_def(path, wire_layer=None, lef_vias=None):
    """Outline, tracks, instances, pins, blockages and nets of a DEF file.
    With wire_layer, also the Y spans of signal wiring on that layer."""
    text = Path(path).read_text(errors="replace")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    layout = {}
    layout["die"] = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    layout["components"] = read_components(text, units)
    layout["tracks"] = {(layer, axis): [(int(start) + i * int(step)) / units for i in range(int(count))]
                        for axis, start, count, step, layer in TRACKS.findall(text)}

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)[1]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+).*?\+\s+LAYER\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name, layer, x, y = match.groups()
            pins[name.replace("\\", "")] = (layer, int(x) / units, int(y) / units)
    layout["pins"] = pins

    blockages = []
    found = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (found[1].split(";") if found else []):
        match = re.search(r"LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            blockages.append((match[1], *[int(v) / units for v in match.groups()[1:]]))
    layout["blockages"] = blockages

    # Vias that the DEF defines for itself, by their metal and cut layers
    via_layers = dict(lef_vias or {})
    found = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for entry in (found[1].split(";") if found else []):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if head:
            layers = set(re.findall(r"\+\s*RECT\s+(\S+)", entry))
            listed = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
            via_layers[head[1]] = layers | (set(listed.groups()) if listed else set())

    nets = {}
    spans = {}
    routed = 0
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)[1]
    for entry in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if head:
            name = head[1].replace("\\", "")
            body, _, routing = entry.partition("+ ROUTED")
            nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
            if routing:
                routed += 1
                if wire_layer:
                    found_spans = routed_spans(routing, wire_layer, via_layers)
                    if found_spans:
                        spans[name] = [(low / units, high / units) for low, high in found_spans]
    layout["nets"] = nets
    layout["routed_nets"] = routed
    layout["wire_spans"] = spans
    return layout


class Checker:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failed = 0
        self.opened = 0

    def item(self, name, ok, detail):
        key = f"check-floorplan/{self.level}/{name}"
        if ok:
            print(f"pass  {key}: {detail}")
        elif any(fnmatch.fnmatch(key, row) for row in self.pending):
            self.opened += 1
            print(f"OPEN  {key}: {detail} (listed in signoff/pending)")
        else:
            self.failed += 1
            print(f"FAIL  {key}: {detail}")


def trace_chains(components, nets, pins, chains, scan_in, scan_out):
    """Follow each chain from its input port through SI/QN of the scan flops."""
    net_of = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            net_of.setdefault((inst, pin), net)

    # Find the next chain element behind a net, through buffers and
    # inverters. Hold repair after the tree puts strings of buffers on the
    # scan paths (six on one top chain), so the walk goes deep.
    def next_step(net, end_pin):
        frontier, seen = [net], set()
        for _ in range(64):
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                terminals = nets[current]
                if ("PIN", end_pin) in terminals:
                    return "end", None
                for inst, pin in terminals:
                    if pin == "SI" and components.get(inst, ("",))[0].startswith("SDF"):
                        return "flop", inst
                for inst, pin in terminals:
                    if pin == "A" and BUFFERS.match(components.get(inst, ("",))[0]) and (inst, "Y") in net_of:
                        following.append(net_of[(inst, "Y")])
            frontier = following
        return "lost", None

    results = []
    for index in range(chains):
        net = next((n for n, t in nets.items() if ("PIN", f"{scan_in}[{index}]") in t), None)
        flops, last, closed = [], None, False
        while net is not None and len(flops) <= 100000:
            kind, inst = next_step(net, f"{scan_out}[{index}]")
            if kind == "end":
                closed = True
                break
            if kind == "lost":
                break
            flops.append(inst)
            last = inst
            net = net_of.get((inst, "QN")) or net_of.get((inst, "Q"))
        results.append((index, flops, last, closed))
    return results


def read_floorplan(level, path, def_file):
    """The core and settings that the floorplan derived: the slice's make
    variables or the top's plan. By default the one in the level's build folder."""
    if path is None:
        build = Path(def_file).resolve().parent.parent
        path = build / ("floorplan.mk" if level == "hxc_slice" else "floorplan/floorplan.json")
    path = Path(path)
    if not path.is_file():
        return path, None, {}
    if path.suffix == ".json":
        plan = json.loads(path.read_text())
        return path, plan["core"], plan
    settings = dict(re.findall(r"^export\s+(\w+)\s*=\s*(.+?)\s*$", path.read_text(), re.M))
    core = [float(v) for v in settings["CORE_AREA"].split()] if "CORE_AREA" in settings else None
    return path, core, settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["hxc_slice", "hxc_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="target in percent")
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--max-layer", required=True)
    parser.add_argument("--reserved", nargs=3, metavar=("LAYER", "PERIOD", "TRACKS"))
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--chain-length", type=int, default=1000)
    parser.add_argument("--no-last", default="*/stage1*")
    parser.add_argument("--floorplan", help="floorplan.mk of the slice or floorplan.json of the top; "
                        "by default the one in the level's build folder")
    parser.add_argument("--channel-limit", type=float, default=12.0, help="widest channel between slices, um")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = []
    if Path(args.pending).exists():
        pending = [line.split()[0] for line in Path(args.pending).read_text().splitlines() if line.strip() and not line.startswith("#")]
    check = Checker(args.level, pending)
    if not Path(args.def_file).is_file():
        print(f"check_floorplan: FAILED, no DEF {args.def_file}")
        return 1
    print(f"check_floorplan: reading {args.def_file}")
    sizes, classes = read_lef_sizes(args.lef)
    wire_layer = args.reserved[0] if args.reserved else None
    layout = read_def(args.def_file, wire_layer, read_lef_vias(args.lef))
    components = layout["components"]
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"check_floorplan: {len(components)} instances, {layout['routed_nets']} routed nets")

    # Sort instances into macros, standard cells and fill. Fill and decap
    # cells (CORE SPACER) come with the final stage and count for nothing.
    macros = {name: c for name, c in components.items() if classes.get(c[0]) == "BLOCK"}
    fill = {name: c for name, c in components.items() if classes.get(c[0]) == "CORE SPACER"}
    cells = {name: c for name, c in components.items() if name not in macros and name not in fill}
    unknown = sorted({c[0] for c in components.values() if c[0] not in sizes})
    check.item("lef", not unknown, f"{len(components)} instances, masters without LEF: {unknown[:3]}")

    # Utilization, counted as cells with taps and buffers plus macros over the
    # floorplan's core. The rows stop below the slice's macro row, so they
    # give only the logic band.
    floorplan, core, plan = read_floorplan(args.level, args.floorplan, args.def_file)
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in cells.values() if c[0] in sizes)
    macro_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in macros.values())
    if core:
        core_width, core_height = core[2] - core[0], core[3] - core[1]
        utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
        check.item("utilization", abs(utilization - args.utilization) <= args.tolerance,
                   f"{utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
                   f"core {core_width:.1f} x {core_height:.1f} um, {len(fill)} fill cells left out), target {args.utilization:.0f}%")
    else:
        check.item("utilization", False, f"no core area in the floorplan {floorplan}")

    # Keep standard cells off every macro
    def box(c):
        w, h = sizes[c[0]]
        if c[3] in ("E", "W", "FE", "FW"):
            w, h = h, w
        return (c[1], c[2], c[1] + w, c[2] + h)
    macro_boxes = [box(c) for c in macros.values()]
    overlaps = 0
    for c in cells.values():
        if c[0] not in sizes:
            continue
        x0, y0, x1, y1 = box(c)
        overlaps += any(x0 < m[2] - 1e-3 and x1 > m[0] + 1e-3 and y0 < m[3] - 1e-3 and y1 > m[1] + 1e-3 for m in macro_boxes)
    check.item("keep-outs", overlaps == 0, f"{overlaps} standard cells over a macro or partition")

    # Routing layers of the flow's settings
    limit = {"hxc_slice": "M6", "hxc_top": "M7"}[args.level]
    check.item("routing-layers", args.max_layer == limit, f"signals up to {args.max_layer}, limit {limit}")

    if args.level == "hxc_slice":
        check_slice(check, args, macros, sizes, layout, floorplan, core, plan)
    else:
        check_top(check, args, macros, sizes, layout, floorplan, plan)

    # Scan chains by tracing SI and QN through the netlist
    pins, nets = layout["pins"], layout["nets"]
    results = trace_chains(components, nets, pins, args.chains, "scan_in", "scan_out")
    if args.level == "hxc_top":
        results = results[:16]
    closed = [r for r in results if r[3]]
    lengths = [len(r[1]) for r in results]
    check.item("chains", len(closed) == args.chains, f"{len(closed)} of {args.chains} chains traced from scan_in to scan_out")
    check.item("chain-length", bool(lengths) and max(lengths) <= args.chain_length and min(lengths) > 0,
               f"flops per chain {min(lengths, default=0)} to {max(lengths, default=0)}, limit {args.chain_length}")
    flops = sum(1 for c in cells.values() if c[0].startswith(("SDF", "DFF", "ASYNC")))
    stitched = sum(lengths)
    check.item("chain-cover", stitched == sum(1 for c in cells.values() if c[0].startswith("SDF")),
               f"{stitched} flops on chains, {flops} flops placed")
    bad_last = [r[2] for r in results if r[2] and fnmatch.fnmatch(r[2], args.no_last)]
    check.item("chain-ends", not bad_last, f"chains ending on a synchronizer's first stage: {bad_last[:3]}")

    print(f"check_floorplan: {check.failed} failed, {check.opened} open")
    return 1 if check.failed else 0


def check_slice(check, args, macros, sizes, layout, floorplan, core, settings):
    pins, blockages = layout["pins"], layout["blockages"]
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    # Bank macros in one row along the north edge, sub-bank order, pins west
    bank = sorted((c[1], name, c) for name, c in macros.items() if "u_bank" in name)
    order = [int(re.search(r"g_sub\[(\d)\]", name)[1]) for _, name, _ in bank]
    tops = [c[2] + sizes[c[0]][1] for _, _, c in bank]
    check.item("macro-row", len(bank) == 12 and order == sorted(order) and all(abs(t - max(tops)) < 1.0 for t in tops)
               and max(tops) > height - 2.0, f"{len(bank)} bank macros, sub-bank order {order}, tops {min(tops, default=0):.1f} to {max(tops, default=0):.1f} um")
    orients = sorted({c[3] for c in macros.values()})
    check.item("macro-orientation", orients == ["N"], f"orientations {orients} (pins face west only in N)")

    # Pin channels west of every bank macro, as wide as the floorplan made them
    if "SLICE_CHANNEL" in settings and core and bank:
        planned = float(settings["SLICE_CHANNEL"])
        edges = [core[0]] + [c[1] + sizes[c[0]][0] for _, _, c in bank[:-1]]
        gaps = [c[1] - edge for (_, _, c), edge in zip(bank, edges)]
        check.item("macro-channels", all(abs(gap - planned) <= 0.01 for gap in gaps),
                   f"{len(gaps)} channels {min(gaps):.3f} to {max(gaps):.3f} um, floorplan {planned:.3f} um ({floorplan})")
    else:
        check.item("macro-channels", False, f"no SLICE_CHANNEL in {floorplan}, or no core or bank macros to measure")

    # Connection memories below the short check-bit macros of sub-banks 2 and 3
    checks = [c for _, name, c in bank if "u_check" in name and re.search(r"g_sub\[[23]\]", name)]
    memories = [c for name, c in macros.items() if "u_calendar" in name]
    def below(memory, check_macro):
        width_m, height_m = sizes[memory[0]]
        width_c = sizes[check_macro[0]][0]
        return (memory[1] >= check_macro[1] - 0.5 and memory[1] + width_m <= check_macro[1] + width_c + 0.5
                and memory[2] + height_m <= check_macro[2] + 1e-3)
    placed = sum(any(below(m, c) for c in checks) for m in memories)
    check.item("connection-memories", len(memories) == 2 and placed == 2,
               f"{placed} of {len(memories)} connection memories below a check-bit macro of sub-bank 2 or 3")

    # Line ports west, fabric ports south, egress data at the west end
    def side(x, y):
        return "west" if x <= 0.5 else "east" if x >= width - 0.5 else "south" if y <= 0.5 else "north" if y >= height - 0.5 else "inside"
    wrong = [n for n, (layer, x, y) in pins.items() if n.startswith(("ing_", "egr_")) and side(x, y) != "west"]
    wrong += [n for n, (layer, x, y) in pins.items() if n.startswith("fab_") and side(x, y) != "south"]
    check.item("pin-sides", not wrong, f"{len(pins)} pins, off their side: {wrong[:3]}")
    far = max((x for n, (layer, x, y) in pins.items() if n.startswith("fab_egr_data")), default=1e9)
    check.item("egress-pins", far <= 120.0, f"egress data pins within {far:.1f} um of the line edge, limit 120")

    # A third of the reserved layer's tracks, spread evenly over the slice.
    # The final DEF keeps no blockages, so there the bands are taken from the
    # layer's tracks by the rule of bands.tcl, and the wires are held out of them.
    layer, period, tracks = args.reserved
    bands = [(b[2], b[4]) for b in blockages if b[0] == layer]
    source = "blockages"
    positions = layout["tracks"].get((layer, "Y"), [])
    if not bands and layout["routed_nets"] and len(positions) > 1:
        pitch = positions[1] - positions[0]
        bands = [(positions[first] - pitch / 2, positions[first + int(tracks) - 1] + pitch / 2)
                 for first in range(0, len(positions) - int(tracks) + 1, int(period))]
        source = "tracks"
    covered = sum(min(high, height) - max(low, 0.0) for low, high in bands) * width
    share = 100.0 * covered / (width * height)
    target = 100.0 * int(tracks) / int(period)
    pitches = sorted({round(bands[i + 1][0] - bands[i][0], 2) for i in range(len(bands) - 1)})
    check.item("reserved-layer", abs(share - target) <= 3.0 and len(pitches) <= 2,
               f"{layer} kept over {share:.1f}% of the slice in {len(bands)} bands from the {source} (pitches {pitches}), target {target:.1f}%")
    if layout["routed_nets"]:
        inside = {net for net, spans in layout["wire_spans"].items()
                  if any(low < band_high and high > band_low for low, high in spans for band_low, band_high in bands)}
        shapes = sum(len(spans) for spans in layout["wire_spans"].values())
        check.item("reserved-wires", bands and not inside,
                   f"{shapes} wire and via shapes of {len(layout['wire_spans'])} signal nets on {layer}, "
                   f"{len(inside)} nets inside a band {sorted(inside)[:3]}")


def check_top(check, args, macros, sizes, layout, floorplan, plan):
    pins, die = layout["pins"], layout["die"]
    width = die[2] - die[0]

    # Slices in their rows and orientations
    wrong = []
    slices = {}
    for name, c in macros.items():
        found = re.search(r"g_slice\[(\d)\]", name)
        if found:
            slices[int(found[1])] = c
            if SLICE_ORIENT[int(found[1])] != c[3]:
                wrong.append(f"{found[1]}:{c[3]}")
    check.item("macro-orientation", len(slices) == 8 and not wrong, f"{len(slices)} slices, wrong orientations {wrong}")

    # Line ports on the die edge beside their slice, AHB at the west
    offside = []
    for name, (layer, x, y) in pins.items():
        found = re.match(r"(ing|egr)(\d)_", name)
        if found:
            west = int(found[2]) % 2 == 0
            if (west and x > 0.5) or (not west and x < width - 0.5):
                offside.append(name)
        elif name.startswith("ahb_") and x > 0.5:
            offside.append(name)
    check.item("pin-sides", not offside, f"{len(pins)} pins, off their side: {offside[:3]}")

    # Channels, spine and edge strips as the floorplan derived them. Slices
    # move by up to a track pitch when their pins are put on track.
    if not plan or len(slices) != 8:
        check.item("slice-channels", False, f"no floorplan {floorplan}, or {len(slices)} slices of 8")
        return
    slot = {int(k): (v["row"], v["column"]) for k, v in plan["slices"].items()}
    boxes = {}
    for k, c in slices.items():
        w, h = sizes[c[0]]
        boxes[slot[k]] = (c[1], c[2], c[1] + w, c[2] + h)
    rows = ["lower_outer", "lower_inner", "upper_inner", "upper_outer"]
    measured = {
        "column": [boxes[(row, "east")][0] - boxes[(row, "west")][2] for row in rows],
        "lower": [boxes[("lower_inner", side)][1] - boxes[("lower_outer", side)][3] for side in ("west", "east")],
        "upper": [boxes[("upper_outer", side)][1] - boxes[("upper_inner", side)][3] for side in ("west", "east")],
    }
    planned = {name: (box[2] - box[0]) if name == "column" else (box[3] - box[1]) for name, box in plan["channels"].items()}
    tolerance = 0.1
    for name in ("column", "lower", "upper"):
        low, high = min(measured[name]), max(measured[name])
        check.item(f"channel-{name}", abs(low - planned[name]) <= tolerance and abs(high - planned[name]) <= tolerance
                   and high <= args.channel_limit,
                   f"{low:.3f} to {high:.3f} um, floorplan {planned[name]:.3f} um, limit {args.channel_limit:.0f} um")
    spine = [boxes[("upper_inner", side)][1] - boxes[("lower_inner", side)][3] for side in ("west", "east")]
    spine_plan = plan["spine"][3] - plan["spine"][1]
    check.item("spine", all(abs(value - spine_plan) <= tolerance for value in spine),
               f"{min(spine):.3f} to {max(spine):.3f} um, floorplan {spine_plan:.3f} um")
    strips = {
        "west": (min(boxes[(row, "west")][0] for row in rows) - die[0], plan["strips"]["west"][2] - plan["strips"]["west"][0]),
        "east": (die[2] - max(boxes[(row, "east")][2] for row in rows), plan["strips"]["east"][2] - plan["strips"]["east"][0]),
        "south": (min(boxes[("lower_outer", side)][1] for side in ("west", "east")) - die[1], plan["core"][1] - plan["die"][1]),
        "north": (die[3] - max(boxes[("upper_outer", side)][3] for side in ("west", "east")), plan["die"][3] - plan["core"][3]),
    }
    check.item("edge-strips", all(abs(value - want) <= tolerance for value, want in strips.values()),
               ", ".join(f"{name} {value:.3f} um (floorplan {want:.3f})" for name, (value, want) in strips.items()))


if __name__ == "__main__":
    sys.exit(main())
