#!/usr/bin/env python3
# ===========================================================================
# make_cases.py : generator of the testbench cases
# ===========================================================================

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import leakage  # noqa: E402
import zaria_model as model  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

SYMBOL_SPACING = 19584
DRAIN_TIMEOUT = 50000
ABORT_DELAYS = range(16, 34)
EDGE_ABORT_DELAYS = range(30, 91)
HALF_BUSY_POINTS = 34
EMPTY_PROCESSING = 33
LEAKAGE_SEEDS = range(1201, 1207)
LEAKAGE_SYMBOLS = 20
LEAKAGE_FIRST = 8
CHANNEL_RMS = 900
WIDE_RMS = 3000
NOISE_STEP = 14
TAP_POWERS = (6, 3, 1)

# ---------------------------------------------------------------------------
# Constellations
# ---------------------------------------------------------------------------


def axis_levels(mcs):
    if mcs == 0:
        return None
    points = 2 ** ((1, 1, 2, 2, 3, 3, 3, 4, 4, 5, 5, 6, 6)[min(mcs, 13) - 1])
    norm_square = 2 * (points * points - 1) // 3
    root = math.isqrt(norm_square << 40)
    return [((2 * index - points + 1) * 16384 << 20) // root for index in range(points)]


def data_point(rng, mcs):
    if mcs == 0:
        return rng.choice((-16384, 16384)), 0
    levels = axis_levels(mcs)
    return rng.choice(levels), rng.choice(levels)


def gauss(rng, step):
    return sum(rng.randint(-step, step) for _ in range(4))


# ---------------------------------------------------------------------------
# Channels and impairments
# ---------------------------------------------------------------------------


class Link:
    """One transmitter: multipath channel per antenna, phase and slope drift."""

    def __init__(self, rng, strong=False, scale=CHANNEL_RMS):
        self.delays = [0] + sorted(rng.sample(range(2, 48), 2))
        self.taps = []
        for power in TAP_POWERS:
            amplitude = scale * math.isqrt(power * 1000) // math.isqrt(10 * 1000)
            row = []
            for _ in range(model.ANTENNAS):
                row.append((gauss(rng, amplitude // 2), gauss(rng, amplitude // 2)))
            self.taps.append(row)
        self.gains = [rng.randint(150, 360) for _ in range(model.ANTENNAS)]
        drift = 100000 if strong else 60000
        self.theta0 = rng.randint(-400000, 400000)
        self.theta_step = rng.choice((-1, 1)) * rng.randint(drift // 3, drift)
        self.tau0 = rng.randint(-300, 300)
        self.tau_step = rng.randint(-400, 400)

    def response(self, tone):
        turns = [model.cordic_sincos(-tone * delay * 8192) for delay in self.delays]
        samples = []
        for antenna in range(model.ANTENNAS):
            total_i = 0
            total_q = 0
            for (cosine, sine), row in zip(turns, self.taps):
                tap_i, tap_q = row[antenna]
                total_i += tap_i * cosine - tap_q * sine
                total_q += tap_i * sine + tap_q * cosine
            gain = self.gains[antenna]
            samples.append(((total_i >> 15) * gain >> 8, (total_q >> 15) * gain >> 8))
        return samples

    def phase(self, symbol, tone):
        theta = self.theta0 + (symbol + 1) * self.theta_step
        tau = self.tau0 + (symbol + 1) * self.tau_step
        return model.wrap(theta + tau * tone, 24)


class Ppdu:
    """What the stations send: channels, estimates and data symbols."""

    def __init__(self, rng, units, pilot_offset, strong=False, scale=CHANNEL_RMS):
        self.rng = rng
        self.units = units
        self.pilot_offset = pilot_offset
        self.links = {unit.first_slot: Link(rng, strong, scale) for unit in units}
        background = Link(rng, scale=scale)
        self.owner = {}
        for unit in units:
            for tone in unit.tones:
                self.owner[tone] = unit
        self.channel = []
        for index in range(model.TONES):
            tone = index - 1024
            unit = self.owner.get(tone)
            link = self.links[unit.first_slot] if unit else background
            self.channel.append(link.response(tone))
        self.symbols = 0

    def estimate_word(self, index):
        samples = [(model.sat(h_i + gauss(self.rng, 4), 16), model.sat(h_q + gauss(self.rng, 4), 16))
                   for h_i, h_q in self.channel[index]]
        return model.pack_word(samples)

    def symbol_words(self):
        symbol = self.symbols
        self.symbols += 1
        value = model.pilot_value(symbol, self.pilot_offset)
        pilots = {tone for unit in self.units for tone, _ in unit.pilots}
        words = []
        for index in range(model.TONES):
            tone = index - 1024
            unit = self.owner.get(tone)
            if unit is None:
                samples = [(gauss(self.rng, 3), gauss(self.rng, 3)) for _ in range(model.ANTENNAS)]
                words.append(model.pack_word(samples))
                continue
            if tone in pilots:
                x_i, x_q = value * 16384, 0
            else:
                x_i, x_q = data_point(self.rng, unit.mcs)
            cosine, sine = model.cordic_sincos(self.links[unit.first_slot].phase(symbol, tone))
            samples = []
            for h_i, h_q in self.channel[index]:
                a_i = (h_i * x_i - h_q * x_q) >> 14
                a_q = (h_i * x_q + h_q * x_i) >> 14
                y_i = ((a_i * cosine - a_q * sine) >> 15) + gauss(self.rng, NOISE_STEP)
                y_q = ((a_i * sine + a_q * cosine) >> 15) + gauss(self.rng, NOISE_STEP)
                samples.append((model.sat(y_i, 16), model.sat(y_q, 16)))
            words.append(model.pack_word(samples))
        return words


# ---------------------------------------------------------------------------
# Case writer
# ---------------------------------------------------------------------------


class Case:
    def __init__(self, name, seed, title):
        self.name = name
        self.rng = random.Random(seed)
        self.seed = seed
        self.title = title
        self.block = model.Block()
        self.lines = []
        self.notes = []
        self.busy = False
        self.tone_firsts = 0
        self.overruns = []
        self.pin_decided = []
        self.symbol_beats = []
        self.victims = None
        self.ppdu = None

    def emit(self, op, payload):
        if op == model.OP_TONE_FIRST:
            self.symbol_beats.append(len(self.block.beats))
        self.lines.append(model.record_line(op, payload))

    def drain(self):
        if self.busy:
            self.emit(model.OP_DRAIN, DRAIN_TIMEOUT)
            self.busy = False

    def allocate(self, entries):
        self.drain()
        for index, entry in enumerate(entries):
            last = index == len(entries) - 1
            self.send_entry(entry, last)

    def send_entry(self, entry, last):
        self.drain()
        self.emit(model.OP_ALLOCATION, entry | last << 64)
        self.block.allocation(entry, last)

    def write(self, address, data):
        if address == model.REG_CONTROL:
            self.drain()
        self.emit(model.OP_WRITE, address | data << 32)
        self.block.write(address, data)

    def read(self, address, mask=0xFFFFFFFF):
        value = self.block.read(address)
        self.emit(model.OP_READ, address | (value & mask) << 32 | mask << 96)
        return value

    def read_and_clear(self, address):
        value = self.read(address)
        self.write(address, 0xFFFFFFFF if address == model.REG_STATUS else 0)
        return value

    def idle(self, cycles):
        self.emit(model.OP_IDLE, cycles)
        self.block.idle(cycles)

    def start_ppdu(self, strong=False, scale=CHANNEL_RMS):
        """Send an estimate set; transmitters follow the allocation now in effect."""
        self.drain()
        units = self.block.pending.units if self.block.pending_complete else self.block.current.units
        self.ppdu = Ppdu(self.rng, units, self.block.pilot_offset % 127, strong, scale)
        for index in range(model.TONES):
            word = self.ppdu.estimate_word(index)
            self.emit(model.OP_ESTIMATE_FIRST if index == 0 else model.OP_ESTIMATE, word)
            self.block.estimate(word, index == 0)

    def symbol(self, tones=model.TONES, overrun=False, spacing=None, pin_decided=False):
        words = self.ppdu.symbol_words()
        beats = len(self.block.beats)
        for index in range(tones):
            first = index == 0
            self.emit(model.OP_TONE_FIRST if first else model.OP_TONE, words[index])
            self.block.tone(words[index], first, first and overrun)
        if self.victims is not None and len(self.block.beats) > beats:
            self.add_victims(words, beats)
        if overrun:
            self.overruns.append(self.tone_firsts)
        if pin_decided:
            self.pin_decided.append(self.tone_firsts)
        self.tone_firsts += 1
        if tones == model.TONES and not overrun:
            self.busy = True
        if spacing:
            self.idle(spacing - tones)

    def stray_tones(self, count):
        for _ in range(count):
            word = model.pack_word([(self.rng.randint(-50, 50), 0)] * model.ANTENNAS)
            self.emit(model.OP_TONE, word)
            self.block.tone(word, False)

    def add_victims(self, words, first_beat):
        """Allowed values of the last three tones below each boundary.

        The symbol may be aborted while the edge tones of the unit above are
        in flight. Such a victim is given for 0 to 3 issued sources, in the
        order in which the sources are issued.
        """
        block = self.block
        if not block.control & 1:
            return
        units = sorted(block.current.units, key=lambda unit: unit.first_slot)
        beat_of = {}
        for unit in units:
            beat_of[unit.first_slot] = first_beat
            first_beat += -(-len(unit.tones) // model.BEAT_TONES)
        for lower, upper in model.boundaries(units):
            pair = [lower, upper]
            everything = set(lower.tones) | set(upper.tones)
            sources = upper.tones[:model.EDGE_TONES]
            values = []
            for count in range(model.EDGE_TONES + 1):
                issued = everything - set(sources[count:])
                corrected = model.process_symbol(pair, words, block.estimates, block.states,
                                                 block.control & 1, issued)
                values.append(corrected[lower.first_slot][-model.EDGE_TONES:])
            for edge in range(model.EDGE_TONES):
                position = len(lower.tones) - model.EDGE_TONES + edge
                beat = beat_of[lower.first_slot] + position // model.BEAT_TONES
                place = position % model.BEAT_TONES
                whole = block.beats[beat].data >> (128 * place) & ((1 << 128) - 1)
                assert whole == values[-1][edge], "victim with every source differs from the beat"
                self.victims.append((beat, beat_of[upper.first_slot], place,
                                     [value[edge] for value in values]))

    def note(self, text):
        self.notes.append(text)

    def write_files(self):
        self.drain()
        self.emit(model.OP_END, 0)
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        beats = [beat.line() for beat in self.block.beats] + [model.END_LINE]
        with open(os.path.join(folder, "expect.hex"), "w") as handle:
            handle.write("\n".join(beats) + "\n")
        assert len(self.symbol_beats) == self.tone_firsts
        marks = self.symbol_beats + [len(self.block.beats)]
        plan = []
        for index in range(self.tone_firsts):
            kind = 1 if index in self.overruns else 2 if index in self.pin_decided else 0
            plan.append("%08x" % (kind << 28 | (marks[index + 1] - marks[index]) << 16 | marks[index]))
        with open(os.path.join(folder, "plan.hex"), "w") as handle:
            handle.write("\n".join(plan + ["ffffffff"]) + "\n")
        if self.victims is not None:
            lines = ["%04x%04x%x" % (beat, upper, place) + "".join("%032x" % word for word in reversed(values))
                     for beat, upper, place, values in self.victims]
            with open(os.path.join(folder, "victims.hex"), "w") as handle:
                handle.write("\n".join(lines + ["f" * 137]) + "\n")
        processed = sum(1 for line in self.block.log if " processed" in line)
        text = [self.title, "=" * len(self.title), ""]
        text += self.notes
        text += ["", "Generated by model/make_cases.py with seed %d." % self.seed,
                 "Stimulus records: %d. Expected beats: %d. Symbols processed: %d."
                 % (len(self.lines), len(beats) - 1, processed)]
        if self.overruns:
            text.append("Overrun symbols: %s" % ",".join(str(index) for index in self.overruns))
        text += ["", "Model events:"] + ["  " + line for line in self.block.log]
        with open(os.path.join(folder, "case.txt"), "w") as handle:
            handle.write("\n".join(text) + "\n")
        print("%-12s %6d records %5d beats" % (self.name, len(self.lines), len(beats) - 1))


def entry(user, mcs, size, fmt, start):
    return model.Unit(user, mcs, size, fmt, start).entry()


def raw_entry(user, mcs, size, fmt, start):
    return (user & 0xFFF) | mcs << 12 | size << 16 | fmt << 19 | model.wrap(start, 11) << 20


def slot_start(fmt, slot):
    return model.slot_first(fmt, slot)


def block_start(fmt, block, offset=0):
    return model.BLOCK_FIRST[fmt][block] + offset


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------


def case_workload():
    case = Case("workload", 101, "Workload: 74 HE 26-tone users")
    users = case.rng.sample(range(1, 4095), model.SLOTS)
    mcs = [index % 12 for index in range(model.SLOTS)]
    case.rng.shuffle(mcs)
    slots = list(range(model.SLOTS))
    case.rng.shuffle(slots)
    case.allocate([entry(users[slot], mcs[slot], model.SIZE_26, model.HE, slot_start(model.HE, slot))
                   for slot in slots])
    case.start_ppdu()
    for _ in range(3):
        case.symbol(spacing=SYMBOL_SPACING)
    case.drain()
    case.read(model.REG_STATUS)
    case.read_and_clear(model.REG_SYMBOLS)
    case.note("One PPDU of 74 HE 26-tone units (every slot, both centre slots) with MCS 0 to 11,")
    case.note("each user with its own channel, phase drift and slope drift. Three data symbols")
    case.note("at the 19,584-cycle symbol spacing, registers at their reset values. It is the")
    case.note("sustained workload for the latency and symbol-time figures and for activity.")
    case.note("Covers R1 and R2 (adjacent units, centre slots split in two segments).")
    case.write_files()


def mixed_allocation(rng):
    he = model.HE
    plan = [
        (model.SIZE_26, slot_start(he, 0)), (model.SIZE_26, slot_start(he, 1)),
        (model.SIZE_52, block_start(he, 0, 55)), (model.SIZE_26, slot_start(he, 4)),
        (model.SIZE_106, block_start(he, 0, 135)),
        (model.SIZE_242, block_start(he, 1)),
        (model.SIZE_26, -528),
        (model.SIZE_484, block_start(he, 2)),
        (model.SIZE_106, block_start(he, 4, 1)), (model.SIZE_26, slot_start(he, 41)),
        (model.SIZE_52, block_start(he, 4, 135)), (model.SIZE_26, slot_start(he, 44)),
        (model.SIZE_26, slot_start(he, 45)),
        (model.SIZE_52, block_start(he, 5, 1)), (model.SIZE_52, block_start(he, 5, 55)),
        (model.SIZE_26, slot_start(he, 50)), (model.SIZE_106, block_start(he, 5, 135)),
        (model.SIZE_26, 496),
        (model.SIZE_242, block_start(he, 6)),
    ] + [(model.SIZE_26, slot_start(he, slot)) for slot in range(65, 74)]
    users = rng.sample(range(1, 4095), len(plan))
    entries = [entry(user, rng.randint(0, 11), size, he, start)
               for user, (size, start) in zip(users, plan)]
    rng.shuffle(entries)
    return entries


def case_mixed():
    case = Case("mixed", 202, "Mixed HE unit sizes, scrambled allocation")
    case.read(model.REG_ID)
    case.write(model.REG_LOOP_GAIN, 0x2102)
    case.write(model.REG_PILOT_OFFSET, 125)
    case.read(model.REG_LOOP_GAIN)
    case.read(model.REG_PILOT_OFFSET)
    case.allocate(mixed_allocation(case.rng))
    case.read(model.REG_ALLOCATION)
    case.start_ppdu(strong=True, scale=WIDE_RMS)
    case.read(model.REG_ALLOCATION)
    for _ in range(3):
        case.symbol()
    case.drain()
    case.read_and_clear(model.REG_SYMBOLS)
    case.read(model.REG_STATUS)
    case.note("One PPDU of 28 HE units of sizes 26, 52, 106, 242 and 484, both centre 26-tone")
    case.note("units and runs of adjacent 26-tone units with different drifts, listed in the")
    case.note("allocation in scrambled order. LOOP_GAIN = 0x2102 (integral phase shift 0, so the")
    case.note("rates and the leakage taps are large) and PILOT_OFFSET = 125, so the pilot")
    case.note("polarity index wraps from 126 to 0 in the third symbol. Three back-to-back")
    case.note("symbols. ID, LOOP_GAIN, PILOT_OFFSET and ALLOCATION are read back. Samples use")
    case.note("about 12 bits here, because at 10 bits the pilot combiner's 15-bit shift leaves")
    case.note("the phase integrators of narrow units saturated after one or two symbols.")
    case.note("Covers R1 (edge tones of adjacent units) and R2 (centre units).")
    case.write_files()


def case_wide():
    case = Case("wide", 303, "Wide units: HE and EHT 2x996, EHT 484 + 484 + 996")
    case.allocate([entry(77, 9, model.SIZE_2X996, model.HE, -1012)])
    case.start_ppdu()
    for _ in range(2):
        case.symbol()
    case.allocate([entry(1234, 12, model.SIZE_2X996, model.EHT, -1012)])
    case.start_ppdu()
    case.read(model.REG_ALLOCATION)
    for _ in range(2):
        case.symbol()
    eht = model.EHT
    case.allocate([entry(3001, 11, model.SIZE_996, eht, block_start(eht, 4)),
                   entry(3002, 7, model.SIZE_484, eht, block_start(eht, 0)),
                   entry(3003, 4, model.SIZE_484, eht, block_start(eht, 2))])
    case.start_ppdu()
    case.read(model.REG_ALLOCATION)
    for _ in range(2):
        case.symbol()
    case.drain()
    case.read(model.REG_STATUS)
    case.note("Three PPDUs: one HE 2x996 unit (four segments split at 515 and DC, R2), one EHT")
    case.note("2x996 unit (eight 242-tone blocks), and EHT 484 + 484 + 996, whose 484-tone units")
    case.note("are -1012..-771 with -765..-524 and -500..-259 with -253..-12 (802.11be plan).")
    case.note("Two back-to-back symbols each. ALLOCATION is read after each EHT estimate set.")
    case.write_files()


def case_errors():
    case = Case("errors", 404, "Errors: allocation, tone count, early estimate")
    he = model.HE
    good = [entry(11, 3, model.SIZE_106, he, block_start(he, 0, 1)),
            entry(12, 5, model.SIZE_26, he, slot_start(he, 4)),
            entry(13, 1, model.SIZE_52, he, block_start(he, 0, 135)),
            entry(14, 7, model.SIZE_242, he, block_start(he, 4)),
            entry(15, 2, model.SIZE_26, he, slot_start(he, 46))]
    bad = [raw_entry(21, 1, model.SIZE_RESERVED, he, slot_start(he, 10)),
           raw_entry(22, 1, model.SIZE_52, he, slot_start(he, 1)),
           raw_entry(23, 1, model.SIZE_26, he, slot_start(he, 2)),
           raw_entry(24, 1, model.SIZE_26, model.EHT, slot_start(model.EHT, 60))]
    entries = [good[0], bad[0], good[1], bad[1], good[2], bad[2], good[3], bad[3], good[4]]
    case.allocate(entries)
    case.read(model.REG_ALLOCATION)
    case.read_and_clear(model.REG_ALLOC_ERRORS)
    case.read_and_clear(model.REG_STATUS)

    case.start_ppdu(strong=True)
    case.symbol()
    case.symbol()
    case.drain()
    case.symbol(tones=1500)
    case.symbol()
    case.symbol()
    case.drain()
    case.read(model.REG_STATUS)
    case.read_and_clear(model.REG_TONE_ERRORS)
    case.write(model.REG_STATUS, model.STATUS_TONE_COUNT)

    case.stray_tones(5)
    case.symbol()
    case.drain()
    case.read(model.REG_STATUS)
    case.read_and_clear(model.REG_TONE_ERRORS)
    case.write(model.REG_STATUS, model.STATUS_TONE_COUNT)

    case.symbol(tones=1000)
    case.start_ppdu(strong=True)
    case.symbol()
    case.symbol()
    case.drain()
    case.read(model.REG_STATUS)
    case.read_and_clear(model.REG_TONE_ERRORS)
    case.read_and_clear(model.REG_EARLY_ESTIMATES)
    case.read_and_clear(model.REG_OVERRUNS)
    case.read_and_clear(model.REG_SYMBOLS)
    case.read_and_clear(model.REG_STATUS)
    case.read(model.REG_STATUS)
    case.note("An allocation of nine entries, four of them errors: size 7, a 52-tone unit at an")
    case.note("illegal start (slot 1), a 26-tone unit overlapping the 106-tone unit, and an EHT")
    case.note("entry in an HE allocation. The five good entries form the allocation.")
    case.note("PPDU 1: symbols 0 and 1 complete; symbol 2 is 1,500 tones and is cut short by")
    case.note("symbol 3 (tone-count error), so symbol 3 is every unit's first again (full-gain")
    case.note("correction, rates 0); symbol 4 follows normally. Five stray tones after symbol 4")
    case.note("are one tone-count error (long) and clear the history again, so symbol 5 is a")
    case.note("first symbol. Symbol 6 stops after 1,000 tones when the next estimate set starts:")
    case.note("an early estimate, also counted as a tone-count error because est_first came")
    case.note("before the 2,048th tone. PPDU 2 keeps the allocation and sends two symbols.")
    case.note("STATUS and every counter are read with exact values, then cleared by a write.")
    case.note("Counters are read once between clearing writes. Covers design review")
    case.note("findings R6 and S5.")
    case.write_files()


def case_next_alloc():
    case = Case("next_alloc", 505, "Next allocation loaded during a PPDU")
    he = model.HE
    first = [entry(100 + slot, slot % 8, model.SIZE_26, he, slot_start(he, slot))
             for slot in (0, 1, 2, 3, 19, 20, 21)] + \
        [entry(150, 6, model.SIZE_242, he, block_start(he, 5))]
    second = [entry(200, 4, model.SIZE_106, he, block_start(he, 0, 1)),
              entry(201, 10, model.SIZE_484, he, block_start(he, 2)),
              entry(202, 2, model.SIZE_26, he, slot_start(he, 50))]
    third = [entry(300, 7, model.SIZE_52, he, block_start(he, 0, 1)),
             entry(301, 3, model.SIZE_26, he, slot_start(he, 2))]
    fourth = [entry(400, 0, model.SIZE_242, he, block_start(he, 1)),
              entry(401, 5, model.SIZE_26, he, -528),
              entry(402, 8, model.SIZE_26, he, slot_start(he, 19))]
    case.allocate(first)
    case.start_ppdu(strong=True)
    case.symbol()
    case.symbol()
    case.allocate(second)
    case.read(model.REG_ALLOCATION)
    case.symbol()
    case.symbol()
    case.start_ppdu(strong=True)
    case.read(model.REG_ALLOCATION)
    case.symbol()
    case.symbol()

    case.allocate(third)
    for item in fourth[:-1]:
        case.send_entry(item, False)
    case.read(model.REG_ALLOCATION)
    case.start_ppdu()
    case.read(model.REG_ALLOCATION)
    case.symbol()
    case.send_entry(fourth[-1], True)
    case.read(model.REG_ALLOCATION)
    case.start_ppdu()
    case.read(model.REG_ALLOCATION)
    case.symbol()
    case.note("PPDU 1 runs with allocation A (seven 26-tone units and a 242). After its second")
    case.note("symbol, allocation B is loaded; symbols 2 and 3 must still use A. PPDU 2 starts")
    case.note("with B. Then C (52 + 26) is loaded complete, and two entries of D (242 and the")
    case.note("centre 26) follow without alloc_last, so D replaces C but is not complete. PPDU 3")
    case.note("therefore keeps B. D's third entry (alloc_last) comes after PPDU 3's symbol, and")
    case.note("PPDU 4 uses D. ALLOCATION is read at every step.")
    case.note("Covers design review finding S1.")
    case.write_files()


def case_edge_ready():
    case = Case("edge_ready", 606, "Units at slots 0 and 73, tones every cycle")
    he = model.HE
    case.allocate([entry(1, 5, model.SIZE_26, he, slot_start(he, 73)),
                   entry(2, 3, model.SIZE_26, he, slot_start(he, 0))])
    case.start_ppdu(strong=True, scale=WIDE_RMS)
    for _ in range(6):
        case.symbol()
    case.drain()
    case.read_and_clear(model.REG_SYMBOLS)
    case.note("Two 26-tone units at slots 0 and 73 with large and opposite phase drifts, six")
    case.note("symbols with a tone every cycle. The last pilot of slot 73 (tone 1006) is 17")
    case.note("tones before the symbol's end, so its correction is written just before the")
    case.note("sequencer needs it; the entry of the same parity still holds the correction of")
    case.note("two symbols earlier, which would rotate by a visibly wrong phase. Samples use")
    case.note("about 12 bits so that the loops stay out of saturation.")
    case.note("Covers design review finding S2.")
    case.write_files()


def case_timeout():
    case = Case("timeout", 707, "Short last symbol and the symbol timeout")
    he = model.HE
    case.allocate([entry(31, 4, model.SIZE_106, he, block_start(he, 6, 1)),
                   entry(32, 9, model.SIZE_242, he, block_start(he, 3))])
    case.start_ppdu()
    case.symbol()
    case.symbol()
    case.symbol(tones=model.TONES - 1)
    case.idle(20000)
    case.read(model.REG_TONE_ERRORS)
    case.send_entry(entry(41, 6, model.SIZE_484, he, block_start(he, 4)), False)
    case.read_and_clear(model.REG_TONE_ERRORS)
    case.read_and_clear(model.REG_STATUS)
    case.send_entry(entry(42, 1, model.SIZE_26, he, slot_start(he, 5)), True)
    case.start_ppdu()
    case.symbol()
    case.drain()
    case.read_and_clear(model.REG_SYMBOLS)
    case.note("PPDU 1 has two complete symbols and a third of 2,047 tones, and then nothing.")
    case.note("After 20,000 idle cycles (22,047 from the short symbol's tone_first) TONE_ERRORS")
    case.note("still reads 0. The next record is an allocation entry: the bench waits for")
    case.note("alloc_ready, which must rise when 23,040 cycles have passed, and hangs (the")
    case.note("watchdog fires) if it never does. TONE_ERRORS then reads 1. PPDU 2 uses the")
    case.note("new allocation. Covers design review finding S4.")
    case.write_files()


def case_overrun():
    case = Case("overrun", 808, "Overrun after a short symbol")
    he = model.HE
    slots = list(range(0, 37))
    case.allocate([entry(500 + slot, slot % 12, model.SIZE_26, he, slot_start(he, slot)) for slot in slots])
    case.write(model.REG_CONTROL, 0)
    case.start_ppdu()
    case.symbol()
    case.symbol()
    case.symbol(tones=10)
    case.symbol(overrun=True)
    case.symbol()
    case.symbol()
    case.drain()
    case.read(model.REG_STATUS)
    case.read_and_clear(model.REG_TONE_ERRORS)
    case.read_and_clear(model.REG_OVERRUNS)
    case.read_and_clear(model.REG_SYMBOLS)
    case.read_and_clear(model.REG_STATUS)
    case.write(model.REG_CONTROL, 1)
    case.read(model.REG_CONTROL)
    case.note("37 HE 26-tone units, canceller off (CONTROL = 0). Symbol 1 is complete; symbol 2")
    case.note("is 10 tones, so symbol 3 (same parity as symbol 1) starts 11 cycles after")
    case.note("symbol 1 completed, while symbol 1 is still being processed, which takes about")
    case.note("500 cycles. Symbol 3 is dropped whole (overrun) and symbol 2 is a tone-count")
    case.note("error. Symbol 4 is every unit's first symbol and symbol 5 follows normally.")
    case.note("The overrun depends only on the processing time of symbol 1 being above 11")
    case.note("cycles. The canceller is off because the tone-count error falls inside symbol 1's")
    case.note("processing. The overrun line below counts tone_first records from 0.")
    case.write_files()


def case_real_pilots():
    case = Case("real_pilots", 909, "Pilot products on the negative real axis")
    he = model.HE
    slots = list(range(9))
    units = [model.Unit(600 + slot, slot % 8, model.SIZE_26, he, slot_start(he, slot)) for slot in slots]
    case.allocate([unit.entry() for unit in units])
    owner = {}
    for place, unit in enumerate(units):
        for tone in unit.tones:
            owner[tone] = place
    pilots = {tone for unit in units for tone, _ in unit.pilots}

    # real estimates of 4,096 to 4,352, and pilot samples whose product sums
    # to between -2^27 and -2^26 with no imaginary part
    channel = [4096 + 32 * place for place in range(len(units))]
    level = [4200 + 400 * place for place in range(len(units))]
    case.drain()
    for index in range(model.TONES):
        place = owner.get(index - 1024)
        if place is None:
            samples = [(gauss(case.rng, 3), gauss(case.rng, 3)) for _ in range(model.ANTENNAS)]
        else:
            samples = [(channel[place], 0)] * model.ANTENNAS
        word = model.pack_word(samples)
        case.emit(model.OP_ESTIMATE_FIRST if index == 0 else model.OP_ESTIMATE, word)
        case.block.estimate(word, index == 0)

    for symbol in range(4):
        value = model.pilot_value(symbol, 0)
        words = []
        for index in range(model.TONES):
            tone = index - 1024
            place = owner.get(tone)
            if place is None:
                samples = [(gauss(case.rng, 3), gauss(case.rng, 3)) for _ in range(model.ANTENNAS)]
            elif tone in pilots:
                samples = [(-value * level[place], 0)] * model.ANTENNAS
            else:
                samples = [(case.rng.randint(-2000, 2000), case.rng.randint(-2000, 2000))
                           for _ in range(model.ANTENNAS)]
            words.append(model.pack_word(samples))
        for index, word in enumerate(words):
            case.emit(model.OP_TONE_FIRST if index == 0 else model.OP_TONE, word)
            case.block.tone(word, index == 0)
        case.tone_firsts += 1
        case.busy = True
    case.drain()
    case.read_and_clear(model.REG_SYMBOLS)
    case.note("Nine HE 26-tone units whose estimates are real (4,096 to 4,352 on every antenna)")
    case.note("and whose pilot samples are real and opposite to the pilot value, so every pilot")
    case.note("product lies on the negative real axis at 2^26 to 2^27 with no imaginary part.")
    case.note("The normalization then shifts by 8 and the angle starts from x < 0, y = 0, the")
    case.note("corner in which the sign of the shifted imaginary part is taken from the unshifted")
    case.note("sum. Four back-to-back symbols of random data tones.")
    case.write_files()


def case_abort():
    case = Case("abort", 1010, "Early estimates during processing")
    case.victims = []
    he = model.HE
    case.allocate([entry(700 + slot, slot % 8, model.SIZE_26, he, slot_start(he, slot))
                   for slot in (17, 19, 54, 56)]
                  + [entry(718, 3, model.SIZE_26, he, -528), entry(755, 6, model.SIZE_26, he, 496)])
    case.start_ppdu(strong=True)
    for delay in ABORT_DELAYS:
        case.symbol()
        case.idle(delay)
        # the next estimate set starts while the symbol is processed
        case.busy = False
        case.start_ppdu(strong=True)
    case.symbol()
    case.drain()
    case.note("Six HE 26-tone units at slots 17, 18 (centre), 19, 54, 55 (centre) and 56, so")
    case.note("both centre units have boundaries on both sides and an odd-length segment.")
    case.note("Each of the first %d PPDUs has one symbol, and the next estimate set starts %d to"
              % (len(ABORT_DELAYS), ABORT_DELAYS[0]))
    case.note("%d idle cycles after that symbol's last tone, while it is being processed. Each abort"
              % ABORT_DELAYS[-1])
    case.note("falls one cycle later in the sequencer's walk. The model has no processing time,")
    case.note("so its beats give every aborted symbol whole. The testbench compares the beats")
    case.note("that the block sends as a prefix of them and checks the closing beat. The last")
    case.note("PPDU's symbol is not aborted.")
    case.write_files()


def case_abort_edges():
    case = Case("abort_edges", 1111, "Early estimates while edge tones are in flight")
    case.victims = []
    he = model.HE
    users = case.rng.sample(range(1, 4095), 9)
    case.allocate([entry(users[slot], case.rng.randint(1, 7), model.SIZE_26, he, slot_start(he, slot))
                   for slot in range(9)])
    case.start_ppdu(strong=True)
    for delay in EDGE_ABORT_DELAYS:
        case.symbol()
        case.symbol()
        case.idle(delay)
        # the next estimate set starts while symbol 1 is processed
        case.busy = False
        case.start_ppdu(strong=True)
    case.symbol()
    case.symbol()
    case.drain()
    case.note("Nine adjacent HE 26-tone units in slots 0 to 8 of block 0 (starts -1011, -985,")
    case.note("-957, -931, -904, -877, -851, -823 and -797) with MCS 1 to 7, so every unit but")
    case.note("the first has a lower boundary and every unit but the last an upper one. Each of")
    case.note("the first %d PPDUs has two symbols, and the next estimate set, with other"
              % len(EDGE_ABORT_DELAYS))
    case.note("estimates, starts %d to %d idle cycles after symbol 1's last tone, one cycle later"
              % (EDGE_ABORT_DELAYS[0], EDGE_ABORT_DELAYS[-1]))
    case.note("in each PPDU, while symbol 1 is processed. Symbol 1 has non-zero phase rates, so")
    case.note("its leakage taps are not zero. victims.hex gives each tone below a boundary for")
    case.note("0 to 3 issued sources of the unit above. The last PPDU is not aborted.")
    case.write_files()


def case_half_busy():
    case = Case("half_busy", 1212, "Buffer half busy until the last beat")
    he = model.HE
    case.allocate([entry(0x2A1, 4, model.SIZE_26, he, slot_start(he, 1))])
    for _ in range(HALF_BUSY_POINTS):
        case.start_ppdu()
        case.symbol()
        case.symbol()
        case.symbol(pin_decided=True)
    case.drain()
    case.note("One HE 26-tone unit at start -985, so every symbol has seven beats. Each of the")
    case.note("%d PPDUs holds symbols A, B and C, and C has A's parity. The half_busy run"
              % HALF_BUSY_POINTS)
    case.note("holds the receiver's pool at 6 credits, so A's seventh beat waits for a credit")
    case.note("that the run returns in a cycle X, and it starts C in cycle X+1 in the first")
    case.note("PPDU, one cycle later in each further PPDU. C is an overrun exactly when its")
    case.note("tone_first comes before A's last beat, which only the pins show, so the model")
    case.note("takes every C and plan.hex marks C as decided at the pins. Its beats are")
    case.note("skipped where the pins give an overrun.")
    case.write_files()


def completion_point(case, gap):
    """Symbols Z and A, then B's tone_first alone, and C gap cycles after B.

    B has Z's parity and C has A's. With a unit, Z still owes its seventh beat
    and A all of its beats, so B and C are overruns. With none, A's processing
    ends EMPTY_PROCESSING cycles after its last tone, and C is an overrun
    while it lasts.
    """
    case.start_ppdu()
    with_unit = bool(case.block.current.units)
    case.read(model.REG_ALLOCATION)
    case.symbol()
    case.symbol()
    case.symbol(tones=1, overrun=with_unit)
    if gap:
        case.idle(gap)
    case.symbol(overrun=with_unit or 2 + gap < EMPTY_PROCESSING)
    case.drain()
    case.read_and_clear(model.REG_OVERRUNS)
    case.read_and_clear(model.REG_TONE_ERRORS)
    case.read_and_clear(model.REG_SYMBOLS)
    case.read_and_clear(model.REG_STATUS)


def cycle_list(gaps):
    cycles = ["L+%d" % (2 + gap) for gap in gaps]
    return " and ".join([", ".join(cycles[:-1]), cycles[-1]]) if len(cycles) > 1 else cycles[0]


def case_half_completion():
    case = Case("half_completion", 1414, "Buffer half busy from the symbol's last tone")
    he = model.HE
    empty_gaps = (1, 0, EMPTY_PROCESSING - 1)
    unit_gaps = (1, 0)
    for gap in empty_gaps:
        completion_point(case, gap)
    case.allocate([entry(0x3C7, 4, model.SIZE_26, he, slot_start(he, 0))])
    for gap in unit_gaps:
        completion_point(case, gap)
    case.note("Each PPDU holds symbols Z and A back to back, then the tone_first of symbol B")
    case.note("alone and then symbol C. A's last tone is in a cycle L and B's tone_first in L+1.")
    case.note("B has Z's parity and C has A's. The first %d PPDUs run with no unit allocated"
              % len(empty_gaps))
    case.note("(the allocation in effect after a core reset), so A's processing ends %d cycles"
              % EMPTY_PROCESSING)
    case.note("after its last tone. Their C starts in %s, and it is" % cycle_list(empty_gaps))
    case.note("an overrun in the first two and taken in the third. The last %d PPDUs have one"
              % len(unit_gaps))
    case.note("HE 26-tone unit at start -1011, so every symbol has seven beats, and their C")
    case.note("starts in %s. The run holds the receiver's pool at 6 credits and returns"
              % cycle_list(unit_gaps))
    case.note("none from the estimate set until the drain after C, so Z's seventh beat and all")
    case.note("of A's wait. B and C are then overruns, and B is cut short, a tone-count error as")
    case.note("well. The model is told of every overrun (line below) and drops those symbols")
    case.note("whole. ALLOCATION is read after each estimate set, and OVERRUNS, TONE_ERRORS,")
    case.note("SYMBOLS and STATUS are read and cleared at the end of each PPDU. C in L+3 comes")
    case.note("before C in L+2 in both groups, because a block that takes C in L+2 need not")
    case.note("recover before the next PPDU.")
    case.write_files()


def case_ready_hold():
    case = Case("ready_hold", 1313, "Allocation entry offered while a symbol is received")
    he = model.HE
    case.allocate([entry(801, 2, model.SIZE_52, he, block_start(he, 3, 55)),
                   entry(802, 5, model.SIZE_26, he, slot_start(he, 33))])
    case.start_ppdu()
    case.symbol()
    case.drain()
    words = case.ppdu.symbol_words()
    case.emit(model.OP_TONE_FIRST, words[0])
    case.block.tone(words[0], True)
    case.emit(model.OP_TONE, words[1])
    case.block.tone(words[1], False)
    case.tone_firsts += 1
    case.send_entry(entry(803, 3, model.SIZE_106, he, block_start(he, 6, 135)), True)
    case.read_and_clear(model.REG_TONE_ERRORS)
    case.read(model.REG_ALLOCATION)
    case.read_and_clear(model.REG_STATUS)
    case.start_ppdu()
    case.symbol()
    case.drain()
    case.read(model.REG_ALLOCATION)
    case.read_and_clear(model.REG_SYMBOLS)
    case.note("PPDU 1 has a 52-tone and a 26-tone unit and one complete symbol. The next")
    case.note("symbol's tone_first comes in a cycle T and one more tone in T+1, and an allocation")
    case.note("entry (a 106-tone unit, alloc_last) is offered from T+2 on. alloc_ready must stay")
    case.note("low while the symbol is received, so the entry waits for the 23,040-cycle")
    case.note("timeout, which counts a tone-count error. An entry taken in T+2 leaves")
    case.note("TONE_ERRORS at 0 when it is read. PPDU 2 uses the new allocation.")
    case.write_files()


def victim_edges(beats, draws):
    """Squared error of each draw's victim edge tones over the judged symbols.

    Also gives the error left once the physical leakage of the source's
    nearest three tones is subtracted from the same output."""
    errors = [0] * len(draws)
    perfect = [0] * len(draws)
    seen = 0
    for beat in beats:
        draw = draws[min(seen // LEAKAGE_SYMBOLS, len(draws) - 1)]
        if beat.user != draw.victim.user or not beat.first:
            continue
        place, symbol = divmod(seen, LEAKAGE_SYMBOLS)
        seen += 1
        if symbol < LEAKAGE_FIRST:
            continue
        for tone in range(model.EDGE_TONES):
            samples = model.unpack_word(beat.data >> (128 * tone))
            reference = draw.references[symbol][tone]
            errors[place] += leakage.squared_error(samples, reference)
            cancelled = [(i_part - n_i, q_part - n_q) for (i_part, q_part), (n_i, n_q)
                         in zip(samples, draw.nearest[symbol][tone])]
            perfect[place] += leakage.squared_error(cancelled, reference)
    if seen != len(draws) * LEAKAGE_SYMBOLS:
        raise SystemExit("leakage: %d victim symbols in the model's beats" % seen)
    return errors, perfect


def decibels(numerator, denominator):
    return 10 * math.log10(numerator / denominator)


def case_leakage():
    case = Case("leakage", LEAKAGE_SEEDS[0], "Leakage from a carrier offset into the next unit")
    draws = []
    for seed in LEAKAGE_SEEDS:
        draw = leakage.Draw(random.Random(seed), seed)
        draws.append(draw)
        case.allocate(draw.entries())
        case.drain()
        for index, word in enumerate(draw.estimate_words()):
            case.emit(model.OP_ESTIMATE_FIRST if index == 0 else model.OP_ESTIMATE, word)
            case.block.estimate(word, index == 0)
        tracking = []
        for symbol in range(LEAKAGE_SYMBOLS):
            for index, word in enumerate(draw.symbol_words()):
                case.emit(model.OP_TONE_FIRST if index == 0 else model.OP_TONE, word)
                case.block.tone(word, index == 0)
            case.tone_firsts += 1
            case.busy = True
            if symbol >= LEAKAGE_FIRST:
                tracking.append(draw.tracking(case.block.states[draw.source.first_slot], symbol))
        draw.tracking_range = (max(abs(error) for error, _ in tracking),
                               min(rate for _, rate in tracking), max(rate for _, rate in tracking))
        case.drain()
        case.read(model.REG_STATUS)
        case.read_and_clear(model.REG_SYMBOLS)

    # the model's canceller is the one under test, so only its rotation is used
    control_off = model.record_line(model.OP_WRITE, model.REG_CONTROL)
    block_off, _ = model.replay([control_off] + case.lines + [model.record_line(model.OP_END, 0)])
    rotated, perfect = victim_edges(block_off.beats, draws)

    case.note("Six draws, each two adjacent HE 26-tone units of one 242-tone block: the lower")
    case.note("unit is the source (MCS 3, 16-QAM) with a carrier offset eps of 0.003 to 0.006")
    case.note("tone spacings in either sign, the upper unit the victim (MCS 1, QPSK) with none.")
    case.note("Each draw is one PPDU of %d back-to-back data symbols after its allocation." % LEAKAGE_SYMBOLS)
    case.note("The channel is flat across each unit, with amplitudes of 4,500 to 9,000 and a")
    case.note("random phase per antenna, and the estimates equal it. Every received tone k is")
    case.note("the sum over the source's tones j of H x_j S(j - k + eps), with")
    case.note("S(d) = (1 - exp(j 2 pi eps)) / (N (1 - exp(j 2 pi d / N))) and N = 2,048, turned by")
    case.note("the source's phase, which advances eps * 1.25 turn a symbol. The victim's own")
    case.note("H x is added on its tones. There is no noise. Pilots carry the pilot value.")
    case.note("")
    case.note("reference.hex gives, for each draw, a header word and then H x of the victim's")
    case.note("first three tones in symbols %d to %d, one tone word a line. The header holds" %
              (LEAKAGE_FIRST, LEAKAGE_SYMBOLS - 1))
    case.note("the victim's user in bits 11..0, the pass bar in 0.01 dB in bits 47..32 and the")
    case.note("squared error of those tones with the canceller off in bits 111..64.")
    case.note("")
    case.note("Squared error of the victim's first three tones against H x, symbols %d to %d:" %
              (LEAKAGE_FIRST, LEAKAGE_SYMBOLS - 1))
    case.note("received is the error at the block's input and off the error at its output with")
    case.note("the canceller off. Nearest is what is left of off once the physical leakage of")
    case.note("the source's last three tones is subtracted, and gain is off over nearest. The")
    case.note("bar is half of that gain. Over the same symbols, phase is the largest error of")
    case.note("the source's correction at its last tone against the physical phase, and rate")
    case.note("the range of its phase rate omega in percent of eps (N + N_GI) / N.")
    case.note("")
    case.note("draw  seed  slots   eps        received   off        nearest    gain dB  bar dB"
              "  phase deg  rate %")
    lines = []
    for place, draw in enumerate(draws):
        received = sum(draw.received_errors[LEAKAGE_FIRST:])
        gain = decibels(rotated[place], perfect[place])
        bar = round(50 * gain)
        phase, low, high = draw.tracking_range
        case.note("%-5d %-5d %2d, %2d  %+.6f  %-10d %-10d %-10d %-8.2f %-7.2f %-10s %d to %d" %
                  (place + 1, draw.seed, draw.source.first_slot, draw.victim.first_slot,
                   draw.offset / leakage.OFFSET_UNIT, received, rotated[place], perfect[place], gain, bar / 100,
                   "%d.%d" % divmod(phase, 10), low, high))
        lines.append("%032x" % (rotated[place] << 64 | bar << 32 | draw.victim.user))
        for symbol in range(LEAKAGE_FIRST, LEAKAGE_SYMBOLS):
            for samples in draw.references[symbol]:
                lines.append("%032x" % model.pack_word(samples))
    case.write_files()
    with open(os.path.join(CASES, case.name, "reference.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


CASE_MAKERS = [case_workload, case_mixed, case_wide, case_errors, case_next_alloc,
               case_edge_ready, case_timeout, case_overrun, case_real_pilots,
               case_abort, case_abort_edges, case_half_busy, case_half_completion, case_ready_hold,
               case_leakage]


def main(arguments):
    global CASES
    if arguments[:1] == ["--out"]:
        CASES = arguments[1]
        arguments = arguments[2:]
    names = set(arguments)
    for maker in CASE_MAKERS:
        if not names or maker.__name__[5:] in names:
            maker()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
