#!/usr/bin/env python3
# ==========================================================================
# check_slvt_share.py : share of super-low threshold cells in a DEF
# ==========================================================================
"""Super-low threshold instances (ASAP7 masters ending in _SL) over every
standard-cell instance. Fill, decap, tap cells and macros are left out.

Exit 0 within the bound, 1 over it, 2 when an input can't be read.
With --expect-fail, exit 0 only when the layout is read and misses.
"""

import argparse
import os
import re
import sys

from layout_cells import InputError, cell_group, load

THRESHOLD = re.compile(r"_(R|L|SL)$")
NAMES = {"R": "regular (_R)", "L": "low (_L)", "SL": "super-low (_SL)", None: "other"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--setup", required=True, help="the flow's setup.tcl")
    parser.add_argument("--max", type=float, required=True, help="upper bound (%%)")
    parser.add_argument("--expect-fail", action="store_true")
    arguments = parser.parse_args()

    status, figure = measure(arguments)
    verdict = {0: "PASS", 1: "FAIL"}.get(status, "FAIL can't run:")
    print("slvt share: %s %s (at most %g%%)" % (verdict, figure, arguments.max))
    if arguments.expect_fail:
        print("expected fail: %s" % ("seen" if status == 1 else "NOT seen"))
        return 0 if status == 1 else 1
    return status


def measure(arguments):
    try:
        masters, sites, units, rows, components = load(os.path.abspath(arguments.setup), arguments.def_path)
    except InputError as error:
        return 2, str(error)

    # Instances by threshold
    count = dict.fromkeys(NAMES, 0)
    for master in components.values():
        if cell_group(master, masters[master][0]) != "standard":
            continue
        match = THRESHOLD.search(master)
        count[match.group(1) if match else None] += 1
    total = sum(count.values())
    if total == 0:
        return 2, "the DEF has no standard cells"

    print("%-18s %10s %8s" % ("threshold", "instances", "share"))
    for key, label in NAMES.items():
        print("%-18s %10d %7.1f%%" % (label, count[key], 100.0 * count[key] / total))
    print("%-18s %10d" % ("standard cells", total))

    share = 100.0 * count["SL"] / total
    return (0 if share <= arguments.max else 1), "%.1f%%" % share


if __name__ == "__main__":
    sys.exit(main())
