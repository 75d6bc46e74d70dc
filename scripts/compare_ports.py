#!/usr/bin/env python3
"""Compare the port slacks of the block with those of its Liberty model, corner by corner.

Reads the outputs of compare_views.tcl (lines 'compare SIDE CORNER' and 'port NAME DIR setup S
hold H'), prints a table per corner and fails where a slack differs by more than the tolerance,
where a port is timed on one side only, or where a corner lacks either side.
"""

import argparse
import re
import sys


def read(path):
    side = corner = None
    ports = {}
    for line in open(path):
        head = re.match(r"compare (\S+) (\S+)$", line.strip())
        if head:
            side, corner = head.groups()
            continue
        found = re.match(r"port (\S+)\s+(\S+)\s+setup\s+(\S+) hold\s+(\S+)$", line.strip())
        if found:
            name, direction, setup, hold = found.groups()
            ports[name] = (direction, setup, hold)
    if side is None:
        sys.exit(f"{path}: no 'compare' line")
    return side, corner, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
    args = parser.parse_args()
    sides = {}
    for path in args.reports:
        side, corner, ports = read(path)
        sides[(corner, side)] = ports
    failures = 0
    for corner in sorted({c for c, _ in sides}):
        block, model = sides.get((corner, "block")), sides.get((corner, "model"))
        if block is None or model is None:
            print(f"FAIL  {corner}: the block or the model side is missing")
            failures += 1
            continue
        print(f"{corner}: port, direction, setup block/model, hold block/model (ps)")
        for name, (direction, *block_slacks) in block.items():
            if name not in model:
                print(f"FAIL  {name}: not in the model's report")
                failures += 1
                continue
            model_slacks = model[name][1:]
            worst = 0.0
            bad = False
            for ours, theirs in zip(block_slacks, model_slacks):
                if (ours == "none") != (theirs == "none"):
                    bad = True
                elif ours != "none":
                    worst = max(worst, abs(float(ours) - float(theirs)))
            bad = bad or worst > args.tolerance
            failures += bad
            print(f"{'FAIL' if bad else 'PASS'}  {name:16s} {direction:6s} setup {block_slacks[0]:>8s} / {model_slacks[0]:>8s}"
                  f"  hold {block_slacks[1]:>8s} / {model_slacks[1]:>8s}  (differ by {worst:.1f})")
    print(f"{'FAILED' if failures else 'PASSED'}: {failures} port(s) or corner(s) out of {args.tolerance} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
