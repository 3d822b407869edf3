#!/usr/bin/env python3
# ==========================================================================
# check_leakage.py : leakage draws of a bench log against their bars
# ==========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Fail unless every leakage draw meets its bar, or misses it by no more "
                                             "than the figure that its pending row records.")
parser.add_argument("--log", required=True, help="log of the bench run +test=leakage")
parser.add_argument("--pending", required=True, help="the sign-off pending list")
parser.add_argument("--draws", type=int, default=6, help="draws that the case holds")
parser.add_argument("--expect-fail", action="store_true", help="exit 0 only if the gate fails")
arguments = parser.parse_args()

DRAW = re.compile(r"LEAKAGE draw (\d+): error (\d+) off, (\d+) on, (-?\d+\.\d+) dB with the canceller on, "
                  r"bar -(\d+\.\d+) dB")
MISS = re.compile(r"ERROR [\d.]+ ns: leakage draw (\d+): the canceller changes the edge-tone error by "
                  r"(-?\d+\.\d+) dB, the bar is -(\d+\.\d+) dB")


def read_pending(path):
    rows = {}
    with open(path) as pending:
        for line in pending:
            words = line.split(maxsplit=1)
            if words and not words[0].startswith("#"):
                rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


# A draw's row records its figure as the first signed number before "dB"
def recorded_figure(text):
    match = re.search(r"(?<![\w.])([+-]?\d+(?:\.\d+)?) dB\b", text)
    return float(match.group(1)) if match else None


def gate():
    try:
        with open(arguments.log) as log:
            lines = log.read().splitlines()
        pending = read_pending(arguments.pending)
    except OSError as error:
        print(f"leakage gate: FAIL, {error}")
        return False
    passed = True
    draws = {}
    for line in lines:
        match = DRAW.search(line)
        if match:
            draws[int(match.group(1))] = (float(match.group(4)), float(match.group(5)))
            continue
        if line.startswith("ERROR") and not MISS.match(line):
            print(f"bench error outside the bars: {line}")
            passed = False
    if not any(line.startswith("test leakage:") for line in lines):
        print("no summary line of the leakage run")
        passed = False
    for draw in range(1, arguments.draws + 1):
        if draw not in draws:
            print(f"draw {draw}: no result                         FAIL")
            passed = False
            continue
        change, bar = draws[draw]
        key = f"leakage_draw_{draw}"
        recorded = recorded_figure(pending[key]) if key in pending else None
        if change <= -bar:
            verdict = "pass"
            if key in pending:
                verdict = f"pass, so {key} must leave the pending list: FAIL"
                passed = False
        elif key not in pending:
            verdict = "FAIL, not listed"
            passed = False
        elif recorded is None:
            verdict = f"FAIL, {key} records no figure in dB"
            passed = False
        elif change <= recorded:
            verdict = f"open, listed as {key} at {recorded:+.2f} dB"
        else:
            verdict = f"FAIL, worse than the {recorded:+.2f} dB that {key} records"
            passed = False
        print(f"draw {draw}: {change:+6.2f} dB, bar -{bar:.2f} dB   {verdict}")
    extra = sorted(set(draws) - set(range(1, arguments.draws + 1)))
    if extra:
        print(f"draws beyond {arguments.draws}: {extra}")
        passed = False
    print(f"leakage gate: {'PASS' if passed else 'FAIL'}")
    return passed


passed = gate()
if arguments.expect_fail:
    print("expected a failure:", "seen" if not passed else "NOT seen")
    sys.exit(0 if not passed else 1)
sys.exit(0 if passed else 1)
