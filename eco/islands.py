import collections
import csv
import math
import re
import sys

import odb

REACH_UM = 150.0
MAX_TIE_LOADS = 8
MIX = {"inv": 2, "nand2": 2, "nor2": 2, "aoi21": 1, "oai21": 1, "mux2": 1, "xor2": 1, "buf": 1, "flop": 1}
MASTERS = {
    "inv": "sg13g2_inv_1", "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1",
    "aoi21": "sg13g2_a21oi_1", "oai21": "sg13g2_o21ai_1", "mux2": "sg13g2_mux2_1",
    "xor2": "sg13g2_xor2_1", "buf": "sg13g2_buf_1", "tie": "sg13g2_tielo",
}
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")

if len(sys.argv) != 3:
    sys.exit("usage: islands.py DATABASE LIST")
database_path, list_path = sys.argv[1:]

failures = []


def fail(message):
    print("FAIL  " + message)
    failures.append(message)


database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def used(inst):
    """A spare is in use when an output of it drives an input."""
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None:
            if any(other.isInputSignal() for other in net.getITerms()):
                return True
    return False


def centre(box):
    return ((box.xMin() + box.xMax()) / 2.0 / dbu, (box.yMin() + box.yMax()) / 2.0 / dbu)


# SPARES AND LOGIC CELLS
# Logic cells are the placed standard cells of class CORE, without the tie cells. Fillers
# (CORE SPACER), antenna diodes (CORE ANTENNACELL), pads, corner and bond-pad cells and the
# SRAMs (BLOCK) have other classes.
islands = collections.defaultdict(list)
logic = []
flop_masters = collections.Counter()
for inst in block.getInsts():
    match = SPARE.match(inst.getName())
    if match:
        islands[match.group(1)].append((match.group(2), inst))
        continue
    master = inst.getMaster()
    if master.getName().startswith("sg13g2_sdf"):
        flop_masters[master.getName()] += 1
    if master.getType() == "CORE" and not master.getName().startswith("sg13g2_tie") and inst.isPlaced():
        logic.append((inst.getName(), *centre(inst.getBBox())))

if not flop_masters:
    fail("no scan flop in the design")
else:
    MASTERS["flop"] = flop_masters.most_common(1)[0][0]
if not islands:
    fail("no spare cells (names spare_NN_KIND_N)")

# ISLAND LIST
rows = []
for number in sorted(islands):
    cells = islands[number]
    boxes = [inst.getBBox() for kind, inst in cells]
    x = (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2.0 / dbu
    y = (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2.0 / dbu
    kinds = collections.Counter(kind for kind, inst in cells if kind != "tie")
    ties = sorted(inst.getName() for kind, inst in cells if kind == "tie")
    in_use = sorted(inst.getName() for kind, inst in cells if kind != "tie" and used(inst))
    rows.append({
        "island": number,
        "x_um": f"{x:.2f}",
        "y_um": f"{y:.2f}",
        "cells": len(cells),
        "spares": sum(kinds.values()),
        "ties": len(ties),
        "kinds": " ".join(f"{kind}:{kinds[kind]}" for kind in sorted(kinds)),
        "tie_cells": " ".join(ties),
        "in_use": " ".join(in_use),
    })
with open(list_path, "w", newline="") as output:
    writer = csv.DictWriter(output, fieldnames=list(rows[0]) if rows else ["island"])
    writer.writeheader()
    writer.writerows(rows)

# MIX
for number in sorted(islands):
    cells = islands[number]
    kinds = collections.Counter(kind for kind, inst in cells if kind != "tie")
    if dict(kinds) != MIX:
        fail(f"island {number} holds {dict(kinds)}, expected {MIX}")
    for kind, inst in cells:
        expected = MASTERS.get(kind)
        if inst.getMaster().getName() != expected:
            fail(f"{inst.getName()} is {inst.getMaster().getName()}, expected {expected}")
        if not inst.isPlaced():
            fail(f"{inst.getName()} is not placed")
        if not inst.isDoNotTouch():
            fail(f"{inst.getName()} is not dont_touch")

# TIES
# Every signal input of a spare that is not in use is held by a tie cell of its own island,
# and every tie cell holds one to eight inputs, a change's constants among them
for number in sorted(islands):
    for kind, inst in islands[number]:
        if kind == "tie" or used(inst):
            continue
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            net = iterm.getNet()
            if net is None:
                fail(f"{pin} is floating")
                continue
            drivers = [other for other in net.getITerms() if other.isOutputSignal()]
            if len(drivers) != 1 or drivers[0].getInst().getMaster().getName() != MASTERS["tie"]:
                fail(f"{pin} is not held by one {MASTERS['tie']} (net {net.getName()})")
                continue
            tie = drivers[0].getInst().getName()
            if not tie.startswith(f"spare_{number}_tie_"):
                fail(f"{pin} is held by {tie}, outside its island")
for number in sorted(islands):
    for kind, inst in islands[number]:
        if kind != "tie":
            continue
        loads = sum(1 for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None
                    for other in iterm.getNet().getITerms()
                    if other.isInputSignal() and other.getInst().getMaster().getName() != "sg13g2_antennanp")
        if loads == 0 or loads > MAX_TIE_LOADS:
            fail(f"{inst.getName()} holds {loads} inputs, allowed 1 to {MAX_TIE_LOADS}")

# COVERAGE
# Distances are taken from the centres in the list just written
with open(list_path, newline="") as listed:
    centres = [(float(row["x_um"]), float(row["y_um"])) for row in csv.DictReader(listed)]
farthest = (0.0, "")
beyond = []
for name, x, y in logic:
    nearest = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
    if nearest > farthest[0]:
        farthest = (nearest, name)
    if nearest > REACH_UM:
        beyond.append(name)
if not logic:
    fail("no logic cells in the database")
if beyond:
    fail(f"{len(beyond)} logic cells beyond {REACH_UM:.0f} um of every island, "
         f"farthest {farthest[1]} at {farthest[0]:.1f} um")

summary = (f"{len(islands)} islands, {sum(len(cells) for cells in islands.values())} cells "
           f"({sum(row['ties'] for row in rows)} tie cells, "
           f"{sum(len(row['in_use'].split()) for row in rows)} in use), {len(logic)} logic cells, "
           f"farthest {farthest[0]:.1f} um")
if failures:
    print(f"ISLANDS FAIL: {len(failures)} failures; {summary}")
    sys.exit(1)
print(f"ISLANDS PASS: {summary}")
