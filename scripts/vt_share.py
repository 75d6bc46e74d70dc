#!/usr/bin/env python3
"""Count the kit cells of a layout or netlist by threshold voltage and check the SLVT share."""

import argparse
import collections
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
# fillers, decaps and taps hold no logic and are left out of the count
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
COUNTED = "every kit standard cell but fillers, decaps and taps, spare and tie cells included"


def flavour(master):
    """SLVT, LVT or RVT for a cell of the count, None for a physical cell or one from outside the kit."""
    match = CELL.match(master)
    if match is None or PHYSICAL.match(master):
        return None
    return FLAVOURS[match.group(1)]


def def_masters(path):
    in_components = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                return
            elif in_components and words[0] == "-" and len(words) >= 3:
                yield words[2]


def verilog_masters(path):
    instance = re.compile(r"^\s*(\w+)\s+\S+\s*\(")
    with open(path) as source:
        for line in source:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF or Verilog netlist")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share allowed, in percent")
    args = parser.parse_args()

    masters = def_masters(args.design) if args.design.endswith(".def") else verilog_masters(args.design)
    counts = collections.Counter()
    for master in masters:
        kind = flavour(master)
        if kind:
            counts[kind] += 1

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"{args.design}: no kit logic cells found")
    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for name in FLAVOURS.values():
        print(f"{name:<8} {counts[name]:>8} {100 * counts[name] / total:>6.1f}%")
    print(f"{'total':<8} {total:>8}")
    print(f"counted: {COUNTED}")

    share = 100 * counts["SLVT"] / total
    if share > args.limit:
        print(f"VT SHARE FAIL: SLVT {share:.1f}% of {total} cells, above {args.limit:g}%")
        sys.exit(1)
    print(f"VT SHARE PASS: SLVT {share:.1f}% of {total} cells, at most {args.limit:g}%")


if __name__ == "__main__":
    main()
