import argparse
import collections
import csv
import os
import re
import sys

import odb

SIDES = ["west", "north", "east", "south"]
SUPPLY_NAMES = {"VDD", "VSS", "IOVDD", "IOVSS"}

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("interface", help="document with the pad-order table")
parser.add_argument("output")
parser.add_argument("--run", help="run that built the database, named in the first line")
arguments = parser.parse_args()

failures = []


def fail(message):
    print("FAIL  " + message)
    failures.append(message)


# PAD-ORDER TABLE
# The table under "Pad ring" lists each side in the direction of rising coordinate, with
# bus ranges written as "``rx_data[15]`` down to ``rx_data[0]``".
def read_pad_order(path):
    lines = open(path).read().splitlines()
    start = next((index for index, line in enumerate(lines) if line.strip() == "Pad ring"), None)
    if start is None:
        sys.exit(f"{path}: no 'Pad ring' section")
    borders = [index for index in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[index])]
    if len(borders) < 3:
        sys.exit(f"{path}: no pad-order table under 'Pad ring'")
    columns = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    if len(columns) != 3:
        sys.exit(f"{path}: the pad-order table has {len(columns)} columns, expected 3")
    header = [lines[borders[0] + 1][a:b if index < 2 else None].strip() for index, (a, b) in enumerate(columns)]
    if header[0] != "side" or header[1] != "pads" or not header[2].startswith("order"):
        sys.exit(f"{path}: unexpected pad-order table header {header}")

    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        side = line[columns[0][0]:columns[0][1]].strip()
        count = line[columns[1][0]:columns[1][1]].strip()
        text = line[columns[2][0]:].strip()
        if side:
            if side not in SIDES or not count.isdigit():
                sys.exit(f"{path}: cannot read pad-order row '{line.strip()}'")
            rows.append([side, int(count), text])
        elif rows and not count:
            rows[-1][2] += " " + text
        else:
            sys.exit(f"{path}: cannot read pad-order row '{line.strip()}'")

    order = {}
    for side, count, text in rows:
        names = []
        for item in (part.strip() for part in text.split(",")):
            bus_range = re.fullmatch(r"``(\w+)\[(\d+)\]`` (?:down )?to ``(\w+)\[(\d+)\]``", item)
            single = re.fullmatch(r"``(\w+(?:\[\d+\])?)``", item)
            if bus_range and bus_range.group(1) == bus_range.group(3):
                first, last = int(bus_range.group(2)), int(bus_range.group(4))
                step = 1 if last >= first else -1
                names += [f"{bus_range.group(1)}[{bit}]" for bit in range(first, last + step, step)]
            elif single:
                names.append(single.group(1))
            elif item in SUPPLY_NAMES:
                names.append(item)
            else:
                sys.exit(f"{path}: cannot read '{item}' in the {side} pad order")
        if len(names) != count:
            sys.exit(f"{path}: the {side} row lists {len(names)} pads but gives {count}")
        order[side] = names
    if sorted(order) != sorted(SIDES):
        sys.exit(f"{path}: the pad-order table covers {sorted(order)}")
    return order


expected_order = read_pad_order(arguments.interface)

# DATABASE
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return value / dbu


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def side_of(box):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


# West and east count from the bottom, north and south from the left.
def along(side, box):
    x, y = centre(box)
    return y if side in ("west", "east") else x


instances = list(block.getInsts())
pads = [inst for inst in instances if inst.getMaster().getName().startswith("sg13g2_IOPad")]
bond_pads = [inst for inst in instances if inst.getMaster().getType() == "COVER"
             and any(iterm.getMTerm().getName() == "pad" for iterm in inst.getITerms())]
fillers = [inst for inst in instances if inst.getMaster().getType() == "PAD_SPACER"
           and not inst.getMaster().getName().startswith("sg13g2_Corner")]
corners = [inst for inst in instances if inst.getMaster().getName().startswith("sg13g2_Corner")]
if not pads:
    sys.exit(f"{arguments.database}: no I/O pads")

