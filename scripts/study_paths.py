"""Figures of each full path report that make study writes, one line a path."""

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"^\s*(?:(\d+)\s+)?(?:([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


class ReportError(Exception):
    pass


def paths(text, source):
    """Each path's points and its slack, in the order of the report."""
    blocks = text.split("\nStartpoint: ")
    if not blocks[0].startswith("Startpoint: "):
        blocks = blocks[1:]
    for block in blocks:
        block = block.removeprefix("Startpoint: ")
        lines = block.splitlines()
        end = next((line.split(None, 1)[1] for line in lines if line.startswith("Endpoint: ")), None)
        slack = next((float(line.split()[0]) for line in lines if re.search(r"slack \((MET|VIOLATED)\)", line)), None)
        if end is None or slack is None:
            raise ReportError(f"{source}: a path from {lines[0]} has no endpoint or slack")
        yield lines[0].split()[0], end.split()[0], slack, lines


def figures(start, end, lines):
    """Launch and capture clock arrival, data cells, wire, the slowest cells and the widest fanout."""
    arrival_line = next(index for index, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    launch = [match for match in map(POINT.match, lines[:arrival_line]) if match]
    required = [match for match in map(POINT.match, lines[arrival_line:]) if match]
    clock_pins = {f"{start}/CLK", f"{start}/A_CLK"}
    # A register's data starts after its own clock pin; a port's at the port,
    # whose time is its input delay.
    pin = next((index for index, match in enumerate(launch) if match.group(7) in clock_pins), None)
    if pin is None:
        port = next((index for index, match in enumerate(launch) if match.group(7) == start), None)
        if port is None:
            raise ReportError(f"the path from {start} to {end} has neither its clock pin nor its port")
        launch_clock = 0.0
        data = launch[port:]
        begin = float(data[0].group(5))
    else:
        launch_clock = float(launch[pin].group(5))
        data = launch[pin + 1:]
        begin = launch_clock
    outputs = [match for match in data if match.group(1) is not None]
    inputs = [match for match in data if match.group(1) is None]
    capture = next((float(match.group(5)) for match in required if match.group(7) in {f"{end}/CLK", f"{end}/A_CLK"}), None)
    return {
        "launch_clock": launch_clock,
        "capture_clock": capture,
        "data": float(data[-1].group(5)) - begin,
        "cells": len(outputs),
        "wire": sum(float(match.group(4)) for match in inputs),
        "slowest": [(match.group(8), float(match.group(4)), int(match.group(1)))
                    for match in sorted(outputs, key=lambda match: -float(match.group(4)))[:3]],
        "fanout": max((int(match.group(1)) for match in outputs), default=0),
        "muxes": sum(1 for match in outputs if match.group(8).startswith("sg13g2_mux")),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", type=Path)
    parser.add_argument("--period", type=float, required=True, help="clk period of the build, ns")
    args = parser.parse_args()
    try:
        for report in args.reports:
            found_paths = list(paths(report.read_text(), report))
            if not found_paths:
                raise ReportError(f"{report} holds no path")
            for start, end, slack, lines in found_paths:
                found = figures(start, end, lines)
                capture = found["capture_clock"]
                capture = "-" if capture is None else f"{capture - args.period:.3f}"
                slowest = ", ".join(f"{cell} {delay:.3f} (fanout {fanout})" for cell, delay, fanout in found["slowest"])
                print(f"{report.name}: {start} -> {end}: slack {slack:+.3f}, clock at launch {found['launch_clock']:.3f}"
                      f" and capture {capture}, data {found['data']:.3f} ns in {found['cells']} cells"
                      f" ({found['muxes']} mux), wire {found['wire']:.3f}, widest fanout {found['fanout']}; slowest {slowest}")
    except (ReportError, StopIteration, ValueError) as error:
        sys.exit(f"study paths: FAIL, {error}")


if __name__ == "__main__":
    main()
