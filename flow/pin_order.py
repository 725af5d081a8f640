"""Pin order of the routed block, and its check against the NLIC interface."""

import argparse
import csv
import re
import sys
from pathlib import Path

FIELDS = ["pin", "direction", "edge", "layer", "x_um", "y_um"]

# Groups of each edge in order, as the interface's Pin order section gives
# them: south west to east, west south to north.
EDGE_GROUPS = {
    "south": [
        lambda name: name.startswith("clean_"),
        lambda name: name.startswith("comp_"),
        lambda name: name in ("clk", "rst_n"),
        lambda name: name.startswith("dec0_"),
        lambda name: name.startswith("dec1_"),
        lambda name: name.startswith("dec2_"),
        lambda name: name.startswith("dec3_"),
    ],
    "west": [
        lambda name: name in ("hclk", "hresetn") or name.startswith("ahb_"),
        lambda name: name in ("scan_en", "test_mode") or name.startswith("scan_"),
    ],
}
EDGE_LAYERS = {"south": "Metal4", "west": "Metal3"}
EDGE_AXIS = {"south": "x_um", "north": "x_um", "west": "y_um", "east": "y_um"}

# Each DEF orientation as a swap of x and y followed by the signs of the new x and y
ORIENTATIONS = {
    "N": (1, 1, False), "S": (-1, -1, False), "FN": (-1, 1, False), "FS": (1, -1, False),
    "W": (-1, 1, True), "E": (1, -1, True), "FW": (1, 1, True), "FE": (-1, -1, True),
}


def read_interface(path):
    """Ports of the interface's port table in order, with direction and width."""
    ports = []
    rows = False
    for line in path.read_text().splitlines():
        if line.startswith("Ports"):
            rows = True
            continue
        if rows and line.startswith("Pin order"):
            break
        found = re.match(r"((?:``\w+``,?\s*)+)(in|out)\s+(\d+)\s", line) if rows else None
        if not found:
            continue
        direction = {"in": "input", "out": "output"}[found.group(2)]
        for name in re.findall(r"``(\w+)``", found.group(1)):
            names = [name.replace("decC_", f"dec{c}_") for c in range(4)] if name.startswith("decC_") else [name]
            ports += [(each, direction, int(found.group(3))) for each in names]
    if not ports:
        sys.exit(f"pin order: FAIL, no port table read from {path}")
    return ports


