"""Single stuck-at faults on the SRAM multiplexer legs, detected at the shadow observe flip-flops through scan."""

import argparse
import hashlib
import random
import re
import shlex
import shutil
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import scan_shift
import shadow_legs

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests" / "scan" / "shadow_capture.cpp"
CLOCK_GATE = scan_shift.CLOCK_GATE

# The seven clk chains are loaded; chain 7 (hclk) stays idle and unloaded
LOADED_CHAINS = 7
FIXED = {"test_mode": 1, "scan_en": 0}
# Inputs held high in the capture model; the others, hclk among them, are held low
HELD_HIGH = ("rst_n", "hresetn", "test_mode")
MODEL_TOP = "shadow_capture"
PIN_KINDS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN")
SHOWN = 40

VERDICTS = {
    "random": "detected by a random pattern",
    "added": "detected by a pattern from the solver",
    "redundant": "redundant, since no macro pin can differ",
    "unobserved": "reaches a macro pin but no observe flip-flop",
    "undecided": "undecided",
}


class CheckFailure(Exception):
    pass


def verilog_name(net, netlist):
    if net in shadow_legs.CONSTANTS or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net):
        return net
    bus = re.fullmatch(r"(\w+)\[(\d+)\]", net)
    if bus and netlist.port_widths.get(bus.group(1)):
        return net
    return f"\\{net} "


def simulation_copy(netlist, logic, faults, pins):
    """The netlist with a multiplexer on a fault number at every faulted pin, and a wrapper that holds the ports."""
    sites = defaultdict(dict)
    for fault in faults:
        sites[(fault.instance, fault.pin)][fault.value] = fault.number
    name = lambda net: verilog_name(net, netlist)  # noqa: E731

    lines = [f"module {netlist.module} ({', '.join(list(netlist.port_widths) + ['shadow_fault', 'shadow_pins'])});"]
    for port, width in netlist.port_widths.items():
        bit = f"{port}[{width[1]}]" if width else port
        lines.append(f"  {netlist.ports[bit]} {f'[{width[0]}:{width[1]}] ' if width else ''}{port};")
    lines.append("  input [31:0] shadow_fault;")
    lines.append(f"  output [{len(pins) - 1}:0] shadow_pins;")
    nets = set()
    for _, connections in netlist.instances.values():
        nets.update(net for net in connections.values() if net)
    for net in sorted(nets):
        if net not in netlist.ports and net not in shadow_legs.CONSTANTS:
            lines.append(f"  wire {name(net)};")

    count = 0
    site_lines = []
    for instance, (master, connections) in netlist.instances.items():
        if master == "assign":
            lines.append(f"  assign {name(connections['X'])} = {name(connections['A'])};")
            continue
        buses = defaultdict(dict)
        scalars = {}
        for pin, net in connections.items():
            bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if bus:
                buses[bus.group(1)][int(bus.group(2))] = net
            else:
                scalars[pin] = net
        parts = []
        for pin, net in scalars.items():
            if (instance, pin) in sites and net:
                values = sites[(instance, pin)]
                wire = f"shadow_site_{len(site_lines)}"
                choice = " : ".join(f"shadow_fault == 32'd{number} ? 1'b{value}"
                                    for value, number in sorted(values.items()))
                site_lines.append(f"  wire {wire};")
                if pin in logic.outputs(master):
                    site_lines.append(f"  assign {name(net)} = {choice} : {wire};")
                else:
                    site_lines.append(f"  assign {wire} = {choice} : {name(net)};")
                net = wire
                parts.append(f".{pin}({net})")
            else:
                parts.append(f".{pin}({name(net) if net else ''})")
        for pin, bits in buses.items():
            if sorted(bits) != list(range(len(bits))):
                raise CheckFailure(f"{instance}: bus {pin} has gaps")
            parts.append(f".{pin}({{{', '.join(name(bits[bit]) for bit in reversed(range(len(bits))))}}})")
        count += 1
        lines.append(f"  {master} cell_{count} ({', '.join(parts)});")
    lines += site_lines
    for index, (_, _, _, net) in enumerate(pins):
        lines.append(f"  assign shadow_pins[{index}] = {name(net)};")
    lines.append("endmodule")

    # Wrapper. The fault acts in capture only: a fault on a net that also
    # carries a chain (a select register's output feeds the next scan input)
    # would otherwise show at the observe positions through a broken shift.
    connections = []
    for port, width in netlist.port_widths.items():
        bit = f"{port}[{width[1]}]" if width else port
        if port in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif netlist.ports[bit] == "output":
            connections.append(f".{port}()")
        else:
            size = abs(width[0] - width[1]) + 1 if width else 1
            connections.append(f".{port}({size}'d{1 if port in HELD_HIGH else 0})")
    connections += [".shadow_fault(scan_en ? 32'd0 : shadow_fault)", ".shadow_pins(shadow_pins)"]
    scan_width = netlist.port_widths["scan_in"]
    lines += [
        f"module {MODEL_TOP} (clk, scan_en, scan_in, scan_out, shadow_fault, shadow_pins);",
        "  input clk;",
        "  input scan_en;",
        f"  input [{scan_width[0]}:{scan_width[1]}] scan_in;",
        f"  output [{scan_width[0]}:{scan_width[1]}] scan_out;",
        "  input [31:0] shadow_fault;",
        f"  output [{len(pins) - 1}:0] shadow_pins;",
        f"  {netlist.module} dut ({', '.join(connections)});",
        "endmodule",
    ]
    return "\n".join(lines) + "\n", count


