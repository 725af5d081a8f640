#!/usr/bin/env python3
"""Cells and standard-cell area of a synthesized netlist, by unit and by kind.

Reads the netlist of the build that keeps modules apart, and counts every
flip-flop at the area of the scan flip-flop that replaces it in the layout.
"""
import argparse
import collections
import re
import sys

SCAN_FLOP = "sg13g2_sdfrbpq_1"

# Units are the instances of the top, grouped as the specification names them
UNITS = [
    ("Regenerators (4)", r"g_carrier\[\d\]\.u_regen"),
    ("Mixer and NCO", r"u_mixer"),
    ("Combiner and basis", r"u_basis"),
    ("Kernel taps (2)", r"g_tap\[\d\]\.u_tap"),
    ("Output", r"u_output"),
    ("Intake (4)", r"g_carrier\[\d\]\.u_intake"),
    ("Composite delay", r"u_delay"),
    ("Sequencer", r"u_sequencer"),
    ("Registers", r"u_regs"),
    ("AHB-Lite slave", r"u_ahb"),
]

MULTIPLIER_MODULES = r"nlic_multiply_add|nlic_multiplier"
ROM_MODULES = r"nlic_rrc_rom|nlic_sine_rom|nlic_constellation_rom"

# Register kinds, by the register's own name inside its module
REGISTER_KINDS = [
    ("carry-save registers", r"^(partial_sum|partial_carry|low_partial|high_partial|partial_(re|im)_(low|high))$"),
    ("multiplier product and result registers", r"^(result|product|product_(re|im)|product_(low|high)_\w+|term_(re|im)|step_(re|im)|"
                                                r"round_(re|im)|sum_(i|q)|timing_index)$"),
    ("operand registers", r"^(operand_\w+|re_low|re_high|ii_low|ii_high|ri_low|ri_high|amplitude_(b|amp)|rotation_\w+|"
                          r"detect_(s|second|d)|tap_(h|magnitude|negative|symbol|held)|point_(i|q)|"
                          r"timing_(negative|symbol|held)|sine|cosine|phase|scaled|integral_step|proportional_step|partial_phase|"
                          r"basis_(re|im)|factor_(re|im)|conjugate|shape_(index|symbol))$"),
    ("coefficient registers", r"^(word_re|word_im)$"),
    ("history and window registers", r"^(history_re|history_im|position|symbol|result_re|result_im|s_i|s_q|eps|theta|integral|"
                                     r"prefetch_\w+|unwrap_\w+|predicted|held)$"),
]


def read_areas(liberty_files):
    areas = {}
    for path in liberty_files:
        cell = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def read_netlist(path):
    """Modules with their leaf cells and their submodule instances."""
    modules = {}
    current = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            found = re.match(r"module\s+([\w$\\.]+)", stripped)
            if found:
                current = found.group(1)
                modules[current] = []
                statement = ""
                continue
            if stripped.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            found = re.match(r"([\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\(", stripped)
            if found and found.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
                name = found.group(2).lstrip("\\")
                modules[current].append((found.group(1), name))
    return modules


def register_stem(name):
    name = re.sub(r"\$_\w+$", "", name)
    name = name.split(".")[-1]
    return re.sub(r"\[\d+\]", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--top", default="nlic")
    parser.add_argument("--stems", action="store_true", help="list registers by name in each unit")
    args = parser.parse_args()

    areas = read_areas(args.lib)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"size table: no module {args.top} in {args.netlist}")

    def cell_area(cell):
        if cell not in areas:
            sys.exit(f"size table: no area for cell {cell}")
        if "dfrbp" in cell:
            return areas[SCAN_FLOP]
        return areas[cell]

    # Flatten each instance of the top into (unit, module path, cell, name)
    rows = []

    def walk(module, unit, owner_modules):
        for cell, name in modules[module]:
            if cell in modules:
                walk(cell, unit, owner_modules + [cell])
            else:
                rows.append((unit, owner_modules, cell, name))

    for cell, name in modules[args.top]:
        if cell in modules:
            unit = next((label for label, pattern in UNITS if re.fullmatch(pattern, name)), "Wrappers and synchronizers")
            walk(cell, unit, [cell])
        else:
            rows.append(("Top-level glue", [args.top], cell, name))

    table = collections.defaultdict(lambda: collections.Counter())
    kinds = collections.defaultdict(lambda: collections.Counter())
    stems = collections.defaultdict(collections.Counter)
    for unit, owners, cell, name in rows:
        if cell.startswith("RM_IHPSG13"):
            continue
        area = cell_area(cell)
        if "dfrbp" in cell:
            stem = register_stem(name)
            kind = next((label for label, pattern in REGISTER_KINDS if re.fullmatch(pattern, stem)), "control and other registers")
            stems[unit][stem] += 1
        elif any(re.match(MULTIPLIER_MODULES, m) for m in owners):
            kind = "multiplier arrays and reduction"
        elif any(re.match(ROM_MODULES, m) for m in owners):
            kind = "ROMs"
        elif cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_tie"):
            kind = "clock gates and ties"
        else:
            kind = "other logic"
        table[unit]["cells"] += 1
        table[unit]["area"] += area
        table[unit]["registers"] += "dfrbp" in cell
        kinds[kind]["cells"] += 1
        kinds[kind]["area"] += area
        kinds[(unit, kind)]["cells"] += 1
        kinds[(unit, kind)]["area"] += area

    total_cells = sum(row["cells"] for row in table.values())
    total_area = sum(row["area"] for row in table.values())
    print(f"# {args.netlist}: {total_cells} cells, {total_area:.0f} um2 with flip-flops at {SCAN_FLOP} area")
    print(f"{'Unit':34} {'cells':>7} {'regs':>6} {'area um2':>10} {'share':>6}")
    for label in [u for u, _ in UNITS] + ["Wrappers and synchronizers", "Top-level glue"]:
        row = table.get(label)
        if row:
            print(f"{label:34} {row['cells']:7d} {row['registers']:6d} {row['area']:10.0f} {100 * row['area'] / total_area:5.1f}%")
    print()
    print(f"{'Kind':40} {'cells':>7} {'area um2':>10} {'share':>6}")
    for kind in sorted((k for k in kinds if isinstance(k, str)), key=lambda k: -kinds[k]["area"]):
        print(f"{kind:40} {kinds[kind]['cells']:7d} {kinds[kind]['area']:10.0f} {100 * kinds[kind]['area'] / total_area:5.1f}%")
    print()
    print("Unit by kind (cells / um2)")
    for label in [u for u, _ in UNITS] + ["Wrappers and synchronizers", "Top-level glue"]:
        parts = [(k[1], kinds[k]) for k in kinds if isinstance(k, tuple) and k[0] == label]
        if parts:
            text = ", ".join(f"{kind} {c['cells']}/{c['area']:.0f}" for kind, c in sorted(parts, key=lambda p: -p[1]["area"]))
            print(f"  {label}: {text}")
    if args.stems:
        print()
        for label in stems:
            print(label + ": " + ", ".join(f"{stem} {count}" for stem, count in stems[label].most_common()))


if __name__ == "__main__":
    main()
