#!/usr/bin/env python3
# ==========================================================================
# layout_picture.py : small picture of the routed layout
# ==========================================================================

import argparse
import pathlib
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the routed layout: macros, cells, M6 and M7 wires and pins.")
parser.add_argument("--platform", required=True, type=pathlib.Path, help="ASAP7 platform folder")
parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
parser.add_argument("--png", required=True, type=pathlib.Path)
parser.add_argument("--width", type=int, default=640, help="picture width in pixels")
arguments = parser.parse_args()

# --------------------------------------------------------------------------
# Routed DEF with the cells' and macros' outlines
# --------------------------------------------------------------------------
technology = db.Technology()
technology.load(str(arguments.platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
lef_folder = arguments.platform / "lef"
options.lefdef_config.lef_files = (
    [str(lef_folder / "asap7_tech_1x_201209.lef")]
    + [str(lef_folder / f"asap7sc7p5t_28_{threshold}_1x_220121a.lef") for threshold in ("R", "L", "SL")]
    + [str(lef_folder / f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")])
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (200/0)"
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
if not arguments.def_file.exists():
    sys.exit(f"{arguments.def_file} can't be read")
layout.read(str(arguments.def_file), options)
top = layout.top_cell()

# Macro outlines apart from the cells' outlines, so that they can be drawn
# in their own colour
outline = layout.find_layer(200, 0)
macros = layout.layer(201, 0)
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith(("fakeram", "fakeregfile")):
        top.shapes(macros).insert(cell.bbox().transformed(instance.trans))

# --------------------------------------------------------------------------
# Drawing
# --------------------------------------------------------------------------
# layer source, frame colour, fill colour, dither pattern (0 solid),
# frame width, drawn with transparency, and whether the cells' own shapes
# show. Wires and pins are drawn from the top level only, so that the
# macros' M4 pins and the cells' metal stay out of the picture, and wires
# are transparent over the cells and macros.
styles = [
    ("200/0", 0x686868, 0x585858, 0, 1, False, True),
    ("201/0", 0xd0d0d0, 0x9a9a9a, 0, 1, False, False),
    ("60/0", 0x3f8fe0, 0x3f8fe0, 2, 0, False, False),
    ("70/0", 0xe0609a, 0xe0609a, 2, 0, False, False),
    ("40/251", 0xffd000, 0xffd000, 0, 3, False, False),
    ("50/251", 0xffd000, 0xffd000, 0, 3, False, False),
    ("70/251", 0xffd000, 0xffd000, 0, 3, False, False),
]
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for source, frame, fill, dither, width, transparent, hierarchy in styles:
    properties = lay.LayerProperties()
    properties.source = f"{source}@{index + 1}"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = width
    properties.transparent = transparent
    if hierarchy:
        properties.lower_hier_level = 1
    else:
        properties.upper_hier_level = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

box = top.dbbox()
height = int(round(arguments.width * box.height() / box.width()))
view.save_image(str(arguments.png), arguments.width, height)
print(f"wrote {arguments.png} ({arguments.width} x {height})")
