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

# Several clocks need the control rule off, so glitches and crossings between
# clk, axi_clk and tck are left to timing and the crossing check.
control=""
constants="{scan_en: 0}"
if [ "$level" = dfr_top ]; then
    control="control_rule: off"
fi

# The partition's test_mode is a port, held low in functional operation. The
# reset synchronizer's bypass multiplexer is built of gates, which could pulse
# the reset only while test_mode changes, so the proof holds it at 0.
if [ "$level" = dfr_link ]; then
    constants="{scan_en: 0, test_mode: 0}"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: ['$LIB_SLOW', '$SRAM_LIB_SLOW']
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
constants: $constants
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
$control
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
