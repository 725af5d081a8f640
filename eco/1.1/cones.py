"""Registers whose next state changed between two syntheses, and the patch that carries their new cones.

The cut step writes both netlists with every register, clock gate and SRAM
taken out: their outputs become inputs and their input pins outputs, so an
equivalence check of the two compares each register's next-state function
alone. The patch step reads the points that the check found different.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
CONSTANT = re.compile(r"^\d*'[bh]([01])$")


def read_directions(paths):
    """Pin directions and class of each master, from LEF."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
                masters[master] = {"class": "", "pins": {}}
            elif words[:1] == ["CLASS"] and master and pin is None:
                masters[master]["class"] = words[1]
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
                masters[master]["pins"][pin] = "INPUT"
            elif words[:1] == ["DIRECTION"] and pin:
                masters[master]["pins"][pin] = words[1]
            elif words[:2] == ["END", pin]:
                pin = None
            elif words[:2] == ["END", master]:
                master = None
    return masters


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_nets(text):
    """Net names of a connection: one net, or the bits of a concatenation, most significant first."""
    text = text.strip()
    if not text.startswith("{"):
        return [net_name(text)]
    if not text.endswith("}"):
        raise ValueError(f"unparsed concatenation: {text[:80]}")
    return [net_name(item) for item in re.findall(r"\\\S+\s|[^\s,{}]+", text[1:-1])]


