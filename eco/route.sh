#!/usr/bin/env bash
set -euo pipefail

build=$BUILD
threads=${THREADS:-4}
work=$build/route
rm -rf "$work"
mkdir -p "$work" "$build/reports"
: > "$build/reports/route_passes.txt"
route() {
    openroad -no_init -no_splash -exit -python eco/held_route.py "$@"
}
violations() {
    grep -c 'violation type' "$1" || true
}

# NETS TO ROUTE
# ECO_EDITED is the edited database, release 1.2's spares stage unless set
edited=${ECO_EDITED:-$build/5_7_spares.odb}
route prepare "$ECO_START" "$edited" "$work/held_1.odb" "$work/held_1.def" "$work/signal_1.txt" "$work/ties.txt"
: > "$work/released.txt"
held=1
declare -A version=([signal]=1)

# PASSES
# Each pass of eight router iterations finds the held nets in the way. They lose their
# wiring and join the list that $3 names, and the pass is repeated.
# $1 kind of routing, $2 list routed in the pass, $3 list that takes the released nets
passes() {
    local kind=$1 routed=$2 target=$3 pass=1 count next
    while true; do
        DROUTE_ARGS="-droute_end_iter 8" route scratch "$work/held_$held.def" "$routed" "$kind" \
            "$work/${target}_routed_$pass.def" "$work/${target}_drc_$pass.rpt" "$threads"
        count=$(violations "$work/${target}_drc_$pass.rpt")
        echo "$kind pass $pass ($(wc -l < "$routed") nets): $count violations" | tee -a "$build/reports/route_passes.txt"
        last_def=$work/${target}_routed_$pass.def
        last_count=$count
        if [ "$count" -eq 0 ] || [ "$pass" -ge 5 ]; then
            break
        fi
        next=$((held + 1))
        local list_in=$work/${target}_${version[$target]}.txt
        local list_out=$work/${target}_$((version[$target] + 1)).txt
        route release "$work/held_$held.odb" "$work/${target}_drc_$pass.rpt" "$routed" "$list_in" \
            "$work/held_$next.odb" "$work/held_$next.def" "$list_out" "$work/released.txt"
        held=$next
        version[$target]=$((version[$target] + 1))
        if [ "$kind" != tie ]; then
            routed=$list_out
        fi
        pass=$((pass + 1))
    done
}
# Splices the last pass of $1's list into the held database
splice_into() {
    local list=$1
    next=$((held + 1))
    route splice "$work/held_$held.odb" "$last_def" "$list" "$work/held_$next.odb" "$work/held_$next.def"
    held=$next
}

# TIE NETS
# On Metal1 and Metal2 alone, so that a later metal-only change can cut them. Held nets in
# their way join the signal nets.
tie_violations=0
if [ -s "$work/ties.txt" ]; then
    passes tie "$work/ties.txt" signal
    tie_violations=$last_count
    splice_into "$work/ties.txt"
fi

# SIGNAL NETS
passes signal "$work/signal_${version[signal]}.txt" signal
signal_violations=$last_count
splice_into "$work/signal_${version[signal]}.txt"

# ANTENNAS
# Two rounds at most: a diode for each gate pin in violation, and its net routed again
antenna_rounds=0
while [ "$antenna_rounds" -lt 2 ]; do
    next=$((held + 1))
    route antennas "$work/held_$held.odb" "$work/held_$next.odb" "$work/held_$next.def" \
        "$work/antenna_1.txt" "$work/antenna_check_$antenna_rounds.rpt"
    held=$next
    if [ ! -s "$work/antenna_1.txt" ]; then
        break
    fi
    antenna_rounds=$((antenna_rounds + 1))
    cp "$work/antenna_1.txt" "$work/antenna_nets_$antenna_rounds.txt"
    version[antenna]=1
    passes signal "$work/antenna_1.txt" antenna
    signal_violations=$((signal_violations + last_count))
    splice_into "$work/antenna_${version[antenna]}.txt"
    rm -f "$work"/antenna_[0-9]*.txt
done
cp "$work/held_$held.odb" "$build/5_8_routed.odb"

{
    echo "tie nets routed       $(wc -l < "$work/ties.txt"), violations $tie_violations"
    echo "signal nets routed    $(wc -l < "$work/signal_${version[signal]}.txt")"
    echo "held nets released    $(wc -l < "$work/released.txt")"
    echo "antenna rounds        $antenna_rounds"
    echo "violations            $signal_violations after the last passes"
    cat "$build/reports/route_passes.txt"
    echo "released held nets"
    sed 's/^/  /' "$work/released.txt"
} > "$build/reports/route.rpt"
if [ "$signal_violations" -ne 0 ] || [ "$tie_violations" -ne 0 ]; then
    echo "held-wiring route left violations, see $build/reports/route.rpt"
    exit 1
fi
