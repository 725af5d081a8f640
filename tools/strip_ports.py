"""Copy a flat Verilog netlist with some output ports turned into wires."""
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port not in names)
text = text[: header.start(1)] + kept + text[header.end(1) :]
for name in names:
    text, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(name) + r"\s*;", r"wire\1 " + name + ";", text)
    if count != 1:
        sys.exit(f"no output {name} in the netlist")
sys.stdout.write(text)
