#!/usr/bin/env python3
"""Routed shapes of a level inside given regions"""

import argparse
import re
import sys
from pathlib import Path


def read_widths(lef_path):
    widths = {}
    spacings = {}
    layer = None
    for line in Path(lef_path).read_text(errors="replace").splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1:
            layer = words[1]
        elif words[0] == "END" and layer and len(words) > 1 and words[1] == layer:
            layer = None
        elif layer and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
        elif layer and words[0] == "SPACING" and layer not in spacings:
            spacings[layer] = float(words[1])
    return widths, spacings


def section(text, name):
    found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not found:
        sys.exit(f"abstract_shapes: no {name} section")
    return found[1]


def route_shapes(body, special, widths, units):
    """Yield (layer, x0, y0, x1, y1) in DEF units for every wire and via point"""
    layers = sorted(widths)
    for statement in body.split(";"):
        for route in re.finditer(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\s(.*?)(?=\+ (?:ROUTED|FIXED|COVER|USE|SOURCE|WEIGHT|PROPERTY)|$)",
                                 statement, re.S):
            for piece in re.split(r"\bNEW\b", route[1]):
                words = piece.replace("(", " ( ").replace(")", " ) ").split()
                if not words:
                    continue
                layer = words[0]
                if layer not in widths:
                    raise ValueError(f"unknown layer {layer} in a route")
                index = 1
                width = widths[layer] * units
                if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
                    width = float(words[index])
                    index += 1
                points = []
                vias = []
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        close = words.index(")", index)
                        values = words[index + 1:close]
                        x = points[-1][0] if values[0] == "*" and points else float(values[0])
                        y = points[-1][1] if values[1] == "*" and points else float(values[1])
                        points.append((x, y))
                        index = close + 1
                    elif word == "RECT":
                        close = words.index(")", index)
                        dx0, dy0, dx1, dy1 = (float(v) for v in words[index + 2:close])
                        x, y = points[-1]
                        yield layer, x + dx0, y + dy0, x + dx1, y + dy1
                        index = close + 1
                    elif word in ("+", "SHAPE", "STRIPE", "FOLLOWPIN", "RING", "BLOCKWIRE", "COREWIRE",
                                  "PADRING", "BLOCKRING", "IOWIRE", "FILLWIRE", "DRCFILL", "MASK", "TAPER",
                                  "TAPERRULE", "STYLE", "VIRTUAL"):
                        index += 1
                        if word in ("MASK", "TAPERRULE", "STYLE"):
                            index += 1
                    else:
                        if points:
                            vias.append(points[-1])
                        index += 1
                half = width / 2.0
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    yield layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half
                if len(points) == 1:
                    x, y = points[0]
                    yield layer, x - half, y - half, x + half, y + half
                # A via touches its own layer and the ones above and below
                position = layers.index(layer) if layer in layers else -1
                for x, y in vias:
                    for neighbour in layers[max(position - 1, 0):position + 2]:
                        size = widths[neighbour] * units
                        yield neighbour, x - size, y - size, x + size, y + size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--regions", required=True, help="lines of LAYER X0 Y0 X1 Y1 in DEF units")
    parser.add_argument("--pins", required=True, help="lines of LAYER X0 Y0 X1 Y1: the pins, left open")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text(errors="replace")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    widths, spacings = read_widths(args.lef)
    regions = {}
    for line in Path(args.regions).read_text().splitlines():
        words = line.split()
        if words:
            regions.setdefault(words[0], []).append(tuple(float(v) for v in words[1:5]))

    pins = {}
    for line in Path(args.pins).read_text().splitlines():
        words = line.split()
        if words:
            pins.setdefault(words[0], []).append(tuple(float(v) for v in words[1:5]))

    # Keep each shape's part inside a region, grown by the layer's spacing,
    # and leave out the wires that reach a pin, which the level above meets
    found = []
    counts = {}
    for name, special in (("SPECIALNETS", True), ("NETS", False)):
        for layer, x0, y0, x1, y1 in route_shapes(section(text, name), special, widths, units):
            if layer not in regions:
                continue
            if any(x0 <= px1 and px0 <= x1 and y0 <= py1 and py0 <= y1 for px0, py0, px1, py1 in pins.get(layer, [])):
                continue
            grow = spacings.get(layer, 0.0) * units
            for rx0, ry0, rx1, ry1 in regions[layer]:
                cx0, cy0 = max(x0 - grow, rx0), max(y0 - grow, ry0)
                cx1, cy1 = min(x1 + grow, rx1), min(y1 + grow, ry1)
                if cx1 > cx0 and cy1 > cy0:
                    found.append(f"{layer} {int(cx0)} {int(cy0)} {int(cx1)} {int(cy1)}")
                    counts[layer] = counts.get(layer, 0) + 1
    Path(args.out).write_text("\n".join(found) + "\n")
    print("abstract_shapes: " + ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