# BOND PADS
# Each pad takes the nearest bond pad, which must be nobody else's.
bond_of = {}
for pad in pads:
    px, py = centre(pad.getBBox())
    nearest = min(bond_pads, key=lambda bond: (centre(bond.getBBox())[0] - px) ** 2 + (centre(bond.getBBox())[1] - py) ** 2)
    bond_of[pad.getName()] = nearest
taken = collections.Counter(bond.getName() for bond in bond_of.values())
for name, count in taken.items():
    if count > 1:
        fail(f"bond pad {name} is the nearest to {count} pads")
if len(bond_pads) != len(pads):
    fail(f"{len(bond_pads)} bond pads for {len(pads)} pads")

# PAD ROWS
rows = []
actual_order = {side: [] for side in SIDES}
for side in SIDES:
    on_side = sorted((pad for pad in pads if side_of(pad.getBBox()) == side), key=lambda pad: along(side, pad.getBBox()))
    for position, pad in enumerate(on_side, start=1):
        cell = pad.getMaster().getName()
        bond = bond_of[pad.getName()]
        net = next(iterm.getNet() for iterm in bond.getITerms() if iterm.getMTerm().getName() == "pad")
        if net is None:
            fail(f"bond pad of {pad.getName()} is not connected")
            signal, direction = "", ""
        elif net.getSigType() in ("POWER", "GROUND"):
            signal, direction = net.getName(), net.getSigType().lower()
        else:
            ports = list(net.getBTerms())
            pad_pin = pad.findITerm("pad")
            if len(ports) != 1 or pad_pin is None or pad_pin.getNet() != net:
                fail(f"{pad.getName()} and its bond pad do not share one port")
                signal, direction = net.getName(), ""
            else:
                signal, direction = ports[0].getName(), ports[0].getIoType().lower()
        drive = re.search(r"(\d+)mA", cell)
        bx, by = centre(bond.getBBox())
        rows.append([side, position, pad.getName().replace("\\", ""), signal, direction, drive.group(1) if drive else "",
                     cell, f"{um(bx):.2f}", f"{um(by):.2f}"])
        actual_order[side].append(signal)

# I/O FILLERS AND CORNERS
for side in SIDES:
    on_side = [inst for inst in fillers if side_of(inst.getBBox()) == side]
    mix = collections.Counter(inst.getMaster().getName() for inst in on_side)
    cells = " + ".join(f"{count} x {name}" for name, count in sorted(mix.items(), key=lambda item: -item[1]))
    rows.append([side, "", f"{len(on_side)} I/O fillers", "", "", "", cells, "", ""])
for inst in sorted(corners, key=lambda corner: corner.getName()):
    x, y = centre(inst.getBBox())
    dx, dy = centre(die)
    name = ("south" if y < dy else "north") + "-" + ("west" if x < dx else "east")
    rows.append([name, "", inst.getName(), "", "", "", inst.getMaster().getName(), "", ""])

# OUTPUT
source = f"{os.path.basename(arguments.database)} of run {arguments.run}" if arguments.run else arguments.database
with open(arguments.output, "w", newline="") as out:
    out.write(f"# Generated by scripts/pad_list.py from the final database ({source}), "
              f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um\n")
    writer = csv.writer(out, lineterminator="\n")
    writer.writerow(["side", "position", "instance", "signal", "direction", "drive_mA", "cell", "bond_x_um", "bond_y_um"])
    writer.writerows(rows)
print(f"{arguments.output}: {len(pads)} pads, {len(fillers)} I/O fillers, {len(corners)} corners")

# ORDER AGAINST THE INTERFACE
for side in SIDES:
    expected, actual = expected_order[side], actual_order[side]
    if len(expected) != len(actual):
        fail(f"{side}: {len(actual)} pads, {arguments.interface} lists {len(expected)}")
    for position in range(max(len(expected), len(actual))):
        want = expected[position] if position < len(expected) else "nothing"
        have = actual[position] if position < len(actual) else "nothing"
        if want != have:
            fail(f"{side} position {position + 1}: {have}, {arguments.interface} has {want}")

print(f"pad order against {arguments.interface}: {len(failures)} differences")
sys.exit(1 if failures else 0)
