#!/usr/bin/env python3
"""Write the spare cell and decap tables of a finished DEF as a reStructuredText document."""

import argparse
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

from check_floorplan import (centre, cell_box, clip, kit_lefs, macro_box, overlaps, read_def, read_lef,
                             read_settings, region_of, region_title, spare_clusters, unit_regions)
from vt_share import flavour


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and right <= b[2])
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def summary_group(name):
    if re.match(r"pll\d+$", name):
        return "trackers"
    return name


def group_title(name):
    return "phase trackers" if name == "trackers" else region_title(name)


def wrap(text):
    return textwrap.fill(text, 79)


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        lines += [f"   * - {row[0]}", *(f"     - {value}" for value in row[1:])]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="finished DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, _, classes = read_lef(kit_lefs(settings))
    design = read_def(args.def_file)
    units = design["units"]
    components = design["components"]
    regions = unit_regions(design, settings, sizes, classes)
    clusters, strays = spare_clusters(design, sizes)
    if not clusters or strays or any(c["box"] is None for c in clusters.values()):
        sys.exit(f"{args.def_file}: no spare clusters, or spare cells unplaced or misnamed")

    def area(master):
        width, height = sizes[master]
        return width * height

    # cells by region: a spare cell goes with its cluster, every other cell by its centre
    cluster_region = {name: region_of(regions, centre(c["box"])) for name, c in clusters.items()}
    spare_region = {inst: cluster_region[name] for name, c in clusters.items() for inst in c["cells"].values()}
    logic = Counter()
    spares = Counter()
    spare_area = defaultdict(float)
    decaps = Counter()
    decap_area = defaultdict(float)
    used_area = defaultdict(float)
    halos = []
    halo = round(float(settings["macro_halo"]) * units)
    for name, component in components.items():
        master = component["master"]
        if component["place"] is None or master not in sizes:
            sys.exit(f"{args.def_file}: {name} ({master}) is unplaced or has no LEF view")
        if classes.get(master) == "BLOCK":
            box = macro_box(component, sizes[master], units)
            halos.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
            continue
        region = spare_region.get(name) or region_of(regions, centre(cell_box(component, sizes, units)))
        if region is None:
            sys.exit(f"{args.def_file}: {name} lies outside the core")
        if master.startswith("FILLER"):
            continue
        if master.startswith("DECAP"):
            decaps[region] += 1
            decap_area[region] += area(master)
            continue
        used_area[region] += area(master)
        if flavour(master):
            logic[region] += 1
        if name in spare_region:
            spares[region] += 1
            spare_area[region] += area(master)

    # free area: the region less the memories with their halos and the cells other than fillers and decaps
    free_area = {}
    for name, boxes in regions:
        core = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes) / units ** 2
        blocked = sum(union_area([clip(h, box) for h in halos if overlaps(h, box)]) for box in boxes) / units ** 2
        free_area[name] = core - blocked - used_area[name]

    # summary rows, the lanes in their order first
    members = defaultdict(list)
    for name, _ in regions:
        members[summary_group(name)].append(name)
    order = [g for g in members if g.startswith("lane")] + \
        [g for g in ("input", "sum", "trackers", "registers", "other") if g in members]
    cluster_count = Counter(summary_group(r) for r in cluster_region.values())

    def figures(names, clusters_in):
        spare_cells = sum(spares[n] for n in names)
        logic_cells = sum(logic[n] for n in names)
        decap_cells = sum(decaps[n] for n in names)
        decap = sum(decap_area[n] for n in names)
        free = sum(free_area[n] for n in names)
        return [clusters_in, spare_cells, f"{sum(spare_area[n] for n in names):.1f}",
                f"{100 * spare_cells / logic_cells:.2f}%" if logic_cells else "-",
                decap_cells, f"{decap:.1f}", f"{free:.1f}", f"{100 * decap / free:.1f}%" if free > 0 else "-"]

    rows = [[group_title(g), *figures(members[g], cluster_count[g])] for g in order]
    rows.append(["total", *figures([n for n, _ in regions], len(clusters))])

    cluster_rows = []
    for name in sorted(clusters):
        box = clusters[name]["box"]
        cluster_rows.append([name, region_title(cluster_region[name]), f"{box[0] / units:.3f}", f"{box[1] / units:.3f}",
                             len(clusters[name]["cells"])])

    source = os.path.relpath(args.def_file)
    if source.startswith(".."):
        source = os.path.basename(args.def_file)
    design_name = re.search(r"^DESIGN (\S+) ;", open(args.def_file).read(4096), re.M)
    title = f"Spare cells and decaps of {design_name.group(1) if design_name else source}"
    cells_each = Counter(len(c["cells"]) for c in clusters.values())
    lines = [
        f".. generated by scripts/spare_table.py from {source}; do not edit",
        "",
        title,
        "=" * len(title),
        "",
        wrap(f"The layout holds {len(clusters)} spare clusters of "
             f"{' or '.join(str(n) for n in sorted(cells_each))} cells. A cluster belongs to the unit region that "
             "holds the centre of its outline, and every other cell to the region that holds its own centre. "
             "The x and y of a cluster are those of its lower-left corner."),
        "",
        "Unit regions",
        "------------",
        "",
        wrap("The spare share counts the spare cells among the region's logic cells, which are all kit cells "
             "but fillers, decaps and taps. The decap share is the decap area over the region's free area, "
             "which is its core area less the memories with their halos and less every cell but fillers and "
             "decaps."),
        "",
        *table(["region", "spare clusters", "spare cells", "spare area (um2)", "spare share", "decap cells",
                "decap area (um2)", "free area (um2)", "decap share"], rows),
        "",
        "Clusters",
        "--------",
        "",
        *table(["cluster", "unit region", "x (um)", "y (um)", "cells"], cluster_rows),
        "",
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"wrote {args.out}: {len(clusters)} clusters, {sum(spares.values())} spare cells, "
          f"{sum(decaps.values())} decaps")


if __name__ == "__main__":
    main()
