#!/usr/bin/env python3
# ===========================================================================
# test_model.py : self-checks of the reference model
# ===========================================================================

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import zaria_model as model  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# ---------------------------------------------------------------------------
# IEEE 802.11ax figures, 80 MHz, positive half (the table lists +-k)
# ---------------------------------------------------------------------------

# first tones of the 26-tone RUs below DC; the upper ones mirror them
RU26_LOWER_STARTS = (-499, -473, -445, -419, -392, -365, -339, -311, -285,
                     -257, -231, -203, -177, -150, -123, -97, -69, -43)

PILOTS_26_52 = (10, 24, 38, 50, 64, 78, 92, 104, 118, 130, 144, 158, 172, 184, 198,
                212, 226, 238, 252, 266, 280, 292, 306, 320, 334, 346, 360, 372, 386,
                400, 414, 426, 440, 454, 468, 480, 494)
PILOTS_106_242_484 = (24, 50, 92, 118, 158, 184, 226, 252, 266, 292, 334, 360, 400,
                      426, 468, 494)
PILOTS_996 = (24, 92, 158, 226, 266, 334, 400, 468)


def to_160(tones_80):
    return sorted(sign * tone + shift for tone in tones_80 for sign in (1, -1)
                  for shift in (-512, 512))


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_polarity():
    failures = []
    if model.POLARITY[:8] != [0, 0, 0, 0, 1, 1, 1, 0]:
        failures.append("first bits %s" % model.POLARITY[:8])
    if sum(model.POLARITY) != 64:
        failures.append("%d ones in 127 bits, expected 64" % sum(model.POLARITY))
    if model.pilot_value(0, 0) != 1 or model.pilot_value(0, 4) != -1 \
            or model.pilot_value(125, 3) != 1:
        failures.append("pilot_value")
    return failures


def check_tone_plan():
    failures = []
    units = [model.Unit(0, 0, model.SIZE_26, model.HE, start)
             for start in model.legal_starts(model.HE, model.SIZE_26)]
    tones = [tone for unit in units for tone in unit.tones]
    if len(units) != 74 or len(tones) != 1924 or len(set(tones)) != 1924:
        failures.append("%d units, %d tones, %d distinct" % (len(units), len(tones), len(set(tones))))

    starts_80 = list(RU26_LOWER_STARTS) + [-16] + [-start - 25 for start in reversed(RU26_LOWER_STARTS)]
    expected = sorted(start + shift for start in starts_80 for shift in (-512, 512))
    got = sorted(unit.tones[0] for unit in units)
    if got != expected:
        failures.append("26-tone starts differ from 802.11ax: %s" %
                        sorted(set(got) ^ set(expected))[:8])
    centre = [unit for unit in units if unit.first_slot in (18, 55)]
    if [unit.segments for unit in centre] != [[(-528, -516), (-508, -496)], [(496, 508), (516, 528)]]:
        failures.append("centre segments")

    for size, count in ((model.SIZE_52, 32), (model.SIZE_106, 16), (model.SIZE_242, 8),
                        (model.SIZE_484, 4), (model.SIZE_996, 2), (model.SIZE_2X996, 1)):
        for fmt in (model.HE, model.EHT):
            units = [model.Unit(0, 0, size, fmt, start) for start in model.legal_starts(fmt, size)]
            tones = [tone for unit in units for tone in unit.tones]
            if len(units) != count or len(set(tones)) != len(tones):
                failures.append("format %d size %d: %d units, overlap %d" %
                                (fmt, size, len(units), len(tones) - len(set(tones))))

    eht_484 = model.unit_segments(model.EHT, model.SIZE_484, -500)
    if eht_484 != [(-500, -259), (-253, -12)]:
        failures.append("EHT 484 at -500: %s" % eht_484)
    he_484 = model.unit_segments(model.HE, model.SIZE_484, -495)
    if he_484 != [(-495, -12)]:
        failures.append("HE 484 at -495: %s" % he_484)
    return failures


