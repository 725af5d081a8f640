"""Every SRAM input that the test multiplexer drives is tapped on the net at its pin."""

import argparse
import re
import sys
from pathlib import Path

from scan_shift import CELL_LEF, SRAM_LEFS, read_directions, read_netlist

FUNCTIONAL = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN")
WIDTHS = {"RM_IHPSG13_1P_256x16_c2_bm_bist": 16, "RM_IHPSG13_1P_256x48_c2_bm_bist": 48}
TAP = re.compile(r"shadow_xor_\d+_\d+_\d+$")


def bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip().lstrip("\\").strip() for part in text[1:-1].split(",")]
    return [text]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    args = parser.parse_args()

    for path in [args.netlist, CELL_LEF, *SRAM_LEFS]:
        if not path.is_file():
            sys.exit(f"check_taps: FAIL, {path} is missing")
    try:
        instances, drivers, _ = read_netlist(args.netlist.read_text(), read_directions([CELL_LEF, *SRAM_LEFS]))
    except (OSError, ValueError) as error:
        sys.exit(f"check_taps: FAIL, cannot read {args.netlist}: {error}")

    # Loads of each net
    loads = {}
    for name, (master, pins) in instances.items():
        if master == "assign":
            continue
        for pin, net in pins.items():
            if (name, pin) != drivers.get(net):
                loads.setdefault(net, []).append((name, master, pin))

    # Pins and their nets
    misses = []
    pins = {}
    macros = sorted(name for name, (master, _) in instances.items() if master in WIDTHS)
    if len(macros) != 6:
        misses.append(f"{len(macros)} SRAMs in the netlist, not 6")
    for name in macros:
        master, connections = instances[name]
        for port in FUNCTIONAL:
            nets = bus(connections.get(port, ""))
            expected = 8 if port == "A_ADDR" else WIDTHS[master] if port == "A_DIN" else 1
            if len(nets) != expected or "" in nets:
                misses.append(f"{name} {port} has {len(nets)} nets, not {expected}")
                continue
            for bit, net in enumerate(reversed(nets)):
                pins[net] = f"{name}/{port}" + (f"[{bit}]" if expected > 1 else "")

    # A tap on the pin's own net, and no tap anywhere else
    for net, pin in sorted(pins.items(), key=lambda item: item[1]):
        taps = [load for load in loads.get(net, []) if TAP.match(load[0])]
        if len(taps) != 1:
            found = ", ".join(load[0] for load in loads.get(net, [])) or "nothing"
            misses.append(f"{pin}: {len(taps)} taps on its net {net} (other loads: {found})")
    tree_nets = {net for name, (master, connections) in instances.items() if TAP.match(name)
                 for pin, net in connections.items() if pin == "X"}
    for name, (master, connections) in sorted(instances.items()):
        if not TAP.match(name):
            continue
        for pin in ("A", "B"):
            net = connections.get(pin, "")
            if net not in pins and net not in tree_nets:
                driver = drivers.get(net, ("no driver", ""))[0]
                misses.append(f"{name}/{pin} is on net {net} (from {driver}), neither a pin's net nor its tree's")

    print(f"check_taps: {args.netlist}, {len(pins)} tapped pins on {len(macros)} SRAMs")
    for miss in misses[:40]:
        print(f"  {miss}")
    if len(misses) > 40:
        print(f"  and {len(misses) - 40} more")
    if misses or len(pins) != 226:
        sys.exit(f"check_taps: FAIL, {len(misses)} misses")
    print("check_taps: PASS")


if __name__ == "__main__":
    main()
