#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import math
import re
import subprocess
import sys
from collections import Counter, defaultdict

from vt_share import COUNTED, flavour

ORIENT_FLIPS_X = {"N": False, "FN": True, "S": True, "FS": False}
CLOCK_PINS = {"CLK"}

# values that span lines (spare_mix) come out with their backslashes and newlines escaped
SETTINGS_DUMP = r"""
foreach name [lsort [info globals]] {
    if {![array exists ::$name]} { puts "$name\t[string map [list "\\" "\\\\" "\n" "\\n"] [set ::$name]]" }
}
"""


def read_settings(path):
    """The flow settings; flow/settings.tcl reads the level's own file (LEVEL_SETTINGS) over its values."""
    script = f"source {path}\n{SETTINGS_DUMP}"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = re.sub(r"\\(.)", lambda m: "\n" if m.group(1) == "n" else m.group(1), value)
    return settings


def read_lef(paths, directions=None):
    """Sizes, signal pin shapes and classes of the LEF macros; pin directions of signal and clock
    pins go into the directions dictionary if one is given."""
    sizes = {}
    pins = defaultdict(list)
    classes = {}
    if directions is None:
        directions = {}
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
            elif pin and words[0] == "DIRECTION":
                directions.setdefault(macro, {})[pin] = words[1]
            elif pin and words[0] == "USE":
                use = words[1]
                if use in ("POWER", "GROUND"):
                    directions.get(macro, {}).pop(pin, None)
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
            "status": place.group(1) if place else "UNPLACED",
            "halo": tuple(abs(int(v)) for v in halo.groups()) if halo else None,
        }

    design["regions"] = {}
    for match in re.finditer(r"\n\s*- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)", section("REGIONS")):
        corners = [int(v) for v in re.findall(r"-?\d+", match.group(2))]
        design["regions"][match.group(1)] = [tuple(corners[i:i + 4]) for i in range(0, len(corners), 4)]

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
    directions = {}
    sizes, lef_pins, classes = read_lef(kit_lefs(settings), directions)
    design = read_def(args.def_file)
    units = design["units"]
    result = Checker()

    die = design["die"]
    rows = design["rows"]
    core = core_box(design, settings)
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

    # threshold mix, counted as by the threshold check of the finished layout
    flavours = Counter(flavour(c["master"]) for c in design["components"].values())
    counted = sum(n for kind, n in flavours.items() if kind)
    slvt = flavours["SLVT"] / counted if counted else 1.0
    limit = float(settings["slvt_share_max"])
    result.check(counted and slvt <= limit, "SLVT share",
                 f"{100 * slvt:.1f}% of {counted} cells (at most {100 * limit:.0f}%)")
    print(f"      counted: {COUNTED}")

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
    wiring = Wiring(design)
    chained = check_chains(result, design, settings, args.chains, wiring)

    # spare cells
    check_spares(result, design, settings, sizes, directions, classes, wiring, chained)

    print(f"{'FAILED' if result.failures else 'PASSED'}: {result.failures} check(s) failed")
    return 1 if result.failures else 0


def macros_masters(macros):
    return sorted({c["master"] for c in macros.values()})


class Wiring:
    """Drivers and loads of every net, by instance and pin."""

    def __init__(self, design):
        self.design = design
        self.loads = defaultdict(list)
        self.drivers = {}
        self.net_of = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                master = design["components"].get(inst, {}).get("master", "")
                if inst == "PIN":
                    continue
                if is_output(master, pin):
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def source_port(self, net, strict=False):
        """The port that a net comes from through buffers, inverters and clock gates, and the
        number of inverters on the way. The chain check steps back through pin A or CLK of any
        driver; strict stops at a driver that is none of these."""
        inversions = 0
        for _ in range(64):
            if net is None:
                return None, inversions
            ports = [pin for i, pin in self.design["nets"][net] if i == "PIN"]
            if ports:
                return ports[0], inversions
            if net not in self.drivers:
                return None, inversions
            source, _ = self.drivers[net]
            master = self.design["components"][source]["master"]
            if strict and not re.match(r"(BUF|HB|INV|CKINV|ICG)", master):
                return None, inversions
            inversions += bool(re.match(r"(CK)?INV", master))
            net = self.net_of.get((source, "CLK" if master.startswith("ICG") else "A"))
        return None, inversions

    def driver_master(self, net):
        driver = self.drivers.get(net)
        return self.design["components"][driver[0]]["master"] if driver else None


