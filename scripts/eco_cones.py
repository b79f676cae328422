#!/usr/bin/env python3
"""Functional ECO patch from a routed netlist and a new synthesized netlist.

The start netlist is the routed, flat netlist written from the layout
database. The new netlist is the synthesized netlist of the changed RTL,
hierarchical or flat. Both are simulated with the same random vectors at
every start point (register, port, macro and clock gate outputs, matched by
name). Each net of the new netlist is then matched to a start netlist net:
the signatures propose candidates and a decision diagram comparison over a
cut of nets already matched proves them. An endpoint is unchanged when its
two nets match. Every changed endpoint, and every new register, receives
the new netlist's fan-in cone, copied cell by cell down to matched nets,
which are reused. Where a proof exceeds its size limits, a net or endpoint
whose signatures agree on two independent simulations is taken as matched,
and the report counts these cases. Before the patch is written it is
applied to the start netlist in memory and compared again with fresh
vectors.

Names. A name is written as the layout database holds it: the backslash
and the terminating blank of a Verilog escaped identifier are dropped, so
``\\u_x.q[0]$_DFF_P_ `` becomes ``u_x.q[0]$_DFF_P_``, and a bit of a vector
is ``name[bit]``. The new netlist is flattened with ``/`` between the
instance path and the inner name, so ``\\m3_cbs[0]$_DFF_P_`` of instance
``\\g_meter[0].u_meter_lane`` becomes ``g_meter[0].u_meter_lane/m3_cbs[0]$_DFF_P_``.

Patch (--out), JSON:

``changed_endpoints``
    list of ``{"instance": I, "pin": P}`` or ``{"port": B}``, the endpoints
    of the start netlist whose function changed.
``new_registers``
    list of ``{"name", "master", "d": NETREF, "qn": N, "clock_root": C}``.
    N is the new net on the register's QN pin. C is the clock port (``clk``)
    or the clock gate's output pin (``instance/GCLK``) that the register's
    clock comes from in the new netlist.
``cells``
    list of ``{"name": "eco1_12", "master": M, "pins": {PIN: NETREF or N}}``,
    input pins with a NETREF, output pins with the name of their new net.
``connections``
    list of ``{"instance": I, "pin": P, "net": NETREF}``, endpoint pins of
    the start netlist to move onto the given net.
``ports``
    list of ``{"port": B, "net": NETREF}``, output port bits to move.
``figures``
    ``cone_cells`` (cells of the new netlist in the full fan-in cones of
    the changed and new endpoints), ``copied_cells`` (cells in the patch),
    ``new_registers``, ``changed_endpoints``, ``reused_nets`` (distinct
    start netlist nets that the patch connects to).

NETREF is ``{"existing": NAME}`` for a net of the start netlist, or
``{"new": NAME}`` for a net that the patch creates.
"""

import argparse
import gzip
import hashlib
import json
import re
import sys
import time
from pathlib import Path

SCAN_PINS = ("SE", "SI")
BIAS_DRAWS = 6
NEIGHBOUR_DEPTH = 3
NEIGHBOUR_LIMIT = 8
NEIGHBOUR_SPAN = 400
PROOF_ROUNDS = 12
PROOF_OPENINGS = 12
PROOF_CELLS = 1000
PROOF_NODES = 20000
DEFAULT_CLOCKS = ("clk", "tb_clk", "tck")


class EcoError(Exception):
    pass


def say(text):
    print(f"eco_cones: {text}", flush=True)


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'*&+|^()]))")


