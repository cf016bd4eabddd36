#!/usr/bin/env bash
# Detailed route of a routed ECO
# The route runs again in a new session while it lists a pin that lost its access point (exit code 3).
set -uo pipefail

level=$1
stage=$2
log_base=$3
shift 3

for run in 1 2 3 4; do
    status=0
    LEVEL=${level} ECO_STAGE=${stage} flow/run.sh "${log_base}_${run}.log" "$@" flow/eco_detail.tcl || status=$?
    grep "^eco_route:" "${log_base}_${run}.log"
    if ((status != 3)); then
        exit "${status}"
    fi
done
echo "eco_route: pins still without access after 4 runs"
exit 1
