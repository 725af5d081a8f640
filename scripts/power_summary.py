#!/usr/bin/env python3
"""Power of a stage by group, kind and unit, from the power script's reports."""

import argparse
import collections
import csv
import re
import sys


def unit_of(instance):
    # Flat names keep the RTL hierarchy: g_tap[1].u_tap.x, u_mixer.x, _012345_
    parts = instance.replace("\\", "").split(".")
    if len(parts) == 1:
        return "top"
    if parts[0].startswith("g_") and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def kind_of(instance, cell, net_type):
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if "lgcp" in cell:
        return "clock gates"
    if re.match(r"sg13g2_s?dfr", cell):
        return "flip-flops"
    # The sign-off's table has no net types: there the tree builder's names tell
    clock = net_type == "CLOCK" if net_type else instance.startswith("clkbuf")
    if clock and re.match(r"sg13g2_(buf|inv)", cell):
        return "clock buffers"
    if cell.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if cell.startswith("sg13g2_tie"):
        return "tie cells"
    return "combinational"


def read_groups(path):
    groups = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                groups[fields[0]] = [float(value) for value in fields[1:5]]
    missing = {"Sequential", "Combinational", "Clock", "Macro", "Total"} - set(groups)
    if missing:
        sys.exit(f"power_summary: {path} has no row for {', '.join(sorted(missing))}")
    return groups


def read_instances(path, columns):
    rows = []
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if re.match(r"sg13g2_(fill|decap)", row["cell"]):
                continue
            rows.append((row["instance"], row["cell"], row.get("net_type"),
                         [float(row[column]) for column in columns]))
    if not rows:
        sys.exit(f"power_summary: {path} lists no instance")
    return rows


def summarize(rows, key):
    sums = collections.defaultdict(lambda: [0, 0.0])
    for instance, cell, net_type, power in rows:
        name = key(instance, cell, net_type)
        sums[name][0] += 1
        sums[name][1] += power[3]
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report_power's group table")
    parser.add_argument("--instances", required=True, help="the power script's instance table")
    parser.add_argument("--annotation", help="the power script's activity annotation report")
    parser.add_argument("--reference", help="a sign-off instance table to compare with, by kind and unit")
    args = parser.parse_args()

    columns = ["internal_w", "switching_w", "leakage_w", "total_w"]
    groups = read_groups(args.report)
    rows = read_instances(args.instances, columns)

    if args.annotation:
        counts = {}
        with open(args.annotation) as report:
            for line in report:
                fields = line.split()
                if len(fields) == 2 and fields[1].isdigit():
                    counts[fields[0]] = int(fields[1])
        annotated = counts.get("saif", 0)
        unannotated = counts.get("unannotated", 0)
        if annotated + unannotated == 0:
            sys.exit(f"power_summary: {args.annotation} counts no pin")
        share = 100.0 * annotated / (annotated + unannotated)
        print(f"Activity from the simulation on {annotated} pins, {unannotated} without ({share:.2f}%)")
        # Unannotated pins take propagated activity, so a low share leaves the
        # figure an estimate of the tool's rather than of the workload's
        if share < 95.0:
            sys.exit(f"power_summary: only {share:.2f}% of the pins have simulated activity")
        print()

    print("Power by group (mW)")
    print(f"{'group':<15}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}")
    for group in ("Clock", "Sequential", "Combinational", "Macro", "Total"):
        internal, switching, leakage, total = (1e3 * value for value in groups[group])
        print(f"{group.lower():<15}{internal:>10.3f}{switching:>11.3f}{leakage:>10.4f}{total:>10.3f}")

    listed = sum(power[3] for _, _, _, power in rows)
    total = groups["Total"][3]
    if abs(listed - total) > 0.01 * total:
        sys.exit(f"power_summary: instances sum to {1e3 * listed:.3f} mW against a total of {1e3 * total:.3f} mW")

    reference = None
    if args.reference:
        reference = read_instances(args.reference, columns)
        reference_kinds = summarize(reference, lambda i, c, t: kind_of(i, c, t))
        reference_units = summarize(reference, lambda i, c, t: unit_of(i))

    def table(title, sums, reference_sums):
        print(f"\n{title}")
        header = f"{'':<28}{'cells':>7}{'mW':>9}"
        if reference_sums is not None:
            header += f"{'reference cells':>17}{'reference mW':>14}"
        print(header)
        names = set(sums) | set(reference_sums or {})
        for name in sorted(names, key=lambda item: -sums.get(item, [0, 0.0])[1]):
            count, power = sums.get(name, [0, 0.0])
            line = f"{name:<28}{count:>7}{1e3 * power:>9.3f}"
            if reference_sums is not None:
                other = reference_sums.get(name, [0, 0.0])
                line += f"{other[0]:>17}{1e3 * other[1]:>14.3f}"
            print(line)

    table("By kind", summarize(rows, lambda i, c, t: kind_of(i, c, t)),
          reference_kinds if reference else None)
    table("By unit", summarize(rows, lambda i, c, t: unit_of(i)),
          reference_units if reference else None)

    print("\nTop instances")
    for instance, cell, _, power in sorted(rows, key=lambda row: -row[3][3])[:20]:
        print(f"{1e3 * power[3]:>9.4f} mW  {cell:<36}{instance}")


if __name__ == "__main__":
    main()
