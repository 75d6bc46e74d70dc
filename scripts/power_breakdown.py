#!/usr/bin/env python3
"""Break the sign-off power of an Amberjack-MEQ layout down by unit, clock gate and register group.

The input is a sign-off output folder: power/instances.tsv (the power of every leaf instance),
layout/final.v, activity/activity.tcl, report.json and power/power.tcl, whose ::so::libs list gives the
Liberty files that the pin directions and cell kinds are read from.

Named instances go to a unit by the first level of their hierarchical name: g_lane[k] is lane k,
g_pll[*] the trackers, u_input the input band, u_sched the scheduler, u_sum the sum tree, u_output the
output, u_regs the register file, u_core_sync and u_axi_sync the reset synchronizers. A wrapper level
in front of these (u_meq in amberjack_meq_t12) is skipped. Flat names go by these rules:
clkbuf_*, clk_delay*, aclk_delay* and every clock gate cell outside the spare clusters to the clock
tree, spare_* to the spares, decap_* to decap, FILLER*, TAP* and PHY_EDGE* to fill and taps, and the
port buffers (PORT_input*, PORT_output*, PORT_core* with PORT a port of the netlist, and port_hold*) to
a group of their own.

Every other instance (_123_, rebuffer*, hold*, load_slew*, scan_out_gate_* and the like) is assigned
by the netlist. Its outputs are followed forward through combinational cells, never through registers,
latches, clock gates or memories, to the register, memory and clock gate input pins that they reach.
The instance goes to the unit that holds most of these endpoints. A tie is broken by the backward
cone, that is, by the unit holding most of the register, memory and clock gate outputs reached backward
through combinational cells, and then by the unit order (lanes by number, trackers, input band,
scheduler, sum tree, output, register file, reset synchronizers, spares). Where the forward cone has no
named endpoint, the backward cone decides alone. Where neither cone has one but either reaches a
port, the instance is top-level logic. Buffers and inverters on a clock path (from a clock port
through buffers, inverters and clock gates to a clock pin) go to the clock tree.

The script stops with exit status 1, listing the instances, where an instance reaches no named
endpoint, startpoint or port, where instances.tsv names an instance that the netlist lacks (cells
without a Liberty model, which are physical only, excepted) or where the netlist has an instance
that instances.tsv lacks.
"""

import argparse
import collections
import gzip
import json
import math
import os
import re
import statistics
import sys
import time
from pathlib import Path

UNIT_MODULES = {
    "u_input": "input band",
    "u_sched": "scheduler",
    "u_sum": "sum tree",
    "u_output": "output",
    "u_regs": "register file",
    "u_core_sync": "reset synchronizers",
    "u_axi_sync": "reset synchronizers",
}
LOGIC_UNITS = ["trackers", "input band", "scheduler", "sum tree", "output", "register file",
               "reset synchronizers", "top-level logic"]
OTHER_GROUPS = ["clock tree", "spares", "port buffers", "decap", "fill and taps"]
SIGNOFF_MACRO = "memory macro power added at sign-off"

LANE = re.compile(r"g_lane\[(\d+)\]$")
TRACKER = re.compile(r"g_pll\[\d+\]$")
CLOCK_TREE = re.compile(r"^(clkbuf_|clk_delay|aclk_delay)")
PORT_BUFFER = re.compile(r"^(\w+?)_(input|output|core)\d+$")
FILL = re.compile(r"^(FILLER|TAP|PHY_EDGE)")

LIB_TOKEN = re.compile(r"(\w+)\s*\(([^(){}]*)\)\s*\{|(\w+)\s*:\s*([^;{}\n]*);?|\}")
READ_KEYS = {"direction", "function", "clock", "clock_gate_clock_pin", "clock_gate_out_pin",
             "clock_gating_integrated_cell"}
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')


class Cell:
    __slots__ = ("name", "pins", "functions", "clock_pins", "kind", "has_memory", "gate_clock", "gate_out")

    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = []
        self.kind = "logic"
        self.has_memory = False
        self.gate_clock = None
        self.gate_out = None


def fail(message, names=()):
    print(f"ERROR: {message}", file=sys.stderr)
    for name in names:
        print(f"  {name}", file=sys.stderr)
    sys.exit(1)


# liberty

