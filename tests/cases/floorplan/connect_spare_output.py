#!/usr/bin/env python3
# ==============================================================================
# connect_spare_output.py
# Layout copy with a spare gate output on a net
# ==============================================================================

import argparse

from layout_edit import Layout, fail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("copy")
    parser.add_argument("--cell", default="spare_0_nand2_0")
    parser.add_argument("--pin", default="Y")
    args = parser.parse_args()

    layout = Layout(args.layout)
    if args.cell not in layout.components:
        fail(f"no {args.cell}")
    if (args.cell, args.pin) in layout.pin_net:
        fail(f"{args.cell} {args.pin} is already on {layout.pin_net[(args.cell, args.pin)]}")
    net = f"{args.cell}_{args.pin.lower()}"
    layout.add_net(net, [(args.cell, args.pin)])
    layout.write(args.copy)
    print(f"put {args.cell} {args.pin} on a new net {net}")


if __name__ == "__main__":
    main()
