#!/usr/bin/env bash
# Run an OpenROAD script of the flow with one corner's libraries loaded:
# one_corner.sh VARS_FILE slow|fast SCRIPT
# VARS_FILE is the settings file that flow.mk writes for the stages after
# placement (vars_late.sh); the corner's list replaces CORNERS.
set -euo pipefail
vars_file=$1 corner=$2 script=$3
set -a
# shellcheck disable=SC1090
source "$vars_file"
set +a
# the settings file names the flow's scripts relative to the flow's folder
export SCRIPTS_DIR=$FLOW_HOME/scripts
case $corner in
    slow) LIB_FILES=$SLOW_LIB_FILES ;;
    fast) LIB_FILES=$FAST_LIB_FILES ;;
    *) echo "one_corner.sh: no corner $corner"; exit 2 ;;
esac
export LIB_FILES CRA_CORNER=$corner
unset CORNERS
# the flow's pinned thread count
threads=$(sed -n 's/^export NUM_CORES = //p' "$(dirname "$0")/config.mk")
[ -n "$threads" ] || { echo "one_corner.sh: no NUM_CORES in config.mk"; exit 2; }
mkdir -p "$LOG_DIR"
# shift sessions and the decoder port pass keep logs of their own
log="$LOG_DIR/$(basename "$script" .tcl)_$corner${CRA_MODE:+_$CRA_MODE}${CRA_HOLD_SCOPE:+_$CRA_HOLD_SCOPE}.log"
openroad -exit -no_init -threads "$threads" "$script" 2>&1 | tee "$log"
exit "${PIPESTATUS[0]}"
