"""Summary of a layout change: cells, nets, new flip-flops and their chains, timing before and after."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402

FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")


def section(text, name):
    found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s\b" % (name, name), text, re.M | re.S)
    if not found:
        raise ValueError(f"no {name} section")
    return found.group(1)


def read_def(path):
    """Placed components (name: master, place, orientation) and nets (name: pins, wiring) of a DEF."""
    text = path.read_text()
    components = {}
    for item in section(text, "COMPONENTS").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        if FILL.match(master):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[name] = (master, tuple(place.groups()) if place else None)
    nets = {}
    for item in section(text, "NETS").split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", item, re.S)
        if not found:
            continue
        name, rest = found.groups()
        head, _, wiring = rest.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])))
        nets[name] = (pins, " ".join(wiring.split()))
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, type=Path, help="DEF of the start")
    parser.add_argument("--after", required=True, type=Path, help="DEF of the change")
    parser.add_argument("--netlist", required=True, type=Path, help="netlist of the change, for the scan chains")
    parser.add_argument("--changed", required=True, type=Path, help="register report of eco/cones.py")
    parser.add_argument("--timing", required=True, type=Path, nargs=2, help="timing before and after")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    old_cells, old_nets = read_def(args.before)
    new_cells, new_nets = read_def(args.after)
    added = sorted(set(new_cells) - set(old_cells))
    removed = sorted(set(old_cells) - set(new_cells))
    common = set(old_cells) & set(new_cells)
    resized = sorted(name for name in common if old_cells[name][0] != new_cells[name][0])
    moved = sorted(name for name in common if old_cells[name][1] != new_cells[name][1])
    nets_added = sorted(set(new_nets) - set(old_nets))
    nets_removed = sorted(set(old_nets) - set(new_nets))
    rerouted = sorted(name for name in set(old_nets) & set(new_nets) if old_nets[name][1] != new_nets[name][1])
    repinned = sorted(name for name in set(old_nets) & set(new_nets) if old_nets[name][0] != new_nets[name][0])

    def kinds(names, cells, others):
        counts = {}
        for name in names:
            if name.startswith("eco_clkbuf_"):
                kind = "leaf clock buffers"
            elif re.fullmatch(r"eco__\d+_", name):
                kind = "cells of the new cones"
            elif name.startswith("eco_"):
                kind = "buffers and gates of repair"
            elif re.search(r"\$_\w+_$", name.replace("\\", "")):
                kind = "registers"
            elif cells[name][0] == "sg13g2_antennanp":
                kind = "antenna diodes"
            else:
                kind = others
            counts[kind] = counts.get(kind, 0) + 1
        return ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))

    # New flip-flops and the chains that hold them
    register_lines = args.changed.read_text().splitlines()
    new_registers = [line.split()[1] for line in register_lines if line.startswith("new ") and "$" in line]
    text = args.netlist.read_text()
    directions = scan_shift.read_directions([scan_shift.CELL_LEF, *scan_shift.SRAM_LEFS])
    instances, drivers, ports = scan_shift.read_netlist(text, directions)
    where = {}
    lengths = {}
    for index in range(scan_shift.CHAINS):
        chain, _ = scan_shift.trace_chain(index, instances, drivers, ports)
        lengths[index] = len(chain)
        for position, name in enumerate(chain):
            where[name] = (index, position)
    missing = [name for name in new_registers if name not in where]
    if missing:
        sys.exit(f"summary: {len(missing)} new flip-flops are on no chain, such as {missing[0]}")

    lines = [f"Layout change {args.after} from {args.before}", ""]
    lines.append("Cells (fill cells left out)")
    lines.append(f"  added    {len(added):6}  {kinds(added, new_cells, 'buffers and gates of repair')}")
    lines.append(f"  removed  {len(removed):6}  {kinds(removed, old_cells, 'gates left without loads')}")
    lines.append(f"  moved    {len(moved):6}  {kinds(moved, new_cells, 'other cells')}")
    lines.append(f"  resized  {len(resized):6}  {kinds(resized, new_cells, 'other cells')}")
    lines.append("")
    lines.append("Nets")
    lines.append(f"  added    {len(nets_added):6}")
    lines.append(f"  removed  {len(nets_removed):6}")
    lines.append(f"  rerouted {len(rerouted):6}  of them {len(repinned)} with other pins")
    lines.append("")
    lines.append(f"New flip-flops: {len(new_registers)}, in the chains")
    by_chain = {}
    for name in new_registers:
        by_chain.setdefault(where[name][0], []).append(name)
    for index in sorted(by_chain):
        lines.append(f"  chain {index} ({lengths[index]} flip-flops): {len(by_chain[index])} new")
        for name in sorted(by_chain[index], key=lambda item: where[item][1]):
            lines.append(f"    {where[name][1]:5}  {name}")
    lines.append("")
    lines.append("Worst paths into the changed and new registers, extracted parasitics")
    for path in args.timing:
        lines += ["  " + line for line in path.read_text().splitlines()]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:16]))


if __name__ == "__main__":
    main()
