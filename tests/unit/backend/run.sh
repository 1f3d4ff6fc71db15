#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds and runs the back-end unit testbenches
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/backend
rtl=$root/rtl
build=$root/build/backend
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

sram_wrapper=$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
sram_core=$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
cell_primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v

failures=0
results=()

# ----------------------------------------------------------------------------
# Tools and models
# ----------------------------------------------------------------------------

if ! command -v verilator >/dev/null; then
    echo "FAIL: verilator not found"
    exit 1
fi

for file in "$sram_wrapper" "$sram_core" "$cell_primitives" "$cells"; do
    if [ ! -f "$file" ]; then
        echo "FAIL: missing kit model $file"
        exit 1
    fi
done

mkdir -p "$build"

# ----------------------------------------------------------------------------
# Build and run helpers
# ----------------------------------------------------------------------------

build_bench() {
    local name=$1
    local top=$2
    shift 2
    echo "build $name"
    if ! verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
            +define+FUNCTIONAL --top-module "$top" -Mdir "$build/$name" "$@" \
            > "$build/$name.build.log" 2>&1; then
        echo "FAIL: build of $name, see $build/$name.build.log"
        results+=("$name build FAIL")
        failures=$((failures + 1))
        return 1
    fi
}

# expect is "pass" or "fail"; a run that should fail must end in BENCH FAIL
run_bench() {
    local label=$1
    local binary=$2
    local expect=$3
    shift 3
    local log=$build/$label.log
    if [ ! -x "$binary" ]; then
        results+=("$label missing binary FAIL")
        failures=$((failures + 1))
        return
    fi
    timeout 120 "$binary" +verilator+quiet "$@" > "$log" 2>&1
    local last
    last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1)
    local verdict
    if [ "$expect" = pass ]; then
        if [ "$last" = "BENCH PASS" ]; then verdict=ok; else verdict=FAIL; fi
    else
        if grep -q "BENCH FAIL" "$log"; then verdict=ok; else verdict=FAIL; fi
    fi
    if [ "$verdict" != ok ]; then
        failures=$((failures + 1))
        echo "---- $label ($log)"
        tail -n 15 "$log"
    fi
    results+=("$label expect $expect: $verdict")
}

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

buffer_files=("$here/tb_dfr_cw_buffer.sv" "$rtl/dfr_cw_buffer.sv" "$rtl/dfr_sram_2p.sv"
              "$rtl/dfr_clock_gate.sv" "$sram_wrapper" "$sram_core" "$cell_primitives" "$cells")
mbist_files=("$here/tb_dfr_mbist.sv" "$rtl/dfr_mbist.sv" "$rtl/dfr_sram_2p.sv" "$sram_wrapper")
link_files=("$here/tb_dfr_link_smoke.sv" "$rtl/dfr_gf_pkg.sv" "$rtl/dfr_link.sv"
            "$rtl/dfr_lane.sv" "$rtl/dfr_lane_gearbox.sv" "$rtl/dfr_lane_lock.sv"
            "$rtl/dfr_descrambler.sv" "$rtl/dfr_deskew.sv" "$rtl/dfr_deskew_lane.sv"
            "$rtl"/dfr_rs_*.sv "$rtl/dfr_cw_buffer.sv" "$rtl/dfr_link_regs.sv" "$rtl/dfr_mbist.sv"
            "$rtl/dfr_sram_2p.sv" "$rtl/dfr_clock_gate.sv" "$rtl/dfr_reset_sync.sv" "$rtl/dfr_sync.sv"
            "$sram_wrapper" "$sram_core" "$cell_primitives" "$cells")

build_bench cw_buffer tb_dfr_cw_buffer "${buffer_files[@]}"
build_bench link_regs tb_dfr_link_regs "$here/tb_dfr_link_regs.sv" "$rtl/dfr_link_regs.sv"
build_bench mbist tb_dfr_mbist "${mbist_files[@]}" "$sram_core"
build_bench mbist_stuck tb_dfr_mbist "${mbist_files[@]}" "$here/sram_core_stuck.v"
build_bench link_smoke tb_dfr_link_smoke "${link_files[@]}"

for seed in 1 2 3 4 5; do
    run_bench cw_buffer_seed$seed "$build/cw_buffer/Vtb_dfr_cw_buffer" pass +seed=$seed
done
run_bench link_regs "$build/link_regs/Vtb_dfr_link_regs" pass
run_bench mbist "$build/mbist/Vtb_dfr_mbist" pass
run_bench mbist_stuck_ram1 "$build/mbist_stuck/Vtb_dfr_mbist" pass +expect_fail \
    +stuck_path=tb_dfr_mbist.u_ram1.u_sram.i_SRAM_2P_behavioral_bm_bist \
    +stuck_address=90 +stuck_bit=7 +stuck_value=1
run_bench mbist_stuck_ram3 "$build/mbist_stuck/Vtb_dfr_mbist" pass +expect_fail \
    +stuck_path=tb_dfr_mbist.u_ram3.u_sram.i_SRAM_2P_behavioral_bm_bist \
    +stuck_address=255 +stuck_bit=31 +stuck_value=0
run_bench link_smoke "$build/link_smoke/Vtb_dfr_link_smoke" pass

# Bad inputs, each of which the bench must reject
run_bench cw_buffer_corrupt "$build/cw_buffer/Vtb_dfr_cw_buffer" fail +corrupt
run_bench link_regs_corrupt "$build/link_regs/Vtb_dfr_link_regs" fail +corrupt
run_bench mbist_stuck_unexpected "$build/mbist_stuck/Vtb_dfr_mbist" fail \
    +stuck_path=tb_dfr_mbist.u_ram2.u_sram.i_SRAM_2P_behavioral_bm_bist \
    +stuck_address=17 +stuck_bit=3 +stuck_value=1
run_bench mbist_ignore_hold "$build/mbist/Vtb_dfr_mbist" fail +ignore_hold
run_bench link_smoke_corrupt "$build/link_smoke/Vtb_dfr_link_smoke" fail +corrupt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

echo
for line in "${results[@]}"; do
    echo "  $line"
done
if [ "$failures" -ne 0 ]; then
    echo "backend unit tests: $failures failed"
    exit 1
fi
echo "backend unit tests: all passed"
