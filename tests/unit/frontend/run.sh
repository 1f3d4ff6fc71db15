#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds and runs the front-end unit testbenches
# ============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/frontend
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
status=0

mkdir -p "$build"
cd "$root"

for tool in verilator make; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done
for model in RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
    if [ ! -f "$sram/$model" ]; then
        echo "FAIL: SRAM model $sram/$model not found"
        exit 1
    fi
done

lane_sources="rtl/dfr_lane.sv rtl/dfr_lane_gearbox.sv rtl/dfr_lane_lock.sv rtl/dfr_descrambler.sv"
deskew_sources="rtl/dfr_deskew.sv rtl/dfr_deskew_lane.sv rtl/dfr_sram_2p.sv
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# Bench build
build_bench() {
    local top=$1
    shift
    if ! verilator --binary --timing --assert -j 3 +define+FUNCTIONAL \
            --top-module "$top" -Mdir "$build/$top" \
            "$here/kit_model.vlt" "$here/frontend_tx_pkg.sv" "$here/$top.sv" "$@" \
            > "$build/$top.build.log" 2>&1; then
        echo "FAIL: $top does not build (see $build/$top.build.log)"
        tail -20 "$build/$top.build.log"
        exit 1
    fi
}

# Bench run: expect is PASS or FAIL
run_bench() {
    local top=$1
    local expect=$2
    local log=$3
    shift 3
    timeout 120 "$build/$top/V$top" "$@" > "$build/$log" 2>&1
    local last
    last=$(grep -E '^BENCH (PASS|FAIL)' "$build/$log" | tail -1)
    if [ "$last" = "BENCH $expect" ]; then
        echo "ok    $top $* ($last)"
    else
        echo "FAIL  $top $* (expected BENCH $expect, got '${last:-nothing}', see $build/$log)"
        status=1
    fi
}

build_bench tb_lane $lane_sources
build_bench tb_deskew $lane_sources $deskew_sources

run_bench tb_lane PASS tb_lane.log
run_bench tb_deskew PASS tb_deskew.log

# The same benches with a broken transmitter must fail
run_bench tb_lane FAIL tb_lane_bad.log +bad_scrambler
run_bench tb_deskew FAIL tb_deskew_bad.log +bad_skew

grep -h -E '^(trial|  |latency|skew|lock|missing|marker|wrong|age|overflow|EVENT|BIST)' \
    "$build/tb_lane.log" "$build/tb_deskew.log"

exit $status