def read_def_pins(path):
    """Signal pins of a DEF with direction, layer and centre, and the die."""
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"pin order: FAIL, no PINS section in {path}")
    pins = []
    for item in section.group(1).split(";"):
        if not item.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)", item).group(1)
        use = re.search(r"\+\s*USE\s+(\w+)", item)
        if use and use.group(1) != "SIGNAL":
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", item).group(1).lower()
        shapes = re.findall(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        if len(shapes) != 1 or not place:
            sys.exit(f"pin order: FAIL, pin {name} has {len(shapes)} shapes and {'a' if place else 'no'} placement; one of each is expected")
        layer, *box = shapes[0]
        x0, y0, x1, y1 = (int(v) for v in box)
        sign_x, sign_y, swap = ORIENTATIONS[place.group(3)]
        if swap:
            x0, y0, x1, y1 = y0, x0, y1, x1
        xs = sorted((sign_x * x0, sign_x * x1))
        ys = sorted((sign_y * y0, sign_y * y1))
        origin = (int(place.group(1)), int(place.group(2)))
        low = (origin[0] + xs[0], origin[1] + ys[0])
        high = (origin[0] + xs[1], origin[1] + ys[1])
        edges = [edge for edge, touch in (("south", low[1] <= die[1]), ("north", high[1] >= die[3]),
                                          ("west", low[0] <= die[0]), ("east", high[0] >= die[2])) if touch]
        pins.append({
            "pin": name,
            "direction": direction,
            "edge": edges[0] if len(edges) == 1 else "+".join(edges) or "inside",
            "layer": layer,
            "x_um": f"{(low[0] + high[0]) / 2 / units:.3f}",
            "y_um": f"{(low[1] + high[1]) / 2 / units:.3f}",
        })
    return pins


def write_csv(pins, path):
    rank = {"south": 0, "west": 1, "north": 2, "east": 3}
    pins = sorted(pins, key=lambda pin: (rank.get(pin["edge"], 4), float(pin[EDGE_AXIS.get(pin["edge"], "x_um")])))
    with path.open("w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(pins)


def bit_names(name, width):
    return [f"{name}[{bit}]" for bit in range(width)] if width > 1 else [name]


def check(csv_path, interface):
    """Problems of the pin order file, as lines; none when it follows the interface."""
    with csv_path.open() as data:
        reader = csv.DictReader(data)
        if reader.fieldnames != FIELDS:
            return [f"columns are {reader.fieldnames}, expected {FIELDS}"]
        rows = list(reader)
    ports = read_interface(interface)
    problems = []

    expected_bits = {bit: direction for name, direction, width in ports for bit in bit_names(name, width)}
    seen = [row["pin"] for row in rows]
    for bit in sorted(set(seen) - set(expected_bits)):
        problems.append(f"{bit} is not in the interface's port table")
    for bit in sorted(set(expected_bits) - set(seen)):
        problems.append(f"{bit} of the interface's port table has no pin")
    for bit in sorted({bit for bit in seen if seen.count(bit) > 1}):
        problems.append(f"{bit} appears {seen.count(bit)} times")
    for row in rows:
        if row["pin"] in expected_bits and row["direction"] != expected_bits[row["pin"]]:
            problems.append(f"{row['pin']} is {row['direction']}, the interface says {expected_bits[row['pin']]}")
        if row["edge"] not in EDGE_GROUPS:
            problems.append(f"{row['pin']} lies on the {row['edge']} edge, which has no pins of ours")

    for edge, groups in EDGE_GROUPS.items():
        on_edge = [row for row in rows if row["edge"] == edge]
        places = [float(row[EDGE_AXIS[edge]]) for row in on_edge]
        if places != sorted(places) or len(set(places)) != len(places):
            problems.append(f"{edge} edge: rows are not in strictly rising order of {EDGE_AXIS[edge]}")
        for row in on_edge:
            if row["layer"] != EDGE_LAYERS[edge]:
                problems.append(f"{row['pin']} on the {edge} edge is on {row['layer']}, not {EDGE_LAYERS[edge]}")
        wanted = [bit for group in groups for name, _, width in ports if group(name) for bit in bit_names(name, width)]
        found = [row["pin"] for row in on_edge]
        if found != wanted:
            first = next((i for i, (a, b) in enumerate(zip(found, wanted)) if a != b), min(len(found), len(wanted)))
            problems.append(f"{edge} edge: place {first + 1} holds {found[first] if first < len(found) else 'nothing'}, "
                            f"the interface's order puts {wanted[first] if first < len(wanted) else 'nothing'} there "
                            f"({len(found)} pins on the edge, {len(wanted)} expected)")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", type=Path, help="routed DEF to write the pin order from")
    parser.add_argument("--csv", type=Path, required=True, help="pin order file, written from --def or checked as it is")
    parser.add_argument("--interface", type=Path, required=True, help="the NLIC interface document")
    args = parser.parse_args()

    if args.def_path:
        write_csv(read_def_pins(args.def_path), args.csv)
    problems = check(args.csv, args.interface)
    for problem in problems:
        print(f"pin order: {problem}")
    if problems:
        print(f"pin order: FAIL, {len(problems)} problem{'' if len(problems) == 1 else 's'} in {args.csv}")
        sys.exit(1)
    with args.csv.open() as data:
        edges = [row["edge"] for row in csv.DictReader(data)]
    counts = {edge: edges.count(edge) for edge in ("south", "west")}
    print(f"pin order: PASS, {counts['south']} south and {counts['west']} west pins of {args.csv} "
          f"in the interface's order")


if __name__ == "__main__":
    main()
