#!/usr/bin/env python3

import argparse
import fnmatch
import glob
import gzip
import hashlib
import heapq
import json
import os
import random
import re
import resource
import sys
import time


class EcoError(Exception):
    pass


# Boolean expressions

LIBERTY_LEVELS = ((("+", "|"), "|", False), (("*", "&"), "&", True), (("^",), "^", False))
VERILOG_LEVELS = ((("|",), "|", False), (("^",), "^", False), (("&",), "&", False))

LIBERTY_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")
VERILOG_TOKEN = re.compile(r"\s*(1'[bB][01]|\\\S+|[A-Za-z_$][A-Za-z0-9_.$\[\]:]*|[01]|[~!()&|^])")


def tokenize_expression(text, pattern):
    tokens = []
    position = 0
    text = text.rstrip()
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise EcoError(f"cannot read expression {text!r} at {text[position:]!r}")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


def parse_expression(text, style="liberty"):
    if style == "liberty":
        tokens, levels = tokenize_expression(text, LIBERTY_TOKEN), LIBERTY_LEVELS
    else:
        tokens, levels = tokenize_expression(text, VERILOG_TOKEN), VERILOG_LEVELS
    position = 0
    operators = {"!", "~", "'", "(", ")", "*", "&", "+", "|", "^"}

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise EcoError(f"expression {text!r} ends early")
        position += 1
        return tokens[position - 1]

    def starts_operand(token):
        return token is not None and (token in ("!", "~", "(") or token not in operators)

    def level(k):
        if k == len(levels):
            return unary()
        symbols, name, implicit = levels[k]
        items = [level(k + 1)]
        while True:
            token = peek()
            if token in symbols:
                take()
                items.append(level(k + 1))
            elif implicit and starts_operand(token):
                items.append(level(k + 1))
            else:
                break
        return items[0] if len(items) == 1 else (name, *items)

    def unary():
        token = take()
        if token in ("!", "~"):
            node = ("!", unary())
        elif token == "(":
            node = level(0)
            if take() != ")":
                raise EcoError(f"unbalanced parentheses in {text!r}")
        elif token in ("0", "1'b0", "1'B0"):
            node = ("c", 0)
        elif token in ("1", "1'b1", "1'B1"):
            node = ("c", 1)
        elif token in operators:
            raise EcoError(f"unexpected {token!r} in {text!r}")
        else:
            node = ("v", token[1:] if token.startswith("\\") else token)
        while peek() == "'":
            take()
            node = ("!", node)
        return node

    tree = level(0)
    if position != len(tokens):
        raise EcoError(f"trailing text in expression {text!r}")
    return tree


def expression_variables(node, found=None):
    found = [] if found is None else found
    if node[0] == "v":
        if node[1] not in found:
            found.append(node[1])
    elif node[0] != "c":
        for item in node[1:]:
            expression_variables(item, found)
    return found


def expression_code(node, names):
    kind = node[0]
    if kind == "v":
        return names[node[1]]
    if kind == "c":
        return "M" if node[1] else "0"
    if kind == "!":
        return f"({expression_code(node[1], names)} ^ M)"
    return "(" + f" {kind} ".join(expression_code(item, names) for item in node[1:]) + ")"


class Function:
    """A Boolean function over named variables, compiled per pattern width."""

    __slots__ = ("text", "tree", "args", "compiled")

    def __init__(self, text, tree):
        self.text = text
        self.tree = tree
        self.args = tuple(expression_variables(tree))
        self.compiled = {}

    def callable(self, mask):
        function = self.compiled.get(mask)
        if function is None:
            names = {arg: f"v{k}" for k, arg in enumerate(self.args)}
            parameters = "".join(f"v{k}, " for k in range(len(self.args)))
            function = eval(f"lambda {parameters}M=(1 << {mask.bit_length()}) - 1: "
                            f"{expression_code(self.tree, names)}")
            self.compiled[mask] = function
        return function

    def evaluate(self, values, mask):
        return self.callable(mask)(*[values[arg] for arg in self.args])


# Liberty

LIBERTY_ITEM = re.compile(
    r'([A-Za-z_]\w*)\s*\(([^)]*)\)\s*([{;])|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\})')
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
LIBERTY_TYPE = re.compile(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}')
FLAVOUR_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")


def liberty_groups(text):
    """Nested groups of a Liberty block as dicts: type, name, attributes and children."""
    root = {"type": None, "name": None, "attributes": {}, "children": []}
    stack = [root]
    for match in LIBERTY_ITEM.finditer(text.replace("\\\n", " ")):
        group_type, args, end, attribute, value, close = match.groups()
        if group_type is not None:
            if end == "{":
                group = {"type": group_type, "name": args.strip().strip('"'), "attributes": {},
                         "children": []}
                stack[-1]["children"].append(group)
                stack.append(group)
        elif attribute is not None:
            stack[-1]["attributes"][attribute] = value.strip().strip('"')
        elif close is not None and len(stack) > 1:
            stack.pop()
    return root


def bus_bits(bus_type, types):
    if bus_type not in types:
        raise EcoError(f"Liberty bus type {bus_type} is not defined")
    first, last = types[bus_type]
    step = -1 if first > last else 1
    return list(range(first, last + step, step))


class Master:
    __slots__ = ("name", "kind", "direction", "buses", "functions", "state_vars", "sequential",
                 "inverted", "data_pin", "inputs", "outputs", "role")

    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.direction = {}
        self.buses = {}
        self.functions = {}
        self.state_vars = ()
        self.sequential = {}
        self.inverted = False
        self.data_pin = None
        self.inputs = []
        self.outputs = []
        self.role = None


