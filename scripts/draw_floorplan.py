#!/usr/bin/env python3
"""Draw a placed or finished DEF as a floorplan picture: cells coloured by unit, the memories,
the reserved M7 bands and the pins; power straps and wires are left out.

The unit of a cell follows its instance name; a cell that synthesis or the layout tools named
(gates, buffers, hold cells) takes the unit that most of its neighbours on shared nets of up to
32 pins belong to, over up to eight rounds, as the floorplan script does; what is left, the clock
tree among it, is drawn in grey; spare cells are drawn in black; fillers, decaps and taps are not
drawn.
Run with a Python that has the klayout module.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from check_floorplan import read_settings

def unit_list(lanes, prefix):
    """Units as (name, instance name pattern, fill colour); lane k stands in row k / 2 and column
    k % 2 of the array, drawn as a checkerboard of two shades."""
    shades = [[], []]
    for lane in range(lanes):
        shades[(lane // 2 + lane % 2) % 2].append(lane)
    lead = re.escape(prefix)

    def lane_pattern(group):
        return lead + r"g_lane\[(" + "|".join(str(lane) for lane in group) + r")\]\."

    return [
        ("input", lead + r"u_input\.", 0x2E86DE),
        ("lanes " + ", ".join(map(str, shades[0])), lane_pattern(shades[0]), 0xE67E22),
        ("lanes " + ", ".join(map(str, shades[1])), lane_pattern(shades[1]), 0xF8C471),
        ("sum tree", lead + r"u_sum\.", 0x27AE60),
        ("phase trackers", lead + r"g_pll\[\d+\]\.", 0x8E44AD),
        ("output", lead + r"u_output\.", 0xC0392B),
        ("AXI and registers", lead + r"(u_regs|u_axi_sync)\.", 0x17A589),
    ]


OTHER = 0x9A9A9A
SKIP = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and macro not in classes:
                classes[macro] = words[1]
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    comps = []
    block = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in block.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            comps.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    bands = []
    blockages = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if blockages:
        for entry in blockages.group(1).split(";"):
            found = re.search(r"LAYER\s+M7.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
            if found:
                bands.append([int(v) / units for v in found.groups()])
    nets = []
    net_block = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if net_block:
        for entry in net_block.group(1).split(";"):
            members = [m.replace("\\", "") for m in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", entry) if m != "PIN"]
            if 1 < len(members) <= 32:
                nets.append(members)
    pins = []
    pin_block = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if pin_block:
        for entry in pin_block.group(1).split(";"):
            found = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if found:
                pins.append((int(found.group(1)) / units, int(found.group(2)) / units))
    return die, comps, bands, pins, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--title", default="")
    parser.add_argument("--settings", default="flow/settings.tcl",
                        help="flow settings, for the instance name prefix of a derivative's wrapper")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    die, comps, bands, pins, nets = read_def(args.def_file)
    prefix = read_settings(args.settings).get("hier_prefix", "")
    lanes = sum(1 for name, *_ in comps if re.search(r"g_lane\[\d+\]\.u_lane\.u_taps\.u_ram$", name))
    units = unit_list(lanes, prefix)
    patterns = [(name, re.compile(pattern)) for name, pattern, _ in units]
    unit_of = {}
    for name, *_ in comps:
        unit = next((index for index, (_, pattern) in enumerate(patterns) if pattern.match(name)), None)
        if unit is not None:
            unit_of[name] = unit
    neighbours = {}
    for members in nets:
        for member in members:
            neighbours.setdefault(member, []).extend(members)
    left = [name for name, master, *_ in comps if name not in unit_of and not SKIP.match(master)]
    for _ in range(8):
        found = {}
        for name in left:
            votes = {}
            for other in neighbours.get(name, []):
                if other in unit_of:
                    votes[unit_of[other]] = votes.get(unit_of[other], 0) + 1
            if votes:
                found[name] = max(votes, key=votes.get)
        if not found:
            break
        unit_of.update(found)
        left = [name for name in left if name not in found]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {}

    def layer(index):
        if index not in layers:
            layers[index] = layout.layer(index, 0)
        return layers[index]

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    top.shapes(layer(0)).insert(box(*die))
    counted = {name: 0 for name, _, _ in units}
    counted["other"] = 0
    counted["spares"] = 0
    missing = set()
    for name, master, x, y, orient in comps:
        if SKIP.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if classes.get(master) == "BLOCK":
            top.shapes(layer(1)).insert(box(x, y, x + width, y + height))
            continue
        if name.startswith("spare_"):
            counted["spares"] += 1
            top.shapes(layer(8)).insert(box(x, y, x + width, y + height))
            continue
        unit = unit_of.get(name)
        target = layer(10 + unit) if unit is not None else layer(9)
        counted[units[unit][0] if unit is not None else "other"] += 1
        top.shapes(target).insert(box(x, y, x + width, y + height))
    if missing:
        sys.exit(f"masters without a LEF size: {', '.join(sorted(missing)[:5])}")
    for x0, y0, x1, y1 in bands:
        top.shapes(layer(2)).insert(box(x0, y0, x1, y1))
    for x, y in pins:
        top.shapes(layer(3)).insert(box(x - 0.6, y - 0.6, x + 0.6, y + 0.6))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)

    def style(layer_index, colour, dither, frame=None, transparent=False, width=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer_index}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour if frame is None else frame
        node.dither_pattern = dither
        node.transparent = transparent
        node.width = width
        view.insert_layer(view.end_layers(), node)

    style(9, OTHER, 0)
    for offset, (_, _, colour) in enumerate(units):
        style(10 + offset, colour, 0)
    style(8, 0x000000, 0, width=2)
    style(2, 0x1F3A93, 5, frame=0x1F3A93, transparent=True)
    style(1, 0x2C3E50, 0, frame=0x000000, width=2)
    style(0, 0xFFFFFF, 1, frame=0x000000, width=2)
    style(3, 0xD4AC0D, 0)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    height = round(args.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {args.width} x {height} pixels, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"{sum(1 for c in comps if classes.get(c[1]) == 'BLOCK')} memories, {len(bands)} M7 bands")
    print("cells by unit: " + ", ".join(f"{name} {count}" for name, count in counted.items()))


if __name__ == "__main__":
    main()
