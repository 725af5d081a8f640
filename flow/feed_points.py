"""Feed points of the static drop check, where the chip's TopMetal2 straps cross our TopMetal1 stripes."""

import argparse
import re
import sys
from pathlib import Path

LAYER = "TopMetal1"
NETS = ("VDD", "VSS")

# The chip's straps run east-west, 100.8 um apart, centred 50.4 um above the
# core's south edge and every pitch from there (doc/integration.rst).
STRAP_PITCH = 100.8
STRAP_OFFSET = 50.4

BEGIN = "# Feed points, written by flow/feed_points.py from the routed DEF"


def read_def(path):
    """Core origin and the TopMetal1 stripes of each supply net, in um."""
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", text, re.M)]
    if not rows:
        sys.exit(f"feed_points: no rows in {path}")
    core = (min(x for x, _ in rows) / units, min(y for _, y in rows) / units)
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        sys.exit(f"feed_points: no SPECIALNETS in {path}")
    stripes = {net: [] for net in NETS}
    for item in section.group(1).split(";"):
        words = item.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in NETS:
            continue
        # Wires are written as LAYER WIDTH + SHAPE STRIPE ( x y ) ( * y2 )
        pattern = r"\b%s\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)" % LAYER
        for width, x0, y0, x1, y1 in re.findall(pattern, item):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 == x1:
                stripes[words[1]].append((int(x0) / units, min(int(y0), int(y1)) / units,
                                          max(int(y0), int(y1)) / units))
    for net in NETS:
        if not stripes[net]:
            sys.exit(f"feed_points: {net} has no {LAYER} stripes in {path}")
    return core, stripes


def feed_points(core, stripes):
    points = {}
    for net in NETS:
        found = []
        for x, bottom, top in sorted(stripes[net]):
            y = core[1] + STRAP_OFFSET
            while y <= top:
                if y >= bottom:
                    found.append((x, round(y, 3)))
                y += STRAP_PITCH
        points[net] = found
    return points


def power_table(points):
    lines = [BEGIN]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{LAYER}", {x:g}, {y:g}],' for x, y in points[net]]
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--toml", required=True, type=Path)
    parser.add_argument("--check", action="store_true", help="fail if the configuration holds other points")
    args = parser.parse_args()

    core, stripes = read_def(args.def_file)
    points = feed_points(core, stripes)
    table = power_table(points)
    text = args.toml.read_text()
    found = re.search(r'^\[power\]\nmode = "\w+"\n', text, re.M)
    if not found or "\n[" in text[found.end():]:
        sys.exit(f"feed_points: {args.toml} does not end in a [power] table that starts with its mode")
    start = found.end()
    counts = ", ".join(f"{len(points[net])} on {net}" for net in NETS)
    if args.check:
        if text[start:] != table:
            sys.exit(f"feed_points: the feed points in {args.toml} differ from {args.def_file}; run make feed-points")
        print(f"feed_points: {args.toml} agrees with {args.def_file} ({counts})")
        return
    args.toml.write_text(text[:start] + table)
    print(f"feed_points: wrote the points to {args.toml}: {counts}")


if __name__ == "__main__":
    main()