def check_pilots():
    failures = []
    tables = {model.SIZE_26: PILOTS_26_52, model.SIZE_52: PILOTS_26_52,
              model.SIZE_106: PILOTS_106_242_484, model.SIZE_242: PILOTS_106_242_484,
              model.SIZE_484: PILOTS_106_242_484, model.SIZE_996: PILOTS_996,
              model.SIZE_2X996: PILOTS_996}
    for size, table in tables.items():
        positions = to_160(table)
        for start in model.legal_starts(model.HE, size):
            unit = model.Unit(0, 0, size, model.HE, start)
            tones = set(unit.tones)
            expected = [tone for tone in positions if tone in tones]
            got = [tone for tone, _ in unit.pilots]
            if got != expected:
                failures.append("HE size %d at %d: %s, expected %s" % (size, start, got, expected))
    for fmt in (model.HE, model.EHT):
        for size in range(7):
            for start in model.legal_starts(fmt, size):
                unit = model.Unit(0, 0, size, fmt, start)
                count = len(unit.pilots)
                if count != (2, 4, 4, 8, 16, 16, 32)[size] or any(tone % 2 for tone, _ in unit.pilots):
                    failures.append("format %d size %d at %d: %d pilots" % (fmt, size, start, count))
    return failures[:6]


def check_cordic_angle():
    failures = []
    worst = 0
    for step in range(3600):
        angle = 2 * math.pi * step / 3600
        for radius in (150000, 400000):
            zi = round(radius * math.cos(angle))
            zq = round(radius * math.sin(angle))
            result = model.cordic_angle(zi, zq)
            reference = math.atan2(zq, zi) / (2 * math.pi) * (1 << 24)
            error = (result - reference + (1 << 23)) % (1 << 24) - (1 << 23)
            worst = max(worst, abs(error))
    # The last CORDIC step is 81 LSB, so about 128 LSB (2^-17 turn) is the floor.
    if worst > 128:
        failures.append("angle error %.1f LSB" % worst)
    for zi, expected in ((200000, 0), (-200000, 1 << 23)):
        error = (model.cordic_angle(zi, 0) - expected + (1 << 23)) % (1 << 24) - (1 << 23)
        if abs(error) > 128:
            failures.append("angle of %d is %d LSB off" % (zi, error))
    return failures


def check_cordic_sincos():
    failures = []
    worst = 0
    for step in range(8192):
        phase = step * 2048 + 1001
        cosine, sine = model.cordic_sincos(phase)
        angle = 2 * math.pi * phase / (1 << 24)
        worst = max(worst, abs(cosine - 32768 * math.cos(angle)), abs(sine - 32768 * math.sin(angle)))
    # Truncation in 16 steps without guard bits leaves up to about 9 LSB.
    if worst > 10:
        failures.append("sine and cosine error %.1f LSB" % worst)
    return failures


def check_rotation():
    failures = []
    samples = [(1000, 0), (0, 1000), (-700, 300), (123, -456)]
    word = model.pack_word(samples)
    quarter = model.unpack_word(model.rotate(word, 1 << 22))
    # De-rotating by a quarter turn maps I + jQ to Q - jI.
    for (i_in, q_in), (i_out, q_out) in zip(samples, quarter):
        if abs(i_out - q_in) > 2 or abs(q_out + i_in) > 2:
            failures.append("quarter turn of %s gave %s" % ((i_in, q_in), (i_out, q_out)))
    worst = 0
    for phase in (0, 12345, 1 << 21, 5000000, 9999999, 16000000):
        back = model.rotate(model.rotate(word, phase), (1 << 24) - phase)
        for (i_in, q_in), (i_out, q_out) in zip(samples, model.unpack_word(back)):
            worst = max(worst, abs(i_out - i_in), abs(q_out - q_in))
    if worst > 3:
        failures.append("rotation undone within %d LSB" % worst)
    return failures


