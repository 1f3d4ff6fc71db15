#!/usr/bin/env python3
# ==============================================================================
# check_xprop.py
# Four-state simulation: control outputs known after reset
# ==============================================================================

import argparse
import os
import re

from check_common import (CheckError, ROOT, cell_models, edit_design, finish, main_guard,
                          require_command, require_files, rtl_files, run_logged, sram_models,
                          write_file_list)


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", action="store_true", help="the top's RTL from its design file")
    source.add_argument("--netlists", nargs=2, metavar=("TOP", "LINK"))
    parser.add_argument("--design", default="dfr_top", help="design file of the top's RTL")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--build", required=True)
    parser.add_argument("--case", help="edit of an RTL file for a bad case")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--expect-failure", metavar="FAILURE")
    args = parser.parse_args()

    # --------------------------------------------------------------------------
    # Inputs
    # --------------------------------------------------------------------------
    build = os.path.abspath(args.build)
    models = cell_models() + sram_models()
    if args.rtl:
        design = [os.path.join(ROOT, path) for path in rtl_files(args.design)]
    else:
        design = [os.path.abspath(path) for path in reversed(args.netlists)]
    require_files(*models, *design)
    simulator = require_command(args.sim)
    notes = []
    if args.case:
        if not args.rtl:
            raise CheckError("a bad case edits the RTL")
        design, note = edit_design(args.case, design, build)
        notes.append(note)

    # --------------------------------------------------------------------------
    # Simulation
    # --------------------------------------------------------------------------
    file_list = os.path.join(build, "files.f")
    write_file_list(file_list, models + ["+define+FUNCTIONAL"] + design
                    + [os.path.join(ROOT, "checks", "xprop_top_tb.sv")])
    log = os.path.join(build, "sim.log")
    print(f"control outputs after reset, {'RTL' if args.rtl else 'netlists'} of dfr_top")
    status, lines = run_logged(simulator + ["-f", file_list, "--top", "xprop_top_tb"],
                               log, args.timeout)

    # --------------------------------------------------------------------------
    # Result
    # --------------------------------------------------------------------------
    verdict = None
    checked = None
    unknown = {}
    other = []
    for line in lines:
        match = re.match(r"ERROR (.+) is ([01xz]+) at ([\d.]+) ns$", line)
        if match:
            unknown.setdefault(match.group(1), (match.group(2), match.group(3)))
            continue
        match = re.match(r"(\d+) values checked$", line)
        if match:
            checked = int(match.group(1))
        elif line.startswith("ERROR "):
            other.append(line[6:])
        elif line.startswith(("checking from", "ID ", "RESET_STATUS")):
            print(line)
        elif re.match(r"XPROP (PASS|FAIL)", line):
            verdict = line
    if verdict is None:
        raise CheckError(f"no verdict from the bench (exit {status}, log {log})")
    if status != 0 and verdict == "XPROP PASS":
        raise CheckError(f"the simulator exited {status} after the bench passed (log {log})")

    failures = [f"unknown {name}: {value} first at {time} ns" for name, (value, time) in unknown.items()]
    failures += ["bench: " + error for error in other]
    if "watchdog" in verdict:
        failures.append("bench: watchdog")
    if not checked and not failures:
        failures.append("bench: no value was checked")
    if verdict != "XPROP PASS" and not failures:
        failures.append("bench: " + verdict)
    if checked:
        print(f"{checked} output values checked")

    return finish("control outputs", failures, args.expect_failure, notes)


if __name__ == "__main__":
    main_guard("control outputs", main)
