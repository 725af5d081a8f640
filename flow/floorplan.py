"""Floorplan of nlic from the synthesized netlist, written as an OpenROAD script."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LEF = KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"
CELL_LIB = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LEFS = sorted((KIT / "sg13g2_sram" / "lef").glob("*.lef"))
INTERFACE = ROOT / "doc" / "interface.rst"
SPARES = ROOT / "flow" / "spare_cells.tcl"

SITE = "CoreSite"
SCAN_FLOP = "sg13g2_sdfrbpq_1"
DELAY_SRAM = "RM_IHPSG13_1P_256x48_c2_bm_bist"
HISTORY_SRAM = "RM_IHPSG13_1P_256x16_c2_bm_bist"
SYNC_MODULES = ("nlic_sync", "nlic_reset_sync")

# Targets
UTILIZATION = 0.50
ASPECT = 1.6

# Release 2.1's core, frozen at its RTL freeze (1791.84 x 1122.66 um in a die
# of 1807.2 x 1137.78 um). Later releases keep its outline, pins and abstract,
# so the core is no longer sized from the netlist, which only sets the
# utilization reported below.
CORE_ROWS = 297
CORE_SITES = 3733

# Lengths in nanometres, the database unit
NM = 1000
MARGIN_ROWS = 2
CHANNEL = 45000
M5_PERIOD = 1260
PIN_STEP = 3360
PIN_GAP_STEPS = 3
HALO_PIN_ROWS = 2
HALO_SIDE_ROWS = 1
TEST_DEPTH = 30000
CONTROLLER_DEPTH = 150000

SOUTH_LAYER = "Metal4"
WEST_LAYER = "Metal3"


def um(value):
    return round(float(value) * NM)


def fmt(nm):
    return f"{nm / NM:.3f}".rstrip("0").rstrip(".")


def read_lef(paths):
    """Masters and their sizes, and the site size."""
    masters, site = {}, None
    for path in paths:
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SITE"] and len(words) == 2:
                name = "site:" + words[1]
            elif words[:1] == ["SIZE"] and name:
                size = (um(words[1]), um(words[3]))
                if name == "site:" + SITE:
                    site = size
                elif not name.startswith("site:"):
                    masters[name] = size
                name = None
    if site is None:
        sys.exit(f"floorplan: site {SITE} not found in {CELL_LEF}")
    return masters, site


def input_pins(path):
    """Signal input pins of each cell master."""
    pins, name, direction = {}, None, None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
            pins[name] = 0
        elif words[:1] == ["PIN"]:
            direction = None
        elif words[:1] == ["DIRECTION"]:
            direction = words[1]
        elif words[:1] == ["USE"] and name and direction == "INPUT" and words[1] == "SIGNAL":
            pins[name] += 1
    return pins


def spare_area(masters):
    """Area of the spare cells that the flow adds after global placement.

    The group, the number of groups and the tie fanout are read from the flow's
    spare cell script. Tie cells serve eight inputs each, as in the script."""
    text = SPARES.read_text()
    group = re.search(r"^set group \{\n(.*?)^\}", text, re.M | re.S)
    needed = re.search(r"^set needed (\d+)$", text, re.M)
    fanout = re.search(r"^set fanout (\d+)", text, re.M)
    if not group or not needed or not fanout:
        sys.exit(f"floorplan: cannot read the spare group, group count or fanout from {SPARES}")
    entries = [line.split() for line in group.group(1).splitlines() if line.split()]
    pins = input_pins(CELL_LEF)
    group_area, tied = 0, {"low": 0, "high": 0}
    for words in entries:
        master = words[1]
        if master not in masters:
            sys.exit(f"floorplan: spare master {master} is not in {CELL_LEF}")
        group_area += masters[master][0] * masters[master][1]
        if words[2] in tied:
            tied[words[2]] += pins[master]
        else:
            tied["low"] += 1
            tied["high"] += 1
    for level, count in tied.items():
        tie = masters[f"sg13g2_tie{'lo' if level == 'low' else 'hi'}"]
        group_area += math.ceil(count / int(fanout.group(1))) * tie[0] * tie[1]
    groups = int(needed.group(1))
    return groups, groups * group_area


def plain_flops(path):
    """Flip-flop cells of the library that have no scan input."""
    flops, cell, pins = set(), None, set()
    for line in path.read_text().splitlines():
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            cell, pins = found.group(1), set()
            continue
        found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if found and cell:
            pins.add(found.group(1))
        if cell and re.match(r"\s*ff\s*\(", line) and "SCE" not in pins:
            flops.add(cell)
    return flops


def sync_instances():
    """Instance names of the synchronizer wrappers, as the RTL names them."""
    pattern = re.compile(r"^\s*(%s)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(" % "|".join(SYNC_MODULES), re.M)
    names = set()
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        names.update(found.group(2) for found in pattern.finditer(path.read_text()))
    return names


def is_sync_stage(inst, syncs):
    return any(part in syncs for part in re.split(r"[./]", inst)[:-1])


def read_netlist(path, masters):
    """Ports with their widths in order, and instances by master."""
    text = path.read_text()
    ports = {}
    for found in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        high, low = found.group(2), found.group(3)
        bits = abs(int(high) - int(low)) + 1 if high else 0
        ports[found.group(4)] = (found.group(1), bits)
    insts = []
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if found.group(1) in masters:
            insts.append((found.group(1), found.group(2).lstrip("\\")))
    if not ports or not insts:
        sys.exit(f"floorplan: no ports or no cells read from {path}")
    return ports, insts


def port_order():
    """Port names in the order of the interface's port table, carriers expanded."""
    order = []
    table = False
    for line in INTERFACE.read_text().splitlines():
        if line.startswith("===") and not table:
            table = True
            continue
        if table and line.startswith("==="):
            if order:
                break
            continue
        if not table:
            continue
        found = re.match(r"((?:``\w+``(?:,\s*)?)+)", line)
        if not found:
            continue
        for name in re.findall(r"``(\w+)``", found.group(1)):
            if name.startswith("decC_"):
                order.extend(f"dec{c}_{name[5:]}" for c in range(4))
            else:
                order.append(name)
    if not order:
        sys.exit(f"floorplan: no port table read from {INTERFACE}")
    return order


