#!/usr/bin/env bash
# Checks of every landing: unit tests and the sign-off bench beside the flow through placement
set -u
cd "$(dirname "$0")/.."

config=signoff/mebsuta_cra.toml
results=build/flow/results/asap7/mebsuta_cra/base
logs=build/ci
mkdir -p $logs

# model and unit tests, and the RTL checks of sign-off
python3 -m pytest -q tests --ignore=tests/netlist > $logs/pytest.log 2>&1 &
tests=$!
signoff run $config --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci_bench > $logs/bench.log 2>&1 &
bench=$!

# flow through detailed placement, then the checks on its databases
make place \
    && python3 -m pytest -q tests/netlist \
    && signoff run $config --early $results/3_place.odb
flow_status=$?

# The floorplan check is open, as in make signoff, when signoff/pending lists
# it and its only failing item is the start utilization that the row gives.
floorplan_status=1
if [ $flow_status -eq 0 ]; then
    python3 scripts/check_floorplan.py --config flow/config.mk \
        --floorplan $results/2_1_floorplan.odb --placed $results/3_place.odb > $logs/floorplan.log 2>&1
    floorplan_status=$?
    cat $logs/floorplan.log
    listed=$(grep -c "^floorplan-check " signoff/pending)
    failing=$(grep "^FAIL" $logs/floorplan.log)
    if [ $floorplan_status -eq 0 ] && [ $listed -ne 0 ]; then
        echo "floorplan check: passes, but signoff/pending still lists it"
        floorplan_status=1
    elif [ $floorplan_status -ne 0 ] && [ $listed -ne 0 ] && [ -n "$failing" ] \
            && ! echo "$failing" | grep -qv "^FAIL  start utilization "; then
        echo "floorplan check: OPEN, start utilization listed in signoff/pending"
        floorplan_status=0
    fi
fi

wait $tests
tests_status=$?
wait $bench
bench_status=$?

echo "== tests"
cat $logs/pytest.log
echo "== sign-off on the RTL"
cat $logs/bench.log
echo "ci: flow $flow_status, floorplan $floorplan_status, tests $tests_status, sign-off on the RTL $bench_status"
[ $flow_status -eq 0 ] && [ $floorplan_status -eq 0 ] && [ $tests_status -eq 0 ] && [ $bench_status -eq 0 ]
