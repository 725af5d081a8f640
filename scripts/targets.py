"""Starting utilization, and clock skew at the port registers in func mode at the slow corner."""

import argparse
import json
import math
import re
import statistics
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from compliance import EMPTY_MASTERS, read_lef  # noqa: E402

# Starting utilization, and how far the first placement may lie from it
# because of the scan cells, port buffers and ties that come after the
# floorplan sizes the core
UTILIZATION_START = 50.0
UTILIZATION_TOLERANCE = 2.5

# Skew limit at the port registers: 3% of the clock's period or 0.5 ns,
# whichever is larger, since the block holds macros
SKEW_SHARE = 0.03
SKEW_FLOOR_NS = 0.5

# Drivers that the SPEF left without parasitics, with their loads
ANNOTATION = """
with_output_to_variable report {{ report_parasitic_annotation -report_unannotated }}
foreach line [split $report "\\n"] {{
    set name [string trim $line]
    if {{[llength $name] != 1}} {{
        continue
    }}
    set pin [get_pins -quiet $name]
    if {{$pin ne ""}} {{
        set net [get_nets -quiet -of_objects $pin]
    }} else {{
        set net [get_nets -quiet $name]
    }}
    set loads [expr {{$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}}]
    puts "TARGETS unannotated $name $loads"
}}
"""

SESSION = """
set ::clock_tree_built 1
foreach lef {{{lefs}}} {{ read_lef $lef }}
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_def {def_file}
read_sdc {sdc}
{parasitics}

# Skew is judged on nominal arrivals, so the OCV derate, which belongs to the
# slack checks, is taken off again.
unset_timing_derate

# The path search crashes on a timing graph not yet built
report_wns

set clock_ports {{{clock_ports}}}
set flop_clock_pins [dict create {flop_clock_pins}]

# Clock arrival at every flip-flop
foreach pin [all_registers -clock_pins] {{
    set instance [get_cells -of_objects $pin]
    set master [get_property $instance ref_name]
    if {{![dict exists $flop_clock_pins $master] || [get_property $pin lib_pin_name] ne [dict get $flop_clock_pins $master]}} {{
        continue
    }}
    set clocks [get_property $pin clocks]
    if {{[llength $clocks] == 1}} {{
        puts "TARGETS flop [get_full_name $clocks] [get_full_name $instance] [get_property $pin arrival_max_rise]"
    }}
}}

# Port registers are flip-flops at the far end of a timed path from or to a
# port, so constant ports, false paths and clock gate enables drop out. Paths
# under set_max_delay are left out too, because every such bound here ignores
# clock latency. The next timing query frees the path ends, so each port's
# ends are turned into pins first.
foreach port [get_ports *] {{
    set name [get_full_name $port]
    if {{$name in $clock_ports}} {{
        continue
    }}
    set direction [get_property $port direction]
    if {{$direction eq "input"}} {{
        set ends [find_timing_paths -from $port -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
        set pins [lmap end $ends {{ if {{[$end is_path_delay]}} continue; get_property $end endpoint }}]
        set side in
    }} elseif {{$direction eq "output"}} {{
        set ends [find_timing_paths -to $port -path_delay max -group_path_count 1000000 -endpoint_path_count 1000000 -unique_paths_to_endpoint]
        set pins [lmap end $ends {{ if {{[$end is_path_delay]}} continue; get_property $end startpoint }}]
        set side out
    }} else {{
        continue
    }}
    puts "TARGETS port $name $side [llength $pins]"
    foreach pin $pins {{
        set instance [get_cells -quiet -of_objects $pin]
        if {{$instance ne "" && [dict exists $flop_clock_pins [get_property $instance ref_name]]}} {{
            puts "TARGETS register $side $name [get_full_name $instance]"
        }}
    }}
    flush stdout
}}
puts "TARGETS done"
"""


