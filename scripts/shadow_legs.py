"""Legs of the SRAM test multiplexers in a flat netlist, their stuck-at faults, and the miter that decides them."""

import re
import subprocess
from collections import defaultdict, deque
from dataclasses import dataclass, field

import netlist_graph

SMALL_SRAM = "RM_IHPSG13_1P_256x16_c2_bm_bist"
LARGE_SRAM = "RM_IHPSG13_1P_256x48_c2_bm_bist"
SRAM_MASTERS = (SMALL_SRAM, LARGE_SRAM)

# Macro index, instance and data width
MACROS = [(index, f"g_carrier[{index}].u_intake.u_history.u_macro", SMALL_SRAM, 16) for index in range(4)] + [
    (4 + bank, f"u_delay.g_bank[{bank}].u_sram.u_macro", LARGE_SRAM, 48) for bank in range(2)]

OBSERVE_FLOP = re.compile(r"shadow_observe_(\d+)_(\d+)$")
TAP = re.compile(r"shadow_xor_(\d+)_(\d+)_(\d+)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bB][01]|[.(){},]|\S")
CONSTANTS = {"1'b0": 0, "1'b1": 1}


def tapped_pins(width):
    """Functional input pins that the collar's multiplexer drives, in a fixed order."""
    return ["A_MEN", "A_WEN", "A_REN"] + [f"A_ADDR[{bit}]" for bit in range(8)] + [
        f"A_DIN[{bit}]" for bit in range(width)]


def net_name(token):
    return token[1:] if token.startswith("\\") else token


@dataclass
class Netlist:
    module: str
    ports: dict
    port_widths: dict
    instances: dict
    drivers: dict = field(default_factory=dict)
    loads: dict = field(default_factory=lambda: defaultdict(list))


def parse_connections(body, name):
    """Pin connections of one instance; a concatenation is split into bits, most significant first."""
    tokens = TOKEN.findall(body)
    pins = {}
    index = 0

    def expect(token):
        nonlocal index
        if index >= len(tokens) or tokens[index] != token:
            raise ValueError(f"instance {name}: '{token}' expected near {' '.join(tokens[index:index + 4])}")
        index += 1

    while index < len(tokens):
        expect(".")
        pin = tokens[index]
        index += 1
        expect("(")
        if tokens[index] == ")":
            index += 1
        elif tokens[index] == "{":
            index += 1
            bits = []
            while tokens[index] != "}":
                if tokens[index] != ",":
                    bits.append(net_name(tokens[index]))
                index += 1
            index += 1
            expect(")")
            for offset, net in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
        else:
            pins[pin] = net_name(tokens[index])
            index += 1
            expect(")")
        if index < len(tokens):
            expect(",")
    return pins


def read_netlist(text, directions):
    """Ports and instances of a flat netlist, with the driver and loads of each net."""
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not module:
        raise ValueError("no module")
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise ValueError("more than one module")
    ports = {}
    port_widths = {}
    instances = {}
    for statement in text[module.start():].split(";"):
        statement = statement.strip()
        words = statement.split(None, 1)
        if not words or words[0] in ("module", "wire", "endmodule"):
            continue
        if words[0] in ("input", "output"):
            found = re.fullmatch(r"(input|output)\s+(\[(\d+):(\d+)\])?\s*([^;]+)", statement, re.S)
            if not found:
                raise ValueError(f"unparsed port: {statement[:80]}")
            for name in found.group(5).split(","):
                name = net_name(name.strip())
                if found.group(2):
                    high, low = int(found.group(3)), int(found.group(4))
                    port_widths[name] = (high, low)
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = found.group(1)
                else:
                    port_widths[name] = None
                    ports[name] = found.group(1)
            continue
        if words[0] == "assign":
            found = re.fullmatch(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)", statement)
            if not found:
                raise ValueError(f"unparsed assign: {statement[:80]}")
            target, source = net_name(found.group(1)), net_name(found.group(2))
            instances[f"assign {target}"] = ("assign", {"A": source, "X": target})
            continue
        found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            raise ValueError(f"unparsed statement: {statement[:80]}")
        master, name, body = found.group(1), net_name(found.group(2)), found.group(3)
        if master not in directions:
            raise ValueError(f"{name} is a {master}, which no LEF describes")
        if name in instances:
            raise ValueError(f"two instances named {name}")
        instances[name] = (master, parse_connections(body, name))

    netlist = Netlist(module.group(1), ports, port_widths, instances)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if master == "assign":
                direction = "OUTPUT" if pin == "X" else "INPUT"
            else:
                direction = directions[master].get(pin)
                if direction is None:
                    raise ValueError(f"{name}: {master} has no pin {pin}")
            if net in CONSTANTS:
                continue
            if direction == "OUTPUT":
                if net in netlist.drivers:
                    raise ValueError(f"net {net} has two drivers")
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    return netlist


