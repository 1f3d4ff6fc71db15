#!/usr/bin/env python3
# ==============================================================================
# check_views.py
# Top's timing model against flat timing at its ports
# ==============================================================================

import argparse
import bisect
import hashlib
import math
import os
import re

from check_common import (CheckError, ROOT, finish, main_guard, require_command, require_files,
                          run_logged)
from check_flat_timing import NO_WIRE

CORNERS = ("slow", "fast")
CLOCKS = ("clk", "axi_clk")

# Port groups with the port patterns of the interface constraints. irq stands
# apart from the AXI outputs because it leaves a register of its own.
GROUPS = {
    "lanes":       ("input",  ("lane*_data[*]",)),
    "tx_event":    ("input",  ("tx_event",)),
    "sample":      ("output", ("sample_data[*]", "sample_valid", "sample_first")),
    "axi_inputs":  ("input",  ("s_axi_*",)),
    "axi_outputs": ("output", ("s_axi_*",)),
    "irq":         ("output", ("irq",)),
}

# Resets bounded by a maximum delay without a clock, as rst_n is
UNCLOCKED = {"s_axi_aresetn"}

# Timing types of the model's arcs that the check reads, by side
CHECK_TYPES = {
    "setup_rising":    "setup",
    "recovery_rising": "setup",
    "hold_rising":     "hold",
    "removal_rising":  "hold",
}
DELAY_TYPES = ("rising_edge",)

# Tolerance, ns. Both sides are read under the same drivers, loads, slews
# and derates, so what is left is the model's own error: interpolation
# between the slew and load points of its tables, and for the lanes the
# partition's Liberty view, through which the model times them, against the
# partition's netlist and SPEF. On the layout of 77b94fa the top's own ports
# differed by 8 ps at most (tx_event by 3 ps at twice the lanes' slew) and
# the lanes by 43 ps. 50 ps holds that and is still under one cell delay,
# so a port whose arcs moved by a cell fails.
TOLERANCE = 0.050


def matches(name, pattern):
    """Port pattern of the constraints: '*' is a wildcard, brackets are plain."""
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

class Group:
    __slots__ = ("kind", "args", "attributes", "complex", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def attribute(self, key):
        return self.attributes.get(key)


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
PUNCTUATION = set("(){}:;,")


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


class LibertyReader:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        self.newlines = [match.start() for match in re.finditer("\n", text)]
        # Comments and line continuations keep their offsets, so that an error
        # can name its line
        text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text,
                      flags=re.S)
        text = text.replace("\\\n", " \n")
        self.tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(text)]
        self.index = 0

    def line(self, offset):
        return bisect.bisect_right(self.newlines, offset) + 1

    def fail(self, message):
        offset = self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0
        raise CheckError(f"{self.path}:{self.line(offset)}: unparsed Liberty: {message}")

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            self.fail(f"expected {expected or 'a word'}, found {word}")
        self.index += 1
        return word

    def statements(self, group):
        while True:
            word = self.peek()
            if word is None:
                if group.kind != "":
                    self.fail(f"{group.kind} group is not closed")
                return
            if word == "}":
                if group.kind == "":
                    self.fail("} outside a group")
                self.take()
                return
            if word in PUNCTUATION or word.startswith('"'):
                self.fail(f"a statement cannot start with {word}")
            name = self.take()
            if self.peek() == ":":
                self.take()
                value = self.take()
                if value in PUNCTUATION:
                    self.fail(f"attribute {name} has no value")
                self.take(";")
                group.attributes[name] = unquote(value)
            elif self.peek() == "(":
                self.take()
                args = []
                while self.peek() != ")":
                    word = self.take()
                    if word == ",":
                        continue
                    if word in PUNCTUATION:
                        self.fail(f"unexpected {word} in the arguments of {name}")
                    args.append(unquote(word))
                self.take(")")
                if self.peek() == "{":
                    self.take()
                    child = Group(name, args)
                    self.statements(child)
                    group.groups.append(child)
                else:
                    self.take(";")
                    group.complex.setdefault(name, []).append(args)
            else:
                self.fail(f"{name} is neither an attribute nor a group")

    def read(self):
        root = Group("", [])
        self.statements(root)
        return root


