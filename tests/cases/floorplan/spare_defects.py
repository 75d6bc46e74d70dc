#!/usr/bin/env python3
"""Copy a placed DEF with one spare cell defect in each copy, run the floorplan check on every copy
and fail unless each defect fails the rule written for it."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts"))

from check_floorplan import (centre, cell_box, core_box, farthest, kit_lefs, read_def, read_lef,  # noqa: E402
                             read_settings, region_of, spare_clusters, unit_regions)


def drop_pins(text, inst, pin=r"\S+"):
    return re.sub(rf" \( {re.escape(inst)} {pin} \)", "", text)


def add_pin(text, net, inst, pin):
    head = f"\n    - {net} ( "
    if head not in text:
        sys.exit(f"no net {net}")
    return text.replace(head, f"{head}{inst} {pin} ) ( ", 1)


def recount(text, section, change):
    return re.sub(rf"\n{section} (\d+) ;", lambda m: f"\n{section} {int(m.group(1)) + change} ;", text, count=1)


def component_line(inst):
    return re.compile(rf"(\n\s*- {re.escape(inst)} \S+ (?:\+ SOURCE \S+ )?\+ )(FIXED|PLACED) \( (-?\d+) (-?\d+) \)")


def move(text, inst, x=None, y=None, dx=0, dy=0):
    def place(m):
        new_x = int(m.group(3)) + dx if x is None else x
        new_y = int(m.group(4)) + dy if y is None else y
        return f"{m.group(1)}{m.group(2)} ( {new_x} {new_y} )"
    return component_line(inst).sub(place, text, count=1)


def run_check(args, path, settings_file, log_path):
    run = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--def", path, "--netlist", args.netlist,
                          "--chains", args.chains, "--settings", settings_file], capture_output=True, text=True)
    with open(log_path, "w") as log:
        log.write(run.stdout + run.stderr)
    if "PASSED" not in run.stdout and "FAILED" not in run.stdout:
        sys.exit(f"the check did not finish on {path}, see {log_path}")
    return run.returncode, run.stdout.splitlines()


def failures(lines):
    return [line[6:] for line in lines if line.startswith("FAIL  ")]


def vt_total(path):
    run = subprocess.run([sys.executable, "scripts/vt_share.py", path, "--limit", "100"],
                         capture_output=True, text=True)
    found = re.search(r"^total\s+(\d+)", run.stdout, re.M)
    if found is None:
        sys.exit(f"the threshold count did not finish on {path}: {run.stderr.strip()}")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF with spare cells")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True, help="folder for the copies and the logs")
    parser.add_argument("--cluster", default="x03y02", help="cluster that takes the cell defects")
    parser.add_argument("--gone", default="x05y03", help="cluster that is taken out")
    parser.add_argument("--lane", type=int, default=3, help="lane whose region loses its clusters")
    parser.add_argument("--reach", type=float, default=5.0, help="spare_reach_max of the reach trial")
    args = parser.parse_args()

    os.chdir(ROOT)
    os.makedirs(args.out, exist_ok=True)
    settings = read_settings(args.settings)
    sizes, _, classes = read_lef(kit_lefs(settings))
    text = open(args.def_file).read()
    design = read_def(args.def_file)
    units = design["units"]
    clusters, _ = spare_clusters(design, sizes)
    for name in (args.cluster, args.gone):
        if name not in clusters:
            sys.exit(f"no cluster {name} in {args.def_file}")
    cells = clusters[args.cluster]["cells"]
    trials = []

    def trial(name, copy, rule, extra=""):
        trials.append((name, copy, rule, extra))

    # cluster contents and placement
    gone = clusters[args.gone]["cells"].values()
    copy = text
    for inst in gone:
        copy = drop_pins(re.sub(rf"\n\s*- {re.escape(inst)} [^;]*;", "", copy, count=1), inst)
    copy = re.sub(rf"\n\s*- spare_{args.gone}_(low|high) [^;]*;", "", copy)
    trial("cluster-gone", recount(recount(copy, "COMPONENTS", -len(gone)), "NETS", -2), "spare clusters:")
    lost = cells["nor2"]
    copy = re.sub(rf"\n\s*- {re.escape(lost)} [^;]*;", "", text, count=1)
    trial("missing", recount(drop_pins(copy, lost), "COMPONENTS", -1),
          "every spare cluster holds exactly the spare mix")
    step = 10 * round(float(settings["site_width"]) * units)
    trial("moved", move(text, cells["xor2"], dx=step), "spare clusters on two rows from one edge, cells abutting")
    trial("placed", component_line(cells["buf_large"]).sub(
        lambda m: f"{m.group(1)}PLACED ( {m.group(3)} {m.group(4)} )", text, count=1), "every spare cell FIXED")

    # connections
    prefix = f"spare_{args.cluster}"
    copy = drop_pins(text, cells["nand2"])
    copy = add_pin(add_pin(copy, f"{prefix}_low", cells["nand2"], "A"), f"{prefix}_high", cells["nand2"], "B")
    trial("wrong-net", copy, "spare inputs on their own cluster's tie nets")
    trial("gate-clock", add_pin(drop_pins(text, cells["gate"], "CLK"), f"{prefix}_high", cells["gate"], "CLK"),
          "spare clock gates on clk and scan_en")
    trial("flop-clock", add_pin(drop_pins(text, cells["flop0"], "CLK"), f"{prefix}_low", cells["flop0"], "CLK"),
          "spare flops on clk")
    copy = text.replace("\nEND NETS", f"\n    - {prefix}_gated ( {cells['gate']} GCLK ) + USE SIGNAL ;\nEND NETS", 1)
    trial("gate-output", recount(copy, "NETS", 1), "spare clock gates on clk and scan_en")
    copy = text.replace("\nEND NETS", f"\n    - {prefix}_probe ( {cells['inv_small']} Y ) + USE SIGNAL ;\nEND NETS", 1)
    trial("output", recount(copy, "NETS", 1), "spare logic outputs open")

    # unit regions: the clusters of one lane region moved a lane row north, or south from the top row
    regions = unit_regions(design, settings, sizes, classes)
    lane = f"lane{args.lane}"
    boxes = dict(regions)[lane]
    height = round(float(settings["row_height"]) * units)
    shift = ((boxes[0][3] - boxes[0][1]) // (2 * height)) * 2 * height
    if boxes[0][3] + shift > core_box(design, settings)[3]:
        shift = -shift
    copy = text
    for name, content in clusters.items():
        if region_of(regions, centre(content["box"])) == lane:
            for inst in content["cells"].values():
                copy = move(copy, inst, dy=shift)
    trial("empty-lane", copy, f"spare clusters in the region of lane {args.lane}")

    # the scheduler's cells gathered at the spot farthest from any cluster
    components = design["components"]
    points = [(*centre(cell_box(c, sizes, units)), n) for n, c in components.items()
              if not n.startswith("spare_") and c["master"] in sizes and c["place"]
              and classes.get(c["master"]) != "BLOCK"]
    targets = [(*centre(content["box"]), name) for name, content in clusters.items()]
    _, spot, _ = farthest(points, targets, 5 * units)
    x, y, _ = components[spot[2]]["place"]
    copy = text
    for name in components:
        if name.startswith(settings.get("hier_prefix", "") + "u_sched."):
            copy = move(copy, re.sub(r"([\[\]])", r"\\\1", name), x=x, y=y)
    trial("scheduler", copy, "spare clusters in the scheduler's area")

    # limits
    trial("reach", None, "spare reach", f"set spare_reach_max {args.reach}\n")
    trial("slvt", None, "SLVT share", "set slvt_share_max 0.20\n")

    missed = 0
    _, lines = run_check(args, args.def_file, args.settings, os.path.join(args.out, "unchanged.log"))
    before = failures(lines)
    print(f"unchanged DEF: {len(before)} rule(s) fail")
    for line in before:
        print(f"{'':<13} FAIL  {line[:150]}")
    print(f"{'trial':<13} {'expected rule':<50} result")
    for name, copy, rule, extra in trials:
        path, settings_file = args.def_file, args.settings
        if copy is not None:
            if copy == text:
                sys.exit(f"trial {name}: the copy came out unchanged")
            path = os.path.join(args.out, f"{name}.def")
            with open(path, "w") as out:
                out.write(copy)
        if extra:
            settings_file = os.path.join(args.out, f"{name}.tcl")
            with open(settings_file, "w") as out:
                out.write(f"source {args.settings}\n{extra}")
        status, lines = run_check(args, path, settings_file, os.path.join(args.out, f"{name}.log"))
        failed = failures(lines)
        fresh = not any(line.startswith(rule) for line in before)
        caught = status != 0 and fresh and any(line.startswith(rule) for line in failed)
        missed += not caught
        print(f"{name:<13} {rule:<50} {'caught' if caught else 'MISSED' if fresh else 'fails unchanged'}")
        for line in failed:
            if line not in before:
                print(f"{'':<13} FAIL  {line[:150]}")

    # decaps stay out of the threshold count of both scripts
    decap = "DECAPx1_ASAP7_75t_SL"
    added = 2000
    core = core_box(design, settings)
    extra = "".join(f"\n    - decap_trial_{i} {decap} + FIXED ( {core[0]} {core[1]} ) N ;" for i in range(added))
    copy = recount(text.replace("\nEND COMPONENTS", extra + "\nEND COMPONENTS", 1), "COMPONENTS", added)
    path = os.path.join(args.out, "decaps.def")
    with open(path, "w") as out:
        out.write(copy)
    _, lines = run_check(args, path, args.settings, os.path.join(args.out, "decaps.log"))
    share = [line for line in lines if "SLVT share" in line]
    unchanged = [line for line in open(os.path.join(args.out, "unchanged.log")) if "SLVT share" in line]
    counted = re.search(r"of (\d+) cells", share[0]).group(1) if share else None
    totals = {vt_total(args.def_file), vt_total(path)}
    same = share and unchanged and share[0] == unchanged[0].rstrip("\n") and totals == {int(counted)}
    missed += not same
    print(f"{'decaps':<13} {added} {decap} added, the count stays {counted} in the floorplan check and "
          f"{'/'.join(map(str, sorted(totals)))} in the threshold check: {'same' if same else 'DIFFERENT'}")
    print(f"{len(trials) + 1 - missed} of {len(trials) + 1} trials as expected")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
