#!/usr/bin/env python3
"""Slice outline from the synthesized netlist, written as make variables."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from count_cells import read_instances, read_lef_sizes  # noqa: E402

BANK = re.compile(r"^u_bank/g_sub\[(\d+)\]\.")
CALENDAR = re.compile(r"^u_calendar/u_cm(\d+)/")

# Vertical routing pitches in the pin channels (M3 and M5 tracks), and the
# pitch of the line pins on the west edge (M4)
VERTICAL_PITCHES = (0.036, 0.048)
LINE_PIN_PITCH = 0.048
LINE_PORTS = re.compile(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(?:ing|egr)_\w+;", re.M)

# A channel's pins may take at most this share of its vertical tracks. A
# 5.2 um channel whose 267 pins needed 109% of them failed to route.
CHANNEL_FILL = 0.7

# Grid steps: sites, rows, and the M4 track step that keeps macro pins on
# track. The margins are whole sites and rows, or the core is snapped inward.
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MACRO_STEP_Y = 0.048

MARGIN_X = 0.432
MARGIN_Y = 0.54
HALO_Y = 2.0
PIN_MARGIN = 0.5
TAP_DISTANCE = 25.0

# Placement adds buffers and resizes cells beyond the netlist (7 to 10 points
# of utilization seen on ASAP7). This estimate stands until a placed count exists.
REPAIR_GROWTH = 0.10


def signal_pins(lef_files, master):
    """Count the signal pins of one macro in the LEF files."""
    for path in lef_files:
        with open(path) as lef:
            text = lef.read()
        body = re.search(rf"^MACRO\s+{re.escape(master)}\b(.*?)^END\s+{re.escape(master)}", text, re.M | re.S)
        if body:
            return len(re.findall(r"USE SIGNAL", body.group(1)))
    raise SystemExit(f"floorplan: no LEF for {master}")


def line_ports(netlist):
    """Count the bits of the line ports in the netlist's port declarations."""
    with open(netlist) as verilog:
        text = verilog.read()
    return sum(abs(int(high) - int(low)) + 1 if high else 1 for high, low in LINE_PORTS.findall(text))


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=56.0, help="target in percent")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="a frozen die outline in um, in place of the computed one")
    parser.add_argument("--output", required=True, help="make include to write")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist)

    # Find the bank and calendar macros
    bank = [(int(BANK.match(name).group(1)), master) for master, name in instances
            if sizes.get(master, (0, 0, ""))[2] == "BLOCK" and BANK.match(name)]
    calendar = [master for master, name in instances
                if sizes.get(master, (0, 0, ""))[2] == "BLOCK" and CALENDAR.match(name)]
    others = [name for master, name in instances
              if sizes.get(master, (0, 0, ""))[2] == "BLOCK" and not (BANK.match(name) or CALENDAR.match(name))]
    if len(bank) != 12 or len(calendar) != 2 or others:
        raise SystemExit(f"floorplan: expected 12 bank and 2 calendar macros, found {len(bank)} and "
                         f"{len(calendar)}, others {others[:3]}")

    # Size the pin channels by the largest pin count of a bank macro
    pins = max(signal_pins(args.lef, master) for _, master in bank)
    tracks_per_um = sum(1.0 / pitch for pitch in VERTICAL_PITCHES)
    channel = snap_up(pins / (tracks_per_um * CHANNEL_FILL), SITE_WIDTH)

    # Width of the macro row. The connection memories sit below the check-bit
    # macros, so the least height is the row over one M4 track for each line
    # port on the west edge below it.
    row_width = sum(sizes[master][0] for _, master in bank) + len(bank) * channel
    core_width = snap_up(row_width, SITE_WIDTH)
    bank_height = max(sizes[master][1] for _, master in bank)
    check_height = min(sizes[master][1] for _, master in bank)
    calendar_height = max(sizes[master][1] for master in calendar)
    if calendar_height + check_height > bank_height:
        raise SystemExit(f"floorplan: a connection memory ({calendar_height} um) does not fit below a "
                         f"check-bit macro ({check_height} um) in the {bank_height} um row")
    ports = line_ports(args.netlist)
    if not ports:
        raise SystemExit("floorplan: no line ports (ing_*, egr_*) in the netlist")
    least_core_height = snap_up(bank_height + ports * LINE_PIN_PITCH + 2 * PIN_MARGIN, ROW_HEIGHT)

    # Placed cell area: netlist cells, their scan twins, taps and repair
    macro_area = sum(sizes[master][0] * sizes[master][1] for master, _ in instances if sizes[master][2] == "BLOCK")
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, _ in instances if sizes[master][2] != "BLOCK")
    registers = [master for master, _ in instances if master.startswith("DFFHQN")]
    scan_area = 0.0
    for master in registers:
        twin = re.sub(r"^DFFHQN", "SDFH", master)
        if twin in sizes:
            scan_area += (sizes[twin][1] * sizes[twin][0]) - (sizes[master][1] * sizes[master][0])
    tap_master = next(name for name in sizes if name.startswith("TAPCELL"))
    tap_area = sizes[tap_master][0] * sizes[tap_master][1]

    def placed_area(core_height):
        band_rows = (core_height - bank_height - HALO_Y) / ROW_HEIGHT
        taps = band_rows * (2 + math.ceil(core_width / TAP_DISTANCE))
        return (cell_area + scan_area) * (1 + REPAIR_GROWTH) + taps * tap_area

    # Grow the logic band until the estimate meets the target
    target = args.utilization / 100.0
    core_height = least_core_height
    while (placed_area(core_height) + macro_area) / (core_width * core_height) > target:
        core_height += ROW_HEIGHT

    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + 2 * MARGIN_Y
    if args.outline:
        die_width, die_height = args.outline
        core_width = math.floor((die_width - 2 * MARGIN_X) / SITE_WIDTH + 1e-9) * SITE_WIDTH
        core_height = math.floor((die_height - 2 * MARGIN_Y) / ROW_HEIGHT + 1e-9) * ROW_HEIGHT
        if core_width < row_width - 1e-6 or core_height < least_core_height - 1e-6:
            raise SystemExit(f"floorplan: outline {die_width} x {die_height} um is below the macro row "
                             f"({row_width:.2f} um) or the row over the line pins ({least_core_height:.2f} um)")
    utilization = 100.0 * (placed_area(core_height) + macro_area) / (core_width * core_height)

    print(f"floorplan: {len(registers)} registers, cells {cell_area:.0f} um2, scan {scan_area:.0f} um2, "
          f"macros {macro_area:.0f} um2")
    print(f"floorplan: channel {channel:.3f} um for {pins} pins, macro row {row_width:.2f} um")
    print(f"floorplan: {ports} line ports, least core height {least_core_height:.2f} um")
    print(f"floorplan: outline {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um"
          f"{' (frozen)' if args.outline else ''}")
    print(f"floorplan: estimated placed utilization {utilization:.1f}% against {args.utilization:.0f}%")

    with open(args.output, "w") as out:
        out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        out.write(f"export CORE_AREA = {MARGIN_X:.3f} {MARGIN_Y:.3f} "
                  f"{MARGIN_X + core_width:.3f} {MARGIN_Y + core_height:.3f}\n")
        out.write(f"export SLICE_CHANNEL = {channel:.3f}\n")
        out.write(f"export SLICE_HALO_Y = {HALO_Y:.3f}\n")
        out.write(f"export SLICE_MACRO_STEP_Y = {MACRO_STEP_Y:.3f}\n")
        out.write(f"export SLICE_TAP_DISTANCE = {TAP_DISTANCE:.1f}\n")
        out.write(f"export SLICE_UTILIZATION_ESTIMATE = {utilization:.1f}\n")


if __name__ == "__main__":
    main()