class Logic:
    """Liberty functions of the standard cells, for evaluation and for SMT."""

    def __init__(self, liberty_paths):
        self.cells = netlist_graph.read_liberty(liberty_paths)

    def combinational(self, master):
        if master == "assign":
            return True
        cell = self.cells.get(master)
        return (cell is not None and not cell.sequential and not cell.clock_gate and bool(cell.outputs)
                and all(pin in cell.functions for pin in cell.outputs))

    def flop(self, master):
        cell = self.cells.get(master)
        return cell is not None and cell.sequential

    def inputs(self, master):
        return ["A"] if master == "assign" else sorted(self.cells[master].inputs)

    def outputs(self, master):
        return ["X"] if master == "assign" else sorted(self.cells[master].outputs)

    def function(self, master, pin):
        return "A" if master == "assign" else self.cells[master].functions[pin]

    def buffer_like(self, master):
        """A buffer or an inverter: one input, one output, the function the input or its inverse."""
        return master == "assign" or (master in self.cells and self.combinational(master)
                                      and self.cells[master].is_buffer())

    def inverting(self, master):
        return master != "assign" and "!" in self.function(master, self.outputs(master)[0])


def tokens_of(function):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", function)


def evaluate(function, values):
    """Value of a Liberty function for a dict of pin values."""
    text = function
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)\s*'", r"(!\1)", text)
    text = text.replace("'", "")
    python = []
    for token in tokens_of(text):
        if token == "!":
            python.append(" not ")
        elif token in ("*", "&"):
            python.append(" and ")
        elif token in ("+", "|"):
            python.append(" or ")
        elif token == "^":
            python.append(" != ")
        elif token in "()":
            python.append(token)
        elif token in ("0", "1"):
            python.append(f" {token == '1'} ")
        else:
            python.append(f" {bool(values[token])} ")
    return int(eval("".join(python)))


def smt(function, names):
    """A Liberty function as an SMT-LIB term, with pin names mapped by names."""
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)\s*'", r"(!\1)", function)
    if "'" in text:
        raise ValueError(f"unread inversion in {function}")
    tokens = tokens_of(text)
    position = 0

    # Precedence: ! binds tightest, then * and juxtaposition, then ^, then +
    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = disjunction()
            position += 1
            return term
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return names[token]

    def conjunction():
        nonlocal position
        terms = [primary()]
        while position < len(tokens) and tokens[position] not in ("+", "|", "^", ")"):
            if tokens[position] in ("*", "&"):
                position += 1
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        nonlocal position
        terms = [conjunction()]
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            terms.append(conjunction())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def disjunction():
        nonlocal position
        terms = [exclusive()]
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    term = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed function {function}")
    return term


@dataclass
class Fault:
    number: int
    instance: str
    master: str
    pin: str
    net: str
    value: int
    kind: str
    reaches: list               # indices of the tapped pins that the fault's net leads to


@dataclass
class Legs:
    pins: list                  # (macro index, instance, pin, net)
    selects: dict               # macro index -> select register instance
    holds: list                 # nets that carry test_mode AND scan_en, or its inverse
    cells: set                  # leg cells
    drivers: dict               # (instance, pin) -> net, the flops and gates behind the legs
    ports: set                  # ports that reach a leg cell through buffers alone
    faults: list


