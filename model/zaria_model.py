# ===========================================================================
# zaria_model.py : bit-exact reference model of Zaria-ULT
# ===========================================================================

import math

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

TONES = 2048
ANTENNAS = 4
SLOTS = 74
PILOT_INDICES = 148
LONG_SYMBOL = 23040

HE = 0
EHT = 1

SIZE_26 = 0
SIZE_52 = 1
SIZE_106 = 2
SIZE_242 = 3
SIZE_484 = 4
SIZE_996 = 5
SIZE_2X996 = 6
SIZE_RESERVED = 7

BLOCK_FIRST = {
    HE:  (-1012, -770, -495, -253, 12, 254, 529, 771),
    EHT: (-1012, -765, -500, -253, 12, 259, 524, 771),
}
SLOT_OFFSET = (1, 27, 55, 81, 108, 135, 161, 189, 215)

CENTRE_SLOTS = (18, 55)
CENTRE_FIRST = {18: -528, 55: 496}
CENTRE_SEGMENTS = {18: ((-528, -516), (-508, -496)), 55: ((496, 508), (516, 528))}
CENTRE_PILOTS = {18: (-522, -502), 55: (502, 522)}

CORDIC_ANGLES = (2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
                 10430, 5215, 2608, 1304, 652, 326, 163, 81)
CORDIC_START = 19898

LEVEL_BPSK = 16384
LEVEL_QPSK = 11585
LEVEL_16QAM = 5181
LEVEL_64QAM = 2528
THRESHOLD_16QAM = (41449,)
THRESHOLD_64QAM = (20225, 40450, 60675)

