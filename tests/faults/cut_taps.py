"""Deliberate damage to a copy of the routed netlist: every shadow tap on a macro pin net tied low."""

import argparse
import sys
from pathlib import Path

import shadow_netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=Path("build/flow/orfs/results/ihp-sg13g2/nlic/base/6_final.v"))
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    text = args.netlist.read_text()
    found = shadow_netlist.cells(text)
    pin_nets = {net for _, _, net in shadow_netlist.macro_pins(found)}

    edits = []
    count = 0
    for cell in found:
        if not shadow_netlist.TAP.match(cell.name):
            continue
        body = text[cell.start:cell.end]
        cut = [pin for pin in ("A", "B") if cell.nets.get(pin) in pin_nets]
        for pin in cut:
            body = shadow_netlist.reconnect(body, cell, pin, "1'b0")
        if cut:
            edits.append((cell.start, cell.end, body))
            count += len(cut)
    if not count:
        sys.exit("damage: no shadow tap sits on a macro pin net")
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    args.out.write_text(text)
    print(f"damage: {count} tap inputs on macro pin nets tied low, in {len(edits)} XOR cells, written to {args.out}")


if __name__ == "__main__":
    main()
