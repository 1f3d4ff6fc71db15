#!/usr/bin/env python3
# ==============================================================================
# check_mbist.py
# Memory BIST of the top netlist through the TAP
# ==============================================================================

import argparse
import os
import re

from check_common import (CheckError, ROOT, apply_edit, cell_models, finish, main_guard,
                          require_command, require_files, run_logged, sram_models,
                          write_file_list)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--link-netlist", required=True)
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--build", required=True)
    parser.add_argument("--case", help="edit of the SRAM model for a bad case")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--expect-failure", metavar="FAILURE")
    args = parser.parse_args()

    # --------------------------------------------------------------------------
    # Inputs
    # --------------------------------------------------------------------------
    build = os.path.abspath(args.build)
    netlists = [os.path.abspath(path) for path in (args.link_netlist, args.top_netlist)]
    models = cell_models() + sram_models()
    require_files(*netlists, *models)
    simulator = require_command(args.sim)
    notes = []
    if args.case:
        source, copy = apply_edit(args.case, os.path.join(build, "models"))
        models = [copy if path == source else path for path in models]
        if copy not in models:
            raise CheckError(f"{args.case} edits no SRAM model")
        notes.append(f"SRAM model edited by {os.path.relpath(args.case, ROOT)}")

    # --------------------------------------------------------------------------
    # Simulation
    # --------------------------------------------------------------------------
    file_list = os.path.join(build, "files.f")
    write_file_list(file_list, models + ["+define+FUNCTIONAL"] + netlists
                    + [os.path.join(ROOT, "checks", "mbist_top_tb.sv")])
    log = os.path.join(build, "sim.log")
    print(f"memory BIST through the TAP on {' '.join(netlists)}")
    status, lines = run_logged(simulator + ["-f", file_list, "--top", "mbist_top_tb"],
                               log, args.timeout)

    # --------------------------------------------------------------------------
    # Result
    # --------------------------------------------------------------------------
    verdict = None
    result = None
    errors = []
    for line in lines:
        if line.startswith("status at "):
            print(line)
        match = re.match(r"result done ([01xz]{4}) fail ([01xz]{4})$", line)
        if match:
            result = match.groups()
        elif line.startswith("ERROR "):
            errors.append(line[6:])
        elif re.match(r"MBIST (PASS|FAIL)", line):
            verdict = line
    if verdict is None or result is None:
        raise CheckError(f"no result from the bench (exit {status}, log {log})")
    if status != 0 and verdict == "MBIST PASS":
        raise CheckError(f"the simulator exited {status} after the bench passed (log {log})")

    done, fail = result
    print(f"done {done} (partitions 3..0), fail {fail}")
    failures = []
    if done != "1111":
        failures.append(f"done: {done}, expected 1111")
    if fail != "0000":
        failures.append(f"fail: {fail}, expected 0000")
    failures += ["bench: " + error for error in errors if not error.startswith(("done", "fail"))]
    if verdict != "MBIST PASS" and not failures:
        failures.append("bench: " + verdict)

    return finish("memory BIST", failures, args.expect_failure, notes)


if __name__ == "__main__":
    main_guard("memory BIST", main)
