#!/usr/bin/env python3
"""Sign-off power of nlic summed by unit and by kind, from the per-instance power and the routed netlist."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

import numpy

import netlist_graph

SUFFIX = re.compile(r"\$.*$")
INDEX = re.compile(r"(\[\d+\])+$")

MEMORY_TEST = "u_mbist and collars"
CLOCK_TREE = "clock tree"
SPARES = "spares"
OBSERVATION = "shadow observation"
PHYSICAL = "fill and antenna cells"
TOP_LEVEL = "top level, port to port"

KIND_CLOCK = "clock buffers and clock wire"
KIND_GATES = "clock gates"
KIND_FREE_IDLE = "flip-flops not gated, data idle"
KIND_FREE_TOGGLING = "flip-flops not gated, data toggling"
KIND_GATED_IDLE = "flip-flops gated, data idle"
KIND_GATED_TOGGLING = "flip-flops gated, data toggling"
KIND_ARRAYS = "multiplier arrays"
KIND_OPERANDS = "operand multiplexers"
KIND_ADDERS = "adders and accumulators"
KIND_ROMS = "ROMs"
KIND_SRAMS = "SRAMs"
KIND_MEMORY_TEST = "memory test"
KIND_OBSERVATION = "shadow observation"
KIND_SCAN_RESET = "scan enable and reset trees"
KIND_CONTROL = "control and other logic"
KIND_SPARES = "spares"
KIND_PHYSICAL = "fill and antenna cells"

KINDS = [KIND_CLOCK, KIND_GATES, KIND_FREE_IDLE, KIND_FREE_TOGGLING, KIND_GATED_IDLE, KIND_GATED_TOGGLING,
         KIND_ARRAYS, KIND_OPERANDS, KIND_ADDERS, KIND_ROMS, KIND_CONTROL, KIND_SCAN_RESET, KIND_SRAMS,
         KIND_MEMORY_TEST, KIND_OBSERVATION, KIND_SPARES, KIND_PHYSICAL]

# Register groups by what the logic in front of them does, by the names of
# the RTL: unit, then the register's names inside the unit, with
# generate indices written [*]. Every name must match a register of the
# netlist, so that a renamed register fails the table instead of moving its
# logic into control.
GROUP_KINDS = [
    (KIND_ARRAYS, r"g_tap\[\*\]", [r"u_tap\.product_(high|low)_\w+"]),
    (KIND_ARRAYS, r"u_basis", [r"u_multiplier_[ab]\.product"]),
    (KIND_ARRAYS, r"u_mixer", [r"u_\w+\.product"]),
    (KIND_ARRAYS, r"g_carrier\[\*\]\.u_regen", [r"sum_[iq]"]),
    (KIND_OPERANDS, r"g_tap\[\*\]", [r"u_tap\.operand_\w+", r"u_tap\.basis_re", r"u_tap\.factor_(re|im)"]),
    (KIND_OPERANDS, r"u_basis", [r"operand_\w+"]),
    (KIND_OPERANDS, r"u_mixer", [r"amplitude_(b|amp)", r"rotation_\w+", r"detect_[sd]", r"x_[iq]"]),
    (KIND_ADDERS, r"g_tap\[\*\]", [r"u_tap\.term_\w+", r"u_tap\.step_\w+", r"u_tap\.round_\w+",
                                     r"u_tap\.g_order\[\*\]\.word_(re|im)"]),
    (KIND_ADDERS, r"u_mixer", [r"u_\w+\.result", r"g_nco\[\*\]\.theta_word", r"g_nco\[\*\]\.integral_word",
                               r"partial_phase", r"phase"]),
    (KIND_ADDERS, r"u_basis", [r"result_(re|im)", r"fifth_(re|im)"]),
    (KIND_ADDERS, r"u_output", [r"error_(re|im)", r"e_[iq]", r"clean_(re|im)"]),
    (KIND_ROMS, r"g_carrier\[\*\]\.u_regen", [r"tap_h", r"point_[iq]"]),
    (KIND_ROMS, r"u_mixer", [r"sine", r"cosine"]),
]


def unit_of(name):
    if name.startswith("spare_"):
        return SPARES
    if name.startswith("shadow_"):
        return OBSERVATION
    if ".u_collar." in name or re.search(r"\.test_side(\$|$)", name) or name.startswith("u_mbist."):
        return MEMORY_TEST
    match = re.match(r"(g_carrier\[\d+\]\.u_(intake|regen)|g_tap\[\d+\]|u_\w+)\.", name)
    return match.group(1) if match else None


def group_of(name):
    """Register group of a flip-flop: its RTL register, or its macro's trees for an observe flip-flop."""
    group = INDEX.sub("", SUFFIX.sub("", name))
    return re.sub(r"^(shadow_observe_\d+)_\d+$", r"\1", group)