def resolve(net, netlist, logic):
    """The net behind any buffers and inverters, and whether an odd number of them invert it."""
    inverted = False
    seen = set()
    while net in netlist.drivers and net not in seen:
        seen.add(net)
        name, _ = netlist.drivers[net]
        master, pins = netlist.instances[name]
        if not logic.buffer_like(master):
            break
        inverted ^= logic.inverting(master)
        net = pins[logic.inputs(master)[0]]
    return net, inverted


def is_hold(name, netlist, logic):
    """A gate whose output is test_mode AND scan_en, or its inverse, through buffers and inverters."""
    master, pins = netlist.instances[name]
    if not logic.combinational(master) or logic.buffer_like(master) or len(logic.outputs(master)) != 1:
        return False
    roots = {}
    for pin in logic.inputs(master):
        root, inverted = resolve(pins.get(pin, ""), netlist, logic)
        if root not in ("test_mode", "scan_en"):
            return False
        roots[pin] = (root, inverted)
    if {root for root, _ in roots.values()} != {"test_mode", "scan_en"}:
        return False
    function = logic.function(master, logic.outputs(master)[0])
    results = set()
    for test_mode in (0, 1):
        for scan_en in (0, 1):
            port = {"test_mode": test_mode, "scan_en": scan_en}
            value = evaluate(function, {pin: port[root] ^ inverted for pin, (root, inverted) in roots.items()})
            results.add((test_mode & scan_en) == value)
    return len(results) == 1


def find_legs(netlist, logic):
    """Leg cells, their drivers and the fault list.

    A leg cell is a combinational cell on a path from a select register or from
    the hold signal to a tapped macro pin, or a buffer or inverter between such
    a cell and the first flip-flop or logic gate behind it."""
    problems = []
    pins = []
    selects = {}
    for index, instance, master, width in MACROS:
        if instance not in netlist.instances or netlist.instances[instance][0] != master:
            problems.append(f"macro {index}: no {master} named {instance}")
            continue
        connections = netlist.instances[instance][1]
        for pin in tapped_pins(width):
            net = connections.get(pin)
            if not net:
                problems.append(f"macro {index}: {instance} pin {pin} is not connected")
                continue
            pins.append((index, instance, pin, net))
        wrapper = instance.rsplit(".", 1)[0]
        found = [name for name, (flop_master, _) in netlist.instances.items()
                 if name.startswith(f"{wrapper}.test_side") and logic.flop(flop_master)]
        if len(found) != 1:
            problems.append(f"macro {index}: {len(found)} select registers named {wrapper}.test_side")
        else:
            selects[index] = found[0]
    if problems:
        raise ValueError("; ".join(problems))

    # Backward cone of the tapped pins through combinational cells
    behind = set()
    queue = deque(net for _, _, _, net in pins)
    seen_nets = set(queue)
    while queue:
        net = queue.popleft()
        if net not in netlist.drivers:
            continue
        name, _ = netlist.drivers[net]
        master, connections = netlist.instances[name]
        if not logic.combinational(master) or name in behind:
            continue
        behind.add(name)
        for pin in logic.inputs(master):
            source = connections.get(pin)
            if source and source not in seen_nets and source not in CONSTANTS:
                seen_nets.add(source)
                queue.append(source)

    # Sources: select registers and hold gates
    holds = [netlist.instances[name][1][logic.outputs(netlist.instances[name][0])[0]]
             for name in sorted(behind) if is_hold(name, netlist, logic)]
    if not holds:
        raise ValueError("no gate of test_mode AND scan_en lies behind the macro pins")
    sources = [netlist.instances[name][1]["Q"] for name in selects.values()] + holds

    # Forward cone of the sources within the backward cone
    cells = set()
    queue = deque(sources)
    seen_nets = set(queue)
    while queue:
        net = queue.popleft()
        for name, _ in netlist.loads.get(net, []):
            if name not in behind or name in cells:
                continue
            cells.add(name)
            master, connections = netlist.instances[name]
            for pin in logic.outputs(master):
                target = connections.get(pin)
                if target and target not in seen_nets:
                    seen_nets.add(target)
                    queue.append(target)

    # Buffers and inverters behind the leg cells, up to the drivers
    drivers = {}
    ports = set()
    for name in sorted(cells):
        master, connections = netlist.instances[name]
        for pin in logic.inputs(master):
            net = connections.get(pin)
            while net and net not in CONSTANTS:
                if net not in netlist.drivers:
                    ports.add(net)
                    break
                source, source_pin = netlist.drivers[net]
                if source in cells:
                    break
                source_master, source_connections = netlist.instances[source]
                if logic.buffer_like(source_master):
                    cells.add(source)
                    net = source_connections[logic.inputs(source_master)[0]]
                    continue
                drivers[(source, source_pin)] = net
                break

    # Which tapped pins each net leads to
    reach = defaultdict(set)
    for index, (_, _, _, net) in enumerate(pins):
        reach[net].add(index)
    order = topological(cells, netlist, logic)
    for name in reversed(order):
        master, connections = netlist.instances[name]
        below = set()
        for pin in logic.outputs(master):
            below |= reach.get(connections.get(pin), set())
        for pin in logic.inputs(master):
            if connections.get(pin):
                reach[connections[pin]] |= below

    faults = []
    for name in order:
        master, connections = netlist.instances[name]
        for pin in logic.inputs(master) + logic.outputs(master):
            net = connections.get(pin)
            if not net:
                continue
            kind = "leg output" if pin in logic.outputs(master) else "leg input"
            below = reach[connections[logic.outputs(master)[0]]]
            for value in (0, 1):
                faults.append(Fault(len(faults) + 1, name, master, pin, net, value, kind, sorted(below)))
    for (name, pin), net in sorted(drivers.items()):
        for value in (0, 1):
            faults.append(Fault(len(faults) + 1, name, netlist.instances[name][0], pin, net, value, "driver output",
                                sorted(reach[net])))
    return Legs(pins, selects, holds, cells, drivers, ports, faults)


