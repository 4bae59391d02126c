# ==============================================================================
# netlist_sim.py : flat netlists, cell functions and bit-parallel simulation
# ==============================================================================

import gzip
import re
import zlib

import numpy as np

# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        cell = None
        pin = None
        direction = None
        for line in text.splitlines():
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                direction = None
                continue
            if re.match(r"(ff|latch|statetable|ff_bank)\s*\(", line):
                cell.sequential = True
                continue
            match = re.match(r"direction\s*:\s*(\w+)", line)
            if match and pin is not None:
                direction = match.group(1)
                if direction == "input" and pin not in cell.inputs:
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs.setdefault(pin, None)
                continue
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
            if match and pin is not None and direction == "output":
                cell.outputs[pin] = match.group(1)
    return cells


def function_expression(function):
    """A Liberty function as an expression with ~ & | ^ on the pin names."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!()*&+|^']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "~" + primary()
        if token == "(":
            inner = disjunction()
            take()
            text = "(" + inner + ")"
        elif token == "1":
            text = "ONE"
        elif token == "0":
            text = "ZERO"
        else:
            text = token
        while peek() == "'":
            take()
            text = "~" + text
        return text

    def exclusive():
        text = primary()
        while peek() == "^":
            take()
            text = "(" + text + " ^ " + primary() + ")"
        return text

    def conjunction():
        text = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            text = "(" + text + " & " + exclusive() + ")"
        return text

    def disjunction():
        text = conjunction()
        while peek() in ("+", "|"):
            take()
            text = "(" + text + " | " + conjunction() + ")"
        return text

    return disjunction()


# ------------------------------------------------------------------------------
# Flat structural netlist
# ------------------------------------------------------------------------------


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)] if text else []


def read_netlist(path):
    netlist = Netlist()
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            names = [net_name(name) for name in match.group(4).split(",")]
            bits = []
            for name in names:
                if match.group(1):
                    high, low = int(match.group(2)), int(match.group(3))
                    step = -1 if high >= low else 1
                    bits += ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
                else:
                    bits.append(name)
            if keyword == "input":
                netlist.inputs += bits
            elif keyword == "output":
                netlist.outputs += bits
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            netlist.assigns.append((net_name(left), net_name(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError("netlist: cannot read statement %r" % statement[:120])
        master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s)|[^()\s]*)\s*\)", connections):
            bits = split_bits(value)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
        netlist.instances[name] = Instance(name, master, pins)
    return netlist


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}


def pattern(key, words, seed):
    generator = np.random.default_rng([seed, zlib.crc32(key.encode())])
    return generator.integers(0, 2**64, size=words, dtype=np.uint64)


class Simulation:
    """Every net of a netlist over words x 64 random patterns. Inputs, register
    states and black-box outputs are keyed by name, so that two netlists that
    share those names see the same patterns. An input or register named in
    held keeps the value given there."""

    def __init__(self, netlist, cells, words, seed, held):
        self.netlist = netlist
        self.cells = cells
        self.words = words
        self.values = {}
        self.driver = {}
        self.registers = {}
        self.boxes = set()
        ones = np.full(words, np.uint64(2**64 - 1))
        zeros = np.zeros(words, dtype=np.uint64)
        for name, value in CONSTANTS.items():
            self.values[name] = ones if value else zeros
        for port in netlist.inputs:
            if port in held:
                self.values[port] = ones if held[port] else zeros
            else:
                self.values[port] = pattern("port " + port, words, seed)
            self.driver[port] = ("port", port)

        functions = {}
        pending = []
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None or cell.sequential or any(f is None for f in cell.outputs.values()):
                self.boxes.add(instance.name)
                is_register = cell is not None and "D" in cell.inputs and cell.sequential \
                    and any(f in ("IQN", "IQ") for f in cell.outputs.values())
                if is_register:
                    self.registers[instance.name] = instance
                    if instance.name in held:
                        state = ones if held[instance.name] else zeros
                    else:
                        state = pattern("state " + instance.name, words, seed)
                for pin, net in instance.pins.items():
                    output = cell.outputs.get(pin, "") if cell is not None else None
                    if cell is not None and pin in cell.inputs:
                        continue
                    if cell is None and not re.match(r"rd_out|Q|QN|GCLK|Y|CON|SN", pin):
                        continue
                    if is_register and output in ("IQN", "IQ"):
                        self.values[net] = ~state if output == "IQN" else state
                    else:
                        self.values[net] = pattern("box %s/%s" % (instance.name, pin), words, seed)
                    self.driver[net] = ("box", instance.name, pin)
                continue
            for pin, function in cell.outputs.items():
                if instance.master + "/" + pin not in functions:
                    expression = function_expression(function)
                    functions[instance.master + "/" + pin] = eval(
                        "lambda ONE, ZERO, %s: %s" % (", ".join(cell.inputs), expression))
                net = instance.pins.get(pin)
                if net:
                    self.driver[net] = ("cell", instance.name, pin)
            pending.append(instance)

        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right)

        # Topological evaluation
        order = []
        state = {}

        def visit(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in self.values or state.get(current) == 2:
                    stack.pop()
                    continue
                source = self.driver.get(current)
                if source is None:
                    self.values[current] = zeros
                    stack.pop()
                    continue
                if source[0] == "assign":
                    inputs = [source[1]]
                else:
                    instance = netlist.instances[source[1]]
                    inputs = [instance.pins.get(pin) for pin in cells[instance.master].inputs]
                    inputs = [net for net in inputs if net]
                missing = [net for net in inputs if net not in self.values]
                if state.get(current) == 1 or not missing:
                    self.evaluate(current, source, functions, ones, zeros)
                    state[current] = 2
                    stack.pop()
                else:
                    state[current] = 1
                    stack.extend(missing)

        for net in list(self.driver):
            visit(net)
        for instance in pending:
            for pin in instance.pins.values():
                visit(pin)
        self.functions = functions

    def evaluate(self, net, source, functions, ones, zeros):
        if source[0] == "assign":
            self.values[net] = self.values.get(source[1], zeros)
            return
        instance = self.netlist.instances[source[1]]
        cell = self.cells[instance.master]
        arguments = [self.values.get(instance.pins.get(pin), zeros) for pin in cell.inputs]
        self.values[net] = functions[instance.master + "/" + source[2]](ones, zeros, *arguments)

    def next_state(self, register):
        return self.values.get(self.registers[register].pins.get("D"), None)
