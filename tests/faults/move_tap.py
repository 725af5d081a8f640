"""Deliberate damage to a copy of the routed netlist: one shadow tap moved one cell back from its macro pin.

The first tapped pin, in macro and pin order, whose net is driven by a buffer
or an inverter and carries exactly one tap has that tap moved to the input net
of the driving cell."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import shadow_netlist

STAGE = re.compile(r"sg13g2_(buf|inv)_\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=Path("build/flow/orfs/results/ihp-sg13g2/nlic/base/6_final.v"))
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    text = args.netlist.read_text()
    found = shadow_netlist.cells(text)

    drivers = {}
    taps = defaultdict(list)
    for cell in found:
        output = cell.nets.get("X") or cell.nets.get("Y")
        if STAGE.match(cell.master) and output:
            drivers[output] = cell
        if shadow_netlist.TAP.match(cell.name):
            for pin in ("A", "B"):
                taps[cell.nets.get(pin)].append((cell, pin))

    for macro, pin, net in shadow_netlist.macro_pins(found):
        driver = drivers.get(net)
        if driver is None or len(taps[net]) != 1:
            continue
        tap, tap_pin = taps[net][0]
        body = shadow_netlist.reconnect(text[tap.start:tap.end], tap, tap_pin, driver.tokens["A"])
        text = text[:tap.start] + body + text[tap.end:]
        args.out.write_text(text)
        print(f"damage: the tap of {macro} {pin} ({tap.name} pin {tap_pin}) moved from net {net} to net "
              f"{driver.nets['A']}, the input of {driver.name} ({driver.master}), written to {args.out}")
        return
    sys.exit("damage: no tapped pin is driven by a buffer or inverter with one tap on its net")


if __name__ == "__main__":
    main()
