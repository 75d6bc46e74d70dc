#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import math
import re
import subprocess
import sys
from collections import defaultdict

ORIENT_FLIPS_X = {"N": False, "FN": True, "S": True, "FS": False}
CLOCK_PINS = {"CLK"}


def read_settings(path):
    script = f'source {path}\nforeach name [lsort [info globals]] {{ if {{![array exists ::$name]}} {{ puts "$name\\t[set ::$name]" }} }}\n'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef(paths):
    sizes = {}
    pins = defaultdict(list)
    classes = {}
    for path in paths:
        macro = pin = None
        use = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS" and pin is None:
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "RECT" and use == "SIGNAL":
                pins[macro].append(tuple(float(w) for w in words[1:5]))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins, classes


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())

    design["rows"] = []
    for match in re.finditer(r"\nROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text):
        x, y, _, count, _, step, _ = match.groups()
        design["rows"].append((int(x), int(y), int(count) * int(step)))

    design["tracks"] = {}
    for match in re.finditer(r"\nTRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        start, count, step, layer = match.groups()
        design["tracks"][layer] = (int(start), int(count), int(step))

    def section(name):
        found = re.search(rf"\n{name} \d+ ;(.*?)\nEND {name}", text, re.S)
        return found.group(1) if found else ""

    design["components"] = {}
    for match in re.finditer(r"\n\s*- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", rest)
        design["components"][plain(name)] = {
            "master": master,
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
            "halo": tuple(abs(int(v)) for v in halo.groups()) if halo else None,
        }

    design["pins"] = {}
    for match in re.finditer(r"\n\s*- (\S+) \+ NET (\S+)(.*?);", section("PINS"), re.S):
        name, _, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        design["pins"][plain(name)] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(2)), int(place.group(3))) if place else None,
        }

    design["blockages"] = []
    for match in re.finditer(r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("BLOCKAGES")):
        design["blockages"].append((match.group(1), *(int(v) for v in match.groups()[1:])))

    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", section("SPECIALNETS")))
    design["special_m7"] = []
    for match in re.finditer(r"(?:ROUTED|NEW) M7 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                             section("SPECIALNETS")):
        width, x1, _, x2, _ = match.groups()
        x2 = x1 if x2 == "*" else x2
        design["special_m7"].append((min(int(x1), int(x2)) - int(width) // 2, max(int(x1), int(x2)) + int(width) // 2))

    design["nets"] = {}
    design["routed_layers"] = set()
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", section("NETS"), re.S):
        name, rest = match.groups()
        connections = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])]
        design["nets"][plain(name)] = connections
        design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", rest))
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {what}{': ' + detail if detail else ''}")
        if not ok:
            self.failures += 1


def layer_index(layer):
    found = re.fullmatch(r"M(\d+)", layer or "")
    return int(found.group(1)) if found else None


def macro_box(component, size, units):
    x, y, orient = component["place"]
    width, height = size
    if orient not in ORIENT_FLIPS_X:
        raise SystemExit(f"unexpected macro orientation {orient}")
    return (x, y, x + round(width * units), y + round(height * units))


