#!/usr/bin/env python3
# ==============================================================================
# drop_net.py
# SPEF copy without one net's parasitics
# ==============================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--net", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    # The net is found by name in the name map, or by its own name where the
    # file has no map
    with open(args.source) as source:
        lines = source.readlines()
    index = args.net
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[1] == args.net:
            index = fields[0]
            break
        if line.startswith("*D_NET"):
            break

    dropped = False
    skipping = False
    with open(args.target, "w") as target:
        for line in lines:
            if line.startswith("*D_NET") and line.split()[1] == index:
                skipping = True
                dropped = True
            if not skipping:
                target.write(line)
            elif line.startswith("*END"):
                skipping = False
    if not dropped:
        sys.exit(f"drop_net.py: no net {args.net} in {args.source}")


if __name__ == "__main__":
    main()