def build_master(name, group, types):
    for child in group["children"]:
        if child["type"] == "type":
            attributes = child["attributes"]
            types[child["name"]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    master = Master(name, "comb")
    pin_attributes = {}
    for child in group["children"]:
        if child["type"] == "pin":
            for pin_name in child["name"].replace('"', "").split(","):
                pin_attributes[pin_name.strip()] = child["attributes"]
        elif child["type"] == "bus":
            attributes = child["attributes"]
            bits = [f"{child['name']}[{bit}]" for bit in bus_bits(attributes.get("bus_type"), types)]
            master.buses[child["name"]] = bits
            for bit in bits:
                pin_attributes[bit] = attributes
    for pin_name, attributes in pin_attributes.items():
        direction = attributes.get("direction")
        if direction == "internal":
            continue
        if direction not in ("input", "output"):
            raise EcoError(f"{name}: pin {pin_name} has direction {direction}")
        master.direction[pin_name] = direction
        (master.outputs if direction == "output" else master.inputs).append(pin_name)
        text = attributes.get("function")
        if direction == "output" and text is not None:
            master.functions[pin_name] = Function(text, parse_expression(text))

    storage = [child for child in group["children"] if child["type"] in ("ff", "latch", "statetable")]
    if len(storage) > 1:
        raise EcoError(f"{name}: more than one ff, latch or statetable group")
    if storage:
        store = storage[0]
        if store["type"] == "statetable":
            master.kind = "statetable"
        else:
            master.kind = store["type"]
            variables = [item.strip() for item in store["name"].split(",")]
            if len(variables) != 2:
                raise EcoError(f"{name}: {store['type']} group names {store['name']}")
            master.state_vars = tuple(variables)
            keys = ("next_state", "clocked_on", "clear", "preset") if master.kind == "ff" else \
                ("data_in", "enable", "clear", "preset")
            for key in keys:
                text = store["attributes"].get(key)
                if text is not None:
                    master.sequential[key] = Function(text, parse_expression(text))
            data_key = keys[0]
            if data_key not in master.sequential:
                raise EcoError(f"{name}: {store['type']} group without {data_key}")
            data = master.sequential[data_key]
            pins = [arg for arg in data.args if arg in master.direction]
            master.data_pin = "D" if "D" in pins else (pins[0] if len(pins) == 1 else None)
            if master.data_pin is None:
                raise EcoError(f"{name}: no data pin in {data.text}")
            probe = {arg: 0 for arg in data.args}
            probe[master.data_pin] = 1
            master.inverted = data.evaluate(probe, 1) == 0
            for pin_name in master.outputs:
                function = master.functions.get(pin_name)
                if function is None or any(arg in master.direction for arg in function.args):
                    raise EcoError(f"{name}: output {pin_name} is not a function of the state alone")
    elif any(pin_name not in master.functions for pin_name in master.outputs):
        if not any(child["type"] == "memory" for child in group["children"]):
            blank = next(pin_name for pin_name in master.outputs if pin_name not in master.functions)
            raise EcoError(f"missing Liberty function: {name} output {blank}")
        master.kind = "macro"
    if master.kind == "comb" and not master.outputs:
        master.kind = "physical"
    if master.kind == "comb" and len(master.inputs) == 1 and len(master.outputs) == 1:
        tree = master.functions[master.outputs[0]].tree
        if tree == ("v", master.inputs[0]):
            master.role = "buffer"
        elif tree == ("!", ("v", master.inputs[0])):
            master.role = "inverter"
    return master


class Library:
    def __init__(self, paths):
        self.paths = paths
        self.masters = {}
        self.files_read = 0
        assign = Master("assign", "comb")
        assign.direction = {"A": "input", "Y": "output"}
        assign.inputs, assign.outputs = ["A"], ["Y"]
        assign.functions = {"Y": Function("A", ("v", "A"))}
        assign.role = "buffer"
        self.assign = assign

    def load(self, names):
        wanted = {name for name in names if not PHYSICAL_MASTER.match(name)}
        flavours = set()
        for name in wanted:
            suffix = name.rsplit("_", 1)[-1]
            if suffix in FLAVOUR_TAGS:
                flavours.add(FLAVOUR_TAGS[suffix])
        for path in self.paths:
            base = os.path.basename(path)
            tags = [tag for tag in FLAVOUR_TAGS.values() if f"_{tag}_" in base]
            if tags and not set(tags) & flavours:
                continue
            if not wanted - set(self.masters):
                break
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt", errors="replace") as handle:
                text = handle.read()
            self.files_read += 1
            types = {name: (int(re.search(r"bit_from\s*:\s*(-?\d+)", body).group(1)),
                            int(re.search(r"bit_to\s*:\s*(-?\d+)", body).group(1)))
                     for name, body in LIBERTY_TYPE.findall(text)
                     if "bit_from" in body and "bit_to" in body}
            starts = [(match.start(), match.group(1)) for match in LIBERTY_CELL.finditer(text)]
            for k, (start, name) in enumerate(starts):
                if name not in wanted or name in self.masters:
                    continue
                end = starts[k + 1][0] if k + 1 < len(starts) else len(text)
                groups = liberty_groups(text[start:end])
                cell = next(child for child in groups["children"] if child["type"] == "cell")
                self.masters[name] = build_master(name, cell, dict(types))
        return sorted(wanted - set(self.masters))

    def master(self, name):
        if name in self.masters:
            return self.masters[name]
        if PHYSICAL_MASTER.match(name):
            master = Master(name, "physical")
            self.masters[name] = master
            return master
        raise EcoError(f"unknown cell {name}: no Liberty cell of that name")


# Verilog netlists

VERILOG_TOKEN_RE = re.compile(
    r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\(\*.*?\*\)|"
    r"//[^\n]*|/\*.*?\*/|[()\[\]{}.,;:=]|\S)", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "tri",
            "supply0", "supply1", "parameter", "localparam", "wand", "wor", "always", "initial",
            "generate", "function", "task", "begin", "end", "if", "else", "case", "defparam"}
CONSTANT_NETS = {0: "1'b0", 1: "1'b1"}


class Cell:
    __slots__ = ("name", "master", "pins", "removed", "added")

    def __init__(self, name, master, pins, added=False):
        self.name = name
        self.master = master
        self.pins = pins
        self.removed = False
        self.added = added


class Design:
    def __init__(self, label, path):
        self.label = label
        self.path = path
        self.module = None
        self.net_names = []
        self.net_ids = {}
        self.cells = []
        self.cell_ids = {}
        self.inputs = []
        self.outputs = []
        self.constants = {}
        self.raw_cells = []
        self.assign_count = 0
        self.escaped = set()

    def net(self, name):
        nid = self.net_ids.get(name)
        if nid is None:
            nid = len(self.net_names)
            self.net_ids[name] = nid
            self.net_names.append(name)
            if hasattr(self, "driver"):
                self.driver.append(None)
                self.loads.append([])
        return nid

    def add_cell(self, cell):
        if cell.name in self.cell_ids:
            raise EcoError(f"{self.label}: instance {cell.name} appears twice")
        self.cell_ids[cell.name] = len(self.cells)
        self.cells.append(cell)
        return len(self.cells) - 1


def read_verilog(path, label):
    design = Design(label, path)
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise EcoError(f"{label}: cannot read {path}: {error}")
    tokens = [token for token in VERILOG_TOKEN_RE.findall(text)
              if not (token.startswith("(*") or token.startswith("//") or token.startswith("/*"))]
    ranges = {}
    position = 0
    count = len(tokens)

    def context(at):
        return " ".join(tokens[max(0, at - 3):at + 8])

    def fail(message, at):
        raise EcoError(f"{label}: {message} near '{context(at)}'")

    def take(expected=None):
        nonlocal position
        if position >= count:
            fail("unexpected end of file", position)
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"expected '{expected}', found '{token}'", position)
        position += 1
        return token

    def identifier():
        token = take()
        if token.startswith("\\"):
            if "[" in token or "]" in token:
                design.escaped.add(token[1:])
            return token[1:]
        if token in KEYWORDS or not re.match(r"[A-Za-z_]", token):
            fail(f"expected a name, found '{token}'", position - 1)
        return token

    def number():
        token = take()
        if not token.isdigit():
            fail(f"expected a number, found '{token}'", position - 1)
        return int(token)

    def constant_bits(token):
        match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)$", token)
        if not match:
            fail(f"unsupported constant {token}", position - 1)
        width = int(match.group(1)) if match.group(1) else 32
        value = int(match.group(3).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
        return [design.net(CONSTANT_NETS[(value >> bit) & 1]) for bit in range(width - 1, -1, -1)]

    def reference():
        token = tokens[position] if position < count else ""
        if token == "{":
            take()
            bits = []
            while True:
                bits.extend(reference())
                if take() == "}":
                    return bits
                if tokens[position - 1] != ",":
                    fail("expected ',' or '}' in a concatenation", position - 1)
        if re.match(r"\d*'", token):
            take()
            bits = constant_bits(token)
            for bit in bits:
                design.constants[bit] = int(design.net_names[bit] == "1'b1")
            return bits
        name = identifier()
        if position < count and tokens[position] == "[":
            take()
            first = number()
            last = first
            if tokens[position] == ":":
                take()
                last = number()
            take("]")
        elif name in ranges:
            first, last = ranges[name]
        else:
            return [design.net(name)]
        step = -1 if first >= last else 1
        return [design.net(f"{name}[{bit}]") for bit in range(first, last + step, step)]

    take("module")
    design.module = identifier()
    if tokens[position] == "(":
        take()
        while tokens[position] != ")":
            identifier()
            if tokens[position] == ",":
                take()
        take(")")
    take(";")
    directions = {}
    while True:
        if position >= count:
            fail("no endmodule", position)
        token = tokens[position]
        if token == "endmodule":
            take()
            break
        if token in ("input", "output", "wire"):
            take()
            span = None
            if tokens[position] == "[":
                take()
                first = number()
                take(":")
                last = number()
                take("]")
                span = (first, last)
            while True:
                name = identifier()
                if span is not None:
                    ranges[name] = span
                    step = -1 if span[0] >= span[1] else 1
                    bits = [f"{name}[{bit}]" for bit in range(span[0], span[1] + step, step)]
                else:
                    bits = [name]
                for bit in bits:
                    nid = design.net(bit)
                    if token != "wire":
                        directions[nid] = token
                if take() == ";":
                    break
                if tokens[position - 1] != ",":
                    fail("expected ',' or ';' in a declaration", position - 1)
        elif token == "assign":
            take()
            left = reference()
            take("=")
            right = reference()
            take(";")
            if len(left) != len(right):
                fail("assign with sides of different width", position)
            for target, source in zip(left, right):
                design.raw_cells.append((None, f"assign:{design.net_names[target]}",
                                         [("A", [source]), ("Y", [target])]))
                design.assign_count += 1
        elif token in KEYWORDS:
            fail(f"unparsed statement '{token}'", position)
        else:
            start = position
            master = identifier()
            if tokens[position] == "#":
                fail("parameterised instance", position)
            name = identifier()
            take("(")
            connections = []
            while tokens[position] != ")":
                if tokens[position] != ".":
                    fail("positional connection", position)
                take(".")
                pin = identifier()
                take("(")
                bits = [] if tokens[position] == ")" else reference()
                take(")")
                connections.append((pin, bits))
                if tokens[position] == ",":
                    take()
                elif tokens[position] != ")":
                    fail("expected ',' or ')' after a connection", position)
            take(")")
            if take() != ";":
                fail("expected ';' after an instance", start)
            design.raw_cells.append((master, name, connections))
    if position != count:
        fail("text after endmodule (one flat module expected)", position)
    for nid, direction in directions.items():
        (design.inputs if direction == "input" else design.outputs).append(nid)
    return design


def bind(design, library):
    """Attach Liberty masters to the parsed instances and index drivers and loads."""
    for master_name, name, connections in design.raw_cells:
        master = library.assign if master_name is None else library.master(master_name)
        pins = {}
        for pin, bits in connections:
            if pin in master.buses:
                targets = master.buses[pin]
                if bits and len(bits) != len(targets):
                    raise EcoError(f"{design.label}: {name}.{pin} has {len(bits)} bits, "
                                   f"{master.name} has {len(targets)}")
                for target, bit in zip(targets, bits):
                    pins[target] = bit
            elif pin in master.direction:
                if len(bits) > 1:
                    raise EcoError(f"{design.label}: {name}.{pin} connects {len(bits)} bits")
                pins[pin] = bits[0] if bits else None
            else:
                raise EcoError(f"{design.label}: {master.name} has no pin {pin} ({name})")
        if master.kind == "physical" and any(nid is not None for nid in pins.values()):
            raise EcoError(f"{design.label}: physical cell {name} has signal connections")
        if master.kind == "comb":
            for pin in master.inputs:
                if pins.get(pin) is None:
                    raise EcoError(f"{design.label}: input {name}/{pin} is not connected")
        design.add_cell(Cell(name, master, pins))
    design.raw_cells = None
    index(design)


def index(design):
    count = len(design.net_names)
    design.driver = [None] * count
    design.loads = [[] for _ in range(count)]
    for nid in design.inputs:
        design.driver[nid] = ("port",)
    for nid, value in design.constants.items():
        design.driver[nid] = ("const", value)
    for ci, cell in enumerate(design.cells):
        if not cell.removed:
            attach(design, ci)
    design.output_set = set(design.outputs)


def attach(design, ci):
    cell = design.cells[ci]
    direction = cell.master.direction
    for pin, nid in cell.pins.items():
        if nid is None:
            continue
        if direction[pin] == "output":
            if design.driver[nid] is not None:
                raise EcoError(f"{design.label}: net {design.net_names[nid]} has more than one driver")
            design.driver[nid] = (ci, pin)
        else:
            design.loads[nid].append((ci, pin))


def fanout(design, nid):
    return len(design.loads[nid]) + (1 if nid in design.output_set else 0)


def driver_text(design, nid):
    driver = design.driver[nid]
    if driver is None:
        return "undriven"
    if driver[0] == "port":
        return "input port"
    if driver[0] == "const":
        return f"constant {driver[1]}"
    cell = design.cells[driver[0]]
    return f"{cell.name} ({cell.master.name}/{driver[1]})"


# Simulation

class Patterns:
    """Values of the cut, keyed by name so that OLD and NEW see the same value for the same key.

    A quarter of the lanes is uniform, a quarter has ones at 1/8 and a quarter at 7/8, which reach the
    wide AND and OR terms of queue logic. The last quarter holds solutions of the point's difference,
    since uniform values almost never change a point guarded by such terms.
    """

    def __init__(self, width, seed, directed=None):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.block = width // 4
        self.directed = directed or {}
        self.directed_lanes = ((1 << self.block) - 1) << (3 * self.block) if directed else 0

    def value(self, key):
        size = self.block // 8
        digest = hashlib.shake_256(f"{self.seed}\0{key}".encode()).digest(8 * size)
        words = [int.from_bytes(digest[k * size:(k + 1) * size], "little") for k in range(8)]
        block = self.block
        value = words[0] | (words[1] & words[2] & words[3]) << block | \
            (words[4] | words[5] | words[6]) << 2 * block | words[7] << 3 * block
        if key in self.directed:
            value = value & ~self.directed_lanes | self.directed[key]
        return value


def levelize(design, mask):
    cells = design.cells
    comb = [ci for ci, cell in enumerate(cells) if not cell.removed and cell.master.kind == "comb"]
    is_comb = bytearray(len(cells))
    for ci in comb:
        is_comb[ci] = 1
    waiting = [0] * len(cells)
    for ci in comb:
        cell = cells[ci]
        for pin in cell.master.inputs:
            driver = design.driver[cell.pins[pin]]
            if driver is not None and driver[0] != "port" and driver[0] != "const" and is_comb[driver[0]]:
                waiting[ci] += 1
    ready = [ci for ci in comb if waiting[ci] == 0]
    order = []
    while ready:
        ci = ready.pop()
        order.append(ci)
        cell = cells[ci]
        for pin in cell.master.outputs:
            nid = cell.pins.get(pin)
            if nid is None:
                continue
            for load, _ in design.loads[nid]:
                if is_comb[load]:
                    waiting[load] -= 1
                    if waiting[load] == 0:
                        ready.append(load)
    if len(order) != len(comb):
        stuck = [cells[ci].name for ci in comb if waiting[ci] > 0][:6]
        raise EcoError(f"{design.label}: combinational loop through {len(comb) - len(order)} cells, "
                       f"e.g. {', '.join(stuck)}")
    program = []
    for ci in order:
        cell = cells[ci]
        for pin in cell.master.outputs:
            nid = cell.pins.get(pin)
            if nid is None:
                continue
            function = cell.master.functions[pin]
            program.append((function.callable(mask), tuple(cell.pins[arg] for arg in function.args), nid))
    return program


class Simulation:
    __slots__ = ("values", "states", "mask", "patterns", "undriven")


def simulate(design, patterns, holds, program=None):
    mask = patterns.mask
    if program is None:
        program = levelize(design, mask)
    values = [None] * len(design.net_names)
    for nid in design.inputs:
        name = design.net_names[nid]
        held = holds.get(name, holds.get(name.split("[")[0]))
        values[nid] = patterns.value("port:" + name) if held is None else (mask if held else 0)
    for nid, value in design.constants.items():
        values[nid] = mask if value else 0
    states = {}
    for ci, cell in enumerate(design.cells):
        master = cell.master
        if cell.removed or master.kind in ("comb", "physical"):
            continue
        if master.kind in ("ff", "latch"):
            stored = patterns.value("state:" + cell.name)
            first = stored ^ mask if master.inverted else stored
            env = {master.state_vars[0]: first, master.state_vars[1]: first ^ mask}
            states[ci] = env
            for pin in master.outputs:
                nid = cell.pins.get(pin)
                if nid is not None:
                    values[nid] = master.functions[pin].evaluate(env, mask)
        else:
            for pin in master.outputs:
                nid = cell.pins.get(pin)
                if nid is not None:
                    values[nid] = patterns.value(f"out:{cell.name}/{pin}")
    undriven = 0
    for nid, driver in enumerate(design.driver):
        if driver is None and (design.loads[nid] or nid in design.output_set):
            values[nid] = patterns.value("net:" + design.net_names[nid])
            undriven += 1
    for function, inputs, output in program:
        values[output] = function(*[values[nid] for nid in inputs])
    result = Simulation()
    result.values, result.states, result.mask = values, states, mask
    result.patterns, result.undriven = patterns, undriven
    return result


class Sink:
    __slots__ = ("name", "ci", "function", "invert", "pin")

    def __init__(self, name, ci, function, invert, pin):
        self.name, self.ci, self.function, self.invert, self.pin = name, ci, function, invert, pin


def sink_table(design):
    sinks = {}
    for ci, cell in enumerate(design.cells):
        master = cell.master
        if cell.removed or master.kind in ("comb", "physical"):
            continue
        if master.kind in ("ff", "latch"):
            for key, function in master.sequential.items():
                pins = [arg for arg in function.args if arg in master.direction]
                if key in ("next_state", "data_in"):
                    pin, invert = master.data_pin, master.inverted
                else:
                    pin, invert = (pins[0] if len(pins) == 1 else None), False
                sinks[f"{cell.name}/{key}"] = Sink(f"{cell.name}/{key}", ci, function, invert, pin)
        else:
            for pin in master.inputs:
                sinks[f"{cell.name}/{pin}"] = Sink(f"{cell.name}/{pin}", ci, None, False, pin)
    for nid in design.outputs:
        name = design.net_names[nid]
        sinks[name] = Sink(name, None, None, False, nid)
    return sinks


def sink_value(design, simulation, sink, override=None):
    mask = simulation.mask
    if sink.ci is None:
        return simulation.values[sink.pin]
    cell = design.cells[sink.ci]

    def pin_value(pin):
        if override is not None and pin == override[0]:
            return override[1]
        nid = cell.pins.get(pin)
        if nid is None:
            return simulation.patterns.value(f"open:{cell.name}/{pin}")
        return simulation.values[nid]

    if sink.function is None:
        return pin_value(sink.pin)
    env = simulation.states.get(sink.ci, {})
    args = [env[arg] if arg in env else pin_value(arg) for arg in sink.function.args]
    value = sink.function.callable(mask)(*args)
    return value ^ mask if sink.invert else value


def pin_polarity(design, simulation, sink):
    """0 if the sink follows its fix pin, 1 if it follows the pin's complement, None otherwise."""
    if sink.ci is None or sink.function is None:
        return 0
    mask = simulation.mask
    low = sink_value(design, simulation, sink, (sink.pin, 0))
    high = sink_value(design, simulation, sink, (sink.pin, mask))
    if low == 0 and high == mask:
        return 0
    if low == mask and high == 0:
        return 1
    return None


def sink_values(design, simulation, sinks):
    return {name: sink_value(design, simulation, sink) for name, sink in sinks.items()}


def compare(old_values, new_values, ignore):
    common = sorted(set(old_values) & set(new_values))
    changed, ignored = [], []
    for name in common:
        if old_values[name] != new_values[name]:
            (ignored if any(fnmatch.fnmatchcase(name, pattern) for pattern in ignore) else changed).append(name)
    return common, changed, ignored


# Clauses

class Cnf:
    def __init__(self):
        self.count = 1
        self.clauses = [[1]]

    def var(self):
        self.count += 1
        return self.count


def cut_key(design, nid):
    """Pattern key of a cut net and the net's value for a key value of 0 and of 1."""
    name = design.net_names[nid]
    driver = design.driver[nid]
    if driver is None:
        return "net:" + name, (0, 1)
    if driver[0] == "port":
        return "port:" + name, (0, 1)
    if driver[0] == "const":
        return None, (driver[1], driver[1])
    cell = design.cells[driver[0]]
    master = cell.master
    if master.kind == "comb":
        return None
    if master.kind in ("ff", "latch"):
        table = []
        for stored in (0, 1):
            first = stored ^ int(master.inverted)
            env = {master.state_vars[0]: first, master.state_vars[1]: first ^ 1}
            table.append(master.functions[driver[1]].evaluate(env, 1))
        return "state:" + cell.name, tuple(table)
    return f"out:{cell.name}/{driver[1]}", (0, 1)


PRIME_CLAUSES = {}


def prime_clauses(function):
    """Prime implicates of a gate: (input literals, output value) with each input as (index, value)."""
    found = PRIME_CLAUSES.get(id(function))
    if found is not None:
        return found
    size = len(function.args)
    evaluate = function.callable(1)
    table = [evaluate(*[(row >> k) & 1 for k in range(size)]) for row in range(1 << size)]
    clauses = set()
    for row in range(1 << size):
        kept = (1 << size) - 1
        for k in range(size):
            trial = kept & ~(1 << k)
            if all(table[other] == table[row] for other in range(1 << size) if (other ^ row) & trial == 0):
                kept = trial
        clauses.add((tuple((k, (row >> k) & 1) for k in range(size) if kept >> k & 1), table[row]))
    PRIME_CLAUSES[id(function)] = found = sorted(clauses)
    return found


class Encoder:
    """Clauses for cones of OLD and NEW over shared cut keys, the held ports taken as constants."""

    def __init__(self, holds, limit):
        self.cnf = Cnf()
        self.keys = {}
        self.holds = holds
        self.literals = {}
        self.gates = 0
        self.limit = limit

    def key(self, key):
        if key not in self.keys:
            self.keys[key] = self.cnf.var()
        return self.keys[key]

    def gate(self, function, inputs):
        out = self.cnf.var()
        for pattern, value in prime_clauses(function):
            clause = [-inputs[k] if bit else inputs[k] for k, bit in pattern]
            self.cnf.clauses.append(clause + [out if value else -out])
        return out

    def net(self, design, root):
        literals = self.literals.setdefault(design.label, {})
        stack = [(root, False)]
        while stack:
            nid, expanded = stack.pop()
            if nid in literals:
                continue
            cut = cut_key(design, nid)
            if cut is not None:
                key, table = cut
                name = design.net_names[nid]
                held = self.holds.get(name, self.holds.get(name.split("[")[0])) \
                    if key and key.startswith("port:") else None
                if key is None or held is not None or table[0] == table[1]:
                    literals[nid] = 1 if (table[0] if held is None else held) else -1
                else:
                    literals[nid] = self.key(key) if table == (0, 1) else -self.key(key)
                continue
            cell = design.cells[design.driver[nid][0]]
            if not expanded:
                stack.append((nid, True))
                stack.extend((cell.pins[pin], False) for pin in cell.master.inputs
                             if cell.pins[pin] not in literals)
                continue
            function = cell.master.functions[design.driver[nid][1]]
            inputs = [literals[cell.pins[arg]] for arg in function.args]
            if cell.master.role is not None:
                literals[nid] = inputs[0] if cell.master.role == "buffer" else -inputs[0]
                continue
            self.gates += 1
            if self.gates > self.limit:
                raise ConeTooLarge()
            literals[nid] = self.gate(function, inputs)
        return literals[root]

    def sink(self, design, sink):
        if sink.ci is None:
            return self.net(design, sink.pin)
        cell = design.cells[sink.ci]

        def pin_literal(pin):
            nid = cell.pins.get(pin)
            return self.key(f"open:{cell.name}/{pin}") if nid is None else self.net(design, nid)

        if sink.function is None:
            return pin_literal(sink.pin)
        master = cell.master
        inputs = []
        for arg in sink.function.args:
            if arg in master.state_vars:
                first = self.key("state:" + cell.name) * (-1 if master.inverted else 1)
                inputs.append(first if arg == master.state_vars[0] else -first)
            else:
                inputs.append(pin_literal(arg))
        out = self.gate(sink.function, inputs)
        return -out if sink.invert else out

    def expression(self, design, tree, registers):
        kind = tree[0]
        if kind == "c":
            return 1 if tree[1] else -1
        if kind == "v":
            if tree[1] in registers:
                return self.key("state:" + design.cells[registers[tree[1]]].name)
            return self.net(design, design.net_ids[tree[1]])
        if kind == "!":
            return -self.expression(design, tree[1], registers)
        items = [self.expression(design, item, registers) for item in tree[1:]]
        clauses = self.cnf.clauses
        if kind == "^":
            result = items[0]
            for item in items[1:]:
                out = self.cnf.var()
                clauses += [[-out, result, item], [-out, -result, -item], [out, -result, item],
                            [out, result, -item]]
                result = out
            return result
        out = self.cnf.var()
        if kind == "&":
            clauses += [[-out, item] for item in items] + [[out] + [-item for item in items]]
        else:
            clauses += [[out, -item] for item in items] + [[-out] + items]
        return out

    def differ(self, first, second):
        self.cnf.clauses += [[first, second], [-first, -second]]


class ConeTooLarge(Exception):
    pass


class Budget(Exception):
    pass


def solve(cnf, rng, limit):
    """CDCL: unit propagation, first-UIP learning and backjumping, activity-ordered decisions."""
    count = cnf.count
    clauses = [list(clause) for clause in cnf.clauses]
    occurs = [[] for _ in range(2 * count + 2)]

    def slot(lit):
        return 2 * lit if lit > 0 else -2 * lit + 1

    for index, clause in enumerate(clauses):
        for lit in clause:
            occurs[slot(lit)].append(index)
    value = [0] * (count + 1)
    level = [0] * (count + 1)
    reason = [None] * (count + 1)
    activity = [rng.random() * 1e-3 for var in range(count + 1)]
    heap = [(-activity[var], var) for var in range(1, count + 1)]
    heapq.heapify(heap)
    trail = []
    starts = []

    def assign(lit, why):
        var = abs(lit)
        value[var] = 1 if lit > 0 else -1
        level[var] = len(starts)
        reason[var] = why
        trail.append(lit)

    def propagate(head):
        while head < len(trail):
            lit = trail[head]
            head += 1
            for index in occurs[slot(-lit)]:
                free = None
                unassigned = 0
                for other in clauses[index]:
                    state = value[abs(other)]
                    if state == 0:
                        unassigned += 1
                        free = other
                    elif (state > 0) == (other > 0):
                        break
                else:
                    if unassigned == 0:
                        return index
                    if unassigned == 1:
                        assign(free, index)
        return None

    def backtrack(depth):
        if len(starts) > depth:
            for lit in trail[starts[depth]:]:
                var = abs(lit)
                value[var] = 0
                reason[var] = None
                heapq.heappush(heap, (-activity[var], var))
            del trail[starts[depth]:]
            del starts[depth:]

    for index, clause in enumerate(clauses):
        if not clause:
            return None
        if len(clause) == 1:
            state = value[abs(clause[0])]
            if state == 0:
                assign(clause[0], index)
            elif (state > 0) != (clause[0] > 0):
                return None
    if propagate(0) is not None:
        return None
    conflicts = 0
    bump = 1.0
    while True:
        conflict = propagate(len(trail) - 1) if trail else None
        while conflict is not None:
            conflicts += 1
            if conflicts > limit:
                raise Budget()
            if not starts:
                return None
            depth = len(starts)
            learnt, seen, pending = [], set(), 0
            position = len(trail) - 1
            clause, pivot = clauses[conflict], None
            while True:
                for lit in clause:
                    var = abs(lit)
                    if lit == pivot or var in seen or level[var] == 0:
                        continue
                    seen.add(var)
                    activity[var] += bump
                    if level[var] == depth:
                        pending += 1
                    else:
                        learnt.append(lit)
                while abs(trail[position]) not in seen:
                    position -= 1
                pivot = trail[position]
                position -= 1
                pending -= 1
                if pending == 0:
                    break
                clause = clauses[reason[abs(pivot)]]
            learnt.insert(0, -pivot)
            bump *= 1.05
            target = max((level[abs(lit)] for lit in learnt[1:]), default=0)
            backtrack(target)
            clauses.append(learnt)
            for lit in learnt:
                occurs[slot(lit)].append(len(clauses) - 1)
            assign(learnt[0], len(clauses) - 1)
            conflict = propagate(len(trail) - 1)
        var = None
        while heap:
            candidate = heapq.heappop(heap)[1]
            if value[candidate] == 0:
                var = candidate
                break
        if var is None:
            return value
        starts.append(len(trail))
        assign(var if rng.random() < 0.5 else -var, None)


def directed_values(design, point, tree, holds, seed, width, count=32, limit=200000):
    """Up to count distinct solutions of the point's difference, spread over the directed lanes."""
    registers = register_names(design)
    for name in expression_variables(tree):
        if name not in registers and name not in design.net_ids:
            raise EcoError(f"--point-old names {name}, which is neither a register nor a net of NEW")
    encoder = Encoder(holds, 10 ** 9)
    encoder.differ(encoder.net(design, point), encoder.expression(design, tree, registers))
    keys = encoder.keys
    solutions = []
    for k in range(count):
        try:
            value = solve(encoder.cnf, random.Random(f"{seed}/{k}"), limit)
        except Budget:
            raise EcoError(f"no directed pattern for the point within {limit} conflicts")
        if value is None:
            break
        solution = {key: int(value[var] > 0) for key, var in keys.items()}
        solutions.append(solution)
        encoder.cnf.clauses.append([-var if solution[key] else var for key, var in keys.items()])
        if not keys:
            break
    block = width // 4
    directed = {}
    for key in keys:
        if solutions:
            lanes = "".join(str(solutions[lane % len(solutions)][key]) for lane in range(block - 1, -1, -1))
            directed[key] = int(lanes, 2) << 3 * block
    return directed, len(solutions), len(keys)


class Prover:
    """Equivalence of an OLD and a NEW cone under the common cut, within a gate and conflict budget."""

    def __init__(self, old, new, holds, gates, conflicts):
        self.old, self.new, self.holds = old, new, holds
        self.gates, self.conflicts = gates, conflicts
        self.proven = self.refuted = self.unknown = 0
        self.counterexamples = []

    def check(self, build):
        """True when proven equal, False with a counterexample, None when over budget."""
        encoder = Encoder(self.holds, self.gates)
        try:
            first, second = build(encoder)
            encoder.differ(first, second)
            value = solve(encoder.cnf, random.Random(0), self.conflicts)
        except (ConeTooLarge, Budget):
            self.unknown += 1
            return None
        if value is None:
            self.proven += 1
            return True
        self.refuted += 1
        self.counterexamples.append({key: int(value[var] > 0) for key, var in encoder.keys.items()})
        return False

    def nets(self, old_nid, new_nid, polarity):
        return self.check(lambda encoder: (encoder.net(self.old, old_nid) * (-1 if polarity else 1),
                                           encoder.net(self.new, new_nid)))

    def sinks(self, old_sink, new_sink):
        return self.check(lambda encoder: (encoder.sink(self.old, old_sink), encoder.sink(self.new, new_sink)))

    def expression(self, old_nid, polarity, tree, registers):
        return self.check(lambda encoder: (encoder.net(self.old, old_nid) * (-1 if polarity else 1),
                                           encoder.expression(self.new, tree, registers)))


# Patching

class Editor:
    """Edits OLD in memory and keeps the change list."""

    def __init__(self, design, library, prefix):
        self.design = design
        self.library = library
        self.prefix = prefix
        self.net_count = 0
        self.cell_count = 0
        self.created_nets = []
        self.created_cells = []
        self.connections = []
        self.reconnections = []
        self.removed = []
        self.touched_nets = set()

    def new_net(self):
        while True:
            self.net_count += 1
            name = f"{self.prefix}net_{self.net_count}"
            if name not in self.design.net_ids:
                break
        nid = self.design.net(name)
        self.created_nets.append(nid)
        return nid

    def new_cell(self, master, connections, origin):
        while True:
            self.cell_count += 1
            name = f"{self.prefix}{self.cell_count}"
            if name not in self.design.cell_ids:
                break
        ci = self.design.add_cell(Cell(name, master, dict(connections), added=True))
        attach(self.design, ci)
        self.created_cells.append((ci, origin))
        for pin, nid in connections.items():
            if nid is not None:
                self.connections.append((ci, pin, nid))
        return ci

    def connect_output(self, ci, pin, nid):
        cell = self.design.cells[ci]
        if self.design.driver[nid] is not None:
            raise EcoError(f"net {self.design.net_names[nid]} already has a driver")
        cell.pins[pin] = nid
        self.design.driver[nid] = (ci, pin)
        self.connections.append((ci, pin, nid))

    def reconnect(self, ci, pin, nid):
        design = self.design
        cell = design.cells[ci]
        before = cell.pins.get(pin)
        if before is not None:
            self.touched_nets.add(before)
            if design.driver[before] == (ci, pin):
                design.driver[before] = None
            else:
                design.loads[before].remove((ci, pin))
        cell.pins[pin] = nid
        if nid is not None:
            if cell.master.direction[pin] == "output":
                design.driver[nid] = (ci, pin)
            else:
                design.loads[nid].append((ci, pin))
        self.reconnections.append((ci, pin, before, nid))

    def remove(self, ci):
        design = self.design
        cell = design.cells[ci]
        freed = []
        for pin, nid in cell.pins.items():
            if nid is None:
                continue
            self.touched_nets.add(nid)
            if cell.master.direction[pin] == "output":
                design.driver[nid] = None
            else:
                design.loads[nid].remove((ci, pin))
                freed.append(nid)
        cell.removed = True
        self.removed.append(ci)
        return freed


def transitive_fanout(design, roots):
    seen = set(roots)
    stack = list(roots)
    while stack:
        nid = stack.pop()
        for ci, _ in design.loads[nid]:
            cell = design.cells[ci]
            if cell.master.kind != "comb":
                continue
            for pin in cell.master.outputs:
                out = cell.pins.get(pin)
                if out is not None and out not in seen:
                    seen.add(out)
                    stack.append(out)
    return seen


class Builder:
    """Finds or builds, in OLD, a net that carries the function of a NEW net."""

    def __init__(self, old, new, editor, prover, inverter, buffer, complement):
        self.old, self.new, self.editor, self.prover = old, new, editor, prover
        self.inverter, self.buffer, self.complement = inverter, buffer, complement
        self.memo = {}
        self.made = {}
        self.found = {}
        self.reused = 0
        self.reused_inverted = 0
        self.reused_held_only = 0
        self.rejected = 0

    def prepare(self, old_held, old_free, new_held, new_free, forbidden):
        self.old_held, self.old_free = old_held, old_free
        self.new_held, self.new_free = new_held, new_free
        self.forbidden = forbidden
        self.found = {}
        self.index = {}
        for nid, value in enumerate(old_held.values):
            if value is not None and self.old.driver[nid] is not None:
                self.index.setdefault(value, []).append(nid)

    def find(self, n):
        """Best OLD net equal to NEW net n or its complement, proven on the cones; None if there is none."""
        if n in self.found:
            return self.found[n]
        value = self.new_held.values[n]
        name = self.new.net_names[n]
        choices = []
        for polarity, key in ((0, value), (1, value ^ self.new_held.mask)):
            if polarity and not self.complement:
                continue
            free = self.new_free.values[n] ^ (self.new_free.mask if polarity else 0)
            for nid in self.index.get(key, ()):
                if nid in self.forbidden:
                    continue
                driver = self.old.driver[nid]
                role = self.old.cells[driver[0]].master.role if driver[0] not in ("port", "const") else None
                score = (polarity, self.old_free.values[nid] != free, self.old.net_names[nid] != name,
                         role is not None, fanout(self.old, nid), nid)
                choices.append((score, nid, polarity))
        self.found[n] = None
        for score, nid, polarity in sorted(choices)[:8]:
            if self.prover.nets(nid, n, polarity):
                self.found[n] = (nid, polarity, not score[1])
                break
            self.rejected += 1
        return self.found[n]

    def reuse(self, n):
        found = self.find(n)
        if found is None:
            return None
        nid, polarity, exact = found
        self.reused += 1
        self.reused_held_only += 0 if exact else 1
        if not polarity:
            return nid
        self.reused_inverted += 1
        out = self.editor.new_net()
        self.editor.new_cell(self.inverter, {"A": nid, "Y": out}, f"inverter of {self.old.net_names[nid]}")
        return out

    def instantiate(self, ci, n, target):
        cell = self.new.cells[ci]
        out = target if target is not None else self.editor.new_net()
        pins = {pin: self.memo[cell.pins[pin]] for pin in cell.master.inputs}
        for pin in cell.master.outputs:
            pins[pin] = out if cell.pins.get(pin) == n else None
        made = self.editor.new_cell(cell.master, pins, cell.name)
        self.made[ci] = made
        return out

    def net_for(self, root, target=None):
        new = self.new
        stack = [root]
        while stack:
            n = stack[-1]
            if n in self.memo:
                stack.pop()
                continue
            if n != root or target is None:
                got = self.reuse(n)
                if got is not None:
                    self.memo[n] = got
                    stack.pop()
                    continue
            driver = new.driver[n]
            if driver is None or driver[0] in ("port", "const") or new.cells[driver[0]].master.kind != "comb":
                raise EcoError(f"NEW net {new.net_names[n]} ({driver_text(new, n)}) has no OLD net "
                               f"with its function")
            ci, pin = driver
            cell = new.cells[ci]
            if cell.master.role == "buffer":
                source = cell.pins[cell.master.inputs[0]]
                if source in self.memo:
                    self.memo[n] = self.memo[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if ci in self.made:
                out = self.editor.new_net()
                self.editor.connect_output(self.made[ci], pin, out)
                self.memo[n] = out
                stack.pop()
                continue
            missing = [cell.pins[p] for p in cell.master.inputs if cell.pins[p] not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            self.memo[n] = self.instantiate(ci, n, target if n == root else None)
            stack.pop()
        return self.memo[root]

    def drive(self, target, n, invert):
        """Make OLD net target carry NEW net n (its complement if invert); target has no driver."""
        while True:
            driver = self.new.driver[n]
            if driver is None or driver[0] in ("port", "const"):
                break
            master = self.new.cells[driver[0]].master
            if master.role != "buffer":
                break
            n = self.new.cells[driver[0]].pins[master.inputs[0]]
        if invert:
            source = self.net_for(n)
            self.editor.new_cell(self.inverter, {"A": source, "Y": target}, "point complement")
            return
        if n in self.memo:
            self.editor.new_cell(self.buffer, {"A": self.memo[n], "Y": target}, "copy")
            return
        found = self.find(n)
        if found is not None:
            nid, polarity, exact = found
            self.reused += 1
            self.reused_inverted += polarity
            self.reused_held_only += 0 if exact else 1
            gate = self.inverter if polarity else self.buffer
            self.editor.new_cell(gate, {"A": nid, "Y": target}, f"copy of {self.old.net_names[nid]}")
            self.memo[n] = target
            return
        self.net_for(n, target)


def remove_dead(design, editor, candidates):
    removed = []
    queue = list(candidates)
    while queue:
        ci = queue.pop()
        cell = design.cells[ci]
        if cell.removed or cell.added or cell.master.kind != "comb" or cell.master.name == "assign":
            continue
        outputs = [cell.pins.get(pin) for pin in cell.master.outputs]
        if any(nid is not None and fanout(design, nid) for nid in outputs):
            continue
        removed.append(ci)
        for nid in editor.remove(ci):
            if fanout(design, nid) == 0:
                driver = design.driver[nid]
                if driver is not None and driver[0] not in ("port", "const"):
                    queue.append(driver[0])
    return removed


# Change list

def tcl_word(name):
    if not name or "{" in name or "}" in name or name.endswith("\\"):
        raise EcoError(f"name {name!r} cannot be written as a Tcl word")
    return "{" + name + "}"


def odb_name(design, name):
    """The database keeps the brackets of an escaped Verilog name escaped, unlike those of a bus bit."""
    if name in design.escaped:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


def change_list(old, editor, removed_nets):
    removed = set(editor.removed)

    def net(nid):
        return None if nid is None else odb_name(old, old.net_names[nid])

    def cell(ci):
        return odb_name(old, old.cells[ci].name)

    return {
        "design": old.module,
        "create_nets": [net(nid) for nid in editor.created_nets],
        "create_instances": [{"name": cell(ci), "master": old.cells[ci].master.name, "origin": origin}
                             for ci, origin in editor.created_cells],
        "connect": [{"instance": cell(ci), "pin": pin, "net": net(nid)} for ci, pin, nid in editor.connections],
        "reconnect": [{"instance": cell(ci), "pin": pin, "from": net(before), "to": net(after)}
                      for ci, pin, before, after in editor.reconnections if ci not in removed],
        "remove_instances": [{"name": cell(ci), "master": old.cells[ci].master.name} for ci in editor.removed],
        "remove_nets": [net(nid) for nid in removed_nets],
    }


def write_tcl(path, changes):
    lines = [f"# ECO change list for {changes['design']}, plain odb commands (flow/eco_netlist.py)",
             "set block [ord::get_db_block]", "set db [ord::get_db]", ""]
    for inst in changes["remove_instances"]:
        lines.append(f"odb::dbInst_destroy [$block findInst {tcl_word(inst['name'])}]")
    for net in changes["create_nets"]:
        lines.append(f"odb::dbNet_create $block {tcl_word(net)}")
    for inst in changes["create_instances"]:
        lines.append(f"odb::dbInst_create $block [$db findMaster {tcl_word(inst['master'])}] "
                     f"{tcl_word(inst['name'])}")
    for item in changes["connect"]:
        lines.append(f"[[$block findInst {tcl_word(item['instance'])}] findITerm {tcl_word(item['pin'])}] "
                     f"connect [$block findNet {tcl_word(item['net'])}]")
    for item in changes["reconnect"]:
        iterm = f"[[$block findInst {tcl_word(item['instance'])}] findITerm {tcl_word(item['pin'])}]"
        lines.append(f"{iterm} disconnect")
        if item["to"] is not None:
            lines.append(f"{iterm} connect [$block findNet {tcl_word(item['to'])}]")
    for net in changes["remove_nets"]:
        lines.append(f"odb::dbNet_destroy [$block findNet {tcl_word(net)}]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Flow

class Report:
    def __init__(self, path):
        self.lines = []
        self.path = path

    def __call__(self, text):
        line = f"ECO-NETLIST {text}"
        self.lines.append(line)
        print(line, flush=True)

    def write(self):
        if self.path:
            with open(self.path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def first(names, count=8):
    shown = ", ".join(names[:count])
    return shown + (f", ... ({len(names) - count} more)" if len(names) > count else "")


def register_names(design):
    names = {}
    for ci, cell in enumerate(design.cells):
        if cell.master.kind == "ff" and not cell.removed:
            names.setdefault(re.sub(r"\$_[A-Za-z0-9_]*$", "", cell.name), []).append(ci)
    return {name: cis[0] for name, cis in names.items() if len(cis) == 1}


def point_signature(new, simulation, tree):
    registers = register_names(new)
    values = {}
    for name in expression_variables(tree):
        if name in registers:
            values[name] = simulation.patterns.value("state:" + new.cells[registers[name]].name)
        elif name in new.net_ids and simulation.values[new.net_ids[name]] is not None:
            values[name] = simulation.values[new.net_ids[name]]
        else:
            raise EcoError(f"--point-old names {name}, which is neither a register nor a net of NEW")
    return Function("point-old", tree).evaluate(values, simulation.mask)


def parse_holds(items):
    holds = {}
    for item in items:
        match = re.match(r"^([^=\s]+)=([01])$", item)
        if not match:
            raise EcoError(f"--hold {item}: expected PORT=0 or PORT=1")
        holds[match.group(1)] = int(match.group(2))
    return holds


def default_liberty():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(home, "platforms", "asap7", "lib", "NLDM")
    paths = sorted(glob.glob(os.path.join(folder, "*_SS_*.lib*")))
    paths += [os.path.join(folder, name) for name in ("fakeregfile_32x46.lib", "fakeregfile_128x64.lib")]
    return [path for path in paths if os.path.exists(path)]


def run(arguments, report):
    started = time.time()
    stamps = []

    def stamp(step):
        stamps.append((step, time.time()))

    if arguments.patterns % 64 or arguments.patterns <= 0:
        raise EcoError("--patterns must be a positive multiple of 64")
    width = arguments.patterns
    holds = parse_holds(arguments.hold)
    for path in (arguments.changes, arguments.tcl):
        if path and os.path.exists(path):
            os.remove(path)

    old = read_verilog(arguments.old, "OLD")
    new = read_verilog(arguments.new, "NEW")
    stamp("parse")
    paths = arguments.liberty or default_liberty()
    if not paths:
        raise EcoError("no Liberty files found")
    library = Library(paths)
    used = {raw[0] for design in (old, new) for raw in design.raw_cells if raw[0] is not None}
    missing = library.load(used | {arguments.inverter, arguments.buffer})
    if missing:
        raise EcoError(f"unknown cell {missing[0]}: no Liberty cell of that name"
                       + (f" ({len(missing)} masters missing)" if len(missing) > 1 else ""))
    inverter, buffer = library.master(arguments.inverter), library.master(arguments.buffer)
    if inverter.role != "inverter" or buffer.role != "buffer":
        raise EcoError(f"{arguments.inverter} or {arguments.buffer} is not an inverter or buffer")
    report(f"library {len(library.masters)} masters from {library.files_read} of {len(paths)} Liberty files")
    stamp("liberty")
    bind(old, library)
    bind(new, library)
    for design in (old, new):
        kinds = {}
        for cell in design.cells:
            kinds[cell.master.kind] = kinds.get(cell.master.kind, 0) + 1
        report(f"{design.label.lower()} {design.path}: {len(design.cells) - design.assign_count} cells "
               f"({kinds.get('ff', 0)} flops, {kinds.get('latch', 0)} latches, "
               f"{kinds.get('statetable', 0)} clock gates, {kinds.get('macro', 0)} macros), "
               f"{design.assign_count} assigns, {len(design.net_names)} nets")
    stamp("bind")

    mask = (1 << width) - 1
    point = tree = None
    if arguments.point_old and not arguments.point:
        raise EcoError("--point-old needs --point")
    if arguments.point:
        if not arguments.point_old:
            raise EcoError("--point needs --point-old")
        point = new.net_ids.get(arguments.point)
        if point is None or (new.driver[point] is None and not new.loads[point]):
            raise EcoError(f"NEW has no net {arguments.point}")
        tree = parse_expression(arguments.point_old, "verilog")
    report(f"patterns {width} in four blocks (uniform, ones at 1/8, ones at 7/8, "
           + ("directed at the point" if point is not None else "uniform") + "), held "
           + " ".join(f"{name}={value}" for name, value in holds.items()))

    def patterns_for(seed):
        if point is None:
            return Patterns(width, seed)
        directed, solutions, support = directed_values(new, point, tree, holds, seed, width)
        if not solutions:
            raise EcoError(f"NEW {arguments.point} equals its old function for every value of its "
                           f"{support} support keys, so nothing changes at the point")
        report(f"seed {seed}: {plural(solutions, 'solution')} of the point's difference over "
               f"{plural(support, 'support key')} fill the directed lanes")
        return Patterns(width, seed, directed)

    patterns = patterns_for(arguments.seed)
    released = {}
    old_program = levelize(old, mask)
    new_program = levelize(new, mask)
    old_held = simulate(old, patterns, holds, old_program)
    new_held = simulate(new, patterns, holds, new_program)
    old_free = simulate(old, patterns, released, old_program)
    new_free = simulate(new, patterns, released, new_program)
    for simulation, design in ((old_held, old), (new_held, new)):
        if simulation.undriven:
            report(f"warning {design.label}: {simulation.undriven} undriven nets with loads take random values")
    stamp("simulate")

    old_sinks, new_sinks = sink_table(old), sink_table(new)
    old_only = sorted(set(old_sinks) - set(new_sinks))
    new_only = sorted(set(new_sinks) - set(old_sinks))
    new_values = sink_values(new, new_held, new_sinks)
    common, changed, ignored = compare(sink_values(old, old_held, old_sinks), new_values, arguments.ignore_sink)
    report(f"sinks compared {len(common)}; only in OLD {len(old_only)}"
           + (f" ({first(old_only, 40)})" if old_only else "")
           + f"; only in NEW {len(new_only)}" + (f" ({first(new_only, 40)})" if new_only else ""))
    if ignored:
        report(f"ignored sinks that differ {len(ignored)} ({first(ignored, 6)})")
    report(f"changed sinks before patching {len(changed)}" + (f": {first(changed)}" if changed else ""))
    stamp("compare")

    editor = Editor(old, library, arguments.prefix)
    prover = Prover(old, new, holds, arguments.proof_gates, arguments.proof_conflicts)
    builder = Builder(old, new, editor, prover, inverter, buffer, not arguments.no_complement_reuse)
    dead_candidates = set()
    region = set()

    def sinks_behind(design, sinks, nets):
        reach = transitive_fanout(design, nets)
        found = set()
        for name, sink in sinks.items():
            if sink.ci is None:
                if sink.pin in reach:
                    found.add(name)
                continue
            cell = design.cells[sink.ci]
            pins = [sink.pin] if sink.function is None else \
                [arg for arg in sink.function.args if arg in cell.master.direction]
            if any(cell.pins.get(pin) in reach for pin in pins):
                found.add(name)
        return found

    # Rectification at the named point
    if point is not None:
        function = point_signature(new, new_held, tree)
        if function in (0, mask):
            raise EcoError(f"the old function of {arguments.point} is constant under {width} patterns")
        if new_held.values[point] in (0, mask):
            raise EcoError(f"NEW net {arguments.point} is constant under {width} patterns")
        report(f"point {arguments.point} differs from its old function in "
               f"{bin(new_held.values[point] ^ function).count('1')} of {width} lanes")
        registers = register_names(new)
        matches = []
        for nid, value in enumerate(old_held.values):
            polarity = 0 if value == function else 1 if value is not None and value == function ^ mask else None
            if polarity is None:
                continue
            proof = prover.expression(nid, polarity, tree, registers)
            if proof is False:
                report(f"match {old.net_names[nid]} refuted by its cone, dropped")
                continue
            matches.append((nid, polarity, proof))
        if not matches:
            raise EcoError(f"no OLD net carries the old function of {arguments.point} or its complement")
        matched = {nid for nid, _, _ in matches}
        roots = []
        for nid, polarity, proof in matches:
            driver = old.driver[nid]
            parent = None
            if driver is not None and driver[0] not in ("port", "const"):
                cell = old.cells[driver[0]]
                if cell.master.role is not None and cell.pins[cell.master.inputs[0]] in matched:
                    parent = old.net_names[cell.pins[cell.master.inputs[0]]]
            report(f"match {old.net_names[nid]} {'inverted' if polarity else 'same polarity'} "
                   f"{'proven' if proof else 'unproven (over the proof budget)'}, driver "
                   f"{driver_text(old, nid)} fanout {fanout(old, nid)}"
                   + (f" behind {parent}" if parent else " root"))
            if parent is None:
                roots.append((nid, polarity))
        report(f"point {arguments.point}: {len(matches)} OLD nets match, {len(roots)} roots")
        for nid, _ in roots:
            driver = old.driver[nid]
            if driver is None or driver[0] in ("port", "const") or old.cells[driver[0]].master is library.assign:
                raise EcoError(f"root {old.net_names[nid]} is driven by {driver_text(old, nid)}")
        source = point
        while new.driver[source] is not None and new.driver[source][0] not in ("port", "const") and \
                new.cells[new.driver[source][0]].master.role == "buffer":
            cell = new.cells[new.driver[source][0]]
            source = cell.pins[cell.master.inputs[0]]
        region |= sinks_behind(new, new_sinks, [source])
        region |= sinks_behind(old, old_sinks, [nid for nid, _ in roots])
        forbidden = transitive_fanout(old, [nid for nid, _ in roots])
        builder.prepare(old_held, old_free, new_held, new_free, forbidden)
        for nid, polarity in roots:
            ci, pin = old.driver[nid]
            dead_candidates.add(ci)
            editor.reconnect(ci, pin, None)
            builder.drive(nid, point, polarity)
            report(f"root {old.net_names[nid]} re-driven with NEW {arguments.point}"
                   + (" through an inverter" if polarity else "") + f"; {old.cells[ci].name} disconnected")
        stamp("point")

    # Cone replacement
    def fix(name):
        old_sink, new_sink = old_sinks[name], new_sinks[name]
        if old_sink.ci is None:
            target = old_sink.pin
            if old.loads[target]:
                raise EcoError(f"output {name} also drives logic inside the block; not re-driven")
            driver = old.driver[target]
            if driver is None or driver[0] in ("port", "const") or old.cells[driver[0]].master is library.assign:
                raise EcoError(f"output {name} is driven by {driver_text(old, target)}")
            dead_candidates.add(driver[0])
            editor.reconnect(driver[0], driver[1], None)
            builder.forbidden = transitive_fanout(old, [target])
            builder.found = {}
            builder.drive(target, new_sink.pin, 0)
            builder.forbidden = set()
            builder.found = {}
            report(f"cone {name} re-driven")
            return
        new_cell, old_cell = new.cells[new_sink.ci], old.cells[old_sink.ci]
        if new_sink.pin is None or old_sink.pin is None or new_cell.pins.get(new_sink.pin) is None:
            raise EcoError(f"sink {name} has no single data pin to reconnect")
        new_polarity = pin_polarity(new, new_held, new_sink)
        old_polarity = pin_polarity(old, old_held, old_sink)
        if new_polarity is None or old_polarity is None:
            raise EcoError(f"sink {name} does not follow its pin {old_sink.pin}")
        source = builder.net_for(new_cell.pins[new_sink.pin])
        if new_polarity != old_polarity:
            inverted = editor.new_net()
            editor.new_cell(inverter, {"A": source, "Y": inverted}, f"sink {name}")
            source = inverted
        before = old_cell.pins.get(old_sink.pin)
        if before is not None and old.driver[before] is not None and old.driver[before][0] not in ("port", "const"):
            dead_candidates.add(old.driver[before][0])
        editor.reconnect(old_sink.ci, old_sink.pin, source)
        report(f"cone {name}: {old_cell.name}/{old_sink.pin} moved to {old.net_names[source]}")

    fixed = set()
    for round_number in range(arguments.rounds):
        seed = f"{arguments.seed}.{round_number}" if round_number else arguments.seed
        if round_number:
            patterns = patterns_for(seed)
            new_held = simulate(new, patterns, holds, new_program)
            new_free = simulate(new, patterns, released, new_program)
            new_values = sink_values(new, new_held, new_sinks)
        old_program = levelize(old, mask)
        old_held = simulate(old, patterns, holds, old_program)
        old_free = simulate(old, patterns, released, old_program)
        common, changed, ignored = compare(sink_values(old, old_held, old_sinks), new_values,
                                           arguments.ignore_sink)
        report(f"round {round_number + 1} seed {seed}: changed sinks {len(changed)}"
               + (f": {first(changed)}" if changed else ""))
        if not changed or arguments.no_fallback:
            break
        builder.prepare(old_held, old_free, new_held, new_free, set())
        for name in changed:
            fix(name)
        fixed.update(changed)
    stamp("cones")

    # Proof of the sinks behind the change
    region |= fixed
    region |= {name for name in old_sinks if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.prove)}
    region = sorted(name for name in region if name in old_sinks and name in new_sinks
                    and not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.ignore_sink))
    proof = {name: prover.sinks(old_sinks[name], new_sinks[name]) for name in region}
    refuted = [name for name in region if proof[name] is False]
    if refuted:
        report(f"proof: {len(refuted)} sinks differ on a counterexample: {first(refuted)}")
        if not arguments.no_fallback:
            old_program = levelize(old, mask)
            old_held = simulate(old, patterns, holds, old_program)
            old_free = simulate(old, patterns, released, old_program)
            builder.prepare(old_held, old_free, new_held, new_free, set())
            for name in refuted:
                fix(name)
            fixed.update(refuted)
            for name in refuted:
                proof[name] = prover.sinks(old_sinks[name], new_sinks[name])
            refuted = [name for name in refuted if proof[name] is False]
    stamp("proof")

    # Dead gates
    removed = remove_dead(old, editor, dead_candidates)
    for ci in removed:
        cell = old.cells[ci]
        report(f"removed {cell.name} {cell.master.name}")
    removed_nets = sorted(nid for nid in editor.touched_nets
                          if old.driver[nid] is None and not old.loads[nid] and nid not in old.output_set
                          and nid not in old.constants)

    # Verification
    old_program = levelize(old, mask)
    new_program = levelize(new, mask)
    check = patterns_for(arguments.verify_seed)
    old_check = simulate(old, check, holds, old_program)
    new_check = simulate(new, check, holds, new_program)
    patched_sinks = sink_table(old)
    common, changed, ignored = compare(sink_values(old, old_check, patched_sinks),
                                       sink_values(new, new_check, new_sinks), arguments.ignore_sink)
    stamp("verify")

    added = {}
    for ci, _ in editor.created_cells:
        added[old.cells[ci].master.name] = added.get(old.cells[ci].master.name, 0) + 1
    changes = change_list(old, editor, removed_nets)
    report(f"reused OLD nets {builder.reused} ({builder.reused_inverted} through an inverter, "
           f"{builder.reused_held_only} equal only with the held inputs), {builder.rejected} candidates "
           f"refuted or over the proof budget")
    report(f"cells added {len(editor.created_cells)}"
           + (": " + ", ".join(f"{name} {count}" for name, count in sorted(added.items())) if added else ""))
    report(f"cells removed {len(removed)}")
    report(f"nets created {len(editor.created_nets)}, nets left without pins {len(removed_nets)}")
    report(f"pins reconnected {len(changes['reconnect'])}, pins of new cells connected {len(changes['connect'])}")
    unknown = [name for name in region if proof[name] is None]
    report(f"proof of {plural(len(region), 'sink')} behind the change: "
           f"{sum(1 for name in region if proof[name])} proven, {len(refuted)} differ, {len(unknown)} over the "
           f"budget of {arguments.proof_gates} gates or {arguments.proof_conflicts} conflicts"
           + (f" ({first(unknown, 4)})" if unknown else ""))
    report(f"changed sinks after patching {len(changed)}" + (f": {first(changed)}" if changed else "")
           + f" (verify seed {arguments.verify_seed}, {len(common)} sinks compared"
           + (f", {len(ignored)} ignored sinks differ)" if ignored else ")"))
    usage = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    previous = started
    times = []
    for step, moment in stamps:
        times.append(f"{step} {moment - previous:.1f}")
        previous = moment
    report(f"time {time.time() - started:.1f} s ({', '.join(times)}), peak memory {usage:.0f} MB")
    if changed or refuted:
        raise EcoError(f"verification failed: {plural(len(changed), 'sink')} differ after patching"
                       + (f", {len(refuted)} on a counterexample" if refuted else ""))
    if arguments.changes:
        with open(arguments.changes, "w") as handle:
            json.dump(changes, handle, indent=1)
            handle.write("\n")
        report(f"change list {arguments.changes}")
    if arguments.tcl:
        write_tcl(arguments.tcl, changes)
        report(f"odb commands {arguments.tcl}")


def main():
    parser = argparse.ArgumentParser(description="Netlist ECO: patch OLD to the function of NEW")
    parser.add_argument("--old", required=True, help="released netlist (write_verilog)")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file (repeatable; default the SS views and register files of asap7)")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in every pattern")
    parser.add_argument("--point", help="NEW net at which the change is made")
    parser.add_argument("--point-old", help="old function of the point over NEW nets and register names")
    parser.add_argument("--no-fallback", action="store_true",
                        help="leave the sinks that the point does not fix to fail verification")
    parser.add_argument("--ignore-sink", action="append", default=[],
                        help="glob of sinks whose difference is reported but allowed (e.g. 'scan_out*')")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verify-seed", type=int, default=2)
    parser.add_argument("--prove", action="append", default=[],
                        help="glob of further sinks to prove equal (e.g. 'error_bank.*')")
    parser.add_argument("--rounds", type=int, default=4,
                        help="pattern sets (seed, seed+1, ...) that search for changed sinks")
    parser.add_argument("--proof-gates", type=int, default=20000, help="gate budget of one proof")
    parser.add_argument("--proof-conflicts", type=int, default=20000, help="conflict budget of one proof")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--no-complement-reuse", action="store_true",
                        help="build a complemented function instead of inverting an OLD net")
    parser.add_argument("--changes", help="change list to write (JSON)")
    parser.add_argument("--tcl", help="the same change list as odb commands")
    parser.add_argument("--report", help="copy of the ECO-NETLIST lines")
    arguments = parser.parse_args()
    report = Report(arguments.report)
    try:
        run(arguments, report)
    except EcoError as error:
        report(f"error: {error}")
        report.write()
        return 1
    report("done")
    report.write()
    return 0


if __name__ == "__main__":
    sys.exit(main())
