"""Fail the flow through placement on unconstrained endpoints, constraints that
match nothing, illegal macros and unconnected supplies."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--logs", required=True, type=pathlib.Path, help="the flow's log folder")
parser.add_argument("--reports", required=True, type=pathlib.Path, help="the placed design's reports")
args = parser.parse_args()

failures = []


def report(name):
    path = args.reports / name
    if not path.is_file():
        failures.append(f"{path} is missing, so its check could not run")
        return []
    return [line.rstrip() for line in path.read_text().splitlines() if line.strip()]


# Unconstrained endpoints and other gaps in the constraints
for line in report("check_setup.rpt"):
    failures.append(f"constraints: {line}")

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
