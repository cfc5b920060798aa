#!/usr/bin/env python3
"""Top floorplan generator"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

CHANNEL_UM = 12.0

# Slice placement moves each slice by up to one M4 or M5 pitch so that its
# pins fall on the top's tracks, so the channels are planned that much short
PIN_SNAP_UM = 0.048
# Edge strips hold the port buffers, and each slice's 520 line pins leave
# through them, which 5 um of tracks can't carry
EDGE_STRIP_UM = 15.0
SPINE_UM = 120.0
BUMP_PITCH_UM = 50.0
BUMP_PAD_UM = 16.0

# Strap pair pitches near the kit's stock grid: M5 and M7 vertical, M6 horizontal
M5_PITCH_UM = 5.4
M6_PITCH_UM = 10.8
M7_PITCH_UM = 10.8

# Slice k: row from the top, column and orientation
SLICE_SLOTS = {
    0: ("upper_outer", "west", "R0"),
    1: ("upper_outer", "east", "MY"),
    2: ("upper_inner", "west", "R0"),
    3: ("upper_inner", "east", "MY"),
    4: ("lower_inner", "west", "MX"),
    5: ("lower_inner", "east", "R180"),
    6: ("lower_outer", "west", "MX"),
    7: ("lower_outer", "east", "R180"),
}


def read_macro_size(lef_path, macro):
    text = Path(lef_path).read_text()
    found = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (macro, macro), text, re.S)
    if not found:
        sys.exit(f"floorplan: no MACRO {macro} in {lef_path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(1))
    return float(size.group(1)), float(size.group(2))


def read_site(cell_lef, site):
    text = Path(cell_lef).read_text()
    found = re.search(r"SITE\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % site, text, re.S)
    if not found:
        sys.exit(f"floorplan: no SITE {site} in {cell_lef}")
    return float(found.group(1)), float(found.group(2))


def snap_down(value, grid):
    return math.floor(value / grid + 1e-6) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def snap_near(value, grid):
    return round(value / grid) * grid


def derive(slice_w, slice_h, site_w, row_h):
    # Columns: edge strip, west slices, channel, east slices, edge strip
    west_x = snap_up(EDGE_STRIP_UM, site_w)
    east_x = snap_down(west_x + slice_w + CHANNEL_UM - PIN_SNAP_UM, site_w)
    die_w = snap_up(east_x + slice_w + EDGE_STRIP_UM, site_w)

    # Rows from the bottom; channels stay at most 12 um
    lower_outer_y = snap_up(EDGE_STRIP_UM, row_h)
    lower_inner_y = snap_down(lower_outer_y + slice_h + CHANNEL_UM - PIN_SNAP_UM, row_h)
    spine_y0 = lower_inner_y + slice_h
    upper_inner_y = snap_near(spine_y0 + SPINE_UM, row_h)
    upper_outer_y = snap_down(upper_inner_y + slice_h + CHANNEL_UM - PIN_SNAP_UM, row_h)
    core_y1 = snap_up(upper_outer_y + slice_h, row_h)
    die_h = snap_up(core_y1 + EDGE_STRIP_UM, row_h)

    row_y = {
        "lower_outer": lower_outer_y,
        "lower_inner": lower_inner_y,
        "upper_inner": upper_inner_y,
        "upper_outer": upper_outer_y,
    }
    column_x = {"west": west_x, "east": east_x}

    slices = {}
    for k, (row, column, orient) in SLICE_SLOTS.items():
        slices[k] = {
            "x": round(column_x[column], 4),
            "y": round(row_y[row], 4),
            "orient": orient,
            "row": row,
            "column": column,
            "line_side": column,
        }

    spine = [0.0, spine_y0, die_w, upper_inner_y]
    lower_channel = [0.0, lower_outer_y + slice_h, die_w, lower_inner_y]
    upper_channel = [0.0, upper_inner_y + slice_h, die_w, upper_outer_y]
    column_channel = [west_x + slice_w, lower_outer_y, east_x, core_y1]
    west_strip = [0.0, lower_outer_y, west_x, core_y1]
    east_strip = [east_x + slice_w, lower_outer_y, die_w, core_y1]

    # M5 pairs fall on the centres of both edge strips and, by an even step
    # count, of the column channel; M6 pairs fall on the centres of both row
    # channels. Without them the rows there would hang on M2 rails alone.
    west_centre = (west_strip[0] + west_strip[2]) / 2
    east_centre = (east_strip[0] + east_strip[2]) / 2
    m5_steps = 2 * round((east_centre - west_centre) / (2 * M5_PITCH_UM))
    m5_pitch = (east_centre - west_centre) / m5_steps
    lower_centre = (lower_channel[1] + lower_channel[3]) / 2
    upper_centre = (upper_channel[1] + upper_channel[3]) / 2
    m6_steps = round((upper_centre - lower_centre) / M6_PITCH_UM)
    m6_pitch = (upper_centre - lower_centre) / m6_steps

    # M7 pairs fall on the centre lines of both slice columns, by a whole step
    # count between them. The drop analysis feeds each slice's current into
    # the middle of each of its M6 supply pins, so straps of both rails there
    # take that current down from M8 with the least M6 between.
    west_slice_centre = west_x + slice_w / 2
    east_slice_centre = east_x + slice_w / 2
    m7_steps = round((east_slice_centre - west_slice_centre) / M7_PITCH_UM)
    m7_pitch = (east_slice_centre - west_slice_centre) / m7_steps

    # Bumps: each rail at 50 um, the two rails offset by half a pitch both
    # ways. The VDD columns stand a quarter pitch west of the west slices'
    # centre line, so that every column of either rail stands 12.1 to 12.9 um
    # from the centre line of the slices that it feeds.
    half = BUMP_PAD_UM / 2
    bump_x0 = west_slice_centre - BUMP_PITCH_UM / 4
    bump_x0 -= math.floor((bump_x0 - half) / BUMP_PITCH_UM) * BUMP_PITCH_UM
    columns = int((die_w - half - BUMP_PITCH_UM / 2 - bump_x0) // BUMP_PITCH_UM) + 1
    rows = int((die_h - BUMP_PAD_UM - BUMP_PITCH_UM / 2) // BUMP_PITCH_UM) + 1
    span_y = (rows - 1) * BUMP_PITCH_UM + BUMP_PITCH_UM / 2
    bump_y0 = (die_h - span_y) / 2
    bumps = {"VDD": [], "VSS": []}
    for i in range(columns):
        for j in range(rows):
            x = bump_x0 + i * BUMP_PITCH_UM
            y = bump_y0 + j * BUMP_PITCH_UM
            bumps["VDD"].append([round(x, 3), round(y, 3)])
            bumps["VSS"].append([round(x + BUMP_PITCH_UM / 2, 3), round(y + BUMP_PITCH_UM / 2, 3)])
    if bump_x0 < half or bump_y0 < half:
        sys.exit("floorplan: the bump array does not fit the die")

    return {
        "slice_size": [slice_w, slice_h],
        "site": [site_w, row_h],
        "die": [0.0, 0.0, round(die_w, 4), round(die_h, 4)],
        "core": [0.0, round(lower_outer_y, 4), round(die_w, 4), round(core_y1, 4)],
        "slices": slices,
        "spine": [round(v, 4) for v in spine],
        "channels": {
            "lower": [round(v, 4) for v in lower_channel],
            "upper": [round(v, 4) for v in upper_channel],
            "column": [round(v, 4) for v in column_channel],
        },
        "strips": {
            "west": [round(v, 4) for v in west_strip],
            "east": [round(v, 4) for v in east_strip],
        },
        "grid": {
            "m5_pitch": round(m5_pitch, 4),
            "m5_centre": round(west_centre, 4),
            "m6_pitch": round(m6_pitch, 4),
            "m6_centre": round(lower_centre, 4),
            "m7_pitch": round(m7_pitch, 4),
            "m7_centre": round(west_slice_centre, 4),
            "m7_column_pitch": round(east_slice_centre - west_slice_centre, 4),
        },
        "bump_pad": BUMP_PAD_UM,
        "bumps": bumps,
    }


def crossbar_tracks(plan, tech_lef):
    # Horizontal tracks that cross the spine's height on M4 and M6
    text = Path(tech_lef).read_text()
    height = plan["spine"][3] - plan["spine"][1]
    tracks = {}
    for layer in ("M4", "M6"):
        body = re.search(r"LAYER\s+%s\b(.*?)END\s+%s\b" % (layer, layer), text, re.S).group(1)
        pitch = float(re.search(r"PITCH\s+([\d.]+)", body).group(1))
        tracks[layer] = int(height / pitch)
    return tracks


def write_tcl(plan, path):
    lines = ["# Top floorplan geometry, generated", ""]
    for key in ("die", "core", "spine"):
        lines.append(f"set floorplan_{key} {{{' '.join(str(v) for v in plan[key])}}}")
    lines.append(f"set floorplan_slice_size {{{plan['slice_size'][0]} {plan['slice_size'][1]}}}")
    lines.append(f"set floorplan_channel_max {CHANNEL_UM}")
    for name, box in plan["strips"].items():
        lines.append(f"set floorplan_strip_{name} {{{' '.join(str(v) for v in box)}}}")
    lines.append("")
    lines.append("set floorplan_slices [dict create]")
    for k, slot in plan["slices"].items():
        lines.append(
            f"dict set floorplan_slices {k} "
            f"{{x {slot['x']} y {slot['y']} orient {slot['orient']} "
            f"row {slot['row']} line_side {slot['line_side']}}}"
        )
    lines.append("")
    for key, value in plan["grid"].items():
        lines.append(f"set grid_{key} {value}")
    lines.append("")
    lines.append(f"set bump_pad {plan['bump_pad']}")
    for net, points in plan["bumps"].items():
        flat = " ".join(f"{{{x} {y}}}" for x, y in points)
        lines.append(f"set bumps_{net} {{{flat}}}")
    path.write_text("\n".join(lines) + "\n")


def write_mk(plan, path):
    die = " ".join(f"{v:.3f}" for v in plan["die"])
    core = " ".join(f"{v:.3f}" for v in plan["core"])
    path.write_text(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-macro", default="hxc_slice")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    slice_w, slice_h = read_macro_size(args.slice_lef, args.slice_macro)
    site_w, row_h = read_site(args.cell_lef, args.site)
    plan = derive(slice_w, slice_h, site_w, row_h)
    plan["spine_tracks"] = crossbar_tracks(plan, args.tech_lef)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_tcl(plan, out / "floorplan.tcl")
    write_mk(plan, out / "floorplan.mk")
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")

    die = plan["die"]
    spine = plan["spine"]
    print(f"floorplan: slice {slice_w} x {slice_h} um, die {die[2]:.3f} x {die[3]:.3f} um")
    print(f"floorplan: spine {spine[3] - spine[1]:.2f} um tall, "
          f"tracks across it M4 {plan['spine_tracks']['M4']}, M6 {plan['spine_tracks']['M6']}")
    for name, box in plan["channels"].items():
        print(f"floorplan: {name} channel {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um")
    print(f"floorplan: {len(plan['bumps']['VDD'])} bumps a rail, written to {out}")


if __name__ == "__main__":
    main()
