#!/usr/bin/env python3
# ==============================================================================
# check_flat_timing.py
# Flat timing across the top and its partitions
# ==============================================================================

import argparse
import filecmp
import itertools
import math
import os
import re
import shutil

from check_common import (CheckError, ROOT, apply_edit, finish, main_guard, require_command,
                          require_files, run_logged)

CORNERS = ("slow", "fast")
MODES = ("func", "bist")
CLOCKS = ("clk", "axi_clk", "tck")

# Port groups of the interface constraints, with each group's direction and
# the reference of its budget
PORT_GROUPS = {
    "lanes":       ("input",  "pin"),
    "tx_event":    ("input",  "pin"),
    "sample":      ("output", "pin"),
    "axi_inputs":  ("input",  "pin"),
    "axi_outputs": ("output", "pin"),
    "scan_in":     ("input",  "mean"),
    "scan_out":    ("output", "mean"),
    "tap_inputs":  ("input",  "mean"),
    "tdo":         ("output", "mean"),
}
SIDES = ("setup", "hold")

# Clock limits of the specification and the budgets of the plan, ns
INSERTION_LIMIT = 5.1
INSERTION_BUDGET = 2.7
SKEW_LIMIT = 0.8
SKEW_BUDGET = 0.7
SRAM_CLOCK_PINS = 64

# A netlist that does not match its SPEF leaves thousands of nets partly
# annotated. A few nets that cross the partition edge may stay so.
PARTIAL_LIMIT = 100

# Drivers that may stay without parasitics, by the loads on their net: an
# output with no net, or a net that only its driver touches (the SRAMs'
# unread port A data, buffers left without a load), has no wire to extract.
NO_WIRE = {-1: "output without a net", 0: "net without a load"}

ARRIVALS = ("insertion", "skew", "registers", "srams", "sample_registers")


def tcl_words(line):
    return [word[1:-1] if word.startswith("{") else word
            for word in re.findall(r"\{[^{}]*\}|\S+", line)]


def finite(words):
    values = [float(word) for word in words]
    if not all(math.isfinite(value) for value in values):
        raise ValueError(words)
    return values


def read_line(results, words):
    """Files one line of results. A line of another form raises ValueError."""
    kind = words[0]
    if kind == "port" and len(words) == 4 and words[3] == "none":
        group, side = words[1:3]
        if group not in PORT_GROUPS or side not in SIDES or (group, side) in results["ports"]:
            raise ValueError(words)
        results["ports"][group, side] = None
    elif kind == "port" and len(words) == 8:
        group, side = words[1:3]
        if group not in PORT_GROUPS or side not in SIDES or (group, side) in results["ports"]:
            raise ValueError(words)
        results["ports"][group, side] = (*finite(words[3:6]), words[6], words[7])
    elif kind in SIDES and len(words) == 5:
        results["groups"][kind, words[1]] = (finite(words[2:3])[0], words[3], words[4])
    elif kind == "internal" and len(words) == 6 and words[1] in SIDES:
        results["internal"][words[1], words[2]] = (finite(words[3:4])[0], words[4], words[5])
    elif kind in ("unannotated", "partial") and len(words) == 2:
        results[kind] = int(words[1])
    elif kind == "driver" and len(words) == 4:
        name = re.sub(r"\\([][])", r"\1", words[1])
        results["drivers"].append((name, int(words[2]), words[3]))
    elif words == ["clock", "ideal"]:
        results["ideal"] = True
    elif kind == "pins" and len(words) == 4:
        results["pins"] = tuple(int(word) for word in words[1:])
    elif kind == "unclocked" and len(words) == 3:
        results["unclocked"] = (int(words[1]), words[2].split())
    elif kind == "sample_launch" and len(words) == 4:
        results["sample_launch"] = (int(words[1]), int(words[2]), words[3].split())
    elif kind in ARRIVALS and len(words) == 6:
        count, earliest, latest = int(words[1]), *finite([words[2], words[4]])
        results[kind] = (count, earliest, words[3], latest, words[5])
    else:
        raise ValueError(words)


def read_results(path):
    """Parses the timing script's results. Any other line is an error."""
    results = {"ports": {}, "groups": {}, "internal": {}, "drivers": []}
    require_files(path)
    for line in open(path).read().splitlines():
        try:
            read_line(results, tcl_words(line))
        except (IndexError, ValueError):
            raise CheckError(f"{path}: unparsed line: {line}")
    for key in ("unannotated", "partial"):
        if key not in results:
            raise CheckError(f"{path}: no {key} count")
    if len(results["drivers"]) != results["unannotated"]:
        raise CheckError(f"{path}: {results['unannotated']} drivers without parasitics, "
                         f"{len(results['drivers'])} named")
    missing = [f"{group} {side}" for group in PORT_GROUPS for side in SIDES
               if (group, side) not in results["ports"]]
    if missing:
        raise CheckError(f"{path}: no result for the port groups {', '.join(missing)}")
    if not results.get("ideal"):
        for key in ("pins", "unclocked", "sample_launch") + ARRIVALS:
            if key not in results:
                raise CheckError(f"{path}: no {key} line")
    return results


