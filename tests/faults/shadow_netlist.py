"""Macro pin nets and cell connections of a routed netlist, for the shadow-logic bad netlists."""

import re

MACROS = [f"g_carrier[{index}].u_intake.u_history.u_macro" for index in range(4)] + [
    f"u_delay.g_bank[{bank}].u_sram.u_macro" for bank in range(2)]
PIN_ORDER = ["A_MEN", "A_WEN", "A_REN"] + [f"A_ADDR[{bit}]" for bit in range(8)] + [
    f"A_DIN[{bit}]" for bit in range(48)]
TAP = re.compile(r"shadow_xor_\d+_\d+_\d+$")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def clean(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


class Cell:
    def __init__(self, match):
        self.master = match.group(1)
        self.name = clean(match.group(2))
        self.start, self.end = match.start(3), match.end(3)
        self.nets = {}
        self.tokens = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for offset, bit in enumerate(bits):
                    self.tokens[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            else:
                self.tokens[pin] = net.strip()
        self.nets = {pin: clean(token) for pin, token in self.tokens.items()}


def cells(text):
    return [Cell(match) for match in STATEMENT.finditer(text)
            if match.group(1) not in ("module", "input", "output", "wire", "assign")]


def macro_pins(found):
    """Each tapped pin of the six macros with its net, in macro and pin order."""
    by_name = {cell.name: cell for cell in found}
    missing = [macro for macro in MACROS if macro not in by_name]
    if missing:
        raise ValueError(f"no macro {missing[0]}")
    return [(macro, pin, by_name[macro].nets[pin]) for macro in MACROS for pin in PIN_ORDER
            if pin in by_name[macro].nets]


def reconnect(body, cell, pin, token):
    """A cell's connection list with pin moved onto the net written as token."""
    changed, count = re.subn(r"(\.%s\s*\()\s*[^()]*?\s*(\))" % re.escape(pin),
                             lambda match: match.group(1) + token + match.group(2), body)
    if count != 1:
        raise ValueError(f"{cell.name}: pin {pin} found {count} times")
    return changed