def liberty_paths(power_tcl):
    text = Path(power_tcl).read_text()
    found = re.search(r"^set ::so::libs \[list (.*)\]\s*$", text, re.M)
    if found is None:
        fail(f"no ::so::libs list in {power_tcl}")
    paths = []
    for path in re.findall(r'"([^"]+)"', found.group(1)):
        for variable in re.findall(r"\$::env\((\w+)\)", path):
            if variable not in os.environ:
                fail(f"{power_tcl} names $::env({variable}), which is not set")
            path = path.replace(f"$::env({variable})", os.environ[variable])
        paths.append(str(Path(power_tcl).parent / path))
    if not paths:
        fail(f"empty ::so::libs list in {power_tcl}")
    return paths


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)

    # Table rows hold neither braces nor colons, and dropping them first makes the scan four
    # times faster. A simple attribute is read to the end of its line (the kit leaves out some
    # semicolons), so one continued onto the next line stops the read instead.
    kept = []
    for line in text.split("\n"):
        if "{" in line or "}" in line or ":" in line:
            key = line.split(":", 1)[0].strip()
            if key in READ_KEYS and line.rstrip().endswith("\\"):
                fail(f"{path}: an attribute over several lines is not read: {line.strip()}")
            kept.append(line)

    stack = []
    cell = None
    pins = []
    for match in LIB_TOKEN.finditer("\n".join(kept)):
        group, argument, key, value = match.groups()
        if group:
            stack.append(group)
            names = [name.strip().strip('"') for name in argument.split(",")]
            if group == "cell" and len(stack) == 2:
                cell = Cell(names[0])
                if cell.name not in cells:
                    cells[cell.name] = cell
            elif cell is not None and len(stack) == 3:
                if group in ("pin", "bus"):
                    pins = names
                    for name in pins:
                        cell.pins[name] = None
                elif group in ("ff", "latch"):
                    cell.kind = "register"
                elif group == "memory":
                    cell.has_memory = True
        elif key:
            value = value.strip().strip('"')
            if cell is None:
                continue
            if len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell.kind = "gate"
            elif len(stack) == 3 and stack[-1] in ("pin", "bus"):
                for name in pins:
                    if key == "direction":
                        cell.pins[name] = value
                    elif key == "function":
                        cell.functions[name] = value
                    elif key == "clock" and value == "true":
                        cell.clock_pins.append(name)
                    elif key == "clock_gate_clock_pin" and value == "true":
                        cell.gate_clock = name
                    elif key == "clock_gate_out_pin" and value == "true":
                        cell.gate_out = name
        else:
            if not stack:
                fail(f"{path}: unbalanced braces")
            closed = stack.pop()
            if closed == "cell" and len(stack) == 1:
                cell = None
            elif len(stack) == 2:
                pins = []
    if stack:
        fail(f"{path}: unbalanced braces")


def finish_cells(cells):
    for cell in cells.values():
        outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
        if cell.kind == "logic" and (cell.has_memory or any(pin not in cell.functions for pin in outputs)):
            cell.kind = "macro"
        if cell.kind == "gate" and (cell.gate_clock is None or cell.gate_out is None):
            fail(f"clock gate cell {cell.name} has no clock or output pin in its Liberty")


def is_buffer(cell):
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if cell.kind != "logic" or len(inputs) != 1 or len(outputs) != 1:
        return False
    function = re.sub(r"[\s()]", "", cell.functions.get(outputs[0], ""))
    return function in (inputs[0], "!" + inputs[0], inputs[0] + "'")


# netlist

class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.nets = {}
        self.drivers = []
        self.sinks = []
        self.names = []
        self.cells = []
        self.inputs = []
        self.outputs = []
        self.pin_nets = []
        self.index = {}
        self.net_names = []
        self.clock_buffers = set()

    def net(self, name):
        number = self.nets.get(name)
        if number is None:
            number = self.nets[name] = len(self.drivers)
            self.net_names.append(name)
            self.drivers.append([])
            self.sinks.append([])
        return number


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            return None
        parts = expression[1:-1].split(",")
    else:
        parts = [expression]
    names = []
    for part in parts:
        part = part.strip()
        if not part or re.match(r"^\d*'[bBhHdD]", part):
            continue
        if part.startswith("\\"):
            part = part[1:]
        names.append(part)
    return names


