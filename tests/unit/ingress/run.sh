#!/usr/bin/env bash
# Unit test of the ingress side: builds the testbench for each staging depth and runs its tests
set -u
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-build/unit/ingress}
depths=${DEPTHS:-"1 2 3 4"}
tests=${TESTS:-"latency stream aligned gaps holds late_slot framing reset"}
seeds=${SEEDS:-"1 2"}
passed=0
failed=0

sources="rtl/cra_pkg.sv macros/fakeram_256x128.sv rtl/cra_sram_256x128.sv
         rtl/cra_ingress_port.sv rtl/cra_write_arbiter.sv rtl/cra_chunk_buffer.sv
         tests/unit/ingress/cra_clock_gate.sv tests/unit/ingress/ingress_slice.sv
         tests/unit/ingress/ingress_tb.sv"

for depth in $depths; do
    dir=$build/depth_$depth
    mkdir -p "$dir"
    if ! verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
            --top-module ingress_tb -GSTAGE_DEPTH=$depth -Mdir "$dir" -o ingress_tb \
            $sources > "$dir/build.log" 2>&1; then
        echo "FAIL build depth $depth (see $dir/build.log)"
        failed=$((failed + 1))
        continue
    fi
    for test in $tests; do
        for seed in $seeds; do
            # Depth 1 cannot take words at line rate, so its stream runs report stalls instead of failing on them.
            options=""
            if [ "$depth" -gt 1 ] && [ "$test" = stream ]; then
                options="+line_rate=1"
            fi
            log=$dir/$test.$seed.log
            timeout 300 "$dir/ingress_tb" +test=$test +verilator+seed+$seed $options > "$log" 2>&1
            if grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log"; then
                echo "pass depth $depth $test seed $seed: $(grep '^writes' "$log")"
                passed=$((passed + 1))
            else
                echo "FAIL depth $depth $test seed $seed (see $log)"
                grep -m 5 "ERROR\|BENCH FAIL" "$log"
                failed=$((failed + 1))
            fi
        done
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
