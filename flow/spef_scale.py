#!/usr/bin/env python3
# ============================================================================
# flow/spef_scale.py
# Scale the capacitances of a SPEF file
# ============================================================================

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description="Scale the capacitances of a SPEF file")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    # Capacitance values stand last on *D_NET lines and on the lines of
    # *CAP sections; resistances and connections pass unchanged.
    section = None
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            if line.startswith("*D_NET"):
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * args.factor:.6g}"
                line = " ".join(fields) + "\n"
                section = None
            elif line.startswith("*"):
                section = line.split()[0]
            elif section == "*CAP" and re.match(r"\s*\d", line):
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * args.factor:.6g}"
                line = " ".join(fields) + "\n"
            target.write(line)


if __name__ == "__main__":
    main()
