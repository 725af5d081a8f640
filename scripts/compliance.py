"""Compliance of a layout with the three yield rules, measured on its DEF."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Reserved Metal5 tracks, from the lowest row's origin
RESERVED_OFFSET = 630
RESERVED_PERIOD = 1260
CHIP_WIRE_WIDTH = 200
RESERVED_LAYER = "Metal5"

CLOCK_LAYERS = ("Metal4", "Metal5")
CLOCK_SHARE = 95.0

PADDED_PINS = 5
EMPTY_MASTERS = re.compile(r"sg13g2_(fill|decap)_\d+$")
BUFFER_MASTERS = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")

EXAMPLES = 10


# LEF

def read_lef(paths):
    """Masters, layers and fixed vias of the LEF files, in database units."""
    masters = {}
    layers = {}
    vias = {}
    units = 1000
    for path in paths:
        lines = path.read_text().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            keyword = words[0].upper() if words else ""
            if keyword == "MACRO":
                index = read_macro(lines, index, words[1], masters, units)
            elif keyword == "LAYER" and len(words) == 2:
                index = read_layer(lines, index, words[1], layers, units)
            elif keyword == "VIA" and len(words) >= 2:
                index = read_via(lines, index, words[1], vias, units)
            elif keyword == "PROPERTYDEFINITIONS":
                while lines[index].split()[:2] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
            elif keyword == "VIARULE" or keyword == "SITE" or keyword == "NONDEFAULTRULE":
                name = words[1]
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    index += 1
            index += 1
    return masters, layers, vias


def read_macro(lines, index, name, masters, units):
    master = {"class": "", "size": (0, 0), "pins": {}}
    pin = None
    while True:
        index += 1
        words = lines[index].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            masters[name] = master
            return index
        if words[0] == "CLASS" and pin is None:
            master["class"] = words[1]
        elif words[0] == "SIZE":
            master["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "PIN":
            pin = words[1]
            master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
        elif words[0] == "DIRECTION" and pin:
            master["pins"][pin]["direction"] = words[1]
        elif words[0] == "USE" and pin:
            master["pins"][pin]["use"] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            while lines[index].split()[:1] != ["END"]:
                index += 1


def read_layer(lines, index, name, layers, units):
    layer = {"width": 0, "spacing": 0, "table": None, "type": ""}
    text = []
    while True:
        index += 1
        words = lines[index].split()
        if words[:2] == ["END", name]:
            break
        text.append(lines[index])
    body = " ".join(text)
    found = re.search(r"\bTYPE\s+(\w+)", body)
    layer["type"] = found.group(1) if found else ""
    found = re.search(r"\bWIDTH\s+([\d.]+)\s*;", body)
    if found:
        layer["width"] = round(float(found.group(1)) * units)
    found = re.search(r"\bSPACING\s+([\d.]+)\s*;", body)
    if found:
        layer["spacing"] = round(float(found.group(1)) * units)
    found = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH[^;]*);", body)
    if found:
        lengths = [round(float(v) * units) for v in found.group(1).split()]
        rows = []
        for row in found.group(2).split("WIDTH")[1:]:
            values = [round(float(v) * units) for v in row.split()]
            rows.append((values[0], values[1:]))
        layer["table"] = (lengths, rows)
        layer["spacing"] = rows[0][1][0]
    layers[name] = layer
    return index


def read_via(lines, index, name, vias, units):
    shapes = []
    layer = None
    while True:
        index += 1
        words = lines[index].replace(";", " ").split()
        if words[:2] == ["END", name]:
            vias[name] = shapes
            return index
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            x0, y0, x1, y1 = (round(float(v) * units) for v in words[1:5])
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


def spacing(layer, width, run):
    """The layer's spacing to a shape of this width and parallel run length."""
    if not layer["table"]:
        return layer["spacing"]
    lengths, rows = layer["table"]
    values = rows[0][1]
    for threshold, row in rows:
        if width > threshold or threshold == 0:
            values = row
    value = values[0]
    for length, entry in zip(lengths, values):
        if run > length or length == 0:
            value = entry
    return value


