# ===========================================================================
# leakage.py : physical model of carrier-offset leakage
# ===========================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import zaria_model as model  # noqa: E402

FFT_SIZE = 2048
GUARD = FFT_SIZE // 4
PRECISION = 64
SCALE = 40
AMPLITUDE_RANGE = (4500, 9000)
OFFSET_RANGE = (3000, 6000)
OFFSET_UNIT = 1000000
PHASE_STEPS = 1 << 16
Q14 = 14
EDGE_TONES = model.EDGE_TONES
QPSK = 11585
QAM16 = (-15543, -5181, 5181, 15543)

# ---------------------------------------------------------------------------
# Exact complex exponential
# ---------------------------------------------------------------------------
# Integer series only, so that every platform rounds the tones alike.


def arctan_inverse(divisor, bits):
    one = 1 << bits
    term = one // divisor
    total = term
    square = divisor * divisor
    index = 1
    while term:
        term //= square
        index += 2
        total += -(term // index) if index % 4 == 3 else term // index
    return total


def pi_fixed(bits):
    guard = bits + 16
    return (16 * arctan_inverse(5, guard) - 4 * arctan_inverse(239, guard)) >> 16


PI = pi_fixed(PRECISION)


def turn(numerator, denominator, bits=SCALE):
    """e^(j 2 pi numerator / denominator) as integers scaled by 2^bits."""
    numerator %= denominator
    if 2 * numerator >= denominator:
        numerator -= denominator
    angle = 2 * PI * numerator // denominator
    one = 1 << PRECISION
    cosine = 0
    sine = 0
    term = one
    index = 0
    while term:
        if index % 4 == 0:
            cosine += term
        elif index % 4 == 1:
            sine += term
        elif index % 4 == 2:
            cosine -= term
        else:
            sine -= term
        index += 1
        term = term * angle // one // index
    shift = PRECISION - bits
    return (cosine + (1 << (shift - 1))) >> shift, (sine + (1 << (shift - 1))) >> shift


def multiply(first, second, bits=SCALE):
    a_i, a_q = first
    b_i, b_q = second
    return (a_i * b_i - a_q * b_q) >> bits, (a_i * b_q + a_q * b_i) >> bits


def divide(numerator, denominator, bits=SCALE):
    n_i, n_q = numerator
    d_i, d_q = denominator
    power = d_i * d_i + d_q * d_q
    return ((n_i * d_i + n_q * d_q) << bits) // power, ((n_q * d_i - n_i * d_q) << bits) // power


def rounded(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# ---------------------------------------------------------------------------
# Leakage kernel
# ---------------------------------------------------------------------------


def kernel(offset):
    """S(m + eps) for every whole distance m = j - k, eps = offset / OFFSET_UNIT.

    S(d) = (1 - e^(j 2 pi eps)) / (N (1 - e^(j 2 pi d / N))), scaled by 2^SCALE.
    """
    one = 1 << SCALE
    cosine, sine = turn(offset, OFFSET_UNIT)
    numerator = (one - cosine, -sine)
    fraction = turn(offset, OFFSET_UNIT * FFT_SIZE)
    values = {}
    for distance in range(-(FFT_SIZE - 1), FFT_SIZE):
        whole = turn(distance, FFT_SIZE)
        cosine, sine = multiply(whole, fraction)
        denominator = (FFT_SIZE * (one - cosine), -FFT_SIZE * sine)
        values[distance] = divide(numerator, denominator)
    return values


# ---------------------------------------------------------------------------
# One draw: source below, victim above
# ---------------------------------------------------------------------------


class Draw:
    """Two adjacent HE 26-tone units; the lower one has a carrier offset."""

    def __init__(self, rng, seed):
        self.seed = seed
        self.block = rng.randrange(8)
        self.place = rng.randrange(8)
        lower_slot = model.block_first_slot(self.block) + self.place
        users = rng.sample(range(1, 4095), 2)
        self.source = model.Unit(users[0], 3, model.SIZE_26, model.HE,
                                 model.slot_first(model.HE, lower_slot))
        self.victim = model.Unit(users[1], 1, model.SIZE_26, model.HE,
                                 model.slot_first(model.HE, lower_slot + 1))
        self.offset = rng.choice((-1, 1)) * rng.randint(*OFFSET_RANGE)
        self.start_phase = rng.randrange(PHASE_STEPS)
        self.source_channel = self.channel(rng)
        self.victim_channel = self.channel(rng)
        self.rng = rng
        self.kernel = kernel(self.offset)
        self.symbols = 0
        self.references = []
        self.received_errors = []
        self.nearest = []

    @staticmethod
    def channel(rng):
        taps = []
        for _ in range(model.ANTENNAS):
            amplitude = rng.randint(*AMPLITUDE_RANGE)
            cosine, sine = turn(rng.randrange(PHASE_STEPS), PHASE_STEPS)
            taps.append((rounded(amplitude * cosine, SCALE), rounded(amplitude * sine, SCALE)))
        return taps

    def entries(self):
        return [self.source.entry(), self.victim.entry()]

    def estimate_words(self):
        words = []
        for index in range(model.TONES):
            tone = index - 1024
            if tone in self.source.tones:
                taps = self.source_channel
            elif tone in self.victim.tones:
                taps = self.victim_channel
            else:
                taps = [(0, 0)] * model.ANTENNAS
            words.append(model.pack_word(taps))
        return words

    def points(self, unit, value):
        pilots = {tone for tone, _ in unit.pilots}
        points = {}
        for tone in unit.tones:
            if tone in pilots:
                points[tone] = (value << Q14, 0)
            elif unit is self.source:
                points[tone] = (self.rng.choice(QAM16), self.rng.choice(QAM16))
            else:
                points[tone] = (self.rng.choice((-QPSK, QPSK)), self.rng.choice((-QPSK, QPSK)))
        return points

    def phase(self, symbol):
        """The source's phase in symbol n: eps * (N + N_GI) / N turn a symbol."""
        advance = self.offset * (FFT_SIZE + GUARD) * symbol * PHASE_STEPS
        return turn(self.start_phase * OFFSET_UNIT * FFT_SIZE + advance,
                    PHASE_STEPS * OFFSET_UNIT * FFT_SIZE)

    def tracking(self, state, symbol):
        """The source loop's phase error at its last tone in 0.1 degree, and
        its phase rate in percent of eps (N + N_GI) / N."""
        unit = 1 << 24
        tone = self.source.tones[-1]
        # the leakage kernel's own term S(eps) turns every tone by eps / 2
        physical = ((self.start_phase << 8)
                    + (2 * self.offset * (FFT_SIZE + GUARD) * symbol + self.offset * FFT_SIZE) * unit
                    // (2 * FFT_SIZE * OFFSET_UNIT))
        error = model.signed(state.theta * 256 + state.tau * tone - physical, 24)
        rate = state.omega * OFFSET_UNIT * FFT_SIZE * 100 // ((1 << 18) * (FFT_SIZE + GUARD) * self.offset)
        return (abs(error) * 3600 + unit // 2) // unit, rate

    def leakage(self, sent, tone, sources):
        total_i = 0
        total_q = 0
        for source in sources:
            x_i, x_q = sent[source]
            s_i, s_q = self.kernel[source - tone]
            total_i += x_i * s_i - x_q * s_q
            total_q += x_i * s_q + x_q * s_i
        return total_i, total_q

    @staticmethod
    def through(taps, value):
        return [(h_i * value[0] - h_q * value[1], h_i * value[1] + h_q * value[0]) for h_i, h_q in taps]

    def symbol_words(self):
        """Received tones of the next data symbol."""
        symbol = self.symbols
        self.symbols += 1
        value = model.pilot_value(symbol, 0)
        sent = self.points(self.source, value)
        own = self.points(self.victim, value)
        rotation = self.phase(symbol)
        shift = 2 * SCALE + Q14
        words = []
        for index in range(model.TONES):
            tone = index - 1024
            leak = multiply(self.leakage(sent, tone, self.source.tones), rotation, 0)
            samples = self.through(self.source_channel, leak)
            if tone in own:
                samples = [(y_i + (i_part << (2 * SCALE)), y_q + (q_part << (2 * SCALE)))
                           for (y_i, y_q), (i_part, q_part)
                           in zip(samples, self.through(self.victim_channel, own[tone]))]
            words.append(model.pack_word([(model.sat(rounded(y_i, shift), 16), model.sat(rounded(y_q, shift), 16))
                                          for y_i, y_q in samples]))

        # H x of the victim's edge tones, the error at the input, and the
        # physical leakage of the nearest source tones into them
        references = []
        received = 0
        nearest = []
        sources = self.source.tones[-EDGE_TONES:]
        for tone in self.victim.tones[:EDGE_TONES]:
            wanted = [(rounded(i_part, Q14), rounded(q_part, Q14))
                      for i_part, q_part in self.through(self.victim_channel, own[tone])]
            near = self.through(self.source_channel, multiply(self.leakage(sent, tone, sources), rotation, 0))
            references.append(wanted)
            received += squared_error(model.unpack_word(words[tone + 1024]), wanted)
            nearest.append([(rounded(i_part, shift), rounded(q_part, shift)) for i_part, q_part in near])
        self.references.append(references)
        self.received_errors.append(received)
        self.nearest.append(nearest)
        return words


def squared_error(samples, reference):
    return sum((a_i - b_i) ** 2 + (a_q - b_q) ** 2
               for (a_i, a_q), (b_i, b_q) in zip(samples, reference))