def pin_groups(ports):
    """Pins of each edge in placement order, as lists of groups of bit names."""
    order = port_order()
    missing = sorted(set(ports) - set(order))
    extra = sorted(set(order) - set(ports))
    if missing or extra:
        sys.exit(f"floorplan: netlist ports and the interface's port table differ: "
                 f"not in the table {missing}, not in the netlist {extra}")

    def bits(name):
        width = ports[name][1]
        return [f"{name}[{bit}]" for bit in range(width)] if width else [name]

    def group(match):
        return [bit for name in order if match(name) for bit in bits(name)]

    south = [group(lambda n: n.startswith("clean_")),
             group(lambda n: n.startswith("comp_")),
             group(lambda n: n in ("clk", "rst_n"))]
    south += [group(lambda n, c=c: n.startswith(f"dec{c}_")) for c in range(4)]
    west = [group(lambda n: n in ("hclk", "hresetn") or n.startswith("ahb_")),
            group(lambda n: n in ("scan_en", "test_mode") or n.startswith("scan_"))]
    placed = [bit for edge in (south, west) for grp in edge for bit in grp]
    every = [bit for name in order for bit in bits(name)]
    if sorted(placed) != sorted(every):
        sys.exit(f"floorplan: ports outside the edge groups: {sorted(set(every) - set(placed))}")
    return south, west


def spread(groups, low, high):
    """Pin centres along an edge: one pitch for all, a gap between groups, centred."""
    slots = sum(len(grp) for grp in groups) - 1 + PIN_GAP_STEPS * (len(groups) - 1)
    pitch = (high - low) // slots // PIN_STEP * PIN_STEP
    if pitch < PIN_STEP:
        sys.exit(f"floorplan: {slots + 1} pin places do not fit {fmt(high - low)} um")
    start = low + ((high - low) - slots * pitch) // 2 // PIN_STEP * PIN_STEP
    places, slot = [], 0
    for grp in groups:
        for bit in grp:
            places.append((bit, start + slot * pitch))
            slot += 1
        slot += PIN_GAP_STEPS
    return places, pitch


def floor_to(value, step):
    return value // step * step