def check_loop():
    failures = []
    state = model.LoopState()
    tones = [-1006, -992]
    first = model.loop_update(state, model.SIZE_26, tones, [1000000, 1000000], 0x3131)
    if (first.theta, first.tau, first.omega, first.rho) != (3906, 0, 0, 0):
        failures.append("first symbol %s" % vars(first))
    # errors 1,000,000 and 1,014,000 across 14 tones: E1 = 14000 >> 4 = 875,
    # kbar = -999, C0 = 1,007,000 + 875 * 999 = 1,881,125
    e0, e1, c0 = model.pilot_errors(model.SIZE_26, tones, [1000000, 1014000], 0, 0)
    if (e0, e1, c0) != (1007000, 875, 1881125):
        failures.append("errors %s" % ((e0, e1, c0),))
    later = model.loop_update(first, model.SIZE_26, tones, [1000000 + 65536, 1000000 + 65536], 0x3131)
    # theta_p = 3906 * 256 = 999936; C0 = 65600; theta_c = 999936 + 32800
    if (later.theta, later.omega) != ((999936 + 32800) >> 8, 65600 >> 9):
        failures.append("second symbol %s" % vars(later))
    # rates at the first pilot: theta_p takes -rho * k1, so rho moves no phase there
    moving = model.LoopState()
    moving.first = False
    moving.theta, moving.tau, moving.omega, moving.rho = 1000, 50, 10, 7
    theta_p, tau_p = model.predict(moving, -1006)
    if (theta_p, tau_p) != (256000 + 640 + 7042, 57):
        failures.append("prediction %s" % ((theta_p, tau_p),))
    if model.wrap(theta_p + tau_p * -1006, 24) != model.wrap(256000 + 640 + 50 * -1006, 24):
        failures.append("phase at the first pilot moves with rho")
    return failures


def check_slicer_and_taps():
    failures = []
    estimate = model.pack_word([(1000, 0), (0, 0), (0, 0), (0, 0)])
    # P = 1,000,000; 16-QAM threshold 632,461; u = 700 * 1000
    word = model.pack_word([(700, -100), (0, 0), (0, 0), (0, 0)])
    if model.slice_tone(3, word, estimate) != (3 * 5181, -5181):
        failures.append("16-QAM slice %s" % (model.slice_tone(3, word, estimate),))
    if model.slice_tone(5, word, estimate) != (5 * 2528, -2528):
        failures.append("64-QAM slice %s" % (model.slice_tone(5, word, estimate),))
    if model.slice_tone(0, word, estimate) != (16384, 0) or model.slice_tone(9, word, estimate) != (0, 0):
        failures.append("BPSK or unsliced")
    # (100 * 26214) >> 18 = 9 and (100 * 8738) >> 18 = 3; the sign follows the shift
    if model.leak_tap(100, 10, 9) != -9 or model.leak_tap(100, 9, 12) != 3 \
            or model.leak_tap(-100, 10, 9) != 10:
        failures.append("leak taps")
    return failures


