"""Deliberate damage to a copy of the routed netlist: one scan flip-flop's scan input tied low."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=Path("build/flow/orfs/results/ihp-sg13g2/nlic/base/6_final.v"))
    args = parser.parse_args()
    text = args.netlist.read_text()
    match = re.search(r"\.SCD\(([^()]+)\)", text)
    if not match:
        sys.exit("damage: no scan input in the netlist")
    text = text[:match.start()] + ".SCD(1'b0)" + text[match.end():]
    args.netlist.write_text(text)
    print(f"damage: scan input on {match.group(1).strip()} tied low")


if __name__ == "__main__":
    main()