def ceil_to(value, step):
    return -(-value // step) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    masters, (site_w, row_h) = read_lef([CELL_LEF] + SRAM_LEFS)
    ports, insts = read_netlist(args.netlist, masters)
    flops = plain_flops(CELL_LIB)
    syncs = sync_instances()
    if not syncs:
        sys.exit("floorplan: no synchronizer instances found in rtl/")

    # Area as the flow counts it, with the scan flops that come after the floorplan
    area = lambda master: masters[master][0] * masters[master][1]
    macros = [(master, name) for master, name in insts if master in (DELAY_SRAM, HISTORY_SRAM)]
    macro_area = sum(area(master) for master, _ in macros)
    cell_area = 0
    for master, name in insts:
        if (master, name) in macros:
            continue
        scanned = master in flops and not is_sync_stage(name, syncs)
        cell_area += area(SCAN_FLOP if scanned else master)
    spare_groups, spares = spare_area(masters)
    cell_area += spares
    delays = sorted(name for master, name in macros if master == DELAY_SRAM)
    histories = sorted(name for master, name in macros if master == HISTORY_SRAM)
    if len(delays) != 2 or len(histories) != 4:
        sys.exit(f"floorplan: expected two {DELAY_SRAM} and four {HISTORY_SRAM}, found {delays} {histories}")

    # Frozen core, long edge south, on the row and site grid
    core_w, core_h = CORE_SITES * site_w, CORE_ROWS * row_h
    margin_y = MARGIN_ROWS * row_h
    margin_x = ceil_to(margin_y, site_w)
    core = (margin_x, margin_y, margin_x + core_w, margin_y + core_h)
    die = (0, 0, core[2] + margin_x, core[3] + margin_y)

    # SRAMs, upright so that their pins on the lower edge face south. Origins sit
    # on the period of the Metal5 tracks so the grid's straps fall alike on each.
    delay_w, delay_h = masters[DELAY_SRAM]
    history_w, history_h = masters[HISTORY_SRAM]
    halo_pin, halo_side = HALO_PIN_ROWS * row_h, HALO_SIDE_ROWS * row_h
    top_y = floor_to(core[3] - delay_h - core[1], M5_PERIOD) + core[1]
    places = []
    x = core[0]
    for name in delays:
        places.append((name, x, top_y, delay_w, delay_h))
        x += delay_w + 2 * halo_side
    delay_east = x - 2 * halo_side
    history_x = core[2] - history_w
    history_top = floor_to(core[3] - history_h - core[1], M5_PERIOD) + core[1]
    step = ceil_to(history_h + CHANNEL, M5_PERIOD)
    for index, name in enumerate(histories):
        places.append((name, history_x, history_top - index * step, history_w, history_h))
    if delay_east + halo_side > history_x - halo_side:
        sys.exit("floorplan: the delay SRAMs and the history column overlap")
    if places[-1][2] - halo_pin < core[1]:
        sys.exit("floorplan: the history column does not fit the core's height")

    # Keep-outs: the pin side gets room for the pins' first turns
    blockages = []
    for name, x, y, w, h in places:
        box = (max(core[0], floor_to(x - halo_side - core[0], site_w) + core[0]),
               max(core[1], floor_to(y - halo_pin - core[1], row_h) + core[1]),
               min(core[2], ceil_to(x + w + halo_side - core[0], site_w) + core[0]),
               min(core[3], ceil_to(y + h + halo_side - core[1], row_h) + core[1]))
        blockages.append(box)

    # Memory test: the controller between the delay SRAMs' pins and the history
    # column, each collar, select register and read-data register below its
    # macro's pins. Legalization keeps every other cell out of these regions,
    # so a read-data register left outside could land past the next SRAM, and
    # the wire to it broke an output's capacitance limit.
    wrappers = [f"u_delay.g_bank[{index}].u_sram" for index in range(len(delays))] + \
        [f"g_carrier[{index}].u_intake.u_history" for index in range(len(histories))]
    guides = [("u_mbist", ["u_mbist."],
               (ceil_to(delay_east + 2 * halo_side - core[0], site_w) + core[0],
                floor_to(top_y - halo_pin - CONTROLLER_DEPTH - core[1], row_h) + core[1],
                floor_to(history_x - 2 * halo_side - core[0], site_w) + core[0],
                floor_to(top_y - halo_pin - core[1], row_h) + core[1]))]
    for wrapper, (name, x, y, w, h) in zip(wrappers, places):
        guides.append((wrapper.replace(".", "_").replace("[", "_").replace("]", ""),
                       [f"{wrapper}.u_collar.", f"{wrapper}.test_side", f"{wrapper}.read_data"],
                       (x, floor_to(y - halo_pin - TEST_DEPTH - core[1], row_h) + core[1],
                        x + w, floor_to(y - halo_pin - core[1], row_h) + core[1])))

    # Pins: south on the data flow's order, west from the edge's foot up to the
    # delay SRAMs' keep-out
    south, west = pin_groups(ports)
    south_places, south_pitch = spread(south, core[0], core[2])
    west_top = min(box[1] for box in blockages[:len(delays)])
    west_places, west_pitch = spread(west, core[1], west_top)

    utilization = (cell_area + macro_area) / (core_w * core_h)
    lines = [
        f"# Generated by flow/floorplan.py from {args.netlist.name}",
        f"# cells {cell_area / 1e6:.0f} um2 with {spare_groups} spare groups of {spares / 1e6:.0f} um2, "
        f"SRAMs {macro_area / 1e6:.0f} um2, "
        f"core {fmt(core_w)} x {fmt(core_h)} um, utilization {100 * utilization:.1f}%",
        "",
        f"initialize_floorplan -site {SITE} -die_area {{{' '.join(fmt(v) for v in die)}}} "
        f"-core_area {{{' '.join(fmt(v) for v in core)}}}",
        "",
        "# Tracks for the new die",
        "set block [ord::get_db_block]",
        "foreach grid [$block getTrackGrids] {",
        "    odb::dbTrackGrid_destroy $grid",
        "}",
        "if {[info exists ::env(MAKE_TRACKS)] && $::env(MAKE_TRACKS) ne \"\"} {",
        "    source $::env(MAKE_TRACKS)",
        "} else {",
        "    source $::env(PLATFORM_DIR)/make_tracks.tcl",
        "}",
        "",
        "# SRAMs, found by master and taken in name order",
        "proc macros_of {block master} {",
        "    set insts [lmap inst [$block getInsts] {",
        "        expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}",
        "    }]",
        "    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]",
        "}",
        f"set delay [macros_of $block {DELAY_SRAM}]",
        f"set history [macros_of $block {HISTORY_SRAM}]",
    ]
    for role, count in (("delay", len(delays)), ("history", len(histories))):
        for index in range(count):
            _, x, y, _, _ = places[index if role == "delay" else len(delays) + index]
            lines += [f"set inst [lindex ${role} {index}]",
                      "$inst setOrient R0",
                      f"$inst setLocation {x} {y}",
                      "$inst setPlacementStatus FIRM"]
    lines += ["",
              "# SRAM keep-outs"]
    for box in blockages:
        lines.append(f"odb::dbBlockage_create $block {' '.join(str(v) for v in box)}")
    lines += ["",
              "# Memory test guides: regions that hold the named registers of the",
              "# controller and of each SRAM wrapper, and no other cell",
              "proc guide {block name prefixes box} {",
              "    set region [odb::dbRegion_create $block $name]",
              "    $region setRegionType INCLUSIVE",
              "    odb::dbBox_create $region {*}$box",
              "    set group [odb::dbGroup_create $region $name]",
              "    set count 0",
              "    foreach inst [$block getInsts] {",
              "        regsub -all {\\\\} [$inst getName] {} plain",
              "        foreach prefix $prefixes {",
              "            if {[string first $prefix $plain] == 0} {",
              "                $group addInst $inst",
              "                incr count",
              "                break",
              "            }",
              "        }",
              "    }",
              "    if {$count == 0} {",
              "        error \"floorplan: no instance for the region $name\"",
              "    }",
              "    puts \"floorplan: region $name holds $count instances\"",
              "}"]
    for name, prefixes, box in guides:
        lines.append(f"guide $block {name} {{{' '.join(prefixes)}}} {{{' '.join(str(v) for v in box)}}}")
    lines += ["", f"# South pins, pitch {fmt(south_pitch)} um"]
    for bit, x in south_places:
        lines.append(f"place_pin -pin_name {{{bit}}} -layer {SOUTH_LAYER} -location {{{fmt(x)} 0}} -force_to_die_boundary")
    lines += ["", f"# West pins, pitch {fmt(west_pitch)} um"]
    for bit, y in west_places:
        lines.append(f"place_pin -pin_name {{{bit}}} -layer {WEST_LAYER} -location {{0 {fmt(y)}}} -force_to_die_boundary")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"floorplan: core {fmt(core_w)} x {fmt(core_h)} um ({CORE_ROWS} rows of {CORE_SITES} sites), "
          f"die {fmt(die[2])} x {fmt(die[3])} um, cells {cell_area / 1e6:.0f} um2 "
          f"({spare_groups} spare groups, {spares / 1e6:.0f} um2), "
          f"SRAMs {macro_area / 1e6:.0f} um2, utilization {100 * utilization:.2f}%, "
          f"pin pitch {fmt(south_pitch)} south, {fmt(west_pitch)} west")


if __name__ == "__main__":
    main()