def flop_clock_pins(paths):
    """Clock pin of every flip-flop cell in the Liberty files; clock gates and latches are left out."""
    cells = []
    for path in paths:
        for line in path.read_text().splitlines():
            match = re.match(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cells.append({"name": match.group(1), "pin": None, "flop": False, "gate": False, "clocks": []})
                continue
            if not cells:
                continue
            cell = cells[-1]
            match = re.match(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell["pin"] = match.group(1)
            elif re.match(r"^\s*ff\s*\(", line):
                cell["flop"] = True
            elif "clock_gating_integrated_cell" in line:
                cell["gate"] = True
            elif re.match(r'^\s*clock\s*:\s*"?true', line) and cell["pin"] not in cell["clocks"]:
                cell["clocks"].append(cell["pin"])
    return {cell["name"]: cell["clocks"][0] for cell in cells
            if cell["flop"] and not cell["gate"] and len(cell["clocks"]) == 1}


def utilization(def_file, masters):
    """Cells and macros over the core, fill and decap left out."""
    text = def_file.read_text()
    rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in
            re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0", text, re.M)]
    found = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not rows or not found:
        raise ValueError("no rows or no COMPONENTS section")
    height = min(masters[name]["size"][1] for name in masters if masters[name]["class"] == "CORE" and masters[name]["size"][1])
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + height)
    area = 0
    count = 0
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", found.group(1), re.M):
        if master not in masters:
            raise ValueError(f"{master} is in no LEF")
        if EMPTY_MASTERS.match(master):
            continue
        width, tall = masters[master]["size"]
        area += width * tall
        count += 1
    return 100 * area / ((core[2] - core[0]) * (core[3] - core[1])), count, core


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start-def", required=True, type=Path, help="the floorplan DEF, with scan flip-flops and before repair, which the start is judged on")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="the routed DEF, with the clock tree")
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--lef", required=True, type=Path, action="append")
    parser.add_argument("--lib", required=True, type=Path, action="append")
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--rc", type=Path, help="wire resistance and capacitance, where no SPEF is given")
    parser.add_argument("--design", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()
    misses = []

    for path in [args.start_def, args.def_file, args.sdc, args.design, *args.lef, *args.lib] + ([args.spef] if args.spef else []):
        if not path.is_file():
            sys.exit(f"targets: FAIL, {path} is missing")
    masters, _, _ = read_lef(args.lef)

    # Utilization
    for label, path in (("start", args.start_def), ("routed", args.def_file)):
        try:
            share, count, core = utilization(path, masters)
        except ValueError as error:
            sys.exit(f"targets: FAIL, cannot read {path}: {error}")
        print(f"utilization, {label}: {share:.1f}% ({count} cells and macros on a core of "
              f"{(core[2] - core[0]) / 1000:.2f} by {(core[3] - core[1]) / 1000:.2f} um, {path})")
        if label == "start":
            verdict = "met" if abs(share - UTILIZATION_START) <= UTILIZATION_TOLERANCE else "MISSED"
            print(f"  start {UTILIZATION_START:.0f}% +- {UTILIZATION_TOLERANCE}: {verdict}")
            if verdict != "met":
                misses.append(f"utilization at the start {share:.1f}%")

    # Clock arrival at the port registers
    args.work.mkdir(parents=True, exist_ok=True)
    clocks = {clock["port"]: clock["period_ns"] for clock in json.loads(args.design.read_text())["clocks"]}
    flop_cells = flop_clock_pins(args.lib)
    if not flop_cells:
        sys.exit("targets: FAIL, no flip-flop cell in the Liberty files")
    if args.spef:
        parasitics = f"read_spef {args.spef.resolve()}\n" + ANNOTATION.format()
        source = f"extracted parasitics from {args.spef}"
    elif args.rc:
        parasitics = f"source {args.rc.resolve()}\nestimate_parasitics -placement"
        source = "parasitics estimated from placement"
    else:
        sys.exit("targets: FAIL, neither a SPEF nor the wire RC settings are given")
    session = args.work / "port_clocks.tcl"
    session.write_text(SESSION.format(
        lefs=" ".join(str(path.resolve()) for path in args.lef), libs=" ".join(str(path.resolve()) for path in args.lib),
        def_file=args.def_file.resolve(), sdc=args.sdc.resolve(),
        parasitics=parasitics, clock_ports=" ".join(clocks),
        flop_clock_pins=" ".join(f"{cell} {pin}" for cell, pin in sorted(flop_cells.items()))))
    log = args.work / "port_clocks.log"
    with open(log, "w") as out:
        try:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(session)],
                                    stdout=out, stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            status = "a time-out after 1800 s"
    lines = log.read_text().splitlines()
    if status != 0 or "TARGETS done" not in lines:
        sys.exit(f"targets: FAIL, the timing session ended with {status} ({log})")
    # Parasitics that found no pin
    # Nets of the scan enable tree share their buffers' names, so the reader
    # takes their inner nodes for pins of those buffers. They carry no clock.
    unplaced = [line for line in lines if "STA-1652" in line and "message limit" not in line]
    if unplaced:
        print(f"parasitics: {len(unplaced)} nodes not found{' (the reader stopped counting)' if len(unplaced) >= 1000 else ''}, "
              f"such as: {unplaced[0].split(',')[-1].strip()}")
        others = [line for line in unplaced if "scan_en_tree" not in line]
        if others:
            misses.append(f"parasitics of other nets not read: {others[0]}")
    arrivals = defaultdict(dict)
    bare = {}
    clock_of = {}
    registers = defaultdict(set)
    sides = defaultdict(set)
    ports = 0
    for line in lines:
        words = line.split()
        if not line.startswith("TARGETS") or line == "TARGETS done":
            continue
        if words[1] == "port" and len(words) == 5:
            ports += 1
        elif words[1] == "flop" and len(words) == 5:
            try:
                arrival = float(words[4])
            except ValueError:
                arrival = math.nan
            if not math.isfinite(arrival):
                sys.exit(f"targets: FAIL, no clock arrival at {words[3]} ({words[4]})")
            arrivals[words[2]][words[3]] = arrival
            clock_of[words[3]] = words[2]
        elif words[1] == "register" and len(words) == 5:
            sides[words[2]].add(words[4])
        elif words[1] == "unannotated" and len(words) == 4 and words[3].isdigit():
            bare[words[2]] = int(words[3])
        else:
            sys.exit(f"targets: FAIL, unparsed line in {log}: {line}")
    if not ports:
        sys.exit(f"targets: FAIL, the timing session listed no port ({log})")
    if args.spef:
        loaded = sorted(name for name, loads in bare.items() if loads)
        print(f"parasitics: {len(bare)} drivers without, {len(loaded)} of them with a load")
        if loaded:
            misses.append(f"{len(loaded)} loaded drivers have no parasitics, such as {loaded[0]}")
    for instance in sorted(sides["in"] | sides["out"]):
        if instance in clock_of:
            registers[clock_of[instance]].add(instance)
        else:
            misses.append(f"port register {instance} has no single clock")

    # Skew as the largest distance of a port register's arrival from the mean
    # over the clock's flip-flops, which the port budgets count from
    print(f"clock arrival at the port registers, func mode, slow corner without derate, {source}, on {args.def_file}")
    for clock, period in clocks.items():
        flops = arrivals.get(clock, {})
        if not registers[clock]:
            misses.append(f"no port register on {clock}")
            print(f"  {clock}: no port register found")
            continue
        mean = statistics.mean(flops.values())
        at_ports = {instance: flops[instance] for instance in registers[clock]}
        worst = max(at_ports, key=lambda instance: abs(at_ports[instance] - mean))
        skew = abs(at_ports[worst] - mean)
        limit = max(SKEW_SHARE * period, SKEW_FLOOR_NS)
        verdict = "met" if skew <= limit else "MISSED"
        print(f"  {clock}: mean {mean:.3f} ns over {len(flops)} flip-flops; {len(at_ports)} port registers "
              f"({len(registers[clock] & sides['in'])} fed by inputs, {len(registers[clock] & sides['out'])} driving outputs) "
              f"at {min(at_ports.values()):.3f} to {max(at_ports.values()):.3f} ns")
        print(f"    skew {skew:.4f} ns at {worst} ({at_ports[worst]:.3f} ns), at most {limit:.3f} ns: {verdict}")
        if verdict != "met":
            misses.append(f"port-register skew on {clock} {skew:.3f} ns at {worst}")
        if max(at_ports.values()) == 0:
            misses.append(f"{clock} reaches its port registers with no delay, so there is no clock tree to measure")
    for miss in misses:
        print(f"  {miss}")
    print(f"targets: {'FAIL' if misses else 'PASS'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
