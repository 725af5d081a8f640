"""Obstructions of the block's abstract, open only at the signal pins and the reserved Metal5 tracks."""

import argparse
import re
import sys
from pathlib import Path

# The yield rules reserve the Metal5 track this far above the first row, and
# every third track from there.
RESERVED_OFFSET = 0.63
RESERVED_LAYER = "Metal5"


def tech_layers(path):
    """Pitch, width and least spacing of each routing layer, in um."""
    layers = {}
    for found in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", path.read_text(), re.M | re.S):
        name, body = found.groups()
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)", body, re.M) or re.search(r"^\s*WIDTH\s+0(?:\.0+)?\s+([\d.]+)", body, re.M)
        if pitch and width and spacing:
            layers[name] = {key: float(value.group(1)) for key, value in
                            (("pitch", pitch), ("width", width), ("spacing", spacing))}
    return layers


def first_row(path):
    """Lower edge of the first row in um, from the routed DEF."""
    with path.open() as text:
        units = None
        for line in text:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", line)
            if found and units:
                return int(found.group(2)) / units
    sys.exit(f"abstract: no ROW in {path}")


def free_rects(die, cutouts, bands):
    """The die less the cutouts (x0, y0, x1, y1) and the full-width bands (y0, y1), as rectangles."""
    width, height = die
    edges = {0.0, height}
    for x0, y0, x1, y1 in cutouts:
        edges.update((y0, y1))
    for y0, y1 in bands:
        edges.update((max(y0, 0.0), min(y1, height)))
    edges = sorted(edge for edge in edges if 0.0 <= edge <= height)
    rows = []
    for low, high in zip(edges, edges[1:]):
        middle = (low + high) / 2
        if high - low < 1e-6 or any(y0 < middle < y1 for y0, y1 in bands):
            continue
        blocked = sorted((x0, x1) for x0, y0, x1, y1 in cutouts if y0 < middle < y1)
        segments, left = [], 0.0
        for x0, x1 in blocked:
            if x0 > left:
                segments.append((left, x0))
            left = max(left, x1)
        if left < width:
            segments.append((left, width))
        if rows and rows[-1][1] == low and rows[-1][2] == segments:
            rows[-1][1] = high
        else:
            rows.append([low, high, segments])
    return [(x0, low, x1, high) for low, high, segments in rows for x0, x1 in segments]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True, help="abstract with the used layers closed whole")
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="routed DEF, for the first row")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    text = args.lef.read_text()
    layers = tech_layers(args.tech_lef)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    obs = re.search(r"^(\s*)OBS\s*\n(.*?)^\1END\s*\n", text, re.M | re.S)
    if not size or not obs:
        sys.exit(f"abstract: no SIZE or no OBS in {args.lef}")
    die = (float(size.group(1)), float(size.group(2)))
    used = re.findall(r"^\s*LAYER\s+(\S+)\s*;", obs.group(2), re.M)
    if RESERVED_LAYER not in used or any(name not in layers for name in used):
        sys.exit(f"abstract: obstruction layers {used} are not all routing layers of {args.tech_lef}, or lack {RESERVED_LAYER}")

    # Room around each signal pin: one pitch of its layer on every side
    cutouts = {name: [] for name in used}
    for found in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", found.group(2)):
            continue
        layer = None
        for line in found.group(2).splitlines():
            named = re.match(r"\s*LAYER\s+(\S+)", line)
            if named:
                layer = named.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rect and layer in cutouts:
                x0, y0, x1, y1 = (float(value) for value in rect.groups())
                room = layers[layer]["pitch"]
                cutouts[layer].append((max(x0 - room, 0.0), max(y0 - room, 0.0),
                                       min(x1 + room, die[0]), min(y1 + room, die[1])))

    # Reserved Metal5 tracks, each open for one wire of the layer's width at
    # its spacing on both sides
    metal5 = layers[RESERVED_LAYER]
    period = 3 * metal5["pitch"]
    half = metal5["width"] / 2 + metal5["spacing"]
    track = (first_row(args.def_path) + RESERVED_OFFSET) % period
    bands = []
    while track - half < die[1]:
        bands.append((track - half, track + half))
        track += period

    lines = [obs.group(1) + "OBS"]
    for name in used:
        # The Metal5 blockage stands for wires of the least width, and is to
        # be spaced as one.
        rule = f" DESIGNRULEWIDTH {metal5['width']:g}" if name == RESERVED_LAYER else ""
        lines.append(f"{obs.group(1)}  LAYER {name}{rule} ;")
        rects = free_rects(die, cutouts[name], bands if name == RESERVED_LAYER else [])
        lines += [f"{obs.group(1)}   RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in rects]
    lines.append(obs.group(1) + "END")
    abstract = text[:obs.start()] + "\n".join(lines) + "\n" + text[obs.end():]

    # The writer's own stamp gives way to the header
    header = "# Generated by make views (flow/views.tcl, flow/abstract.py) from the routed block. Do not edit.\n"
    abstract = "".join(line for line in abstract.splitlines(keepends=True) if not line.startswith("# generated-by: "))
    args.out.write_text(header + abstract)
    print(f"abstract: {', '.join(used)} closed; {sum(len(c) for c in cutouts.values())} signal pins cut out, "
          f"{RESERVED_LAYER} open on {len(bands)} reserved tracks from {bands[0][0] + half:.3f} um every {period:.3f} um")


if __name__ == "__main__":
    main()
