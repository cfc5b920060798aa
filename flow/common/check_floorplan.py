#!/usr/bin/env python3
"""Floorplan and scan targets of a placed or routed level"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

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


def read_lef_pins(paths, macro):
    """First port rectangle of each signal pin of one macro, in um."""
    pins = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        found = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
        if not found:
            continue
        for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", found[1], re.S | re.M):
            if re.search(r"USE\s+(POWER|GROUND)", body):
                continue
            rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
            if rect:
                pins[name] = tuple(float(v) for v in rect.groups())
    return pins


def read_lef_layers(paths):
    """Routing layers in the order of the technology LEF."""
    layers = []
    for path in paths:
        text = Path(path).read_text(errors="replace")
        layers += re.findall(r"^LAYER\s+(\S+)\s*$\s*TYPE\s+ROUTING\s*;", text, re.M)
    return layers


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
    return read_def_text(Path(path).read_text(errors="replace"), wire_layer, lef_vias)


def read_def_text(text, wire_layer=None, lef_vias=None):
    """Outline, tracks, instances, pins, blockages and nets of a DEF file.
    With wire_layer, also the Y spans of signal wiring on that layer."""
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
    net_layers = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)[1]
    for entry in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if head:
            name = head[1].replace("\\", "")
            body, _, routing = entry.partition("+ ROUTED")
            nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
            if routing:
                routed += 1
                used = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", routing))
                for via in set(re.findall(r"\)\s+([^\s()+;]+)", routing)):
                    used |= via_layers.get(via, set())
                for layer in used:
                    net_layers.setdefault(layer, []).append(name)
                if wire_layer:
                    found_spans = routed_spans(routing, wire_layer, via_layers)
                    if found_spans:
                        spans[name] = [(low / units, high / units) for low, high in found_spans]
    layout["nets"] = nets
    layout["routed_nets"] = routed
    layout["net_layers"] = net_layers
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

    def skip(self, name, reason):
        print(f"skip  check-floorplan/{self.level}/{name}: not judged, {reason}")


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
    """The core and settings that the slice's floorplan derived, from its make
    variables in the build folder. The top takes its figures from the options."""
    if level != "hxc_slice":
        return None, None, {}
    if path is None:
        path = Path(def_file).resolve().parent.parent / "floorplan.mk"
    path = Path(path)
    if not path.is_file():
        return path, None, {}
    settings = dict(re.findall(r"^export\s+(\w+)\s*=\s*(.+?)\s*$", path.read_text(), re.M))
    core = [float(v) for v in settings["CORE_AREA"].split()] if "CORE_AREA" in settings else None
    return path, core, settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["hxc_slice", "hxc_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, help="target in percent; none at the top")
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--max-layer", required=True, help="the flow's top routing layer")
    parser.add_argument("--layer-limit", required=True, help="top signal layer that the level may use")
    parser.add_argument("--reserved", nargs=3, metavar=("LAYER", "PERIOD", "TRACKS"))
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--chain-length", type=int, default=1000)
    parser.add_argument("--no-last", default="*/stage1*")
    parser.add_argument("--floorplan", help="floorplan.mk of the slice, by default the one in its build folder")
    parser.add_argument("--slices", type=int, help="slice instances at the top")
    parser.add_argument("--slice-master", default="hxc_slice")
    parser.add_argument("--channel-max", type=float, help="widest channel between slices, um")
    parser.add_argument("--spine", type=float, help="spine height, um")
    parser.add_argument("--edge-strip", type=float, help="strip from each die edge to the slices, um")
    parser.add_argument("--grid-tolerance", type=float, help="how far the spine and strips may move with "
                        "the row grid and the pin tracks, um")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    if args.level == "hxc_top":
        missing = [name for name in ("slices", "channel_max", "spine", "edge_strip", "grid_tolerance")
                   if getattr(args, name) is None]
        if missing:
            parser.error("the top needs " + ", ".join("--" + name.replace("_", "-") for name in missing))
    elif args.utilization is None or args.reserved is None:
        parser.error("the slice needs --utilization and --reserved")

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
    if args.utilization is None:
        check.skip("utilization", "the top has no utilization target, its outline follows from the slices, "
                   "channels, spine and edge strips")
    elif core:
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

    # Routing layers of the flow's settings and of the routed signal nets
    layers = read_lef_layers(args.lef)
    allowed = layers[:layers.index(args.layer_limit) + 1] if args.layer_limit in layers else []
    check.item("routing-layers", args.max_layer in allowed,
               f"the flow routes signals up to {args.max_layer}, limit {args.layer_limit}")
    if layout["routed_nets"]:
        above = {layer: nets for layer, nets in layout["net_layers"].items() if layer in layers and layer not in allowed}
        used = [layer for layer in layers if layer in layout["net_layers"]]
        check.item("routed-layers", bool(allowed) and not above,
                   f"{layout['routed_nets']} routed signal nets on {', '.join(used)}, "
                   + (f"{sum(len(nets) for nets in above.values())} above {args.layer_limit} "
                      f"({', '.join(f'{layer}: {sorted(nets)[:2]}' for layer, nets in above.items())})" if above
                      else f"none above {args.layer_limit}"))
    else:
        check.skip("routed-layers", "the DEF holds no signal routes (the placed DEF), the routed DEF is judged "
                   "by check-floorplan-final")

    if args.level == "hxc_slice":
        check_slice(check, args, macros, sizes, layout, floorplan, core, plan)
    else:
        check_top(check, args, macros, sizes, layout)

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


def placed_box(component, size):
    """Outline of a placed block. A quarter turn swaps its sides, a mirror
    does not."""
    master, x, y, orient = component
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def placed_point(component, size, point):
    """A point of the block's own frame in the frame of the level."""
    master, x, y, orient = component
    width, height = size
    px, py = point
    if orient in ("FN", "S"):
        px = width - px
    if orient in ("FS", "S"):
        py = height - py
    return (x + px, y + py)


