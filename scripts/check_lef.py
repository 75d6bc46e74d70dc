#!/usr/bin/env python3
"""Hold the block's LEF abstract to its finished layout.

Checks that the abstract has the die size of the DEF, that every pin of the DEF is in the
abstract on the same layer, with a shape on the die edge that the DEF places it on, that the
abstract has no pin the DEF lacks, and that no M7 shape of the abstract (pin or obstruction)
reaches into an M7 band that the DEF reserves. Prints each check and exits 1 on any failure.
"""

import argparse
import re
import sys


def read_lef(path):
    macro = {"pins": {}, "obs": []}
    text = open(path).read()
    found = re.search(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, re.S)
    if not found:
        sys.exit(f"{path}: no MACRO")
    body = found.group(2)
    size = re.search(r"\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    macro["size"] = (float(size.group(1)), float(size.group(2)))
    origin = re.search(r"\n\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body)
    macro["origin"] = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1[ \t]*(?=\n)", body, re.S):
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, *map(float, words[1:5])))
        macro["pins"][pin.group(1)] = shapes
    obs = re.search(r"\n\s*OBS(.*?)\n\s*END\b", body, re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                macro["obs"].append((layer, *map(float, words[1:5])))
    return macro


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins = {}
    block = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    for entry in block.split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        supply = re.search(r"\+\s+USE\s+(POWER|GROUND)", entry)
        pins.setdefault(name.group(1).replace("\\", ""), []).append({
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "supply": bool(supply),
        })
    bands = []
    blockages = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if blockages:
        for entry in blockages.group(1).split(";"):
            found = re.search(r"LAYER\s+M7.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
            if found:
                x0, y0, x1, y1 = (int(v) / units for v in found.groups())
                bands.append((x0, x1))
    return die, pins, sorted(bands)


def edge_of(point, die):
    x, y = point
    gaps = [(abs(x - die[0]), "west"), (abs(x - die[2]), "east"), (abs(y - die[1]), "south"), (abs(y - die[3]), "north")]
    return min(gaps)[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file")
    args = parser.parse_args()
    lef = read_lef(args.lef)
    die, def_pins, bands = read_def(args.def_file)
    failures = 0

    def check(ok, what, detail=""):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'}  {what}{': ' + detail if detail else ''}")
        failures += not ok

    width, height = die[2] - die[0], die[3] - die[1]
    check(abs(lef["size"][0] - width) < 1e-3 and abs(lef["size"][1] - height) < 1e-3, "die size",
          f"LEF {lef['size'][0]:.3f} x {lef['size'][1]:.3f} um, DEF {width:.3f} x {height:.3f} um")
    check(lef["origin"] == (0.0, 0.0) and die[0] == 0 and die[1] == 0, "origin at the lower left corner")

    missing, wrong_layer, off_edge = [], [], []
    signal_pins = {name: shapes for name, shapes in def_pins.items() if not any(p["supply"] for p in shapes)}
    tolerance = 0.001
    for name, placements in signal_pins.items():
        shapes = lef["pins"].get(name)
        if not shapes:
            missing.append(name)
            continue
        for placement in placements:
            if placement["layer"] not in {s[0] for s in shapes}:
                wrong_layer.append(f"{name} ({placement['layer']} in the DEF, {sorted({s[0] for s in shapes})} in the LEF)")
            edge = edge_of(placement["place"], die)
            touching = [s for s in shapes if s[0] == placement["layer"] and (
                (edge == "west" and abs(s[1] - die[0]) < tolerance) or
                (edge == "east" and abs(s[3] - die[2]) < tolerance) or
                (edge == "south" and abs(s[2] - die[1]) < tolerance) or
                (edge == "north" and abs(s[4] - die[3]) < tolerance))]
            if not touching:
                off_edge.append(f"{name} ({edge})")
    check(not missing, "every signal pin of the layout is in the abstract",
          f"{len(signal_pins)} pins" + (f", missing: {', '.join(missing[:5])}" if missing else ""))
    check(not wrong_layer, "each pin on its layer as in the layout", ", ".join(wrong_layer[:5]))
    check(not off_edge, "each pin has a shape on its die edge", ", ".join(off_edge[:5]))
    extra = sorted(set(lef["pins"]) - set(def_pins))
    check(not extra, "no pin of the abstract is missing from the layout", ", ".join(extra[:5]))

    check(len(bands) > 0, "the layout reserves M7 bands", f"{len(bands)} bands")
    intruding = []
    for kind, shapes in (("obstruction", lef["obs"]),
                         ("pin", [s for shapes in lef["pins"].values() for s in shapes])):
        for layer, x0, y0, x1, y1 in shapes:
            if layer != "M7":
                continue
            for left, right in bands:
                if x1 > left + tolerance and x0 < right - tolerance:
                    intruding.append(f"{kind} {x0:.3f}-{x1:.3f} in band {left:.3f}-{right:.3f}")
    m7_obs = sum(1 for s in lef["obs"] if s[0] == "M7")
    check(not intruding, "no M7 shape of the abstract in a reserved band",
          f"{m7_obs} M7 obstruction shapes" + (f"; {'; '.join(intruding[:3])}" if intruding else ""))

    print(f"{'FAILED' if failures else 'PASSED'}: {failures} check(s) failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
