#!/usr/bin/env python3
# ==========================================================================
# check_utilization.py : utilization of a final DEF against its bounds
# ==========================================================================
"""Utilization is the area of standard cells (fill and decap aside), taps
and macros over the core, the bounding box of the rows.

Exit 0 within the bounds, 1 outside them, 2 when an input can't be read.
With --expect-fail, exit 0 only when the layout is read and misses.
"""

import argparse
import os
import sys

from layout_cells import InputError, cell_group, core_box, load


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--setup", required=True, help="the flow's setup.tcl")
    parser.add_argument("--min", type=float, required=True, help="lower bound (%%)")
    parser.add_argument("--max", type=float, required=True, help="upper bound (%%)")
    parser.add_argument("--expect-fail", action="store_true")
    arguments = parser.parse_args()

    status, figure = measure(arguments)
    bounds = "(%g%% to %g%%)" % (arguments.min, arguments.max)
    verdict = {0: "PASS", 1: "FAIL"}.get(status, "FAIL can't run:")
    print("utilization: %s %s %s" % (verdict, figure, bounds))
    if arguments.expect_fail:
        print("expected fail: %s" % ("seen" if status == 1 else "NOT seen"))
        return 0 if status == 1 else 1
    return status


def measure(arguments):
    try:
        masters, sites, units, rows, components = load(os.path.abspath(arguments.setup), arguments.def_path)
        x0, y0, x1, y1 = core_box(units, rows, sites)
    except InputError as error:
        return 2, str(error)

    # Area by group
    count = {"standard": 0, "tap": 0, "macro": 0, "fill": 0}
    area = dict.fromkeys(count, 0.0)
    for master in components.values():
        klass, width, height = masters[master]
        group = cell_group(master, klass)
        count[group] += 1
        area[group] += width * height
    core = (x1 - x0) * (y1 - y0)
    if core <= 0:
        return 2, "the core has no area"
    used = area["standard"] + area["tap"] + area["macro"]
    utilization = 100.0 * used / core

    print("%-28s %10s %14s" % ("group", "instances", "area (um2)"))
    for group, label in (("standard", "standard cells"), ("tap", "taps"), ("macro", "macros"),
                         ("fill", "fill and decap (left out)")):
        print("%-28s %10d %14.1f" % (label, count[group], area[group]))
    print("%-28s %10s %14.1f" % ("core %.2f x %.2f um" % (x1 - x0, y1 - y0), "", core))

    if count["standard"] == 0:
        return 2, "the DEF has no standard cells"
    inside = arguments.min <= utilization <= arguments.max
    return (0 if inside else 1), "%.1f%%" % utilization


if __name__ == "__main__":
    sys.exit(main())
