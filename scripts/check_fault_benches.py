#!/usr/bin/env python3
# ==============================================================================
# check_fault_benches.py
# Fault-model runs of the top testbench on the RTL
# ==============================================================================

import argparse
import os

from check_common import (CheckError, ROOT, cell_models, edit_design, finish, main_guard,
                          require_command, require_files, rtl_files, run_logged, sram_models,
                          write_file_list)

# The models are bound into the top's RTL modules, which a flattened or
# mutated netlist no longer has, so these runs stand outside sign-off's
# bench, whose extra benches also run on mutants.
RUNS = [
    ("bist_fail_lag", ["SRAM_FAULT", "BIST_LAG"], ["tb/dfr_sram_fault.sv", "tb/dfr_bist_lag.sv"],
     ["+test=bist_fail_lag"]),
    ("bist_fail_lag control", ["SRAM_FAULT", "BIST_LAG"], ["tb/dfr_sram_fault.sv", "tb/dfr_bist_lag.sv"],
     ["+test=bist_fail_lag", "+no_bist_lag"]),
    ("reset_skew", ["RESET_SKEW"], ["tb/dfr_reset_skew.sv"], ["+test=reset_skew"]),
]
BENCH = ["tb/dfr_tx_pkg.sv", "tb/dfr_axi_driver.sv", "tb/dfr_tap_driver.sv"]
TOP_BENCH = "tb/dfr_top_tb.sv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--build", required=True)
    parser.add_argument("--case", help="RTL edit of a bad case")
    parser.add_argument("--only", help="run only the run of this name")
    parser.add_argument("--expect-failure", help="run name that must fail")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    models = cell_models() + sram_models()
    design = [os.path.join(ROOT, path) for path in rtl_files("dfr_top")]
    require_files(*models, *design)
    simulator = require_command(args.sim)
    notes = []
    if args.case:
        design, note = edit_design(args.case, design, build)
        notes.append(note)

    failures = []
    runs = [run for run in RUNS if args.only is None or run[0] == args.only]
    if not runs:
        raise CheckError(f"no run named {args.only}")
    for index, (name, defines, bench, plusargs) in enumerate(runs):
        folder = os.path.join(build, f"run{index}")
        files = [os.path.join(ROOT, path) for path in BENCH[:1] + bench + BENCH[1:] + [TOP_BENCH]]
        require_files(*files)
        file_list = os.path.join(folder, "files.f")
        write_file_list(file_list, models + ["+define+" + define for define in defines] + design + files)
        status, lines = run_logged(simulator + ["-f", file_list, "--top", "dfr_top_tb",
                                                "--timescale", "1ns/1ps", "--seed", "1"] + plusargs,
                                   os.path.join(folder, "sim.log"), args.timeout)
        # The simulator's own notes may follow the bench's last line, so the
        # verdict is the last line that the bench itself prints
        text = [line.strip() for line in lines if line.strip()]
        verdicts = [line for line in text if line.startswith("BENCH ")]
        passed = status == 0 and verdicts and verdicts[-1] == "BENCH PASS" \
            and not any("BENCH FAIL" in line for line in text)
        errors = [line for line in text if line.startswith("ERROR")]
        print(f"{name}: {'pass' if passed else 'FAIL'}" + ("" if passed else f" ({errors[0] if errors else 'exit ' + str(status)})"))
        if not passed:
            failures.append(f"{name}: " + (errors[0] if errors else f"exit {status}, last line {text[-1] if text else 'none'}"))
    return finish("fault benches", failures, args.expect_failure, notes)


if __name__ == "__main__":
    main_guard("fault benches", main)
