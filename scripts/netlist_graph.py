"""Routed netlist of nlic as a graph of cells and nets, with pin directions from Liberty."""

import re
from dataclasses import dataclass, field

CLOCK_PORTS = ("clk", "hclk")


@dataclass
class LibertyCell:
    name: str
    inputs: set = field(default_factory=set)
    outputs: set = field(default_factory=set)
    clocks: set = field(default_factory=set)
    functions: dict = field(default_factory=dict)
    sequential: bool = False
    clock_gate: bool = False

    def is_buffer(self):
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        (pin,) = self.inputs
        (function,) = self.functions.values() or ("",)
        return function.replace(" ", "") in (pin, "!" + pin, "(" + pin + ")", "(!" + pin + ")", "!(" + pin + ")")


def read_liberty(paths):
    cells = {}
    group_pattern = re.compile(r"^\s*(\w+)\s*\(([^{]*)\)\s*\{")
    attribute_pattern = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        stack = []
        cell = None
        with open(path) as liberty:
            for line in liberty:
                group = group_pattern.match(line)
                if group:
                    kind, arguments = group.groups()
                    name = arguments.split(",")[0].strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, LibertyCell(name))
                    elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                        cell.sequential = True
                    if "}" in line[group.end():]:
                        stack.pop()
                    continue
                if cell is not None and stack:
                    attribute = attribute_pattern.match(line)
                    if attribute:
                        key, value = attribute.groups()
                        value = value.strip()
                        kind, name = stack[-1]
                        if kind in ("pin", "bus") and len(stack) == 3:
                            if key == "direction":
                                (cell.outputs if value == "output" else cell.inputs).add(name)
                            elif key == "clock" and value == "true":
                                cell.clocks.add(name)
                            elif key == "function":
                                cell.functions[name] = value
                            elif key == "clock_gate_out_pin" and value == "true":
                                cell.clock_gate = True
                        elif key == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                for _ in range(line.count("}")):
                    if stack:
                        kind, _name = stack.pop()
                        if kind == "cell":
                            cell = None
    return cells


def clean_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


@dataclass
class Instance:
    name: str
    cell: str
    pins: dict


class Netlist:
    def __init__(self, path, liberty):
        self.liberty = liberty
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}
        self.loads = {}
        self._read(path)
        self._connect()

    def _read(self, path):
        with open(path) as verilog:
            text = verilog.read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        statements = re.split(r";\s*\n", body)
        declaration = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)
        pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)(?=\s*(?:,|\)|$))", re.S)
        header = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;?\s*$", re.S)
        for statement in statements:
            if not statement.strip():
                continue
            match = declaration.match(statement)
            if match:
                direction, _range, high, low, names = match.groups()
                if direction in ("input", "output"):
                    for name in names.replace(";", "").split(","):
                        name = clean_name(name)
                        if not name:
                            continue
                        if high is None:
                            bits = [name]
                        else:
                            step = -1 if int(high) > int(low) else 1
                            bits = [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
                        (self.inputs if direction == "input" else self.outputs).update(bits)
                continue
            if statement.strip().startswith("assign"):
                raise ValueError(f"unexpected assign in netlist: {statement.strip()[:80]}")
            match = header.match(statement)
            if not match:
                raise ValueError(f"unparsed netlist statement: {statement.strip()[:80]}")
            cell, name, connections = match.groups()
            pins = {}
            for pin_name, expression in pin.findall(connections):
                expression = expression.strip()
                if expression.startswith("{"):
                    nets = [clean_name(net) for net in expression[1:-1].split(",")]
                else:
                    nets = [clean_name(expression)] if expression else []
                pins[pin_name] = [net for net in nets if net]
            self.instances[clean_name(name)] = Instance(clean_name(name), cell, pins)

    def _connect(self):
        for port in self.inputs:
            self.drivers[port] = ("", port)
        for instance in self.instances.values():
            cell = self.liberty.get(instance.cell)
            for pin_name, nets in instance.pins.items():
                output = cell is not None and pin_name in cell.outputs
                for net in nets:
                    if output:
                        self.drivers[net] = (instance.name, pin_name)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin_name))

    def cell_of(self, instance_name):
        return self.liberty.get(self.instances[instance_name].cell)

    def output_nets(self, instance_name):
        instance = self.instances[instance_name]
        cell = self.liberty.get(instance.cell)
        if cell is None:
            return []
        return [net for pin_name in cell.outputs for net in instance.pins.get(pin_name, [])]

    def input_nets(self, instance_name):
        instance = self.instances[instance_name]
        cell = self.liberty.get(instance.cell)
        if cell is None:
            return []
        return [net for pin_name in cell.inputs for net in instance.pins.get(pin_name, [])]

    def clock_tree(self):
        """Clock buffers, clock nets and, for every clocked pin, its root and gate.

        Returns (buffers, nets, sources) where sources maps a clock net to
        (root port, gate instance or "") for every net below a root."""
        buffers = set()
        sources = {}
        frontier = [(root, root, "") for root in CLOCK_PORTS if root in self.inputs]
        while frontier:
            net, root, gate = frontier.pop()
            if net in sources:
                continue
            sources[net] = (root, gate)
            for load, pin_name in self.loads.get(net, []):
                cell = self.cell_of(load)
                if cell is None:
                    continue
                if cell.clock_gate and pin_name in cell.clocks:
                    for out in self.output_nets(load):
                        frontier.append((out, root, load))
                elif cell.is_buffer() and not cell.sequential:
                    buffers.add(load)
                    for out in self.output_nets(load):
                        frontier.append((out, root, gate))
        return buffers, set(sources), sources
