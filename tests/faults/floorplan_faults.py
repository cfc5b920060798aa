#!/usr/bin/env python3
"""Bad top floorplans for the floorplan check"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow" / "common"))
import check_floorplan  # noqa: E402


def section(text, name):
    found = re.search(r"^%s \d+ ;.*?^END %s" % (name, name), text, re.S | re.M)
    return found.start(), found.end()


def replace_in(text, name, change):
    start, end = section(text, name)
    return text[:start] + change(text[start:end]) + text[end:]


def escaped(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def loose(name):
    """Pattern of a name whether the DEF escapes its brackets and slashes or not."""
    return "".join("\\\\?" + re.escape(ch) if ch in "[]/" else re.escape(ch) for ch in name)


def units(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])


def slice_boxes(text, width, height):
    boxes = {}
    scale = units(text)
    for k, x, y in re.findall(r"^\s*- g_slice\\?\[(\d+)\\?\]\.u_slice hxc_slice \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M):
        boxes[int(k)] = (int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
    return boxes


def cut(text, axis, at, by):
    """Open a gap: move everything placed at or beyond a line and grow the die."""
    index = 0 if axis == "x" else 1
    at, by = round(at * units(text)), round(by * units(text))

    def shift(match):
        point = [int(match[2]), int(match[3])]
        if point[index] >= at:
            point[index] += by
        return f"{match[1]}{point[0]} {point[1]}{match[4]}"

    placed = re.compile(r"(\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")
    text = replace_in(text, "COMPONENTS", lambda part: placed.sub(shift, part))
    text = replace_in(text, "PINS", lambda part: placed.sub(shift, part))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    corner = [int(die[3]), int(die[4])]
    corner[index] += by
    return text[:die.start()] + f"DIEAREA ( {die[1]} {die[2]} ) ( {corner[0]} {corner[1]} )" + text[die.end():]


def move_pins(text, pattern, x, y=None):
    def move(entry):
        head = re.match(r"\s*- (\S+)", entry)
        if not head or not re.match(pattern, head[1]):
            return entry
        return re.sub(r"(\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)",
                      lambda m: f"{m[1]}{x} {m[3] if y is None else y}", entry)
    return replace_in(text, "PINS", lambda part: ";".join(move(entry) for entry in part.split(";")))


def chains(text):
    layout = check_floorplan.read_def_text(text)
    results = check_floorplan.trace_chains(layout["components"], layout["nets"], layout["pins"], 16, "scan_in", "scan_out")
    return layout, results


def net_holding(layout, terminal):
    return next(name for name, terminals in layout["nets"].items() if terminal in terminals)


def rewrite_net(text, net, change):
    pattern = re.compile(r"^(\s*- %s .*?;)" % loose(net), re.S | re.M)
    found = pattern.search(text, section(text, "NETS")[0])
    return text[:found.start()] + change(found[1]) + text[found.end():]


def make_faults(placed, slice_lef, out):
    text = placed.read_text()
    scale = units(text)
    sizes, _ = check_floorplan.read_lef_sizes([slice_lef])
    width, height = sizes["hxc_slice"]
    boxes = slice_boxes(text, width, height)
    if sorted(boxes) != list(range(8)):
        sys.exit(f"floorplan_faults: {placed} holds slices {sorted(boxes)}, not eight")
    die_middle = int(re.search(r"DIEAREA \( \S+ \S+ \) \( (\S+) ", text)[1]) / scale / 2
    column_middle = (max(b[2] for b in boxes.values() if b[0] < die_middle)
                     + min(b[0] for b in boxes.values() if b[0] > die_middle)) / 2
    by_height = sorted({b[1] for b in boxes.values()})
    lower_middle = (by_height[0] + height + by_height[1]) / 2
    spine_middle = (by_height[1] + height + by_height[2]) / 2
    faults = {}

    # Drop one slice and flip another
    faults["missing-slice"] = (re.sub(r"^\s*- g_slice\\?\[3\\?\]\.u_slice hxc_slice .*\n", "", text, count=1, flags=re.M),
                               ["slices"])
    faults["flipped-slice"] = (re.sub(r"^(\s*- g_slice\\?\[5\\?\]\.u_slice hxc_slice .*\)) S ;", r"\1 FS ;", text, count=1, flags=re.M),
                               ["slice-orientation", "slice-pin-sides"])

    # Widen the column channel, a row channel, the spine and the west strip
    faults["wide-column-channel"] = (cut(text, "x", column_middle, 1.0), ["channel-column"])
    faults["wide-row-channel"] = (cut(text, "y", lower_middle, 0.5), ["channel-rows"])
    faults["tall-spine"] = (cut(text, "y", spine_middle, 1.0), ["spine"])
    faults["wide-strip"] = (cut(text, "x", 7.5, 1.0), ["edge-strips"])

    # Move slice 3's line ports to the west edge and an AHB port off the spine
    faults["line-ports-west"] = (move_pins(text, r"(ing|egr)3_", round(0.2 * scale)), ["line-ports"])
    faults["ahb-port-off-spine"] = (move_pins(text, r"ahb_hsel$", round(0.2 * scale), round((boxes[0][1] + boxes[0][3]) / 2 * scale)),
                                    ["spine-ports"])

    # Put a standard cell over slice 2 and give one an unknown master
    cell = re.search(r"^(\s*- (\S+) (\S+) \+ PLACED \( )(-?\d+) (-?\d+)", text[section(text, "COMPONENTS")[0]:], re.M)
    inside = f"{round((boxes[2][0] + 50) * scale)} {round((boxes[2][1] + 50) * scale)}"
    faults["cell-over-slice"] = (text.replace(cell[0], f"{cell[1]}{inside}", 1), ["keep-outs"])
    faults["unknown-master"] = (text.replace(cell[0], cell[0].replace(f" {cell[3]} ", " FAULT_CELL_X1 ", 1), 1), ["lef"])

    # Break chain 5 in its middle, run the longest chain into the next, and
    # end chain 2 on a synchronizer's first stage
    layout, results = chains(text)
    middle = results[5][1][len(results[5][1]) // 2]
    faults["broken-chain"] = (re.sub(r"\( %s SI \) " % loose(middle), "", text, count=1), ["chains", "chain-cover"])
    longest = sorted(results, key=lambda r: len(r[1]), reverse=True)
    first, second = longest[0], longest[1]
    join_from = net_holding(layout, ("PIN", f"scan_out[{first[0]}]"))
    join_to = net_holding(layout, (second[1][0], "SI"))
    target = loose(second[1][0])
    spliced = rewrite_net(text, join_to, lambda entry: re.sub(r"\( %s SI \) " % target, "", entry, count=1))
    spliced = rewrite_net(spliced, join_from, lambda entry: entry.replace(
        f"( PIN scan_out[{first[0]}] )", f"( {escaped(second[1][0])} SI )", 1))
    faults["long-chain"] = (spliced, ["chain-length"])
    faults["chain-end-synchronizer"] = (re.sub(r"(?<=[\s(])%s(?=\s)" % loose(results[2][2]), "fault_sync/stage1_reg", text),
                                        ["chain-ends"])

    out.mkdir(parents=True, exist_ok=True)
    written = {}
    for name, (bad, items) in faults.items():
        if bad == text:
            sys.exit(f"floorplan_faults: {name} left the DEF as it was")
        path = out / f"{name}.def"
        path.write_text(bad)
        written[name] = (path, items)
        print(f"floorplan_faults: wrote {path}")
    return written


def make_slice_lef(slice_lef, out):
    """Slice LEF with one line pin on the east edge and one fabric pin on the north."""
    text = slice_lef.read_text()
    sizes, _ = check_floorplan.read_lef_sizes([slice_lef])
    width, height = sizes["hxc_slice"]

    def move(pin, rect):
        nonlocal text
        pattern = re.compile(r"(PIN %s\n.*?RECT\s+)\S+ \S+ \S+ \S+( ;)" % re.escape(pin), re.S)
        text, count = pattern.subn(lambda m: m[1] + rect + m[2], text, count=1)
        if not count:
            sys.exit(f"floorplan_faults: no pin {pin} in {slice_lef}")

    move("egr_credit", f"{width - 0.084:.3f} 1.056 {width:.3f} 1.08")
    move("fab_cmd_valid", f"100.008 {height - 0.084:.3f} 100.032 {height:.3f}")
    path = out / "hxc_slice_pins_turned.lef"
    path.write_text(text)
    print(f"floorplan_faults: wrote {path}")
    return path


def make_routed_fault(final, out):
    """Routed DEF with one signal wire lifted from M7 to M8, copied line by line."""
    path = out / "wire-on-m8.def"
    in_nets = changed = False
    with final.open() as source, path.open("w") as target:
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if in_nets and not changed and re.search(r"(ROUTED|NEW) M7 ", line):
                line = re.sub(r"(ROUTED|NEW) M7 ", r"\1 M8 ", line, count=1)
                changed = True
            target.write(line)
    if not changed:
        sys.exit(f"floorplan_faults: no M7 signal wire in {final}")
    print(f"floorplan_faults: wrote {path}")
    return path


def run_check(name, command, items):
    print(f"floorplan_faults: {name}: {' '.join(command[:4])} ...")
    result = subprocess.run(command, capture_output=True, text=True)
    failed = re.findall(r"^FAIL  check-floorplan/\S+/(\S+):", result.stdout, re.M)
    for line in result.stdout.splitlines():
        if line.startswith("FAIL"):
            print(f"    {line}")
    missed = [item for item in items if item not in failed]
    ok = result.returncode == 1 and not missed
    print(f"floorplan_faults: {name}: exit {result.returncode}, expected {', '.join(items)}, "
          + ("failed as expected" if ok else f"NOT SEEN: {missed} {result.stderr.strip()[-300:]}"))
    return ok


def with_option(command, option, value):
    command = list(command)
    if option == "--lef":
        return [value if word.endswith("hxc_slice.lef") else word for word in command]
    command[command.index(option) + 1] = value
    return command


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the top's placed DEF")
    parser.add_argument("--final-def", help="the top's routed DEF, for the routed-layer fault")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the check's command, whose --def is replaced")
    args = parser.parse_args()
    command = args.check[1:] if args.check[:1] == ["--"] else args.check
    if "--def" not in command:
        parser.error("give the check's command after --, with its --def")

    out = Path(args.out)
    faults = make_faults(Path(args.def_file), Path(args.slice_lef), out)
    runs = [(name, with_option(command, "--def", str(path)), items) for name, (path, items) in faults.items()]
    lef = make_slice_lef(Path(args.slice_lef), out)
    runs.append(("slice-pins-turned", with_option(with_option(command, "--def", args.def_file), "--lef", str(lef)),
                 ["slice-pin-sides"]))
    runs.append(("flow-layer-m8", with_option(with_option(command, "--def", args.def_file), "--max-layer", "M8"),
                 ["routing-layers"]))
    if args.final_def:
        routed = make_routed_fault(Path(args.final_def), out)
        runs.append(("wire-on-m8", with_option(command, "--def", str(routed)), ["routed-layers"]))
    else:
        print("floorplan_faults: no --final-def, routed-layers is not tried")

    passed = sum(run_check(name, run, items) for name, run, items in runs)
    print(f"floorplan_faults: {passed} of {len(runs)} bad inputs failed as expected")
    return 0 if passed == len(runs) else 1


if __name__ == "__main__":
    sys.exit(main())
