#!/usr/bin/env python3
"""Net activity of a flat netlist's SAIF given to every cell pin on each net.

The power tool's SAIF reader annotates pins, so a net named inside the top
instance reaches only the top's ports; each cell gets its own instance here.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="nlic")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    saif = open(args.saif).read()
    header_end = saif.index("(NET")
    activity = dict(re.findall(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TC \d+\))\)$", saif[header_end:], re.M))
    if not activity:
        sys.exit(f"saif pins: no net in {args.saif}")

    text = open(args.netlist).read()
    start = re.search(r"^module\s+" + re.escape(args.top) + r"\b", text, re.M)
    body = text[start.end():text.index("endmodule", start.end())]
    body = body[body.index(";") + 1:]

    def saif_name(name):
        name = name.strip()
        if name.startswith("\\"):
            return re.sub(r"([\[\]])", r"\\\1", name[1:])
        return name

    out = [saif[:header_end] + "(NET"]
    out += [f"({name} {value})" for name, value in activity.items()]
    out.append(")")
    cells = 0
    pins = 0
    missing = 0
    for instance, connections in re.findall(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
        entries = []
        for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", connections):
            if not net or re.match(r"\d+'b", net):
                continue
            value = activity.get(saif_name(net))
            if value is None:
                missing += 1
                continue
            entries.append(f"({pin} {value})")
        if entries:
            out.append(f"(INSTANCE {saif_name(instance)}\n(NET\n" + "\n".join(entries) + "\n)\n)")
            cells += 1
            pins += len(entries)
    out.append(")\n)\n)")
    with open(args.out, "w") as file:
        file.write("\n".join(out) + "\n")
    print(f"saif pins: {pins} pins of {cells} cells from {len(activity)} nets, {missing} pins on nets without activity")
    if missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
