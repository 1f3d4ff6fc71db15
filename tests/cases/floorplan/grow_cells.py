#!/usr/bin/env python3
# ==============================================================================
# grow_cells.py
# Layout copy with logic added past a utilization
# ==============================================================================

# Unconnected copies of combinational cells, each on its original, are added
# until cells and macros cover the given share of the core (the rows'
# bounding box).

import argparse
import os
import re

from layout_edit import Layout, fail

NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap|antenna)")
SEQUENTIAL = re.compile(r"^sg13g2_(sdf|df|dl[lh]|s?lgcp)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[name] = float(size.group(1)) * float(size.group(2))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("copy")
    parser.add_argument("--share", type=float, default=55.0, help="percent of the core")
    args = parser.parse_args()

    paths = [os.environ.get(name) for name in ("CELL_LEF", "SRAM_LEF")]
    if not all(paths) or not all(os.path.isfile(path) for path in paths):
        fail("CELL_LEF and SRAM_LEF must name the cell and SRAM LEF files")
    sizes = lef_sizes(paths)
    layout = Layout(args.layout)

    rows = [tuple(float(v) for v in row) for row in re.findall(
        r"\nROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\S+)", layout.text)]
    if not rows:
        fail("no rows")
    heights = sorted({y for _, y, _, _ in rows})
    height = min(b - a for a, b in zip(heights, heights[1:]))
    x0 = min(x for x, _, _, _ in rows)
    x1 = max(x + count * step for x, _, count, step in rows)
    core = (x1 - x0) * (heights[-1] + height - heights[0]) / layout.units ** 2

    area = 0.0
    logic = []
    for name in layout.components:
        master, x, _, _ = layout.component(name)
        if master not in sizes:
            fail(f"no LEF size of {master}")
        if not NOT_COUNTED.match(master):
            area += sizes[master]
            if (master.startswith("sg13g2_") and not SEQUENTIAL.match(master) and x is not None
                    and not name.startswith("spare_")):
                logic.append(name)
    before = 100.0 * area / core
    added = 0
    while 100.0 * area / core < args.share:
        master, x, y, orient = layout.component(logic[added % len(logic)])
        layout.add_component(f"growth_{added}", master, x, y, orient)
        area += sizes[master]
        added += 1
    layout.write(args.copy)
    print(f"added {added} cells: {before:.2f}% to {100.0 * area / core:.2f}% of the core")


if __name__ == "__main__":
    main()
