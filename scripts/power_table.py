#!/usr/bin/env python3
# ============================================================================
# power_table.py
# Energy per core cycle by group, unit and macro
# ============================================================================

import argparse
import collections
import json
import re
import sys
import textwrap
from pathlib import Path

UNITS = ["pix_in", "ridge", "bgest", "devtrk", "blend", "axi_master", "regs"]
RESET_SYNC = ("u_core_rst", "u_reg_rst")
CLOCK_PORTS = ("clk_core", "clk_reg")
GROUPS = ["clock", "sequential", "combinational", "macro"]
REPORT_GROUPS = {"clock": "clock_power_mw", "sequential": "sequential_power_mw",
                 "combinational": "combinational_power_mw", "macro": "macro_power_mw"}
KINDS = ["internal", "switching", "leakage"]
TOLERANCE = 0.005

# A flop holds its value through an enable multiplexer when its Q reaches its
# own D through at most this many logic cells (buffers and delay cells are
# not counted, since the flow inserts them)
HOLD_LOGIC_CELLS = 3
SOURCE_DEPTH = 4


class InputError(Exception):
    pass


def need_file(path):
    if not path.is_file():
        raise InputError(f"missing file: {path}")
    return path


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIB_NAME = re.compile(r"[A-Za-z_][\w.]*")
LIB_SPACE = re.compile(r"(?:\s|\\\n|/\*.*?\*/)*", re.S)
LIB_VALUE = re.compile(r"[^;\n}]*")


