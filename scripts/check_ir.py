#!/usr/bin/env python3
# ==============================================================================
# check_ir.py
# IR drop and supply current density at 1.25 times peak
# ==============================================================================

import argparse
import bisect
import csv
import datetime
import json
import math
import os
import re
import struct
import textwrap
import tomllib
import zlib

from check_common import CheckError, ROOT, finish, kit_path, main_guard, require_files

# The workload reaches 97.4% of the defined peak power, and static drop and
# current scale with power.
PEAK_FACTOR = 1.25 / 0.974

# Drop shares at 1.25 times peak, V
DROP_SHARE = {"dfr_link": 9.2e-3, "dfr_top": 14.6e-3}

# Share of the technology LEF's DC current limit allowed at 1.25 times peak
DENSITY_SHARE = 0.70

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "X location", "Y location", "Voltage"]

# Half size of the window around a supply tap, um. The solver gives current
# magnitudes only, and its nearest nodes to a tap on a 26 um strap lie up to
# 20 um away, so the window reaches past them and past the ring sides. It
# holds no cell at the side taps and one row's edge at the north taps.
TAP_WINDOW = 30.0

# The tap currents must add up to the net's current at the workload's power
# within this share, or the window has missed or counted a path twice.
TAP_SUM_TOLERANCE = 0.05

# Densest segment: spans listed on either side of its own, and the share of
# its current from which a solver edge counts as carrying
SPANS_AROUND = 2
CARRYING_SHARE = 0.05

# Supply taps in the order of the configuration's sources
TAP_NAMES = ["west 0", "west 1", "east 0", "east 1", "north"]

# The hand-written cause of the densest segment, which the grid note takes
# only while its layout and segment are those of the run
CAUSE_FILE = os.path.join(ROOT, "doc", "grid_note_cause.rst")


# ------------------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------------------

def read_tech(path):
    """Layers in stack order, each with its type, least width and DC current
    limit (mA per um for routing layers, mA per cut for cut layers)."""
    require_files(path)
    layers = []
    current = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            current = {"name": words[1], "type": None, "limit": None, "width": None}
        elif current and words[:1] == ["TYPE"]:
            current["type"] = words[1].rstrip(";")
        elif current and words[:1] == ["WIDTH"] and current["width"] is None:
            current["width"] = float(words[1].rstrip(";"))
        elif current and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            if len(words) < 4 or words[3] != ";":
                raise CheckError(f"{path}: DC current limit of {current['name']} is not one value")
            current["limit"] = float(words[2])
        elif current and words[:2] == ["END", current["name"]]:
            if current["type"] in ("ROUTING", "CUT"):
                layers.append(current)
            current = None
    return layers


def cut_layers_between(layers, lower, upper):
    names = [layer["name"] for layer in layers]
    if lower not in names or upper not in names:
        raise CheckError(f"unknown layers {lower}, {upper}")
    first, last = sorted((names.index(lower), names.index(upper)))
    return [layer for layer in layers[first + 1:last] if layer["type"] == "CUT"]


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def read_def_grid(path, nets):
    """Supply wires and vias of the nets from a DEF: wires as (layer, x0, y0,
    x1, y1, width) and vias as (x, y, name), in um, and the cut layer and cut
    count of each via."""
    require_files(path)
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    area = tuple(int(value) / scale for value in die.groups())

    # Each via: cut layer, cuts, and half its footprint in x and y
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        if not name or not layers:
            continue
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        size = re.search(r"\+ CUTSIZE (\d+) (\d+)", entry)
        spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", entry)
        enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry)
        if size and spacing and enclosure:
            cut_x, cut_y = int(size.group(1)), int(size.group(2))
            space_x, space_y = int(spacing.group(1)), int(spacing.group(2))
            margin_x = max(int(enclosure.group(1)), int(enclosure.group(3)))
            margin_y = max(int(enclosure.group(2)), int(enclosure.group(4)))
            half_x = (columns * cut_x + (columns - 1) * space_x + 2 * margin_x) / 2 / scale
            half_y = (rows * cut_y + (rows - 1) * space_y + 2 * margin_y) / 2 / scale
        else:
            half_x = half_y = 0.5
        vias[name.group(1)] = (layers.group(2), rows * columns, half_x, half_y)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no SPECIALNETS")
    grid = {net: {"wires": [], "vias": []} for net in nets}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1) not in grid:
            continue
        shapes = grid[head.group(1)]
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            match = re.match(r"\s*(\S+)\s+(\d+)", part)
            if not match:
                continue
            layer, width = match.group(1), int(match.group(2)) / scale
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
            via = re.search(r"\)\s*([A-Za-z]\S*)\s*$", part.strip())
            coordinates = []
            for x, y in points:
                last = coordinates[-1] if coordinates else (None, None)
                coordinates.append((last[0] if x == "*" else int(x) / scale,
                                    last[1] if y == "*" else int(y) / scale))
            if via and coordinates:
                shapes["vias"].append((*coordinates[-1], via.group(1)))
            elif width > 0:
                for start, end in zip(coordinates, coordinates[1:]):
                    shapes["wires"].append((layer, *start, *end, width))
    return area, vias, grid, text, scale


def read_lef_vias(path):
    """Cut layer and cut count of the technology LEF's fixed vias, which are
    taken to reach half a micron from their centre."""
    vias = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name, layer = words[1], None
            vias[name] = [None, 0]
        elif name and words[:1] == ["LAYER"]:
            layer = words[1].rstrip(";").strip()
        elif name and words[:1] == ["RECT"] and layer and re.match(r"(Top)?Via", layer):
            vias[name][0] = layer
            vias[name][1] += 1
        elif name and words[:2] == ["END", name]:
            name = None
    return {key: (value[0], value[1], 0.5, 0.5) for key, value in vias.items() if value[0]}


