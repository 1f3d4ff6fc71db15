#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds and runs the top's unit benches
# ============================================================================
#
# Usage: tests/unit/top/run.sh [bench ...]   (default: every bench)
# Set RTL_DIR to run the benches against another copy of rtl/.

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/top/unit}
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
    benches=(tb_aligner tb_axi tb_tap)
fi

declare -A sources
sources[tb_aligner]="dfr_slice dfr_frame_fifo dfr_unpacker dfr_aligner dfr_core_regs dfr_sync dfr_clock_gate"
sources[tb_axi]="dfr_axi_slave dfr_core_bridge dfr_sync dfr_reset_sync"
sources[tb_tap]="dfr_tap dfr_sync"

status=0
for bench in "${benches[@]}"; do
    if [ -z "${sources[$bench]:-}" ]; then
        echo "$bench: unknown bench"
        status=1
        continue
    fi

    files=("$root/tests/unit/top/$bench.sv")
    for module in ${sources[$bench]}; do
        files+=("$rtl/$module.sv")
    done
    # The clock gate and the reset synchronizer instantiate kit cells.
    files+=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")

    mkdir -p "$build/$bench"
    log=$build/$bench/run.log
    if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
            --top-module "$bench" --Mdir "$build/$bench/obj" \
            "${files[@]}" > "$build/$bench/build.log" 2>&1; then
        echo "$bench: build failed, see $build/$bench/build.log"
        status=1
        continue
    fi

    timeout 120 "$build/$bench/obj/V$bench" > "$log" 2>&1
    grep -E "^(FIGURE|test )" "$log" | sed "s/^/$bench: /"
    if [ "$(tail -n 5 "$log" | grep -c '^BENCH PASS$')" -eq 1 ] && ! grep -q '^BENCH FAIL$' "$log"; then
        echo "$bench: BENCH PASS"
    else
        grep -E "Error|error|watchdog" "$log" | head -n 20 | sed "s/^/$bench: /"
        echo "$bench: BENCH FAIL, see $log"
        status=1
    fi
done

exit $status