def pin_side(component, size, pin_rects):
    """East or west: the edge of the macro that holds its signal pins."""
    width = size[0]
    centre = sum((r[0] + r[2]) / 2 for r in pin_rects) / len(pin_rects)
    if ORIENT_FLIPS_X[component["place"][2]]:
        centre = width - centre
    return "west" if centre < width / 2 else "east"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the floorplan utilization")
    parser.add_argument("--chains", required=True, help="scan chain record of the stitching step")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [settings["tech_lef"], *settings["cell_lefs"].split(), *settings["macro_lefs"].split()]
    sizes, lef_pins, classes = read_lef(lefs)
    design = read_def(args.def_file)
    units = design["units"]
    result = Checker()

    die = design["die"]
    rows = design["rows"]
    if not rows:
        raise SystemExit("the DEF has no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + round(float(settings["row_height"]) * units))
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units
    core_area = core_width * core_height
    macros = {n: c for n, c in design["components"].items() if classes.get(c["master"]) == "BLOCK"}

    # outline: the fixed die and core of the flow settings
    margin = float(settings["core_margin"])
    want_core = (float(settings["core_width"]), float(settings["core_height"]))
    want_die = (want_core[0] + 2 * margin, want_core[1] + 2 * margin)
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    result.check(all(abs(a - b) < 0.5 / units for a, b in zip(die_size, want_die)) and die[:2] == (0, 0),
                 "die outline", f"{die_size[0]:.3f} x {die_size[1]:.3f} um = {die_size[0] * die_size[1]:.1f} um2 "
                 f"(fixed {want_die[0]:.3f} x {want_die[1]:.3f} um)")
    want_origin = round(margin * units)
    result.check(abs(core_width - want_core[0]) < 0.5 / units and abs(core_height - want_core[1]) < 0.5 / units
                 and core[:2] == (want_origin, want_origin), "core outline",
                 f"{core_width:.3f} x {core_height:.3f} um at ({core[0] / units:.3f}, {core[1] / units:.3f}) "
                 f"(fixed {want_core[0]:.3f} x {want_core[1]:.3f} um at {margin:.3f})")

    # utilization against the synthesized netlist
    synth_area = 0.0
    cell_pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|" + "|".join(map(re.escape, macros_masters(macros))) + r")\s")
    for line in open(args.netlist):
        found = cell_pattern.match(line)
        if found:
            width, height = sizes[found.group(1)]
            synth_area += width * height
    utilization = synth_area / core_area
    target = float(settings["core_utilization"])
    result.check(utilization <= target + 0.01, "synthesized netlist fits the outline",
                 f"{100 * utilization:.1f}% of {core_area:.0f} um2 (at most {100 * target + 1:.0f}%)")
    placed_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values()
                      if c["master"] in sizes and not c["master"].startswith("FILLER"))
    print(f"      utilization {100 * placed_area / core_area:.1f}% (cells, taps and macros, no fillers)")

    # threshold mix
    flavours = [re.search(r"_ASAP7_75t_(L|SL)$", c["master"]) for c in design["components"].values()
                if not c["master"].startswith(("TAPCELL", "FILLER"))]
    flavours = [f.group(1) for f in flavours if f]
    slvt = flavours.count("SL") / len(flavours) if flavours else 1.0
    limit = float(settings["slvt_share_max"])
    result.check(slvt <= limit, "SLVT share", f"{100 * slvt:.1f}% of {len(flavours)} cells (at most {100 * limit:.0f}%)")

    # macros
    halo_needed = round(float(settings["macro_halo"]) * units)
    boxes = {}
    for name, component in sorted(macros.items()):
        if component["place"] is None:
            result.check(False, f"macro {name}", "not placed")
            continue
        box = macro_box(component, sizes[component["master"]], units)
        boxes[name] = box
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        halo = component["halo"]
        result.check(inside and halo is not None and min(halo) >= halo_needed, f"macro {name} inside the core with its halo",
                     f"halo {halo}")
    names = sorted(boxes)
    clash = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    result.check(not clash, "macros do not overlap", ", ".join(f"{a}/{b}" for a, b in clash))

    keepouts = [(b[0] - halo_needed, b[1] - halo_needed, b[2] + halo_needed, b[3] + halo_needed) for b in boxes.values()]
    row_height = round(float(settings["row_height"]) * units)
    bad_rows = [r for r in rows if any(overlaps((r[0], r[1], r[0] + r[2], r[1] + row_height), k) for k in keepouts)]
    result.check(not bad_rows, "no row inside a macro keep-out", f"{len(bad_rows)} rows")
    short = [r for r in rows if r[2] < float(settings["min_row_width"]) * units]
    result.check(not short, f"no row piece under {settings['min_row_width']} um", f"{len(short)} pieces")
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component["place"] is None or component["master"] not in sizes:
            continue
        x, y, _ = component["place"]
        width, height = sizes[component["master"]]
        cell = (x, y, x + round(width * units), y + round(height * units))
        if any(overlaps(cell, k) for k in keepouts):
            intruders.append(name)
    result.check(not intruders, "no cell inside a macro keep-out", ", ".join(intruders[:5]))

    # macro orientation: pins face the logic they serve
    def centroid(unit):
        prefix = settings.get("hier_prefix", "") + unit
        points = [c["place"][:2] for n, c in design["components"].items()
                  if n.startswith(prefix) and n not in macros and c["place"] is not None]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    lanes = {}
    for name in names:
        component = macros[name]
        side = pin_side(component, sizes[component["master"]], lef_pins[component["master"]])
        stream = re.search(r"g_stream\[(\d+)\]\.u_samples\.u_ram$", name)
        lane = re.search(r"g_lane\[(\d+)\]\.u_lane\.u_taps\.u_ram$", name)
        if stream:
            result.check(side == "east", f"sample memory {stream.group(1)} pins face east", side)
        elif lane:
            lanes[int(lane.group(1))] = name
            logic = centroid(f"g_lane[{lane.group(1)}].")
            box = boxes[name]
            if logic is None:
                result.check(False, f"tap memory {lane.group(1)} pins face its lane", "no lane cells found")
                continue
            toward = "east" if logic[0] > (box[0] + box[2]) / 2 else "west"
            result.check(side == toward, f"tap memory {lane.group(1)} pins face its lane",
                         f"pins {side}, lane logic to the {toward}")
        else:
            result.check(False, f"macro {name}", "neither a sample nor a tap memory")
    for pair in range(len(lanes) // 2):
        even, odd = lanes.get(2 * pair), lanes.get(2 * pair + 1)
        if even is None or odd is None:
            result.check(False, f"lanes {2 * pair} and {2 * pair + 1}", "memory missing")
            continue
        centre = lambda n: ((boxes[n][0] + boxes[n][2]) / 2, (boxes[n][1] + boxes[n][3]) / 2)
        distance = math.dist(centre(even), centre(odd))
        nearest = min(math.dist(centre(even), centre(lanes[k])) for k in lanes if lanes[k] != even)
        result.check(distance <= nearest + 1, f"lanes {2 * pair} and {2 * pair + 1} are neighbours",
                     f"{distance / units:.1f} um apart")
    sum_tree = centroid("u_sum.")
    lane_logic = [centroid(f"g_lane[{lane}].") for lane in lanes]
    if sum_tree is None or None in lane_logic:
        result.check(False, "sum tree east of the lane array", "no sum tree or lane cells found")
    else:
        east_edge = max(point[0] for point in lane_logic)
        result.check(sum_tree[0] > east_edge, "sum tree east of the lane array",
                     f"sum tree at x {sum_tree[0] / units:.1f} um, lanes end at {east_edge / units:.1f} um")
    trackers = [centroid(f"g_pll[{i}].") for i in range(4)]
    if all(trackers):
        result.check(all(trackers[i][1] > trackers[i + 1][1] for i in range(3)), "phase trackers north to south")

    # pins
    middle = (die[0] + die[2]) / 2
    rules = [
        (r"smp_", "west"), (r"sym_", "east"), (r"s_axi_", "south"), (r"scan_", "south"),
        (r"(clk|aclk|rst_n|aresetn)$", "south"),
    ]
    for pattern, edge in rules:
        members = {n: p for n, p in design["pins"].items() if re.match(pattern, n)}
        wrong = []
        for name, pin in members.items():
            if pin["place"] is None:
                wrong.append(name + " (unplaced)")
                continue
            x, y = pin["place"]
            side = {die[0]: "west", die[2]: "east"}.get(x) or {die[1]: "south", die[3]: "north"}.get(y)
            if side is None:
                side = min((abs(x - die[0]), "west"), (abs(x - die[2]), "east"),
                           (abs(y - die[1]), "south"), (abs(y - die[3]), "north"))[1]
            if side != edge:
                wrong.append(f"{name} ({side})")
        result.check(members and not wrong, f"pins /{pattern}/ on the {edge} edge",
                     f"{len(members)} pins" + (", wrong: " + ", ".join(wrong[:6]) if wrong else ""))
    spread = max(abs(design["pins"][n]["place"][0] - middle) for n in ("clk", "aclk", "rst_n", "aresetn")
                 if design["pins"].get(n, {}).get("place"))
    result.check(spread <= 0.05 * (die[2] - die[0]), "clocks and resets near the middle of the south edge",
                 f"within {spread / units:.1f} um of the middle")

    # routing layers
    top = layer_index(settings["signal_layers"].split("-")[-1])
    result.check(top == 7, "signal layers end at M7", settings["signal_layers"])
    pin_layers = {p["layer"] for p in design["pins"].values() if p["layer"]}
    high = {l for l in pin_layers | design["special_layers"] | design["routed_layers"]
            if layer_index(l) is not None and layer_index(l) > 7}
    result.check(not high, "nothing on M8 or M9", ", ".join(sorted(high)))

    # M7 bands
    start, count, step = design["tracks"]["M7"]
    bands = sorted((b[1], b[3]) for b in design["blockages"] if b[0] == "M7" and b[2] <= die[1] and b[4] >= die[3])
    covered = sum(1 for t in range(count) if any(left <= start + t * step <= right for left, right in bands))
    share = float(settings["m7_reserved_share"])
    result.check(covered >= share * count - 1e-9, "M7 tracks reserved",
                 f"{covered} of {count} in {len(bands)} bands ({100 * covered / count:.1f}%)")
    widths = {right - left for left, right in bands}
    gaps = {bands[i + 1][0] - bands[i][0] for i in range(len(bands) - 1)}
    result.check(len(bands) > 1 and max(widths) - min(widths) <= step and max(gaps) - min(gaps) <= step,
                 "M7 bands evenly spaced", f"widths {sorted(widths)}, pitches {sorted(gaps)}")
    straps = [s for s in design["special_m7"] if any(s[0] < right and left < s[1] for left, right in bands)]
    result.check(not straps, "no M7 strap in a reserved band", f"{len(straps)} strap pieces")

    # scan chains
    check_chains(result, design, settings, args.chains)

    print(f"{'FAILED' if result.failures else 'PASSED'}: {result.failures} check(s) failed")
    return 1 if result.failures else 0


def macros_masters(macros):
    return sorted({c["master"] for c in macros.values()})


def check_chains(result, design, settings, chains_path):
    components = design["components"]
    loads = defaultdict(list)
    drivers = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            master = components.get(inst, {}).get("master", "")
            if inst == "PIN":
                continue
            if is_output(master, pin):
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def clock_port(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for i, pin in design["nets"][net] if i == "PIN"]
            if ports:
                return ports[0]
            if net not in drivers:
                return None
            source, _ = drivers[net]
            master = components[source]["master"]
            net = net_of.get((source, "CLK" if master.startswith("ICG") else "A"))
        return None

    def follow(net):
        """From a net, through buffers and inverters, to the next scan input or the chain's output gate."""
        found = []
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            net, inversions = frontier.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for inst, pin in loads[net]:
                if pin == "SI" or (inst.startswith("scan_out_gate_") and pin == "A"):
                    found.append((inst, inversions))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", components[inst]["master"]):
                    step = components[inst]["master"].startswith("INV")
                    frontier.append((net_of.get((inst, "Y")), inversions + step))
        if len(found) != 1:
            return None, 0
        return found[0]

    recorded = defaultdict(list)
    with open(chains_path) as record:
        next(record)
        for line in record:
            chain, position, clock, inst, inverts = line.rstrip("\n").split("\t")
            recorded[int(chain)].append((inst, clock, int(inverts)))

    expected = int(settings["scan_chains"])
    seen = set()
    stages = re.compile(r"_sync\.")
    for chain in range(expected):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        parity = 0
        broken = None
        while net is not None:
            inst, inversions = follow(net)
            parity += inversions
            if inst is None:
                broken = f"lost after {len(order)} flops"
                break
            if inst.startswith("scan_out_gate_"):
                # the gate drives the port, or after the clock tree a buffer ahead of it
                output = net_of.get((inst, "Y"))
                for _ in range(4):
                    buffers = [i for i, p in loads.get(output, []) if p == "A" and
                               re.match(r"BUF", components[i]["master"])]
                    if len(buffers) != 1 or len(loads.get(output, [])) != 1:
                        break
                    output = net_of.get((buffers[0], "Y"))
                reaches = any(i == "PIN" and p == f"scan_out[{chain}]" for i, p in design["nets"].get(output, []))
                if not reaches:
                    broken = f"ends at {inst}, not at scan_out[{chain}]"
                break
            order.append(inst)
            parity += 1
            net = net_of.get((inst, "QN"))
        clocks = {clock_port(inst) for inst in order}
        want = "aclk" if chain == expected - 1 else "clk"
        ok = broken is None and order and clocks == {want} and not stages.search(order[-1])
        result.check(ok, f"scan chain {chain}",
                     f"{len(order)} flops on {', '.join(sorted(map(str, clocks)))}" + (f", {broken}" if broken else "")
                     + (", ends on a synchronizer stage" if order and stages.search(order[-1]) else ""))
        record = recorded.get(chain, [])
        result.check([r[0] for r in record] == order and sum(r[2] for r in record) % 2 == parity % 2,
                     f"scan chain {chain} matches its record", f"{len(record)} recorded, inverts {parity % 2}")
        seen.update(order)

    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDF")}
    plain_flops = {n for n, c in components.items() if re.match(r"(DFF|DHL|DLL)", c["master"])}
    result.check(scan_flops == seen, "every scan flop on one chain", f"{len(seen)} of {len(scan_flops)}")
    allowed = {n for n in plain_flops if re.search(r"_sync\.released\[[01]\]", n)}
    result.check(plain_flops == allowed and len(allowed) == 4, "only the first two synchronizer stages are plain",
                 ", ".join(sorted(plain_flops - allowed)[:5]))


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}


def is_output(master, pin):
    base = pin.split("[")[0]
    return base in OUTPUT_PINS


if __name__ == "__main__":
    sys.exit(main())