def check_canceller():
    failures = []
    worst = 0
    for angle in range(256):
        cosine, sine = model.turn_factors(angle)
        turn = 2 * math.pi * angle / 256
        worst = max(worst, abs(cosine - 32 * math.cos(turn)), abs(sine - 32 * math.sin(turn)))
    if worst > 0.5:
        failures.append("turn table error %.2f" % worst)
    # a quarter turn maps H = 1000 to 1000j
    estimate = model.pack_word([(1000, 0), (0, 1000), (-640, 320), (0, 0)])
    if model.turn_estimate(estimate, *model.turn_factors(64))[:3] != [(0, 1000), (-1000, 0), (-320, -640)]:
        failures.append("quarter turn of the estimate")

    # Physical leakage: a source unit below with carrier offset eps leaks
    # eps / (j - k) of its received value into tone k, turned by the
    # source's correction less the victim's. The canceller must remove it to
    # within the rounding of the tap, the table and the turned estimate.
    sources = (100, 101, 102)
    victims = (104, 105, 106)
    for eps, phase in ((0.006, 0.1), (-0.004, 0.37), (0.005, 0.8)):
        omega = round(eps * 1.25 * (1 << 18))
        angle = round(phase * 256) % 256
        turn = complex(math.cos(2 * math.pi * angle / 256), math.sin(2 * math.pi * angle / 256))
        cosine, sine = model.turn_factors(angle)
        leaked = []
        physical = {victim: [0j] * model.ANTENNAS for victim in victims}
        for index, source in enumerate(sources):
            estimate = model.pack_word([(6000 + 500 * index, -3000), (-4000, 7000 - 300 * index),
                                        (8000, 1000), (-2500, -6500)])
            decision = ((-1) ** index * 3 * 5181, 5181)
            remodulated = model.remodulate(model.turn_estimate(estimate, cosine, sine), decision)
            leaked.append((source, omega, remodulated))
            for (h_i, h_q), antenna in zip(model.unpack_word(estimate), range(model.ANTENNAS)):
                value = complex(h_i, h_q) * complex(*decision) / 16384
                for victim in victims:
                    physical[victim][antenna] += eps / (source - victim) * value * turn
        for victim in victims:
            own = [(1200, -800)] * model.ANTENNAS
            received = [(own_i + round(leak.real), own_q + round(leak.imag))
                        for (own_i, own_q), leak in zip(own, physical[victim])]
            word = model.cancel_tone(model.pack_word(received), victim, leaked)
            for (got_i, got_q), (own_i, own_q), leak in zip(model.unpack_word(word), own,
                                                             physical[victim]):
                residual = abs(complex(got_i - own_i, got_q - own_q))
                if residual > 0.03 * abs(leak) + 2:
                    failures.append("eps %g, victim %d: residual %.1f of leakage %.1f"
                                    % (eps, victim, residual, abs(leak)))
    return failures[:4]


def check_credit_overflow():
    failures = []
    block = model.Block()
    if block.read(model.REG_CREDIT_OVERFLOWS) != 0 or block.read(model.REG_STATUS) != 0:
        failures.append("reset values")

    # fill to 63, then one credit too many
    lost = [block.credit_cycle(True, False) for _ in range(64)]
    if lost != [False] * 63 + [True] or block.credits != 63:
        failures.append("fill: overflow at %s, count %d" % (lost.index(True) if True in lost else None,
                                                           block.credits))
    if block.read(model.REG_STATUS) != model.STATUS_CREDIT_OVERFLOW \
            or block.read(model.REG_CREDIT_OVERFLOWS) != 1:
        failures.append("STATUS %#x, CREDIT_OVERFLOWS %d after one overflow" %
                        (block.read(model.REG_STATUS), block.read(model.REG_CREDIT_OVERFLOWS)))

    # a credit with a beat counts at a full count
    if block.credit_cycle(True, True) or block.credits != 63 \
            or block.read(model.REG_CREDIT_OVERFLOWS) != 1:
        failures.append("credit with a beat at 63")

    # W1C on bit 4 only, and any write clears the counter
    block.write(model.REG_STATUS, 0xF)
    if block.read(model.REG_STATUS) != model.STATUS_CREDIT_OVERFLOW:
        failures.append("STATUS bit 4 cleared by a write of 1 to bits 3..0")
    block.write(model.REG_STATUS, model.STATUS_CREDIT_OVERFLOW)
    block.write(model.REG_CREDIT_OVERFLOWS, 0x1234)
    if block.read(model.REG_STATUS) != 0 or block.read(model.REG_CREDIT_OVERFLOWS) != 0:
        failures.append("clear by write")

    # saturation at 0xFFFF
    for _ in range(model.COUNTER_MAX + 5):
        block.credit_cycle(True, False)
    if block.read(model.REG_CREDIT_OVERFLOWS) != 0xFFFF:
        failures.append("counter at %#x after 65,540 overflows" % block.read(model.REG_CREDIT_OVERFLOWS))
    block.reset()
    if block.read(model.REG_CREDIT_OVERFLOWS) != 0 or block.read(model.REG_STATUS) != 0 or block.credits:
        failures.append("reset")

    # Port traces: credits in cycles 0 to 63, and one beat. The beat of cycle
    # n+2 meets the credit of cycle n, so only a beat in cycle 66 or later
    # leaves the credit of cycle 63 to overflow.
    for beat_cycle, expected in ((64, []), (65, []), (66, [63]), (None, [63])):
        returned = [True] * 64 + [False] * 8
        sent = [False] * 72
        if beat_cycle is not None:
            sent[beat_cycle] = True
        _, lost = model.credit_overflows(returned, sent)
        if lost != expected:
            failures.append("beat in cycle %s: lost %s, expected %s" % (beat_cycle, lost, expected))
    return failures


