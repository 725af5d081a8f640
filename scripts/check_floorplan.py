"""Holds the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import floorplan as fp  # noqa: E402

# The floorplan is sized from the synthesized area with every flop counted as
# its scan flop, so the start may move this far by the port buffers and ties
# that the floorplan adds. Repair buffers come later and are not judged.
UTILIZATION_TOLERANCE = 2.5

SCAN_DOMAINS = {"clk": 7, "hclk": 1}
GATE = "sg13g2_and2_1"
CLOCK_GATE_PIN = "CLK"


def read_lef_pins(paths):
    """Direction and use of each pin of each master."""
    pins = defaultdict(dict)
    for path in paths:
        master = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
                pins[master][pin] = {"dir": "INPUT", "use": "SIGNAL"}
            elif words[:1] == ["DIRECTION"] and pin:
                pins[master][pin]["dir"] = words[1]
            elif words[:1] == ["USE"] and pin:
                pins[master][pin]["use"] = words[1]
            elif words[:2] == ["END", pin]:
                pin = None
    return pins


def read_def(path, placed=True):
    """Die, rows, components, pins and nets of a DEF."""
    text = path.read_text()
    design = {"components": {}, "pins": {}, "nets": defaultdict(list), "rows": []}
    found = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not found:
        raise ValueError("no DIEAREA")
    design["die"] = tuple(int(v) for v in found.groups())
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for found in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        design["rows"].append(tuple(int(v) for v in found.groups()[1:]))

    def section(name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not found:
            raise ValueError(f"no {name} section")
        return [item.strip() for item in found.group(1).split(";") if item.strip()]

    for item in section("COMPONENTS"):
        words = item.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        if words[0] != "-" or (placed and not place):
            raise ValueError(f"component not placed: {item[:80]}")
        if place:
            design["components"][words[1]] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
        else:
            design["components"][words[1]] = (words[2], None, None, None)
    for item in section("PINS"):
        words = item.split()
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", item):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        if not (layer and place and net):
            raise ValueError(f"pin without layer or place: {item[:80]}")
        if place.group(4) != "N":
            raise ValueError(f"pin {words[1]} is turned {place.group(4)}")
        x, y = int(place.group(2)), int(place.group(3))
        design["pins"][words[1]] = (layer.group(1), x + int(layer.group(2)), y + int(layer.group(3)),
                                    x + int(layer.group(4)), y + int(layer.group(5)))
    for item in section("NETS"):
        words = item.split()
        design["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--start-def", dest="start_def", required=True, type=Path,
                        help="the floorplan with scan flip-flops, for the starting utilization")
    parser.add_argument("--config", required=True, type=Path)
    args = parser.parse_args()
    misses = []

    masters, (site_w, row_h) = fp.read_lef([fp.CELL_LEF] + fp.SRAM_LEFS)
    pins = read_lef_pins([fp.CELL_LEF] + fp.SRAM_LEFS)
    try:
        design = read_def(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        sys.exit(f"check_floorplan: cannot read {args.def_file}: {error}")
    if design["units"] != fp.NM:
        sys.exit(f"check_floorplan: DEF units {design['units']}, expected {fp.NM}")
    comps = design["components"]
    unknown = sorted({master for master, *_ in comps.values() if master not in masters})
    if unknown:
        sys.exit(f"check_floorplan: masters not in the kit's LEF: {unknown}")

    # Core and utilization
    if not design["rows"]:
        sys.exit("check_floorplan: no rows in the DEF")
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] * r[4] for r in design["rows"]), max(r[1] + row_h for r in design["rows"]))
    macros = {name: c for name, c in comps.items() if c[0] in (fp.DELAY_SRAM, fp.HISTORY_SRAM)}
    def utilization_of(components):
        area = sum(masters[c[0]][0] * masters[c[0]][1] for c in components.values()
                   if not c[0].startswith("sg13g2_fill") and not c[0].startswith("sg13g2_decap"))
        return 100 * area / ((core[2] - core[0]) * (core[3] - core[1]))

    utilization = utilization_of(comps)
    try:
        start = read_def(args.start_def, placed=False)
    except (OSError, ValueError, AttributeError) as error:
        sys.exit(f"check_floorplan: cannot read {args.start_def}: {error}")
    start_unknown = sorted({master for master, *_ in start["components"].values() if master not in masters})
    if start_unknown:
        sys.exit(f"check_floorplan: masters not in the kit's LEF: {start_unknown}")
    start_utilization = utilization_of(start["components"])
    if abs(start_utilization - 100 * fp.UTILIZATION) > UTILIZATION_TOLERANCE:
        misses.append(f"starting utilization {start_utilization:.1f}%, target {100 * fp.UTILIZATION:.0f}% +- {UTILIZATION_TOLERANCE}")

    # Macros
    def box(name):
        master, x, y, _ = comps[name]
        return x, y, x + masters[master][0], y + masters[master][1]

    delays = sorted((n for n, c in macros.items() if c[0] == fp.DELAY_SRAM), key=lambda n: comps[n][1])
    histories = sorted((n for n, c in macros.items() if c[0] == fp.HISTORY_SRAM), key=lambda n: -comps[n][2])
    if len(delays) != 2 or len(histories) != 4:
        misses.append(f"{len(delays)} delay and {len(histories)} history SRAMs, expected 2 and 4")
    for name in macros:
        if comps[name][3] != "N":
            misses.append(f"{name} is {comps[name][3]}, expected R0 (N) with its pins facing south")
    for name in delays:
        x0, y0, x1, y1 = box(name)
        if y1 < core[3] - fp.M5_PERIOD or y1 > core[3]:
            misses.append(f"{name} is not on the north edge (top {y1 / fp.NM} um, core {core[3] / fp.NM} um)")
        if x1 > (core[0] + core[2]) / 2 + (x1 - x0) and name == delays[-1] or x0 > (core[0] + core[2]) / 2:
            misses.append(f"{name} is not in the west part")
    if len(delays) == 2:
        if box(delays[0])[0] != core[0]:
            misses.append(f"{delays[0]} does not start at the core's west edge")
        if box(delays[0])[1] != box(delays[1])[1] or box(delays[0])[2] > box(delays[1])[0]:
            misses.append("the delay SRAMs are not side by side")
    for index, name in enumerate(histories):
        x0, y0, x1, y1 = box(name)
        if x1 != core[2]:
            misses.append(f"{name} is not on the east edge")
        if index == 0 and (y1 < core[3] - fp.M5_PERIOD or y1 > core[3]):
            misses.append(f"{name} does not start the column at the north corner")
        if index:
            channel = box(histories[index - 1])[1] - y1
            if not fp.CHANNEL <= channel < fp.CHANNEL + fp.M5_PERIOD:
                misses.append(f"channel above {name} is {channel / fp.NM} um, expected {fp.CHANNEL / fp.NM}")

    # Keep-outs
    keepouts = []
    for name in macros:
        x0, y0, x1, y1 = box(name)
        keepouts.append((name, x0 - fp.HALO_SIDE_ROWS * row_h, y0 - fp.HALO_PIN_ROWS * row_h,
                         x1 + fp.HALO_SIDE_ROWS * row_h, y1 + fp.HALO_SIDE_ROWS * row_h))
    intruders = defaultdict(list)
    for name, (master, x, y, _) in comps.items():
        if name in macros:
            continue
        w, h = masters[master]
        for macro, kx0, ky0, kx1, ky1 in keepouts:
            if x < kx1 and kx0 < x + w and y < ky1 and ky0 < y + h:
                intruders[macro].append(name)
    for macro, names in sorted(intruders.items()):
        misses.append(f"{len(names)} cells in the keep-out of {macro}, such as {names[0]}")

    # Pins: sides, layers and order
    ports = {}
    for name in design["pins"]:
        base, bit = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", name).groups()
        width = ports.get(base, ("", 0))[1]
        ports[base] = ("", max(width, int(bit) + 1) if bit is not None else 0)
    try:
        south, west = fp.pin_groups(ports)
    except SystemExit as error:
        sys.exit(f"check_floorplan: {error}")
    die = design["die"]
    for edge, groups, layer, side in (("south", south, fp.SOUTH_LAYER, 1), ("west", west, fp.WEST_LAYER, 0)):
        expected = [bit for grp in groups for bit in grp]
        for bit in expected:
            pin_layer, x, y, _, _ = design["pins"][bit]
            if (x, y)[side] != die[side]:
                misses.append(f"pin {bit} is not on the {edge} edge")
            if pin_layer != layer:
                misses.append(f"pin {bit} is on {pin_layer}, expected {layer}")
        placed = sorted(expected, key=lambda bit: design["pins"][bit][2 - side])
        if placed != expected:
            first = next(i for i, (a, b) in enumerate(zip(placed, expected)) if a != b)
            misses.append(f"{edge} pin order differs at place {first}: {placed[first]} where {expected[first]} belongs")

    # Routing layers of the flow
    try:
        config = args.config.read_text()
    except OSError as error:
        sys.exit(f"check_floorplan: cannot read {args.config}: {error}")
    layer = re.search(r"^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)", config, re.M)
    if not layer:
        misses.append(f"MAX_ROUTING_LAYER is not set in {args.config}")
    elif layer.group(1) != "Metal5":
        misses.append(f"MAX_ROUTING_LAYER is {layer.group(1)}, expected Metal5")

    # Scan chains
    loads = defaultdict(list)
    driver = {}
    port_net = {}
    inst_nets = defaultdict(dict)
    for net, terms in design["nets"].items():
        for comp, pin in terms:
            if comp == "PIN":
                port_net[pin] = net
                continue
            inst_nets[comp][pin] = net
            direction = pins[comps[comp][0]].get(pin, {}).get("dir")
            if direction == "OUTPUT":
                driver[net] = (comp, pin)
            else:
                loads[net].append((comp, pin))

    def source(net, through_clock_gates):
        """Port at the root of a net, back through buffers and inverters."""
        for _ in range(1000):
            if net in port_net.values() and net not in driver:
                return next(port for port, n in port_net.items() if n == net)
            if net not in driver:
                return None
            comp, _ = driver[net]
            master = comps[comp][0]
            inputs = [p for p, info in pins[master].items() if info["dir"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]
            if through_clock_gates and CLOCK_GATE_PIN in inputs:
                net = inst_nets[comp].get(CLOCK_GATE_PIN)
            elif len(inputs) == 1:
                net = inst_nets[comp].get(inputs[0])
            else:
                return None
            if net is None:
                return None
        return None

    syncs = fp.sync_instances()
    flops = fp.plain_flops(fp.CELL_LIB)
    scan = {name for name, c in comps.items() if c[0] == fp.SCAN_FLOP}
    for name, c in comps.items():
        if c[0] in flops and not fp.is_sync_stage(name, syncs):
            misses.append(f"{name} is a plain flop outside the synchronizers")
    def buffered(master):
        signal = [info["dir"] for info in pins[master].values() if info["use"] not in ("POWER", "GROUND")]
        return signal.count("INPUT") == 1 and signal.count("OUTPUT") == 1

    def reached(net):
        """Scan inputs and pins behind a net, through the buffers that repair added."""
        found, nets, seen = [], [net], set()
        while nets:
            current = nets.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for comp, pin in loads[current]:
                master = comps[comp][0]
                if pin == "SCD" and comp in scan or master == GATE:
                    found.append((comp, pin))
                elif buffered(master):
                    nets.extend(n for p, n in inst_nets[comp].items() if pins[master][p]["dir"] == "OUTPUT")
        return found

    def gate_of(port):
        """The gate before a scan output, back through buffers."""
        net = port_net.get(port)
        while net in driver:
            comp, _ = driver[net]
            if comps[comp][0] == GATE:
                return comp
            if not buffered(comps[comp][0]):
                return None
            net = next(n for p, n in inst_nets[comp].items() if pins[comps[comp][0]][p]["dir"] == "INPUT")
        return None

    chains = {}
    for index in range(sum(SCAN_DOMAINS.values())):
        gate = gate_of(f"scan_out[{index}]")
        if gate is None:
            misses.append(f"scan_out[{index}] is not driven by a gate")
            continue
        if source(inst_nets[gate].get("B"), False) != "test_mode":
            misses.append(f"chain {index}'s output gate is not enabled by test_mode")
        net = port_net.get(f"scan_in[{index}]")
        chain = []
        while net is not None and len(chain) <= len(scan):
            ahead = reached(net)
            nexts = [comp for comp, pin in ahead if pin == "SCD"]
            if (gate, "A") in ahead and not nexts and chain:
                chains[index] = chain
                break
            if len(nexts) != 1:
                misses.append(f"chain {index} breaks after {len(chain)} flops")
                break
            chain.append(nexts[0])
            net = inst_nets[nexts[0]].get("Q")
    domains = defaultdict(list)
    for index, chain in chains.items():
        roots = {source(inst_nets[flop].get("CLK"), True) for flop in chain}
        if len(roots) != 1 or None in roots:
            misses.append(f"chain {index} crosses clock domains: {sorted(map(str, roots))}")
            continue
        domains[roots.pop()].append(len(chain))
        if fp.is_sync_stage(chain[-1], syncs) or any(fp.is_sync_stage(flop, syncs) for flop in chain):
            misses.append(f"chain {index} holds or ends on a synchronizer stage")
    for domain, count in SCAN_DOMAINS.items():
        if len(domains.get(domain, [])) != count:
            misses.append(f"{len(domains.get(domain, []))} chains on {domain}, expected {count}")
        elif max(domains[domain]) - min(domains[domain]) > 1:
            misses.append(f"chains on {domain} are unbalanced: {sorted(domains[domain])}")
    stitched = [flop for chain in chains.values() for flop in chain]
    if len(stitched) != len(set(stitched)) or set(stitched) != scan:
        misses.append(f"{len(scan)} scan flops, {len(set(stitched))} on the chains")
    unenabled = [flop for flop in scan if source(inst_nets[flop].get("SCE"), False) != "scan_en"]
    if unenabled:
        misses.append(f"{len(unenabled)} scan flops not enabled from scan_en, such as {unenabled[0]}")
    fanout = max((len(loads[n]) for n, d in driver.items() if source(n, False) == "scan_en"), default=0)

    print(f"check_floorplan: starting utilization {start_utilization:.1f}%, placed {utilization:.1f}%, {len(macros)} SRAMs, "
          f"{len(design['pins'])} pins, chains {dict((d, sorted(n)) for d, n in domains.items())}, "
          f"scan enable fanout at most {fanout}")
    for miss in misses:
        print(f"check_floorplan: MISS {miss}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
