#!/usr/bin/env python3
# ==========================================================================
# check_route.py : route gate on markers, antennas and slack
# ==========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Fail on global route overflow, router markers, antenna faults or negative slack "
                                             "that the pending list does not name, or that is worse than the figure "
                                             "its row records.")
parser.add_argument("--summary", required=True, action="append",
                    help="route_summary.txt of the detailed route; a later summary's figures replace an earlier's")
parser.add_argument("--pending", required=True, help="the sign-off pending list")
parser.add_argument("--revision", default="",
                    help="revision whose summary this is; its pending keys start with the name and '_'")
parser.add_argument("--expect-fail", action="store_true", help="exit 0 only if the gate fails")
arguments = parser.parse_args()

# figure in the summary, the pending key that may excuse it, the unit of
# the figure in that row's text, and whether a larger figure is worse
RULES = [
    ("overflow",     "route_overflow", r"tracks?",   True),
    ("markers",      "route_markers",  r"markers?",  True),
    ("antennas",     "route_antennas", r"antennas?", True),
    ("setup_wns_ps", "route_setup",    r"ps",        False),
    ("hold_wns_ps",  "route_hold",     r"ps",        False),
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
    rows = {}
    with open(path) as pending:
        for line in pending:
            words = line.split(maxsplit=1)
            if words and not words[0].startswith("#"):
                rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


# A row records its figure as the first number followed by the figure's
# unit (for example "1 track" or "-4.5 ps"); a slack is written signed
def recorded_figure(text, unit):
    match = re.search(r"(?<![\w.-])(-?\d+(?:\.\d+)?)\s+" + unit + r"\b", text)
    return float(match.group(1)) if match else None


def within(value, recorded, larger_is_worse):
    return value <= recorded if larger_is_worse else value >= recorded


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
    for figure, key, unit, larger_is_worse in RULES:
        if arguments.revision:
            key = f"{arguments.revision}_{key}"
        if figure not in figures:
            print(f"{figure:14s} missing                      FAIL")
            passed = False
            continue
        value = figures[figure]
        recorded = recorded_figure(pending[key], unit) if key in pending else None
        if within(value, 0.0, larger_is_worse):
            verdict = "pass"
        elif key not in pending:
            verdict = "FAIL, not listed"
            passed = False
        elif recorded is None:
            verdict = f"FAIL, {key} records no figure in {unit}"
            passed = False
        elif within(value, recorded, larger_is_worse):
            verdict = f"open, listed as {key} at {recorded:g}"
        else:
            verdict = f"FAIL, worse than the {recorded:g} that {key} records"
            passed = False
        print(f"{figure:14s} {value:12.1f}   {verdict}")
    print(f"route gate: {'PASS' if passed else 'FAIL'}")
    return passed


passed = gate()
if arguments.expect_fail:
    print("expected a failure:", "seen" if not passed else "NOT seen")
    sys.exit(0 if not passed else 1)
sys.exit(0 if passed else 1)
