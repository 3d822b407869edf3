#!/usr/bin/env python3
# ============================================================================
# eco_drc_windows.py : which of an ECO's windows the sign-off DRC draws held
# ============================================================================
"""Finds the 10 um die windows that hold a cell that an ECO added (the rows
'added' and 'repair' of the ECO script's credit_cells.txt), from the cells'
places in the ECO'd DEF, and counts how many of them a list of drawn windows
(drc_windows.py --list) holds. The windows follow drc_windows.py: the die
cut into ceil(width / 10 um) columns and ceil(height / 10 um) rows. Rerouted
wires are not followed, only the cells' origins. A cell that the DEF lacks,
a line that cannot be read or an empty list ends the script with exit
status 2."""

import argparse
import math
import re
import sys

WINDOW_UM = 10.0
DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path, wanted):
    units = None
    die = None
    places = {}
    in_components = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if units is None and (match := UNITS.match(text)):
                units = int(match.group(1))
            elif die is None and (match := DIEAREA.match(text)):
                die = tuple(int(value) for value in match.groups())
            elif text.startswith("COMPONENTS "):
                in_components = True
            elif text.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement = f"{statement} {text}".strip()
                if not statement.endswith(";"):
                    continue
                if statement.startswith("-"):
                    match = COMPONENT.match(statement)
                    name = statement.split()[1]
                    if name in wanted:
                        if not match:
                            raise ValueError(f"unread component: {statement[:120]}")
                        places[name] = (int(match.group(3)), int(match.group(4)))
                statement = ""
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return units, die, places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="ECO'd DEF")
    parser.add_argument("--cells", required=True, help="the ECO script's credit_cells.txt")
    parser.add_argument("--windows", required=True, nargs="+",
                        help="lists of drawn windows, 'column row' a line")
    args = parser.parse_args()

    try:
        wanted = set()
        with open(args.cells) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) < 2 or fields[0] not in ("added", "removed", "repair"):
                    raise ValueError(f"{args.cells}:{number}: unread line")
                if fields[0] != "removed":
                    # the DEF escapes brackets as the cell list does
                    wanted.add(fields[1])
        if not wanted:
            raise ValueError(f"{args.cells}: no added cell")
        units, die, places = read_def(args.def_file, wanted)
        missing = sorted(wanted - set(places))
        if missing:
            raise ValueError(f"{len(missing)} cells not in the DEF, such as {missing[0]}")
        drawn = set()
        for path in args.windows:
            with open(path) as handle:
                for number, line in enumerate(handle, 1):
                    fields = line.split()
                    if len(fields) != 2 or not all(field.isdigit() for field in fields):
                        raise ValueError(f"{path}:{number}: unread line")
                    drawn.add((int(fields[0]), int(fields[1])))
        if not drawn:
            raise ValueError("no drawn window")
    except (ValueError, OSError) as error:
        print(f"eco drc windows: ERROR {error}")
        return 2

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    pitch_x = width / columns
    pitch_y = height / rows
    windows = {}
    for name, (x, y) in places.items():
        column = int(((x - die[0]) / units) // pitch_x)
        row = int(((y - die[1]) / units) // pitch_y)
        windows.setdefault((column, row), []).append(name)
    held = sorted(window for window in windows if window in drawn)
    print(f"die grid: {columns} x {rows}; {len(places)} ECO cells in {len(windows)} windows")
    print(f"drawn windows holding an ECO cell: {len(held)} of {len(windows)}")
    for column, row in sorted(windows):
        mark = "drawn" if (column, row) in drawn else "not drawn"
        print(f"  window {column:>2} {row:>2}  {len(windows[(column, row)]):>4} cells  {mark}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
