#!/usr/bin/env python3
# ==============================================================================
# unchain_spare.py
# Layout copy with a spare flip-flop out of its chain
# ==============================================================================

# The loads of the flip-flop's Q move to the net on its SCD, so the chain
# runs on around it and the flip-flop keeps its clock and ties.

import argparse

from layout_edit import Layout, fail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("copy")
    parser.add_argument("--cell", default="spare_0_ff_0")
    args = parser.parse_args()

    layout = Layout(args.layout)
    scan_net = layout.pin_net.get((args.cell, "SCD"))
    out_net = layout.pin_net.get((args.cell, "Q"))
    if scan_net is None or out_net is None:
        fail(f"{args.cell} has no SCD or Q net")
    loads = [c for c in layout.connections(out_net) if c != (args.cell, "Q")]
    layout.disconnect(args.cell, "SCD")
    layout.set_connections(out_net, [(args.cell, "Q")])
    for inst, pin in loads:
        if inst == "PIN":
            layout.set_pin_net(pin, scan_net)
        else:
            layout.connect(scan_net, inst, pin)
    layout.write(args.copy)
    print(f"took {args.cell} out of its chain: {len(loads)} loads of {out_net} moved to {scan_net}")


if __name__ == "__main__":
    main()
