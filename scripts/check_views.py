"""Holds the hand-off views of the block to one another and to the functional constraints."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

DESIGN = "nlic"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
CLOSED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "TopMetal1"]
CLOSED_SHARE = 0.999

# Ports that get no timing arc in functional mode, each with its reason. A
# port listed here that does get one is reported too, so the list stays true.
NO_ARCS = {
    "ahb_haddr[0]": "address bits 1 and 0 are not read",
    "ahb_haddr[1]": "address bits 1 and 0 are not read",
    "ahb_htrans[0]": "bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY",
}
NO_ARCS.update({f"scan_out[{bit}]": "held low by test_mode in functional mode" for bit in range(8)})

# OpenSTA reads each model and lists its ports and arcs
DUMP = r"""
read_liberty $::env(LIBERTY)
set cell [lindex [get_lib_cells */%s] 0]
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    puts "PORT [get_name $port] [get_property $port direction] [$port bus_name] [$port is_pwr_gnd]"
}
$ports finish
foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    puts "ARC [expr {$from eq "NULL" ? "-" : [get_name $from]}] [get_name [$arc_set to]] [$arc_set role]"
}
puts "DONE"
""" % DESIGN


READ_LEF = r"""
read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
set master [[ord::get_db] findMaster %s]
foreach mterm [$master getMTerms] {
    puts "PIN [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
}
puts "DONE"
""" % DESIGN


def widths(bits):
    """{port: width} from bit names, and the ports whose bits are not 0 to width - 1."""
    indices = defaultdict(list)
    for bit in bits:
        found = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
        if found:
            indices[found.group(1)].append(int(found.group(2)))
        else:
            indices[bit] = []
    gaps = [name for name, found in indices.items() if found and sorted(found) != list(range(len(found)))]
    return {name: max(len(found), 1) for name, found in indices.items()}, gaps


def read_lef(path, problems):
    """Ports as {name: (direction, width)}, supply pin layers and obstructions of the macro."""
    text = path.read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S)
    if not macro or macro.group(1) != DESIGN:
        problems.append(f"LEF {path}: no MACRO {DESIGN}")
        return {}, {}, {}, [], None
    body = macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if "CLASS BLOCK" not in body:
        problems.append(f"LEF {path}: {DESIGN} is not CLASS BLOCK")
    pins, supplies, shapes = {}, {}, []
    for found in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin = found.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", pin))
        if not re.search(r"RECT|POLYGON", pin):
            problems.append(f"LEF: pin {name} has no shape")
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = (use.group(1), layers)
            continue
        pins[name] = direction.group(1).lower() if direction else "none"
        layer = None
        for line in pin.splitlines():
            named = re.match(r"\s*LAYER\s+(\S+)", line)
            layer = named.group(1) if named else layer
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rect:
                shapes.append((name, layer, tuple(float(v) for v in rect.groups())))
    obstructions = defaultdict(list)
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                obstructions[layer].append(tuple(float(v) for v in found.groups()))
    port_widths, gaps = widths(pins)
    for name in gaps:
        problems.append(f"LEF: bits of {name} are not 0 to {port_widths[name] - 1}")
    directions = {}
    for bit, direction in pins.items():
        directions.setdefault(re.sub(r"\[\d+\]$", "", bit), set()).add(direction)
    ports = {}
    for name, found in directions.items():
        if len(found) > 1:
            problems.append(f"LEF: bits of {name} differ in direction: {sorted(found)}")
        ports[name] = (sorted(found)[0], port_widths[name])
    return ports, supplies, obstructions, shapes, tuple(float(v) for v in size.groups()) if size else None


def read_verilog(path, problems):
    """Ports of the module as {name: (direction, width)}."""
    text = path.read_text()
    module = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % DESIGN, text, re.M | re.S)
    if not module:
        problems.append(f"netlist {path}: no module {DESIGN}")
        return {}
    ports = {}
    for found in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module.group(1), re.M):
        direction, high, low, name = found.groups()
        width = abs(int(high) - int(low)) + 1 if high else 1
        if high and min(int(high), int(low)) != 0:
            problems.append(f"netlist {path}: {name} is [{high}:{low}], not counted from 0")
        ports[name] = (direction, width)
    return ports


def read_liberty(path, sta, problems):
    """Ports as {name: (direction, width)}, supply pins and arcs as (from, to, role), as OpenSTA reads them."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP)
    try:
        run = subprocess.run([sta, "-no_init", "-no_splash", "-exit", script.name], capture_output=True, text=True,
                             env={**os.environ, "LIBERTY": str(path)}, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        problems.append(f"Liberty {path}: OpenSTA did not run: {error}")
        return {}, set(), []
    finally:
        Path(script.name).unlink()
    output = run.stdout + run.stderr
    lines = output.splitlines()
    for line in lines:
        if re.match(r"\s*(Error|Warning)\b", line):
            problems.append(f"Liberty {path}: OpenSTA says: {line.strip()}")
    if run.returncode != 0 or "DONE" not in lines:
        problems.append(f"Liberty {path}: OpenSTA stopped (exit {run.returncode}) before listing the model")
        return {}, set(), []
    ports, supplies, arcs = {}, set(), []
    for line in lines:
        words = line.split()
        if words[:1] == ["PORT"]:
            name, direction, bus, supply = words[1:5]
            if supply == "1":
                supplies.add(name)
                continue
            found = re.fullmatch(r"\w+\[(\d+):(\d+)\]", bus)
            width = abs(int(found.group(1)) - int(found.group(2))) + 1 if found else 1
            if found and min(int(found.group(1)), int(found.group(2))) != 0:
                problems.append(f"Liberty {path}: {bus} is not counted from 0")
            ports[name] = (direction, width)
        elif words[:1] == ["ARC"]:
            arcs.append((words[1], words[2], " ".join(words[3:])))
    return ports, supplies, arcs


def read_sdc(path, problems):
    """Clocks of each port's input and output delays, constant ports, clock ports and ports without hold."""
    text = re.sub(r"\\\n", " ", path.read_text())
    inputs, outputs = defaultdict(set), defaultdict(set)
    constant, clocks, no_hold = set(), {}, set()

    def ports_of(line, option=""):
        found = re.search(option + r"\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]" + ("" if option else r"\s*$"), line)
        return (found.group(1) or found.group(2)).split() if found else None

    for line in text.splitlines():
        command = line.split()[0] if line.split() else ""
        if command in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock\s+\[get_clocks\s+\{?(\w+)\}?\]", line)
            ports = ports_of(line)
            if not clock or ports is None:
                problems.append(f"SDC {path}: line not understood: {line.strip()[:120]}")
                continue
            for port in ports:
                (inputs if command == "set_input_delay" else outputs)[port].add(clock.group(1))
        elif command == "set_case_analysis":
            constant.update(ports_of(line) or [])
        elif command == "create_clock":
            name = re.search(r"-name\s+(\w+)", line)
            period = re.search(r"-period\s+([\d.]+)", line)
            for port in ports_of(line) or []:
                clocks[port] = (name.group(1) if name else port, float(period.group(1)) if period else None)
        elif command == "set_false_path" and "-hold" in line.split():
            no_hold.update(ports_of(line, r"-from\s+") or [])
    if not inputs or not outputs or not clocks:
        problems.append(f"SDC {path}: no input delays, output delays or clocks read")
    return inputs, outputs, constant, clocks, no_hold


def check_arcs(path, arcs, bits, sdc, problems):
    """Setup and hold arcs on each timed input, clock-to-output arcs on each timed output."""
    inputs, outputs, constant, clocks, no_hold = sdc
    found = defaultdict(set)
    for source, target, role in arcs:
        found[target].add((source, role))
    for bit, direction in sorted(bits.items()):
        if bit in clocks:
            continue
        have = found.get(bit, set())
        if bit in constant:
            wanted = set()
        elif direction == "input":
            wanted = {(clock, "setup") for clock in inputs.get(bit, ())}
            if bit not in no_hold:
                wanted |= {(clock, "hold") for clock in inputs.get(bit, ())}
        else:
            wanted = {(clock, "Reg Clk to Q") for clock in outputs.get(bit, ())}
        if bit in NO_ARCS:
            if have:
                problems.append(f"Liberty {path}: {bit} has arcs {sorted(have)}, though listed without ({NO_ARCS[bit]})")
            continue
        if not wanted and bit not in constant:
            problems.append(f"Liberty {path}: the SDC gives {bit} no delay, so its arcs cannot be judged")
        elif have != wanted:
            problems.append(f"Liberty {path}: {bit} has arcs {sorted(have)}, the SDC asks for {sorted(wanted)}")


def compare_models(flats, netlist, netlist_ports, bits, sdc, sta, tolerance, problems):
    """Per-port worst slack of each model against the flat netlist with its SPEF, under one set of port delays."""
    inputs, outputs, constant, clocks, no_hold = sdc
    timed = {bit: direction for bit, direction in bits.items() if bit not in clocks and bit not in constant
             and bit not in NO_ARCS and (inputs.get(bit) if direction == "input" else outputs.get(bit))}
    lines = [f"create_clock -name {name} -period {period} [get_ports {{{port}}}]" for port, (name, period) in clocks.items()]
    lines.append("set_propagated_clock [all_clocks]")
    lines += [f"set_case_analysis 0 [get_ports {{{bit}}}]" for bit in sorted(constant)]
    for bit, direction in sorted(timed.items()):
        for clock in sorted(inputs[bit] if direction == "input" else outputs[bit]):
            command = "set_input_delay" if direction == "input" else "set_output_delay"
            lines.append(f"{command} 0 -clock {clock} -add_delay [get_ports {{{bit}}}]")
    lines.append("set_load 0.020 [all_outputs]")
    report = "\n".join([
        "foreach {bit direction} $::env(PORTS) {",
        "    foreach side {max min} {",
        "        set port [get_ports $bit]",
        "        set paths [expr {$direction eq \"input\" ? [find_timing_paths -from $port -path_delay $side] : [find_timing_paths -to $port -path_delay $side]}]",
        "        if {[llength $paths]} { puts \"SLACK $bit $side [get_property [lindex $paths 0] slack]\" }",
        "    }",
        "}",
        "puts DONE",
    ])
    wrapper = ["module top (" + ", ".join(netlist_ports) + ");"]
    wrapper += [f" {direction} " + (f"[{width - 1}:0] " if width > 1 else "") + f"{name};" for name, (direction, width) in netlist_ports.items()]
    wrapper += [f" {DESIGN} u_block (" + ", ".join(f".{name}({name})" for name in netlist_ports) + ");", "endmodule"]

    with tempfile.TemporaryDirectory() as work:
        work = Path(work)
        (work / "ports.sdc").write_text("\n".join(lines) + "\n")
        (work / "report.tcl").write_text(report + "\n")
        (work / "top.v").write_text("\n".join(wrapper) + "\n")
        ports = " ".join(f"{{{bit}}} {direction}" for bit, direction in sorted(timed.items()))

        def slacks(label, script):
            (work / "run.tcl").write_text(script + f"read_sdc {work / 'ports.sdc'}\nsource {work / 'report.tcl'}\n")
            try:
                run = subprocess.run([sta, "-no_init", "-no_splash", "-threads", "4", "-exit", str(work / "run.tcl")],
                                     capture_output=True, text=True, env={**os.environ, "PORTS": ports}, timeout=900)
            except (OSError, subprocess.TimeoutExpired) as error:
                problems.append(f"{label}: OpenSTA did not run: {error}")
                return None
            lines = (run.stdout + run.stderr).splitlines()
            for line in lines:
                if re.match(r"\s*Error\b", line):
                    problems.append(f"{label}: OpenSTA says: {line.strip()}")
            if run.returncode != 0 or "DONE" not in lines:
                problems.append(f"{label}: OpenSTA stopped (exit {run.returncode})")
                return None
            return {(words[1], words[2]): float(words[3]) for words in (line.split() for line in lines)
                    if words[:1] == ["SLACK"] and words[3] not in ("INF", "-INF")}

        results = []
        for model, spef, libraries in flats:
            flat = slacks(f"flat {spef.name}", "".join(f"read_liberty {library}\n" for library in libraries)
                          + f"read_verilog {netlist}\nlink_design {DESIGN}\nread_spef {spef}\n")
            abstract = slacks(f"model {model.name}", f"read_liberty {model}\nread_verilog {work / 'top.v'}\nlink_design top\n")
            if flat is None or abstract is None:
                continue
            wanted = {(bit, side) for bit in timed for side in ("max", "min") if not (side == "min" and bit in no_hold)}
            missing = sorted(wanted - set(flat)) + sorted(wanted - set(abstract))
            if missing:
                problems.append(f"model {model.name}: no slack for {len(missing)} port checks, the first {missing[0]}")
            both = sorted(wanted & set(flat) & set(abstract))
            if not both:
                continue
            optimistic = max(both, key=lambda key: abstract[key] - flat[key])
            pessimistic = min(both, key=lambda key: abstract[key] - flat[key])
            for key, limit, word in ((optimistic, tolerance[0], "above"), (pessimistic, -tolerance[1], "below")):
                difference = abstract[key] - flat[key]
                if (difference > limit) if word == "above" else (difference < limit):
                    problems.append(f"model {model.name}: {key[0]} {key[1]} slack {abstract[key]:.3f} ns lies "
                                    f"{1000 * abs(difference):.1f} ps {word} the flat netlist's {flat[key]:.3f} ns")
            results.append(f"{model.name} {len(both)} checks from "
                           f"{1000 * (abstract[pessimistic] - flat[pessimistic]):+.1f} to "
                           f"{1000 * (abstract[optimistic] - flat[optimistic]):+.1f} ps")
    return results


def check_reserved(obstructions, size, reserved, problems):
    """Metal5 blocked everywhere but the reserved tracks, across the whole block."""
    first, period, opening = reserved
    rects = obstructions.get("Metal5", [])
    if not rects or not size:
        problems.append("LEF: no Metal5 obstruction")
        return
    partial = [rect for rect in rects if rect[0] > 0.0005 or rect[2] < size[0] - 0.0005]
    if partial:
        problems.append(f"LEF: {len(partial)} Metal5 obstructions do not span the block, the first {partial[0]}")
    spans = sorted((rect[1], rect[3]) for rect in rects)
    gaps, top = [], 0.0
    for low, high in spans:
        if low > top + 0.0005:
            gaps.append((top, low))
        top = max(top, high)
    if top < size[1] - 0.0005:
        gaps.append((top, size[1]))
    tracks = []
    track = first
    while track - opening / 2 < size[1]:
        tracks.append(track)
        track += period
    wanted = [(max(track - opening / 2, 0.0), min(track + opening / 2, size[1])) for track in tracks]
    if len(gaps) != len(wanted) or any(abs(a - c) > 0.0015 or abs(b - d) > 0.0015 for (a, b), (c, d) in zip(gaps, wanted)):
        wrong = next(((g, w) for g, w in zip(gaps, wanted) if abs(g[0] - w[0]) > 0.0015 or abs(g[1] - w[1]) > 0.0015), None)
        problems.append(f"LEF: Metal5 is open at {len(gaps)} places, the reserved tracks need {len(wanted)} openings "
                        f"of {opening} um" + (f"; first difference: open {wrong[0]}, wanted {wrong[1]}" if wrong else ""))


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    ys = sorted({y for rect in rects for y in (rect[1], rect[3])})
    area = 0.0
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        spans = sorted((rect[0], rect[2]) for rect in rects if rect[1] < middle < rect[3])
        covered, right = 0.0, None
        for x0, x1 in spans:
            if right is None or x0 > right:
                covered += x1 - x0
                right = x1
            elif x1 > right:
                covered += x1 - right
                right = x1
        area += covered * (high - low)
    return area


def check_closed(obstructions, shapes, size, problems):
    """Closed layers covered but for room at the pins, and no pin under an obstruction."""
    for layer in CLOSED_LAYERS:
        share = union_area(obstructions.get(layer, [])) / (size[0] * size[1]) if size else 0.0
        if share < CLOSED_SHARE:
            problems.append(f"LEF: obstructions cover {100 * share:.2f}% of {layer}, at least {100 * CLOSED_SHARE:.1f}% expected")
    for name, layer, (x0, y0, x1, y1) in shapes:
        for a0, b0, a1, b1 in obstructions.get(layer, []):
            if a0 < x1 and x0 < a1 and b0 < y1 and y0 < b1:
                problems.append(f"LEF: pin {name} on {layer} lies under the obstruction {(a0, b0, a1, b1)}")
                break


def check_lef_read(openroad, tech_lef, lef, pins, problems):
    """OpenROAD reads the abstract with the kit's technology, without warnings."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as file:
        file.write(READ_LEF)
    try:
        run = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", file.name], capture_output=True, text=True,
                             env={**os.environ, "TECH_LEF": str(tech_lef), "LEF": str(lef)}, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        problems.append(f"LEF {lef}: OpenROAD did not run: {error}")
        return
    finally:
        Path(file.name).unlink()
    lines = (run.stdout + run.stderr).splitlines()
    for line in lines:
        if re.search(r"\b(ERROR|WARNING|Error|Warning)\b", line):
            problems.append(f"LEF {lef}: OpenROAD says: {line.strip()}")
    found = [line.split()[1] for line in lines if line.startswith("PIN ")]
    if run.returncode != 0 or "DONE" not in lines:
        problems.append(f"LEF {lef}: OpenROAD stopped (exit {run.returncode}) before listing {DESIGN}")
    elif sorted(found) != sorted(pins):
        problems.append(f"LEF {lef}: OpenROAD reads {len(found)} pins, the file has {len(pins)}")


def check_gds(path, size, problems):
    try:
        import klayout.db as kdb
    except ImportError:
        problems.append("GDS: the klayout module is missing, so the GDS is not read")
        return
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        problems.append(f"GDS {path}: top cells {tops}, expected [{DESIGN}]")
        return
    box = layout.top_cells()[0].dbbox()
    if size and (abs(box.left) > 0.0005 or abs(box.bottom) > 0.0005 or abs(box.right - size[0]) > 0.0005
                 or abs(box.top - size[1]) > 0.0005):
        problems.append(f"GDS {path}: extent {box}, the LEF's size is {size[0]} by {size[1]} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--verilog", type=Path, required=True, help="netlist without supply pins")
    parser.add_argument("--verilog-pg", type=Path, required=True, help="netlist with supply pins")
    parser.add_argument("--liberty", type=Path, action="append", required=True)
    parser.add_argument("--sdc", type=Path, required=True, help="functional constraints, as handed over")
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--reserved", type=float, nargs=3, required=True, metavar=("FIRST", "PERIOD", "OPENING"),
                        help="reserved Metal5 tracks: first centre, period and open width, in um")
    parser.add_argument("--flat", nargs="+", action="append", default=[], metavar="FILE",
                        help="a model, its SPEF and the cell libraries of its corner, to compare with the flat netlist")
    parser.add_argument("--tolerance", type=float, nargs=2, default=[0.002, 0.020], metavar=("OPTIMISM", "PESSIMISM"),
                        help="how far a model's slack may lie above and below the flat netlist's, in ns")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--tech-lef", type=Path, required=True)
    args = parser.parse_args()
    problems = []

    for path in [args.lef, args.tech_lef, args.verilog, args.verilog_pg, args.sdc, *args.liberty] + ([args.gds] if args.gds else []):
        if not path.is_file():
            print(f"views: FAIL, {path} is missing")
            sys.exit(1)

    # Abstract
    lef_ports, supplies, obstructions, shapes, size = read_lef(args.lef, problems)
    for name, use in SUPPLIES.items():
        if name not in supplies:
            problems.append(f"LEF: no supply pin {name}")
        elif supplies[name] != (use, {SUPPLY_LAYER}):
            problems.append(f"LEF: supply pin {name} is {supplies[name]}, expected {use} on {SUPPLY_LAYER} alone")
    check_closed(obstructions, shapes, size, problems)
    check_reserved(obstructions, size, args.reserved, problems)
    check_lef_read(args.openroad, args.tech_lef, args.lef, {name for name, _, _ in shapes} | set(supplies), problems)

    # Netlists
    netlist_ports = read_verilog(args.verilog, problems)
    pg_ports = read_verilog(args.verilog_pg, problems)
    for name in SUPPLIES:
        if name in netlist_ports:
            problems.append(f"netlist {args.verilog}: has the supply port {name}")
        if pg_ports.get(name, (None,))[0] != "inout":
            problems.append(f"netlist {args.verilog_pg}: no supply port {name}")
    if {name: port for name, port in pg_ports.items() if name not in SUPPLIES} != netlist_ports:
        problems.append(f"netlists: the signal ports of {args.verilog_pg} differ from those of {args.verilog}")
    if re.search(r"\.(VDD|VSS)\(", args.verilog.read_text()):
        problems.append(f"netlist {args.verilog}: instances have supply pins")
    if not re.search(r"\.VDD\(VDD\)", args.verilog_pg.read_text()):
        problems.append(f"netlist {args.verilog_pg}: no instance has its VDD pin on VDD")

    # Ports of abstract, netlist and models
    def compare(name, ports):
        for port in sorted(set(netlist_ports) | set(ports)):
            if netlist_ports.get(port) != ports.get(port):
                problems.append(f"{name}: {port} is {ports.get(port, 'missing')}, the netlist has {netlist_ports.get(port, 'none')}")

    compare(f"LEF {args.lef}", lef_ports)
    sdc = read_sdc(args.sdc, problems)
    bits = {}
    for name, (direction, width) in netlist_ports.items():
        for bit in ([f"{name}[{index}]" for index in range(width)] if width > 1 else [name]):
            bits[bit] = direction
    arc_counts = []
    for path in args.liberty:
        ports, liberty_supplies, arcs = read_liberty(path, args.sta, problems)
        if not ports:
            continue
        compare(f"Liberty {path}", ports)
        if liberty_supplies != set(SUPPLIES):
            problems.append(f"Liberty {path}: supply pins {sorted(liberty_supplies)}, expected {sorted(SUPPLIES)}")
        check_arcs(path, arcs, bits, sdc, problems)
        arc_counts.append(f"{path.name} {len(arcs)} arcs")

    flats = [(Path(files[0]), Path(files[1]), files[2:]) for files in args.flat]
    compared = compare_models(flats, args.verilog, netlist_ports, bits, sdc, args.sta, args.tolerance, problems) \
        if flats else []

    if args.gds:
        check_gds(args.gds, size, problems)

    for problem in problems:
        print(f"views: {problem}")
    if problems:
        print(f"views: FAIL, {len(problems)} problem{'' if len(problems) == 1 else 's'}")
        sys.exit(1)
    print(f"views: PASS, {len(netlist_ports)} ports ({len(bits)} bits) alike in LEF, netlist and "
          f"{len(args.liberty)} Liberty models ({', '.join(arc_counts)}); arcs as the SDC asks, "
          f"{len(NO_ARCS)} bits without arcs as listed"
          + (f"; port slack of model against flat netlist: {', '.join(compared)}" if compared else ""))


if __name__ == "__main__":
    main()
