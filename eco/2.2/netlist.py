"""Flat gate-level netlist with the kit's cell functions, for bit-parallel simulation."""

import re

import numpy as np


def _block(text, start):
    depth = 1
    i = start
    while depth:
        if text[i] == '{':
            depth += 1
        elif text[i] == '}':
            depth -= 1
        i += 1
    return text[start:i]


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for cell in re.finditer(r'\n  cell \(\s*"?(\w+)"?\s*\) \{', text):
        body = _block(text, cell.end())
        pins = {}
        for pin in re.finditer(r'\n    pin \(\s*"?(\w+)"?\s*\) \{', body):
            pin_body = _block(body, pin.end())
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\n      function\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        sequential = bool(re.search(r'\n    (ff|latch|statetable) ?\(', body))
        cells[cell.group(1)] = {'pins': pins, 'sequential': sequential}
    return cells


def _expression(function):
    # Liberty's operators in the order !, *, ^, + map onto Python's ~, &, ^, |
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return compile(re.sub(r'\b([A-Z][A-Z0-9_]*)\b', r'v["\1"]', expression), function, 'eval')


def read_verilog(path):
    text = open(path).read()
    body = text[text.index(');') + 2:]
    instances = {}
    for match in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', body, re.S | re.M):
        pins = {}
        for pin in re.finditer(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)', match.group(3)):
            net = pin.group(2)
            pins[pin.group(1)] = net.strip().lstrip('\\') if net else None
        instances[match.group(2).lstrip('\\')] = (match.group(1), pins)
    return instances


class Netlist:
    def __init__(self, verilog, liberty):
        self.cells = read_liberty(liberty)
        self.instances = read_verilog(verilog)
        self.driver = {}
        self.loads = {}
        self._compiled = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master, {'pins': {}})
            for pin, net in pins.items():
                if net is None:
                    continue
                if cell['pins'].get(pin, (None, None))[0] == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def is_gate(self, name):
        cell = self.cells.get(self.master(name))
        return cell is not None and not cell['sequential'] and not self.master(name).startswith('RM_')

    def inputs_of(self, name):
        master, pins = self.instances[name]
        cell = self.cells[master]
        return {pin: net for pin, net in pins.items() if cell['pins'].get(pin, (None,))[0] == 'input'}

    def cone(self, nets):
        """Gates in the fan-in of nets back to registers, macros and ports, in evaluation order, and the cone's inputs."""
        order = []
        inputs = set()
        done = set()
        stack = [(net, False) for net in nets]
        while stack:
            net, expanded = stack.pop()
            if net in done:
                continue
            driver = self.driver.get(net)
            if driver is None or not self.is_gate(driver[0]):
                inputs.add(net)
                done.add(net)
                continue
            if expanded:
                done.add(net)
                order.append(driver[0])
                continue
            stack.append((net, True))
            for in_net in self.inputs_of(driver[0]).values():
                if in_net and in_net not in done:
                    stack.append((in_net, False))
        return order, inputs

    def simulate(self, order, values):
        """values maps a net to a uint64 array of patterns; the gates in order add their outputs."""
        for name in order:
            master, pins = self.instances[name]
            v = {pin: values[net] for pin, net in self.inputs_of(name).items()}
            for pin, (direction, function) in self.cells[master]['pins'].items():
                if direction == 'output' and function and pins.get(pin):
                    if function not in self._compiled:
                        self._compiled[function] = _expression(function)
                    values[pins[pin]] = eval(self._compiled[function])
        return values


def pack(bits):
    """0/1 integer array, a multiple of 64 long, to uint64 words."""
    words = bits.astype(np.uint64).reshape(-1, 64)
    return np.bitwise_or.reduce(words << np.arange(64, dtype=np.uint64), axis=1)