def axis_values(text, where):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise CheckError(f"{where}: unparsed table index {text!r}")


class Table:
    def __init__(self, group, templates, where):
        template = group.name()
        self.where = where
        if template == "scalar":
            self.variables, indexes = [], []
        elif template in templates:
            self.variables, indexes = templates[template]
            indexes = list(indexes)
        else:
            raise CheckError(f"{where}: unknown table template {template}")
        for number in range(len(self.variables)):
            override = group.complex.get(f"index_{number + 1}")
            if override:
                indexes[number] = axis_values(override[0][0], where)
        self.indexes = indexes
        rows = group.complex.get("values")
        if not rows or len(rows) != 1:
            raise CheckError(f"{where}: a table without one values attribute")
        try:
            self.values = [[float(value) for value in row.split(",")] for row in rows[0]]
        except ValueError:
            raise CheckError(f"{where}: unparsed table values")
        shape = [len(index) for index in indexes]
        if len(shape) == 0:
            expected = [1]
        elif len(shape) == 1:
            expected = [shape[0]]
            self.values = [[value for row in self.values for value in row]]
        elif len(shape) == 2:
            expected = shape
        else:
            raise CheckError(f"{where}: tables of {len(shape)} variables are not read")
        found = [len(self.values[0])] if len(shape) < 2 else [len(self.values), len(self.values[0])]
        if found != expected or any(len(row) != len(self.values[0]) for row in self.values):
            raise CheckError(f"{where}: table of {found} values against an index of {expected}")
        if not all(math.isfinite(value) for row in self.values for value in row):
            raise CheckError(f"{where}: table value not finite")

    def evaluate(self, point):
        for variable in self.variables:
            if variable not in point:
                raise CheckError(f"{self.where}: no value for the table variable {variable}")
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return line_between(self.indexes[0], self.values[0], point[self.variables[0]])
        column = [line_between(self.indexes[1], row, point[self.variables[1]])
                  for row in self.values]
        return line_between(self.indexes[0], column, point[self.variables[0]])


