"""Writes a wrapper of one unit whose slot input comes from its own slot counter.

The counter runs freely from 0 after reset, as the sequencer's does, so that a
unit that registers its own slot compares can be compared with one that
decodes the slot directly. The wrapper has the unit's ports, less slot, and
its parameters with their defaults.
"""

import argparse
import re
import sys
from pathlib import Path


def header(text, module):
    """The parameter text and the port declarations of a module's ANSI header."""
    match = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)^\);", text, re.S | re.M)
    if not match:
        raise SystemExit(f"counted unit: FAIL, no module {module} with an ANSI header")
    body = match.group(1)
    parameters = ""
    ports_text = body
    if body.lstrip().startswith("#("):
        depth = 0
        start = body.index("#(")
        for index in range(start + 1, len(body)):
            if body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
                if depth == 0:
                    parameters = body[start + 2:index]
                    ports_text = body[index + 1:]
                    break
    ports_text = ports_text.strip()
    if not ports_text.startswith("("):
        raise SystemExit(f"counted unit: FAIL, the port list of {module} does not parse")
    ports = []
    for line in ports_text[1:].splitlines():
        line = re.sub(r"//.*", "", line).strip().rstrip(",")
        if not line:
            continue
        if not re.match(r"(input|output)\s", line):
            raise SystemExit(f"counted unit: FAIL, a port line of {module} does not parse: {line}")
        ports.append(line)
    return parameters, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", required=True, help="the unit's source file")
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    parameters, ports = header(Path(arguments.rtl).read_text(), arguments.module)
    names = [re.search(r"(\w+)$", port).group(1) for port in ports]
    if "slot" not in names or "clk" not in names or "rst_n" not in names:
        raise SystemExit(f"counted unit: FAIL, {arguments.module} has no slot, clk or rst_n port")
    kept = [port for port, name in zip(ports, names) if name != "slot"]
    parameter_names = re.findall(r"parameter\s+(?:\w+\s+)?(\w+)\s*=", parameters)
    lines = [f"// Wrapper of {arguments.module} with its own slot counter, written by scripts/counted_unit.py"]
    if parameter_names:
        lines.append(f"module {arguments.module}_counted #({parameters.rstrip()}")
        lines.append(") (")
    else:
        lines.append(f"module {arguments.module}_counted (")
    lines.append(",\n".join(f"  {port}" for port in kept))
    lines.append(");")
    lines.append("")
    lines.append("  logic [2:0] slot;")
    lines.append("")
    lines.append("  always_ff @(posedge clk or negedge rst_n) begin")
    lines.append("    if (!rst_n) begin")
    lines.append("      slot <= 3'd0;")
    lines.append("    end else begin")
    lines.append("      slot <= slot + 3'd1;")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    overrides = ", ".join(f".{name}({name})" for name in parameter_names)
    connections = ",\n".join(f"    .{name} ({name})" for name in names)
    lines.append(f"  {arguments.module} {'#(' + overrides + ') ' if overrides else ''}u_unit (")
    lines.append(connections)
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    Path(arguments.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