# DEF

def statements(text):
    return [item.strip() for item in text.split(";") if item.strip()]


def tokens(statement):
    return statement.replace("(", " ( ").replace(")", " ) ").split()


def section(text, name, required=True):
    found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s\b" % (name, name), text, re.M | re.S)
    if not found:
        if required:
            raise ValueError(f"no {name} section")
        return ""
    return found.group(1)


def generated_via(words, units):
    """Metal shapes of a via that the DEF generates from a rule."""
    fields = {}
    key = None
    for word in words:
        if word == "+":
            key = None
        elif key is None:
            key = word
            fields[key] = []
        else:
            fields[key].append(word)
    if "RECT" in fields or "POLYGON" in fields:
        raise ValueError("via given by shapes is not read")
    cut_x, cut_y = (int(v) for v in fields["CUTSIZE"])
    space_x, space_y = (int(v) for v in fields["CUTSPACING"])
    bottom, _, top = fields["LAYERS"]
    bottom_x, bottom_y, top_x, top_y = (int(v) for v in fields["ENCLOSURE"])
    rows, columns = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(v) for v in fields.get("ORIGIN", ["0", "0"]))
    offsets = [int(v) for v in fields.get("OFFSET", ["0", "0", "0", "0"])]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = []
    for layer, enclose_x, enclose_y, offset_x, offset_y in (
            (bottom, bottom_x, bottom_y, offsets[0], offsets[1]), (top, top_x, top_y, offsets[2], offsets[3])):
        x = origin_x + offset_x
        y = origin_y + offset_y
        shapes.append((layer, x - width // 2 - enclose_x, y - height // 2 - enclose_y,
                       x + width // 2 + enclose_x, y + height // 2 + enclose_y))
    return shapes


def read_def(path, lef_vias):
    """Rows, components, pins, vias, nets and their shapes, from a DEF."""
    text = path.read_text()
    design = {"path": path}
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not found:
        raise ValueError("no UNITS")
    design["units"] = int(found.group(1))
    design["rows"] = [(int(x), int(y), int(count), int(step)) for x, y, count, step in
                      re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0", text, re.M)]
    if not design["rows"]:
        raise ValueError("no rows")

    components = {}
    for item in statements(section(text, "COMPONENTS")):
        words = tokens(item)
        if words[0] != "-":
            raise ValueError(f"unparsed component: {item[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        if not place:
            raise ValueError(f"component not placed: {item[:80]}")
        components[words[1]] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
    design["components"] = components

    vias = dict(lef_vias)
    for item in statements(section(text, "VIAS", required=False)):
        words = tokens(item)
        vias[words[1]] = generated_via(words[2:], design["units"])
    design["vias"] = vias

    rules = {}
    for item in statements(section(text, "NONDEFAULTRULES", required=False)):
        words = tokens(item)
        if words[0] == "-":
            name = words[1]
            rules[name] = {}
            for index, word in enumerate(words):
                if word == "LAYER" and words[index + 2] == "WIDTH":
                    rules[name][words[index + 1]] = int(words[index + 3])
    design["rules"] = rules

    pins = []
    for item in statements(section(text, "PINS")):
        words = tokens(item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        for layer, x0, y0, x1, y1 in re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            if not place:
                raise ValueError(f"pin {words[1]} has shapes but no place")
            if place.group(4) != "N":
                raise ValueError(f"pin {words[1]} is turned {place.group(4)}, which is not read")
            x, y = int(place.group(2)), int(place.group(3))
            pins.append((words[1], layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
    design["pins"] = pins
    design["specialnets"] = [read_net(item, vias, rules, special=True) for item in statements(section(text, "SPECIALNETS"))]
    design["nets"] = [read_net(item, vias, rules, special=False) for item in statements(section(text, "NETS"))]
    design["fills"] = []
    for item in statements(section(text, "FILLS", required=False)):
        for layer, body in re.findall(r"LAYER\s+(\S+)(.*?)(?=-\s+LAYER|$)", item, re.S):
            for x0, y0, x1, y1 in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
                design["fills"].append((layer, int(x0), int(y0), int(x1), int(y1)))
    return design


def via_shapes(vias, name, x, y):
    if name not in vias:
        raise ValueError(f"via {name} is defined neither in the LEF nor in the DEF")
    return [(layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in vias[name]]


def read_net(item, vias, rules, special):
    """Connections, wire lengths by layer and shapes of one net."""
    words = tokens(item)
    if words[0] != "-":
        raise ValueError(f"unparsed net: {item[:80]}")
    net = {"name": words[1], "pins": [], "length": defaultdict(int), "shapes": [], "use": ""}
    index = 2
    while index < len(words) and words[index] == "(":
        net["pins"].append((words[index + 1], words[index + 2]))
        index += 4 if words[index + 3] == ")" else 5
    found = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", item)
    rule = rules.get(found.group(1), {}) if found else {}
    found = re.search(r"\+\s+USE\s+(\S+)", item)
    net["use"] = found.group(1) if found else ""

    layer = None
    width = 0
    point = None
    routing = False
    while index < len(words):
        word = words[index]
        if word == "+":
            keyword = words[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routing = True
                index += 2
                layer, width, point, index = wire_start(words, index, rule, special)
                continue
            if special and keyword == "RECT":
                x0, y0, x1, y1 = (int(words[i]) for i in (index + 4, index + 5, index + 8, index + 9))
                net["shapes"].append((words[index + 2], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                index += 11
                continue
            if special and keyword == "POLYGON":
                index += 3
                coordinates = []
                while index < len(words) and words[index] == "(":
                    coordinates.append((int(words[index + 1]), int(words[index + 2])))
                    index += 4
                xs = [c[0] for c in coordinates]
                ys = [c[1] for c in coordinates]
                net["shapes"].append((words[index - 4 * len(coordinates) - 1], min(xs), min(ys), max(xs), max(ys)))
                continue
            if routing and keyword in ("SHAPE", "STYLE", "MASK", "TAPERRULE"):
                index += 3
                continue
            routing = False
            index += 2
            continue
        if not routing:
            index += 1
            continue
        if word == "NEW":
            index += 1
            layer, width, point, index = wire_start(words, index, rule, special)
        elif word == "(":
            x = point[0] if words[index + 1] == "*" and point else int(words[index + 1]) if words[index + 1] != "*" else None
            y = point[1] if words[index + 2] == "*" and point else int(words[index + 2]) if words[index + 2] != "*" else None
            if x is None or y is None:
                raise ValueError(f"net {net['name']}: a wire starts with *")
            extension = None
            if words[index + 3] != ")":
                extension = int(words[index + 3])
                index += 5
            else:
                index += 4
            if point is not None:
                add_segment(net, layer, width, point, (x, y), extension, special)
            point = (x, y)
        elif word == "RECT":
            x0, y0, x1, y1 = (int(words[i]) for i in range(index + 2, index + 6))
            net["shapes"].append((layer, point[0] + min(x0, x1), point[1] + min(y0, y1), point[0] + max(x0, x1), point[1] + max(y0, y1)))
            index += 7
        elif word == "VIRTUAL":
            point = (int(words[index + 2]), int(words[index + 3]))
            index += 5
        elif word in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word in ("N", "S", "E", "W", "FN", "FS", "FE", "FW") and index and words[index - 1] in vias:
            if word != "N":
                raise ValueError(f"net {net['name']}: turned via {words[index - 1]} is not read")
            index += 1
        elif word == "DO":
            raise ValueError(f"net {net['name']}: via arrays are not read")
        elif word in vias:
            if point is None:
                raise ValueError(f"net {net['name']}: via {word} without a point")
            shapes = via_shapes(vias, word, *point)
            net["shapes"].extend(shapes)
            other = [shape[0] for shape in shapes if shape[0] != layer]
            if other and not special:
                layer = other[-1] if other[-1] != layer else other[0]
                width = rule.get(layer, LAYERS[layer]["width"])
            index += 1
        else:
            raise ValueError(f"net {net['name']}: unparsed word {word}")
    return net


def wire_start(words, index, rule, special):
    layer = words[index]
    index += 1
    if layer not in LAYERS:
        raise ValueError(f"layer {layer} is not in the technology LEF")
    if special:
        width = int(words[index])
        index += 1
    else:
        width = rule.get(layer, LAYERS[layer]["width"])
    return layer, width, None, index


def add_segment(net, layer, width, start, end, extension, special):
    (x0, y0), (x1, y1) = start, end
    net["length"][layer] += abs(x1 - x0) + abs(y1 - y0)
    half = width // 2
    # Regular wires and special stripes reach half their width past each end
    end_extension = half if extension is None else extension
    if x0 == x1:
        net["shapes"].append((layer, x0 - half, min(y0, y1) - end_extension, x0 + half, max(y0, y1) + end_extension))
    elif y0 == y1:
        net["shapes"].append((layer, min(x0, x1) - end_extension, y0 - half, max(x0, x1) + end_extension, y0 + half))
    else:
        raise ValueError(f"net {net['name']}: diagonal segment")


LAYERS = {}


# Rules

def padding(design, masters):
    """Instances of padded masters without a free site on each side."""
    padded = {name for name, master in masters.items() if master["class"].startswith("CORE") and
              sum(pin["use"] not in ("POWER", "GROUND") for pin in master["pins"].values()) >= PADDED_PINS}
    site = design["rows"][0][3]
    rows = defaultdict(list)
    row_ys = {y for _, y, _, _ in design["rows"]}
    for name, (master, x, y, _) in design["components"].items():
        if master not in masters:
            raise ValueError(f"{name} is a {master}, which no LEF describes")
        if masters[master]["class"].startswith("BLOCK"):
            width, height = masters[master]["size"]
            for row_y in row_ys:
                if y < row_y + 1 and row_y < y + height:
                    rows[row_y].append((x, x + width, name, master))
            continue
        if EMPTY_MASTERS.match(master):
            continue
        rows[y].append((x, x + masters[master]["size"][0], name, master))
    misses = []
    count = 0
    for y, cells in rows.items():
        cells.sort()
        right_edge = None
        for position, (x0, x1, name, master) in enumerate(cells):
            if master in padded:
                count += 1
                if y not in row_ys:
                    misses.append(f"{name} ({master}) is not on a row")
                left_gap = x0 - right_edge if right_edge is not None else None
                right_gap = cells[position + 1][0] - x1 if position + 1 < len(cells) else None
                for side, gap in (("west", left_gap), ("east", right_gap)):
                    if gap is not None and gap < site:
                        neighbour = cells[position - 1][2] if side == "west" else cells[position + 1][2]
                        misses.append(f"{name} ({master}) at ({x0 / design['units']:.2f}, {y / design['units']:.2f}) "
                                      f"has {gap / design['units']:.2f} um to {neighbour} on its {side}")
            right_edge = x1 if right_edge is None else max(right_edge, x1)
    return count, len(padded), misses


def reserved_tracks(design):
    """Our shapes on or within spacing of a reserved Metal5 track."""
    layer = LAYERS[RESERVED_LAYER]
    base = min(y for _, y, _, _ in design["rows"]) + RESERVED_OFFSET
    shapes = []
    for net in design["specialnets"] + design["nets"]:
        shapes.extend((net["name"], shape) for shape in net["shapes"])
    shapes.extend((name, (layer_name, x0, y0, x1, y1)) for name, layer_name, x0, y0, x1, y1 in design["pins"])
    shapes.extend(("fill", shape) for shape in design["fills"])
    misses = []
    count = 0
    for owner, (layer_name, x0, y0, x1, y1) in shapes:
        if layer_name != RESERVED_LAYER:
            continue
        count += 1
        width = min(x1 - x0, y1 - y0)
        clearance = spacing(layer, max(width, CHIP_WIRE_WIDTH), x1 - x0) + CHIP_WIRE_WIDTH // 2
        # First reserved track whose chip wire comes nearer than the clearance
        track = base + ((y0 - clearance - base) // RESERVED_PERIOD + 1) * RESERVED_PERIOD
        if track < y1 + clearance:
            distance = max(y0 - track, track - y1) - CHIP_WIRE_WIDTH // 2
            place = (f"{owner}: {layer_name} ({x0 / design['units']:.3f}, {y0 / design['units']:.3f}) "
                     f"({x1 / design['units']:.3f}, {y1 / design['units']:.3f})")
            if distance < 0:
                misses.append(f"{place} crosses the reserved track at y = {track / design['units']:.3f} um")
            else:
                misses.append(f"{place} is {distance / design['units']:.3f} um from the chip wire on the track at "
                              f"y = {track / design['units']:.3f} um, which needs {(clearance - CHIP_WIRE_WIDTH // 2) / design['units']:.3f}")
    return count, misses


def clock_nets(design, masters, clock_ports):
    """Nets of the clock trees from each port, and whether each is a leaf net."""
    drivers = {}
    loads = defaultdict(list)
    by_name = {}
    for net in design["nets"]:
        by_name[net["name"]] = net
        for instance, pin in net["pins"]:
            if instance == "PIN":
                continue
            master = design["components"][instance][0]
            direction = masters[master]["pins"][pin]["direction"]
            if direction == "OUTPUT":
                drivers[(instance, pin)] = net["name"]
            else:
                loads[net["name"]].append((instance, pin))
    port_nets = {}
    for net in design["nets"]:
        for instance, pin in net["pins"]:
            if instance == "PIN" and pin in clock_ports:
                port_nets[pin] = net["name"]
    missing = sorted(set(clock_ports) - set(port_nets))
    if missing:
        raise ValueError(f"no net on the clock ports {missing}")

    tree = {}
    other = []
    for port, start in port_nets.items():
        pending = [start]
        while pending:
            name = pending.pop()
            if name in tree:
                continue
            leaf = False
            for instance, pin in loads[name]:
                master = design["components"][instance][0]
                pins = masters[master]["pins"]
                if masters[master]["class"].startswith("BLOCK"):
                    leaf = True
                elif "GCLK" in pins and pin == "CLK":
                    if (instance, "GCLK") in drivers:
                        pending.append(drivers[(instance, "GCLK")])
                elif BUFFER_MASTERS.match(master):
                    output = next(p for p, v in pins.items() if v["direction"] == "OUTPUT")
                    if (instance, output) in drivers:
                        pending.append(drivers[(instance, output)])
                elif pin == "CLK":
                    leaf = True
                else:
                    other.append(f"{name} reaches {instance} ({master} pin {pin})")
            tree[name] = (port, leaf)
    return tree, by_name, other


def clock_layers(design, masters, clock_ports):
    tree, nets, other = clock_nets(design, masters, clock_ports)
    upper = [name for name, (_, leaf) in tree.items() if not leaf]
    total = sum(sum(nets[name]["length"].values()) for name in upper)
    on_layers = sum(nets[name]["length"][layer] for name in upper for layer in CLOCK_LAYERS)
    by_layer = defaultdict(int)
    for name in upper:
        for layer, length in nets[name]["length"].items():
            by_layer[layer] += length
    unrouted = [name for name in upper if not nets[name]["length"]]
    return tree, upper, total, on_layers, by_layer, unrouted, other


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", required=True, type=Path, action="append")
    parser.add_argument("--design", required=True, type=Path, help="design.json, for the clock ports")
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--stage", default="", help="what the DEF is, for the report")
    args = parser.parse_args()

    lines = []
    failed = False

    def say(line=""):
        lines.append(line)
        print(line)

    try:
        masters, layers, lef_vias = read_lef(args.lef)
        LAYERS.update(layers)
        if RESERVED_LAYER not in LAYERS or not LAYERS[RESERVED_LAYER]["spacing"]:
            raise ValueError(f"no {RESERVED_LAYER} spacing in the LEF")
        clock_ports = [clock["port"] for clock in json.loads(args.design.read_text())["clocks"]]
        design = read_def(args.def_file, lef_vias)
        units = design["units"]
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        sys.exit(f"compliance: FAIL, cannot read the inputs: {error}")

    say(f"Compliance with the yield rules on {args.def_file}{f' ({args.stage})' if args.stage else ''}")
    say(f"{len(design['components'])} components, {len(design['nets'])} nets, "
        f"{sum(bool(net['length']) for net in design['nets'])} of them with wires")
    say()

    # Padding
    try:
        count, kinds, misses = padding(design, masters)
    except ValueError as error:
        sys.exit(f"compliance: FAIL, padding not measured: {error}")
    say(f"Padding: {count} instances of the {kinds} masters with {PADDED_PINS} or more signal pins, "
        f"{len(misses)} sides without a free site")
    if not count:
        misses.append("no padded instance found")
    say("  fill and decap cells count as free sites; the end of a row counts as free")
    for miss in misses[:EXAMPLES]:
        say(f"  {miss}")
    say(f"  result: {'FAIL' if misses else 'pass'}")
    failed |= bool(misses)
    say()

    # Reserved tracks
    layer = LAYERS[RESERVED_LAYER]
    count, misses = reserved_tracks(design)
    say(f"Reserved tracks: y = {(min(y for _, y, _, _ in design['rows']) + RESERVED_OFFSET) / units:.3f} + "
        f"{RESERVED_PERIOD / units:.2f} k um, chip wire {CHIP_WIRE_WIDTH / units:.2f} um, "
        f"{RESERVED_LAYER} spacing {layer['spacing'] / units:.2f} um and its table; "
        f"{count} shapes of ours on {RESERVED_LAYER}, {len(misses)} too near a reserved track")
    for miss in misses[:EXAMPLES]:
        say(f"  {miss}")
    if not count:
        misses.append(f"no {RESERVED_LAYER} shape found")
    say(f"  result: {'FAIL' if misses else 'pass'}")
    failed |= bool(misses)
    say()

    # Clock layers
    try:
        tree, upper, total, on_layers, by_layer, unrouted, other = clock_layers(design, masters, clock_ports)
    except (ValueError, KeyError) as error:
        sys.exit(f"compliance: FAIL, clock layers not measured: {error}")
    misses = []
    say(f"Clock layers: {len(tree)} clock nets from {' '.join(clock_ports)}, "
        f"{len(upper)} above the leaf level, {total / units:.1f} um of wire on them")
    for name, length in sorted(by_layer.items()):
        say(f"  {name}: {length / units:.1f} um")
    if total:
        share = 100 * on_layers / total
        say(f"  on {' and '.join(CLOCK_LAYERS)}: {share:.2f}%, at least {CLOCK_SHARE:.0f}% needed")
        if share < CLOCK_SHARE:
            misses.append(f"{share:.2f}% on {' and '.join(CLOCK_LAYERS)}")
    elif not upper:
        misses.append("no clock net above the leaf level, so no clock tree to measure")
    else:
        misses.append("the clock nets above the leaf level have no wires, so nothing to measure")
    if unrouted and total:
        misses.append(f"{len(unrouted)} clock nets above the leaf level have no wires, such as {unrouted[0]}")
    for item in other[:EXAMPLES]:
        say(f"  not a clock pin: {item}")
    for miss in misses:
        say(f"  {miss}")
    say(f"  result: {'FAIL' if misses else 'pass'}")
    failed |= bool(misses)
    say()

    say(f"compliance: {'FAIL' if failed else 'PASS'}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
