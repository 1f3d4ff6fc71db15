#!/usr/bin/env python3
# ==============================================================================
# lengthen_chain.py
# Layout copy with one scan chain over its limit
# ==============================================================================

# The head of the next chain is spliced onto the end of the chosen chain,
# whose scan output then follows it, until the chain holds the given count.

import argparse
import re

from layout_edit import Layout, fail

PASS_THROUGH = {"X": re.compile(r"^sg13g2_(buf|dlygate)"), "Y": re.compile(r"^sg13g2_inv_")}


def trace(layout, scan_in, scan_out, lockup):
    """Scan cells of one chain in order, from its input port's net."""
    net = layout.pin_net.get(("PIN", scan_in))
    order = []
    while net is not None:
        todo = [net]
        hops = []
        ends = False
        while todo:
            current = todo.pop()
            for inst, pin in layout.connections(current):
                if inst == "PIN":
                    ends = ends or pin == scan_out
                    continue
                master = layout.component(inst)[0]
                if pin == "SCD" or (pin == "D" and master == lockup):
                    hops.append(inst)
                elif pin == "A":
                    for output, pattern in PASS_THROUGH.items():
                        if pattern.match(master) and (inst, output) in layout.pin_net:
                            todo.append(layout.pin_net[(inst, output)])
        if ends:
            return order
        if len(hops) != 1 or hops[0] in order:
            fail(f"chain from {scan_in} breaks after {len(order)} cells")
        order.append(hops[0])
        net = layout.pin_net.get((hops[0], "Q"))
    fail(f"chain from {scan_in} ends before {scan_out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("copy")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--donor", type=int, default=1)
    parser.add_argument("--length", type=int, default=1251)
    parser.add_argument("--lockup", default="sg13g2_dllrq_1")
    args = parser.parse_args()

    layout = Layout(args.layout)
    chain = trace(layout, f"scan_in[{args.chain}]", f"scan_out[{args.chain}]", args.lockup)
    donor = trace(layout, f"scan_in[{args.donor}]", f"scan_out[{args.donor}]", args.lockup)
    flops = [inst for inst in chain if layout.component(inst)[0] != args.lockup]
    count = args.length - len(flops)
    if count <= 0 or count >= len(donor):
        fail(f"chain {args.chain} holds {len(flops)}, donor {len(donor)}")
    if any(layout.component(inst)[0] == args.lockup for inst in donor[:count + 1]):
        fail(f"a lockup latch in the head of chain {args.donor}")

    # --------------------------------------------------------------------------
    # Splice
    # --------------------------------------------------------------------------
    tail = layout.pin_net[("PIN", f"scan_out[{args.chain}]")]
    head = layout.pin_net[(donor[0], "SCD")]
    rest = layout.pin_net[(donor[count], "SCD")]
    layout.connect(tail, donor[0], "SCD")
    layout.connect(head, donor[count], "SCD")
    layout.set_pin_net(f"scan_out[{args.chain}]", rest)
    layout.write(args.copy)
    print(f"chain {args.chain}: {len(flops)} flip-flops and {count} of chain {args.donor}, "
          f"{len(flops) + count} in all")


if __name__ == "__main__":
    main()
