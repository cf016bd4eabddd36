#!/usr/bin/env bash
# Run one flow step with its log
set -uo pipefail

log=$1
shift
mkdir -p "$(dirname "${log}")"
echo "flow: ${log%.log}: $*"
start=$SECONDS
"$@" >"${log}" 2>&1
status=$?
elapsed=$((SECONDS - start))
if ((status != 0)); then
    tail -n 40 "${log}"
    echo "flow: ${log} FAILED (exit ${status}) after ${elapsed} s"
    exit "${status}"
fi
if grep -E '^\[ERROR|^ERROR|Traceback' "${log}" >/dev/null; then
    grep -E -A5 '^\[ERROR|^ERROR|Traceback' "${log}" | head -n 40
    echo "flow: ${log} reports an error after ${elapsed} s"
    exit 1
fi
echo "flow: ${log%.log} done in ${elapsed} s"
