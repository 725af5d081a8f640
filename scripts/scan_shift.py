"""Scan shift simulation through every chain of a netlist."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LEF = KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"
SRAMS = ["RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]
SRAM_LEFS = [KIT / "sg13g2_sram" / "lef" / f"{sram}.lef" for sram in SRAMS]
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [KIT / "sg13g2_sram" / "verilog" / f"{sram}.v" for sram in SRAMS] + [
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
BENCH = ROOT / "tests" / "scan" / "nlic_scan_tb.sv"
CLOCK_GATE = ROOT / "tests" / "scan" / "sg13g2_slgcp_1.v"

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
CHAINS = 8
PATTERN_BITS = 384


def read_directions(paths):
    """Direction of each pin of each master, from LEF."""
    directions = defaultdict(dict)
    for path in paths:
        master = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
                directions[master][pin] = "INPUT"
            elif words[:1] == ["DIRECTION"] and pin:
                directions[master][pin] = words[1]
            elif words[:2] == ["END", pin]:
                pin = None
    return directions


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(text, directions):
    """Instances with their pins, the driver of each net and the top's ports."""
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not module:
        raise ValueError("no module")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    drivers = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            found = re.fullmatch(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*", statement + " ")
            if not found:
                raise ValueError(f"unparsed assign: {statement[:80]}")
            name = f"assign {net_name(found.group(1))}"
            instances[name] = ("assign", {"A": net_name(found.group(2)), "X": net_name(found.group(1))})
            drivers[net_name(found.group(1))] = (name, "X")
            continue
        found = re.match(r"(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not found or found.group(1) in ("module", "input", "output", "wire", "endmodule"):
            continue
        master, name, body = found.group(1), net_name(found.group(2)), found.group(3)
        if master not in directions:
            raise ValueError(f"{name} is a {master}, which no LEF describes")
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT" and net:
                if net in drivers:
                    raise ValueError(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    return instances, drivers, ports


def is_buffer(master):
    return master == "assign" or re.fullmatch(r"sg13g2_(buf|dlygate\w*)_\d+", master) is not None


def is_inverter(master):
    return re.fullmatch(r"sg13g2_inv_\d+", master) is not None


def origin(net, instances, drivers):
    """The net behind any buffers and pairs of inverters, or None behind an odd number."""
    inverted = False
    while net in drivers and (is_buffer(instances[drivers[net][0]][0]) or is_inverter(instances[drivers[net][0]][0])):
        inverted ^= is_inverter(instances[drivers[net][0]][0])
        net = instances[drivers[net][0]][1]["A"]
    return None if inverted else net


def clock_root(net, instances, drivers):
    """The net behind any buffers, inverters and clock gates."""
    while net in drivers:
        master, pins = instances[drivers[net][0]]
        if is_buffer(master) or is_inverter(master):
            net = pins["A"]
        elif "GCLK" in pins:
            net = pins["CLK"]
        else:
            break
    return net


def trace_chain(index, instances, drivers, ports):
    """Flops of one chain from scan_in to scan_out, and whether it inverts."""
    out = f"scan_out[{index}]"
    start = f"scan_in[{index}]"
    if ports.get(out) != "output" or ports.get(start) != "input":
        raise ValueError(f"no ports {start} and {out}")
    net = out
    flops = []
    inverted = False
    gated = False
    seen = set()
    while net != start:
        if net in seen:
            raise ValueError(f"chain {index} loops at net {net}")
        seen.add(net)
        if net not in drivers:
            place = f"the scan data of {flops[-1]}" if flops else "scan_out"
            raise ValueError(f"chain {index} is cut: {place} is net {net}, which has no driver, "
                             f"after {len(flops)} flops from scan_out")
        name, pin = drivers[net]
        master, pins = instances[name]
        if SCAN_FLOP.match(master) and pin == "Q":
            flops.append(name)
            net = pins.get("SCD", "")
        elif is_buffer(master):
            net = pins["A"]
        elif is_inverter(master):
            inverted = not inverted
            net = pins["A"]
        elif not gated and not flops and re.fullmatch(r"sg13g2_and2_\d+", master) and "test_mode" in (
                origin(pins["A"], instances, drivers), origin(pins["B"], instances, drivers)):
            gated = True
            net = pins["B"] if origin(pins["A"], instances, drivers) == "test_mode" else pins["A"]
        else:
            raise ValueError(f"chain {index} is cut: net {net} comes from {name} ({master} pin {pin}), "
                             f"after {len(flops)} flops from scan_out")
    if not gated:
        raise ValueError(f"chain {index}: scan_out is not gated by test_mode")
    return list(reversed(flops)), inverted


def simulation_copy(text, target, masters):
    """The netlist with numbered instance names.

    Verilator refuses an instance named like a net, which the scan enable
    tree's buffers are."""
    count = 0

    def rename(found):
        nonlocal count
        if found.group(2) not in masters:
            return found.group(0)
        count += 1
        return f"{found.group(1)}{found.group(2)} cell_{count} ("

    target.write_text(re.sub(r"^(\s*)(\w+)\s+(?:\\\S+\s|\w+)\s*\(", rename, text, flags=re.M))
    return count


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    # Chains from the netlist
    for path in [args.netlist, BENCH, CLOCK_GATE, CELL_LEF, CELL_LIBERTY, *SRAM_LEFS, *SRAM_MODELS]:
        if not path.is_file():
            sys.exit(f"scan_shift: FAIL, {path} is missing")
    try:
        text = args.netlist.read_text()
        instances, drivers, ports = read_netlist(text, read_directions([CELL_LEF, *SRAM_LEFS]))
    except (OSError, ValueError) as error:
        sys.exit(f"scan_shift: FAIL, cannot read {args.netlist}: {error}")
    flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    chains = []
    misses = []
    for index in range(CHAINS):
        try:
            chains.append(trace_chain(index, instances, drivers, ports))
        except ValueError as error:
            misses.append(str(error))
            chains.append(([], False))
    members = [name for chain, _ in chains for name in chain]
    if len(members) != len(set(members)):
        misses.append("a flop lies on two chains")
    left = flops - set(members)
    if left and not misses:
        misses.append(f"{len(left)} scan flops on no chain, such as {sorted(left)[0]}")
    print(f"scan_shift: {args.netlist}, {len(instances)} instances, {len(flops)} scan flops")
    for index, (chain, inverted) in enumerate(chains):
        clocks = sorted({clock_root(instances[name][1]["CLK"], instances, drivers) for name in chain})
        print(f"  chain {index}: {len(chain)} flops{', inverting' if inverted else ''}, clocked from {' '.join(clocks)}")
        if len(clocks) > 1:
            misses.append(f"chain {index} crosses clocks")
    if misses:
        for miss in misses:
            print(f"  {miss}")
        sys.exit("scan_shift: FAIL")

    # Simulation
    args.work.mkdir(parents=True, exist_ok=True)
    netlist = args.work / "nlic.v"
    masters = {master for master, _ in instances.values()}
    if simulation_copy(text, netlist, masters) != len([i for i in instances.values() if i[0] != "assign"]):
        sys.exit("scan_shift: FAIL, the simulation copy of the netlist lost instances")

    # Cell models
    # The kit's Verilog models clock their flops from the delayed signals of
    # their timing checks, which Verilator leaves undriven, so the cells are
    # read from Liberty instead. Liberty leaves the clock gate out, which has a
    # model of its own beside the testbench.
    cells = args.work / "cells.v"
    status = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {cells}"],
                 args.work / "cells.log", 600)
    if status != 0:
        sys.exit(f"scan_shift: FAIL, the cell models were not written ({args.work / 'cells.log'})")
    models = [cells, CLOCK_GATE, *SRAM_MODELS]

    objects = args.work / "obj"
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
             "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
             "--top-module", "nlic_scan_tb", "-Mdir", str(objects), "-o", "nlic_scan_tb",
             "-j", str(args.threads), str(BENCH), str(netlist), *map(str, models)]
    status = run(build, args.work / "build.log", 3600)
    if status != 0:
        print((args.work / "build.log").read_text()[-3000:])
        sys.exit(f"scan_shift: FAIL, the build ended with {status} ({args.work / 'build.log'})")
    plusargs = [f"+length{index}={len(chain)}" for index, (chain, _) in enumerate(chains)]
    plusargs += [f"+invert={sum(1 << index for index, (_, inverted) in enumerate(chains) if inverted)}",
                 f"+bits={PATTERN_BITS}", f"+seed={args.seed}", f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"]
    log = args.work / "shift.log"
    status = run([str(objects / "nlic_scan_tb"), *plusargs], log, 1800)
    lines = [line for line in log.read_text().splitlines() if not line.startswith("- ")]
    for line in lines:
        if line.startswith(("chain", "SCAN")):
            print(f"  {line}")
    if status != 0:
        sys.exit(f"scan_shift: FAIL, the simulation ended with {status} ({log})")
    if not lines or lines[-1] != "SCAN PASS":
        sys.exit(f"scan_shift: FAIL, the bits out differ from the bits in ({log})")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
