#!/usr/bin/env python3
"""Connection changes of a metal-only ECO on a routed DEF, and the splice of the new wiring.

prepare: applies a patch table to the DEF, takes from each net the wire stubs that led to the
pins that left it, and writes the patched DEF with the new connections unrouted, with the list of
nets that the router must complete.
splice: takes the wiring of those nets from the router's DEF into the patched DEF, after checking
that every wire they had before is still there and that the new wires lie on the allowed layers.
"""

import argparse
import copy
import re
import sys
from collections import defaultdict


# lef

def read_tech_lef(path):
    """Routing layer widths and the shapes of each via, in microns."""
    widths = {}
    vias = {}
    layer = via = via_layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and via is None and layer not in widths:
            widths[layer] = float(words[1])
        elif words[0] == "END" and len(words) > 1 and words[1] == layer and via is None:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via and words[0] == "LAYER":
            via_layer = words[1]
        elif via and words[0] == "RECT":
            vias[via].append((via_layer, tuple(float(w) for w in words[1:5])))
        elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
            via = via_layer = None
    return widths, vias


def read_cell_lefs(paths):
    """Cell sizes and the metal shapes of every signal pin, in microns."""
    sizes = {}
    pins = defaultdict(lambda: defaultdict(list))
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE" and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[macro][pin].append((layer, tuple(float(w) for w in words[1:5])))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = layer = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


# def

SECTION = r"\n{name} (\d+) ;\n(.*?)\nEND {name}\n"


def section(text, name):
    found = re.search(SECTION.format(name=name), text, re.S)
    if not found:
        sys.exit(f"no {name} section")
    return found


def split_entries(body):
    """The entries of a DEF section, each from its '- ' to its ';', in order."""
    entries = []
    for match in re.finditer(r"^\s*- .*?;\s*$", body, re.S | re.M):
        entries.append(match.group(0).strip("\n"))
    return entries


def entry_name(entry):
    return entry.split()[1]


def transform(box, place, orient, size):
    """A cell-relative box placed at place with orient, in database units."""
    x0, y0, x1, y1 = box
    width, height = size
    if orient == "N":
        corners = [(x0, y0), (x1, y1)]
    elif orient == "FS":
        corners = [(x0, height - y0), (x1, height - y1)]
    elif orient == "FN":
        corners = [(width - x0, y0), (width - x1, y1)]
    elif orient == "S":
        corners = [(width - x0, height - y0), (width - x1, height - y1)]
    else:
        sys.exit(f"orientation {orient} not handled")
    xs = sorted(round(place[0] + c[0] * 1000) for c in corners)
    ys = sorted(round(place[1] + c[1] * 1000) for c in corners)
    return (xs[0], ys[0], xs[1], ys[1])


class Design:
    def __init__(self, text, tech, cells):
        self.text = text
        self.widths, self.vias = tech
        self.sizes, self.pin_shapes = cells
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        if units != 1000:
            sys.exit(f"DEF units {units}, expected 1000")
        self.components = {}
        for entry in split_entries(section(text, "COMPONENTS").group(2)):
            words = entry.split()
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if place:
                self.components[words[1]] = (words[2], (int(place.group(1)), int(place.group(2))), place.group(3))
        self.ports = {}
        for entry in split_entries(section(text, "PINS").group(2)):
            words = entry.split()
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if layer and place:
                if place.group(3) != "N":
                    sys.exit(f"port {words[1]}: orientation {place.group(3)} not handled")
                x, y = int(place.group(1)), int(place.group(2))
                x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
                self.ports[words[1]] = [(layer.group(1), (x + x0, y + y0, x + x1, y + y1))]

    def terminal_shapes(self, terminal):
        """Metal shapes of ('inst', pin) or ('PIN', port), in database units."""
        inst, pin = terminal
        if inst == "PIN":
            return self.ports.get(pin, [])
        master, place, orient = self.components[inst]
        size = self.sizes[master]
        return [(layer, transform(box, place, orient, size)) for layer, box in self.pin_shapes[master][pin]]


