#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Layout against the floorplan, scan and spare-cell targets
# ==============================================================================

import argparse
import fnmatch
import heapq
import json
import math
import os
import re
import subprocess
import sys

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Standard cells without fill, decap and tap, plus the SRAMs, over the core
# at the final layout. Placement is judged on its projection, with the
# settings' growth allowance for the clock tree and later repair.
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 3.0

# SRAM strips south to north, with the orientation that turns their pin edge
# toward the logic band of their pair.
SRAM_STRIPS = [
    ("u_deskew/u_ram0", "MX"),
    ("u_deskew/u_ram1", "R0"),
    ("u_cw_buffer/u_ram_low", "MX"),
    ("u_cw_buffer/u_ram_high", "R0"),
]

MAX_CHAIN_LENGTH = 1250

# A top lane pin stands straight under the partition pin that it feeds.
LANE_ALIGNMENT_UM = 0.25

LEVELS = {
    "dfr_link": {
        "max_signal_layer": "Metal5",
        "supply_pin_layer": "TopMetal1",
        "chains": [(f"scan_in[{i}]", f"scan_out[{i}]") for i in range(4)],
        "unscanned": [],
        "pin_edges": ("south", "north"),
    },
    "dfr_top": {
        "max_signal_layer": "TopMetal1",
        "supply_pin_layer": "TopMetal2",
        "chains": [(f"scan_in[{i}]", f"scan_out[{i}]") for i in range(16, 20)],
        "unscanned": ["u_tap"],
        "partitions": [f"u_link{i}" for i in range(4)],
        "max_channel_um": 40.0,
        "supply_taps": {"west": 2, "east": 2, "north": 1},
        "pin_edges": ("north", "west"),
    },
}

# ------------------------------------------------------------------------------
# Spare-cell targets
# ------------------------------------------------------------------------------

SPARE_MASTERS = {
    "ff_0":    "sg13g2_sdfrbpq_1",
    "ff_1":    "sg13g2_sdfrbpq_1",
    "nand2_0": "sg13g2_nand2_1",
    "nand2_1": "sg13g2_nand2_1",
    "nor2_0":  "sg13g2_nor2_1",
    "nor2_1":  "sg13g2_nor2_1",
    "inv_0":   "sg13g2_inv_1",
    "inv_1":   "sg13g2_inv_1",
    "and2":    "sg13g2_and2_1",
    "or2":     "sg13g2_or2_1",
    "mux2":    "sg13g2_mux2_1",
    "xnor2":   "sg13g2_xnor2_1",
    "a21oi":   "sg13g2_a21oi_1",
    "o21ai":   "sg13g2_o21ai_1",
    "buf":     "sg13g2_buf_8",
    "tielo_0": "sg13g2_tielo",
    "tielo_1": "sg13g2_tielo",
    "tielo_2": "sg13g2_tielo",
    "tielo_3": "sg13g2_tielo",
    "tiehi_0": "sg13g2_tiehi",
}
SPARE_FLOPS = ("ff_0", "ff_1")
SPARE_TIES = ("tielo_0", "tielo_1", "tielo_2", "tielo_3", "tiehi_0")
SPARE_GATES = [role for role in SPARE_MASTERS if role not in SPARE_FLOPS + SPARE_TIES]
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")

TIE_FANOUT = 8
SPARE_REACH_UM = 250.0
REACH_GRID_UM = 5.0
PIN_EDGE_MARGIN_UM = 20.0
SPARE_UTILIZATION_PCT = 54.0

# The decoder band keeps Metal5 free over the Berlekamp-Massey loop, whose
# box is the 25th to 75th percentile of its cell centres in each direction.
LOOP_CELLS = "u_decoder.u_bm."
LOOP_PERCENTILES = (25.0, 75.0)

# Top clock tree repeaters, as the clock-tree script names them
BAND_LEAF = re.compile(r"^clk_band_link\d+_\d+$")
SAMPLE_BRANCH = re.compile(r"^clk_sample_link\d+")

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

DEF_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY",
              "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

PLAIN_FLOPS = re.compile(r"^sg13g2_(dfrbp|dfrbpq|dllr|dlhr|dlhq|dllrq|dlhrq|sdfbbp)_")
SCAN_FLOPS = re.compile(r"^sg13g2_sdfrbpq?_")
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
# Repair and timing-driven placement put buffers and inverter pairs on the
# chain wires. Their outputs are X and Y.
PASS_THROUGH = {"X": re.compile(r"^sg13g2_(buf|dlygate)"), "Y": re.compile(r"^sg13g2_inv_")}


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_settings(path):
    """Runs the settings file in tclsh and returns every scalar or list."""
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "    if {[array exists $name] || [string match tcl* $name]} continue\n"
        "    if {$name in {argv argv0 argc env auto_path errorCode errorInfo}} continue\n"
        "    set value [set $name]\n"
        "    puts \"@ $name [llength $value]\"\n"
        "    foreach item $value { puts [string map {\\n { }} $item] }\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"cannot read settings {path}: {result.stderr.strip()}")
    settings = {}
    lines = result.stdout.splitlines()
    index = 0
    while index < len(lines):
        _, name, count = lines[index].split(" ")
        items = lines[index + 1:index + 1 + int(count)]
        settings[name] = items[0] if len(items) == 1 else items
        index += 1 + int(count)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    return sizes