def compile_function(text, order):
    """Turn a Liberty function into Python source over v0, v1, ... and mask M."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise EcoError(f"unparsed function {text!r} at {text[position:]!r}")
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    names = set()
    cursor = [0]

    def peek():
        return tokens[cursor[0]] if cursor[0] < len(tokens) else None

    def take():
        cursor[0] += 1
        return tokens[cursor[0] - 1]

    def starts_operand(token):
        return token is not None and (token in ("(", "!") or token[0].isalnum() or token[0] == "_")

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise EcoError(f"unbalanced function {text!r}")
            value = inner
        elif token == "!":
            return f"({primary()} ^ M)"
        elif token in ("0", "1"):
            value = "0" if token == "0" else "M"
        elif token is not None and (token[0].isalpha() or token[0] == "_"):
            if token not in order:
                order.append(token)
            names.add(token)
            value = f"v{order.index(token)}"
        else:
            raise EcoError(f"unparsed function {text!r}")
        while peek() == "'":
            take()
            value = f"({value} ^ M)"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    source = disjunction()
    if cursor[0] != len(tokens):
        raise EcoError(f"unparsed function {text!r}")
    return source, names


def make_lambda(source, count):
    arguments = ", ".join(["M"] + [f"v{index}" for index in range(count)])
    function = eval(f"lambda {arguments}: {source}")
    function.source = source
    return function


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.sequential = []
        self.statetable = False
        self.gating = False
        self.kind = None

    def bits(self, pin):
        if pin not in self.buses:
            return [pin]
        first, last = self.buses[pin]
        step = -1 if first > last else 1
        return [f"{pin}[{index}]" for index in range(first, last + step, step)]

    def finish(self, types):
        for pin, attributes in list(self.pins.items()):
            if attributes.get("group") == "bus":
                bus_type = attributes.get("bus_type")
                if bus_type not in types:
                    raise EcoError(f"cell {self.name}: bus {pin} has no known type {bus_type}")
                self.buses[pin] = types[bus_type]
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        for pin, attributes in self.pins.items():
            direction = attributes.get("direction")
            if direction == "input":
                self.inputs.extend(self.bits(pin))
                if attributes.get("clock") == "true":
                    self.clocks.update(self.bits(pin))
            elif direction in ("output", "inout"):
                self.outputs.extend(self.bits(pin))
        if not self.inputs and not self.outputs:
            self.kind = "physical"
        elif self.sequential:
            self.kind = "register"
            self.setup_register()
        elif self.statetable or self.gating or any("state_function" in a for a in self.pins.values()):
            self.kind = "gate"
        elif self.buses or not all("function" in self.pins[pin] for pin in self.outputs):
            self.kind = "macro"
        else:
            self.setup_logic()

    def setup_logic(self):
        order = []
        sources = {}
        for pin in self.outputs:
            source, names = compile_function(self.pins[pin]["function"], order)
            if not names <= set(self.inputs):
                self.kind = "macro"
                return
            sources[pin] = source
        self.kind = "logic"
        self.order = order
        self.functions = {pin: make_lambda(source, len(order)) for pin, source in sources.items()}
        self.buffer = None
        if len(self.inputs) == 1 and len(self.outputs) == 1 and order:
            function = self.functions[self.outputs[0]]
            table = (function(1, 0), function(1, 1))
            self.buffer = {(0, 1): "buffer", (1, 0): "inverter"}.get(table)

    def setup_register(self):
        group, variables, attributes = self.sequential[0]
        if len(self.sequential) > 1:
            raise EcoError(f"cell {self.name}: more than one storage group")
        state = attributes.get("next_state") or attributes.get("data_in")
        if state is None:
            raise EcoError(f"cell {self.name}: {group} has no next_state or data_in")
        order = []
        source, names = compile_function(state, order)
        data = sorted(names - set(SCAN_PINS))
        if len(data) != 1 or not names <= set(self.inputs):
            raise EcoError(f"cell {self.name}: no single data input in {state!r}")
        self.data_pin = data[0]
        self.scan_pins = sorted(names & set(SCAN_PINS))
        state_function = make_lambda(source, len(order))
        data_index = order.index(self.data_pin)
        self.state = lambda mask, value: state_function(
            mask, *[value if index == data_index else 0 for index in range(len(order))])
        self.functions = {}
        for pin in self.outputs:
            function = self.pins[pin].get("function")
            if function is None:
                raise EcoError(f"cell {self.name}: output {pin} has no function")
            storage_order = list(variables)
            output_source, output_names = compile_function(function, storage_order)
            if not output_names <= set(variables):
                raise EcoError(f"cell {self.name}: output {pin} is not a function of {variables}")
            self.functions[pin] = make_lambda(output_source, len(storage_order))

    def register_outputs(self, mask, value):
        stored = self.state(mask, value)
        return {pin: function(mask, stored, stored ^ mask) for pin, function in self.functions.items()}

    def endpoint_pins(self):
        if self.kind == "register":
            return [pin for pin in self.inputs if pin not in self.clocks and pin not in self.scan_pins]
        return [pin for pin in self.inputs if pin not in self.clocks]


LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^(){};]*)\)\s*\{'
    r'|(\})'
    r'|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}"]*?)\s*;', re.S)
PIN_ATTRIBUTES = {"direction", "function", "state_function", "clock", "bus_type"}
STORAGE_ATTRIBUTES = {"next_state", "data_in", "clocked_on", "enable"}
TYPE_ATTRIBUTES = {"bit_from", "bit_to"}
KEPT_ATTRIBUTES = PIN_ATTRIBUTES | STORAGE_ATTRIBUTES | TYPE_ATTRIBUTES | {"clock_gating_integrated_cell"}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        try:
            with opener(path, "rt", errors="replace") as file:
                text = file.read()
        except OSError as error:
            raise EcoError(f"cannot read {path}: {error}")
        if "/*" in text:
            text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)

        # Keep group lines and the attributes read here, which skips the tables
        kept = []
        for line in text.split("\n"):
            if "{" in line or "}" in line:
                kept.append(line)
            elif ":" in line and line.split(":", 1)[0].strip() in KEPT_ATTRIBUTES:
                kept.append(line)
        types = {}
        stack = []
        count = 0
        for match in LIBERTY_TOKEN.finditer("\n".join(kept)):
            group, arguments, close, attribute, value = match.groups()
            if group:
                arguments = arguments.strip().strip('"')
                record = {"group": group, "name": arguments}
                parent = stack[-1] if stack else None
                if group == "cell" and parent and parent["group"] == "library":
                    record["cell"] = Cell(arguments)
                elif group == "type":
                    record["attributes"] = {}
                elif parent and "cell" in parent and group in ("pin", "bus"):
                    record["attributes"] = parent["cell"].pins.setdefault(arguments, {"group": group})
                elif parent and "cell" in parent and group in ("ff", "latch"):
                    record["attributes"] = {}
                    variables = [name.strip().strip('"') for name in arguments.split(",")]
                    parent["cell"].sequential.append((group, variables, record["attributes"]))
                elif parent and "cell" in parent and group == "statetable":
                    parent["cell"].statetable = True
                stack.append(record)
            elif close:
                if not stack:
                    raise EcoError(f"{path}: unbalanced braces")
                record = stack.pop()
                if "cell" in record:
                    cells[record["name"]] = (record["cell"], types)
                    count += 1
                elif record["group"] == "type" and stack and stack[-1]["group"] == "library":
                    bounds = record["attributes"]
                    if "bit_from" in bounds and "bit_to" in bounds:
                        types[record["name"]] = (int(bounds["bit_from"]), int(bounds["bit_to"]))
            elif attribute and stack:
                record = stack[-1]
                value = value.strip().strip('"')
                if "cell" in record and attribute == "clock_gating_integrated_cell":
                    record["cell"].gating = True
                elif "attributes" in record and attribute in PIN_ATTRIBUTES | STORAGE_ATTRIBUTES | TYPE_ATTRIBUTES:
                    record["attributes"][attribute] = value
        if stack:
            raise EcoError(f"{path}: {len(stack)} groups left open")
        if count == 0:
            raise EcoError(f"{path}: no cell")
    library = {}
    for name, (cell, types) in cells.items():
        cell.finish(types)
        library[name] = cell
    return library


# Verilog netlists

VERILOG_TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def literal_bits(token):
    if "'" not in token:
        return [bit for bit in format(int(token), "032b")]
    size, value = token.split("'", 1)
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "").lower()
    if base == 10:
        bits = list(format(int(digits), "b"))
    else:
        width = {2: 1, 8: 3, 16: 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x"] * width)
            else:
                bits.extend(format(int(digit, base), f"0{width}b"))
    size = int(size) if size else max(len(bits), 32)
    bits = ["0"] * max(0, size - len(bits)) + bits
    return bits[len(bits) - size:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.supplies = {}
        self.assigns = []
        self.instances = []

    def bits(self, expression):
        kind = expression[0]
        if kind == "id":
            _, name, select = expression
            if select is None:
                span = self.ranges.get(name)
                if span is None:
                    return [name]
                first, last = span
            else:
                first, last = select
                if last is None:
                    return [f"{name}[{first}]"]
            step = -1 if first > last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        if kind == "const":
            return [f"1'b{bit}" for bit in expression[1]]
        if kind == "concat":
            return [bit for item in expression[1] for bit in self.bits(item)]
        if kind == "repeat":
            return self.bits(expression[2]) * expression[1]
        raise EcoError(f"module {self.name}: unknown expression {expression!r}")


class Parser:
    def __init__(self, text, path):
        self.tokens = [token for token in VERILOG_TOKEN.findall(text) if token]
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise EcoError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise EcoError(f"{self.path}: expected {expected!r}, found {token!r} near token {self.position}")
        return token

    def name(self):
        token = self.take()
        if not (token[0].isalpha() or token[0] in "_\\"):
            raise EcoError(f"{self.path}: expected a name, found {token!r} near token {self.position}")
        return unescape(token)

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise EcoError(f"{self.path}: expected a number, found {token!r}")
        return int(token)

    def span(self):
        self.take("[")
        first = self.number()
        last = None
        if self.peek() == ":":
            self.take()
            last = self.number()
        self.take("]")
        return first, last

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            if self.peek()[0].isdigit() and "'" not in self.peek() and self.tokens[self.position + 1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression_list("}")
                self.take("}")
                return ("repeat", count, ("concat", inner))
            return ("concat", self.expression_list("}"))
        if token[0].isdigit() or token[0] == "'":
            return ("const", literal_bits(self.take()))
        name = self.name()
        select = self.span() if self.peek() == "[" else None
        return ("id", name, select)

    def expression_list(self, closing):
        items = [self.expression()]
        while self.peek() == ",":
            self.take()
            items.append(self.expression())
        self.take(closing)
        return items

    def modules(self):
        modules = {}
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                raise EcoError(f"{self.path}: expected module, found {token!r}")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.name())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.peek()
                if token in DECLARATIONS:
                    raise EcoError(f"{self.path}: module {module.name}: port declarations in the header are not read")
                module.ports.append(self.name())
                if self.peek() == ",":
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DECLARATIONS:
                span = None
                if self.peek() in ("wire", "reg"):
                    self.take()
                if self.peek() == "[":
                    span = self.span()
                while True:
                    name = self.name()
                    if span is not None:
                        module.ranges[name] = span
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    elif token in ("supply0", "supply1"):
                        module.supplies[name] = token[-1]
                    if self.take() == ";":
                        break
            elif token == "assign":
                while True:
                    target = self.expression()
                    self.take("=")
                    source = self.expression()
                    module.assigns.append((target, source))
                    if self.take() == ";":
                        break
            elif token[0].isalpha() or token[0] in "_\\":
                master = unescape(token)
                if self.peek() == "#":
                    raise EcoError(f"{self.path}: parameters on instance of {master} are not read")
                instance = self.name()
                self.take("(")
                connections = {}
                position = 0
                while self.peek() != ")":
                    if self.peek() == ".":
                        self.take()
                        pin = self.name()
                        if pin in connections:
                            raise EcoError(f"{self.path}: {instance}: pin {pin} connected twice")
                        self.take("(")
                        connections[pin] = None if self.peek() == ")" else self.expression()
                        self.take(")")
                    else:
                        connections[position] = self.expression()
                    position += 1
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append((master, instance, connections))
            else:
                raise EcoError(f"{self.path}: module {module.name}: unexpected {token!r}")


class Netlist:
    """Flat netlist: nets by number, instances with pin to net maps, port bits."""

    def __init__(self):
        self.names = []
        self.index = {}
        self.constants = {}
        self.instances = []
        self.inputs = {}
        self.outputs = {}
        self.physical = 0

    def net(self, name):
        number = self.index.get(name)
        if number is None:
            number = len(self.names)
            self.names.append(name)
            self.index[name] = number
        return number

    def copy(self):
        other = Netlist()
        other.names = list(self.names)
        other.index = dict(self.index)
        other.constants = dict(self.constants)
        other.instances = list(self.instances)
        other.inputs = dict(self.inputs)
        other.outputs = dict(self.outputs)
        other.physical = self.physical
        return other

    def finish(self, library):
        self.drivers = [None] * len(self.names)
        for number, value in self.constants.items():
            self.drivers[number] = ("const", value)
        for bit, number in self.inputs.items():
            if self.drivers[number] is not None:
                raise EcoError(f"net {self.names[number]} has more than one driver (port {bit})")
            self.drivers[number] = ("port", bit)
        self.by_name = {}
        for position, (name, master, pins) in enumerate(self.instances):
            if name in self.by_name:
                raise EcoError(f"two instances named {name}")
            self.by_name[name] = position
            cell = library[master]
            for pin in cell.outputs:
                number = pins.get(pin)
                if number is None:
                    continue
                if self.drivers[number] is not None:
                    raise EcoError(f"net {self.names[number]} has more than one driver ({name}/{pin})")
                self.drivers[number] = ("pin", position, pin)
        loaded = set()
        for name, master, pins in self.instances:
            cell = library[master]
            loaded.update(pins[pin] for pin in cell.inputs if pins.get(pin) is not None)
        loaded.update(self.outputs.values())
        self.undriven = sorted(number for number in loaded if self.drivers[number] is None)


def flatten(modules, top, library, path):
    if top not in modules:
        raise EcoError(f"{path}: no module {top}")
    netlist = Netlist()
    parent = []

    def net(name):
        number = netlist.net(name)
        while len(parent) <= number:
            parent.append(len(parent))
        return number

    def find(number):
        while parent[number] != number:
            parent[number] = parent[parent[number]]
            number = parent[number]
        return number

    leaves = []

    def expand(module, prefix, binding, depth):
        if depth > 32:
            raise EcoError(f"{path}: hierarchy deeper than 32 at {prefix}")
        local = dict(binding)

        def number(bit):
            found = local.get(bit)
            if found is None:
                if bit.startswith("1'b"):
                    found = net(bit)
                    netlist.constants[found] = bit[3:]
                elif bit in module.supplies:
                    found = net(f"1'b{module.supplies[bit]}")
                    netlist.constants[found] = module.supplies[bit]
                else:
                    found = net(prefix + bit)
                local[bit] = found
            return found

        if not prefix:
            for port in module.ports:
                direction = module.directions.get(port)
                if direction is None:
                    raise EcoError(f"{path}: port {port} of {top} has no direction")
                for bit in module.bits(("id", port, None)):
                    target = netlist.inputs if direction == "input" else netlist.outputs
                    target[bit] = number(bit)
        for target, source in module.assigns:
            targets, sources = module.bits(target), module.bits(source)
            if len(targets) != len(sources):
                raise EcoError(f"{path}: module {module.name}: assign of {len(sources)} bits to {len(targets)}")
            for left, right in zip(targets, sources):
                low, high = find(number(left)), find(number(right))
                if low == high:
                    continue
                if low in netlist.constants and high in netlist.constants:
                    raise EcoError(f"{path}: module {module.name}: constant assigned to constant")
                if low in netlist.constants:
                    parent[high] = low
                else:
                    parent[low] = high
        for master, name, connections in module.instances:
            if master in modules:
                child = modules[master]
                child_binding = {}
                for pin, expression in connections.items():
                    if isinstance(pin, int):
                        if pin >= len(child.ports):
                            raise EcoError(f"{path}: {prefix}{name}: too many connections")
                        pin = child.ports[pin]
                    if pin not in child.directions:
                        raise EcoError(f"{path}: {prefix}{name}: {master} has no port {pin}")
                    if expression is None:
                        continue
                    formal, actual = child.bits(("id", pin, None)), module.bits(expression)
                    if len(formal) != len(actual):
                        raise EcoError(f"{path}: {prefix}{name}.{pin}: {len(actual)} bits on a port of {len(formal)}")
                    for inner, outer in zip(formal, actual):
                        child_binding[inner] = number(outer)
                expand(child, f"{prefix}{name}/", child_binding, depth + 1)
                continue
            cell = library.get(master)
            if cell is None:
                if not connections:
                    netlist.physical += 1
                    continue
                raise EcoError(f"{path}: {prefix}{name}: no Liberty cell or module {master}")
            if cell.kind == "physical":
                netlist.physical += 1
                continue
            pins = {}
            for pin, expression in connections.items():
                if isinstance(pin, int):
                    raise EcoError(f"{path}: {prefix}{name}: connections by position to cell {master}")
                if pin not in cell.pins:
                    raise EcoError(f"{path}: {prefix}{name}: cell {master} has no pin {pin}")
                if expression is None:
                    continue
                actual = module.bits(expression)
                formal = cell.bits(pin)
                if len(formal) != len(actual):
                    raise EcoError(f"{path}: {prefix}{name}.{pin}: {len(actual)} bits on a pin of {len(formal)}")
                for inner, outer in zip(formal, actual):
                    pins[inner] = number(outer)
            leaves.append((prefix + name, master, pins))

    expand(modules[top], "", {}, 0)

    # Keep one number a net
    roots = {}
    names = []
    for number in range(len(netlist.names)):
        root = find(number)
        if root not in roots:
            roots[root] = len(names)
            names.append(netlist.names[root])
    remap = [roots[find(number)] for number in range(len(netlist.names))]
    flat = Netlist()
    flat.names = names
    flat.index = {name: number for number, name in enumerate(names)}
    flat.constants = {remap[number]: value for number, value in netlist.constants.items()}
    flat.instances = [(name, master, {pin: remap[number] for pin, number in pins.items()})
                      for name, master, pins in leaves]
    flat.inputs = {bit: remap[number] for bit, number in netlist.inputs.items()}
    flat.outputs = {bit: remap[number] for bit, number in netlist.outputs.items()}
    flat.physical = netlist.physical
    flat.finish(library)
    return flat


def read_netlist(path, top, library):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise EcoError(f"cannot read {path}: {error}")
    modules = Parser(text, path).modules()
    return flatten(modules, top, library, path)


# Simulation

class Model:
    """Evaluation order, start points and endpoints of one netlist."""

    def __init__(self, netlist, library, clocks):
        self.netlist = netlist
        self.library = library
        drivers = netlist.drivers
        logic = []
        pending = {}
        waiting = {}
        self.registers = {}
        self.sequential = {}
        for position, (name, master, pins) in enumerate(netlist.instances):
            cell = library[master]
            if cell.kind == "logic":
                for pin in cell.order:
                    if pins.get(pin) is None:
                        raise EcoError(f"input {pin} of {name} ({master}) is not connected")
                sources = {pins[pin] for pin in cell.order}
                count = 0
                for number in sources:
                    driver = drivers[number]
                    if driver and driver[0] == "pin" and library[netlist.instances[driver[1]][1]].kind == "logic":
                        waiting.setdefault(number, []).append(position)
                        count += 1
                pending[position] = count
                logic.append(position)
            else:
                self.sequential[name] = position
                if cell.kind == "register":
                    self.registers[name] = position

        # Order the logic cells
        ready = [position for position in logic if pending[position] == 0]
        order = []
        while ready:
            position = ready.pop()
            order.append(position)
            name, master, pins = netlist.instances[position]
            for pin in library[master].outputs:
                number = pins.get(pin)
                for load in waiting.pop(number, ()) if number is not None else ():
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        if len(order) != len(logic):
            stuck = sorted(netlist.instances[position][0] for position in logic if pending[position] > 0)
            raise EcoError(f"combinational loop through {len(stuck)} cells, among them {', '.join(stuck[:5])}")
        self.program = []
        self.logic = {}
        for position in order:
            name, master, pins = netlist.instances[position]
            cell = library[master]
            outputs = [(pins[pin], function) for pin, function in cell.functions.items() if pins.get(pin) is not None]
            sources = [pins[pin] for pin in cell.order]
            self.program.append((sources, outputs))
            for number, function in outputs:
                self.logic[number] = (sources, function)

        # Clock network
        self.clock_nets = set()
        stack = [netlist.inputs[port] for port in clocks if port in netlist.inputs]
        for name, position in self.sequential.items():
            _, master, pins = netlist.instances[position]
            cell = library[master]
            stack.extend(pins[pin] for pin in cell.clocks if pins.get(pin) is not None)
            if cell.kind == "gate":
                stack.extend(pins[pin] for pin in cell.outputs if pins.get(pin) is not None)
        while stack:
            number = stack.pop()
            if number in self.clock_nets:
                continue
            self.clock_nets.add(number)
            driver = drivers[number]
            if driver and driver[0] == "pin":
                _, master, pins = netlist.instances[driver[1]]
                cell = library[master]
                if cell.kind == "logic" and cell.buffer:
                    stack.append(pins[cell.inputs[0]])

        # Endpoints: data, control and macro inputs, output ports
        self.endpoints = {}
        for name, position in self.sequential.items():
            _, master, pins = netlist.instances[position]
            for pin in library[master].endpoint_pins():
                self.endpoints[("pin", name, pin)] = pins.get(pin)
        for bit, number in netlist.outputs.items():
            self.endpoints[("port", bit)] = number

    def clock_root(self, number):
        """Port, gate output or logic output that a clock net comes from."""
        drivers = self.netlist.drivers
        for _ in range(len(drivers)):
            driver = drivers[number]
            if driver is None:
                return f"undriven net {self.netlist.names[number]}"
            if driver[0] == "port":
                return driver[1]
            if driver[0] == "const":
                return f"constant {driver[1]}"
            name, master, pins = self.netlist.instances[driver[1]]
            cell = self.library[master]
            if cell.kind == "logic" and cell.buffer:
                number = pins[cell.inputs[0]]
                continue
            return f"{name}/{driver[2]}"
        raise EcoError("clock trace does not end")

    def simulate(self, seed, width):
        mask = (1 << width) - 1
        size = (width + 7) // 8
        netlist = self.netlist
        regions = pattern_regions(width)

        def vector(key):
            digest = hashlib.shake_256(f"{seed}:{key}".encode()).digest(size * BIAS_DRAWS)
            draws = [int.from_bytes(digest[index * size:(index + 1) * size], "little") & mask
                     for index in range(BIAS_DRAWS)]
            value = draws[0] & regions[0]
            for depth, (low, high) in enumerate(regions[1:], 2):
                conjunction, disjunction = draws[0], draws[0]
                for draw in draws[1:depth]:
                    conjunction &= draw
                    disjunction |= draw
                value |= (conjunction & low) | (disjunction & high)
            return value

        values = [None] * len(netlist.names)
        for number, value in netlist.constants.items():
            values[number] = mask if value == "1" else 0
        for bit, number in netlist.inputs.items():
            values[number] = vector(f"port:{bit}")
        for number in netlist.undriven:
            values[number] = vector(f"undriven:{netlist.names[number]}")
        for name, position in self.sequential.items():
            _, master, pins = netlist.instances[position]
            cell = self.library[master]
            if cell.kind == "register":
                for pin, value in cell.register_outputs(mask, vector(f"register:{name}")).items():
                    if pins.get(pin) is not None:
                        values[pins[pin]] = value
            else:
                for pin in cell.outputs:
                    if pins.get(pin) is not None:
                        values[pins[pin]] = vector(f"pin:{name}/{pin}")
        for sources, outputs in self.program:
            arguments = [values[number] for number in sources]
            for number, function in outputs:
                values[number] = function(mask, *arguments)
        return values


def pattern_regions(width):
    """Masks of the uniform patterns and of the pairs of sparse and dense ones.

    Half the patterns are uniform. The others come in pairs of regions in
    which a start point is 1 with probability 2**-k or 1 - 2**-k, because
    wide AND and OR trees (counter ends, address compares) never switch
    under uniform patterns alone.
    """
    share = width // (2 * (BIAS_DRAWS - 1) * 2)
    regions = []
    position = 0
    for _ in range(1, BIAS_DRAWS):
        low = ((1 << share) - 1) << position
        high = ((1 << share) - 1) << (position + share)
        regions.append((low, high))
        position += 2 * share
    uniform = ((1 << width) - 1) ^ ((1 << position) - 1)
    return [uniform] + regions


class Overflow(Exception):
    pass


class Decisions:
    """Reduced ordered decision diagrams for one proof."""

    BOTTOM = 1 << 62

    def __init__(self, budget):
        self.nodes = [(self.BOTTOM, 0, 0), (self.BOTTOM, 1, 1)]
        self.unique = {}
        self.cache = {}
        self.budget = budget

    def make(self, variable, low, high):
        if low == high:
            return low
        key = (variable, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.nodes) > self.budget:
                raise Overflow()
            found = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = found
        return found

    def apply(self, operation, left, right):
        if operation == "&":
            if left == 0 or right == 0:
                return 0
            if left == 1 or left == right:
                return right
            if right == 1:
                return left
        elif operation == "|":
            if left == 1 or right == 1:
                return 1
            if left == 0 or left == right:
                return right
            if right == 0:
                return left
        else:
            if left == right:
                return 0
            if left == 0:
                return right
            if right == 0:
                return left
        if left > right:
            left, right = right, left
        key = (operation, left, right)
        found = self.cache.get(key)
        if found is None:
            left_node, right_node = self.nodes[left], self.nodes[right]
            variable = min(left_node[0], right_node[0])
            left_low, left_high = left_node[1:] if left_node[0] == variable else (left, left)
            right_low, right_high = right_node[1:] if right_node[0] == variable else (right, right)
            found = self.make(variable, self.apply(operation, left_low, right_low),
                              self.apply(operation, left_high, right_high))
            self.cache[key] = found
        return found


class Handle:
    """Decision diagram node that the compiled Liberty functions can combine."""

    __slots__ = ("node",)
    decisions = None

    def __init__(self, node):
        self.node = node

    def combine(self, other, operation):
        other = other.node if isinstance(other, Handle) else int(bool(other))
        return Handle(Handle.decisions.apply(operation, self.node, other))

    def __and__(self, other):
        return self.combine(other, "&")

    def __or__(self, other):
        return self.combine(other, "|")

    def __xor__(self, other):
        return self.combine(other, "^")

    __rand__, __ror__, __rxor__ = __and__, __or__, __xor__


def weak_limit(width):
    return max(1, width // 64)


class Sweep:
    """Net of the start netlist that computes each net of the other netlist.

    Signatures only propose candidates. Every match is proved: the two cones
    are read back to a cut of nets already matched (through buffers and
    inverters) and compared as decision diagrams. A signature alone cannot
    be trusted, because a weak sub-function (fewer than width/64 ones or
    zeros, such as an 8-bit compare) hides the difference between two nets
    on nearly every pattern, and the router remaps small groups of cells.
    The proofs rest on the start points, which match by name. A net whose
    proof is too large stands on its signatures only if it and its inputs
    are all well exercised.
    """

    def __init__(self, start, other, seed, width):
        self.start, self.other = start, other
        self.start_values, self.other_values = start.simulate(seed, width), other.simulate(seed, width)
        start_values, other_values = self.start_values, self.other_values

        # A second simulation turns away most wrong candidates before any proof
        self.start_second, self.other_second = start.simulate(seed + 1, width), other.simulate(seed + 1, width)
        self.mask = (1 << width) - 1
        threshold = weak_limit(width)
        self.other_weak = [value is not None and number in other.logic
                           and not threshold <= value.bit_count() <= width - threshold
                           for number, value in enumerate(other_values)]
        self.counts = {"proved": 0, "refuted": 0, "unproved": 0, "by signature": 0, "unmatched": 0,
                       "endpoints by signature": 0}

        # Index the start netlist: signatures, ties, buffer and inverter roots, fanout
        drivers = start.netlist.drivers
        library = start.library
        self.ties = {}
        ranked = {}
        chains = {}
        for number, value in enumerate(start_values):
            driver = drivers[number]
            if value is None or number in start.clock_nets or driver is None or driver[0] == "const":
                continue
            rank = 0
            if driver[0] == "pin":
                cell = library[start.netlist.instances[driver[1]][1]]
                if cell.kind == "logic" and not cell.order:
                    self.ties.setdefault(value, number)
                    continue
                if cell.kind == "logic" and cell.buffer:
                    chains[number] = (start.logic[number][0][0], int(cell.buffer == "inverter"))
                    rank = int(cell.buffer == "buffer")
            if threshold <= value.bit_count() <= width - threshold:
                ranked.setdefault(value, []).append((rank, number))
        self.by_value = {value: [number for _, number in sorted(nets)] for value, nets in ranked.items()}
        # One root for buffer and inverter chains and for cloned cells
        self.roots = [(number, 0) for number in range(len(start_values))]
        shapes = {}
        for sources, outputs in start.program:
            for number, function in outputs:
                if number in chains:
                    root, parity = self.roots[chains[number][0]]
                    self.roots[number] = (root, parity ^ chains[number][1])
                    continue
                shape = (function.source, tuple(self.roots[source] for source in sources))
                self.roots[number] = shapes.setdefault(shape, (number, 0))
        # Bit position of every start net, the highest among its start points, to order variables
        self.positions = [-1] * len(start_values)
        for number in range(len(start_values)):
            if number not in start.logic:
                driver = drivers[number]
                name = start.netlist.names[number]
                if driver is not None and driver[0] == "pin":
                    name = f"{start.netlist.instances[driver[1]][0]}/{driver[2]}"
                bits = re.findall(r"\[(\d+)\]", name)
                self.positions[number] = int(bits[-1]) if bits else -1
        for sources, outputs in start.program:
            position = max((self.positions[source] for source in sources), default=-1)
            for number, _ in outputs:
                self.positions[number] = position
        self.fanout = {}
        for number, (sources, _) in start.logic.items():
            for source in set(sources):
                self.fanout.setdefault(source, []).append(number)

        # Match the other netlist in evaluation order, a complement with parity 1
        self.mapped = [None] * len(other_values)
        self.parity = [0] * len(other_values)
        for number, driver in enumerate(other.netlist.drivers):
            value = other_values[number]
            if number in other.logic or value is None:
                continue
            if driver is not None and driver[0] == "const":
                self.mapped[number] = self.ties.get(value)
            elif driver is not None:
                found = [net for net in self.by_value.get(value, ()) if net not in start.logic]
                self.mapped[number] = found[0] if found else None
        for sources, outputs in other.program:
            for number, _ in outputs:
                if not sources:
                    self.mapped[number] = self.ties.get(other_values[number])
                    continue
                for candidate, parity in self.candidates(number, sources):
                    proved = self.prove(number, candidate, parity)
                    if proved is None and self.strong(number, sources):
                        self.counts["by signature"] += 1
                        proved = True
                    if proved:
                        self.mapped[number] = candidate
                        self.parity[number] = parity
                        break
                else:
                    self.counts["unmatched"] += 1

    def candidates(self, number, sources):
        """Start nets that match this net or its complement on both simulations.

        The net of the same name comes first, then the nets of the same
        signature, then, for a weak net, the nets below the matches of its
        inputs, those below the most inputs first.
        """
        value, second = self.other_values[number], self.other_second[number]
        found = []

        def agrees(net):
            parity = int(self.start_values[net] != value)
            flip = self.mask if parity else 0
            if self.start_values[net] ^ flip != value or self.start_second[net] ^ flip != second:
                return None
            return parity

        same = self.start.netlist.index.get(self.other.netlist.names[number])
        if same is not None and same not in self.start.clock_nets and agrees(same) is not None:
            found.append((same, agrees(same)))
        for wanted in (value, value ^ self.mask):
            for net in self.by_value.get(wanted, ()):
                parity = agrees(net)
                if parity is not None and (net, parity) not in found:
                    found.append((net, parity))
        if self.other_weak[number]:
            anchors = {self.roots[self.mapped[source]][0] for source in sources if self.mapped[source] is not None}
            hits = {}
            for anchor in anchors:
                level, seen = {anchor}, {anchor}
                for _ in range(NEIGHBOUR_DEPTH):
                    following = set()
                    for net in level:
                        for load in self.fanout.get(net, ()):
                            if load not in seen and load not in self.start.clock_nets and len(seen) < NEIGHBOUR_SPAN:
                                seen.add(load)
                                following.add(load)
                    level = following
                for net in seen - {anchor}:
                    if agrees(net) is not None:
                        hits[net] = hits.get(net, 0) + 1
            for net in sorted(hits, key=lambda net: (-hits[net], net)):
                if (net, agrees(net)) not in found:
                    found.append((net, agrees(net)))
        return found[:NEIGHBOUR_LIMIT]

    def strong(self, number, sources):
        """Whether a net and its inputs are all well exercised, so that its signature can stand."""
        return not self.other_weak[number] and not any(self.other_weak[source] for source in sources)

    def match(self, number):
        """Start net of the same polarity, or None."""
        return self.mapped[number] if self.parity[number] == 0 else None

    def cone(self, model, root, leaf):
        """Cells back from root to the leaves, in evaluation order, with the leaves' keys."""
        order, leaves, seen = [], {}, set()
        stack = [(root, False)]
        while stack:
            if len(order) > PROOF_CELLS:
                raise Overflow()
            number, expanded = stack.pop()
            if expanded:
                order.append(number)
                continue
            if number in seen:
                continue
            seen.add(number)
            key = leaf(number) if number != root or number not in model.logic else None
            if key is not None:
                leaves[number] = key
                continue
            stack.append((number, True))
            stack.extend((source, False) for source in model.logic[number][0] if source not in seen)
        return order, leaves

    def prove(self, number, candidate, parity=0):
        """Prove a net of the other netlist equal to a start net (or its complement), over a common cut.

        A cut net can depend on another cut net, which makes two equal cones
        read as different. So a failed comparison opens the whole cut on the
        other side and tries again, up to PROOF_OPENINGS times.
        """
        other, start = self.other, self.start
        expanded = set()

        def other_leaf(net):
            found = self.mapped[net]
            if net not in other.logic:
                return self.roots[found] if found is not None else (("new", net), 0)
            if found is None or net in expanded:
                return None
            root, flip = self.roots[found]
            return root, flip ^ self.parity[net]

        try:
            for opening in range(PROOF_OPENINGS + 1):
                for _ in range(PROOF_ROUNDS):
                    other_order, other_leaves = self.cone(other, number, other_leaf)
                    wanted = {key for key, _ in other_leaves.values()}

                    def start_leaf(net):
                        root = self.roots[net]
                        return root if net not in start.logic or root[0] in wanted else None

                    start_order, start_leaves = self.cone(start, candidate, start_leaf)
                    reached = {key for key, _ in start_leaves.values()}
                    unused = [net for net, (key, _) in other_leaves.items()
                              if key not in reached and net in other.logic]
                    if not unused and reached > wanted:
                        # The start cone took another path to its start points
                        unused = [net for net in other_leaves if net in other.logic]
                    if not unused:
                        break
                    expanded.update(unused)
                if self.compare(other_order, other_leaves, number, start_order, start_leaves, candidate, parity):
                    self.counts["proved"] += 1
                    return True
                closed = [net for net in other_leaves if net in other.logic]
                if not closed:
                    break
                expanded.update(closed)
        except Overflow:
            self.counts["unproved"] += 1
            return None
        self.counts["refuted"] += 1
        return False

    def compare(self, other_order, other_leaves, number, start_order, start_leaves, candidate, parity):
        """Whether the two cones compute the same function of their cut, as decision diagrams."""
        decisions = Decisions(PROOF_NODES)
        Handle.decisions = decisions
        # Interleave the bits of buses, which keeps adders and compares small
        keys = []
        for key, _ in list(other_leaves.values()) + list(start_leaves.values()):
            if key not in keys:
                keys.append(key)
        keys.sort(key=lambda key: self.positions[key] if isinstance(key, int) else -1)
        variables = {key: index for index, key in enumerate(keys)}
        results = []
        for model, order, leaves, root in ((self.other, other_order, other_leaves, number),
                                           (self.start, start_order, start_leaves, candidate)):
            nodes = {}
            for net, (key, flip) in leaves.items():
                driver = model.netlist.drivers[net]
                if driver is not None and driver[0] == "const":
                    nodes[net] = int(driver[1] == "1")
                else:
                    nodes[net] = decisions.make(variables[key], flip, 1 - flip)
            for net in order:
                sources, function = model.logic[net]
                result = function(Handle(1), *[Handle(nodes[source]) for source in sources])
                nodes[net] = result.node if isinstance(result, Handle) else int(bool(result))
            results.append(nodes[root])
        return results[0] == (decisions.apply("^", results[1], 1) if parity else results[1])

    def same(self, number, start_number):
        """Whether an endpoint net of the other netlist equals one of the start netlist."""
        if number is None or start_number is None:
            return number is None and start_number is None
        if self.other_values[number] != self.start_values[start_number] \
                or self.other_second[number] != self.start_second[start_number]:
            return False
        found = self.match(number)
        if found is not None and self.roots[found] == self.roots[start_number]:
            return True
        proved = self.prove(number, start_number)
        if proved is None:
            # Too large to prove: both simulations agree, which has to do
            self.counts["endpoints by signature"] += 1
            return True
        return proved


