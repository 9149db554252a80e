# Focsani-SDC reference model

import math
from dataclasses import dataclass, field

TABLE_STEPS = 1024
PHASE_BITS = 16
REFERENCE_BITS = 40
ACCUMULATOR_BITS = 40
CORDIC_BITS = 42
CORDIC_ITERATIONS = 18
ANGLE_BITS = 24
WEIGHT_COUNT = 63
MAX_SYMBOLS = 8


# Narrowing rules

def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def round_shift(value, bits):
    if bits == 0:
        return value
    half = 1 << (bits - 1)
    if value >= 0:
        return (value + half) >> bits
    return -((-value + half) >> bits)


def at_full_scale(tone):
    return any(part in (32767, -32768) for part in tone)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value = wrap(value, bits)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


# Sine and cosine table

def _table_entry(function, step):
    return min(2047, round_half_away(2048 * function(2 * math.pi * step / TABLE_STEPS)))


_COSINE = [_table_entry(math.cos, step) for step in range(TABLE_STEPS)]
_SINE = [_table_entry(math.sin, step) for step in range(TABLE_STEPS)]


def sine_table(step):
    return _COSINE[step], _SINE[step]


def table_step_16(phase16):
    return ((wrap(phase16, 16) + 32) >> 6) % TABLE_STEPS


def table_step_40(phase40):
    return ((wrap(phase40, 40) + (1 << 29)) >> 30) % TABLE_STEPS


# Configuration set

COMB_CODES = {2: 0, 4: 1, 8: 2}


@dataclass
class Config:
    comb: int = 8
    bandwidth: int = 272
    offsets: list = field(default_factory=lambda: list(range(MAX_SYMBOLS)))
    zc_phase: int = 0
    zc_step: int = 0
    zc_delta: int = 0
    weights: list = field(default_factory=lambda: [0] * WEIGHT_COUNT)

    @property
    def symbols(self):
        return self.comb

    @property
    def symbol_tones(self):
        return 12 * self.bandwidth // self.comb

    @property
    def antenna_tones(self):
        return 12 * self.bandwidth

    @property
    def symbol_words(self):
        return (self.symbol_tones + 3) // 4

    def check(self):
        if self.comb not in COMB_CODES:
            raise ValueError(f"comb {self.comb} is reserved")
        if self.bandwidth % 4 or not 4 <= self.bandwidth <= 272:
            raise ValueError(f"bandwidth {self.bandwidth} is reserved")
        if len(self.offsets) != MAX_SYMBOLS or not all(0 <= offset < 8 for offset in self.offsets):
            raise ValueError("offsets need eight 3-bit values")
        if len(self.weights) != WEIGHT_COUNT or not all(-32768 <= weight < 32768 for weight in self.weights):
            raise ValueError("weights need 63 16-bit values")

    def registers(self):
        offsets = sum(offset << (3 * symbol) for symbol, offset in enumerate(self.offsets))
        writes = [
            (0x000, COMB_CODES[self.comb]),
            (0x004, self.bandwidth),
            (0x008, offsets),
            (0x010, wrap(self.zc_phase, 32)),
            (0x014, wrap(self.zc_phase >> 32, 8)),
            (0x018, wrap(self.zc_step, 32)),
            (0x01C, wrap(self.zc_step >> 32, 8)),
            (0x020, wrap(self.zc_delta, 32)),
            (0x024, wrap(self.zc_delta >> 32, 8)),
        ]
        for index, weight in enumerate(self.weights):
            writes.append((0x100 + 4 * index, wrap(weight, 32)))
        return writes


def zadoff_chu(root, length, shift=0.0):
    # Load as the specification gives, each fraction of a turn times 2^40
    scale = 1 << REFERENCE_BITS
    delta = wrap(round_half_away(-root / length * scale), 40)
    step = wrap(round_half_away((-root / (2 * length) + shift / (2 * math.pi)) * scale), 40)
    return 0, step, delta


# Conjugate product

def conjugate_product(i, q, cosine, sine):
    real = i * cosine + q * sine
    imaginary = q * cosine - i * sine
    return saturate(round_shift(real, 11), 16), saturate(round_shift(imaginary, 11), 16)


# Reference generator

def reference_phase(config, position):
    # Closed form of r(m+1) = r(m) + d(m), d(m+1) = d(m) + ZC_DELTA
    total = config.zc_phase + position * config.zc_step + position * (position - 1) // 2 * config.zc_delta
    return wrap(total, REFERENCE_BITS)


def reference(config, position):
    return sine_table(table_step_40(reference_phase(config, position)))


def descramble(config, position, tone):
    cosine, sine = reference(config, position)
    return conjugate_product(tone[0], tone[1], cosine, sine)


# Correlation

def correlate(pair):
    previous, current = pair
    total_real = 0
    total_imaginary = 0
    for (a, b), (c, d) in zip(current, previous):
        total_real += round_shift(a * c + b * d, 3)
        total_imaginary += round_shift(b * c - a * d, 3)
    return saturate(total_real, ACCUMULATOR_BITS), saturate(total_imaginary, ACCUMULATOR_BITS)


# CORDIC

CORDIC_ANGLES = [round_half_away((1 << ANGLE_BITS) * math.atan(2.0 ** -index) / (2 * math.pi))
                 for index in range(CORDIC_ITERATIONS)]


def _check_width(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{name} {value} exceeds {bits} bits")


def cordic(real, imaginary):
    x = real
    y = imaginary
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 1 << (ANGLE_BITS - 1)
    for index in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> index), y - (x >> index), z + CORDIC_ANGLES[index]
        else:
            x, y, z = x - (y >> index), y + (x >> index), z - CORDIC_ANGLES[index]
        _check_width(x, CORDIC_BITS, "CORDIC x")
        _check_width(y, CORDIC_BITS, "CORDIC y")
        z = wrap(z, ANGLE_BITS)
    return wrap(round_shift(to_signed(z, ANGLE_BITS), ANGLE_BITS - PHASE_BITS), PHASE_BITS)


