#!/usr/bin/env bash
# Landing checks: model tests, lock, design, bench, coverage and mutants on release 1.4's RTL, the
# bench of releases 1.0 and 1.1 on the frozen RTL, the flow through global placement, early
# sign-off of the placed database and the floorplan targets.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
build=build/ci
mkdir -p "$build"
passed=0
failed=0

# A step runs in the background with its own log and leaves its exit code beside it
start() {
    local name=$1
    shift
    echo "=== $name: $*"
    rm -f "$build/$name.rc"
    ( "$@" >"$build/$name.log" 2>&1; echo $? >"$build/$name.rc" ) &
}

finish() {
    local name=$1
    wait
    if [ "$(cat "$build/$name.rc" 2>/dev/null)" = "0" ]; then
        echo "ok: $name"
        passed=$((passed + 1))
    else
        echo "FAILED: $name (last lines of $build/$name.log)"
        tail -n 40 "$build/$name.log"
        failed=$((failed + 1))
    fi
}

# RTL CHECKS BESIDE THE FLOW
# The simulations and the flow through placement run side by side, the flow on most cores.
sim_threads=$(( threads > 4 ? threads / 2 : 2 ))
# The function checks run on release 1.4, the patched copy of release 1.3's sources. The
# bench of releases 1.0 and 1.1 runs too (as make bench), on two threads: it takes about two
# minutes beside the placement, and it is the only run of the frozen RTL.
start burstcap_src make burstcap_src
finish burstcap_src
start model bash -c "python3 -m pytest -q model && python3 -m pytest -q build/burstcap/src/model"
start function bash -c "signoff run signoff/cryolite_sbe_burstcap.toml --only lock,design,bench,coverage,mutants --out $build/function -j $sim_threads | tee $build/function_signoff.log; grep -q 'SIGNOFF PARTIAL' $build/function_signoff.log"
start base_bench bash -c "signoff run signoff/cryolite_sbe.toml --only lock,design,bench --out $build/base_bench -j 2 | tee $build/base_bench_signoff.log; grep -q 'SIGNOFF PARTIAL' $build/base_bench_signoff.log"
start xprop env BUILD=$build/xprop DESIGN=build/burstcap/src/design.json bash scripts/xprop_sim.sh
start flow make place BUILD=$build/flow THREADS=$threads
for name in model function base_bench xprop flow; do
    finish $name
done

# PLACED DATABASE
start early bash -c "signoff run signoff/cryolite_sbe.toml --early $build/flow/4_2_dpl.odb --out $build/early -j $threads | tee $build/early_signoff.log; grep -q 'SIGNOFF PARTIAL' $build/early_signoff.log"
start floorplan make check_floorplan BUILD=$build/flow
for name in early floorplan; do
    finish $name
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
