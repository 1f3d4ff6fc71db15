#!/usr/bin/env python3
# ============================================================================
# flow/eco_patch.py
# Netlist patch from a routed netlist to new synthesis
# ============================================================================

import argparse
import bisect
import collections
import itertools
import json
import random
import re
import sys
import time


class PatchError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|(?:[^\s{}();:,"\[]|\[[^\]]*\])+', re.S)


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            if not stack:
                raise PatchError(f"{path}: unbalanced braces")
            continue
        if position + 1 >= count:
            raise PatchError(f"{path}: truncated at {token!r}")
        following = tokens[position + 1]
        if following == ":":
            # One token a value: some libraries leave out the semicolon
            if position + 2 >= count:
                raise PatchError(f"{path}: truncated at {token!r}")
            stack[-1].attributes[token] = unquote(tokens[position + 2])
            position += 4 if position + 3 < count and tokens[position + 3] == ";" else 3
        elif following == "(":
            end = position + 2
            args = []
            while tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(unquote(tokens[end]))
                end += 1
            if end + 1 < count and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(token, args)
                position = end + 2 if end + 1 < count and tokens[end + 1] == ";" else end + 1
        else:
            raise PatchError(f"{path}: unexpected {token!r} {following!r}")
    if len(stack) != 1:
        raise PatchError(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise PatchError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


# Boolean functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise PatchError(f"function {text!r}: cannot read at {text[position:]!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    cursor = [0]

    def peek():
        return tokens[cursor[0]] if cursor[0] < len(tokens) else None

    def take():
        token = tokens[cursor[0]]
        cursor[0] += 1
        return token

    def primary():
        token = peek()
        if token is None:
            raise PatchError(f"function {text!r}: ends early")
        if token == "!":
            take()
            return ("not", primary())
        if token == "(":
            take()
            node = disjunction()
            if take() != ")":
                raise PatchError(f"function {text!r}: unbalanced")
            node = node
        elif token in ("0", "1"):
            take()
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            take()
            node = ("pin", token)
        else:
            raise PatchError(f"function {text!r}: unexpected {token!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                node = ("and", node, exclusive())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                node = ("and", node, exclusive())
            else:
                return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise PatchError(f"function {text!r}: trailing {peek()!r}")
    return tree


def function_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_pins(node) for node in tree[1:]))


def function_source(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "mask" if tree[1] else "0"
    if kind == "not":
        return f"(mask ^ {function_source(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({function_source(tree[1], names)} {operator} {function_source(tree[2], names)})"


def evaluate_function(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate_function(tree[1], values)
    first, second = evaluate_function(tree[1], values), evaluate_function(tree[2], values)
    return {"and": first & second, "or": first | second, "xor": first ^ second}[kind]


# Cell masters

class Master:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.clocks = set()
        self.functions = {}
        self.evaluate = None
        self.truth = None
        self.data = []
        self.resets = []
        self.reset_values = {}
        self.scan = []
        self.scan_enable = None
        self.state = {}
        self.enable = None
        self.test = None
        self.problem = None
        self.dont_use = False

    @property
    def transparent(self):
        return self.kind == "comb" and len(self.inputs) == 1 and self.truth == (0, 1)

    @property
    def inverting(self):
        return self.kind == "comb" and len(self.inputs) == 1 and self.truth == (1, 0)


def compile_master(master):
    names = {pin: f"v{index}" for index, pin in enumerate(master.inputs)}
    body = ", ".join(function_source(master.functions[pin], names) for pin in master.outputs)
    arguments = ", ".join(names[pin] for pin in master.inputs)
    source = f"lambda mask{', ' if arguments else ''}{arguments}: ({body},)"
    master.evaluate = eval(source)
    truth = []
    for row in range(1 << len(master.inputs)):
        values = {pin: (row >> index) & 1 for index, pin in enumerate(master.inputs)}
        truth.append(tuple(evaluate_function(master.functions[pin], values) for pin in master.outputs))
    master.truth = tuple(value[0] for value in truth) if len(master.outputs) == 1 else tuple(truth)


def storage_outputs(cell, master, path):
    for pin in master.outputs:
        function = cell_pin_attributes(cell, pin).get("function", "")
        if function not in ("IQ", "IQN"):
            raise PatchError(f"{path}: {master.name} output {pin} has function {function!r}")
        master.state[pin] = function == "IQN"


def cell_pin_attributes(cell, pin):
    for group in cell.find("pin"):
        if group.args and group.args[0] == pin:
            return group.attributes
    return {}


def read_master(cell, path, types, macros):
    name = cell.args[0]
    pins = {}
    order = []
    buses = {}

    def add_pin(group, bus=None):
        pin = group.args[0]
        pins[pin] = group
        order.append(pin)
        if bus is not None:
            buses[bus].append(pin)

    for group in cell.groups:
        if group.kind == "pin":
            add_pin(group)
        elif group.kind == "bus":
            bus = group.args[0]
            buses[bus] = []
            members = group.find("pin")
            type_name = group.attributes.get("bus_type")
            if type_name not in types:
                raise PatchError(f"{path}: bus {bus} of {name} has no type {type_name!r}")
            first, last = types[type_name]
            step = -1 if first > last else 1
            wanted = [f"{bus}[{bit}]" for bit in range(first, last + step, step)]
            found = {member.args[0]: member for member in members}
            for bit_name in wanted:
                if bit_name in found:
                    member = found[bit_name]
                    for key, value in group.attributes.items():
                        member.attributes.setdefault(key, value)
                else:
                    member = Group("pin", [bit_name])
                    member.attributes.update(group.attributes)
                add_pin(member, bus)
    directions = {pin: pins[pin].attributes.get("direction") for pin in order}
    is_macro = macros or cell.attributes.get("is_macro_cell") == "true"
    flops, latches = cell.find("ff"), cell.find("latch")
    if flops:
        kind = "flop"
    elif latches:
        kind = "latch"
    elif "clock_gating_integrated_cell" in cell.attributes:
        kind = "gate"
    elif is_macro and any(directions[pin] == "output" and "function" not in pins[pin].attributes for pin in order):
        kind = "macro"
    elif not any(directions[pin] == "output" for pin in order):
        kind = "physical"
    else:
        kind = "comb"
    master = Master(name, kind)
    master.buses = buses
    master.dont_use = cell.attributes.get("dont_use") == "true"
    for pin in order:
        direction = directions[pin]
        if direction == "input":
            master.inputs.append(pin)
        elif direction == "output":
            master.outputs.append(pin)
        elif direction == "internal":
            continue
        else:
            master.kind = "unsupported"
            master.problem = f"pin {pin} has direction {direction!r}"
            return master
        if pins[pin].attributes.get("clock") == "true":
            master.clocks.add(pin)
    if kind == "comb":
        for pin in master.outputs:
            attributes = pins[pin].attributes
            if "three_state" in attributes or "function" not in attributes:
                master.kind = "unsupported"
                master.problem = f"output {pin} has no plain function"
                return master
            tree = parse_function(attributes["function"])
            unknown = function_pins(tree) - set(master.inputs)
            if unknown:
                raise PatchError(f"{path}: {name} function reads {sorted(unknown)}")
            master.functions[pin] = tree
        compile_master(master)
    elif kind == "flop":
        group = flops[0]
        tests = cell.find("test_cell")
        scan_pins = []
        functional = group
        if tests:
            for test_pin in tests[0].find("pin"):
                signal = test_pin.attributes.get("signal_type")
                if signal in ("test_scan_in", "test_scan_enable"):
                    scan_pins.append(test_pin.args[0])
                if signal == "test_scan_enable":
                    master.scan_enable = test_pin.args[0]
            inner = tests[0].find("ff")
            if inner:
                functional = inner[0]
        tree = parse_function(functional.attributes.get("next_state", ""))
        if tree[0] != "pin":
            raise PatchError(f"{path}: {name} next state {functional.attributes.get('next_state')!r} is not one pin")
        master.data = [tree[1]]
        master.scan = scan_pins
        for key, value in (("clear", 0), ("preset", 1)):
            if key in group.attributes:
                for pin in sorted(function_pins(parse_function(group.attributes[key]))):
                    master.resets.append(pin)
                    master.reset_values[pin] = value
        master.clocks |= function_pins(parse_function(group.attributes.get("clocked_on", "")))
        storage_outputs(cell, master, path)
    elif kind == "latch":
        group = latches[0]
        tree = parse_function(group.attributes.get("data_in", ""))
        if tree[0] != "pin":
            raise PatchError(f"{path}: {name} latch data {group.attributes.get('data_in')!r} is not one pin")
        master.data = [tree[1]]
        if "clear" in group.attributes:
            master.resets.extend(sorted(function_pins(parse_function(group.attributes["clear"]))))
        if "preset" in group.attributes:
            master.resets.extend(sorted(function_pins(parse_function(group.attributes["preset"]))))
        master.clocks |= function_pins(parse_function(group.attributes.get("enable", "")))
        storage_outputs(cell, master, path)
    elif kind == "gate":
        for pin in order:
            attributes = pins[pin].attributes
            if attributes.get("clock_gate_enable_pin") == "true":
                master.enable = pin
            elif attributes.get("clock_gate_test_pin") == "true":
                master.test = pin
            elif attributes.get("clock_gate_clock_pin") == "true":
                master.clocks.add(pin)
        if master.enable is None or len(master.outputs) != 1:
            raise PatchError(f"{path}: clock gate {name} without enable pin or with {len(master.outputs)} outputs")
    return master


def read_libraries(paths):
    masters = {}
    for index, path in enumerate(paths):
        library = parse_liberty(path)
        types = {}
        for group in library.find("type"):
            try:
                types[group.args[0]] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
            except (KeyError, ValueError):
                raise PatchError(f"{path}: type {group.args[0]} without bit range")
        # The first library holds the standard cells, later ones macros.
        for cell in library.find("cell"):
            master = read_master(cell, path, types, index > 0)
            if master.name in masters:
                raise PatchError(f"{path}: cell {master.name} defined twice")
            masters[master.name] = master
    return masters


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"(?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[(){}\[\]:;,.=#])"
    r"|(?P<other>.)", re.S)

CONSTANT_ZERO = "1'b0"
CONSTANT_ONE = "1'b1"


class Netlist:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.vectors = {}
        self.cells = {}
        self.assign_count = 0


def constant_bits(text, path, line):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value, width = int(text), 32
        digits = format(value, "b")
    else:
        width = int(match.group(1)) if match.group(1) else 32
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
        raw = match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", raw):
            raise PatchError(f"{path}:{line}: unknown bits in constant {text}")
        digits = format(int(raw, base), "b")
    digits = digits.rjust(width, "0")[-width:]
    return [CONSTANT_ONE if digit == "1" else CONSTANT_ZERO for digit in digits]


def parse_verilog(path):
    with open(path) as handle:
        text = handle.read()
    newlines = [match.start() for match in re.finditer("\n", text)]
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        group = match.lastgroup
        if group == "skip":
            continue
        if group == "other":
            line = bisect.bisect_left(newlines, match.start()) + 1
            raise PatchError(f"{path}:{line}: unparsed character {match.group()!r}")
        token = match.group()
        if group == "escaped":
            token = "\x00" + token[1:]
        tokens.append((token, match.start()))
    netlist = Netlist(path)
    position = 0
    count = len(tokens)

    def line_of(index):
        offset = tokens[min(index, count - 1)][1]
        return bisect.bisect_left(newlines, offset) + 1

    def fail(message, index=None):
        raise PatchError(f"{path}:{line_of(position if index is None else index)}: {message}")

    def peek(offset=0):
        return tokens[position + offset][0] if position + offset < count else None

    def take(expected=None):
        nonlocal position
        if position >= count:
            fail("ends early")
        token = tokens[position][0]
        if expected is not None and token != expected:
            fail(f"expected {expected!r}, found {printable(token)!r}")
        position += 1
        return token

    def identifier():
        token = take()
        if token.startswith("\x00"):
            return token[1:]
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token):
            return token
        fail(f"expected a name, found {printable(token)!r}")

    def number():
        token = take()
        if not token.isdigit():
            fail(f"expected a number, found {printable(token)!r}")
        return int(token)

    def bit_range():
        take("[")
        first = number()
        take(":")
        last = number()
        take("]")
        return first, last

    def bits_of(name, first, last):
        step = -1 if first > last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def expression():
        token = peek()
        if token == "{":
            take("{")
            bits = []
            while True:
                bits.extend(expression())
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if token is not None and (token[0].isdigit() or token.startswith("'")):
            return constant_bits(take(), path, line_of(position - 1))
        name = identifier()
        if peek() == "[":
            take("[")
            first = number()
            if peek() == ":":
                take(":")
                last = number()
                take("]")
                return bits_of(name, first, last)
            take("]")
            return [f"{name}[{first}]"]
        if name in netlist.vectors:
            return bits_of(name, *netlist.vectors[name])
        return [name]

    while position < count:
        keyword = peek()
        if keyword == "module":
            if netlist.name is not None:
                fail("a second module; the netlist must be flat")
            take()
            netlist.name = identifier()
            if peek() == "(":
                take("(")
                while peek() != ")":
                    identifier()
                    if peek() == ",":
                        take(",")
                take(")")
            take(";")
        elif keyword in ("input", "output", "inout", "wire"):
            take()
            if keyword == "inout":
                fail("inout ports are not supported")
            span = bit_range() if peek() == "[" else None
            while True:
                name = identifier()
                if span is not None:
                    netlist.vectors[name] = span
                if keyword != "wire":
                    for bit in (bits_of(name, *span) if span else [name]):
                        netlist.ports[bit] = keyword
                if peek() == ",":
                    take(",")
                    continue
                take(";")
                break
        elif keyword == "assign":
            take()
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                fail(f"assign of {len(right)} bits to {len(left)} bits")
            for target, source in zip(left, right):
                netlist.assign_count += 1
                netlist.cells[f"$assign{netlist.assign_count}"] = ("$assign", {"A": source, "Y": target})
        elif keyword == "endmodule":
            take()
            if netlist.name is None:
                fail("endmodule without module")
        elif keyword is not None and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", keyword):
            start = position
            master = take()
            if peek() == "#":
                fail("parameterized instance")
            instance = identifier()
            if instance in netlist.cells:
                fail(f"instance {instance} twice")
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = identifier()
                take("(")
                bits = [] if peek() == ")" else expression()
                take(")")
                if pin in pins:
                    fail(f"pin {pin} of {instance} twice")
                pins[pin] = bits
                if peek() == ",":
                    take(",")
            take(")")
            if peek() != ";":
                fail(f"unparsed instance {instance}", start)
            take(";")
            netlist.cells[instance] = (master, pins)
        else:
            fail(f"unparsed statement at {printable(keyword)!r}")
    if netlist.name is None:
        raise PatchError(f"{path}: no module")
    return netlist


def printable(token):
    return "\\" + token[1:] if token and token.startswith("\x00") else token


# ----------------------------------------------------------------------------
# Bound designs
# ----------------------------------------------------------------------------

ASSIGN = Master("$assign", "comb")
ASSIGN.inputs, ASSIGN.outputs = ["A"], ["Y"]
ASSIGN.functions = {"Y": ("pin", "A")}
compile_master(ASSIGN)


class Design:
    def __init__(self, netlist, masters):
        self.path = netlist.path
        self.name = netlist.name
        self.ports = dict(netlist.ports)
        self.masters = {}
        self.pins = {}
        problems = []
        for name, (master_name, connections) in netlist.cells.items():
            master = ASSIGN if master_name == "$assign" else masters.get(master_name)
            if master is None:
                problems.append(f"{name}: unknown cell {master_name}")
                continue
            if master.kind == "unsupported":
                problems.append(f"{name}: {master_name} is not supported ({master.problem})")
                continue
            pins = {}
            for pin, bits in connections.items():
                if pin in master.buses:
                    members = master.buses[pin]
                    if len(members) != len(bits):
                        problems.append(f"{name}: {len(bits)} nets on the {len(members)}-bit bus {pin}")
                        continue
                    for member, bit in zip(members, bits):
                        pins[member] = bit
                elif pin in master.inputs or pin in master.outputs:
                    if len(bits) > 1:
                        problems.append(f"{name}: {len(bits)} nets on pin {pin}")
                    elif bits:
                        pins[pin] = bits[0]
                else:
                    problems.append(f"{name}: {master_name} has no pin {pin}")
            self.masters[name] = master
            self.pins[name] = pins
        if problems:
            raise PatchError(f"{netlist.path}: " + "; ".join(problems[:20])
                             + (f"; and {len(problems) - 20} more" if len(problems) > 20 else ""))
        self.index()

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        problems = []
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
        for name, pins in self.pins.items():
            master = self.masters[name]
            for pin, net in pins.items():
                if pin in master.outputs:
                    if net in (CONSTANT_ZERO, CONSTANT_ONE):
                        problems.append(f"{name}.{pin} drives a constant")
                    elif net in self.driver:
                        problems.append(f"net {net} driven by {name}.{pin} and {'.'.join(self.driver[net])}")
                    else:
                        self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if problems:
            raise PatchError(f"{self.path}: " + "; ".join(problems[:20]))

    def connect(self, name, pin, net):
        pins = self.pins[name]
        old = pins.get(pin)
        master = self.masters[name]
        if old is not None:
            if pin in master.outputs:
                if self.driver.get(old) == (name, pin):
                    del self.driver[old]
            else:
                self.loads[old].remove((name, pin))
        if net is None:
            pins.pop(pin, None)
            return
        pins[pin] = net
        if pin in master.outputs:
            if net in self.driver:
                raise PatchError(f"net {net} gets a second driver {name}.{pin}")
            self.driver[net] = (name, pin)
        else:
            self.loads[net].append((name, pin))

    def add(self, name, master, pins):
        if name in self.pins:
            raise PatchError(f"instance {name} exists")
        self.masters[name] = master
        self.pins[name] = {}
        for pin, net in pins.items():
            self.connect(name, pin, net)

    def remove(self, name):
        for pin in list(self.pins[name]):
            self.connect(name, pin, None)
        del self.pins[name]
        del self.masters[name]


def module_of(instance):
    base = instance.split("$", 1)[0]
    return base.rsplit(".", 1)[0] if "." in base else ""


# ----------------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------------

class Stimulus:
    """Random values of the boundary variables, equal for equal keys."""

    def __init__(self, width, seed, ties):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.ties = ties
        self.cache = {}

    def value(self, key):
        if key in self.ties:
            return self.mask if self.ties[key] else 0
        value = self.cache.get(key)
        if value is None:
            generator = random.Random(f"{self.seed}/{key}")
            # Half the patterns are even; the rest lean to one or to zero in
            # two strengths, so that wide AND and OR cones and equality
            # compares of two registers still toggle.
            eighth = self.width // 8
            value = generator.getrandbits(4 * eighth)
            shift = 4 * eighth
            for count in (3, 4):
                ones = 0
                zeros = generator.getrandbits(eighth)
                for _ in range(count):
                    ones |= generator.getrandbits(eighth)
                for _ in range(count - 1):
                    zeros &= generator.getrandbits(eighth)
                value |= ones << shift | zeros << (shift + eighth)
                shift += 2 * eighth
            value &= self.mask
            self.cache[key] = value
        return value


def state_key(instance):
    return "state:" + register_base(instance)


def boundary_keys(design):
    keys = {}
    for port, direction in design.ports.items():
        if direction == "input":
            keys[port] = ("port:" + port, False)
    for name, master in design.masters.items():
        pins = design.pins[name]
        if master.kind in ("flop", "latch"):
            for pin, inverted in master.state.items():
                if pin in pins:
                    keys[pins[pin]] = (state_key(name), inverted)
        elif master.kind == "gate":
            for pin in master.outputs:
                if pin in pins:
                    keys[pins[pin]] = ("gate:" + name, False)
        elif master.kind == "macro":
            for pin in master.outputs:
                if pin in pins:
                    keys[pins[pin]] = (f"macro:{name}/{pin}", False)
    return keys


def evaluation_order(design):
    waiting = {}
    readers = collections.defaultdict(list)
    ready = []
    for name, master in design.masters.items():
        if master.kind != "comb":
            continue
        pins = design.pins[name]
        count = 0
        for pin in master.inputs:
            net = pins.get(pin)
            source = design.driver.get(net)
            if source and source[0] and design.masters[source[0]].kind == "comb":
                count += 1
                readers[source[0]].append(name)
        waiting[name] = count
        if count == 0:
            ready.append(name)
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for reader in readers.get(name, ()):
            waiting[reader] -= 1
            if waiting[reader] == 0:
                ready.append(reader)
    if len(order) != len(waiting):
        looped = sorted(name for name, count in waiting.items() if count > 0)
        raise PatchError(f"{design.path}: combinational loop through {len(looped)} cells: "
                         + ", ".join(looped[:10]))
    return order


def simulate(design, stimulus):
    mask = stimulus.mask
    values = {CONSTANT_ZERO: 0, CONSTANT_ONE: mask}
    for net, (key, inverted) in boundary_keys(design).items():
        value = stimulus.value(key)
        values[net] = value ^ mask if inverted else value
    problems = []
    for name in evaluation_order(design):
        master = design.masters[name]
        pins = design.pins[name]
        arguments = []
        for pin in master.inputs:
            net = pins.get(pin)
            value = values.get(net)
            if value is None:
                problems.append(f"{name}.{pin} " + ("unconnected" if net is None else f"on undriven net {net}"))
                value = 0
            arguments.append(value)
        results = master.evaluate(mask, *arguments)
        for pin, value in zip(master.outputs, results):
            net = pins.get(pin)
            if net is not None:
                values[net] = value
    if problems:
        raise PatchError(f"{design.path}: {len(problems)} comb inputs without a value: " + "; ".join(problems[:10]))
    return values


# ----------------------------------------------------------------------------
# Registers and endpoints
# ----------------------------------------------------------------------------

def register_base(name):
    return name.split("$", 1)[0]


def register_type(name):
    if "$" not in name:
        return ""
    suffix = name.split("$", 1)[1]
    # The enable letter follows the others; an enable that synthesis folds
    # into the data logic is no change of the register.
    match = re.fullmatch(r"_DFFE_([PN01]+)([PN])_", suffix)
    if match:
        return "DFF_" + match.group(1)
    match = re.fullmatch(r"_DFF_([PN01]+)_", suffix)
    if match:
        return "DFF_" + match.group(1)
    return suffix


def glob_regex(patterns):
    if not patterns:
        return re.compile(r"(?!)")
    return re.compile("|".join(re.escape(pattern).replace(r"\*", ".*") for pattern in patterns) + r"\Z")


Endpoint = collections.namedtuple("Endpoint", "kind instance pin net")


def storages(design):
    found = {}
    for name, master in design.masters.items():
        if master.kind in ("flop", "latch"):
            base = register_base(name)
            if base in found:
                raise PatchError(f"{design.path}: registers {found[base]} and {name} share the name {base}")
            found[base] = name
    return found


def endpoints(design):
    found = {}
    for name, master in design.masters.items():
        pins = design.pins[name]
        if master.kind in ("flop", "latch"):
            base = register_base(name)
            for pin in master.data:
                found[f"{base}/{pin}"] = Endpoint(f"{master.kind} data", name, pin, pins.get(pin))
            for pin in master.resets:
                found[f"{base}/{pin}"] = Endpoint(f"{master.kind} reset", name, pin, pins.get(pin))
        elif master.kind == "gate":
            found[f"{name}/{master.enable}"] = Endpoint("clock gate enable", name, master.enable,
                                                        pins.get(master.enable))
            if master.test:
                found[f"{name}/{master.test}"] = Endpoint("clock gate test", name, master.test, pins.get(master.test))
        elif master.kind == "macro":
            for pin in master.inputs:
                if pin not in master.clocks:
                    found[f"{name}/{pin}"] = Endpoint("macro input", name, pin, pins.get(pin))
    for port, direction in design.ports.items():
        if direction == "output":
            found[port] = Endpoint("output port", "", port, port)
    return found


def endpoint_value(values, endpoint):
    return values.get(endpoint.net) if endpoint.net is not None else None


# ----------------------------------------------------------------------------
# Structure of the release
# ----------------------------------------------------------------------------

def is_physical(master):
    return master.kind == "physical"


def comb_outputs(design, name):
    master = design.masters[name]
    if master.kind != "comb":
        return ()
    pins = design.pins[name]
    return [pins[pin] for pin in master.outputs if pin in pins]


def fanout(design, nets):
    seen = set(nets)
    stack = list(nets)
    while stack:
        net = stack.pop()
        for name, _ in design.loads.get(net, ()):
            for output in comb_outputs(design, name):
                if output not in seen:
                    seen.add(output)
                    stack.append(output)
    return seen


def fanin(design, nets):
    seen = set()
    stack = [net for net in nets if net is not None]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = design.driver.get(net)
        if source and source[0] and design.masters[source[0]].kind == "comb":
            pins = design.pins[source[0]]
            for pin in design.masters[source[0]].inputs:
                if pin in pins:
                    stack.append(pins[pin])
    return seen


def clock_nets(design):
    roots = []
    for name, master in design.masters.items():
        pins = design.pins[name]
        for pin in master.clocks:
            if pin in pins:
                roots.append(pins[pin])
        if master.kind == "gate":
            roots.extend(pins[pin] for pin in master.outputs if pin in pins)
    return fanin(design, roots)


def attribute_modules(design, synthesized):
    """Module of each cell: by name, or for layout cells by what drives them."""
    modules = {}

    def single_input(name):
        master = design.masters[name]
        return master.kind == "comb" and len(master.inputs) == 1

    def resolve(name):
        chain = []
        while name not in modules:
            master = design.masters[name]
            if "." in register_base(name) or name in synthesized:
                modules[name] = module_of(name)
            elif single_input(name):
                net = design.pins[name].get(master.inputs[0])
                source = design.driver.get(net)
                if source and source[0] and source[0] not in chain:
                    chain.append(name)
                    name = source[0]
                    continue
                modules[name] = ""
            else:
                outputs = [design.pins[name][pin] for pin in master.outputs if pin in design.pins[name]]
                modules[name] = next((module_of(net) for net in outputs if "." in net), "")
            break
        for link in chain:
            modules[link] = modules[name]
        return modules[name]

    for name in design.masters:
        resolve(name)
    return modules


def module_distance(first, second):
    first_parts = first.split(".") if first else []
    second_parts = second.split(".") if second else []
    common = 0
    for a, b in zip(first_parts, second_parts):
        if a != b:
            break
        common += 1
    return len(first_parts) + len(second_parts) - 2 * common


# ----------------------------------------------------------------------------
# Rectification
# ----------------------------------------------------------------------------

class Target:
    """A pin of the copy and the new netlist's net whose function it must carry."""

    __slots__ = ("instance", "pin", "want", "attempts", "waiting")

    def __init__(self, instance, pin, want):
        self.instance = instance
        self.pin = pin
        self.want = want
        self.attempts = 0
        self.waiting = False

    @property
    def key(self):
        return (self.instance, self.pin)


class Rectifier:
    """Changes to a copy of the release until every endpoint has its new function."""

    def __init__(self, context, design):
        self.context = context
        self.design = design
        self.new = context.new
        self.new_values = context.new_values
        self.mask = context.stimulus.mask
        self.prefix = context.prefix
        self.modules = dict(context.modules)
        self.fixed = context.fixed
        self.targets = {}
        self.registers = {}
        self.values = None
        self.index = None

        # Nets whose values are stale this round, nets behind pins still to
        # change, and nets that new logic reads and so must keep.
        self.dirty = set()
        self.unstable = set()
        self.pinned = set()
        self.keep = None

        self.built = {}
        self.created = []
        self.created_set = set()
        self.reserved = set()
        self.takeovers = []
        self.joined = 0
        self.displaced = None

    # Simulation state of the copy

    def refresh(self):
        self.values = simulate(self.design, self.context.stimulus)
        index = collections.defaultdict(list)
        for net, value in self.values.items():
            if net in self.fixed or net in (CONSTANT_ZERO, CONSTANT_ONE) or net not in self.design.driver:
                continue
            index[value].append(net)
        self.index = index

    def current(self, target):
        if target.instance == "":
            return target.pin
        return self.design.pins[target.instance].get(target.pin)

    def pending(self, target):
        net = self.current(target)
        return net is None or self.values.get(net) != self.new_values[target.want]

    def settled(self, net):
        return net is not None and net in self.values and net not in self.dirty and net not in self.unstable

    def live_loads(self, net):
        return [(name, pin) for name, pin in self.design.loads.get(net, ())
                if not is_physical(self.design.masters[name])]

    def module_of_net(self, net):
        source = self.design.driver.get(net)
        if source is None or not source[0]:
            return ""
        return self.modules.get(source[0], "")

    # Reuse of release nets

    def candidates(self, value):
        nets = self.index.get(value, ())
        if value in (0, self.mask):
            # A net that simulation finds constant need not be; constants come
            # from tie cells only.
            truth = (1,) if value else (0,)
            ties = [(net, self.design.masters.get(self.design.driver[net][0])) for net in nets]
            nets = [net for net, master in ties if master is not None and not master.inputs and master.truth == truth]
        return [net for net in nets if net not in self.dirty and net not in self.unstable]

    def reuse(self, value, module):
        ranked = sorted((module_distance(self.module_of_net(net), module), len(self.live_loads(net)), net)
                        for net in self.candidates(value))
        if not ranked:
            return None
        self.pin([ranked[0][2]])
        return ranked[0][2]

    def pin(self, nets):
        self.pinned.update(nets)
        if self.keep is not None:
            self.keep |= fanin(self.design, [net for net in nets if net not in self.keep])

    def mark(self, nets):
        self.dirty |= fanout(self.design, nets)

    # New names

    def net_name(self, new_net, module):
        local = new_net if not module or new_net.startswith(module + ".") else f"{module}.{new_net}"
        name = self.prefix + local
        serial = 1
        while name in self.design.driver or self.design.loads.get(name) or name in self.reserved:
            serial += 1
            name = f"{self.prefix}{local}_{serial}"
        self.reserved.add(name)
        return name

    def cell_name(self, new_cell):
        name = self.prefix + new_cell
        serial = 1
        while name in self.design.masters:
            serial += 1
            name = f"{self.prefix}{new_cell}_{serial}"
        return name

    def add_cell(self, name, master, pins, module, output):
        instance = self.cell_name(name)
        self.design.add(instance, master, pins)
        self.modules[instance] = module
        self.created.append(instance)
        self.created_set.add(instance)
        self.pin([net for net in pins.values() if net != output])
        return instance

    # Wanted functions

    def get_net(self, want, module, old_net=None):
        value = self.new_values[want]
        if value in self.built:
            return self.built[value]
        name, pin = self.new.driver.get(want) or (None, None)
        if name is None:
            raise PatchError(f"new netlist net {want} has no driver")
        master = self.new.masters[name] if name else None
        if master is not None and master.kind in ("flop", "latch") and register_base(name) in self.registers:
            return self.registers[register_base(name)]
        if self.displaced and self.displaced[0] == value:
            self.built[value] = self.take_displaced()
            return self.built[value]
        net = self.reuse(value, module)
        if net is not None:
            return net
        if master is None or master.kind != "comb":
            raise PatchError(f"no net of the release carries {want} of the new netlist "
                             f"(driven by {name or 'port'}.{pin})")
        old = (self.values[old_net], old_net, [old_net]) if self.settled(old_net) else None
        return self.emit(want, module, old)

    def take_displaced(self):
        value, cell, pin, name = self.displaced
        self.displaced = None
        self.design.connect(cell, pin, name)
        self.pin([name])
        return name

    def through_buffers(self, want):
        while True:
            source = self.new.driver.get(want)
            if not source or not source[0]:
                return want
            master = self.new.masters[source[0]]
            if master.kind != "comb" or not master.transparent:
                return want
            want = self.new.pins[source[0]][master.inputs[0]]

    def cost(self, want, cache):
        """Cells of the new netlist that a copy of the cone of want takes, or None."""
        want = self.through_buffers(want)
        if want in cache:
            return cache[want]
        cache[want] = None
        value = self.new_values[want]
        name = (self.new.driver.get(want) or ("",))[0]
        master = self.new.masters.get(name)
        if master is not None and master.kind in ("flop", "latch") and register_base(name) in self.registers:
            result = frozenset()
        elif value in self.built or (self.displaced and self.displaced[0] == value) or self.candidates(value):
            result = frozenset()
        elif master is not None and master.kind == "comb":
            parts = [self.cost(self.new.pins[name][pin], cache) for pin in master.inputs]
            result = None if None in parts else frozenset({name}).union(*parts)
        else:
            result = None
        cache[want] = result
        return result

    def new_divisors(self, want, cache, depth=3, limit=40):
        """Nets of the new cone near want, with what each would cost."""
        found = []
        seen = {want}
        layer = [want]
        for _ in range(depth):
            following = []
            for net in layer:
                source = self.new.driver.get(net)
                if not source or not source[0] or self.new.masters[source[0]].kind != "comb":
                    continue
                for pin in self.new.masters[source[0]].inputs:
                    other = self.through_buffers(self.new.pins[source[0]][pin])
                    if other in seen:
                        continue
                    seen.add(other)
                    price = self.cost(other, cache)
                    if price is not None:
                        found.append((("new", other), self.new_values[other], price))
                        following.append(other)
            layer = following
        found.sort(key=lambda item: (len(item[2]), item[0]))
        return found[:limit]

    def old_divisors(self, nets, depth=3, limit=24):
        """Settled nets of the release in the cone of the old function."""
        found = []
        seen = set(nets)
        values = set()
        layer = list(nets)
        for _ in range(depth):
            following = []
            for net in layer:
                source = self.design.driver.get(net)
                if not source or not source[0] or self.design.masters[source[0]].kind != "comb":
                    continue
                for pin in self.design.masters[source[0]].inputs:
                    other = self.design.pins[source[0]].get(pin)
                    if other is None or other in seen:
                        continue
                    seen.add(other)
                    following.append(other)
                    if self.settled(other) and other not in self.fixed and self.values[other] not in values:
                        values.add(self.values[other])
                        found.append((("release", other), self.values[other], frozenset()))
            layer = following
        return found[:limit]

    def choose(self, want, old):
        """None for a copy of the new netlist's gate, else a cheaper gate and its inputs."""
        cache = {}
        copy = self.cost(want, cache)
        if copy is not None and len(copy) <= 1:
            return None
        value = self.new_values[want]
        items = self.new_divisors(want, cache)
        if old is not None:
            items.append((("old",), old[0], frozenset()))
            items.extend(self.old_divisors(old[2]))
        best = (len(copy) if copy is not None else 1 << 30, None)
        cheap = [item for item in items if not item[2]][:16]
        for master in self.context.resub_gates:
            count = len(master.inputs)
            if count == 1:
                combos = ((item,) for item in items)
            elif count == 2:
                combos = itertools.permutations(items, 2)
            else:
                combos = itertools.permutations(cheap, 3)
                if old is not None:
                    combos = itertools.chain(combos, (combo for combo in itertools.permutations(items, 3)
                                                      if any(item[0] == ("old",) for item in combo)
                                                      and any(item[2] for item in combo)))
            for combo in combos:
                price = 1 + len(frozenset().union(*(item[2] for item in combo)))
                if price < best[0] and master.evaluate(self.mask, *(item[1] for item in combo))[0] == value:
                    best = (price, (master, [item[0] for item in combo]))
        if old is not None and best[0] > 2:
            best = self.choose_pair(value, old[0], items, best)
        return best[1]

    def choose_pair(self, value, old_value, items, best):
        """Two gates: one over nearby nets, one joining it to the old function."""
        parts = []
        cheap = [item for item in items if not item[2] and item[0] != ("old",)][:12]
        others = [item for item in items if item[0] != ("old",)]
        for master in self.context.resub_gates:
            count = len(master.inputs)
            if count == 1:
                continue
            combos = itertools.permutations(others, 2) if count == 2 else itertools.permutations(cheap, 3)
            for combo in combos:
                costs = frozenset().union(*(item[2] for item in combo))
                if 2 + len(costs) < best[0]:
                    result = master.evaluate(self.mask, *(item[1] for item in combo))[0]
                    parts.append((result, ("gate", master, [item[0] for item in combo]), costs))
        mask = self.mask
        for joint in self.context.resub_gates:
            if len(joint.inputs) != 2:
                continue
            for old_first in (True, False):
                # Patterns that fix the part
                fits = []
                for part in (0, mask):
                    pair = (old_value, part) if old_first else (part, old_value)
                    fits.append(~(joint.evaluate(mask, *pair)[0] ^ value) & mask)
                if fits[0] | fits[1] != mask:
                    continue
                need_one, need_zero = mask & ~fits[0], mask & ~fits[1]
                for result, spec, costs in parts:
                    price = 2 + len(costs)
                    if price < best[0] and result & need_one == need_one and not result & need_zero:
                        best = (price, (joint, [("old",), spec] if old_first else [spec, ("old",)]))
        return best

    def source_net(self, spec, old, module, name, want):
        kind = spec[0]
        if kind == "new":
            return self.get_net(spec[1], module)
        if kind == "release":
            self.pin([spec[1]])
            return spec[1]
        if kind == "old":
            if old[1] is not None:
                self.pin([old[1]])
                return old[1]
            return self.take_displaced() if self.displaced else self.built[old[0]]
        master, sources = spec[1], spec[2]
        pins = {pin: self.source_net(source, old, module, name, want) for pin, source in zip(master.inputs, sources)}
        net = self.net_name(want + "_part", module)
        pins[master.outputs[0]] = net
        self.add_cell(name + "_part", master, pins, module, net)
        self.joined += 1
        return net

    def emit(self, want, module, old=None, output=None, release=None):
        """New cells for want, on a new net or on output once release has freed it."""
        want = self.through_buffers(want)
        name, pin = self.new.driver[want]
        plan = self.choose(want, old)
        cell_module = module_of(name)
        if plan is None:
            master = self.new.masters[name]
            pins = {input_pin: self.get_net(self.new.pins[name][input_pin], cell_module)
                    for input_pin in master.inputs}
        else:
            master, sources = plan
            pins = {input_pin: self.source_net(source, old, cell_module, name, want)
                    for input_pin, source in zip(master.inputs, sources)}
            pin = master.outputs[0]
            self.joined += 1
        if release is not None:
            release()
        net = output if output is not None else self.net_name(want, cell_module)
        pins[pin] = net
        self.add_cell(name, master, pins, cell_module, net)
        self.built[self.new_values[want]] = net
        return net

    # Buffer trees

    def pure_inverter_net(self, net):
        source = self.design.driver.get(net)
        if net is None or not source or not source[0] or not self.design.masters[source[0]].inverting:
            return False
        if self.design.ports.get(net) == "output" or net in self.fixed:
            return False
        loads = self.live_loads(net)
        return bool(loads) and all(self.design.masters[name].inverting for name, _ in loads)

    def pair_source(self, net):
        """Input of an inverter pair that drives net and drives nothing else."""
        source = self.design.driver.get(net)
        if not source or not source[0] or not self.design.masters[source[0]].inverting:
            return None
        middle = self.design.pins[source[0]].get(self.design.masters[source[0]].inputs[0])
        if not self.pure_inverter_net(middle):
            return None
        first = self.design.driver[middle][0]
        return self.design.pins[first].get(self.design.masters[first].inputs[0])

    def root_of(self, net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            source = self.design.driver.get(net)
            if not source or not source[0]:
                return net
            master = self.design.masters[source[0]]
            if master.transparent:
                net = self.design.pins[source[0]].get(master.inputs[0])
                continue
            paired = self.pair_source(net)
            if paired is None:
                return net
            net = paired
        return net

    def tree(self, root):
        """Nets, buffers and leaf pins of a buffer tree; inverter pairs count as buffers."""
        nets = [root]
        children = collections.defaultdict(list)
        leaves = collections.defaultdict(list)
        edges = {}
        position = 0
        while position < len(nets):
            net = nets[position]
            position += 1
            if self.design.ports.get(net) == "output":
                leaves[net].append(("", net))
            inside = edges.get(net) == "first"
            for name, pin in self.live_loads(net):
                master = self.design.masters[name]
                output = self.design.pins[name].get(master.outputs[0]) if master.outputs else None
                if master.transparent and output is not None and not inside:
                    kind = "buffer"
                elif master.inverting and output is not None and inside:
                    kind = "second"
                elif master.inverting and not inside and self.pure_inverter_net(output):
                    kind = "first"
                else:
                    leaves[net].append((name, pin))
                    continue
                children[net].append((name, output))
                edges[output] = kind
                nets.append(output)
        return nets, children, leaves, edges

    def leaf_state(self, leaf, wave):
        target = wave.get(leaf)
        if target is not None:
            return self.new_values[target.want]
        name, _ = leaf
        if not name:
            return "old"
        master = self.design.masters[name]
        if master.kind != "comb" or name in self.created_set:
            return "old"
        if any(net in self.keep for net in comb_outputs(self.design, name)):
            return "old"
        return "free"

    def summarize(self, root, wave):
        """Wanted values under each tree net, and whether some load keeps the old one."""
        nets, children, leaves, edges = self.tree(root)
        wants = {}
        old = {}
        for net in reversed(nets):
            states = set()
            stale = net in self.keep
            for leaf in leaves.get(net, ()):
                state = self.leaf_state(leaf, wave)
                if state == "old":
                    stale = True
                elif state != "free":
                    states.add(state)
            for _, child in children.get(net, ()):
                states |= wants[child]
                stale = stale or old[child]
            wants[net] = states
            old[net] = stale
        return children, leaves, edges, wants, old

    # One round of changes

    def compute_keep(self):
        seeds = set(self.fixed) | set(self.pinned)
        seeds.update(endpoint.net for endpoint in self.context.scan_endpoints(self.design))
        seeds.update(self.current(target) for target in self.targets.values() if not self.pending(target))
        for name in self.created:
            pins = self.design.pins.get(name, {})
            seeds.update(pins[pin] for pin in self.design.masters[name].inputs if pin in pins)
        for name, master in self.design.masters.items():
            if master.kind == "flop" and master.scan:
                pins = self.design.pins[name]
                seeds.update(pins[pin] for pin in master.scan if pin in pins)
        self.keep = fanin(self.design, seeds)

    def descend(self, pending, derived_of):
        """Keep a driver that already has the wanted gate, and chase its inputs instead."""
        examined = set()
        progress = True
        while progress:
            progress = False
            groups = collections.defaultdict(list)
            for target in pending:
                net = self.current(target)
                if target.waiting or target.attempts or net is None or not self.pending(target):
                    continue
                groups[self.root_of(net)].append(target)
            for root, members in groups.items():
                signature = (root, frozenset(target.key for target in members))
                if signature in examined:
                    continue
                examined.add(signature)
                wants, old = self.summarize(root, {target.key: target for target in members})[3:]
                source = self.design.driver.get(root)
                if old[root] or len(wants[root]) != 1 or not source or not source[0] \
                        or source[0] in self.created_set:
                    continue
                derived = self.match(source[0], members[0].want)
                if not derived:
                    continue
                for target in members:
                    target.waiting = True
                    derived_of[target.key] = derived
                for target in derived:
                    if target.key not in self.targets:
                        self.targets[target.key] = target
                        pending.append(target)
                progress = True

    def match(self, cell, want):
        """Targets on the inputs of cell, if it computes the gate that drives want."""
        want = self.through_buffers(want)
        master = self.design.masters[cell]
        source = self.new.driver.get(want)
        if master.kind != "comb" or not master.inputs or len(master.outputs) != 1 or not source or not source[0]:
            return None
        new_cell = source[0]
        new_master = self.new.masters[new_cell]
        if new_master.kind != "comb" or len(new_master.outputs) != 1:
            return None
        pins = self.design.pins[cell]
        new_pins = self.new.pins[new_cell]
        if any(pin not in pins for pin in master.inputs) or any(pin not in new_pins for pin in new_master.inputs):
            return None
        best = None
        for mapping in pin_mappings(master, new_master):
            agree = sum(1 for pin in master.inputs
                        if self.values.get(pins[pin]) == self.new_values[new_pins[mapping[pin]]])
            if best is None or agree > best[0]:
                best = (agree, mapping)
        if best is None:
            return None
        derived = []
        for pin in master.inputs:
            wanted = new_pins[best[1][pin]]
            if self.values.get(pins[pin]) != self.new_values[wanted]:
                derived.append(self.targets.get((cell, pin)) or Target(cell, pin, wanted))
        return derived

    def upstream(self, pending):
        """Targets with no other target's tree root in their cone."""
        roots = {target.key: self.root_of(self.current(target)) if self.current(target) else None
                 for target in pending}
        root_set = {root for root in roots.values() if root is not None}
        blocked = {}
        chosen = []
        for target in pending:
            own = roots[target.key]
            if own is not None and own not in blocked:
                blocked[own] = not (fanin(self.design, [own]) - {own}).isdisjoint(root_set)
            if own is None or not blocked[own]:
                chosen.append(target)
        return chosen

    def apply(self, chosen):
        groups = collections.defaultdict(list)
        for target in chosen:
            target.attempts += 1
            net = self.current(target)
            if net is None:
                module = self.modules.get(target.instance, "")
                self.design.connect(target.instance, target.pin, self.get_net(target.want, module))
            else:
                groups[self.root_of(net)].append(target)
        for root, members in groups.items():
            wave = {target.key: target for target in members}
            tree = self.summarize(root, wave)
            self.resolve(root, root, tree, wave)

    def resolve(self, net, root, tree, wave):
        """Change the highest nets of the tree below which every load wants one value."""
        children, leaves, edges, wants, old = tree
        if not old[net] and len(wants[net]) == 1:
            value = next(iter(wants[net]))
            want = next(target.want for target in wave.values() if self.new_values[target.want] == value)
            if net == root:
                self.replace_root(root, want)
                return
            # The second inverter of a pair would need the complement.
            if edges.get(net) != "second":
                buffer = self.design.driver[net][0]
                pin = self.design.masters[buffer].inputs[0]
                current = self.design.pins[buffer].get(pin)
                self.mark([net])
                self.design.connect(buffer, pin, self.get_net(want, self.modules.get(buffer, ""), current))
                return
        for name, pin in leaves.get(net, ()):
            target = wave.get((name, pin))
            if target is None:
                continue
            if not name:
                raise PatchError(f"output port {pin} shares net {net} with loads that keep the old function")
            self.mark(comb_outputs(self.design, name))
            self.design.connect(name, pin, self.get_net(target.want, self.modules.get(name, ""), net))
        for _, child in children.get(net, ()):
            if wants[child]:
                self.resolve(child, root, tree, wave)

    def replace_root(self, root, want):
        source = self.design.driver.get(root)
        cell = source[0] if source else ""
        module = self.modules.get(cell, "") if cell else ""
        old = (self.values[root], root, [root]) if self.settled(root) else None
        self.mark([root])
        reused = self.reuse(self.new_values[want], module)
        if reused is not None:
            self.move_loads(self.live_loads(root), reused)
            return
        master = self.design.masters.get(cell) if cell else None
        replaceable = (master is not None and master.kind == "comb" and master.inputs
                       and self.context.in_region(cell, self.modules) and cell not in self.created_set
                       and root not in self.fixed)
        if not replaceable:
            if self.design.ports.get(root) == "output":
                raise PatchError(f"output port {root} needs a new driver, but {cell or 'a port'} stays")
            loads = self.live_loads(root)
            self.move_loads(loads, self.emit(want, module, old))
            return

        # The old driver's function may be an input of the new logic; the old
        # driver then keeps its inputs and moves to a net of its own.
        if old is not None and all(self.settled(self.design.pins[cell].get(pin)) for pin in master.inputs):
            self.displaced = (old[0], cell, source[1], self.net_name(root + "_old", module))
            old = (old[0], None, old[2])
        else:
            old = None
        state = {}

        def release():
            state["kept"] = old is not None and self.displaced is None
            self.displaced = None
            if not state["kept"]:
                self.design.connect(cell, source[1], None)

        leaves = sum(1 for _ in self.live_leaves(root))
        self.emit(want, module, old, output=root, release=release)
        self.takeovers.append((root, cell, source[1], self.design.driver[root][0], state["kept"], leaves))

    def live_leaves(self, root):
        nets, children, leaves, edges = self.tree(root)
        for net in nets:
            yield from leaves.get(net, ())

    def move_loads(self, loads, net):
        for name, pin in loads:
            self.design.connect(name, pin, net)

    # New registers and the rounds

    def add_registers(self):
        for entry in self.context.new_registers:
            name = entry["name"]
            pins = {pin: net for pin, net in entry["pins"].items() if net is not None}
            self.design.add(name, self.context.masters[entry["master"]], pins)
            self.modules[name] = entry["module"]
            self.registers[register_base(name)] = entry["pins"][self.context.register_notes[name]["output"]]

    def run(self, max_rounds=60):
        self.add_registers()
        for instance, pin, want in self.context.wanted(self.design):
            self.targets[(instance, pin)] = Target(instance, pin, want)
        derived = {}
        for round_number in range(1, max_rounds + 1):
            # Values are fresh again; only this round's changes make them stale.
            self.refresh()
            self.dirty = set()
            pending = [target for target in self.targets.values() if self.pending(target)]
            if not pending:
                return round_number - 1
            stuck = [target for target in pending if target.attempts >= 3]
            if stuck:
                raise PatchError("cannot rectify " + ", ".join(f"{t.instance or 'port'}.{t.pin}" for t in stuck[:10]))
            for target in pending:
                if target.waiting and not any(self.pending(other) for other in derived.get(target.key, ())):
                    target.waiting = False
                    target.attempts = max(target.attempts, 1)
            self.compute_keep()
            self.descend(pending, derived)

            changing = {target.instance for target in self.targets.values()
                        if target.instance and self.pending(target)}
            self.unstable = fanout(self.design, [net for name in changing for net in comb_outputs(self.design, name)])
            ready = [target for target in self.targets.values() if self.pending(target) and not target.waiting]
            if not ready:
                raise PatchError("rectification waits on itself at " + ", ".join(
                    f"{t.instance or 'port'}.{t.pin}" for t in pending[:10]))
            self.apply(self.upstream(ready))
        raise PatchError(f"no fixed point after {max_rounds} rounds")


def resubstitution_gates(masters):
    """One smallest cell of each function of up to three inputs."""
    chosen = {}
    for name in sorted(masters):
        master = masters[name]
        if master.kind != "comb" or master.dont_use or not 1 <= len(master.inputs) <= 3:
            continue
        if len(master.outputs) != 1 or master.transparent or not name.endswith("_1"):
            continue
        count = len(master.inputs)
        shape = min(tuple(master.truth[sum(((row >> order[index]) & 1) << index for index in range(count))]
                          for row in range(1 << count))
                    for order in itertools.permutations(range(count)))
        chosen.setdefault((count, shape), master)
    return sorted(chosen.values(), key=lambda master: (len(master.inputs), master.name))


def pin_mappings(master, new_master):
    """Input pin maps under which two cells compute the same function."""
    key = (master.name, new_master.name)
    if key in PIN_MAPPINGS:
        return PIN_MAPPINGS[key]
    found = []
    if len(master.inputs) == len(new_master.inputs) and len(master.inputs) <= 6:
        for order in itertools.permutations(new_master.inputs):
            mapping = dict(zip(master.inputs, order))
            same = True
            for row in range(1 << len(master.inputs)):
                values = {pin: (row >> index) & 1 for index, pin in enumerate(master.inputs)}
                new_values = {mapping[pin]: value for pin, value in values.items()}
                first = evaluate_function(master.functions[master.outputs[0]], values)
                second = evaluate_function(new_master.functions[new_master.outputs[0]], new_values)
                if first != second:
                    same = False
                    break
            if same:
                found.append(mapping)
        found.sort(key=lambda mapping: sum(1 for pin, other in mapping.items() if pin != other))
    PIN_MAPPINGS[key] = found
    return found


PIN_MAPPINGS = {}


# ----------------------------------------------------------------------------
# Comparison of the three netlists
# ----------------------------------------------------------------------------

class Context:
    def __init__(self, args):
        self.prefix = args.prefix
        self.scan = glob_regex(args.scan)
        self.ties = {}
        for tie in args.tie:
            port, _, value = tie.partition("=")
            if value not in ("0", "1"):
                raise PatchError(f"--tie {tie}: the value must be 0 or 1")
            self.ties["port:" + port] = int(value)
        self.seed = args.seed
        self.patterns = args.patterns
        self.stimulus = Stimulus(args.patterns, args.seed, self.ties)

        # Inputs
        self.masters = read_libraries(args.liberty)
        self.release_netlist = parse_verilog(args.start)
        self.release = Design(self.release_netlist, self.masters)
        self.old = Design(parse_verilog(args.old), self.masters)
        self.new = Design(parse_verilog(args.new), self.masters)
        for tie in self.ties:
            port = tie.split(":", 1)[1]
            for design in (self.release, self.old, self.new):
                if design.ports.get(port) != "input":
                    raise PatchError(f"{design.path}: no input port {port} to tie")
        taken = [name for name in list(self.release.masters) + list(self.release.driver)
                 if name.startswith(self.prefix)]
        if taken:
            raise PatchError(f"{args.start}: names with the prefix {self.prefix} exist: {', '.join(taken[:5])}")

        self.release_values = simulate(self.release, self.stimulus)
        self.old_values = simulate(self.old, self.stimulus)
        self.new_values = simulate(self.new, self.stimulus)
        self.modules = attribute_modules(self.release, set(self.old.masters))
        self.clock = clock_nets(self.release)
        tied = [port for port in self.release.ports if "port:" + port in self.ties]
        self.fixed = self.clock | fanout(self.release, tied)
        self.match_registers()
        self.compare_endpoints()
        self.plan_registers()
        self.resub_gates = resubstitution_gates(self.masters)

        # Region: by default the modules of changed endpoints and new
        # registers, and the top's own cells
        if args.changed:
            self.region = {"" if module == self.release.name else module for module in args.changed}
        else:
            self.region = {""} | {module_of(endpoint.instance) for endpoint in self.changed.values()} \
                | {entry["module"] for entry in self.new_registers}

    def is_scan(self, key, endpoint):
        return bool(self.scan.match(key) or (endpoint.instance and self.scan.match(endpoint.instance)))

    def in_region(self, cell, modules):
        master = self.release.masters.get(cell)
        if master is None or master.kind != "comb" or master is ASSIGN:
            return False
        if cell in self.release.pins and any(net in self.clock for net in comb_outputs(self.release, cell)):
            return False
        return modules.get(cell, "") in self.region

    # Registers

    def match_registers(self):
        release = storages(self.release)
        old = storages(self.old)
        new = storages(self.new)
        problems = []
        for base, name in sorted(release.items()):
            if base in old:
                if old[base] != name:
                    problems.append(f"register {name} of the release is {old[base]} in its synthesis")
            elif not self.scan.match(name):
                problems.append(f"register {name} of the release is not in its synthesis")
        for base, name in sorted(old.items()):
            if base not in release:
                problems.append(f"register {name} of the old synthesis is not in the release")
        self.renamed = []
        for base, name in sorted(release.items()):
            if self.scan.match(name):
                continue
            if base not in new:
                problems.append(f"register {name} has no counterpart in the new netlist")
                continue
            other = new[base]
            if register_type(name) != register_type(other):
                problems.append(f"register {name} becomes {other} of another kind")
                continue
            if other != name:
                self.renamed.append((name, other))
            master, new_master = self.release.masters[name], self.new.masters[other]
            for pin, inverted in new_master.state.items():
                if pin in self.new.pins[other] and master.state.get(pin) != inverted:
                    problems.append(f"register {name}: output {pin} differs from {other}")
        if problems:
            raise PatchError("; ".join(problems[:20]))
        self.new_registers_by_base = {base: name for base, name in new.items() if base not in release}
        self.register_pairs = {base: (release[base], new[base]) for base in release if base in new}

    # Endpoints

    def compare_endpoints(self):
        release = endpoints(self.release)
        old = endpoints(self.old)
        new = endpoints(self.new)
        problems = []
        self.scan_keys = set()
        for key, endpoint in release.items():
            if self.is_scan(key, endpoint):
                self.scan_keys.add(key)
                continue
            if key not in new:
                problems.append(f"endpoint {key} of the release is not in the new netlist")
            if key not in old:
                problems.append(f"endpoint {key} of the release is not in its synthesis")
            elif endpoint_value(self.release_values, endpoint) != endpoint_value(self.old_values, old[key]):
                problems.append(f"endpoint {key} differs between the release and its synthesis")
        new_bases = set(self.new_registers_by_base)
        for key in new:
            if key not in release and key.split("/", 1)[0] not in new_bases:
                problems.append(f"endpoint {key} of the new netlist is not in the release")
        if problems:
            raise PatchError(f"{len(problems)} endpoint problems: " + "; ".join(problems[:20]))
        self.old_differences = sorted(key for key in self.scan_keys if key in old and
                                      endpoint_value(self.release_values, release[key])
                                      != endpoint_value(self.old_values, old[key]))
        self.release_endpoints = release
        self.new_endpoints = new
        self.changed = {key: endpoint for key, endpoint in release.items()
                        if key not in self.scan_keys
                        and endpoint_value(self.release_values, endpoint)
                        != endpoint_value(self.new_values, new[key])}

    def wanted(self, design):
        found = []
        for key, endpoint in endpoints(design).items():
            if key in self.scan_keys:
                continue
            target = self.new_endpoints.get(key)
            if target is None or target.net is None:
                raise PatchError(f"endpoint {key} has no net in the new netlist")
            found.append((endpoint.instance, endpoint.pin, target.net))
        return found

    def scan_endpoints(self, design):
        return [endpoint for key, endpoint in endpoints(design).items() if key in self.scan_keys]

    # New registers

    def plan_registers(self):
        self.new_registers = []
        self.register_notes = {}
        by_module = collections.defaultdict(list)
        for base, (name, other) in self.register_pairs.items():
            by_module[module_of(name)].append((name, other))
        for base, other in sorted(self.new_registers_by_base.items()):
            new_master = self.new.masters[other]
            module = module_of(other)
            neighbours = [(name, twin) for name, twin in by_module.get(module, ())
                          if self.new.masters[twin].name == new_master.name]
            if not neighbours:
                neighbours = [(name, twin) for pairs in by_module.values() for name, twin in pairs
                              if self.new.masters[twin].name == new_master.name]
            if not neighbours:
                raise PatchError(f"new register {other}: no register of the release is a {new_master.name}")
            masters = collections.Counter(self.release.masters[name].name for name, _ in neighbours)
            master_name = min(masters, key=lambda item: (-masters[item], item))
            master = self.masters[master_name]

            # Neighbour on the same reset
            reset_pins = new_master.resets
            if len(reset_pins) != 1 or len(master.resets) != 1:
                raise PatchError(f"new register {other}: {new_master.name} to {master_name} needs one reset pin each")
            reset_net = self.new.pins[other].get(reset_pins[0])
            reset_value = self.new_values.get(reset_net)
            same_net = [(name, twin) for name, twin in by_module.get(module, ())
                        if self.new.pins[twin].get(reset_pins[0]) == reset_net]
            same_value = [(name, twin) for name, twin in by_module.get(module, ())
                          if self.new_values.get(self.new.pins[twin].get(reset_pins[0])) == reset_value]
            choices = [pair for pair in (same_net or same_value)
                       if self.release.masters[pair[0]].scan and master.resets[0] in self.release.pins[pair[0]]]
            if not choices:
                raise PatchError(f"new register {other}: no scan register of {module or 'the top'} on its reset")
            neighbour = min(choices, key=lambda pair: (
                len(self.release.loads[self.release.pins[pair[0]][master.resets[0]]]), pair[0]))[0]
            neighbour_pins = self.release.pins[neighbour]
            if master.scan_enable is None or master.scan_enable not in neighbour_pins:
                raise PatchError(f"new register {other}: {master_name} of {neighbour} has no scan enable")

            # Output net
            outputs = [pin for pin in new_master.outputs if pin in self.new.pins[other]]
            if len(outputs) != 1:
                raise PatchError(f"new register {other}: {len(outputs)} outputs in use")
            inverted = new_master.state[outputs[0]]
            release_outputs = [pin for pin, flag in master.state.items() if flag == inverted]
            if not release_outputs or len(master.data) != 1:
                raise PatchError(f"new register {other}: {master_name} does not fit")
            new_q = self.new.pins[other][outputs[0]]
            local = new_q if module and new_q.startswith(module + ".") else base
            q_net = self.prefix + local
            if q_net in self.release.driver or self.release.loads.get(q_net):
                raise PatchError(f"new register {other}: net {q_net} exists")
            reset_pin = master.resets[0]
            self.new_registers.append({
                "name": other,
                "master": master_name,
                "module": module,
                "reset_value": master.reset_values[reset_pin] ^ int(inverted),
                "pins": {master.data[0]: None, release_outputs[0]: q_net,
                         reset_pin: neighbour_pins[reset_pin],
                         master.scan_enable: neighbour_pins[master.scan_enable]},
                "clk": None,
                "scd": None,
                "neighbour": neighbour,
            })
            self.register_notes[other] = {
                "data": master.data[0], "output": release_outputs[0],
                "rtl_reset_value": 1 if re.search(r"_[PN]{2}1[PN]?_$", other) else 0}


# ----------------------------------------------------------------------------
# Sweep, patch and verification
# ----------------------------------------------------------------------------

def drives_something(design, name):
    pins = design.pins[name]
    outputs = [pins[pin] for pin in design.masters[name].outputs if pin in pins]
    return any(design.ports.get(net) == "output" for net in outputs) or any(
        not is_physical(design.masters[load]) for net in outputs for load, _ in design.loads.get(net, ()))


def sweep(context, design, modules):
    """Cells of the region that the patch left without loads; cells dead in the release stay."""
    removed = []
    candidates = [name for name in context.release.masters
                  if context.in_region(name, modules) and drives_something(context.release, name)]
    queue = list(candidates)
    candidate_set = set(candidates)
    while queue:
        name = queue.pop()
        if name not in design.masters:
            continue
        if drives_something(design, name):
            continue
        pins = design.pins[name]
        master = design.masters[name]
        sources = [design.driver.get(pins[pin]) for pin in master.inputs if pin in pins]
        design.remove(name)
        removed.append(name)
        queue.extend(source[0] for source in sources if source and source[0] in candidate_set)
    return removed


def release_nets(design):
    return set(design.driver) | {net for net, loads in design.loads.items() if loads}


def make_patch(context, design, rectifier, removed):
    original = context.release
    before_nets = release_nets(original)

    # Antenna pins on driverless nets
    loose = []
    for net, loads in list(design.loads.items()):
        if loads and net not in design.driver and net not in (CONSTANT_ZERO, CONSTANT_ONE) \
                and design.ports.get(net) != "input":
            if all(is_physical(design.masters[name]) for name, _ in loads):
                for name, pin in list(loads):
                    design.connect(name, pin, None)
                    loose.append((name, pin))

    after_nets = release_nets(design)
    registers = {entry["name"] for entry in context.new_registers}
    patch = {"add": [], "registers": [], "new_nets": sorted(after_nets - before_nets),
             "connect": [], "disconnect": [], "remove": sorted(removed)}
    for name in sorted(set(design.masters) - set(original.masters)):
        master = design.masters[name]
        pins = design.pins[name]
        if name in registers:
            continue
        own = {}
        for pin in master.inputs + master.outputs:
            if pin not in pins:
                continue
            if pin in master.outputs and pins[pin] in before_nets:
                patch["connect"].append({"inst": name, "pin": pin, "net": pins[pin]})
            else:
                own[pin] = pins[pin]
        patch["add"].append({"name": name, "master": master.name, "module": rectifier.modules.get(name, ""),
                             "pins": own})
    for entry in context.new_registers:
        pins = {pin: design.pins[entry["name"]].get(pin) for pin in entry["pins"]}
        patch["registers"].append(dict(entry, pins=pins))
    for name in sorted(set(design.masters) & set(original.masters)):
        old_pins, new_pins = original.pins[name], design.pins[name]
        for pin in sorted(set(old_pins) | set(new_pins)):
            if old_pins.get(pin) == new_pins.get(pin):
                continue
            if new_pins.get(pin) is None:
                patch["disconnect"].append({"inst": name, "pin": pin})
            else:
                patch["connect"].append({"inst": name, "pin": pin, "net": new_pins[pin]})
    for root, name, pin, instance, kept, leaves in rectifier.takeovers:
        if not kept and name not in design.masters:
            patch["disconnect"].append({"inst": name, "pin": pin})

    # Assign statements have no cell in the layout to change.
    touched = [item["inst"] for item in patch["connect"] + patch["disconnect"] if item["inst"] in original.masters
               and original.masters[item["inst"]] is ASSIGN]
    if touched:
        raise PatchError("the patch would change assign statements: " + ", ".join(sorted(set(touched))[:10]))

    # Old drivers leave a net before a new driver takes it.
    fresh = set(design.masters) - set(original.masters)
    patch["connect"].sort(key=lambda item: (item["inst"] in fresh, item["inst"], item["pin"]))
    patch["disconnect"].sort(key=lambda item: (item["inst"], item["pin"]))
    return patch, loose


def apply_patch(context, patch):
    design = Design(context.release_netlist, context.masters)
    problems = []

    def master_of(name):
        master = context.masters.get(name)
        if master is None:
            problems.append(f"unknown master {name}")
        return master

    for item in patch.get("disconnect", ()):
        if item["inst"] not in design.pins or item["pin"] not in design.pins[item["inst"]]:
            problems.append(f"disconnect of {item['inst']}.{item['pin']}, which is not connected")
            continue
        design.connect(item["inst"], item["pin"], None)
    for name in patch.get("remove", ()):
        if name not in design.pins:
            problems.append(f"removal of {name}, which does not exist")
            continue
        design.remove(name)
    for item in list(patch.get("add", ())) + list(patch.get("registers", ())):
        master = master_of(item["master"])
        if master is None:
            continue
        unknown = [pin for pin in item["pins"] if pin not in master.inputs and pin not in master.outputs]
        if unknown:
            problems.append(f"{item['name']}: {item['master']} has no pin {', '.join(unknown)}")
            continue
        try:
            design.add(item["name"], master, {pin: net for pin, net in item["pins"].items() if net is not None})
        except PatchError as error:
            problems.append(str(error))
    for item in patch.get("connect", ()):
        name, pin = item["inst"], item["pin"]
        if name not in design.pins:
            problems.append(f"connection of {name}.{pin}: no such instance")
            continue
        master = design.masters[name]
        if pin not in master.inputs and pin not in master.outputs:
            problems.append(f"connection of {name}.{pin}: {master.name} has no such pin")
            continue
        try:
            design.connect(name, pin, item["net"])
        except PatchError as error:
            problems.append(str(error))
    if problems:
        raise PatchError(f"patch does not apply: " + "; ".join(problems[:20]))
    return design


def structure_problems(context, design):
    """Scan, clock and output pins of the release that a functional patch leaves alone."""
    problems = []
    release = context.release
    for name, master in release.masters.items():
        if name not in design.masters:
            if not context.in_region(name, context.modules):
                problems.append(f"{name} removed outside the region")
            continue
        if master.kind in ("flop", "latch"):
            frozen = set(master.inputs + master.outputs) - set(master.data) - set(master.resets)
        elif master.kind in ("gate", "macro"):
            frozen = set(master.outputs) | master.clocks | ({master.test} if master.test else set())
        elif master.kind == "comb" and any(net in context.clock for net in comb_outputs(release, name)):
            frozen = set(master.inputs + master.outputs)
        else:
            continue
        for pin in sorted(frozen):
            if release.pins[name].get(pin) != design.pins[name].get(pin):
                problems.append(f"{name}.{pin} moved from {release.pins[name].get(pin)} "
                                f"to {design.pins[name].get(pin)}")
    return problems


def verify(context, design, seeds):
    """Endpoints of the patched netlist against the new and the old netlist."""
    patched = endpoints(design)
    problems = []
    expected = set(context.release_endpoints) | {
        key for key in context.new_endpoints if key.split("/", 1)[0] in context.new_registers_by_base}
    for key in sorted(expected - set(patched)):
        problems.append(f"endpoint {key} missing")
    for key in sorted(set(patched) - expected):
        problems.append(f"endpoint {key} not expected")
    problems.extend(structure_problems(context, design))
    compared = 0
    for seed in seeds:
        stimulus = Stimulus(context.patterns, seed, context.ties)
        try:
            values = simulate(design, stimulus)
        except PatchError as error:
            problems.append(str(error))
            break
        if seed == context.seed:
            release_values, new_values = context.release_values, context.new_values
        else:
            release_values = simulate(context.release, stimulus)
            new_values = simulate(context.new, stimulus)
        for key in sorted(expected & set(patched)):
            compared += 1
            value = endpoint_value(values, patched[key])
            if key in context.scan_keys:
                if value != endpoint_value(release_values, context.release_endpoints[key]):
                    problems.append(f"seed {seed}: scan endpoint {key} differs from the release")
            elif value != endpoint_value(new_values, context.new_endpoints[key]):
                problems.append(f"seed {seed}: endpoint {key} differs from the new netlist")
            elif key in context.release_endpoints and key not in context.changed and \
                    value != endpoint_value(release_values, context.release_endpoints[key]):
                problems.append(f"seed {seed}: unchanged endpoint {key} differs from the release")
    return problems, compared


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def summary_lines(context, patch, rectifier, rounds, problems, compared, seeds, loose):
    lines = [f"release        {context.release.path}",
             f"old synthesis  {context.old.path}",
             f"new synthesis  {context.new.path}",
             f"region         {', '.join(sorted(module or '(top)' for module in context.region))}",
             f"patterns       {context.patterns} a seed, seeds {', '.join(str(seed) for seed in seeds)}; "
             f"ties {', '.join(f'{key[5:]}={value}' for key, value in sorted(context.ties.items())) or 'none'}",
             ""]

    # Endpoints
    kinds = collections.Counter(endpoint.kind for endpoint in context.changed.values())
    total = collections.Counter(endpoint.kind for key, endpoint in context.release_endpoints.items()
                                if key not in context.scan_keys)
    lines.append(f"endpoints changed: {len(context.changed)} of {sum(total.values())}")
    for kind in sorted(total):
        lines.append(f"  {kind:20} {kinds.get(kind, 0):5} of {total[kind]}")
    by_module = collections.Counter(module_of(endpoint.instance) or "(top)" for endpoint in context.changed.values())
    lines.append("  by module: " + ", ".join(f"{module} {count}" for module, count in sorted(by_module.items())))
    lines.append(f"scan endpoints kept as in the release: {len(context.scan_keys)}"
                 + (f"; differing from the old synthesis: {', '.join(context.old_differences)}"
                    if context.old_differences else ""))
    if context.renamed:
        lines.append("registers renamed by the new synthesis: "
                     + ", ".join(f"{old} -> {new}" for old, new in context.renamed))
    lines.append("")

    # Cells
    added = patch["add"]
    lines.append(f"cells added: {len(added)} (and {len(patch['registers'])} registers)")
    for master, count in sorted(collections.Counter(item["master"] for item in added).items()):
        lines.append(f"  {master:24} {count}")
    lines.append("  by module: " + ", ".join(f"{module or '(top)'} {count}" for module, count in sorted(
        collections.Counter(item["module"] for item in added).items())))
    lines.append(f"  of them {rectifier.joined} gates found over nearby nets and the old function, "
                 f"the others copied from the new netlist")
    removed_masters = collections.Counter(context.release.masters[name].name for name in patch["remove"])
    lines.append(f"cells removed: {len(patch['remove'])}")
    for master, count in sorted(removed_masters.items()):
        lines.append(f"  {master:24} {count}")
    lines.append("  by module: " + ", ".join(f"{module or '(top)'} {count}" for module, count in sorted(
        collections.Counter(rectifier.modules.get(name, "") for name in patch["remove"]).items())))
    lines.append(f"connections moved: {len(patch['connect'])}, pins disconnected: {len(patch['disconnect'])}"
                 + (f" ({len(loose)} of them physical only)" if loose else "")
                 + f", new nets: {len(patch['new_nets'])}")
    lines.append("the patch applies in the order disconnect, remove, add and registers, connect")
    lines.append("")

    # Registers
    lines.append(f"new registers: {len(patch['registers'])}")
    for entry in patch["registers"]:
        note = context.register_notes[entry["name"]]
        rtl = note["rtl_reset_value"]
        reset = f"reset {entry['reset_value']}" + (f" (held inverted, {rtl} in the RTL)" if rtl != entry["reset_value"]
                                                    else "")
        pins = entry["pins"]
        lines.append(f"  {entry['name']}: {entry['master']}, {reset}, D {pins[note['data']]}, "
                     f"Q {pins[note['output']]}; reset and scan enable of {entry['neighbour']}")
    lines.append("")

    # Drivers replaced
    lines.append(f"root drivers replaced: {len(rectifier.takeovers)}")
    for root, cell, pin, instance, kept, leaves in rectifier.takeovers:
        master = rectifier.design.masters[instance].name if instance in rectifier.design.masters else "?"
        lines.append(f"  {root} ({leaves} loads behind its buffers): {context.release.masters[cell].name} {cell} "
                     f"-> {master} {instance}" + (", which reads the old driver on a net of its own" if kept else ""))
    lines.append(f"rounds: {rounds}")
    lines.append("")
    if problems:
        lines.append(f"verification FAILED: {len(problems)} problems")
        lines.extend("  " + problem for problem in problems[:50])
    else:
        lines.append(f"verification passed: {compared} endpoint comparisons")
    lines.append(f"patch: {len(added)} cells and {len(patch['registers'])} flip-flops added, "
                 f"{len(patch['remove'])} cells removed, {len(patch['connect'])} connections moved, "
                 f"{len(context.changed)} endpoints changed; verification "
                 + (f"FAILED ({len(problems)} problems)" if problems else "passed"))
    return lines


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Netlist patch from a routed netlist to new synthesis")
    parser.add_argument("--start", required=True, help="routed netlist of the release")
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty files, the standard cells first, then the macros")
    parser.add_argument("--changed", action="append",
                        help="module path whose own cells may change, the top module's name for the top; "
                             "by default the modules of changed endpoints and new registers, and the top")
    parser.add_argument("--scan", action="append", default=None,
                        help="endpoint or instance pattern that only scan uses (* as wildcard)")
    parser.add_argument("--tie", action="append", default=None, help="PORT=VALUE of functional mode")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--seed", type=int, default=1)
    # Register index decodes behind request qualifiers are rare events that
    # a few hundred patterns can miss.
    parser.add_argument("--patterns", type=int, default=2048)
    parser.add_argument("--check", help="verify this patch instead of making one")
    parser.add_argument("--out", help="patch to write")
    parser.add_argument("--summary", help="summary to write")
    args = parser.parse_args()
    args.scan = args.scan if args.scan is not None else ["scan_out[*]", "scan_lockup_*"]
    args.tie = args.tie if args.tie is not None else ["scan_en=0"]
    if args.patterns < 64 or args.patterns % 8:
        parser.error("--patterns must be a multiple of 8, at least 64")
    if not args.check and not args.out:
        parser.error("--out is needed unless --check is given")

    # A copied cone recurses once for each gate of its depth.
    sys.setrecursionlimit(20000)
    start = time.time()
    seeds = [args.seed, args.seed + 1]
    try:
        context = Context(args)
        print(f"eco_patch: {len(context.release.masters)} cells in the release, "
              f"{len(context.changed)} of {len(context.release_endpoints) - len(context.scan_keys)} "
              f"functional endpoints changed ({time.time() - start:.0f} s)")

        # Check of a given patch
        if args.check:
            with open(args.check) as handle:
                patch = json.load(handle)
            design = apply_patch(context, patch)
            problems, compared = verify(context, design, seeds)
            for problem in problems[:50]:
                print(f"eco_patch: {problem}")
            if problems:
                print(f"eco_patch: verification FAILED: {len(problems)} problems in {args.check}")
                return 1
            print(f"eco_patch: verification passed: {compared} endpoint comparisons on {args.check}")
            return 0

        # New patch
        rectifier = Rectifier(context, Design(context.release_netlist, context.masters))
        rounds = rectifier.run()
        removed = sweep(context, rectifier.design, rectifier.modules)
        patch, loose = make_patch(context, rectifier.design, rectifier, removed)

        # The written patch, not the copy it came from, is what gets verified.
        design = apply_patch(context, patch)
        problems, compared = verify(context, design, seeds)
        with open(args.out, "w") as handle:
            json.dump(patch, handle, indent=1)
            handle.write("\n")
        lines = summary_lines(context, patch, rectifier, rounds, problems, compared, seeds, loose)
        lines.insert(-1, f"run time: {time.time() - start:.0f} s")
        if args.summary:
            with open(args.summary, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        for line in lines:
            print(f"eco_patch: {line}" if line else "eco_patch:")
        return 1 if problems else 0
    except (PatchError, OSError, json.JSONDecodeError) as error:
        print(f"eco_patch: error: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
