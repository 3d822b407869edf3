#!/usr/bin/env python3
# ==========================================================================
# layout_picture.py : small picture of the routed layout
# ==========================================================================

import argparse
import pathlib
import sys

import numpy

import klayout.db as db
import klayout.lay as lay

from layout_cells import InputError, cell_group, read_lef_paths, read_masters


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------
# DEF orientations as KLayout's fixed transformations
ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FW": db.Trans.M45, "FS": db.Trans.M0, "FE": db.Trans.M135,
}


def read_die(path):
    """Design name, database units per um and die box in um, from the head."""
    name, units = None, None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"DEF {path} can't be read: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                name = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise InputError(f"{path}: DIEAREA is not a rectangle")
                return name, units, db.DBox(*[number / units for number in numbers])
    raise InputError(f"{path} has no UNITS or DIEAREA")


def statements(handle, section):
    """Each statement of one DEF section as a list of words."""
    words = []
    for line in handle:
        if line.startswith("END " + section):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
    raise InputError(f"section {section} has no end")


def read_def(path):
    """Components, pins, regions and groups of a routed DEF."""
    name, units, die = read_die(path)
    components, pins, regions, groups = [], [], {}, {}
    with open(path) as handle:
        for line in handle:
            section = line.split(" ", 1)[0]
            if section == "COMPONENTS":
                for words in statements(handle, section):
                    if "PLACED" not in words and "FIXED" not in words:
                        continue
                    at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    components.append((words[2], int(words[at + 2]) / units, int(words[at + 3]) / units,
                                       words[at + 5]))
            elif section == "PINS":
                for words in statements(handle, section):
                    if "LAYER" not in words or not ({"PLACED", "FIXED"} & set(words)):
                        continue
                    rect = words.index("LAYER")
                    at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    box = db.Box(int(words[rect + 3]), int(words[rect + 4]),
                                 int(words[rect + 7]), int(words[rect + 8]))
                    trans = db.Trans(int(words[at + 2]), int(words[at + 3])) * ORIENTATIONS[words[at + 5]]
                    pins.append((words[1], box.transformed(trans).to_dtype(1 / units)))
            elif section == "REGIONS":
                for words in statements(handle, section):
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    regions[words[1]] = [db.DBox(*[number / units for number in numbers[index:index + 4]])
                                         for index in range(0, len(numbers) - 3, 4)]
            elif section == "GROUPS":
                for words in statements(handle, section):
                    if "REGION" in words:
                        members = words[2:words.index("+")]
                        groups[words[1]] = (words[words.index("REGION") + 1], len(members))
            elif section == "NETS":
                for line in handle:
                    if line.startswith("END NETS"):
                        break
    if not components or not pins:
        raise InputError(f"{path} has no placed components or pins")
    return name, die, components, pins, regions, groups


# --------------------------------------------------------------------------
# Arguments and inputs
# --------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Draw the routed layout: macros, cell density, fences and pins.")
parser.add_argument("--setup", required=True, help="the flow's setup.tcl, which names the LEF files")
parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
parser.add_argument("--png", required=True, type=pathlib.Path)
parser.add_argument("--width", type=int, default=640, help="picture width in pixels for the scale DEF's die")
parser.add_argument("--scale-def", type=pathlib.Path,
                    help="DEF whose die sets the scale (default --def), so that revisions share it")
arguments = parser.parse_args()

try:
    masters = read_masters(read_lef_paths(arguments.setup))[0]
    design, die, components, pins, regions, groups = read_def(arguments.def_file)
    scale_die = read_die(arguments.scale_def or arguments.def_file)[2]
except (InputError, OSError, ValueError, IndexError, KeyError) as error:
    sys.exit(f"layout_picture: {error}")
missing = sorted({master for master, *_ in components if master not in masters})
if missing:
    sys.exit(f"layout_picture: no LEF size for {', '.join(missing[:5])}")

