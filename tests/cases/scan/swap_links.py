#!/usr/bin/env python3
# ==============================================================================
# swap_links.py
# Netlist copy with two scan chain links swapped
# ==============================================================================

# The scan inputs of flip-flop 300 of chain 0 and flip-flop 800 of chain 2
# trade nets, so both chains are cut and each continues in the other.

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


# Repair may put buffers or inverter pairs between a flip-flop and the next
# scan input
def source(net, buffers):
    while net in buffers:
        net = buffers[net]
    return net


def trace(start, by_scan_input, outputs):
    chain = []
    net = start
    while net in by_scan_input and len(chain) <= len(outputs):
        name = by_scan_input[net]
        chain.append(name)
        net = outputs[name]
    return chain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    text = open(args.netlist).read()
    spans = {}
    scan_inputs = {}
    outputs = {}
    buffers = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2)
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        if re.match(r"sg13g2_(buf|dlygate)", master) and "X" in pins:
            buffers[pins["X"]] = pins["A"]
        elif re.match(r"sg13g2_inv_", master) and "Y" in pins:
            buffers[pins["Y"]] = pins["A"]
        elif master.startswith("sg13g2_sdf"):
            spans[name] = match.span(3)
            scan_inputs[name] = pins["SCD"]
            outputs[name] = pins.get("Q")
    by_scan_input = {source(net, buffers): name for name, net in scan_inputs.items()}

    first = trace("scan_in[0]", by_scan_input, outputs)
    second = trace("scan_in[2]", by_scan_input, outputs)
    if len(first) <= 300 or len(second) <= 800:
        sys.exit(f"chains too short to cut: {len(first)}, {len(second)}")
    one = first[300]
    other = second[800]

    # Replace from the end of the file so that the earlier span stays valid
    edits = sorted([(spans[one], scan_inputs[one], scan_inputs[other]),
                    (spans[other], scan_inputs[other], scan_inputs[one])], reverse=True)
    for (begin, end), old, new in edits:
        body = text[begin:end]
        swapped = re.sub(r"\.SCD\(\s*" + re.escape(old) + r"\s*\)", lambda _: f".SCD({new} )", body)
        if swapped == body:
            sys.exit(f"scan input {old} not found")
        text = text[:begin] + swapped + text[end:]

    open(args.copy, "w").write(text)
    print(f"swapped the scan inputs of {one} (chain 0, 301st) and {other} (chain 2, 801st)")


if __name__ == "__main__":
    main()