def group_kind(group):
    """Kind of a register group and the rule that gave it, by its unit and its name inside the unit."""
    unit = unit_of(group) or ""
    if unit == OBSERVATION:
        return KIND_OBSERVATION, None
    general = re.sub(r"\[\d+\]", "[*]", unit)
    inside = re.sub(r"\[\d+\]", "[*]", group[len(unit) + 1:]) if group.startswith(unit + ".") else ""
    for kind, unit_pattern, name_patterns in GROUP_KINDS:
        for name_pattern in name_patterns:
            if re.fullmatch(unit_pattern, general) and re.fullmatch(name_pattern, inside):
                return kind, f"{unit_pattern} {name_pattern}"
    return KIND_CONTROL, None


def read_power(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise SystemExit(f"{path}: header is not {' '.join(expected)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"{path}:{number}: unparsed line")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise SystemExit(f"{path}:{number}: unparsed line")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            # The data ends where the code that applies it begins
            if line.startswith("foreach "):
                break
            match = pattern.match(line.strip())
            if not match:
                raise SystemExit(f"{path}:{number}: unparsed line")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise SystemExit(f"{path}: no activity")
    return activity


def flop_fit(flop_data):
    """Least-squares fit of ungated flip-flops' internal power against their pins' activity."""
    lines = []
    by_cell = defaultdict(list)
    for cell_name, gated, _data_rate, pins, internal in flop_data.values():
        if not gated and "SCD" in pins:
            by_cell[(cell_name, pins["CLK"][0])].append((pins, internal))
    for (cell_name, clock_rate), samples in sorted(by_cell.items()):
        if len(samples) < 500:
            continue
        matrix = []
        for pins in (sample[0] for sample in samples):
            d_duty, q_duty = pins["D"][1], pins["Q"][1]
            matrix.append([1.0, d_duty * q_duty + (1 - d_duty) * (1 - q_duty), pins["Q"][0], pins["SCD"][0]])
        matrix = numpy.array(matrix)
        measured = numpy.array([sample[1] for sample in samples])
        coefficients, *_ = numpy.linalg.lstsq(matrix, measured, rcond=None)
        error = numpy.sqrt(numpy.mean((matrix @ coefficients - measured) ** 2))
        constant, agreement, q_energy, scan_energy = coefficients
        lines.append(f"# {cell_name}, {len(samples)} flip-flops not gated at {clock_rate:.4g} clock transitions/s:")
        lines.append(f"#   internal = {constant * 1e6:.3f} uW + {agreement * 1e6:.3f} uW x P(D = Q) "
                     f"+ {q_energy * 1e12:.3f} pJ per Q transition + {scan_energy * 1e12:.3f} pJ per scan data "
                     f"transition, rms error {error * 1e6:.3f} uW,")
        lines.append("#   with P(D = Q) from the duty of D and Q taken as independent")
    return lines


class Attribution:
    """Unit and kind of every combinational cell from the registers around it."""

    def __init__(self, netlist, combinational, clock_nets, gate_kinds):
        self.netlist = netlist
        self.combinational = combinational
        self.clock_nets = clock_nets
        self.gate_kinds = gate_kinds
        self.reach = {}
        self.unit_bits = {}
        self.kind_bits = {}
        self.forward = {}
        self.backward = {}
        self.nearest_sink = {}
        self.nearest_source = {}

    def bit(self, table, name):
        if name not in table:
            table[name] = 1 << len(table)
        return table[name]

    def endpoint(self, instance_name, pin_name):
        """(unit, kind, gate enable or not) of a register, macro or gate pin that ends a combinational path."""
        instance = self.netlist.instances[instance_name]
        cell = self.netlist.liberty.get(instance.cell)
        unit = unit_of(instance_name)
        if unit is None:
            raise SystemExit(f"no unit for {instance_name}")
        if cell.sequential:
            if pin_name in ("SCD", "SCE", "RESET_B"):
                return unit, KIND_SCAN_RESET, False
            return unit, group_kind(group_of(instance_name))[0], False
        if cell.clock_gate:
            if pin_name == "SCE":
                return unit, KIND_SCAN_RESET, False
            return unit, self.gate_kinds.get(instance_name, KIND_CONTROL), True
        return unit, KIND_CONTROL, False

    def sinks(self, net):
        for load, pin_name in self.netlist.loads.get(net, []):
            # Observation taps sit on nets that serve the macros, and say
            # nothing of what the logic driving them does
            if load.startswith("shadow_"):
                continue
            if load in self.combinational:
                yield load, None
            elif self.netlist.cell_of(load).outputs:
                yield None, self.endpoint(load, pin_name)

    def sources(self, instance_name):
        for net in self.netlist.input_nets(instance_name):
            if net in self.clock_nets:
                continue
            driver, _pin = self.netlist.drivers.get(net, ("", ""))
            if not driver:
                continue
            if driver in self.combinational:
                yield driver, None
            elif unit_of(driver) is None:
                raise SystemExit(f"no unit for {driver}")
            else:
                yield None, unit_of(driver)

    def walk(self, start, neighbours, visit):
        """Post-order over the combinational graph, so every neighbour is done first."""
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in visit.done:
                continue
            if expanded:
                for neighbour, _label in neighbours(name):
                    if neighbour is not None and neighbour not in visit.done:
                        raise SystemExit(f"combinational loop through {name} and {neighbour}")
                visit(name)
                continue
            if name in visit.started:
                continue
            visit.started.add(name)
            stack.append((name, True))
            for neighbour, _label in neighbours(name):
                if neighbour is not None and neighbour not in visit.started:
                    stack.append((neighbour, False))

    def solve(self):
        netlist = self.netlist

        def forward_neighbours(name):
            for net in netlist.output_nets(name):
                yield from self.sinks(net)

        def forward_visit(name):
            units = kinds = reach = 0
            best = None
            for neighbour, label in forward_neighbours(name):
                if neighbour is None:
                    units |= self.bit(self.unit_bits, label[0])
                    kinds |= self.bit(self.kind_bits, label[1])
                    reach |= 1 if label[2] else 2
                    candidate = (1, label[0], label[1])
                else:
                    units |= self.forward[neighbour][0]
                    kinds |= self.forward[neighbour][1]
                    reach |= self.reach[neighbour]
                    near = self.nearest_sink[neighbour]
                    candidate = (near[0] + 1, near[1], near[2]) if near else None
                if candidate and (best is None or candidate < best):
                    best = candidate
            self.forward[name] = (units, kinds)
            self.reach[name] = reach
            self.nearest_sink[name] = best
            forward_visit.done.add(name)

        def backward_visit(name):
            units = 0
            best = None
            for neighbour, unit in self.sources(name):
                if neighbour is None:
                    units |= self.bit(self.unit_bits, unit)
                    candidate = (1, unit)
                else:
                    units |= self.backward[neighbour]
                    near = self.nearest_source[neighbour]
                    candidate = (near[0] + 1, near[1]) if near else None
                if candidate and (best is None or candidate < best):
                    best = candidate
            self.backward[name] = units
            self.nearest_source[name] = best
            backward_visit.done.add(name)

        forward_visit.done = set()
        forward_visit.started = set()
        backward_visit.done = set()
        backward_visit.started = set()
        for name in self.combinational:
            self.walk(name, forward_neighbours, forward_visit)
            self.walk(name, self.sources, backward_visit)

    def names(self, table, bits):
        return [name for name, bit in table.items() if bits & bit]

    def assign(self, name):
        forward_units, forward_kinds = self.forward[name]
        units = self.names(self.unit_bits, forward_units)
        kinds = self.names(self.kind_bits, forward_kinds)
        backward = self.names(self.unit_bits, self.backward[name])
        common = [unit for unit in units if unit in backward]
        if len(units) == 1:
            unit, rule = units[0], "one unit reached"
        elif len(common) == 1:
            unit, rule = common[0], "one unit reached and feeding"
        elif units:
            unit, rule = self.nearest_sink[name][1], "nearest register reached"
        elif len(backward) == 1:
            unit, rule = backward[0], "one unit feeding"
        elif backward:
            unit, rule = self.nearest_source[name][1], "nearest register feeding"
        elif any(net in self.netlist.outputs or self.netlist.loads.get(net) for net in self.netlist.output_nets(name)):
            unit, rule = TOP_LEVEL, "ports only"
        else:
            return None, None, None
        if len(kinds) == 1:
            kind = kinds[0]
        elif kinds:
            kind = self.nearest_sink[name][2]
        else:
            kind = KIND_CONTROL
        return unit, kind, rule


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="per-instance power of the sign-off")
    parser.add_argument("--report", required=True, help="sign-off report.json of the same run")
    parser.add_argument("--netlist", required=True, help="routed netlist the power belongs to")
    parser.add_argument("--activity", required=True, help="per-net activity the power was computed with")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--output", required=True, help="unit by kind table, tab separated")
    parser.add_argument("--flops", help="flip-flop power by unit, gating and data activity, tab separated")
    parser.add_argument("--clock", help="clock tree power by the unit of each buffer's sinks, tab separated")
    parser.add_argument("--cells", help="power by role and cell, tab separated")
    parser.add_argument("--kinds", help="kind of every register group and clock gate, tab separated")
    parser.add_argument("--label", default="", help="run that made the inputs, for the tables' headers")
    arguments = parser.parse_args()
    for path in [arguments.power, arguments.report, arguments.netlist, arguments.activity] + arguments.liberty:
        if not os.path.isfile(path):
            raise SystemExit(f"{path}: no such file")

    with open(arguments.report) as report:
        figures = json.load(report).get("figures", {})
    if "power_mw" not in figures:
        raise SystemExit(f"{arguments.report}: no power_mw")
    power_mw = figures["power_mw"]
    rows = read_power(arguments.power)
    rates = read_activity(arguments.activity)
    liberty = netlist_graph.read_liberty(arguments.liberty)
    netlist = netlist_graph.Netlist(arguments.netlist, liberty)
    clock_buffers, clock_nets, clock_sources = netlist.clock_tree()

    def activity(instance_name, pin_name):
        key = f"{instance_name}.{pin_name}"
        if key not in rates:
            raise SystemExit(f"{arguments.activity}: no activity for pin {key}")
        return rates[key]

    # Cells by role
    combinational = set()
    role = {}
    for name, cell_name, *_figures in rows:
        cell = liberty.get(cell_name)
        if cell is None:
            raise SystemExit(f"no Liberty cell {cell_name} for {name}")
        if name.startswith("spare_"):
            role[name] = "spare"
        elif not cell.inputs and not cell.outputs:
            role[name] = "physical"
        elif name not in netlist.instances:
            raise SystemExit(f"{name} is in the power table but not in the netlist")
        elif not cell.outputs:
            role[name] = "antenna"
        elif name in clock_buffers:
            role[name] = "clock buffer"
        elif cell.clock_gate:
            role[name] = "clock gate"
        elif cell.sequential:
            role[name] = "flop"
        elif cell_name.startswith("RM_"):
            role[name] = "macro"
        else:
            role[name] = "logic"
            combinational.add(name)
    missing = set(netlist.instances) - set(role)
    if missing:
        raise SystemExit(f"{len(missing)} netlist instances have no power, for example {sorted(missing)[0]}")

    # Kinds of the register groups, and of each clock gate by the groups behind it
    groups = defaultdict(list)
    for name in role:
        if role[name] == "flop":
            groups[group_of(name)].append(name)
    group_kinds = {group: group_kind(group) for group in groups}
    used = {rule for _kind, rule in group_kinds.values()}
    for _kind, unit_pattern, name_patterns in GROUP_KINDS:
        for name_pattern in name_patterns:
            if f"{unit_pattern} {name_pattern}" not in used:
                raise SystemExit(f"no register group of {arguments.netlist} matches the kind rule "
                                 f"{unit_pattern} {name_pattern}")
    behind = defaultdict(lambda: defaultdict(int))
    for group, members in groups.items():
        for name in members:
            _root, gate = clock_sources[netlist.instances[name].pins["CLK"][0]]
            if gate:
                behind[gate][group_kinds[group][0]] += 1
    gate_kinds = {gate: max(sorted(kinds), key=lambda kind: kinds[kind]) for gate, kinds in behind.items()}

    attribution = Attribution(netlist, combinational, clock_nets, gate_kinds)
    attribution.solve()

    # Flip-flops by gating and data activity
    flop_data = {}
    for name, cell_name, internal, *_rest in rows:
        if role[name] != "flop":
            continue
        instance = netlist.instances[name]
        pins = {pin_name: activity(name, pin_name) for pin_name in ("CLK", "D", "Q", "SCD") if pin_name in instance.pins}
        _root, gate = clock_sources[instance.pins["CLK"][0]]
        flop_data[name] = (cell_name, bool(gate), max(pins[pin_name][0] for pin_name in ("D", "Q", "SCD")
                                                       if pin_name in pins), pins, internal)

    # Leaf clock buffers by the unit of their sinks
    clock_rows = defaultdict(lambda: [0, 0, 0.0])

    def buffer_class(name):
        loads = [load for net in netlist.output_nets(name) for load, _pin in netlist.loads.get(net, [])]
        if any(load in clock_buffers for load in loads):
            return "trunk", len(loads)
        sink_units = {unit_of(load) or "top" for load in loads}
        return (sink_units.pop() if len(sink_units) == 1 else "leaf, shared"), len(loads)

    table = defaultdict(float)
    rules = defaultdict(lambda: [0, 0.0])
    enables = defaultdict(lambda: [0, 0.0])
    flop_table = defaultdict(float)
    counted = 0.0
    unattributed = []
    cells = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    repair = re.compile(r"(fanout|rebuffer|load_slew|max_cap|wire|hold|remap|input|output)\d+$")
    for name, cell_name, internal, switching, leakage, total in rows:
        counted += total
        kind_of = role[name]
        parts = []
        group = kind_of
        sinks = 0
        if kind_of == "clock buffer":
            buffers, sinks = buffer_class(name)
            group = "clock buffer, trunk" if buffers == "trunk" else "clock buffer, leaf"
        elif kind_of == "logic" and repair.match(name):
            group = "logic, " + repair.match(name).group(1)
        if kind_of not in ("physical", "antenna"):
            entry = cells[(group, cell_name)]
            entry[0] += 1
            entry[1] += sinks
            entry[2] += internal
            entry[3] += switching
            entry[4] += total
        if kind_of == "spare":
            parts = [(SPARES, KIND_SPARES, total)]
        elif kind_of == "physical":
            parts = [(PHYSICAL, KIND_PHYSICAL, total)]
        elif kind_of == "antenna":
            parts = [(PHYSICAL, KIND_PHYSICAL, total)]
        elif kind_of == "clock buffer":
            parts = [(CLOCK_TREE, KIND_CLOCK, total)]
            clock_rows[buffers][0] += 1
            clock_rows[buffers][1] += sinks
            clock_rows[buffers][2] += total
        elif kind_of == "clock gate" and unit_of(name) == OBSERVATION:
            parts = [(OBSERVATION, KIND_OBSERVATION, total)]
        elif kind_of == "clock gate":
            unit = unit_of(name)
            parts = [(unit, KIND_GATES, internal + leakage), (unit, KIND_CLOCK, switching)]
        elif kind_of == "macro":
            parts = [(unit_of(name), KIND_SRAMS, total)]
        elif kind_of == "flop":
            unit = unit_of(name)
            _cell, gated, data_rate, _pins, _internal = flop_data[name]
            if unit == MEMORY_TEST:
                kind = KIND_MEMORY_TEST
            elif unit == OBSERVATION:
                kind = KIND_OBSERVATION
            elif gated:
                kind = KIND_GATED_TOGGLING if data_rate > 0 else KIND_GATED_IDLE
            else:
                kind = KIND_FREE_TOGGLING if data_rate > 0 else KIND_FREE_IDLE
            parts = [(unit, kind, total)]
            flop_table[(unit, "gated" if gated else "not gated", "toggling" if data_rate > 0 else "idle")] += total
            flop_table[(unit, "gated" if gated else "not gated", "count")] += 1
        elif unit_of(name) == OBSERVATION:
            parts = [(OBSERVATION, KIND_OBSERVATION, total)]
            rules["observation logic, by name"][0] += 1
            rules["observation logic, by name"][1] += total
        else:
            unit, kind, rule = attribution.assign(name)
            rules[rule or "none"][0] += 1
            rules[rule or "none"][1] += total
            if attribution.reach[name] == 1:
                enables[kind][0] += 1
                enables[kind][1] += total
            if unit is None:
                unattributed.append(name)
                continue
            if unit == MEMORY_TEST:
                kind = KIND_MEMORY_TEST
            elif unit == SPARES:
                kind = KIND_SPARES
            parts = [(unit, kind, total)]
        for unit, kind, watts in parts:
            if unit is None:
                unattributed.append(name)
            table[(unit, kind)] += watts

    if unattributed:
        raise SystemExit(f"{len(unattributed)} cells have no unit, for example {unattributed[0]}")
    total_mw = sum(table.values()) * 1e3
    if abs(total_mw - power_mw) > 1e-3 * power_mw:
        raise SystemExit(f"table total {total_mw:.3f} mW differs from the sign-off's {power_mw:.3f} mW by more than 0.1%")

    units = sorted({unit for unit, _kind in table}, key=lambda unit: -sum(
        watts for (other, _kind), watts in table.items() if other == unit))
    with open(arguments.output, "w") as output:
        output.write("# Generated by scripts/power_table.py; figures in mW\n")
        output.write(f"# {arguments.label}\n" if arguments.label else "")
        output.write("unit\t" + "\t".join(KINDS) + "\ttotal\n")
        for unit in units + ["total"]:
            values = [sum(watts for (other, kind_name), watts in table.items()
                          if kind_name == kind and (unit == "total" or other == unit)) * 1e3 for kind in KINDS]
            output.write(unit + "\t" + "\t".join(f"{value:.3f}" for value in values) + f"\t{sum(values):.3f}\n")

    if arguments.flops:
        with open(arguments.flops, "w") as output:
            output.write("# Generated by scripts/power_table.py; flip-flop power in mW, data idle means D, Q and\n")
            output.write("# scan data never toggle in the activity\n")
            output.write(f"# {arguments.label}\n" if arguments.label else "")
            output.write("unit\tgating\tflops\tdata_idle_mw\tdata_toggling_mw\n")
            for unit, gating in sorted({(unit, gating) for unit, gating, _what in flop_table}):
                output.write(f"{unit}\t{gating}\t{flop_table[(unit, gating, 'count')]:.0f}\t"
                             f"{flop_table[(unit, gating, 'idle')] * 1e3:.3f}\t"
                             f"{flop_table[(unit, gating, 'toggling')] * 1e3:.3f}\n")
            for line in flop_fit(flop_data):
                output.write(line + "\n")

    if arguments.clock:
        with open(arguments.clock, "w") as output:
            output.write("# Generated by scripts/power_table.py; clock buffer power in mW by the unit of its sinks\n")
            output.write(f"# {arguments.label}\n" if arguments.label else "")
            output.write("buffers\tcount\tsinks\tmw\n")
            for name, (count, sinks, watts) in sorted(clock_rows.items(), key=lambda item: -item[1][2]):
                output.write(f"{name}\t{count}\t{sinks}\t{watts * 1e3:.3f}\n")

    if arguments.cells:
        with open(arguments.cells, "w") as output:
            output.write("# Generated by scripts/power_table.py; power in mW by role and cell, sinks for clock buffers\n")
            output.write(f"# {arguments.label}\n" if arguments.label else "")
            output.write("role\tcell\tcount\tsinks\tinternal_mw\tswitching_mw\ttotal_mw\n")
            for (group, cell_name), (count, sinks, internal, switching, total) in sorted(cells.items()):
                output.write(f"{group}\t{cell_name}\t{count}\t{sinks}\t{internal * 1e3:.4f}\t{switching * 1e3:.4f}"
                             f"\t{total * 1e3:.4f}\n")

    if arguments.kinds:
        with open(arguments.kinds, "w") as output:
            output.write("# Generated by scripts/power_table.py; kind of every register group by its name, and of\n")
            output.write("# every clock gate's enable logic by the flip-flops behind the gate\n")
            output.write(f"# {arguments.label}\n" if arguments.label else "")
            output.write("object\tname\tflops\tkind\tflops_by_kind\n")
            for group in sorted(groups):
                output.write(f"register\t{group}\t{len(groups[group])}\t{group_kinds[group][0]}\t-\n")
            for gate in sorted(behind):
                split = ", ".join(f"{kind} {count}" for kind, count in sorted(behind[gate].items()))
                output.write(f"gate\t{gate}\t{sum(behind[gate].values())}\t{gate_kinds[gate]}\t{split}\n")

    for rule, (count, watts) in sorted(rules.items(), key=lambda item: -item[1][1]):
        print(f"{count:6d} combinational cells, {watts * 1e3:7.3f} mW: {rule}")
    for kind, (count, watts) in sorted(enables.items(), key=lambda item: -item[1][1]):
        print(f"{count:6d} combinational cells, {watts * 1e3:7.3f} mW: clock gate enables alone, {kind}")
    print(f"table total {total_mw:.3f} mW, sign-off power_mw {power_mw:.3f} mW, {len(rows)} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
