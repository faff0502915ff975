import glob
import re
import sys

import odb

FREEZE_UTILIZATION = 0.56
CORE_SIDE_UM = 2026.08  # 67 steps of 30.24 um, the outline fixed at RTL freeze
DIE_SIDE_UM = 2751.84
LOGIC_GROWTH = 1.30  # scan, clock tree and repair on top of the logic at freeze
MAX_REGION_DENSITY = 0.45
HALO_UM = 40.0
CHANNEL_UM = 80.0
ROW_GAP_UM = 60.0
BIN_UM = 20.0

SRAM_ORIENT = {
    "fb0": "R0", "fb1": "R0",
    "lb0": "MX", "lb1": "MX",
    "cal2": "R0", "ob0": "R0", "ob1": "R0",
    "cal0": "MX", "cal1": "MX",
}
ROW_ORDER = ["fb0", "lb0", "cal2", "cal0"]  # top to bottom

SIGNAL_SIDES = {
    "west": ["rx_clk"] + [f"rx_data[{i}]" for i in range(16)],
    "north": ["rx_valid"] + [f"rx_data[{i}]" for i in range(16, 32)],
    "east": ["tx_clk", "tx_valid", "irq"] + [f"tx_data[{i}]" for i in range(16)],
    "south": ["clk", "rst_n", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "scan_en", "test_mode"],
}
PADS_PER_SIDE = {"west": 23, "north": 21, "east": 23, "south": 14}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

failures = []


def check(ok, message):
    print(("ok    " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


def um(value):
    return value / dbu


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
instances = list(block.getInsts())

# SRAMS
srams = {}
for inst in instances:
    if not inst.getMaster().getName().startswith("RM_IHPSG13_1P_"):
        continue
    for unit in SRAM_ORIENT:
        if re.search(rf"(^|[./])u_core[./]u_{unit}[./]u_macro$", inst.getName()):
            srams[unit] = inst
check(len(srams) == len(SRAM_ORIENT), f"{len(srams)} of {len(SRAM_ORIENT)} SRAMs found")

for unit, inst in sorted(srams.items()):
    box = inst.getBBox()
    inside = (box.xMin() >= core.xMin() and box.xMax() <= core.xMax()
              and box.yMin() >= core.yMin() and box.yMax() <= core.yMax())
    check(inside, f"{unit} inside the core")
    check(inst.getOrient() == SRAM_ORIENT[unit],
          f"{unit} orientation {inst.getOrient()}, expected {SRAM_ORIENT[unit]}")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
          f"{unit} fixed ({inst.getPlacementStatus()})")

for upper, lower in zip(ROW_ORDER, ROW_ORDER[1:]):
    if upper in srams and lower in srams:
        check(srams[upper].getBBox().yMin() > srams[lower].getBBox().yMax(),
              f"{upper} row above {lower} row")

units = sorted(srams)
for index, first in enumerate(units):
    for second in units[index + 1:]:
        a, b = srams[first].getBBox(), srams[second].getBBox()
        x_gap = max(a.xMin(), b.xMin()) - min(a.xMax(), b.xMax())
        y_gap = max(a.yMin(), b.yMin()) - min(a.yMax(), b.yMax())
        if y_gap < 0:
            check(um(x_gap) >= CHANNEL_UM, f"channel {first}-{second} {um(x_gap):.1f} um")
        elif x_gap < 0:
            check(um(y_gap) >= ROW_GAP_UM, f"row gap {first}-{second} {um(y_gap):.1f} um")

# HALOS
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
for unit, inst in sorted(srams.items()):
    box = inst.getBBox()
    margin = round(HALO_UM * dbu)
    want = (max(box.xMin() - margin, core.xMin()), max(box.yMin() - margin, core.yMin()),
            min(box.xMax() + margin, core.xMax()), min(box.yMax() + margin, core.yMax()))
    covered = any(b.xMin() <= want[0] and b.yMin() <= want[1] and b.xMax() >= want[2] and b.yMax() >= want[3]
                  for b in blockages)
    check(covered, f"{unit} has a {HALO_UM:.0f} um placement halo")

cells = [inst for inst in instances if inst.getMaster().getType().startswith("CORE")]
halo_boxes = [b for b in blockages]
intruders = sum(1 for inst in cells for b in halo_boxes if overlaps(inst.getBBox(), b))
check(intruders == 0, f"{intruders} cells inside SRAM halos")

unplaced = sum(1 for inst in cells if not inst.isPlaced())
check(unplaced == 0, f"{unplaced} unplaced cells")

# UTILIZATION
core_area = um(core.dx()) * um(core.dy())
macro_area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in srams.values())
cell_area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in cells)
macro_share = macro_area / core_area
limit = macro_share + (FREEZE_UTILIZATION - macro_share) * LOGIC_GROWTH
utilization = (macro_area + cell_area) / core_area
check(utilization <= limit, f"utilization {100 * utilization:.1f}% (limit {100 * limit:.1f}%)")
outline = all(abs(um(side) - want) < 0.005 for side, want in
              ((core.dx(), CORE_SIDE_UM), (core.dy(), CORE_SIDE_UM), (die.dx(), DIE_SIDE_UM), (die.dy(), DIE_SIDE_UM)))
check(outline, f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, core {um(core.dx()):.2f} x {um(core.dy()):.2f} um"
      f" (specified {DIE_SIDE_UM:.2f} and {CORE_SIDE_UM:.2f})")