def line_between(axis, values, at):
    """Linear interpolation, and extrapolation from the end segments."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, at) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    fraction = (at - low) / (high - low)
    return values[index] + fraction * (values[index + 1] - values[index])


class Model:
    def __init__(self, path):
        require_files(path)
        root = LibertyReader(path).read()
        libraries = [group for group in root.groups if group.kind == "library"]
        if len(libraries) != 1 or root.attributes or root.complex:
            raise CheckError(f"{path}: not one library group")
        library = libraries[0]
        if library.attribute("time_unit") != "1ns":
            raise CheckError(f"{path}: time unit {library.attribute('time_unit')}, not 1ns")
        units = library.complex.get("capacitive_load_unit")
        if units != [["1", "pF"]]:
            raise CheckError(f"{path}: capacitive load unit {units}, not 1 pF")

        self.templates = {}
        for group in library.groups:
            if group.kind == "lu_table_template":
                variables = []
                indexes = []
                for number in (1, 2, 3):
                    variable = group.attribute(f"variable_{number}")
                    if variable is None:
                        break
                    index = group.complex.get(f"index_{number}")
                    if not index:
                        raise CheckError(f"{path}: template {group.name()} has no index_{number}")
                    variables.append(variable)
                    indexes.append(axis_values(index[0][0], f"{path} template {group.name()}"))
                self.templates[group.name()] = (variables, indexes)

        cells = [group for group in library.groups if group.kind == "cell"]
        if len(cells) != 1 or cells[0].name() != "dfr_top":
            raise CheckError(f"{path}: the library does not hold exactly the cell dfr_top")
        self.pins = {}
        for group in cells[0].groups:
            members = [group] if group.kind == "pin" else \
                [pin for pin in group.groups if pin.kind == "pin"] if group.kind == "bus" else []
            for pin in members:
                self.pins[pin.name()] = pin
        self.path = path

    def arcs(self, pin_name):
        """(timing type, related pin, {table kind: Table}) of each timing group."""
        pin = self.pins[pin_name]
        found = []
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            where = f"{self.path} pin {pin_name}"
            tables = {group.kind: Table(group, self.templates, where) for group in timing.groups}
            found.append((timing.attribute("timing_type"), timing.attribute("related_pin"), tables))
        return found


# ------------------------------------------------------------------------------
# Model side
# ------------------------------------------------------------------------------

def model_values(model, group, ports, clocks, skipped):
    """{pin: {side: (value, clock)}} of a group from the model: for inputs the
    setup and hold arcs, for outputs the latest (setup) and earliest (hold)
    clock to output."""
    direction = GROUPS[group][0]
    values = {}

    def keep(pin, side, value, clock, larger):
        held = values.setdefault(pin, {})
        if side not in held or (value > held[side][0]) == larger and value != held[side][0]:
            held[side] = (value, clock)

    for port in ports:
        if port["name"] not in model.pins:
            raise CheckError(f"{model.path}: no pin {port['name']}")
        for timing_type, related, tables in model.arcs(port["name"]):
            if related not in clocks or (direction == "input" and timing_type not in CHECK_TYPES) \
                    or (direction == "output" and timing_type not in DELAY_TYPES):
                skipped.add(f"{group}: {timing_type} to {related}")
                continue
            clock_slew = clocks[related][0]
            found = []
            if direction == "input":
                for kind, slew in (("rise_constraint", port["rise"]),
                                   ("fall_constraint", port["fall"])):
                    if kind in tables:
                        found.append(tables[kind].evaluate({
                            "related_pin_transition": clock_slew,
                            "constrained_pin_transition": slew}))
            else:
                for kind in ("cell_rise", "cell_fall"):
                    if kind in tables:
                        found.append(tables[kind].evaluate({
                            "input_net_transition": clock_slew,
                            "total_output_net_capacitance": port["capacitance"]}))
            if not found:
                raise CheckError(f"{model.path}: {timing_type} arc of {port['name']} has no table")
            if direction == "input":
                keep(port["name"], CHECK_TYPES[timing_type], max(found), related, True)
            else:
                keep(port["name"], "setup", max(found), related, True)
                keep(port["name"], "hold", min(found), related, False)
    return values


# ------------------------------------------------------------------------------
# Flat side
# ------------------------------------------------------------------------------

def tcl_words(line):
    return [word[1:-1] if word.startswith("{") else word
            for word in re.findall(r"\{[^{}]*\}|\S+", line)]


def finite(words):
    values = [float(word) for word in words]
    if not all(math.isfinite(value) for value in values):
        raise ValueError(words)
    return values


def read_flat(path):
    """Parses the results of the flat session. Any other line is an error."""
    require_files(path)
    flat = {"clocks": {}, "ports": {group: [] for group in GROUPS}, "paths": [], "arrivals": [],
            "registers": {}, "all_registers": {}, "drivers": []}
    for line in open(path).read().splitlines():
        words = tcl_words(line)
        try:
            kind = words[0]
            if kind in ("unannotated", "partial") and len(words) == 2:
                flat[kind] = int(words[1])
            elif kind == "driver" and len(words) == 4:
                flat["drivers"].append((re.sub(r"\\([][])", r"\1", words[1]), int(words[2]),
                                        words[3]))
            elif kind == "clock" and len(words) == 4 and words[1] in CLOCKS:
                flat["clocks"][words[1]] = tuple(finite(words[2:4]))
            elif kind == "port" and len(words) == 7 and words[1] in GROUPS \
                    and words[3] == GROUPS[words[1]][0]:
                rise, fall, capacitance = finite(words[4:7])
                flat["ports"][words[1]].append({"name": words[2], "rise": rise, "fall": fall,
                                                "capacitance": capacitance})
            elif kind == "path" and len(words) == 18 and words[1] in GROUPS \
                    and words[3] in ("setup", "hold") and words[4] in CLOCKS \
                    and words[5] == ("1" if GROUPS[words[1]][0] == "input" else "0"):
                flat["paths"].append((words[1], words[2], words[3], words[4],
                                      *finite(words[6:16]), words[16], words[17]))
            elif kind == "arrival" and len(words) == 7 and words[1] in GROUPS \
                    and GROUPS[words[1]][0] == "output" and words[3] in ("setup", "hold") \
                    and words[4] in CLOCKS:
                flat["arrivals"].append((words[1], words[2], words[3], words[4],
                                         *finite(words[5:7])))
            elif kind == "registers" and len(words) == 7 and words[1] in GROUPS \
                    and words[2] in CLOCKS:
                flat["registers"][words[1], words[2]] = (int(words[3]), *finite(words[4:7]))
            elif kind == "all_registers" and len(words) == 6 and words[1] in CLOCKS:
                flat["all_registers"][words[1]] = (int(words[2]), *finite(words[3:6]))
            else:
                raise ValueError(words)
        except (IndexError, ValueError):
            raise CheckError(f"{path}: unparsed line: {line}")
    for key in ("unannotated", "partial"):
        if key not in flat:
            raise CheckError(f"{path}: no {key} count")
    if len(flat["drivers"]) != flat["unannotated"]:
        raise CheckError(f"{path}: {flat['unannotated']} drivers without parasitics, "
                         f"{len(flat['drivers'])} named")
    for clock in CLOCKS:
        if clock not in flat["clocks"]:
            raise CheckError(f"{path}: no slew of the clock port {clock}")
        if clock not in flat["all_registers"]:
            raise CheckError(f"{path}: no clock arrival of the registers of {clock}")
    for group, ports in flat["ports"].items():
        if not ports:
            raise CheckError(f"{path}: no ports of the group {group}")
    return flat


def flat_values(flat, group):
    """{port: {side: (value, path, clock, pessimism)}} of a group, in the
    model's terms and counted from the block's pins: the delay of the
    constraints' driver is taken out at the data port and at the clock port.
    Inputs: the setup or hold that the capturing register asks of the pin,
    from each port's own worst path. Outputs: clock to output, from each
    port's arrival, with the launch edge and clock driver of the group's
    reported worst path."""
    direction = GROUPS[group][0]
    values = {}
    constants = {}

    def keep(port, side, value, path, clock, pessimism):
        larger = direction == "input" or side == "setup"
        held = values.setdefault(port, {})
        if side not in held or (value > held[side][0]) == larger and value != held[side][0]:
            held[side] = (value, path, clock, pessimism)

    for entry in flat["paths"]:
        if entry[0] != group:
            continue
        _, port, side, clock, launch, port_latency, input_delay, data_driver, clock_driver, \
            arrival, capture, pessimism, required, slack, start, end = entry
        expected = required - arrival if side == "setup" else arrival - required
        if abs(expected - slack) > 1e-5:
            raise CheckError(f"path {start} .. {end}: slack {slack} does not follow from "
                             f"arrival {arrival} and required time {required}")

        # A clock latency on the port's side would mean that the constraints
        # give the port delay from a reference pin, not from the clock pin
        if abs(port_latency) > 0.0005:
            raise CheckError(f"path {start} .. {end}: the port's clock has a latency of "
                             f"{port_latency:.3f} ns, so its delay does not count from the "
                             "clock pin")
        if direction == "input":
            data = arrival - launch - input_delay - data_driver
            requirement = required - capture - clock_driver
            value = data - requirement if side == "setup" else requirement - data
            keep(port, side, value, f"{start} .. {end}", clock, pessimism)
        elif (side, clock) in constants:
            raise CheckError(f"two reported worst {side} paths of {group} from {clock}")
        else:
            constants[side, clock] = (launch, clock_driver, port, arrival, pessimism,
                                      f"{start} .. {end}")

    reported = set()
    for owner, port, side, clock, arrival, slack in flat["arrivals"]:
        if owner != group:
            continue
        if (side, clock) not in constants:
            raise CheckError(f"no report of the worst {side} path of {group} from {clock}")
        launch, clock_driver, worst, worst_arrival, pessimism, path = constants[side, clock]
        if port == worst:
            if abs(arrival - worst_arrival) > 1e-5:
                raise CheckError(f"{port}: the reported worst path arrives at {worst_arrival}, "
                                 f"the search at {arrival}")
            reported.add((side, clock))
        keep(port, side, arrival - launch - clock_driver, path if port == worst else f".. {port}",
             clock, pessimism)
    if set(constants) != reported:
        raise CheckError(f"a reported worst path of {group} has no arrival of its port")
    return values


def worst_of(values, side, larger):
    """(value, port, details) of the worst port of one side."""
    found = [(entry[side][0], port, entry[side]) for port, entry in values.items() if side in entry]
    return (max if larger else min)(found) if found else None


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def corner_inputs(args, corner):
    key = corner.upper()
    inputs = {
        "model": args.model.replace("%", corner),
        "top_spef": args.top_spef.replace("%", corner),
        "link_spef": args.link_spef.replace("%", corner),
        "cell_lib": os.environ.get("LIB_" + key, ""),
        "sram_lib": os.environ.get("SRAM_LIB_" + key, ""),
    }
    for name in ("cell_lib", "sram_lib"):
        if not inputs[name]:
            raise CheckError(f"{'LIB' if name == 'cell_lib' else 'SRAM_LIB'}_{key} is not set "
                             "(run through make)")
    require_files(*inputs.values())
    return inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="the top's Liberty, %% for the corner")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--link-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="SPEF of the top, %% for the corner")
    parser.add_argument("--link-spef", required=True,
                        help="SPEF of the partition, %% for the corner")
    parser.add_argument("--sdc", default="constraints/dfr_top/func.sdc")
    parser.add_argument("--pnr", required=True, help="place-and-route command")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--expect-failure", metavar="FAILURE")
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    pnr = require_command(args.pnr)
    require_files(args.top_netlist, args.link_netlist, os.path.join(ROOT, args.sdc))
    inputs = {corner: corner_inputs(args, corner) for corner in CORNERS}
    for level in ("top_spef", "link_spef"):
        if inputs["slow"][level] == inputs["fast"][level]:
            raise CheckError(f"{inputs['slow'][level]} serves both corners, and each corner "
                             "needs its own extraction")
    watched = [args.top_netlist, args.link_netlist] + \
        [path for corner in CORNERS for path in inputs[corner].values()]
    digests = {path: digest(path) for path in watched}

    # --------------------------------------------------------------------------
    # Flat timing, one corner a session
    # --------------------------------------------------------------------------
    script = os.path.join(ROOT, "checks", "views.tcl")
    flats = {}
    for corner in CORNERS:
        output = os.path.join(build, f"{corner}.txt")
        if os.path.exists(output):
            os.remove(output)
        env = dict(os.environ,
                   VIEWS_RESULTS=output, VIEWS_SDC=args.sdc,
                   FLAT_CELL_LIB=inputs[corner]["cell_lib"],
                   FLAT_SRAM_LIB=inputs[corner]["sram_lib"],
                   FLAT_TOP_NETLIST=os.path.abspath(args.top_netlist),
                   FLAT_LINK_NETLIST=os.path.abspath(args.link_netlist),
                   FLAT_TOP_SPEF=os.path.abspath(inputs[corner]["top_spef"]),
                   FLAT_LINK_SPEF=os.path.abspath(inputs[corner]["link_spef"]))
        log = os.path.join(build, f"{corner}.log")
        status, _ = run_logged(pnr + [script], log, args.timeout, env=env)
        if status != 0:
            raise CheckError(f"flat timing at the {corner} corner stopped with exit {status} "
                             f"(log {log})")
        flats[corner] = read_flat(output)

    # --------------------------------------------------------------------------
    # Comparison
    # --------------------------------------------------------------------------
    failures = []
    notes = []
    rows = []
    for corner in CORNERS:
        flat = flats[corner]
        model = Model(inputs[corner]["model"])
        if flat["partial"] > 100:
            failures.append(f"parasitics {corner}: {flat['partial']} drivers partly annotated, "
                            "the SPEF does not match its netlist")
        loaded = [f"{driver} ({cell}, {loads} loads)" for driver, loads, cell in flat["drivers"]
                  if loads not in NO_WIRE]
        if loaded:
            failures.append(f"parasitics {corner}: {len(loaded)} drivers with loads have no "
                            f"parasitics ({', '.join(loaded[:3])})")
        notes.append(f"{corner}: {flat['unannotated']} drivers without parasitics, {len(loaded)} "
                     f"of them with loads, {flat['partial']} partly annotated")

        skipped = set()
        for group, (direction, patterns) in GROUPS.items():
            ports = flat["ports"][group]
            names = {port["name"] for port in ports}
            model_names = {name for name, pin in model.pins.items()
                           if any(matches(name, pattern) for pattern in patterns)
                           and name not in UNCLOCKED
                           and pin.attribute("direction") == direction}
            if names != model_names:
                failures.append(f"ports {corner} {group}: the model and the netlist differ in "
                                f"{', '.join(sorted(names ^ model_names)[:5])}")
                continue

            modelled = model_values(model, group, ports, flat["clocks"], skipped)
            measured = flat_values(flat, group)
            for side in ("setup", "hold"):
                larger = direction == "input" or side == "setup"
                with_arcs = {port for port, entry in modelled.items() if side in entry}
                timed = {port for port, entry in measured.items() if side in entry}
                if with_arcs != timed:
                    missing = sorted(timed - with_arcs)
                    extra = sorted(with_arcs - timed)
                    failures.append(f"{side} {corner} {group}: {len(missing)} ports timed flat "
                                    f"without a model arc ({', '.join(missing[:3])}), "
                                    f"{len(extra)} with an arc but no flat path "
                                    f"({', '.join(extra[:3])})")
                model_worst = worst_of(modelled, side, larger)
                flat_worst = worst_of(measured, side, larger)
                if model_worst is None or flat_worst is None:
                    where = "the model" if model_worst is None else "flat timing"
                    failures.append(f"{side} {corner} {group}: no {side} figure from {where}")
                    continue

                # Every port on both sides, and the worst difference among them
                differences = sorted((modelled[port][side][0] - measured[port][side][0], port)
                                     for port in with_arcs & timed)
                if not differences:
                    failures.append(f"{side} {corner} {group}: no port has both a model arc and "
                                    "a flat path")
                    continue
                beyond = [(difference, port) for difference, port in differences
                          if not abs(difference) <= TOLERANCE]
                largest = max(differences, key=lambda item: abs(item[0]))
                pessimistic = [port for port in with_arcs & timed
                               if abs(measured[port][side][3]) > 0.0005]
                if pessimistic:
                    notes.append(f"{corner} {group} {side}: clock reconvergence pessimism in the "
                                 f"flat paths of {len(pessimistic)} ports")
                rows.append((corner, group, side, model_worst[0], flat_worst[0],
                             model_worst[0] - flat_worst[0], largest[0], len(differences),
                             f"{model_worst[1]} ({model_worst[2][1]})",
                             f"{flat_worst[2][1]} ({flat_worst[2][2]})"))
                if beyond:
                    difference, port = max(beyond, key=lambda item: abs(item[0]))
                    failures.append(f"{side} {corner} {group}: {len(beyond)} of {len(differences)} "
                                    f"ports beyond {TOLERANCE:.3f} ns, worst {port}: model "
                                    f"{modelled[port][side][0]:.3f} ns, flat "
                                    f"{measured[port][side][0]:.3f} ns, difference "
                                    f"{difference:+.3f} ns")
        for entry in sorted(skipped):
            notes.append(f"{corner}: not compared, {entry}")

    for path, value in digests.items():
        if digest(path) != value:
            raise CheckError(f"{path} changed while the check ran")

    # --------------------------------------------------------------------------
    # Report
    # --------------------------------------------------------------------------
    print(f"timing model {args.model} against flat timing of {args.top_netlist} with "
          f"{args.link_netlist} in u_link0..3, SPEF {args.top_spef} and {args.link_spef}")
    print("Inputs: the setup and hold that the model asks at the pin, against the flat path's "
          "data delay from the pin to the capture register, less the register's clock arrival "
          "plus its setup, or the reverse for hold. Outputs: the latest (setup) and earliest "
          "(hold) clock to output. All count from the clock pin, with the constraints' port "
          "driver taken out of the flat paths, because the model starts at its pins.")
    print("Flat timing of the inputs keeps the constraints' 5% derate, because the model's "
          "setup and hold arcs hold it. Flat timing of the outputs has none, because the "
          "model's clock-to-output arcs hold none and the chip's own derate applies to them. "
          "Clock uncertainty is left out on both sides.")
    print("Each group's worst port on each side, model and flat, and the largest difference "
          "of any one port between the two.")
    print(f"{'Corner':<6}  {'Group':<11}  {'Check':<5}  {'Model ns':>8}  {'Flat ns':>8}  "
          f"{'Diff ns':>7}  {'Port diff':>9}  {'Ports':>5}  {'Tol ns':>6}  Model pin (clock)  "
          f"Flat path (clock)")
    for corner, group, side, model_value, flat_value, difference, largest, count, pin, path in rows:
        print(f"{corner:<6}  {group:<11}  {side:<5}  {model_value:>8.3f}  {flat_value:>8.3f}  "
              f"{difference:>+7.3f}  {largest:>+9.3f}  {count:>5}  {TOLERANCE:>6.3f}  {pin}  "
              f"{path}")

    print("The model's tables are read at the clock port slew and at each data port's own slew "
          "that the flat session computes with the constraints' sg13g2_buf_4 driver, and each "
          "output at its net's total capacitance in the flat session (its own wire and the "
          "constraints' 10 fF port load).")
    print(f"{'Corner':<6}  {'Clock':<8}  {'Rise ns':>7}  {'Fall ns':>7}")
    for corner in CORNERS:
        for clock, (rise, fall) in flats[corner]["clocks"].items():
            print(f"{corner:<6}  {clock:<8}  {rise:>7.3f}  {fall:>7.3f}")
    print(f"{'Corner':<6}  {'Group':<11}  {'Slew ns':>15}  {'Load pF':>15}")
    for corner in CORNERS:
        for group, ports in flats[corner]["ports"].items():
            slews = [slew for port in ports for slew in (port["rise"], port["fall"])]
            loads = [port["capacitance"] for port in ports]
            slew = f"{min(slews):.3f}..{max(slews):.3f}" if GROUPS[group][0] == "input" else "-"
            load = f"{min(loads):.4f}..{max(loads):.4f}" if GROUPS[group][0] == "output" else "-"
            print(f"{corner:<6}  {group:<11}  {slew:>15}  {load:>15}")

    print("Clock arrival at the registers behind each port group and at every register of "
          "each clock, flat, without derate.")
    print(f"{'Corner':<6}  {'Registers':<13}  {'Clock':<8}  {'Count':>5}  {'Mean ns':>7}  "
          f"{'Min ns':>7}  {'Max ns':>7}")
    for corner in CORNERS:
        figures = [(group, clock, values) for (group, clock), values
                   in flats[corner]["registers"].items()]
        figures += [("all", clock, values) for clock, values
                    in flats[corner]["all_registers"].items()]
        for group, clock, (count, mean, low, high) in figures:
            print(f"{corner:<6}  {group:<13}  {clock:<8}  {count:>5}  {mean:>7.3f}  {low:>7.3f}  "
                  f"{high:>7.3f}")

    for corner in CORNERS:
        notes.append(f"{corner}: model {os.path.basename(inputs[corner]['model'])} sha256 "
                     f"{digests[inputs[corner]['model']][:12]}")
    notes.append("compared: the setup and hold of every port of the groups at the slow and fast "
                 "corners, in the functional mode, and whether the model and flat timing both "
                 "time each port")
    notes.append("not compared: the shift and bist modes and the scan arcs that the model holds "
                 "with scan_en free, scan_in, scan_out, scan_en, rst_n, s_axi_aresetn and the TAP ports, the "
                 "typical corner, the clock ports' own arcs "
                 "(pulse width, period, clock tree path), output transitions and pin capacitances")
    return finish("views", failures, args.expect_failure, notes)


if __name__ == "__main__":
    main_guard("views", main)
