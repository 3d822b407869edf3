#!/usr/bin/env python3
# ============================================================================
# drc_windows.py : which die windows the sign-off DRC draws covered
# ============================================================================
"""Reads the window GDS files that sign-off's drc check leaves in each run's
drc folder and names the 10 um window of the die that each one holds. The
window is found from the vias kept in the file, which the check clips to the
window with a small halo, while wires and cells that cross it are kept whole.
A file that cannot be read, or whose vias do not fall in one window, ends
the script with exit status 2."""

import argparse
import glob
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0
HALO_UM = 1.5

# ASAP7 via layers, V1 to V8
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.bbox().to_dtype(layout.dbu)
    vias = db.DBox()
    for layer, datatype in VIA_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            vias += top.bbox_per_layer(index).to_dtype(layout.dbu)
    if vias.empty():
        raise ValueError(f"{path}: no via in the window")

    columns = math.ceil(die.width() / WINDOW_UM)
    rows = math.ceil(die.height() / WINDOW_UM)
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows
    column = int((vias.center().x - die.left) // pitch_x)
    row = int((vias.center().y - die.bottom) // pitch_y)

    # the vias must lie inside that window and its halo
    left = die.left + column * pitch_x - HALO_UM
    bottom = die.bottom + row * pitch_y - HALO_UM
    window = db.DBox(left, bottom, left + pitch_x + 2 * HALO_UM, bottom + pitch_y + 2 * HALO_UM)
    if not (window.contains(vias.p1) and window.contains(vias.p2)):
        raise ValueError(f"{path}: vias {vias} span more than window ({column}, {row})")
    return (columns, rows), (column, row)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--list", help="write every drawn window to this file")
    args = parser.parse_args()

    grid = None
    covered = set()
    drawn = {}
    try:
        for folder in args.runs:
            files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
            if not files:
                raise ValueError(f"{folder}: no window GDS")
            windows = set()
            for path in files:
                size, window = window_of(path)
                if grid is None:
                    grid = size
                elif size != grid:
                    raise ValueError(f"{path}: grid {size} differs from {grid}")
                windows.add(window)
            drawn[folder] = windows
            covered |= windows
    except (ValueError, OSError, RuntimeError) as error:
        print(f"drc windows: ERROR {error}")
        return 2

    total = grid[0] * grid[1]
    print(f"die grid: {grid[0]} x {grid[1]} = {total} windows")
    print(f"{'run':<48} {'windows':>8} {'new':>6}")
    seen = set()
    for folder in args.runs:
        new = drawn[folder] - seen
        seen |= drawn[folder]
        print(f"{folder:<48} {len(drawn[folder]):>8} {len(new):>6}")
    print(f"covered together: {len(covered)} of {total} windows ({100.0 * len(covered) / total:.1f}%)")
    if args.list:
        with open(args.list, "w") as handle:
            for column, row in sorted(covered):
                handle.write(f"{column} {row}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
