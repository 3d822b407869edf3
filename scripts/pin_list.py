#!/usr/bin/env python3
# ==========================================================================
# pin_list.py : signal pins of a routed DEF by side
# ==========================================================================
"""Writes one line per signal port of a DEF: port, direction, side, layer
and the centre of its pin shape in um. Supply ports are left out, since
their pins are the grid's straps, which the abstract LEF gives.

Exit 0 when the list is written, 2 when the DEF can't be read or a pin
stands on no edge of the die.
"""

import argparse
import re
import sys


class InputError(Exception):
    """A DEF that is missing or can't be parsed."""


def read_pins(path):
    """Die box, database units and {port: (direction, [(layer, x, y)])}."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError("DEF %s can't be read: %s" % (path, error))

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise InputError("%s has no units, die area or PINS section" % path)

    pins = {}
    for entry in section.group(1).split(";\n"):
        if not entry.strip():
            continue
        head = re.match(r"\s*- (\S+) \+ NET \S+(.*)", entry, re.S)
        if not head:
            raise InputError("pin entry can't be parsed: %s" % entry.strip()[:80])
        name, rest = head.groups()
        if re.search(r"\+ USE (POWER|GROUND)", rest):
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        if not direction or not place or not layers:
            raise InputError("pin %s has no direction, place or shape" % name)
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient != "N":
            raise InputError("pin %s has orientation %s, which this list does not turn" % (name, orient))
        shapes = []
        for layer, x0, y0, x1, y1 in layers:
            shapes.append((layer, x + (int(x0) + int(x1)) / 2.0, y + (int(y0) + int(y1)) / 2.0))
        pins[name] = (direction.group(1), shapes)
    box = tuple(int(value) for value in die.groups())
    return int(units.group(1)), box, pins


def side_of(box, x, y, reach):
    """The die edge within reach of a point, or None."""
    x0, y0, x1, y1 = box
    for side, distance in (("west", x - x0), ("east", x1 - x), ("south", y - y0), ("north", y1 - y)):
        if abs(distance) <= reach:
            return side
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        units, box, pins = read_pins(arguments.def_path)
    except InputError as error:
        print("pin list: %s" % error, file=sys.stderr)
        return 2

    # A pin's centre lies half its length inside the edge
    reach = units
    lines = ["%-20s %-9s %-6s %-6s %10s %10s" % ("port", "direction", "side", "layer", "x_um", "y_um")]
    for name in sorted(pins, key=natural_key):
        direction, shapes = pins[name]
        for layer, x, y in shapes:
            side = side_of(box, x, y, reach)
            if side is None:
                print("pin list: pin %s at (%.3f, %.3f) um stands on no edge" % (name, x / units, y / units),
                      file=sys.stderr)
                return 2
            lines.append("%-20s %-9s %-6s %-6s %10.3f %10.3f" % (name, direction.lower(), side, layer,
                                                               x / units, y / units))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("pin list: %d ports written to %s" % (len(pins), arguments.out))
    return 0


def natural_key(name):
    """Bus bits in numeric order."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


if __name__ == "__main__":
    sys.exit(main())