def endpoint_text(key):
    return f"port {key[1]}" if key[0] == "port" else f"{key[1]}/{key[2]}"


def summarize(keys, limit=12):
    """Group endpoint names by their bit-free form for the report."""
    groups = {}
    for key in keys:
        groups.setdefault(re.sub(r"\[\d+\]", "[*]", endpoint_text(key)), []).append(key)
    lines = [f"  {name}: {len(members)}" for name, members in sorted(groups.items())]
    if len(lines) > limit:
        lines = lines[:limit] + [f"  ... and {len(lines) - limit} more groups"]
    return lines


def ignored(key, ports):
    if key[0] != "port":
        return False
    return any(key[1] == port or key[1].startswith(port + "[") for port in ports)


# Patch

class PatchBuilder:
    def __init__(self, start, new, sweep, prefix, tie_masters):
        self.start, self.new = start, new
        self.sweep = sweep
        self.prefix = prefix
        self.tie_masters = tie_masters
        self.memo = {}
        self.cells = []
        self.copies = {}
        self.net_count = 0
        self.start_names = set(start.netlist.names)
        self.start_instances = set(start.netlist.by_name)
        self.new_register_nets = {}

    def new_net(self):
        self.net_count += 1
        name = f"{self.prefix}_net_{self.net_count}"
        if name in self.start_names:
            raise EcoError(f"new net name {name} is taken in the start netlist")
        return name

    def new_instance(self):
        name = f"{self.prefix}_{len(self.cells) + 1}"
        if name in self.start_instances:
            raise EcoError(f"new instance name {name} is taken in the start netlist")
        return name

    def direct(self, number):
        """Reference of a new netlist net without copying, or None."""
        new = self.new
        if number in new.clock_nets:
            raise EcoError(f"a cone reaches the clock net {new.netlist.names[number]}")
        if number in self.new_register_nets:
            return ("new", self.new_register_nets[number])
        found = self.sweep.match(number)
        if found is not None:
            return ("existing", found)
        driver = new.netlist.drivers[number]
        if driver is None:
            raise EcoError(f"net {new.netlist.names[number]} of the new netlist is undriven and has no match")
        if driver[0] == "port":
            raise EcoError(f"port {driver[1]} of the new netlist has no match in the start netlist")
        if driver[0] == "pin":
            name, master, _ = new.netlist.instances[driver[1]]
            if new.library[master].kind != "logic":
                raise EcoError(f"{name}/{driver[2]} ({master}) of the new netlist has no match in the start netlist")
        return None

    def copy(self, number):
        driver = self.new.netlist.drivers[number]
        if driver[0] == "const":
            master = self.tie_masters.get(driver[1])
            if master is None:
                raise EcoError(f"no tie cell for constant {driver[1]}")
            name = self.new_instance()
            output = self.new_net()
            self.cells.append({"name": name, "master": master[0], "pins": {master[1]: output}})
            return ("new", output)
        position = driver[1]
        if position in self.copies:
            return self.copies[position][driver[2]]
        _, master, pins = self.new.netlist.instances[position]
        cell = self.new.library[master]
        name = self.new_instance()
        record = {"name": name, "master": master, "pins": {}}
        for pin in cell.inputs:
            if pins.get(pin) is not None:
                record["pins"][pin] = self.memo[pins[pin]]
        outputs = {}
        for pin in cell.outputs:
            if pins.get(pin) is None:
                continue
            output = self.new_net()
            record["pins"][pin] = output
            outputs[pin] = ("new", output)
            other = pins[pin]
            if other != number and other not in self.memo and self.sweep.match(other) is None:
                self.memo[other] = outputs[pin]
        self.cells.append(record)
        self.copies[position] = outputs
        return outputs[driver[2]]

    def resolve(self, root):
        if root is None:
            return None
        stack = [root]
        while stack:
            number = stack[-1]
            if number in self.memo:
                stack.pop()
                continue
            reference = self.direct(number)
            if reference is not None:
                self.memo[number] = reference
                stack.pop()
                continue
            driver = self.new.netlist.drivers[number]
            if driver[0] == "pin":
                _, master, pins = self.new.netlist.instances[driver[1]]
                if driver[1] not in self.copies:
                    cell = self.new.library[master]
                    missing = [pins[pin] for pin in cell.inputs if pins.get(pin) is not None and pins[pin] not in self.memo]
                    if missing:
                        stack.extend(missing)
                        continue
            self.memo[number] = self.copy(number)
            stack.pop()
        return self.memo[root]

    def reference(self, item):
        if item is None:
            return None
        kind, value = item
        if kind == "existing":
            return {"existing": self.start.netlist.names[value]}
        return {"new": value}