def connections(text):
    """Pins of an instance with their nets; a bus pin becomes one pin a bit, as the LEF names them."""
    pins = {}
    for pin, body in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", text):
        nets = split_nets(body) if body.strip() else [""]
        if len(nets) == 1 and not body.strip().startswith("{"):
            pins[pin] = nets[0]
        else:
            for index, net in enumerate(reversed(nets)):
                pins[f"{pin}[{index}]"] = net
    return pins


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.instances = {}
        self.drivers = {}
        self.inputs = set()
        self.outputs = set()
        text = path.read_text()
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if not module:
            raise ValueError(f"{path}: no module")
        self.top = module.group(1)
        body = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = (int(v) for v in width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        for statement in body.split(";"):
            statement = statement.strip()
            if statement.startswith("assign"):
                raise ValueError(f"{path}: assign statements are not read: {statement[:80]}")
            found = re.match(r"(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not found or found.group(1) in ("module", "input", "output", "wire", "endmodule"):
                continue
            master, name, pins_text = found.group(1), net_name(found.group(2)), found.group(3)
            if master not in masters:
                raise ValueError(f"{path}: {name} is a {master}, which no LEF describes")
            pins = connections(pins_text)
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if not net:
                    continue
                if masters[master]["pins"].get(pin) == "OUTPUT":
                    if net in self.drivers:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
        self.registers = {name for name, (master, _) in self.instances.items() if REGISTER.match(master)}


def register_pins(netlist, name):
    return netlist.instances[name][1]


def cone(netlist, masters, nets):
    """Cells of the combinational cones behind the nets, and the boundary nets that they read."""
    cells = []
    seen = set()
    boundary = set()
    stack = list(nets)
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if CONSTANT.match(net):
            raise ValueError(f"a cone reads the constant {net}, which the patch does not carry")
        if net not in netlist.drivers:
            if net not in netlist.inputs:
                raise ValueError(f"net {net} in a cone has no driver")
            boundary.add(net)
            continue
        name, pin = netlist.drivers[net]
        master, pins = netlist.instances[name]
        if is_cut(masters, master):
            boundary.add(net)
            continue
        if name in seen:
            continue
        seen.add(name)
        cells.append(name)
        for input_pin, input_net in pins.items():
            if masters[master]["pins"].get(input_pin) == "INPUT" and input_net:
                stack.append(input_net)
    return cells, boundary


def group(name):
    """The register's module path, its bus name and its bit."""
    base = re.sub(r"\$_\w+_$", "", name)
    found = re.match(r"(.*)\.([^.]+?)(\[\d+\])?$", base)
    return (found.group(1), found.group(2), found.group(3) or "") if found else ("", base, "")


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise ValueError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def reference(netlist, net, new_registers):
    """How the database finds a boundary net of the new netlist."""
    if net in netlist.inputs and net not in netlist.drivers:
        return tcl_list(["port", tcl_word(net)])
    name, pin = netlist.drivers[net]
    master = netlist.instances[name][0]
    if REGISTER.match(master):
        kind = "new" if name in new_registers else "register"
        return tcl_list([kind, tcl_word(name), pin])
    return tcl_list(["pin", tcl_word(name), pin])


def is_cut(masters, master):
    return bool(REGISTER.match(master) or CLOCK_GATE.match(master) or masters[master]["class"].startswith("BLOCK"))


def cut_points(netlist, masters):
    """Output pins of the cut cells with their nets, and their input pins with theirs."""
    sources = {}
    sinks = {}
    for name, (master, pins) in netlist.instances.items():
        if not is_cut(masters, master):
            continue
        for pin, net in pins.items():
            if net:
                (sources if masters[master]["pins"].get(pin) == "OUTPUT" else sinks)[f"{name}/{pin}"] = net
    return sources, sinks


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def write_cut(netlist, masters, sources, sinks, source_index, sink_index, path):
    ports = sorted(netlist.inputs) + sorted(netlist.outputs)
    port_names = {port: f"port_{index}" for index, port in enumerate(ports)}
    inputs = [f"source_{index}" for index in range(len(source_index))]
    outputs = [f"sink_{index}" for index in range(len(sink_index))]
    lines = [f"module {netlist.top}(" + ", ".join(list(port_names.values()) + inputs + outputs) + ");"]
    lines += [f"  {'input' if port in netlist.inputs else 'output'} {port_names[port]};" for port in ports]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]

    def reference(net):
        return port_names.get(net) or verilog_name(net)

    wires = {net for _, pins in netlist.instances.values() for net in pins.values() if net and net not in port_names}
    lines += [f"  wire {verilog_name(net)};" for net in sorted(wires)]
    lines += [f"  assign {reference(net)} = source_{source_index[point]};" for point, net in sorted(sources.items())]
    lines += [f"  assign sink_{sink_index[point]} = {reference(sinks[point])};" for point in sorted(sink_index)]
    for name, (master, pins) in sorted(netlist.instances.items()):
        if not is_cut(masters, master):
            pins_text = ", ".join(f".{pin}({reference(net)})" for pin, net in sorted(pins.items()) if net)
            lines.append(f"  {master} {verilog_name(name)} ({pins_text});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def cut(args, masters, old, new):
    old_sources, old_sinks = cut_points(old, masters)
    new_sources, new_sinks = cut_points(new, masters)
    source_index = {point: index for index, point in enumerate(sorted(set(old_sources) | set(new_sources)))}
    sink_index = {point: index for index, point in enumerate(sorted(set(old_sinks) & set(new_sinks)))}
    args.out.mkdir(parents=True, exist_ok=True)
    write_cut(old, masters, old_sources, old_sinks, source_index, sink_index, args.out / "old.v")
    write_cut(new, masters, new_sources, new_sinks, source_index, sink_index, args.out / "new.v")
    (args.out / "points.tsv").write_text("".join(f"sink_{index}\t{point}\n" for point, index in sorted(sink_index.items(), key=lambda item: item[1])))
    print(f"cones: {len(sink_index)} points compared, {len(source_index)} cut outputs; "
          f"{len(set(new_sinks) - set(old_sinks))} points of the new netlist and {len(set(old_sinks) - set(new_sinks))} of the old one have no partner")


def patch(args, masters, old, new):
    points = dict(line.split("\t") for line in args.points.read_text().splitlines() if line)
    differ = {}
    for line in args.differ.read_text().splitlines():
        if line.strip():
            kind, point = line.split()
            if point not in points:
                sys.exit(f"cones: the check names {point}, which is no compared point")
            differ[points[point]] = kind

    # Every differing point must be a register's data input
    new_registers = sorted(new.registers - old.registers)
    removed = sorted(old.registers - new.registers)
    if removed:
        sys.exit(f"cones: {len(removed)} registers are gone from the new netlist, such as {removed[0]}; the patch does not remove registers")
    changed = {}
    for point, kind in sorted(differ.items()):
        name, pin = point.rsplit("/", 1)
        if name not in new.registers or pin != "D":
            sys.exit(f"cones: {point} differs ({kind}); the patch changes the data inputs of registers only")
        changed[name] = kind

    # Cones of the new and changed registers in the new netlist
    targets = new_registers + sorted(changed)
    try:
        cells, boundary = cone(new, masters, [register_pins(new, name)["D"] for name in targets])
    except ValueError as error:
        sys.exit(f"cones: {error}")

    by_group = defaultdict(list)
    for name in targets:
        scope, bus, bit = group(name)
        by_group[(scope, bus, "new" if name in new_registers else "changed")].append(bit)
    undecided = sum(kind == "undecided" for kind in changed.values())
    lines = [f"Registers of {args.new} against {args.old}",
             f"{len(new.registers)} registers in the new netlist, {len(old.registers)} in the old one",
             f"new {len(new_registers)}, changed {len(changed)} ({undecided} of them undecided and taken as changed), "
             f"removed {len(removed)}, unchanged {len(new.registers) - len(new_registers) - len(changed)}",
             f"cones of the new and changed registers: {len(cells)} cells, {len(boundary)} boundary nets", ""]
    for (scope, bus, kind), bits in sorted(by_group.items(), key=lambda item: (item[0][2] != "new", item[0])):
        lines.append(f"{kind:8} {scope}.{bus}: {len(bits)} bits")
    lines.append("")
    lines += [f"{'new' if name in new_registers else 'changed':8} {name}" for name in targets]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:5 + len(by_group)]))

    # Patch for the database
    # Each new register comes with the registers that share its module, clock
    # and reset in the new netlist, from which the splice takes the nearest
    # reset and scan enable nets.
    def target(net):
        return reference(new, net, new_registers) if net in boundary else tcl_list(["net", tcl_word(net)])

    out = ["# Generated by eco/cones.py from the two netlists and the points that differ; do not edit", ""]
    out.append("set eco_changed " + tcl_list([tcl_list([tcl_word(name), target(register_pins(new, name)["D"])])
                                              for name in sorted(changed)]))
    peers = {}
    entries = []
    for name in new_registers:
        pins = register_pins(new, name)
        master = new.instances[name][0]
        inputs = {pin for pin, direction in masters[master]["pins"].items() if direction == "INPUT"}
        if inputs - {"D", "CLK", "RESET_B"} or not pins.get("Q") or pins.get("Q_N"):
            sys.exit(f"cones: new register {name} is a {master}; only registers with D, CLK, RESET_B and Q alone are made")
        clock = pins["CLK"]
        key = (group(name)[0], clock, pins["RESET_B"])
        if key not in peers:
            shared = [other for other in sorted(new.registers - set(new_registers))
                      if register_pins(new, other).get("CLK") == clock and register_pins(new, other).get("RESET_B") == pins["RESET_B"]]
            members = [other for other in shared if group(other)[0] == key[0]] or shared
            if not members:
                sys.exit(f"cones: no register shares the clock and reset of {name}")
            peers[key] = len(peers)
            out.append(f"set eco_peers({peers[key]}) " + tcl_list([tcl_word(member) for member in members]))
        entries.append(tcl_list([tcl_word(name), tcl_word(pins["Q"]), target(pins["D"]),
                                 reference(new, clock, new_registers), str(peers[key])]))
    out.append("set eco_new " + tcl_list(entries))
    cell_entries = []
    for name in cells:
        master, pins = new.instances[name]
        wiring = []
        for pin, net in sorted(pins.items()):
            if net:
                wiring.append(tcl_list([pin, target(net)]))
        cell_entries.append(tcl_list([tcl_word(name), master, tcl_list(wiring)]))
    out.append("set eco_cells " + tcl_list(cell_entries))
    args.patch.write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["cut", "patch"])
    parser.add_argument("--old", required=True, type=Path, help="netlist of the release in the database")
    parser.add_argument("--new", required=True, type=Path, help="netlist of the changed RTL")
    parser.add_argument("--lef", required=True, type=Path, action="append")
    parser.add_argument("--out", type=Path, help="cut: folder of the two cut netlists and their points")
    parser.add_argument("--points", type=Path, help="patch: the points of the cut netlists")
    parser.add_argument("--differ", type=Path, help="patch: the points that the check found different, one a line with its kind")
    parser.add_argument("--report", type=Path, help="patch: the registers and their cones")
    parser.add_argument("--patch", type=Path, help="patch: the data that the splice reads")
    args = parser.parse_args()

    masters = read_directions(args.lef)
    try:
        old = Netlist(args.old, masters)
        new = Netlist(args.new, masters)
    except (OSError, ValueError) as error:
        sys.exit(f"cones: cannot read the netlists: {error}")
    if old.top != new.top or old.inputs != new.inputs or old.outputs != new.outputs:
        sys.exit("cones: the top or its ports differ between the netlists, which a layout change cannot follow")
    if args.step == "cut":
        if not args.out:
            sys.exit("cones: cut needs --out")
        cut(args, masters, old, new)
    else:
        if not (args.points and args.differ and args.report and args.patch):
            sys.exit("cones: patch needs --points, --differ, --report and --patch")
        patch(args, masters, old, new)


if __name__ == "__main__":
    main()
