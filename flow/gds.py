import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

def_path, gds_path = sys.argv[1], sys.argv[2]
build = os.path.dirname(os.path.abspath(gds_path))
top_name = "cryolite_sbe"

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
sram_lef = os.path.join(kit, "libs.ref", "sg13g2_sram", "lef")
sram_gds = os.path.join(kit, "libs.ref", "sg13g2_sram", "gds")
sizes = ("1024x64", "64x64", "1024x32")

lef_files = [
    os.path.join(platform, "lef", name)
    for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")
]
lef_files += [os.path.join(sram_lef, f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef") for size in sizes]
gds_files = [
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "libs.ref", "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
]
gds_files += [os.path.join(sram_gds, f"RM_IHPSG13_1P_{size}_c2_bm_bist.gds") for size in sizes]

# The SRAM views hold empty placeholder cells for their bit cells' abstracts
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

failures = []


def fail(message):
    print("ERROR " + message)
    failures.append(message)


# DEF WITH ABSOLUTE LEF PATHS
# The platform's .lyt looks for its LEF files next to the DEF, and a DEF read from any
# other folder then loses its vias with only a warning. The LEF files are named here.
config = db.LEFDEFReaderConfiguration()
config.lef_files = lef_files
config.read_lef_with_def = False
config.map_file = os.path.join(platform, "sg13g2.map")
config.dbu = 0.001
config.produce_via_geometry = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_cell_outlines = False
config.produce_labels = True
config.produce_lef_labels = True
config.produce_fills = True
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {def_path}")

# VIA CHECK
# Every via that the DEF places, known to the LEF or not, must come back as a via cell
# with shapes. In the routing of a net, a via is the name that follows a point, unless it
# is a keyword of the wiring.
with open(def_path) as handle:
    text = handle.read()
placed_vias = 0
for section in ("SPECIALNETS", "NETS"):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
    if match:
        tokens = match.group(1).split()
        placed_vias += sum(1 for before, token in zip(tokens, tokens[1:])
                           if before == ")" and token not in ("(", "NEW", ";", "RECT", "MASK", "VIRTUAL")
                           and not token.startswith("+"))
via_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")}
stream_vias = sum(1 for instance in top.each_inst() if instance.cell_index in via_cells)
empty_vias = [layout.cell(index).name for index in via_cells if layout.cell(index).is_empty()]
print(f"vias in the DEF {placed_vias}, via instances in the layout {stream_vias}")
if stream_vias != placed_vias:
    fail(f"{placed_vias} vias in the DEF but {stream_vias} in the layout")
if empty_vias:
    fail("via cells without shapes: " + " ".join(sorted(empty_vias)))

# ROUTED PICTURE
# Only the top cell's wiring is drawn, with the outlines of SRAMs and pads, since the
# viewer draws every standard cell as a named frame
colours = {8: 0x3050c0, 10: 0xc03030, 30: 0x30a030, 50: 0xc0a000, 67: 0x9040c0, 126: 0x808080, 134: 0x505050}
picture = db.Layout()
picture_top = picture.create_cell("routed")
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in colours and info.datatype == 0:
        picture_top.shapes(picture.layer(info.layer, 0)).insert(top.shapes(index))
outline = picture.layer(1000, 0)
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith(("RM_IHPSG13_", "sg13g2_IOPad", "bondpad")):
        picture_top.shapes(outline).insert(instance.bbox())
view = lay.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for index in picture.layer_indexes():
    colour = colours.get(picture.get_info(index).layer, 0x000000)
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()
os.makedirs(os.path.join(build, "reports"), exist_ok=True)
view.save_image(os.path.join(build, "reports", "routed.png"), 1600, 1600)
del view

# CELL VIEWS
# The LEF abstracts are cleared and the kit's GDS views read in their place
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(layout.cell(top_name))
for cell in final.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        fail(f"cell {cell.name} has no layout")
    if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        fail(f"orphan cell {cell.name}")

work = tempfile.mkdtemp(prefix="gds_", dir=build)

# SEAL RING
# The kit's script draws the seal ring over the die, run in KLayout with the kit's
# technology. Its shapes are copied flat into the top cell, so that no wrapper cell sits
# above the design.
environment = dict(os.environ)
environment["PDK"] = "ihp-sg13g2"
environment["KLAYOUT_PATH"] = os.path.join(kit, "libs.tech", "klayout")
scripts = os.path.join(kit, "libs.tech", "klayout", "tech", "scripts")
die = final_top.dbbox()
sealring = os.path.join(work, "sealring.gds")
subprocess.run(
    ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(scripts, "sealring.py"),
     "-rd", f"width={die.width():.3f}", "-rd", f"height={die.height():.3f}",
     "-rd", f"offset_x={die.left:.3f}", "-rd", f"offset_y={die.bottom:.3f}",
     "-rd", f"output={sealring}"],
    check=True, env=environment)

ring = db.Layout()
ring.read(sealring)
ring_top = ring.top_cell()
ring_top.flatten(True)
for index in ring.layer_indexes():
    target = final.layer(ring.get_info(index))
    final_top.shapes(target).insert(ring_top.shapes(index))

# FILL
# The kit's filler.py ran for 15 minutes on this die and left Metal1 and Activ under their
# global density limits (35%), so the fill is drawn here. Fill shapes take the free area
# inside the seal ring, placed per polygon so that they also fit between the Metal1 rails
# over filler cells. SRAMs and pads get no fill. Activ and GatPoly fill share one set of
# squares outside every cell outline, since GatPoly stands at 6% against its 15% limit.
def um(value):
    return int(round(value / final.dbu))


seal_layer = final.find_layer(39, 0)
seal = db.Region(final_top.begin_shapes_rec(seal_layer)).merged()
inside_seal = seal.holes().sized(-um(2.0))
if inside_seal.is_empty():
    fail("no area inside the seal ring")

via_cells = {cell.cell_index() for cell in final.each_cell() if cell.name.startswith("VIA_")}
sram_cells = [cell.cell_index() for cell in final.each_cell() if cell.name.startswith("RM_IHPSG13_")]
pad_cells = [cell.cell_index() for cell in final.each_cell()
             if cell.name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad"))]
outlines = db.Region()
hard_blocks = db.Region()
pad_blocks = db.Region()
for instance in final_top.each_inst():
    if instance.cell_index in via_cells:
        continue
    outlines.insert(instance.bbox())
    if instance.cell_index in sram_cells or instance.cell_index in pad_cells:
        hard_blocks.insert(instance.bbox())
    if instance.cell_index in pad_cells:
        pad_blocks.insert(instance.bbox())
outlines.merge()
hard_blocks.merge()
pad_blocks.merge()


def draw_fill(layers, free, width, height, space):
    pattern = final.create_cell("fill_pattern")
    pattern_index = pattern.cell_index()
    for layer, datatype, overhang in layers:
        pattern.shapes(final.layer(layer, datatype)).insert(
            db.Box(0, 0, um(width), um(height)).enlarged(um(overhang), um(overhang)))
    half = um(space) // 2
    footprint = db.Box(-half, -half, um(width) + half, um(height) + half)
    holder = final.create_cell("fill_holder")
    holder_index = holder.cell_index()
    holder.fill_region(free, pattern_index, footprint, None)
    holder.flatten(True)
    for layer, datatype, overhang in layers:
        index = final.layer(layer, datatype)
        final_top.shapes(index).insert(holder.shapes(index))
    placed = db.Region(holder.shapes(final.layer(layers[0][0], layers[0][1])))
    for index in (holder_index, pattern_index):
        if final.is_valid_cell_index(index):
            final.delete_cell(index)
    return placed


# Metal2 carries the upright routing on a 0.48 um pitch, and 2 um squares found room for
# only 8.8% of fill between its wires, so the layer stayed under its 35% minimum (M2.j).
# Its fill is cut instead from a fixed grid of upright stripes 1.04 um wide and 4.5 um long,
# 0.42 um apart across and 0.5 um apart along (M2Fil.b). The keep-out is taken out, and
# an opening along each axis drops every piece under 1 um wide or long (M2Fil.a1), since
# the keep-out is made of rectangles and takes whole rows out of a stripe.
def draw_stripes(layer, keepout, shift_x, shift_y):
    width, length, across, along = um(1.04), um(4.5), um(0.42), um(0.5)
    area = inside_seal.bbox()
    columns = db.Region()
    for x in range(area.left + shift_x, area.right - width, width + across):
        columns.insert(db.Box(x, area.bottom, x + width, area.top))
    bands = db.Region()
    for y in range(area.bottom + shift_y, area.top - length, length + along):
        bands.insert(db.Box(area.left, y, area.right, y + length))
    half = um(0.5)
    pieces = (columns & bands & inside_seal) - keepout
    pieces = pieces.sized(-half, 0, 2).sized(half, 0, 2).sized(0, -half, 2).sized(0, half, 2)
    pieces = pieces.rectangles().with_bbox_min(um(1.0), None, False)
    final_top.shapes(final.layer(layer, 22)).insert(pieces)
    return pieces


fill_report = []
chip_area = inside_seal.area() * final.dbu * final.dbu

# GatPoly fill overhangs its Activ square by 0.18 um (GFil.j), which leaves 0.84 um
# between GatPoly squares (GFil.c). Both keep 1.1 um from every cell outline (AFil.c, GFil.d).
free = inside_seal - outlines.sized(um(1.1 + 0.18 - 0.6))
placed = draw_fill([(1, 22, 0.0), (5, 22, 0.18)], free, 4.0, 4.0, 1.2)
fill_report.append(("Activ, GatPoly", placed.area()))

# Metal fill keeps 0.42 um from metal of its own layer (MFil.c) and is at most 5 um wide
# (MFil.a2). Metal1 squares stand 0.6 um apart, which fits them between the rails of a
# row. The other layers stand 1.2 um apart, because Metal3 and Metal4 reached 58% of the
# 60% global limit at 0.6 um. Metal5 was under 25% in the windows over the SRAMs, where
# no other layer than Metal5 is free, so Metal5 fills there too. Metal2 gets stripes.
metal_fill = (
    ("Metal1", 8, 0.6, False),
    ("Metal2", 10, 0.42, False),
    ("Metal3", 30, 1.2, False),
    ("Metal4", 50, 1.2, False),
    ("Metal5", 67, 1.2, True),
)
for name, layer, space, over_srams in metal_fill:
    skipped = pad_cells if over_srams else sram_cells + pad_cells
    metal = db.Region()
    for datatype in (0, 2):
        index = final.find_layer(layer, datatype)
        if index is not None:
            iterator = final_top.begin_shapes_rec(index)
            iterator.unselect_cells(skipped)
            metal += db.Region(iterator)
    blocks = pad_blocks if over_srams else hard_blocks
    if name == "Metal2":
        keepout = metal.sized(um(0.42)) + blocks.sized(um(1.0))
        placed = draw_stripes(layer, keepout, 0, 0)

        # second grid, half a pitch over
        placed += draw_stripes(layer, keepout + placed.sized(um(space)), um(0.73), um(2.5))
    else:
        free = inside_seal - metal.sized(um(max(0.42 - space / 2, 0.0))) - blocks.sized(um(1.0))
        placed = draw_fill([(layer, 22, 0.0)], free, 2.0, 2.0, space)
    fill_report.append((name, placed.area()))
    print(f"{name} fill {placed.area() * final.dbu * final.dbu:.0f} um2")

with open(os.path.join(build, "reports", "fill.rpt"), "w") as report:
    report.write(f"{'layer':<16}{'fill_um2':>14}{'of_chip':>10}\n")
    for name, added in fill_report:
        added *= final.dbu * final.dbu
        report.write(f"{name:<16}{added:>14.0f}{100 * added / chip_area:>9.1f}%\n")

final.write(gds_path)
os.remove(sealring)
os.rmdir(work)

if failures:
    sys.exit(f"{len(failures)} problems in the GDS")
print(f"wrote {gds_path}")