def facing(box, point):
    """Edge of a box that a point lies on, or None when it lies inside."""
    x, y = point
    gaps = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= 0.5 else None


def check_top(check, args, macros, sizes, layout):
    pins, die = layout["pins"], layout["die"]
    middle_x, middle_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2

    # Find every slice instance by name and master
    slices = {}
    for name, component in macros.items():
        found = re.match(r"g_slice\[(\d+)\]", name)
        if found and component[0] == args.slice_master:
            slices.setdefault(int(found[1]), []).append((name, component))
    doubled = sorted(k for k, found in slices.items() if len(found) > 1)
    slices = {k: found[0] for k, found in sorted(slices.items())}
    present = sorted(slices)
    check.item("slices", present == list(range(args.slices)) and not doubled,
               f"{len(present)} of {args.slices} {args.slice_master} instances, indices {present}"
               + (f", more than one instance of {doubled}" if doubled else ""))

    # Sort them into columns by the die's middle, and into rows by height
    boxes = {k: placed_box(component, sizes[component[0]]) for k, (name, component) in slices.items()}
    column_of = {k: "west" if (box[0] + box[2]) / 2 < middle_x else "east" for k, box in boxes.items()}
    half_of = {k: "lower" if (box[1] + box[3]) / 2 < middle_y else "upper" for k, box in boxes.items()}
    columns = {side: sorted((k for k in boxes if column_of[k] == side), key=lambda k: boxes[k][1])
               for side in ("west", "east")}
    arranged = all(len(columns[side]) == 4 for side in columns) and all(
        [half_of[k] for k in columns[side]] == ["lower", "lower", "upper", "upper"] for side in columns)
    layout_text = ", ".join(f"{side} {columns[side]}" for side in columns)

    # Mirror the right column about Y and the lower half about X
    expected = {(False, False): "N", (True, False): "FN", (False, True): "FS", (True, True): "S"}
    wrong = []
    for k, (name, component) in slices.items():
        want = expected[(column_of[k] == "east", half_of[k] == "lower")]
        if component[3] != want:
            wrong.append(f"slice {k} ({column_of[k]}, {half_of[k]}) {component[3]}, wants {want}")
    check.item("slice-orientation", bool(slices) and not wrong,
               f"{len(slices)} slices judged, " + ("; ".join(wrong) if wrong else
               ", ".join(f"{k} {slices[k][1][3]}" for k in slices)))

    # Measure channels, spine and edge strips, bottom to top in each column
    if not arranged:
        reason = f"slices not in two columns of four, two each side of the middle ({layout_text})"
        for name in ("channel-column", "channel-rows", "spine", "edge-strips"):
            check.item(name, False, f"cannot be measured, {reason}")
    else:
        rows = list(zip(columns["west"], columns["east"]))
        column_gaps = [boxes[east][0] - boxes[west][2] for west, east in rows]
        check.item("channel-column", all(0.0 < gap <= args.channel_max for gap in column_gaps),
                   f"{', '.join(f'{gap:.3f}' for gap in column_gaps)} um in the four rows, limit {args.channel_max:g} um")
        row_gaps = {}
        for side, stack in columns.items():
            row_gaps[f"{side} lower"] = boxes[stack[1]][1] - boxes[stack[0]][3]
            row_gaps[f"{side} upper"] = boxes[stack[3]][1] - boxes[stack[2]][3]
        check.item("channel-rows", all(0.0 < gap <= args.channel_max for gap in row_gaps.values()),
                   ", ".join(f"{name} {gap:.3f}" for name, gap in row_gaps.items()) + f" um, limit {args.channel_max:g} um")
        spine = {side: boxes[stack[2]][1] - boxes[stack[1]][3] for side, stack in columns.items()}
        check.item("spine", all(abs(height - args.spine) <= args.grid_tolerance for height in spine.values()),
                   ", ".join(f"{side} {height:.3f}" for side, height in spine.items())
                   + f" um tall, target {args.spine:g} +- {args.grid_tolerance:g} um")
        strips = {
            "west": [boxes[k][0] - die[0] for k in columns["west"]],
            "east": [die[2] - boxes[k][2] for k in columns["east"]],
            "south": [boxes[stack[0]][1] - die[1] for stack in columns.values()],
            "north": [die[3] - boxes[stack[3]][3] for stack in columns.values()],
        }
        check.item("edge-strips", all(abs(width - args.edge_strip) <= args.grid_tolerance
                                      for widths in strips.values() for width in widths),
                   ", ".join(f"{side} {min(widths):.3f}" + (f" to {max(widths):.3f}" if max(widths) - min(widths) > 5e-4 else "")
                             for side, widths in strips.items())
                   + f" um, target {args.edge_strip:g} +- {args.grid_tolerance:g} um")

    # Turn each slice pin into the top's frame. Line pins face the die edge
    # beside the slice, and every other signal pin faces the spine.
    slice_pins = read_lef_pins(args.lef, args.slice_master)
    offside = []
    counted = {"line": 0, "spine": 0}
    for k, (name, component) in slices.items():
        size = sizes[component[0]]
        box = boxes[k]
        for pin, rect in slice_pins.items():
            kind = "line" if pin.startswith(("ing_", "egr_")) else "spine"
            want = column_of[k] if kind == "line" else ("north" if half_of[k] == "lower" else "south")
            centre = placed_point(component, size, ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2))
            side = facing(box, centre)
            counted[kind] += 1
            if side != want:
                offside.append(f"slice {k} {pin} {side or 'inside'}, wants {want}")
    check.item("slice-pin-sides", bool(slice_pins) and bool(slices) and not offside,
               f"{counted['line']} line pins and {counted['spine']} fabric, clock, reset and scan pins of "
               f"{len(slices)} slices ({len(slice_pins)} signal pins in the {args.slice_master} LEF), "
               f"{len(offside)} off their side {offside[:3]}")

    # Put each line port on the die edge beside its slice, level with it
    line_ports = {}
    other_ports = {}
    for name, (layer, x, y) in pins.items():
        found = re.match(r"(?:ing|egr)(\d+)_", name)
        if found:
            line_ports[name] = (int(found[1]), x, y)
        elif name not in ("VDD", "VSS"):
            other_ports[name] = (x, y)
    offside = []
    for name, (k, x, y) in sorted(line_ports.items()):
        if k not in boxes:
            offside.append(f"{name} has no slice {k}")
            continue
        edge = die[0] if column_of[k] == "west" else die[2]
        if abs(x - edge) > 0.5 or not boxes[k][1] <= y <= boxes[k][3]:
            offside.append(f"{name} at {x:.3f}, {y:.3f}")
    check.item("line-ports", bool(line_ports) and not offside,
               f"{len(line_ports)} line ports on the west or east die edge beside their slice, "
               f"{len(offside)} elsewhere {offside[:3]}")

    # Keep the AHB, clock, reset, test and scan ports at the spine's west end
    if arranged:
        spine_low = max(boxes[columns[side][1]][3] for side in columns)
        spine_high = min(boxes[columns[side][2]][1] for side in columns)
        offside = [f"{name} at {x:.3f}, {y:.3f}" for name, (x, y) in sorted(other_ports.items())
                   if abs(x - die[0]) > 0.5 or not spine_low <= y <= spine_high]
        groups = sorted({re.sub(r"(_.*|\[.*)", "", name) for name in other_ports})
        check.item("spine-ports", bool(other_ports) and not offside,
                   f"{len(other_ports)} ports ({', '.join(groups)}) on the west die edge between "
                   f"{spine_low:.3f} and {spine_high:.3f} um, {len(offside)} elsewhere {offside[:3]}")
    else:
        check.item("spine-ports", False, f"cannot be judged without the spine, slices {layout_text}")

    # Name what this check leaves to others
    check.skip("reserved-layer", "the third of M6 kept for the top's trunks lies inside the slice and is "
               "judged on the slice")
    check.skip("slice-macros", "macro row, pin channels and connection memories are judged on the slice")
    check.skip("bus-routes", "the layers and the repeaters of each fabric bus are measured on the routed "
               "top by the bus lengths script (make -C flow/hxc_top bus-timing), not here")


if __name__ == "__main__":
    sys.exit(main())
