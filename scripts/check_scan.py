#!/usr/bin/env python3
# ==============================================================================
# check_scan.py
# Scan shift simulation through every chain of a netlist
# ==============================================================================

import argparse
import os
import re

from check_common import (CheckError, ROOT, cell_models, count_instances, finish,
                          main_guard, require_command, require_files, run_logged,
                          sram_models, write_file_list)

CHAINS = {"dfr_link": 4, "dfr_top": 20}
BENCH = {"dfr_link": "scan_link_tb", "dfr_top": "scan_top_tb"}
SCAN_CELLS = r"sg13g2_sdf\w+"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--link-netlist", help="the partition's netlist, for the top")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--build", required=True)
    parser.add_argument("--max-chain", type=int, default=1250)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--expect-failure", metavar="FAILURE")
    args = parser.parse_args()

    # --------------------------------------------------------------------------
    # Inputs
    # --------------------------------------------------------------------------
    netlists = [args.netlist]
    if args.level == "dfr_top":
        if not args.link_netlist:
            raise CheckError("the top needs --link-netlist")
        netlists = [args.link_netlist, args.netlist]
    models = cell_models() + sram_models()
    require_files(*netlists, *models)
    simulator = require_command(args.sim)

    scan_flops = count_instances(args.netlist, SCAN_CELLS)
    if args.level == "dfr_top":
        partitions = count_instances(args.netlist, "dfr_link")
        if partitions != 4:
            raise CheckError(f"{args.netlist} holds {partitions} dfr_link instances, not 4")
        scan_flops += partitions * count_instances(args.link_netlist, SCAN_CELLS)
    if scan_flops == 0:
        raise CheckError("no scan flip-flops in the netlists")

    # --------------------------------------------------------------------------
    # Simulation
    # --------------------------------------------------------------------------
    bench = BENCH[args.level]
    build = os.path.abspath(args.build)
    file_list = os.path.join(build, "files.f")
    write_file_list(file_list, models + ["+define+FUNCTIONAL"]
                    + [os.path.abspath(path) for path in netlists]
                    + [os.path.join(ROOT, "checks", "scan_chain_check.sv"),
                       os.path.join(ROOT, "checks", bench + ".sv")])
    log = os.path.join(build, "sim.log")
    print(f"scan shift: {args.level} on {' '.join(netlists)}")
    status, lines = run_logged(simulator + ["-f", file_list, "--top", bench], log, args.timeout)

    # --------------------------------------------------------------------------
    # Result
    # --------------------------------------------------------------------------
    lengths = {}
    error_counts = {}
    first_errors = {}
    other_errors = []
    verdict = None
    for line in lines:
        match = re.match(r"chain (\d+) length (\d+) errors (\d+)$", line)
        if match:
            chain = int(match.group(1))
            lengths[chain] = int(match.group(2))
            error_counts[chain] = int(match.group(3))
            continue
        match = re.match(r"ERROR chain (\d+): (.*)", line)
        if match:
            first_errors.setdefault(int(match.group(1)), match.group(2))
        elif line.startswith("ERROR "):
            other_errors.append(line[6:])
        elif re.match(r"SCAN (PASS|FAIL)", line):
            verdict = line
    if verdict is None:
        raise CheckError(f"no verdict from the bench (exit {status}, log {log})")
    if status != 0 and verdict == "SCAN PASS":
        raise CheckError(f"the simulator exited {status} after the bench passed (log {log})")

    failures = []
    for chain, count in sorted(error_counts.items()):
        if count:
            failures.append(f"chain {chain}: {first_errors.get(chain, 'errors')} ({count} errors)")
    failures += ["bench: " + error for error in other_errors]
    if "watchdog" in verdict:
        failures.append("bench: watchdog")
    missing = sorted(set(range(CHAINS[args.level])) - set(lengths))
    if missing:
        failures.append(f"chain lengths: no result for chains {missing}")

    print(f"{'Chain':>5}  {'Length':>6}  {'Errors':>6}")
    for chain in sorted(lengths):
        print(f"{chain:>5}  {lengths[chain]:>6}  {error_counts[chain]:>6}")
        if lengths[chain] > args.max_chain:
            failures.append(f"chain {chain}: {lengths[chain]} flip-flops, limit {args.max_chain}")
    total = sum(length for length in lengths.values())
    print(f"chains hold {total} flip-flops, the netlists {scan_flops} scan flip-flops")
    if total != scan_flops:
        failures.append(f"chain lengths: {total} flip-flops in chains, {scan_flops} in the netlists")
    if verdict != "SCAN PASS" and not failures:
        failures.append("bench: " + verdict)

    return finish("scan shift", failures, args.expect_failure)


if __name__ == "__main__":
    main_guard("scan shift", main)
