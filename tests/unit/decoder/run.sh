#!/bin/sh
# ============================================================================
# run.sh
# Build and run the decoder unit testbench
# ============================================================================

set -eu
cd "$(dirname "$0")/../../.."

# DECODER_RTL names another copy of the RTL, such as an ECO's patched one.
# An input that the copy adds is left open, which reads 0.
RTL=${DECODER_RTL:-rtl}
OUT=build/decoder
mkdir -p "$OUT"

# ----------------------------------------------------------------------------
# Cases must match their generator
# ----------------------------------------------------------------------------

python3 tests/unit/decoder/make_cases.py --output "$OUT/cases"
for name in codewords schedule expected; do
    if ! cmp -s "$OUT/cases/$name.hex" "tests/cases/decoder/$name.hex"; then
        echo "tests/cases/decoder/$name.hex differs from its generator"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

verilator --binary --timing -j 4 -Wno-PINMISSING \
    --top-module tb_dfr_rs_decoder -Mdir "$OUT/obj" -o tb_dfr_rs_decoder \
    "$RTL/dfr_gf_pkg.sv" "$RTL/dfr_rs_syndrome.sv" "$RTL/dfr_rs_bm.sv" "$RTL/dfr_rs_chien.sv" \
    "$RTL/dfr_rs_forney.sv" "$RTL/dfr_rs_decoder.sv" \
    tests/unit/decoder/tb_dfr_rs_decoder.sv > "$OUT/build.log" 2>&1 || {
    tail -20 "$OUT/build.log"
    exit 1
}

# ----------------------------------------------------------------------------
# Run on the cases, then on a corrupted expected list that must fail
# ----------------------------------------------------------------------------

verdict() {
    grep -E '^BENCH (PASS|FAIL)$' "$1" | tail -n 1
}

"$OUT/obj/tb_dfr_rs_decoder" +verilator+quiet +cases=tests/cases/decoder > "$OUT/run.log" 2>&1 || true
cat "$OUT/run.log"
if [ "$(verdict "$OUT/run.log")" != "BENCH PASS" ]; then
    exit 1
fi

mkdir -p "$OUT/corrupt"
cp tests/cases/decoder/codewords.hex tests/cases/decoder/schedule.hex "$OUT/corrupt/"
# Flip one bit of the only entry of codeword 3 (file line 30)
python3 -c '
import sys
lines = open(sys.argv[1]).readlines()
lines[29] = "%04x\n" % (int(lines[29], 16) ^ 1)
open(sys.argv[2], "w").writelines(lines)
' tests/cases/decoder/expected.hex "$OUT/corrupt/expected.hex"
"$OUT/obj/tb_dfr_rs_decoder" +verilator+quiet +cases="$OUT/corrupt" > "$OUT/corrupt.log" 2>&1 || true
if [ "$(verdict "$OUT/corrupt.log")" != "BENCH FAIL" ]; then
    echo "corrupted expected list was not detected"
    exit 1
fi
echo "corrupted expected list detected: $(grep -m 1 'codeword' "$OUT/corrupt.log")"
