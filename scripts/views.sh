#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/flow}
threads=${THREADS:-4}
python=${PYTHON_EXE:-python3}
export BUILD=$build
export FUNC_SDC=${FUNC_SDC:-constraints/func.sdc}
views=$build/views
work=$views/check
corners="slow typ fast"
modes="func shift capture"

fail() {
    echo "views: $*"
    exit 1
}

# Each tool session has its own log, and a session that fails stops the script.
run() {
    local name=$1
    shift
    echo "views: $name"
    if ! "$@" > "$work/$name.log" 2>&1; then
        tail -n 20 "$work/$name.log"
        fail "$name failed, log in $work/$name.log"
    fi
}

# The arguments are the step's settings, such as VIEW_STEP=sdc VIEW_MODE=func.
openroad_step() {
    env "$@" openroad -no_init -no_splash -threads "$threads" -exit flow/views.tcl
}

sta_step() {
    env "$@" sta -no_init -no_splash -threads "$threads" -exit flow/views.tcl
}

# INPUTS
for file in 6_final.odb 6_final.gds 6_final_slow.spef 6_final_typ.spef 6_final_fast.spef; do
    [ -s "$build/$file" ] || fail "$build/$file is missing"
done
rm -rf "$views"
mkdir -p "$work"

# GDS
cp "$build/6_final.gds" "$views/cryolite_sbe.gds"

# LEF, NETLISTS AND SPEF
run write openroad_step VIEW_STEP=write

# SDC PER MODE
for mode in $modes; do
    run "sdc_$mode" openroad_step VIEW_STEP=sdc VIEW_MODE="$mode"
done

# LIBERTY PER CORNER
# One session per corner: with several corners loaded, write_timing_model gives the fast
# model the slow clock-to-output delays.
for corner in $corners; do
    run "model_$corner" openroad_step VIEW_STEP=model VIEW_CORNER="$corner"
done

# VIEWS PRESENT
expected="cryolite_sbe.gds cryolite_sbe.lef cryolite_sbe.v cryolite_sbe_pg.v"
for corner in $corners; do
    expected="$expected cryolite_sbe_$corner.lib cryolite_sbe_$corner.spef"
done
for mode in $modes; do
    expected="$expected cryolite_sbe_$mode.sdc"
done
for file in $expected; do
    [ -s "$views/$file" ] || fail "view $file was not written"
done

# SPEF AGAINST THE FINISH STAGE
# The hand-off parasitics must be those of the final timing, apart from the date line.
for corner in $corners; do
    if ! cmp -s <(grep -v '^\*DATE' "$views/cryolite_sbe_$corner.spef") \
                <(grep -v '^\*DATE' "$build/6_final_$corner.spef"); then
        fail "cryolite_sbe_$corner.spef differs from 6_final_$corner.spef"
    fi
done

# READ BACK
run read_gds "$python" -c '
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
print("top cells", tops)
sys.exit(0 if tops == ["cryolite_sbe"] else 1)
' "$views/cryolite_sbe.gds"
run read_lef openroad_step VIEW_STEP=lef
for corner in $corners; do
    run "read_func_$corner" sta_step VIEW_STEP=netlist VIEW_MODE=func VIEW_CORNER="$corner"
done
for mode in shift capture; do
    run "read_${mode}_slow" sta_step VIEW_STEP=netlist VIEW_MODE="$mode" VIEW_CORNER=slow
done
run read_pg_netlist openroad_step VIEW_STEP=power_netlist

# A name in the SPEF or the SDC that the netlist lacks is only a warning to the timer,
# and a cell without a timing model becomes a black box, so both fail here.
for log in "$work"/read_*.log; do
    if grep -Eiq '^\[?(warning|error).*(not found|black box)' "$log"; then
        grep -m 5 -Ei '^\[?(warning|error).*(not found|black box)' "$log"
        fail "$(basename "$log" .log) does not match the netlist"
    fi
    if grep -Eq 'Found [1-9][0-9]* partially unannotated' "$log"; then
        fail "$(basename "$log" .log) has partly annotated nets"
    fi
done
grep -h '^mode ' "$work"/read_*.log || fail "no timing summary in the read-back logs"

# FLAT AND MODEL TIMING
run board_slow sta_step VIEW_STEP=board VIEW_CORNER=slow
run flat_slow openroad_step VIEW_STEP=flat VIEW_CORNER=slow

table=$(awk '
    FILENAME ~ /flat_without/ { plain[$1] = $2; next }
    FILENAME ~ /flat_slow/ { flat[$1] = $2; order[++count] = $1; next }
    { model[$1] = $2 }
    END {
        if (count == 0) {
            exit 1
        }
        for (i = 1; i <= count; i++) {
            name = order[i]
            if (!(name in model) || !(name in plain)) {
                exit 1
            }
            printf "%-12s %8.3f %8.3f %+12.3f %22.3f\n", name, flat[name], model[name], model[name] - flat[name], plain[name]
        }
    }
' "$work/flat_slow.txt" "$work/flat_without_derating_slow.txt" "$work/board_slow.txt") \
    || fail "a compared path lacks a figure, see $work/flat_slow.log and $work/board_slow.log"

report=$views/compare.rpt
{
    echo "Setup slack of port paths in func at the slow corner (ns)"
    echo "flat: $build/6_final.odb with 6_final_slow.spef and $FUNC_SDC"
    echo "model: cryolite_sbe_slow.lib in a board netlist with the port constraints of cryolite_sbe_func.sdc"
    echo
    printf "%-12s %8s %8s %12s %22s\n" path flat model "model-flat" "flat without derating"
    echo "$table"
    if grep -q 'missing paths from master clock' "$work/board_slow.log"; then
        echo
        echo "The model has no path from clk to the tx_clk port, so tx_clk has no latency in the board:"
        grep 'missing paths from master clock' "$work/board_slow.log"
    fi
} > "$report"
cat "$report"
echo "views: written to $views"