# G(d) = floor(2^17 / (5 d)): 2^15 / d, times N / (N + N_GI) = 4/5 to turn a
# rate per symbol into an offset in tone spacings
LEAK_TAP = tuple((1 << 17) // (5 * distance) for distance in range(1, 17))
# round(32 cos(2 pi i / 256)) for i = 0 to 64
TURN_COSINE = tuple(round(32 * math.cos(2 * math.pi * index / 256)) for index in range(65))
BOUNDARY_GAP = 8
EDGE_TONES = 3
BEAT_TONES = 4

# register map
REG_ID = 0x00
REG_CONTROL = 0x04
REG_LOOP_GAIN = 0x08
REG_PILOT_OFFSET = 0x0C
REG_STATUS = 0x10
REG_TONE_ERRORS = 0x14
REG_OVERRUNS = 0x18
REG_EARLY_ESTIMATES = 0x1C
REG_ALLOC_ERRORS = 0x20
REG_SYMBOLS = 0x24
REG_ALLOCATION = 0x28
REG_CREDITS = 0x2C
REG_CREDIT_OVERFLOWS = 0x30

ID_VALUE = 0x5A554C54
CONTROL_RESET = 0x00000001
LOOP_GAIN_RESET = 0x00003131

STATUS_TONE_COUNT = 1 << 0
STATUS_OVERRUN = 1 << 1
STATUS_EARLY_ESTIMATE = 1 << 2
STATUS_ALLOCATION = 1 << 3
STATUS_CREDIT_OVERFLOW = 1 << 4
STATUS_BITS = 0x1F

COUNTER_MAX = 0xFFFF
CREDIT_MAX = 63


# ---------------------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------------------

def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def unpack_word(word):
    samples = []
    for antenna in range(ANTENNAS):
        i_part = signed(word >> (32 * antenna), 16)
        q_part = signed(word >> (32 * antenna + 16), 16)
        samples.append((i_part, q_part))
    return samples


def pack_word(samples):
    word = 0
    for antenna, (i_part, q_part) in enumerate(samples):
        word |= wrap(i_part, 16) << (32 * antenna)
        word |= wrap(q_part, 16) << (32 * antenna + 16)
    return word


# ---------------------------------------------------------------------------
# Tone plan
# ---------------------------------------------------------------------------

def block_first_slot(block):
    return 9 * block + (block >= 2) + (block >= 6)


def slot_block(slot):
    if slot in CENTRE_SLOTS:
        return None
    for block in range(7, -1, -1):
        if slot >= block_first_slot(block):
            return block
    raise ValueError(slot)


def slot_place(slot):
    block = slot_block(slot)
    if block is None:
        return None
    return slot - block_first_slot(block)


def slot_first(fmt, slot):
    if slot in CENTRE_SLOTS:
        return CENTRE_FIRST[slot]
    return BLOCK_FIRST[fmt][slot_block(slot)] + SLOT_OFFSET[slot_place(slot)]


def slot_segments(slot):
    if slot in CENTRE_SLOTS:
        return CENTRE_SEGMENTS[slot]
    return None


def block_mirrored(fmt, block):
    # Blocks whose first tone is odd are the mirror image of their partner
    # about the centre of the 80 MHz (HE) or 40 MHz (EHT) segment.
    return BLOCK_FIRST[fmt][block] % 2 != 0


def slot_pilots(fmt, slot):
    # Pilots always lie on even tones: p0 is whichever of start + 5 and
    # start + 6 is even, and p1 is 14 tones above it.
    if slot in CENTRE_SLOTS:
        return CENTRE_PILOTS[slot]
    start = slot_first(fmt, slot)
    pilot0 = start + 5 if start % 2 else start + 6
    return (pilot0, pilot0 + 14)


def pilot_used(fmt, size, slot, position):
    if slot in CENTRE_SLOTS:
        return size == SIZE_26
    place = slot_place(slot)
    if size <= SIZE_52:
        return True
    if size <= SIZE_484:
        if place in (0, 1, 5, 6):
            return position == 0
        if place in (2, 3, 7, 8):
            return position == 1
        return False
    if block_mirrored(fmt, slot_block(slot)):
        used = {(0, 0), (5, 0), (2, 1), (7, 1)}
    else:
        used = {(1, 0), (6, 0), (3, 1), (8, 1)}
    return (place, position) in used


def legal_starts(fmt, size):
    firsts = BLOCK_FIRST[fmt]
    if size == SIZE_26:
        return [slot_first(fmt, slot) for slot in range(SLOTS)
                if fmt == HE or slot not in CENTRE_SLOTS]
    if size == SIZE_52:
        return [first + offset for first in firsts for offset in (1, 55, 135, 189)]
    if size == SIZE_106:
        return [first + offset for first in firsts for offset in (1, 135)]
    if size == SIZE_242:
        return list(firsts)
    if size == SIZE_484:
        return [firsts[block] for block in (0, 2, 4, 6)]
    if size == SIZE_996:
        return [firsts[block] for block in (0, 4)]
    if size == SIZE_2X996:
        return [firsts[0]]
    return []


def unit_first_slot(fmt, size, start):
    if size >= SIZE_242:
        return block_first_slot(BLOCK_FIRST[fmt].index(start))
    for slot in range(SLOTS):
        if slot_first(fmt, slot) == start:
            return slot
    raise ValueError(start)


def unit_slot_count(size):
    return (1, 2, 4, 9, 18, 37, 74)[size]


def unit_slots(fmt, size, start):
    first = unit_first_slot(fmt, size, start)
    return list(range(first, first + unit_slot_count(size)))


def unit_segments(fmt, size, start):
    firsts = BLOCK_FIRST[fmt]
    if size == SIZE_26:
        slot = unit_first_slot(fmt, size, start)
        if slot in CENTRE_SLOTS:
            return list(CENTRE_SEGMENTS[slot])
        return [(start, start + 25)]
    if size in (SIZE_52, SIZE_106, SIZE_242):
        return [(start, start + (52, 106, 242)[size - 1] - 1)]
    block = firsts.index(start)
    if size == SIZE_484:
        if fmt == HE:
            return [(start, start + 483)]
        return [(firsts[b], firsts[b] + 241) for b in (block, block + 1)]
    # 996 and 2x996 units take the HE segments in both formats
    if size == SIZE_996:
        return [(start, start + 497), (start + 503, start + 1000)]
    if size == SIZE_2X996:
        return [(-1012, -515), (-509, -12), (12, 509), (515, 1012)]
    raise ValueError(size)


def unit_tones(fmt, size, start):
    return [tone for low, high in unit_segments(fmt, size, start)
            for tone in range(low, high + 1)]


def unit_pilots(fmt, size, start):
    pilots = []
    for slot in unit_slots(fmt, size, start):
        if fmt == EHT and slot in CENTRE_SLOTS:
            continue
        for position, tone in enumerate(slot_pilots(fmt, slot)):
            if pilot_used(fmt, size, slot, position):
                pilots.append((tone, 2 * slot + position))
    pilots.sort()
    return pilots


def all_pilot_positions(fmt):
    positions = []
    for slot in range(SLOTS):
        if fmt == EHT and slot in CENTRE_SLOTS:
            continue
        for position, tone in enumerate(slot_pilots(fmt, slot)):
            positions.append((tone, 2 * slot + position))
    return positions


class Unit:
    def __init__(self, user, mcs, size, fmt, start):
        self.user = user
        self.mcs = mcs
        self.size = size
        self.fmt = fmt
        self.start = start
        self.first_slot = unit_first_slot(fmt, size, start)
        self.slots = unit_slots(fmt, size, start)
        self.segments = unit_segments(fmt, size, start)
        self.tones = unit_tones(fmt, size, start)
        self.pilots = unit_pilots(fmt, size, start)

    def entry(self):
        return (wrap(self.user, 12) | self.mcs << 12 | self.size << 16
                | self.fmt << 19 | wrap(self.start, 11) << 20)


def decode_entry(data):
    user = data & 0xFFF
    mcs = (data >> 12) & 0xF
    size = (data >> 16) & 0x7
    fmt = (data >> 19) & 0x1
    start = signed(data >> 20, 11)
    return user, mcs, size, fmt, start


# ---------------------------------------------------------------------------
# Pilot polarity
# ---------------------------------------------------------------------------

def polarity_sequence():
    state = [1] * 7
    bits = []
    for _ in range(127):
        out = state[6] ^ state[3]
        bits.append(out)
        state = [out] + state[:6]
    return bits


POLARITY = polarity_sequence()


def pilot_value(symbol, offset):
    return 1 - 2 * POLARITY[(symbol + offset % 127) % 127]


# ---------------------------------------------------------------------------
# Pilot combiner and vectoring CORDIC
# ---------------------------------------------------------------------------

def combine_pilot(sample_word, estimate_word, value):
    total_i = 0
    total_q = 0
    for (y_i, y_q), (h_i, h_q) in zip(unpack_word(sample_word), unpack_word(estimate_word)):
        total_i += h_i * y_i + h_q * y_q
        total_q += h_i * y_q - h_q * y_i
    total_i *= value
    total_q *= value
    width = max(signed_width(total_i), signed_width(total_q))
    shift = max(0, width - 20)
    return total_i >> shift, total_q >> shift


def signed_width(value):
    # bits of the shortest two's complement form of value
    return (value if value >= 0 else ~value).bit_length() + 1


def cordic_angle(zi, zq):
    if zi < 0:
        x, y, acc = -zi, -zq, 1 << 23
    else:
        x, y, acc = zi, zq, 0
    x = signed(x, 24)
    y = signed(y, 24)
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, acc = x + (y >> i), y - (x >> i), acc + angle
        else:
            x, y, acc = x - (y >> i), y + (x >> i), acc - angle
    return wrap(acc, 24)


# ---------------------------------------------------------------------------
# Loop errors, update and prediction
# ---------------------------------------------------------------------------

class LoopState:
    def __init__(self):
        self.first = True
        self.theta = 0
        self.tau = 0
        self.omega = 0
        self.rho = 0

    def copy(self):
        state = LoopState()
        state.first = self.first
        state.theta = self.theta
        state.tau = self.tau
        state.omega = self.omega
        state.rho = self.rho
        return state


def loop_gains(loop_gain):
    phase_p = loop_gain & 0xF
    phase_i = (loop_gain >> 4) & 0xF
    slope_p = (loop_gain >> 8) & 0xF
    slope_i = (loop_gain >> 12) & 0xF
    return phase_p, phase_i, slope_p, slope_i


def predict(state, first_pilot):
    # the rates are referenced at the unit's first pilot, not at tone 0
    if state.first:
        return 0, 0
    theta_p = wrap(state.theta * 256 + state.omega * 64 - state.rho * first_pilot, 24)
    tau_p = sat(state.tau + state.rho, 16)
    return theta_p, tau_p


def pilot_errors(size, tones, angles, theta_p, tau_p):
    count = len(tones)
    log_count = count.bit_length() - 1
    assert count == 1 << log_count and count >= 2
    errors = [signed(angle - theta_p - tau_p * tone, 24) for tone, angle in zip(tones, angles)]
    half = count // 2
    e0 = sum(errors) >> log_count
    difference = (sum(errors[half:]) - sum(errors[:half])) >> (log_count - 1)
    e1 = sat(difference >> (size + 4), 16)
    kbar = sum(tones) >> log_count
    c0 = signed(e0 - e1 * kbar, 24)
    return e0, e1, c0


def loop_update(state, size, tones, angles, loop_gain):
    phase_p, phase_i, slope_p, slope_i = loop_gains(loop_gain)
    theta_p, tau_p = predict(state, tones[0])
    e0, e1, c0 = pilot_errors(size, tones, angles, theta_p, tau_p)
    result = LoopState()
    result.first = False
    if state.first:
        theta_c = wrap(theta_p + c0, 24)
        tau_c = sat(tau_p + e1, 16)
        result.omega = 0
        result.rho = 0
    else:
        theta_c = wrap(theta_p + (c0 >> phase_p), 24)
        tau_c = sat(tau_p + (e1 >> slope_p), 16)
        result.omega = sat(state.omega + (e0 >> (phase_i + 6)), 12)
        result.rho = sat(state.rho + (e1 >> slope_i), 12)
    result.theta = theta_c >> 8
    result.tau = tau_c
    return result


# ---------------------------------------------------------------------------
# Rotating CORDIC and rotator
# ---------------------------------------------------------------------------

def cordic_sincos(angle):
    angle = wrap(angle, 24)
    if (1 << 22) <= angle < 3 * (1 << 22):
        flip = True
        acc = angle - (1 << 23)
    else:
        flip = False
        acc = signed(angle, 24)
    x, y = CORDIC_START, 0
    for i, step in enumerate(CORDIC_ANGLES):
        if acc >= 0:
            x, y, acc = x - (y >> i), y + (x >> i), acc - step
        else:
            x, y, acc = x + (y >> i), y - (x >> i), acc + step
    if flip:
        return -x, -y
    return x, y


def tone_phase(theta, tau, tone):
    return wrap(theta * 256 + tau * tone, 24)


def derotation(phase):
    return cordic_sincos((1 << 24) - wrap(phase, 24))


def rotate(word, phase):
    cosine, sine = derotation(phase)
    samples = []
    for i_part, q_part in unpack_word(word):
        i_out = sat((i_part * cosine - q_part * sine + (1 << 14)) >> 15, 16)
        q_out = sat((i_part * sine + q_part * cosine + (1 << 14)) >> 15, 16)
        samples.append((i_out, q_out))
    return pack_word(samples)


# ---------------------------------------------------------------------------
# Slicer and leakage canceller
# ---------------------------------------------------------------------------

def slicer_class(mcs):
    if mcs == 0:
        return "bpsk"
    if mcs <= 2:
        return "qpsk"
    if mcs <= 4:
        return "16qam"
    if mcs <= 7:
        return "64qam"
    return None


def slice_axis(value, thresholds, power):
    sign = 1 if value >= 0 else -1
    level = 1
    for threshold in thresholds:
        if abs(value) >= (power * threshold) >> 16:
            level += 2
    return sign * level


def slice_tone(mcs, word, estimate_word):
    total_i = 0
    total_q = 0
    power = 0
    for (y_i, y_q), (h_i, h_q) in zip(unpack_word(word), unpack_word(estimate_word)):
        total_i += h_i * y_i + h_q * y_q
        total_q += h_i * y_q - h_q * y_i
        power += h_i * h_i + h_q * h_q
    kind = slicer_class(mcs)
    if kind == "bpsk":
        return (1 if total_i >= 0 else -1) * LEVEL_BPSK, 0
    if kind == "qpsk":
        return ((1 if total_i >= 0 else -1) * LEVEL_QPSK,
                (1 if total_q >= 0 else -1) * LEVEL_QPSK)
    if kind == "16qam":
        return (slice_axis(total_i, THRESHOLD_16QAM, power) * LEVEL_16QAM,
                slice_axis(total_q, THRESHOLD_16QAM, power) * LEVEL_16QAM)
    if kind == "64qam":
        return (slice_axis(total_i, THRESHOLD_64QAM, power) * LEVEL_64QAM,
                slice_axis(total_q, THRESHOLD_64QAM, power) * LEVEL_64QAM)
    return 0, 0


def turn_factors(angle):
    """c and s of an angle in 2^-8 turn, 32 for 1."""
    quadrant = (angle >> 6) & 3
    index = angle & 63
    near = TURN_COSINE[index]
    far = TURN_COSINE[64 - index]
    return ((near, far), (-far, near), (-near, -far), (far, -near))[quadrant]


def turn_estimate(estimate_word, cosine, sine):
    return [((h_i * cosine - h_q * sine) >> 5, (h_i * sine + h_q * cosine) >> 5)
            for h_i, h_q in unpack_word(estimate_word)]


def remodulate(estimate, decision):
    # estimate: samples per antenna, already turned to the victim's frame
    x_i, x_q = decision
    return [((h_i * x_i - h_q * x_q) >> 14, (h_i * x_q + h_q * x_i) >> 14)
            for h_i, h_q in estimate]


def derotation_angle(state, tone):
    """Bits 23..16 of the lane's derotation angle 2^24 - phi for a tone."""
    return ((1 << 24) - tone_phase(state.theta, state.tau, tone)) % (1 << 24) >> 16


def leak_tap(omega, victim, source):
    distance = abs(victim - source)
    sign = 1 if source > victim else -1
    return sign * ((omega * LEAK_TAP[distance - 1]) >> 18)


def cancel_tone(word, victim, sources):
    # sources: list of (tone, source unit's omega, remodulated samples per antenna)
    sums_i = [0] * ANTENNAS
    sums_q = [0] * ANTENNAS
    for source, omega, leaked in sources:
        tap = leak_tap(omega, victim, source)
        for antenna, (r_i, r_q) in enumerate(leaked):
            sums_i[antenna] += tap * r_i
            sums_q[antenna] += tap * r_q
    samples = []
    for antenna, (i_part, q_part) in enumerate(unpack_word(word)):
        i_out = sat(i_part - ((sums_i[antenna] + (1 << 14)) >> 15), 16)
        q_out = sat(q_part - ((sums_q[antenna] + (1 << 14)) >> 15), 16)
        samples.append((i_out, q_out))
    return pack_word(samples)


def boundaries(units):
    ordered = sorted(units, key=lambda unit: unit.tones[0])
    pairs = []
    for lower, upper in zip(ordered, ordered[1:]):
        if upper.tones[0] - lower.tones[-1] <= BOUNDARY_GAP:
            pairs.append((lower, upper))
    return pairs


# ---------------------------------------------------------------------------
# Symbol processing
# ---------------------------------------------------------------------------

def process_symbol(units, symbol, estimates, states, cancel_enable, issued=None):
    """Rotate and cancel one complete symbol; returns {first_slot: [words]}.

    issued, where given, holds the tones that were issued before an abort. A
    source tone outside it contributes nothing.
    """
    rotated = {}
    for unit in units:
        state = states[unit.first_slot]
        words = []
        for tone in unit.tones:
            phase = tone_phase(state.theta, state.tau, tone)
            words.append(rotate(symbol[tone + 1024], phase))
        rotated[unit.first_slot] = words
    result = {slot: list(words) for slot, words in rotated.items()}
    if not cancel_enable:
        return result

    def edge(unit, upper_end, cosine, sine):
        positions = range(len(unit.tones) - EDGE_TONES, len(unit.tones)) if upper_end \
            else range(EDGE_TONES)
        edges = []
        for position in positions:
            tone = unit.tones[position]
            estimate = estimates[tone + 1024]
            decision = slice_tone(unit.mcs, rotated[unit.first_slot][position], estimate)
            leaked = remodulate(turn_estimate(estimate, cosine, sine), decision)
            edges.append((position, tone, leaked))
        return edges

    # One relative phase per boundary, from the lower unit's last tone and the
    # upper unit's first: the lower unit's correction less the upper's
    for lower, upper in boundaries(units):
        lower_state = states[lower.first_slot]
        upper_state = states[upper.first_slot]
        turn = (derotation_angle(upper_state, upper.tones[0])
                - derotation_angle(lower_state, lower.tones[-1])) & 0xFF
        cosine, sine = turn_factors(turn)
        lower_edges = edge(lower, True, cosine, sine)
        upper_edges = edge(upper, False, cosine, -sine)
        for victim, victim_edges, source_edges, omega in (
                (lower, lower_edges, upper_edges, upper_state.omega),
                (upper, upper_edges, lower_edges, lower_state.omega)):
            sources = [(tone, omega, leaked) for _, tone, leaked in source_edges
                       if issued is None or tone in issued]
            for position, tone, _ in victim_edges:
                word = rotated[victim.first_slot][position]
                result[victim.first_slot][position] = cancel_tone(word, tone, sources)
    return result


def pack_beats(units, corrected):
    beats = []
    for unit in sorted(units, key=lambda unit: unit.first_slot):
        words = corrected[unit.first_slot]
        for index in range(0, len(words), BEAT_TONES):
            group = words[index:index + BEAT_TONES]
            data = 0
            for place, word in enumerate(group):
                data |= word << (128 * place)
            beats.append(Beat(unit.user, index == 0, index + BEAT_TONES >= len(words),
                              len(group), data))
    if beats:
        beats[0].symbol_first = True
        beats[-1].symbol_last = True
    return beats


class Beat:
    def __init__(self, user, first, last, tones, data):
        self.user = user
        self.first = first
        self.last = last
        self.tones = tones
        self.data = data
        self.symbol_first = False
        self.symbol_last = False

    def line(self):
        flags = (self.symbol_first << 3) | (self.symbol_last << 2)
        value = (flags << 532 | self.user << 520 | self.first << 519 | self.last << 518
                 | self.tones << 515 | self.data)
        return "%0134x" % value


END_LINE = "%0134x" % (0xF << 532)


# ---------------------------------------------------------------------------
# Block events
# ---------------------------------------------------------------------------

class Allocation:
    def __init__(self):
        self.units = []
        self.fmt = None

    def slots(self):
        return {slot for unit in self.units for slot in unit.slots}


class Block:
    """Event-level model of the block, driven in the order of the stimulus."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.cycle = 0
        self.control = CONTROL_RESET
        self.loop_gain = LOOP_GAIN_RESET
        self.pilot_offset = 0
        self.status = 0
        self.counters = {REG_TONE_ERRORS: 0, REG_OVERRUNS: 0, REG_EARLY_ESTIMATES: 0,
                         REG_ALLOC_ERRORS: 0, REG_SYMBOLS: 0, REG_CREDIT_OVERFLOWS: 0}
        self.credits = 0
        self.current = Allocation()
        self.current_fmt = 0
        self.pending = Allocation()
        self.pending_open = False
        self.pending_complete = False
        self.estimates = [0] * TONES
        self.estimate_count = TONES
        self.ppdu_offset = 0
        self.next_symbol = 0
        self.states = {}
        self.receiving = False
        self.received = []
        self.receive_start = 0
        self.receive_symbol = 0
        self.receive_gain = 0
        self.receive_dropped = False
        self.excess_counted = True
        self.beats = []
        self.log = []

    # errors and counters
    def count(self, register, status_bit):
        self.counters[register] = min(COUNTER_MAX, self.counters[register] + 1)
        if status_bit:
            self.status |= status_bit

    def clear_history(self):
        self.states = {}

    def state(self, slot):
        if slot not in self.states:
            self.states[slot] = LoopState()
        return self.states[slot]

    def advance(self, cycles):
        self.cycle += cycles
        self.check_timeout()

    def check_timeout(self):
        if self.receiving and self.cycle - self.receive_start >= LONG_SYMBOL:
            self.log.append("symbol %d dropped: timeout" % self.receive_symbol)
            self.tone_count_error()

    def tone_count_error(self):
        self.receiving = False
        self.count(REG_TONE_ERRORS, STATUS_TONE_COUNT)
        self.clear_history()

    # allocation stream
    def allocation(self, data, last):
        if self.receiving:
            # alloc_ready stays low until the symbol times out
            self.cycle = self.receive_start + LONG_SYMBOL
            self.check_timeout()
        if not self.pending_open:
            self.pending = Allocation()
            self.pending_open = True
            self.pending_complete = False
        user, mcs, size, fmt, start = decode_entry(data)
        error = None
        if size == SIZE_RESERVED:
            error = "reserved size"
        elif start not in legal_starts(fmt, size):
            error = "illegal start"
        else:
            unit = Unit(user, mcs, size, fmt, start)
            if self.pending.slots() & set(unit.slots):
                error = "overlap"
            elif self.pending.fmt is not None and fmt != self.pending.fmt:
                error = "format"
        if error:
            self.log.append("allocation entry %016x dropped: %s" % (data, error))
            self.count(REG_ALLOC_ERRORS, STATUS_ALLOCATION)
        else:
            if self.pending.fmt is None:
                self.pending.fmt = fmt
            self.pending.units.append(unit)
        if last:
            self.pending_open = False
            self.pending_complete = True
        self.advance(1)

    # estimate stream
    def estimate(self, word, first):
        self.check_timeout()
        if first:
            if self.receiving:
                self.log.append("symbol %d aborted: early estimate" % self.receive_symbol)
                self.tone_count_error()
                self.count(REG_EARLY_ESTIMATES, STATUS_EARLY_ESTIMATE)
            self.start_ppdu()
            self.estimate_count = 0
        if self.estimate_count < TONES:
            self.estimates[self.estimate_count] = word
            self.estimate_count += 1
        self.advance(1)

    def start_ppdu(self):
        if self.pending_complete:
            self.current = self.pending
            if self.current.fmt is not None:
                self.current_fmt = self.current.fmt
            self.pending = Allocation()
            self.pending_complete = False
        self.ppdu_offset = self.pilot_offset % 127
        self.next_symbol = 0
        self.clear_history()
        self.excess_counted = False

    # tone stream
    def tone(self, word, first, overrun=False):
        self.check_timeout()
        if first:
            if self.receiving:
                self.log.append("symbol %d dropped: short" % self.receive_symbol)
                self.tone_count_error()
            self.receiving = True
            self.received = []
            self.receive_start = self.cycle
            self.receive_symbol = self.next_symbol
            self.receive_gain = self.loop_gain
            self.receive_dropped = overrun
            self.excess_counted = False
            self.next_symbol += 1
            if overrun:
                self.log.append("symbol %d dropped: overrun" % self.receive_symbol)
                self.count(REG_OVERRUNS, STATUS_OVERRUN)
        if self.receiving:
            self.received.append(word)
            if len(self.received) == TONES:
                self.receiving = False
                if not self.receive_dropped:
                    self.complete_symbol()
        elif not self.excess_counted:
            self.log.append("tones after symbol %d: long" % (self.next_symbol - 1))
            self.excess_counted = True
            self.count(REG_TONE_ERRORS, STATUS_TONE_COUNT)
            self.clear_history()
        self.advance(1)

    def complete_symbol(self):
        symbol = self.received
        value = pilot_value(self.receive_symbol, self.ppdu_offset)
        units = self.current.units
        for unit in units:
            state = self.state(unit.first_slot)
            tones = [tone for tone, _ in unit.pilots]
            angles = []
            for tone, _ in unit.pilots:
                zi, zq = combine_pilot(symbol[tone + 1024], self.estimates[tone + 1024], value)
                angles.append(cordic_angle(zi, zq))
            self.states[unit.first_slot] = loop_update(state, unit.size, tones, angles,
                                                       self.receive_gain)
        corrected = process_symbol(units, symbol, self.estimates, self.states,
                                   self.control & 1)
        self.beats.extend(pack_beats(units, corrected))
        self.counters[REG_SYMBOLS] = min(COUNTER_MAX, self.counters[REG_SYMBOLS] + 1)
        self.log.append("symbol %d processed: %d units" % (self.receive_symbol, len(units)))

    def idle(self, cycles):
        self.advance(cycles)

    # credit count, one clk cycle
    def credit_cycle(self, credit, beat):
        """Count a returned credit and take a beat's credit in one cycle.

        credit is the credit registered at the port (returned in the cycle
        before, with out_link_up high), and beat takes the credit of the beat
        that is sent in the next cycle. Returns True on a credit overflow.
        """
        if beat and not credit and self.credits == 0:
            raise ValueError("beat without a credit")
        if credit and not beat and self.credits == CREDIT_MAX:
            self.count(REG_CREDIT_OVERFLOWS, STATUS_CREDIT_OVERFLOW)
            return True
        self.credits += int(credit) - int(beat)
        return False

    def drain(self):
        pass

    # register port
    def write(self, address, data):
        address &= 0xFFFC
        if address == REG_CONTROL:
            self.control = data & 0x1
        elif address == REG_LOOP_GAIN:
            self.loop_gain = data & 0xFFFF
        elif address == REG_PILOT_OFFSET:
            self.pilot_offset = data & 0x7F
        elif address == REG_STATUS:
            self.status &= ~data & STATUS_BITS
        elif address in self.counters:
            self.counters[address] = 0

    def read(self, address):
        address &= 0xFFFC
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self.control
        if address == REG_LOOP_GAIN:
            return self.loop_gain
        if address == REG_PILOT_OFFSET:
            return self.pilot_offset
        if address == REG_STATUS:
            return self.status
        if address in self.counters:
            return self.counters[address]
        if address == REG_ALLOCATION:
            return (len(self.current.units) | len(self.pending.units) << 8
                    | self.pending_complete << 16 | self.current_fmt << 17)
        if address == REG_CREDITS:
            return None
        return 0


# ---------------------------------------------------------------------------
# Stimulus records
# ---------------------------------------------------------------------------

OP_ALLOCATION = 0x01
OP_ESTIMATE = 0x02
OP_ESTIMATE_FIRST = 0x03
OP_TONE = 0x04
OP_TONE_FIRST = 0x05
OP_IDLE = 0x06
OP_WRITE = 0x07
OP_READ = 0x08
OP_DRAIN = 0x09
OP_END = 0xFF


def credit_overflows(returned, sent):
    """Cycles whose returned credit overflows, from the link's port traces.

    returned[n] is out_credit and out_link_up both high in cycle n, and
    sent[n] is out_valid in cycle n, from the cycle in which out_link_up
    rises. The credit of cycle n is counted in cycle n+1 against the beat of
    cycle n+2.
    """
    block = Block()
    lost = []
    for cycle in range(len(returned)):
        beat = cycle + 2 < len(sent) and sent[cycle + 2]
        if block.credit_cycle(returned[cycle], beat):
            lost.append(cycle)
    return block, lost


def record_line(op, payload):
    return "%02x%032x" % (op, payload)


def replay(lines, overruns=()):
    """Run stimulus lines through the model; returns (block, read mismatches)."""
    block = Block()
    mismatches = []
    tone_firsts = 0
    for number, line in enumerate(lines):
        value = int(line, 16)
        op = value >> 128
        payload = value & ((1 << 128) - 1)
        if op == OP_ALLOCATION:
            block.allocation(payload & ((1 << 64) - 1), (payload >> 64) & 1)
        elif op in (OP_ESTIMATE, OP_ESTIMATE_FIRST):
            block.estimate(payload, op == OP_ESTIMATE_FIRST)
        elif op in (OP_TONE, OP_TONE_FIRST):
            first = op == OP_TONE_FIRST
            block.tone(payload, first, first and tone_firsts in overruns)
            tone_firsts += first
        elif op == OP_IDLE:
            block.idle(payload & 0xFFFFFFFF)
        elif op == OP_WRITE:
            block.write(payload & 0xFFFF, (payload >> 32) & 0xFFFFFFFF)
        elif op == OP_READ:
            expected = (payload >> 32) & 0xFFFFFFFF
            mask = (payload >> 96) & 0xFFFFFFFF
            value = block.read(payload & 0xFFFF)
            if mask and (value is None or (value ^ expected) & mask):
                mismatches.append((number, payload & 0xFFFF, value, expected, mask))
        elif op == OP_DRAIN:
            block.drain()
        elif op == OP_END:
            break
        else:
            raise ValueError("line %d: unknown op %02x" % (number + 1, op))
    return block, mismatches