def cone_size(model, roots):
    seen = set()
    stack = [number for number in roots if number is not None]
    visited = set()
    while stack:
        number = stack.pop()
        if number in visited:
            continue
        visited.add(number)
        driver = model.netlist.drivers[number]
        if not driver or driver[0] != "pin":
            continue
        position = driver[1]
        _, master, pins = model.netlist.instances[position]
        cell = model.library[master]
        if cell.kind != "logic" or position in seen:
            continue
        seen.add(position)
        stack.extend(pins[pin] for pin in cell.order)
    return len(seen)


def apply_patch(start, patch, library, clocks):
    """Start netlist with the patch applied, for the self-check."""
    netlist = start.netlist.copy()
    created = set()

    def number(reference, where):
        if reference is None:
            return None
        if "existing" in reference:
            found = netlist.index.get(reference["existing"])
            if found is None or found in created:
                raise EcoError(f"{where}: no net {reference['existing']} in the start netlist")
            return found
        name = reference["new"]
        if name in start.netlist.index:
            raise EcoError(f"{where}: new net {name} is taken in the start netlist")
        created.add(netlist.net(name))
        return netlist.index[name]

    for cell in patch["cells"]:
        pins = {pin: number(value if isinstance(value, dict) else {"new": value}, cell["name"])
                for pin, value in cell["pins"].items()}
        netlist.instances.append((cell["name"], cell["master"], pins))
    for register in patch["new_registers"]:
        master = library[register["master"]]
        root = register["clock_root"]
        if "/" in root:
            instance, pin = root.rsplit("/", 1)
            position = start.netlist.by_name.get(instance)
            clock = start.netlist.instances[position][2].get(pin) if position is not None else None
        else:
            clock = start.netlist.inputs.get(root)
        if clock is None:
            raise EcoError(f"register {register['name']}: clock root {root} is not in the start netlist")
        pins = {master.data_pin: number(register["d"], register["name"]),
                "QN": number({"new": register["qn"]}, register["name"])}
        pins.update({pin: clock for pin in master.clocks})
        netlist.instances.append((register["name"], register["master"], pins))
    positions = {name: position for position, (name, _, _) in enumerate(netlist.instances)}
    for connection in patch["connections"]:
        position = positions.get(connection["instance"])
        if position is None:
            raise EcoError(f"connection to missing instance {connection['instance']}")
        name, master, pins = netlist.instances[position]
        if connection["pin"] not in library[master].inputs:
            raise EcoError(f"connection to {name}: {master} has no input {connection['pin']}")
        pins = dict(pins)
        target = number(connection["net"], name)
        if target is None:
            pins.pop(connection["pin"], None)
        else:
            pins[connection["pin"]] = target
        netlist.instances[position] = (name, master, pins)
    for port in patch["ports"]:
        if port["port"] not in netlist.outputs:
            raise EcoError(f"no output port {port['port']}")
        netlist.outputs[port["port"]] = number(port["net"], port["port"])
    netlist.finish(library)
    return Model(netlist, library, clocks)


