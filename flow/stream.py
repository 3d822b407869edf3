#!/usr/bin/env python3
# ==========================================================================
# stream.py : final GDS from the routed DEF and cell layouts
# ==========================================================================

import argparse
import pathlib
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
parser.add_argument("--platform", required=True, type=pathlib.Path, help="ASAP7 platform folder")
parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
parser.add_argument("--gds", required=True, type=pathlib.Path)
parser.add_argument("--allow-empty", default=r"^fake(ram|regfile)_", help="cells that may have no layout")
arguments = parser.parse_args()

# --------------------------------------------------------------------------
# Routed DEF
# --------------------------------------------------------------------------
# The technology file names its LEF relative to the DEF's folder, and a GDS
# streamed from elsewhere would lose its vias. The LEFs are given by their
# full paths instead, and the layer map is the technology file's own. The
# cells' and macros' LEFs give their sizes, without which every flipped
# instance lands one row height off its place. Placement blockages and
# regions are no mask data and stay out of the GDS.
technology = db.Technology()
technology.load(str(arguments.platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
lef_folder = arguments.platform / "lef"
options.lefdef_config.lef_files = (
    [str(lef_folder / "asap7_tech_1x_201209.lef")]
    + [str(lef_folder / f"asap7sc7p5t_28_{threshold}_1x_220121a.lef") for threshold in ("R", "L", "SL")]
    + [str(lef_folder / f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")])
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = db.Layout()
layout.read(str(arguments.def_file), options)
top = layout.top_cell()

# --------------------------------------------------------------------------
# Cell layouts
# --------------------------------------------------------------------------
# Cells stay instances: each library cell of the DEF is an empty cell of the
# same name, which the library's GDS fills.
for threshold in ("R", "L", "SL"):
    layout.read(str(arguments.platform / "gds" / f"asap7sc7p5t_28_{threshold}_220121a.gds"))

allowed = re.compile(arguments.allow_empty)
empty = sorted(layout.cell(index).name for index in top.called_cells()
               if layout.cell(index).is_empty() and not allowed.search(layout.cell(index).name))
if empty:
    sys.exit(f"cells without a layout: {' '.join(empty)}")

# --------------------------------------------------------------------------
# GDS of the design alone
# --------------------------------------------------------------------------
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(str(arguments.gds), save)
print(f"wrote {arguments.gds}: top cell {top.name}, {len(top.called_cells())} cells below it")