# --------------------------------------------------------------------------
# Scale and frame
# --------------------------------------------------------------------------
# All sizes below are in pixels and turned into um by the scale, which
# the scale DEF's die sets, so that every picture has the same um per
# pixel.
margin = 14
text_height = 9
line_pitch = 15
pixels_per_um = (arguments.width - 2 * margin) / scale_die.width()
um = 1 / pixels_per_um

legend_rows = 5
width = int(round(die.width() * pixels_per_um)) + 2 * margin
height = int(round(die.height() * pixels_per_um)) + 2 * margin + (legend_rows + 1) * line_pitch + 10
frame = db.DBox(die.left - margin * um, die.top + margin * um - height * um,
                die.left - margin * um + width * um, die.top + margin * um)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(design or "layout")
styles = []


def layer(fill, frame_colour=None):
    """A new drawing layer in creation order, solid, or hollow without fill."""
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame_colour if frame_colour is not None else fill))
    return top.shapes(index)


# --------------------------------------------------------------------------
# Cell density
# --------------------------------------------------------------------------
# Standard-cell area per bin of 16 rows, taken at each cell's centre.
# Fill, decap and tap cells are left out, and macros are drawn over their
# own bins.
bin_size = 16 * 0.270
macros = []
cell_x, cell_y, cell_area = [], [], []
for master, x, y, orientation in components:
    klass, cell_width, cell_height = masters[master]
    if orientation in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    group = cell_group(master, klass)
    if group == "macro":
        macros.append(db.DBox(x, y, x + cell_width, y + cell_height))
    elif group == "standard":
        cell_x.append(x + cell_width / 2)
        cell_y.append(y + cell_height / 2)
        cell_area.append(cell_width * cell_height)

bin_columns = int(numpy.ceil(die.width() / bin_size))
bin_rows = int(numpy.ceil(die.height() / bin_size))
area = numpy.zeros((bin_columns, bin_rows))
column_of = numpy.clip(((numpy.array(cell_x) - die.left) / bin_size).astype(int), 0, bin_columns - 1)
row_of = numpy.clip(((numpy.array(cell_y) - die.bottom) / bin_size).astype(int), 0, bin_rows - 1)
numpy.add.at(area, (column_of, row_of), numpy.array(cell_area))
density = numpy.clip(area / bin_size ** 2, 0.0, 1.0)

