#!/usr/bin/env python3
# ==============================================================================
# cluster_across_strip.py
# Layout copy with a band's clusters across a strip
# ==============================================================================

# Every cluster over the strips' width in the band between the first two
# strips moves south across the first strip, into the band under it, above
# the south pin margin. The band's cells at the east end are then close to
# a cluster in a straight line, but their route goes round the strip's west
# end.

import argparse
import os
import re

from layout_edit import Layout, fail, spare_clusters

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("copy")
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--margin", type=float, default=20.0)
    args = parser.parse_args()

    sram_lef = os.environ.get("SRAM_LEF")
    if not sram_lef or not os.path.isfile(sram_lef):
        fail("SRAM_LEF must name the SRAM's LEF file")
    size = re.search(rf"\nMACRO\s+{SRAM}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(sram_lef).read(), re.S)
    width, height = float(size.group(1)), float(size.group(2))

    layout = Layout(args.layout)
    strips = sorted((layout.component(name)[2], layout.component(name)[1], name)
                    for name in layout.components if layout.component(name)[0] == SRAM)
    if len(strips) < 2:
        fail("fewer than two SRAM strips")
    (first_y, first_x, first), (second_y, _, second) = strips[0], strips[1]
    band = (first_y + height + args.halo, second_y - args.halo)
    west = first_x - args.halo

    moved = []
    for index, roles in sorted(spare_clusters(layout).items()):
        cells = {name: layout.component(name) for name in roles.values()}
        centre_x = sum(c[1] for c in cells.values()) / len(cells)
        centre_y = sum(c[2] for c in cells.values()) / len(cells)
        if not (band[0] < centre_y < band[1] and centre_x > west):
            continue
        bottom = min(c[2] for c in cells.values())
        top = max(c[2] for c in cells.values())
        shift = layout.die[1] + args.margin + 0.5 - bottom
        if top + shift > first_y - args.halo - 4.0:
            fail(f"spare_{index} is too tall for the band under {first}")
        for name, (_, x, y, _) in cells.items():
            layout.move(name, x, y + shift)
        moved.append(f"spare_{index} ({centre_x:.0f}, {centre_y:.0f}) to y {centre_y + shift:.0f}")
    if not moved:
        fail(f"no cluster in the band between {first} and {second}")
    layout.write(args.copy)
    print(f"band y {band[0]:.1f} to {band[1]:.1f} east of x {west:.1f}: moved " + "; ".join(moved))


if __name__ == "__main__":
    main()
