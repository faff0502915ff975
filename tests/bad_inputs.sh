#!/usr/bin/env bash
# Feeds each of the project's own sign-off scripts one bad input and expects it to fail
# with its own failure message. A script that passes the bad input, or stops without that
# message (a crash), is a miss.
#
#   BUILD=build/flow IR=build/signoff/cryolite_sbe/ir POWER=build/signoff/cryolite_sbe/power/instances.tsv \
#       SPARES=build/clipped/5_7_spares.odb bash tests/bad_inputs.sh
#
# or, for release 1.2, BUILD=build/clipped with the ir folder and power table of
# build/signoff/cryolite_sbe_clipped.
#
# It needs a finished flow (6_final.odb, 6_final.v, the chain report, the slow SPEF), the
# ir folder and power table of a sign-off run, and the database written by the spare-cell
# stage of the release 1.2 ECO. The floorplan check's bad input is the database of run S1,
# which no rebuild makes again; its failure is in runs/c1_closure.rst.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/flow}
ir=${IR:-build/signoff/cryolite_sbe/ir}
power=${POWER:-build/signoff/cryolite_sbe/power/instances.tsv}
spares=${SPARES:-build/clipped/5_7_spares.odb}
work=build/bad_inputs
caught=0
missed=0

for file in "$build/6_final.odb" "$build/6_final.v" "$build/reports/scan_chains.rpt" \
            "$ir/VDD.voltage.csv" "$ir/VSS.voltage.csv" "$build/6_final_slow.spef" "$power" "$spares"; do
    [ -s "$file" ] || { echo "bad inputs: $file is missing"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# $1 case name, $2 message the check prints when it fails, then the command
expect_fail() {
    local name=$1 message=$2
    shift 2
    if "$@" > "$work/$name.log" 2>&1; then
        echo "MISSED: $name passed its bad input (log $work/$name.log)"
        missed=$((missed + 1))
    elif grep -q -- "$message" "$work/$name.log"; then
        echo "caught: $name ($(grep -m 1 -- "$message" "$work/$name.log" | tr -s ' '))"
        caught=$((caught + 1))
    else
        echo "MISSED: $name stopped without '$message' (log $work/$name.log)"
        missed=$((missed + 1))
    fi
}

# DROP PER RAIL
# The VDD node voltages lowered by 25 mV: 2.1% of 1.2 V before the 1.25 factor.
mkdir -p "$work/ir"
cp "$ir/VSS.voltage.csv" "$work/ir/"
python3 - "$ir/VDD.voltage.csv" "$work/ir/VDD.voltage.csv" <<'EOF'
import csv, sys
with open(sys.argv[1], newline="") as source, open(sys.argv[2], "w", newline="") as target:
    reader = csv.DictReader(source)
    writer = csv.DictWriter(target, fieldnames=reader.fieldnames)
    writer.writeheader()
    for row in reader:
        row["Voltage"] = f"{float(row['Voltage']) - 0.025:.6f}"
        writer.writerow(row)
EOF
expect_fail ir_per_rail "OVER" python3 scripts/ir_report.py "$work/ir"

# PAD LIST
# An interface document with irq and VSS swapped on the east side.
sed 's/^east     23     IOVSS, IOVDD, ``irq``, VSS,/east     23     IOVSS, IOVDD, VSS, ``irq``,/' \
    doc/interface.rst > "$work/interface.rst"
if cmp -s doc/interface.rst "$work/interface.rst"; then
    echo "bad inputs: the east row of the pad-order table was not found"
    exit 1
fi
expect_fail pad_list "FAIL  east position 3" \
    openroad -no_init -no_splash -exit -python scripts/pad_list.py "$build/6_final.odb" \
    "$work/interface.rst" "$work/pad_list.csv"

# SCAN SHIFT
# The final netlist with the scan data pin of one flop tied low, which cuts its chain. A
# spare flop's scan data pin is on a tie net and in no chain, so cutting it would leave the
# chains whole: the first pin on any other net is cut.
python3 - "$build/6_final.v" "$work/6_final_cut.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
cut, count = re.subn(r"\.SCD\((?!1'b)(?!\\?spare_)[^)]*\)", ".SCD(1'b0)", text, count=1)
if count != 1:
    sys.exit("no scan data pin found")
open(sys.argv[2], "w").write(cut)
EOF
expect_fail scan_shift "SCAN SHIFT FAIL" env BUILD="$build" python3 scripts/scan_shift_sim.py \
    --netlist "$work/6_final_cut.v" --work "$work/scan_sim"

# CLOCK BUDGET
# The release's budget with the pipeline root cut to a tenth of a milliwatt.
sed 's/^    pipeline [0-9.]*$/    pipeline 0.1/' signoff/clock_budget.tcl > "$work/clock_budget.tcl"
if cmp -s signoff/clock_budget.tcl "$work/clock_budget.tcl"; then
    echo "bad inputs: the pipeline row of the clock budget was not found"
    exit 1
fi
expect_fail clock_budget "clock budget failed: pipeline power OVER" \
    env ODB="$build/6_final.odb" SPEF_SLOW="$build/6_final_slow.spef" POWER="$power" \
    BUDGET="$work/clock_budget.tcl" OUT="$work/clock_report.rpt" \
    openroad -no_init -no_splash -exit scripts/clock_report.tcl

# SPARE ISLANDS
# The spare database without island 01, at the west end of the south strip, which leaves
# the cells in the south-west corner of the core beyond 150 um of every island.
# Island 01 removed, or every input of island 02's spares on its first tie cell, which then
# holds more than eight
cat > "$work/spoil_spares.py" <<'EOF'
import sys

import odb

kind, database_in, database_out = sys.argv[1:]
database = odb.dbDatabase.create()
odb.read_db(database, database_in)
block = database.getChip().getBlock()
prefix = "spare_01_" if kind == "drop" else "spare_02_"
cells = [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]
if not cells:
    sys.exit(f"no cells {prefix}* in the spare database")
tie = block.findNet("spare_02_tie_0_lo")
for inst in cells:
    inst.setDoNotTouch(False)
    if kind == "drop":
        odb.dbInst.destroy(inst)
    elif "_tie_" not in inst.getName():
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                iterm.disconnect()
                iterm.connect(tie)
if kind == "drop":
    for net in [net for net in block.getNets() if net.getName().startswith(prefix)]:
        odb.dbNet.destroy(net)
odb.write_db(database, database_out)
EOF
for kind in drop load; do
    if ! openroad -no_init -no_splash -exit -python "$work/spoil_spares.py" $kind "$spares" "$work/spares_$kind.odb" \
            > "$work/spoil_spares_$kind.log" 2>&1; then
        echo "bad inputs: the spare database was not changed ($kind, log $work/spoil_spares_$kind.log)"
        exit 1
    fi
done
expect_fail spare_islands "logic cells beyond 150 um of every island" \
    openroad -no_init -no_splash -exit -python eco/islands.py "$work/spares_drop.odb" "$work/islands.csv"
expect_fail spare_tie_loads "spare_02_tie_0 holds" \
    openroad -no_init -no_splash -exit -python eco/islands.py "$work/spares_load.odb" "$work/islands_tie.csv"

# FOUR-STATE RESET
# $1 case name, $2 the reset assignment in rtl/regs.sv, $3 its replacement
xprop_case() {
    local name=$1 line=$2 replacement=$3
    local copy=$work/$name
    mkdir -p "$copy/scripts" "$copy/tests"
    cp -r rtl design.json "$copy/"
    cp -r tests/xprop "$copy/tests/"
    cp scripts/xprop_sim.sh "$copy/scripts/"
    LINE=$line REPLACEMENT=$replacement python3 - "$copy/rtl/regs.sv" <<'EOF2'
import os, sys
text = open(sys.argv[1]).read()
line, replacement = os.environ["LINE"], os.environ["REPLACEMENT"]
if text.count(line) != 1:
    sys.exit(f"bad inputs: '{line.strip()}' is not in rtl/regs.sv once")
open(sys.argv[1], "w").write(text.replace(line, replacement))
EOF2
    [ $? -eq 0 ] || exit 1
    expect_fail "$name" "XPROP FAIL" env BUILD=build/xprop bash "$copy/scripts/xprop_sim.sh"
}
# The forwarded-clock enable keeps its value through reset: tx_clk stays unknown until
# software writes CTRL.
xprop_case xprop_tx_clk_on "            tx_clk_on <= 1'b1;" "            tx_clk_on <= tx_clk_on;"
# The irq register keeps its value through reset: irq is unknown while rst_n is low.
xprop_case xprop_irq "            irq <= 1'b0;" "            irq <= irq;"

# KIT RECOMMENDED RULES
# The own deck of the drc check on a layout of two TopMetal2 lines 10 um wide, 3 um apart
# over a run of 100 um. The deck writes markers and exits 0, as the sign-off reads them from
# its report, so the case counts the report's items.
recommended_case() {
    # KLayout takes a relative report path from the input's folder, so both paths are whole
    local gds=$PWD/$work/recommended/two_lines.gds report=$PWD/$work/recommended/two_lines.lyrdb
    mkdir -p "$work/recommended"
    "${PYTHON_EXE:-python3}" - "$gds" <<'EOF_GDS' || return 1
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("two_lines")
topmetal2 = layout.layer(134, 0)
top.shapes(topmetal2).insert(db.DBox(0, 0, 100, 10))
top.shapes(topmetal2).insert(db.DBox(0, 13, 100, 23))
layout.write(sys.argv[1])
EOF_GDS
    klayout -b -r signoff/decks/recommended.drc -rd input="$gds" -rd top_cell=two_lines \
        -rd report="$report" || return 1
    local markers
    markers=$(grep -c "<category>'\?TM2.bR'\?</category>" "$report")
    echo "TM2.bR markers: $markers"
    [ "$markers" -eq 0 ]
}
expect_fail recommended_deck "TM2.bR markers: [1-9]" recommended_case

echo "bad inputs: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