def chain_parities(chains, netlist, logic):
    """For each chain, whether each flop holds the inverse of the bit put on scan_in."""
    parities = []
    for index, (flops, _) in enumerate(chains):
        parity = 0
        bits = []
        previous = f"scan_in[{index}]"
        for flop in flops:
            source, inverted = shadow_legs.resolve(netlist.instances[flop][1]["SCD"], netlist, logic)
            expected = previous if previous.startswith("scan_in") else netlist.instances[previous][1]["Q"]
            if source != expected:
                raise CheckFailure(f"chain {index}: the scan data of {flop} comes from {source}, not {expected}")
            parity ^= inverted
            bits.append(parity)
            previous = flop
        parities.append(bits)
    return parities


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"


def build_model(args, text, work):
    """Compile the harness with the simulation copy, unless an identical build is there."""
    netlist = work / "nlic_faults.v"
    netlist.write_text(text)
    cells = work / "cells.v"
    status = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {scan_shift.CELL_LIBERTY}; "
                  f"write_verilog -noattr {cells}"], work / "cells.log", 600)
    if status != 0:
        raise CheckFailure(f"the cell models were not written ({work / 'cells.log'})")
    objects = work / "obj"
    binary = objects / MODEL_TOP
    command = shlex.split(args.verilate) + [
        "--cc", "--exe", "--build", "-j", str(args.processes), "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
        "--output-split-cfuncs", "2000", "--top-module", MODEL_TOP, "-Mdir", str(objects), "-o", MODEL_TOP,
        str(HARNESS), str(netlist), str(cells), str(CLOCK_GATE), *map(str, scan_shift.SRAM_MODELS)]
    digest = hashlib.sha256(" ".join(command).encode())
    for path in [netlist, cells, HARNESS, CLOCK_GATE, *scan_shift.SRAM_MODELS]:
        digest.update(path.read_bytes())
    stamp = work / "model.sha256"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return binary, "reused"
    stamp.unlink(missing_ok=True)
    status = run(command, work / "build.log", 3600)
    if status != 0 or not binary.is_file():
        print((work / "build.log").read_text()[-3000:])
        raise CheckFailure(f"the model build ended with {status} ({work / 'build.log'})")
    stamp.write_text(digest.hexdigest())
    return binary, "built"


def write_setup(path, chains, observe, pin_count, patterns):
    lines = [f"chains {LOADED_CHAINS} {' '.join(str(len(flops)) for flops, _ in chains[:LOADED_CHAINS])}",
             f"observe {len(observe)}"]
    lines += [f"{chain} {index}" for chain, index in observe]
    lines.append(f"pins {pin_count}")
    for pattern in patterns:
        lines.append("pattern")
        lines += pattern
    path.write_text("\n".join(lines) + "\n")


