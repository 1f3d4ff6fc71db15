#!/usr/bin/env python3
# ==============================================================================
# move_spare_clock.py
# Layout copy with a spare flip-flop on another clock net
# ==============================================================================

import argparse
import re

from layout_edit import Layout, fail

GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("copy")
    parser.add_argument("--cell", default="spare_0_ff_0")
    parser.add_argument("--onto", choices=["sample", "gate"], required=True,
                        help="the top's sample branch or a clock gate's output")
    args = parser.parse_args()

    layout = Layout(args.layout)
    if args.cell not in layout.components:
        fail(f"no {args.cell}")
    if args.onto == "sample":
        drivers = sorted(name for name in layout.components if re.match(r"^clk_sample_link\d+$", name))
        pin = "Y"
    else:
        drivers = sorted(name for name in layout.components if layout.component(name)[0] in GATES)
        pin = "GCLK"
    nets = [layout.pin_net[(name, pin)] for name in drivers if (name, pin) in layout.pin_net]
    if not nets:
        fail(f"no {args.onto} clock net")
    old = layout.pin_net.get((args.cell, "CLK"))
    layout.connect(nets[0], args.cell, "CLK")
    layout.write(args.copy)
    print(f"moved {args.cell} CLK from {old} to {nets[0]}, driven by {drivers[0]} {pin}")


if __name__ == "__main__":
    main()
