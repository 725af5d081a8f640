"""Fail the flow through placement on unconstrained endpoints, constraints that
match nothing, illegal macros and unconnected supplies."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--logs", required=True, type=pathlib.Path, help="the flow's log folder")
parser.add_argument("--reports", required=True, type=pathlib.Path, help="the placed design's reports")
parser.add_argument("--netlist", required=True, type=pathlib.Path, help="the placed netlist")
args = parser.parse_args()

failures = []


def report(name):
    path = args.reports / name
    if not path.is_file():
        failures.append(f"{path} is missing, so its check could not run")
        return []
    return [line.rstrip() for line in path.read_text().splitlines() if line.strip()]


# Unconstrained endpoints and other gaps in the constraints
# The SRAM inputs' observe flip-flops sit behind a clock gate that test_mode
# shuts, so in func they have no clock: their clock pins are unclocked, and
# their data pins and the scan data pins that they feed are unconstrained.
# Those pins alone are accepted, each traced in the placed netlist.
observe = re.compile(r"shadow_observe_\d+_\d+$")
observe_q = set()
if args.netlist.is_file():
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
    from scan_shift import CELL_LEF, SRAM_LEFS, origin, read_directions, read_netlist
    try:
        instances, drivers, _ = read_netlist(args.netlist.read_text(), read_directions([CELL_LEF, *SRAM_LEFS]))
    except (OSError, ValueError) as error:
        failures.append(f"cannot read {args.netlist}: {error}")
        instances, drivers = {}, {}
    observe_q = {pins["Q"] for name, (master, pins) in instances.items() if observe.match(name) and pins.get("Q")}
else:
    failures.append(f"{args.netlist} is missing, so the observe flip-flops could not be traced")


def accepted(section, pin):
    name, _, port = pin.rpartition("/")
    if section == "unclocked":
        return observe.match(name) is not None and port == "CLK"
    if section == "unconstrained":
        if observe.match(name) and port in ("D", "SCD"):
            return True
        if port == "SCD" and name in instances:
            return origin(instances[name][1].get("SCD", ""), instances, drivers) in observe_q
    return False


section = None
accepted_pins = 0
for line in report("check_setup.rpt"):
    header = re.match(r"Warning: There (?:is|are) \d+ (unclocked|unconstrained) ", line)
    if header:
        section = header.group(1)
        continue
    if line.startswith(" ") and section and accepted(section, line.strip()):
        accepted_pins += 1
        continue
    section = None if not line.startswith(" ") else section
    failures.append(f"constraints: {line}")
if accepted_pins:
    print(f"check-flow: {accepted_pins} pins of the observe flip-flops accepted as unclocked or unconstrained in func")

# Constraints that match nothing, wherever the constraints were read
unmatched = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing)")
logs = sorted(args.logs.glob("*.log")) + [args.reports / "placed.log"]
if not any(log.is_file() for log in logs):
    failures.append(f"no flow logs in {args.logs}")
for log in logs:
    if log.is_file():
        for line in log.read_text(errors="replace").splitlines():
            if unmatched.search(line):
                failures.append(f"{log.name}: {line.strip()}")

# Macros
macros = report("macros.rpt")
if not macros and (args.reports / "macros.rpt").is_file():
    failures.append("macros.rpt lists no macro")
for line in macros:
    if " illegal: " in line:
        failures.append(line)

# Supplies
for line in report("supplies.rpt"):
    failures.append(f"supply: {line}")

for failure in failures:
    print(f"check-flow: {failure}")
if failures:
    print(f"check-flow: FAIL, {len(failures)} problems")
    sys.exit(1)
print("check-flow: pass")
