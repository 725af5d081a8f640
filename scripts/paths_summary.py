"""Short account of the worst paths and of the hold repair, from the sessions of scripts/paths.tcl."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# A stage is listed when it takes this share of the data path at least
SHARE = 0.05
MOST_STAGES = 4

# A net whose driver and load lie this far apart is checked against the SRAM outlines
LONG_WIRE_UM = 100.0

CLOCK_GROUPS = ("clk", "hclk")
SESSIONS = ("func_slow", "func_fast", "shift_slow", "shift_fast", "capture_slow", "capture_fast")
STAGES = (
    ("3_place", "placement"),
    ("4_cts", "clock tree"),
    ("5_1_grt", "global route"),
    ("5_route", "detailed route"),
    ("6_final", "final"),
)
PORT_GROUPS = (
    ("composite", "comp_*", ("in", "out")),
    ("decisions", "dec*", ("in", "out")),
    ("clean", "clean_*", ("in", "out")),
    ("ahb", "ahb_*", ("in", "out")),
    ("hresetn", "hresetn", ("in",)),
)
CROSSINGS = ("request", "acknowledge", "core_ready", "address", "write", "write_data", "read_data")

NUMBER = r"(-?\d+\.\d+)"
CLOCK_EDGE = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+clock (\S+) \((rise|fall) edge\)$")
NETWORK = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+clock network delay \((propagated|ideal)\)$")
INPUT_DELAY = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+[\^v]\s+input external delay$")
OUTPUT_DELAY = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+output external delay$")
MAX_DELAY = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+max_delay$")
SLACK = re.compile(rf"^\s*{NUMBER}\s+slack \((MET|VIOLATED)\)$")
HOLD_LOG = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers")


class ReportError(Exception):
    pass


def fail(message):
    print(f"paths: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not any(line.strip() for line in lines):
        raise ReportError(f"{path} is empty")
    return lines


# Records of one search
def read_records(path):
    paths = []
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "path" and len(fields) == 9:
                paths.append({
                    "start": fields[1], "end": fields[2], "group": fields[3], "role": fields[4],
                    "slack": float(fields[5]), "arrival": float(fields[6]), "required": float(fields[7]),
                    "path_delay": fields[8] == "1", "points": [],
                })
            elif fields[0] == "point" and len(fields) == 9 and paths:
                paths[-1]["points"].append({
                    "pin": fields[1], "instance": fields[2], "cell": fields[3], "direction": fields[4],
                    "arrival": float(fields[5]), "x": float(fields[6]), "y": float(fields[7]),
                    "fanout": int(fields[8]),
                })
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
    if not paths:
        raise ReportError(f"{path} holds no path")
    for record in paths:
        if not record["points"]:
            raise ReportError(f"{path}: path to {record['end']} has no points")
    return paths


# Clock and budget lines of the full report, one block a path
def read_report(path):
    blocks = []
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("Startpoint: "):
            blocks.append({"start": line.split()[1], "edges": [], "networks": [], "input_delay": None,
                           "output_delay": None, "max_delay": None, "slack": None})
            continue
        if not blocks:
            continue
        block = blocks[-1]
        if line.startswith("Endpoint: "):
            block["end"] = line.split()[1]
        elif match := CLOCK_EDGE.match(line):
            block["edges"].append(float(match[2]))
        elif match := NETWORK.match(line):
            block["networks"].append(float(match[1]))
        elif match := INPUT_DELAY.match(line):
            block["input_delay"] = float(match[1])
        elif match := OUTPUT_DELAY.match(line):
            block["output_delay"] = 0.0 - float(match[1])
        elif match := MAX_DELAY.match(line):
            block["max_delay"] = float(match[1])
        elif match := SLACK.match(line):
            block["slack"] = float(match[1])
        elif re.search(r"(clock network delay|external delay|max_delay|slack \()", line):
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
    for block in blocks:
        if block["slack"] is None or "end" not in block:
            raise ReportError(f"{path}: the path from {block['start']} has no endpoint or slack")
        if block["networks"] and len(block["edges"]) != len(block["networks"]):
            raise ReportError(f"{path}: the path from {block['start']} has clock latencies without their edges")
    return blocks


def pin_of(instance_or_port, pin):
    return pin == instance_or_port or pin.startswith(instance_or_port + "/")


def load(folder, name):
    records = read_records(folder / f"{name}.paths")
    blocks = read_report(folder / f"{name}.rpt")
    if len(records) != len(blocks):
        raise ReportError(f"{folder / name}: {len(records)} paths found but {len(blocks)} reported")
    for record, block in zip(records, blocks):
        if not (pin_of(block["start"], record["start"]) and pin_of(block["end"], record["end"])):
            raise ReportError(f"{folder / name}: report and search disagree on {record['start']} to {record['end']}")
        if abs(block["slack"] - record["slack"]) > 0.0015:
            raise ReportError(f"{folder / name}: slack {block['slack']} reported, {record['slack']} found")
        record.update({key: value for key, value in block.items() if key not in ("start", "end")})
        record["file"] = f"{folder.name}/{name}.rpt"
    return records


def read_srams(path):
    srams = []
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        try:
            name, master = fields[0].replace("\\", ""), fields[1]
            box = tuple(float(value) for value in fields[2:6])
        except (IndexError, ValueError):
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        srams.append((name, master, box))
    return srams


def sram_between(first, second, srams):
    left, right = sorted((first["x"], second["x"]))
    bottom, top = sorted((first["y"], second["y"]))
    return [name for name, _, (x0, y0, x1, y1) in srams if x0 < right and x1 > left and y0 < top and y1 > bottom]


# Stages of a path: the launch, then each cell and net
def stages(record, srams):
    points = record["points"]
    launch = record["edges"][0] + record["networks"][0] if record["networks"] else 0.0
    first = points[0]
    if first["cell"] == "port":
        launch += record["input_delay"] or 0.0
        found = [{"kind": "port", "delay": first["arrival"] - launch, "text": f"input {first['pin']}"}]
    else:
        found = [{"kind": "cell", "delay": first["arrival"] - launch,
                  "text": f"{first['cell']} {first['instance']} clock to {first['pin'].rsplit('/', 1)[1]}, "
                          f"fanout {first['fanout']}, at ({first['x']:.0f}, {first['y']:.0f})"}]
    for before, point in zip(points, points[1:]):
        delay = point["arrival"] - before["arrival"]
        if point["instance"] == before["instance"] and point["instance"] != "-":
            arc = f"{before['pin'].rsplit('/', 1)[1]} to {point['pin'].rsplit('/', 1)[1]}"
            found.append({"kind": "cell", "delay": delay,
                          "text": f"{point['cell']} {point['instance']} {arc}, fanout {point['fanout']}, "
                                  f"at ({point['x']:.0f}, {point['y']:.0f})"})
        else:
            span = abs(point["x"] - before["x"]) + abs(point["y"] - before["y"])
            text = (f"wire {before['pin']} to {point['pin']}, {span:.0f} um "
                    f"from ({before['x']:.0f}, {before['y']:.0f}) to ({point['x']:.0f}, {point['y']:.0f}), "
                    f"fanout {before['fanout']}")
            if span >= LONG_WIRE_UM:
                crossed = sram_between(before, point, srams)
                if crossed:
                    text += f", SRAM between the pins: {', '.join(crossed)}"
            found.append({"kind": "net", "delay": delay, "span": span, "text": text})
    if any(stage["delay"] < -0.002 for stage in found):
        raise ReportError(f"{record['file']}: the stages to {record['end']} do not add up")
    return launch, found


def data_time(record, srams):
    launch, _ = stages(record, srams)
    return record["arrival"] - launch


def describe(record, srams, title):
    launch, found = stages(record, srams)
    data = record["arrival"] - launch
    cells = [stage for stage in found if stage["kind"] == "cell"]
    nets = [stage for stage in found if stage["kind"] == "net"]
    lines = [f"{title}: slack {record['slack']:+.3f} ns ({record['group']}, {record['role']})",
             f"    from {record['start']}",
             f"    to   {record['end']}"]
    clocks = ""
    if len(record["networks"]) == 2:
        clocks = f", clock at launch {record['networks'][0]:.3f} and capture {record['networks'][1]:.3f} ns"
    elif len(record["networks"]) == 1:
        clocks = f", clock {record['networks'][0]:.3f} ns"
    lines.append(f"    data {data:.3f} ns: {len(cells)} cells {sum(stage['delay'] for stage in cells):.3f}, "
                 f"wires {sum(stage['delay'] for stage in nets):.3f} ns over "
                 f"{sum(stage['span'] for stage in nets):.0f} um{clocks}")
    if record["input_delay"] is not None:
        lines.append(f"    input delay {record['input_delay']:.3f} ns")
    if record["output_delay"] is not None:
        lines.append(f"    output delay {record['output_delay']:.3f} ns")
    if record["max_delay"] is not None:
        lines.append(f"    max delay {record['max_delay']:.3f} ns")
    chosen = sorted(range(len(found)), key=lambda index: -found[index]["delay"])
    chosen = [index for index in chosen if found[index]["delay"] >= SHARE * data][:MOST_STAGES] or chosen[:1]
    for index in sorted(chosen):
        stage = found[index]
        share = stage["delay"] / data if data > 0 else 0.0
        lines.append(f"    {stage['delay']:6.3f} {share:4.0%}  {stage['text']}")
    lines.append(f"    full path: {record['file']}")
    return lines


# Worst setup slack of each unit, from the endpoints within reach of the worst
def units(path):
    found = defaultdict(list)
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        try:
            endpoint, group, slack = fields[0], fields[1], float(fields[2])
        except (IndexError, ValueError):
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        if group not in CLOCK_GROUPS:
            continue
        instance = endpoint.rsplit("/", 1)[0]
        parts = instance.split(".")
        name = bus(".".join(parts[:2])) if len(parts) > 2 else bus(parts[0]) if len(parts) == 2 else "top"
        found[name].append(slack)
    lines = ["Setup slack by unit, clock groups, slow corner (endpoints within 2 ns of zero):",
             f"    {'unit':28s} {'worst':>7s} {'under 1 ns':>10s} {'under 2 ns':>10s}"]
    for name, slacks in sorted(found.items(), key=lambda item: min(item[1])):
        lines.append(f"    {name:28s} {min(slacks):+7.3f} {sum(slack < 1.0 for slack in slacks):10d} {len(slacks):10d}")
    return lines


def worst(records, groups=None, role=None):
    chosen = [record for record in records
              if (groups is None or record["group"] in groups) and (role is None or record["role"] == role)]
    return sorted(chosen, key=lambda record: record["slack"])


def one_line(record):
    return f"{record['slack']:+.3f} ns  {record['start']} to {record['end']} ({record['group']}, {record['role']})"


# Hold buffers and delay cells
def read_cells(path):
    cells = {}
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 7:
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        name, master, x, y, source, source_master, sinks = fields
        cells[name] = {"master": master, "source": source, "source_master": source_master,
                       "sinks": [sink.rsplit("@", 1) for sink in sinks.split(",") if sink]}
    return cells


def bus(name):
    return re.sub(r"\[\d+\]", "[*]", name)


# Instance of a pin with its bit indices and register suffix taken off
def owner(pin):
    return bus(re.sub(r"\$_.*$", "", pin.rsplit("/", 1)[0]))


def pin_kind(pin):
    return bus(pin.rsplit("/", 1)[-1])


def end_name(pin, master):
    if master == "port":
        return f"port {bus(pin)}"
    if master.startswith("RM_"):
        return f"SRAM {owner(pin)} {pin_kind(pin)}"
    if "." not in pin:
        return f"logic ({master} {pin_kind(pin)})"
    if re.match(r"sg13g2_s?df", master):
        return f"register {owner(pin)} {pin_kind(pin)}"
    return f"{master} {owner(pin)} {pin_kind(pin)}"


def where(cell):
    origin = end_name(cell["source"], cell["source_master"])
    targets = sorted({end_name(pin, master) for pin, master in cell["sinks"]})
    return origin, ", ".join(targets) or "nothing"


def hold_repair(reports, logs):
    lines = ["Hold repair", "-----------", ""]

    # Counts in the flow's logs
    log_files = sorted(logs.glob("*.log"))
    if not log_files:
        raise ReportError(f"no flow logs in {logs}")
    lines.append("Hold buffers that the repair reports in the flow's logs:")
    total = 0
    for log in log_files:
        counts = [int(match[1]) for match in HOLD_LOG.finditer(log.read_text(errors="replace"))]
        if counts:
            lines.append(f"    {log.name:28s} {sum(counts):4d}")
            total += sum(counts)
    lines.append(f"    {'total':28s} {total:4d}")
    lines.append("")

    # First stage that holds each cell
    final = read_cells(reports / "6_final.cells")
    first_stage = {}
    for stage, label in STAGES:
        for name in read_cells(reports / f"{stage}.cells"):
            first_stage.setdefault(name, label)
    removed = [name for name in first_stage if name not in final]
    lines.append("Hold buffers (named hold*) and delay cells (sg13g2_dlygate*) in the databases, by the stage that "
                 "first holds them:")
    table = Counter((first_stage[name], name.rstrip("0123456789"), cell["master"]) for name, cell in final.items())
    for (stage, stem, master), count in sorted(table.items()):
        lines.append(f"    {stage:16s} {stem + '*':12s} {master:22s} {count:4d}")
    lines.append(f"    {'in the final database':51s} {len(final):4d}")
    if removed:
        lines.append(f"    removed again before the final database: {len(removed)} ({', '.join(sorted(removed)[:5])} ...)")
    hold_named = sum(1 for name in final if name.startswith("hold"))
    if hold_named != total:
        lines.append(f"    note: {hold_named} cells named hold* against {total} in the logs")
    lines.append("")

    # Where they sit
    lines.append("Where the final ones sit (from the pin ahead of the chain to the pins behind it, through buffers):")
    groups = defaultdict(Counter)
    for name, cell in final.items():
        groups[where(cell)][first_stage[name]] += 1
    width = max(len(origin) for origin, _ in groups)
    for (origin, target), stages_seen in sorted(groups.items(), key=lambda item: -sum(item[1].values())):
        split = ", ".join(f"{count} {stage}" for stage, count in stages_seen.items())
        lines.append(f"    {sum(stages_seen.values()):4d}  {origin:{width}s} to {target}  ({split})")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path, help="folder of the sessions")
    parser.add_argument("--logs", required=True, type=Path, help="the flow's log folder")
    parser.add_argument("--database", required=True, help="the routed database, for the title")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        folders = {session: args.reports / session for session in SESSIONS}
        srams = read_srams(folders["func_slow"] / "srams.txt")
        text = [f"Worst paths of {args.database}",
                "",
                "Each mode and corner was timed in a session of its own, with parasitics extracted from the routed",
                "database and clocks propagated. A path lists the stages that take at least "
                f"{SHARE:.0%} of its data time",
                f"(at most {MOST_STAGES}, else the largest). A cell stage names the cell, its arc and where it sits "
                "(um); a wire stage",
                "gives the distance from driver to load, and names any SRAM in the rectangle between them when they",
                f"lie {LONG_WIRE_UM:.0f} um or more apart. Wire time is the RC delay from driver pin to load pin; the",
                "load that a wire puts on its driver shows in the driving cell's delay. The launch clock of a port",
                "path is the latency at the reference pin that its port delay counts from. Times are in ns.",
                ""]

        # Functional mode
        setup = load(folders["func_slow"], "setup")
        text += ["Functional mode", "---------------", ""]
        top = worst(setup, CLOCK_GROUPS)[:3]
        if len(top) < 3:
            raise ReportError("fewer than three setup paths in the clock groups")
        if len({record["end"] for record in top}) != 3:
            raise ReportError("the three worst setup paths share an endpoint")
        for rank, record in enumerate(top, 1):
            text += describe(record, srams, f"Setup {rank}, slow corner") + [""]
        others = [record for record in setup if record["group"] not in CLOCK_GROUPS]
        for group in sorted({record["group"] for record in others}):
            text.append(f"Worst {group} path, slow corner: {one_line(worst(others, [group])[0])}")
        text.append("")
        text += units(folders["func_slow"] / "endpoints.txt") + [""]
        for corner in ("slow", "fast"):
            hold = worst(load(folders[f"func_{corner}"], "hold"), CLOCK_GROUPS, "hold")
            if not hold:
                raise ReportError(f"no hold path in func at the {corner} corner")
            text += describe(hold[0], srams, f"Hold, {corner} corner") + [""]

        # Scan shift, and the capture between shifts
        for mode, title in (("shift", "Scan shift mode"), ("capture", "Capture mode")):
            text += [title, "-" * len(title), ""]
            mode_setup = load(folders[f"{mode}_slow"], "setup")
            best = worst(mode_setup, CLOCK_GROUPS)
            if not best:
                raise ReportError(f"no setup path in {mode}")
            text += describe(best[0], srams, "Setup, slow corner") + [""]
            others = [record for record in mode_setup if record["group"] not in CLOCK_GROUPS]
            for group in sorted({record["group"] for record in others}):
                text.append(f"Worst {group} path, slow corner: {one_line(worst(others, [group])[0])}")
            text.append("")
            for corner in ("slow", "fast"):
                hold = worst(load(folders[f"{mode}_{corner}"], "hold"), CLOCK_GROUPS, "hold")
                if not hold:
                    raise ReportError(f"no hold path in {mode} at the {corner} corner")
                text += describe(hold[0], srams, f"Hold, {corner} corner") + [""]

        # Ports
        text += ["Port groups, functional mode", "----------------------------", "",
                 "Setup at the slow corner and hold at the fast one. The budget is the port delay of the SDC",
                 "that the path carries.", ""]
        summary = []
        for group, pattern, sides in PORT_GROUPS:
            for side in sides:
                for check, corner in (("max", "slow"), ("min", "fast")):
                    name = f"port_{group}_{side}_{check}"
                    record = worst(load(folders[f"func_{corner}"], name))[0]
                    budget = record["input_delay"] if side == "in" else record["output_delay"]
                    if budget is None:
                        raise ReportError(f"{name}: the path carries no port delay")
                    kind = "setup" if check == "max" else "hold"
                    summary.append(f"    {pattern:9s} {'inputs' if side == 'in' else 'outputs':8s} {kind:6s} "
                                   f"{record['slack']:+7.3f} {budget:7.3f} {data_time(record, srams):7.3f}  "
                                   f"{record['role']}")
                    text += describe(record, srams, f"{pattern} {'inputs' if side == 'in' else 'outputs'}, {kind}, "
                                                    f"{corner} corner") + [""]
        text += ["Port groups at a glance:",
                 f"    {'ports':9s} {'':8s} {'':6s} {'slack':>7s} {'delay':>7s} {'data':>7s}  check",
                 *summary, ""]

        # Crossings
        text += ["Clock-domain crossings, functional mode, slow corner", "-----------------------------------------------------", ""]
        summary = []
        for crossing in CROSSINGS:
            record = worst(load(folders["func_slow"], f"crossing_{crossing}"))[0]
            if not record["path_delay"] or record["max_delay"] is None:
                raise ReportError(f"crossing {crossing}: its worst path is not bounded by a set_max_delay")
            summary.append(f"    {crossing:12s} {record['slack']:+7.3f}  max delay {record['max_delay']:.3f}  "
                           f"{record['start']} to {record['end']}")
            text += describe(record, srams, f"Crossing {crossing}") + [""]
        text += ["Crossings at a glance:", *summary, ""]

        text += hold_repair(args.reports, args.logs)
    except ReportError as error:
        fail(str(error))

    args.out.write_text("\n".join(text) + "\n")
    print(f"paths: wrote {args.out}")


if __name__ == "__main__":
    main()
