#!/usr/bin/env python3
# ==============================================================================
# bypass_lockup.py
# Layout copy with one scan lockup latch taken out
# ==============================================================================

# The latch and its tie go, and the nets on either side of the latch are
# joined, so the chain runs straight from the segment's last register on.

import argparse
import re
import sys


def section_span(text, name):
    match = re.search(rf"\n{name}\s+(\d+)\s*;(.*?)\nEND {name}", text, re.S)
    if not match:
        sys.exit(f"no {name} section")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF with lockup latches")
    parser.add_argument("copy")
    parser.add_argument("--cell", default="sg13g2_dllrq_1")
    args = parser.parse_args()

    text = open(args.layout).read()

    # --------------------------------------------------------------------------
    # Latch and tie
    # --------------------------------------------------------------------------
    components = section_span(text, "COMPONENTS")
    statements = components.group(2).split(";")
    latches = [re.search(r"-\s+(\S+)", s).group(1) for s in statements
               if re.search(rf"-\s+\S+\s+{args.cell}\b", s)]
    if not latches:
        sys.exit(f"no {args.cell} in {args.layout}")
    latch = sorted(latches)[0]

    nets = section_span(text, "NETS")
    net_statements = nets.group(2).split(";")
    pin = re.compile(r"\(\s*" + re.escape(latch) + r"\s+(\w+)\s*\)")

    def net_of(latch_pin):
        found = [index for index, s in enumerate(net_statements)
                 if any(p == latch_pin for p in pin.findall(s.split("+")[0]))]
        if len(found) != 1:
            sys.exit(f"{len(found)} nets on {latch} {latch_pin}")
        return found[0]

    data, output, reset = net_of("D"), net_of("Q"), net_of("RESET_B")
    tie = re.search(r"\(\s*(\S+)\s+L_HI\s*\)", net_statements[reset].split("+")[0])
    if not tie:
        sys.exit(f"no tie cell on {latch} RESET_B")
    removed_components = {latch, tie.group(1)}

    # --------------------------------------------------------------------------
    # Nets joined around the latch
    # --------------------------------------------------------------------------
    head, _, tail = net_statements[output].partition("+")
    loads = [c for c in re.findall(r"\([^)]*\)", head) if not pin.fullmatch(c)]
    data_head, plus, data_tail = net_statements[data].partition("+")
    data_head = pin.sub("", data_head).rstrip() + " " + " ".join(loads) + " "
    net_statements[data] = data_head + plus + data_tail
    for index, statement in enumerate(net_statements):
        if index != data:
            net_statements[index] = pin.sub("", statement)
    dropped = {output, reset}
    kept_nets = [s for index, s in enumerate(net_statements) if index not in dropped]

    kept_components = [s for s in statements
                       if not (re.search(r"-\s+(\S+)", s) and
                               re.search(r"-\s+(\S+)", s).group(1) in removed_components)]

    # --------------------------------------------------------------------------
    # Copy
    # --------------------------------------------------------------------------
    # Replace from the end of the file so that the earlier span stays valid
    for match, kept, name in sorted([(components, kept_components, "COMPONENTS"),
                                     (nets, kept_nets, "NETS")],
                                    key=lambda item: item[0].start(), reverse=True):
        count = sum(1 for s in kept if s.strip().startswith("-"))
        body = f"\n{name} {count} ;" + ";".join(kept) + f"\nEND {name}"
        text = text[:match.start()] + body + text[match.end():]

    open(args.copy, "w").write(text)
    print(f"took {latch} and its tie {tie.group(1)} out, its chain joined around it")


if __name__ == "__main__":
    main()
