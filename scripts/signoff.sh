#!/usr/bin/env bash
# Whole sign-off: the signoff command on the built layout, then the project's own checks of
# what it does not measure (scan shift, four-state reset, floorplan targets, drop per rail,
# clock power by root).
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/flow}
threads=${THREADS:-8}
out=build/signoff/cryolite_sbe
passed=0
failed=0

check() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@"; then
        echo "ok: $name"
        passed=$((passed + 1))
    else
        echo "FAILED: $name"
        failed=$((failed + 1))
    fi
}

# SIGNOFF_ARGS adds options such as --release --record
check signoff bash -c "signoff run signoff/cryolite_sbe.toml -j $threads ${SIGNOFF_ARGS:-} | tee build/signoff.log; grep -Eq '^SIGNOFF (PASS|OPEN)' build/signoff.log"
check scan_shift make scan_sim BUILD="$build" NETLIST="$build/6_final.v"
check xprop env BUILD=build/xprop bash scripts/xprop_sim.sh
check floorplan make check_floorplan BUILD="$build"
check ir_per_rail python3 scripts/ir_report.py "$out/ir"
check clock_budget make clock_report BUILD="$build" POWER="$out/power/instances.tsv"

echo "signoff scripts: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
