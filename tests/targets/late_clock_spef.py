"""Bad input for the targets check: a copy of a SPEF in which the clock wire into one port register is nearly open."""

import argparse
import re
import sys
from pathlib import Path

# The decision skid register that sits farthest from the mean at release 3.0
REGISTER = "g_carrier[0].u_intake.skid_symbol[0][2]$_DFFE_PP0P_"
CLOCK_PIN = "CLK"

# About 3 fF hang on the pin, so 300 kOhm delays its clock by roughly 0.8 ns
OHMS = 300000.0


def escaped(name):
    return re.sub(r"([\[\]\.\$/])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--out", type=Path, help="where the copy goes; the SPEF itself is changed without it")
    parser.add_argument("--ohms", type=float, default=OHMS)
    args = parser.parse_args()
    lines = args.spef.read_text().splitlines(keepends=True)

    name = escaped(REGISTER)
    mapped = [line.split()[0] for line in lines if line.startswith("*") and line.rstrip("\n").split(" ", 1)[-1] == name]
    pin = f"{mapped[0] if mapped else name}:{CLOCK_PIN}"

    net = None
    changed = 0
    in_resistors = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["*D_NET"]:
            net = words[1]
            in_resistors = False
        elif words[:1] == ["*RES"]:
            in_resistors = True
        elif words[:1] == ["*END"]:
            in_resistors = False
        elif in_resistors and len(words) == 4 and pin in words[1:3]:
            lines[number] = f"{words[0]} {words[1]} {words[2]} {args.ohms:g}\n"
            changed += 1
            print(f"late_clock_spef: net {net}, {words[1]} to {words[2]}, {words[3]} Ohm made {args.ohms:g} Ohm")
    if not changed:
        sys.exit(f"late_clock_spef: no resistor at {REGISTER}/{CLOCK_PIN} in {args.spef}")
    (args.out or args.spef).write_text("".join(lines))


if __name__ == "__main__":
    main()
