# ==============================================================================
# check_common.py
# Helpers shared by the project's own checks
# ==============================================================================

import json
import os
import re
import shlex
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_NAME = "RM_IHPSG13_2P_256x32_c2_bm_bist"


class CheckError(Exception):
    """The check cannot run: a missing input, tool or report line."""


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def require_files(*paths):
    missing = [path for path in paths if not path or not os.path.isfile(path)]
    if missing:
        raise CheckError("missing input: " + ", ".join(str(path) for path in missing))


def require_command(command):
    words = shlex.split(command)
    if not words or shutil.which(words[0]) is None:
        raise CheckError(f"command not found: {command!r}")
    return words


def kit_path(*parts):
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(root, "ihp-sg13g2", "libs.ref", *parts)


def cell_models():
    folder = kit_path("sg13g2_stdcell", "verilog")
    return [os.path.join(folder, "sg13g2_udp.v"), os.path.join(folder, "sg13g2_stdcell.v")]


def sram_models():
    folder = kit_path("sg13g2_sram", "verilog")
    return [os.path.join(folder, SRAM_NAME + ".v"),
            os.path.join(folder, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]


def rtl_files(level):
    with open(os.path.join(ROOT, "designs", level + ".json")) as handle:
        files = json.load(handle)["files"]
    if not files:
        raise CheckError(f"designs/{level}.json lists no RTL")
    return files


# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------

def apply_edit(case_file, destination):
    """Copies the file that a case names into destination and applies its
    edit. The text to replace must occur exactly once, so that a change of
    the source cannot move the edit silently. Returns (source, copy)."""
    with open(case_file) as handle:
        case = json.load(handle)
    source = os.path.expandvars(case["file"])
    if not os.path.isabs(source):
        source = os.path.join(ROOT, source)
    require_files(source)
    with open(source) as handle:
        text = handle.read()
    count = text.count(case["old"])
    if count != 1:
        raise CheckError(f"{case_file}: the text to replace occurs {count} times in {source}")
    os.makedirs(destination, exist_ok=True)
    copy = os.path.join(destination, os.path.basename(source))
    with open(copy, "w") as handle:
        handle.write(text.replace(case["old"], case["new"]))
    return source, copy


def edit_design(case_file, design, build):
    """Applies a bad case's edit to a copy of one of the design's files and
    returns the design's file list with the copy in place, and a note."""
    original, copy = apply_edit(case_file, os.path.join(build, "rtl"))
    if original not in design:
        raise CheckError(f"{case_file} edits a file outside the top's RTL")
    design = [copy if path == original else path for path in design]
    return design, f"{os.path.relpath(original, ROOT)} edited by {os.path.relpath(case_file, ROOT)}"


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

def count_instances(netlist, pattern):
    """Counts instances whose master matches pattern in a flat netlist."""
    expression = re.compile(r"^\s*(" + pattern + r")\s+\S")
    with open(netlist) as handle:
        return sum(1 for line in handle if expression.match(line))


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def run_logged(command, log, timeout, cwd=ROOT, env=None):
    """Runs a command with its output in log. A time-out or a missing
    command is an error of the check, not a result."""
    os.makedirs(os.path.dirname(log) or ".", exist_ok=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=cwd, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"time-out after {timeout} s: {' '.join(command)} (log {log})")
        except OSError as error:
            raise CheckError(f"cannot run {command[0]}: {error}")
    with open(log) as handle:
        return result.returncode, handle.read().splitlines()


def write_file_list(path, entries):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(entries) + "\n")


def finish(name, failures, expect=None, notes=()):
    """Prints the verdict. With expect, the run passes only if that failure
    was among those seen."""
    for note in notes:
        print(f"note: {note}")
    if expect is not None:
        seen = [failure for failure in failures if failure.startswith(expect)]
        if seen:
            print(f"{name}: bad case failed as it must ({seen[0]})")
            return 0
        print(f"{name}: bad case did not fail with '{expect}' "
              f"(failures: {', '.join(failures) or 'none'})")
        return 1
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{name}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main_guard(name, function):
    try:
        sys.exit(function())
    except CheckError as error:
        print(f"{name}: cannot run: {error}")
        print(f"{name}: FAIL")
        sys.exit(1)
