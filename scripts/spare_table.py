#!/usr/bin/env python3
# ==============================================================================
# spare_table.py
# Spare-cell cluster tables from the final layouts
# ==============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"no {name} section")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        location = (int(place.group(1)) / units, int(place.group(2)) / units) if place else None
        components[name.replace("\\", "")] = (master, location)
    nets = {}
    pins = defaultdict(dict)
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        name = match.group(1).replace("\\", "")
        body = match.group(2).split("+ ROUTED")[0].split("+ USE")[0]
        terminals = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
        nets[name] = terminals
        for inst, pin in terminals:
            pins[inst][pin] = name
    return components, nets, pins

# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

OUTPUTS = ("X", "Y", "Q", "L_HI", "L_LO")
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")


def driver(net, nets):
    for inst, pin in nets.get(net, []):
        if pin in OUTPUTS:
            return inst
    return None


def clock_leaf(flop, components, nets, pins):
    net = pins[flop].get("CLK")
    return net, driver(net, nets) if net else None


def chain_of(scan_ins, components, nets, pins):
    owner = {}
    for port in scan_ins:
        net = port
        seen = set()
        while net and net not in seen:
            seen.add(net)
            pending = [net]
            following = None
            while pending and following is None:
                current = pending.pop(0)
                for inst, pin in nets.get(current, []):
                    master = components.get(inst, ("", None))[0]
                    if pin == "SCD" or (pin == "D" and "dllrq" in master):
                        following = inst
                        break
                    if pin == "A" and master.startswith(PASS_THROUGH):
                        output = pins[inst].get("X") or pins[inst].get("Y")
                        if output:
                            pending.append(output)
            if following is None:
                break
            owner[following] = port
            net = pins[following].get("Q")
    return owner

# ------------------------------------------------------------------------------
# Used spares
# ------------------------------------------------------------------------------

def read_used(path, components, pins):
    """Entries of a used-spare list, each checked against the layout."""
    try:
        with open(path) as handle:
            entries = json.load(handle)["spares"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"cannot read {path}: {error}")
    used = {}
    for entry in entries:
        try:
            cell, master, purpose, listed = entry["cell"], entry["master"], entry["purpose"], entry["pins"]
        except (KeyError, TypeError):
            sys.exit(f"{path}: entry not read: {entry}")
        if not re.match(r"spare_\d+_\w+$", cell) or cell in used:
            sys.exit(f"{path}: {cell} is no spare cell or is listed twice")
        if components.get(cell, (None,))[0] != master:
            sys.exit(f"{path}: {cell} ({master}) is not in the layout as listed")
        moved = [pin for pin, net in listed.items() if pins[cell].get(pin) != net]
        if moved:
            sys.exit(f"{path}: {cell} {moved[0]} is not on its listed net {listed[moved[0]]}")
        used[cell] = (master, purpose)
    return used


def table(headers, rows):
    widths = [max(len(header), *(len(row[column]) for row in rows)) for column, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [rule, ""]

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "DEF", "CHAINS"),
                        required=True, help="level name, final DEF, scan input pattern such as scan_in[0-3]")
    parser.add_argument("--used", action="append", nargs=2, metavar=("NAME", "LIST"), default=[],
                        help="level name and the JSON list of spares that a metal-only change used")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lists = dict(args.used)
    unknown = set(lists) - {name for name, _, _ in args.level}
    if unknown:
        sys.exit(f"used spares of no given level: {sorted(unknown)}")

    lines = [
        ".. Generated by scripts/spare_table.py from the final DEFs and the lists of used spares;",
        ".. do not edit.",
        "",
    ]
    for name, path, pattern in args.level:
        components, nets, pins = read_def(path)
        used = read_used(lists[name], components, pins) if name in lists else None
        first, last = map(int, re.match(r"scan_in\[(\d+)-(\d+)\]", pattern).groups())
        scan_ins = [f"scan_in[{index}]" for index in range(first, last + 1)]
        owner = chain_of(scan_ins, components, nets, pins)

        clusters = defaultdict(list)
        for inst, (master, location) in components.items():
            match = re.match(r"spare_(\d+)_(\S+)", inst)
            if match:
                clusters[int(match.group(1))].append((inst, master, location))
        if not clusters:
            sys.exit(f"{path}: no spare cells")

        title = f"Spare clusters of {name}"
        lines += [title, "-" * len(title), "",
                  f"The level has {len(clusters)} clusters. The table gives the centre of each (the",
                  "centroid of its cells, in um from the die's south-west corner), and for each",
                  "flip-flop the clock-tree cell that drives its clock pin and its scan chain."]
        if used is not None:
            lines += ["The last column names the cells of the cluster that are used by metal-only",
                      "changes, by role."]
        lines += [""]
        rows = []
        for index in sorted(clusters):
            cells = clusters[index]
            x = sum(location[0] for _, _, location in cells) / len(cells)
            y = sum(location[1] for _, _, location in cells) / len(cells)
            leaves = []
            for inst, master, _ in sorted(cells):
                if master.startswith("sg13g2_sdf"):
                    net, leaf = clock_leaf(inst, components, nets, pins)
                    leaves.append(f"{leaf or net} ({owner.get(inst, 'no chain')})")
            row = (f"spare_{index}", f"{x:.1f}", f"{y:.1f}", str(len(cells)), leaves[0], leaves[1])
            if used is not None:
                roles = [inst.split("_", 2)[2] for inst, _, _ in sorted(cells) if inst in used]
                row += (", ".join(roles) or "none",)
            rows.append(row)
        headers = ("Cluster", "x", "y", "Cells", "ff_0 clock driver (chain)", "ff_1 clock driver (chain)")
        if used is not None:
            headers += ("Used",)
        lines += table(headers, rows)
        if used is None:
            continue

        title = f"Used spare cells of {name}"
        lines += [title, "-" * len(title), "",
                  f"Metal-only changes use {len(used)} of the level's "
                  f"{sum(len(cells) for cells in clusters.values())} spare cells. The following",
                  "table lists them with the purpose of each.", ""]
        lines += table(("Cell", "Master", "Purpose"),
                       [(cell, master, purpose) for cell, (master, purpose) in sorted(used.items())])

        title = f"Remaining spare cells of {name}"
        counts = {}
        for cells in clusters.values():
            for inst, master, _ in cells:
                role = inst.split("_", 2)[2]
                if role.startswith("tie"):
                    continue
                total, taken, _ = counts.get(role, (0, 0, master))
                counts[role] = (total + 1, taken + (inst in used), master)
        lines += [title, "-" * len(title), "",
                  "Every spare cell that the previous table does not name remains for a later",
                  "change, with its inputs tied and its output open. The following table counts",
                  "the remaining cells by role. The tie cells stay in service and are not counted.",
                  ""]
        lines += table(("Role", "Master", "Cells", "Used", "Remaining"),
                       [(role, master, str(total), str(taken), str(total - taken))
                        for role, (total, taken, master) in sorted(counts.items())])

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"spare table: {args.out}")


if __name__ == "__main__":
    main()
