#!/usr/bin/env python3
"""Zero-delay Verilog models of standard cells, from their Liberty functions."""

import argparse
import re
import sys


def blocks(text, keyword):
    """Each top-level group `keyword (name) { ... }` of text, as (name, body)."""
    found = []
    for match in re.finditer(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        found.append((match.group(1).strip(), text[match.end():index - 1], match.start()))
    return found


def top_level(text, keyword):
    """Groups of the keyword that lie directly in text, not inside another group."""
    result = []
    depth = 0
    starts = {}
    for name, body, start in blocks(text, keyword):
        starts[start] = (name, body)
    index = 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0 and index in starts:
            result.append(starts[index])
    return result


def attribute(body, name):
    found = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return found.group(1).strip() if found else None


def expression(text):
    """A Liberty function in Verilog: ! and ' invert, * and & and, + and | or, ^ xor."""
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)\s*'", r"(~\1)", text)
    text = re.sub(r"\)\s*'", ")'", text)
    if "'" in text:
        raise ValueError(f"unread inversion in {text}")
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"([A-Za-z0-9_)])\s+(?=[A-Za-z_(~])", r"\1 & ", text)
    return text


def edge(signal):
    """The event and the active condition of an asynchronous control."""
    inverted = re.fullmatch(r"\(~([A-Za-z_][A-Za-z0-9_]*)\)|~([A-Za-z_][A-Za-z0-9_]*)", signal)
    if inverted:
        name = inverted.group(1) or inverted.group(2)
        return f"negedge {name}", f"!{name}"
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", signal):
        return f"posedge {signal}", signal
    raise ValueError(f"asynchronous control {signal} is not a single pin")


def model(name, body):
    pins = {}
    for pin, pin_body in top_level(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            pins[pin] = (direction, pin_body)
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin, (direction, _) in pins.items():
        lines.append(f"  {direction} {pin};")

    gating = attribute(body, "clock_gating_integrated_cell")
    if gating:
        if not gating.startswith("latch_posedge"):
            raise ValueError(f"clock gate style {gating}")
        clock = [pin for pin, (_, text) in pins.items() if attribute(text, "clock_gate_clock_pin") == "true"]
        enables = [pin for pin, (_, text) in pins.items()
                   if attribute(text, "clock_gate_enable_pin") == "true" or attribute(text, "clock_gate_test_pin") == "true"]
        output = [pin for pin, (_, text) in pins.items() if attribute(text, "clock_gate_out_pin") == "true"]
        if len(clock) != 1 or not enables or len(output) != 1:
            raise ValueError("clock gate pins not found")
        lines.append("  reg enabled;")
        lines.append(f"  always @* if (!{clock[0]}) enabled = {' | '.join(enables)};")
        lines.append(f"  assign {output[0]} = {clock[0]} & enabled;")
        lines.append("endmodule")
        return lines

    for kind in ("ff", "latch"):
        for variables, group in top_level(body, kind):
            state, inverse = [word.strip() for word in variables.split(",")]
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            clear = attribute(group, "clear")
            preset = attribute(group, "preset")
            controls = [(edge(expression(clear)), "1'b0")] if clear else []
            controls += [(edge(expression(preset)), "1'b1")] if preset else []
            if kind == "ff":
                clocked = expression(attribute(group, "clocked_on"))
                if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", clocked):
                    raise ValueError(f"clock {clocked}")
                events = [f"posedge {clocked}"] + [event for (event, _), _ in controls]
                lines.append(f"  always @({' or '.join(events)})")
                assign = "<="
                data = expression(attribute(group, "next_state"))
            else:
                lines.append("  always @*")
                assign = "="
                data = expression(attribute(group, "data_in"))
            branches = [f"if ({condition}) {state} {assign} {value};" for (_, condition), value in controls]
            if kind == "ff":
                branches.append(f"{state} {assign} {data};")
            else:
                branches.append(f"if ({expression(attribute(group, 'enable'))}) {state} {assign} {data};")
            lines.append("    " + "\n    else ".join(branches))
    for pin, (direction, text) in pins.items():
        if direction != "output":
            continue
        function = attribute(text, "function")
        if function is None:
            raise ValueError(f"output {pin} has no function")
        value = expression(function)
        if value in ("0", "1"):
            value = "1'b" + value
        three_state = attribute(text, "three_state")
        if three_state:
            value = f"({expression(three_state)}) ? 1'bz : ({value})"
        lines.append(f"  assign {pin} = {value};")
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = re.sub(r"/\*.*?\*/", "", open(args.lib).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    library = blocks(text, "library")
    if len(library) != 1:
        sys.exit(f"cell models: {args.lib} holds {len(library)} libraries")
    output = ["// Generated by scripts/cell_models.py from " + args.lib.split("/")[-1], "`timescale 1ns/1ps"]
    skipped = []
    count = 0
    for name, body in top_level(library[0][1], "cell"):
        try:
            output += model(name, body)
            count += 1
        except (ValueError, TypeError) as error:
            skipped.append(f"{name} ({error})")
    with open(args.out, "w") as file:
        file.write("\n".join(output) + "\n")
    print(f"cell models: {count} cells written to {args.out}")
    for item in skipped:
        print(f"cell models: no model for {item}")


if __name__ == "__main__":
    main()