def check_cases():
    failures = []
    if not os.path.isdir(CASES):
        return ["no tests/cases folder"]
    names = sorted(name for name in os.listdir(CASES) if os.path.isdir(os.path.join(CASES, name)))
    if not names:
        return ["no cases"]
    for name in names:
        folder = os.path.join(CASES, name)
        with open(os.path.join(folder, "stimulus.hex")) as handle:
            stimulus = handle.read().split()
        with open(os.path.join(folder, "expect.hex")) as handle:
            expect = handle.read().split()
        overruns = ()
        with open(os.path.join(folder, "case.txt")) as handle:
            for line in handle:
                if line.startswith("Overrun symbols:"):
                    overruns = tuple(int(field) for field in line.split(":")[1].split(","))
        block, mismatches = model.replay(stimulus, overruns)
        lines = [beat.line() for beat in block.beats] + [model.END_LINE]
        if lines != expect:
            failures.append("%s: replay gives %d beats, file has %d" % (name, len(lines), len(expect)))
        if mismatches:
            failures.append("%s: register reads %s" % (name, mismatches[:2]))
        if any(len(line) != 34 for line in stimulus) or any(len(line) != 134 for line in expect):
            failures.append("%s: line length" % name)
    return failures


CHECKS = [check_polarity, check_tone_plan, check_pilots, check_cordic_angle,
          check_cordic_sincos, check_rotation, check_loop, check_slicer_and_taps,
          check_canceller, check_credit_overflow, check_cases]

# ---------------------------------------------------------------------------
# Deliberate faults, to see each check fail once
# ---------------------------------------------------------------------------


def break_model(name):
    if name == "polarity":
        model.POLARITY = model.POLARITY[1:] + model.POLARITY[:1]
    elif name == "slot":
        model.SLOT_OFFSET = (1, 27, 55, 81, 107, 135, 161, 189, 215)
    elif name == "pilot":
        model.slot_pilots = lambda fmt, slot: model.CENTRE_PILOTS[slot] if slot in model.CENTRE_SLOTS \
            else (model.slot_first(fmt, slot) + 5, model.slot_first(fmt, slot) + 19)
    elif name == "angle":
        model.CORDIC_ANGLES = model.CORDIC_ANGLES[:3] + (332150,) + model.CORDIC_ANGLES[4:]
    elif name == "gain":
        model.CORDIC_START = 19800
    elif name == "direction":
        model.derotation = model.cordic_sincos
    elif name == "loop":
        original = model.pilot_errors
        model.pilot_errors = lambda size, tones, angles, theta_p, tau_p: \
            original(size + 1, tones, angles, theta_p, tau_p)
    elif name == "slicer":
        model.LEVEL_16QAM = 5180
    elif name == "tap":
        model.LEAK_TAP = (32767,) + model.LEAK_TAP[1:]
    elif name == "turn":
        original_factors = model.turn_factors
        model.turn_factors = lambda angle: (original_factors(angle)[0], -original_factors(angle)[1])
    elif name == "credit":
        model.CREDIT_MAX = 64
    elif name == "w1c":
        model.STATUS_BITS = 0xF
    else:
        raise SystemExit("unknown fault %s" % name)


def main(arguments):
    if len(arguments) == 2 and arguments[0] == "--break":
        break_model(arguments[1])
    elif arguments:
        raise SystemExit("usage: test_model.py [--break NAME]")
    failed = 0
    for check in CHECKS:
        failures = check()
        status = "FAIL" if failures else "pass"
        print("%-24s %s" % (check.__name__, status))
        for failure in failures:
            print("    " + failure)
        failed += bool(failures)
    print("%d of %d checks failed" % (failed, len(CHECKS)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