def topological(cells, netlist, logic):
    """Cells in order from the sources to the macro pins."""
    pending = {}
    users = defaultdict(list)
    for name in sorted(cells):
        master, connections = netlist.instances[name]
        count = 0
        for pin in logic.inputs(master):
            net = connections.get(pin)
            if net in netlist.drivers and netlist.drivers[net][0] in cells:
                count += 1
                users[netlist.drivers[net][0]].append(name)
        pending[name] = count
    ready = deque(sorted(name for name, count in pending.items() if count == 0))
    order = []
    while ready:
        name = ready.popleft()
        order.append(name)
        for user in users[name]:
            pending[user] -= 1
            if pending[user] == 0:
                ready.append(user)
    if len(order) != len(cells):
        raise ValueError("the leg cells form a combinational loop")
    return order


def cone(nets, netlist, logic):
    """Combinational cells in front of the nets, and the nets where the cone starts."""
    cells = set()
    leaves = set()
    queue = deque(net for net in nets if net not in CONSTANTS)
    seen = set(queue)
    while queue:
        net = queue.popleft()
        driver = netlist.drivers.get(net)
        if driver is None or not logic.combinational(netlist.instances[driver[0]][0]):
            leaves.add(net)
            continue
        cells.add(driver[0])
        master, connections = netlist.instances[driver[0]]
        for pin in logic.inputs(master):
            source = connections.get(pin)
            if not source:
                raise ValueError(f"{driver[0]} ({master}) has no net on input {pin}")
            if source not in seen and source not in CONSTANTS:
                seen.add(source)
                queue.append(source)
    return cells, leaves


