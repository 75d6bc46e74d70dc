#!/usr/bin/env python3
"""Apply a patch table to copies of a finished DEF, run the floorplan check with and without the
table on each copy and fail unless each copy gives the expected result."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from check_floorplan import kit_lefs, read_def, read_lef, read_patch, read_settings, spare_clusters  # noqa: E402
from spare_defects import add_pin, drop_pins, recount  # noqa: E402


def def_names(text):
    """DEF spelling of every component and net, by name without escapes."""
    return {name.replace("\\", ""): name for name in re.findall(r"\n\s*- (\S+) ", text)}


def move_pin(text, names, inst, pin, before, after):
    inst = names.get(inst, inst)
    if before is not None:
        changed = drop_pins(text, inst, re.escape(pin))
        if changed == text:
            sys.exit(f"{inst}/{pin} is on no net")
        text = changed
    if after is None:
        return text
    net = names.get(after)
    if net is None:
        names[after] = after
        text = text.replace("\nEND NETS", f"\n    - {after} ( {inst} {pin} ) + USE SIGNAL ;\nEND NETS", 1)
        return recount(text, "NETS", 1)
    return add_pin(text, net, inst, pin)


def run_check(args, path, patch, log_path):
    command = [sys.executable, "scripts/check_floorplan.py", "--def", path, "--netlist", args.netlist,
               "--chains", args.chains, "--settings", args.settings]
    if patch:
        command += ["--patch", patch]
    run = subprocess.run(command, capture_output=True, text=True)
    with open(log_path, "w") as log:
        log.write(run.stdout + run.stderr)
    if "PASSED" not in run.stdout and "FAILED" not in run.stdout:
        sys.exit(f"the check did not finish on {path}, see {log_path}")
    return run.returncode, [line[6:] for line in run.stdout.splitlines() if line.startswith("FAIL  ")], run.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="finished DEF of release 1.2")
    parser.add_argument("--table", required=True, help="patch table that names spare cells of the DEF")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True, help="folder for the copies and the logs")
    args = parser.parse_args()

    os.chdir(ROOT)
    os.makedirs(args.out, exist_ok=True)
    settings = read_settings(args.settings)
    directions = {}
    sizes, _, _ = read_lef(kit_lefs(settings), directions)
    design = read_def(args.def_file)
    clusters, _ = spare_clusters(design, sizes)
    patch = read_patch(args.table)
    text = open(args.def_file).read()
    names = def_names(text)

    # the copy that agrees with the table
    agree = text
    for (inst, pin), (before, after, _) in sorted(patch.items(), key=lambda item: item[1][2]):
        agree = move_pin(agree, names, inst, pin, before, after)

    # one more spare input off its tie net, from the cluster of the first spare row, onto a net of the table
    spares = {inst: cluster for cluster, content in clusters.items() for inst in content["cells"].values()}
    first = next(inst for inst, _ in sorted(patch, key=lambda key: patch[key][2]) if inst in spares)
    signal = next(after for (inst, _), (before, after, _) in patch.items() if inst in spares and before is None)
    cells = clusters[spares[first]]["cells"]
    extra = next((inst, pin) for cell in ("xor2", "oai22", "aoi22", "nand2", "nor2") for inst in [cells[cell]]
                 for pin, way in sorted(directions[design["components"][inst]["master"]].items())
                 if way == "INPUT" and (inst, pin) not in patch)
    tie = next(net for net, connections in design["nets"].items() if extra in connections)
    more = move_pin(agree, names, *extra, tie, signal)

    # a row on a spare cell that the DEF does not hold
    stray = os.path.join(args.out, "stray_row.tsv")
    with open(args.table) as table, open(stray, "w") as out:
        out.write(table.read() + "spare_x99y99_nor2\tA\tspare_x99y99_low\t" + signal + "\n")

    copies = {"agree": agree, "one-more": more}
    for name, copy in copies.items():
        with open(os.path.join(args.out, f"{name}.def"), "w") as out:
            out.write(copy)
    copy_path = {name: os.path.join(args.out, f"{name}.def") for name in copies}
    copy_path["unchanged"] = args.def_file
    trials = [
        ("unchanged", None, None),
        ("agree", args.table, None),
        ("agree", None, "spare inputs on their own cluster's tie nets"),
        ("one-more", args.table, "spare inputs on their own cluster's tie nets"),
        ("unchanged", args.table, "spare pins used by the patch table"),
        ("agree", stray, "spare pins used by the patch table"),
    ]
    print(f"{len(patch)} rows, {sum(1 for inst, _ in patch if inst in spares)} on spare cells; "
          f"one more input untied: {extra[0]}/{extra[1]} from {tie} to {signal}")
    print(f"{'copy':<10} {'table':<30} {'expected':<46} result")
    missed = 0
    for copy, table, rule in trials:
        label = os.path.basename(table) if table else "-"
        log_path = os.path.join(args.out, f"{copy}_{'none' if table is None else Path(table).stem}.log")
        status, failed, output = run_check(args, copy_path[copy], table, log_path)
        if rule is None:
            ok = status == 0 and not failed
        else:
            ok = status != 0 and any(line.startswith(rule) for line in failed)
        missed += not ok
        print(f"{copy:<10} {label:<30} {'PASSED' if rule is None else rule:<46} {'as expected' if ok else 'MISSED'}")
        for line in failed:
            print(f"{'':<10} FAIL  {line[:160]}")
        for line in output.splitlines():
            if line.startswith("PASS  spare pins used by the patch table"):
                print(f"{'':<10} {line[:160]}")
    print(f"{len(trials) - missed} of {len(trials)} trials as expected")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