# net entries

class Net:
    """One entry of the NETS section: name, terminals, the text between terminals and wiring, and
    the wiring as a list of elements, each one 'NEW' path as written."""

    def __init__(self, entry):
        self.original = entry
        self.modified = False
        head, _, rest = entry.partition("+ ROUTED ")
        if not rest and "+ ROUTED" not in entry:
            head = entry.rstrip().rstrip(";").rstrip()
            rest = ""
        else:
            rest = rest.rstrip().rstrip(";").rstrip()
        words = head.split()
        self.name = words[1]
        self.terminals = [(inst, pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        options = re.sub(r"\( \S+ \S+ \)", "", " ".join(words[2:])).split()
        self.options = " ".join(options)
        self.elements = [element.strip() for element in re.split(r"\s+NEW\s+", rest)] if rest else []

    def text(self):
        if not self.modified:
            return self.original
        head = f"    - {self.name}"
        for inst, pin in self.terminals:
            head += f" ( {inst} {pin} )"
        if self.options:
            head += f" {self.options}"
        if not self.elements:
            return head + " ;"
        lines = [head, "      + ROUTED " + self.elements[0]]
        lines += ["      NEW " + element for element in self.elements[1:]]
        return "\n".join(lines) + " ;"


def element_shapes(element, widths, vias):
    """Metal shapes of one wiring element (layer, box), in database units."""
    tokens = re.findall(r"\([^)]*\)|\S+", element)
    layer = tokens[0]
    shapes = []
    point = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token.startswith("("):
            values = token.strip("()").split()
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            half = round(widths[layer] * 500)
            ext = int(values[2]) if len(values) > 2 else half
            if point is not None:
                x0, x1 = sorted((point[0], x))
                y0, y1 = sorted((point[1], y))
                if y0 == y1:
                    shapes.append((layer, (x0 - ext, y0 - half, x1 + ext, y1 + half)))
                else:
                    shapes.append((layer, (x0 - half, y0 - ext, x1 + half, y1 + ext)))
            point = (x, y)
        elif token == "RECT":
            values = [int(v) for v in tokens[index + 1].strip("()").split()]
            shapes.append((layer, (point[0] + values[0], point[1] + values[1], point[0] + values[2],
                                   point[1] + values[3])))
            index += 1
        elif token in vias:
            metals = []
            for via_layer, box in vias[token]:
                if via_layer.startswith("M"):
                    metals.append(via_layer)
                    shapes.append((via_layer, (point[0] + round(box[0] * 1000), point[1] + round(box[1] * 1000),
                                               point[0] + round(box[2] * 1000), point[1] + round(box[3] * 1000))))
            if layer not in metals:
                sys.exit(f"via {token} does not reach {layer} in '{element}'")
            layer = [m for m in metals if m != layer][0]
        else:
            sys.exit(f"wiring token {token} not handled in '{element}'")
        index += 1
    if point is not None and not shapes:
        sys.exit(f"wiring element without a shape: '{element}'")
    return shapes


def element_layers(element, vias):
    tokens = re.findall(r"\([^)]*\)|\S+", element)
    layers = {tokens[0]}
    for token in tokens:
        if token in vias:
            layers.add(token)
            layers.update(layer for layer, _ in vias[token])
    return layers


def element_length(element):
    points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", element)
    length = 0
    previous = None
    for x, y in points:
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
        if previous is not None:
            length += abs(x - previous[0]) + abs(y - previous[1])
        previous = (x, y)
    return length


def centre(shapes):
    xs = [v for _, box in shapes for v in (box[0], box[2])]
    ys = [v for _, box in shapes for v in (box[1], box[3])]
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def touch(a, b):
    return a[0] == b[0] and a[1][0] <= b[1][2] and b[1][0] <= a[1][2] and a[1][1] <= b[1][3] and b[1][1] <= a[1][3]


def touches(shapes_a, shapes_b):
    return any(touch(a, b) for a in shapes_a for b in shapes_b)


# length in database units of a wire below a held via at which a cut stub may end
CUT_WIRE = 200


def joined(members, neighbours, alive):
    """Whether the members are connected to each other through the alive elements."""
    members = set(members)
    if len(members) < 2:
        return True
    start = next(iter(members))
    seen = {start}
    stack = [start]
    while stack:
        for j in neighbours[stack.pop()] & alive:
            if j not in seen:
                seen.add(j)
                stack.append(j)
    return members <= seen


def prune(net, removed, design, allowed):
    """Takes from the net's wiring every element that served only the removed terminals. From
    those terminals inwards, an element goes if it touches no remaining terminal and the elements
    that it touches stay joined without it, so that taking it leaves the rest connected; the walk
    ends at the first junction or remaining terminal. It also ends below the held masks: an element
    on a held layer stays, and so does the metal that a held via lands on, so that a stub that
    climbs above the ECO's layers is cut below them and its upper part stays unconnected. Returns
    the elements taken and whether a part was left."""
    shapes = [element_shapes(e, design.widths, design.vias) for e in net.elements]
    held = {i for i, e in enumerate(net.elements) if not element_layers(e, design.vias) <= allowed}
    # wires and patches joined on one layer to a held via keep the metal that it lands on
    via = re.compile(r"M\d \( -?\d+ -?\d+ \) VIA\d\d")
    landing = set()
    for h in held:
        for layer in {layer for layer, _ in shapes[h]}:
            stack = [i for i in range(len(shapes)) if i not in held and not via.fullmatch(net.elements[i])
                     and {l for l, _ in shapes[i]} == {layer} and touches(shapes[i], shapes[h])]
            while stack:
                i = stack.pop()
                if i in landing:
                    continue
                landing.add(i)
                stack += [j for j in range(len(shapes)) if j not in held and j not in landing
                          and not via.fullmatch(net.elements[j]) and {l for l, _ in shapes[j]} == {layer}
                          and touches(shapes[i], shapes[j])]
    kept_terminals = [design.terminal_shapes(t) for t in net.terminals]
    alive = set(range(len(net.elements)))
    neighbours = {i: {j for j in alive if j != i and touches(shapes[i], shapes[j])} for i in alive}
    queue = []
    for terminal in removed:
        pin = design.terminal_shapes(terminal)
        if not pin:
            sys.exit(f"{net.name}: no shapes for {terminal}")
        queue += [i for i in alive if touches(shapes[i], pin)]
    original = list(net.elements)
    removed_order = []
    left = False
    while queue:
        i = queue.pop()
        if i not in alive:
            continue
        live = neighbours[i] & alive
        if any(touches(shapes[i], pin) for pin in kept_terminals):
            continue
        if i in held or i in landing:
            left = True
            continue
        if not joined(live, neighbours, alive - {i}):
            continue
        alive.discard(i)
        removed_order.append(i)
        queue += list(live)
    # where the stub was cut below a held via, the cut moves down to the first wire of some length,
    # so that the metal left above the cut keeps its area; a stub without one is cut at the via
    if left:
        order = [i for i in removed_order]
        kept_back = []
        for i in reversed(order):
            if any(touches(shapes[i], design.terminal_shapes(t)) for t in removed):
                break
            kept_back.append(i)
            if not via.fullmatch(net.elements[i]) and element_length(net.elements[i]) >= CUT_WIRE:
                alive.update(kept_back)
                break
    net.elements = [e for i, e in enumerate(net.elements) if i in alive]
    return [e for i, e in enumerate(original) if i not in alive], left


# patch table

def read_table(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if fields == ["instance", "pin", "net_before", "net_after"]:
            continue
        if len(fields) != 4:
            sys.exit(f"{path}:{number}: expected four fields, got {fields}")
        rows.append(tuple(fields))
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


def load(def_path, tech_lef, cell_lefs):
    text = open(def_path).read()
    return Design(text, read_tech_lef(tech_lef), read_cell_lefs(cell_lefs))


def replace_nets(text, nets, order):
    found = section(text, "NETS")
    body = "\n".join(nets[name].text() for name in order)
    return text[:found.start()] + f"\nNETS {len(order)} ;\n{body}\nEND NETS\n" + text[found.end():]


def read_nets(text):
    nets = {}
    order = []
    for entry in split_entries(section(text, "NETS").group(2)):
        net = Net(entry)
        nets[net.name] = net
        order.append(net.name)
    return nets, order


def prepare(args):
    design = load(args.def_file, args.tech_lef, args.cell_lef)
    nets, order = read_nets(design.text)
    rows = read_table(args.table)
    removed = defaultdict(list)
    gained = defaultdict(list)
    for inst, pin, before, after in rows:
        if inst not in design.components:
            sys.exit(f"patch table: no placed instance {inst}")
        terminal = (inst, pin)
        if before != "-":
            if before not in nets or terminal not in nets[before].terminals:
                sys.exit(f"patch table: {inst}/{pin} is not on {before}")
            nets[before].terminals.remove(terminal)
            nets[before].modified = True
            removed[before].append(terminal)
        else:
            for net in nets.values():
                if terminal in net.terminals:
                    sys.exit(f"patch table: {inst}/{pin} is on {net.name}, not open")
        if after == "-":
            continue
        if after not in nets:
            nets[after] = Net(f"- {after} + USE SIGNAL ;")
            order.append(after)
        nets[after].terminals.append(terminal)
        nets[after].modified = True
        gained[after].append(terminal)

    report = []
    allowed = set(args.layers.split(","))
    for name in list(removed):
        if not nets[name].terminals:
            length = sum(element_length(e) for e in nets[name].elements) / 1000
            layers = sorted(set().union(*(element_layers(e, design.vias) for e in nets[name].elements)))
            if not set(layers) <= allowed:
                sys.exit(f"{name}: left without pins, but its wiring reaches {','.join(sorted(set(layers) - allowed))}")
            report.append(f"removed\t{name}\t{len(nets[name].elements)} elements\t{length:.3f} um\t{','.join(layers)}")
            del nets[name]
            order.remove(name)
            del removed[name]
    for name in removed:
        taken, left = prune(nets[name], removed[name], design, allowed)
        length = sum(element_length(e) for e in taken) / 1000
        layers = sorted(set().union(*(element_layers(e, design.vias) for e in taken))) if taken else []
        report.append(f"stub\t{name}\t{len(taken)} elements\t{length:.3f} um\t{','.join(layers)}"
                      + ("\tcut below the held layers, the rest left unconnected" if left else ""))
        if not taken:
            sys.exit(f"{name}: no wiring found at the pins that leave it")
    for name in gained:
        if len(nets[name].terminals) < 2:
            sys.exit(f"{name}: fewer than two terminals after the patch")

    open(args.out, "w").write(replace_nets(design.text, nets, order))
    open(args.report, "w").write("\n".join(report) + "\n")

    # the router's copy: a net that gains pins keeps its wiring and the router adds the branches to
    # the new pins. The router would take up and route anew a net with wiring above its top layer, so
    # such a net keeps its wiring held with every other net, and its new pins go with the nearest of
    # its own pins into a branch net, whose wiring the splice adds to the net.
    routed = []
    for name in sorted(gained):
        net = nets[name]
        layers = set().union(*(element_layers(e, design.vias) for e in net.elements)) if net.elements else set()
        if layers <= allowed:
            routed.append((name, name))
            continue
        new_pins = gained[name]
        own = [t for t in net.terminals if t not in new_pins]
        centres = [centre(design.terminal_shapes(t)) for t in new_pins]
        target = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))
        anchor = min(own, key=lambda t: abs(centre(design.terminal_shapes(t))[0] - target[0]) +
                     abs(centre(design.terminal_shapes(t))[1] - target[1]))
        held = copy.copy(net)
        held.terminals = [t for t in own if t != anchor]
        held.modified = True
        nets[name] = held
        branch = Net(f"- eco_branch_{name} + USE SIGNAL ;")
        branch.terminals = [anchor] + new_pins
        branch.modified = True
        nets[branch.name] = branch
        order.append(branch.name)
        routed.append((branch.name, name))
    open(args.scratch, "w").write(replace_nets(design.text, nets, order))
    open(args.routed, "w").write("".join(f"{route}\t{target}\n" for route, target in routed))
    print(f"prepare: {len(rows)} pins changed, {len(removed)} nets lost pins, {len(gained)} nets to route")
    for line in report:
        print(line)


def splice(args):
    design = load(args.patched, args.tech_lef, args.cell_lef)
    nets, order = read_nets(design.text)
    routed_nets, _ = read_nets(open(args.routed_def).read())
    pairs = [line.split() for line in open(args.routed) if line.strip()]
    allowed = set(args.layers.split(","))
    report = []
    failed = False
    for route, name in pairs:
        if route not in routed_nets:
            sys.exit(f"splice: {route} missing from the routed DEF")
        before, after = nets[name], routed_nets[route]
        if route == name:
            if sorted(before.terminals) != sorted(after.terminals):
                sys.exit(f"splice: {name} has other terminals in the routed DEF")
            lost = [e for e in before.elements if e not in after.elements]
            # a lone via or patch in a pin may give way to the router's own way into that pin
            access = [e for e in lost if re.fullmatch(r"M1 \( -?\d+ -?\d+ \) VIA12|M[12] \( -?\d+ -?\d+ \) RECT \( [-\d ]+ \)", e)]
            if len(lost) > len(access):
                print(f"splice: {name} lost {len(lost)} of its earlier wiring elements, first '{lost[0]}'")
                failed = True
            if access:
                report.append(f"access\t{name}\t{len(access)} pin element(s) replaced by the router: {'; '.join(access)}")
            new = [e for e in after.elements if e not in before.elements]
            merged = after
        else:
            # a branch had no wiring of its own, so all of it is new
            new = list(after.elements)
            merged = copy.copy(before)
            merged.elements = before.elements + new
            merged.modified = True
        if not new:
            print(f"splice: {name} got no new wiring")
            failed = True
        layers = set().union(*(element_layers(e, design.vias) for e in new)) if new else set()
        outside = sorted(layers - allowed)
        if outside:
            print(f"splice: {name} has new wiring on {','.join(outside)}")
            failed = True
        by_layer = defaultdict(int)
        for element in new:
            by_layer[element.split()[0]] += element_length(element)
        lengths = " ".join(f"{layer} {length / 1000:.3f}" for layer, length in sorted(by_layer.items()))
        report.append(f"route\t{name}\t{len(new)} elements\t"
                      f"{sum(by_layer.values()) / 1000:.3f} um\t{lengths}\t{','.join(sorted(layers))}")
        nets[name] = merged
    if failed:
        sys.exit(1)
    open(args.out, "w").write(replace_nets(design.text, nets, order))
    open(args.report, "w").write("\n".join(report) + "\n")
    print(f"splice: {len(pairs)} nets spliced")
    for line in report:
        print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--def", dest="def_file", required=True)
    first.add_argument("--table", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--scratch", required=True, help="the router's copy, written")
    first.add_argument("--layers", required=True, help="layers and vias the new wiring may use")
    first.add_argument("--routed", required=True, help="nets to route and the nets they join, written")
    first.add_argument("--report", required=True)
    second = commands.add_parser("splice")
    second.add_argument("--patched", required=True)
    second.add_argument("--routed-def", required=True)
    second.add_argument("--routed", required=True, help="nets to take from the routed DEF and the nets they join")
    second.add_argument("--layers", required=True, help="layers and vias the new wiring may use")
    second.add_argument("--out", required=True)
    second.add_argument("--report", required=True)
    args = parser.parse_args()
    prepare(args) if args.command == "prepare" else splice(args)


if __name__ == "__main__":
    main()