def check_chains(result, design, settings, chains_path, wiring):
    """Checks the chains from the scan ports and returns the flops found on them."""
    components = design["components"]
    loads = wiring.loads
    net_of = wiring.net_of

    def clock_port(inst):
        return wiring.source_port(net_of.get((inst, "CLK")))[0]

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
    return seen


def kit_lefs(settings):
    return [settings["tech_lef"], *settings["cell_lefs"].split(), *settings["macro_lefs"].split()]


def core_box(design, settings):
    rows = design["rows"]
    if not rows:
        raise SystemExit("the DEF has no rows")
    height = round(float(settings["row_height"]) * design["units"])
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + height)


def cell_box(component, sizes, units):
    x, y, _ = component["place"]
    width, height = sizes[component["master"]]
    return (x, y, x + round(width * units), y + round(height * units))


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def subtract(boxes, cut):
    pieces = []
    for box in boxes:
        if not overlaps(box, cut):
            pieces.append(box)
            continue
        low, high = max(box[1], cut[1]), min(box[3], cut[3])
        for piece in [(box[0], box[1], box[2], cut[1]), (box[0], cut[3], box[2], box[3]),
                      (box[0], low, cut[0], high), (cut[2], low, box[2], high)]:
            if piece[0] < piece[2] and piece[1] < piece[3]:
                pieces.append(piece)
    return pieces