# Fit

def fit(angles, weights, symbols):
    signed_angles = [to_signed(angle, PHASE_BITS) for angle in angles]
    phases = []
    for symbol in range(symbols):
        total = 0
        for pair in range(1, symbols):
            total += to_signed(weights[7 * symbol + pair - 1], 16) * signed_angles[pair - 1]
            _check_width(total, ACCUMULATOR_BITS, "fit accumulator")
        phases.append(wrap(round_shift(total, 12), PHASE_BITS))
    total = 0
    for pair in range(1, symbols):
        total += to_signed(weights[56 + pair - 1], 16) * signed_angles[pair - 1]
        _check_width(total, ACCUMULATOR_BITS, "fit accumulator")
    cfo = saturate(round_shift(total, 12), 16)
    return phases, cfo


# Derotation and output

def derotate(tone, phase):
    cosine, sine = sine_table(table_step_16(phase))
    return conjugate_product(tone[0], tone[1], cosine, sine)


def residue_symbols(config):
    # S(r): lowest symbol below K with offset r, or None
    symbols = []
    for residue in range(config.symbols):
        matches = [symbol for symbol in range(config.symbols) if config.offsets[symbol] == residue]
        symbols.append(matches[0] if matches else None)
    return symbols


@dataclass(frozen=True)
class Beat:
    data: int
    first: bool
    last: bool
    error: bool
    cfo: int
    clipped: bool = False


def pack_beat(low, high):
    data = 0
    for position, value in enumerate((low[0], low[1], high[0], high[1])):
        data |= wrap(value, 16) << (16 * position)
    return data


@dataclass
class Antenna:
    config: Config
    broken: bool
    symbols: list = field(default_factory=list)
    sums: list = field(default_factory=list)
    angles: list = field(default_factory=list)
    phases: list = field(default_factory=list)
    cfo: int = 0
    derotated: list = field(default_factory=list)
    tones: list = field(default_factory=list)
    beats: list = field(default_factory=list)
    clipped_descrambler: bool = False
    clipped_derotator: bool = False

    @property
    def clipped(self):
        return self.clipped_descrambler or self.clipped_derotator


def process(config, received, broken=False):
    config.check()
    count = config.symbols
    tones_per_symbol = config.symbol_tones
    antenna = Antenna(config, broken)

    # Store the descrambled tones by place, padding the last word
    padded = 4 * config.symbol_words
    for symbol in range(count):
        stored = []
        for position in range(padded):
            place = symbol * tones_per_symbol + position
            if position < tones_per_symbol and place < len(received):
                stored.append(descramble(config, position, received[place]))
            else:
                stored.append((0, 0))
        antenna.symbols.append(stored)

    # Correlate, take angles and fit
    if not broken:
        for symbol in range(1, count):
            antenna.sums.append(correlate((antenna.symbols[symbol - 1], antenna.symbols[symbol])))
        antenna.angles = [cordic(real, imaginary) for real, imaginary in antenna.sums]
        antenna.phases, antenna.cfo = fit(antenna.angles, config.weights, count)
        for symbol in range(count):
            phase = antenna.phases[symbol]
            tones = antenna.symbols[symbol][:tones_per_symbol]
            antenna.derotated.append([derotate(tone, phase) for tone in tones])

    # Interleave into full-band order
    sources = residue_symbols(config)
    for tone in range(config.antenna_tones):
        symbol = sources[tone % count]
        if broken or symbol is None:
            antenna.tones.append((0, 0))
        else:
            antenna.tones.append(antenna.derotated[symbol][tone // count])

    # Flag full scale at the descrambler and in the tones sent
    # Padding and zeroed tones are 0, so they never count.
    antenna.clipped_descrambler = any(at_full_scale(tone) for stored in antenna.symbols for tone in stored)
    antenna.clipped_derotator = any(at_full_scale(tone) for tone in antenna.tones)
    beat_count = config.antenna_tones // 2
    for beat in range(beat_count):
        antenna.beats.append(Beat(
            data=pack_beat(antenna.tones[2 * beat], antenna.tones[2 * beat + 1]),
            first=beat == 0,
            last=beat == beat_count - 1,
            error=broken,
            cfo=0 if broken else antenna.cfo,
            clipped=antenna.clipped and beat == beat_count - 1,
        ))
    return antenna


# Antenna sequence

class Block:
    def __init__(self):
        self.antennas = []
        self.beats = []
        self.discarded = 0
        self.config = None
        self.received = []
        self.broken = False

    @property
    def receiving(self):
        return self.config is not None

    def take(self, config, tone):
        i, q, symbol, index, last = tone

        # Wait for a start
        if not self.receiving:
            if symbol != 0 or index != 0:
                self.discarded += 1
                return
            self.config = config
            self.received = []
            self.broken = False

        # Check against the expected sequence
        place = len(self.received)
        final = self.config.antenna_tones - 1
        if symbol != place // self.config.symbol_tones or index != place % self.config.symbol_tones:
            self.broken = True
        if last and place < final:
            self.broken = True
        if place == final and not last:
            self.broken = True
        self.received.append((i, q))

        # End on tone_last or the T-th tone
        if last or place == final:
            antenna = process(self.config, self.received, self.broken)
            self.antennas.append(antenna)
            self.beats.extend(antenna.beats)
            self.config = None

    def run(self, config, tones):
        for tone in tones:
            self.take(config, tone)
        return self


def grid(config, tones):
    return Block().run(config, tones).beats
