"""Targets that the sign-off command does not measure: utilization, and clock arrival at the port registers."""

import argparse
import json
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

# Ports that feed no port register of their own
SKIPPED_PORTS = re.compile(r"(scan_in|scan_out|scan_en|test_mode)(\[\d+\])?$")

SESSION = """
set ::clock_tree_built 1
foreach lef {{{lefs}}} {{ read_lef $lef }}
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_def {def_file}
read_sdc {sdc}
{parasitics}

# The fan-in search crashes on a timing graph not yet built
report_wns

set clock_ports {{{clock_ports}}}
foreach port [get_ports *] {{
    set name [get_full_name $port]
    if {{$name in $clock_ports || [regexp {{{skipped}}} $name]}} {{
        continue
    }}
    set direction [get_property $port direction]
    if {{$direction ni {{input output}}}} {{
        continue
    }}
    puts "TARGETS port $name"
    flush stdout
    if {{$direction eq "input"}} {{
        set instances [get_fanout -from $port -endpoints_only -flat -only_cells]
        set side in
    }} else {{
        set instances [get_fanin -to $port -startpoints_only -flat -only_cells]
        set side out
    }}
    foreach instance $instances {{
        set clock_pin [get_pins -quiet [get_full_name $instance]/CLK]
        if {{$clock_pin eq ""}} {{
            continue
        }}
        set clocks [get_property $clock_pin clocks]
        if {{[llength $clocks] != 1}} {{
            puts "TARGETS unclocked [get_full_name $clock_pin] [llength $clocks]"
            continue
        }}
        puts "TARGETS register $side $name [get_full_name $clocks] [get_full_name $instance] [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise]"
    }}
}}
puts "TARGETS done"
"""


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
    clock_ports = [clock["port"] for clock in json.loads(args.design.read_text())["clocks"]]
    if args.spef:
        parasitics = f"read_spef {args.spef.resolve()}"
        source = f"extracted parasitics from {args.spef}"
    elif args.rc:
        parasitics = f"source {args.rc.resolve()}\nestimate_parasitics -placement"
        source = "parasitics estimated from placement"
    else:
        sys.exit("targets: FAIL, neither a SPEF nor the wire RC settings are given")
    session = args.work / "port_clocks.tcl"
    session.write_text(SESSION.format(
        lefs=" ".join(str(path.resolve()) for path in args.lef), libs=" ".join(str(path.resolve()) for path in args.lib),
        def_file=args.def_file.resolve(), sdc=args.sdc.resolve(), parasitics=parasitics,
        clock_ports=" ".join(clock_ports), skipped=SKIPPED_PORTS.pattern))
    log = args.work / "port_clocks.log"
    with open(log, "w") as out:
        try:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(session)], stdout=out,
                                    stderr=subprocess.STDOUT, timeout=1800).returncode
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
    for line in lines:
        words = line.split()
        if words[:2] == ["TARGETS", "unclocked"]:
            misses.append(f"port register clock pin {words[2]} has {words[3]} clocks")
        elif words[:2] == ["TARGETS", "register"]:
            _, _, side, port, clock, instance, late, early = words
            try:
                arrivals[clock][instance] = (float(late), float(early), side)
            except ValueError:
                sys.exit(f"targets: FAIL, no clock arrival at {instance} ({late}, {early})")
    print(f"clock arrival at the port registers, slow corner, {source}, on {args.def_file}")
    for clock in clock_ports:
        registers = arrivals.get(clock, {})
        if not registers:
            misses.append(f"no port register on {clock}")
            print(f"  {clock}: no port register found")
            continue
        late = [value[0] for value in registers.values()]
        early = [value[1] for value in registers.values()]
        sides = defaultdict(int)
        for value in registers.values():
            sides[value[2]] += 1
        print(f"  {clock}: {len(registers)} registers ({sides['in']} fed by inputs, {sides['out']} driving outputs), "
              f"insertion {min(early):.3f} to {max(late):.3f} ns, mean {statistics.mean(late):.3f} ns (late), "
              f"skew {max(late) - min(late):.3f} ns (late arrivals), {max(late) - min(early):.3f} ns (late to early)")
        if max(late) == 0:
            misses.append(f"{clock} reaches its port registers with no delay, so there is no clock tree to measure")
    for miss in misses:
        print(f"  {miss}")
    print(f"targets: {'FAIL' if misses else 'PASS'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
