"""Table of the clock tree figures, from the sessions of scripts/clock_tree.tcl."""

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLOCKS = ("clk", "hclk")
NUMBER = r"(-?\d+\.\d+)"
TOLERANCE = 0.0015

# Register groups whose clock arrival the timing of the 150 MHz grade turned on
REGISTER_GROUPS = (
    ("Tap operand and basis registers", r"u_tap\.(operand|basis|factor)_"),
    ("Tap product registers", r"u_tap\.product_"),
    ("Regenerator shaping sums", r"u_regen\.sum_"),
    ("Mixer registers", r"u_mixer\."),
)


class ReportError(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not any(line.strip() for line in lines):
        raise ReportError(f"{path} is empty")
    return lines


def read_tree(path):
    tree = {clock: {"sinks": {}, "cells": {}, "gates": {}, "below": {}, "others": [], "unclocked": [], "period": None}
            for clock in CLOCKS}
    registers = None
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        try:
            kind = fields[0]
            if kind == "sink" and len(fields) == 6:
                tree[fields[1]]["sinks"][fields[3]] = (fields[2], int(fields[4]), float(fields[5]))
            elif kind == "cells" and len(fields) == 4:
                tree[fields[1]]["cells"][fields[2]] = int(fields[3])
            elif kind == "gate" and len(fields) == 7:
                tree[fields[1]]["gates"][fields[2]] = (fields[3], int(fields[4]), int(fields[5]), float(fields[6]))
            elif kind == "below" and len(fields) == 4:
                tree[fields[1]]["below"][fields[2]] = int(fields[3])
            elif kind == "unclocked" and len(fields) == 3:
                tree[fields[1]]["unclocked"].append(fields[2])
            elif kind == "other" and len(fields) == 3:
                tree[fields[1]]["others"].append(fields[2])
            elif kind == "period" and len(fields) == 3:
                tree[fields[1]]["period"] = float(fields[2])
            elif kind == "registers" and len(fields) == 2:
                registers = int(fields[1])
            else:
                raise ValueError
        except (ValueError, KeyError):
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
    if registers is None:
        raise ReportError(f"{path} gives no register count")
    for clock in CLOCKS:
        if not tree[clock]["sinks"]:
            raise ReportError(f"{path} has no sinks of {clock}")
        if tree[clock]["period"] is None:
            raise ReportError(f"{path} gives no period of {clock}")
    return tree, registers


# report_clock_latency: rise to rise, min and max of each clock
def read_latency(path):
    found = {}
    clock = None
    section = None
    for line in read_lines(path):
        if match := re.match(r"^Clock (\S+)$", line):
            clock, section = match[1], None
        elif re.match(r"^\s*rise -> rise$", line):
            section = "rise"
        elif re.match(r"^\s*fall -> fall$", line):
            section = "fall"
        elif (match := re.match(rf"^\s*{NUMBER}\s+{NUMBER} latency$", line)) and section == "rise":
            found[clock] = (float(match[1]), float(match[2]))
    for clock in CLOCKS:
        if clock not in found:
            raise ReportError(f"{path}: no rise latency of {clock}")
    return found


# report_clock_skew: the skew of each clock and the two pins that set it
def read_skew(path, check):
    found = {}
    clock = None
    pins = []
    for line in read_lines(path):
        if match := re.match(r"^Clock (\S+)$", line):
            clock, pins = match[1], []
        elif match := re.match(rf"^\s*{NUMBER} (source|target) latency (\S+) [\^v]$", line):
            pins.append(match[3])
        elif match := re.match(rf"^\s*{NUMBER} {check} skew$", line):
            if clock is None or len(pins) != 2:
                raise ReportError(f"{path}: cannot read the skew of {clock}")
            found[clock] = (float(match[1]), pins[0], pins[1])
    for clock in CLOCKS:
        if clock not in found:
            raise ReportError(f"{path}: no {check} skew of {clock}")
    return found


def figures(times):
    return min(times), statistics.fmean(times), max(times)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path, help="folder of the sessions")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--database", required=True, help="the routed database, for the title")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        trees, counts, latency, nominal, setup, hold = {}, {}, {}, {}, {}, {}
        for corner in args.corners:
            trees[corner], counts[corner] = read_tree(args.reports / f"tree_{corner}.txt")
            latency[corner] = read_latency(args.reports / f"latency_{corner}.rpt")
            nominal[corner] = read_latency(args.reports / f"latency_nominal_{corner}.rpt")
            setup[corner] = read_skew(args.reports / f"skew_setup_{corner}.rpt", "setup")
            hold[corner] = read_skew(args.reports / f"skew_hold_{corner}.rpt", "hold")

        first = args.corners[0]
        text = [f"Clock tree of {args.database}, functional mode",
                "",
                "Each corner was timed in a session of its own, with parasitics extracted from the routed database.",
                "Insertion delay is the clock arrival at a sink's clock pin with the derates taken off; the two",
                "report lines after it are the timer's own, with the derates of the SDC (and, for skew, CRPR and",
                "uncertainty). Levels count the buffers, inverters and clock gates from the port to a sink. Times",
                "are in ns.",
                ""]
        checks = []
        for clock in CLOCKS:
            period = trees[first][clock]["period"]
            rows = defaultdict(list)
            for corner in args.corners:
                tree = trees[corner][clock]
                registers = [time for kind, _, time in tree["sinks"].values() if kind == "register"]
                srams = [time for kind, _, time in tree["sinks"].values() if kind == "sram"]
                every = registers + srams
                if not registers:
                    raise ReportError(f"{clock} has no registers at the {corner} corner")
                low, mean, high = figures(registers)
                rows["Registers, insertion min"].append(f"{low:.3f}")
                rows["Registers, insertion mean"].append(f"{mean:.3f}")
                rows["Registers, insertion max"].append(f"{high:.3f}")
                rows["Registers, skew (max - min)"].append(f"{high - low:.3f}")
                if srams:
                    low_sram, mean_sram, high_sram = figures(srams)
                    rows["SRAM clock pins, insertion min"].append(f"{low_sram:.3f}")
                    rows["SRAM clock pins, insertion mean"].append(f"{mean_sram:.3f}")
                    rows["SRAM clock pins, insertion max"].append(f"{high_sram:.3f}")
                    rows["SRAMs ahead of the registers' mean"].append(f"{mean - mean_sram:.3f}")
                rows["All sinks, skew (max - min)"].append(f"{max(every) - min(every):.3f}")
                # Mean insertion of the groups that the 150 MHz paths ran through
                if tree["gates"]:
                    gates = [gate[3] for gate in tree["gates"].values()]
                    rows["Clock gates' clock pins, insertion mean"].append(f"{statistics.fmean(gates):.3f}")
                for group, pattern in REGISTER_GROUPS:
                    members = [time for pin, (kind, _, time) in tree["sinks"].items()
                               if kind == "register" and re.search(pattern, pin)]
                    if members:
                        rows[f"{group}, insertion mean"].append(f"{statistics.fmean(members):.3f}")
                nominal_low, nominal_high = nominal[corner][clock]
                rows["report_clock_latency, no derates, min/max"].append(f"{nominal_low:.3f}/{nominal_high:.3f}")
                if abs(nominal_low - min(every)) > TOLERANCE or abs(nominal_high - max(every)) > TOLERANCE:
                    raise ReportError(f"{clock} at the {corner} corner: sinks span {min(every):.3f} to "
                                      f"{max(every):.3f}, report_clock_latency {nominal_low:.3f} to {nominal_high:.3f}")
                derated_low, derated_high = latency[corner][clock]
                rows["report_clock_latency, derated, min/max"].append(f"{derated_low:.3f}/{derated_high:.3f}")
                rows["report_clock_skew -setup"].append(f"{setup[corner][clock][0]:.3f}")
                rows["report_clock_skew -hold"].append(f"{hold[corner][clock][0]:.3f}")

            width = max(len(row) for row in rows)
            text.append(f"{clock} ({period:g} ns)")
            text.append("-" * len(text[-1]))
            text.append("")
            text.append(f"    {'':{width}s}" + "".join(f"{corner:>13s}" for corner in args.corners))
            for row, values in rows.items():
                text.append(f"    {row:{width}s}" + "".join(f"{value:>13s}" for value in values))
            text.append("")
            for corner in args.corners:
                skew_value, source, target = setup[corner][clock]
                text.append(f"    report_clock_skew -setup, {corner}: {skew_value:.3f} from {source} to {target}")
            for corner in args.corners:
                skew_value, source, target = hold[corner][clock]
                text.append(f"    report_clock_skew -hold, {corner}: {skew_value:.3f} from {source} to {target}")
            text.append("")

            # Structure, the same at every corner
            tree = trees[first][clock]
            for corner in args.corners:
                other = trees[corner][clock]
                if ({pin: sink[:2] for pin, sink in other["sinks"].items()}
                        != {pin: sink[:2] for pin, sink in tree["sinks"].items()}
                        or other["cells"] != tree["cells"]):
                    raise ReportError(f"the {clock} tree differs between the {first} and {corner} sessions")
            if tree["others"]:
                raise ReportError(f"{clock} reaches cells that are neither tree cells nor sinks, "
                                  f"such as {tree['others'][0]}")
            kinds = Counter(kind for kind, _, _ in tree["sinks"].values())
            levels = [level for _, level, _ in tree["sinks"].values()]
            register_levels = [level for kind, level, _ in tree["sinks"].values() if kind == "register"]
            histogram = Counter(levels)
            text.append(f"    Sinks: {kinds['register']} registers and {kinds['sram']} SRAM clock pins")
            if tree["unclocked"]:
                text.append(f"    Unclocked in this mode: {len(tree['unclocked'])} registers, such as "
                            f"{sorted(tree['unclocked'])[0]}")
            text.append(f"    Tree cells: {tree['cells'].get('buffer', 0)} buffers, {tree['cells'].get('inverter', 0)} "
                        f"inverters, {tree['cells'].get('gate', 0)} clock gates")
            text.append(f"    Levels, port to register: max {max(register_levels)}, median "
                        f"{statistics.median(register_levels):g}, min {min(register_levels)}")
            text.append("    Sinks by level: " + ", ".join(f"{level}: {count}" for level, count in sorted(histogram.items())))
            text.append("")

            # SRAM clock pins one by one
            srams = sorted(pin for pin, (kind, _, _) in tree["sinks"].items() if kind == "sram")
            if srams:
                text.append(f"    {'SRAM clock pin':46s} {'level':>5s}" + "".join(f"{corner:>8s}" for corner in args.corners))
                for pin in srams:
                    times = "".join(f"{trees[corner][clock]['sinks'][pin][2]:8.3f}" for corner in args.corners)
                    text.append(f"    {pin:46s} {tree['sinks'][pin][1]:5d}{times}")
                text.append("")

            # Clock gates
            if tree["gates"]:
                text.append("    Clock gates (the arrival is at the gate's clock pin, without derates):")
                text.append(f"    {'gate':46s} {'cell':16s} {'level':>5s} {'loads':>5s} {'registers':>9s}"
                            + "".join(f"{corner:>8s}" for corner in args.corners))
                for gate, (cell, level, loads, _) in sorted(tree["gates"].items()):
                    below = tree["below"].get(gate)
                    if below is None:
                        raise ReportError(f"no register count below {gate}")
                    times = "".join(f"{trees[corner][clock]['gates'][gate][3]:8.3f}" for corner in args.corners)
                    text.append(f"    {gate:46s} {cell:16s} {level:5d} {loads:5d} {below:9d}{times}")
                gated = sum(tree["below"].values())
                text.append(f"    {gated} of {kinds['register']} registers sit behind a clock gate")
                text.append("")
            checks.append(len(tree["sinks"]) + len(tree["unclocked"]))

        total = counts[first]
        if sum(checks) != total:
            raise ReportError(f"the trees reach {sum(checks)} sinks, but the design has {total} registers and SRAMs")
        text += ["Checks",
                 "------",
                 "",
                 f"The sinks of both trees, with the registers that the mode leaves unclocked, add up to {sum(checks)}, "
                 "the number of registers and SRAMs that the timer "
                 "finds",
                 f"({total}). At every corner the earliest and latest sink equal report_clock_latency without derates",
                 f"to {TOLERANCE * 1000:.1f} ps, and every sink is reached from its clock port.",
                 ""]
    except ReportError as error:
        print(f"clock tree: FAIL, {error}", file=sys.stderr)
        sys.exit(1)

    args.out.write_text("\n".join(text) + "\n")
    print(f"clock tree: wrote {args.out}")


if __name__ == "__main__":
    main()