def simulate(binary, work, tag, setup, jobs, processes, timeout):
    """Run the fault jobs, split over the processes, and read back one outcome for each fault."""
    parts = [jobs[index::processes] for index in range(processes)]
    running = []
    for index, part in enumerate(parts):
        if not part:
            continue
        faults = work / f"{tag}_{index}.faults"
        result = work / f"{tag}_{index}.result"
        faults.write_text("".join(f"{number} {' '.join(map(str, patterns))}\n" for number, patterns in part))
        result.unlink(missing_ok=True)
        log = open(work / f"{tag}_{index}.log", "w")
        command = [str(binary), f"+setup={setup}", f"+faults={faults}", f"+result={result}",
                   "+verilator+seed+1", "+verilator+rand+reset+2"]
        running.append((part, result, log, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)))
    outcomes = {}
    start = time.monotonic()
    for part, result, log, process in running:
        try:
            status = process.wait(timeout=max(1, timeout - (time.monotonic() - start)))
        except subprocess.TimeoutExpired:
            for _, _, _, other in running:
                other.kill()
            raise CheckFailure(f"the simulation {tag} timed out after {timeout} s")
        log.close()
        if status != 0:
            raise CheckFailure(f"the simulation {tag} ended with {status} ({log.name})")
        lines = result.read_text().splitlines() if result.is_file() else []
        if not lines or lines[-1] != f"end {len(part)}":
            raise CheckFailure(f"the simulation {tag} left {result} incomplete")
        for line in lines[:-1]:
            found = re.fullmatch(r"fault (\d+) (detected|reached) (-?\d+) (-?\d+)|fault (\d+) (none)", line)
            if not found:
                raise CheckFailure(f"unparsed line in {result}: {line}")
            if found.group(1):
                outcomes[int(found.group(1))] = (found.group(2), int(found.group(3)), int(found.group(4)))
            else:
                outcomes[int(found.group(5))] = ("none", -1, -1)
        missing = {number for number, _ in part} - set(outcomes)
        if missing:
            raise CheckFailure(f"the simulation {tag} gave no outcome for fault {min(missing)}")
    return outcomes


def taps_of(pins, netlist):
    """The observe flip-flop that each pin's tap reaches through its XOR tree, by name."""
    found = {}
    for macro, _, pin, net in pins:
        reached = set()
        for instance, _ in netlist.loads.get(net, []):
            if not shadow_legs.TAP.match(instance):
                continue
            queue = [instance]
            seen = set()
            while queue:
                name = queue.pop()
                if name in seen:
                    continue
                seen.add(name)
                master, connections = netlist.instances[name]
                if shadow_legs.OBSERVE_FLOP.match(name):
                    reached.add(name)
                    continue
                output = connections.get("X") or connections.get("Y")
                queue += [load for load, load_pin in netlist.loads.get(output, []) if load_pin != "SCD"]
        found[(macro, pin)] = sorted(reached)
    return found


