#!/usr/bin/env bash
# Rebuild to GDS, then the whole sign-off and the project's own checks.
# An own check that fails is open when signoff/pending lists its key, and a failure otherwise.
set -u
cd "$(dirname "$0")/.."

config=signoff/mebsuta_cra.toml
results=build/flow/results/asap7/mebsuta_cra/base
logs=build/checks/signoff_all
mkdir -p $logs

make final || { echo "make signoff: the flow did not reach GDS"; exit 1; }

declare -A checks=(
    [clock-table]="python3 scripts/clock_table.py --db $results/6_final.odb"
    [scan-flush]="python3 scripts/scan_flush.py --netlist $results/6_final.v"
    [reset-xcheck]="python3 scripts/reset_xcheck.py --netlist $results/6_final.v"
    [slvt-share]="python3 scripts/slvt_share.py $results/6_final.odb"
    [floorplan-check]="python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $results/2_1_floorplan.odb --placed $results/6_final.odb"
    [workload-seeds]="python3 scripts/workload_seeds.py"
    [short-edge-gaps]="python3 scripts/short_edge_gaps.py $results/6_final.gds --threads 4"
)
# The own checks read only the flow's results, so they run beside sign-off
# (in eco-8811ea5 they took 15 minutes after it). Each leaves its exit status.
own_keys="clock-table scan-flush reset-xcheck slvt-share floorplan-check workload-seeds short-edge-gaps"
rm -f $logs/*.status
(
    for key in $own_keys; do
        ${checks[$key]} > $logs/$key.log 2>&1
        echo $? > $logs/$key.status
    done
) &
own=$!

signoff run $config -j 12 --record 2>&1 | tee $logs/signoff.log
signoff_status=${PIPESTATUS[0]}
wait $own

failed=0
for key in $own_keys; do
    # a check that left no status did not finish
    status=$(cat $logs/$key.status 2>/dev/null || echo 99)
    tail -n 30 $logs/$key.log
    if [ $status -eq 0 ]; then
        verdict=PASS
        if grep -q "^$key " signoff/pending; then
            verdict="FAIL (passes, but signoff/pending still lists it)"
            failed=1
        fi
    elif grep -q "^$key " signoff/pending; then
        verdict=OPEN
    else
        verdict=FAIL
        failed=1
    fi
    echo "$verdict  $key, see $logs/$key.log"
done

echo "make signoff: sign-off exit $signoff_status, own checks $([ $failed -eq 0 ] && echo passed or open || echo failed)"
[ $signoff_status -eq 0 ] && [ $failed -eq 0 ]