def read_liberty(path):
    text = need_file(path).read_text()

    def skip(at):
        return LIB_SPACE.match(text, at).end()

    def parse_args(at):
        depth = 0
        start = at
        while at < len(text):
            if text[at] == "(":
                depth += 1
            elif text[at] == ")":
                depth -= 1
                if depth == 0:
                    return text[start + 1:at], at + 1
            elif text[at] == '"':
                at = text.index('"', at + 1)
            at += 1
        raise InputError(f"{path}: unbalanced parentheses")

    def parse_body(at, group):
        while True:
            at = skip(at)
            if at >= len(text):
                if group.kind != "file":
                    raise InputError(f"{path}: group {group.kind} is not closed")
                return at
            if text[at] == "}":
                return at + 1
            if text[at] == ";":
                at += 1
                continue
            name = LIB_NAME.match(text, at)
            if not name:
                line = text.count("\n", 0, at) + 1
                raise InputError(f"{path}:{line}: unparsed text {text[at:at + 40]!r}")
            key = name.group(0)
            at = skip(name.end())
            if text[at] == ":":
                at = skip(at + 1)
                if text[at] == '"':
                    end = text.index('"', at + 1)
                    value = text[at + 1:end]
                    at = end + 1
                else:
                    plain = LIB_VALUE.match(text, at)
                    value = plain.group(0).strip()
                    at = plain.end()
                group.attrs[key] = value
            elif text[at] == "(":
                args, at = parse_args(at)
                after = skip(at)
                if after < len(text) and text[after] == "{":
                    child = Group(key, args.strip().strip('"'))
                    group.groups.append(child)
                    at = parse_body(after + 1, child)
                else:
                    group.attrs.setdefault(key, args)
            else:
                line = text.count("\n", 0, at) + 1
                raise InputError(f"{path}:{line}: unparsed text {text[at:at + 40]!r}")

    root = Group("file", "")
    parse_body(0, root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise InputError(f"{path}: expected one library group")
    return libraries[0]


class Cell:
    def __init__(self, name):
        self.name = name
        self.outputs = set()
        self.inputs = set()
        self.flop = False
        self.clock_gate = False
        self.memory = False
        self.clock_pins = set()
        self.pin_power = {}      # pin -> [(when, rise pJ, fall pJ)]


def scalar_value(group, kind):
    tables = group.find(kind)
    if not tables:
        return 0.0
    values = tables[0].attrs.get("values")
    if values is None:
        raise InputError(f"{kind} without values")
    numbers = re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", values)
    if len(numbers) != 1:
        raise InputError(f"{kind} is not a scalar table")
    return float(numbers[0])


def read_cells(paths):
    cells = {}
    for path in paths:
        library = read_liberty(path)
        unit = library.attrs.get("leakage_power_unit", "")
        for group in library.find("cell"):
            cell = Cell(group.args)
            cell.flop = bool(group.find("ff"))
            cell.clock_gate = "clock_gating_integrated_cell" in group.attrs
            cell.memory = bool(group.find("memory"))
            pins = []
            for pin in group.find("pin"):
                pins.append((pin.args, pin, pin.attrs.get("direction")))
            for bus in group.find("bus"):
                pins.append((bus.args, bus, bus.attrs.get("direction")))
                for member in bus.find("pin"):
                    pins.append((member.args, member, bus.attrs.get("direction")))
            for name, pin, direction in pins:
                base = name.split("[")[0]
                if direction == "output":
                    cell.outputs.add(base)
                elif direction == "input":
                    cell.inputs.add(base)
                if pin.attrs.get("clock") == "true":
                    cell.clock_pins.add(base)
                for power in pin.find("internal_power") if cell.memory else []:
                    if "related_pin" in power.attrs:
                        continue
                    when = power.attrs.get("when", "")
                    entry = (when, scalar_value(power, "rise_power"), scalar_value(power, "fall_power"))
                    cell.pin_power.setdefault(base, []).append(entry)
            cells[cell.name] = cell
        if not unit:
            raise InputError(f"{path}: no leakage_power_unit")
    return cells


def when_duty(expression, probability):
    """Duty of a Liberty condition from independent pin probabilities."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!&|()]", expression)
    position = 0

    def term():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return 1.0 - term()
        if token == "(":
            value = either()
            position += 1
            return value
        return probability(token)

    def both():
        nonlocal position
        value = term()
        while position < len(tokens) and tokens[position] == "&":
            position += 1
            value *= term()
        return value

    def either():
        nonlocal position
        value = both()
        while position < len(tokens) and tokens[position] == "|":
            position += 1
            other = both()
            value = value + other - value * other
        return value

    if not tokens:
        return 1.0
    return either()


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

NET_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|[(){},.;])")


class Netlist:
    def __init__(self):
        self.ports = {}          # name -> direction
        self.instances = {}      # name -> (cell, {pin: [nets]})
        self.driver = {}         # net -> (instance, pin) or (None, port)
        self.loads = collections.defaultdict(list)


def read_netlist(path, cells):
    text = need_file(path).read_text()
    netlist = Netlist()
    body = text.split(";", 1)
    if not body[0].lstrip().startswith("module "):
        raise InputError(f"{path}: no module header")
    for statement in body[1].split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        words = statement.split()
        if words[0] in ("input", "output"):
            if len(words) == 2:
                netlist.ports[words[1]] = words[0]
            elif len(words) == 3 and re.fullmatch(r"\[\d+:\d+\]", words[1]):
                high, low = (int(v) for v in words[1][1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.ports[f"{words[2]}[{bit}]"] = words[0]
            else:
                raise InputError(f"{path}: unparsed port statement {statement[:60]!r}")
            continue
        if words[0] == "wire":
            continue
        if words[0] == "endmodule":
            continue
        tokens = []
        at = 0
        while at < len(statement):
            match = NET_TOKEN.match(statement, at)
            if not match:
                raise InputError(f"{path}: unparsed instance text {statement[at:at + 60]!r}")
            tokens.append(match.group(1))
            at = match.end()
            while at < len(statement) and statement[at].isspace():
                at += 1
        cell_name, instance = tokens[0], tokens[1].lstrip("\\")
        if cell_name not in cells:
            raise InputError(f"{path}: cell {cell_name} of {instance} is in no Liberty file")
        if tokens[2] != "(" or tokens[-1] != ")":
            raise InputError(f"{path}: unparsed instance {instance}")
        pins = {}
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                raise InputError(f"{path}: unparsed connection of {instance}")
            pin = tokens[index + 1]
            index += 3
            nets = []
            if tokens[index] == "{":
                index += 1
                while tokens[index] != "}":
                    if tokens[index] != ",":
                        nets.append(tokens[index].lstrip("\\"))
                    index += 1
                index += 1
            elif tokens[index] != ")":
                nets.append(tokens[index].lstrip("\\"))
                index += 1
            if tokens[index] != ")":
                raise InputError(f"{path}: unparsed connection {pin} of {instance}")
            index += 1
            pins[pin] = nets
        netlist.instances[instance] = (cell_name, pins)

    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.driver[port] = (None, port)
        else:
            netlist.loads[port].append((None, port))
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = cells[cell_name]
        for pin, nets in pins.items():
            if pin in cell.outputs:
                for net in nets:
                    if net in netlist.driver:
                        raise InputError(f"{path}: net {net} has two drivers")
                    netlist.driver[net] = (instance, pin)
            elif pin in cell.inputs:
                for net in nets:
                    netlist.loads[net].append((instance, pin))
            else:
                raise InputError(f"{path}: pin {pin} of {cell_name} has no direction")
    return netlist


# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
RECORD_LINE = re.compile(r"^record (\d+) done at cycle (\d+), (\d+) cycles after its last pixel$")


class Run:
    def __init__(self, label, folder):
        self.label = label
        self.folder = Path(folder)


def read_report(run):
    report = json.loads(need_file(run.folder / "report.json").read_text())
    figures = report.get("figures", {})
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "period_ns",
              "workload_ns", "workload_energy_nj", "bench_period_start_ns"] + list(REPORT_GROUPS.values())
    for key in wanted:
        if not isinstance(figures.get(key), (int, float)):
            raise InputError(f"{run.folder}/report.json: no figure {key}")
    run.figures = figures
    run.period = figures["period_ns"]
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    window = [re.search(r"activity is counted from (\S+) to (\S+) ns", note) for note in notes]
    window = [match for match in window if match]
    if len(window) != 1:
        raise InputError(f"{run.folder}/report.json: the power check does not state its activity window")
    run.note_window = (float(window[0].group(1)), float(window[0].group(2)))


def read_instances(run):
    path = need_file(run.folder / "power" / "instances.tsv")
    run.power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise InputError(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: unparsed line")
            try:
                values = [float(v) for v in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line")
            if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
                raise InputError(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in run.power:
                raise InputError(f"{path}:{number}: instance {fields[0]} twice")
            run.power[fields[0]] = (fields[1], values[0], values[1], values[2], values[3])


def read_activity(run):
    path = need_file(run.folder / "activity" / "activity.tcl")
    run.activity = {}
    applied = False
    with open(path) as script:
        lines = script.read().split("\n")
    for number, line in enumerate(lines, 1):
        match = ACTIVITY_LINE.match(line)
        if match:
            name = match.group(1).replace("\\$", "$").replace("\\[", "[").replace("\\]", "]")
            try:
                run.activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line")
            continue
        if line.startswith("foreach {objects setter}"):
            # The closing block applies the table; its text is checked whole
            tail = "\n".join(lines[number - 1:])
            if "sta::set_power_pin_activity" not in tail or tail.count("{") != tail.count("}"):
                raise InputError(f"{path}:{number}: unparsed closing block")
            applied = True
            break
        if line.strip():
            raise InputError(f"{path}:{number}: unparsed line")
    if not applied:
        raise InputError(f"{path}: the table is never applied")


def read_bench(run):
    path = need_file(run.folder / "activity" / "run.log")
    run.records = {}
    run.period_start_ns = None
    period = None
    for number, line in enumerate(need_file(path).read_text().splitlines(), 1):
        match = RECORD_LINE.match(line)
        if match:
            record, done, after = (int(v) for v in match.groups())
            run.records[record] = (done - after, done)
        elif line.startswith("FIGURE period_start_ns "):
            run.period_start_ns = float(line.split()[2])
        elif line.startswith("run workload, "):
            period = float(re.search(r"clk_core ([\d.]+) ns", line).group(1))
        elif re.match(r"^(FIGURE \w+ \d+|\d+ frames checked in \d+ cycles|BENCH PASS|SIGNOFF .*|- .*|)$", line):
            continue
        else:
            raise InputError(f"{path}:{number}: unparsed line")
    if period is None or abs(period - run.period) > 1e-6:
        raise InputError(f"{path}: the workload ran at {period} ns, the report gives {run.period} ns")
    if run.period_start_ns is None or not run.records:
        raise InputError(f"{path}: no period start or no frame record")
    run.start_cycle = run.period_start_ns / run.period
    run.window_cycles = run.figures["workload_ns"] / run.period
    start, end = run.note_window
    if abs(start - run.period_start_ns) > 1e-5 * start or \
            abs(end - start - run.figures["workload_ns"]) > 1e-5 * end:
        raise InputError(f"{path}: the period start {run.period_start_ns} ns and workload_ns do not fit the "
                         f"power check's window {start} to {end} ns")


def read_frames(path):
    frames = {}
    for line in need_file(path).read_text().splitlines():
        match = re.match(r"^// record (\d+): (\d+) x (\d+), (\w+), parity (\d), (history|no history)$", line)
        if match:
            record = int(match.group(1))
            frames[record] = dict(width=int(match.group(2)), height=int(match.group(3)), outcome=match.group(4),
                                  parity=int(match.group(5)), history=match.group(6) == "history")
    if not frames:
        raise InputError(f"{path}: no frame record")
    return frames


# ----------------------------------------------------------------------------
# Design structure
# ----------------------------------------------------------------------------

def named_unit(instance):
    if instance.startswith("spare_"):
        return "spare pool"
    head = instance.split(".", 1)[0]
    if head in RESET_SYNC:
        return "reset sync"
    if head.startswith("u_") and head[2:] in UNITS:
        return head[2:]
    return None


def sub_unit(instance):
    parts = re.split(r"\.(?![^\[]*\])", instance)
    unit = named_unit(instance)
    if unit in ("spare pool", "reset sync"):
        return unit
    if len(parts) > 2 and re.match(r"[ug]_", parts[1]):
        return parts[0] + "." + re.sub(r"\[\d+\]", "", parts[1])
    return parts[0]


def register_name(instance):
    return re.sub(r"\[\d+\]", "", instance.split("$", 1)[0])


def is_buffer(cell_name):
    return re.match(r"sg13g2_(buf|dlygate)", cell_name) is not None


def is_inverter(cell_name):
    return re.match(r"sg13g2_inv_", cell_name) is not None


class Design:
    """Units, clock tree and flop structure of the routed netlist."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.kind = {}
        for instance, (cell_name, pins) in netlist.instances.items():
            cell = cells[cell_name]
            if cell.memory:
                kind = "macro"
            elif cell.clock_gate or instance.startswith("clkbuf"):
                kind = "clock"
            elif cell.flop:
                kind = "sequential"
            else:
                kind = "combinational"
            self.kind[instance] = kind
        self.trace_clocks()
        self.assign_units()
        self.find_hold_paths()

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def output_net(self, instance):
        cell_name, pins = self.netlist.instances[instance]
        nets = [net for pin, nets in pins.items() if pin in self.cells[cell_name].outputs for net in nets]
        return nets

    # Clock network -------------------------------------------------------

    def trace_clocks(self):
        netlist = self.netlist
        self.clock_parent = {}     # clock node -> parent node or port
        self.clock_root = {}       # clock node -> clock port
        self.sinks = {}            # sink instance -> driving node or port
        self.clock_other = []      # clock net loads that are no clock pin
        for port in CLOCK_PORTS:
            if port not in netlist.ports:
                raise InputError(f"no port {port} in the netlist")
            stack = [(port, port)]
            while stack:
                net, parent = stack.pop()
                for instance, pin in netlist.loads.get(net, []):
                    if instance is None:
                        self.clock_other.append((net, "port " + pin))
                        continue
                    cell_name = netlist.instances[instance][0]
                    # Antenna diodes hang on clock nets as on any other
                    if cell_name.startswith("sg13g2_antenna"):
                        continue
                    cell = self.cells[cell_name]
                    through = (cell.clock_gate and pin == "CLK") or \
                        ((is_buffer(cell_name) or is_inverter(cell_name)) and pin == "A")
                    if through:
                        if instance in self.clock_parent:
                            raise InputError(f"clock node {instance} is reached twice")
                        self.clock_parent[instance] = parent
                        self.clock_root[instance] = port
                        for out in self.output_net(instance):
                            stack.append((out, instance))
                    elif pin in cell.clock_pins and (cell.flop or cell.memory):
                        self.sinks[instance] = parent
                    else:
                        self.clock_other.append((instance, pin))

        # Units below every node
        self.node_units = collections.defaultdict(set)
        for sink, parent in self.sinks.items():
            unit = named_unit(sink) or "top level"
            node = parent
            while node in self.clock_parent:
                self.node_units[node].add(unit)
                node = self.clock_parent[node]

        self.named_clock = {i for i, kind in self.kind.items() if kind == "clock"}
        self.unnamed_clock_nodes = sorted(set(self.clock_parent) - self.named_clock)
        self.clock_not_on_tree = sorted(self.named_clock - set(self.clock_parent))

        # Gated or not, traced back from each sink
        self.sink_gated = {}
        self.sink_port = {}
        for sink, parent in self.sinks.items():
            gated = False
            node = parent
            while node in self.clock_parent:
                if self.cell(node).clock_gate:
                    gated = True
                node = self.clock_parent[node]
            self.sink_gated[sink] = gated
            self.sink_port[sink] = node

    def clock_branch(self, node):
        units = self.node_units.get(node, set())
        if len(units) == 1:
            return next(iter(units))
        return "trunk " + self.clock_root.get(node, "?")

    # Units ---------------------------------------------------------------

    def assign_units(self):
        self.unit = {}
        upstream = {}

        def sources(instance, depth):
            if instance in upstream:
                return upstream[instance]
            found = set()
            upstream[instance] = found
            if depth > 40:
                return found
            cell_name, pins = self.netlist.instances[instance]
            cell = self.cells[cell_name]
            for pin, nets in pins.items():
                if pin not in cell.inputs:
                    continue
                for net in nets:
                    driver, driver_pin = self.netlist.driver.get(net, (None, None))
                    if driver is None:
                        continue
                    unit = named_unit(driver)
                    if unit:
                        found.add(unit)
                    elif self.kind[driver] != "clock":
                        found |= sources(driver, depth + 1)
            return found

        def sinks(instance, seen):
            found = set()
            for net in self.output_net(instance):
                for load, pin in self.netlist.loads.get(net, []):
                    if load is None or load in seen:
                        continue
                    unit = named_unit(load)
                    if unit:
                        found.add(unit)
                    else:
                        seen.add(load)
                        found |= sinks(load, seen)
            return found

        for instance in self.netlist.instances:
            if self.kind[instance] == "clock":
                self.unit[instance] = "clock " + self.clock_branch(instance)
                continue
            unit = named_unit(instance)
            if unit is None:
                found = sources(instance, 0)
                if len(found) != 1:
                    found = sinks(instance, {instance})
                unit = next(iter(found)) if len(found) == 1 else "top level"
            self.unit[instance] = unit

    # Flops ---------------------------------------------------------------

    def find_hold_paths(self):
        """Flops whose Q returns to their own D through a few logic cells."""
        netlist = self.netlist
        self.hold_path = {}
        self.enable_sources = {}
        for flop, (_, pins) in netlist.instances.items():
            if self.kind[flop] != "sequential":
                continue
            start = pins.get("D", [None])[0]
            if start is None:
                continue
            parent = {start: None}
            queue = collections.deque([(start, 0)])
            found = None
            while queue and found is None:
                net, cost = queue.popleft()
                driver, driver_pin = netlist.driver.get(net, (None, None))
                if driver is None:
                    continue
                if driver == flop:
                    found = net
                    break
                kind = self.kind[driver]
                driver_cell = netlist.instances[driver][0]
                if kind != "combinational" or driver_cell.startswith("sg13g2_tie"):
                    continue
                step = 0 if is_buffer(driver_cell) else 1
                if cost + step > HOLD_LOGIC_CELLS:
                    continue
                cell = self.cells[driver_cell]
                for pin, nets in netlist.instances[driver][1].items():
                    if pin in cell.inputs:
                        for previous in nets:
                            if previous not in parent:
                                parent[previous] = net
                                queue.append((previous, cost + step))
            if found is None:
                continue
            self.hold_path[flop] = True

            # The cell that Q enters holds the enable beside the data
            entered = parent[found]
            if entered is None:
                self.enable_sources[flop] = {"its own Q"}
                continue
            entered_from = found
            cell_in = netlist.driver[entered][0]
            while is_buffer(netlist.instances[cell_in][0]) and parent.get(entered):
                entered_from = entered
                entered = parent[entered]
                cell_in = netlist.driver[entered][0]
            entered_cell = self.cells[netlist.instances[cell_in][0]]
            side = [n for p, nets in netlist.instances[cell_in][1].items()
                    if p in entered_cell.inputs for n in nets if n != entered_from]
            if side:
                widest = max(side, key=self.spread)
                self.enable_sources[flop] = self.source_registers(widest)

    def spread(self, net):
        count = 0
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            for load, pin in self.netlist.loads.get(current, []):
                if load is None or load in seen:
                    continue
                seen.add(load)
                cell_name = self.netlist.instances[load][0]
                if is_buffer(cell_name) or is_inverter(cell_name):
                    stack.extend(self.output_net(load))
                else:
                    count += 1
        return count

    def source_registers(self, net):
        found = set()
        queue = collections.deque([(net, 0)])
        seen = {net}
        while queue:
            current, cost = queue.popleft()
            driver, pin = self.netlist.driver.get(current, (None, None))
            if driver is None:
                if pin:
                    found.add("port " + re.sub(r"\[\d+\]", "", pin))
                continue
            kind = self.kind[driver]
            cell_name = self.netlist.instances[driver][0]
            if kind in ("sequential", "macro"):
                found.add(register_name(driver))
                continue
            if kind != "combinational" or cell_name.startswith("sg13g2_tie"):
                continue
            step = 0 if is_buffer(cell_name) or is_inverter(cell_name) else 1
            if cost + step > SOURCE_DEPTH:
                continue
            cell = self.cells[cell_name]
            for p, nets in self.netlist.instances[driver][1].items():
                if p in cell.inputs:
                    for previous in nets:
                        if previous not in seen:
                            seen.add(previous)
                            queue.append((previous, cost + step))
        return found


# ----------------------------------------------------------------------------
# Workload window
# ----------------------------------------------------------------------------

def frames_in_window(run, frames):
    """Frames whose pass 1 and pass 2 fall inside the power window."""
    start = run.start_cycle
    end = start + run.window_cycles
    pass1 = []
    pass2 = []
    for record, (last_pixel, done) in sorted(run.records.items()):
        if record not in frames:
            raise InputError(f"record {record} of the bench log is not in the workload's frames")
        pixels = frames[record]["width"] * frames[record]["height"]
        # The bench's cycle count runs one cycle behind the period start, so a
        # frame whose last pixel lies within one cycle of the start ends before it
        if last_pixel - start >= pixels - 1:
            pass1.append(record)
        elif last_pixel - start > 1:
            raise InputError(f"pass 1 of record {record} straddles the start of the power window")
        if last_pixel - start >= -1 and done <= end:
            pass2.append(record)
        elif done > start and last_pixel - start < -1:
            raise InputError(f"pass 2 of record {record} straddles the start of the power window")
    if not pass1:
        raise InputError(f"{run.folder}: no frame's pass 1 lies in the power window")
    return pass1, pass2


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

def clipped(low, high, limit):
    return max(0, min(high, limit - 1) - max(low, 0) + 1)


def least_accesses(instance, frames, window_frames):
    """Least reads and writes over the window, and the reason in one line."""
    name = instance.split(".")[1]
    chosen = [frames[r] for r in window_frames]
    history = [f for f in chosen if f["history"]]
    if name.startswith("u_lb"):
        reads = writes = 0
        for f in chosen:
            width, height = f["width"], f["height"]
            rows = 0
            for centre in range(height):
                low, high = max(0, centre - 3), min(height - 1, centre + 3)
                live = centre + 3 <= height - 1
                rows += high - low + 1 - (1 if live else 0)
            reads += rows * width // 2
            writes += height * width // 2
        return reads / 6, writes / 6, ("Each pixel row written once, and read once for each output row "
                                       "whose taps use it")
    if name == "u_colsum":
        total = sum(3 * (f["width"] // 4) * (f["height"] // 4) for f in chosen)
        return total, total, ("Each column's partial sum written after rows 0 to 2 of its 4-row group "
                              "and read before rows 1 to 3")
    if name.startswith("u_cur"):
        total = sum((f["width"] // 4) * (f["height"] // 4) // 8 for f in history) / 2
        return total, total, ("Each decimated word written and read once, in frames with history only, "
                              "since no tile match runs without")
    if name.startswith("u_sb"):
        writes = sum((f["width"] // 4) * (f["height"] // 4) // 8 for f in history) / 2
        reads = 0
        for f in history:
            columns, rows = f["width"] // 4, f["height"] // 4
            for ty in range(rows // 16):
                row_count = clipped(16 * ty - 4, 16 * ty + 19, rows)
                for tx in range(columns // 16):
                    low, high = max(16 * tx - 4, 0), min(16 * tx + 19, columns - 1)
                    reads += row_count * (high // 8 - low // 8 + 1)
        return reads / 2, writes, ("The previous decimated frame loaded once and each tile's 24 x 24 "
                                   "byte search area read once, in frames with history")
    if name.startswith("u_win"):
        slot = int(name[5:]) // 2
        writes = sum(512 for f in chosen if f["parity"] == slot)
        reads = 0
        for f in history:
            reads += 200 if f["parity"] == slot else 32
        return reads, writes, ("Each frame's window written once, and per match the template (64 words) "
                               "and the 80 x 80 search area (400 words) read once")
    raise InputError(f"no access rule for macro {instance}")


def macro_states(design, run, instance):
    """Probabilities of the clock-pin states, joint from the wrapper and enable structure."""
    enable = run.activity[instance + ".A_MEN"]
    write = run.activity[instance + ".A_WEN"]
    read = run.activity[instance + ".A_REN"]
    if abs(read[1] + write[1] - 1.0) > 1e-4 or abs(read[0] - write[0]) > 1e-3 * max(write[0], 1.0):
        raise InputError(f"{instance}: A_REN is not the inverse of A_WEN in the activity")
    return enable[1], write[1]


def write_groups(design, macros):
    """Macros whose A_WEN nets come from one driver through buffers and inverters."""
    netlist = design.netlist
    roots = collections.defaultdict(list)
    for instance in macros:
        net = netlist.instances[instance][1]["A_WEN"][0]
        while True:
            driver, pin = netlist.driver.get(net, (None, None))
            if driver is None:
                break
            cell_name = netlist.instances[driver][0]
            if not is_buffer(cell_name) and not is_inverter(cell_name):
                break
            net = netlist.instances[driver][1]["A"][0]
        roots[(driver, pin, net if driver is None else None)].append(instance)
    return list(roots.values())


def macro_accesses(design, run, macros):
    """Enabled, read and write probabilities per macro, joint states exact."""
    found = {}
    for group in write_groups(design, macros):
        enables = {m: macro_states(design, run, m)[0] for m in group}
        write = macro_states(design, run, group[0])[1]
        if len(group) == 1:
            # Each single wrapper's write enable implies its chip enable
            if write > enables[group[0]] + 1e-9:
                raise InputError(f"{group[0]}: A_WEN is high more often than A_MEN")
            found[group[0]] = (enables[group[0]], enables[group[0]] - write, write, write)
            continue
        # One write enable for the group: a read enables every macro of the
        # group, a write only the macro written
        common_read = (sum(enables.values()) - write) / len(group)
        for m in group:
            own_write = enables[m] - common_read
            if own_write < -1e-9 or common_read < -1e-9:
                raise InputError(f"{m}: shared write enable does not fit the chip enables")
            found[m] = (enables[m], common_read, own_write, write)
    return found


def independent_internal(design, run, instance):
    """Internal power of a macro in W with independent pins, as sign-off takes it."""
    cell_name, pins = design.netlist.instances[instance]
    cell = design.cells[cell_name]

    def probability(pin):
        return run.activity[f"{instance}.{pin}"][1]

    total = 0.0
    for pin, nets in pins.items():
        for index in range(len(nets)):
            name = f"{instance}.{pin}" if len(nets) == 1 else f"{instance}.{pin}[{len(nets) - 1 - index}]"
            if name not in run.activity:
                raise InputError(f"{run.label}: no activity for {name}")
            transitions = run.activity[name][0] / 2
            for when, rise, fall in cell.pin_power.get(pin, []):
                total += (rise + fall) * transitions * when_duty(when, probability) * 1e-12
    return total


def clock_pin_energy(cell, enable, write, own_write, joint):
    """Energy per clock rise of the clock pin, in pJ."""
    read = 1.0 - write
    if joint:
        states = {(1, 1, 0): own_write, (1, 0, 1): enable - own_write,
                  (0, 1, 0): write - own_write, (0, 0, 1): 1.0 - enable - (write - own_write)}

        def duty(expression):
            total = 0.0
            for (m, w, r), share in states.items():
                values = {"A_MEN": m, "A_WEN": w, "A_REN": r}
                if when_duty(expression, lambda pin: float(values[pin])) > 0.5:
                    total += share
            return total
    else:
        values = {"A_MEN": enable, "A_WEN": write, "A_REN": read}

        def duty(expression):
            return when_duty(expression, lambda pin: values[pin])
    return sum(rise * duty(when) for when, rise, fall in cell.pin_power.get("A_CLK", []))


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(title, header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(v)) for v in column) for column in columns]
    rule = "   " + "  ".join("=" * w for w in widths)

    numeric = [all(re.fullmatch(r"[-+]?[\d,.]+%?|--|", str(v)) for v in column[1:]) for column in columns]

    def line(values):
        cells = []
        for value, width, right in zip(values, widths, numeric):
            text = str(value)
            cells.append(text.rjust(width) if right else text.ljust(width))
        return ("   " + "  ".join(cells)).rstrip()

    out = [f".. table:: {title}", ""]
    out += [rule, line(header), rule]
    out += [line(row) for row in rows]
    out += [rule, ""]
    return "\n".join(out)


def words(value):
    names = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten"]
    return names[value] if 0 <= value < len(names) else f"{value:,}"


def pj(value):
    return f"{value:,.1f}"


def count(value):
    return f"{value:,.0f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "--"


def check(label, found, wanted):
    if abs(found - wanted) > TOLERANCE * abs(wanted) + 1e-9:
        raise InputError(f"{label}: the instances sum to {found:.4f} mW, the report gives {wanted:.4f} mW")
    return found - wanted


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

def group_sums(design, run):
    sums = {group: [0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    for instance, (cell, internal, switching, leakage, total) in run.power.items():
        group = design.kind.get(instance, "combinational")
        for index, value in enumerate((internal, switching, leakage, total)):
            sums[group][index] += value * 1e3
    return sums


def reconcile(design, run):
    extra = set(run.power) - set(design.netlist.instances)
    missing = set(design.netlist.instances) - set(run.power)
    if missing:
        raise InputError(f"{run.label}: {len(missing)} netlist instances have no power, "
                         f"for example {sorted(missing)[0]}")
    if any(not name.startswith("FILLER_") for name in extra):
        raise InputError(f"{run.label}: instances with power that the netlist lacks, "
                         f"for example {sorted(n for n in extra if not n.startswith('FILLER_'))[0]}")
    sums = group_sums(design, run)
    worst = 0.0
    for group, key in REPORT_GROUPS.items():
        difference = check(f"{run.label} {group}", sums[group][3], run.figures[key])
        worst = max(worst, abs(difference) / run.figures[key])
    for index, kind in enumerate(KINDS):
        total = sum(sums[group][index] for group in GROUPS)
        difference = check(f"{run.label} {kind}", total, run.figures[f"{kind}_power_mw"])
        worst = max(worst, abs(difference) / run.figures[f"{kind}_power_mw"])
    total = sum(sums[group][3] for group in GROUPS)
    difference = check(f"{run.label} total", total, run.figures["power_mw"])
    worst = max(worst, abs(difference) / run.figures["power_mw"])
    energy = run.figures["power_mw"] * run.figures["workload_ns"] * 1e-3
    check(f"{run.label} workload energy", energy, run.figures["workload_energy_nj"])

    # Clock gates alone
    gates = sum(run.power[i][4] * 1e3 for i in design.netlist.instances
                if design.cells[design.netlist.instances[i][0]].clock_gate)
    run.sums = sums
    run.worst = worst
    run.gate_power = gates
    run.fill_power = sum(run.power[i][4] * 1e3 for i in extra)


def unit_rows(design, runs):
    order = UNITS + ["spare pool", "reset sync", "top level"]
    table = {}
    for run in runs:
        per = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
        for instance, unit in design.unit.items():
            power = run.power[instance][4] * 1e3 * run.period
            kind = design.kind[instance]
            if unit.startswith("clock "):
                branch = unit[6:]
                key = branch if branch in order else branch
                per[key][3] += power
            elif kind == "sequential":
                per[unit][0] += power
            elif kind == "macro":
                per[unit][2] += power
            else:
                per[unit][1] += power
        per["top level"][1] += run.fill_power * run.period
        table[run.label] = per
    return order, table


def clock_rows(design, runs):
    leaves = {parent for parent in design.sinks.values()}

    def key(node):
        branch = design.clock_branch(node)
        if branch.startswith("trunk "):
            return branch + (", leaves" if node in leaves else ", upper levels")
        return branch

    branches = collections.defaultdict(lambda: {"buffers": 0, "gates": 0, "sinks": 0})
    for node in design.clock_parent:
        if design.cell(node).clock_gate:
            branches[key(node)]["gates"] += 1
        else:
            branches[key(node)]["buffers"] += 1
    for sink, parent in design.sinks.items():
        if parent not in design.clock_parent:
            raise InputError(f"clock sink {sink} is driven by a port with no buffer")
        branches[key(parent)]["sinks"] += 1
    energy = {}
    for run in runs:
        per = collections.defaultdict(float)
        for node in design.clock_parent:
            per[key(node)] += run.power[node][4] * 1e3 * run.period
        energy[run.label] = per
    trunks = sorted(k for k in branches if k.startswith("trunk "))
    order = trunks + [u for u in UNITS + ["spare pool", "reset sync"] if u in branches]
    return order, branches, energy


def flop_rows(design, run, key):
    rows = collections.defaultdict(lambda: {"flops": 0, "energy": 0.0, "ungated": 0, "ungated_energy": 0.0,
                                            "hold": 0, "hold_energy": 0.0, "changes": 0.0,
                                            "sources": collections.Counter()})
    for flop, parent in design.sinks.items():
        if design.kind[flop] != "sequential":
            continue
        row = rows[key(flop)]
        energy = run.power[flop][4] * 1e3 * run.period
        row["flops"] += 1
        row["energy"] += energy
        if not design.sink_gated[flop]:
            row["ungated"] += 1
            row["ungated_energy"] += energy
            row["changes"] += run.activity[flop + ".Q"][0] * run.period * 1e-9
            if flop in design.hold_path:
                row["hold"] += 1
                row["hold_energy"] += energy
                for source in design.enable_sources.get(flop, ()):
                    row["sources"][source] += 1
    return rows


def short_macro(instance):
    return instance.rsplit(".", 1)[0]


def short_cell(name):
    return name.replace("RM_IHPSG13_1P_", "").replace("_c2_bm_bist", "")


def listing(items):
    items = list(items)
    if len(items) < 3:
        return " and ".join(items)
    return ", ".join(items[:-1]) + " and " + items[-1]


def record(cells, design, runs, frames, frame_period, args):
    first = runs[0]
    labels = [run.label for run in runs]
    out = []

    def para(text):
        # Literals and figures with their units stay on one line
        text = " ".join(text.split())
        text = re.sub(r"``[^`]+``", lambda match: match.group(0).replace(" ", "\0"), text)
        text = re.sub(r"(\d) (ns|pJ|mW|MHz|frames/s|cycles)\b", "\\1\0\\2", text)
        wrapped = textwrap.fill(text, width=78, break_long_words=False, break_on_hyphens=False)
        out.append(wrapped.replace("\0", " ") + "\n")

    def heading(text, mark):
        out.append(text + "\n" + mark * len(text) + "\n")

    def table(*parts):
        out.append(rst_table(*parts))

    title = f"Energy of release {args.release}"
    out.append("\n".join([".. " + "=" * 75, f".. {Path(args.out).name}",
                          f".. Energy of release {args.release} by unit and macro",
                          ".. " + "=" * 75, "", "=" * len(title), title, "=" * len(title), ""]))

    energies = {run.label: run.figures["power_mw"] * run.period for run in runs}
    para(f"""
Release {args.release} (layout {args.layout}) draws
{listing(f"{run.figures['power_mw']:.2f} mW at {run.period:.2f} ns (run {run.label})" for run in runs)}
over the sign-off workload, which is
{listing(f"{energies[run.label]:.1f} pJ" for run in runs)} per core cycle.
{"The runs sign off one routed netlist with the same activity per cycle, so "
 "the energy per cycle is the same at both periods and only the power follows "
 "the clock." if len(runs) > 1 else ""}
This record splits that energy by cell group, unit, clock branch, flop and
SRAM macro.
""")
    para(f"""
Every figure is an estimate from the zero-delay gate-level activity of the
workload at the typical corner (1.20 V, 25 C), so glitch power is not
included. The record was generated by ``scripts/power_table.py``
(``make power-table``) from the sign-off folders
{listing(f"``{Path(run.folder).parent.name}/{Path(run.folder).name}`` ({run.label})" for run in runs)}
of one build, with their ``report.json``,
``power/instances.tsv``, ``activity/activity.tcl``, ``activity/run.log`` and
``layout/final.v``, and the typical Liberty files of the cells and macros.
The script stops with an error on a missing file, an unparsed line, or a
group or total that differs from ``report.json`` by more than 0.5%.
""")

    # Window ---------------------------------------------------------------
    heading("1 Workload window", "=")
    history = [r for r in first.pass1 if frames[r]["history"]]
    extra = [r for r in first.pass2 if r not in first.pass1]
    rates = listing(f"{1e9 / (frame_period * run.period):.1f} frames/s at {run.period:.2f} ns" for run in runs)
    matches = (f"Frames {listing(str(r) for r in history)} have history, so the tile and device matches "
               f"run in those frames only." if history else "No frame of the window has history.")
    para(f"""
Power is averaged from the start of the workload's paced period to the end
of the run. The bench paces frames at {frame_period:,} cycles, 60 frames/s
at 115 MHz, and keeps that count at every period, so the workload runs at
{rates}. The window holds {first.window_cycles / frame_period:.2f} frame
periods, with pass 1 and pass 2 of the frames in the table below.
{f"Pass 2 of frame {listing(str(r) for r in extra)} is in the window as well, because its last pixel falls on the window's first cycle." if extra else ""}
{matches} Every figure per frame in this record is a count over the window
divided by its {words(len(first.pass1))} frames of pass 1.
""")
    rows = []
    for run in runs:
        rows.append([run.label, f"{run.period:.2f}", f"{run.period_start_ns:,.0f}", count(run.start_cycle),
                     count(run.window_cycles), f"{run.window_cycles / frame_period:.2f}",
                     ", ".join(str(r) for r in run.pass1), ", ".join(str(r) for r in run.pass2)])
    table("Workload window", ["run", "period (ns)", "start (ns)", "start cycle", "cycles", "frame periods",
                              "pass 1 of frames", "pass 2 of frames"], rows)
    for run in runs:
        if abs(run.period_start_ns - run.figures["bench_period_start_ns"]) > 1.0:
            same = [other.label for other in runs
                    if other is not run and abs(other.period_start_ns - run.figures["bench_period_start_ns"]) < 1.0]
            para(f"""
The ``bench_period_start_ns`` of {run.label}'s ``report.json``
({run.figures['bench_period_start_ns']:,.0f} ns{f", the start of {listing(same)}" if same else ""}) is not the
start of the workload run at {run.period:.2f} ns that gives its power. That
run's log and the power check's note put its window at
{run.period_start_ns:,.0f} ns, which this record follows.
""")

    # Groups ---------------------------------------------------------------
    heading("2 Cell groups", "=")
    gates = sum(1 for i in design.netlist.instances if design.cell(i).clock_gate)
    buffers = sum(1 for i in design.clock_parent if not design.cell(i).clock_gate)
    clock_mw = first.figures["clock_power_mw"]
    para(f"""
The table below gives the energy per core cycle of each cell group. Clock
holds the {buffers:,} clock-tree buffers (instances ``clkbuf_*``) and the
{gates} clock gates (``sg13g2_slgcp_1``), sequential the flops, macro the 15
SRAMs, and combinational every other cell, fill and antenna cells included.
Sign-off counts the clock gates with the clock. In {first.label} the buffers
take {clock_mw - first.gate_power:.3f} mW and the gates
{first.gate_power:.3f} mW, which together give the
{clock_mw:.3f} mW of ``clock_power_mw``, and every group and kind matches
``report.json`` within {max(100 * max(r.worst for r in runs), 0.001):.3f}% in
both runs.
""")
    rows = []
    for group in GROUPS + ["total"]:
        row = [group]
        for run in runs:
            if group == "total":
                values = [sum(run.sums[g][i] for g in GROUPS) for i in range(4)]
            else:
                values = run.sums[group]
            row += [pj(v * run.period) for v in values]
        rows.append(row)
    header = ["group"]
    for run in runs:
        header += [f"{run.label} internal", "switching", "leakage", "total"]
    table("Energy per core cycle by group (pJ, estimate)", header, rows)
    sums = first.sums
    total = sum(sums[g][3] for g in GROUPS)
    para(f"""
The flops take {share(sums['sequential'][3], total)} of the energy,
{share(sums['sequential'][0], sums['sequential'][3])} of it internal power,
and the clock tree {share(sums['clock'][3], total)}, of which the switching
of its wires is {share(sums['clock'][1], sums['clock'][3])}. The macros
take {share(sums['macro'][3], total)} and the combinational cells
{share(sums['combinational'][3], total)}. Leakage is
{sum(sums[g][2] for g in GROUPS) * first.period:.2f} pJ per cycle.
""")

    # Units ----------------------------------------------------------------
    heading("3 Units and clock branches", "=")
    order, per_unit = unit_rows(design, runs)
    totals = {run.label: sum(sum(v) for v in per_unit[run.label].values()) for run in runs}
    para("""
The table below gives the energy of each unit. A cell belongs to the unit of
its instance name. Cells that the flow inserted (repair, hold, slew and port
buffers) belong to the unit that drives them, or to the unit they drive
where a port drives them, so the reset distribution counts with the reset
synchronizers. Each unit's clock branch stands beside its own cells, and the
trunk of each clock on a row of its own.
""")
    rows = []
    for unit in order + ["trunk clk_core", "trunk clk_reg"]:
        values = per_unit[first.label].get(unit, [0.0] * 4)
        rows.append([unit] + [pj(v) for v in values]
                    + [pj(sum(per_unit[run.label].get(unit, [0.0] * 4))) for run in runs]
                    + [share(sum(values), totals[first.label])])
    rows.append(["total", "", "", "", ""] + [pj(totals[run.label]) for run in runs] + ["100.0%"])
    table(f"Energy per core cycle by unit (pJ, estimate, parts from {first.label})",
          ["unit", "flops", "other cells", "macros", "clock branch"] + [f"{l} total" for l in labels]
          + [f"share {first.label}"], rows)

    order, branches, energy = clock_rows(design, runs)
    ungated_units = [u for u in UNITS if u in branches and branches[u]["gates"] == 0]
    leaf_key = "trunk clk_core, leaves"
    if ungated_units:
        gating = f"The units {listing(ungated_units)} have no clock gate."
    else:
        gating = "Every unit has clock gates in its branch."
    para(f"""
The clock tree was traced from ``clk_core`` and ``clk_reg`` through buffers
and gates to every flop and macro clock pin. A buffer or gate whose sinks
lie in one unit is in that unit's branch, and every other one is in the
trunk. The trunk's leaves are the {branches[leaf_key]['buffers']} buffers
that drive flops of two or more units themselves. The table below gives the
branches. {gating}
""")
    rows = []
    for key in order:
        b = branches[key]
        rows.append([key, b["buffers"], b["gates"], b["sinks"]] + [pj(energy[l][key]) for l in labels])
    table("Clock tree by branch (pJ per core cycle, estimate)", ["branch", "buffers", "gates", "sinks"] + labels,
          rows)

    # Flops ----------------------------------------------------------------
    heading("4 Flops and clock gating", "=")
    by_unit = flop_rows(design, first, lambda f: named_unit(f) or "top level")
    by_sub = flop_rows(design, first, sub_unit)
    all_flops = sum(r["flops"] for r in by_unit.values())
    ungated = sum(r["ungated"] for r in by_unit.values())
    ungated_energy = sum(r["ungated_energy"] for r in by_unit.values())
    hold = sum(r["hold"] for r in by_unit.values())
    hold_energy = sum(r["hold_energy"] for r in by_unit.values())
    enable_named = sum(1 for f in design.sinks if "$_DFFE_" in f and design.kind[f] == "sequential"
                       and not design.sink_gated[f])
    enable_held = sum(1 for f in design.sinks if "$_DFFE_" in f and f in design.hold_path
                      and not design.sink_gated[f])
    para(f"""
A flop is ungated when its clock pin leads back to ``clk_core`` or
``clk_reg`` through buffers alone. It has a hold path when its Q reaches its
own D through at most {words(HOLD_LOGIC_CELLS)} logic cells, buffers and
delay cells not counted, which is the form of an enable multiplexer. Of the
{all_flops:,} flops, {ungated:,} are ungated and take {pj(ungated_energy)} pJ
per cycle ({share(ungated_energy, energies[first.label])} of the block), and
{hold:,} of these have a hold path and take {pj(hold_energy)} pJ. The test
agrees with synthesis, which puts ``$_DFFE_`` in the name of a flop that it
built with an enable, since {enable_held:,} of the {enable_named:,} ungated
flops so named have a hold path. The table below gives the flops by unit for {first.label}.
""")

    def flop_table(rows_by_key, keys, title, first_header, activity):
        rows = []
        for key in keys:
            r = rows_by_key[key]
            row = [key, r["flops"], pj(r["energy"]), r["ungated"], pj(r["ungated_energy"]), r["hold"],
                   pj(r["hold_energy"])]
            if activity:
                row.append(f"{r['changes'] / r['ungated']:.3f}" if r["ungated"] else "--")
            rows.append(row)
        header = [first_header, "flops", "pJ", "ungated", "pJ", "hold path", "pJ"]
        if activity:
            header.append("Q changes")
        table(title, header, rows)

    keys = [u for u in UNITS + ["spare pool", "reset sync"] if u in by_unit]
    flop_table(by_unit, keys, f"Flops by unit ({first.label}, pJ per core cycle, estimate)", "unit", False)
    keys = sorted((k for k in by_sub if by_sub[k]["ungated"]), key=lambda k: -by_sub[k]["ungated_energy"])
    shown = [k for k in keys if by_sub[k]["ungated_energy"] >= args.least_pj]
    rest = [k for k in keys if k not in shown]
    para(f"""
The table below gives the sub-units with at least {args.least_pj:g} pJ per
cycle in ungated flops, largest first. Q changes is the mean number of
changes of an ungated flop's output per cycle, so a low figure marks flops
that are clocked far more often than they change.
""")
    if rest:
        merged = {"flops": 0, "energy": 0.0, "ungated": 0, "ungated_energy": 0.0, "hold": 0,
                  "hold_energy": 0.0, "changes": 0.0}
        for k in rest:
            for field in merged:
                merged[field] += by_sub[k][field]
        by_sub[f"{len(rest)} others"] = merged
        shown.append(f"{len(rest)} others")
    flop_table(by_sub, shown, f"Ungated flops by sub-unit ({first.label}, pJ per core cycle, estimate)",
               "sub-unit", True)

    quiet = [k for k in shown if by_sub[k]["ungated"] and "others" not in k
             and by_sub[k]["changes"] / by_sub[k]["ungated"] < args.quiet]
    quiet_energy = sum(by_sub[k]["ungated_energy"] for k in quiet)
    wrappers = [short_macro(i) for i, k in design.kind.items() if k == "macro"]
    wrapper_energy = sum(by_sub[k]["ungated_energy"] for k in wrappers)
    spare = by_unit.get("spare pool", {"ungated_energy": 0.0, "ungated": 0})
    para(f"""
The sub-units whose ungated flops change in fewer than one cycle in
{1 / args.quiet:.0f} take {pj(quiet_energy)} pJ per cycle between them, most
of it in {listing(f"``{k}``" if k.startswith("u_") else f"the {k}"
                   for k in sorted(quiet, key=lambda k: -by_sub[k]['ungated_energy'])[:4])}.
The output registers of the {len(wrappers)} SRAM wrappers take
{pj(wrapper_energy)} pJ, because they load ``A_DOUT`` in every cycle while
most macros are read in a few percent of cycles. The {spare['ungated']} spare
flops take {pj(spare['ungated_energy'])} pJ on the clock alone.
""")

    para("""
The table below names the likely enables of the largest groups with a hold
path. For each flop, the input with the widest fanout beside Q on the cell
that Q enters was traced back through up to four logic cells to the
registers that drive it. The count is the number of flops of the group that
reach each register.
""")
    rows = []
    for key in sorted((k for k in by_sub if "sources" in by_sub[k]),
                      key=lambda k: -by_sub[k]["hold_energy"])[:args.enables]:
        ranked = sorted(by_sub[key]["sources"].items(), key=lambda item: (-item[1], item[0]))
        sources = ", ".join(f"``{n}`` ({c})" for n, c in ranked[:2])
        rows.append([key, by_sub[key]["hold"], pj(by_sub[key]["hold_energy"]), sources])
    table(f"Likely enables of flops with a hold path ({first.label})",
          ["sub-unit", "flops", "pJ", "registers behind the enable (flops)"], rows)

    # Macros ---------------------------------------------------------------
    heading("5 SRAM macros", "=")
    macros = sorted(i for i, k in design.kind.items() if k == "macro")
    for run in runs:
        run.access = macro_accesses(design, run, macros)
    shared = [g for g in write_groups(design, macros) if len(g) > 1]
    if len(shared) != 1:
        raise InputError("expected the line buffers alone to share a write enable")
    energies_text = []
    for name in sorted({design.netlist.instances[m][0] for m in macros}):
        states = {when.replace(" ", ""): rise for when, rise, fall in cells[name].pin_power["A_CLK"]}
        energies_text.append(f"{states['A_MEN&!A_WEN&A_REN']:.1f} and {states['A_MEN&A_WEN&!A_REN']:.1f} pJ "
                             f"on {short_cell(name)}")
    para(f"""
Each wrapper (``rtl/sram_*.sv``) drives ``A_MEN`` with its chip enable,
``A_WEN`` with its write enable and ``A_REN`` with the inverse of the write
enable. All three are active high in the kit's Liberty and datasheet, so a
read and a write never share a cycle. The Liberty gives the clock-pin energy
of a read and of a write ({listing(energies_text)}). The static
probabilities of the three pins do not give their joint state. From them
alone, a macro's share of write cycles lies between the larger of 0 and
MEN + WEN - 1 and the smaller of MEN and WEN, which is 0 to
{100 * first.activity[shared[0][0] + '.A_WEN'][1]:.1f}% of cycles for a line
buffer. The joint states were therefore taken from the enable logic. The
write enable of each single macro implies its chip enable, so its writes are
the cycles with ``A_WEN`` high. The {words(len(shared[0]))} line buffers share
one write enable register, and a read enables all of them while a write
enables only the buffer written, so the reads of each are the sum of their
enabled cycles less the write cycles, divided by {words(len(shared[0]))}.
""")
    para("""
Sign-off evaluates the conditions of the clock-pin energies as if the three
pins were independent, which reproduces every macro's internal power in
``instances.tsv``. The column joint gives the macro's energy with the joint
states in place of that product, for the clock-pin term only. The column
output flops is the wrapper's register on ``A_DOUT``.
""")
    rows = []
    correction = 0.0
    macro_energy = 0.0
    for run in runs:
        for m in macros:
            found = independent_internal(design, run, m)
            if abs(found - run.power[m][1]) > TOLERANCE * run.power[m][1]:
                raise InputError(f"{run.label}: the Liberty and activity give {m} {found * 1e3:.4f} mW of "
                                 f"internal power, sign-off {run.power[m][1] * 1e3:.4f} mW")
    for m in macros:
        cell = design.cell(m)
        enable, read, own_write, write = first.access[m]
        rise = first.activity[m + ".A_CLK"][0] / 2
        joint = clock_pin_energy(cell, enable, write, own_write, True)
        independent = clock_pin_energy(cell, enable, write, own_write, False)
        delta = rise * (joint - independent) * 1e-12 * 1e3 * first.period
        correction += delta
        own = first.power[m][4] * 1e3 * first.period
        macro_energy += own
        prefix = short_macro(m) + "."
        flops = sum(first.power[i][4] * 1e3 * first.period for i in design.sinks
                    if i.startswith(prefix) and design.kind[i] == "sequential")
        rows.append([short_macro(m), short_cell(cell.name)]
                    + [pj(run.power[m][4] * 1e3 * run.period) for run in runs] + [pj(own + delta), pj(flops)]
                    + [f"{first.activity[m + '.' + p][1]:.4f}" for p in ("A_MEN", "A_WEN", "A_REN")])
    table(f"Macro energy (pJ per core cycle, estimate) and pin probabilities ({first.label})",
          ["macro", "cell"] + labels + [f"joint {first.label}", "output flops", "MEN", "WEN", "REN"], rows)
    para(f"""
With the joint states the macros take {pj(macro_energy + correction)} pJ per
cycle in place of {pj(macro_energy)} pJ, so sign-off reports the block
{pj(correction)} pJ ({100 * correction / energies[first.label]:.1f}%) low,
nearly all of it on the line buffers and column sums, whose enables are high
most often.
""")

    frames_count = len(first.pass1)
    cycles = first.window_cycles / frames_count
    rows = []
    reasons = {}
    factors = {}
    differing = []
    for m in macros:
        enable, read, own_write, write = first.access[m]
        least_reads, least_writes, reason = least_accesses(m, frames, first.pass1)
        kind = re.sub(r"\d+$", "", short_macro(m).split(".")[1])
        reasons.setdefault(kind, reason)
        factors.setdefault(kind, []).append((read * first.window_cycles / least_reads,
                                             own_write * first.window_cycles / least_writes))
        rows.append([short_macro(m), count(enable * cycles), count(read * cycles), count(own_write * cycles),
                     count(least_reads / frames_count), count(least_writes / frames_count),
                     f"{enable * first.window_cycles / (least_reads + least_writes):.2f}"])
        for run in runs[1:]:
            other = run.access[m][0] * run.window_cycles
            if abs(other - enable * first.window_cycles) > 0.001 * enable * first.window_cycles:
                differing.append(f"{run.label} enables ``{short_macro(m)}`` on {other:,.0f} cycles of its "
                                 f"window, against {enable * first.window_cycles:,.0f} in {first.label}.")
    para(f"""
The table below gives each macro's enabled cycles, reads and writes per frame
of the workload in {first.label}, against the fewest that the algorithm
needs. Ratio is the enabled cycles over the fewest accesses.
{"" if differing or len(runs) == 1 else listing(labels[1:]) + " enables every macro on the same number of cycles within 0.1%."}
{" ".join(differing)}
""")
    table(f"Macro accesses per frame ({first.label})",
          ["macro", "enabled", "reads", "writes", "least reads", "least writes", "ratio"], rows)
    para("""
The fewest accesses follow from the specification (sections 2, 3.4, 3.8 and
6.1) for the frames of the window, by the rules in the table below.
""")
    names = {"u_lb": "line buffers", "u_colsum": "column sums", "u_cur": "current band",
             "u_sb": "search band", "u_win": "window"}
    table("Fewest accesses of each macro", ["macros", "rule"],
          [[names.get(kind, kind), reason] for kind, reason in reasons.items()])

    def factor(kind, index):
        return max(f[index] for f in factors[kind])

    # A window pair serves as template when no matched frame has its parity
    matched = {frames[r]["parity"] for r in first.pass1 if frames[r]["history"]}
    template = []
    search = []
    for m in macros:
        name = short_macro(m).split(".")[1]
        if name.startswith("u_win"):
            enable, read, own_write, write = first.access[m]
            least_reads = least_accesses(m, frames, first.pass1)[0]
            ratio = read * first.window_cycles / least_reads
            (search if int(name[5:]) // 2 in matched else template).append(ratio)
    small = [m for m in macros if design.cell(m).name.endswith("512x64_c2_bm_bist")]
    small_energy = sum(first.power[m][4] for m in small) * 1e3 * first.period
    small_enable = max(first.activity[m + ".A_MEN"][1] for m in small)
    small_outputs = sum(first.power[i][4] for i in design.sinks if design.kind[i] == "sequential"
                        and any(i.startswith(short_macro(m) + ".") for m in small)) * 1e3 * first.period

    para(f"""
The line buffers and column sums are within
{100 * (max(factor('u_lb', 0), factor('u_colsum', 0)) - 1):.1f}% of the
fewest accesses. The current band is written in every frame, also in the
frame without history, whose rows no tile match reads, so
{100 * (1 - 1 / factor('u_cur', 1)):.0f}% of its writes are not used. It is
read {factor('u_cur', 0):.1f} times as often as a tile needs, because each
of a tile's nine passes reads the tile's rows again, and the search band
{factor('u_sb', 0):.1f} times, because each of the nine passes reads the 16
rows of its own vertical offset. The window
macros read the template {min(template):.0f} times and the search area
{min(search):.0f} times over in a match, once for each group of candidates
that the lanes take together. The eight 512x64 macros are enabled in at most
{100 * small_enable:.1f}% of cycles, so they take {pj(small_energy)} pJ per cycle in all, less than
their output registers ({pj(small_outputs)} pJ).
""")

    # Not covered ----------------------------------------------------------
    heading("6 Not covered", "=")
    para("""
Glitch power, the slow and fast corners, and workloads other than the
sign-off workload are not covered. The combinational cells of a unit carry
the unit's name alone after synthesis, so they are not split by sub-unit.
The joint macro states rest on the enable logic as the RTL writes it and
correct only the clock-pin term of the macros. The hold path is a structural
test and the enables are inferred from register names, so both mark
candidates for clock gating, not measured savings.
""")
    return "\n".join(out)


def analyse(args):
    cells = read_cells([Path(args.lib)] + [Path(p) for p in args.macro_lib])
    runs = []
    for text in args.runs:
        if "=" not in text:
            raise InputError(f"a run is given as LABEL=FOLDER, not {text!r}")
        label, folder = text.split("=", 1)
        run = Run(label, folder)
        if not run.folder.is_dir():
            raise InputError(f"missing run folder: {run.folder}")
        for part in ("report.json", "power/instances.tsv", "activity/activity.tcl", "activity/run.log",
                     "layout/final.v"):
            need_file(run.folder / part)
        runs.append(run)

    netlists = {run.label: (run.folder / "layout" / "final.v").read_bytes() for run in runs}
    first = runs[0]
    for run in runs[1:]:
        if netlists[run.label] != netlists[first.label]:
            raise InputError(f"the routed netlists of {first.label} and {run.label} differ")
    design = Design(read_netlist(first.folder / "layout" / "final.v", cells), cells)
    if design.unnamed_clock_nodes or design.clock_not_on_tree or design.clock_other:
        raise InputError("the clock network holds cells other than the named buffers and gates, "
                         "or a clock reaches a data pin")

    frames = read_frames(Path(args.workload) / "frames.hex")
    bench_text = need_file(Path(args.bench)).read_text()
    frame_period = int(re.search(r"FRAME_PERIOD\s*=\s*(\d+)", bench_text).group(1))

    for run in runs:
        read_report(run)
        read_instances(run)
        read_activity(run)
        read_bench(run)
        reconcile(design, run)
        run.pass1, run.pass2 = frames_in_window(run, frames)
    return cells, design, runs, frames, frame_period


def main():
    parser = argparse.ArgumentParser(description="Energy per core cycle by group, unit and macro")
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run, for example S38=build/signoff/mctf")
    parser.add_argument("--lib", required=True, help="standard-cell Liberty of the typical corner")
    parser.add_argument("--macro-lib", nargs="+", required=True, help="SRAM Liberty files of the typical corner")
    parser.add_argument("--workload", default="tests/cases/workload", help="folder of the workload's frames")
    parser.add_argument("--bench", default="tb/mctf_tb_pkg.sv", help="bench package with the frame period")
    parser.add_argument("--release", default="2.0", help="release named in the record")
    parser.add_argument("--layout", default="R6", help="layout run of the release")
    parser.add_argument("--least-pj", type=float, default=2.0, help="smallest sub-unit shown, pJ per cycle")
    parser.add_argument("--enables", type=int, default=10, help="groups shown in the table of enables")
    parser.add_argument("--quiet", type=float, default=0.005, help="Q changes per cycle below which flops are quiet")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()
    try:
        cells, design, runs, frames, frame_period = analyse(args)
        text = record(cells, design, runs, frames, frame_period, args)
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1
    Path(args.out).write_text(text)
    print(f"power_table: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
