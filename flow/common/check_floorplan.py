#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

SLICE_ORIENT = {0: "N", 1: "FN", 2: "N", 3: "FN", 4: "FS", 5: "S", 6: "FS", 7: "S"}
BUFFERS = re.compile(r"^(BUF|INV|HB)")


def read_lef_sizes(paths):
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
                classes[macro] = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)[1]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)[1]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+).*?\+\s+LAYER\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name, layer, x, y = match.groups()
            pins[name.replace("\\", "")] = (layer, int(x) / units, int(y) / units)
    blockages = []
    found = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (found[1].split(";") if found else []):
        match = re.search(r"LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            blockages.append((match[1], *[int(v) / units for v in match.groups()[1:]]))
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)[1]
    for entry in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if head:
            body = entry.split("+ ROUTED")[0]
            nets[head[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    return die, components, pins, blockages, nets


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

    # Find the next chain element behind a net, through buffers and inverters
    def next_step(net, end_pin):
        frontier, seen = [net], set()
        for _ in range(6):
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
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = []
    if Path(args.pending).exists():
        pending = [line.split()[0] for line in Path(args.pending).read_text().splitlines() if line.strip() and not line.startswith("#")]
    check = Checker(args.level, pending)
    print(f"check_floorplan: reading {args.def_file}")
    sizes, classes = read_lef_sizes(args.lef)
    die, components, pins, blockages, nets = read_def(args.def_file)
    width, height = die[2] - die[0], die[3] - die[1]

    # Sort instances into macros and standard cells
    macros = {name: c for name, c in components.items() if classes.get(c[0]) == "BLOCK"}
    cells = {name: c for name, c in components.items() if name not in macros}
    unknown = sorted({c[0] for c in components.values() if c[0] not in sizes})
    check.item("lef", not unknown, f"{len(components)} instances, masters without LEF: {unknown[:3]}")

    # Utilization, counted as cells with taps and buffers plus macros over the core
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in cells.values() if c[0] in sizes and not c[0].startswith("FILL"))
    macro_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in macros.values())
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    check.item("utilization", abs(utilization - args.utilization) <= args.tolerance,
               f"{utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, outline {width:.1f} x {height:.1f} um), target {args.utilization:.0f}%")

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
        check_slice(check, args, macros, sizes, pins, blockages, width, height)
    else:
        check_top(check, args, macros, pins, width, height)

    # Scan chains by tracing SI and QN through the netlist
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


def check_slice(check, args, macros, sizes, pins, blockages, width, height):
    # Bank macros in one row along the north edge, sub-bank order, pins west
    bank = sorted((c[1], name, c) for name, c in macros.items() if "u_bank" in name)
    order = [int(re.search(r"g_sub\[(\d)\]", name)[1]) for _, name, _ in bank]
    tops = [c[2] + sizes[c[0]][1] for _, _, c in bank]
    check.item("macro-row", len(bank) == 12 and order == sorted(order) and all(abs(t - max(tops)) < 1.0 for t in tops)
               and max(tops) > height - 2.0, f"{len(bank)} bank macros, sub-bank order {order}, tops {min(tops, default=0):.1f} to {max(tops, default=0):.1f} um")
    orients = sorted({c[3] for c in macros.values()})
    check.item("macro-orientation", orients == ["N"], f"orientations {orients} (pins face west only in N)")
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

    # A third of the reserved layer's tracks, spread evenly over the slice
    layer, period, tracks = args.reserved
    bands = [b for b in blockages if b[0] == layer]
    covered = sum((min(b[4], height) - max(b[2], 0.0)) * (min(b[3], width) - max(b[1], 0.0)) for b in bands)
    share = 100.0 * covered / (width * height)
    target = 100.0 * int(tracks) / int(period)
    pitches = sorted({round(bands[i + 1][2] - bands[i][2], 2) for i in range(len(bands) - 1)})
    check.item("reserved-layer", abs(share - target) <= 3.0 and len(pitches) <= 2,
               f"{layer} blocked over {share:.1f}% of the slice in {len(bands)} bands (pitches {pitches}), target {target:.1f}%")


def check_top(check, args, macros, pins, width, height):
    # Slices in their rows and orientations
    wrong = []
    for name, c in macros.items():
        found = re.search(r"g_slice\[(\d)\]", name)
        if found and SLICE_ORIENT[int(found[1])] != c[3]:
            wrong.append(f"{found[1]}:{c[3]}")
    count = sum(1 for name in macros if "g_slice" in name)
    check.item("macro-orientation", count == 8 and not wrong, f"{count} slices, wrong orientations {wrong}")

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


if __name__ == "__main__":
    sys.exit(main())
