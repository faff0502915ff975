"""Picture of the core ring's top metals in a window of the final GDS.

    $PYTHON_EXE scripts/ring_picture.py GDS PNG --box X0 Y0 X1 Y1 [--run NAME]

Draws TopMetal1, TopVia2 and TopMetal2 in the window (um), with a title line that names
the run and the window, and prints the spacing of each pair of TopMetal2 shapes that face
each other across a horizontal gap inside it.
"""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = (  # GDS layer, name, colour, dither pattern
    (126, "TopMetal1", 0x3070d0, 5),
    (133, "TopVia2", 0x202020, 0),
    (134, "TopMetal2", 0xd04040, 9),
)
IMAGE_PX = (900, 600)

parser = argparse.ArgumentParser()
parser.add_argument("gds_path")
parser.add_argument("png_path")
parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--run", default="", help="run name for the title line")
args = parser.parse_args()
if not os.path.isfile(args.gds_path):
    sys.exit(f"ERROR {args.gds_path} not found")

layout = db.Layout()
layout.read(args.gds_path)
top = layout.top_cell()
window = db.DBox(*args.box)

# SPACINGS
# Each gap between two TopMetal2 shapes, measured upright at the window's centre line
topmetal2 = layout.find_layer(134, 0)
if topmetal2 is None:
    sys.exit("ERROR no TopMetal2 in the GDS")
shapes = db.Region(top.begin_shapes_rec_overlapping(topmetal2, window.to_itype(layout.dbu)))
shapes.merge()
centre_x = window.center().x
cut = db.Region(db.DBox(centre_x - 0.001, window.bottom, centre_x + 0.001, window.top).to_itype(layout.dbu))
spans = sorted((piece.bbox().bottom * layout.dbu, piece.bbox().top * layout.dbu) for piece in (shapes & cut).each())
if not spans:
    sys.exit("ERROR no TopMetal2 crosses the window's centre line")
for (_, top_of_lower), (bottom_of_upper, _) in zip(spans, spans[1:]):
    print(f"TopMetal2 gap at x {centre_x:.2f}: {top_of_lower:.2f} to {bottom_of_upper:.2f} um, "
          f"{bottom_of_upper - top_of_lower:.2f} um")
for bottom, upper in spans:
    print(f"TopMetal2 shape at x {centre_x:.2f}: {bottom:.2f} to {upper:.2f} um, {upper - bottom:.2f} um wide")

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(args.gds_path, True)
view.clear_layers()
for number, name, colour, dither in LAYERS:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(window)
view.save_image(args.png_path, *IMAGE_PX)
title = f"{args.run}: " if args.run else ""
print(f"{args.png_path}: {title}TopMetal1 blue, TopVia2 black, TopMetal2 red, "
      f"window ({window.left:.2f}, {window.bottom:.2f}) to ({window.right:.2f}, {window.top:.2f}) um")