def read_lef_outputs(paths):
    """Output pins and all signal pins of each macro."""
    pins = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
            outputs, signals = set(), set()
            for pin, pin_body in re.findall(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", body, re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                signals.add(pin)
                if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                    outputs.add(pin)
            pins[name] = (outputs, signals)
    return pins


def read_lef_pin_centers(path, macro):
    """Centre x of each signal pin's first shape in one macro of a LEF."""
    text = open(path).read()
    body = re.search(rf"\nMACRO\s+{macro}\b(.*?)\nEND\s+{macro}", text, re.S).group(1)
    centers = {}
    for name, pin in re.findall(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", body, re.S):
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin)
        if rect:
            x0, _, x1, _ = map(float, rect.groups())
            centers[name] = (x0 + x1) / 2
    return centers


def def_name(name):
    return name.replace("\\", "")


class DefError(Exception):
    pass


def section(text, name):
    """Statements of one section. A DEF whose section is missing or holds
    another number of statements than its header gives is refused, because
    a statement the reader skips would drop a cell or a net unseen."""
    match = re.search(rf"\n{name}\s+(\d+)\s*;(.*?)\nEND {name}", text, re.S)
    if not match:
        raise DefError(f"no {name} section")
    statements = [s for s in match.group(2).split(";") if s.strip()]
    if len(statements) != int(match.group(1)):
        raise DefError(f"{name} holds {len(statements)} statements, its header {match.group(1)}")
    return statements


def unparsed(name, statement):
    return DefError(f"{name} statement not read: {' '.join(statement.split())[:80]}")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    components = {}
    for statement in section(text, "COMPONENTS"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise unparsed("COMPONENTS", statement)
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", rest)
        components[def_name(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": DEF_ORIENT.get(place.group(4), place.group(4)) if place else None,
        }

    pins = {}
    for statement in section(text, "PINS"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise unparsed("PINS", statement)
        name, net, rest = match.groups()
        layer = re.search(r"LAYER\s+(\S+)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", rest)
        place = re.search(r"(PLACED|FIXED|FIRM)\s*\(\s*(\S+)\s+(\S+)\s*\)", rest)
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
        pin = {"net": def_name(net), "use": use.group(1) if use else "SIGNAL",
               "direction": direction.group(1) if direction else None,
               "layer": layer.group(1) if layer else None, "x": None, "y": None,
               "layers": set(re.findall(r"LAYER\s+(\S+)", rest))}
        if layer and place:
            offsets = [float(v) / units for v in layer.groups()[1:]]
            pin["x"] = float(place.group(2)) / units + (offsets[0] + offsets[2]) / 2
            pin["y"] = float(place.group(3)) / units + (offsets[1] + offsets[3]) / 2
        pins.setdefault(def_name(name), []).append(pin)

    nets = {}
    routed_layers = set()
    for statement in section(text, "NETS"):
        match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise unparsed("NETS", statement)
        name, rest = match.groups()
        head = rest.split("+")[0]
        nets[def_name(name)] = [(def_name(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest))

    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "routed_layers": routed_layers}


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.results = []

    def check(self, name, ok, detail, problems=()):
        self.results.append((name, bool(ok), detail, list(problems)))
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {detail}")

    def failed(self):
        return [name for name, ok, _, _ in self.results if not ok]

    def mentions(self, name, pattern):
        return any(re.search(pattern, text) for item, _, detail, problems in self.results
                   if item == name for text in [detail] + problems)


def summary(problems, shown=5):
    text = "; ".join(problems[:shown])
    if len(problems) > shown:
        text += f" (and {len(problems) - shown} more)"
    return text


def path_pattern(path):
    return re.compile("^" + re.escape(path).replace("/", "[./]") + r"[./]")


def find_macro(design, path):
    pattern = path_pattern(path)
    found = [name for name, comp in design["components"].items()
             if comp["master"] == SRAM and pattern.match(name)]
    return found


def core_box(settings):
    x0 = float(settings["core_margin_west"])
    y0 = float(settings["core_margin_y"])
    return x0, y0, x0 + float(settings["core_width"]), y0 + float(settings["core_height"])


def box_of(comp, sizes):
    width, height, _ = sizes[comp["master"]]
    if comp["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return comp["x"], comp["y"], comp["x"] + width, comp["y"] + height


def check_utilization(report, design, settings, sizes):
    x0, y0, x1, y1 = core_box(settings)
    core_area = (x1 - x0) * (y1 - y0)
    cell_area = 0.0
    macro_area = 0.0
    for comp in design["components"].values():
        width, height, kind = sizes[comp["master"]]
        if kind == "BLOCK":
            macro_area += width * height
        elif not NOT_COUNTED.match(comp["master"]):
            cell_area += width * height
    growth = float(settings["growth_after_place"])
    placed = 100.0 * (cell_area + macro_area) / core_area
    projected = 100.0 * (cell_area * (1.0 + growth) + macro_area) / core_area
    target = float(settings["target_utilization"])
    report.check("utilization", target == UTILIZATION_PCT and
                 abs(projected - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"placed {placed:.1f}%, projected {projected:.1f}% with {growth:.0%} growth, "
                 f"target {UTILIZATION_PCT}% +/- {UTILIZATION_TOLERANCE_PCT} "
                 f"(cells {cell_area:.0f} um2, SRAMs {macro_area:.0f} um2, core {core_area:.0f} um2)")


def check_srams(report, design, settings, sizes):
    x0, y0, x1, y1 = core_box(settings)
    strips = settings["sram_strips"]
    wanted = dict(zip(strips[0::2], strips[1::2]))
    problems = []
    bottoms = []
    for path, orient in SRAM_STRIPS:
        if wanted.get(path) != orient:
            problems.append(f"settings give {path} {wanted.get(path)}, want {orient}")
        found = find_macro(design, path)
        if len(found) != 1:
            problems.append(f"{len(found)} SRAMs under {path}")
            continue
        comp = design["components"][found[0]]
        if comp["orient"] != orient:
            problems.append(f"{found[0]} in {comp['orient']}, want {orient}")
        box = box_of(comp, sizes)
        if abs(box[2] - x1) > 0.005:
            problems.append(f"{found[0]} east edge at {box[2]:.3f}, core edge at {x1:.3f}")
        if box[1] < y0 or box[3] > y1:
            problems.append(f"{found[0]} leaves the core")
        if comp["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{found[0]} is {comp['status']}")
        bottoms.append(box[1])
    if bottoms != sorted(bottoms):
        problems.append("strips are not in band order south to north")
    orientation_problems = [p for p in problems if " in " in p or "settings give" in p]
    report.check("orientation", not orientation_problems,
                 "; ".join(orientation_problems) or "R0 and MX as the band order needs")
    other = [p for p in problems if p not in orientation_problems]
    report.check("macros", not other, "; ".join(other) or "four strips flush east, fixed, in order")


def check_halos(report, design, settings, sizes):
    halo = float(settings["sram_halo"])
    keepouts = []
    for name, comp in design["components"].items():
        if comp["master"] == SRAM:
            bx0, by0, bx1, by1 = box_of(comp, sizes)
            keepouts.append((name, bx0 - halo, by0 - halo, bx1 + halo, by1 + halo))
    intruders = []
    for name, comp in design["components"].items():
        if sizes[comp["master"]][2] == "BLOCK" or comp["x"] is None:
            continue
        cx0, cy0, cx1, cy1 = box_of(comp, sizes)
        for macro, kx0, ky0, kx1, ky1 in keepouts:
            if cx0 < kx1 and cx1 > kx0 and cy0 < ky1 and cy1 > ky0:
                intruders.append(f"{name} in the halo of {macro}")
    report.check("halos", halo > 0 and not intruders,
                 f"{halo} um around each SRAM; " + ("; ".join(intruders[:5]) or "no cell inside"))


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"],
                 "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def supply_pins(design, net):
    return [shape for shapes in design["pins"].values() for shape in shapes if shape["net"] == net]


def signal_pins(design):
    return {name: shapes[0] for name, shapes in design["pins"].items()
            if shapes[0]["use"] not in ("POWER", "GROUND")}


def check_link_pins(report, design, settings, sizes):
    pins = signal_pins(design)
    south_prefixes = settings["south_pins"][0::3]
    problems = []
    for name, pin in pins.items():
        if pin["x"] is None:
            problems.append(f"{name} unplaced")
            continue
        want = "south" if any(name.startswith(p) for p in south_prefixes) else "north"
        if edge_of(pin, design["die"]) != want:
            problems.append(f"{name} on the {edge_of(pin, design['die'])} edge, want {want}")
    clock = pins.get(settings["clock_pin"])
    strip_west = min(box_of(c, sizes)[0] for c in design["components"].values() if c["master"] == SRAM)
    if clock is None or clock["x"] is None or clock["x"] >= strip_west - float(settings["sram_halo"]):
        problems.append("clock pin not above the logic column")
    report.check("pin sides", not problems,
                 "; ".join(problems[:5]) or f"{len(pins)} pins, lanes south, clock over the column")


def trace_chains(design, chains, lockup=None):
    """Follows each chain from its scan input through SCD and Q pins, and
    through the D and Q pins of lockup latches."""
    loads = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                loads.setdefault(net, []).append(("PIN", pin))
            else:
                loads.setdefault(net, []).append((inst, pin))
                drivers.setdefault((inst, pin), net)
    components = design["components"]

    def next_hops(net):
        """Scan inputs and ports behind a net, with the inversions on the way."""
        found = []
        seen = set()
        todo = [(net, 0)]
        while todo:
            current, inversions = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin, inversions))
                elif pin == "SCD" or (pin == "D" and components[inst]["master"] == lockup):
                    found.append((inst, pin, inversions))
                elif pin == "A":
                    for output, pattern in PASS_THROUGH.items():
                        out = drivers.get((inst, output))
                        if out and pattern.match(components[inst]["master"]):
                            todo.append((out, inversions + (output == "Y")))
        return found

    results = []
    for scan_in, scan_out in chains:
        net = next((n for n, conns in design["nets"].items() if ("PIN", scan_in) in conns), None)
        order = []
        problem = None
        while net is not None and problem is None:
            hops = [h for h in next_hops(net) if h[:2] != ("PIN", scan_in)]
            scan_hops = [h for h in hops if h[1] in ("SCD", "D")]
            ends = [h for h in hops if h[:2] == ("PIN", scan_out)]
            after = order[-1] if order else scan_in
            if any(h[2] % 2 for h in scan_hops + ends):
                problem = f"inverted link after {after}"
                break
            if ends:
                break
            if len(scan_hops) != 1:
                problem = f"{len(scan_hops)} scan inputs after {after}"
                break
            inst = scan_hops[0][0]
            if inst in order:
                problem = f"loop at {inst}"
                break
            order.append(inst)
            net = drivers.get((inst, "Q"))
        if net is None and problem is None:
            problem = f"chain from {scan_in} ends before {scan_out}"
        results.append((scan_in, scan_out, order, problem))
    return results


def check_chains(report, design, settings, level):
    target = LEVELS[level]
    chains = settings["scan_chains"]
    listed = list(zip(chains[0::2], chains[1::2]))
    problems = []
    if listed != target["chains"]:
        problems.append(f"settings list chains {listed}, want {target['chains']}")
    if int(settings["max_chain_length"]) > MAX_CHAIN_LENGTH:
        problems.append(f"settings allow {settings['max_chain_length']} a chain")
    sync_first = re.compile(settings["sync_first_stage"])
    lockup = settings.get("lockup_cell")
    traced = trace_chains(design, target["chains"], lockup)
    on_chain = set()
    latches = set()
    lengths = []
    for scan_in, scan_out, order, problem in traced:
        flops = [inst for inst in order if design["components"][inst]["master"] != lockup]
        latches.update(set(order) - set(flops))
        lengths.append(len(flops))
        if problem:
            problems.append(problem)
        if len(flops) > MAX_CHAIN_LENGTH:
            problems.append(f"{scan_in} holds {len(flops)} flip-flops")
        if flops and sync_first.search(flops[-1]):
            problems.append(f"{scan_in} ends on the synchronizer stage {flops[-1]}")
        on_chain.update(flops)
    unscanned = [path_pattern(p) for p in target["unscanned"]]
    plain = []
    missing = []
    for name, comp in design["components"].items():
        excluded = any(p.match(name) for p in unscanned)
        if PLAIN_FLOPS.match(comp["master"]) and not excluded and name not in latches:
            plain.append(name)
        if SCAN_FLOPS.match(comp["master"]) and name not in on_chain:
            missing.append(name)
        if SCAN_FLOPS.match(comp["master"]) and excluded:
            problems.append(f"{name} is scanned but should not be")
    if plain:
        problems.append(f"{len(plain)} flip-flops not scanned, such as {plain[0]}")
    if missing:
        problems.append(f"{len(missing)} scan flip-flops off the chains, such as {missing[0]}")
    report.check("scan chains", not problems,
                 "; ".join(problems[:5]) or f"{len(lengths)} chains of {lengths} flip-flops")
    return traced


def connection_maps(design, lef_pins):
    """The net on each instance pin, and the driving pin of each net."""
    pin_net = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            pin_net[(inst, pin)] = net
            if pin in lef_pins[design["components"][inst]["master"]][0]:
                drivers[net] = inst
    return pin_net, drivers


def is_pass_through(master, lef_pins):
    return lef_pins[master][1] in ({"A", "X"}, {"A", "Y"})


def port_registers(design, pattern, lef_pins, pin_net, drivers):
    """Registers behind the matching output ports, through buffers and
    inverters, as the layout scripts find them."""
    found = set()
    for name, shapes in design["pins"].items():
        if not fnmatch.fnmatchcase(name, pattern) or shapes[0]["direction"] != "OUTPUT":
            continue
        net = shapes[0]["net"]
        while net in drivers:
            inst = drivers[net]
            master = design["components"][inst]["master"]
            if "CLK" in lef_pins[master][1]:
                found.add(inst)
                break
            if not is_pass_through(master, lef_pins):
                break
            net = pin_net.get((inst, "A"))
    return found


def clock_root(design, lef_pins, pin_net, drivers, inst, pin):
    """First driver behind a clock pin that is no buffer or inverter, and the
    inversions on the way."""
    net = pin_net.get((inst, pin))
    inversions = 0
    while net in drivers:
        driver = drivers[net]
        master = design["components"][driver]["master"]
        if not is_pass_through(master, lef_pins):
            return driver, inversions
        inversions += "Y" in lef_pins[master][1]
        net = pin_net.get((driver, "A"))
    return None, inversions


def check_segments(report, design, settings, traced, lef_pins):
    """Sample registers in one segment a chain, each closed by a lockup latch
    with its reset tied high and its clock behind the last register's gate."""
    pattern = settings["scan_segment_ports"]
    lockup = settings["lockup_cell"]
    tie = settings["lockup_tie_cell"]
    gates = settings["clock_gate_cells"]
    components = design["components"]
    pin_net, drivers = connection_maps(design, lef_pins)
    registers = port_registers(design, pattern, lef_pins, pin_net, drivers)

    problems = []
    if not registers:
        problems.append(f"no registers behind the {pattern} ports")
    closed = set()
    segments = []
    on_chain = set()
    for scan_in, _, order, _ in traced:
        on_chain.update(order)
        positions = [index for index, inst in enumerate(order) if inst in registers]
        if not positions:
            continue
        first, last = positions[0], positions[-1]
        pieces = 1 + sum(1 for a, b in zip(positions, positions[1:]) if b != a + 1)
        if pieces > 1:
            problems.append(f"{scan_in}: {len(positions)} sample registers in {pieces} pieces")
            continue
        latch = order[last + 1] if last + 1 < len(order) else None
        if latch is None or components[latch]["master"] != lockup:
            problems.append(f"{scan_in}: no {lockup} after {order[last]}, the segment's last register")
            continue
        closed.add(latch)
        reset_driver = drivers.get(pin_net.get((latch, "RESET_B")))
        if reset_driver is None or components[reset_driver]["master"] != tie:
            problems.append(f"{scan_in}: {latch} has RESET_B from {reset_driver}, not a {tie}")
        gate_root, gate_inversions = clock_root(design, lef_pins, pin_net, drivers, latch, "GATE_N")
        register_root, register_inversions = clock_root(design, lef_pins, pin_net, drivers,
                                                        order[last], "CLK")
        if (gate_root is None or gate_root != register_root
                or components[gate_root]["master"] not in gates
                or gate_inversions % 2 != register_inversions % 2):
            problems.append(f"{scan_in}: {latch} is clocked from {gate_root}, "
                            f"{order[last]} from {register_root} behind a gate")
        segments.append(f"{scan_in} {len(positions)}")
    stray = {inst for inst in on_chain if components[inst]["master"] == lockup} - closed
    if stray:
        problems.append(f"{len(stray)} lockup latches after no segment, such as {sorted(stray)[0]}")
    off_chain = registers - on_chain
    if off_chain:
        problems.append(f"{len(off_chain)} sample registers off the chains, such as {sorted(off_chain)[0]}")
    report.check("scan segment", not problems,
                 "; ".join(problems[:5]) or
                 f"{len(registers)} sample registers in segments of {', '.join(segments)}, "
                 f"each closed by a {lockup}")


def check_layers(report, design, settings, level):
    target = LEVELS[level]
    limit = LAYER_ORDER.index(target["max_signal_layer"])
    problems = []
    if settings["max_routing_layer"] != target["max_signal_layer"]:
        problems.append(f"settings route up to {settings['max_routing_layer']}")
    for name, pin in signal_pins(design).items():
        for layer in pin["layers"]:
            if LAYER_ORDER.index(layer) > limit:
                problems.append(f"pin {name} on {layer}")
    for layer in design["routed_layers"]:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit:
            problems.append(f"signal wires on {layer}")
    for net in ("VDD", "VSS"):
        layers = set().union(*[shape["layers"] for shape in supply_pins(design, net)])
        if layers != {target["supply_pin_layer"]}:
            problems.append(f"{net} pins on {sorted(layers) or 'no layer'}")
    report.check("layers", not problems,
                 "; ".join(problems[:5]) or
                 f"signals up to {target['max_signal_layer']}, supply pins on {target['supply_pin_layer']}")


# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

def spare_clusters(design):
    """Cells named spare_<k>_<role>, by cluster index and role."""
    clusters = {}
    for name in design["components"]:
        match = SPARE_NAME.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), {})[match.group(2)] = name
    return clusters


def spare_names(clusters):
    return {name for roles in clusters.values() for name in roles.values()}


# ------------------------------------------------------------------------------
# Used spares
# ------------------------------------------------------------------------------

USED_FIELDS = {"cell", "master", "purpose", "pins"}
USED_OPTIONAL = {"reach_um"}
USED_LIST_FIELDS = {"spares", "nets_with_changed_pins"}


class UsedError(Exception):
    pass


def read_used(path, design):
    """Used spares by cell, each with the pin-to-net map after the change."""
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise UsedError(f"cannot read {path}: {error}")
    if not isinstance(data, dict) or not isinstance(data.get("spares"), list):
        raise UsedError(f"{path} holds no list of spares")
    if set(data) - USED_LIST_FIELDS:
        raise UsedError(f"{path} has fields not read: {sorted(set(data) - USED_LIST_FIELDS)}")
    used = {}
    for position, entry in enumerate(data["spares"]):
        fields = set(entry) if isinstance(entry, dict) else set()
        pins = entry.get("pins") if fields else None
        if (not USED_FIELDS <= fields or fields - USED_FIELDS - USED_OPTIONAL
                or not isinstance(entry["cell"], str) or not isinstance(pins, dict) or not pins
                or not all(isinstance(pin, str) and isinstance(net, str) for pin, net in pins.items())):
            raise UsedError(f"{path} entry {position + 1} not read: {json.dumps(entry)[:80]}")
        cell = entry["cell"]
        if cell in used:
            raise UsedError(f"{path} lists {cell} twice")
        if cell not in design["components"]:
            raise UsedError(f"{path} lists {cell}, which the DEF does not hold")
        used[cell] = entry
    return used


def listed_pins(used, name):
    return used[name]["pins"] if name in used else {}


def check_spare_use(report, design, clusters, used, lef_pins):
    pin_net, _ = connection_maps(design, lef_pins)
    spares = spare_names(clusters)
    problems = []
    count = 0
    for name in sorted(used):
        entry = used[name]
        master = design["components"][name]["master"]
        if name not in spares:
            problems.append(f"{name} is no spare cell")
            continue
        if master != entry["master"]:
            problems.append(f"{name} is {master}, listed as {entry['master']}")
        for pin, net in sorted(entry["pins"].items()):
            count += 1
            if pin not in lef_pins[master][1]:
                problems.append(f"{name} has no pin {pin}")
            elif pin_net.get((name, pin)) != net:
                problems.append(f"{name} {pin} on {pin_net.get((name, pin)) or 'no net'}, listed on {net}")
    clusters_used = sorted({int(SPARE_NAME.match(name).group(1)) for name in used if name in spares})
    report.check("spare use", not problems,
                 summary(problems) or
                 f"{len(used)} used spares (clusters "
                 + ", ".join(str(index) for index in clusters_used)
                 + f"), {count} pins on their listed nets", problems)


def cluster_centre(design, sizes, roles):
    boxes = [box_of(design["components"][name], sizes) for name in roles.values()
             if design["components"][name]["x"] is not None]
    x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
    y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
    return x, y


def level_core(design, settings, level):
    if level == "dfr_link":
        return core_box(settings)
    die = design["die"]
    return (die[0] + float(settings["core_margin_west"]), die[1] + float(settings["core_margin_y"]),
            die[2] - float(settings["core_margin_east"]), die[3] - float(settings["core_margin_y"]))


def obstacles(design, settings, sizes, level):
    """SRAM strips of the partition or partitions of the top, with their halo."""
    if level == "dfr_link":
        halo = float(settings["sram_halo"])
        names = [name for name, comp in design["components"].items() if comp["master"] == SRAM]
    else:
        halo = float(settings["partition_halo"])
        names = [name for name in LEVELS[level]["partitions"] if name in design["components"]]
    found = []
    for name in names:
        x0, y0, x1, y1 = box_of(design["components"][name], sizes)
        found.append((name, (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    return found


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def is_logic(comp, sizes):
    return (comp["x"] is not None and sizes[comp["master"]][2] != "BLOCK"
            and not NOT_COUNTED.match(comp["master"]))


def percentile(values, share):
    ordered = sorted(values)
    position = (len(ordered) - 1) * share / 100.0
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def check_spare_clusters(report, design, clusters, sizes):
    problems = []
    rows = set()
    for index in sorted(clusters):
        roles = clusters[index]
        missing = sorted(set(SPARE_MASTERS) - set(roles))
        extra = sorted(set(roles) - set(SPARE_MASTERS))
        if missing:
            problems.append(f"spare_{index} lacks " +
                            ", ".join(f"{role} ({SPARE_MASTERS[role]})" for role in missing))
        if extra:
            problems.append(f"spare_{index} has unknown roles {extra}")
        for role, name in sorted(roles.items()):
            comp = design["components"][name]
            if role in SPARE_MASTERS and comp["master"] != SPARE_MASTERS[role]:
                problems.append(f"{name} is {comp['master']}, want {SPARE_MASTERS[role]}")
            if comp["status"] not in ("PLACED", "FIXED", "FIRM"):
                problems.append(f"{name} is {comp['status']}")
        placed_rows = sorted({design["components"][name]["y"] for name in roles.values()
                              if design["components"][name]["y"] is not None})
        rows.add(len(placed_rows))
        if len(placed_rows) > 2:
            problems.append(f"spare_{index} spreads over {len(placed_rows)} rows "
                            f"({placed_rows[0]:.2f} to {placed_rows[-1]:.2f})")
    gaps = sorted(set(range(len(clusters))) - set(clusters))
    if gaps:
        problems.append(f"cluster numbers skip {gaps[:5]}")
    if not clusters:
        problems.append("no spare clusters")
    cells = sum(len(roles) for roles in clusters.values())
    report.check("spare clusters", not problems,
                 f"{len(clusters)} clusters, {cells} cells: " + summary(problems) if problems else
                 f"{len(clusters)} clusters of 20 cells ({cells} cells), "
                 f"each in {' or '.join(str(r) for r in sorted(rows))} rows", problems)


def check_spare_reach(report, design, clusters, settings, sizes, level):
    """Shortest rectilinear path inside the core from every logic cell to a
    cluster centre, on a grid with the obstacles blocked."""
    if not clusters:
        report.check("spare reach", False, "no spare clusters to reach")
        return
    x0, y0, x1, y1 = level_core(design, settings, level)
    step = REACH_GRID_UM
    columns = int(math.ceil((x1 - x0) / step))
    rows = int(math.ceil((y1 - y0) / step))
    blocked = bytearray(columns * rows)
    for _, (bx0, by0, bx1, by1) in obstacles(design, settings, sizes, level):
        first_column = max(0, int(math.ceil((bx0 - x0) / step - 0.5)))
        last_column = min(columns - 1, int(math.floor((bx1 - x0) / step - 0.5)))
        first_row = max(0, int(math.ceil((by0 - y0) / step - 0.5)))
        last_row = min(rows - 1, int(math.floor((by1 - y0) / step - 0.5)))
        for row in range(first_row, last_row + 1):
            blocked[row * columns + first_column:row * columns + last_column + 1] = \
                b"\x01" * (last_column - first_column + 1)

    def centre_of(node):
        return x0 + (node % columns + 0.5) * step, y0 + (node // columns + 0.5) * step

    def open_node(x, y):
        """Grid node of a point, or the nearest open one when the point's
        node centre lies inside an obstacle, with the offset to it."""
        column = min(columns - 1, max(0, int((x - x0) / step)))
        row = min(rows - 1, max(0, int((y - y0) / step)))
        best = None
        for reach in range(0, 4):
            for r in range(max(0, row - reach), min(rows, row + reach + 1)):
                for c in range(max(0, column - reach), min(columns, column + reach + 1)):
                    node = r * columns + c
                    if blocked[node]:
                        continue
                    cx, cy = centre_of(node)
                    offset = abs(cx - x) + abs(cy - y)
                    if best is None or offset < best[1]:
                        best = (node, offset)
            if best:
                return best
        return None, math.inf

    centres = {index: cluster_centre(design, sizes, roles) for index, roles in clusters.items()}
    distance = [math.inf] * (columns * rows)
    source = [-1] * (columns * rows)
    queue = []
    for index, (cx, cy) in centres.items():
        node, offset = open_node(cx, cy)
        if node is not None and offset < distance[node]:
            distance[node] = offset
            source[node] = index
            heapq.heappush(queue, (offset, node))
    while queue:
        here, node = heapq.heappop(queue)
        if here > distance[node]:
            continue
        row, column = divmod(node, columns)
        for neighbour, ok in ((node - 1, column > 0), (node + 1, column < columns - 1),
                              (node - columns, row > 0), (node + columns, row < rows - 1)):
            if ok and not blocked[neighbour] and here + step < distance[neighbour]:
                distance[neighbour] = here + step
                source[neighbour] = source[node]
                heapq.heappush(queue, (here + step, neighbour))

    spares = spare_names(clusters)
    far = []
    worst = None
    count = 0
    for name, comp in design["components"].items():
        if name in spares or not is_logic(comp, sizes):
            continue
        count += 1
        bx0, by0, bx1, by1 = box_of(comp, sizes)
        x, y = (bx0 + bx1) / 2, (by0 + by1) / 2
        node, offset = open_node(x, y)
        routed = distance[node] + offset if node is not None else math.inf
        if worst is None or routed > worst[1]:
            worst = (name, routed, x, y, source[node] if node is not None else -1)
        if routed > SPARE_REACH_UM:
            far.append((name, x, y, routed))
    name, routed, x, y, index = worst
    straight_index = min(centres, key=lambda k: abs(centres[k][0] - x) + abs(centres[k][1] - y))
    straight = abs(centres[straight_index][0] - x) + abs(centres[straight_index][1] - y)
    where = (f"{name} at ({x:.1f}, {y:.1f}) {routed:.0f} um routed to spare_{index}, "
             f"{straight:.0f} um straight to spare_{straight_index}")
    if far:
        detail = f"{len(far)} of {count} logic cells beyond {SPARE_REACH_UM:.0f} um, worst {where}"
        # The far cell closest to a cluster in a straight line shows what the
        # obstacles add to the route.
        def straight_of(cell):
            return min((abs(cx - cell[1]) + abs(cy - cell[2]), index) for index, (cx, cy) in centres.items())
        near = min(far, key=straight_of)
        straight, index = straight_of(near)
        detail += (f"; {near[0]} at ({near[1]:.1f}, {near[2]:.1f}) is {straight:.0f} um from spare_{index} "
                   f"in a straight line but {near[3]:.0f} um routed")
    else:
        detail = f"{count} logic cells within {SPARE_REACH_UM:.0f} um, worst {where}"
    problems = [f"{cell} at ({x:.1f}, {y:.1f}) {routed:.0f} um routed" for cell, x, y, routed in far]
    report.check("spare reach", not far, detail + f" (routes on a {step:.0f} um grid, an upper bound)",
                 problems)


def check_spare_ties(report, design, clusters, lef_pins, used):
    pin_net, _ = connection_maps(design, lef_pins)
    components = design["components"]
    problems = []
    loads_of = {}
    tied = set()
    released = 0
    for index in sorted(clusters):
        roles = clusters[index]
        lows = {roles[role] for role in SPARE_TIES if role.startswith("tielo") and role in roles}
        high = roles.get("tiehi_0")
        pins = [(roles[role], pin) for role in SPARE_GATES if role in roles
                for pin in sorted(lef_pins[components[roles[role]]["master"]][1]
                                  - lef_pins[components[roles[role]]["master"]][0])]
        pins += [(roles[role], "D") for role in SPARE_FLOPS if role in roles]
        wanted = [(pin, lows, "L_LO") for pin in pins]
        wanted += [((roles[role], "RESET_B"), {high}, "L_HI") for role in SPARE_FLOPS if role in roles]
        tied.add((len(pins), len(wanted) - len(pins)))
        for (inst, pin), ties, output in wanted:
            if pin in listed_pins(used, inst):
                released += 1
                continue
            net = pin_net.get((inst, pin))
            drivers = [a for a, b in design["nets"].get(net, []) if b == output and a in ties]
            if net is None:
                problems.append(f"{inst} {pin} open")
            elif not drivers:
                driver = [f"{a} {b}" for a, b in design["nets"][net]
                          if a != "PIN" and b in lef_pins[components[a]["master"]][0]]
                problems.append(f"{inst} {pin} on {net} from {driver[0] if driver else 'no driver'}, "
                                f"not a {'tielo' if output == 'L_LO' else 'tiehi'} of spare_{index}")
        for tie in sorted(lows | ({high} if high else set())):
            output = "L_LO" if tie in lows else "L_HI"
            net = pin_net.get((tie, output))
            loads = [(a, b) for a, b in design["nets"].get(net, []) if (a, b) != (tie, output)
                     and not (a != "PIN" and components[a]["master"].startswith("sg13g2_antenna"))]
            loads_of[tie] = len(loads)
            if len(loads) > TIE_FANOUT:
                problems.append(f"{tie} drives {len(loads)} pins")
            strangers = [f"{a} {b}" for a, b in loads if a not in roles.values()]
            if strangers:
                problems.append(f"{tie} also drives {strangers[0]}")
            expected = f"spare_{index}_low_{tie.rsplit('_', 1)[1]}" if tie in lows else f"spare_{index}_high"
            if net is not None and net != expected:
                problems.append(f"{tie} drives net {net}, want {expected}")
    busiest = max(loads_of.values()) if loads_of else 0
    report.check("spare ties", bool(clusters) and not problems,
                 summary(problems) or
                 ", ".join(f"{low} inputs low and {high} resets high" for low, high in sorted(tied))
                 + f" a cluster, at most {busiest} pins a tie "
                 f"(limit {TIE_FANOUT})"
                 + (f", {released} inputs of used spares off their ties" if used else ""), problems)


def check_spare_outputs(report, design, clusters, lef_pins, used):
    pin_net, _ = connection_maps(design, lef_pins)
    components = design["components"]
    problems = []
    count = 0
    driving = 0
    for index in sorted(clusters):
        roles = clusters[index]
        for role, name in sorted(roles.items()):
            outputs = lef_pins[components[name]["master"]][0]
            if role in SPARE_GATES:
                unused = outputs
            elif role.startswith("tielo"):
                unused = outputs - {"L_LO"}
            elif role.startswith("tiehi"):
                unused = outputs - {"L_HI"}
            else:
                continue
            for pin in sorted(unused):
                if pin in listed_pins(used, name):
                    driving += 1
                    continue
                count += 1
                if (name, pin) in pin_net:
                    problems.append(f"{name} {pin} on net {pin_net[(name, pin)]}")
    report.check("spare outputs", bool(clusters) and not problems,
                 summary(problems) or f"{count} gate and unused tie outputs open"
                 + (f", {driving} outputs of used spares on their listed nets" if used else ""), problems)


def check_spare_keepouts(report, design, clusters, settings, sizes, level):
    die = design["die"]
    keepouts = [(f"the halo of {name}", box) for name, box in obstacles(design, settings, sizes, level)]
    margin = PIN_EDGE_MARGIN_UM
    edges = {"south": (die[0], die[1], die[2], die[1] + margin),
             "north": (die[0], die[3] - margin, die[2], die[3]),
             "west": (die[0], die[1], die[0] + margin, die[3]),
             "east": (die[2] - margin, die[1], die[2], die[3])}
    for edge in LEVELS[level]["pin_edges"]:
        keepouts.append((f"the {edge} pin margin", edges[edge]))
    notes = []
    if level == "dfr_link":
        loop = [comp for name, comp in design["components"].items()
                if name.startswith(LOOP_CELLS) and is_logic(comp, sizes)]
        if not loop:
            keepouts.append(("the decoder loop box (no cells found)", None))
        else:
            low, high = LOOP_PERCENTILES
            xs = [comp["x"] + sizes[comp["master"]][0] / 2 for comp in loop]
            ys = [comp["y"] + sizes[comp["master"]][1] / 2 for comp in loop]
            box = (percentile(xs, low), percentile(ys, low), percentile(xs, high), percentile(ys, high))
            keepouts.append(("the decoder loop box", box))
            notes.append(f"loop box ({box[0]:.0f}, {box[1]:.0f}) to ({box[2]:.0f}, {box[3]:.0f})")
    else:
        link_lef = read_lef_sizes([os.environ["LINK_LEF"]])["dfr_link"]
        x0, y0, _, _ = level_core(design, settings, level)
        west = design["components"][LEVELS[level]["partitions"][0]]
        band_bottom = y0 + float(settings["lane_strip"]) + link_lef[1]
        channel = (x0, y0, west["x"] - float(settings["partition_halo"]), band_bottom)
        keepouts.append(("the west clock channel", channel))
        notes.append(f"clock channel x {channel[0]:.1f} to {channel[2]:.1f} below y {channel[3]:.1f}")
    problems = []
    for index in sorted(clusters):
        for name in sorted(clusters[index].values()):
            comp = design["components"][name]
            if comp["x"] is None:
                continue
            box = box_of(comp, sizes)
            for label, keepout in keepouts:
                if keepout is None:
                    problems.append(f"{label}")
                elif overlaps(box, keepout):
                    problems.append(f"{name} at ({comp['x']:.2f}, {comp['y']:.2f}) in {label}")
    problems = list(dict.fromkeys(problems))
    report.check("spare keepouts", bool(clusters) and not problems,
                 summary(problems) + (f"; {'; '.join(notes)}" if problems else "") or
                 f"no spare cell in {len(keepouts)} keep-outs; " + "; ".join(notes), problems)


def check_spare_utilization(report, design, clusters, settings, sizes):
    x0, y0, x1, y1 = core_box(settings)
    core_area = (x1 - x0) * (y1 - y0)
    spares = spare_names(clusters)
    cell_area = spare_area = macro_area = 0.0
    for name, comp in design["components"].items():
        width, height, kind = sizes[comp["master"]]
        if kind == "BLOCK":
            macro_area += width * height
        elif not NOT_COUNTED.match(comp["master"]):
            cell_area += width * height
            if name in spares:
                spare_area += width * height
    share = 100.0 * (cell_area + macro_area) / core_area
    report.check("spare utilization", share <= SPARE_UTILIZATION_PCT,
                 f"{share:.2f}% with spares, limit {SPARE_UTILIZATION_PCT}% "
                 f"(cells {cell_area:.0f} um2 of which spares {spare_area:.0f} um2, "
                 f"SRAMs {macro_area:.0f} um2, core {core_area:.0f} um2)")


def drive_path(design, lef_pins, pin_net, drivers, inst, pin):
    """Drivers behind a pin through buffers and inverters, the net reached,
    the inversions on the way and the first other driver, if any."""
    net = pin_net.get((inst, pin))
    path = []
    inversions = 0
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        driver = drivers[net]
        master = design["components"][driver]["master"]
        if not is_pass_through(master, lef_pins):
            return path, net, inversions, driver
        path.append(driver)
        inversions += "Y" in lef_pins[master][1]
        net = pin_net.get((driver, "A"))
    return path, net, inversions, None


def check_spare_clock(report, design, clusters, settings, lef_pins, level, tree):
    pin_net, drivers = connection_maps(design, lef_pins)
    components = design["components"]
    clock = settings.get("clock_pin", "clk")
    gates = settings.get("clock_gate_cells", ["sg13g2_slgcp_1", "sg13g2_lgcp_1"])
    problems = []
    if tree and level == "dfr_top":
        registers = port_registers(design, settings["scan_segment_ports"], lef_pins, pin_net, drivers)
        branches = set()
        for register in registers:
            net = pin_net.get((register, "CLK"))
            while net in drivers:
                driver = drivers[net]
                if SAMPLE_BRANCH.match(driver):
                    branches.add(driver)
                    break
                net = pin_net.get((driver, "CLK" if components[driver]["master"] in gates else "A"))
        if not branches:
            problems.append("no sample branch behind the sample registers")
        if not any(BAND_LEAF.match(name) for name in components):
            problems.append("no band tree leaf repeaters")
    leaves = {}
    for index in sorted(clusters):
        for role in SPARE_FLOPS:
            name = clusters[index].get(role)
            if name is None:
                continue
            path, net, inversions, other = drive_path(design, lef_pins, pin_net, drivers, name, "CLK")
            port = net is not None and ("PIN", clock) in design["nets"].get(net, [])
            if other is not None:
                kind = "a clock gate" if components[other]["master"] in gates else components[other]["master"]
                problems.append(f"{name} CLK behind {kind} {other}")
            elif not port:
                problems.append(f"{name} CLK on {net}, not on the {clock} port's tree")
            elif inversions % 2:
                problems.append(f"{name} CLK inverted from {clock}")
            elif not tree and path:
                problems.append(f"{name} CLK behind {path[0]} before the clock tree")
            elif tree and not path and level == "dfr_link":
                problems.append(f"{name} CLK straight on the {clock} port after the clock tree")
            if level == "dfr_top" and tree:
                sample = [d for d in path if SAMPLE_BRANCH.match(d)]
                band = [d for d in path if BAND_LEAF.match(d)]
                if sample:
                    problems.append(f"{name} CLK on the sample branch ({sample[0]})")
                elif not band:
                    problems.append(f"{name} CLK on no band tree leaf ({' < '.join(path[:3]) or net})")
                else:
                    leaves[band[0]] = leaves.get(band[0], 0) + 1
    flops = sum(1 for roles in clusters.values() for role in SPARE_FLOPS if role in roles)
    if not tree:
        found = f"{flops} spare flip-flops on the {clock} port's net"
    elif level == "dfr_top":
        found = (f"{flops} spare flip-flops on band leaves "
                   + ", ".join(f"{leaf} {count}" for leaf, count in sorted(leaves.items()))
                   + ", none on the sample branch or behind a gate")
    else:
        found = f"{flops} spare flip-flops on the {clock} tree, none behind a gate"
    report.check("spare clock", flops > 0 and not problems, summary(problems) or found, problems)


def check_spare_chains(report, design, clusters, settings, traced, lef_pins, level, used):
    pin_net, drivers = connection_maps(design, lef_pins)
    components = design["components"]
    lockup = settings.get("lockup_cell")
    scan_enable = settings["scan_enable"]
    chain_of = {}
    for scan_in, scan_out, order, _ in traced:
        for position, inst in enumerate(order):
            chain_of[inst] = (scan_in, position, order)
    segments = {}
    if "scan_segment_ports" in settings:
        registers = port_registers(design, settings["scan_segment_ports"], lef_pins, pin_net, drivers)
        for scan_in, _, order, _ in traced:
            for position, inst in enumerate(order):
                if inst not in registers:
                    continue
                pieces = segments.setdefault(scan_in, [])
                if pieces and pieces[-1][1] == position - 1:
                    pieces[-1][1] = position
                else:
                    pieces.append([position, position])
            for piece in segments.get(scan_in, []):
                after = piece[1] + 1
                if after < len(order) and components[order[after]]["master"] == lockup:
                    piece[1] = after

    loads = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads.setdefault(net, []).append((inst, pin))

    def extra_loads(name):
        """Loads of Q other than the next scan input, through buffers."""
        found = []
        scan = 0
        todo = [pin_net.get((name, "Q"))]
        seen = set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                if inst == "PIN":
                    scan += 1
                    continue
                master = components[inst]["master"]
                if pin in lef_pins[master][0] or master.startswith("sg13g2_antenna"):
                    continue
                if pin == "SCD" or (pin == "D" and master == lockup):
                    scan += 1
                elif pin == "A" and is_pass_through(master, lef_pins) and \
                        any(p.match(master) for p in PASS_THROUGH.values()):
                    todo.extend(pin_net.get((inst, out)) for out in lef_pins[master][0])
                else:
                    found.append(f"{inst} {pin}")
        return found, scan

    problems = []
    per_chain = {}
    fed = []
    for index in sorted(clusters):
        for role in SPARE_FLOPS:
            name = clusters[index].get(role)
            if name is None:
                continue
            if name not in chain_of:
                problems.append(f"{name} on no chain")
            else:
                scan_in, position, order = chain_of[name]
                per_chain[scan_in] = per_chain.get(scan_in, 0) + 1
                for first, last in segments.get(scan_in, []):
                    if first - 1 <= position <= last + 1:
                        problems.append(f"{name} at {position} on {scan_in}, "
                                        f"inside or beside a sample segment ({first} to {last})")
            others, scan = extra_loads(name)
            if others and "Q" in listed_pins(used, name):
                fed.append(f"{name} {len(others)}")
            elif others:
                problems.append(f"{name} Q also drives {others[0]}")
            if scan != 1 and name in chain_of:
                problems.append(f"{name} Q reaches {scan} scan inputs")
            path, net, inversions, other = drive_path(design, lef_pins, pin_net, drivers, name, "SCE")
            if other is not None or net is None or ("PIN", scan_enable) not in design["nets"].get(net, []) \
                    or inversions % 2:
                problems.append(f"{name} SCE on {pin_net.get((name, 'SCE'))}, not from {scan_enable}")
    lengths = []
    for scan_in, _, order, _ in traced:
        flops = [inst for inst in order if components[inst]["master"] != lockup]
        lengths.append(len(flops))
        if len(flops) > MAX_CHAIN_LENGTH:
            problems.append(f"{scan_in} holds {len(flops)} flip-flops, limit {MAX_CHAIN_LENGTH}")
    flops = sum(1 for roles in clusters.values() for role in SPARE_FLOPS if role in roles)
    report.check("spare chains", flops > 0 and not problems,
                 summary(problems) or
                 f"{flops} spare flip-flops on chains ("
                 + ", ".join(f"{scan_in} {count}" for scan_in, count in sorted(per_chain.items()))
                 + f"), chains of {lengths} flip-flops, limit {MAX_CHAIN_LENGTH}"
                 + (", none beside a sample segment" if segments else "")
                 + (f", further loads on the Q of used flip-flops: {', '.join(fed)}" if fed else ""), problems)


# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

def check_top_partitions(report, design, settings, sizes, level):
    target = LEVELS[level]
    boxes = []
    problems = []
    for name in target["partitions"]:
        comp = design["components"].get(name)
        if comp is None:
            problems.append(f"no {name}")
            continue
        if comp["orient"] != "R0" or comp["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{name} {comp['status']} in {comp['orient']}")
        boxes.append((name, box_of(comp, sizes)))
    for (west, a), (east, b) in zip(boxes, boxes[1:]):
        channel = b[0] - a[2]
        if not 0 <= channel <= target["max_channel_um"]:
            problems.append(f"channel {west} to {east} is {channel:.2f} um")
        if abs(a[1] - b[1]) > 0.005:
            problems.append(f"{east} not in the row of {west}")
    if boxes:
        die = design["die"]
        south = boxes[0][1][1] - die[1]
        band = die[3] - max(box[3] for _, box in boxes)
        if south > band:
            problems.append("partitions are not along the south edge")
    report.check("partitions", not problems,
                 "; ".join(problems) or "four in a row along the south, link 0 west")
    return dict(boxes)


def check_top_pins(report, design, settings, partitions, link_pins):
    pins = signal_pins(design)
    die = design["die"]
    problems = []
    for name, pin in pins.items():
        if pin["x"] is None:
            problems.append(f"{name} unplaced")
            continue
        edge = edge_of(pin, die)
        if name.startswith("lane"):
            want = "south"
        elif name.startswith("sample_"):
            want = "north"
        else:
            want = "west"
        if edge != want:
            problems.append(f"{name} on the {edge} edge, want {want}")
    for clock in ("clk", "axi_clk"):
        pin = pins.get(clock)
        if pin and pin["y"] is not None and pin["y"] > die[1] + 0.25 * (die[3] - die[1]):
            problems.append(f"{clock} not at the south end of the west edge")
    for lane in range(8):
        link = f"u_link{lane // 2}"
        if link not in partitions:
            continue
        x0, _, x1, _ = partitions[link]
        for bit in range(32):
            pin = pins.get(f"lane{lane}_data[{bit}]")
            target = link_pins.get(f"lane{lane % 2}_data[{bit}]")
            if not pin or pin["x"] is None or target is None:
                problems.append(f"lane{lane}_data[{bit}] or its partition pin is missing")
            elif abs(pin["x"] - (x0 + target)) > LANE_ALIGNMENT_UM:
                problems.append(f"lane{lane}_data[{bit}] at x {pin['x']:.2f}, "
                                f"partition pin at {x0 + target:.2f}")
    sample = [pins.get(f"sample_data[{bit}]") for bit in range(768)]
    xs = [pin["x"] for pin in sample if pin and pin["x"] is not None]
    if len(xs) != 768 or xs != sorted(xs):
        problems.append("sample_data not in bit order west to east")
    report.check("pin sides", not problems,
                 "; ".join(problems[:5]) or f"{len(pins)} pins on their edges")


def check_top_taps(report, design, level):
    wanted = LEVELS[level]["supply_taps"]
    problems = []
    for net in ("VDD", "VSS"):
        counts = {"west": 0, "east": 0, "north": 0, "south": 0}
        for shape in supply_pins(design, net):
            if shape["x"] is not None:
                counts[edge_of(shape, design["die"])] += 1
        for edge, count in wanted.items():
            if counts[edge] != count:
                problems.append(f"{net} has {counts[edge]} taps on the {edge} edge, want {count}")
        if counts["south"]:
            problems.append(f"{net} has taps on the south edge")
    report.check("supply taps", not problems, "; ".join(problems) or "2 west, 2 east, 1 north a net")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--stage", choices=["placed", "spares", "cts", "final"], default="placed",
                        help="layout stage of the DEF; spare cells are checked from spares on")
    parser.add_argument("--used", metavar="FILE",
                        help="spares used by a metal-only change, with their pins' nets (JSON)")
    parser.add_argument("--expect-failure", metavar="CHECK",
                        help="pass only if this check fails (a known bad case)")
    parser.add_argument("--expect-detail", metavar="PATTERN",
                        help="and only if one of its problems matches this pattern")
    args = parser.parse_args()
    if args.used and args.stage == "placed":
        parser.error("--used needs a stage from spares on")

    lefs = [os.environ.get(name) for name in ("CELL_LEF", "SRAM_LEF")]
    if args.level == "dfr_top":
        lefs.append(os.environ.get("LINK_LEF"))
    missing = [path for path in lefs if not path or not os.path.isfile(path)]
    if missing or not os.path.isfile(args.def_file):
        print(f"FAIL  inputs         missing LEF or DEF: {missing or args.def_file}")
        return 1

    settings = read_settings(args.settings or f"flow/{args.level}/settings.tcl")
    sizes = read_lef_sizes(lefs)
    try:
        design = read_def(args.def_file)
    except DefError as error:
        print(f"FAIL  inputs         {args.def_file}: {error}")
        return 1
    used = {}
    if args.used:
        try:
            used = read_used(args.used, design)
        except UsedError as error:
            print(f"FAIL  inputs         {error}")
            return 1
    unknown = {c["master"] for c in design["components"].values()} - set(sizes)
    if unknown:
        print(f"FAIL  inputs         masters without a LEF view: {sorted(unknown)[:5]}")
        return 1

    report = Report()
    if args.level == "dfr_link":
        # The growth allowance projects placement to the final layout, so
        # from the clock tree on only the figure with spares is judged.
        if args.stage in ("placed", "spares"):
            check_utilization(report, design, settings, sizes)
        check_srams(report, design, settings, sizes)
        check_halos(report, design, settings, sizes)
        check_link_pins(report, design, settings, sizes)
    else:
        partitions = check_top_partitions(report, design, settings, sizes, args.level)
        link_pins = read_lef_pin_centers(os.environ["LINK_LEF"], "dfr_link")
        check_top_pins(report, design, settings, partitions, link_pins)
        check_top_taps(report, design, args.level)
    traced = check_chains(report, design, settings, args.level)
    lef_pins = read_lef_outputs(lefs)
    if "scan_segment_ports" in settings:
        check_segments(report, design, settings, traced, lef_pins)
    check_layers(report, design, settings, args.level)

    if args.stage != "placed":
        clusters = spare_clusters(design)
        check_spare_clusters(report, design, clusters, sizes)
        if args.used:
            check_spare_use(report, design, clusters, used, lef_pins)
        # Reach is judged before the clock tree, whose trunk and port buffers
        # stand in channels that no cluster may take.
        if args.stage == "spares":
            check_spare_reach(report, design, clusters, settings, sizes, args.level)
        else:
            print(f"SKIP  {'spare reach':<14} judged on the spares layout, before the clock tree")
        check_spare_ties(report, design, clusters, lef_pins, used)
        check_spare_outputs(report, design, clusters, lef_pins, used)
        check_spare_keepouts(report, design, clusters, settings, sizes, args.level)
        if args.level == "dfr_link":
            check_spare_utilization(report, design, clusters, settings, sizes)
        check_spare_clock(report, design, clusters, settings, lef_pins, args.level,
                          tree=args.stage != "spares")
        check_spare_chains(report, design, clusters, settings, traced, lef_pins, args.level, used)

    failed = report.failed()
    passed = len(report.results) - len(failed)
    if args.expect_failure:
        seen = args.expect_failure in failed
        if seen and args.expect_detail:
            seen = report.mentions(args.expect_failure, args.expect_detail)
        wanted = args.expect_failure + (f" on '{args.expect_detail}'" if args.expect_detail else "")
        case = args.def_file + (f" with {args.used}" if args.used else "")
        print(f"bad case {case}: {wanted} "
              f"{'failed as it must' if seen else 'did not fail'}")
        return 0 if seen else 1
    print(f"floorplan check: {passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