class Miter:
    """The cone in front of the macro pins and observe flip-flops as SMT-LIB, fault-free and with one fault."""

    def __init__(self, netlist, logic, nets, fixed):
        self.netlist = netlist
        self.logic = logic
        self.cells, self.leaves = cone(nets, netlist, logic)
        self.order = topological(self.cells, netlist, logic)
        self.fixed = fixed
        self.numbers = {}

    def variable(self, net, prefix="n"):
        if net in CONSTANTS:
            return "true" if CONSTANTS[net] else "false"
        if prefix == "n" and net in self.fixed:
            return "true" if self.fixed[net] else "false"
        return f"{prefix}{self.numbers.setdefault(net, len(self.numbers))}"

    def free(self):
        """Leaves that the solver may choose: every leaf but the fixed ports."""
        return sorted(net for net in self.leaves if net not in self.fixed)

    def cell_terms(self, name, value_of):
        master, connections = self.netlist.instances[name]
        names = {pin: value_of(pin, connections[pin]) for pin in self.logic.inputs(master)}
        return {connections[pin]: smt(self.logic.function(master, pin), names)
                for pin in self.logic.outputs(master) if connections.get(pin)}

    def fault_free(self):
        lines = [f"(declare-const {self.variable(net)} Bool)" for net in self.free()]
        for name in self.order:
            for net, term in self.cell_terms(name, lambda pin, net: self.variable(net)).items():
                lines.append(f"(define-fun {self.variable(net)} () Bool {term})")
        return lines

    def faulty(self, fault, targets):
        """Definitions of the faulty nets, and the assertion that one of the targets differs.

        Returns the lines and, for each target that the fault can reach, the
        name of the term that is true where it differs."""
        constant = "true" if fault.value else "false"
        master, connections = self.netlist.instances[fault.instance]
        faulty = {}
        lines = []
        if master == "assign" or fault.pin in self.logic.outputs(master) or self.logic.flop(master):
            faulty[fault.net] = constant
        elif fault.instance in self.cells:
            terms = self.cell_terms(fault.instance,
                                    lambda pin, net: constant if pin == fault.pin else self.variable(net))
            for net, term in terms.items():
                faulty[net] = self.variable(net, "f")
                lines.append(f"(define-fun {faulty[net]} () Bool {term})")
        else:
            raise ValueError(f"fault site {fault.instance}/{fault.pin} lies outside the cone")
        for name in self.order:
            if name == fault.instance:
                continue
            master, connections = self.netlist.instances[name]
            if not any(connections.get(pin) in faulty for pin in self.logic.inputs(master)):
                continue

            def value_of(pin, net):
                return faulty.get(net, self.variable(net))

            for net, term in self.cell_terms(name, value_of).items():
                faulty[net] = self.variable(net, "f")
                lines.append(f"(define-fun {faulty[net]} () Bool {term})")
        differing = {}
        for net in targets:
            if net in faulty:
                differing[net] = self.variable(net, "d")
                lines.append(f"(define-fun {differing[net]} () Bool (xor {self.variable(net)} {faulty[net]}))")
        lines.append(f"(assert (or {' '.join(differing.values())}))" if differing else "(assert false)")
        return lines, differing


class Solver:
    """An SMT solver read and written line by line, with a record of everything sent and answered."""

    def __init__(self, command, record, timeout_s):
        self.record = open(record, "w")
        self.process = subprocess.Popen(command, stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        stderr=subprocess.STDOUT, text=True, bufsize=1)
        self.send([f"(set-option :timeout {int(timeout_s * 1000)})", "(set-logic QF_UF)"])

    def send(self, lines):
        text = "\n".join(lines) + "\n"
        self.record.write(text)
        self.process.stdin.write(text)

    def answer(self):
        self.process.stdin.flush()
        text = ""
        depth = 0
        while True:
            line = self.process.stdout.readline()
            if not line:
                raise RuntimeError("the solver stopped")
            text += line
            depth += line.count("(") - line.count(")")
            if depth <= 0 and text.strip():
                break
        self.record.write("".join(f";; {line}\n" for line in text.strip().splitlines()))
        if text.lstrip().startswith("(error"):
            raise RuntimeError(f"the solver answered {text.strip()}")
        return text.strip()

    def check(self):
        self.send(["(check-sat)"])
        return self.answer()

    def values(self, terms):
        if not terms:
            return {}
        self.send([f"(get-value ({' '.join(terms)}))"])
        text = self.answer()
        return {name: value == "true" for name, value in re.findall(r"\(\s*([^\s()]+)\s+(true|false)\s*\)", text)}

    def close(self):
        try:
            self.process.stdin.write("(exit)\n")
            self.process.stdin.close()
            self.process.wait(timeout=30)
        except (OSError, subprocess.TimeoutExpired):
            self.process.kill()
        self.record.close()