def pin_kind(pin):
    return pin.split("[")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--verilate", default="", help="command that compiles Verilog with a C++ harness")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=32)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation and for all proofs")
    parser.add_argument("--query-timeout", type=int, default=60, help="seconds for one solver query")
    args = parser.parse_args()
    started = time.monotonic()
    args.work.mkdir(parents=True, exist_ok=True)
    report = []

    def say(line=""):
        print(line)
        report.append(line)

    def finish(verdict, reasons):
        say(f"run time: {time.monotonic() - started:.0f} s")
        say(f"shadow-faults: {verdict}" + (f", {'; '.join(reasons)}" if reasons else ""))
        (args.work / "report.txt").write_text("\n".join(report) + "\n")
        sys.exit(0 if verdict == "PASS" else 1)

    try:
        if not args.verilate:
            raise CheckFailure("no simulator command (--verilate)")
        if not 1 <= args.processes <= 4:
            raise CheckFailure("the fault list is split over one to four processes")
        for path in [args.netlist, HARNESS, CLOCK_GATE, scan_shift.CELL_LEF, scan_shift.CELL_LIBERTY,
                     *scan_shift.SRAM_LEFS, *scan_shift.SRAM_MODELS]:
            if not path.is_file():
                raise CheckFailure(f"{path} is missing")
        for program in ("yosys", "z3", shlex.split(args.verilate)[0]):
            if not shutil.which(program):
                raise CheckFailure(f"{program} is not installed")

        # Netlist, legs and faults
        say(f"shadow-faults: {args.netlist}")
        try:
            text = args.netlist.read_text()
            directions = scan_shift.read_directions([scan_shift.CELL_LEF, *scan_shift.SRAM_LEFS])
            netlist = shadow_legs.read_netlist(text, directions)
            logic = shadow_legs.Logic([scan_shift.CELL_LIBERTY])
            unknown = {master for master, _ in netlist.instances.values()
                       if master != "assign" and master not in logic.cells and master not in shadow_legs.SRAM_MASTERS}
            if unknown:
                raise ValueError(f"no Liberty cell for {', '.join(sorted(unknown))}")
            legs = shadow_legs.find_legs(netlist, logic)
        except (OSError, ValueError) as error:
            raise CheckFailure(f"cannot read {args.netlist}: {error}")
        faults = legs.faults
        if len(faults) > 2 ** 31:
            raise CheckFailure("too many faults for the fault number")
        taps = [name for name in netlist.instances if shadow_legs.TAP.match(name)]
        say(f"  {len(netlist.instances)} instances, {len(legs.pins)} tapped macro pins "
            f"on {len(shadow_legs.MACROS)} macros")
        say(f"  select registers: {', '.join(legs.selects[index] for index in sorted(legs.selects))}")
        say(f"  hold signal (test_mode AND scan_en): net {', '.join(legs.holds)}")
        kinds = Counter(netlist.instances[name][0] for name in legs.cells)
        say(f"  leg cells: {len(legs.cells)} "
            f"({', '.join(f'{count} {master}' for master, count in kinds.most_common())})")
        flop_drivers = sum(1 for name, _ in legs.drivers if logic.flop(netlist.instances[name][0]))
        say(f"  drivers: {len(legs.drivers)} ({flop_drivers} flip-flops, the rest gates)")
        if legs.ports:
            say(f"  ports that reach a leg through buffers alone (no fault listed on them): "
                f"{', '.join(sorted(legs.ports))}")
        say(f"  faults listed: {len(faults)}, stuck-at 0 and 1 on every pin of every leg cell "
            f"and on each driver's output")
        say(f"  left out: the macros' own input pins ({2 * len(legs.pins)} faults, a branch inside the macro that the "
            f"tap cannot see) and the taps' XOR pins ({2 * 3 * len(taps)} faults on {len(taps)} XOR cells, test logic)")

        # Chains and observe flip-flops
        chains = []
        for index in range(8):
            try:
                chains.append(scan_shift.trace_chain(index, netlist.instances, netlist.drivers, netlist.ports))
            except ValueError as error:
                raise CheckFailure(f"scan chains: {error}")
        parities = chain_parities(chains, netlist, logic)
        position = {flop: (index, offset)
                    for index, (members, _) in enumerate(chains) for offset, flop in enumerate(members)}
        observe_flops = sorted((name for name in netlist.instances if shadow_legs.OBSERVE_FLOP.match(name)),
                               key=lambda name: tuple(int(n) for n in shadow_legs.OBSERVE_FLOP.match(name).groups()))
        problems = [f"observe flip-flop {name} is on no clk chain" for name in observe_flops
                    if position.get(name, (LOADED_CHAINS,))[0] >= LOADED_CHAINS]
        if problems:
            raise CheckFailure("; ".join(problems))
        observe = [position[name] for name in observe_flops]
        say(f"  chains: {', '.join(str(len(flops)) for flops, _ in chains)} flip-flops; chains 0 to 6 loaded, "
            f"chain 7 (hclk) idle and unloaded")
        spread = ", ".join(f"{count} on chain {chain}"
                           for chain, count in sorted(Counter(chain for chain, _ in observe).items()))
        say(f"  observe flip-flops: {len(observe_flops)}{f' ({spread})' if spread else ''}")
        tapped = taps_of(legs.pins, netlist)
        untapped = [f"{macro} {pin}" for (macro, pin), reached in tapped.items() if not reached]
        say(f"  macro pins whose net reaches an observe flip-flop through shadow_xor cells: "
            f"{len(tapped) - len(untapped)} of {len(tapped)}")

        # Cone of the pins and observe inputs, for the proofs
        pin_nets = [net for _, _, _, net in legs.pins]
        observe_inputs = [netlist.instances[name][1].get("D") for name in observe_flops]
        miter = shadow_legs.Miter(netlist, logic, pin_nets + [net for net in observe_inputs if net], FIXED)
        leaf_kinds = Counter()
        unsettable = []
        for net in miter.free():
            driver = netlist.drivers.get(net)
            loadable = driver and position.get(driver[0], (LOADED_CHAINS,))[0] < LOADED_CHAINS
            if loadable and logic.flop(netlist.instances[driver[0]][0]):
                leaf_kinds["loaded scan flip-flops"] += 1
            else:
                unsettable.append(net)
                leaf_kinds["leaves the capture cannot set"] += 1
        say(f"  cone of the macro pins and observe inputs: {len(miter.cells)} cells, starting at "
            f"{', '.join(f'{count} {kind}' for kind, count in leaf_kinds.items())}, with test_mode = 1 and scan_en = 0")
        if unsettable:
            say(f"  not set by the patterns: {', '.join(unsettable[:8])}{' ...' if len(unsettable) > 8 else ''}")

        # Patterns
        generator = random.Random(args.seed)
        loaded = chains[:LOADED_CHAINS]

        def fill(values=None):
            chain_bits = []
            for index, (flops, _) in enumerate(loaded):
                bits = []
                for offset, flop in enumerate(flops):
                    value = generator.getrandbits(1)
                    if values is not None and flop in values:
                        value = values[flop]
                    bits.append(str(value ^ parities[index][offset]))
                chain_bits.append("".join(bits))
            return chain_bits

        patterns = [fill() for _ in range(args.patterns)]
        verdict = {}
        evidence = {}

        # Proofs first: whether an observe flip-flop can see the fault at all,
        # and if not, whether a macro pin can. A fault that no observe
        # flip-flop can see needs no random patterns.
        moment = time.monotonic()
        observable = {}
        reaching = {}
        proofs = args.work / "proofs"
        proofs.mkdir(exist_ok=True)
        for old in proofs.glob("*.smt2"):
            old.unlink()
        solver = shadow_legs.Solver(["z3", "-in", "-smt2"], args.work / "proofs.smt2", args.query_timeout)
        try:
            fault_free = miter.fault_free()
            solver.send(fault_free)
            free = miter.free()
            flop_of = {net: netlist.drivers[net][0] for net in free
                       if net in netlist.drivers and logic.flop(netlist.instances[netlist.drivers[net][0]][0])}

            def query(fault, target, nets):
                lines, differing = miter.faulty(fault, [net for net in nets if net])
                solver.send([f";; fault {fault.number} {target}", "(push 1)", *lines])
                answer = solver.check()
                model = None
                if answer == "sat":
                    values = solver.values([miter.variable(net) for net in free] + list(differing.values()))
                    missing = [net for net in free if miter.variable(net) not in values]
                    if missing:
                        raise RuntimeError(f"no value for {missing[0]} in the model of fault {fault.number}")
                    model = ({flop_of[net]: int(values[miter.variable(net)]) for net in free if net in flop_of},
                             [net for net, name in differing.items() if values.get(name)])
                solver.send(["(pop 1)"])
                return answer, model, lines

            for fault in faults:
                if time.monotonic() - moment > args.timeout:
                    raise CheckFailure(f"the proofs took longer than {args.timeout} s")
                answer, model, _ = query(fault, "observe", observe_inputs)
                if answer == "sat":
                    observable[fault.number] = model[0]
                    continue
                if answer != "unsat":
                    verdict[fault.number] = "undecided"
                    evidence[fault.number] = f"the solver answered {answer} for the observe flip-flops"
                    continue
                answer, model, lines = query(fault, "pins", pin_nets)
                if answer == "unsat":
                    verdict[fault.number] = "redundant"
                    proof = proofs / f"fault_{fault.number}.smt2"
                    header = [f"; fault {fault.number}: {fault.instance} ({fault.master}) pin {fault.pin} "
                              f"stuck-at-{fault.value}",
                              "; test_mode = 1 and scan_en = 0; unsat: no tapped macro pin can differ"]
                    proof.write_text("\n".join([*header, "(set-logic QF_UF)", *fault_free, *lines, "(check-sat)"])
                                     + "\n")
                    evidence[fault.number] = f"proof: no macro pin can differ, unsat ({proof})"
                elif answer == "sat":
                    verdict[fault.number] = "unobserved"
                    reaching[fault.number] = model[0]
                    reached = [f"{macro} {pin} ({', '.join(tapped[(macro, pin)]) or 'no tap'})"
                               for macro, _, pin, net in legs.pins if net in model[1]]
                    evidence[fault.number] = (f"proof: pins {', '.join(reached)} can differ together, "
                                              f"no observe flip-flop can (unsat)")
                else:
                    verdict[fault.number] = "undecided"
                    evidence[fault.number] = f"the solver answered {answer} for the macro pins"
        except RuntimeError as error:
            raise CheckFailure(f"proofs: {error}")
        finally:
            solver.close()
        say(f"  proofs: {len(faults)} faults, {len(observable)} visible to an observe flip-flop, "
            f"{time.monotonic() - moment:.0f} s ({args.work / 'proofs.smt2'})")

        # Random patterns, on every fault that can be seen and, as a cross-check
        # of the proofs, on the redundant ones
        if observe_flops:
            model_text, _ = simulation_copy(netlist, logic, faults, legs.pins)
            binary, how = build_model(args, model_text, args.work)
            say(f"  model {how}: {binary}")
            moment = time.monotonic()
            setup = args.work / "random.setup"
            write_setup(setup, chains, observe, len(legs.pins), patterns)
            chosen = [fault.number for fault in faults
                      if fault.number in observable or verdict.get(fault.number) == "redundant"]
            outcome = simulate(binary, args.work, "random", setup,
                               [(number, list(range(args.patterns))) for number in chosen],
                               args.processes, args.timeout)
            for number in chosen:
                result, pattern, where = outcome[number]
                if result != "detected":
                    continue
                if verdict.get(number) == "redundant":
                    verdict[number] = "undecided"
                    evidence[number] += f"; but detected in simulation by pattern {pattern}"
                else:
                    verdict[number] = "random"
                    evidence[number] = f"pattern {pattern}, {observe_flops[where]}"
            say(f"  random patterns: {args.patterns} (seed {args.seed}) on {len(chosen)} faults, "
                f"{sum(1 for value in verdict.values() if value == 'random')} detected, {args.processes} processes, "
                f"{time.monotonic() - moment:.0f} s")

            # The solver's patterns: for a fault still undetected the one that
            # reaches an observe flip-flop, and for a fault that none can see
            # the one that reaches a macro pin, to confirm that it does
            moment = time.monotonic()
            extra = []
            jobs = []
            for fault in faults:
                values = observable.get(fault.number) if fault.number not in verdict else reaching.get(fault.number)
                if values is None:
                    continue
                jobs.append((fault.number, [len(extra)]))
                extra.append(fill(values))
            if jobs:
                setup = args.work / "added.setup"
                write_setup(setup, chains, observe, len(legs.pins), extra)
                second = simulate(binary, args.work, "added", setup, jobs, args.processes, args.timeout)
                for number, _ in jobs:
                    result, pattern, where = second[number]
                    if verdict.get(number) == "unobserved":
                        if result == "reached":
                            evidence[number] += (f"; simulated, pin {legs.pins[where][2]} of macro "
                                                 f"{legs.pins[where][0]} differs")
                        else:
                            verdict[number] = "undecided"
                            evidence[number] += f"; the simulation of its pattern disagrees ({result})"
                    elif result == "detected":
                        verdict[number] = "added"
                        evidence[number] = f"added pattern {pattern}, {observe_flops[where]}"
                    else:
                        verdict[number] = "undecided"
                        evidence[number] = f"the solver's pattern was not detected in simulation ({result})"
            say(f"  patterns from the solver: {len(extra)}, {time.monotonic() - moment:.0f} s")
        else:
            say("  no observe flip-flop in the netlist, so no fault can be detected; the simulation was not run")
        if len(verdict) != len(faults):
            raise CheckFailure(f"{len(faults) - len(verdict)} faults were left without a verdict")

        # Tables
        say()
        columns = list(VERDICTS)
        say(f"{'':<16}{'listed':>8}" + "".join(f"{column:>12}" for column in columns))
        for kind in ("leg input", "leg output", "driver output"):
            members = [fault for fault in faults if fault.kind == kind]
            counts = Counter(verdict[fault.number] for fault in members)
            say(f"{kind:<16}{len(members):>8}" + "".join(f"{counts[column]:>12}" for column in columns))
        counts = Counter(verdict.values())
        say(f"{'all':<16}{len(faults):>8}" + "".join(f"{counts[column]:>12}" for column in columns))
        say()
        say("by the kind of macro pin a fault leads to (a fault can lead to several)")
        for group in PIN_KINDS:
            members = [fault for fault in faults if group in {pin_kind(legs.pins[index][2]) for index in fault.reaches}]
            kind_counts = Counter(verdict[fault.number] for fault in members)
            say(f"{group:<16}{len(members):>8}" + "".join(f"{kind_counts[column]:>12}" for column in columns))
        say()
        for column, text in VERDICTS.items():
            say(f"  {column:<12}{text}")
        say()

        # Every fault with its verdict
        with open(args.work / "faults.txt", "w") as listing:
            for fault in faults:
                listing.write(f"{fault.number} {fault.instance} {fault.master} {fault.pin} {fault.net} "
                              f"stuck-at-{fault.value} {fault.kind.replace(' ', '-')} {verdict[fault.number]} "
                              f"{evidence.get(fault.number, '')}\n")

        # Each fault not detected; stdout takes the first ones only
        missing = [fault for fault in faults if verdict[fault.number] not in ("random", "added")]
        if missing:
            say(f"faults not detected: {len(missing)}")
            for count, fault in enumerate(missing):
                line = (f"  {fault.number} {fault.instance} ({fault.master}) pin {fault.pin} net {fault.net} "
                        f"stuck-at-{fault.value}, {fault.kind}, macros "
                        f"{','.join(sorted({str(legs.pins[index][0]) for index in fault.reaches}))}: "
                        f"{VERDICTS[verdict[fault.number]]}; {evidence[fault.number]}")
                report.append(line)
                if count < SHOWN:
                    print(line)
            if len(missing) > SHOWN:
                print(f"  ... {len(missing) - SHOWN} more in {args.work / 'report.txt'}")
            say()
        detected = counts["random"] + counts["added"]
        say(f"figure: {detected} of {len(faults)} faults detected, {counts['redundant']} proved redundant, "
            f"{counts['unobserved']} reach a macro pin but no observe flip-flop, {counts['undecided']} undecided")
        reasons = []
        if counts["unobserved"]:
            reasons.append(f"{counts['unobserved']} faults reach a macro pin but no observe flip-flop")
        if counts["undecided"]:
            reasons.append(f"{counts['undecided']} faults undecided")
        if not observe_flops:
            reasons.append("no observe flip-flop")
        finish("FAIL" if reasons else "PASS", reasons)
    except CheckFailure as error:
        finish("FAIL", [str(error)])


if __name__ == "__main__":
    main()
