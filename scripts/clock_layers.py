#!/usr/bin/env python3
"""Share of the clock wire above the leaf level on Metal4 and Metal5, estimated before routing."""

import argparse
import json
import sys
from pathlib import Path

import compliance

# Wire per net and per pin, measured on release 2.1's routed DEF (234 clock
# nets above the leaf level, 1,230 pins). The router lays the trunks on Metal4
# and Metal5 at 0.924 times the rectilinear spanning tree over the cell
# centres, and reaches each pin with 0.916 um of Metal2 and Metal3 on average.
TRUNK_PER_TREE = 0.924
ACCESS_PER_PIN = 0.916


def spanning_tree(points):
    """Length of the rectilinear minimum spanning tree, by Prim's method."""
    if len(points) < 2:
        return 0
    best = {index: abs(points[index][0] - points[0][0]) + abs(points[index][1] - points[0][1])
            for index in range(1, len(points))}
    length = 0
    while best:
        index = min(best, key=best.get)
        length += best.pop(index)
        x, y = points[index]
        for other in best:
            distance = abs(points[other][0] - x) + abs(points[other][1] - y)
            if distance < best[other]:
                best[other] = distance
    return length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", required=True, type=Path, action="append")
    parser.add_argument("--design", required=True, type=Path, help="design.json, for the clock ports")
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    try:
        masters, layers, lef_vias = compliance.read_lef(args.lef)
        compliance.LAYERS.update(layers)
        clock_ports = [clock["port"] for clock in json.loads(args.design.read_text())["clocks"]]
        design = compliance.read_def(args.def_file, lef_vias)
        tree, nets, other = compliance.clock_nets(design, masters, clock_ports)
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        sys.exit(f"clock layers: FAIL, cannot read the inputs: {error}")
    units = design["units"]
    ports = {name: ((x0 + x1) // 2, (y0 + y1) // 2) for name, _, x0, y0, x1, y1 in design["pins"]}

    def centre(instance, pin):
        if instance == "PIN":
            return ports[pin]
        master, x, y, orient = design["components"][instance]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x + width // 2, y + height // 2)

    upper = sorted(name for name, (_, leaf) in tree.items() if not leaf)
    lines = []
    pins = 0
    spans = 0
    routed = {}
    for name in upper:
        points = [centre(instance, pin) for instance, pin in nets[name]["pins"]]
        pins += len(points)
        spans += spanning_tree(points)
        for layer, length in nets[name]["length"].items():
            routed[layer] = routed.get(layer, 0) + length

    trunk = TRUNK_PER_TREE * spans / units
    access = ACCESS_PER_PIN * pins
    lines.append(f"Clock layers on {args.def_file}: {len(tree)} clock nets from {' '.join(clock_ports)}, "
                 f"{len(upper)} above the leaf level with {pins} pins")
    for item in other:
        lines.append(f"  not a clock pin: {item}")
    misses = []
    if not upper:
        misses.append("no clock net above the leaf level, so no clock tree to measure")
        share = 0.0
    else:
        share = 100.0 * trunk / (trunk + access)
        lines.append(f"  spanning trees {spans / units:.1f} um, estimated trunk {trunk:.1f} um on Metal4 and Metal5, "
                     f"pin access {access:.1f} um on Metal2 and Metal3")
        lines.append(f"  estimated share on Metal4 and Metal5: {share:.2f}%, at least {compliance.CLOCK_SHARE:g}% needed")
    if routed:
        total = sum(routed.values())
        upper_layers = sum(routed.get(layer, 0) for layer in compliance.CLOCK_LAYERS)
        lines.append(f"  routed: {total / units:.1f} um, {100.0 * upper_layers / total:.2f}% on Metal4 and Metal5, "
                     f"{upper_layers / max(spans, 1):.3f} of the spanning trees there, "
                     f"{(total - upper_layers) / units / max(pins, 1):.3f} um a pin below")
    if upper and share < compliance.CLOCK_SHARE:
        misses.append(f"estimated share {share:.2f}% under {compliance.CLOCK_SHARE:g}%")
    lines.append(f"  result: {'FAIL, ' + '; '.join(misses) if misses else 'pass'}")

    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