def estimate(pnr, level, database, spef, log, timeout):
    require_files(database)
    env = dict(os.environ, ESTIMATE_LEVEL=level, ESTIMATE_DATABASE=database, ESTIMATE_SPEF=spef)
    script = os.path.join(ROOT, "checks", "estimate_parasitics.tcl")
    status, _ = run_logged(pnr + [script], log, timeout, env=env)
    if status != 0 or not os.path.isfile(spef):
        raise CheckError(f"parasitic estimate of {level} failed (log {log})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--link-netlist", required=True)
    parser.add_argument("--top-spef", help="SPEF of the top, %% for the corner")
    parser.add_argument("--link-spef", help="SPEF of the partition, %% for the corner")
    parser.add_argument("--estimate", nargs=2, metavar=("TOP_DB", "LINK_DB"),
                        help="estimate parasitics from placed databases, with ideal clocks")
    parser.add_argument("--sdc", default="constraints/dfr_top/%.sdc",
                        help="constraints of the top, %% for the mode")
    parser.add_argument("--pnr", required=True, help="place-and-route command")
    parser.add_argument("--build", required=True)
    parser.add_argument("--case", help="edit of the constraints for a bad case")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--expect-failure", metavar="FAILURE")
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    pnr = require_command(args.pnr)
    require_files(args.top_netlist, args.link_netlist)
    notes = []

    # Both corners read copies, because the flow may rewrite its outputs
    # while the check runs.
    inputs = os.path.join(build, "inputs")
    os.makedirs(inputs, exist_ok=True)

    copies = {}

    def snapshot(path, name):
        if path not in copies:
            copies[path] = os.path.join(inputs, name)
            shutil.copyfile(path, copies[path])
        return copies[path]

    netlists = [snapshot(args.top_netlist, "dfr_top.v"), snapshot(args.link_netlist, "dfr_link.v")]

    # --------------------------------------------------------------------------
    # Parasitics
    # --------------------------------------------------------------------------
    spefs = {}
    if args.estimate:
        for level, database in zip(("dfr_top", "dfr_link"), args.estimate):
            spef = os.path.join(inputs, level + ".spef")
            require_files(database)
            estimate(pnr, level, snapshot(database, level + ".odb"), spef,
                     os.path.join(build, f"estimate_{level}.log"), args.timeout)
            for corner in CORNERS:
                spefs[level, corner] = spef
        notes.append("parasitics estimated from placement, one estimate for both corners; "
                     "clocks ideal, so clock insertion and skew are not measured")
    else:
        if not args.top_spef or not args.link_spef:
            raise CheckError("give --top-spef and --link-spef, or --estimate")
        for level, pattern in (("dfr_top", args.top_spef), ("dfr_link", args.link_spef)):
            if "%" not in pattern:
                raise CheckError(f"{pattern}: the SPEF names no corner (%), and each corner "
                                 "needs its own extraction")
        for corner in CORNERS:
            for level, pattern in (("dfr_top", args.top_spef), ("dfr_link", args.link_spef)):
                path = pattern.replace("%", corner)
                require_files(path)
                spefs[level, corner] = snapshot(path, f"{level}_{corner}.spef")
        for level in ("dfr_top", "dfr_link"):
            if filecmp.cmp(spefs[level, "slow"], spefs[level, "fast"], shallow=False):
                raise CheckError(f"the slow and fast SPEF of {level} are the same file content")

    # --------------------------------------------------------------------------
    # Constraints
    # --------------------------------------------------------------------------
    # The constraints source each other by paths from the project root, so a
    # bad case runs in a copy of the root's constraints folder.
    workdir = ROOT
    if args.case:
        workdir = os.path.join(build, "root")
        if os.path.isdir(workdir):
            shutil.rmtree(workdir)
        shutil.copytree(os.path.join(ROOT, "constraints"), os.path.join(workdir, "constraints"))
        apply_edit(args.case, os.path.join(workdir, "constraints", "dfr_top"))
        notes.append(f"constraints edited by {os.path.relpath(args.case, ROOT)}")
    for mode in MODES:
        require_files(os.path.join(workdir, args.sdc.replace("%", mode)))

    # --------------------------------------------------------------------------
    # Timing, one corner and mode a session
    # --------------------------------------------------------------------------
    script = os.path.join(ROOT, "checks", "flat_timing.tcl")
    results = {}
    for corner, mode in itertools.product(CORNERS, MODES):
        key = corner.upper()
        name = f"{corner}_{mode}"
        output = os.path.join(build, f"{name}.txt")
        if os.path.exists(output):
            os.remove(output)
        env = dict(os.environ,
                   FLAT_RESULTS=output,
                   FLAT_CELL_LIB=os.environ.get("LIB_" + key, ""),
                   FLAT_SRAM_LIB=os.environ.get("SRAM_LIB_" + key, ""),
                   FLAT_TOP_NETLIST=netlists[0], FLAT_LINK_NETLIST=netlists[1],
                   FLAT_TOP_SPEF=spefs["dfr_top", corner],
                   FLAT_LINK_SPEF=spefs["dfr_link", corner],
                   FLAT_CLOCK_TREE="0" if args.estimate else "1",
                   FLAT_SDC=args.sdc.replace("%", mode))
        require_files(env["FLAT_CELL_LIB"], env["FLAT_SRAM_LIB"])
        log = os.path.join(build, f"{name}.log")
        status, _ = run_logged(pnr + [script], log, args.timeout, cwd=workdir, env=env)
        if status != 0:
            raise CheckError(f"timing at the {corner} corner in {mode} mode stopped with exit "
                             f"{status} (log {log})")
        results[corner, mode] = read_results(output)

    # --------------------------------------------------------------------------
    # Parasitics judged
    # --------------------------------------------------------------------------
    failures = []
    print(f"flat timing of {args.top_netlist} with {args.link_netlist} in u_link0..3")
    if args.estimate:
        print("parasitics: placement estimate")
    else:
        print(f"parasitics: {args.top_spef} and {args.link_spef}, % = slow, fast")
    print("Drivers without parasitics, by level, cell and pin, with the reason they may stay "
          "so. The full list of each session is in its *_unannotated.txt.")
    print(f"{'Corner':<6}  {'Mode':<4}  {'Count':>5}  {'Level':<8}  {'Cell/pin':<44}  Reason")
    for (corner, mode), result in results.items():
        kinds = {}
        loaded = 0
        for driver, loads, cell in result["drivers"]:
            if loads not in NO_WIRE:
                loaded += 1
                if not args.estimate:
                    failures.append(f"parasitics {corner} {mode}: {driver} ({cell}) drives "
                                    f"{loads} loads without parasitics")
                continue
            level = "u_link*" if re.match(r"u_link\d/", driver) else "dfr_top"
            kinds.setdefault((level, f"{cell}/{driver.split('/')[-1].split('[')[0]}",
                              NO_WIRE[loads]), []).append(driver)
        for (level, pin, reason), drivers in sorted(kinds.items()):
            print(f"{corner:<6}  {mode:<4}  {len(drivers):>5}  {level:<8}  {pin:<44}  {reason}")
        if result["partial"] > PARTIAL_LIMIT:
            failures.append(f"parasitics {corner} {mode}: {result['partial']} drivers partly "
                            "annotated, the SPEF does not match its netlist")
        notes.append(f"{corner} {mode}: {result['unannotated']} drivers without parasitics, "
                     f"{loaded} of them with loads, {result['partial']} partly annotated")
        if args.estimate and loaded:
            notes.append(f"{corner} {mode}: the placement estimate leaves {loaded} nets with "
                         "loads without parasitics, not judged because the estimate is no "
                         "extraction")
        list_file = os.path.join(build, f"{corner}_{mode}_unannotated.txt")
        with open(list_file, "w") as handle:
            for driver, loads, cell in result["drivers"]:
                handle.write(f"{driver} {loads} {cell}\n")

    # --------------------------------------------------------------------------
    # Port groups
    # --------------------------------------------------------------------------
    print("Port groups, each from the reference of its budget: pin is the edge at the clk or "
          "axi_clk pin, mean the mean clock arrival that the constraints name. Latency is the "
          "clock network delay on the launch and capture side of the worst path.")
    print(f"{'Corner':<6}  {'Mode':<4}  {'Group':<11}  {'From':<4}  {'Check':<5}  "
          f"{'Slack ns':>8}  {'Launch ns':>9}  {'Capture ns':>10}  Start .. end")
    for (corner, mode), result in results.items():
        for group, (direction, reference) in PORT_GROUPS.items():
            for side in SIDES:
                entry = result["ports"][group, side]
                if entry is None:
                    print(f"{corner:<6}  {mode:<4}  {group:<11}  {reference:<4}  {side:<5}  "
                          f"{'none':>8}")
                    failures.append(f"{side} {corner} {mode} {group}: no timed path")
                    continue
                slack, launch, capture, start, end = entry
                print(f"{corner:<6}  {mode:<4}  {group:<11}  {reference:<4}  {side:<5}  "
                      f"{slack:>8.3f}  {launch:>9.3f}  {capture:>10.3f}  {start} .. {end}")

                # The port's side of a pin budget has no latency. One that has
                # some counts from a reference pin, which the pin reading bars.
                outside = launch if direction == "input" else capture
                if reference == "pin" and not args.estimate and abs(outside) > 0.0005:
                    failures.append(f"reference {corner} {mode} {group}: the port's clock "
                                    f"has a latency of {outside:.3f} ns, so its {side} budget "
                                    "does not count from the clock pin")
                if slack < 0:
                    failures.append(f"{side} {corner} {mode} {group}: {slack:.3f} ns from "
                                    f"{start} to {end}, clock latency {launch:.3f} ns launch, "
                                    f"{capture:.3f} ns capture")

    # --------------------------------------------------------------------------
    # Path groups
    # --------------------------------------------------------------------------
    print("Worst slack by path group, over all paths and over register-to-register paths "
          "alone.")
    print(f"{'Corner':<6}  {'Mode':<4}  {'Group':<12}  {'Paths':<9}  {'Check':<5}  "
          f"{'Slack ns':>8}  Start .. end")
    for (corner, mode), result in results.items():
        for clock in CLOCKS:
            if ("setup", clock) not in result["groups"] or ("setup", clock) not in \
                    result["internal"]:
                raise CheckError(f"no setup path of {clock} at the {corner} corner in {mode} "
                                 "mode")
        for paths, table in (("all", result["groups"]), ("registers", result["internal"])):
            for (side, group), (slack, start, end) in sorted(table.items(),
                                                             key=lambda item: item[0][::-1]):
                print(f"{corner:<6}  {mode:<4}  {group:<12}  {paths:<9}  {side:<5}  "
                      f"{slack:>8.3f}  {start} .. {end}")
                if slack < 0:
                    where = "" if paths == "all" else " between registers"
                    failures.append(f"{side} {corner} {mode} {group}{where}: {slack:.3f} ns "
                                    f"from {start} to {end}")

    # --------------------------------------------------------------------------
    # Clock insertion and skew
    # --------------------------------------------------------------------------
    print(f"Clock clk at every register and SRAM clock pin, the partitions' through their "
          f"netlists: insertion with the constraints' derate, the rest without.")
    print(f"{'Corner':<6}  {'Mode':<4}  {'Figure':<16}  {'Pins':>5}  {'ns':>6}  {'Budget':>6}  "
          f"{'Limit':>6}  Where")
    for (corner, mode), result in results.items():
        if result.get("ideal"):
            failures.append(f"clock {corner} {mode}: insertion and skew not measured "
                            "(ideal clocks)")
            continue
        registers, srams, partition = result["pins"]
        count = result["insertion"][0]
        if count != registers + srams or srams != SRAM_CLOCK_PINS \
                or result["skew"][0] != count:
            failures.append(f"clock {corner} {mode}: {count} of {registers} register and "
                            f"{srams} SRAM clock pins have an arrival ({SRAM_CLOCK_PINS} SRAM "
                            "pins expected)")
        unclocked, names = result["unclocked"]
        if unclocked:
            failures.append(f"clock {corner} {mode}: {unclocked} register clock pins have no "
                            f"clock ({', '.join(names)})")
        ends, foreign, names = result["sample_launch"]
        if foreign or result["sample_registers"][0] == 0:
            failures.append(f"clock {corner} {mode}: {foreign} of the sample bus's launch "
                            f"cells are no clk register ({', '.join(names)})")
        notes.append(f"{corner} {mode}: {registers} register clock pins of clk, {partition} of "
                     f"them in the partitions, and {srams} SRAM clock pins; {ends} sample "
                     f"outputs launched from {result['sample_registers'][0]} registers")

        for figure in ARRIVALS:
            pins, earliest, earliest_pin, latest, latest_pin = result[figure]
            if figure == "insertion":
                value, budget, limit, where = latest, INSERTION_BUDGET, INSERTION_LIMIT, latest_pin
            else:
                value = latest - earliest
                where = f"{earliest_pin} .. {latest_pin}"
                budget, limit = (SKEW_BUDGET, SKEW_LIMIT) if figure == "skew" else (None, None)
            columns = [f"{budget:>6.1f}" if budget else f"{'-':>6}",
                       f"{limit:>6.1f}" if limit else f"{'-':>6}"]
            print(f"{corner:<6}  {mode:<4}  {figure:<16}  {pins:>5}  {value:>6.3f}  "
                  f"{columns[0]}  {columns[1]}  {where}")
            if limit and value > limit:
                failures.append(f"clock {corner} {mode}: {figure} {value:.3f} ns over "
                                f"{limit} ns ({where})")
            elif budget and value > budget:
                notes.append(f"{corner} {mode}: {figure} {value:.3f} ns is over the plan's "
                             f"{budget} ns")

    return finish("flat timing", failures, args.expect_failure, notes)

if __name__ == "__main__":
    main_guard("flat timing", main)
