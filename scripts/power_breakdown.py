#!/usr/bin/env python3
# Power breakdown by group and by unit

import argparse
import hashlib
import itertools
import json
import math
import re
import sys
from bisect import bisect_left
from collections import defaultdict
from pathlib import Path

CORNER = "slow_1p08V_125C"
TOLERANCE = 0.001


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def say(message):
    print(f"power_breakdown: {message}", flush=True)


def need(path, what):
    path = Path(path)
    if not path.is_file():
        fail(f"{what} {path} is missing")
    return path


# Liberty

LIBERTY_TOKEN = re.compile(
    r'\s*(?:(?P<close>\})|(?P<name>[A-Za-z_][\w.]*)\s*'
    r'(?:(?P<colon>:)\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n]*?)\s*(?:;|\n)'
    r'|\((?P<args>(?:[^()"]|"[^"]*")*)\)\s*(?P<open>\{)?\s*;?))',
    re.S,
)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def all(self, kind):
        return [child for child in self.children if child.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def parse_liberty(path):
    text = need(path, "Liberty").read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = text.replace("\\\n", " ")
    root = Group("root", [])
    stack = [root]
    position = 0
    length = len(text)
    while True:
        while position < length and text[position].isspace():
            position += 1
        if position >= length:
            break
        found = LIBERTY_TOKEN.match(text, position)
        if not found or found.end() == position:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}: unparsed Liberty text at line {line}: {text[position:position + 60]!r}")
        position = found.end()
        if found.group("close"):
            if len(stack) == 1:
                fail(f"{path}: unbalanced braces")
            stack.pop()
            continue
        name = found.group("name")
        if found.group("colon"):
            stack[-1].attributes[name] = unquote(found.group("value"))
        elif found.group("open"):
            args = [unquote(arg) for arg in re.findall(r'\s*("[^"]*"|[^,\s][^,]*)', found.group("args")) if arg.strip()]
            group = Group(name, args)
            stack[-1].children.append(group)
            stack.append(group)
        else:
            values = [unquote(arg) for arg in re.findall(r'\s*("[^"]*"|[^,\s][^,]*)', found.group("args")) if arg.strip()]
            stack[-1].attributes.setdefault(name, values)
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.all("library")
    if len(libraries) != 1:
        fail(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(values):
    flat = ",".join(values) if isinstance(values, list) else values
    return [float(number) for number in re.split(r"[,\s\"]+", flat) if number]


class Table:
    def __init__(self, group):
        self.slews = numbers(group.get("index_1", ["0"]))
        self.values = numbers(group.get("values", ["0"]))
        self.loads = group.get("index_2")

    def at(self, slew):
        if len(self.values) == 1:
            return self.values[0]
        if self.loads or len(self.values) != len(self.slews):
            fail("a power table with loads is read where a table of slews alone is expected")
        index = min(max(bisect_left(self.slews, slew), 1), len(self.slews) - 1)
        low, high = self.slews[index - 1], self.slews[index]
        weight = (slew - low) / (high - low)
        return self.values[index - 1] + weight * (self.values[index] - self.values[index - 1])


class PowerGroup:
    def __init__(self, group):
        self.when = group.get("when")
        rises = group.all("rise_power")
        falls = group.all("fall_power")
        self.rise = Table(rises[0]) if rises else None
        self.fall = Table(falls[0]) if falls else None

    # Energy per transition, the mean of the rise and fall tables
    def energy(self, slew):
        tables = [table for table in (self.rise, self.fall) if table]
        return sum(table.at(slew) for table in tables) / len(tables) if tables else 0.0


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.directions = {}
        self.capacitance = {}
        self.power = defaultdict(list)
        self.function = {}
        self.clock_gate = "clock_gating_integrated_cell" in group.attributes
        self.memory = bool(group.all("memory")) or group.get("type") == "ram"
        self.clock_pin = None
        for pin in group.all("pin"):
            self.add_pin(pin, None)
        for bus in group.all("bus"):
            for pin in bus.all("pin"):
                self.add_pin(pin, bus)
        storage = group.all("ff") + group.all("latch")
        self.register = bool(storage) and not self.clock_gate
        for element in storage:
            clock = element.get("clocked_on") or element.get("enable")
            if clock:
                self.clock_pin = re.sub(r"[!'()\s]", "", clock)
        self.inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        self.outputs = [pin for pin, direction in self.directions.items() if direction == "output"]

    def add_pin(self, pin, bus):
        name = pin.args[0]
        direction = pin.get("direction") or (bus.get("direction") if bus else None)
        base = name.split("[")[0]
        self.directions[base] = direction
        if pin.get("capacitance"):
            self.capacitance[base] = float(pin.get("capacitance"))
        if pin.get("function"):
            self.function[base] = pin.get("function")
        for group in pin.all("internal_power"):
            self.power[base].append(PowerGroup(group))

    # One input, one output, and the output is the input or its inverse
    def is_repeater(self):
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        function = re.sub(r"[()\s]", "", self.function.get(self.outputs[0], ""))
        source = self.inputs[0]
        return function in (source, f"!{source}", f"{source}'")


def read_cells(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        for group in library.all("cell"):
            cell = Cell(group)
            cells[cell.name] = cell
        say(f"{path}: {len(library.all('cell'))} cells")
    return cells


# Boolean conditions of the Liberty, as the probability that they hold
# when each pin is high for its duty independently of the others
TRUTH_TABLES = {}


def truth_table(expression):
    if expression not in TRUTH_TABLES:
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
        python = re.sub(r"([A-Za-z_]\w*)\s*'", r"(not \1)", expression)
        python = python.replace("!", " not ").replace("*", " and ").replace("&", " and ")
        python = python.replace("+", " or ").replace("|", " or ").replace("^", " != ")
        try:
            code = compile(python.strip(), expression, "eval")
            states = [values for values in itertools.product((False, True), repeat=len(names))
                      if eval(code, {}, dict(zip(names, values)))]
        except (SyntaxError, NameError, TypeError):
            fail(f"unparsed Liberty condition {expression!r}")
        TRUTH_TABLES[expression] = (names, states)
    return TRUTH_TABLES[expression]


def condition_probability(expression, duties):
    names, states = truth_table(expression)
    for name in names:
        if name not in duties:
            fail(f"no duty for pin {name} of the condition {expression!r}")
    probability = 0.0
    for values in states:
        weight = 1.0
        for name, value in zip(names, values):
            weight *= duties[name] if value else 1.0 - duties[name]
        probability += weight
    return probability


# Netlist

def read_netlist(path):
    text = need(path, "netlist").read_text()
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path}: expected one flat module, found {len(modules)}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(bound) for bound in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for found in statement.finditer(text):
        cell, name, body = found.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, expression in connection.findall(body):
            if expression.startswith("{"):
                nets = [net_name(part) for part in expression[1:-1].split(",")]
            else:
                nets = [net_name(expression)] if expression else []
            pins[pin] = [net for net in nets if net is not None]
        instances[name] = (cell, pins)
    if re.search(r"^\s*assign\b", text, re.M):
        fail(f"{path}: assign statements are not read")
    return ports, instances


def net_name(text):
    text = text.strip()
    if not text or re.match(r"\d+'[bdhBDH]", text):
        return None
    return text.lstrip("\\").strip()


# Sign-off figures

def read_power_table(path):
    rows = {}
    with need(path, "power table").open() as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: header {header} is not {expected}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed row {line.strip()!r}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed row {line.strip()!r}")
            # Internal power may be negative, as the Liberty tables of some
            # cells give it; switching and leakage power may not.
            if any(math.isnan(value) for value in (internal, switching, leakage, total)) \
                    or switching < 0 or leakage < 0:
                fail(f"{path}:{number}: negative or missing figure in {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-5 * total + 1e-18:
                fail(f"{path}:{number}: parts do not add up to the total in {line.strip()!r}")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        fail(f"{path}: no rows")
    return rows


def read_activity(path, wanted):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    settings = 0
    trailer = None
    with need(path, "activity").open() as lines:
        for number, line in enumerate(lines, start=1):
            found = pattern.match(line.rstrip("\n"))
            if not found:
                # The settings end with the loop that applies them
                if settings and line.startswith("foreach "):
                    trailer = number
                    continue
                if trailer is None or line.startswith("set "):
                    fail(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
                continue
            if trailer is not None:
                fail(f"{path}:{number}: a setting after the loop at line {trailer}")
            settings += 1
            name = found.group(1).replace("\\", "")
            if wanted(name):
                activity[name] = (float(found.group(2)), float(found.group(3)))
    if not settings:
        fail(f"{path}: no activity settings")
    return activity


# The netlist's layout must be the one that the run read
def check_layout(report, netlist):
    recorded = [digest for path, digest in report.get("inputs", {}).items() if path.endswith("/6_final.def")]
    if not recorded:
        fail("the sign-off report names no 6_final.def among its inputs")
    layout = need(Path(netlist).with_name("6_final.def"), "layout of the netlist")
    sha256 = hashlib.sha256()
    sha1 = hashlib.sha1()
    with layout.open("rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha256.update(block)
            sha1.update(block)
    if sha256.hexdigest() not in recorded:
        fail(f"{layout} is not the layout that the run read")
    return sha1.hexdigest()


# Units of the hierarchy

LANE_PARTS = {
    "u_strip": "strip",
    "u_butterfly": "butterfly",
    "u_peak_search": "peak search",
    "u_pair_a0": "buffers",
    "u_pair_a1": "buffers",
    "u_pair_b0": "buffers",
    "u_pair_b1": "buffers",
}

CLOCK_TREE = "clock tree"


def unit_of(name):
    found = re.match(r"g_lane\[(\d+)\]\.u_lane\.([^.]+)\.", name)
    if found:
        return f"lane {found.group(1)} {LANE_PARTS.get(found.group(2), 'control')}"
    found = re.match(r"g_lane\[(\d+)\]\.u_lane\.", name)
    if found:
        return f"lane {found.group(1)} control"
    if name.startswith("u_est.u_averager."):
        return "averager"
    prefixes = {
        "u_capture.": "capture",
        "u_bcast.": "distribution",
        "u_est.": "estimator",
        "u_seq.": "sequencer",
        "u_axil.": "sequencer",
        "u_reset_core.": "reset synchronizers",
        "u_reset_axi.": "reset synchronizers",
    }
    for prefix, unit in prefixes.items():
        if name.startswith(prefix):
            return unit
    return None


def port_unit(name):
    base = name.split("[")[0]
    if base.startswith("re_"):
        return "capture"
    if base.startswith("s_axi_") or base == "irq_done":
        return "sequencer"
    return None


def unit_order(unit):
    order = ["capture", "distribution"]
    for lane in range(16):
        order += [f"lane {lane} {part}" for part in ("strip", "butterfly", "peak search", "buffers", "control")]
    order += ["estimator", "averager", "sequencer", "reset synchronizers", CLOCK_TREE]
    return order.index(unit) if unit in order else len(order)


# Connectivity

class Design:
    def __init__(self, ports, instances, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, direction in ports.items():
            if direction == "input":
                self.drivers[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (cell_name, pins) in instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                fail(f"cell {cell_name} of {name} is in no Liberty")
            for pin, nets in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    fail(f"pin {pin} of {name} is not a pin of {cell_name}")
                for net in nets:
                    if direction == "output":
                        if net in self.drivers:
                            fail(f"net {net} has two drivers, {self.drivers[net][1]} and {name}")
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def outputs(self, name):
        cell_name, pins = self.instances[name]
        cell = self.cells[cell_name]
        return [net for pin in cell.outputs for net in pins.get(pin, [])]

    def inputs(self, name):
        cell_name, pins = self.instances[name]
        cell = self.cells[cell_name]
        return [net for pin in cell.inputs for net in pins.get(pin, [])]

    # Buffers, inverters and clock gates reached from the clock ports
    def clock_tree(self, clock_ports):
        tree = set()
        pending = [port for port in clock_ports if port in self.ports]
        if len(pending) != len(clock_ports):
            fail(f"clock ports {clock_ports} are not all ports of the netlist")
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                if load == "port" or load in tree:
                    continue
                cell = self.cells[self.instances[load][0]]
                if cell.is_repeater() or (cell.clock_gate and pin == self.clock_input(cell)):
                    tree.add(load)
                    pending.extend(self.outputs(load))
        return tree

    @staticmethod
    def clock_input(cell):
        for pin in cell.inputs:
            if pin in ("CLK", "CK", "GCLK_IN"):
                return pin
        return None


# Unit of each unnamed cell, found through the nets
class Attribution:
    def __init__(self, design, named_unit, stop):
        self.design = design
        self.named_unit = named_unit
        self.stop = stop
        self.forward_cache = {}
        self.backward_cache = {}
        self.loops = 0

    def neighbours(self, name, forward):
        design = self.design
        if forward:
            for net in design.outputs(name):
                for load, _ in design.loads.get(net, []):
                    yield ("port", _) if load == "port" else load
        else:
            for net in design.inputs(name):
                driver = design.drivers.get(net)
                if driver is None:
                    continue
                yield ("port", driver[1]) if driver[0] == "port" else driver[0]

    def reach(self, start, forward):
        cache = self.forward_cache if forward else self.backward_cache
        if start in cache:
            return cache[start]
        stack = [(start, iter(list(self.neighbours(start, forward))), set())]
        active = {start}
        while stack:
            name, pending, found = stack[-1]
            advanced = False
            for neighbour in pending:
                if isinstance(neighbour, tuple):
                    unit = port_unit(neighbour[1])
                    if unit:
                        found.add(unit)
                    continue
                unit = self.named_unit.get(neighbour)
                if unit:
                    found.add(unit)
                    continue
                if neighbour in self.stop:
                    continue
                if neighbour in cache:
                    found.update(cache[neighbour])
                    continue
                if neighbour in active:
                    self.loops += 1
                    continue
                active.add(neighbour)
                stack.append((neighbour, iter(list(self.neighbours(neighbour, forward))), set()))
                advanced = True
                break
            if advanced:
                continue
            stack.pop()
            active.discard(name)
            cache[name] = frozenset(found)
            if stack:
                stack[-1][2].update(found)
        return cache[start]

    def unit(self, name):
        forward = self.reach(name, True)
        if len(forward) == 1:
            return next(iter(forward)), "forward"
        backward = self.reach(name, False)
        if len(backward) == 1:
            return next(iter(backward)), "backward"
        if forward or backward:
            return None, "several units"
        return None, "no unit reached"


# Register clock pins
# The timer weights each conditional table of the clock pin by the
# probability of its condition and adds the table without a condition on
# top ("added"). Liberty's own reading takes that table only for the states
# that no condition covers ("fallback").
def clock_pin_power(name, cell, activity, slew, rule):
    pin = cell.clock_pin
    rate = activity.get(f"{name}.{pin}")
    if rate is None:
        fail(f"no activity for the clock pin {name}.{pin}")
    duties = {}
    for other in cell.inputs + cell.outputs:
        figure = activity.get(f"{name}.{other}")
        if figure is not None:
            duties[other] = figure[1]
    groups = cell.power.get(pin, [])
    if not groups:
        fail(f"{cell.name} has no internal power on its clock pin {pin}")
    conditional = 0.0
    held = 0.0
    default = None
    for group in groups:
        energy = group.energy(slew)
        if group.when is None:
            default = energy
            continue
        probability = condition_probability(group.when, duties)
        conditional += probability * energy
        held += probability
    default = default or 0.0
    if rule == "added":
        energy = default + conditional
    else:
        energy = conditional + max(0.0, 1.0 - held) * default
    return rate[0] * energy * 1e-12


def static_register(name, cell, activity):
    for pin in cell.inputs + cell.outputs:
        if pin == cell.clock_pin:
            continue
        figure = activity.get(f"{name}.{pin}")
        if figure is None or figure[0] != 0.0:
            return False
    return True


# Tables

def print_table(title, header, rows, widths):
    say(title)
    line = "  ".join(f"{text:>{width}}" if index else f"{text:<{width}}" for index, (text, width) in enumerate(zip(header, widths)))
    print(line)
    print("-" * len(line))
    for row in rows:
        print("  ".join(f"{text:>{width}}" if index else f"{text:<{width}}" for index, (text, width) in enumerate(zip(row, widths))))


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group and by unit")
    parser.add_argument("power_dir", help="sign-off folder of a power run")
    parser.add_argument("netlist", help="routed netlist of the layout that the run read")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the slow corner, once per file")
    parser.add_argument("--clock", action="append", default=[], help="clock port, once per clock")
    parser.add_argument("--slew", type=float, default=0.1, help="clock slew in ns at which the tables are read")
    parser.add_argument("--json", help="file for the figures")
    arguments = parser.parse_args(argv)

    power_dir = Path(arguments.power_dir)
    report = json.loads(need(power_dir / "report.json", "sign-off report").read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{power_dir}/report.json has no figure {key}")
    clocks = arguments.clock or ["clk", "axi_clk"]

    say(f"reading {power_dir}/power/instances.tsv")
    rows = read_power_table(power_dir / "power" / "instances.tsv")
    sums = [sum(row[index] for row in rows.values()) * 1e3 for index in (1, 2, 3)]
    total = sum(sums)
    for label, value, key in zip(("internal", "switching", "leakage"), sums,
                                 ("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        if abs(value - figures[key]) > TOLERANCE * figures["power_mw"]:
            fail(f"{label} power of the rows {value:.3f} mW differs from the report's {figures[key]:.3f} mW")
    if abs(total - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        fail(f"the rows add up to {total:.3f} mW, the report gives {figures['power_mw']:.3f} mW")
    say(f"{len(rows)} rows, {total:.3f} mW against the report's {figures['power_mw']:.3f} mW")

    sha1 = check_layout(report, arguments.netlist)
    say(f"layout {Path(arguments.netlist).with_name('6_final.def')}, SHA-1 {sha1}, as the run read it")
    cells = read_cells(arguments.liberty)
    say(f"reading {arguments.netlist}")
    ports, instances = read_netlist(arguments.netlist)
    say(f"{len(instances)} instances, {len(ports)} port bits")
    for name, (cell_name, _) in instances.items():
        if name not in rows:
            fail(f"instance {name} of the netlist has no row in the power table")
        if rows[name][0] != cell_name:
            fail(f"instance {name} is {cell_name} in the netlist and {rows[name][0]} in the power table")
    for name, row in rows.items():
        if row[0] not in cells:
            fail(f"cell {row[0]} of {name} is in no Liberty")
        if name not in instances and cells[row[0]].outputs:
            fail(f"instance {name} ({row[0]}) of the power table is not in the netlist")
    design = Design(ports, instances, cells)

    # Group of each cell
    tree = design.clock_tree(clocks)
    say(f"clock tree: {len(tree)} buffers, inverters and clock gates from {', '.join(clocks)}")
    group_of = {}
    for name, (cell_name, internal, switching, leakage) in rows.items():
        cell = cells[cell_name]
        if name not in instances:
            group = "fill, diodes, ties and unused spares"
        elif name in tree:
            group = CLOCK_TREE
        elif cell.memory or cell_name.startswith("RM_"):
            group = "macros"
        elif name.startswith("spare_") and not any(design.loads.get(net) for net in design.outputs(name)):
            group = "fill, diodes, ties and unused spares"
        elif cell.register:
            group = "registers"
        elif not cell.inputs:
            group = "fill, diodes, ties and unused spares"
        elif cell.clock_gate:
            fail(f"clock gate {name} is not reached from the clock ports")
        else:
            group = "logic"
        group_of[name] = group

    # Register clock pins
    say("reading the activity of the register pins")
    registers = [name for name, group in group_of.items() if group == "registers"]
    register_set = set(registers)
    gates = {name for name in tree if cells[rows[name][0]].clock_gate}
    activity = read_activity(power_dir / "activity" / "activity.tcl",
                             lambda pin: pin in clocks or pin.rsplit(".", 1)[0] in register_set
                             or pin.rsplit(".", 1)[0] in gates)
    for clock in clocks:
        if clock not in activity:
            fail(f"no activity for the clock port {clock}")

    # Compare each gated clock's rate with its enable's duty
    worst = 0.0
    for gate in sorted(gates):
        cell = cells[rows[gate][0]]
        figures_of = {pin: activity.get(f"{gate}.{pin}") for pin in cell.inputs + cell.outputs}
        enable = [pin for pin in cell.inputs if pin not in ("CLK", "SCE")]
        if None in figures_of.values() or len(enable) != 1 or len(cell.outputs) != 1:
            fail(f"clock gate {gate}: no activity for its pins, or pins other than a clock, an enable and a scan enable")
        expected = figures_of["CLK"][0] * figures_of[enable[0]][1]
        rate = figures_of[cell.outputs[0]][0]
        worst = max(worst, abs(rate - expected) / max(expected, rate, 1.0))
    say(f"{len(gates)} clock gates: gated clock rate against clock rate times enable duty within {100 * worst:.2f}%")

    timer_clock = {}
    single_clock = {}
    for name in registers:
        cell = cells[rows[name][0]]
        timer_clock[name] = clock_pin_power(name, cell, activity, arguments.slew, "added")
        single_clock[name] = clock_pin_power(name, cell, activity, arguments.slew, "fallback")

    # Calibrate the tables on registers whose data is static: their internal
    # power is their clock pin's alone.
    ratios = defaultdict(list)
    for name in registers:
        cell = cells[rows[name][0]]
        if static_register(name, cell, activity) and timer_clock[name] > 0:
            ratios[cell.name].append(rows[name][1] / timer_clock[name])
    if not ratios:
        fail("no register with static data to calibrate the clock-pin energy")
    calibration = {}
    spread = 0.0
    for cell_name, values in sorted(ratios.items()):
        middle = sorted(values)[len(values) // 2]
        calibration[cell_name] = middle
        deviation = max(abs(value - middle) for value in values) / middle
        spread = max(spread, deviation)
        say(f"clock-pin calibration {cell_name}: {len(values)} static registers, table x {middle:.4f} "
            f"(from {min(values):.4f} to {max(values):.4f})")
    fallback_calibration = sorted(itertools.chain(*ratios.values()))[sum(len(v) for v in ratios.values()) // 2]
    for name in registers:
        scale = calibration.get(rows[name][0], fallback_calibration)
        timer_clock[name] *= scale
        single_clock[name] *= scale

    # Check the conditions' weighting on registers whose data moves at under
    # a thousandth of their clock: the rest of their internal power is small.
    quiet = []
    for name in registers:
        cell = cells[rows[name][0]]
        rate = activity[f"{name}.{cell.clock_pin}"][0]
        others = [activity.get(f"{name}.{pin}", (0.0, 0.0))[0] for pin in cell.inputs + cell.outputs if pin != cell.clock_pin]
        if rate > 0 and 0 < max(others) < 1e-3 * rate:
            quiet.append(rows[name][1] / timer_clock[name])
    if not quiet:
        fail("no register with slow data to check the clock-pin energy")
    quiet.sort()
    error = max(spread, max(abs(value - 1) for value in quiet))
    say(f"clock-pin check on {len(quiet)} registers with slow data: internal power over the estimate "
        f"{quiet[0]:.4f} to {quiet[-1]:.4f}, median {quiet[len(quiet) // 2]:.4f}")

    # An estimate above a register's internal power is cut to it
    clock_pins = {}
    clamped = 0
    clamped_power = 0.0
    for name in registers:
        estimate = timer_clock[name]
        internal = rows[name][1]
        if estimate > internal:
            clamped += 1
            clamped_power += estimate - internal
            estimate = internal
        clock_pins[name] = estimate
    clock_pin_total = sum(clock_pins.values())
    single_total = sum(min(single_clock[name], rows[name][1]) for name in registers)
    say(f"register clock pins: {clock_pin_total * 1e3:.3f} mW +- {error * clock_pin_total * 1e3:.3f} mW "
        f"({100 * error:.1f}%) as the timer counts them; {clamped} registers cut to their internal power, "
        f"by {clamped_power * 1e3:.3f} mW in all")
    say(f"register clock pins with one table group per edge: {single_total * 1e3:.3f} mW")

    # Groups
    group_power = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell_name, internal, switching, leakage) in rows.items():
        group = group_of[name]
        if group == "registers":
            entry = group_power["register clock pins"]
            entry[0] += 1
            entry[1] += clock_pins[name]
            entry = group_power["other register power"]
            entry[0] += 1
            entry[1] += internal - clock_pins[name]
            entry[2] += switching
        else:
            entry = group_power[group]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
        group_power["leakage"][3] += leakage
    group_power["leakage"][0] = len(rows)
    group_names = [CLOCK_TREE, "register clock pins", "other register power", "logic", "macros",
                   "fill, diodes, ties and unused spares", "leakage"]
    group_rows = []
    group_sum = 0.0
    for group in group_names:
        count, internal, switching, leakage = group_power[group]
        value = internal + switching + leakage
        group_sum += value
        group_rows.append((group, count, internal, switching, leakage, value))
    if abs(group_sum * 1e3 - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        fail(f"the groups add up to {group_sum * 1e3:.3f} mW, the report gives {figures['power_mw']:.3f} mW")
    print_table(
        f"power by group, {CORNER}, {report.get('name', '?')}",
        ["group", "cells", "internal", "switching", "leakage", "mW", "share"],
        [(group, count, milliwatts(internal), milliwatts(switching), milliwatts(leakage), milliwatts(value),
          f"{100 * value / group_sum:.1f}%") for group, count, internal, switching, leakage, value in group_rows]
        + [("total", len(rows), "", "", "", milliwatts(group_sum), "100.0%")],
        [38, 7, 9, 10, 8, 9, 7],
    )

    # Parts of the clock tree
    parts = defaultdict(lambda: [0, 0.0])
    port_trees = {clock: design.clock_tree([clock]) for clock in clocks}
    for name in tree:
        cell_name, internal, switching, _ = rows[name]
        if cells[cell_name].clock_gate:
            part = "clock gates"
        elif name.startswith("axi_clk_root"):
            part = "AXI clock root chain"
        else:
            part = " and ".join(clock for clock in clocks if name in port_trees[clock]) + " buffers and inverters"
        parts[part][0] += 1
        parts[part][1] += internal + switching
    print_table(
        "clock tree by part, internal and switching",
        ["part", "cells", "mW"],
        [(part, count, milliwatts(value)) for part, (count, value) in sorted(parts.items(), key=lambda item: -item[1][1])],
        [30, 7, 9],
    )

    # Units
    named_unit = {}
    for name in instances:
        unit = unit_of(name)
        if unit:
            named_unit[name] = unit
    attribution = Attribution(design, named_unit, tree)
    unit_of_cell = {}
    how = defaultdict(lambda: [0, 0.0])
    for name, (cell_name, internal, switching, leakage) in rows.items():
        value = internal + switching + leakage
        if group_of[name] == CLOCK_TREE:
            unit, method = CLOCK_TREE, "clock tree"
        elif name in named_unit:
            unit, method = named_unit[name], "name"
        elif name not in instances or group_of[name] == "fill, diodes, ties and unused spares" and not design.outputs(name):
            unit, method = None, "no unit reached"
        else:
            unit, method = attribution.unit(name)
        unit_of_cell[name] = unit
        how[method][0] += 1
        how[method][1] += value
    if attribution.loops:
        say(f"{attribution.loops} loops met in the nets and cut")
    columns = ["clock tree", "register clock pins", "other register power", "logic", "macros", "leakage"]
    unit_power = defaultdict(lambda: defaultdict(float))
    unit_registers = defaultdict(lambda: [0, 0.0])
    fastest = max(activity[clock][0] for clock in clocks)
    for name, (cell_name, internal, switching, leakage) in rows.items():
        unit = unit_of_cell[name] or "not attributed"
        group = group_of[name]
        table = unit_power[unit]
        if group == "registers":
            cell = cells[cell_name]
            unit_registers[unit][0] += 1
            unit_registers[unit][1] += activity[f"{name}.{cell.clock_pin}"][0] / fastest
            table["register clock pins"] += clock_pins[name]
            table["other register power"] += internal - clock_pins[name] + switching
        elif group == "fill, diodes, ties and unused spares":
            table["logic"] += internal + switching
        else:
            table[group] += internal + switching
        table["leakage"] += leakage
    units = sorted(unit_power, key=unit_order)
    unit_rows = []
    unit_sum = 0.0
    for unit in units:
        table = unit_power[unit]
        value = sum(table[column] for column in columns)
        unit_sum += value
        unit_rows.append([unit] + [table[column] for column in columns] + [value])
    # Registers of each unit, and the mean rate of their clocks against the fastest clock
    clocking = {unit: (count, rate / count if count else 0.0) for unit, (count, rate) in unit_registers.items()}
    if abs(unit_sum * 1e3 - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        fail(f"the units add up to {unit_sum * 1e3:.3f} mW, the report gives {figures['power_mw']:.3f} mW")
    print_table(
        "power by unit (mW), with each unit's registers and their mean clock rate",
        ["unit", "clock", "clock pins", "registers", "logic", "macros", "leakage", "total", "share", "regs", "rate"],
        [[row[0]] + [milliwatts(value) for value in row[1:]] + [f"{100 * row[-1] / unit_sum:.1f}%"]
         + [clocking.get(row[0], (0, 0.0))[0], f"{100 * clocking.get(row[0], (0, 0.0))[1]:.0f}%"] for row in unit_rows]
        + [["total"] + [""] * 6 + [milliwatts(unit_sum), "100.0%", len(registers), ""]],
        [22, 8, 10, 9, 8, 8, 8, 8, 6, 6, 5],
    )
    print_table(
        "how the cells were given a unit",
        ["method", "cells", "mW"],
        [(method, count, milliwatts(value)) for method, (count, value) in sorted(how.items(), key=lambda item: -item[1][1])],
        [20, 8, 9],
    )

    if arguments.json:
        result = {
            "generated_by": "scripts/power_breakdown.py",
            "power_dir": str(power_dir),
            "netlist": str(arguments.netlist),
            "layout_sha1": sha1,
            "report_power_mw": figures["power_mw"],
            "groups": {group: {"cells": count, "internal_mw": internal * 1e3, "switching_mw": switching * 1e3,
                               "leakage_mw": leakage * 1e3, "power_mw": value * 1e3}
                       for group, count, internal, switching, leakage, value in group_rows},
            "units": {row[0]: dict(zip([column + "_mw" for column in columns] + ["power_mw"],
                                       [value * 1e3 for value in row[1:]]),
                                   registers=clocking.get(row[0], (0, 0.0))[0],
                                   clock_rate=clocking.get(row[0], (0, 0.0))[1]) for row in unit_rows},
            "clock_tree_parts": {part: {"cells": count, "power_mw": value * 1e3} for part, (count, value) in parts.items()},
            "attribution": {method: {"cells": count, "power_mw": value * 1e3} for method, (count, value) in how.items()},
            "clock_pins": {
                "slew_ns": arguments.slew,
                "calibration": {cell: {"registers": len(ratios[cell]), "scale": scale} for cell, scale in calibration.items()},
                "spread": spread,
                "quiet_registers": len(quiet),
                "quiet_ratio": [quiet[0], quiet[len(quiet) // 2], quiet[-1]],
                "error": error,
                "timer_mw": clock_pin_total * 1e3,
                "one_group_per_edge_mw": single_total * 1e3,
                "clamped": clamped,
                "clamped_mw": clamped_power * 1e3,
            },
        }
        Path(arguments.json).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.json).write_text(json.dumps(result, indent=1) + "\n")
        say(f"figures in {arguments.json}")
    say(f"PASS: groups and units add up to {unit_sum * 1e3:.3f} mW, the report's {figures['power_mw']:.3f} mW")


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"power_breakdown: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
