#!/usr/bin/env python3
# ==============================================================================
# move_cluster.py
# Layout copy with a spare cluster in a keep-out
# ==============================================================================

# The cluster keeps its shape and its centre goes to the middle of the
# partition's decoder loop cells, or into the top's west clock channel at
# mid-height of link 0.

import argparse
import statistics

from layout_edit import Layout, fail, spare_clusters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("copy")
    parser.add_argument("--cluster", type=int, default=0)
    parser.add_argument("--into", choices=["loop", "channel"], required=True)
    args = parser.parse_args()

    layout = Layout(args.layout)
    roles = spare_clusters(layout).get(args.cluster)
    if roles is None:
        fail(f"no cluster {args.cluster}")

    if args.into == "loop":
        loop = [layout.component(name) for name in layout.components if name.startswith("u_decoder.u_bm.")]
        loop = [cell for cell in loop if cell[1] is not None]
        if not loop:
            fail("no decoder loop cells")
        target = (statistics.median(c[1] for c in loop), statistics.median(c[2] for c in loop))
    else:
        if "u_link0" not in layout.components:
            fail("no u_link0")
        _, x, y, _ = layout.component("u_link0")
        target = (x / 2, y + 600.0)

    cells = {name: layout.component(name) for name in roles.values()}
    centre_x = sum(c[1] for c in cells.values()) / len(cells)
    centre_y = sum(c[2] for c in cells.values()) / len(cells)
    for name, (_, x, y, _) in cells.items():
        layout.move(name, x + target[0] - centre_x, y + target[1] - centre_y)
    layout.write(args.copy)
    print(f"moved spare_{args.cluster} from ({centre_x:.1f}, {centre_y:.1f}) "
          f"to ({target[0]:.1f}, {target[1]:.1f}) in the {args.into} keep-out")


if __name__ == "__main__":
    main()
