"""Setup slack by unit and stage, from endpoint dumps of scripts/study_endpoints.tcl."""

import argparse
import re
import sys
from pathlib import Path

# Classes, first match wins
# Each rule gives the class, and a test on the endpoint pin, its master, the
# startpoint, its master and the check. Register names are the RTL's, as the
# flat netlist keeps them (g_tap[1].u_tap.step_re[4]$_DFF_PP0_/D).
TAP = r"g_tap\[\d\]\.u_tap\."
REGEN = r"g_carrier\[\d\]\.u_regen\."
SCAN_PORTS = re.compile(r"(scan_en|test_mode|scan_in\[\d\]|scan_out\[\d\])$")
DECISION_PORTS = re.compile(r"dec\d_(valid|ready|symbol\[\d+\]|phase\[\d+\])$")
STREAM_PORTS = re.compile(r"(comp_(valid|ready|mark|i\[\d+\]|q\[\d+\])|clean_(valid|ready|i\[\d+\]|q\[\d+\]))$")
AHB_PORTS = re.compile(r"(hresetn|ahb_\w+(\[\d+\])?)$")

REGISTERS = [
    ("slot decode", r"(" + TAP + r"|" + REGEN + r"|g_carrier\[\d\]\.u_intake\.|u_mixer\.|u_output\.|u_delay\.)"
     r"(slot_(copy|is_\w+)|first_half|final_second)\W"),
    ("tap operand", TAP + r"(operand_(re|im|sum|update)|basis_(re|im)|factor_(re|im)|conjugate)\W"),
    ("tap product", TAP + r"product_(high_common|high_re|high_im|low_re|low_im|order|update)\W"),
    ("tap kernel term", TAP + r"term_(re|im)\W"),
    ("tap update step", TAP + r"(step_(re|im|order|update)|round_(re|im))\W"),
    ("tap coefficient add", TAP + r"(g_order\[\d\]\.word_(re|im)|saturation)\W"),
    ("tap coefficient access", TAP + r"coef_done\W"),
    ("output accumulation", r"u_output\.(error|clean)_(re|im)\W"),
    ("output error", r"u_output\.e_(i|q)\W"),
    ("output buffer", r"u_output\.(copy_(i|q)|clean_(i|q|valid)|tail|tail_valid)\W"),
    ("regenerator shaping", REGEN + r"(tap_h|point_(i|q)|sum_(i|q)|pending_(i|q)|b_(i|q))\W"),
    ("regenerator window and timing", REGEN + r"(position|position_hold|symbol|predicted|prefetch_\w+|unwrap_\w+|"
     r"timing_\w+|tap_(magnitude|negative|symbol|held)|taps_(before|now)|shape_(index|symbol|on)|"
     r"held_count|in_place|need_(after|here)|enabled|dropped)\W"),
    ("mixer", r"u_mixer\."),
    ("basis", r"u_basis\."),
    ("intake", r"g_carrier\[\d\]\.u_intake\.(?!u_history\.)"),
    ("delay line", r"u_delay\.(?!g_bank\[\d\]\.u_sram\.)"),
    ("memory test", r"(u_mbist\.|u_delay\.g_bank\[\d\]\.u_sram\.(test_side|u_collar\.)|"
     r"g_carrier\[\d\]\.u_intake\.u_history\.(test_side|u_collar\.))"),
    ("sequencer", r"u_sequencer\."),
    ("register file", r"u_regs\."),
    ("AHB slave", r"u_ahb\."),
    ("reset synchronizer", r"u_reset_sync\."),
    ("spare flip-flops", r"spare_\d+_\d+_flop/"),
]
REGISTERS = [(name, re.compile(pattern)) for name, pattern in REGISTERS]

CLASSES = [
    "tap operand", "tap product", "tap kernel term", "output accumulation", "output error", "tap update step",
    "tap coefficient add", "tap coefficient access", "regenerator shaping", "regenerator window and timing", "mixer",
    "basis", "output buffer", "intake", "delay line", "sequencer", "slot decode", "register file", "AHB slave", "memory test",
    "reset synchronizer", "spare flip-flops", "clock gate enables", "clock gate scan enables", "ports: decisions", "ports: composite, clean, ready",
    "ports: AHB", "scan and test ports", "scan chain", "SRAM read capture", "SRAM inputs", "SRAM input observation",
    "crossings", "rst_n bound", "reset recovery",
]

CHECKS = {"setup", "recovery", "max_delay", "output", "gating"}


class DumpError(Exception):
    pass


def is_port(master):
    return master == "port"