def read_netlist(path, cells):
    netlist = Netlist()
    text = Path(path).read_text()
    missing_cells = collections.defaultdict(list)
    problems = []

    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            if netlist.module is not None:
                fail(f"{path} holds more than one module; a flat netlist is expected")
            netlist.module = statement.split(None, 2)[1].split("(")[0]
            continue
        if word in ("input", "output", "inout"):
            declared = re.match(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            for name in declared.group(4).split(","):
                name = name.strip().lstrip("\\")
                if declared.group(2) is None:
                    bits = [name]
                else:
                    high, low = int(declared.group(2)), int(declared.group(3))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                for bit in bits:
                    netlist.ports[bit] = word
            continue
        if word == "wire":
            continue
        if word == "assign":
            fail(f"{path}: assign statements are not read: {statement[:200]}")

        instance = re.match(r"^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", statement, re.S)
        if instance is None:
            fail(f"{path}: statement not read: {statement[:200]}")
        cell_name, name, body = instance.groups()
        name = name.lstrip("\\")
        if name in netlist.index:
            fail(f"{path}: instance {name} appears twice")
        number = len(netlist.names)
        netlist.index[name] = number
        netlist.names.append(name)
        cell = cells.get(cell_name)
        inputs, outputs, pin_nets = [], [], {}
        connections = CONNECTION.findall(body)
        if CONNECTION.sub("", body).replace(",", "").strip():
            fail(f"{path}: connections of {name} not read")
        if cell is None:
            if connections:
                missing_cells[cell_name].append(name)
            cell = Cell(cell_name)
            cell.kind = "physical"
        netlist.cells.append(cell)
        for pin, expression in connections:
            nets = net_names(expression)
            if nets is None:
                fail(f"{path}: connection {pin} of {name} not read")
            if not nets:
                continue
            direction = cell.pins.get(pin)
            if direction not in ("input", "output"):
                problems.append(f"{name} ({cell_name}) pin {pin}: direction {direction}")
                continue
            numbers = [netlist.net(net) for net in nets]
            pin_nets[pin] = numbers[0] if len(numbers) == 1 else numbers
            for net in numbers:
                if direction == "input":
                    inputs.append(net)
                    netlist.sinks[net].append(number)
                else:
                    outputs.append(net)
                    netlist.drivers[net].append(number)
        netlist.inputs.append(inputs)
        netlist.outputs.append(outputs)
        netlist.pin_nets.append(pin_nets)

    if missing_cells:
        fail("cells of the netlist without a Liberty model", [f"{cell}: {', '.join(names[:5])}"
                                                           for cell, names in sorted(missing_cells.items())])
    if problems:
        fail("pins without an input or output direction in the Liberty files", problems)
    return netlist


# activity

def read_activity(path):
    toggles = {}
    unread = []
    with open(path) as source:
        for line in source:
            if not line.startswith('set "::so::activity('):
                continue
            found = ACTIVITY.match(line)
            if found is None:
                unread.append(line.strip())
                continue
            toggles[found.group(1).replace("\\", "")] = float(found.group(2))
    if unread:
        fail(f"{path}: activity lines not read", unread[:20])
    if not toggles:
        fail(f"{path}: no activity")
    return toggles


# power table

def read_instances(path):
    rows = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields")
            if fields[0] in rows:
                fail(f"{path}: instance {fields[0]} appears twice")
            try:
                rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
            except ValueError:
                fail(f"{path} line {number}: power not read")
    return rows


# unit by name

def hierarchy_unit(name):
    """Unit of a hierarchical name, None for a flat one, '' where no level names a unit."""
    if "." not in name:
        return None
    for level in name.split(".")[:-1]:
        lane = LANE.match(level)
        if lane:
            return f"lane {lane.group(1)}"
        if TRACKER.match(level):
            return "trackers"
        if level in UNIT_MODULES:
            return UNIT_MODULES[level]
    return ""


def port_of_buffer(name, ports):
    if name.startswith("port_hold"):
        return True
    found = PORT_BUFFER.match(name)
    if found is None:
        return False
    base = found.group(1)
    bit = re.match(r"^(.*)_(\d+)_$", base)
    return base in ports or (bit is not None and f"{bit.group(1)}[{bit.group(2)}]" in ports)


def name_group(name, cell, ports):
    """Group of an instance by its name and cell, None where the netlist has to decide."""
    if name.startswith("spare_"):
        return "spares"
    if cell is not None and cell.kind == "gate":
        return "clock tree"
    unit = hierarchy_unit(name)
    if unit:
        return unit
    if unit == "":
        fail("hierarchical name that names no unit", [name])
    if CLOCK_TREE.match(name):
        return "clock tree"
    if name.startswith("decap_"):
        return "decap"
    if FILL.match(name):
        return "fill and taps"
    if port_of_buffer(name, ports):
        return "port buffers"
    return None


def endpoint_unit(name):
    if name.startswith("spare_"):
        return "spares"
    return hierarchy_unit(name) or None


# cones

def forward_cone(netlist, sequential, start, output_ports):
    seen = set()
    stack = list(netlist.outputs[start])
    ends = set()
    port = False
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in output_ports:
            port = True
        for sink in netlist.sinks[net]:
            if sequential[sink]:
                ends.add(sink)
            else:
                stack.extend(netlist.outputs[sink])
    return ends, port


def backward_cone(netlist, sequential, start, input_ports):
    seen = set()
    stack = list(netlist.inputs[start])
    starts = set()
    port = False
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in input_ports:
            port = True
        for driver in netlist.drivers[net]:
            if sequential[driver]:
                starts.add(driver)
            else:
                stack.extend(netlist.inputs[driver])
    return starts, port


def unit_counts(instances, units):
    counts = collections.Counter()
    for instance in instances:
        unit = units[instance]
        if unit:
            counts[unit] += 1
    return counts


def choose(counts, order, tie_break=None):
    best = max(counts.values())
    tied = [unit for unit in counts if counts[unit] == best]
    if len(tied) > 1 and tie_break:
        best = max(tie_break.get(unit, 0) for unit in tied)
        tied = [unit for unit in tied if tie_break.get(unit, 0) == best]
    return min(tied, key=order.index)


# clock paths

def trace_clock(netlist, memo, net):
    """(nearest clock gate, root port) of a clock net, back through buffers, inverters and gates."""
    path = []
    seen = set()
    gate = root = None
    while net is not None and net not in seen:
        seen.add(net)
        if net in memo:
            gate, root = memo[net]
            break
        name = netlist.net_names[net]
        if netlist.ports.get(name) == "input":
            path.append((net, None))
            root = name
            break
        drivers = netlist.drivers[net]
        if len(drivers) != 1:
            path.append((net, None))
            break
        driver = drivers[0]
        cell = netlist.cells[driver]
        if cell.kind == "gate":
            path.append((net, driver))
            net = netlist.pin_nets[driver].get(cell.gate_clock)
        elif is_buffer(cell):
            path.append((net, None))
            netlist.clock_buffers.add(driver)
            net = netlist.inputs[driver][0]
        else:
            path.append((net, None))
            break
        if isinstance(net, list):
            break

    # every net on the path keeps the nearest gate above it
    for step, driver_gate in reversed(path):
        if driver_gate is not None:
            gate = driver_gate
        memo[step] = (gate, root)
    return memo[path[0][0]] if path else (gate, root)


# tables

def rst_table(headers, rows, left=1):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in cells)) if cells else len(headers[column])
              for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        parts = []
        for column, value in enumerate(row):
            parts.append(value.ljust(widths[column]) if column < left else value.rjust(widths[column]))
        return "  ".join(parts).rstrip()

    out = [rule, line(headers), rule]
    out += [line(row) for row in cells]
    out.append(rule)
    return "\n".join(out)


