#!/usr/bin/env python3
"""Compare the setup slacks of two placements endpoint by endpoint.

Reads two endpoint reports of scripts/placement_slacks.tcl (report_checks -format end), strips each
level's instance name prefix, and prints for each unit and kind of endpoint the worst slack, the
endpoints under a few bounds, and the endpoints of both placements that moved most.
"""

import argparse
import re
from collections import defaultdict

LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")


def read(path, prefix, group_wanted):
    slacks = {}
    group = None
    for line in open(path):
        found = re.match(r"max_delay/setup group (\S+)", line)
        if found:
            group = found.group(1)
            continue
        found = LINE.match(line)
        if found and group == group_wanted:
            name = found.group(1)
            if prefix and name.startswith(prefix):
                name = name[len(prefix):]
            slacks[name] = float(found.group(5))
    return slacks


def kind(name):
    """unit and register of an endpoint: lane k's m_qi[14] becomes lane.m_qi"""
    unit = re.match(r"(g_lane|g_pll|g_stream)\[\d+\]\.|u_\w+\.", name)
    head = re.sub(r"\[\d+\]", "", unit.group(0)) if unit else "other."
    rest = name[unit.end():] if unit else name
    register = re.sub(r"(\[\d+\])+|\$.*", "", rest.split("/")[0])
    return head + register


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="endpoint report of the first placement")
    parser.add_argument("second", help="endpoint report of the second placement")
    parser.add_argument("--prefix", nargs=2, default=["", ""], help="instance name prefixes of the two")
    parser.add_argument("--names", nargs=2, default=["first", "second"])
    parser.add_argument("--group", default="clk")
    parser.add_argument("--bound", type=float, default=40.0)
    args = parser.parse_args()
    a = read(args.first, args.prefix[0], args.group)
    b = read(args.second, args.prefix[1], args.group)
    if not a or not b:
        raise SystemExit(f"no endpoints of group {args.group} read")
    na, nb = args.names
    print(f"{args.group}: {len(a)} endpoints in {na}, {len(b)} in {nb}, {len(set(a) & set(b))} in both")
    print(f"worst slack: {na} {min(a.values()):+.1f} ps, {nb} {min(b.values()):+.1f} ps")
    for bound in (20, 30, 40, 60):
        print(f"endpoints under {bound} ps: {na} {sum(v < bound for v in a.values())}, "
              f"{nb} {sum(v < bound for v in b.values())}")
    kinds = defaultdict(lambda: [[], []])
    for name, slack in a.items():
        kinds[kind(name)][0].append(slack)
    for name, slack in b.items():
        kinds[kind(name)][1].append(slack)
    print(f"\nby register, where either has an endpoint under {args.bound:.0f} ps "
          f"(worst slack, endpoints under the bound)")
    print(f"{'register':40s} {na:>16s} {nb:>16s}")
    rows = []
    for register, (sa, sb) in kinds.items():
        worst = min(sa + sb)
        if worst >= args.bound:
            continue
        rows.append((worst, register, sa, sb))
    for worst, register, sa, sb in sorted(rows):
        cell = lambda s: f"{min(s):+7.1f} {sum(v < args.bound for v in s):6d}" if s else f"{'-':>7s} {'-':>6s}"
        print(f"{register:40s} {cell(sa):>16s} {cell(sb):>16s}")
    common = sorted(set(a) & set(b), key=lambda n: b[n] - a[n])
    print(f"\nendpoints of both with the largest loss from {na} to {nb} (among those under {args.bound:.0f} ps in {nb})")
    shown = 0
    for name in common:
        if b[name] >= args.bound:
            continue
        print(f"  {name:60s} {a[name]:+7.1f} {b[name]:+7.1f} {b[name] - a[name]:+7.1f}")
        shown += 1
        if shown == 10:
            break


if __name__ == "__main__":
    main()
