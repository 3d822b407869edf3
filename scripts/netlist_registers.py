#!/usr/bin/env python3
# ===========================================================================
# netlist_registers.py : cell and register changes between two netlists
# ===========================================================================

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^  ([A-Za-z][A-Za-z0-9_]*) (\\\S+|[A-Za-z_][A-Za-z0-9_$]*) +\($")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
MACRO = re.compile(r"^fake")
BITS = re.compile(r"(\[[0-9]+\])+$")


def read_netlist(path):
    cells = 0
    macros = 0
    registers = collections.Counter()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line.rstrip("\n"))
            if not match:
                continue
            master, name = match.groups()
            if master == "module":
                continue
            cells += 1
            if MACRO.match(master):
                macros += 1
            if FLOP.match(master):
                name = name.lstrip("\\").split("$")[0]
                registers[BITS.sub("", name)] += 1
    if not cells or not registers:
        sys.exit("netlist_registers: no cells or no registers read from %s" % path)
    return cells, macros, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    options = parser.parse_args()

    cells_before, macros_before, before = read_netlist(options.before)
    cells_after, macros_after, after = read_netlist(options.after)

    print("%-28s %10s %10s %8s" % ("figure", "before", "after", "change"))
    for label, old, new in (("cells with macros", cells_before, cells_after),
                            ("standard cells", cells_before - macros_before, cells_after - macros_after),
                            ("register bits", sum(before.values()), sum(after.values())),
                            ("registers", len(before), len(after))):
        print("%-28s %10d %10d %+8d" % (label, old, new, new - old))

    print()
    print("%-52s %6s %6s" % ("register", "before", "after"))
    changed = 0
    for name in sorted(set(before) | set(after)):
        if before[name] != after[name]:
            changed += 1
            print("%-52s %6d %6d" % (name, before[name], after[name]))
    if not changed:
        print("no register is new, removed or of another width")


if __name__ == "__main__":
    main()
