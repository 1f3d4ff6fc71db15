#!/usr/bin/env python3
# ==============================================================================
# run_case.py
# Netlist patch with one connection altered
# ==============================================================================

# The patch is made from the release and the new synthesis, must pass its own
# verification, and is then altered as the case says. The verification of the
# altered copy must stop with the case's text; a pass of it fails the case.

import argparse
import json
import os
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))

from check_common import CheckError, ROOT, main_guard, require_files, run_logged


def patch_command(args, libraries):
    command = [sys.executable, os.path.join(ROOT, "flow", "eco_patch.py"),
               "--start", os.path.join(args.release, "final.v"),
               "--old", os.path.join(args.release, "synth.v"),
               "--new", args.new_synth]
    for library in libraries:
        command += ["--liberty", library]
    return command


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="edit of the patch")
    parser.add_argument("--release", required=True, help="build folder of the release with final.v and synth.v")
    parser.add_argument("--new-synth", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--link-lib", default=os.path.join(ROOT, "build", "dfr_link", "dfr_link_slow.lib"))
    parser.add_argument("--work", required=True, help="scratch folder, emptied first")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    cell_library = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
    require_files(args.case, os.path.join(args.release, "final.v"), os.path.join(args.release, "synth.v"),
                  args.new_synth, cell_library, args.link_lib)
    with open(args.case) as handle:
        case = json.load(handle)
    work = os.path.abspath(args.work)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    command = patch_command(args, [cell_library, args.link_lib])

    # --------------------------------------------------------------------------
    # Patch as made
    # --------------------------------------------------------------------------
    patch = os.path.join(work, "patch.json")
    status, lines = run_logged(command + ["--out", patch, "--summary", os.path.join(work, "patch.txt")],
                               os.path.join(work, "make.log"), args.timeout)
    if status != 0:
        print("\n".join(line for line in lines if "error" in line or "FAILED" in line or "seed" in line))
        print(f"eco_patch case: FAIL, the patch itself does not verify (log {os.path.join(work, 'make.log')})")
        return 1

    # --------------------------------------------------------------------------
    # Altered copy
    # --------------------------------------------------------------------------
    with open(patch) as handle:
        data = json.load(handle)
    edit = case["edit"]
    entries = [entry for entry in data[edit["section"]] if entry.get("name") == edit["name"]]
    if len(entries) != 1 or entries[0]["pins"].get(edit["pin"]) != edit["old"]:
        raise CheckError(f"the patch has no {edit['name']}.{edit['pin']} on {edit['old']}; the case no longer applies")
    entries[0]["pins"][edit["pin"]] = edit["new"]
    altered = os.path.join(work, "altered.json")
    with open(altered, "w") as handle:
        json.dump(data, handle, indent=1)
    print(f"case {os.path.relpath(args.case, ROOT)}: {edit['name']}.{edit['pin']} moved from {edit['old']} "
          f"to {edit['new']}")

    # --------------------------------------------------------------------------
    # Verification of the altered copy
    # --------------------------------------------------------------------------
    log = os.path.join(work, "check.log")
    status, lines = run_logged(command + ["--check", altered], log, args.timeout)
    for line in lines[-12:]:
        print(line)
    if status == 1 and any(case["expect_failure"] in line for line in lines):
        print(f"eco_patch case: PASS, the verification stopped as it must ({case['expect_failure']})")
        return 0
    print(f"eco_patch case: FAIL, exit {status} without '{case['expect_failure']}' (log {log})")
    return 1


if __name__ == "__main__":
    main_guard("eco_patch case", main)
