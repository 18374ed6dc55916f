#!/bin/sh
# Builds the core control's unit testbench with Verilator and runs each of its tests
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_core}
tests=${TESTS:-"errors span closing timeouts timeout_gap reset drain latency stream random"}
seed=${SEED:-1}
mkdir -p "$build"
cd "$root"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module cra_core_tb --Mdir "$build/obj" -o cra_core_tb \
    rtl/cra_pkg.sv macros/fakeram7_64x28.sv rtl/cra_sram_64x28.sv \
    rtl/cra_command_table.sv rtl/cra_slot_manager.sv rtl/cra_reorder_tracker.sv \
    rtl/cra_packer.sv rtl/cra_core.sv tests/unit/core/cra_core_tb.sv > "$build/build.log" 2>&1 || {
    grep -A3 "%Error" "$build/build.log"
    exit 1
}
status=0
for test in $tests; do
    "$build/obj/cra_core_tb" +test="$test" +seed="$seed" > "$build/$test.log" 2>&1 || true
    grep -E "^(FIGURE|BENCH|pool|random|stream|drain|errors|span|closing|timeouts|timeout_gap|reset)" "$build/$test.log" | sed "s/^/$test: /"
    # Verilator prints its run report after the bench's last line.
    if ! grep -qx "BENCH PASS" "$build/$test.log" || grep -qE "^(BENCH (FAIL|ERROR)|%Error)" "$build/$test.log"; then
        echo "$test: failed, see $build/$test.log"
        status=1
    fi
done
exit $status
