#!/usr/bin/env python3
# ==============================================================================
# overload_tie.py
# Layout copy with a spare tie cell driving nine pins
# ==============================================================================

# A load of the cluster's least used tielo moves to a full one.

import argparse

from layout_edit import Layout, fail, spare_clusters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("copy")
    parser.add_argument("--cluster", type=int, default=0)
    args = parser.parse_args()

    layout = Layout(args.layout)
    roles = spare_clusters(layout).get(args.cluster)
    if roles is None:
        fail(f"no cluster {args.cluster}")
    ties = {}
    for role, name in roles.items():
        if role.startswith("tielo"):
            net = layout.pin_net.get((name, "L_LO"))
            if net is not None:
                ties[name] = (net, [c for c in layout.connections(net) if c != (name, "L_LO")])
    if len(ties) < 2:
        fail(f"cluster {args.cluster} has fewer than two driving tielo cells")
    full = max(ties, key=lambda name: len(ties[name][1]))
    spare = min(ties, key=lambda name: len(ties[name][1]))
    if full == spare or not ties[spare][1]:
        fail(f"no load to move in cluster {args.cluster}")
    inst, pin = ties[spare][1][0]
    layout.connect(ties[full][0], inst, pin)
    layout.write(args.copy)
    print(f"moved {inst} {pin} from {spare} to {full}, which drives {len(ties[full][1]) + 1} pins")


if __name__ == "__main__":
    main()