# Main

def main(argv=None):
    parser = argparse.ArgumentParser(description="Functional ECO patch by cone copy and net reuse")
    parser.add_argument("--start", required=True, help="routed flat netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, repeatable")
    parser.add_argument("--top", default="hogfish_cmr")
    parser.add_argument("--out", help="patch JSON to write")
    parser.add_argument("--check", help="patch JSON to apply and check, in place of computing one")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--clock", action="append", help="clock port, repeatable (default clk, tb_clk, tck)")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output port left out of the comparison, repeatable")
    parser.add_argument("--allow-removed", action="store_true",
                        help="report endpoints and registers that the new netlist lacks without failing")
    args = parser.parse_args(argv)
    if args.patterns < 64:
        parser.error("--patterns must be at least 64")
    if (args.out is None) == (args.check is None):
        parser.error("give exactly one of --out and --check")
    clocks = args.clock or list(DEFAULT_CLOCKS)
    began = time.time()
    try:
        return run(args, clocks, began)
    except EcoError as error:
        say(f"FAIL {error}")
        return 1


def run(args, clocks, began):
    def elapsed():
        return f"{time.time() - began:.1f} s"

    library = read_liberty(args.liberty)
    say(f"read {len(args.liberty)} Liberty files, {len(library)} cells ({elapsed()})")

    models = {}
    for role, path in (("start", args.start), ("new", args.new)):
        netlist = read_netlist(path, args.top, library)
        model = Model(netlist, library, clocks)
        models[role] = model
        say(f"{role} {path}: {len(netlist.instances)} cells, {len(model.registers)} registers, "
            f"{len(model.sequential) - len(model.registers)} gates and macros, {len(netlist.names)} nets, "
            f"{len(model.clock_nets)} clock nets, {netlist.physical} physical cells ({elapsed()})")
        if netlist.undriven:
            shown = ", ".join(netlist.names[number] for number in netlist.undriven[:5])
            say(f"warning: {role} has {len(netlist.undriven)} undriven nets with loads: {shown}")
    start, new = models["start"], models["new"]

    # Ports must agree
    for kind in ("inputs", "outputs"):
        start_ports, new_ports = set(getattr(start.netlist, kind)), set(getattr(new.netlist, kind))
        if start_ports != new_ports:
            difference = sorted(start_ports ^ new_ports)
            raise EcoError(f"{kind} differ between the netlists: {', '.join(difference[:8])}")

    # Check a given patch only
    if args.check:
        try:
            patch = json.loads(Path(args.check).read_text())
        except (OSError, ValueError) as error:
            raise EcoError(f"cannot read patch {args.check}: {error}")
        missing = [field for field in ("new_registers", "cells", "connections", "ports") if field not in patch]
        if missing:
            raise EcoError(f"patch {args.check} lacks {', '.join(missing)}")
        new_keys = {key for key in new.endpoints if not ignored(key, args.ignore_port)}
        self_check(start, new, patch, library, clocks, args, new_keys, elapsed)
        say("PASS")
        return 0

    # Signatures and matches
    sweep = Sweep(start, new, args.seed, args.patterns)
    matched = sum(1 for number in new.logic if sweep.mapped[number] is not None)
    say(f"simulated {args.patterns} patterns, seed {args.seed}; {matched} of {len(new.logic)} logic nets of the "
        f"new netlist have a match, {sum(sweep.other_weak)} weak; proofs {sweep.counts['proved']} held, "
        f"{sweep.counts['refuted']} failed, {sweep.counts['unproved']} too large, of which "
        f"{sweep.counts['by signature']} strong nets matched by signature alone ({elapsed()})")

    # Registers, gates and macros
    removed = sorted(set(start.sequential) - set(new.sequential))
    added = sorted(set(new.sequential) - set(start.sequential))
    new_registers = [name for name in added if name in new.registers]
    added_other = [name for name in added if name not in new.registers]
    if added_other:
        raise EcoError(f"the new netlist adds gates or macros, which a patch cannot: {', '.join(added_other[:5])}")
    for name in start.sequential.keys() & new.sequential.keys():
        start_kind = library[start.netlist.instances[start.sequential[name]][1]].kind
        new_kind = library[new.netlist.instances[new.sequential[name]][1]].kind
        if start_kind != new_kind:
            raise EcoError(f"{name} is a {start_kind} in the start netlist and a {new_kind} in the new one")

    # Clock roots of the sequential cells
    roots_differ = []
    for name in sorted(start.sequential.keys() & new.sequential.keys()):
        roots = []
        for model in (start, new):
            _, master, pins = model.netlist.instances[model.sequential[name]]
            roots.append(tuple(sorted((pin, model.clock_root(pins[pin])) for pin in library[master].clocks
                                      if pins.get(pin) is not None)))
        if roots[0] != roots[1]:
            roots_differ.append((name, roots))
    say(f"clock roots: {len(start.sequential.keys() & new.sequential.keys())} cells compared, "
        f"{len(roots_differ)} differ")
    for name, roots in roots_differ[:10]:
        say(f"  {name}: start {roots[0]}, new {roots[1]}")
    if roots_differ:
        raise EcoError(f"{len(roots_differ)} cells change clock, which the patch does not carry")

    # Endpoints
    ports = args.ignore_port
    start_keys = {key for key in start.endpoints if not ignored(key, ports)}
    new_keys = {key for key in new.endpoints if not ignored(key, ports)}
    common = start_keys & new_keys
    missing = sorted(start_keys - new_keys)
    extra = sorted(new_keys - start_keys)

    changed = []
    unproved = []
    for key in sorted(common):
        before = sweep.counts["endpoints by signature"]
        if not sweep.same(new.endpoints[key], start.endpoints[key]):
            changed.append(key)
        elif sweep.counts["endpoints by signature"] > before:
            unproved.append(key)
    new_endpoints = [key for key in extra if key[0] == "pin" and key[1] in new_registers]
    unexplained = [key for key in extra if key not in new_endpoints]
    say(f"endpoints: {len(common)} in both, {len(changed)} changed, {len(new_endpoints)} new, "
        f"{len(missing)} removed; {len(start.endpoints) - len(start_keys)} ignored ports; "
        f"{sweep.counts['endpoints by signature']} equal on both simulations but too large to prove")
    for line in summarize(changed):
        say(f"changed{line}")
    for line in summarize(unproved, limit=6):
        say(f"equal by signature only{line}")
    for line in summarize([("pin", name, "D") for name in new_registers]):
        say(f"new register{line}")
    if unexplained:
        raise EcoError(f"new endpoints outside new registers: {', '.join(map(endpoint_text, unexplained[:5]))}")
    if missing or removed:
        for line in summarize(missing):
            say(f"removed endpoint{line}")
        for name in removed[:10]:
            say(f"removed cell {name}")
        if not args.allow_removed:
            raise EcoError(f"{len(missing)} endpoints and {len(removed)} registers, gates or macros "
                           "of the start netlist are not in the new netlist")

    # Patch
    tie_masters = {}
    for model in (new, start):
        for name, master, pins in model.netlist.instances:
            cell = library[master]
            if cell.kind == "logic" and not cell.order and len(cell.outputs) == 1:
                constant = "1" if cell.functions[cell.outputs[0]](1) else "0"
                tie_masters.setdefault(constant, (master, cell.outputs[0]))
    builder = PatchBuilder(start, new, sweep, args.prefix, tie_masters)
    registers = []
    for name in new_registers:
        position = new.sequential[name]
        _, master, pins = new.netlist.instances[position]
        cell = library[master]
        extra_pins = [pin for pin in cell.inputs if pin not in cell.clocks and pin != cell.data_pin
                      and pins.get(pin) is not None]
        if extra_pins or cell.outputs != ["QN"] or name in start.netlist.by_name:
            raise EcoError(f"new register {name} ({master}) is not a plain D flop with QN and a free name")
        output = builder.new_net()
        if pins.get("QN") is not None:
            builder.new_register_nets[pins["QN"]] = output
        clock = [pins[pin] for pin in cell.clocks if pins.get(pin) is not None]
        if not clock:
            raise EcoError(f"new register {name} has no clock")
        registers.append({"name": name, "master": master, "d_net": pins.get(cell.data_pin), "qn": output,
                          "clock_root": new.clock_root(clock[0])})
    connections = []
    port_moves = []
    for key in changed:
        reference = builder.reference(builder.resolve(new.endpoints[key]))
        if key[0] == "port":
            port_moves.append({"port": key[1], "net": reference})
        else:
            connections.append({"instance": key[1], "pin": key[2], "net": reference})
    for register in registers:
        register["d"] = builder.reference(builder.resolve(register.pop("d_net")))
    cells = []
    for cell in builder.cells:
        cells.append({"name": cell["name"], "master": cell["master"],
                      "pins": {pin: (value if isinstance(value, str) else builder.reference(value))
                               for pin, value in cell["pins"].items()}})
    reused = set()
    for item in [c["net"] for c in connections] + [p["net"] for p in port_moves] + [r["d"] for r in registers] + \
            [value for cell in cells for value in cell["pins"].values()]:
        if isinstance(item, dict) and "existing" in item:
            reused.add(item["existing"])
    roots = [new.endpoints[key] for key in changed] + \
        [new.endpoints[key] for key in new_endpoints]
    figures = {
        "cone_cells": cone_size(new, roots),
        "copied_cells": len(cells),
        "new_registers": len(registers),
        "changed_endpoints": len(changed),
        "reused_nets": len(reused),
    }
    patch = {
        "changed_endpoints": [{"port": key[1]} if key[0] == "port" else {"instance": key[1], "pin": key[2]}
                              for key in changed],
        "new_registers": [{"name": r["name"], "master": r["master"], "d": r["d"], "qn": r["qn"],
                           "clock_root": r["clock_root"]} for r in registers],
        "cells": cells,
        "connections": connections,
        "ports": port_moves,
        "figures": figures,
    }
    say(f"patch: {figures['cone_cells']} cone cells, {figures['copied_cells']} copied after reuse, "
        f"{figures['new_registers']} new registers, {figures['reused_nets']} nets reused ({elapsed()})")
    clock_roots = {}
    for register in patch["new_registers"]:
        clock_roots[register["clock_root"]] = clock_roots.get(register["clock_root"], 0) + 1
    if clock_roots:
        say("new registers by clock root: " + ", ".join(f"{root} {count}" for root, count in sorted(clock_roots.items())))

    self_check(start, new, patch, library, clocks, args, new_keys, elapsed)
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(patch, indent=1) + "\n")
    say(f"wrote {out} ({elapsed()})")
    say("PASS")
    return 0


def self_check(start, new, patch, library, clocks, args, new_keys, elapsed):
    """Apply the patch to the start netlist and compare every endpoint again with fresh vectors."""
    check_seed = args.seed + 7919
    try:
        patched = apply_patch(start, patch, library, clocks)
    except (KeyError, TypeError, AttributeError, ValueError) as error:
        raise EcoError(f"malformed patch: {error!r}")
    check = Sweep(patched, new, check_seed, args.patterns)
    mismatches = []
    for key in sorted(new_keys):
        if key not in patched.endpoints:
            mismatches.append((key, "missing"))
        elif not check.same(new.endpoints[key], patched.endpoints[key]):
            mismatches.append((key, "differs"))
    say(f"self-check: seed {check_seed}, {len(new_keys)} endpoints compared, {len(mismatches)} mismatches, "
        f"{check.counts['endpoints by signature']} equal on both simulations but too large to prove ({elapsed()})")
    for key, reason in mismatches[:10]:
        say(f"  {endpoint_text(key)} {reason}")
    if mismatches:
        raise EcoError("the patched start netlist does not match the new netlist")


if __name__ == "__main__":
    sys.exit(main())
