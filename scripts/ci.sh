#!/usr/bin/env bash
# CI steps
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "ci: step ${name}: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: step ${name} passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("${name}")
        echo "ci: step ${name} FAILED in $((SECONDS - start)) s"
    fi
}

# Treat any verdict but PARTIAL or PASS as a failure
signoff_step() {
    local log=$1
    shift
    signoff run "$@" -j "${jobs}" 2>&1 | tee "${log}"
    local status=${PIPESTATUS[0]}
    local verdict
    verdict=$(grep -E '^SIGNOFF ' "${log}" | tail -1)
    [[ ${status} -eq 0 ]] && [[ ${verdict} == "SIGNOFF PARTIAL "* || ${verdict} == "SIGNOFF PASS "* ]]
}

mkdir -p build/ci

step model-tests /usr/bin/python3 -m pytest -q model/tests

for level in rxl_link agung_rxl; do
    step "function-${level}" signoff_step "build/ci/function-${level}.log" \
        "signoff/${level}.toml" --only lock,design,bench,coverage,mutants --out "build/signoff-ci/function-${level}"
done

step place-rxl_link make ci-place-rxl_link
step floorplan-rxl_link /usr/bin/python3 scripts/check_floorplan.py rxl_link --odb build/rxl_link/ci/3_place.odb

step early-rxl_link signoff_step build/ci/early-rxl_link.log \
    signoff/rxl_link.toml --early build/rxl_link/ci/3_place.odb --out build/signoff-ci/early-rxl_link
step synth-agung_rxl make synth-agung_rxl
step async-clear-agung_rxl /usr/bin/python3 scripts/async_clear_check.py --top agung_rxl \
    --netlist build/agung_rxl/synth.v --macro-rtl rtl/link/rxl_link.sv --out build/ci/async_clear
step async-clear-negative make check-async-clear-negative
step early-agung_rxl signoff_step build/ci/early-agung_rxl.log \
    signoff/agung_rxl.toml --early build/agung_rxl/synth.v --out build/signoff-ci/early-agung_rxl

if ((failed > 0)); then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: ${passed} passed, ${failed} failed"
((failed == 0))