def heading(text, mark="-"):
    return f"{text}\n{mark * len(text)}"


def mw(value):
    return f"{value:.4f}"


def main():
    started = time.monotonic()
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("out_dir", help="sign-off output folder")
    parser.add_argument("--out", help="write the tables to this file as well")
    parser.add_argument("--instances", help="write every instance with its unit and the rule that chose it")
    parser.add_argument("--ratio", type=float, default=0.25,
                        help="largest ratio of Q changes to clock edges of a listed register group")
    parser.add_argument("--min-power", type=float, default=0.02,
                        help="smallest power of a listed register group, in mW")
    args = parser.parse_args()
    folder = Path(args.out_dir)

    report = json.loads((folder / "report.json").read_text())
    figure_keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                   "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    figures = report.get("figures", {})
    absent = [key for key in figure_keys if not isinstance(figures.get(key), (int, float))]
    if absent:
        fail(f"{folder / 'report.json'} lacks figures", absent)

    cells = {}
    for path in liberty_paths(folder / "power" / "power.tcl"):
        read_liberty(path, cells)
    finish_cells(cells)

    netlist = read_netlist(folder / "layout" / "final.v", cells)
    rows = read_instances(folder / "power" / "instances.tsv")
    toggles = read_activity(folder / "activity" / "activity.tcl")

    # both lists must hold the same instances
    only_table = [name for name, row in rows.items() if name not in netlist.index and row[0] in cells]
    only_netlist = [name for name in netlist.names if name not in rows]
    if only_table:
        fail("instances of instances.tsv missing from the netlist", sorted(only_table))
    if only_netlist:
        fail("instances of the netlist missing from instances.tsv", sorted(only_netlist))

    ports = netlist.ports
    input_ports = {netlist.nets[name] for name, direction in ports.items()
                   if direction == "input" and name in netlist.nets}
    output_ports = {netlist.nets[name] for name, direction in ports.items()
                    if direction == "output" and name in netlist.nets}
    sequential = [cell.kind in ("register", "gate", "macro") for cell in netlist.cells]
    endpoint_units = [endpoint_unit(name) if sequential[number] else None
                      for number, name in enumerate(netlist.names)]

    # clock paths of registers, memories and clock gates
    memo = {}
    clocking = {}
    for number, cell in enumerate(netlist.cells):
        if not sequential[number]:
            continue
        pins = [cell.gate_clock] if cell.kind == "gate" else cell.clock_pins
        for pin in pins:
            net = netlist.pin_nets[number].get(pin)
            if net is None or isinstance(net, list):
                continue
            clocking.setdefault(number, (trace_clock(netlist, memo, net), pin))

    # instances by name, then by the netlist
    lanes = sorted({int(match.group(1)) for name in netlist.names for level in name.split(".")[:-1]
                    for match in [LANE.match(level)] if match})
    order = [f"lane {lane}" for lane in lanes] + LOGIC_UNITS + OTHER_GROUPS
    groups = {}
    rules = {}
    by_netlist = []
    for name in rows:
        number = netlist.index.get(name)
        cell = cells.get(rows[name][0])
        group = name_group(name, cell, ports)
        rules[name] = "name"
        if group is None and number is None:
            fail("physical instance without a rule for its name", [name])
        if group is None and number in netlist.clock_buffers:
            group = "clock tree"
            rules[name] = "clock path"
        if group is None:
            by_netlist.append(name)
        else:
            groups[name] = group

    unassigned = []
    for name in by_netlist:
        number = netlist.index[name]
        ends, forward_port = forward_cone(netlist, sequential, number, output_ports)
        counts = unit_counts(ends, endpoint_units)
        if counts:
            best = max(counts.values())
            tie_break = None
            rules[name] = "forward"
            if sum(1 for value in counts.values() if value == best) > 1:
                starts, _ = backward_cone(netlist, sequential, number, input_ports)
                tie_break = unit_counts(starts, endpoint_units)
                rules[name] = "forward tie"
            groups[name] = choose(counts, order, tie_break)
            continue
        starts, backward_port = backward_cone(netlist, sequential, number, input_ports)
        counts = unit_counts(starts, endpoint_units)
        if counts:
            groups[name] = choose(counts, order)
            rules[name] = "backward"
        elif forward_port or backward_port:
            groups[name] = "top-level logic"
            rules[name] = "port"
        else:
            unassigned.append(name)
    if unassigned:
        fail("instances whose cones reach no named endpoint, startpoint or port", sorted(unassigned))

    rule_counts = collections.Counter(rules.values())
    if args.instances:
        with open(args.instances, "w") as listing:
            listing.write("instance\tcell\tunit\trule\ttotal_mw\n")
            for name, row in rows.items():
                listing.write(f"{name}\t{row[0]}\t{groups[name]}\t{rules[name]}\t{row[4] * 1e3:.9f}\n")

    # unit table
    sums = {group: [0.0, 0.0, 0.0, 0.0, 0] for group in order}
    parts = {group: ([], [], [], []) for group in order}
    for name, group in groups.items():
        if group not in sums:
            fail(f"group {group} of {name} is not in the unit order")
        row = rows[name]
        for column in range(4):
            parts[group][column].append(row[column + 1] * 1e3)
        sums[group][4] += 1
    for group in order:
        for column in range(4):
            sums[group][column] = math.fsum(parts[group][column])
    table_total = math.fsum(row[4] * 1e3 for row in rows.values())
    unit_total = math.fsum(sums[group][3] for group in order)
    if abs(unit_total - table_total) > 1e-6:
        fail(f"the units sum to {unit_total:.9f} mW, the table to {table_total:.9f} mW")
    if len(groups) != len(rows):
        fail("instances left out of the unit table", sorted(set(rows) - set(groups)))
    power = figures["power_mw"]
    added = power - table_total
    if added < -1e-6:
        fail(f"power_mw ({power:.6f} mW) is below the sum of instances.tsv ({table_total:.6f} mW)")

    # activity lookups
    def toggle(key):
        value = toggles.get(key)
        if value is None:
            missing_activity.append(key)
            return 0.0
        return value

    missing_activity = []
    roots = {}
    for number, ((gate, root), pin) in clocking.items():
        if root is not None and root not in roots:
            roots[root] = toggle(root) / 2

    # registers
    registers = [number for number, cell in enumerate(netlist.cells) if cell.kind == "register"]
    unclocked = [netlist.names[number] for number in registers
                 if number not in clocking or clocking[number][0][1] is None]
    if unclocked:
        fail("registers whose clock pin traces back to no clock port", sorted(unclocked))
    flop_data = {}
    for number in registers:
        name = netlist.names[number]
        cell = netlist.cells[number]
        (gate, root), pin = clocking[number]
        edges = toggle(f"{name}.{pin}") / 2
        outputs = [output for output, direction in cell.pins.items() if direction == "output"]
        connected = [output for output in outputs if output in netlist.pin_nets[number]]
        candidates = [output for output in connected + outputs if f"{name}.{output}" in toggles]
        changes = toggles[f"{name}.{candidates[0]}"] if candidates else toggle(f"{name}.{outputs[0]}")
        flop_data[number] = (gate, root, edges, changes)
    if missing_activity:
        fail("pins without activity", sorted(set(missing_activity))[:50])
    still = [root for root, edges in roots.items() if edges <= 0]
    if still:
        fail("clock ports without toggles in the activity", still)

    # clock energy per edge of each register cell, from its idle registers in this run
    energy = {}
    by_cell = collections.defaultdict(list)
    for number, (gate, root, edges, changes) in flop_data.items():
        if edges > 0:
            by_cell[netlist.cells[number].name].append((changes / edges, rows[netlist.names[number]][1] / edges))
    idle_limit = 0.02
    for cell_name, samples in by_cell.items():
        idle = [value for ratio, value in samples if ratio <= idle_limit]
        energy[cell_name] = statistics.median(idle or [value for _, value in samples])

    def group_name(name):
        if name.startswith("spare_"):
            return re.sub(r"^spare_x\d+y\d+_(\D+)\d*$", r"spare_*_\1*", name)
        name = re.sub(r"\$.*$", "", name)
        name = re.sub(r"\[\d+\](?=\.)", "[*]", name)
        return re.sub(r"\[\d+\]", "", name)

    register_groups = collections.defaultdict(list)
    for number in registers:
        register_groups[group_name(netlist.names[number])].append(number)

    register_rows = []
    for key, members in register_groups.items():
        group_power = math.fsum(rows[netlist.names[number]][4] for number in members) * 1e3
        root_edges = [roots[flop_data[number][1]] for number in members]
        edges = [flop_data[number][2] for number in members]
        changes = [flop_data[number][3] for number in members]
        edge_rate = math.fsum(edge / root for edge, root in zip(edges, root_edges)) / len(members)
        change_rate = math.fsum(change / root for change, root in zip(changes, root_edges)) / len(members)
        ratio = math.fsum(changes) / math.fsum(edges) if math.fsum(edges) > 0 else None
        clock_pins = math.fsum(energy.get(netlist.cells[number].name, 0.0) * flop_data[number][2]
                               for number in members) * 1e3
        saving = math.fsum(energy.get(netlist.cells[number].name, 0.0) *
                           max(0.0, flop_data[number][2] - flop_data[number][3]) for number in members) * 1e3
        roots_here = sorted({flop_data[number][1] for number in members})
        register_rows.append((key, len(members), group_power, edge_rate, change_rate, ratio, clock_pins, saving,
                              "/".join(roots_here)))
    register_rows.sort(key=lambda row: -row[2])

    # clock gates
    gate_loads = collections.defaultdict(list)
    gate_memories = collections.Counter()
    for number, ((gate, root), pin) in clocking.items():
        if gate is None:
            continue
        kind = netlist.cells[number].kind
        if kind == "register":
            gate_loads[gate].append(number)
        elif kind == "macro":
            gate_memories[gate] += 1
    gate_rows = []
    spare_gates = 0
    for number, cell in enumerate(netlist.cells):
        if cell.kind != "gate":
            continue
        name = netlist.names[number]
        loads = gate_loads.get(number, [])
        if name.startswith("spare_") and not loads and not gate_memories[number]:
            spare_gates += 1
            continue
        (_, root), _ = clocking.get(number, ((None, None), None))
        if root is None:
            fail("clock gate whose clock pin traces back to no clock port", [name])
        gated = toggles.get(f"{name}.{cell.gate_out}")
        if gated is None:
            fail("clock gate output without activity", [f"{name}.{cell.gate_out}"])
        duty = gated / 2 / roots[root]
        load_power = math.fsum(rows[netlist.names[load]][4] for load in loads) * 1e3
        pattern = re.sub(r"\[\d+\]", "[*]", re.sub(r"\.u_cell$", "", name))
        gate_rows.append((name, pattern, root, duty, len(loads), gate_memories[number], load_power))
    gate_rows.sort(key=lambda row: -row[6])

    patterns = collections.defaultdict(list)
    for row in gate_rows:
        patterns[row[1]].append(row)
    pattern_rows = []
    for pattern, members in patterns.items():
        pattern_rows.append((pattern, len(members), members[0][2], statistics.fmean(row[3] for row in members),
                             sum(row[4] for row in members), sum(row[5] for row in members),
                             math.fsum(row[6] for row in members)))
    pattern_rows.sort(key=lambda row: -row[6])

    # text
    design = netlist.module
    out = [heading(f"Power of {design} ({folder})", "=")]
    out.append("")
    out.append(f"Power is the sign-off figure power_mw of {folder / 'report.json'} at the TT corner with the "
               "workload's activity. The instance power comes from instances.tsv of the same run.")

    out += ["", heading("Power by group"), ""]
    split = [("internal", figures["internal_power_mw"]), ("switching", figures["switching_power_mw"]),
             ("leakage", figures["leakage_power_mw"]), (SIGNOFF_MACRO, power - figures["internal_power_mw"]
                                                        - figures["switching_power_mw"]
                                                        - figures["leakage_power_mw"])]
    split.sort(key=lambda item: -item[1])
    out.append(rst_table(["kind", "mW", "share %"],
                         [(label, mw(value), f"{100 * value / power:.1f}") for label, value in split]
                         + [("total", mw(power), "100.0")]))
    out.append("")
    kinds = [("clock", figures["clock_power_mw"]), ("sequential", figures["sequential_power_mw"]),
             ("combinational", figures["combinational_power_mw"]), ("macro", figures["macro_power_mw"])]
    kinds.sort(key=lambda item: -item[1])
    out.append(rst_table(["group", "mW", "share %"],
                         [(label, mw(value), f"{100 * value / power:.1f}") for label, value in kinds]
                         + [("total", mw(math.fsum(value for _, value in kinds)), "")]))
    table_macros = math.fsum(rows[name][4] for name in netlist.names
                             if netlist.cells[netlist.index[name]].kind == "macro") * 1e3
    out.append("")
    out.append(f"The memory instances of instances.tsv draw {table_macros:.4f} mW, and sign-off adds "
               f"{added:.4f} mW of memory macro power that the table does not hold. The report's macro group "
               f"({figures['macro_power_mw']:.4f} mW) holds both.")

    out += ["", heading("Power by unit"), ""]
    unit_rows = [(group, sums[group][4], mw(sums[group][0]), mw(sums[group][1]), mw(sums[group][2]),
                  mw(sums[group][3]), f"{100 * sums[group][3] / power:.1f}", sums[group][3]) for group in order]
    unit_rows.append((SIGNOFF_MACRO, "", "", "", "", mw(added), f"{100 * added / power:.1f}", added))
    unit_rows.sort(key=lambda row: -row[7])
    unit_rows.append(("total", len(rows), mw(math.fsum(sums[group][0] for group in order)),
                      mw(math.fsum(sums[group][1] for group in order)),
                      mw(math.fsum(sums[group][2] for group in order)), mw(unit_total + added),
                      "100.0", None))
    out.append(rst_table(["unit", "instances", "internal mW", "switching mW", "leakage mW", "total mW", "share %"],
                         [row[:7] for row in unit_rows]))
    out.append("")
    out.append("Port buffers (PORT_input*, PORT_output*, PORT_core* and port_hold*) are a group of their own, "
               "because they are inserted at the ports by the flow and serve the pins rather than a unit. "
               "The clock tree holds clkbuf_*, the clock delay buffers, every clock gate cell outside the "
               "spare clusters and the buffers on clock paths. "
               f"Of the {len(by_netlist)} instances assigned by the netlist, {rule_counts['forward']} went by "
               f"their forward cone and {rule_counts['forward tie']} more after a tie among their endpoints, "
               f"settled by the backward cone or the unit order. The backward cone alone placed "
               f"{rule_counts['backward']}, and {rule_counts['port']} reach only ports (top-level logic)."
               + (f" {rule_counts['clock path']} buffers and inverters on clock paths without a clock tree "
                  "name went to the clock tree." if rule_counts["clock path"] else "")
               + f" The clock tree draws {sums['clock tree'][3]:.6f} mW against the report's clock group of "
               f"{figures['clock_power_mw']:.6f} mW.")

    total_registers = len(registers)
    gated = [number for number in registers if flop_data[number][0] is not None]
    out += ["", heading("Clock gating"), ""]
    per_root = collections.Counter(flop_data[number][1] for number in registers)
    per_root_gated = collections.Counter(flop_data[number][1] for number in gated)
    out.append(rst_table(["clock", "edges per s", "registers", "behind a gate", "share %"],
                         [(root, f"{roots[root]:.5g}", per_root[root], per_root_gated[root],
                           f"{100 * per_root_gated[root] / per_root[root]:.1f}") for root in sorted(per_root)]
                         + [("all", "", total_registers, len(gated),
                             f"{100 * len(gated) / total_registers:.1f}" if total_registers else "")]))
    out.append("")
    out.append("A register is behind a gate where its clock pin traces back through buffers and inverters "
               "to the output of a clock gate cell. The duty of a gate is the rising edges of its output "
               "per rising edge of its root clock. Register power is the total power of the registers "
               "that the gate clocks."
               + (f" The {spare_gates} spare clock gates without loads are not listed." if spare_gates else ""))
    out.append("")
    out.append(rst_table(["gate", "gates", "clock", "mean duty", "registers", "memories", "register mW"],
                         [(row[0], row[1], row[2], f"{row[3]:.4f}", row[4], row[5], mw(row[6]))
                          for row in pattern_rows]))
    out.append("")
    out.append(rst_table(["gate", "clock", "duty", "registers", "memories", "register mW"],
                         [(row[0], row[2], f"{row[3]:.4f}", row[4], row[5], mw(row[6])) for row in gate_rows]))

    out += ["", heading("Register groups"), ""]
    out.append("Registers are grouped by name with bit indices removed and lanes and trackers folded. Clock "
               "edges and Q changes are given per cycle of the root clock and per bit. A Q change is one "
               "toggle of Q or QN, so the rate of Q changes is a lower bound on the rate of loads, because a "
               "load of the same value is invisible. The ratio is Q changes per clock edge. The clock pin "
               "power is estimated from each register cell's internal energy per clock edge, taken as the "
               "median over its registers of this run whose ratio is at most "
               f"{idle_limit}. The saving is that energy times the clock edges that change nothing, an upper "
               "bound that leaves out the power of the gate that would be added.")
    out.append("")

    def register_line(row):
        ratio = "" if row[5] is None else f"{row[5]:.3f}"
        return (row[0], row[8], row[1], mw(row[2]), f"{row[3]:.4f}", f"{row[4]:.4f}", ratio, mw(row[6]),
                mw(row[7]))

    register_headers = ["registers", "clock", "count", "mW", "edges/cycle", "Q changes/cycle", "ratio",
                        "clock pins mW", "saving mW"]
    listed = [row for row in register_rows if row[5] is not None and row[5] < args.ratio and row[2] > args.min_power]
    listed.sort(key=lambda row: -row[7])
    out.append(f"Groups with a ratio below {args.ratio} and more than {args.min_power} mW, by saving:")
    out.append("")
    out.append(rst_table(register_headers, [register_line(row) for row in listed]) if listed else "None.")
    out.append("")
    out.append("Every register group, by power:")
    out.append("")
    out.append(rst_table(register_headers, [register_line(row) for row in register_rows]))

    summary = (f"total {power:.6f} mW, sum of units {unit_total + added:.6f} mW "
               f"(instances.tsv {table_total:.6f} mW + {added:.6f} mW added at sign-off), "
               f"instances {len(rows)}, unassigned {len(unassigned)}")
    out += ["", summary, ""]
    text = "\n".join(out)
    print(text)
    if args.out:
        Path(args.out).write_text(text)
    print(f"finished in {time.monotonic() - started:.1f} s", file=sys.stderr)


if __name__ == "__main__":
    main()
