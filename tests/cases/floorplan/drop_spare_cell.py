#!/usr/bin/env python3
# ==============================================================================
# drop_spare_cell.py
# Layout copy with one spare cell missing
# ==============================================================================

import argparse

from layout_edit import Layout, fail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("copy")
    parser.add_argument("--cell", default="spare_0_mux2")
    args = parser.parse_args()

    layout = Layout(args.layout)
    if args.cell not in layout.components:
        fail(f"no {args.cell}")
    master = layout.component(args.cell)[0]
    layout.remove_component(args.cell)
    layout.write(args.copy)
    print(f"took {args.cell} ({master}) out of its cluster")


if __name__ == "__main__":
    main()
