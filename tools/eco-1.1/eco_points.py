"""Points that the equivalence check of the cut netlists found different, one a line."""
import json
import sys

report = json.load(open(sys.argv[1]))
verdict = report.get("verdict")
comparison = report.get("comparison") or {}
diagnosis = report.get("diagnosis") or {}
if verdict not in ("EQUIVALENT", "NOT-EQUIVALENT"):
    sys.exit(f"eco_points: the check ended {verdict}: {report.get('why', '')}")
if comparison.get("differences_truncated"):
    sys.exit("eco_points: the report lists only some of the differences")
if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
    sys.exit("eco_points: not every point was compared")
differ = sorted({item["golden"] for item in comparison.get("differences", [])})
if len(differ) != comparison.get("differences_found", 0):
    sys.exit(f"eco_points: {comparison.get('differences_found')} differences found, {len(differ)} listed")
for point in differ:
    print("differ", point)
if diagnosis.get("undecided"):
    sys.exit(f"eco_points: {diagnosis['undecided']} points undecided")
