"""Deliberate damage to a copy of the routed DEF, for the faults that sign-off plants."""

import argparse
import re
import sys
from pathlib import Path

PADDED_MASTER = "sg13g2_a221oi_1"
RESERVED_Y_UM = 8.19
CLOCK_NET = re.compile(r"\s*- (clknet_(?!leaf_)\S+)")


def lef_widths(paths):
    widths = {}
    for path in paths:
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                widths[macro] = float(words[1])
    return widths


def padding(text, lefs):
    """Move one padded cell against its west neighbour in the row."""
    widths = lef_widths(lefs)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placed = re.compile(r"^\s*- (\S+) (\S+) .*?\+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;$", re.MULTILINE)
    cells = [(m.group(1), m.group(2), int(m.group(3)), int(m.group(4)), m) for m in placed.finditer(text)]
    rows = {}
    for name, master, x, y, match in cells:
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        rows.setdefault(y, []).append((x, name, master, match))
    for y, row in sorted(rows.items()):
        row.sort()
        for (west_x, west, west_master, _), (x, name, master, match) in zip(row, row[1:]):
            if master == PADDED_MASTER and west_master in widths:
                abutting = west_x + round(widths[west_master] * units)
                if abutting < x:
                    line = match.group(0).replace(f"( {x} {y} )", f"( {abutting} {y} )")
                    print(f"damage: {name} ({master}) moved from x = {x} to {abutting}, against {west}")
                    return text[:match.start()] + line + text[match.end():]
    sys.exit("damage: no padded cell with a gap to its west neighbour")


def reserved_track(text):
    """Add a Metal5 wire along a reserved track to the first routed signal net."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text.index("\nNETS ")
    routed = re.compile(r"\+ ROUTED ")
    match = routed.search(text, nets)
    y = round(RESERVED_Y_UM * units)
    wire = f"+ ROUTED Metal5 ( {400 * units} {y} ) ( {410 * units} {y} )\n      NEW "
    print(f"damage: Metal5 wire from x = 400 to 410 um on the reserved track at y = {RESERVED_Y_UM} um")
    return text[:match.start()] + wire + text[match.end():]


def clock_layers(text):
    """Route every clock net above the leaves on Metal2 instead of Metal4 and Metal5."""
    nets = text.index("\nNETS ")
    out = [text[:nets]]
    moved = 0
    blocks = re.split(r"(?m)^(?=\s*- )", text[nets:])
    for block in blocks:
        if CLOCK_NET.match(block):
            changed = re.sub(r"\b(Metal4|Metal5)\b", "Metal2", block)
            moved += changed != block
            block = changed
        out.append(block)
    if not moved:
        sys.exit("damage: no clock net above the leaves")
    print(f"damage: {moved} clock nets above the leaves put on Metal2")
    return "".join(out)


def pin_swap(text):
    """Swap the places of comp_i[0] and comp_i[1]."""
    places = {}
    for name in ("comp_i[0]", "comp_i[1]"):
        match = re.search(rf"- {re.escape(name)} \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.DOTALL)
        if not match:
            sys.exit(f"damage: no pin {name}")
        places[name] = match
    first, second = places["comp_i[0]"], places["comp_i[1]"]
    swapped = {first.span(1): second.group(1), first.span(2): second.group(2),
               second.span(1): first.group(1), second.span(2): first.group(2)}
    for (start, end), value in sorted(swapped.items(), reverse=True):
        text = text[:start] + value + text[end:]
    print("damage: comp_i[0] and comp_i[1] swapped")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["padding", "reserved_track", "clock_layers", "pin_swap"])
    parser.add_argument("--def", dest="def_path", type=Path, default=Path("build/flow/final.def"))
    parser.add_argument("--lef", type=Path, action="append", default=[])
    args = parser.parse_args()
    text = args.def_path.read_text()
    if args.kind == "padding":
        text = padding(text, args.lef)
    elif args.kind == "reserved_track":
        text = reserved_track(text)
    elif args.kind == "clock_layers":
        text = clock_layers(text)
    else:
        text = pin_swap(text)
    args.def_path.write_text(text)


if __name__ == "__main__":
    main()