def read_lef_supply_pins(paths):
    """Supply pin rectangles of each macro, by net (POWER to VDD, GROUND to
    VSS), with the macro's size and whether it is a block."""
    macros = {}
    for path in paths:
        require_files(path)
        macro = pin = layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "block": False, "pins": []}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"net": None}
            elif pin is not None and words[0] == "USE":
                pin["net"] = {"POWER": "VDD", "GROUND": "VSS"}.get(words[1])
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT" and pin["net"]:
                values = [float(value) for value in words[-4:]]
                macro["pins"].append((pin["net"], layer, *values))
            elif pin is not None and words[0] == "POLYGON" and pin["net"]:
                raise CheckError(f"{path}: supply pin polygons are not read")
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] != "PORT":
                pin = None
    return macros


def place_rect(rect, origin, orient, size):
    """A macro's rectangle in die coordinates for the orientations in use."""
    x0, y0, x1, y1 = rect
    width, height = size
    if orient == "N":
        xs, ys = (x0, x1), (y0, y1)
    elif orient == "FS":
        xs, ys = (x0, x1), (height - y1, height - y0)
    elif orient == "FN":
        xs, ys = (width - x1, width - x0), (y0, y1)
    elif orient == "S":
        xs, ys = (width - x1, width - x0), (height - y1, height - y0)
    else:
        raise CheckError(f"orientation {orient} is not read")
    return (origin[0] + xs[0], origin[1] + ys[0], origin[0] + xs[1], origin[1] + ys[1])