def unit_regions(design, settings, sizes, classes):
    """The unit regions of the floorplan as (name, boxes) in DEF units, which tile the core.

    The layout keeps the register and sum strips as fences; the lane, tracker and input regions
    only seed the placement and are rebuilt here as the floorplan script drew them. The lane band
    ends at the sum strip, and its west edge follows from the tap memories, which stand a halo off
    the middle of each pair of lane columns. Where regions overlap, the one earlier in the list
    keeps the area, and what none holds is other."""
    units = design["units"]
    core = core_box(design, settings)
    for name in ("registers", "sum"):
        if name not in design["regions"]:
            raise SystemExit(f"the DEF has no {name} region")
    strip = design["regions"]["registers"][0]
    sum_strip = design["regions"]["sum"][0]
    lanes_east, band_east = sum_strip[0], sum_strip[2]

    halo = round(float(settings["macro_halo"]) * units)
    columns = int(settings["lane_columns"])
    memories = {}
    for name, component in design["components"].items():
        found = re.search(r"g_lane\[(\d+)\]\.u_lane\.u_taps\.u_ram$", name)
        if found and classes.get(component["master"]) == "BLOCK" and component["place"]:
            memories[int(found.group(1))] = macro_box(component, sizes[component["master"]], units)
    if not memories:
        raise SystemExit("no tap memory placed, so the lane band cannot be found")
    widths = []
    for lane, box in memories.items():
        column = lane % columns
        after = columns - 2 * (column // 2) - 1
        if after > 0:
            middle = box[2] + halo if column % 2 == 0 else box[0] - halo
            widths.append((lanes_east - middle) / after)
    if not widths:
        raise SystemExit("no tap memory stands at the middle of a pair of lane columns")
    column_width = sum(widths) / len(widths)
    lanes_west = round(lanes_east - columns * column_width)

    lane_rows = -(-len(memories) // columns)
    row_span = (core[3] - core[1]) / lane_rows
    quarter = (core[3] - core[1]) / 4
    raw = [("registers", strip), ("sum", sum_strip)]
    for lane in sorted(memories):
        row, column = divmod(lane, columns)
        left = lanes_west + column * column_width
        top = core[3] - row * row_span
        raw.append((f"lane{lane}", (round(left), round(top - row_span), round(left + column_width), round(top))))
    for stream in range(4):
        top = core[3] - stream * quarter
        raw.append((f"pll{stream}", (band_east, round(top - quarter), core[2], round(top))))
    raw.append(("input", (core[0], core[1], lanes_west, core[3])))

    regions = []
    taken = []
    for name, box in raw:
        boxes = [clip(box, core)]
        for cut in taken:
            boxes = subtract(boxes, cut)
        regions.append((name, boxes))
        taken.append(box)
    rest = [core]
    for cut in taken:
        rest = subtract(rest, cut)
    regions.append(("other", rest))
    return regions


def region_of(regions, point):
    for name, boxes in regions:
        if any(inside(point, box) for box in boxes):
            return name
    return None


def region_title(name):
    for pattern, title in [(r"lane(\d+)$", "lane {}"), (r"pll(\d+)$", "phase tracker {}")]:
        found = re.match(pattern, name)
        if found:
            return title.format(found.group(1))
    return {"input": "input band", "sum": "sum strip", "registers": "register strip"}.get(name, name)


SPARE = re.compile(r"spare_(x\d\dy\d\d)_(\w+)$")
SPARE_FLOPS = ("flop0", "flop1")
SPARE_HIGH = ("nand2", "aoi22")
SPARE_TIES = ("tiehi", "tielo")


def spare_mix(settings):
    words = settings["spare_mix"].split()
    if not words or len(words) % 2:
        raise SystemExit("spare_mix is not a list of cell names and masters")
    return dict(zip(words[0::2], words[1::2]))


def spare_clusters(design, sizes):
    """Spare cells by cluster as {cluster: {"cells": {cell: instance}, "box": outline}}, and the
    names that start like a spare cell without the form of one."""
    clusters = defaultdict(lambda: {"cells": {}})
    strays = []
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        found = SPARE.match(name)
        if found is None:
            strays.append(name)
            continue
        clusters[found.group(1)]["cells"][found.group(2)] = name
    units = design["units"]
    for cluster in clusters.values():
        boxes = [cell_box(design["components"][n], sizes, units) for n in cluster["cells"].values()
                 if design["components"][n]["place"] and design["components"][n]["master"] in sizes]
        cluster["box"] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                          max(b[2] for b in boxes), max(b[3] for b in boxes)) if boxes else None
    return dict(clusters), strays


def farthest(points, targets, step):
    """The point farthest (Manhattan) from its nearest target, as (distance, point, target).
    Points are binned, and for each bin only the targets that can be nearest to one of its points
    are tried."""
    bins = defaultdict(list)
    for point in points:
        bins[(int(point[0] // step), int(point[1] // step))].append(point)
    worst = (-1.0, None, None)
    for (column, row), members in bins.items():
        box = (column * step, row * step, (column + 1) * step, (row + 1) * step)

        def least(target):
            return max(box[0] - target[0], 0, target[0] - box[2]) + max(box[1] - target[1], 0, target[1] - box[3])

        def most(target):
            return max(abs(target[0] - box[0]), abs(target[0] - box[2])) + \
                max(abs(target[1] - box[1]), abs(target[1] - box[3]))

        bound = min(most(t) for t in targets)
        near = [t for t in targets if least(t) <= bound]
        for point in members:
            distance, target = min((abs(point[0] - t[0]) + abs(point[1] - t[1]), t) for t in near)
            if distance > worst[0]:
                worst = (distance, point, target)
    return worst


def listed(items, count=4):
    items = list(items)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def check_spares(result, design, settings, sizes, directions, classes, wiring, chained):
    units = design["units"]
    components = design["components"]
    nets = design["nets"]
    net_of = wiring.net_of
    mix = spare_mix(settings)
    columns, rows = int(settings["spare_columns"]), int(settings["spare_rows"])
    clusters, strays = spare_clusters(design, sizes)

    # count and contents
    grid = {f"x{c:02d}y{r:02d}" for c in range(columns) for r in range(rows)}
    missing, extra = sorted(grid - set(clusters)), sorted(set(clusters) - grid)
    result.check(not missing and not extra and len(clusters) == columns * rows, "spare clusters",
                 f"{len(clusters)} of {columns} x {rows}" + (f", missing {listed(missing)}" if missing else "")
                 + (f", not on the grid {listed(extra)}" if extra else ""))
    wrong = [f"{name} is no spare cell name" for name in strays]
    for cluster, content in sorted(clusters.items()):
        cells = content["cells"]
        for cell, master in mix.items():
            if cell not in cells:
                wrong.append(f"{cluster} has no {cell}")
            elif components[cells[cell]]["master"] != master:
                wrong.append(f"{cluster} {cell} is {components[cells[cell]]['master']}")
        wrong += [f"{cluster} has {cell} beyond the mix" for cell in sorted(set(cells) - set(mix))]
    result.check(not wrong, "every spare cluster holds exactly the spare mix",
                 f"{len(mix)} cells each" + (", " + listed(wrong) if wrong else ""))

    # placement
    spares = sorted(n for content in clusters.values() for n in content["cells"].values())
    loose = [f"{n} {components[n]['status']}" for n in spares if components[n]["status"] != "FIXED"]
    result.check(not loose, "every spare cell FIXED", f"{len(spares) - len(loose)} of {len(spares)}"
                 + (", " + listed(loose) if loose else ""))
    row_height = round(float(settings["row_height"]) * units)
    broken = []
    for cluster, content in sorted(clusters.items()):
        placed = [n for n in content["cells"].values() if components[n]["place"] and components[n]["master"] in sizes]
        by_row = defaultdict(list)
        for name in placed:
            by_row[components[name]["place"][1]].append(cell_box(components[name], sizes, units))
        levels = sorted(by_row)
        starts = {min(b[0] for b in by_row[y]) for y in levels}
        gaps = [y for y in levels for a, b in zip(sorted(by_row[y]), sorted(by_row[y])[1:]) if a[2] != b[0]]
        if len(placed) < len(content["cells"]) or len(levels) != 2 or levels[1] - levels[0] != row_height \
                or len(starts) != 1 or gaps:
            broken.append(cluster)
    result.check(not broken, "spare clusters on two rows from one edge, cells abutting", listed(broken))
    # grid of the spare script, whose outer points stand at the edge distances from the core
    core = core_box(design, settings)
    edge = (float(settings["spare_edge_x"]) * units, float(settings["spare_edge_y"]) * units)
    pitch = ((core[2] - core[0] - 2 * edge[0]) / (columns - 1), (core[3] - core[1] - 2 * edge[1]) / (rows - 1))
    search = float(settings["spare_search"]) * units
    far = []
    for cluster, content in sorted(clusters.items()):
        found = re.match(r"x(\d\d)y(\d\d)$", cluster)
        point = (core[0] + edge[0] + int(found.group(1)) * pitch[0], core[1] + edge[1] + int(found.group(2)) * pitch[1])
        box = content["box"]
        middle = centre(box) if box else None
        if middle is None or abs(middle[0] - point[0]) > search + (box[2] - box[0]) / 2 \
                or abs(middle[1] - point[1]) > search:
            far.append(cluster)
    result.check(not far, "spare clusters at their grid points",
                 f"pitch {pitch[0] / units:.2f} x {pitch[1] / units:.2f} um, within {search / units:.1f} um"
                 + (", off: " + listed(far) if far else ""))

    # connections
    def from_port(net, port):
        source, inversions = wiring.source_port(net, strict=True)
        return source == port and inversions % 2 == 0

    tie_nets = {net for net in nets if (wiring.driver_master(net) or "").startswith(("TIEHI", "TIELO"))}
    inputs, ties, gates, flops, outputs = [], [], [], [], []
    for cluster, content in sorted(clusters.items()):
        cells = content["cells"]
        # a cluster short of a cell has failed the mix already
        if any(cell not in cells for cell in mix):
            continue
        prefix = f"spare_{cluster}"
        low, high = f"{prefix}_low", f"{prefix}_high"
        expected = {low: {(cells["tielo"], "L")}, high: {(cells["tiehi"], "H")}}
        for cell, inst in sorted(cells.items()):
            pins = directions.get(components[inst]["master"], {})
            if cell == "gate":
                wanted = {"ENA": low}
            elif cell in SPARE_FLOPS:
                wanted = {"D": low}
            elif cell in SPARE_TIES:
                wanted = {}
            else:
                wanted = {pin: high if cell in SPARE_HIGH else low for pin, way in pins.items() if way == "INPUT"}
                outputs += [f"{inst}/{pin}" for pin, way in pins.items()
                            if way == "OUTPUT" and net_of.get((inst, pin)) is not None]
            for pin, net in wanted.items():
                expected[net].add((inst, pin))
                if net_of.get((inst, pin)) != net:
                    inputs.append(f"{inst}/{pin} on {net_of.get((inst, pin))}")
        for net, members in expected.items():
            if set(nets.get(net, [])) != members or len(nets.get(net, [])) != len(members):
                ties.append(net)

        gate = cells["gate"]
        clock = net_of.get((gate, "CLK"))
        if clock is None or clock in tie_nets or not from_port(clock, "clk"):
            gates.append(f"{gate}/CLK on {clock}")
        if not from_port(net_of.get((gate, "SE")), "scan_en"):
            gates.append(f"{gate}/SE on {net_of.get((gate, 'SE'))}")
        if net_of.get((gate, "GCLK")) is not None:
            gates.append(f"{gate}/GCLK on {net_of.get((gate, 'GCLK'))}")
        for cell in SPARE_FLOPS:
            flop = cells[cell]
            clock = net_of.get((flop, "CLK"))
            if clock is None or clock in tie_nets or not from_port(clock, "clk"):
                flops.append(f"{flop}/CLK on {clock}")
            if not from_port(net_of.get((flop, "SE")), "scan_en"):
                flops.append(f"{flop}/SE on {net_of.get((flop, 'SE'))}")
            if flop not in chained or net_of.get((flop, "SI")) is None or net_of.get((flop, "QN")) is None:
                flops.append(f"{flop} off the scan chains")
    result.check(not inputs, "spare inputs on their own cluster's tie nets",
                 "NAND2 and AOI22 high, the rest, clock gate enables and flop data low"
                 + (", " + listed(inputs) if inputs else ""))
    result.check(not ties, "spare tie nets hold their own tie cell and cluster's inputs alone", listed(ties))
    result.check(not gates, "spare clock gates on clk and scan_en, with their outputs open", listed(gates))
    result.check(not flops, "spare flops on clk, on scan_en and on the scan chains", listed(flops))
    result.check(not outputs, "spare logic outputs open", listed(outputs))

    # unit regions
    regions = unit_regions(design, settings, sizes, classes)
    counts = Counter()
    for content in clusters.values():
        if content["box"]:
            counts[region_of(regions, centre(content["box"]))] += 1
    print("      spare clusters by unit region, each in the region of its centre: "
          + ", ".join(f"{region_title(name)} {counts[name]}" for name, _ in regions))
    for name, _ in regions:
        if re.match(r"(lane\d+|pll\d+|registers|input)$", name):
            title = region_title(name)
            where = f"the region of {title}" if re.match(r"(lane|pll)", name) else f"the {title}"
            result.check(counts[name] > 0, f"spare clusters in {where}", str(counts[name]))
    prefix = settings.get("hier_prefix", "") + "u_sched."
    scheduler = [cell_box(c, sizes, units) for n, c in components.items()
                 if n.startswith(prefix) and c["place"] and c["master"] in sizes]
    if scheduler:
        area = (min(b[0] for b in scheduler), min(b[1] for b in scheduler),
                max(b[2] for b in scheduler), max(b[3] for b in scheduler))
        inner = sum(1 for content in clusters.values() if content["box"] and inside(centre(content["box"]), area))
        result.check(inner > 0, "spare clusters in the scheduler's area",
                     f"{inner} in ({area[0] / units:.1f}, {area[1] / units:.1f}) to ({area[2] / units:.1f}, "
                     f"{area[3] / units:.1f}) um, the outline of its {len(scheduler)} cells")
    else:
        result.check(False, "spare clusters in the scheduler's area", f"no placed cell named {prefix}*")

    # reach
    limit = float(settings["spare_reach_max"])
    spare_set = set(spares)
    points = [(*centre(cell_box(c, sizes, units)), n) for n, c in components.items()
              if n not in spare_set and flavour(c["master"]) and c["place"] and c["master"] in sizes]
    targets = [(*centre(content["box"]), cluster) for cluster, content in clusters.items() if content["box"]]
    if points and targets:
        distance, point, target = farthest(points, targets, 5 * units)
        result.check(distance / units <= limit, "spare reach",
                     f"{distance / units:.1f} um from {point[2]} at ({point[0] / units:.1f}, {point[1] / units:.1f}) "
                     f"to cluster {target[2]}, the most over {len(points)} logic cells (at most {limit:.1f} um)")
    else:
        result.check(False, "spare reach", "no logic cells or no clusters")

    # summary
    logic = sum(1 for c in components.values() if flavour(c["master"]))
    area = sum(sizes[components[n]["master"]][0] * sizes[components[n]["master"]][1] for n in spares
               if components[n]["master"] in sizes)
    fast = sum(1 for n in spares if flavour(components[n]["master"]) == "SLVT")
    print(f"      spares: {len(clusters)} clusters, {len(spares)} cells, {area:.1f} um2, "
          f"{100 * len(spares) / max(logic, 1):.2f}% of {logic} logic cells, "
          f"{fast} SLVT ({100 * fast / max(len(spares), 1):.1f}% of the spares)")


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}


def is_output(master, pin):
    base = pin.split("[")[0]
    return base in OUTPUT_PINS


if __name__ == "__main__":
    sys.exit(main())
