#!/usr/bin/env bash
# ==============================================================================
# equiv.sh
# Equivalence of a flow netlist against the RTL
# ==============================================================================
#
# Usage: tools/equiv.sh LEVEL NETLIST [STAGES]
# Needs RTL_FILES, LIB_SLOW, SRAM_LIB_SLOW, BUILD and THREADS in the environment.
set -euo pipefail

level=$1
netlist=$2
stages=${3:-$BUILD/synth_stages}

# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the real build folder with its inputs one folder below.
work=$(realpath -m "$BUILD/equiv")
rm -rf "$work"
mkdir -p "$work/in"

# ------------------------------------------------------------------------------
# Reference from the RTL
# ------------------------------------------------------------------------------

# The RTL ties the scan outputs low and scan insertion rewires them, so they
# are compared on neither side.
boxes=()
clocks="['clk']"
if [ "$level" = dfr_top ]; then
    boxes=(--blackbox dfr_link)
    clocks="['clk', 'axi_clk', 'tck']"
fi

gatesyn ref --top "$level" --lib "$LIB_SLOW" --lib "$SRAM_LIB_SLOW" "${boxes[@]}" \
    --remove-port scan_out --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# ------------------------------------------------------------------------------
# Candidate without scan outputs
# ------------------------------------------------------------------------------

python3 - "$netlist" "$work/in/net.v" "$level" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
start = re.search(r'^module\s+%s\s*\(' % re.escape(top), text, re.M)
if not start:
    sys.exit('no module %s in %s' % (top, source))
end = text.index('endmodule', start.start())
body = text[start.start():end]
header_end = body.index(');') + 2
header = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', body[:header_end])
rest = re.sub(r'^(\s*)output(\s+\[[^\]]+\])?\s+scan_out\s*;', r'\1wire\2 scan_out;', body[header_end:], flags=re.M)
if header == body[:header_end] or rest == body[header_end:]:
    sys.exit('scan_out not found in module %s' % top)
open(target, 'w').write(text[:start.start()] + header + rest + text[end:])
PYTHON

cp -r "$stages" "$work/in/stages"

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# The control rule (no pulse on a clock or clear that the RTL lacks) is off at
# both levels. The top has three clocks, and at the partition every register
# that resets to 1 is a clear flip-flop that stores the complement (the kit's
# only flip-flop with a set pin is barred), for which the rule finds no
# partner. Glitches on clocks and resets are then left to timing and the
# crossing check.
control="control_rule: off"
constants="{scan_en: 0}"
resets="{rst_n: 0}"
if [ "$level" = dfr_top ]; then
    resets="{rst_n: 0, s_axi_aresetn: 0, trst_n: 0}"
fi

# The data path reset masks the BIST hold while test_mode bypasses the
# synchronizer, so that clear is wired to the hold but does not depend on it
# in either mode. That is the RTL's own structure, so it is allowed.
cancels="logic_that_cancels: allow"

# An x of the RTL (a read past the end of a vector, say) may take any value in
# the netlist, as in sign-off's own comparison. The findings name each one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
    echo "the RTL leaves values open, compared as don't-care:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | sed 's/^/  /'
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: ['$LIB_SLOW', '$SRAM_LIB_SLOW']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $clocks
constants: $constants
reset: $resets
reset_cycles: 8
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
$control
$cancels
JOB

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# Only exit 0 is a pass: 1 is a difference, 2 and above is no answer.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
if [ $status -ne 0 ]; then
    echo "equivalence of $netlist: FAIL (exit $status, see $work/run.log)"
    exit 1
fi
echo "equivalence of $netlist: PASS"
