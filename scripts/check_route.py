#!/usr/bin/env python3
# ==========================================================================
# check_route.py : route gate on markers, antennas and slack
# ==========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Fail on global route overflow, router markers, antenna faults or negative slack "
                                             "that the pending list does not name.")
parser.add_argument("--summary", required=True, action="append",
                    help="route_summary.txt of the detailed route; a later summary's figures replace an earlier's")
parser.add_argument("--pending", required=True, help="the sign-off pending list")
parser.add_argument("--revision", default="",
                    help="revision whose summary this is; its pending keys start with the name and '_'")
parser.add_argument("--expect-fail", action="store_true", help="exit 0 only if the gate fails")
arguments = parser.parse_args()

# figure in the summary, the pending key that may excuse it, and its test
RULES = [
    ("overflow",     "route_overflow", lambda value: value == 0),
    ("markers",      "route_markers",  lambda value: value == 0),
    ("antennas",     "route_antennas", lambda value: value == 0),
    ("setup_wns_ps", "route_setup",    lambda value: value >= 0.0),
    ("hold_wns_ps",  "route_hold",     lambda value: value >= 0.0),
]


def read_summary(path):
    figures = {}
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"(\w+)\s+(-?\d+(?:\.\d+)?)", line.strip())
            if not match:
                raise ValueError(f"{path}:{number}: unreadable line: {line.strip()}")
            figures[match.group(1)] = float(match.group(2))
    return figures


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def gate():
    try:
        figures = {}
        for path in arguments.summary:
            figures.update(read_summary(path))
        pending = read_pending(arguments.pending)
    except (OSError, ValueError) as error:
        print(f"route gate: FAIL, {error}")
        return False
    passed = True
    for figure, key, test in RULES:
        if arguments.revision:
            key = f"{arguments.revision}_{key}"
        if figure not in figures:
            print(f"{figure:14s} missing                      FAIL")
            passed = False
            continue
        value = figures[figure]
        if test(value):
            verdict = "pass"
        elif key in pending:
            verdict = f"open, listed as {key}"
        else:
            verdict = "FAIL, not listed"
            passed = False
        print(f"{figure:14s} {value:12.1f}   {verdict}")
    print(f"route gate: {'PASS' if passed else 'FAIL'}")
    return passed


passed = gate()
if arguments.expect_fail:
    print("expected a failure:", "seen" if not passed else "NOT seen")
    sys.exit(0 if not passed else 1)
sys.exit(0 if passed else 1)