class PinShapes:
    """Supply pin rectangles of the placed instances of one net, binned."""

    BIN = 10.0

    def __init__(self, text, scale, macros, net):
        self.bins = {}
        self.masters = {}
        self.blocks = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise CheckError("the DEF has no COMPONENTS")
        placement = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                               re.S)
        for entry in section.group(1).split(";"):
            match = placement.search(entry)
            if not match or match.group(2) not in macros:
                continue
            macro = macros[match.group(2)]
            name = match.group(1).replace("\\", "")
            self.masters[name] = match.group(2)
            self.blocks[name] = macro["block"]
            origin = (int(match.group(3)) / scale, int(match.group(4)) / scale)
            for pin_net, layer, *rect in macro["pins"]:
                if pin_net != net:
                    continue
                box = place_rect(rect, origin, match.group(5), macro["size"])
                entry_data = (layer, box, macro["block"], name)
                for column in range(int(box[0] // self.BIN), int(box[2] // self.BIN) + 1):
                    for row in range(int(box[1] // self.BIN), int(box[3] // self.BIN) + 1):
                        self.bins.setdefault((column, row), []).append(entry_data)

    def holding(self, layer, x, y, tolerance=0.005, names=False):
        found = []
        for entry_layer, box, block, name in self.bins.get((int(x // self.BIN), int(y // self.BIN)), ()):
            if entry_layer == layer and box[0] - tolerance <= x <= box[2] + tolerance \
                    and box[1] - tolerance <= y <= box[3] + tolerance:
                found.append(name if names else (box, block))
        return found

    def touching(self, layer, start, end, tolerance=0.005):
        """The instances whose pins on layer touch the axis-parallel line
        from start to end, each with the box round its touching shapes."""
        (x0, y0), (x1, y1) = start, end
        low_x, high_x, low_y, high_y = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
        found = {}
        for column in range(int(low_x // self.BIN), int(high_x // self.BIN) + 1):
            for row in range(int(low_y // self.BIN), int(high_y // self.BIN) + 1):
                for entry_layer, box, _, name in self.bins.get((column, row), ()):
                    if entry_layer == layer and box[0] - tolerance <= high_x and low_x <= box[2] + tolerance \
                            and box[1] - tolerance <= high_y and low_y <= box[3] + tolerance:
                        old = found.get(name, box)
                        found[name] = (min(old[0], box[0]), min(old[1], box[1]),
                                       max(old[2], box[2]), max(old[3], box[3]))
        return found


class Grid:
    """Looks up the width of the wire under a segment and the via near a
    node."""

    def __init__(self, shapes, vias, tolerance=0.005):
        self.tolerance = tolerance
        self.lines = {}
        self.widest = 0.0
        for layer, x0, y0, x1, y1, width in shapes["wires"]:
            if x0 == x1:
                key, center, low, high = (layer, "x"), x0, min(y0, y1), max(y0, y1)
            else:
                key, center, low, high = (layer, "y"), y0, min(x0, x1), max(x0, x1)
            self.lines.setdefault(key, []).append((center, low, high, width))
            self.widest = max(self.widest, width)
        for entries in self.lines.values():
            entries.sort()
        self.vias = {}
        self.reach = 0.0
        for x, y, name in shapes["vias"]:
            if name not in vias:
                raise CheckError(f"via {name} has no definition")
            cut_layer, cuts, half_x, half_y = vias[name]
            self.vias.setdefault(cut_layer, {}).setdefault((round(x), round(y)), []).append(
                (x, y, cuts, half_x, half_y))
            self.reach = max(self.reach, half_x, half_y)

    def width(self, layer, x0, y0, x1, y1):
        """Width of the widest wire whose body holds the whole segment, in
        either direction, since a short segment may cross a wide strap."""
        found = 0.0
        reach = self.widest / 2 + self.tolerance
        for axis, low_center, high_center in (("x", min(x0, x1), max(x0, x1)),
                                              ("y", min(y0, y1), max(y0, y1))):
            entries = self.lines.get((layer, axis), [])
            first = bisect.bisect_left(entries, (high_center - reach,))
            for center, low, high, width in entries[first:]:
                if center > low_center + reach:
                    break
                half = width / 2 + self.tolerance
                points = ((x0, y0), (x1, y1)) if axis == "x" else ((y0, x0), (y1, x1))
                if all(abs(across - center) <= half and low - half <= along <= high + half
                       for across, along in points):
                    found = max(found, width)
        return found

    def via(self, cut_layer, x0, y0, x1, y1):
        """The via (x, y, cuts) on the cut layer that lies between the two
        nodes of a solver edge: the sum of the distances from the nodes to
        its footprint is least and no longer than the edge. None if there
        is no such via."""
        length = math.hypot(x1 - x0, y1 - y0)
        best = None
        cells = self.vias.get(cut_layer, {})
        span = int(self.reach + length) + 1
        center_x, center_y = round((x0 + x1) / 2), round((y0 + y1) / 2)
        for column in range(center_x - span, center_x + span + 1):
            for row in range(center_y - span, center_y + span + 1):
                for via_x, via_y, cuts, half_x, half_y in cells.get((column, row), ()):
                    distance = sum(math.hypot(max(0.0, abs(via_x - x) - half_x),
                                              max(0.0, abs(via_y - y) - half_y))
                                   for x, y in ((x0, y0), (x1, y1)))
                    if distance <= length + self.tolerance and (best is None or distance < best[0]):
                        best = (distance, (via_x, via_y, cuts))
        return best[1] if best else None


# ------------------------------------------------------------------------------
# Solver files
# ------------------------------------------------------------------------------

def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{path}:{line}: not a number: {text!r}")


def read_currents(path):
    require_files(path)
    segments = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = [field.strip() for field in next(rows, [])]
        if header != CURRENT_HEADER:
            raise CheckError(f"{path}: unexpected header {header}")
        for line, row in enumerate(rows, start=2):
            if len(row) != len(CURRENT_HEADER):
                raise CheckError(f"{path}:{line}: {len(row)} fields")
            segments.append((row[0].strip(), number(row[1], path, line), number(row[2], path, line),
                             row[3].strip(), number(row[4], path, line), number(row[5], path, line),
                             number(row[6], path, line)))
    if not segments:
        raise CheckError(f"{path}: no segments")
    return segments


def read_voltages(path):
    require_files(path)
    nodes = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = [field.strip() for field in next(rows, [])]
        missing = [column for column in VOLTAGE_COLUMNS if column not in header]
        if missing:
            raise CheckError(f"{path}: no column {missing} in header {header}")
        index = {column: header.index(column) for column in VOLTAGE_COLUMNS}
        for line, row in enumerate(rows, start=2):
            if len(row) != len(header):
                raise CheckError(f"{path}:{line}: {len(row)} fields, header has {len(header)}")
            nodes.append((row[index["Instance"]].strip(),
                          number(row[index["X location"]], path, line),
                          number(row[index["Y location"]], path, line),
                          number(row[index["Voltage"]], path, line)))
    if not nodes:
        raise CheckError(f"{path}: no voltages")
    return nodes


# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

def colour(value):
    """0 dark blue, 0.5 green, 1 red; above 1 white."""
    if value > 1:
        return (255, 255, 255)
    value = max(0.0, value)
    if value < 0.5:
        share = value / 0.5
        return (0, int(80 + 175 * share), int(160 * (1 - share)))
    share = (value - 0.5) / 0.5
    return (int(255 * share), int(255 * (1 - share)), 0)


def write_png(path, pixels, width, height, source):
    """pixels: dict (column, row) -> value against the limit. The source run
    is named in a text chunk."""
    background = (40, 40, 40)
    raw = bytearray()
    for row in range(height):
        raw.append(0)
        for column in range(width):
            value = pixels.get((column, row))
            raw.extend(background if value is None else colour(value))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Source\x00" + source.encode("latin-1", "replace")))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


class Raster:
    def __init__(self, area, width=1200):
        self.left, self.bottom, right, top = area
        self.scale = width / max(right - self.left, 1e-9)
        self.width = width
        self.height = max(60, int((top - self.bottom) * self.scale) + 1)
        self.pixels = {}

    def mark(self, x, y, value):
        """A point of three by three pixels keeps the largest value."""
        center_column = int((x - self.left) * self.scale)
        center_row = self.height - 1 - int((y - self.bottom) * self.scale)
        for column in range(center_column - 1, center_column + 2):
            for row in range(center_row - 1, center_row + 2):
                if 0 <= column < self.width and 0 <= row < self.height \
                        and value > self.pixels.get((column, row), -1):
                    self.pixels[column, row] = value

    def line(self, x0, y0, x1, y1, value):
        steps = max(1, 2 * int(max(abs(x1 - x0), abs(y1 - y0)) * self.scale))
        for step in range(steps + 1):
            share = step / steps
            self.mark(x0 + (x1 - x0) * share, y0 + (y1 - y0) * share, value)


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

def read_config(path):
    """Reads a sign-off configuration with the files that it includes, later
    files and the configuration's own keys taking precedence, table by table."""
    require_files(path)
    config = tomllib.load(open(path, "rb"))
    merged = {}
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        merge_tables(merged, read_config(os.path.join(ROOT, name)))
    merge_tables(merged, {key: value for key, value in config.items() if key != "include"})
    return merged


def merge_tables(into, table):
    for key, value in table.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge_tables(into[key], value)
        else:
            into[key] = value


def describe_run(folder, config=None):
    """Names the sign-off run by its folder, verdict, layout hash and the
    time its report was written. The layout is the configuration's [files]
    def, since an ECO's run also lists its frozen start among its inputs."""
    report = os.path.join(folder, "report.json")
    require_files(report)
    data = json.load(open(report))
    inputs = data.get("inputs", {})
    if config is not None:
        def_name = config.get("files", {}).get("def")
        if def_name not in inputs:
            raise CheckError(f"{report} does not list the configuration's layout {def_name}")
        layout = f"{os.path.basename(def_name)} {inputs[def_name][:12]}"
    else:
        layout = next((f"{os.path.basename(path)} {digest[:12]}"
                       for path, digest in inputs.items() if path.endswith(".def")),
                      "layout not listed")
    written = datetime.datetime.fromtimestamp(os.path.getmtime(report), datetime.timezone.utc)
    return f"{os.path.relpath(os.path.abspath(folder), ROOT)} ({data.get('name', '?')}, " \
           f"verdict {data.get('verdict', '?')}, {layout}, report written " \
           f"{written:%Y-%m-%d %H:%M} UTC)", data, layout


def read_instance_power(folder):
    """Total power of each instance from the sign-off run's power report, W.
    Negative totals (internal power below zero) count as none, as in the
    solver's own input."""
    path = os.path.join(folder, "power", "instances.tsv")
    require_files(path)
    powers = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, [])
        if "instance" not in header or "total_w" not in header:
            raise CheckError(f"{path}: no instance or total_w column in header {header}")
        name, total = header.index("instance"), header.index("total_w")
        for line, row in enumerate(rows, start=2):
            if len(row) != len(header):
                raise CheckError(f"{path}:{line}: {len(row)} fields, header has {len(header)}")
            powers[row[name]] = max(0.0, number(row[total], path, line))
    if not powers:
        raise CheckError(f"{path}: no instances")
    return powers


def supply_voltage():
    library = os.environ.get("LIB_TYP") or kit_path(
        "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    require_files(library)
    match = re.search(r"nom_voltage\s*:\s*([\d.]+)", open(library).read())
    if not match:
        raise CheckError(f"{library}: no nom_voltage")
    return float(match.group(1))


def tap_currents(segments, sources):
    """Current into the grid at each source: the sum over segments, on any
    layer, with one end inside the tap's window."""
    taps = []
    for layer, x, y in sources:
        def inside(node_x, node_y):
            return abs(node_x - x) <= TAP_WINDOW and abs(node_y - y) <= TAP_WINDOW
        total = 0.0
        for _, x0, y0, _, x1, y1, current in segments:
            if inside(x0, y0) != inside(x1, y1):
                total += abs(current)
        taps.append((layer, x, y, total))
    return taps


# ------------------------------------------------------------------------------
# Densest segment
# ------------------------------------------------------------------------------

def wire_box(wire):
    layer, x0, y0, x1, y1, width = wire
    if x0 == x1:
        return (x0 - width / 2, min(y0, y1), x0 + width / 2, max(y0, y1))
    return (min(x0, x1), y0 - width / 2, max(x0, x1), y0 + width / 2)


def inside(box, x, y, tolerance=0.005):
    return box[0] - tolerance <= x <= box[2] + tolerance and box[1] - tolerance <= y <= box[3] + tolerance


def describe_segment(densest, segments, solved, sources, powers, nominal, layers):
    """The wire that holds the densest segment: its via stacks with their
    currents and voltages, the spans between them with their largest
    current and the cells whose supply pins touch them, and the nearest
    supply tap with the tap's own wire if that wire covers the segment."""
    layer, x0, y0, _, x1, y1, current = densest["segment"]
    width = densest["width"]
    order = [entry["name"] for entry in layers]
    horizontal = abs(x1 - x0) >= abs(y1 - y0)
    across = (y0 + y1) / 2 if horizontal else (x0 + x1) / 2

    def along(x, y):
        return x if horizontal else y

    def on_wire(x, y, margin=0.0):
        return abs((y if horizontal else x) - across) <= width / 2 + margin + 0.005

    def point(position):
        return (position, across) if horizontal else (across, position)

    # Wire edges and via stacks
    edges = []
    stacks = {}
    layers_at = {}
    for entry in segments:
        layer0, ex0, ey0, layer1, ex1, ey1, amperes = entry
        if layer0 != layer1:
            for node in ((layer0, ex0, ey0), (layer1, ex1, ey1)):
                layers_at.setdefault((round(node[1], 3), round(node[2], 3)), set()).add(node[0])
        if layer0 == layer1 == layer and on_wire(ex0, ey0) and on_wire(ex1, ey1):
            low, high = sorted((along(ex0, ey0), along(ex1, ey1)))
            edges.append((low, high, abs(amperes)))
        elif layer0 != layer1 and layer in (layer0, layer1):
            own, other = ((ex0, ey0), (layer1, ex1, ey1)) if layer0 == layer else ((ex1, ey1), (layer0, ex0, ey0))
            if on_wire(*own):
                key = round(along(other[1], other[2]), 3)
                stack = stacks.setdefault(key, {"current": 0.0, "xy": other[1:], "first": other[0]})
                stack["current"] += abs(amperes)
    if not edges:
        raise CheckError(f"the solution has no {layer} edges along the densest segment's wire")
    for stack in stacks.values():
        reached = layers_at.get((round(stack["xy"][0], 3), round(stack["xy"][1], 3)), {stack["first"]})
        stack["top"] = max(reached, key=lambda name: order.index(name) if name in order else -1)

    # Instance voltages on the wire
    volts_on = sorted((along(x, y), volts) for _, x, y, volts in solved["nodes"] if on_wire(x, y, 0.5))

    def voltage(position):
        near = [(abs(place - position), volts) for place, volts in volts_on if abs(place - position) <= 10.0]
        return min(near)[1] if near else None

    # Spans between the via stacks
    start, end = min(edge[0] for edge in edges), max(edge[1] for edge in edges)
    bounds = [start] + sorted(position for position in stacks if start < position < end) + [end]
    middle = (along(x0, y0) + along(x1, y1)) / 2
    own = max(index for index in range(len(bounds) - 1) if bounds[index] <= middle)
    pins = solved["pins"]
    spans = []
    for index in range(max(0, own - SPANS_AROUND), min(len(bounds) - 1, own + SPANS_AROUND + 1)):
        low, high = bounds[index], bounds[index + 1]
        inner = [edge for edge in edges if low <= (edge[0] + edge[1]) / 2 < high]
        cells, blocks = [], []
        for name, box in pins.touching(layer, point(low), point(high)).items():
            centre = along((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if not low <= centre < high:
                continue
            if name not in powers:
                raise CheckError(f"the power report has no instance {name}")
            (blocks if pins.blocks.get(name) else cells).append(name)
        spans.append({"low": low, "high": high, "own": index == own,
                      "largest": max((edge[2] for edge in inner), default=0.0),
                      "carrying": sum(min(high, edge[1]) - max(low, edge[0]) for edge in inner
                                      if edge[2] >= CARRYING_SHARE * abs(current)),
                      "cells": [name for name in cells if powers[name] > 0],
                      "load": sum(powers[name] for name in cells) / nominal,
                      "blocks": sorted(blocks)})
    shown = [position for position in bounds[1:-1] if spans[0]["low"] <= position <= spans[-1]["high"]]

    # Run of edges with the segment's current, and the cells at its ends
    low, high = sorted((along(x0, y0), along(x1, y1)))
    level = abs(current)
    extended = True
    while extended:
        extended = False
        for edge in edges:
            if abs(edge[2] - level) <= 0.01 * level and (abs(edge[1] - low) < 1e-4 or abs(edge[0] - high) < 1e-4):
                if edge[0] < low or edge[1] > high:
                    low, high = min(low, edge[0]), max(high, edge[1])
                    extended = True
    ends = []
    for position in (low, high):
        for name in sorted(set(pins.holding(layer, *point(position), names=True))):
            if powers.get(name, 0) > 0 and name not in ends and not pins.blocks.get(name):
                ends.append(name)

    # Nearest tap and the tap's own wire over the segment
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    distance, tap = min((math.hypot(source[1] - middle_x, source[2] - middle_y), index)
                        for index, source in enumerate(sources))
    tap_layer, tap_x, tap_y = sources[tap]
    cover = None
    for wire in solved["shapes"]["wires"]:
        box = wire_box(wire)
        if wire[0] == tap_layer and inside(box, tap_x, tap_y) and inside(box, middle_x, middle_y):
            if cover is None or (box[2] - box[0]) * (box[3] - box[1]) < (cover[2] - cover[0]) * (cover[3] - cover[1]):
                cover = box

    return {"layer": layer, "horizontal": horizontal, "across": across,
            "key": f"{layer} {densest['net']} ({x0:g}, {y0:g})-({x1:g}, {y1:g})",
            "length": math.hypot(x1 - x0, y1 - y0), "current": abs(current),
            "stacks": [(position, stacks[position], voltage(position)) for position in shown],
            "spans": spans, "run": (low, high), "ends": ends, "masters": pins.masters, "powers": powers,
            "tap": (TAP_NAMES[tap] if len(sources) == len(TAP_NAMES) else f"number {tap + 1}",
                    tap_layer, tap_x, tap_y, distance, cover)}


def read_cause(path, layout, key):
    """The hand-written cause and whether it was written for this layout and
    segment, as named on its '.. written for:' line."""
    require_files(path)
    lines = open(path).read().splitlines()
    marks = [line.split(":", 1)[1].strip() for line in lines if line.startswith(".. written for:")]
    if len(marks) != 1:
        raise CheckError(f"{path}: needs exactly one '.. written for:' line, has {len(marks)}")
    body = [line for line in lines if not line.startswith("..")]
    while body and not body[0].strip():
        body.pop(0)
    while body and not body[-1].strip():
        body.pop()
    if not body:
        raise CheckError(f"{path}: no text")
    return {"applies": marks[0] == f"{layout}, {key}", "written_for": marks[0], "text": body}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(DROP_SHARE))
    parser.add_argument("--run", required=True, help="sign-off output folder with ir/")
    parser.add_argument("--def", dest="def_file", help="default: the run's layout/final.def")
    parser.add_argument("--maps", required=True, help="folder for the PNG maps")
    parser.add_argument("--config", help="the run's sign-off configuration: names its layout "
                        "and, for the grid note, its power sources")
    parser.add_argument("--note", help="write the grid note (top only)")
    parser.add_argument("--expect-failure", metavar="FAILURE")
    args = parser.parse_args()

    # --------------------------------------------------------------------------
    # Inputs
    # --------------------------------------------------------------------------
    config = read_config(args.config) if args.config else None
    if args.note and config is None:
        raise CheckError("the grid note needs --config for the power sources")
    run, report, layout = describe_run(args.run, config)
    folder = os.path.join(args.run, "ir")
    if not os.path.isdir(folder):
        raise CheckError(f"{folder} does not exist: the sign-off run has no IR output")
    nets = sorted(name[:-len(".current.csv")] for name in os.listdir(folder)
                  if name.endswith(".current.csv"))
    if sorted(nets) != ["VDD", "VSS"]:
        raise CheckError(f"{folder}: expected VDD and VSS, found {nets}")
    tech_lef = os.environ.get("TECH_LEF") or kit_path("sg13g2_stdcell", "lef", "sg13g2_tech.lef")
    layers = read_tech(tech_lef)
    limits = {layer["name"]: layer["limit"] for layer in layers}
    def_file = args.def_file or os.path.join(args.run, "layout", "final.def")
    area, def_vias, shapes, def_text, scale = read_def_grid(def_file, nets)
    lefs = [os.environ.get(name) or kit_path(*default) for name, default in (
        ("CELL_LEF", ("sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")),
        ("SRAM_LEF", ("sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef")))]
    if args.level == "dfr_top":
        lefs.append(os.environ.get("LINK_LEF") or os.path.join(ROOT, "build", "dfr_link", "dfr_link.lef"))
    macros = read_lef_supply_pins(lefs)
    vias = dict(read_lef_vias(tech_lef), **def_vias)
    nominal = supply_voltage()
    os.makedirs(args.maps, exist_ok=True)
    print(f"IR drop and current density of {args.level} from the sign-off run {run}")
    print(f"figures at 1.25 times peak: the workload's scaled by {PEAK_FACTOR:.4f}")

    failures = []
    notes = []
    densities = {}
    currents = {}
    drops = {}
    solution = {}
    densest = None

    for net in nets:
        segments = read_currents(os.path.join(folder, f"{net}.current.csv"))
        nodes = read_voltages(os.path.join(folder, f"{net}.voltage.csv"))
        currents[net] = segments
        grid = Grid(shapes[net], vias)

        # ----------------------------------------------------------------------
        # Drop
        # ----------------------------------------------------------------------
        supply = 0.0 if net == "VSS" else nominal
        drop, instance, x, y = max((abs(volts - supply), name, x, y) for name, x, y, volts in nodes)
        scaled = drop * PEAK_FACTOR
        share = DROP_SHARE[args.level]
        drops[net] = drop
        print(f"drop {net}: {drop * 1e3:.2f} mV at the workload, {scaled * 1e3:.2f} mV at 1.25 times peak "
              f"(share {share * 1e3:.1f} mV), at {instance} ({x:g}, {y:g})")
        if scaled > share:
            failures.append(f"drop {net}: {scaled * 1e3:.2f} mV over the share of {share * 1e3:.1f} mV")
        raster = Raster(area)
        for name, node_x, node_y, volts in nodes:
            raster.mark(node_x, node_y, abs(volts - supply) * PEAK_FACTOR / share)
        write_png(os.path.join(args.maps, f"{net}_drop.png"), raster.pixels,
                  raster.width, raster.height, f"{args.level} {net} drop against {share * 1e3:.1f} mV; {run}")

        # ----------------------------------------------------------------------
        # Current density
        # ----------------------------------------------------------------------
        raster = Raster(area)
        unmatched = []
        in_cells = 0
        in_cells_current = 0.0
        via_currents = {}
        pins = PinShapes(def_text, scale, macros, net)
        solution[net] = {"nodes": nodes, "pins": pins, "shapes": shapes[net]}
        for layer0, x0, y0, layer1, x1, y1, current in segments:
            amperes = abs(current) * PEAK_FACTOR

            # Vias: the solver joins a via to the nearest nodes of the wires
            # above and below, which may lie off the via, and splits an
            # array into several edges. Each edge is given to the via that
            # lies between its nodes, and the currents of its edges add up.
            if layer0 != layer1:
                for cut_layer in cut_layers_between(layers, layer0, layer1):
                    name = cut_layer["name"]
                    via = grid.via(name, x0, y0, x1, y1)
                    if via is None:
                        unmatched.append(f"{name} ({x0:g}, {y0:g})-({x1:g}, {y1:g})")
                    else:
                        via_currents[name, via] = via_currents.get((name, via), 0.0) + amperes
                continue

            # Segments: off the special wiring a segment lies in the supply
            # pins of an instance. A block's pin is a plain strip and is
            # judged at its width. Inside a cell the solver joins the pin's
            # shapes by edges that are no wires, so these are counted and
            # left out.
            if limits.get(layer0) is None:
                raise CheckError(f"{layer0} has no DC current limit")
            width = grid.width(layer0, x0, y0, x1, y1)
            if width == 0:
                first = pins.holding(layer0, x0, y0)
                second = pins.holding(layer1, x1, y1)
                shared = [box for box, block in first if block and (box, block) in second]
                if shared:
                    width = max(min(box[2] - box[0], box[3] - box[1]) for box in shared)
                elif first and second and not any(block for _, block in first + second):
                    in_cells += 1
                    in_cells_current = max(in_cells_current, amperes)
                    continue
                else:
                    unmatched.append(f"{layer0} ({x0:g}, {y0:g})-({x1:g}, {y1:g})")
                    continue
            ratio = amperes * 1e3 / width / (DENSITY_SHARE * limits[layer0])
            raster.line(x0, y0, x1, y1, ratio)
            if ratio > densities.get(layer0, (0,))[0]:
                densities[layer0] = (ratio, net, x0, y0)
            if densest is None or ratio > densest["ratio"]:
                densest = {"ratio": ratio, "net": net, "width": width,
                           "segment": (layer0, x0, y0, layer1, x1, y1, current)}
            if ratio > 1:
                failures.append(f"current {net} {layer0}: {ratio * 100:.0f}% of the allowed density "
                                f"at ({x0:g}, {y0:g})-({x1:g}, {y1:g})")

        for (name, via), amperes in via_currents.items():
            via_x, via_y, cuts = via
            ratio = amperes * 1e3 / cuts / (DENSITY_SHARE * limits[name])
            raster.mark(via_x, via_y, ratio)
            if ratio > densities.get(name, (0,))[0]:
                densities[name] = (ratio, net, via_x, via_y)
            if ratio > 1:
                failures.append(f"current {net} {name}: {ratio * 100:.0f}% of the allowed current "
                                f"a cut at ({via_x:g}, {via_y:g}), {cuts} cuts")
        if in_cells:
            notes.append(f"{net}: {in_cells} solver edges inside cells' supply pins not judged, "
                         f"largest current {in_cells_current * 1e3:.3f} mA at 1.25 times peak")
        if unmatched:
            failures.append(f"geometry {net}: {len(unmatched)} segments or vias not found in "
                            f"{def_file} or in supply pins, first {unmatched[0]}")
        write_png(os.path.join(args.maps, f"{net}_current.png"), raster.pixels,
                  raster.width, raster.height,
                  f"{args.level} {net} current against 70% of the DC limit; {run}")

    print(f"{'Layer':<10}  {'Worst % of 70% limit':>20}  {'Net':<4}  Place")
    for layer in layers:
        if layer["name"] in densities:
            ratio, net, x, y = densities[layer["name"]]
            print(f"{layer['name']:<10}  {ratio * 100:>20.1f}  {net:<4}  ({x:g}, {y:g})")
    print(f"maps: {args.maps}/VDD_drop.png, VSS_drop.png, VDD_current.png, VSS_current.png")

    # --------------------------------------------------------------------------
    # Grid note
    # --------------------------------------------------------------------------
    if args.note:
        if args.level != "dfr_top":
            raise CheckError("the grid note covers the top's taps")
        if densest is None:
            raise CheckError("the solution has no supply segment on the special wiring")
        feed = describe_segment(densest, currents[densest["net"]], solution[densest["net"]],
                                power_sources(config, args.config)[densest["net"]],
                                read_instance_power(args.run), nominal, layers)
        print(f"densest segment: {feed['key']}, "
              f"{densest['ratio'] * 100:.1f}% of the allowed density")
        cause = read_cause(CAUSE_FILE, layout, feed["key"])
        if not cause["applies"]:
            notes.append(f"{os.path.relpath(CAUSE_FILE, ROOT)} was written for {cause['written_for']}, "
                         "not for this run, and is left out of the grid note")
        write_note(args.note, args.config, config, run, report, currents, drops,
                   {layer["name"]: densities[layer["name"]] for layer in layers
                    if layer["name"] in densities}, densest, feed, cause)
        print(f"grid note: {args.note}")

    if len(failures) > 20:
        failures = failures[:20] + [f"{len(failures) - 20} more failures"]
    return finish(f"IR and current density {args.level}", failures, args.expect_failure, notes)


def paragraph(text):
    return textwrap.fill(text, width=78).split("\n") + [""]


def rst_table(headings, rows):
    widths = [max(len(heading), *(len(row[index]) for row in rows))
              for index, heading in enumerate(headings)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(headings), rule, *(line(row) for row in rows), rule]


def power_sources(config, config_name):
    sources = config.get("power", {}).get("sources", {})
    if sorted(sources) != ["VDD", "VSS"]:
        raise CheckError(f"{config_name} and the files it includes name no VDD and VSS sources")
    return sources


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def segment_section(densest, feed, nominal):
    """Paragraphs and tables of the grid note on the densest segment."""
    net, layer = densest["net"], feed["layer"]
    _, x0, y0, _, x1, y1, _ = densest["segment"]
    micro = feed["current"] * 1e6
    name, tap_layer, tap_x, tap_y, distance, cover = feed["tap"]
    position = "x" if feed["horizontal"] else "y"
    sentences = [
        f"The densest segment of the run is the {net} {layer} segment from ({um(x0)}, {um(y0)}) to "
        f"({um(x1)}, {um(y1)}), {feed['length']:.3f} um long on a wire {densest['width']:g} um wide, "
        f"at {um(feed['across'])} um in {'y' if feed['horizontal'] else 'x'}. It carries {micro:.1f} uA "
        f"at the workload and {micro * PEAK_FACTOR:.1f} uA at 1.25 times peak, "
        f"{densest['ratio'] * 100:.1f}% of the allowed density. The nearest supply tap is the {net} "
        f"{name} tap at ({um(tap_x)}, {um(tap_y)}), {distance:.1f} um from the segment's middle."]
    if cover:
        sentences.append(
            f"The segment lies under that tap's own {tap_layer} wire, which spans x = {um(cover[0])} "
            f"to {um(cover[2])} um and y = {um(cover[1])} to {um(cover[3])} um.")
    text = paragraph(" ".join(sentences))

    text += paragraph(
        "The via stacks on the segment's wire near the segment are given in the next table. "
        "A stack's current is that of its lowest cut layer at the workload, and its voltage "
        "is that of the nearest instance pin on the wire in the solution.")
    rows = []
    for place, stack, volts in feed["stacks"]:
        rows.append((f"{um(place)}", f"{layer} to {stack['top']}", f"{stack['current'] * 1e6:.1f}",
                     "none within 10 um" if volts is None else f"{volts:.6f}"))
    table = rst_table((f"Stack {position} um", "Layers", "Current uA", "Voltage V"), rows) \
        if rows else ["The wire has no via stack near the segment."]

    spans_text = [""] + paragraph(
        "The wire between these stacks falls into the spans of the following table. A span's "
        "largest current is that of its solver edges at the workload, and its carrying length is "
        f"the length of the edges with at least {CARRYING_SHARE * 100:g}% of the segment's current. "
        "Its cells are those whose supply pins touch the span and draw power in the run's power "
        f"report, with their current at {nominal:g} V.")
    span_rows = []
    for span in feed["spans"]:
        label = f"{um(span['low'])} to {um(span['high'])}" + (" (segment)" if span["own"] else "")
        span_rows.append((label, f"{span['largest'] * 1e6:.1f}", f"{span['carrying']:.1f}",
                          f"{len(span['cells'])}", f"{span['load'] * 1e6:.1f}"))
    own = next(span for span in feed["spans"] if span["own"])
    ends = [f"{cell} ({feed['masters'].get(cell, '?')}, {feed['powers'][cell] * 1e6:.2f} uW)"
            for cell in feed["ends"]]
    low, high = feed["run"]
    closing = []
    stretch = high - low > feed["length"] + 1e-6
    if stretch:
        closing.append(f"The edges next to the segment carry the same current from {position} = "
                       f"{um(low)} to {um(high)} um, {high - low:.3f} um in all.")
    if ends:
        closing.append(f"The cells whose supply pins hold the ends of "
                       f"{'that stretch' if stretch else 'the segment'} are {' and '.join(ends)}.")
    share = own["load"] / feed["current"] * 100
    if own["load"] < feed["current"]:
        closing.append(
            f"All cells of the segment's span draw {own['load'] * 1e6:.1f} uA, {share:.0f}% of the "
            f"segment's current, so at least {(feed['current'] - own['load']) * 1e6:.1f} uA of that current "
            "passes through the span to its via stacks or to the spans beyond.")
    else:
        closing.append(
            f"All cells of the segment's span draw {own['load'] * 1e6:.1f} uA, as much as the "
            "segment carries or more.")
    if own["blocks"]:
        closing.append(f"The span also touches supply pins of {', '.join(own['blocks'])}, whose "
                       "current is drawn over all of their pins and is not counted.")
    return text + table + spans_text + \
        rst_table((f"Span {position} um", "Largest uA", "Carrying um", "Cells", "Cell current uA"), span_rows) + \
        [""] + paragraph(" ".join(closing))[:-1]


def write_note(path, config_name, config, run, report, currents, drops, densities, densest, feed, cause):
    sources = power_sources(config, config_name)
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        raise CheckError("the sign-off report gives no power_mw")
    expected = power * 1e-3 / supply_voltage()
    tap_rows = []
    for net in ("VDD", "VSS"):
        taps = tap_currents(currents[net], sources[net])
        total = sum(tap[3] for tap in taps)
        if abs(total - expected) > TAP_SUM_TOLERANCE * expected:
            raise CheckError(f"the {net} tap currents add up to {total * 1e3:.1f} mA, not the "
                             f"{expected * 1e3:.1f} mA of the workload's power")
        for name, (layer, x, y, current) in zip(TAP_NAMES, taps):
            tap_rows.append((net, name, f"{x:.2f}", f"{y:.2f}", f"{current * 1e3:.2f}",
                             f"{current * PEAK_FACTOR * 1e3:.2f}", f"{100 * current / total:.1f}"))
    drop_rows = [(net, f"{drop * 1e3:.2f}", f"{drop * PEAK_FACTOR * 1e3:.2f}",
                  f"{DROP_SHARE['dfr_top'] * 1e3:.1f}") for net, drop in sorted(drops.items())]
    density_rows = [(layer, f"{densities[layer][0] * 100:.1f}", densities[layer][1])
                    for layer in densities]
    over = [net for net, drop in sorted(drops.items()) if drop * PEAK_FACTOR > DROP_SHARE["dfr_top"]]
    if over:
        verdict = (f"The drop of {' and '.join(over)} exceeds the top's share, so the grid does not "
                   "meet the drop budget in this run.")
    else:
        verdict = "The drop of both nets is within the top's share."
    power_text = f", at a workload power of {power:.1f} mW"

    text = [
        ".. Generated by scripts/check_ir.py (make check-ir) from a sign-off run.",
        "",
        "=========",
        "Grid note",
        "=========",
        "",
        *paragraph(
            "The top is fed only at five VDD and five VSS taps on TopMetal2, where the "
            "chip's core ring reaches it. Every figure of sections 1 to 3 comes from the sign-off "
            f"run {run}{power_text}, from its static solution, its power report and its layout. "
            "Figures at 1.25 times peak "
            f"scale the workload's by 1.25 / 0.974 = {PEAK_FACTOR:.4f}."),
        "1. Tap currents",
        "===============",
        "",
        *paragraph(
            "The current of a tap is the current that crosses the edge of a "
            f"{2 * TAP_WINDOW:g} um square around it. The taps of "
            "each net add up to the net's current at the workload's power within "
            f"{TAP_SUM_TOLERANCE * 100:g}%. They carry the currents of the following table."),
        *rst_table(("Net", "Tap", "x um", "y um", "Workload mA", "1.25 x peak mA", "Share %"),
                   tap_rows),
        "",
        "2. Drop and current density",
        "===========================",
        "",
        *paragraph(
            "The drop of the top runs from the taps to the partitions' supply pins and "
            "the band's cells. It is compared with the top's share in the next table."),
        *rst_table(("Net", "Workload mV", "1.25 x peak mV", "Share mV"), drop_rows),
        "",
        *paragraph(verdict),
        *paragraph(
            "The densest segment or via of each layer, as a share of 70% of the "
            "technology LEF's DC limit at 1.25 times peak, is given in the next table."),
        *rst_table(("Layer", "Share of allowed %", "Net"), density_rows),
        "",
        "3. Densest segment",
        "==================",
        "",
        *segment_section(densest, feed, supply_voltage()),
        "",
        "4. Cause",
        "========",
        "",
    ]
    if cause["applies"]:
        text += cause["text"]
    else:
        text += paragraph(
            f"The cause in {os.path.relpath(CAUSE_FILE, ROOT)} was written for {cause['written_for']}, "
            "which is not this run's layout and densest segment, so it is left out.")[:-1]
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


if __name__ == "__main__":
    main_guard("IR and current density", main)
