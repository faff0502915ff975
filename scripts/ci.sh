#!/usr/bin/env bash
# Landing checks: model tests, lock, design, bench, coverage and mutants on the RTL, the flow through
# global placement, early sign-off of the placed database and the floorplan targets.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
build=build/ci
mkdir -p "$build"
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" >"$build/$name.log" 2>&1; then
        echo "ok: $name"
        passed=$((passed + 1))
    else
        echo "FAILED: $name (last lines of $build/$name.log)"
        tail -n 40 "$build/$name.log"
        failed=$((failed + 1))
    fi
}


step model python3 -m pytest -q model
step function bash -c "signoff run signoff/cryolite_sbe.toml --only lock,design,bench,coverage,mutants --out $build/function -j $threads | tee $build/last_signoff.log; grep -q 'SIGNOFF PARTIAL' $build/last_signoff.log"
step flow make place BUILD=$build/flow THREADS=$threads
step early bash -c "signoff run signoff/cryolite_sbe.toml --early $build/flow/4_2_dpl.odb --out $build/early -j $threads | tee $build/last_signoff.log; grep -q 'SIGNOFF PARTIAL' $build/last_signoff.log"
step floorplan make check_floorplan BUILD=$build/flow
step xprop env BUILD=$build/xprop bash scripts/xprop_sim.sh

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