# Grey ramp, one layer a level
levels = 8
ramp = [0xe6 - (0xe6 - 0x30) * step // (levels - 1) for step in range(levels)]
level_of = numpy.ceil(density * levels).astype(int)
for level, grey in enumerate(ramp, 1):
    region = db.Region()
    for column, row in zip(*numpy.nonzero(level_of == level)):
        left = die.left + column * bin_size
        bottom = die.bottom + row * bin_size
        region.insert(db.DBox(left, bottom, min(left + bin_size, die.right),
                              min(bottom + bin_size, die.top)).to_itype(layout.dbu))
    layer(grey * 0x010101).insert(region.merged())

# --------------------------------------------------------------------------
# Macros and fences
# --------------------------------------------------------------------------
macro_fill, macro_frame = 0xbcd2ee, 0x1f3f73
macro_shapes = layer(macro_fill, macro_frame)
for box in macros:
    macro_shapes.insert(box)

transmit_colour = 0xd55e00
fence_shapes = layer(transmit_colour, 0x000000)
fences = []
for region_name, boxes in sorted(regions.items()):
    for box in boxes:
        fence_shapes.insert(box)
    members = sum(count for group_region, count in groups.values() if group_region == region_name)
    fences.append(f"{region_name} ({members} cells)")
layer(None, 0x000000).insert(die)

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# Each pin is drawn as a tick outside the die edge it stands on, far wider
# and longer than its own shape, so that one pin alone still shows.
pin_groups = [
    ("West: tones, estimates", 0xe69f00, ("tone_", "est_")),
    ("East: output link", 0x009e73, ("out_",)),
    ("North: allocation, registers", 0xcc79a7, ("alloc_", "reg_addr", "reg_wdata", "reg_rdata",
                                                "reg_req", "reg_ack", "reg_write")),
    ("Transmit bus: tx_in, tx_out", transmit_colour, ("tx_in", "tx_out")),
    ("Clocks, resets, scan", 0x808080, ("",)),
]
tick_width = 2.0 * um
tick_length = 9.0 * um
pin_shapes = [layer(colour) for _, colour, _ in pin_groups]
counts = [0] * len(pin_groups)
for name, box in pins:
    if name in ("VDD", "VSS"):
        continue
    group = next(index for index, (_, _, prefixes) in enumerate(pin_groups) if name.startswith(prefixes))
    centre = box.center()
    distances = {"west": centre.x - die.left, "east": die.right - centre.x,
                 "south": centre.y - die.bottom, "north": die.top - centre.y}
    side = min(distances, key=distances.get)
    half = max(tick_width, box.width() if side in ("south", "north") else box.height()) / 2
    if side == "west":
        tick = db.DBox(die.left - tick_length, centre.y - half, die.left, centre.y + half)
    elif side == "east":
        tick = db.DBox(die.right, centre.y - half, die.right + tick_length, centre.y + half)
    elif side == "south":
        tick = db.DBox(centre.x - half, die.bottom - tick_length, centre.x + half, die.bottom)
    else:
        tick = db.DBox(centre.x - half, die.top, centre.x + half, die.top + tick_length)
    pin_shapes[group].insert(tick)
    counts[group] += 1

# --------------------------------------------------------------------------
# Legend and caption
# --------------------------------------------------------------------------
# Two columns of keys and a caption line below the die. The view's own
# bitmap font is about 8 pixels a character, whatever the scale, so the
# labels are kept short enough for the narrower revision.
text_shapes = layer(0x000000)
legend_top = die.bottom - (margin + 4) * um
baselines = [legend_top - (row + 1) * line_pitch * um for row in range(legend_rows + 1)]
columns = [die.left, die.left + 280 * um]


def key(shapes, column, row, text, swatch=12):
    """A colour key with its label."""
    left = columns[column]
    bottom = baselines[row]
    shapes.insert(db.DBox(left, bottom, left + swatch * um, bottom + text_height * um))
    text_shapes.insert(db.DText(text, left + (swatch + 3) * um, bottom - 2 * um))


ramp_width = 5
for step, grey in enumerate(ramp):
    layer(grey * 0x010101).insert(db.DBox(columns[0] + step * ramp_width * um, baselines[0],
                                          columns[0] + (step + 1) * ramp_width * um,
                                          baselines[0] + text_height * um))
key(layer(None, 0x000000), 0, 0, f"Cell area per {bin_size:.2f} um bin, 0 to 100 %", len(ramp) * ramp_width)
key(macro_shapes, 0, 1, f"SRAM macro ({len(macros)})")
if fences:
    key(fence_shapes, 1, 1, "Fence " + ", ".join(fences))
for (label, _, _), shapes, (column, row) in zip(pin_groups, pin_shapes, [(0, 2), (1, 2), (0, 3), (1, 3), (0, 4)]):
    key(shapes, column, row, label)
text_shapes.insert(db.DText("Drawn by scripts/layout_picture.py from the routed DEF",
                            columns[0], baselines[legend_rows] - 2 * um))

# --------------------------------------------------------------------------
# Drawing
# --------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
index = view.show_layout(layout, False)
view.clear_layers()
for layer_index, fill, frame_colour in styles:
    properties = lay.LayerProperties()
    info = layout.get_info(layer_index)
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.fill_color = fill or 0
    properties.frame_color = frame_colour
    properties.dither_pattern = 0 if fill is not None else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(frame)
view.save_image_with_options(str(arguments.png), width, height, 0, 2, 0, frame, False)
print(f"wrote {arguments.png} ({width} x {height}, {pixels_per_um:.3f} pixels per um, "
      f"{len(macros)} macros, {sum(counts)} pins, {len(fences)} fences)")