def classify(end, end_master, start, start_master, check):
    """The class of one endpoint, or None."""
    if check == "recovery":
        return "reset recovery"
    if check == "max_delay":
        return "rst_n bound" if start == "rst_n" else "crossings"
    gate = re.match(r"sg13g2_s?lgcp_\d$", end_master)
    if gate and end.endswith("/SCE"):
        return "clock gate scan enables"
    if (is_port(start_master) and SCAN_PORTS.match(start)) or (is_port(end_master) and SCAN_PORTS.match(end)):
        return "scan and test ports"
    if end.endswith("/SCD"):
        return "scan chain"
    if gate and end.endswith("/GATE"):
        return "clock gate enables"
    if start_master.startswith("RM_IHPSG13_"):
        return "SRAM read capture"
    if end_master.startswith("RM_IHPSG13_"):
        return "SRAM inputs"
    if end.startswith("shadow_observe_"):
        return "SRAM input observation"
    for name, master in ((start, start_master), (end, end_master)):
        if not is_port(master):
            continue
        if DECISION_PORTS.match(name):
            return "ports: decisions"
        if STREAM_PORTS.match(name):
            return "ports: composite, clean, ready"
        if AHB_PORTS.match(name):
            return "ports: AHB"
        return None
    for name, pattern in REGISTERS:
        if pattern.match(end):
            return name
    return None


def read_dump(path):
    """Endpoint rows of one dump; any line that does not parse is an error."""
    rows = []
    declared = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# endpoint "):
            continue
        match = re.fullmatch(r"# end of (\d+) endpoints", line)
        if match:
            declared = int(match.group(1))
            continue
        fields = line.split("\t")
        if len(fields) != 10:
            raise DumpError(f"{path}:{number}: {len(fields)} fields, 10 expected: {line!r}")
        end, end_master, start, start_master, check, slack, arrival, required, launch, capture = fields
        if check not in CHECKS:
            raise DumpError(f"{path}:{number}: unknown check {check!r}")
        try:
            slack = float(slack)
            float(arrival)
            float(required)
        except ValueError:
            raise DumpError(f"{path}:{number}: a time does not parse: {line!r}") from None
        kind = classify(end, end_master, start, start_master, check)
        if kind is None:
            raise DumpError(f"{path}:{number}: endpoint {end} ({end_master}) from {start} ({start_master}), "
                            f"{check}, fits no class")
        rows.append({"end": end, "start": start, "check": check, "slack": slack, "class": kind,
                     "launch": launch, "capture": capture})
    if declared is None:
        raise DumpError(f"{path}: no closing line, so the dump may be cut short")
    if declared != len(rows):
        raise DumpError(f"{path}: {len(rows)} endpoints read, {declared} written")
    return rows


def summary(rows):
    table = {}
    for row in rows:
        entry = table.setdefault(row["class"], {"count": 0, "failing": 0, "worst": None})
        entry["count"] += 1
        entry["failing"] += row["slack"] < 0
        if entry["worst"] is None or row["slack"] < entry["worst"]["slack"]:
            entry["worst"] = row
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dump", action="append", required=True, metavar="LABEL=FILE",
                        help="an endpoint dump and its column label; give several for columns side by side")
    parser.add_argument("--out", type=Path, required=True, help="the table, as reStructuredText")
    parser.add_argument("--worst", type=Path, help="folder for each dump's worst endpoint of every class")
    args = parser.parse_args()

    columns = []
    try:
        for item in args.dump:
            label, separator, path = item.partition("=")
            if not separator:
                raise DumpError(f"--dump {item}: LABEL=FILE expected")
            columns.append((label, summary(read_dump(Path(path)))))
    except (DumpError, OSError) as error:
        sys.exit(f"study classes: FAIL, {error}")

    # Rows in the order of the class list, every class that any dump has
    present = [name for name in CLASSES if any(name in table for _, table in columns)]
    header = ["Class"] + [f"{label} worst, failing" for label, _ in columns]
    lines = []
    for name in present:
        cells = [name]
        for _, table in columns:
            entry = table.get(name)
            cells.append("none" if entry is None else f"{entry['worst']['slack']:+.3f}, {entry['failing']} of {entry['count']}")
        lines.append(cells)
    totals = ["every endpoint"]
    for _, table in columns:
        worst = min(entry["worst"]["slack"] for entry in table.values())
        failing = sum(entry["failing"] for entry in table.values())
        count = sum(entry["count"] for entry in table.values())
        totals.append(f"{worst:+.3f}, {failing} of {count}")
    lines.append(totals)

    widths = [max(len(row[index]) for row in [header] + lines) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in lines]
    text.append(rule)
    args.out.write_text("\n".join(text) + "\n")
    print("\n".join(text))

    if args.worst:
        args.worst.mkdir(parents=True, exist_ok=True)
        for label, table in columns:
            with open(args.worst / f"{label}.txt", "w") as out:
                for name in present:
                    if name in table:
                        worst = table[name]["worst"]
                        out.write(f"{worst['end']}\t{worst['start']}\t{worst['slack']:+.3f}\t{name}\n")


if __name__ == "__main__":
    main()
