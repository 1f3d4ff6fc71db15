# ==============================================================================
# layout_edit.py
# DEF components, pins and nets for the bad cases
# ==============================================================================

import re
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(message):
    sys.exit(f"cannot build the case: {message}")


class Layout:
    """Statements of the COMPONENTS, PINS and NETS sections of one DEF.
    Component and net names are kept as the DEF writes them."""

    def __init__(self, path):
        self.text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        self.die = [float(v) / self.units for v in re.search(
            r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", self.text).groups()]
        self.spans = {}
        self.statements = {}
        for name in ("COMPONENTS", "PINS", "NETS"):
            match = re.search(rf"\n{name}\s+\d+\s*;(.*?)\nEND {name}", self.text, re.S)
            if not match:
                fail(f"no {name} section in {path}")
            self.spans[name] = (match.start(), match.end())
            self.statements[name] = match.group(1).split(";")[:-1]

        self.components = {}
        for index, statement in enumerate(self.statements["COMPONENTS"]):
            match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
            if match:
                self.components[match.group(1)] = index

        self.nets = {}
        self.pin_net = {}
        for index, statement in enumerate(self.statements["NETS"]):
            match = re.search(r"-\s+(\S+)", statement)
            if not match:
                continue
            self.nets[match.group(1)] = index
            for inst, pin in self.connections(match.group(1)):
                self.pin_net[(inst, pin)] = match.group(1)

    # --------------------------------------------------------------------------
    # Components
    # --------------------------------------------------------------------------

    def component(self, name):
        """Master, origin in um and orientation of a component."""
        statement = self.statements["COMPONENTS"][self.components[name]]
        master = re.search(r"-\s+\S+\s+(\S+)", statement).group(1)
        place = re.search(r"(PLACED|FIXED|FIRM)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", statement)
        if not place:
            return master, None, None, None
        return (master, float(place.group(2)) / self.units, float(place.group(3)) / self.units,
                place.group(4))

    def move(self, name, x, y):
        index = self.components[name]
        statement = self.statements["COMPONENTS"][index]
        self.statements["COMPONENTS"][index] = re.sub(
            r"(PLACED|FIXED|FIRM)\s*\(\s*\S+\s+\S+\s*\)",
            lambda m: f"{m.group(1)} ( {round(x * self.units)} {round(y * self.units)} )", statement)

    def add_component(self, name, master, x, y, orient):
        self.components[name] = len(self.statements["COMPONENTS"])
        self.statements["COMPONENTS"].append(
            f"\n    - {name} {master} + PLACED ( {round(x * self.units)} {round(y * self.units)} ) {orient} ")

    def remove_component(self, name):
        self.statements["COMPONENTS"][self.components.pop(name)] = None
        for (inst, pin) in [key for key in self.pin_net if key[0] == name]:
            self.disconnect(inst, pin)

    # --------------------------------------------------------------------------
    # Nets
    # --------------------------------------------------------------------------

    def connections(self, net):
        statement = self.statements["NETS"][self.nets[net]]
        head = re.search(r"-\s+\S+(.*?)(\+|$)", statement, re.S).group(1)
        return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    def set_connections(self, net, connections):
        index = self.nets[net]
        statement = self.statements["NETS"][index]
        match = re.search(r"-\s+\S+(.*?)(?=\+|$)", statement, re.S)
        pins = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
        self.statements["NETS"][index] = (statement[:match.start(1)] + f" {pins} "
                                          + statement[match.end(1):].lstrip())
        for key in [key for key, value in self.pin_net.items() if value == net]:
            del self.pin_net[key]
        for inst, pin in connections:
            self.pin_net[(inst, pin)] = net

    def disconnect(self, inst, pin):
        net = self.pin_net.get((inst, pin))
        if net is not None:
            self.set_connections(net, [c for c in self.connections(net) if c != (inst, pin)])
        return net

    def connect(self, net, inst, pin):
        self.disconnect(inst, pin)
        self.set_connections(net, self.connections(net) + [(inst, pin)])

    def add_net(self, net, connections):
        for inst, pin in connections:
            self.disconnect(inst, pin)
        self.nets[net] = len(self.statements["NETS"])
        self.statements["NETS"].append(f"\n    - {net} + USE SIGNAL ")
        self.set_connections(net, connections)

    def set_pin_net(self, pin, net):
        """Moves a port to another net, in PINS and NETS."""
        self.disconnect("PIN", pin)
        self.connect(net, "PIN", pin)
        for index, statement in enumerate(self.statements["PINS"]):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
            if match and match.group(1) == pin:
                self.statements["PINS"][index] = (statement[:match.start(2)] + net
                                                  + statement[match.end(2):])

    # --------------------------------------------------------------------------
    # Copy
    # --------------------------------------------------------------------------

    def write(self, path):
        text = self.text
        # From the end of the file, so that the earlier spans stay valid
        for name in sorted(self.spans, key=lambda n: self.spans[n][0], reverse=True):
            start, end = self.spans[name]
            kept = [s for s in self.statements[name] if s is not None]
            count = sum(1 for s in kept if s.strip().startswith("-"))
            body = f"\n{name} {count} ;" + "".join(s + ";" for s in kept) + f"\nEND {name}"
            text = text[:start] + body + text[end:]
        open(path, "w").write(text)


def spare_clusters(layout):
    clusters = {}
    for name in layout.components:
        match = re.match(r"^spare_(\d+)_(\w+)$", name)
        if match:
            clusters.setdefault(int(match.group(1)), {})[match.group(2)] = name
    if not clusters:
        fail("no spare cells")
    return clusters