# PADS
pads = [inst for inst in instances if inst.getMaster().getType().startswith("PAD")]


def side_of(box):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


io_pads = [inst for inst in pads if inst.getMaster().getName().startswith("sg13g2_IOPad")]
for side, count in PADS_PER_SIDE.items():
    found = sum(1 for inst in io_pads if side_of(inst.getBBox()) == side)
    check(found == count, f"{found} pads on the {side} side, expected {count}")

for side, ports in SIGNAL_SIDES.items():
    for port in ports:
        bterm = block.findBTerm(port)
        pad = None
        if bterm is not None and bterm.getNet() is not None:
            for iterm in bterm.getNet().getITerms():
                if iterm.getInst().getMaster().getType().startswith("PAD"):
                    pad = iterm.getInst()
        check(pad is not None and side_of(pad.getBBox()) == side, f"{port} pad on the {side} side")

for inst in io_pads:
    match = re.search(r"u_pad_(io)?(vdd|vss)_(west|north|east|south)", inst.getName())
    if match:
        check(side_of(inst.getBBox()) == match.group(3), f"{inst.getName()} on the {match.group(3)} side")

west = sorted((inst for inst in io_pads if side_of(inst.getBBox()) == "west"), key=lambda i: i.getBBox().yMax())
rx_clk_pad = [i.getInst() for i in block.findBTerm("rx_clk").getNet().getITerms()
              if i.getInst().getMaster().getType().startswith("PAD")]
check(bool(west) and bool(rx_clk_pad) and west[-1] == rx_clk_pad[0], "rx_clk is the top pad of the west side")

ring = sorted(pads, key=lambda i: (i.getBBox().xMin(), i.getBBox().yMin()))
pad_overlaps = sum(1 for index, a in enumerate(ring) for b in ring[index + 1:index + 40]
                   if overlaps(a.getBBox(), b.getBBox()))
check(pad_overlaps == 0, f"{pad_overlaps} overlapping pad ring cells")

# SUPPLIES
unconnected = 0
for inst in instances:
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
            unconnected += 1
check(unconnected == 0, f"{unconnected} unconnected supply pins")

# ROUTING LAYERS
settings = []
for script in sorted(glob.glob("flow/*.tcl")):
    for line in open(script):
        match = re.match(r"\s*set_routing_layers\s+(.*)", line)
        if match:
            settings += re.findall(r"-(?:signal|clock)\s+(\S+)-(\S+)", match.group(1))
check(bool(settings), f"{len(settings)} routing layer settings in flow/")
for low, high in settings:
    check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, f"signal routing on {low} to {high}")

high_pins = 0
for bterm in block.getBTerms():
    if bterm.getNet() is None or bterm.getNet().getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        high_pins += sum(1 for box in bpin.getBoxes() if box.getTechLayer().getName() not in SIGNAL_LAYERS)
check(high_pins == 0, f"{high_pins} signal port pin shapes above Metal5")

high_wires = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getName() not in SIGNAL_LAYERS:
            high_wires += 1
check(high_wires == 0, f"{high_wires} signal wire segments above Metal5")

# LOCAL DENSITY
blocked = blockages + [inst.getBBox() for inst in srams.values()]
halo = round(HALO_UM * dbu)
west_end = srams["fb0"].getBBox().xMin() - halo
east_start = srams["fb1"].getBBox().xMax() + halo
north_start = srams["fb0"].getBBox().yMax() + halo
south_end = srams["cal0"].getBBox().yMin() - halo
regions = {
    "band U": (west_end, srams["lb0"].getBBox().yMax() + halo, east_start, srams["fb0"].getBBox().yMin() - halo),
    "band L": (west_end, srams["cal0"].getBBox().yMax() + halo, east_start, srams["cal2"].getBBox().yMin() - halo),
    "east column": (east_start, south_end, core.xMax(), north_start),
}
step = round(BIN_UM * dbu)
for name, (x0, y0, x1, y1) in regions.items():
    free = 0.0
    for x in range(x0, x1, step):
        for y in range(y0, y1, step):
            cx, cy = x + step // 2, y + step // 2
            if not any(b.xMin() <= cx < b.xMax() and b.yMin() <= cy < b.yMax() for b in blocked):
                free += min(step, x1 - x) * min(step, y1 - y)
    used = 0.0
    for inst in cells:
        x, y = inst.getLocation()
        if x0 <= x < x1 and y0 <= y < y1:
            used += inst.getMaster().getWidth() * inst.getMaster().getHeight()
    density = used / free if free else 1.0
    check(density < MAX_REGION_DENSITY, f"{name} density {100 * density:.1f}% (limit {100 * MAX_REGION_DENSITY:.0f}%)")

# SCAN
flops = 0
plain = []
for inst in cells:
    pins = {mterm.getName() for mterm in inst.getMaster().getMTerms()}
    if "CLK" in pins and ("Q" in pins or "Q_N" in pins) and "GCLK" not in pins:
        if inst.getMaster().getName().startswith("sg13g2_dl"):
            continue
        flops += 1
        if not {"SCD", "SCE"} <= pins:
            plain.append(inst.getName())
check(flops > 0 and not plain, f"{flops - len(plain)} of {flops} flops are scan flops"
      + (f", first plain one {plain[0]}" if plain else ""))

print(f"{len(failures)} violations")
sys.exit(1 if failures else 0)
